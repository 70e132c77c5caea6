.. ============================================================================
.. r07_release.rst : release run of version 1.0
.. ============================================================================

Run r07: Release Run of Version 1.0
===================================

1 Setup
-------

Release 1.0 is commit c8eb99c, which adds the record of run r06
(``runs/signoff.csv``) to commit 32567d7 and changes nothing else. In the
fresh clone of run r06, updated to c8eb99c so that its tree equals that
commit, ``signoff run signoff/pensford_dpd.toml --release -j 4`` ran on the
database, views and checks that ``make signoff`` of run r06 had built from
the same sources. The release bars allow nothing open, and the ``record``
check compares the main figures with the committed ``runs/signoff.csv``.
The run took 58 minutes with 9.9 GB in its largest process.

2 Results
---------

The verdict line was::

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures equal those of run r06, listed below.

.. table::

   ==============================  ==================
   Figure                          r07
   ==============================  ==================
   setup slack, SS                 +57.9 ps
   hold slack, FF                  +7.8 ps
   static drop, VDD and VSS        1.02% (7.2 mV, worst rail)
   power at TT, workload           60.6 mW
   router markers                  0
   RTL lines, branches covered     99.1%, 98.4%
   ==============================  ==================

The Liberty views of run r06 were compared with flat timing within 0.83,
0.47 and 0.45 ps at SS, TT and FF in both modes, and the array check of the
abstract passed all 268 items against the GDS and all 24 items of eight
instances stacked in one column.

3 What Was Not Done
-------------------

The release run did not rebuild the layout itself: ``make signoff`` ran
once, in run r06 on commit 32567d7, and the release run judged that build
after the clone had been moved to c8eb99c, whose sources are the same. A
second ``make signoff`` from a fresh clone of c8eb99c was not run, for
time. The release and the record cannot be written in one run, so they are
two runs.

.. ============================================================================
.. r11_release.rst : release run of version 1.1
.. ============================================================================

Run r11: Release Run of Version 1.1
===================================

1 Setup
-------

Release 1.1 is commit d351ae3, which adds the record of run r10
(``runs/signoff.csv``) to commit f55b99b and changes nothing else. In the
fresh clone of run r10, updated to d351ae3 so that its tree equals that
commit, ``signoff run signoff/pensford_dpd.toml -j 4 --release`` ran, with
an output folder of its own, on the database, views and checks that
``make signoff`` of run r10 had built from the same sources. The release
bars allow nothing open, and the ``record`` check compares the main
figures with the committed ``runs/signoff.csv``. The run took 34 minutes.

2 Results
---------

The verdict line was::

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 20 of 20 items, and the main figures equal those
of run r10, listed below.

.. table::

   ==============================  ==========================
   Figure                          r11
   ==============================  ==========================
   setup slack, SS                 +59.9 ps
   hold slack, FF                  +8.7 ps
   static drop, VDD and VSS        0.97% (6.8 mV), 0.62% (4.3 mV)
   power at TT, workload           60.1 mW
   die area                        26,874 um2
   router markers                  0
   RTL lines, branches covered     99.1%, 98.4%
   mutants caught                  100%, 100%
   ==============================  ==========================

The Liberty views of run r10 were compared with flat timing within 0.83,
0.40 and 0.45 ps at SS, TT and FF in both modes, with the ``scan_en`` arcs
of the shift views equal to flat timing at every corner, and the array
check of the abstract passed all 268 items against the GDS and all 34
items of eight instances abutted in one column.

3 What Was Not Done
-------------------

The release run did not rebuild the layout itself: ``make signoff`` ran
once, in run r10 on commit f55b99b, and the release run judged that build
after the clone had been moved to d351ae3, whose sources are the same. A
second ``make signoff`` from a fresh clone of d351ae3 was not run. The
release and the record cannot be written in one run, so they are two
runs.

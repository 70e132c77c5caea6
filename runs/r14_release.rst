.. ============================================================================
.. r14_release.rst : release runs of version 1.2
.. ============================================================================

Run r14: Release Runs of Version 1.2
====================================

1 Setup
-------

Release 1.2 is commit 124ab04, which adds the record of run r13
(``runs/signoff.csv``, the 18 rows of the ECO configuration) to the sources
of commit d3d701d; the commits between them change documents alone. In the
fresh clone of run r13, updated to 124ab04, ``signoff run --release -j 4``
ran once for each configuration, ``signoff/pensford_dpd.toml`` and
``signoff/pensford_dpd_eco1.toml``, side by side, each with an output
folder of its own, on the databases, views and checks that ``make
signoff`` of run r13 had built. The release bars allow nothing open, and
the ``record`` check compares the main figures with the committed
``runs/signoff.csv``. The two runs took 35 minutes together.

2 Results
---------

The verdict lines were::

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 20 of 20 items in each run, and the main figures
equal those of run r13, listed below for the ECO layout.

.. table::

   ==============================  ==============================
   Figure                          r14, ECO layout
   ==============================  ==============================
   setup slack, SS                 +59.9 ps
   hold slack, FF                  +8.7 ps
   shift setup, SS                 +5,782 ps
   static drop, VDD                0.97% (6.8 mV)
   power at TT, workload           60.1 mW
   die area                        26,874 um2
   router markers                  0
   cells added, removed, moved     0, 0, 0
   cells resized, nets rerouted    0, 52
   ==============================  ==============================

The ECO run's rtl check again left 433 of 47,153 compare points to its
random cycles, none of them a changed point. Nothing stands in
``signoff/pending``.

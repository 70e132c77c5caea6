.. ============================================================================
.. r17_release.rst : release runs of version 1.3
.. ============================================================================

Run r17: Release Runs of Version 1.3
====================================

1 Setup
-------

Release 1.3 is commit de4c93f, which adds the record of run r16
(``runs/signoff.csv``, the 18 rows of the swap's configuration) to the
sources of commit e3f6fb3. In the fresh clone of run r16, updated to
de4c93f, ``signoff run --release -j 4`` ran once for each configuration,
``signoff/pensford_dpd.toml``, ``signoff/pensford_dpd_eco1.toml`` and
``signoff/pensford_dpd_eco2.toml``, side by side, each with an output
folder of its own, on the databases, views and checks that ``make
signoff`` of run r16 had built. The release bars allow nothing open, and
the ``record`` check compares the main figures with the committed
``runs/signoff.csv``. The three runs took 36 minutes together.

2 Results
---------

The verdict lines were::

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 20 of 20 items in each run. The main figures of the 1.3 layout equal those of run r16 and are
listed below.

.. table::

   ==============================  ==============================
   Figure                          r17, release 1.3 layout
   ==============================  ==============================
   setup slack, SS                 +21.1 ps
   hold slack, FF                  +8.7 ps
   shift setup, SS                 +5,752 ps
   static drop, VDD                0.97% (6.8 mV)
   power at TT, workload           59.2 mW
   die area                        26,874 um2
   router markers                  0
   cells added, removed, moved     0, 0, 0
   cells resized, nets rerouted    25,064, 0
   ==============================  ==============================

The rtl check of the swap's run left 433 of 47,153 compare points to its
random cycles, none of them a changed point of release 1.2. Nothing stands
in ``signoff/pending``.

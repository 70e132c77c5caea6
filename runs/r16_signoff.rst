.. ============================================================================
.. r16_signoff.rst : whole sign-off run of releases 1.1, 1.2 and 1.3
.. ============================================================================

Run r16: Whole Sign-off Run of Releases 1.1, 1.2 and 1.3
========================================================

1 Setup
-------

Commit e3f6fb3 was cloned afresh beside the project's lock, with
``build/`` linked to a folder under ``/var/cache``, and
``make signoff SIGNOFF_FLAGS=--record`` ran in it with 4 threads. It
rebuilt release 1.1 from the RTL to GDS, applied the ECO of release 1.2 to
its routed database and the threshold swap of release 1.3 to the routed 1.2
database, built the views, reports and project checks of each, and ran the
whole sign-off of the three configurations, ``pensford_dpd``,
``pensford_dpd_eco1`` and ``pensford_dpd_eco2``. It took 2 hours 33 minutes. The 1.1
and 1.2 DEFs equal those of run r15 byte for byte, and so do the swap list
and the 1.3 DEF (SHA-256 68945fd512...), so the swap repeats exactly from a fresh
clone. The run wrote the three configurations' rows of
``runs/signoff.csv``.

A first attempt from a fresh clone of the commit before stopped after 31
minutes, when the swap's first stage wrote a log into a build folder that
did not exist yet. The stage now makes it. The earlier stages of that
attempt were reused once, to build the swap on a fresh 1.2 database
(``make eco2-all``, 31 minutes), and gave the same swap list and 1.3 DEF.

2 Results
---------

The verdict lines were::

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco2: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The main figures of the 1.3 layout against release 1.2 (run r13) are
listed below. Slack, drop, power, area and routing are the sign-off
command's. Leakage comes from the project's leakage report, insertion and
skew from the project's clock report, and the Liberty figure from the
project's comparison of the views with flat timing.

.. table::

   ======================================  ======================  ======================
   Figure                                  r13 (release 1.2)       r16 (release 1.3)
   ======================================  ======================  ======================
   setup slack, SS, functional             +59.9 ps                +21.1 ps
   setup slack, TT and FF, functional      --                      +190.0, +270.9 ps
   hold slack, FF, both modes              +8.7 ps                 +8.7 ps (8.722)
   hold slack, SS and TT, functional       --                      +28.6, +16.9 ps
   shift setup, SS                         +5,782 ps               +5,752 ps
   standard-cell leakage SS, TT, FF        771.7, 93.1, 55.7 uW    238.7, 22.6, 14.4 uW
   leakage ratio SS, TT, FF                --                      0.309, 0.242, 0.259
   power, TT, workload                     60.1 mW                 59.2 mW
   static drop, VDD and VSS                0.97%, 0.62%            0.97%, 0.62%
   insertion SS, TT, FF                    277, 209, 170 ps        277, 209, 171 ps
   skew SS, TT, FF                         44, 34, 28 ps           45, 34, 29 ps
   Liberty against flat, SS, TT, FF        0.84, 0.40, 0.44        0.90, 0.51, 0.48
   SLVT, LVT, RVT share of cells           6.3%, 32.0%, 61.8%      0.6%, 11.6%, 87.8%
   DRC markers in stock rules              40,648                  40,648
   cells added, removed, moved             0, 0, 0                 0, 0, 0
   cells resized, nets rerouted            0, 52                   25,064, 0
   ======================================  ======================  ======================

3 Project Checks
----------------

Every project check of the three layouts passed, and each failing case
failed as required. On the 1.3 layout they read as in run r15: the
footprint check found 183,763 components in place and 25,064 swapped to
their own master's twin, the mask comparison changed only layers 97 and 98
(with the note on 1,861 M1 pin texts inside 572 swapped cells), the
abstract equals that of release 1.1, the layout check passed 41 of 41 with
the used spares of release 1.2, the array check passed, all 16 chains
flushed on the swapped netlist, the reset simulation left no control output
unknown, and the Liberty views are within 0.90 ps of flat timing in both
modes. The equivalence checker proved the swapped netlist against the
patched RTL. The project's leakage report gives the standard cells at SS,
100 C at 0.309 of release 1.2's.

The 1.3 GDS also equals that of run r15 byte for byte. The DRC deck reads
40,648 markers in the stock rules on the 1.2 layout as on the 1.3 layout,
so the ten more than on the 1.1 layout (run r10) come from the metal of
release 1.2 and not from the swap. The 1.2 leakage figures in the table are
the project's report of the 1.2 layout in this run, and the 1.2 share
counts the same 82,649 cells.

4 Not Run
---------

The project's static drop estimate and endpoint report were not run on the
1.2 and 1.3 layouts; the sign-off figures stand for them. Release 1.0 was
not rebuilt. Nothing stands in ``signoff/pending``.

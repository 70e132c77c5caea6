.. ============================================================================
.. r01_trial_synthesis.rst : first full-size synthesis, branch count
.. ============================================================================

Run r01: Trial Synthesis and Branch Count
=========================================

1 Purpose
---------

The first synthesis of the full RTL fixes ``NUM_BRANCHES``. The
specification asks for the K in 4 to 6 whose placed cell count comes nearest
50,000, and for the planned size to be corrected to the measured count if
even K = 4 lies well above it.

2 Result
--------

The design was synthesized at K = 4 with registers kept and the hierarchy
kept, against the SS libraries at 1.0 GHz (``make units``, commit 2526fac).
The cell count of each unit is listed below (``build/synth/cells_by_unit.txt``).

.. table::

   ===============================  =======  =======
   Unit                             Cells    Share
   ===============================  =======  =======
   forward path (``u_fwd``)         18,837   24.4%
   QR array (``u_qr``)              17,145   22.2%
   feedback front end (``u_fb``)    15,261   19.8%
   back-substitution                8,869    11.5%
   regressor                        6,645    8.6%
   cache controller                 6,587    8.5%
   register file                    928      1.2%
   APB slave and crossing           558      0.7%
   four store wrappers              2,190    2.8%
   top level and cell wrappers      216      0.3%
   total                            77,236   100%
   ===============================  =======  =======

Each branch costs about 3,740 cells (3,730 to 3,752 for the four branch
instances, plus one table wrapper each). At K = 5 and K = 6 the count only
moves further from 50,000, so K = 4 is chosen. The flat netlist used for
layout holds 74,805 cells, 15,539 of them registers, and placement ends at
78,318 cells (run r02).

3 Planned Size Corrected
------------------------

K = 4 is the smallest allowed branch count and still gives about 78,000
placed cells, so the planned size of 50,000 is corrected to the measured
count. The design was neither cut nor padded. The largest departures from
the estimate in the specification are the feedback front end (the 32-entry
capture log of 64-bit entries and the 8-entry capture queue are held in
flip-flops) and the kept registers, which the synthesis tool would
otherwise merge where they are equal from reset. The measured count stays
below the ceiling of 100,000 cells in the specification's limits.

4 Not Checked Here
------------------

Timing from this run is the synthesis estimate only. Placement, repair and
the clock tree are judged in later runs.

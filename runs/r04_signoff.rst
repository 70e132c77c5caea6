.. ============================================================================
.. r04_signoff.rst : whole sign-off run on the frozen RTL
.. ============================================================================

Run r04: Whole Sign-off Run on the Frozen RTL
=============================================

1 Setup
-------

The layout was rebuilt from commit b0fa747 of the RTL with the branch
tables three M4 tracks apart, and ``make signoff SIGNOFF_FLAGS=--record``
ran on the committed tree at commit 40f445d with no source edited beside it
(58 minutes with 4 threads; only records and documents were committed
during the run). The same flow from a fresh clone of that
commit gave the same netlist and placed DEF byte for byte, and the same
slack. The run wrote ``runs/signoff.csv``.

.. image:: pictures/r04_routed.png
   :width: 600

2 Results
---------

Every check passed but ir. The verdict line was::

   SIGNOFF FAIL pensford_dpd (not signed off): 27 passed; failed: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items were::

   fail drop/VDD: 4.3951 % (at most 2), 30.8 mV at u_fwd.g_branch[1].u_lut.u_macro (95.443, 48.144)
   fail drop/VSS: 3.9454 % (at most 2), 27.6 mV at u_fwd.g_branch[2].u_lut.u_macro (95.443, 53.904)

The main figures against run r03 are listed below.

.. table::

   ==============================  ===============  ===============
   Figure                          r03              r04
   ==============================  ===============  ===============
   setup slack, SS                 +35.6 ps         +39.3 ps
   hold slack, FF                  +8.6 ps          +7.8 ps
   clock insertion (mean), SS      256 ps           263 ps
   clock skew (sign-off)           22 ps            18 ps
   port skew                       12 ps            7 ps
   router markers                  3                0
   placed cells                    81,580           81,616
   utilization                     61.2%            61.3%
   power at TT, workload           not run          60.2 mW
   IR drop, VDD                    not run          4.40%
   RTL lines, branches covered     98.2%, 97.3%     99.1%, 98.4%
   mutants caught                  not run          30 of 30, 20 of 20
   ==============================  ===============  ===============

The project's own checks on the same database all passed: the clock report
(insertion 293, 221 and 181 ps and skew 52, 41 and 36 ps at SS, TT and FF),
the scan flush of all 16 chains, the four-state reset simulation of the RTL
and the netlist, and the Liberty views against flat timing (worst 0.81 ps).

3 Diagnosis and Next Step
-------------------------

The drop gathers at the branch-table column. The table macros' supply
terminals read 30.8 mV, cells beside the column about 15 mV and the
south-west corner about 4 mV. The path that feeds the tables' M4 stripes
from the M5 straps has not been traced yet. The next run examines the
straps and vias over the column and adds grid there before any wider
change. Both rails stand in ``signoff/pending`` with their figures.

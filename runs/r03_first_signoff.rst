.. ============================================================================
.. r03_first_signoff.rst : first routed layout and whole sign-off run
.. ============================================================================

Run r03: First Routed Layout and Whole Sign-off Run
===================================================

1 Setup
-------

The placed design of run r02 was carried through the clock tree, routing,
fill and the GDS merge, and the whole sign-off ran on it (``make signoff``,
48 minutes with 4 threads). The layout was built before commit b0fa747, and
the testbench was being extended in the working tree while the run read it,
so the run judged a testbench in the middle of an edit. Its verdict is
SIGNOFF FAIL.

.. image:: pictures/r03_routed.png
   :width: 600

2 Results
---------

The main figures of the run are listed below.

.. table::

   ==============================  =====================
   Figure                          Value
   ==============================  =====================
   setup slack, func SS            +35.6 ps
   hold slack, func FF             +8.6 ps
   clock insertion (mean), SS      256 ps
   clock skew                      22 ps
   port skew                       12 ps
   clock slew at typical           36.1 ps
   placed cells                    81,580
   utilization                     61.2%
   router markers                  3
   DRC deck markers                0 (29,430 in rules that stock blocks break)
   die area                        27,592 um2 (262.71 x 105.03 um)
   core area                       26,022 um2 (258.39 x 100.71 um)
   ==============================  =====================

These checks passed: lock, design, size, placement, macros, grid, equiv,
rtl, crossings, lvs, drc, slack, clocks, electrical, corners, parasitics,
sdc, constrained and exceptions. The failures are listed below with their
causes.

.. table::

   ================================  ====================================================================
   Check                             Line of the report and cause
   ================================  ====================================================================
   routing                           ``rules/Metal_Spacing/M4``: 3 markers at x = 102.740 um, y = 44.904,
                                     50.904 and 56.904 um. The branch tables abutted, and the lowest
                                     read-data pin of each lies 0.048 um above its edge, against the
                                     0.072 um that M4 needs to the obstruction of the table below.
   structure                         ``unread_input``: apb_penable. The slave takes transfers from the
                                     setup phase and never reads the pin.
   bench, gatesim, coverage,         ``apb_prdata changed ... by a completing write``: a check that was
   mutants, power, ir, goals         being added to the testbench during the run.
   record                            no ``runs/signoff.csv`` yet.
   ================================  ====================================================================

3 Fixes
-------

The branch tables now stand three M4 tracks (0.144 um) apart. apb_penable is
listed as an unread input with its reason. A table write now completes with
PRDATA = 0, as the interface document requires (commit b0fa747). The next
whole run is made on a committed tree with nothing edited beside it, and
with ``--record``.

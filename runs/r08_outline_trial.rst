.. ============================================================================
.. r08_outline_trial.rst : first layout on the column's grid
.. ============================================================================

Run r08: First Layout on the Column's Grid
==========================================

1 Setup
-------

The flow of commit 3046bce ran from the floorplan to GDS with 4 threads, on
the netlist of run r06 (synthesis is unchanged). It differs from run r06 in
two ways. The outline is the one of the specification, section 11.1: a die
of 259.200 x 103.680 um with a 1.08 um margin and M8 straps at 5.76 um.
The shift-mode constraints no longer hold ``scan_en``, so the repairs
after the tree and after global routing saw its paths for the first time.
The run was judged at placement, then at global routing, and routed to
the end because both were clean.

.. image:: pictures/r08_place.png
   :width: 600

2 Results
---------

The figures are the project's own reports, extracted, one corner in a
session, against the sign-off figures of run r06.

.. table::

   ==============================  ===============  ===============
   Figure                          r06              r08
   ==============================  ===============  ===============
   die                             262.764 x        259.200 x
                                   105.030 um       103.680 um
   starting utilization            54.0%            53.9%
   placed utilization              --               60.0%
   setup slack at placement, SS    --               -6.5 ps
   setup slack, SS                 +57.9 ps         +55.2 ps
   hold slack, FF                  +7.8 ps          +8.1 ps
   global-route overflow, end      6 (derated)      1 (derated)
   router markers                  0                0
   insertion SS, TT, FF            281, 214, 177    284, 215, 175
   skew SS, TT, FF                 54, 43, 38       50, 39, 31
   SLVT share                      6.5%             6.0%
   layout check                    38 of 38         39 of 39
   ==============================  ===============  ===============

The placement slack is the placement report's, with ideal clocks, before
any repair. The figures of r06 are the sign-off command's, and those of r08
the project's slack and clock reports, so the setup slack compares within
a few picoseconds only. The layout check gained one item, every macro on
the M4 track grid, which the stores meet 0.024 um above the core edge.

3 Finding
---------

With ``scan_en`` free, the worst shift-mode hold at FF through it was
+12.2 ps, on the scan-enable pin of ``u_fb.i_low_square[13]``::

   scan_en (in)                           146.95
   hold7846 .. hold7849 (4 buffers)       199.02
   u_fb.i_low_square[13]/SE               199.08   required 186.88

That pin hung on the port net itself. The functional constraints hold
``scan_en`` at 0, so the port received no buffer from the port buffering,
and the fan-out repair left the nearest scan-enable pins on the port net.
Those pins saw only the wire of the pin against a clock that arrives up to
28 ps past the mean arrival, to which the input is referred. Hold repair
then added four buffers to one pin. The fix of run r09 buffers the port.

4 Not Run
---------

The views, the project's checks on the views and the sign-off command were
not run on this layout. The project's own static drop estimate, fed at the
M9 pins, read 7.6 mV on VDD and 5.3 mV on VSS.

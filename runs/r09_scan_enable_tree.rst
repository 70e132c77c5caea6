.. ============================================================================
.. r09_scan_enable_tree.rst : scan_en behind a port buffer
.. ============================================================================

Run r09: scan_en Behind a Port Buffer
=====================================

1 Setup
-------

Commit 21427c3 adds one change to the flow of run r08. After the scan
chains are stitched, the ``scan_en`` port drives a single BUFx6f placed
2 um inside the pin, and the fan-out repair builds the tree below it. No
scan-enable pin is left on the port net. The flow ran from the floorplan
to GDS with 4 threads, and the views, the project's checks and part of the
sign-off command (crossings, parasitics, electrical, slack, corners) ran on
the result. A second build of the same commit in another clone gave the
same placed and routed DEF byte for byte.

2 Results
---------

The figures of r08 and r09 are the project's own reports, extracted, one
corner in a session. Those of r06 are the sign-off command's, whose hold
figure is the worst of both modes.

.. table::

   ====================================  ===============  ===============  ===============
   Figure                                r06              r08              r09
   ====================================  ===============  ===============  ===============
   setup slack, SS, functional           +57.9 ps         +55.2 ps         +55.9 ps
   hold slack, FF, functional            +7.8 ps          +8.1 ps          +8.8 ps
   hold slack, FF, shift                 +7.8 ps          +8.1 ps          +8.8 ps
   hold through ``scan_en``, FF          held constant    +12.2 ps         +25.9 ps
   hold through ``scan_en``, SS          held constant    +55.7 ps         +71.2 ps
   worst slew at a scan-enable pin, SS   --               167 ps           167 ps
   buffers on the ``scan_en`` tree       --               --               793, 3 for hold
   hold buffers in the block             2,828            --               2,670
   insertion SS, TT, FF                  281, 214, 177    284, 215, 175    277, 209, 170
   skew SS, TT, FF                       54, 43, 38       50, 39, 31       44, 34, 28
   router markers                        0                0                0
   cells                                 82,929           82,773           82,649
   SLVT share                            6.5%             6.0%             6.3%
   ====================================  ===============  ===============  ===============

The ``scan_en`` tree is 15 levels deep at most and reaches all 15,539
sinks: 15,444 scan flops and four clock gates on ``clk`` and 91 scan flops
on ``apb_pclk``. Its worst hold at FF is still the flop nearest the pin,
``u_fb.i_low_square[13]``, which the repair left on the output of the port
buffer and padded with three hold buffers::

   scan_en (in)                           144.77
   scan_en_root (BUFx6f)                  156.09
   hold7476, hold7477, hold8539           205.76
   u_fb.i_low_square[13]/SE               205.82   required 179.89

These are the only hold buffers on the tree. The worst shift-mode hold at
FF is a scan data input (``u_qr.g_phase[2].u_stage.x_out[24]/SI``,
+8.8 ps), as in functional mode, and the ``apb_pclk`` sinks of chain 15
have +207 ps of hold at FF from the ``clk`` reference.

The part of the sign-off command that ran passed: crossings 12 of 12,
parasitics 3 of 3, electrical 13 of 13, slack 45 of 45 and corners 11 of
11. The project's checks passed on the same database: scan flush of all 16
chains, reset simulation of the RTL and the netlist, Liberty against flat
timing in both modes (worst 0.83, 0.40 and 0.45 ps at SS, TT and FF, with
the ``scan_en`` arcs in the shift views), the layout check 39 of 39, the
array check 268 and 34 of 34, and every failing case.

3 Array Check on the 1.0 Abstract
---------------------------------

The column check of this commit, run on the abstract of release 1.0,
fails 9 of 34 items, as it must::

   FAIL  column_1 signal pins on the M4 grid of the column  (220 of 220 pins off, worst 0.006 um, ...)
   FAIL  column_4 signal pins on the M4 grid of the column  (220 of 220 pins off, worst 0.024 um, ...)
   FAIL  VDD M8 straps on one pitch through the column  (pitch 5.400 um = 67.5 M8 tracks of 0.080, ...
         126 of 144 straps off, worst 2.430 um, first in column_1, pitch not a whole number of M8 tracks)
   FAIL  VSS M8 straps on one pitch through the column  (... 133 of 152 straps off, worst 2.430 um ...)

On the r09 abstract every signal pin of the eight instances is on the M4
grid (0 of 220 off in each) and the M8 straps keep their pitch of 5.76 um
(0 of 136 VDD and 0 of 144 VSS off).

4 Not Run
---------

The sign-off command's other checks ran in run r10 on the same layout.

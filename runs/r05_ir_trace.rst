.. ============================================================================
.. r05_ir_trace.rst : static drop traced by layer, and macro grids
.. ============================================================================

Run r05: Static Drop Traced by Layer, and Macro Grids
=====================================================

1 Setup
-------

The drop of run r04 (4.40% on VDD, 3.95% on VSS, limit 2%) was traced on
the r04 database with the project's own estimate, ``flow/ir_estimate.tcl``
(``make ir``). It feeds the net at its M9 supply pins, as the sign-off
command does, and takes the same sheet resistances. With the workload's
instance power of the r04 sign-off run it read 30.7 mV on VDD and 28.2 mV on
VSS, against 30.8 and 27.6 mV from the sign-off command, so the estimate
stands in for it between layouts. With the default activity scaled to the
workload's 60.2 mW it read 4.29% on VDD.

The trace makes the layers ideal one at a time from the top down
(``IR_IDEAL``), so the fall of the worst drop at each step is that layer's
share. The places are the worst pin, the worst cell pin beside the table
column (x 80 to 112 um, y 36 to 68 um) and the worst cell pin in the
south-west corner (x below 30 um, y below 20 um).

2 Trace of r04
--------------

The shares on VDD are listed below, in mV. The VSS trace gives the same
picture, with M7 at 6.9 mV and M6 at 9.0 mV of its 28.2 mV.

.. table::

   ======================  ==========  ===================  ===================
   Layer made ideal        Worst pin   Cells beside column  South-west corner
   ======================  ==========  ===================  ===================
   none                    30.7        15.6                 6.0
   M9                      30.7        15.6                 6.0
   V8                      30.5        15.4                 5.9
   M8                      27.8        13.1                 4.8
   V7                      27.4        12.8                 4.7
   M7                      18.0        7.4                  3.1
   V6                      17.2        7.1                  3.0
   M6                      7.4         2.5                  2.2
   V5                      6.3         2.3                  2.1
   M5                      2.2         2.2                  2.0
   V4                      2.0         2.0                  1.8
   M4                      2.0         2.0                  1.8
   ======================  ==========  ===================  ===================

The M6 and M7 straps carry 19.2 of the 30.7 mV, M5 4.1 mV and M8 2.7 mV.
The vias add 2.5 mV in all, so the thinned M6/M7 and M7/M8 arrays are not
the cause. The rails under the cells beside the column add about 2 mV.

The cause is the current of the tables. In the workload each table draws
3.4 mW (its Liberty power at the workload's activity and the allowance of
0.6 mW that the specification adds) and each store 4.8 mW, so the column of
four tables carries 13.8 mW on 351 um2, about 39 uW/um2 against 2.2 uW/um2
for the block. That current left each table through one VDD M5 strap every
5.4 um, ran along M6 to the one M7 strap that crosses the column
(x = 101.4 um, 21.6 um pitch) and along M7 to the M8 straps at 21.6 um.
The logic around the column is not the cause: with the tables' straps
ideal the cells beside it read 2.5 mV. The power density and the drop are
mapped below (2 um bins; drop scale 0 to 14 mV, density 0 to 40 uW/um2).

.. image:: pictures/r05_r04_power.png
   :width: 600

.. image:: pictures/r05_r04_drop_vdd.png
   :width: 600

3 Grid Change
-------------

Each step of the change answers one share of the trace. The grids below
were rebuilt on the r04 placement and power, and the worst drops in mV
are listed.

.. table::

   ===  ================================================================  =====  =====
   Set  Grid                                                              VDD    VSS
   ===  ================================================================  =====  =====
   r04  core grid only (M7 and M8 at 21.6 um)                             30.7   28.2
   b    table grids (M5 and M6 at 1.08 um, M7 at 2.16 um, 1.08 um halo)   10.8   9.4
        and M8 at 5.4 um
   d    M7 at 10.8 um and M8 at 5.4 um, no macro grid                      15.5   14.0
   g    table grids at 2.16 um with a 1.08 um halo, M8 at 5.4 um           12.7   11.6
   e    table grids at 2.16 um, no halo, M8 at 5.4 um                      5.6    9.4
   f    as e with the tables' M6 and M7 at 4.32 um                         11.5   9.4
   i    as e, and store grids with M6 and M7 at 4.32 um                    5.0    4.7
   ===  ================================================================  =====  =====

A table grid with a halo took the core straps away from the rows beside
the column, whose rails then ran without a via for two strap pitches
(PDN-0257), so the halo is 0. Once the tables were fed, the stores were the
worst place on VSS (9.4 mV at store 3), so they got grids of their own at
half the density. Set i was taken. It puts straps on M5 to M7 only over the
macros, where no cell stands, and denser M8, which carries no signal, so
the signal layers between the macros keep their tracks.

.. image:: pictures/r05_regrid_drop_vdd.png
   :width: 600

4 Placement on the New Netlist
------------------------------

The flow was then run from synthesis at commit 61037b9, with the
SOLVE_INTERVAL clamp in the RTL, the frozen outline, 870 spare cells and
grid set i. The estimate after detailed placement, with the default
activity scaled to 60.2 mW, is given below.

.. table::

   =========================  ==============  ===============
   Figure                     r04 (routed)    r05 (placed)
   =========================  ==============  ===============
   worst drop, VDD            30.7 mV         5.0 mV (0.71%)
   worst drop, VSS            28.2 mV         4.5 mV (0.64%)
   cells beside the column    15.6 mV         3.3 mV
   south-west corner          6.0 mV          4.1 mV
   setup WNS at SS, placed    -36.6 ps (r02)  +12.0 ps
   =========================  ==============  ===============

The placed setup slack before this run is that of run r02, the last one
measured at that stage. The routed database and the sign-off command's
figures follow in the next run.

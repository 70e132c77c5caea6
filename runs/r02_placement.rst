.. ============================================================================
.. r02_placement.rst : first placement on the designed floorplan
.. ============================================================================

Run r02: Placement on the Designed Floorplan
============================================

1 Setup
-------

The netlist of run r01 was placed on the floorplan of the specification,
section 11, with ``make all equivalence early`` at commit 253eee9. The core
is sized from 10,900.8 um2 of cells and 3,160.1 um2 of macros at 54%
utilization, 258.39 x 100.71 um (die 262.71 x 105.03 um, aspect 2.50). The
four stores stand on the south core edge in two mirrored pairs whose pins
face a shared channel, and the four branch tables stand abutted in one
column at a third of the width.

.. image:: pictures/r02_place.png
   :width: 600

2 Results
---------

The placed figures at SS (0.63 V, 100 C), with placement parasitics, 5%
derates and ideal clocks, are listed below.

.. table::

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   setup WNS                       -36.6 ps
   setup TNS                       -36.6 ps
   failing endpoints               1
   placed cells                    78,318
   utilization                     59.8%
   SLVT share of cells             4.2%
   scan flops on chains            15,535 of 15,535
   chain lengths                   1,029 to 1,030 (0 to 14), 89 (15)
   layout check                    33 passed, 0 failed
   equivalence, placed netlist     equivalent
   early sign-off run              5 of 5 checks passed
   ==============================  ==============

The worst path runs inside the last magnitude rotator stage of the QR array::

   u_qr.g_magnitude[23].u_stage.direction_hold  ->  u_qr.g_magnitude[23].u_stage.y_out[21]   -36.6 ps
   u_backsub.first_high[0]                      ->  u_backsub.first_product[47]              +8.0 ps
   u_qr.g_magnitude[17].u_stage.direction_hold  ->  u_qr.g_magnitude[17].u_stage.y_out[25]   +11.4 ps
   u_fwd.u_basis.q_part[1][0]                   ->  u_fwd.u_basis.q_square[30]               +11.9 ps

It is a 26-bit carry chain that ends on a weak full adder driving 5.8 fF at
a 210 ps slew. The placement stage has no timing repair, so sizing in the
repair after the clock tree is expected to clear it. The placed WNS lies
within the goal of about 5% of the period.

3 Not Checked Here
------------------

Hold, the clock tree, routing and extracted parasitics are not part of this
run. The forward path was not held to the north band by a region, and the
placer put it in the west third, so the transport stages carry it to the
east pins.

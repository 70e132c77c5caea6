===============================
Pensford-DPD Integration Notes
===============================

1 Design
========

``pensford_dpd`` is a hard macro of one digital predistorter for one transmit
chain. The radio unit SoC places eight instances in a column between
crest-factor reduction on the west and the DAC interfaces on the east. Each
instance takes its forward samples on the west edge, returns predistorted
samples on the east edge at the same height, and takes aligned feedback and
APB on the west edge. The ports and registers are given in the Pensford-DPD
interface document, and the floorplan and clock structure in the Pensford-DPD
specification, section 11.

2 Views
=======

The views handed to the top are listed below. They are built from the routed
database by the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 22 68

   * - View
     - Content
   * - GDS
     - Full layout, with the SRAM macros merged
   * - LEF abstract
     - Outline, pins on M4, M8 and M9 supply straps as pins, blockages on
       M1 to M9 over the whole outline
   * - Liberty
     - Timing models at SS (0.63 V, 100 C), TT and FF. Port timing must be
       within 10 ps of the full-netlist timing at each corner
   * - Netlist
     - Gate-level Verilog after routing, with scan chains stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of the block in functional and scan shift mode

The SRAM macros have only a typical timing view. Timing figures near them,
and therefore part of each Liberty model, are estimates. Measured
results and the sign-off state are in the README's results table.

3 Placement in the Column
=========================

The instances abut north to south, and the north and south edges carry no
pins. All eight use the same orientation, so that each instance has its
inputs on the west and its outputs on the east, and its M9 straps at the same
x. The top routes no signal over the block, because M1 to M7 are used for the
block's routing and M8 and M9 for its grid.

4 Pin Plan
==========

All pins are on M4. The groups are listed below from north to south on each
edge. Exact positions are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 40 38

   * - Edge
     - Group
     - Position
   * - West
     - ``fwd_in_tdata``, ``fwd_in_tvalid``
     - North band
   * - West
     - APB group, ``apb_pclk``, ``clk``, resets, ``scan_en``,
       ``test_mode``, ``scan_in``
     - Middle, ``clk`` at the midpoint
   * - West
     - ``fb_in_tdata``, ``fb_in_tvalid``
     - South band
   * - East
     - ``fwd_out_tdata``, ``fwd_out_tvalid``
     - At the y offset of the matching ``fwd_in`` bit
   * - East
     - ``scan_out``
     - South half

Because each output bit is at the height of its input bit, the forward path
of the column can be routed straight from crest-factor reduction to the DAC
interface.

5 Feedback Alignment and FB_DELAY
=================================

The block pairs feedback with output by beat index, not by time. The SoC's
feedback path must deliver the observation samples on the output beat grid,
so that feedback beat j + FB_DELAY arrives in the same cycle as output beat
j + FB_DELAY or one cycle later (Pensford-DPD interface, section 7). A loop
delay that is not a whole number of beats must be absorbed by the feedback
aligner of the SoC, and the loop delay must stay constant while adaptation is
on.

FB_DELAY is the loop delay L in beats, from an output beat to the feedback
beat that observes it. It can be measured in the SoC by correlating a
captured burst of output with the feedback, or with the block alone in the
steps below.

1. Set BYPASS = 1, AUTO_REFRESH = 0 and a short UPDATE_STRIDE, and set
   ADAPT = 1.
2. For each candidate FB_DELAY around the expected delay, initialize the
   estimator's store with COMMAND.INIT, let at least SOLVE_INTERVAL updates
   fold (UPDATE_COUNT), and read w_0 after the solve (store word 224, at
   0x2000 + 0x800 EST_CFG + 0x700).
3. Keep the candidate with the largest magnitude of w_0. At the right delay
   the feedback is best correlated with the output that it observes, and w_0
   approaches the inverse of the loop gain.
4. Initialize the store once more, so that no model learned at a wrong delay
   remains, and set ADAPT and AUTO_REFRESH as required.

FB_DELAY is cleared by a core reset and must be written again after it.
With the feedback beat-aligned, the same value holds whatever the phase of
the reset.

6 Clocks
========

The clock insertion delay inside the block is at most 350 ps and the skew at
most 80 ps at each corner. The eight ``clk`` pins lie on one vertical line,
one instance height apart, and the instances are identical, so the top needs
to balance only its own tree. A vertical spine beside the column with
matched taps to the eight pins serves this. The port budgets are counted from
the mean clock arrival at the block's registers, so the neighbours' registers
on the forward path must be clocked to match the block's insertion. The top
either delays their branches by the insertion of the block, which the
Liberty arcs carry, or drives the column's spine earlier by the same amount.

The APB bus is shared by the eight instances on ``apb_pclk``, which is
asynchronous to ``clk``. Its tree needs no balancing beyond the APB port
budget of 2.5 ns each way. No timing path runs between two instances.

The minimum reset lengths are derived in the Pensford-DPD specification,
section 9.2. The instances may leave reset in different cycles.

7 Power
=======

The block's M8 and M9 straps are its supply pins. The M9 straps run the full
height at the same x in all instances and join the neighbours' straps by
abutment, so they form continuous straps along the column. The M8 straps
reach the west and east edges, where the top's grid must join them. The
widths, pitch and offsets are in the LEF abstract.

The static IR drop inside the block is at most 2% of the supply on each
rail, measured from the block's own supply pins (Pensford-DPD specification,
section 11.4). This is the block's share only. The drop from the SoC's
bumps to these pins adds to it and must be held within the top's own share.
For the top's grid, the macros draw 2.0 mW per store and 0.6 mW per table
(10.4 mW at K = 4), and the logic figure from the workload run is in the
README's results table. SLVT cells are at most 28% of the block's cells, for
the leakage budget of the radio unit.

8 Scan
======

Each instance has 16 scan chains. Chain 15 is clocked by ``apb_pclk`` and
chains 0 to 14 by ``clk``, with ``scan_in`` on the west edge and
``scan_out`` on the east edge. In scan shift both clocks run at 10 ns, with
``scan_en`` = 1 and ``test_mode`` = 1. The top may concatenate the chains of
the eight instances or drive them in parallel.

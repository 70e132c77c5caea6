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
specification, section 11. Every figure below names the run that measured
it. The runs are listed in the project's run table. Sections 2 to 9 give
release 1.1, section 10 what release 1.2 changes, section 11 what
release 1.3 changes, section 12 what the 1.2 GHz grade changes and
section 13 what release 1.5 changes.

2 Views
=======

The views handed to the top are listed below. They are built from the
routed database that the closing sign-off run judged.

.. list-table::
   :header-rows: 1
   :widths: 22 68

   * - View
     - Content
   * - GDS
     - Full layout, with the SRAM macros as empty cells of their LEF size
   * - LEF abstract
     - Outline, signal pins on M4, VDD and VSS straps on M8 and M9 as pins,
       blockages on M1 to M9 over the whole outline
   * - Liberty, functional
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C) with ``scan_en`` and ``test_mode`` at 0
   * - Liberty, shift
     - Timing models at the same corners with ``test_mode`` at 1 and
       ``scan_en`` timed, from the shift-mode constraints
   * - Netlist
     - Gate-level Verilog after routing, with the scan chains stitched and
       without taps and fill
   * - SPEF
     - Parasitics of the routed block, one file for each corner
   * - SDC
     - Constraints of the block in functional mode and in shift mode

Both sets of Liberty models are compared with the timing of the full
netlist at each corner, and every arc is within 10 ps. The figures of
release 1.3 are in the Pensford-DPD release notes, section 5.2. The scan
data arcs (``scan_in`` setup and hold, ``scan_out`` clock to output) are in
both sets with the same values. The shift models
add hold arcs and move the setup arcs of ``rst_n`` and ``apb_presetn`` by
up to 4.5 ps, because ``test_mode`` bypasses the reset synchronizers.
``test_mode`` has no arc in either set, because both modes hold it
constant, and the top must hold it static for a whole test session.
``scan_en`` has no arc in the functional models, which hold it at 0. The
shift models carry its setup and hold to ``clk`` and ``apb_pclk``, which
are given in section 8.

The SRAM macros have only a typical timing view, which the slow and fast
corners reuse. Timing figures near them, the power of the macros and the
figures that rest on it are estimates. They are marked so below.

3 Placement in the Column
=========================

The placement of the instances is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - Item
     - Value
   * - Outline
     - 259.200 x 103.680 um (26,873.9 um2)
   * - Column pitch
     - 103.680 um, abutted north to south
   * - Orientation
     - R0 for all eight, inputs on the west edge
   * - Placement grid
     - Outline is 4,800 sites by 384 rows of the ASAP7 site
       (0.054 x 0.270 um)
   * - Track grid
     - Height is 2,160 M4 tracks (0.048 um) and 1,296 M8 tracks (0.080 um)
   * - Routing over the block
     - None, M1 to M9 are blocked

The instances abut north to south, and the north and south edges carry no
pins. All eight use the same orientation, so that each instance has its
inputs on the west and its outputs on the east and its M9 straps at the
same x. The die height is a multiple of 2.16 um, the least common multiple
of the row, the M4 pitch and the M8 pitch, so every instance keeps its
rows, its M4 pins and its M8 supply pins on the grid of the instance below.
The project's array check places eight abstracts so and finds them legal,
with every signal pin on one M4 track grid (0.012 um plus a multiple of
0.048 um from the south edge of the column), the M8 supply pins of each net
on one pitch of 5.76 um, and every M9 supply pin at the same x. On the 1.0
abstract, 105.030 um high, the same check fails, because instance k has
its pins k x 6 nm off the M4 grid and its M8 straps off the pitch.

4 Pin Plan
==========

All signal pins are on M4, 0.084 um long and 0.024 um wide, and each ends
flush with its edge. A forward output bit is at the y offset of its input
bit, so the forward path of the column can be routed straight from
crest-factor reduction to the DAC interface.

.. include:: integration_pins.rst

5 Power
=======

The M9 straps run the full height and join the neighbours' straps by
abutment, so they form continuous straps along the column at the x of the
table above. The M8 straps reach the west and east edges, where the top's
grid must join them. Each net's M8 straps repeat at 5.76 um through the
whole column (18 positions in each instance, of which VDD uses 17), so a
top grid at that pitch meets every one of them. Inside the block the M8 straps cross every macro, and
each macro has its own M5 to M7 straps up to them (Pensford-DPD
specification, section 11.4).

The power of one instance and the block's own static drop are listed
below. The drop is measured with an ideal supply on every M8 and M9 supply
pin at once, so the drop of the SoC's grid from its bumps to these pins
adds to it.

.. list-table::
   :header-rows: 1
   :widths: 46 22 22

   * - Figure
     - Value
     - Run
   * - Power at TT, workload, one instance
     - 60.1 mW (estimate)
     - r10
   * - of which the four stores
     - 19.3 mW (estimate)
     - r06
   * - of which the four tables
     - 13.7 mW (estimate)
     - r06
   * - Allowance added to each store, each table
     - 2.0 mW, 0.6 mW
     - specification
   * - Static drop, VDD, fed at M8 and M9
     - 5.0 mV, 0.71% (own estimate)
     - r06
   * - Static drop, VSS, fed at M8 and M9
     - 5.4 mV, 0.77% (own estimate)
     - r06
   * - Static drop by the sign-off command, fed at M9 only
     - 6.8 mV VDD (0.97%), 4.3 mV VSS (0.62%)
     - r10

The macro power is the typical Liberty view's power at the workload's
activity, with the allowance that the specification adds, so all power
figures are estimates. The drop with M8 and M9 fed comes from the
project's own estimate with the workload's instance power of run r06,
which on that layout differs from the sign-off command by up to 2.2 mV,
so the sign-off figure, fed at M9 alone, is the one to budget with. The block's drop limit is 2% of the supply on each
rail (Pensford-DPD specification, section 11.4). SLVT cells are at most 28%
of the block's cells, for the leakage budget of the radio unit.

6 Clocks
========

The clock insertion delay from the ``clk`` pin to the registers and the
skew between them are listed below for the routed block, one corner in a
session. The top balances the eight instances with these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 20

   * - Corner
     - Insertion
     - Skew
     - Run
   * - SS
     - 277 ps
     - 44 ps
     - r10
   * - TT
     - 209 ps
     - 34 ps
     - r10
   * - FF
     - 170 ps
     - 28 ps
     - r10

The limits are 350 ps of insertion and 80 ps of skew at each corner. The
eight ``clk`` pins lie on one vertical line, one instance height apart, and
the instances are identical, so the top needs to balance only its own
tree. A vertical spine beside the column with matched taps to the eight pins
serves this. The port budgets are counted from the mean clock arrival at
the block's registers, so the neighbours' registers on the forward path
must be clocked to match the block's insertion. The top either delays their
branches by the insertion of the block, which the Liberty arcs carry, or
drives the column's spine earlier by the same amount. No timing path runs
between two instances.

7 Resets and APB
================

The minimum reset lengths are listed below (Pensford-DPD specification,
section 9.2). The instances may leave reset in different cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Reset
     - Minimum asserted length
   * - ``rst_n``
     - 32 clk cycles and 6 apb_pclk cycles
   * - ``apb_presetn``
     - 6 apb_pclk cycles and 32 clk cycles

The APB bus on ``apb_pclk`` is shared by the eight instances. The top
decodes one ``apb_psel`` for each instance and multiplexes ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` back by the same select. All other APB
inputs may be common. ``apb_pclk`` is asynchronous to ``clk``, so its tree
needs no balancing against it, only the APB port budget of 2.5 ns each way.
A transfer to one instance waits on that instance's clock crossing alone,
and PREADY follows within the limits of the Pensford-DPD interface, section
5.

8 Scan
======

Each instance has 16 scan chains, listed below. In scan shift both clocks
run at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_in`` is on
the west edge and ``scan_out`` on the east edge. The SDFH scan flops have
only an inverted output, so each chain inverts the shifted data at every
stage, and a chain of odd length delivers the complement of its input.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 14
     - ``clk``
     - 1,029 or 1,030
   * - 15
     - ``apb_pclk``
     - 91

``scan_en`` is an input on ``clk`` in shift mode, with the shift port
budget of the Pensford-DPD interface, section 3. It reaches the SE pin of
every scan flop on both clocks and the test enable of the four clock gates.

.. include:: integration_scan_enable.rst

The ``scan_en`` pin drives one buffer, so its load is about 1.3 fF. Its
hold to ``clk`` is positive at every corner, because the clock insertion to
the flops is longer than the shortest branch of the ``scan_en`` tree. This
is the hold budget of ``clk``: the top must keep ``scan_en`` stable for
152 ps at SS, 125 ps at TT and 108 ps at FF after the ``clk`` edge at the
block's pin, with its own skew between that edge and ``scan_en`` added. The
hold to ``apb_pclk`` is negative, so ``apb_pclk`` sets no hold budget, and
``scan_en`` must settle 615 ps at SS before an ``apb_pclk`` edge, counted
at the block's ``apb_pclk`` pin.

The top may concatenate the chains of the eight instances or drive them in
parallel. Between instances, the earliest ``scan_out`` of one (194 ps
after ``clk`` at its pin) and the latest ``scan_in`` hold of the next
(115 ps) leave 79 ps at FF in the flat timing that the views are compared
with (run r10), without the top's wire and skew. The spare flops and the two reset
synchronizers are off the chains, except the spare flop that release 1.2
stitches (section 10).

9 Feedback Alignment and FB_DELAY
=================================

The block pairs feedback with output by beat index, not by time. The SoC's
feedback path must deliver the observation samples on the output beat grid,
so that feedback beat j + FB_DELAY arrives in the same cycle as output beat
j + FB_DELAY or one cycle later (Pensford-DPD interface, section 7). A loop
delay that is not a whole number of beats must be absorbed by the feedback
aligner of the SoC, and the loop delay must stay constant while adaptation is
on. The feedback must be scaled so that the inverse of the loop gain, times
the largest expansion that the amplifier needs, stays below 2, the largest
table gain. At a loop gain of 0.5 or less the tables saturate.

FB_DELAY is the loop delay L in beats, from an output beat to the feedback
beat that observes it. It is measured in the SoC by correlating a captured
burst of output with the feedback.

FB_DELAY is cleared by a core reset and must be written again after it.
With the feedback beat-aligned, the same value holds whatever the phase of
the reset.

10 Release 1.2
==============

Release 1.2 adds the output clip flag OUT_CLIP in STATUS[7], and ID reads
0x50440200 + K (Pensford-DPD interface, section 6.1), so software can tell
the releases apart by ID[15:8]. It is a metal-only change of the 1.1 layout
on its spare cells (Pensford-DPD specification, section 13). The outline,
the pins, the supply straps and the clock tree are those of release 1.1.

The views of release 1.2 are listed below with what the top does with each.

.. list-table::
   :header-rows: 1
   :widths: 30 12 48

   * - View
     - Top
     - Content
   * - GDS
     - Replaces
     - Full layout of release 1.2
   * - Liberty, functional and shift
     - Replaces
     - Timing models at SS, TT and FF in both modes, as in section 2
   * - Netlist
     - Replaces
     - Gate-level Verilog with the flag flop on its chain
   * - SPEF
     - Replaces
     - Parasitics of the changed routing, one file for each corner
   * - SDC
     - Replaces
     - Constraints of both modes
   * - Changed-mask list
     - Adds
     - The masks that differ from release 1.1
   * - LEF abstract
     - Keeps
     - The column of section 3, the pin table of section 4 and the straps
       of section 5 hold unchanged

The masks that differ from release 1.1 are M2 to M5 and V1 to V4, all
eight of them (run r12). The other masks of release 1.1 are reused as they
are.

The flop of OUT_CLIP joins one ``clk`` chain, whose entry changes as below.
Chains 0 to 14 still hold 1,029 or 1,030 flops, so the table of section 8
holds for release 1.2 as well.

.. list-table::
   :header-rows: 1
   :widths: 14 14 31 31

   * - Chain
     - Clock
     - Release 1.1
     - Release 1.2
   * - 12
     - ``clk``
     - 1,029 flops, delivers the complement of its input
     - 1,030 flops, delivers its input

Scan patterns of release 1.1 must be generated again for this chain, because
it is one flop longer and no longer inverts.

11 Release 1.3
==============

Release 1.3 has the function, registers, pins, placement and wiring of
release 1.2. Standard cells with slack to spare take their twins of a
higher threshold in place (Pensford-DPD specification, section 14), which
cuts the block's standard-cell leakage at SS, 100 C to 31% of
release 1.2's (run r15). Only the threshold implant masks change.

The views of release 1.3 are listed below with what the top does with each.

.. list-table::
   :header-rows: 1
   :widths: 30 12 48

   * - View
     - Top
     - Content
   * - GDS
     - Replaces
     - Full layout of release 1.3
   * - Liberty, functional and shift
     - Replaces
     - Timing models at SS, TT and FF in both modes, as in section 2, with
       the slower cells' arcs
   * - Netlist
     - Replaces
     - Gate-level Verilog with the swapped masters
   * - SPEF
     - Replaces
     - The parasitics of release 1.2, value for value, because no wire
       changes; only the cell names of the connection lines follow the swap
   * - SDC
     - Keeps
     - Equal to release 1.2's, byte for byte
   * - Changed-mask list
     - Adds
     - The masks that differ from release 1.2
   * - LEF abstract
     - Keeps
     - The column of section 3, the pin table of section 4 and the straps
       of section 5 hold unchanged

The masks that differ from release 1.2 are the SLVT implant (layer 97) and
the LVT implant (layer 98) alone (run r15). Every other mask of release 1.2
is reused as it is. The scan chains, their lengths and polarities are
those of release 1.2, so its scan patterns hold.

12 1.2 GHz Grade
================

The 1.2 GHz grade, release 1.4, is a drop-in for the same column. It has
the pins, LEF abstract, M8 and M9 straps, register map, software and cycle
schedule of release 1.2, and is laid out afresh for a clk period of 833 ps
(Pensford-DPD specification, section 15). Its clock insertion delay and
skew are held to the limits of section 6 (350 ps and 80 ps), so the top
balances either grade in the same column.

The grade is released as release 1.4 (commit d1fa7ce, runs r31 and r32).
The top must time it with a clk period of 833 ps. Its view set is built by
``make g1200-all`` from the threshold-swapped layout and is listed below.
Its LEF abstract is byte-identical to release 1.1's, so the column's
floorplan, pin plan and grid are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - View
     - File in ``build/g1200/swap``
   * - GDS
     - ``pnr/6_final.gds``
   * - LEF abstract
     - ``views/pensford_dpd.lef``
   * - Liberty, functional, SS, TT, FF
     - ``views/pensford_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Liberty, shift, SS, TT, FF
     - ``views/pensford_dpd_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``
   * - Netlist
     - ``views/pensford_dpd.v``
   * - SPEF, SS, TT, FF
     - ``views/pensford_dpd_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - SDC, functional and shift
     - ``views/pensford_dpd.sdc``, ``views/pensford_dpd_shift.sdc``

Each Liberty view was written in a session of its own corner and mode, and
is within 0.85 ps of flat timing (run r27).

The measured figures of the grade's final layout that a top uses are given
below against release 1.3 (runs r27 to r29 and r31: the project's clock,
port, leakage and MTBF reports, and sign-off's power at TT on the
workload).

.. table::

   ==============================  ================  ================
   Figure                          1.2 GHz grade     Release 1.3
   ==============================  ================  ================
   clk insertion SS / TT / FF      281/212/173 ps    see section 6
   clk skew SS / TT / FF           48/38/32 ps       see section 6
   port register offset, worst     5.9 ps            --
   standard-cell leakage SS        379.4 uW          238.7 uW
   standard-cell leakage TT        42.6 uW           22.6 uW
   standard-cell leakage FF        26.3 uW           14.4 uW
   power at TT, workload           71.9 mW           59.2 mW
   synchronizer MTBF, column, SS   2.0e6 years       3.75 years
   ==============================  ================  ================

The items that differ for the top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - Item
     - Difference from the 1.0 GHz grade
   * - SDC
     - clk period 833 ps in the functional mode. apb_pclk, shift mode,
       uncertainty, derates and the outside port budgets in ps are the
       same.
   * - Reset
     - ``rst_n`` held for at least 36 clk cycles and 6 apb_pclk cycles,
       where the 1.0 GHz grade needs 32 clk cycles. A reset counted in clk
       alone must count 36.
   * - Liberty
     - The grade's own views at SS, TT and FF in both modes
   * - Power
     - The grade's own power at 833 ps, with SRAM allowances of 2.4 mW a
       store and 0.72 mW a table

13 Release 1.5
==============

Release 1.5 (commit 99caaa8, runs r34 and r35) is release 1.3 with its 16
synchronizer stages in LVT, for the synchronizer MTBF requirement of the
Pensford-DPD specification, section 15.6. It is the 1.0 GHz release for
new integrations, and replaces release 1.3 or 1.2 in place. Its function,
registers, pins, placement, wiring and scan chains are those of release
1.3, and the column reads 1.5e11 years of MTBF at SS against 3.75 years
(run r34). The ID register reads as in releases 1.2 and 1.3, because its
value is in metal.

Its view set is built by ``make eco3-all`` at commit 99caaa8 and is listed
below with what the top does with each view.

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 32

   * - View
     - File in ``build/eco3``
     - Top
     - Against release 1.3
   * - GDS
     - ``pnr/6_final.gds``
     - Replaces
     - Only the LVT implant (layer 98) differs, inside the 16 swapped
       cells
   * - LEF abstract
     - ``views/pensford_dpd.lef``
     - Keeps
     - Byte-identical to release 1.1's
   * - Liberty, functional, SS, TT, FF
     - ``views/pensford_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Replaces
     - Arcs within 0.5 ps but the minimum pulse width of ``apb_pclk``
   * - Liberty, shift, SS, TT, FF
     - ``views/pensford_dpd_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``
     - Replaces
     - As the functional views, and the hold arcs of ``rst_n`` and
       ``apb_presetn``
   * - Netlist
     - ``views/pensford_dpd.v``
     - Replaces
     - The 16 stages' masters
   * - SPEF, SS, TT, FF
     - ``views/pensford_dpd_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Replaces
     - Release 1.3's values; only the cell names of the stages'
       connection lines differ
   * - SDC, functional and shift
     - ``views/pensford_dpd.sdc``, ``views/pensford_dpd_shift.sdc``
     - Keeps
     - Byte-identical to release 1.3's

Each Liberty view was written in a session of its own corner and mode, and
is within 0.90 ps of flat timing (run r34). At the ports, nothing changes
in the LEF, and the Liberty views change only as below: each arc not
listed is within 0.5 ps of release 1.3's, and no arc or pin capacitance is
added, removed or changed. The figures are the largest change of any
table entry, in ps, from ``scripts/liberty_diff.py`` on the views of run
r34.

.. table::

   ==========================================  ======  ======  ======
   Arc, release 1.5 less release 1.3           SS      TT      FF
   ==========================================  ======  ======  ======
   ``apb_pclk`` minimum pulse width, high      -1.65   -2.62   -3.45
   ``rst_n`` hold to ``clk``, shift mode       -11.41  -4.83   -3.22
   ``apb_presetn`` hold to ``apb_pclk``,       -9.29   -2.15   -2.74
   shift mode
   ==========================================  ======  ======  ======

Each of the three is smaller, so it relaxes the top's check. The shift
constraints time the removal of ``rst_n`` and ``apb_presetn`` at the reset
synchronizers' stages, where the functional constraints take no hold from
the resets, and the LVT stages need less removal time. The
largest change of any delay arc is +0.39 ps (``apb_prdata[25]``, SS).
A top that timed release 1.3 needs no new margin for release 1.5.

The synchronizer stages' setup and hold inside the block are in release
1.5's sign-off; the figures are in the Pensford-DPD release notes,
section 7.2.

14 Release 1.6
==============

Release 1.6 mends four faults of the release 1.2 function and comes in
two grades, 1.0 GHz and 1.2 GHz, both laid out afresh from one set of
sources (Pensford-DPD specification, section 17). The 1.0 GHz grade
replaces release 1.5, and the 1.2 GHz grade release 1.4, in the same
column. Pins, LEF abstract, grid, register map, ID value and cycle schedule
are those of release 1.2, and each grade keeps its clk period, reset
minimum and power allowances (section 12).

Software sees the changes below. Each follows a rule of the Pensford-DPD
interface, and none needs a change to a driver that keeps those rules.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Item
     - Behaviour in release 1.6
   * - APB reset alone
     - An access that the reset abandons while it waits in the register
       file, such as a store access behind an initialization, is completed
       there whole. The next access waits for it, up to the end of that
       initialization (interface, section 11).
   * - COMMAND.INIT
     - Also waits while a refresh or change rebuild reads the store's
       coefficients or waits to read them (interface, section 6.4).
   * - UPDATE_COUNT
     - Advances as the update's FOLDED entry enters the log, a few cycles
       after the update ends (interface, section 6.5).
   * - FLIP_BEAT, FLIP entry
     - Set at the page toggle. Entries of events more than four cycles
       after the toggle follow the FLIP entry (interface, section 8).

The views of each grade are built by ``make g1000-all`` in
``build/g1000/swap`` and by ``make g1200-all`` in ``build/g1200/swap``,
with the file names of section 12. The top does the following with each.

.. list-table::
   :header-rows: 1
   :widths: 30 16 44

   * - View
     - Top
     - Against releases 1.5 and 1.4
   * - LEF abstract
     - Keeps
     - Byte-identical to release 1.1's in both grades
   * - GDS, netlist, SPEF
     - Replaces
     - A new layout
   * - Liberty, both modes, SS, TT, FF
     - Replaces
     - Written in a session of its own corner and mode, within 0.94 ps
       (1.0 GHz) and 0.85 ps (1.2 GHz) of flat timing
   * - SDC, functional and shift
     - Replaces
     - Written from the same constraints, not compared byte for byte
   * - Scan chains
     - Replaces
     - 16 chains as before, restitched by the new placement, so scan
       patterns must be generated again from the new netlist

The measured figures that a top uses are given below (sign-off's power
at TT on the workload, and the project's clock, port, leakage and MTBF
reports of the same build, run r36).

.. table::

   ==============================  ================  ================
   Figure                          1.0 GHz grade     1.2 GHz grade
   ==============================  ================  ================
   clk insertion SS / TT / FF      287/218/180 ps    285/213/172 ps
   clk skew SS / TT / FF           45/37/33 ps       42/33/26 ps
   port register offset, worst     6.7 ps            3.8 ps
   standard-cell leakage SS        270.5 uW          351.6 uW
   standard-cell leakage TT        26.9 uW           38.1 uW
   standard-cell leakage FF        16.8 uW           23.5 uW
   power at TT, workload           60.2 mW           71.8 mW
   synchronizer MTBF, column, SS   1.6e11 years      2.0e6 years
   ==============================  ================  ================

The 1.0 GHz grade leaks 31.5 uW more at SS than release 1.5 (239.0 uW),
within the specification's target of 60% of release 1.2, and the 1.2 GHz
grade 27.8 uW less than release 1.4 (379.4 uW).

.. ============================================================================
.. releases.rst : release notes of pensford_dpd
.. ============================================================================

==========================
Pensford-DPD Release Notes
==========================

1 Design
========

Pensford-DPD is hardened as one flat ASAP7 macro, ``pensford_dpd``, and the
SoC stacks eight instances in a column. Release 1.0 was the first
signed-off layout. Release 1.1 rebuilt it on an outline that lies on the
column's track and strap grid, and timed ``scan_en`` in shift mode.
Release 1.2 is a metal-only ECO of the routed 1.1 database on its spare
cells, and release 1.3 changes the threshold-voltage implants of the routed
1.2 database alone. Release 1.4 is a 1.2 GHz grade with the function of
release 1.2, laid out afresh at a clk period of 833 ps in the same outline.
Release 1.5 puts the 16 synchronizer stages of the routed 1.3 database in
LVT by their threshold implant alone. Release 1.6 mends four faults of the
function and is laid out afresh in a 1.0 GHz and a 1.2 GHz grade; it is
the release for new integrations.

A release is the commit that adds the record of its closing sign-off run
(``runs/signoff.csv``) to the commit that run built, and it changes no
source. The closing run is ``make signoff`` from a fresh clone. The release
run moves that clone to the release commit and runs ``signoff run
--release`` on the databases, views and checks that the closing run built,
without rebuilding them. The release bars allow nothing open, and the
``record`` check compares the main figures with the committed record. The
release and the record cannot be written in one run, so they are two runs.
From release 1.4 on, the record is committed before the closing run, which
must reproduce it, so that both runs use one fresh clone of the release
commit without moving it.

The releases are listed below with the commit each was built from and its
two runs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 34

   * - Release
     - Commit
     - Built from
     - Closing run
     - Release run
     - Change
   * - 1.0
     - c8eb99c
     - 32567d7
     - r06
     - r07
     - First signed-off layout
   * - 1.1
     - d351ae3
     - f55b99b
     - r10
     - r11
     - Outline on the column's grid, ``scan_en`` timed in shift mode
   * - 1.2
     - 124ab04
     - d3d701d
     - r13
     - r14
     - Output clip flag OUT_CLIP, metal-only ECO on the spare cells
   * - 1.3
     - de4c93f
     - e3f6fb3
     - r16
     - r17
     - Leakage recovery by threshold swap on the routed 1.2 layout
   * - 1.4
     - d1fa7ce
     - d1fa7ce
     - r31
     - r32
     - 1.2 GHz grade of release 1.2, laid out afresh at 833 ps
   * - 1.5
     - 99caaa8
     - 99caaa8
     - r34
     - r35
     - Synchronizer stages of release 1.3 in LVT, for the MTBF requirement
   * - 1.6
     - 7659c24
     - ea94758
     - r36
     - r37
     - Four faults of the function mended, both grades laid out afresh

The main figures of each release run are compared below. Slack, drop and
power are the sign-off command's, and release 1.4's slack is at its clk period
of 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.0, run r07
     - 1.1, run r11
     - 1.2, run r14
     - 1.3, run r17
     - 1.4, run r32
     - 1.5, run r35
   * - Setup slack, SS
     - +57.9 ps
     - +59.9 ps
     - +59.9 ps
     - +21.1 ps
     - +10.0 ps
     - +21.1 ps
   * - Hold slack, FF
     - +7.8 ps
     - +8.7 ps
     - +8.7 ps
     - +8.7 ps
     - +4.07 ps
     - +8.7 ps
   * - Static drop, worst rail
     - 1.02% (7.2 mV)
     - 0.97% (6.8 mV, VDD)
     - 0.97% (6.8 mV, VDD)
     - 0.97% (6.8 mV, VDD)
     - 1.16% (8.1 mV, VDD)
     - 0.97% (6.8 mV, VDD)
   * - Power at TT, workload
     - 60.6 mW
     - 60.1 mW
     - 60.1 mW
     - 59.2 mW
     - 71.9 mW
     - 59.2 mW
   * - Die area
     - 27,598 um2
     - 26,874 um2
     - 26,874 um2
     - 26,874 um2
     - 26,874 um2
     - 26,874 um2
   * - Router markers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

2 Release 1.0
=============

Release 1.0 is commit c8eb99c, which adds the record of run r06 to commit
32567d7. Run r07, ``signoff run signoff/pensford_dpd.toml --release`` on
the build of run r06, ended in the verdict below.

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its outline was 262.764 x 105.030 um (27,598 um2), with M8 straps at a
pitch of 5.4 um, and both modes held ``scan_en`` constant. Release 1.1
replaces it. A second ``make signoff`` from a fresh clone of c8eb99c was
not run.

3 Release 1.1
=============

3.1 Sign-off
------------

Release 1.1 is commit d351ae3, which adds the record of run r10 to commit
f55b99b. Run r11, ``signoff run signoff/pensford_dpd.toml --release`` on
the build that ``make signoff`` made from a fresh clone in run r10, with
the clone moved to d351ae3, ended in the verdict below.

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 stays signed off. make still builds its layout, as the
reference of release 1.6, but no longer signs it off. Its DEF in run r13 equals that of runs r09 and r10 byte for
byte. A second ``make signoff`` from a fresh clone of d351ae3 was
not run.

3.2 Change
----------

Against release 1.0, release 1.1 changes two things that the top meets when
it assembles the column of eight, and no RTL.

* Shift mode times ``scan_en`` as an input on ``clk`` within the shift
  port budget, with no case analysis on it. ``test_mode`` stays held at 1,
  with its reason. The flow puts ``scan_en`` behind a port buffer and
  repairs its tree in the shift scenes. The shift-mode Liberty views carry
  its setup and hold arcs at SS, TT and FF, and the shift-mode SDC is a
  hand-off view.
* The outline is 259.200 x 103.680 um, which is 2,160 M4 tracks and 18 M8
  strap pitches of 5.76 um high, with a core margin of 1.08 um, so the
  pins and M8 straps of eight abutted instances lie on one grid. The array
  check finds them there and fails on the 1.0 outline.

3.3 Build
---------

``make all`` builds the release 1.1 layout to GDS with its clock and slack
reports and pictures, and ``make ir`` the project's static drop estimate
with maps of drop and power density (``IR_STAGE`` picks the database).
``make views`` builds the hand-off views of the Pensford-DPD integration
notes, section 2, under ``build/views``. ``make handoff-checks`` runs the
project's own checks on them: the scan flush of all 16 chains, the
four-state reset simulation of the RTL and the netlist, and the Liberty
views against flat timing in both modes, each seen failing once. ``make
array-check`` compares the abstract with the GDS and abuts eight abstracts
in a column (every signal pin on one M4 track grid, every M8 supply pin on
one pitch). ``make endpoints`` gives the ten worst setup and hold endpoints
of each mode at SS and FF, and ``make pin-table`` and ``make
scan-enable-table`` write the generated tables of the integration notes.

4 Release 1.2
=============

4.1 Sign-off
------------

Release 1.2 is commit 124ab04, which adds the record of run r13 to commit
d3d701d. The commits between the two change documents alone. The closing
run r13, ``make signoff`` from a fresh clone of d3d701d, rebuilt release
1.1, applied the ECO to its routed database and ended in SIGNOFF PASS for
both sign-off configurations, the block's and the ECO's, with nothing
pending. Every project check passed on both layouts. Run r14, ``signoff run
--release`` of each configuration on that build, ended in the verdicts
below.

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO run's rtl check left 433 of 47,153 compare points to its random
cycles, none of them a changed point.

4.2 Change
----------

Release 1.2 adds the output clip flag OUT_CLIP in STATUS[7], and ID reads
0x50440204. The RTL, testbench, model, constraints and flow scripts of
release 1.1 are unchanged, so ``make`` still rebuilds the 1.1 database byte
for byte. The change is a script on that database, and every change to the
RTL, model and testbench is a patch in ``eco/``. The outline, pins, clock
tree, base layers and M6 to M9 are those of release 1.1.

The ECO runs on the routed 1.1 database as scripted make stages
(``eco/eco1.mk``). An edit rewires spare cells, and the ECO's nets alone are
routed on M2 to M5 in a scratch session where every other net is held as
special wiring. That wiring is spliced into the edited layout, and the GDS
is streamed from it.

The ECO's own targets are listed below with the frozen check of run r13
against the routed 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Goal
     - Run r13
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - At most the ECO's 52
     - 52
   * - Ports, pins, pin order, outline
     - Unchanged
     - Unchanged
   * - Clock tree, base layers
     - Unchanged
     - Unchanged
   * - M6 to M9 and V5 to V8
     - Every shape kept
     - Kept
   * - Masks changed
     - Within M2 to M5, V1 to V4
     - M2 to M5, V1 to V4
   * - LEF abstract
     - Equal to that of 1.1
     - Byte for byte
   * - Spare cells used
     - Spares only
     - 21 of 5 groups
   * - Worst setup of the ECO's paths, SS
     - Slack >= 0
     - +143.0 ps
   * - Worst hold of the ECO's paths, FF
     - Slack >= 0
     - +20.1 ps

4.3 Masks and Views
-------------------

The changed masks are M2, M3, M4, M5, V1, V2, V3 and V4. The mask order
takes this list from ``build/eco1/checks/gds_layers/changed_layers.txt``.
The top replaces the GDS, the Liberty views of both modes at SS, TT and FF,
the netlist, the SPEF and the SDC. It keeps the LEF abstract, its column,
the pin table and the straps (Pensford-DPD integration notes, section 10).
Scan chain 12 takes the flag flop and now holds 1,030 flops, so it
delivers its input rather than its complement.

4.4 Proof
---------

The ECO netlist is proved equal to the resynthesis of the patched RTL by
the sign-off command's equiv check (15,540 registers) and by the
equivalence checker (Tools of the Pensford-DPD Flow, section 1). The
sign-off command's rtl check proves the flag's next state and
``reg_rdata[9:7]`` against the patched RTL. The first builds are recorded
with run r12.

4.5 Build
---------

``make eco1`` applies the patches of ``eco/`` to a copy of the RTL,
testbench, model and tests (``build/eco1/src``), resynthesizes the patched
RTL and runs the ECO on the routed 1.1 database (``build/eco1/pnr``). It
then builds the ECO layout's views, project checks, clock, slack and own
path reports, its equivalence with the patched RTL and its picture. ``make
eco1-all`` adds the patched model's tests, the 14 mutants of the new logic,
the comparison of the 1.1 and 1.2 GDS mask by mask, the abstract against
that of 1.1 and the layout check with the used spares, each with its
failing case.

5 Release 1.3
=============

5.1 Sign-off
------------

Release 1.3 is commit de4c93f, which adds the record of run r16 to commit
e3f6fb3. The commits between the two change documents alone. The closing
run r16, ``make signoff`` from a fresh clone of e3f6fb3, rebuilt releases
1.1 and 1.2, applied the threshold swap to the routed 1.2 database and
ended in SIGNOFF PASS for the three sign-off configurations, with nothing
pending. Every project check passed on the three layouts. Run r17,
``signoff run --release`` of each configuration on that build, ended in the
verdicts below.

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

5.2 Change
----------

Release 1.3 cuts the leakage of the standard cells. Each cell whose paths
have slack to spare takes its own master's twin of a higher threshold in
place, from a fixed map of the kit's 212 twin sets (Pensford-DPD
specification, section 14). The function, registers, pins, placement,
wiring and clock tree are those of release 1.2, and the RTL, model and
testbench are unchanged. The swap is a script on the routed 1.2 database,
run by make as stages (``eco/eco2.mk``), and timed with the sign-off
parasitics of that database, one corner a session.

The swap took 25,064 of the 31,050 candidates, one threshold step at a
time, as listed below by class and step.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Flops
     - Other logic
     - Total
   * - LVT to RVT
     - 14,154
     - 6,254
     - 20,408
   * - SLVT to LVT
     - 0
     - 3,542
     - 3,542
   * - SLVT to RVT (two steps)
     - 0
     - 1,114
     - 1,114
   * - Total
     - 14,154
     - 10,910
     - 25,064

The threshold of each cell after the swap is drawn below (SLVT red, LVT
yellow, RVT blue).

.. image:: ../runs/pictures/r15_thresholds.png
   :width: 480

The targets of the change are compared below with the figures of the
closing run r16. Leakage comes from the project's leakage report, power,
slack and drop from the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Target
     - Limit
     - Release 1.3, run r16
   * - Standard-cell leakage at SS, 100 C
     - <= 60% of release 1.2
     - 30.9% (238.7 against 771.7 uW)
   * - Standard-cell leakage at TT and FF
     - none
     - 24.2% and 25.9% of release 1.2
   * - Power at TT, workload
     - <= 60.1 mW
     - 59.2 mW
   * - Setup at SS, functional mode
     - >= +20 ps
     - +21.1 ps
   * - Setup, shift mode
     - >= 0
     - +5,752 ps
   * - Hold at FF, both modes
     - >= release 1.2's +8.7 ps
     - +8.7 ps (8.72 against 8.70)
   * - Liberty against flat timing
     - within 10 ps
     - 0.90 ps SS, 0.51 TT, 0.48 FF
   * - Static drop per rail
     - <= 2%
     - 0.97% VDD, 0.62% VSS
   * - Clock insertion and skew
     - <= 350 ps, <= 80 ps
     - 277/209/171 ps, 45/34/29 ps
   * - SLVT share of cells
     - <= 28%
     - 0.6% (6.3% in release 1.2)
   * - Cells added, removed, moved
     - 0
     - 0, 0, 0
   * - Nets rerouted
     - 0
     - 0
   * - Cells resized
     - recorded
     - 25,064

5.3 Masks and Views
-------------------

The changed masks are the SLVT implant (layer 97) and the LVT implant
(layer 98). The mask order takes this list from
``build/eco2/checks/gds_layers/changed_layers.txt``, which also notes the
M1 pin texts that the RVT layouts of seven masters carry once where their
LVT and SLVT layouts carry a second copy at the same place (1,861 copies
inside 572 cells, run r15). The top replaces the GDS, the Liberty views of
both modes at SS, TT and FF, the netlist and the SPEF, whose values are
those of release 1.2. It keeps the SDC and the LEF abstract, its column,
the pin table and the straps (Pensford-DPD integration notes, section 11).
The scan chains are those of release 1.2.

5.4 Proof
---------

The swapped netlist is proved equal to the resynthesis of the patched RTL
by the sign-off command's equiv check (15,540 registers) and by the
equivalence checker (Tools of the Pensford-DPD Flow, section 1). The
sign-off command's rtl check proves the flag's next state and
``reg_rdata[9:7]`` against the patched RTL, as for release 1.2. The first
build is recorded with run r15.

5.5 Targets of the Specification
--------------------------------

The other targets of the specification are compared below with the figures
of the release 1.3 layout in the closing run r16, from the sign-off command
on the swap's configuration. Releases 1.1 and 1.2 measured them in runs r10
and r13.

.. list-table::
   :header-rows: 1
   :widths: 30 24 34 12

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - Forward latency, every run
     - <= 20, identical
     - 16, spread 0
     - r16
   * - Update cycles per branch, workload
     - <= 200
     - 198 at SOLVE_INTERVAL = 8
     - r16
   * - Carrier change to live model
     - <= 2,000 cycles
     - 558 cycles (worst run)
     - r16
   * - Outline (frozen)
     - die <= 27,600 um2, 2.5:1
     - 259.200 x 103.680 um, 26,874 um2
     - r16
   * - Column of eight on one grid
     - M4 tracks, M8 pitch
     - abstract equal to 1.1's
     - r16
   * - Pin sides and bit offsets
     - west in, east out
     - 41 of 41 layout checks pass
     - r16
   * - Signal routing layers
     - M1 to M7
     - M2 to M7 (M8, M9 supply)
     - r16
   * - Scan chains
     - 16, every flop
     - 16 flushed, 15,536 flops
     - r16
   * - Placed cells
     - about 50,000 (planned)
     - 82,649 routed, K = 4
     - r01, r16
   * - Router markers
     - none
     - 0
     - r16

The planned size of 50,000 cells is corrected to the measured count,
because K = 4 is the smallest branch count allowed (run r01). The setup and
hold guards of release 1.3 and their reasons are given in the Pensford-DPD
specification, section 14.3. The Liberty figure of section 5.2 is the worst
of the functional and the shift-mode views, and the clock figures there
come from the project's clock report over every clock sink.

5.6 Build
---------

``make eco2`` runs release 1.3 on the routed 1.2 database (``build/eco2``).
It extracts the sign-off parasitics of the 1.2 layout, swaps the thresholds
and checks the swap in both modes at SS, TT and FF, and builds the swapped
database with its views and project checks, clock and slack reports,
equivalence with the patched RTL, the threshold maps of 1.2 and 1.3 and the
leakage report of both by class at SS, TT and FF. ``make eco2-all`` adds the
footprint check, the comparison of the 1.2 and 1.3 GDS polygon by polygon
on every layer, the abstract against that of 1.1, the layout check, the
twin map against the kit and the swap's guards, each with its failing case.

6 Release 1.4
=============

6.1 Sign-off
------------

Release 1.4 is commit d1fa7ce, the 1.2 GHz grade. Unlike the earlier
releases, its record was written before the closing run, so that one fresh
clone of the release commit serves both runs without being moved. Run r31
made that clone with an empty build folder, built releases 1.1 to 1.3 and
the grade from scratch, and signed off all four with ``--record``. Releases
1.1 to 1.3 were signed off again because committed files that their builds
read had changed since run r24. All four ended in SIGNOFF PASS, and each
record run wrote the committed record again byte for byte. Run r32, ``make signoff-1200
SIGNOFF_FLAGS=--release`` on the same clone, ended in the verdict below
with nothing open. The whole run took 3 h 20 min, with at most 13.2 GB in
one process (run r31).

.. code-block:: text

   SIGNOFF PASS pensford_dpd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6.2 Change
----------

The grade has the function of release 1.2: its RTL, register map, ID value
0x50440204, software and cycle schedule. It is synthesized and laid out
afresh for a clk period of 833 ps in the outline, pins, floorplan and grid
of release 1.1, and its LEF abstract is byte-identical to release 1.1's.
After routing, a threshold swap recovers leakage with the release 1.3 rules
and the grade's own guards, and keeps every synchronizer stage in LVT
(Pensford-DPD specification, section 15). It took 29,342 swaps (run r27).

The figures of the grade's final layout are compared below with release
1.3. Slack, power and drop are the sign-off command's in run r31, and
leakage, clock and MTBF the project's reports in runs r27 and r28.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Figure
     - Limit
     - Release 1.4
     - Release 1.3
   * - clk period
     - 0.833 ns, 1.0 ns
     - 0.833 ns
     - 1.0 ns
   * - Setup at SS, TT, FF
     - >= +10 ps at SS
     - +10.0, +113.9, +149.2 ps
     - +21.1 ps at SS
   * - Hold at SS, TT, FF
     - >= 0
     - +26.4, +16.5, +4.07 ps
     - +8.7 ps at FF
   * - Update cycles per branch
     - <= 200
     - 198 workload, 200 interval_min
     - 198
   * - Carrier change to live model
     - <= 2,000 cycles
     - 578 cycles
     - 558 cycles
   * - Power at TT, workload
     - none
     - 71.9 mW
     - 59.2 mW
   * - Static drop, VDD and VSS
     - <= 2%
     - 1.16%, 0.74%
     - 0.97%, 0.62%
   * - Standard-cell leakage SS, TT, FF
     - none
     - 379.4, 42.6, 26.3 uW
     - 238.7, 22.6, 14.4 uW
   * - SLVT share of cells
     - <= 28%
     - 3.07%
     - 0.6%
   * - Clock insertion and skew at SS
     - <= 350 ps, <= 80 ps
     - 281 ps, 48 ps
     - 277 ps, 45 ps
   * - Liberty against flat timing
     - within 10 ps
     - 0.85 ps
     - 0.90 ps
   * - Synchronizer MTBF, column at SS
     - >= 1,000 years
     - 2.0e6 years
     - 3.75 years

6.3 Integration
---------------

The grade drops into the column in place of any 1.0 GHz release. The top
must clock it at 833 ps and use its own views and power figures
(Pensford-DPD integration notes, section 12). Three things differ for the
integrator. ``rst_n`` must be held for at least 36 clk cycles and 6
apb_pclk cycles, where the 1.0 GHz releases need 32 clk cycles. The block
draws 71.9 mW at TT on the workload against 59.2 mW, and its standard cells
leak 1.6 times as much at SS as release 1.3's, because it closes at 833 ps
with more LVT and SLVT cells before the swap. Its synchronizers meet the
specification's MTBF, which the 1.0 GHz releases miss.

6.4 Testbench
-------------

The grade runs the release 1.2 testbench with three patches, applied by
make in the order below. Each hunk names the review case that asked for it.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Patch
     - Cases
     - Reason
   * - ``grade1200/tb.patch``
     - 24 to 26
     - The timed APB access is planned from the clock ratio, store words
       read during updates are checked half by half, and clk runs at
       exactly 833 ps (run r21).
   * - ``grade1200/tb_update.patch``
     - 27
     - The workload stride comes from the specification's schedule, and
       the polled update and solve times are checked against it (run r25).
   * - ``grade1200/tb_window.patch``
     - 31, 32
     - The sustained window ends on a whole number of solve intervals,
       and the figure is judged in integers and printed rounded up
       (run r30).

The 1.0 GHz configurations keep the locked testbench.

6.5 Build
---------

``make g1200-all`` builds the grade in ``build/g1200``: sources, synthesis,
layout, reports, the threshold swap with its checks, the views, and the
port and synchronizer reports. ``make signoff-1200`` adds release 1.1's
abstract and release 1.3's leakage, which its checks compare against, and
runs the grade's sign-off configuration.

7 Release 1.5
=============

7.1 Sign-off
------------

Release 1.5 is commit 99caaa8, the 1.0 GHz release for new integrations
until release 1.6.
As for release 1.4, its record was written before the closing run, by a
sign-off of its configuration on the main build (run r33), so that one
fresh clone of the release commit serves both runs without being moved.
Run r34 made that clone with an empty build folder, built releases 1.1 to
1.5 and the grade from scratch, and signed off all five configurations
with ``--record``. Each ended in SIGNOFF PASS and wrote the committed
record again byte for byte. Run r35, ``make signoff-eco3
SIGNOFF_FLAGS=--release`` on the same clone, ended in the verdict below
with nothing open. The whole run took 5 h 10 min 22 s, with at most 12.2 GiB in
one process (run r34).

.. code-block:: text

   SIGNOFF PASS pensford_dpd_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.1 to 1.4 were signed off again in run r34 because committed
files that their builds read had changed since run r31: the Makefile,
which now includes release 1.5's make rules and names them in ``make
signoff`` and ``make ci``, the new make include ``eco/eco3.mk`` itself,
``tools/tools.mk`` and ``metastability/mtbf.mk``. Their outputs, 416
files, were compared with a fresh build of release 1.4's commit d1fa7ce:
393 are equal byte for byte, 12 leakage tables differ only in the header
line that names the build folder, and 11 pictures only in their date
metadata, with the same pixels (record of runs r34 and r35, section 3).

7.2 Change
----------

Release 1.5 is release 1.3 with its 16 synchronizer stages in LVT: the
four DFFASRHQNx1 stages of the two reset synchronizers, RVT since release
1.1, and the 12 SDFHx1 stages of the crossing's six two-flop synchronizers,
which the release 1.3 swap had moved from LVT to RVT. The 12 return to the
masters that release 1.2 signed off at the same places. Each twin has the
size, site, pins and obstructions of its RVT master and draws the LVT
implant inside its own box, so no cell moves and no wire changes
(Pensford-DPD specification, section 16). Its function, registers, pins,
placement, wiring and scan chains are those of release 1.3. The ID
register reads as in releases 1.2 and 1.3, because its value is in metal,
which the ECO does not touch.

The swap is a scripted make stage on release 1.3's final database. It
finds the stages by query, swaps each from the fixed twin map, prints the
masters before and after, and fails if any stage is left off LVT. Its
timing check reads swaps, then sign-off's parasitics, then the
constraints, one mode and corner a session, against release 1.3's own
guards and floors. It needed no flop sent back (run r33).

The figures of release 1.5 are compared below with release 1.3. Slack,
power and drop are the sign-off command's in run r34, and leakage, clock,
threshold share, Liberty and MTBF the project's reports in run r34.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Figure
     - Limit
     - Release 1.5
     - Release 1.3
   * - Setup at SS, TT, FF
     - >= +20 ps at SS (guard)
     - +21.06, +190.0, +272.2 ps
     - +21.06, +190.0, +270.9 ps
   * - Hold at SS, TT, FF
     - >= 0
     - +28.60, +16.91, +8.72 ps
     - +28.60, +16.91, +8.72 ps
   * - Recovery at SS, functional
     - >= +20 ps (guard)
     - +813.8 ps
     - +818.6 ps
   * - Removal at SS, TT, FF, shift
     - >= release 1.3's
     - +32.35, +17.55, +13.42 ps
     - +23.00, +15.39, +10.60 ps
   * - Power at TT, workload
     - none
     - 59.2 mW
     - 59.2 mW
   * - Static drop, VDD
     - <= 2%
     - 0.97%
     - 0.97%
   * - Standard-cell leakage SS, TT, FF
     - SS <= 60% of release 1.2
     - 239.0, 22.60, 14.46 uW (31.0%)
     - 238.7, 22.56, 14.45 uW (31.0%)
   * - SLVT share of cells
     - <= 28%
     - 0.64%
     - 0.64%
   * - Clock insertion and skew at SS
     - <= 350 ps, <= 80 ps
     - 277.3 ps, 44.9 ps
     - 277 ps, 45 ps (run r16)
   * - Liberty against flat timing
     - within 10 ps
     - 0.90 ps
     - 0.90 ps (run r16)
   * - Synchronizer MTBF, column at SS
     - >= 1,000 years
     - 1.5e11 years
     - 3.75 years

Recovery and removal are items of the sign-off command's slack check for
both releases in run r34, and equal the project's check with and without
the swaps (run r33). Removal is timed in shift mode alone, where the
resets are constrained against their clocks. The MTBF column is limited by
``u_core_reset_sync`` in both; at TT and FF release 1.5 reads 6.2e27 and
1.1e47 years.

7.3 Integration
---------------

Release 1.5 drops into the column in place of release 1.3 or 1.2 with the
same LEF abstract, byte for byte, the same SDC and parasitics of the same values
(Pensford-DPD integration notes, section 13). Its Liberty views differ
from release 1.3's by less than 0.5 ps in every arc but three, and those
three relax the top's checks. Only the LVT implant mask differs from
release 1.3, inside the 16 swapped cells, so release 1.3's other masks
are reused. The scan chains, their lengths and polarities are those of
release 1.2, so its patterns hold.

7.4 Releases in the Field
-------------------------

The earlier releases stay signed off at their commits. Only releases 1.4
to 1.6 meet the specification's synchronizer MTBF of 1,000 years for the
column of eight at SS (section 15.6), which was stated after releases 1.1
to 1.3, and only release 1.6 is free of the four faults of section 8.2.
Their figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Release
     - clk
     - Column MTBF at SS
     - Use
   * - 1.1
     - 1.0 GHz
     - 4.2 years (run r28)
     - Existing integrations; replaced by 1.2
   * - 1.2
     - 1.0 GHz
     - 4.2 years (run r28)
     - Existing integrations; releases 1.5 and 1.6 replace it in place
   * - 1.3
     - 1.0 GHz
     - 3.75 years (run r28)
     - Existing integrations; releases 1.5 and 1.6 replace it in place
   * - 1.4
     - 1.2 GHz
     - 2.0e6 years (run r28)
     - Existing integrations; release 1.6 replaces it in place
   * - 1.5
     - 1.0 GHz
     - 1.5e11 years (run r34)
     - Existing integrations; release 1.6 replaces it in place
   * - 1.6
     - 1.0 and 1.2 GHz
     - 1.6e11 and 2.0e6 years (run r36)
     - New integrations

7.5 Build
---------

At commit 99caaa8, ``make eco3-all`` builds release 1.5 in ``build/eco3``
from release 1.3's final database: the sign-off parasitics of release 1.3,
the floors, the swap and its timing check, the database, DEF, GDS and
views, and the project's checks with their bad inputs. ``make
signoff-eco3`` adds release 1.1's abstract and release 1.3's leakage,
which its checks compare against, and runs release 1.5's sign-off
configuration.

8 Release 1.6
=============

8.1 Sign-off
------------

Release 1.6 is commit 7659c24, the release for new integrations in two grades:
1.0 GHz and 1.2 GHz. Its record was written by a sign-off of both
configurations on the main build (run r36). Run r37 made a fresh clone
with an empty build folder, built release 1.1's reference layout and both
grades from scratch, and signed both off with ``--release`` on that build.
Each ended in the verdict below with nothing open. No whole sign-off
without ``--release`` ran on the clone, so run r36 on the main build
stands as the closing run, and the release runs judged its record.

.. code-block:: text

   SIGNOFF PASS pensford_dpd_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8.2 Change
----------

Release 1.6 mends four faults of the release 1.2 function, which releases
1.4 and 1.5 carry (Pensford-DPD design review, section 7). Each was seen
at the ports with legal input.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault in releases 1.2 to 1.5
     - Mend in release 1.6
     - Test
   * - An APB reset alone while a store access waits for its port lets
       the register file complete that access with the next request's
       address and data, or hang the port
     - A request starts only while the register file is idle
     - apb_reset_store, after resets
   * - COMMAND.INIT of the active store in the cycle after its solve ends,
       with AUTO_REFRESH, flips in tables of zeros
     - An initialization also waits while a rebuild waits to read its
       store
     - init_refresh, after cordic
   * - Entries logged while a FOLDED entry waits carry the count after
       that update
     - UPDATE_COUNT advances as the FOLDED entry enters the log
     - count_order, after interval_min, and a rule of every run
   * - FLIP_BEAT and the FLIP entry are set up to 16 cycles after the page
       toggles, after entries of later events
     - Both are set at the toggle, and the FLIP entry follows only the
       schedule in the log
     - flip_order, after change, and a rule of every run

The bench allows twelve runs, so each test runs after a configured run's
own test, from both resets, in the same simulation. Each fails on the
release 1.2 sources and passes on those of release 1.6, at 1.0 and
0.833 ns, and the twelve runs take 19 s together. The new scoreboard rules
also fail the configured run diag on the release 1.2 sources.

Both grades are laid out afresh from the release 1.6 sources with the
1.2 GHz grade's synthesis, flow and threshold swap (Pensford-DPD
specification, section 17). The ECO layouts of releases 1.2, 1.3 and 1.5
are not carried on. The figures of both grades are compared below with
releases 1.5 and 1.4. Slack, power and drop are the sign-off command's in
run r36, and leakage, clock, threshold share, Liberty and MTBF the
project's reports of the same build.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 14 13 13

   * - Figure
     - Limit
     - 1.6, 1.0 GHz
     - 1.5
     - 1.6, 1.2 GHz
     - 1.4
   * - Setup at SS
     - >= guard (+20, +10 ps)
     - +20.06 ps
     - +21.06 ps
     - +10.03 ps
     - +10.0 ps
   * - Hold at FF
     - >= 0
     - +8.39 ps
     - +8.72 ps
     - +3.41 ps
     - +4.07 ps
   * - Power at TT, workload
     - none
     - 60.2 mW
     - 59.2 mW
     - 71.8 mW
     - 71.9 mW
   * - Static drop, VDD
     - <= 2%
     - 0.97%
     - 0.97%
     - 1.16%
     - 1.16%
   * - Standard-cell leakage, SS
     - 1.0 GHz: <= 60% of release 1.2
     - 270.5 uW (35.1%)
     - 239.0 uW (31.0%)
     - 351.6 uW
     - 379.4 uW
   * - SLVT share of cells
     - <= 28%
     - 1.21%
     - 0.64%
     - 2.41%
     - 3.1%
   * - Clock insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 287, 45 ps
     - 277, 45 ps
     - 285, 42 ps
     - 281, 48 ps
   * - Liberty against flat timing
     - within 10 ps
     - 0.94 ps
     - 0.90 ps
     - 0.85 ps
     - 0.85 ps
   * - Synchronizer MTBF, column, SS
     - >= 1,000 years
     - 1.6e11 years
     - 1.5e11 years
     - 2.0e6 years
     - 2.0e6 years
   * - Placed cells
     - about 50,000
     - 75,110
     - 82,649
     - 77,850
     - 78,089

The figures of releases 1.5 and 1.4 are those of runs r34 and r31, and
for the grade's leakage, threshold share, clock, Liberty and MTBF of runs
r27 and r28. The 1.0 GHz grade leaks 13% more than release 1.5 at SS,
within the target. Its synthesis takes the 1.2 GHz grade's area goal, and its swap
stops at the +20 ps guard of release 1.3 with 1.2% SLVT and 14.6% LVT
cells left, where release 1.3's swap started from a layout of release 1.1
with more slack to give.

8.3 Integration
---------------

Release 1.6 drops into the column in place of release 1.5 or 1.4 with the
same LEF abstract, byte for byte (Pensford-DPD integration notes, section
14). The GDS, netlist, SPEF and Liberty views are those of a new layout,
so the top reads them again, and scan patterns must be generated again
from the new netlist. The ID register reads as in release 1.2, so
software can't tell release 1.6 from releases 1.2 to 1.5 by it.

8.4 Build
---------

``make signoff`` builds release 1.1's layout and abstract, the reference
of both grades, then both grades with ``make g1000-all`` and ``make
g1200-all``, and runs both sign-off configurations. Each grade's copy of
the sources takes the release 1.2 patches of ``eco/``, the release 1.6
patches of ``patches/`` and the grade's testbench patches, and
``patches/bench_runs.txt`` adds the four tests to their runs. Releases 1.1
to 1.5 build at their own commits.

9 Known Weaknesses
==================

The items below were left as they are in the released layouts, or rest on
checks that are weaker than a full proof. The figures name the runs that
made them.

1. The sign-off command's RTL comparison rests on 20,000 random cycles for
   1,830 of 47,150 compare points (registers of the back-substitution's
   multipliers), as its note in run r10 says. It and the netlist comparison
   are made with ``scan_en`` at 0. The equivalence job of CI treats unknown
   values of the RTL as free to match and does not check the clock crossing
   (Tools of the Pensford-DPD Flow, section 4).
2. The ASAP7 DRC deck ran on 58 of the die's 286 windows and reports 40,638
   markers in 14 rules that stock blocks also break, which the sign-off
   command does not judge (run r10).
3. The SRAMs have only a typical timing and power view, so paths at them,
   the power and the static drop are estimates. The three SPEF files are
   equal because the kit has one set of extraction rules.
4. ``test_mode`` has no arc in either set of Liberty views, because both
   modes hold it constant, and ``scan_en`` has none in the functional views,
   which hold it at 0. The Liberty comparison cannot see an arc that is
   missing from both the view and flat timing.
5. Shift mode times ``scan_en`` against ``clk`` alone at the tester period.
   A capture at speed (``scan_en`` falling, one ``clk`` pulse at 1 ns, then
   ``scan_en`` rising) is not timed as a mode of its own. The functional
   mode times the capture paths at 1 ns with ``scan_en`` at 0.
6. The ``scan_en`` tree is up to 15 buffers deep. Its worst hold at FF,
   +25.9 ps, is at the flop nearest the pin, padded with the tree's only
   three hold buffers (run r09, the same layout as r10).
7. The abstract blocks M8 and M9 over the whole outline, the supply pins
   included. VDD has 17 of the 18 M8 strap positions of each instance,
   because the eighteenth would lie outside the core at the north edge, and
   that gap recurs in every instance of the column.
8. The stores stand 0.024 um above the south core edge, where their M4 pins
   meet the tracks, rather than on it.
9. The project's static drop estimate matched the sign-off command within
   0.6 mV on the r04 layout but differs by up to 2.2 mV on the r06 layout.
   Only the sign-off figures are claimed.
10. The project's endpoint and slack reports use the views' parasitics and
    read the worst setup 4.0 ps under the sign-off command (55.9 against
    59.9 ps, run r10). With the sign-off command's parasitics they agree to
    0.1 ps.
11. ``apb_penable`` is not read, because transfers start in the setup phase.
    It is listed under ``[[allow]]`` with its reason.
12. The testbench's walking pattern through one APB data bit catches its
    mutant only with ``clk`` slowed, because the crossing's data is sampled
    one apb_pclk edge after launch. A mutant that leaves PREADY out of the
    APB reset survives a trial outside the sign-off command's set, because
    PREADY is already 0 when the reset arrives. The workload figures of 198
    cycles per branch include the capture stride that the testbench sets, so
    they leave 2 cycles to the limit.
13. Release 1.0 builds only from its own commit, c8eb99c, and was not
    rebuilt after release 1.1.
14. The ECO's sign-off configuration runs with four times the time-outs
    (``patience = 4``). At the default the rtl check leaves ``reg_rdata[9]``
    to its random cycles, as it does in release 1.1, and the change requires
    every changed point proved (run r12). The rest of that check still rests
    on random cycles for some 430 points of the multipliers.
15. The flag's register is the spare flop ``spare_10_flop0``. The sign-off
    command pairs it with ``u_regs.out_clip`` by behaviour, but the
    equivalence checker finds no relation without the name, so its job
    renames the flop in its own copy of the netlist (run r12). The ECO
    netlist keeps the spare's name.
16. The 1.1 layout against the patched RTL was seen to fail at the changed
    points alone, ``reg_rdata[9:7]`` and the missing flag, in one run (r12).
    Make does not repeat it.
17. The testbench checks OUT_CLIP at chosen reads: the set edge of a clipping
    beat in each component, clearing writes one cycle before, at and after
    it, both resets, BYPASS at full scale and the workload. It predicts no
    value of STATUS[7] at other reads, because saturating gains in some runs
    can set it, and it measures the cycle in which a write lands once, in the
    forward run. The sign-off command's 50 mutants fall outside the new
    logic, so the project's own 14 mutants of it (``eco/mutants``) stand in,
    each caught by the runs listed in the record of run r13.
18. The project's static drop estimate and endpoint report were not rerun on
    the ECO layouts of releases 1.2 and 1.3. The sign-off figures stand for
    them.
19. The threshold swap leaves fill and decap cells at the threshold the flow
    gave them (LVT and SLVT among them), because they have no Liberty view
    and so no modelled leakage; their real gate leakage is not estimated.
20. The project's leakage report takes the pin states from the functional
    clocks and the default input activity, and reads the 1.2 layout's
    standard cells at TT 11% under the sign-off command, which weights them
    by the workload (93.1 against 105.1 uW, run r15). Its ratios before and
    after compare like with like. The SRAMs' leakage has a typical view only.
21. The swap holds setup at SS to +21 ps in its own timer, which reads
    0.06 ps under the sign-off command (21.00 against 21.06 ps, run r15), so
    the release keeps about 1 ps over the specification's guard of +20 ps.
    Paths that the swap slowed have that margin and no more.
22. The equivalence checker still needs the flag's spare flop under the
    register's name in its copy of the netlist, as for release 1.2.
23. The testbench of the 1.0 GHz configurations keeps the locked whole-word
    check of store words read during updates (apb_collide). A word read as
    two APB accesses can legitimately pair the low half of one fold state
    with the high half of the next, which that check takes for an error.
    Seeds 1 to 8 pass at 1.0 ns, but another seed or apb_pclk phase can
    fail it. The 1.2 GHz grade's testbench takes each half from the state
    before or after the running fold (run r21).
24. The release 1.3 swap moved the 12 flops of the crossing's six two-flop
    synchronizers from LVT to RVT, which lengthens their clock-to-output
    and slows their regeneration (tau 22.6 ps at SS in RVT against 12.7 ps
    in LVT, run r26). The 1.2 GHz grade's swap keeps every synchronizer
    stage in LVT (run r27).
25. The testbench of the 1.0 GHz configurations keeps the locked measure of
    the workload run's update and solve times, which polls STATUS and so
    reads each within one poll period. Its figure is 198 at each of 12
    apb_pclk phases at 1.0 ns (run r25). The 1.2 GHz grade's testbench
    takes the stride from the specification's schedule of an update and a
    written solve, and keeps the polled times as a check (run r25).
26. Releases 1.1, 1.2 and 1.3 miss the specification's synchronizer MTBF
    of 1,000 years for the column of eight at SS (section 15.6). The column
    reads 4.2 years in releases 1.1 and 1.2 and 3.75 years in release 1.3
    (run r28), with the reset releases at their fastest legal rate of one
    every 30 ns. u_core_reset_sync, whose stages are DFFASRHQNx1 in RVT
    (tau 25.0 ps at SS), limits it at 33.6 years for one instance. At
    140 kHz of reset releases or fewer, releases 1.1 and 1.2 would meet.
    Release 1.3 would still miss through u_req_sync, which its swap moved
    to RVT (347 years for one instance at 100 MHz of requests). Release
    1.5 puts every stage of release 1.3 in LVT and reads 1.5e11 years
    (run r34). Releases 1.1 to 1.3 are left as they are for the
    integrations that use them.
27. The grade's interval_min run prints 200 cycles a branch, at the limit,
    for a measured 199.2 to 199.5 at 12 apb_pclk phases (run r30). A design
    about 0.6 cycles a branch slower would fail it. Both grades of release
    1.6 print 200 too (run r36).
28. At 1.0 ns the grade's polled-time check lets a design whose update is
    30 cycles slow pass (run r25). The 1.2 GHz grade's configured runs are
    at 833 ps, where that check fails it, but those of release 1.6's
    1.0 GHz grade, which takes the same testbench patches, are at 1.0 ns.
29. The router's timer, reading swaps, parasitics and constraints as
    sign-off does, times port delays given with ``-reference_pin`` at
    another clock arrival than sign-off (release 1.3: ``fwd_out_tdata[0]``
    at +16.4 ps against +51.3 ps). The grade's swap check ran in that timer,
    so its guards at ports are in its terms. Sign-off of the swapped layout
    passes (run r31), and release 1.5's check runs in OpenROAD's timer,
    which reads sign-off's figures.
30. The 1.2 GHz grade's hold at FF is +4.07 ps in release 1.4 (run r31)
    and +3.41 ps in release 1.6 (run r36), the smallest margins of any
    release.
31. Release 1.5's rule that sends the capturing flop of a scan hop back to
    its release 1.2 master was not needed: no hop fell under its floor
    (run r33). A probe outside make, with a hold floor of 40 ps in shift
    mode at FF, named 12 capturing flops. Five went back to their release
    1.2 master, which is LVT, and their hops gained 0.8 to 1.4 ps, but the
    faster flops then cut their own next hop's hold by up to 8.2 ps, which
    the next round stops on. The other seven are synchronizer stages
    already in LVT, whose restore line the swap list refuses (run r34).
    The rule, as specified, mends little and can stop the ECO.
32. Release 1.5's column MTBF rests on tau and T0 fitted to the
    simulator's sweeps of the kit's flop models (run r26), not on a
    measurement of silicon, and on the upper-bound event rates of the
    Pensford-DPD specification, section 15.6. From the settling times of
    run r34, the column still meets with every tau 40% longer than fitted
    and T0 unchanged (6.8e3 years), and misses at 50% longer (405 years).
33. The project's slack report, on the router's own extraction, reads
    setup at SS on release 1.6's swapped layouts as -3.0 ps at 1.0 GHz
    (``u_regs.reg_rdata[25]`` from ``u_apb.u_cdc.reg_addr[4]``) and
    -4.4 ps at 1.2 GHz, where sign-off reads +20.06 ps and +10.03 ps (run r36).
    The swap is timed on sign-off's parasitics, so its guards hold in
    sign-off's terms.
34. Run alone, the testbench's forward test fails at 1.0 ns at six other
    apb_pclk phases (3,700, 2,900, 900, 4,700, 1,800 and 2,600 ps), where
    its reference does not agree that a sample at +32,768 by rounding
    clips. It passes at its configured phase of 400 ps and at 1,300 and
    4,100 ps, and does the same on the sources without release 1.6's
    patches. The cause was not examined.
35. The tests of release 1.6 ran at K = 4 alone, because the testbench
    reads K from the ID register and may not set parameters.
36. The 1.0 GHz grade's standard cells leak 270.5 uW at SS, 31.5 uW more
    than release 1.5's, within the target of 60% of release 1.2 (run
    r36).

==========================
Pensford-DPD Design Review
==========================

1 Design Under Review
=====================

The plan of Pensford-DPD, a generalized-memory-polynomial predistorter with a
carrier-configuration model cache hardened as one flat ASAP7 macro, was
reviewed against the customer's requirements before design work. Concrete
cases were worked through it, its budgets were recomputed, and only faults
that could be shown with a failing case were kept. Findings 1 to 9 come from
that review, and A to F from a second reading of the fixed plan. Findings 10
to 12 come from a review of the release 1.1 change, which puts the outline
on the column's track grid and times ``scan_en`` in shift mode. The fixes
are in the Pensford-DPD specification and interface documents, and no
requirement was eased.

2 Findings
==========

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Feedback beat j after the adaptation enable was paired with output
       beat j. With a loop of 300 beats each pair is 300 beats apart, the
       model tends to zero, and automatic refresh puts it live. The enable
       crosses from ``apb_pclk`` in an uncertain cycle, so the SoC cannot
       align to it.
     - High
     - Beat counters on the output and the feedback, cleared by the core
       reset. Feedback beat j + FB_DELAY observes output beat j, and ADAPT
       only arms captures.
     - Run with a loop delay of several hundred beats and adaptation
       enabled in mid-stream, coefficients bit-exact against the model and
       converging on the testbench's amplifier model.
       Testbench runs ``workload`` and ``interval_min``.
   * - 2
     - 24 CORDIC iterations converge only within 99.9 degrees, so a
       phase-pass input such as -0.5 + 0.01j is not turned to the real axis
       and R is corrupted. A full-scale input times the gain of 1.647
       overflows a 24-bit register.
     - High
     - Exact step by 0 or 180 degrees ahead of the phase pass, with its bit
       passed to the internal cells, and two guard bits in the CORDIC. The
       model does the same.
     - Directed vectors in all four quadrants, on the axes and at the
       full-scale corners, bit-exact against the model.
       Testbench run ``cordic``.
   * - 3
     - Nothing wrote the stores. The first update read unwritten R and p,
       and the first change to configuration 1 to 3 built tables from
       unwritten w. A solve with a zero diagonal (before N updates, or two
       branches on the same tap and delay) drove gains of about 2.0 into
       the live tables.
     - High
     - The controller initializes all four stores and the tables after
       a core reset, and COMMAND.INIT re-initializes one store. A
       solve with any diagonal below the threshold is rejected whole (see
       C).
     - Runs from a random start state whose first update and first carrier
       change match the model with no unknown value. A run with two
       branches on the same tap and delay sets DIAG_LOW and leaves the
       tables unchanged.
       Testbench runs ``random_start``, ``diag`` and ``resets``.
   * - 4
     - A capture was skipped whenever the estimator was busy. With a stride
       of 491 beats at K = 5 and a loop delay above about 70 cycles, every
       second capture was skipped, about 400 cycles per branch. The solve's
       share of the store port was not counted.
     - High
     - Pending-capture queue and two vector buffers, a fixed row slot of
       58 cycles and the solve share derived per K. The plan's claim that
       an interval of 2 meets the budget does not hold for this
       back-substitution (241 cycles per branch in run r04), and the
       200-cycle budget holds for all K from an interval of 7 up by the
       specification's bound. SOLVE_INTERVAL therefore holds 7 at least: a
       write below 7 is stored and read back as 7.
     - Workload run at the reset interval of 8 reporting at most 200 cycles
       per branch with no skipped capture, and a run that writes values
       below 7, checks that they read back as 7 and reports the figure at
       the minimum.
       Testbench runs ``workload`` and ``interval_min``.
   * - 5
     - A carrier change waited for the running update and let a formed
       vector run after it. At K = 6 this took 2,202 cycles, or 2,500 when
       an update started on the old store ran across the flip.
     - High
     - From the request to the flip no update starts and pending captures
       are dropped and logged. The new store is read and the tables rebuilt
       at once, beside a running update. The estimator moves only between
       updates, and a change supersedes a refresh that has not flipped.
     - Runs that request a change at the start of an update, during a
       solve, during a rebuild, with no samples arriving and back to back,
       each within 2,000 cycles.
       Testbench runs ``change`` and ``forward``.
   * - 6
     - A unit whose clock was gated off when the core reset arrived kept a
       stale write strobe through its synchronous reset and wrote a random
       word into a store at its first use.
     - High
     - The pipelined core reset is ORed into the enable of each clock gate, and
       the minimum reset length counts the gate.
     - Core reset at the minimum length from a random start state with
       every unit idle, and the four-state reset simulation with no unknown
       control output.
       Testbench runs ``resets``, ``reset_sweep``, ``random_start`` and
       ``random_alone``, and the four-state reset check
       (``make reset-check``).
   * - 7
     - Skips, drops at a carrier change and the timing of solves depend on
       cycle timing and the phase of the clock crossing, so a model driven
       by beat indices alone folds other captures and is not bit-exact.
     - Medium
     - A capture log read over APB with each capture's beat index and
       outcome and each solve's update count, and FLIP_BEAT.
     - Each adapting run replays the log into the model, including one
       with a carrier change during adaptation.
       Every adapting testbench run, and ``change``.
   * - 8
     - The clock insertion from the west-edge pin to the far east corners
       (about 276 um) on the default clock wire, with three buffer levels
       and a clock gate, came to about 410 ps against 350 ps.
     - Medium
     - Trunk on M6 with strong buffers, clock gates at most one level below
       the trunk, SRAM clock pins on the register tree.
     - The insertion and skew script after the first clock tree, at each
       corner.
       The clock report of the flow (``make clocks``), runs r03 and r04.
   * - 9
     - The units as planned cost about 58,000 to 68,000 cells at K = 5, so
       the count nearest 50,000 is at K = 4 while the workload was fixed at
       K = 5. The 80-cycle rebuild needed three Horner evaluators that no
       unit had.
     - Medium
     - One magnitude rotator shared by the real and imaginary parts, units
       costed before synthesis, one Horner evaluator (32 K cycles), and the
       workload run at the K that synthesis chose.
     - Cell count per unit from the first synthesis in the runs table, with
       the choice of K and any corrected planned size.
       Run r01.
   * - A
     - With the old reset values R = delta I and p = 0, a solve before real
       training (zero feedback, for example) returned w = 0 and muted the
       transmitter until the next reset.
     - High
     - p is initialized to R w, with delta at element 0, so an early solve
       returns unity.
     - Testbench run that solves right after reset with zero feedback and
       finds unity tables.
       Testbench run ``random_start``.
   * - B
     - The correct FB_DELAY changed by one beat with the phase of the core
       reset.
     - High
     - The feedback beat count starts at the first output beat, and the
       feedback stream must be beat-aligned with the output stream.
     - Reset run with resets at both phases and the same FB_DELAY,
       bit-exact.
       Testbench run ``resets``.
   * - C
     - A rejected solve wrote zeros over the stored coefficients, and a
       later carrier change loaded them.
     - High
     - All diagonals are checked before any coefficient is written.
     - Diagonal run that changes carrier away and back after a rejected
       solve.
       Testbench run ``diag``.
   * - D
     - A capture whose feedback beat arrived while the tap latch was
       occupied had nowhere to go.
     - Medium
     - The entry is popped and logged SKIPPED_LATE.
     - Workload run with a short stride.
       Testbench run ``diag``.
   * - E
     - A solve falling due after a flip could load the old carrier's model
       into the new carrier's tables.
     - High
     - A solve due on the old store is cancelled when the estimator moves,
       and only a solve of the active configuration can refresh the tables.
     - Change run with a change requested during the update that completes
       the solve interval.
       Testbench run ``change``.
   * - F
     - A change to the configuration being solved could load a mix of old
       and new coefficients.
     - High
     - The change waits for the running solve to end before reading.
     - Change run with a change to the estimator's own configuration during
       a solve.
       Testbench run ``change``.
   * - 10
     - Both first outline candidates relax a target. 259.200 x 103.680 um
       with the 2.16 um core margin starts at 55.5% utilization, and
       260.766 x 105.840 um is 2.464:1. No height on the 2.16 um grid meets
       2.5:1, 54% and at most 27,600 um2 at that margin.
     - Medium
     - The core margin is halved to 1.08 um. The die is 259.200 x
       103.680 um (2.500:1, 26,873.9 um2) around a core of 257.040 x
       101.520 um, at 53.9% starting utilization.
     - Layout check (outline, aspect, starting and placed utilization) in
       run r09, and the die area goal of the whole sign-off run r10.
   * - 11
     - M8 supply straps at a pitch of 5.4 um slip by (k x height) modulo
       5.4 um between abutted instances, so three of seven neighbours have
       no overlap with a uniform M8 grid of the top.
     - Medium
     - The M8 pitch is 5.76 um, a divisor of the die height and 72 M8
       tracks, 18 positions in each instance.
     - Array check of run r10 (every M8 supply pin of eight abutted
       instances on one pitch, every signal pin on one M4 track grid), seen
       failing on the 1.0 die height and on the 1.0 abstract.
   * - 12
     - An input delay of ``scan_en`` on ``apb_pclk`` as well as ``clk``
       launches to all sinks, so each ``clk`` scan-enable pin gets a
       same-edge hold check from ``apb_pclk`` (about 20 ps arrival) against
       ``clk`` (177 ps mean at FF) and needs 150 to 190 ps of hold padding.
     - Medium
     - ``scan_en`` is timed against ``clk`` alone. The ``apb_pclk`` sinks of
       chain 15 are timed from that reference at the tester period.
     - Shift-mode timing at FF with ``scan_en`` free in runs r09 and r10,
       and the shift-mode Liberty comparison, which covers the ``scan_en``
       arcs within 10 ps.

3 Release 1.2 Change
====================

The release 1.2 change, the output clip flag on the spare cells of the 1.1
layout, was reviewed the same way, and its findings are listed below with
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - OUT_CLIP was first defined as set once the clipped beat has left on
       ``fwd_out`` (S17), but a flop fed from the S12 sums is set five
       cycles earlier, at S13. A clearing write that lands on the edge where
       that definition sets the flag should lose to the set, but the flop
       has held the flag since S13 and the write clears it, so the clip is
       lost. Qualifying the sums with ``fwd_out_tvalid`` instead pairs each
       sum with the valid bit of the beat five cycles ahead of it, and at
       one beat per two cycles that odd offset samples the sums of idle
       cycles. Carrying the bit to S17 takes five more flops.
     - High
     - The flag is set at the edge after the S12 register, qualified by the
       valid bit of S12 (``valid_pipe[7]``), which is four cycles before the
       beat leaves, and a set wins over a clear in that cycle. The RTL
       patch, the model and the interface text state exactly this edge.
     - Testbench run on the patched copy with a clipping beat and a
       clearing write in the set cycle, one cycle before and one after, and
       a workload that never clips and leaves the flag at 0 (runs forward,
       resets, workload and interval_min), and the project's 14 mutants of
       the new logic, each caught. Equivalence of the ECO netlist with the
       resynthesized patched RTL (runs r12 and r13).
   * - 14
     - Nine of chains 0 to 14 hold 1,030 flops and six hold 1,029, so the
       flag flop on the nearest chain can make 1,031 and break the balance
       rule of the layout check. That check also follows chains through
       spare flops, counts every scan flop as one that must be on a chain
       and wants every spare input tied, so it fails on the ECO layout, and
       it is run only on the 1.1 placement. An added flop also flips the
       chain's output polarity.
     - Medium
     - The flag flop joins a nearby chain of 1,029 flops. The layout check
       runs on the ECO layout with the ECO's list of used spares, and the
       chain table and polarity of the integration notes and the scan
       definition follow the new chain.
     - Layout check of the ECO layout, 41 of 41, and its failing case
       without the list of used spares. Scan flush of all 16 chains on the
       ECO netlist, chain 12 at 1,030 flops (runs r12 and r13).
   * - 15
     - An incremental route on the routed database moves neighbouring nets
       and the M6 clock trunk, and lowering the top routing layer stops at
       the guides of release 1.1, so the frozen M6 and the goal on rerouted
       nets fail.
     - Medium
     - The change is routed in a scratch session from the 1.1 DEF with
       every held net made special, and only its own nets are routed, on M2
       to M5. They are spliced into a patched copy of the DEF, and the GDS
       is streamed from it.
     - Frozen check of the ECO's sign-off configuration (base layers, M6 to
       M9) and its goals on cells and rerouted nets, 0 and 52. Layer-by-layer
       comparison of the ECO GDS with that of release 1.1, with its failing
       case on M6 (runs r12 and r13).
   * - 16
     - The plan takes the ECO netlist as proved against the patched RTL,
       but in release 1.1 that comparison left 1,830 of 47,150 compare
       points to 20,000 random cycles, and it will do so again.
     - Low
     - Proof is required of the changed points alone, the next state of
       the flag and ``reg_rdata[9:7]``, none of which may stand on the list
       of unproved points. The other points keep the note of release 1.1.
     - RTL check of the ECO's sign-off run and its list of unproved points,
       at four times the time-outs, which also proves ``reg_rdata[9]``
       (runs r12 and r13).

4 Release 1.3 Change
====================

The release 1.3 change, which swaps cells of the routed 1.2 database for
their threshold-voltage twins, was reviewed the same way. Its findings are
listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - In the kit, the RVT layouts of 18 masters (AOI21x1, OAI21x1, AO21x1,
       AO21x2, BUFx10, AO222x2, OA222x2 and some xp cells) have no M1 pin
       labels (text on layer 19/251), which their LVT and SLVT layouts
       carry. A single AOI21x1 taken from LVT to RVT makes a comparison of
       the layers report a changed M1 pin and fail, although no polygon
       has changed.
     - Medium
     - The missing labels of the kit are stated. The mask comparison
       compares polygons layer by layer and reports text that differs only
       inside swapped instances separately, as a note. A polygon that
       changes on any layer other than 97 and 98 fails.
     - Comparison of the 1.2 and 1.3 GDS, with polygons changed on 97 and
       98 alone and text notes only inside swapped cells
       (``make eco2-gds-layers``), and its failing case with a polygon
       added on another layer (``make eco2-gds-layers-fails``). LVS of the
       release 1.3 sign-off run (run r16). Run r15 found the cause in
       detail: the LVT and SLVT layouts carry a second copy of some labels
       at the same place, which the RVT layouts lack.
   * - 18
     - The plan left the choice of swaps to the resizer's power recovery.
       Because the flow's dont_use list bars SDF* and ICG*, it would leave
       all 15,536 flops as they are, although SDFHx1 leaks 23.7 nW in LVT
       against 3.6 nW in RVT at SS, some 310 uW that could be saved. The
       kit's Liberty has no cell_footprint attribute either, and a
       restriction to the footprint then has nothing to compare and admits
       other drive strengths.
     - Low
     - The swap script changes the masters itself, from a fixed map of
       each master to its threshold twins. The project's footprint check
       proves that every resize is a twin of the same footprint.
     - Footprint check (``make eco2-footprint``) and its failing case on a
       real resize (``make eco2-footprint-fails``). Frozen check of the
       eco2 sign-off configuration with cells_moved and nets_rerouted at 0
       (run r16). Leakage report by cell class before and after the swap
       (``make eco2-leakage``, run r15).

5 1.2 GHz Grade
===============

The plan of the 1.2 GHz grade, a second implementation of the release 1.2
function laid out afresh at a clk period of 833 ps, was reviewed the same
way. Its findings are listed below with the test or run that covers each,
and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The worst 1.0 GHz path (the back-substitution's second product,
       +59.9 ps) runs through four full adders and 16 MAJx2 carry cells
       that are SLVT already. At 833 ps it would be about -107 ps, which
       thresholds can't close, while a count of cells on failing paths
       against the SLVT budget would call it covered.
     - High
     - The trial reports, for each group of paths under the margin, its
       slack against the delay in cells that are not SLVT yet, and the
       slack with those swapped (measured). A group that thresholds can't
       close goes to synthesis or to a cycle-exact RTL patch.
     - Trial report (``scripts/trial_paths.tcl``, run r18): no failing
       endpoint at placement; synthesis at 833 ps builds the product with
       a wider carry network, at +15.0 ps, and every group under +41.65 ps
       gains 6 to 138 ps from SLVT on its non-SLVT cells. Setup at SS in
       the grade's sign-off run (run r19).
   * - 20
     - Reused as the grade's last stage, the 1.3 swap stops at its +21 ps
       start guard when the grade routes at a few ps, and its hold floor is
       release 1.2's. Nothing else holds SLVT to 28%.
     - High
     - Guards of the grade's own (specification section 15.3). The
       threshold report after placement, clock tree and routing repair
       stops each stage above 28%.
     - Threshold report at the three repair stages on every build
       (``flow/vt_report.tcl``; grade: 10.6%, 10.9%, 10.8%, run r19) and
       its failing case at a 5% limit (``make g1200-vt-fails``). Open: the
       grade's swap stage and its guards' failing cases are not built yet.
   * - 21
     - A 54% start allows 10,931 um2 of cells; a netlist 10% larger
       stops the floorplan stage, and 1.1 itself routed with 2 derated
       overflow edges.
     - Medium
     - Starting utilization at most 54.0%, area recovery in synthesis,
       the 58% stop kept; a miss stands in the pending list.
     - Floorplan report: 55.3% at the default synthesis options (run
       r18), 54.4% with the most effort and the area goal (run r19),
       listed as pending. Run r19 routed with 4 derated overflow edges
       and none over the real tracks, against 1.1's 2.
   * - 22
     - A sign-off run takes up to 36 GB of 48 GB, so four configurations
       can't run side by side, and the whole run takes about 3.5 hours.
     - Medium
     - The four runs go one after another; builds overlap only where
       their peak memory was measured.
     - make signoff builds the four layouts and runs the four
       configurations one after another: 3 h 47 min from a fresh
       clone, at most 20.8 GB in use (run r24).
   * - 23
     - At 833 ps, 32 clk cycles are 26.7 ns, under 6 apb_pclk (30 ns) and
       under the rst_n path count (27.5 ns).
     - Low
     - The grade's rst_n minimum is 36 clk (6 apb_pclk), in the
       specification, section 15.4.
     - The locked testbench's reset runs at clk 0.833 ns, which hold the
       reset for both counts, in the bench of the grade's sign-off run
       (run r19).
   * - 24
     - The release 1.2 tests' timed access plans its APB setup phase five
       clk edges after a falling apb_pclk edge. At 833 ps an apb_pclk
       period holds six clk periods, so the forward run fails ("access set
       up at edge 297091, planned 297090"), and coverage and mutants can't
       run.
     - High
     - The grade's testbench patch counts the clk edges of a planned
       access from the run's two periods. At 1.0 ns it plans the same
       edges.
     - Forward run at 833 ps passes; all 12 configured runs give the same
       log at 1.0 ns with and without the patch (run r21). The search
       for other fixed ratios found the watchdog, which the patch now
       takes as a time, and the workload run's poll-measured update time,
       which is not changed and misses (202 cycles per branch against
       200, pending; run r21).
   * - 25
     - apb_collide seed 8 at 833 ps reads store word 15 as
       0000ffad3fffff27, neither the state after 5 folds nor after 6. The
       testbench compares a word read as two APB accesses with one fold
       state, while each access may see the word before or after a write.
     - High
     - Word traced: low half from the state after 5 folds, high half from
       the state after 6, a pair that the interface allows. The grade's
       check takes each half from the state before or after the running
       fold, the low half never from a later state. The interface says how
       software reads a whole state (section 12).
     - apb_collide seeds 1 to 8 pass at 833 ps and 1.0 ns; the check seen
       failing on a reversed pair (run r21). The mutant run of the grade
       waits for the workload run (pending).
   * - 26
     - The testbench rounds half the period to whole picoseconds, so a
       0.833 ns run clocks at 834 ps while the records say 833.
     - Low
     - The grade's clock runs 417 ps low and 416 ps high, and the opening
       line prints the period from that.
     - Opening line "clk period 0.833 ns" in every run of the grade (run
       r21).
   * - 27
     - The workload run sets UPDATE_STRIDE from update and solve times
       polled through STATUS. At 833 ps and apb_pclk phase 1300 every
       polled update reads 720 cycles against the design's 702, and the
       figure is 202 against 200.
     - High
     - The grade's second testbench patch takes the stride from the
       specification's schedule (58 N + 6 cycles an update, 442 a solve at
       N = 12). Each polled time must lie within one poll period and the
       crossing's latency of the schedule. Window, margin, FIGURE line and
       limit unchanged.
     - The workload run gives 197 at 12 apb_pclk phases at 833 ps and
       1.0 ns; a copy of the RTL whose update is 30 cycles longer stops on
       the polled check at every phase at 833 ps (run r25). The interval_min
       run now reads 201, because its window ends one update past six solve
       intervals at the new stride; it is listed pending and the window is
       not changed (runs r25, r29). At 1.0 ns the polled bound (42 cycles)
       lets the slow copy pass.
   * - 28
     - Both swaps moved the 12 stages of the two-flop synchronizers from
       LVT to RVT, and every MTBF figure rested on a tau assumed equal to
       the FO4 delay, with no MTBF requirement stated.
     - High
     - tau and T0 of SDFHx1 and DFFASRHQNx1 measured at transistor level
       in each threshold at SS, TT and FF. The specification requires
       1,000 years for the column of eight at SS (section 15.6). The
       grade's swap puts every synchronizer stage in LVT, as a guard seen
       failing. The 1.0 GHz releases' misses are listed.
     - tau at SS 12.7 ps (SDFHx1, LVT) to 25.0 ps (DFFASRHQNx1, RVT),
       below FO4 in every case (run r26). The grade's final column reads
       2.0e6 years; releases 1.1, 1.2 and 1.3 read 4.2, 4.2 and 3.75 years,
       limited by the RVT reset synchronizer, and are listed in the release
       notes (runs r27, r28).
   * - 29
     - After the grade's swap, sign-off reads hold at FF as +5.1 ps where
       the swap's timer read +8.37 ps.
     - Medium
     - Traced to the order of reading: the timer read the constraints
       before the parasitics and the swaps, so the port budgets' reference
       register came from an unannotated clock tree, 3.3 ps late. The
       grade's check now reads swaps, parasitics and constraints in
       sign-off's order, and its floors come from the same check without
       swaps. The swap holds every register at its routed master, since
       flop swaps moved the reference register from round to round.
     - Sign-off on the routed layout reads hold at FF +2.44 ps, so the
       +8.4 ps was the floor of run r19's layout. On the new swap sign-off
       reads +5.12 ps at FF, +16.3 ps at TT and +25.4 ps at SS, each at or
       above the routed figure (run r27); the fresh-clone run repeats it
       (run r29).
   * - 30
     - The README lost its layout picture and its table of targets
       against measured results.
     - Low
     - The README opens with the design, one picture and the targets of
       release 1.3 and the grade side by side, each figure with its run,
       then the open items a line each.
     - The README as landed with run r29.

6 Release 1.5 Change and the Grade's Window
===========================================

The grade's second fresh-clone run (r29) left one fault, case 31. The plan
of release 1.5, which puts every synchronizer stage of the release 1.3
layout in LVT, and the grade's window were then reviewed the same way,
which gave cases 32 to 35. Each is listed below with the test or run that
covers it, and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 31
     - interval_min at 833 ps sets SOLVE_INTERVAL 7 and a stride of 392.
       Its window is sized as six solve intervals but closed by time, so
       it ends after the 43rd update, the first after a solve, which waits
       for it. The figure reads 201 against 200.
     - High
     - A third testbench patch of the grade closes the window by the
       count: after the locked wait it runs on to the first completion at
       which the updates since its start are a whole multiple of
       SOLVE_INTERVAL. A count read past that multiple fails the run.
     - interval_min reads 200 (199.2 to 199.5) at 12 apb_pclk phases at
       0.833 and 1.0 ns, and a bench that polls too seldom fails on the
       missed count (run r30). The fresh-clone runs r31 and r32 pass.
   * - 32
     - The figure is an integer division and truncates. A design whose
       update is 32 cycles slow runs at 200.3 to 200.6 cycles a branch,
       prints 200 and passes.
     - Medium
     - The run fails when the window's cycles exceed 200 times its
       updates and branches, compared in integers, and the figure is
       printed rounded up.
     - A copy of the RTL with a 734-cycle update now fails at 201, where
       the truncated figure passed it at 200, and one with a 738-cycle
       update fails at 202 (run r30).
   * - 33
     - The rule that re-signs releases 1.1 to 1.3 only when their inputs
       change was stated on content stamps, but one stamp reads the dated
       header of the extracted parasitics and changes in every build.
     - Low
     - The rule is stated on committed files that those builds read, and
       their outputs are compared byte for byte.
     - Run r31 lists the committed files that changed since run r24 and
       signs off releases 1.1 to 1.3 again. Run r34 lists those changed
       since run r31, signs off releases 1.1 to 1.4 again, and compares
       their outputs byte for byte with a fresh build of release 1.4's
       commit: 393 of 416 equal, the rest differing only in a build path
       or a picture's dates.
   * - 34
     - LVT raises the SETN recovery requirement of DFFASRHQNx1, and the
       resets are timed in the functional mode. A faster stage can also
       break hold on its scan hop.
     - Low
     - The release 1.5 timing check guards recovery and removal in every
       mode and corner, and a scan hop under the hold floor sends its
       capturing flop back to its release 1.2 master.
     - The release 1.5 timing check reads recovery at SS +813.8 ps against
       +818.6 ps before the swap, and hold and removal at or above their
       floors in both modes at SS, TT and FF, with no flop sent back. The
       sign-off configuration of release 1.5 passed every check on that
       build (run r33), and again from a fresh clone of the release
       commit with ``--record`` and then ``--release`` (runs r34 and
       r35). The rule that sends a flop back was not exercised.
   * - 35
     - The hand-off check summary said that both resets were held for
       32 clk, which is under the grade's minimum of 36 clk at 833 ps.
     - Low
     - The summary reads the counts from the reset test's log and checks
       them against the configuration's minimum.
     - The grade's summary reads 36 clk and 6 apb_pclk, and a copy of its
       log at 32 clk fails it (run r31).

7 Release 1.6 Function
======================

Four faults of the release 1.2 function, which releases 1.4 and 1.5 carry,
were shown at the ports with legal input. Release 1.6 mends them in the
RTL of both grades, which are laid out afresh. Each is listed below with
the testbench test that covers it. Every test fails on the release 1.2
sources and passes on those of release 1.6, at 1.0 and 0.833 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 36
     - An APB reset alone while a store access waits for its port clears
       the crossing but not the register file, which then completes the
       abandoned access with the next request's address and data and
       acknowledges that request. A CTRL write lands in a store word, and
       some accesses never complete.
     - High
     - The crossing starts a request only while the register file is
       idle, so an abandoned access is completed whole from its own
       address and data.
     - apb_reset_store: seven cases of a store read or write cut by one or
       two APB resets alone, each followed by an access at apb_pclk edge
       1, 3, 6 or 9 after the release (run r36).
   * - 37
     - COMMAND.INIT of the active store in the cycle after its solve
       ends, with AUTO_REFRESH, starts beside the refresh's coefficient
       reads. The rebuild reads the initialization's words, and the
       flipped page holds zeros.
     - High
     - An initialization waits while a rebuild waits to read the store's
       coefficients, as it waited while the rebuild read them.
     - init_refresh: COMMAND.INIT of store 0 at twelve offsets from 40 to
       700 cycles after COMMAND.SOLVE, and of stores 1 and 2; every
       flipped word must come from the solved or the initial w (run r36).
   * - 38
     - UPDATE_COUNT advances at the end of an update, but its FOLDED entry
       waits behind the capture-side entries in the log, which then carry
       the new count ahead of it.
     - Medium
     - UPDATE_COUNT advances as the FOLDED entry is taken into the log.
     - count_order, and a scoreboard rule in every run: each entry's count
       equals the FOLDED entries logged before it (run r36).
   * - 39
     - FLIP_BEAT and the FLIP entry are set when the first new-page beat
       leaves, up to 16 cycles after the toggle, so entries of later
       events come first.
     - Medium
     - Both are set at the toggle, from the beats between S5 and the
       output, and the FLIP entry yields the log to the schedule alone.
     - flip_order, and a scoreboard rule in every run: an entry of an
       event more than four cycles after a toggle follows its FLIP entry,
       and one more than four before precedes it (run r36).

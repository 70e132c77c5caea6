.. ============================================================================
.. r25_g1200_update_time.rst : the grade's workload stride from the schedule
.. ============================================================================

Run r25: Update Time of the 1.2 GHz Grade's Workload Run
========================================================

1 What Was Run
--------------

The grade's second testbench patch (``grade1200/tb_update.patch``, commit
4494451) was applied by ``make g1200-src`` after the locked
``grade1200/tb.patch``, and the bench was built with Verilator from the
grade's sources as the sign-off command builds it. Every run was pinned to
four cores, with at most four runs side by side. Runs:

- the workload run at the 12 apb_pclk phases of run r21 (100 to 4500 ps in
  steps of 400 ps) at 0.833 ns and 1.0 ns, with the locked bench (the first
  patch alone) and with the new patch;
- the interval_min run at the same 12 phases and two periods, with both
  benches, after it failed among the configured runs;
- the 12 configured runs of the grade at 0.833 ns, with both benches;
- a probe of the design's busy signals and of the clk edge at which the
  register file takes STATUS, at the 24 workload settings (a scratch copy
  of the bench, not kept);
- the check on a bad input, a scratch copy of the RTL whose update ends 30
  cycles late, at the 24 workload settings;
- the sign-off command's bench, coverage and mutants groups of
  ``signoff/pensford_dpd_1200.toml`` on the grade's sources (``--only``,
  4 threads).

The RTL, the testbench of releases 1.1 to 1.3 and ``grade1200/tb.patch``
were not changed.

2 Cause and Change
------------------

The locked bench sets UPDATE_STRIDE 2% and 16 cycles above its own measure
of one update and one share of a solve, taken by polling STATUS. Each
polled span is a whole number of poll periods, and the polls are six
apb_pclk periods apart at 0.833 ns (36 clk, now and then 37) and seven at
1.0 ns (35 clk). Run r21 and the pending list give four periods, which the
probe did not confirm. At 833 ps and phases 500 and 1300 every polled
update reads 720 cycles against the design's 702, so the stride is 397
rather than 389 and the figure 202.

The patch takes the stride from the specification's schedule at N = 3K,
58 N + 6 cycles an update and 442, 583 or 742 cycles a written solve at
N = 12, 15 and 18. At K = 4 this gives 702 and 442 cycles and a stride of
389 at SOLVE_INTERVAL 8 at both periods. The polled times stay as a check.
Each polled update and solve must lie within one poll period plus the
latency of the STATUS read of the schedule, or the run stops. The poll
period is taken from the polls themselves. The latency runs from the
setup phase, which stamps the poll, to the clk edge that takes STATUS:
half an apb_pclk period to the launching edge, two synchronizer flops, the
registered request and the decode state. The probe's readings are given
below.

=============================  ==================  ==================
Item (clk cycles)              0.833 ns            1.0 ns
=============================  ==================  ==================
STATUS taken after setup       8 derived, 7 to 8   7 derived, 6 to 7
                               seen                seen
poll period                    36 to 37            35
bound of the check             44 to 45            42
polled update spans            684 to 721          700 to 735
polled solve spans             432                 420
design's busy signals          702 and 442         702 and 442
=============================  ==================  ==================

The largest polled error is 33 cycles (735 at 1.0 ns), so the bound
leaves 9 cycles at 1.0 ns and 25 at 0.833 ns (721 against 702). The
window, the margin of 2% and 16 cycles, the FIGURE line and the limit of
200 are those of the locked bench. The run's SOLVE_INTERVAL line now
prints the schedule, and a second line prints the polled means and the
bound.

.. code-block:: text

   SOLVE_INTERVAL 8, update 702.0 cycles, solve 442.0 cycles, UPDATE_STRIDE 389
   polled update 720.0 cycles, solve 432.0 cycles, each within 45 of the schedule
   FIGURE update_cycles_per_branch 197

3 Workload Run at 12 Phases
---------------------------

The polls read the same spans with either bench, so the polled means are
given once. The workload run at 0.833 ns gives the figures below.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Phase      Update      Solve       Stride      Figure      Stride      Figure
(ps)       (polled)    (polled)    (locked)    (locked)    (patched)   (patched)
=========  ==========  ==========  ==========  ==========  ==========  ==========
100        711.8       432.0       393         199         389         197
500        720.0       432.0       397         202         389         197
900        711.8       432.0       393         199         389         197
1300       720.0       432.0       397         202         389         197
1700       711.5       432.0       393         200         389         197
2100       711.0       432.0       392         199         389         197
2500       711.8       432.0       393         199         389         197
2900       702.0       432.0       388         197         389         197
3300       711.8       432.0       393         199         389         197
3700       702.0       432.0       388         197         389         197
4100       711.5       432.0       393         200         389         197
4500       711.0       432.0       392         199         389         197
=========  ==========  ==========  ==========  ==========  ==========  ==========

The same run at 1.0 ns gives the figures below.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Phase      Update      Solve       Stride      Figure      Stride      Figure
(ps)       (polled)    (polled)    (locked)    (locked)    (patched)   (patched)
=========  ==========  ==========  ==========  ==========  ==========  ==========
100        700.0       420.0       386         198         389         197
500        708.8       420.0       391         198         389         197
900        700.0       420.0       386         198         389         197
1300       700.0       420.0       386         198         389         197
1700       700.0       420.0       386         198         389         197
2100       700.0       420.0       386         198         389         197
2500       708.8       420.0       391         198         389         197
2900       700.0       420.0       386         198         389         197
3300       700.0       420.0       386         198         389         197
3700       700.0       420.0       386         198         389         197
4100       700.0       420.0       386         198         389         197
4500       708.8       420.0       391         198         389         197
=========  ==========  ==========  ==========  ==========  ==========  ==========

With the patch every one of the 24 runs passes at 197, and the schedule
reads 702 and 442 cycles in each. Every sustained window held 40 updates,
five whole solve intervals.

4 Configured Runs
-----------------

The 12 configured runs of the grade at 0.833 ns give the verdicts below.

=================  =====================  =====================
Run                Locked bench           With the patch
=================  =====================  =====================
workload           fails (202)            passes (197)
interval_min       passes (200)           fails (201)
other 10 runs      pass                   pass, same logs
=================  =====================  =====================

The other 10 runs give the same log with either bench, apart from the
simulator's closing lines. The interval_min run now stops with:

.. code-block:: text

   BENCH FAIL 201 update cycles per branch at SOLVE_INTERVAL 7, limit 200
   (test interval_min, clk cycle 58708, time 48904700)

At SOLVE_INTERVAL 7 the schedule gives a stride of 392 at every phase
(797.5 clk a capture, 199.4 a branch), and at phase 3700 ps every
capture was folded. The
figure is the time between two update completions over the updates
between them. The window waits for 42 updates, six solve intervals, but
at 0.833 ns it ends one update later, after 43. The 43rd is the first
update after a solve, which waits for that solve, so its late completion
adds about 2 cycles a branch. The interval_min run at the 12 phases gives
the figures below, with the updates counted in the window.

=========  ================  ================  ================  ================
Phase      0.833 ns,         0.833 ns,         1.0 ns,           1.0 ns,
(ps)       locked            patched           locked            patched
=========  ================  ================  ================  ================
100        392, 199 (42)     392, 201 (43)     390, 198 (42)     392, 199 (42)
500        387, 198 (43)     392, 201 (43)     390, 198 (42)     392, 201 (43)
900        392, 199 (42)     392, 201 (43)     390, 198 (42)     392, 199 (42)
1300       387, 198 (43)     392, 201 (43)     390, 198 (42)     392, 199 (42)
1700       392, 199 (42)     392, 201 (43)     390, 198 (42)     392, 199 (42)
2100       387, 198 (43)     392, 201 (43)     390, 198 (42)     392, 199 (42)
2500       392, 199 (42)     392, 201 (43)     390, 198 (42)     392, 201 (43)
2900       396, 200 (43)     392, 201 (43)     390, 198 (42)     392, 199 (42)
3300       392, 199 (42)     392, 201 (43)     390, 198 (42)     392, 199 (42)
3700       396, 200 (43)     392, 201 (43)     390, 198 (42)     392, 199 (42)
4100       383, 194 (42)     392, 201 (43)     390, 198 (42)     392, 199 (42)
4500       387, 198 (43)     392, 201 (43)     390, 198 (42)     392, 201 (43)
=========  ================  ================  ================  ================

Each entry gives the stride, the figure and the updates in the window.
At phase 100 both benches set 392, and the locked bench gives 199 because
its wait, taken from the polled times, is 61 cycles shorter and ends the
window after 42 updates. The locked bench also ended the window after 43
updates at six phases at 0.833 ns, where its strides of 387 and 396 gave
198 and 200. The miss lies in where the window ends, which the patch does
not change, and not in the design or the stride.

A scratch copy of the patch (not committed) let the window run on to the
next whole solve interval. Interval_min then gave 199 and the workload
run 197 at all 24 settings. The sign-off command's three groups on that
copy, with the pending rows of the workload run, coverage and mutants
left out, passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 280 s

5 Check on a Slow Design
------------------------

A scratch copy of the RTL (not kept) held the estimator in its update
state 30 cycles after the QR array's done, so an update took 732 cycles.
At 0.833 ns the polled-time check stopped the workload run at all 12
phases before the sustained window, so the figure was never reached. At
phase 1300 ps the first update ended the run:

.. code-block:: text

   BENCH FAIL polled update of 756 cycles, schedule 702 at N = 12, allowed 45
   (poll 37, crossing 8) (test workload, clk cycle 13939, time 11612300)

With that check turned into a print, the same design passed at phases 500,
1300 and 2900 with a figure of 198, because the stride of 389 leaves room
for 732 cycles. At 1.0 ns the slow design passed at all 12 phases (polled
update 726.2 to 735.0, within the bound of 42, figure 198). The grade's
configured runs are all at 0.833 ns.

6 Sign-off Command's Groups
---------------------------

The three groups ran from the worktree after ``make g1200-src``, in
1 min 8 s:

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 45 s
           fail run/test=interval_min,apb_phase_ps=3700,seed=2,fb_lag=0,period_ns=0.833:
           BENCH FAIL 201 update cycles per branch at SOLVE_INTERVAL 7, limit 200
           fail pending/run/test=workload,apb_phase_ps=1300,seed=1,period_ns=0.833:
           nothing fails under the pending row ...: remove the row
   OPEN  coverage     1 of 2 items passed, 44 s
   OPEN  mutants      0 of 1 items passed, 66 s

The figure line read ``bench_update_cycles_per_branch=197``. Coverage and
mutants stop on the failing interval_min run.

7 Not Done
----------

- The interval_min run at 0.833 ns fails at every phase, and the window
  that causes it is outside this patch.
- The pending row of the workload run was not removed, so the bench group
  fails on it. The gate-level, power, static drop and goal rows that rest
  on the workload run were not rerun.
- At 1.0 ns the patched bench passes a design whose update is 30 cycles
  slow.
- No make target repeats the bad input of section 5.
- The sign-off command's gate-level group was not run.

.. ============================================================================
.. r30_g1200_window.rst : the grade's measurement window and rounded figure
.. ============================================================================

Run r30: Measurement Window of the 1.2 GHz Grade's Workload Runs
================================================================

1 What Was Run
--------------

The grade's third testbench patch (``grade1200/tb_window.patch``, commit
d339757) was applied by ``make g1200-src`` after the two locked patches,
and the bench was built with Verilator from the grade's sources with the
options of the sign-off command's build. Every run was pinned to four
cores, with at most four runs side by side. Runs:

- interval_min and the workload run at the 12 apb_pclk phases of run r25
  (100 to 4500 ps in steps of 400 ps) at 0.833 ns and 1.0 ns, with the
  three patches and, for comparison, with the two locked patches;
- the 12 configured runs of the grade at 0.833 ns, with both benches;
- three checks on bad inputs, from scratch copies outside the repository
  (section 5);
- the sign-off command's bench, coverage and mutants groups of
  ``signoff/pensford_dpd_1200.toml`` on the grade's sources (``--only``,
  4 threads).

The RTL, the testbench of releases 1.1 to 1.3, both locked patches of the
grade and the limits were not changed.

2 Cause and Change
------------------

The sustained window starts at the poll that first sees UPDATE_COUNT
change and waits window times the planned cycles of an update (42 updates
at SOLVE_INTERVAL 7). The locked bench then ended it at the poll that saw
the next change. At 0.833 ns that was the 43rd update, the first after a
solve, which waits for that solve. The window thus held six whole solve
intervals plus a seventh solve, and interval_min read 201 at every phase
(run r25).

The patch keeps the wait and lets the window run on to the first update
completion after it at which the updates counted since the start are a
whole multiple of SOLVE_INTERVAL (review case 31). The poll that first
reads that count stamps the end. A poll that reads a count past the
target while the previous read was below it fails the run, because the
stamp would then be late by up to a poll period. The polling loop stops
the run 1,000 cycles before the watchdog.

The limit is now judged in integers, and the run fails when the window's
clk cycles exceed 200 times its updates times K (review case 32). The
FIGURE line prints the rate rounded up, so it never reads below the
measured rate. A new line gives the window's updates and cycles.

.. code-block:: text

   SOLVE_INTERVAL 7, update 702.0 cycles, solve 442.0 cycles, UPDATE_STRIDE 392
   measurement window 49 updates, 39082 cycles
   FIGURE update_cycles_per_branch_interval_min 200

The patched file differs from the twice-patched one only in the window's
end, the figure and the declarations of the target count and the last
read.

3 Workload Runs at 12 Phases
----------------------------

The interval_min run gives the results below. Each entry of the patched
bench gives the stride, the figure and the updates in the window. The
last two columns give the figure of the two locked patches alone.

=========  ================  ================  ==========  ==========
Phase      0.833 ns,         1.0 ns,           0.833 ns,   1.0 ns,
(ps)       patched           patched           locked      locked
=========  ================  ================  ==========  ==========
100        392, 200 (49)     392, 200 (42)     201         199
500        392, 200 (49)     392, 200 (49)     201         201
900        392, 200 (49)     392, 200 (42)     201         199
1300       392, 200 (49)     392, 200 (42)     201         199
1700       392, 200 (49)     392, 200 (42)     201         199
2100       392, 200 (49)     392, 200 (42)     201         199
2500       392, 200 (49)     392, 200 (49)     201         201
2900       392, 200 (49)     392, 200 (42)     201         199
3300       392, 200 (49)     392, 200 (42)     201         199
3700       392, 200 (49)     392, 200 (42)     201         199
4100       392, 200 (49)     392, 200 (42)     201         199
4500       392, 200 (49)     392, 200 (49)     201         201
=========  ================  ================  ==========  ==========

Every window now ends on six or seven whole solve intervals. The measured
rate is 199.4 cycles per branch at 0.833 ns (39,081 or 39,082 cycles over
49 updates), and 199.5 (33,520 over 42) or 199.2 (39,050 over 49) at
1.0 ns. All 24 runs pass and print 200. The locked window failed at
0.833 ns at every phase and at 1.0 ns at three phases, where it also held
43 updates.

The workload run gives the results below, in the same form.

=========  ================  ================  ==========  ==========
Phase      0.833 ns,         1.0 ns,           0.833 ns,   1.0 ns,
(ps)       patched           patched           locked      locked
=========  ================  ================  ==========  ==========
100        389, 198 (40)     389, 198 (40)     197         197
500        389, 198 (40)     389, 198 (40)     197         197
900        389, 198 (40)     389, 198 (40)     197         197
1300       389, 198 (40)     389, 198 (40)     197         197
1700       389, 198 (40)     389, 198 (40)     197         197
2100       389, 198 (40)     389, 198 (40)     197         197
2500       389, 198 (40)     389, 198 (40)     197         197
2900       389, 198 (40)     389, 198 (40)     197         197
3300       389, 198 (40)     389, 198 (40)     197         197
3700       389, 198 (40)     389, 198 (40)     197         197
4100       389, 198 (40)     389, 198 (40)     197         197
4500       389, 198 (40)     389, 198 (40)     197         197
=========  ================  ================  ==========  ==========

The workload window already held five whole solve intervals, so only the
rounding moves its figure. The measured rate is 197.7 to 198.0 cycles per
branch.

4 Configured Runs
-----------------

The 12 configured runs of the grade at 0.833 ns give the verdicts below.

=================  =====================  =====================
Run                Locked patches         With the patch
=================  =====================  =====================
workload           passes (197)           passes (198)
interval_min       fails (201)            passes (200)
other 10 runs      pass                   pass, same logs
=================  =====================  =====================

The other 10 runs give the same log with either bench, apart from the
simulator's closing lines. The workload run's log differs only in the
window line and the figure.

5 Checks on Bad Inputs
----------------------

A scratch copy of the RTL held the estimator in its update state for a
set number of cycles after the QR array's done, and a scratch copy of the
patched bench turned the polled-time check into a print, since that
check stops such a design first. With the check left in, it stopped a
design 32 or 36 cycles slow at 11 of 12 phases, and the figure stopped it
at 4100 ps. All runs are interval_min at 0.833 ns.

With the update at 738 cycles (36 slow), the run failed on the figure at
all 12 phases, for example at 3700 ps:

.. code-block:: text

   measurement window 42 updates, 33842 cycles
   BENCH FAIL 202 update cycles per branch at SOLVE_INTERVAL 7, limit 200
   (test interval_min, clk cycle 57916, time 48244700)

This design measured 201.2 to 201.4 cycles per branch, not the 200.3 that
7 updates of 738 and a solve of 442 would give. A few cycles (about 4 in
these runs) pass between the end of one operation and the start of the
next once the design falls behind the stride. The two locked patches also
failed it, at 201, so it does not show the truncation. A copy 32 cycles
slow (734 cycles an update) does, as the table below shows.

==============  ==================  ==================  ==================
Update          Window (12 phases)  Locked patches      With the patch
==============  ==================  ==================  ==================
734 cycles      200.3 to 200.6      200, passes at 12   201, fails at 12
738 cycles      201.2 to 201.4      201, fails at 12    202, fails at 12
==============  ==================  ==================  ==================

At 3700 ps the 734-cycle copy stopped with:

.. code-block:: text

   measurement window 42 updates, 33662 cycles
   BENCH FAIL 201 update cycles per branch at SOLVE_INTERVAL 7, limit 200
   (test interval_min, clk cycle 57736, time 48094700)

A scratch copy of the patched bench waited 1,700 clk (more than two
updates) between the polls of the window's end. Interval_min at 3700 ps
and the workload run at 1300 ps then stopped on the missed completion:

.. code-block:: text

   BENCH FAIL UPDATE_COUNT read 59, expected 58 at the end of the measurement
   window (previous read 57) (test interval_min, clk cycle 64494, time 53724700)
   BENCH FAIL UPDATE_COUNT read 50, expected 49 at the end of the measurement
   window (previous read 48) (test workload, clk cycle 56622, time 47167300)

With a wait of 1,200 clk interval_min read the target count, but late,
and failed on the figure (203). The watchdog bound of the polling loop
was seen with ``+watchdog=51650`` (62,005 clk at 833 ps):

.. code-block:: text

   BENCH FAIL UPDATE_COUNT did not reach 58 to end the measurement window
   (test interval_min, clk cycle 61013, time 50824700)

Note that Verilator runs a failing run's process on after ``$finish`` to
its next wait, so the window and FIGURE lines can follow the BENCH FAIL
line. This holds for every failure of the bench.

6 Sign-off Command's Groups
---------------------------

The pending rows of the bench's interval_min run, coverage and mutants were
removed first. The three groups ran from the worktree after ``make
g1200-src``, in 4 min 38 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 276 s
   figures: bench_update_cycles_per_branch=198 bench_forward_latency_cycles=16
   bench_carrier_change_cycles=176 bench_update_cycles_per_branch_interval_min=200
   SIGNOFF PARTIAL pensford_dpd_1200 (not signed off): 3 passed

7 Not Done
----------

- The gate-level group was not run, since it needs the grade's netlists,
  which this build folder does not hold. Its two interval_min rows stay
  in the pending list until a full run.
- The margin of interval_min is 0.5 to 0.8 cycles per branch, and its
  figure prints 200, at the limit.
- No make target repeats the bad inputs of section 5.
- The layout, the other sign-off groups and the 1.0 GHz configurations
  were not rerun. Their bench is unchanged.

.. ============================================================================
.. r21_g1200_testbench.rst : the grade's testbench at its clock ratio
.. ============================================================================

Run r21: Testbench of the 1.2 GHz Grade at Its Clock Ratio
==========================================================

1 What Was Run
--------------

The grade's testbench patch (``grade1200/tb.patch``, commit f83d53a) was
applied to the grade's copy of the release 1.2 testbench, and the bench was
built from the grade's sources as the sign-off command builds it. Runs:

- the 12 configured runs of the grade at 0.833 ns, and the same 12 at
  1.0 ns with and without the patch;
- apb_collide with seeds 1 to 8 at 0.833 ns and 1.0 ns (apb_pclk phase
  900 ps);
- the workload run at 12 apb_pclk phases (100 to 4500 ps) at both periods,
  and once with a probe of the design's busy signals (a scratch copy of the
  bench, not kept);
- the sign-off command's bench, coverage, mutants and gatesim groups of
  ``signoff/pensford_dpd_1200.toml`` on the grade's routed build of run
  r19 (``--only``, 4 threads).

The layout, the RTL and the locked testbench of releases 1.1 to 1.3 were
not changed.

2 Word 15 of apb_collide, Seed 8
--------------------------------

The failing read of run r19 was traced with the history of fold states
that the test keeps. UPDATE_COUNT read 5 before the two accesses.

=============================  ======================  ==========  ==========
Store word 15                  Value                   High half   Low half
=============================  ======================  ==========  ==========
state after 4 folds            00000004a3ffff85        00000004    a3ffff85
state after 5 folds            000000033fffff27        00000003    3fffff27
state after 6 folds            0000ffadeaffda92        0000ffad    eaffda92
state after 7 folds            0000ffaf27ffda12        0000ffaf    27ffda12
read during updates            0000ffad3fffff27        0000ffad    3fffff27
=============================  ======================  ==========  ==========

The low half, read first, is that of the state after 5 folds and the high
half that of the state after 6. The sixth fold wrote word 15 back between
the two APB accesses, which the interface's table of colliding requests
allows for each access. The word is such a pair, so the design is not at
fault. The check of the grade now takes each half from the state before
or after the running fold, the low half never from a later state than the
high half. The interface states how software reads one whole state
(interface, section 12). The 1.0 GHz configurations keep the locked
whole-word check.

3 Other Assumptions of the Clock Ratio
--------------------------------------

The testbench, the four-state reset test and the scan flush test were
searched for fixed clk counts per apb_pclk period. Findings:

=====================================  ========================================
Place                                  Finding
=====================================  ========================================
timed access (release 1.2 tests)       five clk edges an apb_pclk period; now
                                       counted from the two periods (case 24)
clock generator                        half period rounded to whole ps, 834 ps
                                       for 0.833 ns; now 833 ps (case 26)
watchdog                               300,000 clk cycles, about 300 us at
                                       1.0 ns; the forward run needs about
                                       351,000 cycles at 0.833 ns and stopped;
                                       now taken as a time
update time of the workload run        measured by STATUS polls, so its
                                       resolution is one poll (20 clk at
                                       1.0 ns, 24 at 0.833 ns); not changed,
                                       see section 4
reset hold (hold_min_reset)            32 clk and 6 apb_pclk, both counted;
                                       36 clk at 0.833 ns, no change
APB wait limits                        counted in apb_pclk cycles, no change
four-state reset test                  a fixed clk of 1,000 ps and 32 clk;
                                       the grade's copy runs 833 ps and
                                       36 clk (case 23)
scan flush test                        shift at the 10 ns tester clock in
                                       both clocks, no ratio, no change
=====================================  ========================================

4 Results
---------

All 12 configured runs give the same log at 1.0 ns with and without the
patch, apart from the simulator's closing lines (source line of
``$finish``, wall time). At 0.833 ns the opening line reads ``clk period
0.833 ns`` and the clock runs 417 ps low and 416 ps high.

===================  =====================  =====================
Runs                 0.833 ns (patched)     1.0 ns (patched)
===================  =====================  =====================
12 configured runs   11 pass, workload      12 pass
                     fails (202)
apb_collide seeds    8 of 8 pass            8 of 8 pass
1 to 8
forward              pass, 293 carrier      pass (log equal to
                     change cycles, 16      the unpatched run's)
                     latency
===================  =====================  =====================

The sign-off command's groups on the grade's build:

.. code-block:: text

   FAIL  bench        15 of 18 items passed, 54 s
           fail run/test=workload,apb_phase_ps=1300,seed=1,period_ns=0.833:
           BENCH FAIL 202 update cycles per branch at SOLVE_INTERVAL 8, limit 200
   OPEN  coverage     1 of 2 items passed, 67 s
   OPEN  mutants      0 of 1 items passed, 74 s
   FAIL  gatesim      22 of 26 items passed, 483 s
           fail synth/test=workload,...: fails from seed1, seed2, seed3, ones
           fail final/test=workload,...: fails from seed1, seed2, seed3, ones

The other failing items were the pending rows of run r19's forward and
apb_collide misses, which no longer fail and were removed. Coverage and
mutants need every bench run to pass, so they did not run to their end.

The workload run fails at the exact 833 ps period, where run r19 at
834 ps gave 197. The figure is the sustained update rate at the
UPDATE_STRIDE that the testbench sets 2% plus 16 cycles above its own
measure of one update and a share of a solve. It measures both by polling
STATUS, one poll every four apb_pclk periods, and at 833 ps the polls lock
to the update's phase. A probe of the design's busy signals gives the true
durations.

=================  ==========  ==========  ==========  ==========
Workload, phase    Update      Solve       Stride      Figure
1300 ps            (polled)    (polled)
=================  ==========  ==========  ==========  ==========
1.0 ns             700.0       420.0       386         198
0.833 ns           720.0       432.0       397         202
design, both       702         442         --          --
=================  ==========  ==========  ==========  ==========

Over 12 phases at 0.833 ns the polled update reads 702 to 720 cycles and
the figure 197 to 202 (phases 500 and 1300 fail); at 1.0 ns it reads 700
or 708.8 and the figure is 198 at every phase. The design's update (702
cycles) and solve (442) are the same at both periods, so the cycle
schedule holds. The miss lies in the testbench's measurement and the
stride it derives from it, not in the design. The grade's patch does not
change this check, since no failing case of the review asked for it, and
the row stays in the pending list.

To see what coverage and mutants would find, the three groups were run once
more from a scratch configuration whose design description leaves the
workload run out (not committed, not a sign-off of the grade). Bench,
coverage and mutants then failed only on the pending rows that had nothing
left to cover: the 11 runs passed, coverage met its bars and every mutant
was killed, so no mutant survives the other runs at 833 ps.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 73 s
   FAIL  coverage     3 of 4 items passed, 74 s
   FAIL  mutants      2 of 3 items passed, 263 s

5 Not Done
----------

- Coverage and the sign-off command's mutants of the grade on its own
  configuration, which wait for the workload run.
- No make target repeats the bad input below, which was run once from a
  scratch copy of the patched bench.

The pair check of the grade was seen failing on a bad input. A scratch
copy of the patched bench replaced the first read whose two halves both
change in the next fold with the reversed pair (high half of the earlier
state, low half of the later), and apb_collide seed 8 at 0.833 ns then
stopped:

.. code-block:: text

   BENCH FAIL read of store word 15 after 4 folds is 000000046affffa1,
   from no pair of the states after 4 and 5 folds

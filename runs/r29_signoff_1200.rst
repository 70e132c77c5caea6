.. ============================================================================
.. r29_signoff_1200.rst : the grade's sign-off from a fresh clone
.. ============================================================================

Run r29: Sign-off of the 1.2 GHz Grade from a Fresh Clone
=========================================================

1 What Was Run
--------------

A fresh clone with an empty build folder and the pinned four threads. It
was made at commit d35a86a, and ``make all views handoff-checks
array-check array-check-fails check-fails eco1-all eco2-all g1200-layout
g1200-reports g1200-vt-fails`` built the layouts of releases 1.1, 1.2 and
1.3 and the grade's routed layout there (1 h 4 min). No input of those
stages changed after d35a86a. The clone was then moved to commit e547b3a,
and ``make signoff-1200 SIGNOFF_FLAGS=--record`` rebuilt what had changed
(the grade's sources with the second testbench patch, its swap, views,
checks, port and synchronizer reports) and ran the grade's sign-off
configuration (49 min 50 s, of which the sign-off command took 33.6 min).
A swap of an intermediate commit, run in between, was superseded and is
not counted. The mask checks were made again on commit 215fa6c, whose
rule no longer keeps an earlier swap's results.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
layouts 1.1 to 1.3, grade       1 h 4 min (22:30 to 23:34)
grade swap, checks, sign-off    49 min 50 s (00:45 to 01:35)
sign-off command                33.6 min
peak memory, one process        9.3 GiB (sign-off)
peak memory, machine            17,050 MiB used, other jobs included
==============================  ==========================================

Releases 1.1 to 1.3 were not signed off again. Their 46 output files
(netlists, DEF, GDS, views and reports) are byte for byte those listed
before the grade's work began, and every content stamp of their stages
equals run r24's, except the one that holds the dated header of release
1.3's extracted parasitics. The grade's routed DEF, swap list and swapped
DEF equal those of the main build.

The threshold map of the final layout (SLVT red, LVT yellow, RVT blue):

.. image:: pictures/r29_g1200_thresholds.png
   :width: 640

2 Verdict
---------

.. code-block:: text

   SIGNOFF OPEN pensford_dpd_1200 (not signed off): 24 passed; open: bench, coverage, mutants,
     gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  bench        15 of 16 items passed, 1212 s
           fail run/test=interval_min,apb_phase_ps=3700,seed=2,fb_lag=0,period_ns=0.833:
           BENCH FAIL 201 update cycles per branch at SOLVE_INTERVAL 7, limit 200
   OPEN  coverage     1 of 2 items passed, 1396 s
   OPEN  mutants      0 of 1 items passed, 1401 s
   OPEN  gatesim      22 of 24 items passed, 1914 s

Every open item is one pending row: the interval_min run at 201 cycles a
branch on the RTL and both netlists, and coverage and mutants, which need
every run to pass. Its cause is the measurement window of the locked
testbench, which the schedule's stride of 392 ends one update past six
solve intervals (run r25). The workload run now passes at 197, and with it
power, static drop and the update goal, which run r24 could not judge.

3 Figures
---------

Sign-off's slack of the final layout at 833 ps, in ps:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +10.0       +113.9      +149.2      +26.4       +16.5       +4.07
shift    +5,929      +6,253      +6,434      +26.4       +16.5       +4.07
=======  ==========  ==========  ==========  ==========  ==========  ==========

Hold at each corner is at or above the routed layout's own (+25.4, +15.5
and +2.44 ps in sign-off, run r27).

.. code-block:: text

   power    total 71.86 mW on the run test=workload,...,period_ns=0.833, mode func, corner TT
   ir       drop/VDD 1.162 % (at most 2), 8.13 mV at u_fwd.g_branch[2].u_lut.u_macro
   ir       drop/VSS 0.73729 % (at most 2), 5.16 mV at u_fwd.g_branch[0].u_lut.u_macro
   goals    bench_update_cycles_per_branch 197 (at most 200)
   goals    bench_max_carrier_change_cycles 578 (at most 2000)
   clocks   port_skew/func/SS/clk 0.0061068 ns (at most 0.04165)

The project's own reports on the final layout:

==================================  ==============================================
Check                               Result
==================================  ==============================================
swap                                3 rounds, 29,342 swaps (4 reset stages to LVT)
SLVT share                          3.07% (limit 28%)
standard-cell leakage, SS/TT/FF     379.4 / 42.6 / 26.3 uW (release 1.3: 238.7 /
                                    22.6 / 14.4)
clock insertion, SS/TT/FF           281.1 / 212.2 / 173.4 ps (limit 350)
clock skew, SS/TT/FF                48.2 / 37.5 / 32.0 ps (limit 80)
Liberty against flat timing         +0.85 ps worst, six views (limit 10)
LEF                                 byte-identical to release 1.1's
port registers                      5.88 ps from the mean (limit 41.65)
synchronizer MTBF, column at SS     2.0e6 years (limit 1,000), run r28
scan flush, reset, array, layout,   pass, each seen failing on its bad input
footprint, GDS layers
equivalence with the grade's RTL    equivalent
==================================  ==============================================

4 Not Done
----------

- The grade is not signed off: interval_min misses by one cycle a branch,
  and coverage and mutants of the grade did not run to their end.
- No ``--release`` run, and no sign-off of releases 1.1 to 1.3, whose
  build inputs did not change.
- The check summary of the grade's hand-off views says the resets were
  held for 32 clk, while its reset test holds 36 clk at 833 ps (the
  simulation log says so). The summary's text is shared with release 1.1
  and was left as it is.
- The threshold map was drawn again by ``make g1200-swap-picture`` after
  the run: the rule of ``make g1200-swap-all`` had kept the map of the
  superseded swap, because the swapped DEF is made as a side file of the
  database and its new date was not seen in time. The rule is not changed.


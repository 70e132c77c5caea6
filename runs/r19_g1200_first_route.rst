.. ============================================================================
.. r19_g1200_first_route.rst : first routed layout of the 1.2 GHz grade
.. ============================================================================

Run r19: First Routed Layout of the 1.2 GHz Grade
=================================================

1 What Was Run
--------------

``make g1200-layout g1200-reports`` on the flow of commit dbb424a: the
release 1.2 sources synthesized at 833 ps with the most effort and the area
goal, placed on the 1.1 floorplan, clock tree, routing and GDS, with RVT
fill and decap (placed over all thresholds to match implants, then swapped
to the RVT twins). No RTL patch of the grade exists. Then the sign-off
command's whole run of ``signoff/pensford_dpd_1200.toml`` on that build,
alone beside nothing heavier than the 1.0 GHz rebuild that had ended. The
grade's threshold swap, hand-off views and the project's checks on its
layout were not run.

2 Layout
--------

.. image:: pictures/r19_g1200_routed.png
   :width: 640

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesis                       75,397 cells, 14,081.4 um2 with macros
Starting utilization            54.4% (11,028.5 um2 of cells); 1.1: 53.9%
Cells after routing             83,517 with Liberty, 97,422 fill and
                                decap (all RVT); utilization 62.1%
SLVT share after each repair    placement 10.56%, clock tree 10.92%,
                                routing 10.83% (limit 28%)
Global route after repair       4 edges over the derated capacity, none
                                over the real tracks (1.1: 2 derated)
Router markers                  0
Flow's slack at global route    setup +45.3 ps, hold +10.0 ps
==============================  ==========================================

The four derated overflow edges are one more pair than 1.1's two; the
grade went on to detailed routing since none is over the real tracks and
setup was well within 5% of the period, and the router ended with no
marker.

The project's reports on the routed database, extracted, one mode and
corner a session (``build/g1200/pnr/reports``):

==========================  =========  =========  =========
Figure                      SS         TT         FF
==========================  =========  =========  =========
setup WNS, func             +45.3 ps   --         +153.3 ps
hold WNS, func              +27.2 ps   --         +9.1 ps
setup WNS, shift            +5,766 ps  --         --
hold WNS, shift             +27.2 ps   --         +9.1 ps
clock insertion delay       275.4 ps   206.9 ps   168.1 ps
clock skew                  42.7 ps    32.4 ps    26.5 ps
==========================  =========  =========  =========

3 Sign-off Run
--------------

``signoff run signoff/pensford_dpd_1200.toml -j 4`` (35 min) ended:

.. code-block:: text

   SIGNOFF FAIL pensford_dpd_1200 (not signed off): 24 passed; failed: bench, coverage, mutants,
   gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  bench        14 of 16 items passed
         fail run/test=forward,apb_phase_ps=400,seed=3,period_ns=0.833: BENCH FAIL access set up
         at edge 297091, planned 297090
         fail run/test=apb_collide,apb_phase_ps=900,seed=8,period_ns=0.833: BENCH FAIL read of
         store word 15 after 5 folds is 0000ffad3fffff27, neither state
   ERROR coverage     1 of 2 items passed   (the forward run does not pass)
   ERROR mutants      0 of 1 items passed   (the forward run does not pass without a mutant)
   FAIL  gatesim      20 of 24 items passed (the same two runs, on both netlists)
   ERROR record       runs/signoff.csv has no row for pensford_dpd_1200
   PASS  slack 45 of 45, electrical 13 of 13, clocks 16 of 16, corners 11 of 11, power 4 of 4,
         ir 2 of 2, drc 3 of 3, lvs 7 of 7, equiv 6 of 6, rtl 7 of 7, crossings 12 of 12,
         sdc 21 of 21, goals 5 of 5, and the rest

Figures of the run: setup slack +54.0 ps and hold slack +8.4 ps (the
sign-off command's worst figures; the project's own reports on the flow's
extraction read +45.3 and +9.1 ps), power 72.6 mW at TT on the workload (release 1.3: 59.2 mW), cell
area 12,957 um2, 75,389 synthesized cells, update 197 cycles a branch,
forward latency 16 with no spread, carrier change 176 cycles in the bench's
change run. Static drop from the run's ir logs: 8.1 mV (1.16%) on VDD and
6.0 mV (0.86%) on VSS, against 0.97% and 0.62% at 1.0 GHz. The rtl check rests on random cycles for 435 of 47,153 compare
points, as in release 1.2.

Timing, electrical rules, clocks, drop, DRC and LVS pass at 833 ps on the
first routed pass, with no ECO. What fails is the locked testbench at a clk
period of 0.833 ns:

* The forward run's timed access (``timed_access`` in the tests file)
  plans its setup phase five clk edges after a falling apb_pclk edge,
  which is the ratio of 5 ns to 1 ns. At 0.833 ns an apb_pclk period holds
  six clk periods, and the access lands one edge after the plan. This is
  the testbench's assumption; the design is not involved.
* The apb_collide run reads store words while updates run and expects each
  to equal the state after the update count that it read or the next. With
  seed 8, word 15 matches neither at clk 0.832, 0.833, 0.834 and 0.9 ns,
  and the run passes at 0.95, 1.0, 1.1 and 1.25 ns; seeds 1 to 3 pass at
  0.833 ns (the bench binary of this run, rerun by hand with other
  plusargs). The synthesized and final netlists give the same word from
  every start state, so the layout follows the RTL. Whether the design's
  whole-state read or the testbench's history of folds is at fault at this
  clock ratio has not been traced.

Coverage and mutants could not run to their end for the forward miss, and
the record had no row, since the run was not made with ``--record``. All
stand in ``signoff/pending``. The grade is not signed off.

.. ============================================================================
.. r27_g1200_hold_swap.rst : hold trace and the grade's swap again
.. ============================================================================

Run r27: Hold Trace and Threshold Swap of the 1.2 GHz Grade
===========================================================

1 What Was Run
--------------

The grade's swapped layout of run r24 read hold at FF as +8.37 ps in the
swap's timer and +5.1 ps in sign-off. The worst hold path of sign-off at FF
was timed again in sessions of the swap's timer (the router, FF alone), each
with the same Liberty, database and sign-off parasitics, in a different
order of reading. The sign-off command's parasitics and slack groups then
ran on the routed layout without the swap (``--only parasitics,slack``,
``-D layout=build/g1200/pnr``), which no earlier run had judged. The swap
was changed and run three ways, on the main build and in a build folder
of its own, and each result was judged the same way.

2 Hold Trace
------------

The worst hold path at FF runs from input ``fb_in_tdata[15]`` to
``u_fb.fb_data_a[15]``. Its input delay is 0 ps against the clock arrival
at a reference register, the register nearest the mean clk arrival when
the constraints are read (the port budgets of the specification, section
15.4). Data arrival, capture clock and library hold time are the same in
every session, 196.44 ps, 176.75 ps and 7.78 ps. Only the reference
differs.

.. code-block:: text

   order of reading                  reference register                 arrival    slack
   constraints, parasitics, swaps    u_fb.log_memory[0][31]             150.10 ps  +8.37 ps
   sign-off, swapped layout          g_store[3].u_store.word[2]         146.8 ps   +5.15 ps
   swaps, parasitics, constraints    u_regressor.buffer[0][292]         145.65 ps  +3.91 ps
   parasitics, constraints, swaps    g_store[0].u_store.word[21]        146.75 ps  +5.01 ps

The swap's check read the constraints before the parasitics and the
swaps, as the release 1.3 check still does. The reference register was
then chosen on an unannotated clock tree, and its arrival was 3.3 ps later
than the one sign-off chooses on the final layout. That alone is the 3.3 ps
between the two readings. The same order set the floor at FF: the routed
layout read +6.80 ps in the timer, but +3.48 ps with the parasitics read
first, and +2.44 ps in sign-off.

.. code-block:: text

   sign-off, routed layout without the swap (parasitics, slack):
   PASS  slack        45 of 45 items passed, 469 s
   figures: period_ns=0.833 setup_slack_ns=0.05039 hold_slack_ns=0.00244

The floor of +8.4 ps that the swap was expected to keep is sign-off's hold
at FF of the layout of run r19, before the synthesis of run r20. The
routed layout of runs r23 and r24 reads +2.4 ps in sign-off, so the swap of
run r24 did hold its floor in sign-off's terms (+5.1 ps), while its timer
read both figures 3.3 to 4.4 ps too high.

3 Change
--------

The grade's check (``grade1200/swap_timing.tcl``, run by the release 1.3
rules through the ``ECO2_TIMING`` setting) applies the swaps, reads the
parasitics and then the constraints, as sign-off does. The floors come
from a session of the same check without swaps, one mode and corner a
session. In that order the timer reads the routed layout within 1.4 ps of
sign-off:

.. code-block:: text

   View       Check     Timer  Sign-off  Difference
   func SS    setup      50.3      50.4        -0.1
   func SS    hold       25.4      25.4        +0.0
   func TT    setup     122.4     123.8        -1.4
   func TT    hold       14.1      15.5        -1.4
   func FF    setup     157.6     156.5        +1.0
   func FF    hold        3.5       2.4        +1.0

The swap itself was then run three ways, each holding the 16 synchronizer
stages at their routed masters from the first round.

=====================================  ======  ========  ==========  ===========
Swap                                   Rounds  Swaps     Hold FF     Leakage SS
=====================================  ======  ========  ==========  ===========
floors + 1.0 ps at FF, flops swapped   3, no   29,450    +2.07 ps    not built
every register held, floors as routed  1       17,118    +6.16 ps    645.6 uW
flops swapped, floors as routed        3       29,338    +4.11 ps    379.3 uW
=====================================  ======  ========  ==========  ===========

Hold is the timer's at FF after the last round. The first added the
timer's 1.0 ps lead to the FF floor, which a floor measured by the same
timer does not need, and it did not settle in three rounds. A flop's
threshold sets its clock pin's load (SDFHx1 0.540 fF in LVT, 0.520 fF in
RVT), so some 13,000 flop swaps move the clock arrivals, the mean and the
port budgets' reference register. In its third round hold at FF fell to
+2.07 ps on a port path with no swapped cell on it or on its clock leaves,
which no undo can reach. Holding every register keeps the clock tree's
arrivals as routed and settles at once, but leaves the flops in LVT.
With the floors as routed and the flops swapped, the rounds settle in
three. The grade takes that one and allows five rounds.

.. code-block:: text

   swap: start setup WNS 50.3 ps, 0 slew, capacitance and fanout faults
   swap: 38617 candidates; left out: rvt 38414 held 429 physical 98368 tie 243 clock_tree 386
   swap: step 1 kept 29338 of 38617, setup WNS 10.0 ps
   swap: step 2 kept 2318 of 8826, setup WNS 10.0 ps
   swap: 29338 instances swapped, setup WNS 10.0 ps, 0 electrical faults

The timer's figures after the third round, in ps:

=======  ======  =============  =============  =============
Mode     Corner  Setup WNS      Hold WNS       Hold floor
=======  ======  =============  =============  =============
func     SS      +10.0 (>= 10)  +26.4          +25.4
func     TT      +100.8         +16.6          +14.1
func     FF      +149.2         +4.11          +3.48
shift    SS      +5,929         +26.4          +25.4
shift    TT      +6,251         +16.6          +14.1
shift    FF      +6,434         +4.11          +3.48
=======  ======  =============  =============  =============

Sign-off's parasitics and slack groups on that swapped layout
(``--only parasitics,slack``) read, in ps:

=======  ============  ============  ============  ============
Corner   Setup, func   Hold          Hold, routed  Floor held
=======  ============  ============  ============  ============
SS       +10.0         +26.4         +25.4         yes
TT       +113.9        +16.5         +15.5         yes
FF       +149.2        +4.09         +2.44         yes
=======  ============  ============  ============  ============

Hold is the same in both modes. Every hold floor holds in sign-off's own
terms, and the timer reads hold at FF within 0.02 ps of sign-off here. The
layout with every register held read +5.12 ps at FF in sign-off.

4 Synchronizer Stages
---------------------

The measured tau (run r26) showed that the reset synchronizers' stages,
routed in RVT, miss the MTBF requirement, and LVT meets it (run r28). The
final swap therefore moves those four stages to LVT in every round and
holds the other twelve at their routed LVT. Its guard fails any stage off
LVT. Given the swap list with all 16 stages in RVT, it failed on the 16
and named the 12 that it had swapped for undoing. The final swap took
three rounds and 29,342 swaps (the 29,338 above and the four reset
stages), with setup at SS +10.0 ps and hold at FF +4.09 ps in the timer.
Its sign-off is run r29 (+4.07 ps at FF).

5 Not Done
----------

- The release 1.3 check keeps the old order of reading. Release 1.3 is not
  changed, and its hold at FF was judged by sign-off itself (run r17).
- The mask checks of the grade's swap had kept an earlier swap's results,
  because their make holds the swapped files as old. They are now made
  again on every run (commit 215fa6c).


.. ============================================================================
.. r23_g1200_swap.rst : the grade's threshold swap, views and checks
.. ============================================================================

Run r23: Threshold Swap, Views and Checks of the 1.2 GHz Grade
==============================================================

1 What Was Run
--------------

``make g1200-layout g1200-reports g1200-all`` on commit 0e055cf in a clone
of its own: the grade synthesized with the setting of run r20, laid out to
GDS, then its threshold swap (``make g1200-swap-all``) with the guards of
the specification, section 15.5, the views and the project's checks on the
swapped layout, and the port and synchronizer reports. The whole sign-off
run of ``make signoff`` built the same grade again from a fresh clone, and
its routed DEF and swap list are equal to this run's byte for byte (run
r24). The release 1.1 LEF and release 1.3 leakage, which this clone did not
build, were copied from the main build; the make rule of the mask checks
has named the LEF as a prerequisite since.

The guards' offset against sign-off was measured once, on the layout of run
r19 (``make g1200-swap-start``): the swap's timer read setup at SS 1.3 ps
under sign-off and hold at FF 0.15 ps under.

2 Layout
--------

.. image:: pictures/r23_g1200_routed.png
   :width: 640

The threshold map after the swap (SLVT red, LVT yellow, RVT blue):

.. image:: pictures/r23_g1200_thresholds.png
   :width: 640

The map of the routed layout before the swap is
``pictures/r23_g1200_thresholds_routed.png``.

3 Swap
------

The swap ended in one round with no guard broken.

.. code-block:: text

   swap: start setup WNS 50.3 ps, 0 slew, capacitance and fanout faults
   swap: 39042 candidates; left out: rvt 38418 held 0 physical 98368 tie 243 clock_tree 386
   swap: step 1 kept 29755 of 39042, setup WNS 10.0 ps
   swap: step 2 kept 2372 of 8890, setup WNS 10.0 ps
   swap: 29755 instances swapped, setup WNS 10.0 ps, 0 electrical faults

The swap's timer, on sign-off's parasitics of the routed layout, in ps:

=======  ===========  =============  =============  =============
Mode     Corner       Setup WNS      Hold WNS       Hold floor
=======  ===========  =============  =============  =============
func     SS           +10.0 (>= 10)  +26.4          +25.4
func     TT           +90.9          +16.6          +16.3
func     FF           +146.2         +8.37          +6.80
shift    SS           +5,929         +26.4          +25.4
shift    TT           +6,251         +16.6          +16.3
shift    FF           +6,430         +8.37          +6.80
=======  ===========  =============  =============  =============

Each floor is the routed layout's own worst hold at that corner. The guards
were seen failing at raised values (setup 60 ps at func SS, 200 ps at func
TT, hold 40, 30 and 20 ps), each failure naming swaps to undo.

The project's own extraction reads the swapped layout at -7.5 ps setup at
SS and +8.6 ps hold at FF. That extraction read the routed layout of run
r19 8.7 ps under sign-off, and release 1.3's swapped layout 17.3 ps under.
The sign-off command's figures are in run r24.

==============================  =========  =========  =========  =========
SLVT share of cells             place      tree       route      swap
==============================  =========  =========  =========  =========
grade, limit 28%                15.95%     14.51%     14.37%     2.99%
==============================  =========  =========  =========  =========

4 Leakage
---------

Standard-cell leakage of the swapped grade against release 1.3 by class, in
uW, from the project's leakage report (functional clocks and default input
activity):

=================  =======  =======  ======  =======  =======  ======  =======  =======  ======
Class              SS 1.3   SS 1.4   ratio   TT 1.3   TT 1.4   ratio   FF 1.3   FF 1.4   ratio
=================  =======  =======  ======  =======  =======  ======  =======  =======  ======
Flops              87.39    109.56   1.25    7.53     9.87     1.31    4.57     5.79     1.27
Clock tree         15.10    15.45    1.02    1.54     1.57     1.02    0.83     0.85     1.02
Other logic        135.24   239.45   1.77    13.40    29.21    2.18    8.97     18.51    2.06
Standard cells     238.67   365.42   1.53    22.56    40.74    1.81    14.45    25.23    1.75
=================  =======  =======  ======  =======  =======  ======  =======  =======  ======

Before the swap the grade's standard cells leaked 1,076.6 uW at SS, 142.8
at TT and 87.1 at FF, so the swap took off 66% at SS and 71% at TT. The
grade keeps more of its logic at LVT and SLVT than release 1.3, since more
of its paths lie near the shorter period.

5 Views and Checks
------------------

=====================================  ======================================
Check (swapped layout)                 Result
=====================================  ======================================
LEF abstract against release 1.1       byte-identical, 1,999 lines; fails on
                                       a changed line
footprint (no cell moved or resized)   pass, 29,755 swapped; fails on a moved
                                       and on a resized cell
GDS layers                             only 97/0 and 98/0 changed; fails on
                                       polygons added on M1 and M3
Liberty against flat timing            worst +0.85 ps (limit 10 ps), six
                                       views
array check, eight abutted             pass; its failing case fails
layout check                           pass; its failing cases fail
scan flush, 16 chains                  pass; the broken chain fails
reset test, RTL and netlist            pass at 833 ps, 36 clk
equivalence with the grade's sources   equivalent
port registers                         worst 5.89 ps off the mean (limit
                                       41.65 ps)
clock, SS / TT / FF                    insertion 281.1 / 212.2 / 173.4 ps,
                                       skew 48.2 / 37.5 / 32.0 ps
=====================================  ======================================

The views (GDS, LEF, Liberty at SS, TT and FF in both modes, netlist, SPEF
and the SDC of both modes) are in ``build/g1200/swap/views``. Each Liberty
view is written in a session with that corner alone.

6 Synchronizers
---------------

The swap moved all 12 flops of the six two-flop synchronizers on the
crossing from LVT to RVT (SDFHx1_ASAP7_75t_R), as the release 1.3 swap did
at 1.0 GHz. An RVT flop has a longer clock-to-output, and its regeneration
is slower. The request synchronizer's settling time at SS fell from 682.2
to 655.4 ps, and its MTBF under the assumed FO4 tau (29.2 ps for RVT at SS)
from 0.18 to 3.5e-5 years; at TT it is 84 years. The figures rest on an
assumed tau, as run r22 states, but the direction does not. Holding the
synchronizer flops at their routed threshold in the swap is left open.

7 Not Done
----------

- The sign-off command's judgement of the swapped layout is run r24.
- No make target repeats the timer offset against sign-off on a rebuilt
  layout, since it needs a whole sign-off run of the unswapped layout.
- The synchronizer flops are not held out of the swap.

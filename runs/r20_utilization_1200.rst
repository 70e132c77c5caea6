.. ============================================================================
.. r20_utilization_1200.rst : starting utilization of the 1.2 GHz grade
.. ============================================================================

Run r20: Starting Utilization of the 1.2 GHz Grade
==================================================

1 Cause
-------

The grade's netlist of run r19 needs 11,028.5 um2 of cells, 54.4% of the
frozen core of 26,094.7 um2 beside 3,160.1 um2 of macros. The
specification's 54.0% allows 10,931 um2. The 1.0 GHz netlist of release
1.2, from the same sources, needs 10,928.2 um2, so the whole excess comes
from the shorter clock.

Each netlist was measured with ``scripts/area_by_unit.py`` (commit
285ec9c), which sums the kit's SS Liberty area of every cell. Registers and
macros carry their unit in their names. An unnamed gate is counted with the
nearest register or macro that it feeds, by levels of logic, and gates that
feed only ports stay with the top. The floorplan stage measures the same
cell area from the LEF outlines, so the figures below add up to its report
once the macros' LEF area replaces their Liberty area (3,052.9 um2).

The area by unit is given below for releases 1.1 (``build/synth``) and 1.2
(``build/eco1/synth``) at 1.0 GHz, the grade's netlist of run r19
(``build/g1200/synth``) and the netlist of this run (um2, macros counted in
their units, and the four branches again within ``u_fwd``).

=======================  ========  ========  ========  ========  ========  ========
Unit                     1.1       1.2       r19       r20       r19-1.2   r20-r19
=======================  ========  ========  ========  ========  ========  ========
u_fwd                    3,039.8   3,047.2   3,132.9   3,099.6   +85.7     -33.3
u_fwd.g_branch[0 to 3]   2,441.7   2,448.6   2,521.5   2,500.8   +72.9     -20.7
u_qr                     2,255.6   2,268.9   2,278.2   2,269.3   +9.3      -8.9
u_regressor              975.4     979.9     984.0     962.2     +4.1      -21.8
u_cache                  894.9     898.9     901.3     891.6     +2.4      -9.7
u_fb                     2,064.9   2,063.3   2,064.9   2,025.7   +1.6      -39.2
u_backsub                1,261.0   1,264.4   1,265.0   1,277.5   +0.6      +12.5
g_store[0] to [3]        3,084.0   3,084.6   3,082.1   3,088.0   -2.5      +5.9
u_regs                   281.0     283.3     281.0     276.8     -2.3      -4.2
u_apb                    81.2      81.1      81.3      81.0      +0.2      -0.3
top, gates, syncs        8.8       9.5       10.9      7.5       +1.4      -3.4
total                    13,946.6  13,981.1  14,081.4  13,979.4  +100.3    -102.0
=======================  ========  ========  ========  ========  ========  ========

Of the 100.3 um2 that the grade adds to release 1.2, 72.9 um2 are in the
four forward branches and 12.8 um2 more in the rest of ``u_fwd``. The QR
array adds 9.3 um2, and every other unit is within 4 um2 of release 1.2.

By cell kind, the same netlists compare as follows (um2).

=======================  ========  ========  ========
Cell kind                1.2       r19       r20
=======================  ========  ========  ========
flops and clock gates    4,534.4   4,534.2   4,534.3
adders, MAJ, XOR         1,931.6   1,909.2   1,831.6
inverters, buffers       777.3     766.0     536.6
AOI, OAI                 266.2     373.4     1,269.3
AO, OA                   2,556.9   2,647.7   1,963.8
NAND, NOR                172.3     105.2     204.0
AND, OR                  689.5     692.8     586.9
LVT                      5,729.4   6,270.7   6,902.4
RVT                      4,523.9   3,974.6   2,833.7
SLVT                     674.9     783.3     1,190.4
=======================  ========  ========  ========

In the branches the grade trades full adders and OR and NOR cells for a
faster product tree. Between release 1.2 and r19 the branches lose 280 FAx1
(-57.2 um2), 437 NOR2x1 (-38.2 um2) and 289 OR2x2 (-25.3 um2), and gain
508 AND2x2 (+44.4 um2), 225 XOR2x2 (+36.1 um2), 173 AO32x1, 157 OAI21x1,
152 AO21x1 and 78 MAJx2 of carry network. The estimate of synthesis
lists the four 24 by 12 products of the branches at 84.1 to 95.4 um2 each,
against 87.4 to 87.6 um2 at 1.0 GHz. Speed was bought with structure and
with LVT in place of RVT (+541 um2 of LVT), while SLVT stayed near 7% of
the area. The estimate of synthesis prices SLVT at 4% over its RVT twin
(the leak price), although the kit's twins have the same outline.

2 What Was Tried
----------------

The setting changed is the layout estimate of synthesis, which prices
leakage and pin load against area. Two prices were lowered, each on its
own and then together: the leak price (0.04 by default) so that late paths
take SLVT twins before a wider network, and the pin price (0.25 by
default), which weighs the load on input pins against area. The effort and
goal stayed those of run r19 (the most effort, area goal). All runs read
the grade's sources and constraints (clk 833 ps) through a copy of the
synthesis script that passed the prices, at two threads each, since the
thread count does not change the netlist. Synthesis's own area, macros
included, and the starting utilization that follows from it are listed
below, with the estimate's worst slack on the output ports and between
registers.

=====================================  =========  ======  ========  ========
Leak price, pin price, seed            Area um2   Start   Ports ps  Regs ps
=====================================  =========  ======  ========  ========
0.04, 0.25, 0 (run r19)                14,081.4   54.37%  -22       +9.8
0, 0.25, 0                             14,004.6   54.08%  -41       -11.5
0.005, 0.25, 0                         14,045.6   54.24%  -47       -39.3
0.01, 0.25, 0                          13,994.4   54.04%  -48       -18.6
0.01, 0.25, best of seeds 0 and 1      14,096.1   54.43%  -25       +15.8
0.02, 0.25, 0                          14,098.2   54.44%  -20       +12.4
0.04, 0, 0                             14,017.7   54.13%  -19       +5.7
0.04, 0, 1                             14,003.0   54.07%  -24       +17.6
0, 0, 0                                14,003.9   54.08%  -44       -34.4
0.01, 0, 0 (kept)                      13,979.4   53.98%  -44       -15.9
0.01, 0, 1                             13,990.3   54.02%  -38       -18.1
0.01, 0, 2                             14,034.3   54.19%  -22       +12.0
=====================================  =========  ======  ========  ========

The leak price alone cuts the branches by 40 um2 (2,481.1 um2 at 0.01),
where the grade grew, but not enough, with 54.04% at best. The pin price alone
cuts 64 um2, mostly outside the branches. With it at 0, synthesis merges
inverters on flop outputs into the logic behind them (10,133 such inverters
in r19, 4,667 in r20) and takes AOI and OAI cells in place of AO and OA.
Only both prices together reach 54.0%, and only at seed 0, which is the
build's seed. Seeds 1 and 2 give 54.02% and 54.19%. The figures scatter by
some 50 um2 with the seed, and most of the small netlists come with output
ports that miss by 38 ps and more, where synthesis appears to aim the
registers at that later time too. The port paths are a flop and one
inverter, short of the budget by the clock tree that synthesis counts and
the sign-off helper's budgets take off again (run r18).

The most effort and the area goal, with a leak price of 0.01 and a pin
price of 0, were then run through the project's own rules (``make synth
place timing`` in a build folder of its own, with the grade's sources,
constraints and overlay), and the layout went on through the clock tree,
routing and the project's slack reports. The netlist is that of the trial
run, byte for byte. The trial report (``scripts/trial_paths.tcl``, margin
41.65 ps) was run on the placement.

3 Result
--------

The starting utilization meets the specification's 54.0%, and setup at
placement stays within 5% of the period:

.. code-block:: text

   cell area                 10926.5 um2
   macro area                 3160.1 um2
   core area                 26094.7 um2
   starting utilization         54.0 %
   setup WNS                          -9.0 ps
   PASS  SLVT 15.95% of cells after place, limit 28.00%

The grade's figures before and after are compared below. Those of run r19
at placement are the trial report's on its netlist (run r18, section 4),
and the routed figures are the project's reports, extracted, before GDS.

==================================  ==============  ==============
Figure                              r19             r20
==================================  ==============  ==============
Synthesized cells                   75,397          69,691
Synthesis area with macros          14,081.4 um2    13,979.4 um2
Floorplan cell area                 11,028.5 um2    10,926.5 um2
Starting utilization                54.4%           54.0% (53.98)
Setup WNS at placement              -4.9 ps         -9.0 ps
Failing endpoints at placement      2 (u_qr)        4 (g_branch[0])
Endpoints under +41.65 ps           230             280
Worst slack, all those paths SLVT   +17.2 ps        +20.0 ps
SLVT share at placement             10.56%          15.95%
SLVT share after clock tree         10.92%          14.51%
SLVT share after routing repair     10.83%          14.37%
Derated overflow edges              4               5
Router markers                      0               0
Setup WNS, func, SS                 +45.3 ps        +44.0 ps
Hold WNS, func, SS and FF           +27.2, +9.1 ps  +25.7, +8.0 ps
Cells after routing                 83,517          78,089
Cell area after routing             12,957 um2      12,866 um2
Utilization with fill and decap     62.1%           61.8%
==================================  ==============  ==============

The failing endpoints at placement are on the branch 0 path from
``i_gain_q[2][9]`` to ``im_high[21]``, which reaches +38.8 ps with its 12
non-SLVT cells swapped. The clock tree and routing repair closed them, as
they closed run r19's, and no derated overflow edge is over the real
tracks. Synthesis took 170 s of CPU (67 s at four threads), placement 23 s,
the clock tree 103 s and routing 59 s.

The prices stand in the grade's synthesis options of the tool settings
(commit 4bfda11), so the grade's next build starts at 54.0%. The margin is
4.5 um2, far less than the scatter between seeds, and any change to the
grade's sources or constraints can take it back over the limit. The
1.0 GHz grade gives no options, and its release 1.1 synthesis with the
changed script gives the netlist of ``build/synth`` byte for byte. Release
1.2's synthesis was not rerun.

4 Not Checked
-------------

The netlist was not proved equivalent to the RTL, not simulated at gate
level, and not judged by the sign-off command, and no GDS, DRC, LVS or
threshold swap was run on it. Power was not measured: SLVT area rises
from 783 to 1,190 um2 at synthesis, and its leakage against the radio
unit's budget is open. ``build/g1200`` still holds the layout of run r19,
and the pending list keeps the 54.4% entry until the grade is rebuilt.

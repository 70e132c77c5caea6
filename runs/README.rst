.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

Pensford-DPD Runs
=================

1 Run Table
-----------

Every run that decided something has a record in this folder. The table
below gives the stage each run reached and its main figures at the SS corner.
Slack is in ps, area in um2 (standard cells, without macros), and a dash
means that the stage did not produce the figure.

.. table::

   ===  ==============  ==============  ======  ======  ========  ===========  ===  ======  ===========================
   Run  Commit          Stage reached   WNS     TNS     Hold WNS  Overflow     DRC  Area    Record
   ===  ==============  ==============  ======  ======  ========  ===========  ===  ======  ===========================
   r01  2526fac         synthesis       -178.2  -15210  --        --           --   13,954  ``r01_trial_synthesis.rst``
   r02  253eee9         placement       -36.6   -36.6   --        --           --   10,901  ``r02_placement.rst``
   r03  14cfba0 + flow  whole sign-off  +35.6   0       +8.6      2 (derated)  3    12,660  ``r03_first_signoff.rst``
   r04  40f445d         whole sign-off  +39.3   0       +7.8      2 (derated)  0    12,686  ``r04_signoff.rst``
   r05  61037b9         placement       +12.0   0       --        --           --   12,483  ``r05_ir_trace.rst``
   r06  32567d7         whole sign-off  +57.9   0       +7.8      6 (derated)  0    12,825  ``r06_signoff.rst``
   r07  c8eb99c         release run     +57.9   0       +7.8      6 (derated)  0    12,825  ``r07_release.rst``
   r08  3046bce         routed (flow)   +55.2   0       +8.1      1 (derated)  0    12,828  ``r08_outline_trial.rst``
   r09  21427c3         routed (flow)   +55.9   0       +8.8      2 (derated)  0    12,800  ``r09_scan_enable_tree.rst``
   r10  f55b99b         whole sign-off  +59.9   0       +8.7      2 (derated)  0    12,800  ``r10_signoff.rst``
   r11  d351ae3         release run     +59.9   0       +8.7      2 (derated)  0    12,800  ``r11_release.rst``
   r12  e372e1b + ECO   ECO sign-off    +59.9   0       +8.7      --           0    12,800  ``r12_eco.rst``
   r13  d3d701d         whole sign-off  +59.9   0       +8.7      --           0    12,800  ``r13_signoff.rst``
   r14  124ab04         release runs    +59.9   0       +8.7      --           0    12,800  ``r14_release.rst``
   r15  b26913b         swap sign-off   +21.1   0       +8.7      --           0    12,800  ``r15_swap.rst``
   r16  e3f6fb3         whole sign-off  +21.1   0       +8.7      --           0    12,800  ``r16_signoff.rst``
   r17  de4c93f         release runs    +21.1   0       +8.7      --           0    12,800  ``r17_release.rst``
   r18  8328560         placement       +10.6   0       --        --           --   11,263  ``r18_trial_1200.rst``
   r19  dbb424a         whole sign-off  +54.0   0       +8.4      4 (derated)  0    12,957  ``r19_g1200_first_route.rst``
   r20  4bfda11         routed (flow)   +44.0   0       +8.0      5 (derated)  0    12,866  ``r20_utilization_1200.rst``
   r21  f83d53a         testbench runs  --      --      --        --           --   --      ``r21_g1200_testbench.rst``
   r22  81fcedd         port checks     --      --      --        --           --   --      ``r22_g1200_interfaces.rst``
   r23  0e055cf         grade swap      +10.0*  0       +8.4*     5 (derated)  0    12,866  ``r23_g1200_swap.rst``
   r24  0e055cf         whole sign-off  +10.0   0       +5.1      5 (derated)  0    12,866  ``r24_signoff_four.rst``
   r25  4494451         testbench runs  --      --      --        --           --   --      ``r25_g1200_update_time.rst``
   r26  bcedcfb         flop sweeps     --      --      --        --           --   --      ``r26_metastability.rst``
   r27  e547b3a         grade swap      +10.0   0       +4.09     5 (derated)  0    12,866  ``r27_g1200_hold_swap.rst``
   r28  e547b3a         MTBF reports    --      --      --        --           --   --      ``r28_sync_mtbf.rst``
   r29  e547b3a         grade sign-off  +10.0   0       +4.07     5 (derated)  0    12,866  ``r29_signoff_1200.rst``
   r30  d339757         testbench runs  --      --      --        --           --   --      ``r30_g1200_window.rst``
   r31  d1fa7ce         whole sign-off  +10.0   0       +4.07     5 (derated)  0    12,866  ``r31_release_1.4.rst``
   r32  d1fa7ce         release run     +10.0   0       +4.07     5 (derated)  0    12,866  ``r31_release_1.4.rst``
   r33  de2a7bb         ECO checks      +21.1   0       +8.7      --           --   12,800  ``r33_eco3_synchronizers.rst``
   r34  99caaa8         whole sign-off  +21.1   0       +8.7      --           0    12,800  ``r34_release_1.5.rst``
   r35  99caaa8         release run     +21.1   0       +8.7      --           0    12,800  ``r34_release_1.5.rst``
   r36  1e95b3f         whole sign-off  +20.1   0       +8.4      4 (derated)  0    12,583  ``r36_release_1.6.rst``
   r37  7659c24         release run     +20.1   0       +8.4      4 (derated)  0    12,583  ``r36_release_1.6.rst``
   ===  ==============  ==============  ======  ======  ========  ===========  ===  ======  ===========================

The synthesis slack of r01 is the synthesis tool's own estimate with ideal
clocks and wires by fan-out, before any repair. The placement slack of r02
is timed with placement parasitics, 5% derates and the constraints'
uncertainty, with ideal clocks. From r03 on, slack is the sign-off
command's, extracted, at SS for setup and FF for hold, and overflow counts
global-route edges over the derated capacity (none over the real track
count). The r03 layout was built from the flow stages before they were
committed. The slack of r08 and r09 is the project's own extracted report,
one corner in a session, at SS for setup and FF for hold. The layouts of
r09 and r10 are the same, byte for byte, and r11 judges the build of r10.
From r12 on, the figures are those of the ECO layout of release 1.2. It
keeps the wiring of r10 but for the ECO's nets, which are routed in a
scratch session, so the overflow column does not apply. Run r12 built the ECO on the routed database of r10 while its
scripts were written, and its whole ECO run failed only the goal on
rerouted nets (52 against a bound of 51, since raised to the ECO's own
count) and the record, which had no rows yet. The 1.1 layout of r13 is
that of r10 byte for byte, and r14 judges the build of r13. From r15 on,
the figures are those of the release 1.3 layout, the 1.2 layout with
threshold twins swapped in. Its whole sign-off run failed only the record,
which had no row yet. The 1.3 layout of r16 is that of r15 byte for byte,
and r17 judges the build of r16.

Runs r18 and r19 are of the 1.2 GHz grade, timed at a clk period of
833 ps. The r18 figures are at placement with ideal clocks, its area the
floorplan stage's cell area at the default synthesis options. Run r19's
whole sign-off run failed the testbench's runs at 0.833 ns and the checks
that rest on them (its record gives why), and is no release.

Run r20 is the grade's synthesis for the starting utilization, laid out
through routing in a build folder of its own. Its slack is the project's
own extracted report, and its area the routed cell area. It starts at
54.0% (10,926.5 um2 of cells). Run r21 ran the grade's testbench, with its
patch, on the layout of r19, and run r22 its port, synchronizer and
reset checks. Run r23 is the grade's threshold swap; its figures marked
* are the swap timer's on sign-off's parasitics. Run r24 is make signoff of
all four layouts from a fresh clone; its row gives the grade's figures.
Run r26 builds no layout. It simulates the synchronizer flops at transistor
level for the tau and T0 that the MTBF needs. Run r27 traces the grade's hold at
FF and runs its swap again, its slack from sign-off's parasitics and slack
groups. Run r28 gives the synchronizer MTBF of every layout, and run r29
is the grade's build and sign-off from a fresh clone. Run r30 ends the
workload runs' measurement window of the grade on whole solve intervals
and rounds its figure up. Runs r31 and r32 are the fresh-clone record and
release runs of release 1.4, the grade, whose row gives the grade's
figures, and share one record. Run r33 is release 1.5's synchronizer ECO
on release 1.3, its slack from its own check in OpenROAD's timer. Runs r34
and r35 are the fresh-clone record and release runs of release 1.5, whose
row gives its figures, and share one record. Runs r36 and r37 are the
record run on the main build and the release run from a fresh clone of
release 1.6, whose two grades are laid out afresh. Their row gives the
1.0 GHz grade's figures; the 1.2 GHz grade reads +10.0, 0, +3.41, 12 (derated), 0 and 12,859 in the same columns
(record of runs r36 and r37, section 2).

.. ============================================================================
.. r24_signoff_four.rst : make signoff of four layouts from a fresh clone
.. ============================================================================

Run r24: Four Layouts and Four Sign-off Runs from a Fresh Clone
===============================================================

1 What Was Run
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0e055cf
beside the lock, with an empty build folder and the pinned four threads:
the release 1.1 layout, the release 1.2 ECO, the release 1.3 swap and the
1.2 GHz grade with its swap, their views and checks, and then the four
sign-off configurations one after another. A CI rehearsal ran beside it
for ten minutes during the release 1.2 run.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
whole run                       3 h 46 min 47 s (17:29 to 21:16)
layouts, views and checks       1 h 30 min
sign-off 1.1 / 1.2 / 1.3        32.9 / 34.2 / 35.8 min
sign-off 1.2 GHz grade          33 min
peak memory, machine            20.8 GB used (CI rehearsal included)
peak memory, one process        11.6 GB
==============================  ==========================================

The outputs of releases 1.1, 1.2 and 1.3 (46 files: netlists, DEF, GDS,
views and reports) are byte for byte those built before the grade's work
began, and their recorded figures in ``runs/signoff.csv`` did not change.
The grade's routed DEF and swap list equal those of run r23.

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pensford_dpd_1200 (not signed off): 21 passed; failed: gatesim, power, ir, goals;
     open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item of the grade comes from the workload run's stride
figure (202 against 200, run r21). The power and static drop checks take
their activity from that run on the final netlist, so they computed no
figure, and the update goal had no figure to judge. The gate-level item
failed on both netlists while the pending row, written as one row for
both, matched neither. These four now stand in the pending list with that
cause (commits after 0e055cf), so the next run of the configuration should
end in SIGNOFF OPEN; it was not rerun.

3 Timing of the Grade
---------------------

Sign-off's slack of the swapped layout at 833 ps, in ps:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +10.0       +109.8      +150.3      +26.4       +16.5       +5.1
shift    +5,929      +6,253      +6,435      +26.4       +16.5       +5.1
=======  ==========  ==========  ==========  ==========  ==========  ==========

Setup at SS is the swap's guard of +10 ps. Hold at FF is 5.1 ps, where the
swap's timer read 8.37 ps on sign-off's parasitics of the routed layout;
the swap's own hold floor at FF was the routed 6.80 ps in that timer. The
3.3 ps between the two readings were not traced in this run.

The grade placed 78,089 cells (69,683 after synthesis), with 12,865.5 um2
of cell area and a routed utilization of 61.8%. Clock skew read 19.7 ps
and port skew 11.5 ps. DRC and LVS passed as a stock block.

4 Not Done
----------

- The grade's power at 833 ps, its static drop and the update figure could
  not be judged by the sign-off command (see section 2).
- The difference of 3.3 ps in hold at FF between the swap's timer and
  sign-off's is not traced.
- The grade's release run, which waits for the lock to take its testbench
  patch.

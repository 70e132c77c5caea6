.. ============================================================================
.. r36_release_1.6.rst : release 1.6 in both grades, record and release
.. ============================================================================

Runs r36 and r37: Release 1.6 in Both Grades
============================================

1 What Was Run
--------------

Release 1.6 takes the release 1.2 sources with the RTL and testbench
patches of ``patches/`` and lays out both grades afresh with the 1.2 GHz
grade's rules, the 1.0 GHz grade in ``build/g1000``. Every layout step ran
on the pinned four threads, and every run of the sign-off command, whole
or partial, took one lock, so that no two ran at once.

1. Main build: ``make all views`` (release 1.1, the reference), ``make
   g1000-layout`` and ``make g1200-layout``, then ``make g1000-all`` and
   ``make g1200-all``. A sign-off of the 1.0 GHz grade with ``--only
   logic,layout,decks,timing`` ran on the first swapped layout as a
   trial, and passed 21 of 21 checks.
2. Run r36: ``signoff run --record`` of ``pensford_dpd_1000`` and then
   ``pensford_dpd_1200`` on the main build, once each grade's copy of the
   sources held the final testbench patch and runs.
3. A fresh clone of commit 1e95b3f, moved to ea94758 (the fixes of section
   4 and documents) before its grades' checks ran again, with an empty build
   folder: ``make all views build/leakage/release_1.1/leakage.txt``, then
   ``make g1000-all`` beside ``make g1200-all``.
4. Run r37: the clone moved to the release commit 7659c24, which adds the
   record of run r36 and nothing else, then ``signoff run --release`` of
   ``pensford_dpd_1000`` and ``pensford_dpd_1200``, the commands that
   ``make signoff`` runs, on the clone's build and without rebuilding it.

The measured times and memory are given below.

==================================  ==========================================
Step                                Time
==================================  ==========================================
release 1.1 layout, views, leakage  6 min 34 s in the clone (05:11 to 05:17)
both grades, layout to all checks   51 min 8 s in the clone, side by side (05:17
                                    to 06:08), then 18 min 36 s again after
                                    the fixes of section 4
1.0 GHz sign-off, --record          27 min 5 s, at most 10.2 GiB
1.2 GHz sign-off, --record          30 min 26 s, at most 9.6 GiB
1.0 GHz sign-off, --release         27 min 49 s, at most 10.2 GiB
1.2 GHz sign-off, --release         25 min 14 s, at most 10.4 GiB
CI rehearsal, clean clone           779 s at 1e95b3f and 828 s at 25348fd,
                                    with the builds and sign-off runs above
                                    beside them
==================================  ==========================================

2 Verdicts
----------

.. code-block:: text

   run r36, --record, main build:
   SIGNOFF PASS pensford_dpd_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   run r37, --release, fresh clone:
   SIGNOFF PASS pensford_dpd_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pensford_dpd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs passed the record check, 20 of 20 items each, against
the rows that run r36 wrote. Their figures equal those of run r36 but the
RTL simulation's run time. The release commit adds the record alone, so
the clone's build was not redone. The fresh clone's DEF, GDS, netlists,
SPEF, views, swap lists and port and synchronizer reports of both grades
equal the main build's byte for byte; the leakage tables differ only in
the header that names the build folder.

Lines of the 1.0 GHz grade's release run:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 1502 s
           note: the deck ran on 58 of the die's 286 windows; --seed draws others
           note: 40730 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  rtl          7 of 7 items passed, 1653 s
           note: not a full proof: 1901 of 47084 compare points rest on 20000 random cycles
   PASS  record       20 of 20 items passed, 0 s

The RTL comparison left compare points to random cycles, all first named
in the back-substitution's registers as in earlier releases (release
notes, section 9, item 1): at 1.0 GHz 433 in run r36 and 1,901 in run
r37, at 1.2 GHz 1,898 in both. Its proofs run under time-outs, which the
machine's load moves.

3 Layouts
---------

.. image:: pictures/r36_g1000_thresholds.png
   :width: 600

.. image:: pictures/r36_g1200_thresholds.png
   :width: 600

The swapped layouts of the 1.0 GHz grade (above) and the 1.2 GHz grade
are shown by threshold (RVT blue, LVT yellow, SLVT red), from the fresh
clone's build; the main build's pictures have the same pixels.

Both grades take the 1.2 GHz grade's synthesis (area goal) and flow. The
routed and swapped figures are listed below in ps: setup at SS and hold at
FF from the project's slack report (the router's extraction), the swap's
own timer on sign-off's parasitics, and sign-off (run r36).

.. table::

   ============================  ================  ================
   Figure                        1.0 GHz grade     1.2 GHz grade
   ============================  ================  ================
   routed, setup SS / hold FF    +52.2 / +7.1      +42.7 / +3.9
   swap guard, setup SS          +20               +10
   swap timer, setup SS          +20.0             +10.0
   swapped, project report       -3.0 / +8.5       -4.4 / +3.5
   swapped, sign-off             +20.06 / +8.39    +10.03 / +3.41
   cells swapped                 25,711            29,549
   SLVT / LVT share, routed      9.17 / 34.7%      13.98 / 36.2%
   SLVT / LVT share, swapped     1.21 / 14.6%      2.41 / 18.4%
   leakage SS, routed            842.7 uW          1,064.6 uW
   leakage SS, swapped           270.5 uW          351.6 uW
   ============================  ================  ================

The project's slack report on the swapped layouts reads setup at SS below
zero, on a read of ``u_apb.u_cdc.reg_addr[4]`` to
``u_regs.reg_rdata[25]`` at 1.0 GHz, where sign-off reads +20.06 ps. The
router's extraction is not sign-off's, and the swap is timed on
sign-off's parasitics, so the guards hold in sign-off's terms. Global
routing of the 1.0 GHz grade ended with 4 derated overflow edges, and the
1.2 GHz grade's with 12, none over the real tracks, and detailed routing of
both with no violation.

Release 1.1's layout, rebuilt as the reference, leaks 771.7 uW at SS, as
release 1.2 did (run r34), so the 1.0 GHz grade's 270.5 uW is 35.1% of
it, within the target of 60%. Its LEF abstract equals both grades' byte
for byte.

4 Checks That Failed First
--------------------------

The first builds stopped or passed wrongly on the project's own rules, and
were mended as follows before runs r36 and r37.

.. table::

   ====================================  =====================================================
   Failure                               Fix
   ====================================  =====================================================
   The 1.0 GHz grade's swap views        The grade's settings given to the 1.0 GHz make passed
   called their own make without end     on to the flow's make, whose grade folder then named
                                         the swapped layout's own files. Each flow make now
                                         gets its grade folder inside its build folder.
   Release 1.1's leakage summary         The grade's comparison options passed on to its
   looked for its own result             prerequisite; the reference now clears them.
   The port register check's failing     The fixed limit of 5 ps lay above the new 1.2 GHz
   case passed on the 1.2 GHz grade      layout's worst offset of 3.78 ps. The case now takes
                                         half the layout's worst offset (1.89 ps).
   The 1.0 GHz grade's four-state        The grade's reset hunk, 833 ps and 36 clk, moved to
   reset test ran at 833 ps and 36 clk   a patch of the 1.2 GHz grade alone; the 1.0 GHz grade
                                         now tests 1.0 ns and 32 clk.
   Four new runs would make sixteen,     Each test runs after a configured run's own test
   over the bench's twelve               (``+then``), so the bench keeps twelve runs.
   ====================================  =====================================================

5 Tests of the Four Faults
--------------------------

Each test fails on the release 1.2 sources and passes on release 1.6's,
at 1.0 and 0.833 ns, with its host run's phase and seed. The lines below
are the testbench's own at 1.0 ns, from the simulator runs that the tests
were written with.

.. code-block:: text

   resets + apb_reset_store, release 1.2:
   BENCH FAIL store 0 read cut by an APB reset, then CTRL write of 5 at apb_pclk
   edge 1: 0004 reads 00000001, expected 00000005 (mask ffffffff) (test apb_reset_store)
   cordic + init_refresh, release 1.2:
   BENCH FAIL COMMAND.INIT of store 0 40 cycles after COMMAND.SOLVE: the refresh
   flipped in tables of neither w: table 0 page 1 bin 0 is 0000000, the solved w
   gives f4648c0 and the initial w 0001000 (test init_refresh)
   interval_min + count_order, release 1.2:
   BENCH FAIL SKIPPED_LATE of beat 15696 carries count 41, but 40 updates were
   logged before it (test count_order)
   change + flip_order, release 1.2:
   BENCH FAIL SKIPPED_LATE of beat 1176 (event at clk edge 68536 or later) logged
   before FLIP of beat 1178, whose page toggled by edge 68529 (test flip_order)
   all four, release 1.6: BENCH PASS

A sweep of each host run with its test at eight apb_pclk phases, two seeds
and both periods, 32 runs a test and 128 in all, passed every run on
release 1.6 and failed every run on release 1.2. The twelve runs take 19 s together at either period.
In run r36 the sign-off command's bench, gate-level and mutant checks
passed on both grades with these runs.

6 Not Done
----------

* The tests ran at K = 4 alone; the testbench reads K from the ID register.
* Run alone at 1.0 ns, the configured forward test fails at six other
  apb_pclk phases, on the sources with and without release 1.6's patches.
  Its cause was not examined.
* The 1.0 GHz grade's views were not compared with release 1.5's, which
  this build does not make.
* interval_min prints 200 cycles a branch in both grades, at the limit,
  since the grade's window ends on whole solve intervals and rounds up.

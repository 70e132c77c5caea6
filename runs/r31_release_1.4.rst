.. ============================================================================
.. r31_release_1.4.rst : release 1.4 built and released from a fresh clone
.. ============================================================================

Runs r31 and r32: Release 1.4 from a Fresh Clone
================================================

1 What Was Run
--------------

A fresh clone of commit d1fa7ce, the release commit of release 1.4, with an
empty build folder and the pinned four threads for every layout step. The
clone was not moved between commits. Its record (``runs/signoff.csv``) had
been written by a whole sign-off of the grade on the main build with the
third testbench patch, before the commit.

1. ``make g1200-layout g1200-reports g1200-vt-fails`` beside ``make all
   views handoff-checks array-check array-check-fails check-fails eco1-all
   eco2-all eco2-leakage``, each in its own build folder.
2. Run r31: ``signoff run --record`` of releases 1.1, 1.2 and 1.3, one after
   another, beside ``make g1200-all``, then ``make signoff-1200
   SIGNOFF_FLAGS=--record``. The sign-off runs took eight threads.
3. Run r32: ``make signoff-1200 SIGNOFF_FLAGS=--release`` on the same
   clone and build.

The measured times and memory are given below.

==================================  ==========================================
Step                                Time
==================================  ==========================================
grade layout, reports               5 min 8 s (03:26 to 03:32)
layouts, views, checks of 1.1-1.3   57 min 51 s (03:26 to 04:24)
grade swap, views, checks           37 min 7 s (04:24 to 05:01)
sign-off 1.1 / 1.2 / 1.3            20.5 / 21.2 / 24.4 min
grade sign-off with --record        38 min 15 s with its checks (05:30 to 06:08)
grade sign-off with --release       37 min 31 s with its checks (06:09 to 06:46)
whole run                           3 h 19 min 39 s (03:26:47 to 06:46:26)
peak memory, one process            13.2 GB (sign-off of release 1.2)
peak memory, machine                34.5 GB used, other jobs included
==================================  ==========================================

The machine figure includes the release 1.5 work and a CI rehearsal that
ran beside it (run r33).

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release run r32:
   SIGNOFF PASS pensford_dpd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

Every ``--record`` run wrote ``runs/signoff.csv`` byte for byte as
committed, so the clone stayed clean and the release run read the same
record. The grade's figures equal those of run r29: setup at SS +10.0 ps,
hold at FF +4.07 ps, 71.86 mW at TT, 198 cycles a branch on the workload
run and 200 on interval_min, 578 cycles for the slowest carrier change.

3 Releases 1.1 to 1.3
---------------------

The committed files that changed between run r24 (commit 0e055cf) and the
release commit and that the builds of releases 1.1 to 1.3 read are
``Makefile``, ``eco/eco2.mk``, ``tools/tools.mk``, ``tools/handoff.mk``,
``scripts/check_summary.py``, ``metastability/mtbf.mk`` and
``metastability/metastability.mk`` (included by the Makefile), and
``signoff/pending``, which every sign-off run reads. Releases 1.1 to 1.3
were therefore signed off again, and passed. Their 46 outputs (netlists,
DEF, GDS, views and reports, the list of run r29) are byte for byte those
built before the grade's work began. The hand-off check summary of each
now prints the clk and apb_pclk cycles of its reset test, 32 and 6, and so
differs in text. The grade's routed DEF, swap list, swapped DEF and views
equal those of the main build.

4 Reset Summary
---------------

The grade's hand-off check summary reads the reset test's log and checks
it against the grade's minimum of 36 clk:

.. code-block:: text

   Both resets were held from an all-X start, against a minimum of 36 clk and 6 apb_pclk cycles.
   RTL                            36   6         938          3      0       pass
   Netlist, scan_out not checked  36   6         938          3      0       pass

A copy of the log that holds rst_n for 32 clk stopped it:

.. code-block:: text

   check_summary: RTL reset held for 32 clk and 6 apb_pclk, minimum 36 clk and 6 apb_pclk

The layout is the one of run r29 (its DEF equals r29's), whose picture is
``pictures/r29_g1200_thresholds.png``.

5 Not Done
----------

- The release 1.5 work (run r33) ran on the same machine during this run.
  Its dev make started a parasitics-only run of the release 1.2
  configuration in the main build while this run signed off release 1.2,
  for under a minute, before it was stopped. This run's own build folder
  was not touched.
- The gate-level runs, coverage and mutants of releases 1.1 to 1.3 ran
  inside their sign-off runs only.

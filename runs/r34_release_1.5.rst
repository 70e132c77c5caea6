.. ============================================================================
.. r34_release_1.5.rst : release 1.5 built and released from a fresh clone
.. ============================================================================

Runs r34 and r35: Release 1.5 from a Fresh Clone
================================================

1 What Was Run
--------------

A fresh clone of commit 99caaa8, the release commit of release 1.5, with an
empty build folder and the pinned four threads for every layout step. The
clone was not moved between commits. Its record (``runs/signoff.csv``) had
been written by the sign-off of release 1.5's configuration on the main
build (run r33), before the commit. Beside it, a fresh clone of commit
d1fa7ce, the release commit of release 1.4, built releases 1.1 to 1.4 as
the reference for the byte comparison of section 3; it ran no whole
sign-off.

Every run of the sign-off command took one lock, so that no two ran at
once: the whole sign-off runs, and the partial ones that ``make eco2-all``,
``make g1200-all`` and ``make eco3-all`` start for sign-off's parasitics
and that ``make eco1-all`` starts for its mutants, in both clones.

1. ``make all views handoff-checks array-check array-check-fails
   check-fails eco1-all eco2-all eco2-leakage`` beside ``make g1200-layout
   g1200-reports g1200-vt-fails``; then ``make g1200-all``, then ``make
   eco3-all sync-mtbf``.
2. Run r34: ``signoff run --record`` of releases 1.1, 1.2 and 1.3, one
   after another, once their layouts were built, then ``make signoff-1200
   SIGNOFF_FLAGS=--record`` and ``make signoff-eco3 SIGNOFF_FLAGS=--record``.
   The sign-off runs took eight threads.
3. Run r35: ``make signoff-eco3 SIGNOFF_FLAGS=--release`` on the same clone
   and build.

An earlier try of this run, on the same commit, was cut off when the
machine shut down, after its first sign-off runs of releases 1.1 to 1.3
had passed, and its build folder was lost with it. Its results are not
used here, except for the probe of section 6, which ran beside it.

The measured times and memory are given below.

==================================  ==========================================
Step                                Time
==================================  ==========================================
grade layout, reports               6 min 16 s (11:54:45 to 12:01:01)
layouts, views, checks of 1.1-1.3   1 h 28 min 42 s (11:54:45 to 13:23:27)
grade swap, views, checks           45 min 21 s (13:23:42 to 14:09:03)
release 1.5 ECO, checks, MTBF       1 h 2 min 52 s (14:09:03 to 15:11:55)
reference build of release 1.4      2 h 5 min 32 s (11:54:45 to 14:00:17)
sign-off 1.1 / 1.2 / 1.3            19 min 59 s / 24 min 36 s / 24 min 58 s
grade sign-off, --record            24 min 46 s, after 15 min 35 s of
                                    make's own checks (14:53:14 to 15:33:35)
release 1.5 sign-off, --record      31 min 18 s, after 12 min 23 s of
                                    make's own checks (15:33:35 to 16:17:16)
release 1.5 sign-off, --release     33 min 44 s, after make's own checks
                                    (16:17:16 to 17:05:07)
whole run                           5 h 10 min 22 s (11:54:45 to 17:05:07)
peak memory, one process            12.2 GiB (12,785,512 kB, release 1.2's sign-off)
peak memory, machine                27,198 MiB used (15:50, release 1.5's
                                    --record sign-off alone)
==================================  ==========================================

2 Verdicts
----------

.. code-block:: text

   run r34, --record:
   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   run r35, --release:
   SIGNOFF PASS pensford_dpd_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every ``--record`` run wrote ``runs/signoff.csv`` byte for byte as
committed, so the clone stayed clean and the release run read the same
record. Release 1.5's sign-off figures are those of run r33: setup at SS
+21.064 ps, recovery at SS +813.81 ps, hold at FF +8.722 ps, removal in
scan shift at FF +13.42 ps, 59.20 mW at TT and a drop of 0.973% (6.813 mV)
on VDD.

3 Releases 1.1 to 1.4
---------------------

The committed files that changed between run r31 (commit d1fa7ce) and the
release commit and that the builds of releases 1.1 to 1.4 read are the
``Makefile`` (it includes release 1.5's make rules and names them in
``make signoff`` and ``make ci``), ``eco/eco3.mk`` (new, included by the
Makefile), ``tools/tools.mk`` (the stand-in timer's step and the sign-off
threads) and ``metastability/mtbf.mk`` (release 1.5's layout in the MTBF
report). ``runs/signoff.csv`` gained release 1.5's 18 rows, and the rest
of the changes are release 1.5's own scripts and configuration, the
documents and the run records. Releases 1.1 to 1.4 were therefore signed
off again, and passed.

Their outputs were compared byte for byte with those of the fresh build of
commit d1fa7ce, the release commit of release 1.4, made beside this run:
every netlist, DEF, GDS, SPEF, timing view, abstract, constraint file,
picture, table and stage report that the reference build holds outside its
sign-off, mutant and bad-input folders, 416 files (162 Verilog sources and
netlists, 17 DEF, 5 GDS, 17 SPEF, 24 timing views, 4 abstracts, 8
constraint files, 22 pictures, 25 tables and 132 reports).

- 393 are equal byte for byte.
- 12 leakage tables (release 1.3's before and after its swap, and the
  grade's, at SS, TT and FF) differ in one line only, the header that names
  the database by the absolute path of its build folder.
- 11 pictures differ in 5 to 34 bytes of their date metadata and in no pixel
  (ImageMagick ``compare -metric AE`` gives 0 for each).

Releases 1.1 to 1.4 thus build as they did at their release commit.

4 Release 1.5 Build
-------------------

The fresh build repeated run r33. The query found the same 16 stages, all
RVT, and the swap took each to its LVT twin in the first round
(``build/eco3/pnr/reports/check_1.txt`` passed in all six views), with no
flop sent back:

.. code-block:: text

   u_apb.u_cdc.u_ack_sync.meta, .q       SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb.u_cdc.u_apb_rst_back.meta, .q   SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb.u_cdc.u_apb_rst_core.meta, .q   SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb.u_cdc.u_core_rst_apb.meta, .q   SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb.u_cdc.u_core_rst_back.meta, .q  SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb.u_cdc.u_req_sync.meta, .q       SDFHx1_ASAP7_75t_R  to  SDFHx1_ASAP7_75t_L
   u_apb_reset_sync.meta, .held          DFFASRHQNx1_ASAP7_75t_R  to  DFFASRHQNx1_ASAP7_75t_L
   u_core_reset_sync.meta, .held         DFFASRHQNx1_ASAP7_75t_R  to  DFFASRHQNx1_ASAP7_75t_L

Its check passed in all six views with run r33's figures (setup at SS
+21.064 ps, recovery at SS +813.810 ps, hold at FF +8.722 ps). The project's
checks gave the figures of run r33, each with its bad input failing:

.. code-block:: text

   PASS  183763 components in place, 16 swapped to a threshold twin of the same footprint
   98/0  LVT drawing  XOR 5.8903 um2  shapes 39759 to 39775  texts 0 to 0
   PASS  97/0 changed only inside the swapped cells  (XOR 0.0000 um2 in 0 of 16 cells)
   PASS  98/0 changed only inside the swapped cells  (XOR 5.8903 um2 in 16 of 16 cells)
   PASS  abstracts byte-identical, 1999 lines
   PASS  SLVT 0.64% of cells after swap, limit 28.00%
   PASS  SS  column MTBF   1.49e+11 years, limiting u_core_reset_sync at 1.19e+12 years for one instance
         TT  column MTBF   6.24e+27 years, limiting u_core_reset_sync at 4.99e+28 years for one instance
         FF  column MTBF    1.1e+47 years, limiting u_core_reset_sync at 8.78e+47 years for one instance
   Standard cells total      238.667   238.998     1.001     22.561    22.597     1.002     14.445    14.464     1.001
   insertion delay 277.3 ps, skew 44.9 ps at SS; 170.5 ps, 28.6 ps at FF
   worst offset                 4.04 ps   fwd_in_tdata[29] u_fwd.u_basis.sample_s1[29]$_DFF_P_
   Liberty against flat timing +0.90 ps SS, +0.51 TT, +0.48 FF, both modes

The leakage line gives release 1.3 and release 1.5 in uW, and their ratio,
at SS, TT and FF. ``make sync-mtbf`` lists release 1.5 beside the other
layouts; releases 1.1 to 1.3 print FAIL at SS (4.2, 4.2 and 3.75 years)
and the grade's two layouts PASS.

The Liberty views of release 1.5 were compared arc by arc with release
1.3's by ``scripts/liberty_diff.py`` (threshold 0.5 ps). No arc or pin
capacitance was added, removed or changed, and only these arcs moved by
more than 0.5 ps:

.. code-block:: text

   view      arc                                              change, ps
   func SS   apb_pclk min_pulse_width rise_constraint         -1.650
   func TT   apb_pclk min_pulse_width rise_constraint         -2.620
   func FF   apb_pclk min_pulse_width rise_constraint         -3.450
   shift SS  rst_n clk hold_rising rise_constraint            -11.410
             apb_presetn apb_pclk hold_rising rise_constraint -9.290
             apb_pclk min_pulse_width rise_constraint         -1.650
   shift TT  rst_n -4.830, apb_pclk pulse -2.620, apb_presetn -2.150
   shift FF  apb_pclk pulse -3.450, rst_n -3.220, apb_presetn -2.740

The largest change of a delay arc is +0.39 ps (``apb_prdata[25]`` at SS).
The script stopped on a view cut short ("liberty_diff: unexpected end of
file") and on a view of another cell ("liberty_diff: cells differ,
pensford_dpd and other_block"). The LEF is byte-identical to release
1.1's, the SDC files to release 1.3's, and each SPEF differs from release
1.3's in 80 connection lines, each the master of a swapped stage.

5 Sign-off Runs Kept Apart
--------------------------

In the earlier try, ``make g1200-all`` and ``make eco3-all`` each ran
their parasitics-only sign-off run beside a whole sign-off run of release
1.1, 1.2 or 1.3, which the rule of one sign-off run at a time forbids. In
this run every run of the sign-off command waited for one lock. The times
below are each run's log time less its elapsed time, to the second, so a
start one second before the end in front of it is that rounding:

.. code-block:: text

   start     end       run of the sign-off command
   12:07:42  12:40:05  32 mutant bench runs of make eco1-all, 16 a clone, in turn
   12:48:19  12:54:35  reference: parasitics of release 1.2 (eco2-all)
   12:54:35  13:01:25  parasitics of release 1.2 (eco2-all)
   13:21:52  13:28:18  reference: parasitics of the grade (g1200-all)
   13:28:18  13:35:00  parasitics of the grade (g1200-all)
   13:35:00  13:54:59  release 1.1, --record
   13:54:59  14:19:35  release 1.2, --record
   14:19:34  14:28:16  parasitics of release 1.3 (eco3-all)
   14:28:16  14:53:14  release 1.3, --record
   15:08:49  15:33:35  the grade, --record
   15:45:58  16:17:16  release 1.5, --record
   16:31:23  17:05:07  release 1.5, --release

6 Probe of the Restore Rule
---------------------------

No scan hop fell under its hold floor, so the rule that sends a capturing
flop back to its release 1.2 master was not needed. To see it act, release
1.5's check ran outside make on run r33's build (release 1.5's swaps,
sign-off's FF parasitics, shift mode) with a hold floor of 40 ps in place of
the release 1.3 worst, beside the earlier try of this run; it is not a
sign-off run.

- It named 12 capturing flops to restore, each at the SI pin of a hop from
  a swapped stage (slack 10.87 to 17.85 ps), and stopped on the other
  17,802 endpoints under 40 ps.
- ``eco/eco3_restore.py`` wrote 12 swap lines, each from SDFHx1 in RVT
  back to the LVT master of release 1.2.
- With the five that are not synchronizer stages restored, their hops
  gained 0.8 to 1.4 ps (``u_apb.apb_prdata[25]`` from 14.444 to 15.283 ps),
  but each restored flop's own next hop lost up to 8.2 ps
  (``u_apb.u_cdc.reply_rdata[6]`` to ``u_fwd.u_basis.line_valid`` SI, from
  21.366 to 13.203 ps), and the round stops there.
- The other seven are synchronizer stages, already LVT after the swap. A
  round with their restore lines stopped at once: "swap list:
  u_apb.u_cdc.u_ack_sync.meta$_DFF_P_ is SDFHx1_ASAP7_75t_L, not
  SDFHx1_ASAP7_75t_R".

The rule, as release 1.5 specifies it, mends a hop by about 1 ps at the
cost of the next hop, and can only stop the ECO where the capturing flop is
a synchronizer stage. It is listed as a known weakness (Pensford-DPD
release notes, section 9, item 31).

7 Not Done
----------

- The gate-level runs, coverage and mutants of releases 1.1 to 1.4 ran
  inside their sign-off runs only.
- Release 1.5's outputs were not compared byte for byte with run r33's
  build, which was lost with the earlier try. Its figures above are those
  of run r33's record, and its threshold picture has the pixels of
  ``pictures/r33_eco3_thresholds.png`` (``compare -metric AE`` gives 0),
  which therefore stands for this layout.
- The sign-off runs of this run had layout steps beside them (the grade's
  swap and release 1.5's ECO, four threads each), so their times are not
  those of a machine left to one run.

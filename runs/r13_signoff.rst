.. ============================================================================
.. r13_signoff.rst : whole sign-off run of release 1.1 and the ECO
.. ============================================================================

Run r13: Whole Sign-off Run of Release 1.1 and the ECO
======================================================

1 Setup
-------

Commit d3d701d was cloned afresh beside the project's lock, with
``build/`` linked to a folder under ``/var/cache``, and
``make signoff SIGNOFF_FLAGS=--record`` ran in it with 4 threads. It
rebuilt release 1.1 from the RTL to GDS, its views and project checks,
then applied the ECO to the routed 1.1 database and built the ECO's views,
reports and project checks, and ran the whole sign-off of both
configurations, ``pensford_dpd`` and ``pensford_dpd_eco1``. The 1.1 DEF
equals that of runs r09 and r10 byte for byte (SHA-256 1760101376...), and
the ECO DEF equals that of run r12 (SHA-256 05fd8d7915...). The run wrote
both configurations' rows of ``runs/signoff.csv``.

.. image:: pictures/r13_routed.png
   :width: 600

2 Results
---------

The verdict lines were::

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS pensford_dpd_eco1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The main figures of the ECO layout against release 1.1 (run r10) are listed
below. Slack, drop, power, area and routing are the sign-off command's.
Insertion and skew come from the project's clock report, and the Liberty
figure from the project's comparison of the views with flat timing.

.. table::

   ====================================  ==================  ==================
   Figure                                r10 (release 1.1)   r13 (ECO layout)
   ====================================  ==================  ==================
   setup slack, SS, functional           +59.9 ps            +59.9 ps
   hold slack, FF, both modes            +8.7 ps             +8.7 ps
   shift setup, SS                       +5,782 ps           +5,782 ps
   static drop, VDD and VSS              0.97%, 0.62%        0.97%, 0.62%
   power, TT, workload                   60.1 mW             60.1 mW
   insertion SS, TT, FF                  277, 209, 170 ps    277, 209, 170 ps
   skew SS, TT, FF                       44, 34, 28 ps       44, 34, 28 ps
   Liberty against flat, SS, TT, FF      0.83, 0.40, 0.45    0.84, 0.40, 0.44
   SLVT share of cells                   6.3%                6.3%
   cells, placed                         82,649              82,649
   router markers                        0                   0
   cells added, removed, moved, resized  --                  0, 0, 0, 0
   nets rerouted                         --                  52
   ====================================  ==================  ==================

3 The ECO's Own Paths
---------------------

The project's report of the ECO's paths (``eco/eco1_paths.tcl``), extracted,
one corner in a session, gives the worst slack of each path of the change
in functional mode::

   path                     mode   corner   setup ps    hold ps
   detection to flag        func   SS          421.2      241.5
   clearing write to flag   func   SS          143.0      255.4
   flag to flag             func   SS          538.4      296.7
   reset to flag            func   SS          567.1      228.0
   flag to STATUS read      func   SS          669.9      175.9
   STATUS read decode       func   SS          489.4      196.9
   ID read to bit 8         func   SS          391.9      193.3
   ID read to bit 9         func   SS          347.1      170.0
   chain into flag          func   SS          857.0       49.8
   chain out of flag        func   SS          733.2      146.2
   detection to flag        func   FF          711.4      111.5
   clearing write to flag   func   FF          573.8      108.2
   flag to STATUS read      func   FF          822.2       72.3
   ID read to bit 9         func   FF          666.9       78.1
   chain into flag          func   FF          914.2       20.1
   chain out of flag        func   FF          866.3       63.7

The worst are +143.0 ps of setup at SS, on the clearing write from the
register file to the flag, and +20.1 ps of hold at FF, on the chain hop
into the flag flop. In shift mode the same paths have 9 ns more setup and
the same hold. The ten worst endpoints of the block, from the project's
endpoint report with the views' parasitics (the ``endpoints`` target, run
on the ECO build of run r12, whose DEF is this one), are those of run r10
in value and order: setup at SS from +55.9 ps at
``u_backsub.second_product[47]``, hold at FF from +8.8 ps at
``u_qr.g_phase[2].u_stage.x_out[24]/SI``, in both modes. None of them is
an ECO path, and the ECO's worst hold, +20.1 ps, lies outside the ten.

4 ECO Checks
------------

The project's checks of the ECO layout passed, each failing case failed as
required:

* scan flush of all 16 chains on the ECO netlist, chain 12 at 1,030 flops
  and delivering its input;
* reset simulation of the patched RTL and of the ECO netlist;
* Liberty against flat timing in both modes, worst 0.84 ps;
* array check 268 of 268 and 34 of 34, and the abstract equal to that of
  release 1.1 byte for byte (1,999 lines), with its failing case on a
  moved pin;
* layout check 41 of 41 with the list of 21 used spares, and without the
  list two failures, the used inputs not tied and chain 12 through an
  unlisted spare flop;
* the GDS against that of release 1.1 layer by layer: M2, M3, M4, M5, V1,
  V2, V3 and V4 changed, all within the allowed set, and a box added on M6
  fails;
* the patched model's 58 tests, and the 14 mutants of the new logic, each
  caught, with a change of a comment alone surviving;
* the ECO netlist proved equivalent to the patched RTL by the equivalence
  checker (Tools of the Pensford-DPD Flow, section 1).

The mutants of the new logic and the testbench runs that caught each are
listed below (``build/eco1/mutants/table.txt``).

.. table::

   ======================  =====================================
   Mutant                  Runs that fail
   ======================  =====================================
   ``apb_reset_clears``    resets
   ``bits_33_28``          forward, resets
   ``clear_any_write``     forward
   ``clear_bit6``          forward, resets
   ``id_revision_1``       all twelve
   ``im_only``             forward, resets
   ``no_valid_gate``       forward
   ``positive_only``       forward, resets
   ``re_only``             forward
   ``reset_keeps``         resets, random_start, random_alone
   ``set_late``            forward
   ``set_loses``           forward
   ``status_bit7_zero``    forward, resets
   ``valid_pipe_6``        forward, resets
   ======================  =====================================

The ECO configuration's frozen check passed 14 of 14 items, its goals 10 of
10 (cells added, removed, moved and resized 0, nets rerouted 52 of at most
52), equiv proved all 15,540 registers against the resynthesis, and the rtl
check, at four times the time-outs, left 433 of 47,153 compare points to
its random cycles, none of them the flag or ``reg_rdata[9:7]``. The rtl
check of release 1.1 in the same run left 1,830, as in run r10.

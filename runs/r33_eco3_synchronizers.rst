.. ============================================================================
.. r33_eco3_synchronizers.rst : release 1.5 synchronizer stages in LVT
.. ============================================================================

Run r33: Synchronizer Stages of Release 1.3 in LVT
==================================================

1 What Was Run
--------------

``make eco3-all`` on the release 1.3 database of the main build (the
fresh-clone build of run r29, whose release 1.3 outputs are byte for byte
those of run r24), in a build folder of its own that links the 1.1 to 1.3
results. The sign-off parasitics of the release 1.3 layout were extracted
once by ``signoff run signoff/pensford_dpd_eco2.toml --only parasitics``
(6 min 51 s). The run found the 16 stages, timed the 1.3 layout and the
swap in both modes at SS, TT and FF, built the new database, GDS and views,
and ran the project's checks with their bad inputs. The release 1.5
sign-off configuration then ran on that build, alone on the machine,
first without and then with ``--record`` (section 4).

The first timing sessions ran in the router's timer. On the unswapped 1.3
layout at SS it read setup +16.40 ps at ``fwd_out_tdata[0]``, under the
guard of +20 ps, where sign-off reads +21.06 ps worst and +51.28 ps at that
port. The data path was the same in both. The difference lies in the
capture clock arrival of the port budget's ``-reference_pin``, which the
router's timer takes 46 ps earlier, less 11 ps of reconvergence credit. OpenROAD's timer on the 1.3 DEF, the
same parasitics and constraints read +21.064 and +51.275 ps, and hold at FF
+8.722 ps, sign-off's figures, so the check runs there (tools/).

2 Stages and Swap
-----------------

The query found 16 stages, all RVT. Each took its LVT twin from the map of
release 1.3, as listed below.

=======================================  =======================  =======================
Stage                                    Master before            Master after
=======================================  =======================  =======================
u_core_reset_sync.meta, .held            DFFASRHQNx1_ASAP7_75t_R  DFFASRHQNx1_ASAP7_75t_L
u_apb_reset_sync.meta, .held             DFFASRHQNx1_ASAP7_75t_R  DFFASRHQNx1_ASAP7_75t_L
u_apb.u_cdc.u_req_sync.meta, .q          SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
u_apb.u_cdc.u_ack_sync.meta, .q          SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
u_apb.u_cdc.u_core_rst_apb.meta, .q      SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
u_apb.u_cdc.u_core_rst_back.meta, .q     SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
u_apb.u_cdc.u_apb_rst_core.meta, .q      SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
u_apb.u_cdc.u_apb_rst_back.meta, .q      SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L
=======================================  =======================  =======================

The threshold map of the new layout is drawn below (SLVT red, LVT yellow,
RVT blue). It differs from release 1.3's in the 16 stages alone.

.. image:: pictures/r33_eco3_thresholds.png
   :width: 640

The first round met every guard, so no capturing flop was sent back. The
figures before and after the swap, in ps, are below. Hold is the same
before and after at every corner because the worst hold paths do not
touch the stages.

==========  ==============  ==============  ==============  ==============
View        Setup           Recovery        Hold            Removal
==========  ==============  ==============  ==============  ==============
func SS     21.06 / 21.06   818.6 / 813.8   28.60 / 28.60   not timed
func TT     190.0 / 190.0   876.1 / 871.2   16.91 / 16.91   not timed
func FF     270.9 / 272.2   909.8 / 906.7   8.72 / 8.72     not timed
shift SS    5,752 / 5,752   6,748 / 6,743   28.60 / 28.60   23.00 / 32.35
shift TT    6,136 / 6,136   6,820 / 6,815   16.91 / 16.91   15.39 / 17.55
shift FF    6,352 / 6,351   6,860 / 6,856   8.72 / 8.72     10.60 / 13.42
==========  ==============  ==============  ==============  ==============

No slew or capacitance fault was found in any view.

3 Checks of the New Layout
--------------------------

Each check below passed, and each was seen failing on its bad input in
this run.

==============================  ==================================================
Check                           Result
==============================  ==================================================
footprint                       183,763 components in place, 16 swapped to a
                                twin of the same footprint
masks against release 1.3       only 98/0 (LVT) changed: 39,759 to 39,775
                                shapes, XOR 5.89 um2, all of it inside the 16
                                swapped cells; 97/0 and every other layer same
LEF                             byte-identical to release 1.1's, 1,999 lines
Liberty against flat timing     +0.90 ps SS, +0.51 TT, +0.48 FF, both modes
scan flush, four-state reset    16 chains flushed; resets held 32 clk and 6
                                apb_pclk, no fault, RTL and final netlist
array, layout check             pass
threshold share                 SLVT 0.64%, LVT 11.57%, RVT 87.79% of 82,649
clock, SS / TT / FF             insertion 277.3 / 208.9 / 170.5 ps, skew 44.9 /
                                34.4 / 28.6 ps
port registers                  worst 4.04 ps from the mean (limit 50)
equivalence with release 1.2    equivalent
standard-cell leakage           239.0 / 22.60 / 14.46 uW at SS / TT / FF,
                                against 238.7 / 22.56 / 14.45 for release 1.3;
                                31.0% of release 1.2's at SS (target 60%)
synchronizer MTBF, column       1.5e11 years at SS (6.2e27 TT, 1.1e47 FF),
                                limited by u_core_reset_sync
==============================  ==================================================

The bad inputs and their messages:

.. code-block:: text

   one stage left in RVT    synchronizer faults 1 stages off L
                            synchronizer u_core_reset_sync.meta$_DFF_PN1_ DFFASRHQNx1_ASAP7_75t_R
   setup guard of +30 ps    setup below guard 752 endpoints, 752 not restorable
   LVT box outside a cell   FAIL  98/0 changed outside the swapped cells  (0.0500 um2 outside, first at (10.000, 0.300))
   port limit of 2 ps       port registers: 38 over the limit of 2.00 ps, first fb_in_tdata[1] first
                            register u_fb.fb_data_a[1]$_SDFF_PP0_ is 2.51 ps off the mean
   release 1.3's table      FAIL  SS  column MTBF       3.75 years, limiting u_core_reset_sync at 33.4
                            years for one instance
                            sync_mtbf: release_1.3 misses 1000 years at SS
   no TT rows               sync_mtbf: no settling time of u_apb.u_cdc.u_req_sync at TT, ...
   no event rate            sync_mtbf: no event rate for u_spare_sync
   no measured tau          sync_mtbf: u_apb.u_cdc.u_req_sync at SS: no measured tau of
                            SDFHx2_ASAP7_75t_L (D)

The mask comparison of release 1.3's own checks (footprint, GDS layers
and abstract, with their bad inputs) ran with release 1.3 as the layout
before.

4 Sign-off of the Configuration
-------------------------------

``signoff run signoff/pensford_dpd_eco3.toml -j 8`` on this build took
23 min 14 s and at most 13.3 GB. Every check passed but the record, which
had no row for the configuration yet:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pensford_dpd_eco3: run once with --record, and commit it
   SIGNOFF FAIL pensford_dpd_eco3 (not signed off): 29 passed; failed: record; not applicable: antenna,
     rebuilt, levels, faults

The goals read no cell added, removed or moved, no net rerouted and 16
cells resized. Sign-off's slack is +21.06 ps setup at SS and +8.72 ps
hold at FF, and power at TT 59.20 mW, as in release 1.3. The gate-level
runs of the release 1.2 testbench at 1.0 ns passed on both netlists. The
run with ``--record`` (22 min 20 s) wrote the configuration's 18 rows of
``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF PASS pensford_dpd_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

5 Not Done
----------

- No fresh clone has built release 1.5, and it has no release run. Its
  record rows come from this build.
- The build folder of this run links the main build's results of releases
  1.1 to 1.3. A dependency of a sub-make on those results started a
  parasitics run of the release 1.2 configuration in the main build while
  the fresh-clone run r31 was signing off release 1.2. It was stopped
  within a minute and its folder left partial; the sub-make was replaced
  by plain prerequisites. The fresh-clone run had its own build folder.
- No scan hop fell under its floor, so the rule that sends a capturing
  flop back to its release 1.2 master was not exercised.

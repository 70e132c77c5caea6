.. ============================================================================
.. r10_signoff.rst : whole sign-off run of the 1.1 layout from a fresh clone
.. ============================================================================

Run r10: Whole Sign-off Run of the 1.1 Layout
=============================================

1 Setup
-------

Commit f55b99b was cloned afresh beside the project's lock, with
``build/`` linked to a folder under ``/var/cache``, and
``make signoff SIGNOFF_FLAGS=--record`` ran in it with 4 threads. It
rebuilt the layout from the RTL (synthesis to GDS in about 8 minutes),
wrote the views, ran the project's own checks and their failing cases, and
then the whole sign-off run, 60 minutes in all. The routed DEF equals that
of run r09 byte for byte (SHA-256 1760101376...), so the layout of r09 and
r10 is one layout. The run wrote ``runs/signoff.csv``, committed as
d351ae3.

The layout differs from run r06 in the outline (die 259.200 x 103.680 um,
core margin 1.08 um), the M8 straps at 5.76 um, the stores 0.024 um above
the south core edge on the M4 grid, and the ``scan_en`` port buffer with
its tree, which the shift scene of every repair now times. The RTL is the
same.

.. image:: pictures/r10_routed.png
   :width: 600

2 Results
---------

The verdict line was::

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures against run r06 are listed below. Slack, drop, power,
area and routing are the sign-off command's. Insertion and skew come from
the project's clock report, and the Liberty figure from the project's
comparison with flat timing, on the same database.

.. table::

   ====================================  ======================  ======================
   Figure                                r06                     r10
   ====================================  ======================  ======================
   setup slack, SS, functional           +57.9 ps                +59.9 ps
   hold slack, FF, worst of both modes   +7.8 ps                 +8.7 ps
   setup slack, SS, shift                ``scan_en`` constant    +5,782.5 ps (``scan_en``)
   hold or removal slack, SS, shift      ``scan_en`` constant    +23.2 ps (removal)
   static drop, VDD                      1.02% (7.2 mV)          0.97% (6.8 mV)
   static drop, VSS                      0.67% (4.7 mV)          0.62% (4.3 mV)
   power at TT, workload                 60.6 mW                 60.1 mW
   die                                   262.764 x 105.030 um    259.200 x 103.680 um
   die area                              27,598 um2              26,874 um2
   core                                  258.444 x 100.710 um    257.040 x 101.520 um
   placed cells                          82,929                  82,649
   utilization                           61.8%                   61.5%
   SLVT share                            6.5%                    6.3%
   wire length                           401,366 um              406,523 um
   router markers                        0                       0
   insertion SS, TT, FF                  281, 214, 177 ps        277, 209, 170 ps
   skew SS, TT, FF                       54, 43, 38 ps           44, 34, 28 ps
   Liberty against flat, SS, TT, FF      0.83, 0.47, 0.45 ps     0.83, 0.40, 0.45 ps
   RTL lines, branches covered           99.1%, 98.4%            99.1%, 98.4%
   mutants caught                        100%, 100%              100%, 100%
   ====================================  ======================  ======================

The drop on VDD is worst at branch table 2 (93.7, 54.3 um) and on VSS at
branch table 0 (93.7, 41.6 um), both fed over the 36 M9 pin shapes of each
rail. The worst shift-mode hold at SS is the removal check of
``apb_presetn`` at the APB reset synchronizer; at FF both modes have the
same worst hold, a scan data input. The shift-mode Liberty views at each
corner carry the ``scan_en`` setup and hold arcs against ``clk`` and
``apb_pclk``, and each equals flat shift timing to 0.00 ps.

The project's own checks on the same database all passed: the scan flush
of all 16 chains, the four-state reset simulation of the RTL and the
netlist, the layout check (39 of 39), the array check (268 items against
the GDS, 34 items of eight abutted instances), and the failing case of
each, among them the layout check at a die height of 103.950 um, the array
check at the 1.0 height of 105.030 um and the shift-mode Liberty case that
moves a ``scan_en`` hold arc.

3 Worst Endpoints
-----------------

The ten worst endpoints of each mode are listed below (``make endpoints``
on the same layout, one corner in a session, with the views' parasitics).
Setup is at SS and hold at FF. With the views' parasitics the worst
functional setup reads 55.9 ps, 4.0 ps under the sign-off command's
59.9 ps; the same script read 59.8 ps with the sign-off command's own SS
parasitics, so the difference is the extraction.

.. table::

   ====================================================  ==========
   Setup endpoint at SS, functional mode                 Slack (ps)
   ====================================================  ==========
   ``u_backsub.second_product[47]``                      55.9
   ``u_backsub.second_product[46]``                      56.9
   ``u_backsub.second_product[43]``                      58.5
   ``u_backsub.second_product[45]``                      58.9
   ``u_backsub.second_low[27]``                          60.5
   ``u_backsub.second_low[24]``                          60.5
   ``u_backsub.second_low[28]``                          60.8
   ``u_backsub.second_product[37]``                      61.0
   ``u_backsub.second_product[44]``                      61.1
   ``u_backsub.second_product[42]``                      61.2
   ====================================================  ==========

As in run r06, the back-substitution's second multiplier holds all ten,
and its carry chain of MAJx2 cells, not wiring, limits them.

.. table::

   ====================================================  ==========
   Hold endpoint at FF, functional mode                  Slack (ps)
   ====================================================  ==========
   ``u_qr.g_phase[2].u_stage.x_out[24]/SI``              8.8
   ``u_qr.g_phase[7].u_stage.y_out[10]/SI``              9.0
   ``u_cache.u_horner.w0_2[15]/SI``                      9.1
   ``u_fb.fb_data_c[10]/SI``                             9.5
   ``u_fb.fb_data_a[31]/SI``                             9.6
   ``u_cache.u_horner.w0_1[9]/SI``                       9.6
   ``u_cache.u_horner.result_gain[11]/SI``               9.6
   ``u_qr.g_magnitude[20].u_stage.x_out[22]/SI``         9.7
   ``u_fwd.u_basis.bin_line[35]/SI``                     9.7
   ``u_fwd.g_branch[0].u_branch.im_low[2]/SI``           9.7
   ====================================================  ==========

.. table::

   ====================================================  ==========
   Setup endpoint at SS, shift mode                      Slack (ps)
   ====================================================  ==========
   ``u_qr.u_vector_comp.low_part[24]/SE``                5,767.7
   ``u_qr.u_vector_comp.low_part[27]/SE``                5,767.7
   ``u_qr.u_vector_comp.low_part[23]/SE``                5,767.9
   ``u_qr.u_vector_comp.low_part[25]/SE``                5,767.9
   ``u_qr.u_vector_comp.low_part[26]/SE``                5,768.1
   ``u_qr.u_vector_comp.low_part[22]/SE``                5,768.4
   ``u_qr.u_vector_comp.low_part[20]/SE``                5,768.7
   ``u_qr.u_vector_comp.low_part[21]/SE``                5,768.8
   ``u_qr.u_vector_comp.low_part[19]/SE``                5,769.4
   ``u_qr.u_vector_comp.low_part[18]/SE``                5,769.8
   ====================================================  ==========

The ten worst shift setup endpoints are scan-enable pins at the far east
end of the ``scan_en`` tree, at the tester period. The worst shift-mode
setup at FF has the clock gate ``u_backsub_gate.u_icg/SE`` among them.

.. table::

   ====================================================  ==========
   Hold endpoint at FF, shift mode                       Slack (ps)
   ====================================================  ==========
   ``u_qr.g_phase[2].u_stage.x_out[24]/SI``              8.8
   ``u_qr.g_phase[7].u_stage.y_out[10]/SI``              9.0
   ``u_cache.u_horner.w0_2[15]/SI``                      9.1
   ``u_fb.fb_data_c[10]/SI``                             9.5
   ``u_fb.fb_data_a[31]/SI``                             9.6
   ``u_cache.u_horner.w0_1[9]/SI``                       9.6
   ``u_cache.u_horner.result_gain[11]/SI``               9.6
   ``u_qr.g_magnitude[20].u_stage.x_out[22]/SI``         9.7
   ``u_fwd.u_basis.bin_line[35]/SI``                     9.7
   ``u_fwd.g_branch[0].u_branch.im_low[2]/SI``           9.7
   ====================================================  ==========

The shift-mode hold endpoints at FF equal the functional ones: every one
is a scan data input fed from the previous flop of its chain, and the
worst hold through ``scan_en`` at FF is +25.9 ps (run r09, same layout).
At SS the shift-mode list begins with the two flops of the APB reset
synchronizer (+24.1 ps, removal from ``apb_presetn``).

4 Notes
-------

The run's notes name what it left out or estimated. The RTL comparison
rests on 20,000 random cycles for 1,830 of 47,150 compare points and was
made with ``scan_en`` at 0. The DRC deck ran on 58 of the die's 286
windows, and its 40,638 markers lie in 14 rules that stock blocks also
break. Paths at the SRAMs, their power and the static drop rest on
typical-only views and are estimates. The lock was compared, since the
clone stood beside it. The ``record`` item was not compared, because this
run wrote the record; the release run r11 compares it.

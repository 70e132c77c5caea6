.. ============================================================================
.. r18_trial_1200.rst : trial of the 1.2 GHz grade at placement
.. ============================================================================

Run r18: Trial of the 1.2 GHz Grade
===================================

1 What Was Run
--------------

The release 1.2 sources (the 1.1 RTL with the ECO patches, copied and
patched by ``make g1200-src``) were synthesized against the grade's
functional constraints (clk 833 ps) with the synthesis script's default
options, as release 1.1 was, and placed on the 1.1 floorplan with ideal
clocks by ``make g1200-place`` (flow of commit 8328560). The project's trial
report (``scripts/trial_paths.tcl``, placement parasitics, SS, 5% derates and
the constraints' uncertainty) then took every endpoint with less than
41.65 ps of setup slack (5% of the period, what the clock tree and routing
may still take) and grouped them by start and end unit. For the worst path
of each group it swapped the cells that are not SLVT yet to their SLVT
twins, timed the endpoint again and undid the swap.

Afterwards, synthesis alone was run with other options of the synthesis
command, each once, on the same sources and constraints, to meet the
starting utilization (section 3). Their figures are synthesis's own
estimate; only the option that was kept was laid out (run r19).

2 Figures at Placement
----------------------

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesis estimate              78,618 cells, 14,315.7 um2 with macros;
                                the clock "missed by 46 ps", all of it on
                                fwd_out_* port paths, where synthesis
                                counts a clock tree that the port budgets
                                of the sign-off helper take off again
Starting utilization            55.3% (11,262.8 um2 of cells beside
                                3,160.1 um2 of macros), over the
                                specification's 54.0% (10,931 um2)
Placed cells                    82,682
Setup WNS / TNS at SS           +10.6 ps / 0
Failing endpoints               none, in any unit
Endpoints under +41.65 ps       353 in 34 groups
SLVT share                      7.6% (LVT 35.8%, RVT 56.6%)
==============================  ==========================================

The plan expected the back-substitution's second multiplier to fail by
about 107 ps as a ripple chain of MAJx2 cells (review case 19). At 833 ps
synthesis builds that sum with a wider carry network of its own accord: the
back-substitution's worst path is at +15.0 ps, and no MAJ chain is left on
it. No RTL change is asked for.

Groups under the margin, worst path each (ps; "not SLVT" is the part of the
path's cell delay in LVT and RVT cells, "as SLVT" the endpoint's slack with
those cells swapped; 25 of 34 rows shown, the rest are single-endpoint QR
stage groups of the same shape):

.. code-block:: text

   start unit             end unit                ends    slack    cells not SLVT  count   as SLVT  endpoint
   u_fwd.g_branch[1]      u_fwd.g_branch[1]         30     10.6    700.9    455.3     13     104.9  u_fwd.g_branch[1].u_branch.product_re[26]$_DFF_P_/D
   u_fwd.g_branch[0]      u_fwd.u_sum                4     12.6    688.2    590.7     11      57.0  u_fwd.u_sum.group_re[0][31]$_DFF_P_/D
   u_fwd.g_branch[3]      u_fwd.g_branch[3]         39     13.1    690.8    590.5     16      87.9  u_fwd.g_branch[3].u_branch.i_gain_i[3][16]$_DFF_P_/D
   u_backsub              u_backsub                 70     15.0    695.3    299.5      8      21.7  u_backsub.first_high[32]$_DFF_P_/D
   u_qr.g_magnitude[13]   u_qr.g_magnitude[14]       2     17.6    707.7    461.8     12      59.1  u_qr.g_magnitude[14].u_stage.y_out[25]$_DFF_P_/D
   u_cache.u_horner       u_cache.u_horner          30     18.7    684.2    552.7     14      45.2  u_cache.u_horner.h0_re_3[23]$_DFFE_PP_/D
   u_qr.g_magnitude[8]    u_qr.g_magnitude[9]        1     18.9    684.9    108.3      4      37.9  u_qr.g_magnitude[9].u_stage.x_out[25]$_DFF_P_/D
   u_fwd.g_branch[2]      u_fwd.g_branch[2]         47     19.6    681.3    419.0     11      65.2  u_fwd.g_branch[2].u_branch.i_gain_q[0][17]$_DFF_P_/D
   u_backsub.u_divider    u_backsub.u_divider        7     19.7    693.3    537.5     16      61.6  u_backsub.u_divider.remainder[21]$_DFFE_PP_/D
   u_qr.g_magnitude[23]   u_qr.u_factor_comp         9     22.2    664.6    317.6      8      37.6  u_qr.u_factor_comp.low_part[34]$_DFF_P_/D
   u_qr.g_magnitude[23]   u_qr.u_vector_comp        12     23.1    664.0    274.8      8      28.6  u_qr.u_vector_comp.low_part[37]$_DFF_P_/D
   u_fwd.g_branch[0]      u_fwd.g_branch[0]         30     23.2    680.3    636.6     17     101.2  u_fwd.g_branch[0].u_branch.im_high[21]$_DFF_P_/D
   u_qr                   u_qr.u_phase_comp         10     23.2    695.9    261.1      8      32.9  u_qr.u_phase_comp.low_part[34]$_DFF_P_/D
   u_regressor            u_regressor               23     24.6    692.6    371.1     10      55.3  u_regressor.high_i[19]$_DFFE_PP_/D
   u_fwd.u_sum            u_fwd.u_sum                2     24.7    678.3    635.3     15     148.5  u_fwd.u_sum.sum_im[33]$_DFF_P_/D
   u_qr.g_phase[11]       u_qr.u_phase_comp          5     26.8    684.5    536.4     16      45.4  u_qr.u_phase_comp.low_part[23]$_DFF_P_/D
   u_qr.g_magnitude[12]   u_qr.g_magnitude[13]       1     27.1    686.2    336.3      9      61.1  u_qr.g_magnitude[13].u_stage.y_out[25]$_DFF_P_/D
   u_fwd.u_basis          u_fwd.u_basis              7     27.5    671.7    543.4     15      84.4  u_fwd.u_basis.q_square[30]$_DFF_P_/D
   u_qr.g_magnitude[10]   u_qr.g_magnitude[11]       4     28.4    673.4    137.8      6      36.5  u_qr.g_magnitude[11].u_stage.x_out[25]$_DFF_P_/D
   u_fb                   u_fb                       7     29.4    681.5    530.8     12      77.7  u_fb.i_cross[11]$_DFFE_PP_/D
   u_qr.g_magnitude[7]    u_qr.g_magnitude[8]        2     29.8    660.2     25.0      1      34.5  u_qr.g_magnitude[8].u_stage.x_out[25]$_DFF_P_/D
   u_qr                   u_qr.g_magnitude[0]        1     35.4    622.6     67.9      2      47.3  u_qr.g_magnitude[0].u_stage.y_out[23]$_DFF_P_/D
   u_qr.u_phase_comp      u_qr.g_magnitude[0]        1     35.7    679.2    167.6      7      58.8  u_qr.g_magnitude[0].u_stage.x_out[23]$_DFF_P_/D
   u_qr.g_phase[3]        u_qr.g_phase[3]            1     36.8    654.5    529.7     13     135.6  u_qr.g_phase[3].u_stage.x_out[21]$_DFF_P_/D
   u_qr.g_magnitude[20]   u_qr.g_magnitude[21]       1     37.2    666.6    342.4      8      88.6  u_qr.g_magnitude[21].u_stage.y_out[25]$_DFF_P_/D
   u_fwd.u_sum            top                        1     37.9    138.7      0.0      0      37.9  fwd_out_tdata[30]

   all paths under the margin: 1733 cells to SLVT, SLVT share 9.7%, worst slack 25.8 ps, endpoints under the margin 34

Every group's worst path has more delay in non-SLVT cells than it needs:
the swap gains 6 to 138 ps on each. The 1,733 non-SLVT cells on all 353
paths, swapped together, raise the SLVT share from 7.6% to 9.7% and the
worst slack to +25.8 ps. Thresholds therefore have ample room under the
28% limit; the grade's closure is a matter of the clock tree and routing,
and of area.

3 Synthesis Options for the Starting Utilization
------------------------------------------------

The synthesis command trades spare time for area under a given clock, and
its manual gives more effort about 2.5% of period times area. Each option
was run once; the area is synthesis's own, macros included, and the
floorplan adds about 107 um2 for the scan flops.

=====================================  ==========  ==================
Options of the synthesis command       Area um2    Estimate's miss
=====================================  ==========  ==================
default (medium effort, balanced)      14,315.7    46 ps (ports)
high effort                            14,145.1    25 ps (ports)
high effort, three seeds               14,119.1    23 ps (ports)
high effort, area goal                 14,109.0    23 ps (ports)
most effort, three seeds               14,161.9    22 ps (ports)
most effort, area goal, two seeds      14,081.4    22 ps (ports)
most effort, area goal                 14,081.4    22 ps (ports)
=====================================  ==========  ==================

The most effort with the area goal was kept. A run with the clock tree's
latency set to zero for synthesis, so that it would not count the tree on
port paths, gave 14,192.1 um2 at high effort and 14,068.5 um2 at the most
effort; the 13 um2 are not worth a second kind of estimate in the script.
With the kept options the floorplan stage measures 11,028.5 um2 of cells,
54.4% of the frozen core: 97.5 um2 over the specification's 54.0%, which
stands in the pending list. The 58% stop is far off.

4 Trial Report on the Kept Netlist
----------------------------------

``make g1200-trial`` on the netlist of the kept options (the layout of run
r19 at placement) reads 79,567 cells (SLVT 10.6%), worst setup -4.9 ps with
2 failing endpoints, both in ``u_qr`` (``phase_y[0][25]``), and 230
endpoints under +41.65 ps. The failing group's worst path has 356.9 ps in
seven cells that are not SLVT, and reaches +59.0 ps with them swapped. All
non-SLVT cells on the 230 paths, swapped together, take the SLVT share to
11.6% and the worst slack to +17.2 ps. The smaller netlist gave up some
15 ps at placement for its 2.1% of area, all of it within what thresholds
close; the clock tree and routing repair of run r19 closed it.

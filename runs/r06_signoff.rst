.. ============================================================================
.. r06_signoff.rst : closing sign-off run from a fresh clone
.. ============================================================================

Run r06: Closing Sign-off Run from a Fresh Clone
================================================

1 Setup
-------

Commit 32567d7 was cloned afresh, with ``build/`` linked to a folder under
``/var/cache`` and the clone beside the project's lock, and
``make signoff SIGNOFF_FLAGS=--record`` ran in it with 4 threads. It
rebuilt the layout from the RTL (synthesis to GDS in about 8 minutes),
wrote the views, ran the project's own checks and then the whole sign-off
run (65 minutes in all, 10.9 GB in its largest process). The netlist and the routed
DEF equal those of the working tree byte for byte. The run wrote
``runs/signoff.csv``.

The layout differs from run r04 in the RTL's SOLVE_INTERVAL clamp, the
frozen outline, 870 spare cells, the macro grids of run r05, supply pins
that reach the die edges, signal pins flush with the edges, and setup
margins of 45 and 40 ps in the repairs after the tree and after global
routing.

.. image:: pictures/r06_routed.png
   :width: 600

2 Results
---------

The verdict line was::

   SIGNOFF PASS pensford_dpd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures against run r04 are listed below.

.. table::

   ==============================  ===============  ===============
   Figure                          r04              r06
   ==============================  ===============  ===============
   setup slack, SS                 +39.3 ps         +57.9 ps
   hold slack, FF                  +7.8 ps          +7.8 ps
   static drop, VDD                4.40% (30.8 mV)  1.02% (7.2 mV)
   static drop, VSS                3.95% (27.6 mV)  0.67% (4.7 mV)
   power at TT, workload           60.2 mW          60.6 mW
   router markers                  0                0
   placed cells                    81,616           82,929
   utilization                     61.3%            61.8%
   SLVT share                      6.4%             6.5%
   RTL lines, branches covered     99.1%, 98.4%     99.1%, 98.4%
   mutants caught                  100%, 100%       100%, 100%
   ==============================  ===============  ===============

The drop on VDD is worst at branch table 1 (95.4, 48.1 um) and on VSS at a
clock buffer west of the column (80.8, 59.9 um). The project's own
estimate, with the workload's instance power of this run and the
specification's macro allowances, reads 4.99 mV on VDD and 5.41 mV on VSS
with an ideal supply on every M8 and M9 pin, and the same with the M9 pins
alone. On this layout it differs from the sign-off command by up to
2.2 mV, against 0.6 mV on the r04 layout, so the sign-off figures stand.

The project's own checks on the same database all passed: the clock report
(insertion 281, 214 and 177 ps and skew 54, 43 and 38 ps at SS, TT and FF),
the scan flush of all 16 chains, the four-state reset simulation of the RTL
and the netlist, the functional and shift-mode Liberty views against flat
timing (worst 0.83, 0.47 and 0.45 ps), the layout check (38 of 38), the
array check of the abstract (268 and 24 items), and the failing cases of
each.

3 Worst Endpoints
-----------------

The ten worst setup endpoints of ``clk`` at SS and hold endpoints at FF are
listed below, timed with the sign-off run's parasitics in a session of
their own (``report_checks -group_path_count 10 -endpoint_path_count 1``),
which gives the sign-off command's worst setup slack to 0.1 ps.

.. table::

   ====================================================  ==========
   Setup endpoint at SS (functional mode)                Slack (ps)
   ====================================================  ==========
   ``u_backsub.second_product[47]``                      57.8
   ``u_backsub.second_product[46]``                      59.2
   ``u_backsub.second_low[29]``                          60.7
   ``u_backsub.second_product[45]``                      61.0
   ``u_backsub.second_low[22]``                          61.9
   ``u_backsub.second_low[28]``                          63.1
   ``u_backsub.second_high[27]``                         63.6
   ``u_backsub.second_high[28]``                         64.1
   ``u_backsub.second_product[44]``                      64.1
   ``u_qr.u_factor_comp.low_part[33]``                   64.2
   ====================================================  ==========

Nine of the ten lie in the second multiplier of the back-substitution. Its
worst path runs from ``second_low[12]`` through four full adders and a
chain of 16 MAJx2 carry cells of about 30 ps each, all SLVT, with no wire
longer than a few microns. The carry chain of the adder, not placement or
wiring, limits these paths. The tenth is the partial-product register of
the QR array's factor stage, an adder tree of the same kind.

.. table::

   ====================================================  ==========
   Hold endpoint at FF (functional mode)                 Slack (ps)
   ====================================================  ==========
   ``u_cache.write_data[2][2]/SI``                       7.8
   ``u_backsub.first_product[1]/SI``                     8.5
   ``u_fwd.u_basis.sample_line[235]/SI``                 8.6
   ``u_fb.env_line[0][3]/SI``                            8.8
   ``u_regressor.buffer[0][299]/SI``                     9.2
   ``u_fb.queue_read[1]/SI``                             9.3
   ``u_fb.fb_index_b[6]/SI``                             9.4
   ``u_fwd.u_basis.i_square[4]/SI``                      9.5
   ``u_qr.g_magnitude[6].u_stage.x_out[10]/SI``          9.5
   ``u_fwd.g_branch[0].u_branch.sample_s6[13]/SI``       9.5
   ====================================================  ==========

All ten are scan inputs, fed from the inverted output of the previous
flop of the chain over a short wire. Their hold is set by the hold margin
of 10 ps in the repairs, less the derates and clock reconvergence
pessimism at FF. The worst apb_pclk hold endpoint has 11.6 ps.

4 Notes
-------

The run's notes name what it left out or estimated. The RTL comparison
rests on 20,000 random cycles for 1,834 of 47,150 compare points. The DRC
deck ran on 60 of the die's 297 windows, and its 43,054 markers lie in 14
rules that stock blocks also break (29,090 in run r04). Paths at the SRAMs,
their power and the static drop rest on typical-only views and are
estimates. The lock was compared, since the clone stood beside it. The
``record`` item was not compared, because this run wrote the record.

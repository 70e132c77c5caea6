.. ============================================================================
.. r22_g1200_interfaces.rst : ports, synchronizers and reset of the grade
.. ============================================================================

Run r22: Interfaces and Resets of the 1.2 GHz Grade
===================================================

1 What Was Run
--------------

On the grade's routed layout of run r19 (``build/g1200/pnr/6_final.odb``
with its SPEF):

- ``make g1200-ports``: the register of every fwd_in, fb_in and fwd_out bit
  against the mean clk arrival at SS, TT and FF, limit 41.65 ps, and
  ``make g1200-ports-fails``, the same check at a 5 ps limit;
- ``make g1200-sync``: each synchronizer's first stage timed to its second
  at SS, TT and FF, and the MTBF from those times;
- the project's four-state reset test at 833 ps with rst_n held 36 clk, on
  the grade's RTL and on the routed netlist, and its broken-RTL case.

The insertion delay and skew were read from the clock report of run r19,
not rerun. Every figure is in the specification, section 15.4.

2 Results
---------

=====================================  ======================================
Check                                  Result
=====================================  ======================================
port registers, worst offset           6.58 ps (u_fb.fb_data_a[3]), limit
                                       41.65 ps; 99 registers
port check at a 5 ps limit             stopped, 5 registers over
insertion SS / TT / FF                 275.4 / 206.9 / 168.1 ps
skew SS / TT / FF                      42.7 / 32.4 / 26.5 ps
shortest settling, clk, SS             682.2 ps (u_req_sync)
MTBF u_req_sync, SS / TT / FF          0.18 / 2.4e6 / 3.0e13 years
reset test, RTL and routed netlist     pass, released at 29,988 ps after
                                       36 clk and 6 apb_pclk edges
reset test, broken RTL                 fails ("fwd_out_tvalid is X or Z")
=====================================  ======================================

The port registers lie within a few picoseconds of the mean arrival, as a
register at the pin on a balanced tree should.

3 The MTBF at SS
----------------

The kit gives no metastability time constant, and a transient run of its
flop netlist did not converge, so tau was taken as the FO4 delay of INVx1
of the flop's threshold at each corner (22.2 ps LVT at SS). The request
synchronizer settles for 682.2 ps, of which its synchronous clear takes
56.6 ps (an inverter and an AND3 between the stages). With f_data at the
request toggle's highest rate of 100 MHz, the MTBF at SS is 0.18 years.
That is a bound, not a measurement: 20% off tau moves it by three orders of
magnitude. No MTBF bar exists in the specification, and no MTBF was
computed for the 1.0 GHz grade. The figure stands as an open item until
tau of the two synchronizer masters is measured.

4 Not Done
----------

- APB, scan and test ports are not in the port check (their budgets are
  apb_pclk's or the tester's).
- The MTBF report has no limit, and so no failing case. It stops on a
  missing synchronizer, table or Liberty, or a line it can't parse.
- The checks ran on the layout of run r19; the layout of run r20's
  synthesis and its threshold swap get them again in the whole run.

.. ============================================================================
.. r15_swap.rst : first build of the release 1.3 threshold swap
.. ============================================================================

Run r15: First Build of the Release 1.3 Threshold Swap
======================================================

1 Setup
-------

The swap of release 1.3 ran as make stages (``make eco2`` and ``make
eco2-all``) on the routed 1.2 database, which make had rebuilt from the
committed sources in the same build folder. The sign-off command's
parasitics of the 1.2 layout came from a run of the 1.2 configuration with
``--only parasitics`` (6 minutes). The swap session took 1 minute 56 s,
the six checks of every mode and corner 15 s, and the finished database,
views and project checks about 6 minutes. The whole sign-off run of the
swap's configuration followed on this build, before its first record, and
took 36 minutes. The closing run r16 repeats all of it from a fresh clone.

.. image:: pictures/r15_thresholds.png
   :width: 600

The picture gives the threshold of every standard cell of the 1.3 layout
(SLVT red, LVT yellow, RVT blue; fill, decap and taps left out). The LVT
and SLVT cells that remain trace the paths with the least slack, in the
multipliers of the forward path in the south-west and the estimator in the
east. The same map of release 1.2 is ``pictures/r15_thresholds_1.2.png``.

2 Swap
------

Of the 183,763 instances, 31,050 were candidates. The others are RVT
already (50,870), physical cells without a Liberty view (101,114), the
clock tree (486) and tie cells (243, with those of the spare groups). The
session log reads::

   swap: start setup WNS 59.8 ps, 0 slew, capacitance and fanout faults
   swap: step 1 kept 25064 of 31050, setup WNS 21.0 ps
   swap: step 2 kept 1114 of 4656, setup WNS 21.0 ps
   swap: 25064 instances swapped, setup WNS 21.0 ps, 0 electrical faults

No batch broke a guard when it was timed again in full, and the first round
of checks passed in every mode and corner, so no swap was held back. The
swaps by class and step, from the project's footprint check, are below.

.. table::

   ========  =====  =========  ======
   Step      Flops  Logic      Total
   ========  =====  =========  ======
   LVT-RVT   14154  6254       20408
   SLVT-LVT  0      3542       3542
   SLVT-RVT  0      1114       1114
   Total     14154  10910      25064
   ========  =====  =========  ======

Of the 15,453 LVT flops, 1,299 stay LVT. Every change is its own master's
twin, with the same place and orientation.

3 Leakage
---------

The project's leakage report reads the layouts one corner a session, with
the pin states of the functional clocks and the default input activity. It
is given below in uW, before and after, with the ratio.

.. table::

   ======================  =========  ========  =====  ========  ========  =====  ========  ========  =====
   Class                   SS, 1.2    SS, 1.3   ratio  TT, 1.2   TT, 1.3   ratio  FF, 1.2   FF, 1.3   ratio
   ======================  =========  ========  =====  ========  ========  =====  ========  ========  =====
   Flops (15,540)          390.142    87.393    0.224  40.730    7.534     0.185  22.275    4.569     0.205
   Clock tree (486)        15.103     15.103    1.000  1.537     1.537     1.000  0.829     0.829     1.000
   Unused spares (849)     0.933      0.933     1.000  0.0894    0.0894    1.000  0.0735    0.0735    1.000
   Other logic (65,705)    365.539    135.238   0.370  50.767    13.400    0.264  32.569    8.974     0.276
   Standard cells          771.718    238.667   0.309  93.123    22.561    0.242  55.747    14.445    0.259
   SRAMs (estimate)        1031.200   1031.200  1.000  1031.200  1031.200  1.000  1031.200  1031.200  1.000
   ======================  =========  ========  =====  ========  ========  =====  ========  ========  =====

The 69 tie cells outside the spare groups leak under 0.2 nW at every
corner. The standard-cell leakage at SS, 100 C falls to 0.309 of release
1.2's, against the target of at most 0.60. At TT the project's report reads
the 1.2 layout's standard cells 11% under the sign-off command (93.1
against 105.1 uW), because the sign-off command weights the cells' states
by the workload's activity. The threshold shares of the 82,649 cells with
a Liberty view move from 6.3% SLVT, 32.0% LVT and 61.8% RVT to 0.6%, 11.6%
and 87.8%.

4 Sign-off
----------

The whole run of ``signoff/pensford_dpd_eco2.toml`` on this build ended
as below. Only the record failed, which has no row before the closing run's
``--record``::

   SIGNOFF FAIL pensford_dpd_eco2 (not signed off): 29 passed; failed: record;
        not applicable: antenna, rebuilt, levels, faults

Its figures against those of release 1.2 in run r13 are listed below.

.. table::

   ==================================  ===================  ===================
   Figure                              1.2, run r13         1.3, run r15
   ==================================  ===================  ===================
   setup, SS, functional               +59.9 ps             +21.1 ps
   setup, TT and FF, functional        --                   +190.0, +270.9 ps
   setup, SS, shift                    +5,782 ps            +5,752 ps
   hold, FF, functional and shift      +8.7 ps              +8.7 ps (8.722)
   hold, SS and TT, functional         --                   +28.6, +16.9 ps
   power at TT, workload               60.1 mW              59.2 mW
   leakage at TT (sign-off, all)       1.136 mW             1.057 mW
   static drop, VDD and VSS            0.97%, 0.62%         0.97%, 0.62%
   frozen                              --                   25 of 25, 0 changes
   cells resized, moved, rerouted      --                   25,064, 0, 0
   ==================================  ===================  ===================

The equiv check proved all 15,540 registers of the swapped netlist against
the resynthesis of the patched RTL, and the rtl check left 433 points to
its random cycles, none of them the flag or ``reg_rdata[9:7]``. LVS passed
7 of 7 and the DRC deck found no marker outside the 14 rules that stock
blocks break (40,648 markers on the 58 windows). That is ten more than run
r10 read on the 1.1 layout, in M4.S.5 (702 against 694) and M5.S.5 (114
against 112), metal rules on the layers that release 1.2 rewired, which the
swap leaves as they are (frozen M1 to M9). The project's own clock report
reads 277.3, 208.9 and 170.5 ps of insertion and 44.9, 34.4 and 28.6 ps of
skew at SS, TT and FF, as in release 1.2.

5 Project Checks
----------------

Each check below passed on the swapped layout and failed on its bad input.

.. table::

   =========================  ======================================  ============================================
   Check                      Result                                  Bad input
   =========================  ======================================  ============================================
   footprint                  183,763 in place, 25,064 twins          INVx2 to INVx1, one flop moved by a site
   masks, layer by layer      only 97/0 and 98/0 changed              boxes on M1 and M3, a stray M1 text
   LEF abstract               byte-identical to 1.1, 1,999 lines      one pin moved by 0.48 um
   layout check, used spares  41 of 41                                without the list, an unused spare listed
   array check                abstract, column of eight               a moved pin, taller and older outlines
   scan flush                 16 chains, 15,536 flops                 chain 5 with a flop bypassed
   reset simulation           RTL and netlist, no unknown output      RTL without the tvalid reset
   Liberty against netlist    worst 0.90 ps SS, 0.51 TT, 0.48 FF      an arc moved by 20 ps
   swap guards                six views pass                          setup guard 25 ps, hold floor 30 ps
   twin map                   equal to the kit's, 212 sets            an LVT INVx1 a site wider
   leakage report             three corners                           no corner, no LVT group, no FF report
   =========================  ======================================  ============================================

The mask comparison lists the SLVT and LVT implants as changed (XOR of
458.4 and 6,183.8 um2) and notes 1,861 M1 pin texts removed, every one a
second copy of a text that stays at its place, inside 572 swapped cells of
seven masters. The LVT and SLVT layouts of those masters carry the copies,
and their RVT layouts do not. The SPEF of the views differs from that of
release 1.2 only in the cell names of the connection lines, and the SDC
and the abstract not at all. The equivalence checker proved the swapped
netlist against the patched RTL.

6 Not Run
---------

The project's static drop estimate and endpoint report were not run on the
swapped layout; the sign-off figures stand for them. The leakage of the
fill and decap cells, which have no Liberty view, and of the SRAMs at SS
and FF is not estimated. The swap list was built once in this run; the
closing run r16 builds it again from a fresh clone and compares it.

.. ============================================================================
.. r26_metastability.rst : measured tau and T0 of the synchronizer flops
.. ============================================================================

Run r26: Metastability of the Synchronizer Flops
================================================

1 What Was Run
--------------

The two-flop synchronizers (dpd_sync) map to SDFHx1 with SE and SI held
low, and the reset synchronizers (dpd_reset_sync) to DFFASRHQNx1. In the
routed netlist the first stage of ``u_core_reset_sync`` has D tied low,
RESETN tied high and SETN on ``rst_n`` through seven buffers, so reset
release is a SETN rise against the clock. Both cells were simulated at
transistor level in the L, R and SL thresholds at SS, TT and FF. The
sweeps ran with the make rule's own command line on commit bcedcfb, 2,250
transient runs in 15 min 5 s with four at a time (57.5 min of processor
time), and ``make metastability`` then made the table and the picture.

The simulator is ngspice-45. The transistor model is the kit's BSIM-CMG
111.0.0 Verilog-A source, compiled into the build folder by OpenVAF
(OpenVAF-reloaded, which prints no version number). The kit's extracted
cell netlists are rewritten into the build folder with every transistor
as an N device without a W parameter, keeping every resistor and
capacitor of the extraction.

Each corner takes its supply and temperature from the header of the kit's
Liberty and the model card of the same name.

======  ======  ===========  ==============  ==========================
Corner  Supply  Temperature  Model card      QN load (L / R / SL), fF
======  ======  ===========  ==============  ==========================
SS      0.63 V  100 C        ``7nm_SS.pm``   0.552 / 0.528 / 0.576
TT      0.70 V  25 C         ``7nm_TT.pm``   0.593 / 0.562 / 0.621
FF      0.77 V  0 C          ``7nm_FF.pm``   0.661 / 0.623 / 0.695
======  ======  ===========  ==============  ==========================

The QN load is the D pin capacitance of the same cell, threshold and
corner, so it stands for the second stage. SDFHx1 and DFFASRHQNx1 differ
in it by under 0.02 fF, and the table gives the larger.

2 Method
--------

CLK, D and SETN are driven by ramps of 25 ps from rail to rail, 20 ps from
10% to 90%, which is a point of the Liberty's slew index. D starts low,
takes its starting value by 5 ps, and a first clock edge at 32.5 ps (50%)
stores it. The test edge is at 312.5 ps. The offset is the time from
the 50% point of D (or SETN) to that of the test edge, positive for data
that arrives first.

A bisection between offsets of -60 ps (no capture) and +100 ps (capture)
finds the balance point to within 1e-7 ps (1e-19 s). The offsets then
step by half decades from 1e-7 ps to 10 ps past the balance point, on the
side where QN changes. Every run of the bisection that changed QN adds a
point as well, which gives 26 to 38 points a case.

Clock-to-output runs from the clock's 50% point to the last time QN
crosses 5% of the supply from its final rail. The 50% point will not do:
for DFFASRHQNx1 with D rising, QN passes 50% at a fixed 109 ps (L, SS)
while the slave is still balanced, and only its return or its fall to the
rail tells the outcome. The nominal clock-to-output is that at an offset
of 100 ps, where the curve is flat.

The fit is t_cq = a - tau ln(offset past balance) over the decades from
0.1 ps down to the deepest half decade at which the line holds (rms
residual at most 2 ps, no point more than 6 ps off, at least 3 decades).
Above 0.1 ps the curve bends toward the nominal value. Below the fitted
decades the points scatter, because the integration's own error then
decides the outcome. T0 follows as 2 exp((a - t_nom) / tau), which
assumes a window symmetric about the balance point. Only the capturing
side was measured.

The transient runs use reltol 1e-5, vntol 0.1 uV, abstol 0.1 nA, Gear
integration and a 0.5 ps step limit, with 1 Gohm from every node to
ground. The compiled model adds no gmin, and the floating stack nodes of
the scan mux stalled the time step without that path.

3 Results
---------

The worst case of each cell, threshold and corner (largest tau and T0 of
its inputs and edges) is the one for the MTBF. For DFFASRHQNx1 the
largest T0 is always that of the SETN release, and the largest tau that of
D falling or of SETN, which differ by under 5%. Tau and T0 may come from
different edges.

===========  =========  ======  ======  ======  ==========  ============
Cell         Threshold  Corner  tau     T0      Nominal     Fit residual
                                ps      ps      ps          rms, ps
===========  =========  ======  ======  ======  ==========  ============
SDFHx1       L          SS       12.73    4.76        72.2          1.62
DFFASRHQNx1  L          SS       15.19   41.03        79.7          1.74
SDFHx1       L          TT        8.06    2.60        51.5          1.43
DFFASRHQNx1  L          TT        9.61   27.84        54.9          1.46
SDFHx1       L          FF        5.29    2.94        39.4          1.74
DFFASRHQNx1  L          FF        6.74   22.59        42.0          1.02
SDFHx1       R          SS       22.63    6.21        97.5          1.23
DFFASRHQNx1  R          SS       25.03   33.77       109.2          1.57
SDFHx1       R          TT       13.72    3.12        64.6          0.96
DFFASRHQNx1  R          TT       15.20   22.84        70.7          1.06
SDFHx1       R          FF        7.75    2.34        47.2          0.83
DFFASRHQNx1  R          FF        9.10   28.63        50.3          1.67
SDFHx1       SL         SS       11.35    3.79        60.2          1.72
DFFASRHQNx1  SL         SS       13.54   35.61        65.1          1.88
SDFHx1       SL         TT        6.96    2.99        44.1          1.48
DFFASRHQNx1  SL         TT        8.80   30.32        47.1          1.68
SDFHx1       SL         FF        5.47    2.03        35.2          1.49
DFFASRHQNx1  SL         FF        6.83   15.06        37.7          1.37
===========  =========  ======  ======  ======  ==========  ============

Every case follows, with the deepest fitted decade (log10 of the offset
past balance in ps). Every fit ends at -1.0, and the rms residuals are in
the table's own file.

===========  ===  ======  =====================  =====================  ===================
Cell         Vt   Corner  tau, ps                T0, ps                 Deepest fitted
                          rise / fall / SETN     rise / fall / SETN     decade
===========  ===  ======  =====================  =====================  ===================
SDFHx1       L    SS      12.52 / 12.73          4.76 / 4.02            -6.5 / -6.0
DFFASRHQNx1  L    SS      12.04 / 15.05 / 15.19  5.59 / 6.91 / 41.03    -5.5 / -6.5 / -7.0
SDFHx1       L    TT      8.00 / 8.06            1.97 / 2.60            -6.0 / -6.5
DFFASRHQNx1  L    TT      7.30 / 9.56 / 9.61     3.32 / 4.64 / 27.84    -6.7 / -6.0 / -7.0
SDFHx1       L    FF      5.29 / 5.26            1.36 / 2.94            -7.4 / -7.4
DFFASRHQNx1  L    FF      5.14 / 6.71 / 6.74     1.54 / 3.92 / 22.59    -7.4 / -6.5 / -7.0
SDFHx1       R    SS      22.63 / 21.66          6.21 / 3.85            -5.0 / -5.0
DFFASRHQNx1  R    SS      21.98 / 25.03 / 24.99  10.10 / 5.63 / 33.77   -5.5 / -5.5 / -6.5
SDFHx1       R    TT      13.72 / 13.16          3.12 / 2.53            -5.5 / -6.0
DFFASRHQNx1  R    TT      13.70 / 15.04 / 15.20  5.00 / 4.37 / 22.84    -6.5 / -6.5 / -6.5
SDFHx1       R    FF      7.75 / 7.57            1.68 / 2.34            -6.0 / -6.5
DFFASRHQNx1  R    FF      7.63 / 9.10 / 8.83     2.91 / 3.73 / 28.63    -7.0 / -6.5 / -7.4
SDFHx1       SL   SS      11.35 / 10.97          2.72 / 3.79            -6.0 / -6.0
DFFASRHQNx1  SL   SS      13.10 / 13.30 / 13.54  1.70 / 7.02 / 35.61    -6.5 / -7.4 / -7.4
SDFHx1       SL   TT      6.74 / 6.96            2.12 / 2.99            -6.7 / -7.4
DFFASRHQNx1  SL   TT      7.75 / 8.80 / 8.41     1.10 / 3.51 / 30.32    -6.7 / -7.4 / -7.4
SDFHx1       SL   FF      5.12 / 5.47            1.54 / 2.03            -7.4 / -7.0
DFFASRHQNx1  SL   FF      6.03 / 6.69 / 6.83     0.84 / 3.16 / 15.06    -7.4 / -7.4 / -7.4
===========  ===  ======  =====================  =====================  ===================

.. image:: pictures/r26_metastability.png
   :width: 640

The picture gives the SS points and fitted lines of both cells in the
three thresholds.

4 Against the Assumed tau
-------------------------

The MTBF script takes tau as the FO4 delay of INVx1 of the same threshold
(Liberty). The measured tau is shorter in every case.

=========  ======  ======  ===========  ===========  =======
Threshold  Corner  FO4     SDFHx1       DFFASRHQNx1  Largest
                   ps      tau, ps      tau, ps      / FO4
=========  ======  ======  ===========  ===========  =======
L          SS       22.20        12.73        15.19     0.68
L          TT       15.65         8.06         9.61     0.61
L          FF       12.06         5.29         6.74     0.56
R          SS       29.20        22.63        25.03     0.86
R          TT       19.52        13.72        15.20     0.78
R          FF       14.32         7.75         9.10     0.64
SL         SS       18.15        11.35        13.54     0.75
SL         TT       13.36         6.96         8.80     0.66
SL         FF       10.60         5.47         6.83     0.64
=========  ======  ======  ===========  ===========  =======

The synchronizers of the grade are RVT. At SS the measured tau of
SDFHx1_ASAP7_75t_R is 22.6 ps and that of DFFASRHQNx1_ASAP7_75t_R
25.0 ps, against 29.2 ps assumed. The T0 of the D input is a few ps,
and that of the SETN release about 30 ps.

5 Repeatability and Limits
--------------------------

A second full ``make metastability`` in another checkout of the same
scripts, on the same machine, gave all 45 sweep files byte for byte and
the same table (15 min 30 s). The figures are therefore deterministic, and
the spread below comes from changes to the stimulus alone.

An earlier sweep differed from this one only in that D already held its
starting value at the operating point. Where the waveforms of a case were
otherwise the same (D rising and SETN, 27 cases), only the time steps fell
differently. Between the two sweeps tau moved by 1.3% in the median and
4.2% at most, and T0 by 10% in the median and 45% at most. That spread is
the numerical uncertainty of these figures, and it is larger than the fit
residual suggests. With D falling the balance point itself moved by up to
3.8 ps, because the charge left on floating stack nodes depends on how D
reached its starting value, while tau moved by 7% at most.

The first clock edge comes 30 ps after D, which at SS is only 3.6 ps past
the balance point of SDFHx1_ASAP7_75t_R with D rising. That capture is slow
but complete before the test edge, since the nominal clock-to-output of
both sweeps agrees to 0.01 ps. A sweep with the first edge 40 ps later, to
give that capture more margin, did not finish and is not used.

The following went unchecked or was assumed:

- the window symmetric about the balance point (T0 is twice the measured
  side);
- global corners only, with no local mismatch or noise;
- the kit's model cards, written for BSIM-CMG 107, on the 111.0.0 source;
  the compiled model ignores their ``version``, ``coremod``, ``capmod``
  and ``nseg`` lines;
- the cell's own extraction only, with no routed wire on CLK, D or QN;
- the effect of 1 Gohm from every node to ground (1 nA at most), which
  was not measured.

The operating point with D high did not converge for SDFHx1_ASAP7_75t_SL
at FF in the first sweep, which stopped there. Every case now starts with
D low and lets the first clock edge store its value. The fit was seen to
stop on a sweep file with a line cut short (``make metastability-fails``).
The target is part of neither CI nor sign-off, and the MTBF report does
not yet read the table.

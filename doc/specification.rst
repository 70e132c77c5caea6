===========================
Pensford-DPD Specification
===========================

1 Design
========

Pensford-DPD is a generalized-memory-polynomial digital predistorter for one
transmit chain. It is hardened as one flat ASAP7 macro, ``pensford_dpd``, that
runs at 1.0 GHz and is stacked eight high in a column of the radio unit SoC,
one instance per transmit chain, between crest-factor reduction and the DAC
interface.

The forward path predistorts a stream of complex Q1.15 samples at up to one
sample per two cycles (491.52 Msps in the SoC) with a fixed latency of 16
cycles. Each of its K branches delays the sample and the squared envelope by
its own amounts, reads a complex gain from its own lookup table, and
multiplies. The products are summed, rounded and saturated.

The estimator observes the power amplifier output on a second stream of
aligned feedback samples. It forms regression vectors of three even envelope
orders per branch, folds them into the triangular factor R and right-hand
side p of a QR-RLS problem with CORDIC Givens rotations and a forgetting
factor, and solves R w = p by back-substitution. Four configuration stores
each hold one carrier configuration's R, p and w. The cache controller turns
the coefficients w into table gains, writes them into the standby pages of
the branch tables and flips the page between two samples, either on a
carrier change or after a solve.

The size parameter is ``NUM_BRANCHES`` (K), in the range 4 to 6. The
estimator solves N = 3K complex unknowns. K is chosen after the first
synthesis as the value whose placed cell count comes nearest 50,000, and the
same K is used in all later runs. The cell estimate of section 12 puts
K = 4 nearest, and K = 4 is planned. The trial synthesis confirms or corrects
this value, and its count per unit is recorded with the runs. All modules
work for K = 4, 5 and 6.

Release 1.2 adds a flag for clamped output samples and a new revision in
the ID register to the signed-off layout of release 1.1, as a metal-only
change on its spare cells (section 13).

2 Units
=======

The units below are one module each. All run on ``clk`` except the APB side
of ``dpd_apb`` and ``dpd_cdc``, which runs on ``apb_pclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12

   * - Unit
     - Function
     - Clock gated
   * - dpd_basis_fwd
     - Input register, squared envelope and bin, 8-deep sample and bin delay
       lines indexed by beat
     - no
   * - dpd_branch (K)
     - Tap and envelope-delay select, table address, gain register, complex
       multiply, unity gain of bypass in branch 0
     - no
   * - dpd_lut_ram (K)
     - Wrapper of one ``fakeram7_64x28``, read priority over the two writers
     - no
   * - dpd_branch_sum
     - Sum over branches, rounding, saturation, transport and output
       register
     - no
   * - dpd_fwd_path
     - Wrapper of the four forward modules above
     - no
   * - dpd_basis_fb
     - Feedback register, envelope, feedback delay lines, beat counters,
       capture queue, tap latch and capture log
     - no
   * - dpd_regressor
     - Regression vector of 3K elements and d, two vector buffers
     - yes
   * - dpd_qr_array
     - Phase and magnitude CORDIC rotators, gain compensation, forgetting
       factor, row sequencer
     - yes
   * - dpd_backsub
     - Diagonal check, reciprocal divider, complex multiply-accumulate,
       scaling
     - yes
   * - dpd_cfg_ram (4)
     - Wrapper of one ``fakeram_256x64`` and its three-way arbiter with the
       APB half-word merge
     - no
   * - dpd_cache_ctrl
     - Store and table initialization, carrier change, table rebuild
       (Horner evaluator), page flip, estimator scheduling
     - rebuild datapath
   * - dpd_apb, dpd_cdc
     - APB3 slave, request and acknowledge crossing between the clocks
     - no
   * - dpd_regs
     - Register file and decoder in the ``clk`` domain
     - no
   * - dpd_reset_sync, dpd_sync, dpd_clock_gate
     - Cell wrappers for reset synchronizers, bit synchronizers and clock
       gates
     - no

Inside the QR array each CORDIC iteration is one ``dpd_qr_stage`` and each
gain compensator one ``dpd_qr_comp``. The back-substitution unit's reciprocal
is formed by ``dpd_backsub_divider``. The registers, memory windows and the
outcome of colliding requests are given in the Pensford-DPD interface
document.

3 Forward Path
==============

3.1 Pipeline
------------

The forward latency is exactly 16 cycles, from the rising edge that samples an
input beat (``fwd_in_tvalid`` = 1) to the rising edge after which
``fwd_out_tvalid`` = 1 shows that beat's result. It does not depend on K,
the tap settings, the page or bypass, and each input beat gives one output
beat, in order. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Stage
     - Work
   * - S1
     - Input register
   * - S2, S3
     - Squares of I and Q, their sum e and the bin
   * - S4
     - Head of the sample and bin delay lines
   * - S5
     - Branch select of x(n - t_k) and bin(n - d_k), table address, page and
       bypass sampled
   * - S6
     - Table read (macro)
   * - S7
     - Gain register
   * - S8 to S10
     - Complex multiply
   * - S11, S12
     - Sum over branches
   * - S13
     - Rounding and saturation
   * - S14 to S16
     - Transport towards the east edge
   * - S17
     - Output register

The delay lines hold the last 8 samples and bins, advance once per input
beat rather than once per cycle, and are cleared by the core reset. The page
is sampled once per sample at S5, so all branches of one sample read the
same page. With bypass set, branch 0 takes x(n) with a unity gain in place
of its table gain and the other branches a gain of 0, so the sum is x(n) at
the same latency and is never saturated.

3.2 Arithmetic
--------------

The rounding and saturation functions used throughout are defined below.
Shifts are arithmetic (floor), and intermediates are wide enough that
nothing wraps before saturation.

.. math::

   \operatorname{rnd}(v, s) = \left\lfloor \frac{v + 2^{s-1}}{2^{s}} \right\rfloor \quad (s \ge 1),
   \qquad
   \operatorname{sat}(v, w) = \min\bigl(\max(v, -2^{w-1}),\ 2^{w-1} - 1\bigr)

The envelope of sample n and its bin are

.. math::

   e(n) = I^2 + Q^2 \le 2^{31}, \qquad
   \mathrm{bin}(n) = \begin{cases} 31 & e(n) \ge 2^{30} \\
   \lfloor e(n) / 2^{25} \rfloor & \text{otherwise} \end{cases}

Branch k uses the sample x_s = x(n - t_k), taken t_k beats earlier, and the
gain G = table_k[{page, bin(n - d_k)}], where the page is address bit 5 and
the bin bits 4 to 0. The products are exact integers (Q3.27) and the sum is
exact.

.. math::

   p_{k,r} = x_{s,I} G_I - x_{s,Q} G_Q, \qquad
   p_{k,i} = x_{s,I} G_Q + x_{s,Q} G_I

.. math::

   \mathrm{out}_I = \operatorname{sat}\Bigl(\operatorname{rnd}\bigl(\textstyle\sum_{k=0}^{K-1} p_{k,r}, 12\bigr), 16\Bigr), \qquad
   \mathrm{out}_Q = \operatorname{sat}\Bigl(\operatorname{rnd}\bigl(\textstyle\sum_{k=0}^{K-1} p_{k,i}, 12\bigr), 16\Bigr)

With bypass set, out = x(n) unchanged.

4 Number Formats
================

The stored and internal quantities are listed below with their formats. A
complex 24-bit value travels as {Im[47:24], Re[23:0]}.

.. list-table::
   :header-rows: 1
   :widths: 32 16 40

   * - Quantity
     - Format
     - Notes
   * - Forward, feedback and output sample
     - Q1.15 signed
     - I in bits 15:0, Q in bits 31:16
   * - Envelope e, ey
     - Q2.30 unsigned
     - 32 bits, at most 2^31
   * - Bin
     - 5 bits
     - Top five bits of e in [0, 1), 31 at or above full scale
   * - Table gain
     - Q2.12 signed
     - Table word (28 bits) = {Q[27:14], I[13:0]}
   * - Branch product
     - Q3.27 signed
     - Per real product, each complex component within 31 bits
   * - Branch sum
     - Q6.27 signed
     - Within 33 bits for K = 6
   * - Feedback envelope ec, e2
     - Q0.15 unsigned
     - 15 bits each
   * - Regression element, d
     - Q6.18 signed
     - 24 bits, within plus or minus 2^18
   * - R, p, w
     - Q6.18 signed
     - 24 bits per component
   * - Store word
     - 64 bits
     - {16'b0, Im[47:24], Re[23:0]}
   * - CORDIC register
     - 26 bits signed
     - Two guard bits above Q6.18, values sign-extended in
   * - Reciprocal q
     - 33 bits unsigned
     - At most 2^32
   * - Back-substitution accumulator
     - Q12.36 signed
     - Within 54 bits for N = 18
   * - Horner intermediate h
     - Q6.18 signed
     - Within 26 bits
   * - Bin centre eb
     - Q0.6 unsigned
     - 2b + 1

5 Regressor
===========

A capture pairs a forward output beat z(j) with the feedback beat that
observes it. The capture schedule, the queue and the tap latch are part of
the port behaviour and are given in the Pensford-DPD interface, section 7.
The regressor turns one tap-latch snapshot into a vector in one of two vector
buffers (working and spare) and then frees the snapshot. The elements are
formed serially, one per cycle.

The feedback envelope and its clamped forms are

.. math::

   e_y = y_I^2 + y_Q^2, \qquad
   c = \begin{cases} 32767 & e_y \ge 2^{30} \\ \lfloor e_y / 2^{15} \rfloor & \text{otherwise} \end{cases},
   \qquad
   c_2 = \left\lfloor \frac{c^2 + 2^{14}}{2^{15}} \right\rfloor

The feedback delay lines hold y and c for the 8 most recent feedback beats,
index 0 being the observing beat itself. They hold zeros after a core reset,
and beats before feedback beat 0 do not enter them. Branch k uses
y_k = y[t_k], c_k = c[d_k] and c_{2,k} = c_2 of c[d_k]. Each component P
(I or Q) of the vector is

.. math::

   u_{3k,P} = 8\,y_{k,P}, \qquad
   u_{3k+1,P} = \operatorname{rnd}(y_{k,P}\, c_k, 12), \qquad
   u_{3k+2,P} = \operatorname{rnd}(y_{k,P}\, c_{2,k}, 12), \qquad
   d_P = 8\,z_P

No saturation is needed because the elements stay within 2^18.

6 Estimator
===========

6.1 QR Update
-------------

An update folds one vector into store c. The state is R_ij for
0 <= i <= j <= N - 1 and p_i, which is kept as column N. The input is
a_0..a_{N-1} = u and a_N = d. With s = LAMBDA_SHIFT (clamped to 2 to 12), the
forgetting factor and the CORDIC gain compensation are

.. math::

   \operatorname{lam}(v) = v - \operatorname{rnd}(v, s), \qquad
   \operatorname{comp}(v) = \operatorname{sat}\bigl(\operatorname{rnd}(636751\, v, 20), 24\bigr)

so that the square root of lambda is 1 - 2^-s and 636751 / 2^20 is the
inverse of the CORDIC gain 1.6467602581. A micro-rotation of iteration t with
direction bit q uses the old x and y on both right-hand sides.

.. math::

   (x, y) \leftarrow \begin{cases}
   \bigl(x + \lfloor y / 2^t \rfloor,\ y - \lfloor x / 2^t \rfloor\bigr) & q = 0 \\
   \bigl(x - \lfloor y / 2^t \rfloor,\ y + \lfloor x / 2^t \rfloor\bigr) & q = 1
   \end{cases}

Row i, for i = 0 to N - 1, runs as follows. The 26-bit registers never
overflow for 24-bit inputs.

1. Boundary phase pass. (x, y) = (Re a_i, Im a_i). If x < 0, both are negated
   and h = 1, else h = 0. For t = 0 to 23, b_t = (y < 0) and the
   micro-rotation with b_t is applied. Then m = comp(x), which is real and
   not negative.
2. Boundary magnitude pass. (x, y) = (lam(Re R_ii), m). For t = 0 to 23,
   g_t = (y < 0) and the micro-rotation with g_t is applied. Then
   R_ii = (comp(x), 0).
3. Internal cells, for j = i + 1 to N (j = N is p_i). (x, y) = (Re a_j,
   Im a_j), negated if h = 1, rotated with b_0..b_23, and
   v = (comp(x), comp(y)). For each part P (Re, then Im),
   (x, y) = (lam(R_ij,P), v_P) is rotated with g_0..g_23, after which
   R_ij,P = comp(x) and a_j,P = comp(y). The new a_j is the input of row
   i + 1.

The truncation inside the CORDIC is the floor of the arithmetic shift, and
stored values are rounded half up and saturated by comp.

6.2 Row Schedule
----------------

The rotators are unrolled, one iteration per stage. One phase rotator serves
the boundary and the internal elements, and one magnitude rotator serves the
real and the imaginary part in turn, so one element is issued per two
cycles. The first internal element follows the boundary element by one issue
slot, iteration by iteration, and its result a_{i+1} is the boundary input of
row i + 1. This chain is a recursion that pipelining cannot shorten, and it
sets the row slot. Its parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - Step of the recursion
     - Cycles
   * - Half-plane step and 24 phase iterations
     - 25
   * - Phase gain compensation
     - 1
   * - Forgetting factor on R_ii and 24 magnitude iterations
     - 25
   * - Magnitude gain compensation
     - 1
   * - Memory and transport (store read data register, the hold that puts
       the imaginary part one cycle behind the real part, operand registers
       at the rotator inputs and the return of a_{i+1} to the phase rotator)
     - 6
   * - Row slot
     - 58

The row slot is fixed at 58 cycles for all K and all rows, within the 64
cycles per row that the design allows. Row i issues N - i + 1 elements
(the boundary, the internal elements and p_i) at one per two cycles, at most
2 (N + 1) = 38 cycles for N = 18, and the issue does not limit the slot.

6.3 Store Port per Row Slot
---------------------------

Row i reads N - i + 1 words of the store (R_ii to R_i,N-1 and p_i) and writes
the same words back. The reads are issued on odd cycles of the slot, two
cycles apart, and the writes on even cycles. A read and a write therefore
do not compete. In any 58-cycle window the estimator uses the port at most
2 (N + 1) times, that is 26, 32 and 38 times for K = 4, 5 and 6. At least 20
cycles of each slot remain for the cache controller and APB. The vector
comes from the regressor's buffer and does not use the store port.

6.4 Back-Substitution
---------------------

A solve on store c first reads all diagonals and compares them with the
threshold T = max(DIAG_MIN, 256). No coefficient is written unless all of
them pass.

.. math::

   \text{reject if } \operatorname{Re} R_{ii} < T \text{ for any } i \in [0, N-1]

A rejected solve raises STATUS.DIAG_LOW, writes nothing, logs SOLVE_REJECTED
and starts no refresh. Otherwise, for i = N - 1 down to 0,

.. math::

   q_i = \left\lfloor \frac{2^{40}}{\operatorname{Re} R_{ii}} \right\rfloor, \qquad
   \mathrm{acc} = 2^{18} p_i - \sum_{j > i} R_{ij}\, w_j

.. math::

   s_P = \operatorname{sat}\bigl(\operatorname{rnd}(\mathrm{acc}_P, 18), 24\bigr), \qquad
   w_{i,P} = \operatorname{sat}\bigl(\operatorname{rnd}(s_P\, q_i, 22), 24\bigr)

where the products and the accumulator are exact complex integers and P is
Re or Im. The solve writes w_0..w_{N-1} to store c and logs SOLVED, and it
may then start a refresh under the conditions of the Pensford-DPD interface
document, section 10.

6.5 Update and Solve Cycles
---------------------------

An update takes one row slot per row plus a constant for the start (the
vector and first store reads) and the end (the last row's final write and the
done pulse).

.. math::

   U(N) = 58\,N + 8

A solve is bounded by the diagonal check, N divisions of at most 34 cycles
(33 quotient bits and a load, counted at one bit per cycle), N (N + 1) / 2
multiply-accumulates (N (N - 1) / 2 products and N scalings by q_i) and a
pipeline latency of about 5 cycles per row. The divider retires two bits per
cycle and overlaps the products of its row. The measured solve is
therefore shorter, and the bound below is used for the budget.

.. math::

   S(N) \le (N + 3) + 34\,N + \tfrac{1}{2} N (N + 1) + 5\,N

A solve falls due after SOLVE_INTERVAL updates (I), and updates and solves
never overlap. The cycles per update per branch are therefore

.. math::

   C(K, I) = \frac{U(3K) + S(3K) / I}{K}

The figures for each K are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 14 14 14 14

   * - K
     - N
     - U
     - S bound
     - C at I = 16
     - C at I = 8
     - C at I = 7
     - C at I = 6
   * - 4
     - 12
     - 704
     - 561
     - 184.8
     - 193.5
     - 196.0
     - 199.4
   * - 5
     - 15
     - 878
     - 723
     - 184.6
     - 193.7
     - 196.3
     - 199.7
   * - 6
     - 18
     - 1,052
     - 894
     - 184.6
     - 194.0
     - 196.6
     - 200.2

The measured cycles of the RTL lie below these bounds. An update takes
58 N + 6 cycles (702, 876 and 1,050), and a written solve takes 442, 583 and
742 cycles at N = 12, 15 and 18. With these, SOLVE_INTERVAL = 5 already
keeps every K within 200 (197.6, 198.5 and 199.7 cycles per branch). The
workload run of the testbench measures 198 cycles per branch at K = 4 with
the reset interval of 8, and 198 at the minimum of 7 (run r06). These
figures include the capture stride that the testbench sets 2% and 16
cycles above one update and its share of a solve, so the design itself
needs about 190.

The budget is 200 cycles per branch. SOLVE_INTERVAL = 16 keeps all three K
within it with about 15 cycles to spare. Intervals from 7 up keep all
three within 200 by the bound, and 6 does so for K = 4 and 5 only, with
less than one cycle to spare. The register therefore holds 7 at least: a
write below 7 is stored, and read back, as 7. The reset value of 8 leaves
about 6 cycles per branch. The update alone takes 176, 176 and 175 cycles
per branch, nearly the same for all K, because its length grows with
N = 3K.

Every solve, commanded or due, written or rejected, restarts the interval
count. A solve commanded by COMMAND.SOLVE occupies the estimator for one
solve (442, 583 and 742 cycles at N = 12, 15 and 18), during which no update
starts, so each commanded solve adds that time once to the update schedule.
Software that commands solves more often than every seventh update gives up
the budget of 200 cycles per branch.

7 Cache Controller
==================

7.1 Initialization
------------------

After a core reset the controller initializes all four stores and all
tables. It writes one word into each store per cycle, 256 cycles in all, and
fills the K tables through their write ports in the same period. STATUS.
INIT_DONE is set a few cycles after the last write, about 265 cycles after
``rst_n`` rises. COMMAND.INIT re-initializes one store and leaves the tables
alone. The initial contents are listed below.

* All store words are 0, except R_ii = (16384, 0) (delta = 1/16) for i < N,
  p_0 = (16384, 0) and w_0 = (262144, 0).
* Every word of table 0 (both pages) is {Q = 0, I = 4096}, a unity gain,
  and every word of tables 1 to K-1 is 0. This equals the rebuild of the
  initial w, so the output with BYPASS cleared equals the input.
* The active page, the active configuration and the estimator
  configuration are 0.

The value of p_0 makes p = R w hold for the initial w (unity gain on branch
0, order 0), so a solve that runs before any real update returns unity
instead of zero. Updates with zero feedback keep w near unity but not
exactly at it, because the CORDIC passes of a zero row are exact only to
within their truncation. The testbench measured a drift of at most 0.24%
after six such updates and three solves, and holds it within 1%.

7.2 Table Rebuild
-----------------

A rebuild reads w_0..w_{N-1} of one store and evaluates the polynomial of
each branch k at the centre of each bin b (0 to 31), eb = 2b + 1 in Q0.6,
with one Horner evaluator. For each component P,

.. math::

   h_2 = w_{3k+2,P}, \quad
   h_1 = w_{3k+1,P} + \operatorname{rnd}(eb\, h_2, 6), \quad
   h_0 = w_{3k,P} + \operatorname{rnd}(eb\, h_1, 6), \quad
   G_P = \operatorname{sat}\bigl(\operatorname{rnd}(h_0, 6), 14\bigr)

The evaluator gives at most one gain per cycle. Bins are taken in order and
branches within a bin. Consecutive writes go to different tables, and each
table receives one write per K cycles. A table write waits for the forward
read at most two cycles, which is shorter than K, so the evaluator never
stalls. A rebuild writes all
32 bins of all branches into the standby page in 32 K cycles plus the
evaluator latency.

7.3 Carrier Change
------------------

A write of configuration c to CARRIER starts the sequence below, unless a
change is already in progress. A request made during a change is held as the
Pensford-DPD interface, section 10, describes.

1. The change becomes pending. The pending capture queue, the tap latch and
   the vector buffers that no running update is using are dropped, each
   capture being logged DROPPED. A refresh that has not flipped is
   abandoned. No update or solve starts while a change is pending or held.
2. If a solve is running on store c, the controller waits for it to end, so
   that it never reads a mix of old and new coefficients.
3. The controller reads w_0..w_{N-1} of store c through its store port. A
   running update on the same store does not write w and leaves at least 20
   cycles per slot to the controller.
4. The tables' standby pages are rebuilt as in section 7.2.
5. The page is toggled between two samples. FLIP_BEAT, the active
   configuration and the FLIP log entry are set, and the change ends.

The worst-case time from the core-side write of CARRIER to the flip is
derived below. The controller read allows N + 3 cycles plus up to 40 cycles
lost to a running update on the same store. The flip allows 2 cycles for the
last table write and up to 4 cycles to reach a sample boundary and register
FLIP_BEAT.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 14

   * - Part
     - K = 4
     - K = 5
     - K = 6
   * - Start and drop
     - 2
     - 2
     - 2
   * - Coefficient read, N + 3 + 40
     - 55
     - 58
     - 61
   * - Rebuild, 32 K + 6
     - 134
     - 166
     - 198
   * - Last write and flip
     - 6
     - 6
     - 6
   * - Change without waiting
     - 197
     - 232
     - 267
   * - With a wait for a solve on store c, S(N) added
     - 758
     - 955
     - 1,161
   * - Held behind another change that waited for a solve
     - 955
     - 1,187
     - 1,428

At most one solve can overlap a chain of changes, because none starts while a
change is pending or held. A change waits at most 260 cycles for an
initialization that runs, which is shorter than a solve, and an
initialization never starts while a change is pending. The largest figure,
1,428 cycles at K = 6, is within the budget of 2,000 cycles in all estimator
states.

7.4 Estimator Scheduling
------------------------

The controller starts an update when a full vector buffer exists, no update
or solve is running, INIT_DONE is set and no change is pending. The update
runs on the estimator configuration EST_CFG. A solve starts between updates
only, and never while a change is pending, when the updates folded into
EST_CFG since the last solve or move reach SOLVE_INTERVAL (7 at least), or on
COMMAND.SOLVE. Every solve, commanded or due, written or rejected, restarts
the interval count. From the core-side write of COMMAND.INIT, no update or
solve starts until the initialization has run.

The estimator moves when no update or solve is running and EST_CFG differs
from the active configuration. EST_CFG takes the active configuration, the
interval count restarts and any solve that was due on the old store,
counted or commanded, is cancelled. A move comes before an update or solve
that could start in the same cycle. Together with the rule that a refresh
follows only a solve of the active configuration, this keeps a model of the
old carrier out of the new carrier's tables.

8 Memories
==========

The nine macros are listed below. Both are single-port with one cycle of
read latency, no write mask, and read-before-write on a write cycle. Only a
typical timing view exists for them, and timing figures that rest on them
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 44

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - fakeram7_64x28
     - K
     - 14.63 x 6.0
     - Gains of one branch, address {page, bin}
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - One configuration (R from word 0, p from word 192, w from word 224)

R_ij (j >= i) is at word rowbase(i) + (j - i), with
rowbase(i) = i N - i (i - 1) / 2. R takes N (N + 1) / 2 words (171 at
N = 18). p_i is at word 192 + i and w_i at word 224 + i. Element 3k + o
belongs to branch k and envelope order o.

The project writes its own behavioural model of each macro, because the kit's
model ORs overlapping writes and gives X when the chip enable is low. The RTL
uses read data only in the cycle after a read.

Each store is reached through its arbiter in ``dpd_cfg_ram``. A requester
drives req, we, an 8-bit address and 48 bits of data, and is granted in the
same cycle. Read data is valid exactly 3 cycles after the granted cycle (the
arbiter registers the macro inputs, the macro reads, the arbiter registers
the output). The estimator is always granted, then the cache controller,
then APB. In each table a read by the forward path has priority over all
writes, and the rebuild has priority over APB.

9 Clocks, Resets and Clock Gating
=================================

9.1 Clocks
----------

The two clocks are asynchronous, and all registers are positive-edge
triggered.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 40

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - clk
     - 1.0 GHz
     - 100 MHz
     - All but the APB side of the crossing
   * - apb_pclk
     - 200 MHz
     - 100 MHz
     - APB slave and the APB side of the crossing

Each crossing is a two-flop synchronizer (``dpd_sync``) or a qualified
crossing whose data is held stable while a toggle crosses. The register file
lives in the ``clk`` domain, and each APB access sends a request toggle to
``clk`` and receives an acknowledge toggle back.

9.2 Resets
----------

Each reset is asserted asynchronously and released through its own two-flop
``dpd_reset_sync``, which ``test_mode`` bypasses. It is the only module with
an asynchronous reset, because no ASAP7 scan flop has one. All other
registers have a synchronous, active-high reset. The synchronized core reset
passes through a pipeline of three plain registers so that it times at
1 GHz, and units may register it once more for fan-out.

A core reset alone clears the forward pipeline, the estimator, the cache
controller and the core-side registers to their reset values (BYPASS = 1), and
the stores and tables are initialized again after it. An APB reset alone
clears the APB slave and the APB side of the crossing, while the core keeps
running on its current register settings. Either reset also clears the other
side of the crossing through a synchronizer, so that the APB side abandons a
half-made access. After an APB reset alone, an access that has reached the
register file is completed there whole, from its own address and data, and
the crossing starts no new request until the register file is idle. What
the ports show during and after each reset is given in the Pensford-DPD
interface, section 11.

The minimum lengths are derived from the paths that each reset must clear,
counted in cycles of each clock. One cycle is added wherever the asynchronous
edge may miss a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Path
     - rst_n
     - apb_presetn
   * - Own domain
     - 3 pipeline + 1 local + 1 clock gate + 1 clearing edge = 6 clk
     - 1 phase + 1 local + 1 clearing edge = 3 apb_pclk
   * - Other side of the crossing
     - 1 phase + 2 synchronizer + 1 local + 1 clearing edge = 5 apb_pclk,
       after the 3-cycle clk pipeline
     - 1 phase + 2 synchronizer + 1 local + 1 clearing edge = 5 clk
   * - Specified minimum
     - 32 clk and 6 apb_pclk
     - 6 apb_pclk and 32 clk

Each reset must be seen by both synchronizers and carries a minimum in
both clocks. Six apb_pclk cycles cover the slower side with one cycle of
margin and equal 30 clk cycles in functional mode. The clk minimum is rounded
up to 32 so that a reset counted in either clock alone meets both. The clock
gate enters the count because a gated unit must see one edge of its gated
clock while the reset is asserted, as section 9.3 explains.

After ``rst_n`` rises, the core reset falls after the two synchronizer stages
and the pipeline, and the initialization of section 7.1 follows. A reset
during the initialization restarts it from the first word, so the minimum
length does not depend on it.

9.3 Clock Gating
----------------

Each clock gate is an ICG cell (``ICGx1_ASAP7_75t_R``) behind
``dpd_clock_gate``. The regressor, the QR array, the back-substitution unit
and the rebuild datapath of the cache controller are gated off while idle.
The enable of each gate is the unit's own enable ORed with the pipelined core
reset, so that a unit whose clock is off still sees its synchronous reset
and cannot keep a stale write strobe. The test enable of the gates is
``scan_en``, which keeps the gated clocks running during scan shift. The wrapper
instantiates the kit cell directly, and simulation uses the project's own
latch-based model of that cell.

10 Scan
=======

The design uses full scan with 16 chains, stitched by location after the
first global placement. Chain 15 holds the ``apb_pclk`` registers and chains
0 to 14 hold the ``clk`` registers, balanced in length. The registers of the
two reset synchronizers stay off the chains. No chain ends on the first stage
of a synchronizer, to avoid a metastable value reaching ``scan_out``. In the
RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused. With about 13,500
clk registers on the chains (section 12) each clk chain holds about 900.

``test_mode`` is set to 1 for a whole test session. It bypasses the two
reset synchronizers, so that the resets follow their pins. ``scan_en``
selects the scan input of every scan flop and opens the test enable of every
clock gate. A pattern is shifted in with ``scan_en`` at 1 at the tester
period of 10 ns on both clocks. For the capture, ``scan_en`` falls after a
shift edge, one capture edge of each clock loads the functional inputs with
the clock gates on their own enables, and ``scan_en`` rises again before
the next shift edge. Shift mode times both transitions of ``scan_en`` at
the tester period, against ``clk`` alone (3.0 ns at most after the mean
``clk`` arrival, and no hold budget from it), and times the functional
paths of the capture at the same period. A capture at the functional clock
rate is not timed.

The ``scan_en`` pin drives one buffer beside the pin, and the scan-enable
pins hang on a buffer tree behind it. Its shortest branch must be slower
than the clock insertion of the latest flop less the mean, plus the 8 ps of
hold uncertainty, which is about 30 to 45 ps at FF.

11 Physical Design
==================

11.1 Outline
------------

The outline is a rectangle with an aspect ratio of 2.5:1, the long axis west
to east, at a starting utilization of 54%. The macro area is four stores of
702.2 um2 and K tables of 87.8 um2, which is 3,248 um2 with five tables and
3,160 um2 with four. The larger figure is kept until the trial synthesis
fixes K, because the difference is below 0.5% of the core. The core area is
derived from the cell area.

.. math::

   A_{\mathrm{core}} = \frac{A_{\mathrm{cells}} + 3248\ \mu\mathrm{m}^2}{0.54}, \qquad
   W = \sqrt{2.5\, A_{\mathrm{core}}}, \qquad H = W / 2.5

The trial synthesis gave 10,908 um2 of cells at K = 4 (run r01 and the
placement that followed), which with 3,160 um2 of macros and 54% gives a
core of 26,028 um2. Release 1.0 put this on the site and row grid as 4,786
sites by 373 rows with a margin of 2.16 um, a die of 262.764 x 105.030 um.

The SoC stacks the instances in a column at the die height. The height
must therefore be a whole number of rows (0.270 um), M4 tracks (0.048 um)
and M8 tracks (0.080 um), so that the rows, the M4 pins and the M8 supply
straps of every instance lie on the grid of the one below. The least common
multiple of the three is 2.16 um, and 105.030 um is not on that grid. The
candidates on it are compared below, with the starting utilization on the
trial synthesis's cells and the macros.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 16 22 20

   * - Die (um)
     - Margin (um)
     - Aspect
     - Die area (um2)
     - Core (um)
     - Starting utilization
   * - 262.764 x 105.030
     - 2.16
     - 2.502:1
     - 27,598.1
     - 258.444 x 100.710
     - 54.0%, height off the grid
   * - 259.200 x 103.680
     - 2.16
     - 2.500:1
     - 26,873.9
     - 254.880 x 99.360
     - 55.5%
   * - 260.766 x 105.840
     - 2.16
     - 2.464:1
     - 27,599.5
     - 256.446 x 101.520
     - 54.0%
   * - 259.200 x 103.680
     - 1.08
     - 2.500:1
     - 26,873.9
     - 257.040 x 101.520
     - 53.9%

Only the last meets 2.5:1, 54% and the die area of at most 27,600 um2
together, so the margin is 1.08 um (4 rows, 20 sites), which still holds
the endcaps, the pin access on M4 and the supply pins (run r09). The die is
259.200 x 103.680 um, 2,160 M4 tracks and 1,296 M8 tracks high, and the
core 4,760 sites by 376 rows (257.040 x 101.520 um). The outline is frozen.
A later netlist must fit it, and the floorplan stops when one needs more
than 58% of the core. The netlist of run r09 started at 53.9% and was
placed at 60.0%.

11.2 Floorplan
--------------

The data flow runs west to east. The north band holds the forward path, from
the input register at the west edge to the output register at the east edge.
The forward path is about 28% of the logic, which makes the band about
20 um high.
The south band holds the feedback front end, the regressor, the QR array, the
back-substitution unit and the cache controller.

The four stores stand in one row against the south core edge, below the QR
array, flush with the east core edge (x = 137 to 258 um in run r09). The
core edge lies half an M4 track off the track grid, so the stores stand
0.024 um above it, where their M4 pins meet the tracks. Every macro stands
on the M4 track grid. They are
placed in mirrored pairs whose pins face a shared channel of 16.4 um, which
leaves 14.26 um of tapped rows between the halos for the arbiter registers
and the hold buffers of the macro inputs. The K branch tables stand in a
column at a third of the width (x = 86 um), between the branch select stage
and the multipliers, centred on the boundary of the two bands with the cache
controller below them. The tables stand three M4 tracks (0.144 um) apart,
because the lowest read-data pin of each lies 0.048 um above its edge and M4
needs 0.072 um to the obstruction of the table below. The APB slave and the crossing sit at the west edge between the
forward and feedback input groups.

11.3 Pins
---------

All pins are on M4. The north and south edges carry no pins, because they
abut the neighbouring instances. The pin sides are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 58

   * - Edge
     - Pins
   * - West
     - ``fwd_in_*`` in the north band, ``clk`` at the middle, the APB
       group, ``apb_pclk``, resets, ``scan_en``, ``test_mode`` and
       ``scan_in`` around the middle, ``fb_in_*`` in the south band
   * - East
     - ``fwd_out_tdata[i]`` at the y offset of ``fwd_in_tdata[i]``,
       ``fwd_out_tvalid`` at that of ``fwd_in_tvalid``, ``scan_out`` in the
       south half
   * - North, south
     - None

The west edge carries 171 pins and the east edge 49. Every pin is centred
on an M4 track (0.012 um plus a multiple of 0.048 um from the south edge of
the die). The die height is a whole number of tracks, so the pins of all
eight instances in the column lie on one track grid.

11.4 Power Grid
---------------

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps at 5.4 um,
M7 straps at 21.6 um, and M8 and M9 straps that are the block's supply
pins. The M9 straps run the full height at a pitch of 21.6 um and at the
same x in all instances, so they join across the stack by abutment. The M8
straps run from the west to the east edge, where the top's grid joins them.
Each net repeats at 5.76 um, which is 72 M8 tracks and divides the die
height into 18 positions, so the M8 pins of the column keep one pitch from
instance to instance. Each strap is centred on an M8 track. The straps must
lie inside the core, so VSS fills all 18 positions and VDD 17, and the
empty VDD position at the north edge recurs in every instance. M8 carries
no signal, so its density costs no routing track.

Each macro has a grid of its own over its outline. M5 straps at 2.16 um
cross its M4 supply stripes, and M6 and M7 straps (2.16 um over the tables,
4.32 um over the stores) take the current to the M8 straps, which cross
every macro at their pitch. These grids have no halo, so the core straps
reach the rows beside each macro.

The static IR drop must be at most 2% per rail, that is 14 mV at 0.7 V. This
is this level's share, measured from the block's own M9 supply pins,
because the drops of the SoC grid and of this block add. The current comes
from the workload run. The block draws about 60 mW at TT, of which each
table takes about 3.4 mW (its Liberty power and an allowance of 0.6 mW) and
each store about 4.8 mW (2.0 mW allowance). The column of four tables
therefore carries about 39 uW/um2 on 351 um2, against 2.2 uW/um2 for the
whole block. With only the core grid this column dropped 30.8 mV (run r04),
nearly all of it on the M6 and M7 straps around it. With the macro grids
the drop is about 5 mV on either rail (run r05). On the outline of section
11.1 the sign-off command reads 6.8 mV (0.97%) on VDD and 4.3 mV (0.62%) on
VSS, fed over the 36 M9 pin shapes of each rail alone (run r10).

11.5 Spare Cells
----------------

A released block gets metal-only changes, so spare cells are placed with
the logic. There are 58 groups of ten gates and two scan flops, 870 cells
with their tie cells, or 1.1% of the cells. Each group holds two NAND2, two
NOR2, two INV, a BUF, an AOI21, an OAI21 and an XOR2 of the x1 and x2
sizes, and two SDFHx1. The groups stand on a 12 by 6 grid over the core,
whose points lie 21.42 um apart from west to east and 16.92 um from south
to north on the core of 257.040 x 101.520 um. Points within 3 um of a macro
are left out, so that 35 groups lie in the north half and 23 in the south
half (run r09), and the legalizer puts each group in the free sites nearest
its point. All inputs are tied low through tie cells
of the group. The gates and ties are dont_touch. The flops hang on ``clk``
and are balanced by the clock tree, so that a change can use them without a
new clock route. Their instance names begin with ``spare_``. Unused spare
flops stay off the scan chains, and the flop that release 1.2 uses is
stitched (section 13.7).

11.6 Clock Tree
---------------

The clock enters at the middle of the west edge and runs east along a trunk
on M6 with strong buffers. The farthest registers are about 276 um from the
pin (230 um east and 46 um north or south). The kit's extraction gives M6
about 12 ohm/um against 51 ohm/um for the default clock wire, so the trunk's
wire delay is about 40 ps instead of about 150 ps. Clock gates stand at most
one level below the trunk, and the SRAM clock pins hang on the register tree
rather than on a separate macro tree. The planned insertion at the slow
corner is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 16

   * - Segment
     - Delay (ps)
   * - Pin and root buffer
     - 25
   * - Trunk, 230 um of M6 with repeaters
     - 100
   * - Branch north or south and its buffer
     - 40
   * - Clock gate or branch buffer
     - 45
   * - Two levels of leaf buffers
     - 75
   * - Leaf wires to register and SRAM pins
     - 15
   * - Total, planned
     - 300

The insertion delay must be at most 350 ps and the skew at most 80 ps at
each corner. The routed tree of run r10 has 277, 209 and 170 ps of
insertion and 44, 34 and 28 ps of skew at SS, TT and FF. The ``apb_pclk`` tree serves only the west-edge APB logic.

11.7 Cells and Routing
----------------------

SLVT cells must be at most 28% of all cells, for the leakage budget of the
radio unit. Signal routing uses M1 to M7, and M8 and M9 carry only the grid.

12 Cell Estimate
================

The table below is an estimate made before synthesis from the arithmetic
widths and register counts of each unit. Synthesis replaces it, and the
figures per unit from the trial synthesis are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 12 12

   * - Unit
     - Basis of the estimate
     - Registers
     - Cells at K = 4
     - Per added branch
   * - dpd_basis_fwd
     - Two 16 x 16 squares, 32-bit adder, 296 delay-line registers
     - 450
     - 1,300
     - 0
   * - dpd_branch and dpd_lut_ram
     - Four 16 x 14 multipliers, 8-to-1 selects, write holding register,
       3,000 per branch
     - 2,000
     - 12,000
     - 3,000
   * - dpd_branch_sum
     - Complex adder tree of K 31-bit terms, rounding, bypass path
     - 300
     - 1,300
     - 300
   * - dpd_basis_fb
     - Two squares, 376 delay-line registers, 8 x 64 queue, tap latch,
       32 x 62 log and its read multiplexer
     - 3,450
     - 7,100
     - 10
   * - dpd_regressor
     - Two 16 x 15 multipliers, a 15 x 15 square, two vector buffers of
       (N + 1) x 48 bits
     - 1,450
     - 3,400
     - 400
   * - dpd_qr_array
     - Two 24-stage rotators of 26 bits, three constant multipliers,
       forgetting factor, sequencer
     - 2,900
     - 14,400
     - 100
   * - dpd_backsub
     - Radix-4 divider, four 24 x 24 multipliers, 24 x 33 scaling, w
       registers
     - 1,000
     - 5,800
     - 250
   * - dpd_cache_ctrl
     - Coefficient registers of 3K x 48 bits, Horner evaluator of four
       7 x 26 multipliers, sequencers
     - 900
     - 3,500
     - 200
   * - dpd_cfg_ram (4)
     - Arbiters, registered macro inputs and outputs, half-word merge
     - 760
     - 1,800
     - 0
   * - dpd_apb, dpd_cdc, dpd_regs
     - Crossing registers, 250 register bits, read multiplexer
     - 450
     - 1,800
     - 10
   * - Resets, synchronizers, clock gates
     -
     - 20
     - 50
     - 0
   * - Total
     -
     - 13,700
     - 52,450
     - 4,270

Timing repair and buffering usually add 5 to 10% at placement, which gives
about 55,000 to 58,000 placed cells at K = 4 and about 60,000 to 62,000 at
K = 5, so K = 4 is nearest 50,000. If the trial synthesis at K = 4 is still
well above 50,000, the planned size is corrected to the measured count, and
the design is neither cut nor padded.

The trial synthesis gave 77,236 cells at K = 4 with the hierarchy kept
(74,805 flat, 15,539 registers), and placement 78,318. The estimate above
missed mainly the feedback front end, whose capture log and queue are held
in flip-flops (15,261 cells against the estimate), and the registers that
are kept equal from reset. K = 4 is therefore kept, and the planned size is
corrected to about 78,000 placed cells, within the ceiling of 100,000 in the
limits.

13 Release 1.2 Change
=====================

13.1 Revision
-------------

Release 1.2 turns STATUS[7], which reads 0 in release 1.1, into the sticky
flag OUT_CLIP, which records that the saturation of section 3.2 has clamped
an output sample. ID[15:8] changes from 0x01 to 0x02, so ID reads
0x50440200 + K (0x50440204 at K = 4) where release 1.1 read
0x50440100 + K. The register view of both releases is given in the
Pensford-DPD interface, section 6. The change is made on the spare cells of
the 1.1 layout with metal alone, and the RTL, testbench and model of release
1.1 are kept as they are, with the change applied to a copy of them as a
patch.

13.2 Detection
--------------

The S12 registers ``sum_re[33:0]`` and ``sum_im[33:0]`` hold the branch sum
with the rounding constant 2^11 already added, and S13 takes bits 33 to 12
of each as the rounded value of section 3.2. That value lies within -32768
to 32767 exactly when bits 33 to 27 of the sum are all equal, and S13 clamps
the component in every other case. A beat therefore sets the flag when

.. math::

   c(s) = \lnot\bigl(s_{33} = s_{32} = \dots = s_{27}\bigr), \qquad
   \mathrm{set} = v_{12} \land \bigl(c(\mathrm{sum\_re}) \lor c(\mathrm{sum\_im})\bigr)

where v_12 is ``valid_pipe[7]``, the valid bit of S12. The sum registers load
in every cycle, and in the idle cycles between beats they hold sums of no
beat, which v_12 keeps out. In bypass the sum is x(n) times a unity gain plus
the rounding constant, which is always within range, so BYPASS never sets
the flag.

The flag is set at the clock edge after the sum is registered at S12, the
edge that loads S13, which is four cycles before the beat leaves on
``fwd_out`` at S17. The detection only adds loads to the S12 registers, and
the forward path keeps its function and latency.

13.3 Flag
---------

The flag is held in a spare scan flop, SDFHx1, which has no reset pin and
only an inverted output. Its sticky behaviour and the synchronous core reset
are formed by gates on its D input.

.. math::

   \mathrm{flag}^{+} = \lnot\mathrm{rst} \land \bigl(\mathrm{set} \lor (\mathrm{flag} \land \lnot\mathrm{clear})\bigr)

Here rst is the core reset of the register file, and clear is a write to
STATUS with bit 7 at 1 in the cycle in which the register file takes it. A
set in the same cycle as a clear wins, as for DIAG_LOW and LOG_OVERFLOW. An
APB reset does not reach the register file (section 9.2), so it leaves the
flag. The read multiplexer puts the flag on bit 7 of the read data register
for a STATUS read, and bits 9 and 8 of the ID value change from 0 and 1 to
1 and 0. The change thus touches the next state of the flag and bits 9 to 7
of the read data register (``reg_rdata[9:7]``) alone.

13.4 Spare Cells
----------------

The change is built from the spare cells of section 11.5. They are 58
groups on a grid of 21.42 x 16.92 um, each with two NAND2, two NOR2, two
INV, a BUF, an AOI21, an OAI21, an XOR2, two SDFHx1 and its tie cells. An
input of a spare gate that the change uses is lifted off its tie cell and
wired to its new net, and the inputs left over stay tied. The flag flop is
``spare_10_flop0``, at (54.86, 27.00) um beside the S12 registers of the
real component. The cells used in run r12 are listed below by group. No
spare BUF or INV was needed for hold or slew.

.. table::

   =====  ===================  ====================================================
   Group  Place (um)           Cells and use
   =====  ===================  ====================================================
   10     54.5, 26.4           SDFHx1 flag, NOR2 real clamp, NAND2 either clamp,
                               NOR2 flag kept, AOI21 set or kept
   11     75.9, 26.3           NOR2 imaginary clamp, INV valid, NOR2 reset on D
   20     118.8, 43.4          NOR2 init_done and no reset, INV and AOI21 bit 8,
                               INV and OAI21 bit 7
   26     75.9, 60.4           NOR2 clearing write
   27     118.8, 60.4          NOR2 address bits 1 and 0, two NAND2 and a NOR2 of
                               the ID decode, AOI21 and INV bit 9, INV STATUS read
   =====  ===================  ====================================================

In all, 21 cells: eight NOR2, three NAND2, five INV, three AOI21, one OAI21
and one SDFHx1, of the 580 spare gates and 116 spare flops.

13.5 Masks
----------

Only M2 to M5 and V1 to V4 may change. No cell is added, removed, moved or
resized, so the base layers are the same, fill included, and M6 to M9 and V5
to V8 keep every shape, the M6 clock trunk among them. The nets of the
change are routed in a session of their own on the 1.1 DEF with every other
net held, and spliced into that DEF, from which the GDS is streamed. The
change reroutes 52 nets (run r12): 21 new nets, 21 nets of release 1.1
that gain or lose a pin, and ten tie nets of the spare groups that lose
inputs. A net of release 1.1 is taken only where its wiring lies on M2 to M5,
so that rerouting it leaves M6 and above as they are. The masks that differ
from release 1.1 are M2 to M5 and V1 to V4, all eight of them (run r12).

13.6 Timing
-----------

Every path of the change starts and ends at a ``clk`` register and has a
whole cycle. The long runs are those from the flag to the read data register
for the STATUS read and from the register file's clearing write back to the
flag, and each is a single register-to-register path of 1 ns. The flag
flop hangs on the clock tree of release 1.1, which the change does not
alter. The worst slack of the changed paths in run r12 is +143.0 ps for setup at
SS, on the clearing write to the flag, and +20.1 ps for hold at FF, on the
chain hop into the flag flop.

13.7 Scan
---------

The flag flop is stitched into a ``clk`` chain by metal, because every
functional register but those of the reset synchronizers is on a chain
(section 10), and a flop off the chains would leave the flag untested. It
joins chain 12, one of the six chains of 1,029 flops, so that chains
0 to 14 still hold 1,029 or 1,030 flops each. The flop's scan input takes
the chain and its scan enable joins the scan-enable tree. SDFHx1 has only an
inverted output, so every stage inverts, and the joined chain, now of 1,030
flops, delivers its input at ``scan_out`` where it delivered the complement
in release 1.1. The chain table is given in the Pensford-DPD integration
notes, section 10.

14 Release 1.3 Change
=====================

14.1 Threshold Swap
-------------------

Release 1.3 lowers the block's leakage, for the budget of the radio unit
that section 11.7 serves, without a change of function, placement or
wiring. Each of the kit's standard cells comes in SLVT, LVT and RVT
versions of the same size, site, pins and obstructions, which differ only
in the threshold implant (layer 97 for SLVT and 98 for LVT, none for RVT).
A cell of the routed 1.2 layout whose paths have slack to spare takes the
twin of a higher threshold in its place, so that only the implant masks
change. An LVT cell leaks about one sixth of an SLVT cell at SS, 100 C, and
an RVT cell about one sixth of an LVT cell.

14.2 Candidates and Order
-------------------------

Every standard cell is a candidate, the flops among them, except the
following:

.. table::

   ===============================  ==============================================
   Cells kept                       Reason
   ===============================  ==============================================
   clock buffers, inverters, gates  the clock tree, its insertion and skew are
                                    those of release 1.2
   tie cells                        no path through them, and almost no leakage
   fill, decap and tap cells        no Liberty view, so no modelled leakage
   RVT cells                        already at the highest threshold
   ===============================  ==============================================

The unused spare cells are RVT from release 1.1 on. The cells that release
1.2 took from the spares are ordinary logic here. Each swap moves a cell one
threshold step (SLVT to LVT, or LVT to RVT). The candidates are taken in the
order of leakage saved per ps of delay added, from the kit's SS figures, and
a swap is kept only where the setup guard below still holds in the timer.
An SLVT cell that has taken LVT may then take a second step to RVT in the
same way. Every batch of 2,000 candidates is timed again in full, and the
result is timed in both modes at SS, TT and FF, one corner a session; a
swap on a path that breaks a guard there is undone.

14.3 Guards
-----------

The swap keeps the following guards, timed with the sign-off parasitics of
the 1.2 layout, which the swap does not change:

.. table::

   ==============================  ================  ===========================================
   Check                           Guard             Reason
   ==============================  ================  ===========================================
   setup at SS, functional mode    >= +20 ps         room for a later metal change and for the
                                                     top's flat timing
   setup, shift mode               >= 0              the tester's clock of 10 ns
   hold at FF, both modes          no worse than     the top's flat timing reads hold inside a
                                   release 1.2       block a few ps worse than the block alone
   hold at SS and TT, both modes   >= +8.7 ps        the same margin as at FF
   slew, capacitance and fanout    no fault          as in release 1.2
   ==============================  ================  ===========================================

Release 1.2 holds +8.7 ps of hold at FF in both modes. The swap itself keeps
+21 ps of setup, one picosecond over the guard, for the difference between
its timer and sign-off's. The port budgets of the Pensford-DPD interface,
section 3, and the insertion delay, skew and SLVT share of sections 11.6 and
11.7 hold as in release 1.2.

14.4 Masks
----------

No cell is added, removed or moved and no net is rerouted, so every routing
and via layer (M1 to M9, V0 to V8) keeps every shape. Only layers 97 (SLVT)
and 98 (LVT) may change. The twins of every master draw the same polygons
on every other layer. In 18 masters (AOI21x1, OAI21x1, AO21x1, AO21x2,
BUFx10, AO222x2, OA222x2 and eleven xp cells) the LVT and SLVT layouts carry
a second copy of some M1 pin labels (text on 19/251) at the same place,
which the RVT layout does not, so a swap to RVT removes those copies. The
names and places of the labels are the same in all three. The abstract is
that of release 1.1.

15 1.2 GHz Grade
================

15.1 What Stays and What Differs
--------------------------------

The 1.2 GHz grade is a second implementation of the release 1.2 function
(OUT_CLIP, ID 0x50440204), synthesized and laid out afresh from the release
1.2 sources at a clk period of 833 ps (1.2005 GHz; 833 ps is stricter than
5/6 ns). Pins, outline, LEF abstract, column grid, register map, software
and cycle schedule are those of release 1.2: latency 16, an update in at
most 200 cycles a branch, and the carrier change of section 7.3. apb_pclk
(5 ns), scan shift (10 ns), uncertainty (30 ps setup, 8 ps hold), derates
(5%) and the outside port budgets in ps (450, 550, 500 ps and 2.5 ns) are
those of the 1.0 GHz grade. The grade's functional constraints set the
period and read the 1.0 GHz text, so that the two cannot drift apart. The
1.0 GHz grade (releases 1.1, 1.2 and 1.3) stays as it is.

15.2 Closure Plan
-----------------

The steps are taken in order of cost, each only where the one before does
not close the grade.

1. Synthesis at 833 ps. The synthesis tool chooses the form of each adder
   and product from the clock, so at 833 ps it builds the sums that limit
   the 1.0 GHz grade (the back-substitution's second product among them)
   with wider carry networks of its own accord. The starting utilization
   is held at 54.0% of the frozen core (10,931 um2 of cells beside
   3,160 um2 of macros), as release 1.1 started at 53.9%; speed comes from
   structure and threshold, not from upsizing at synthesis, and the
   synthesis takes its most effort with the area goal, which trades the
   time to spare for area. Its layout estimate prices SLVT at 1% over its
   twin rather than 4%, since the twins share a footprint, and puts no
   price on input-pin load, so that the inverters on flop outputs merge
   into AOI and OAI cells. The grade then starts at 53.98% (10,926.5 um2
   of cells, run r20). The 58% floorplan stop stays.
2. A threshold plan. SLVT is placed where slack needs it, and is held to
   the 28% of section 11.7: the threshold report runs after placement
   repair, clock tree repair and routing repair, and each stage stops
   above 28%. Fill and decap cells, which carry no timing and whose
   leakage is not modelled, are RVT: the filler placer matches each gap's
   implant to its neighbours, so it places over all three thresholds and
   the cells then take their RVT twins, which have the same outline and
   metal.
3. The floorplan of section 11 first. Macros or the lower grid move only
   where a report shows a path across them.
4. An RTL change only for a named failing path that steps 1 to 3 can't
   close: a cycle-exact restructure inside a stage, as a patch of the
   grade's own applied to its copy of the sources, never to the 1.0 GHz
   sources. Every port and register-file event keeps its cycle, and the
   model and the locked testbench pass on it at 1.0 and 0.833 ns.
5. Detailed routing starts only with setup within about 5% of the period
   and no global-route overflow over the real tracks.

15.3 Threshold Swap of the Grade
--------------------------------

After routing, the threshold swap of section 14 runs as the grade's last
stage, with guards of its own. Setup at SS in the functional mode keeps at
least the grade's routed figure or +10 ps, whichever is lower, plus the
measured difference between the swap's timer and sign-off's: a grade that
routes at a few picoseconds can't keep the 1.0 GHz grade's +20 ps, and the
+10 ps leave room for a later metal change. Hold floors are the grade's own
routed figures at each corner, since the top's flat timing reads hold
inside a block a few picoseconds worse than the block alone. The values are
given in section 15.5.

15.4 Interfaces and Resets
--------------------------

Inside the block the port paths keep 383 ps (fwd_in), 283 ps (fb_in) and
333 ps (fwd_out) before uncertainty, which a register at the pin meets. The
registers on port paths must lie within 41.65 ps (5% of the period) of the
mean clock arrival at the clk registers, at SS, TT and FF. Insertion delay
is at most 350 ps and skew at most 80 ps at each corner, as in section
11.6, so the top can balance either grade in the same column.

Every fwd_in and fb_in bit has exactly one first register and every fwd_out
bit one last register, 99 in all. Run r22 read their arrival midway between
early and late, with the routed parasitics, against the mean of the 15,571
clk registers (macros and clock gates left out). The worst register of each
interface is listed below.

.. table::

   ===========  =========  ========  ========  ========  ==========
   Interface    Registers  SS (ps)   TT (ps)   FF (ps)   Offset
   ===========  =========  ========  ========  ========  ==========
   fwd_in       33         259.3     197.8     162.6     6.16 ps
   fb_in        33         260.0     198.3     163.0     6.58 ps
   fwd_out      33         259.7     195.2     158.8     4.90 ps
   mean, all    15,571     254.8     191.9     156.4
   ===========  =========  ========  ========  ========  ==========

The worst register is ``u_fb.fb_data_a[3]``, 6.58 ps from the mean, well
inside the limit.

The clock report of the routed layout gives the insertion and skew of clk
below, counted over the register and SRAM clock pins.

.. table::

   ======  ==========  ========  ==========
   Corner  Insertion   Skew      Earliest
   ======  ==========  ========  ==========
   SS      275.4 ps    42.7 ps   232.8 ps
   TT      206.9 ps    32.4 ps   174.5 ps
   FF      168.1 ps    26.5 ps   141.6 ps
   ======  ==========  ========  ==========

A two-flop synchronizer on clk gets one 833 ps period to settle, less the
first stage's clock-to-output, the logic between the stages and the second
stage's setup. The layout builds every dpd_sync stage from
SDFHx1_ASAP7_75t_L (LVT) and every dpd_reset_sync stage from
DFFASRHQNx1_ASAP7_75t_R (RVT), which the swap moves to LVT (section 15.5). Run r22 timed each first stage to its second
with the routed parasitics and without derates or uncertainty, since the
settling window is a physical time. The clk synchronizers at SS are listed
below. The request synchronizer is the shortest, because its synchronous
clear puts an inverter and an AND3 between the stages.

.. table::

   ===================  ===========  =======  =======  ========  ========
   Synchronizer         Clock to Q   Logic    Setup    Skew      Settle
   ===================  ===========  =======  =======  ========  ========
   u_req_sync           65.7 ps      56.6 ps  23.6 ps  -4.9 ps   682.2 ps
   u_core_rst_back      66.9 ps      17.8 ps  23.2 ps  -14.0 ps  711.2 ps
   u_apb_rst_core       67.3 ps      17.9 ps  23.1 ps  -0.5 ps   724.1 ps
   u_core_reset_sync    93.5 ps      19.2 ps  21.3 ps  -0.3 ps   698.8 ps
   ===================  ===========  =======  =======  ========  ========

The MTBF that follows from these windows is given in section 15.6.

At 833 ps, 32 clk cycles are 26.7 ns: less than the 6 apb_pclk cycles
(30 ns) that rst_n must also cover, and less than the rst_n path count of
section 9.2 (3 clk + 5 apb_pclk, 27.5 ns). The grade's rst_n minimum is
therefore 36 clk cycles (6 apb_pclk); a reset counted in clk alone must
count 36.

The four-state reset test holds rst_n for 36 clk at 833 ps. In run r22 it
passed on the grade's RTL and on its routed netlist, with resets released
at 29,988 ps after 36 clk and 6 apb_pclk edges, 938 valid beats, 3 reads
and no fault. The copy of the RTL whose output register keeps
fwd_out_tvalid through reset failed the same test, as it must.

15.5 Threshold Swap Guards
--------------------------

The grade's swap is timed on the parasitics that sign-off extracts from the
grade's routed layout, which the swap does not change. Its timing check
applies the swaps, reads those parasitics and then the constraints, one
mode and corner a session, as sign-off does. The order matters because the
port budgets take as reference the register nearest the mean clock arrival
at the moment the constraints are read. Read before the parasitics and the
swaps, as the release 1.3 check still does, that register and its arrival
came from an unannotated and unswapped clock tree. On the swapped grade of
run r24 the check then read hold at FF as +8.37 ps where sign-off read
+5.1 ps, and on the routed layout +6.8 ps where sign-off reads +2.4 ps
(run r27).

In that order the timer reads the unswapped layout of run r27 as follows,
against a sign-off run of the same layout, in ps. Hold is the same in
both modes.

.. table::

   ===================  =========  ========  ==========
   View                 Timer      Sign-off  Difference
   ===================  =========  ========  ==========
   setup, func SS       +50.3      +50.4     -0.1
   setup, func TT       +122.4     +123.8    -1.4
   setup, func FF       +157.6     +156.5    +1.0
   hold, SS             +25.4      +25.4     0.0
   hold, TT             +14.1      +15.5     -1.4
   hold, FF             +3.5       +2.4      +1.0
   ===================  =========  ========  ==========

The remaining differences of up to 1.4 ps come from the choice of the
reference register among those within a picosecond of the mean, and from
the driver that sign-off puts on the clock ports. The guards below are set
in the timer's terms. A guard given as a figure adds the difference where
the timer reads above sign-off. Setup at SS reads 0.1 ps below sign-off,
so it keeps +10 ps with no allowance, and a difference measured on one
path is not taken as room. The difference is measured by
``make g1200-swap-start`` against a whole sign-off run of the unswapped
layout, which a fresh build does not have. The hold floors are the
unswapped layout's own worst hold in each mode and corner, from a session
of the same check without swaps, so that a rebuilt layout brings its own
floors. Floor and swapped figure are then both the timer's, and its
difference to sign-off cancels.

Flops are swapped like the other cells, except the 16 synchronizer stages,
which stand in LVT as the guard below requires. A flop's
threshold sets the load of its clock pin (0.540 fF for SDFHx1 in LVT,
0.520 fF in RVT), so some 13,000 flop swaps move the clock arrivals, the
mean arrival and with it the reference register of the port budgets. Hold
on the fb_in paths at FF then moves by up to 2 ps from round to round with
no swap on the path to undo. Because floor and swapped figure are both the
timer's, the rounds settle: three in run r27, and the grade allows five.
Holding every register at its routed master settled in one round but kept
645.6 uW of standard-cell leakage at SS, where swapping the flops too gives
379.4 uW (runs r27, r29).

.. table::

   ==============================  ============  ============================================
   Check                           Guard         Reason
   ==============================  ============  ============================================
   setup at SS, functional mode    >= +10 ps     the lower of the routed +50.4 ps and +10 ps,
                                                 room for a later metal change
   setup, other modes and corners  >= 0
   hold at SS, both modes          >= routed     the unswapped layout's worst hold at SS
                                                 (+25.4 ps in run r27)
   hold at TT, both modes          >= routed     the same at TT (+14.1 ps)
   hold at FF, both modes          >= routed     the same at FF (+3.5 ps; sign-off +2.4 ps)
   synchronizer stages             LVT           each of the 16 stages in LVT, which meets
                                                 the MTBF requirement of section 15.6 where
                                                 RVT does not
   slew, capacitance and fanout    no fault      as in release 1.3
   SLVT share, final layout        <= 28%        section 11.7
   ==============================  ============  ============================================

Candidates, order and steps are those of section 14.2. A swap on the worst
path to a failing endpoint is held at its routed master in the next round,
and so is a swapped register on a clock leaf net of that path: its clock
pin loads the leaf buffer, so the swap moves the clock arrival of the
other registers there, an input delay's reference register among them.
The 12 stages of the two-flop synchronizers are routed in LVT and held
there from the first round. The 4 stages of the reset synchronizers are
routed in RVT and are moved to their LVT twins in every round.

15.6 Synchronizer MTBF
----------------------

The MTBF of every synchronizer of the column of eight instances together
must be at least 1,000 years at SS, 0.63 V and 100 C. The column is the
unit that the SoC fails as a whole, and the slow corner is where a latch
regenerates slowest, so a figure that holds there holds at every corner
and in every instance. The requirement applies to both grades.

The MTBF of one synchronizer is exp(t/tau) / (T0 f_clk f_data). The
settling window t is the first stage's clock period less its
clock-to-output, the logic to the second stage and that stage's setup, as
section 15.4 describes, timed on each layout without derates or
uncertainty. tau and T0 were measured on the PDK's transistor models and
extracted cell netlists by a sweep of the data-to-clock offset about the
balance point (run r26). T0 is the window of offsets that delays the
output by more than its normal clock-to-output, extrapolated to zero
extra delay. The worst of the data edges is taken, and for DFFASRHQNx1 the
release of SETN, which the reset synchronizer's first stage sees (its D is
tied). The table below lists tau and T0 in ps.

.. table::

   =================  ===========  ===========  ===========
   Cell, threshold    SS           TT           FF
   =================  ===========  ===========  ===========
   SDFHx1, LVT        12.7 / 4.8   8.1 / 2.6    5.3 / 2.9
   SDFHx1, RVT        22.6 / 6.2   13.7 / 3.1   7.8 / 2.3
   SDFHx1, SLVT       11.3 / 3.8   7.0 / 3.0    5.5 / 2.0
   DFFASRHQNx1, LVT   15.2 / 41.0  9.6 / 27.8   6.7 / 22.6
   DFFASRHQNx1, RVT   25.0 / 33.8  15.2 / 22.8  9.1 / 28.6
   DFFASRHQNx1, SLVT  13.5 / 35.6  8.8 / 30.3   6.8 / 15.1
   =================  ===========  ===========  ===========

The event rates are upper bounds taken from the interface. A request or
acknowledge toggles at most once an APB access, and an access takes at
least two apb_pclk cycles, so f_data is 100 MHz. A reset is released at
most once for each assertion of at least 30 ns (section 9.2), and the
reset states that cross follow the resets, so f_data is 33.3 MHz for every
reset synchronizer. Neither this specification nor the integration notes
bound the interval between resets, so the requirement holds for any reset
sequence at the pins.

The column MTBF of each layout follows, in years, with the synchronizer
that limits it at SS (run r28, ``make sync-mtbf``, run r33 for release 1.5
and run r36 for release 1.6). Each layout is timed on its own parasitics.

.. table::

   ==================  ==========  =========  =========  =====================
   Layout              SS          TT         FF         Limiting at SS
   ==================  ==========  =========  =========  =====================
   release 1.1         4.2         7.3e11     7.1e31     u_core_reset_sync
   release 1.2         4.2         7.3e11     7.1e31     u_core_reset_sync
   release 1.3         3.75        7.2e11     7.1e31     u_core_reset_sync
   grade, routed       0.0043      1.0e7      3.5e23     u_core_reset_sync
   grade, final        2.0e6       1.4e20     1.5e36     u_core_reset_sync
   release 1.5         1.5e11      6.2e27     1.1e47     u_core_reset_sync
   1.6, 1.0 GHz grade  1.6e11      6.4e27     1.1e47     u_core_reset_sync
   1.6, 1.2 GHz grade  2.0e6       1.4e20     1.4e36     u_core_reset_sync
   ==================  ==========  =========  =========  =====================

Every layout before the grade's swap misses at SS. The reset synchronizers
are built from DFFASRHQNx1 in RVT, whose tau of 25.0 ps leaves
u_core_reset_sync at 33.6 years for one instance at 1.0 GHz and 0.034
years at 833 ps. In release 1.3 the request synchronizer, moved to RVT by
its swap, adds 347 years for one instance at 100 MHz, so that release
misses even with no reset at all. In LVT the same stages meet with orders
of magnitude to spare. The grade's swap therefore puts every synchronizer
stage in LVT (section 15.5), and its final layout meets the requirement
with u_core_reset_sync at 1.6e7 years for one instance. ``make g1200-sync``
stops the grade's build below 1,000 years. The 1.0 GHz releases are listed with their
figures in the release notes and are not changed here.

16 Release 1.5 Synchronizer ECO
===============================

16.1 Change
-----------

Release 1.3 misses the MTBF requirement of section 15.6 through its 16
synchronizer stages, which are RVT: the four DFFASRHQNx1 stages of the
reset synchronizers as routed since release 1.1, and the 12 SDFHx1 stages
of the two-flop synchronizers, which its swap moved from LVT. Release 1.5
puts each of the 16 stages in LVT and changes nothing else. The stages are
found by query (the flops of every dpd_sync and dpd_reset_sync instance)
on the final database of release 1.3, and each takes its LVT twin from the
fixed twin map of section 14. The twin has the same size, site, pins and
obstructions as its RVT master and draws the LVT implant (layer 98) inside
its own box, so no wire, cell position or routing layer changes. The 12
SDFHx1 stages return to the masters that release 1.2 signed off at the
same places. The ID register reads as in releases 1.2 and 1.3, because its
value is in metal.

16.2 Guards
-----------

The ECO is timed as sign-off times it: swaps first, then the sign-off
parasitics of the release 1.3 layout, then the constraints, one mode and
corner a session. The guards are listed below.

.. table::

   ===============================  =====================  =============================================
   Check                            Guard                  Reason
   ===============================  =====================  =============================================
   setup and recovery at SS,        >= +20 ps              release 1.3's own guard (section 14.3)
   functional mode
   setup and recovery elsewhere     >= 0                   as in release 1.3
   hold and removal, each mode      >= release 1.3's       LVT lowers each stage's clock-to-output, which
   and corner                       worst in that view     shortens the hops from and between the stages
   synchronizer stages              every stage LVT        the MTBF requirement of section 15.6
   slew and capacitance             no fault               as in release 1.3
   ===============================  =====================  =============================================

Recovery is guarded because DFFASRHQNx1 in LVT needs more SETN recovery
time than in RVT (4.8 ps more at u_core_reset_sync at SS), and the resets
are timed in the functional mode. A scan hop from a swapped stage that falls under the
hold floor sends its capturing flop back to its release 1.2 master, which
is also an implant change alone. Any other miss stops the ECO, since it
allows no wire change. The floors come from a session of the same check
without swaps, so that floor and swapped figure are in one timer's terms.
That timer is OpenROAD's, because the router's timer places port delays
given with ``-reference_pin`` up to 35 ps away from sign-off.

The check of run r33 reads the figures below in ps, before and after the
swap. No flop was sent back.

.. table::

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

The functional constraints take the resets' release through the
synchronizers and check no removal there.

16.3 MTBF and Leakage
---------------------

With every stage in LVT the column reads 1.5e11 years at SS, limited by
u_core_reset_sync at 1.2e12 years for one instance (run r33, and again
from a fresh clone in run r34). At commit 99caaa8, ``make eco3-sync``
stops the release 1.5 build below 1,000 years at SS. The standard cells
leak 0.33 uW more at SS than in release 1.3 (239.0 against 238.7 uW),
still 31.0% of release 1.2's, within the release 1.3 target of 60%.


17 Release 1.6
==============

17.1 Change
-----------

Release 1.6 has the function of release 1.2 with four changes to the
register crossing, the cache controller and the capture log, which the
Pensford-DPD interface states as rules. The ID register reads as in
release 1.2 (0x50440204 at K = 4).

.. table::

   ================  =====================================================
   Unit              Change
   ================  =====================================================
   dpd_cdc,          A request starts only while the register file is
   dpd_regs          idle, so an access that an APB reset alone abandons
                     is completed there whole before the next one starts
   dpd_cache_ctrl    A store initialization waits while a rebuild waits
                     to read or reads that store's coefficients
   dpd_cache_ctrl    UPDATE_COUNT advances as the FOLDED entry is taken
                     into the log
   dpd_basis_fb      FLIP_BEAT and the FLIP entry are set at the page
                     toggle, and the FLIP entry follows only the schedule
                     in the log
   ================  =====================================================

At the toggle every beat between S5 and the output has read the old page,
so the first beat with the new page is the count of output beats, plus the
valid stages from S5 to S16, plus a beat in the output register. The
forward path, updates, solves, rebuilds and carrier changes keep the cycle
schedule of release 1.2. Register accesses keep it too, except that after
an APB reset alone an access waits for the abandoned one to complete.

17.2 Implementation
-------------------

Both grades are synthesized and laid out afresh from the release 1.6
sources, with the synthesis, flow, threshold swap and guards of section 15
in the outline, pins and grid of section 11. Releases 1.1 to 1.5 are not
rebuilt; release 1.1's layout is built beside them as the reference of the
abstract and of the leakage. The settings that differ between the grades
are listed below.

.. table::

   ==========================  =====================  =====================
   Setting                     1.0 GHz grade          1.2 GHz grade
   ==========================  =====================  =====================
   clk period                  1.0 ns                 833 ps
   swap setup guard at SS      +20 ps (section 14.3)  +10 ps (section 15.3)
   reset minimum               32 clk                 36 clk
   port register offset limit  50 ps                  41.65 ps
   leakage target at SS        60% of release 1.2     none
   ==========================  =====================  =====================

The leakage of release 1.2 is read on release 1.1's layout, which holds
the same cells. Every synchronizer stage is LVT in both grades, for the
MTBF requirement of section 15.6.

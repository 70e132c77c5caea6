=======================
Pensford-DPD Interface
=======================

1 Design
========

Pensford-DPD (``pensford_dpd``) predistorts one forward sample stream with K
branch lookup tables, adapts its model from an aligned feedback stream, and
keeps four carrier configurations. It has two AXI4-Stream inputs and one
output on the core clock, an APB3 control port on its own asynchronous clock,
and scan ports. K is the top-level parameter NUM_BRANCHES. The arithmetic,
the pipeline and the derived budgets are in the Pensford-DPD specification.

This document covers releases 1.1 and 1.2. Release 1.2 adds the output clip
flag OUT_CLIP in STATUS[7] and reads a new revision in ID (section 6.1), and
it behaves otherwise as release 1.1.

2 Ports
=======

The ports are listed below. The streams have no tready, and the block
accepts each beat.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - fwd_in_tdata
     - in
     - 32
     - clk
     - Forward sample, I in [15:0], Q in [31:16], Q1.15
   * - fwd_in_tvalid
     - in
     - 1
     - clk
     - Forward beat, at most one per two cycles
   * - fb_in_tdata
     - in
     - 32
     - clk
     - Aligned feedback sample, same format
   * - fb_in_tvalid
     - in
     - 1
     - clk
     - Feedback beat
   * - fwd_out_tdata
     - out
     - 32
     - clk
     - Predistorted sample, same format, registered
   * - fwd_out_tvalid
     - out
     - 1
     - clk
     - Output beat, registered
   * - apb_pclk
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to clk
   * - apb_presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_paddr
     - in
     - 14
     - apb_pclk
     - Byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_pclk
     - APB3 control
   * - apb_pwdata
     - in
     - 32
     - apb_pclk
     - Write data
   * - apb_prdata
     - out
     - 32
     - apb_pclk
     - Read data, registered
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - apb_pclk
     - Wait and error, registered
   * - scan_en
     - in
     - 1
     - clk
     - Scan shift enable, also the test enable of the clock gates
   * - test_mode
     - in
     - 1
     -
     - Bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs, unused in the RTL
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs, 0 in the RTL, stitched after placement

Chain 15 is clocked by ``apb_pclk`` and chains 0 to 14 by ``clk``.

3 Port Timing
=============

The port budgets are listed below. They are counted from the mean clock
arrival at the block's registers, and they assume a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load on each port. The clock
uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - fwd_in_*
     - func
     - 450 ps
     -
   * - fb_in_*
     - func
     - 550 ps
     -
   * - fwd_out_*
     - func
     -
     - 500 ps
   * - apb_*
     - func
     - 2.5 ns
     - 2.5 ns
   * - rst_n, apb_presetn, scan and test pins
     - func
     - 0.5 ns
     - 0.5 ns
   * - All ports
     - shift
     - 3.0 ns
     - 3.0 ns

In scan test both clocks run at 10 ns with ``test_mode`` = 1. ``scan_en``
is 1 while the chains shift and 0 for a capture, and in shift mode it is
timed against ``clk`` alone, for its sinks on both clocks.

4 Sample Streams
================

Each beat with ``fwd_in_tvalid`` = 1 gives one output beat, in order,
16 cycles later as defined in the Pensford-DPD specification, section 3.1.
Input beats must be at least two cycles apart. Bypass (CTRL.BYPASS = 1)
passes the input sample unchanged with the same latency.

BYPASS, TAP and ENV_DELAY are sampled with each sample at S5. A write to them
applies from the first sample that reaches S5 after the core-side write, so
the samples in flight while a write crosses from ``apb_pclk`` can see either
setting. The delay lines advance with input beats, not cycles, and hold zeros
after a core reset.

The feedback stream carries the power amplifier output, aligned to the
output stream as section 7 requires.

5 APB Access
============

The port is an APB3 slave. Each access crosses to the ``clk`` domain, where
the registers live, and PREADY stays low until the acknowledge returns, which
takes several ``apb_pclk`` cycles for a register and longer for a table or
store word whose port is busy. The testbench must not depend on the number
of wait states. Address and data must stay stable until PREADY, as APB
requires, and a new access cannot start before the previous one has ended.

An access to an address outside the map or with bits 1:0 not 0, to TABLE_k
or BRANCH_k with k >= K, or during a core reset ends with PSLVERR = 1 and
PRDATA = 0 and has no effect. Writes to read-only registers are ignored
without error. Unused field bits read 0 and ignore writes. Accesses wait
(PREADY low) while STATUS.INIT_DONE = 0.

PREADY and PSLVERR are 0 in every cycle except the one that completes an
access phase. PRDATA changes only in the cycle that completes an access (a
write completes with PRDATA = 0), and holds its value between transfers and
during a core reset. An APB reset clears it to 0.

6 Registers
===========

6.1 Register Map
----------------

The registers of release 1.2 are 32 bits wide at the byte addresses listed
below. The reset values are those after a core reset. An APB reset changes
no register.

.. list-table::
   :header-rows: 1
   :widths: 16 17 14 14 39

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50440200 + K
     - 0x50440204 at K = 4
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] BYPASS, [1] ADAPT, [2] AUTO_REFRESH
   * - 0x008
     - STATUS
     - RO, W1C on [7:5]
     - 0x0
     - [0] INIT_DONE, [1] CHANGE_BUSY, [2] UPDATE_BUSY, [3] SOLVE_BUSY,
       [4] REBUILD_BUSY, [5] DIAG_LOW, [6] LOG_OVERFLOW, [7] OUT_CLIP,
       [9:8] ACTIVE_CFG, [11:10] EST_CFG, [12] PAGE
   * - 0x00C
     - CARRIER
     - RW
     - 0
     - [1:0] write requests a change, read gives the last request
   * - 0x010
     - FB_DELAY
     - RW
     - 0
     - [15:0] loop delay in beats
   * - 0x014
     - UPDATE_STRIDE
     - RW
     - 0x400
     - [15:0] output beats between captures, 0 for none
   * - 0x018
     - SOLVE_INTERVAL
     - RW
     - 8
     - [7:0] updates per solve, 7 at least
   * - 0x01C
     - LAMBDA_SHIFT
     - RW
     - 7
     - [3:0] s, values below 2 act as 2 and above 12 as 12
   * - 0x020
     - DIAG_MIN
     - RW
     - 0x400
     - [23:0] unsigned diagonal threshold, below 256 acts as 256
   * - 0x024
     - COMMAND
     - WO, reads 0
     -
     - [0] SOLVE, [1] INIT, [5:4] store to initialize
   * - 0x028
     - FLIP_BEAT
     - RO
     - 0
     - [31:0] first output beat of the last flip
   * - 0x02C
     - UPDATE_COUNT
     - RO
     - 0
     - [31:0] updates completed and logged
   * - 0x030
     - SOLVE_COUNT
     - RO
     - 0
     - [31:0] solves completed, written or rejected
   * - 0x034
     - LOG_COUNT
     - RO
     - 0
     - [5:0] log entries held, 0 to 32
   * - 0x038
     - LOG_DATA0
     - RO
     - 0
     - [31:0] beat index j of the head entry, 0 when empty
   * - 0x03C
     - LOG_DATA1
     - RO, pops
     - 0
     - [31:28] type, [25:24] cfg, [23:0] count of the head entry
   * - 0x040 + 4k
     - BRANCH_k
     - RW
     - 0
     - [2:0] TAP t_k, [6:4] ENV_DELAY d_k, for k < K
   * - 0x1000 + 0x100k + 4w
     - TABLE_k
     - RW
     - unity
     - Word w (0 to 63) of table k, section 9
   * - 0x2000 + 0x800c + 8w + 4h
     - STORE_c
     - RW
     - initial
     - Half h of word w of store c, section 9

Release 1.1 has the same map except for ID and STATUS. The entries of
both releases are listed below, and they differ in ID[15:8] and STATUS[7]
alone.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 16 12 42

   * - Address
     - Name
     - Release
     - Access
     - Reset
     - Fields that differ
   * - 0x000
     - ID
     - 1.1
     - RO
     - 0x50440100 + K
     - [15:8] = 0x01, 0x50440104 at K = 4
   * - 0x000
     - ID
     - 1.2
     - RO
     - 0x50440200 + K
     - [15:8] = 0x02, 0x50440204 at K = 4
   * - 0x008
     - STATUS
     - 1.1
     - RO, W1C on [6:5]
     - 0x0
     - [7] reads 0, and a write of 1 to it has no effect
   * - 0x008
     - STATUS
     - 1.2
     - RO, W1C on [7:5]
     - 0x0
     - [7] OUT_CLIP

6.2 Control and Status
----------------------

ADAPT arms captures. Clearing it stops new captures and leaves the queue as
it is.
AUTO_REFRESH lets a solve of the active configuration rebuild and flip the
tables. BYPASS is set by a core reset.

In STATUS, INIT_DONE rises when the initialization after a core reset ends.
CHANGE_BUSY is set from the core-side CARRIER write until the flip of the
last held request. UPDATE_BUSY, SOLVE_BUSY and REBUILD_BUSY follow the
estimator and the rebuild of a change or refresh. DIAG_LOW is set by a
rejected solve, LOG_OVERFLOW by a lost log entry and OUT_CLIP by an output
sample that the forward path clamps. All three stay set until a 1 is written
to them, and an event in the same cycle as the clearing write leaves the bit
set. ACTIVE_CFG and PAGE change at the flip, and EST_CFG when the estimator
moves.

OUT_CLIP is set by a beat whose branch sum, after the rounding shift of
12 bits, lies outside -32768 to 32767 in either component, which is the case
in which the output component is clamped to 0x8000 or 0x7FFF. In the 34-bit
sum this means that bits 33 to 27 are not all equal (Pensford-DPD
specification, section 13.2). The flag is set at the clk edge after a
valid beat's sum is registered at S12 (``valid_pipe[7]`` = 1). This is the
12th clk edge after the edge that sampled the input beat, and four cycles
before the edge after which ``fwd_out_tvalid`` = 1 shows the clamped
sample. A core reset clears the flag and an APB reset alone leaves it. In
bypass the output is the input sample, which is never clamped, so BYPASS
never sets the flag.

A read of STATUS returns each flag as it is registered in the ``clk``
domain in the cycle in which the core side takes the read, after the
request has crossed from ``apb_pclk`` (section 5). A flag set after that
cycle, while the reply crosses back, is seen by the next read. A clearing
write acts at the clk edge that ends the cycle in which the core side takes
it. A clip that sets OUT_CLIP at that same edge leaves it at 1, and one that
set it at an earlier edge is cleared. DIAG_LOW and LOG_OVERFLOW are read and
cleared with the same timing.

6.3 Estimator Settings
----------------------

A write of SOLVE_INTERVAL below 7 is stored as 7, and the register reads
back the stored value. LAMBDA_SHIFT and DIAG_MIN read back the value
written, and their clamps apply where the values are used. LAMBDA_SHIFT is read at the start
of each update and DIAG_MIN at the start of each solve. The scheduling of
updates, solves and estimator moves is given in the Pensford-DPD
specification, section 7.4.

6.4 Command
-----------

COMMAND.SOLVE requests a solve of the estimator's store. The request is kept
until a solve starts on that store or the estimator moves, which cancels it,
and several requests before the start give one solve. A request kept during
a solve starts the next solve a few cycles after that solve ends, and STATUS
can read no busy bit in between; SOLVE_COUNT shows when both have run.

COMMAND.INIT re-initializes store [5:4] to the initial contents of the
Pensford-DPD specification, section 7.1, and leaves the tables alone. It
waits until no update or solve is running, no change is pending or held,
and no rebuild reads the store's coefficients or waits to read them, so a
change requested while it waits runs first and the initialization follows
its flip. A change requested while it runs waits for its end. From
the core-side write of the command, no update or solve starts until the
initialization has run. Commands for a store that waits for its
initialization merge into one, and one made while the store is being
initialized runs again after it. If the store is the estimator's, the
interval count restarts. With both bits set, the initialization runs first.

No status bit shows the initialization. Once STATUS reads UPDATE_BUSY,
SOLVE_BUSY, CHANGE_BUSY and REBUILD_BUSY at 0 after the command, the
initialization ends within 260 cycles, and an APB access to the store waits
for its end.

6.5 Counters
------------

UPDATE_COUNT and SOLVE_COUNT are 32 bits and wrap. UPDATE_COUNT advances
as the update's FOLDED entry is taken into the log (or lost to a full log),
a few cycles after the update ends, so that every entry carries the count
of the updates logged before it. FLIP_BEAT and the log are described in
sections 8 and 10.

7 Beat Counters and Captures
============================

Two 32-bit beat counters, which wrap, index the streams. Output beat 0 is
the first output beat after a core reset, and out_beat counts the output
beats from there. Feedback beats are counted from the cycle of output beat 0
at the ports, and the first feedback beat in that cycle or later has index 0.

Feedback beat j + FB_DELAY observes output beat j. The feedback stream must
be beat-aligned with the output stream, so that feedback beat j + FB_DELAY
arrives in the same cycle as output beat j + FB_DELAY or one cycle later. The
indices then do not depend on the phase of the core reset, and one FB_DELAY
holds across resets.

Captures are scheduled by output beat index. While ADAPT = 1, UPDATE_STRIDE
> 0 and no carrier change is pending or held, output beat j with
j mod UPDATE_STRIDE = 0 is a capture, and (j, z(j)) enters an 8-entry pending
queue. A write that changes UPDATE_STRIDE stops captures for up to 36 cycles
after the core-side write; later beats follow the new value. Writing the
value held changes nothing. If the queue is full the capture is logged
SKIPPED. While a change is pending or held, a scheduled capture is logged
DROPPED.

When feedback beat j + FB_DELAY arrives and the head of the queue is j, the
head is popped. If the tap latch is free, it takes a snapshot of the 8 most
recent feedback samples and envelopes, z(j), j and the current TAP and
ENV_DELAY of all branches. If the latch is still occupied, the capture is
logged SKIPPED_LATE. An entry whose feedback beat has passed without a match
(after a rewrite of FB_DELAY) is popped and logged SKIPPED_LATE, where
"passed" means that the feedback index minus FB_DELAY minus j, taken as a
signed 32-bit number, is positive.

The regressor frees the latch once it has written the vector into a free
vector buffer. An update folds one vector into the estimator's store and
logs FOLDED.

8 Capture Log
=============

The log is a 32-entry queue of the outcome of each capture, solve and flip,
so that a model can replay the updates and solves of the hardware. Each
entry holds a beat index j (LOG_DATA0) and a type, configuration and count
(LOG_DATA1). A read of LOG_DATA1 pops the head, and a read of either register
when the log is empty returns 0 and pops nothing. When the log is full a new
entry is lost and LOG_OVERFLOW is set. The entry types are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 18 32

   * - Type
     - Name
     - j
     - cfg
     - count
   * - 1
     - FOLDED
     - Capture beat
     - Store updated
     - UPDATE_COUNT after the update
   * - 2
     - SKIPPED
     - Capture beat
     - EST_CFG
     - UPDATE_COUNT
   * - 3
     - SKIPPED_LATE
     - Capture beat
     - EST_CFG
     - UPDATE_COUNT
   * - 4
     - DROPPED
     - Capture beat
     - EST_CFG
     - UPDATE_COUNT
   * - 5
     - SOLVED
     - out_beat at the end of the solve
     - Store solved
     - UPDATE_COUNT
   * - 6
     - SOLVE_REJECTED
     - out_beat at the end of the solve
     - Store solved
     - UPDATE_COUNT
   * - 7
     - FLIP
     - FLIP_BEAT
     - Configuration now active
     - UPDATE_COUNT

Entries appear in the order of the events, except that the DROPPED entries
of one carrier change may appear in any order among themselves, and an
entry of an event in the four cycles after a page toggle may come before
that flip's FLIP entry. The count
field holds UPDATE_COUNT[23:0].

9 Memory Windows
================

The tables and stores are reached through the windows below, one word at a
time.

.. list-table::
   :header-rows: 1
   :widths: 24 16 50

   * - Window
     - Word
     - Bits
   * - TABLE_k, word w
     - {page, bin}
     - [27:14] Q, [13:0] I, Q2.12, [31:28] read 0
   * - STORE_c, word w, h = 0
     - Store word
     - [31:0] of the 64-bit word: [31:24] Im[7:0], [23:0] Re
   * - STORE_c, word w, h = 1
     - Store word
     - [63:32] of the 64-bit word: [15:0] Im[23:8], [31:16] read 0

The store layout (R, p at 192, w at 224) is given in the Pensford-DPD
specification, section 8. Bits 63:48 of a store word always read 0 and
ignore writes. A write to either half is a read-modify-write inside the
arbiter, and only the addressed half changes.

A write to a word of the active page changes the gain that later samples
read. After reset every word of table 0 holds {Q = 0, I = 4096} and every
word of the other tables holds 0.

10 Carrier Change, Refresh and Flip
===================================

A write of c to CARRIER requests a change to configuration c, also when c is
already active. The Pensford-DPD specification, section 7.3, gives the
sequence. The flip must follow the core-side write within 2,000 cycles in
all estimator states.

A request made while a change is in progress is held. A later request
replaces a held one, and the held request starts right after the flip of the
change in progress. CARRIER reads the last request.

After a solve that wrote its coefficients, a refresh rebuilds the tables and
flips the page when AUTO_REFRESH = 1, the solved store is the active
configuration and no change is pending or held. AUTO_REFRESH is sampled as
the solve ends.

The page is toggled between two samples. FLIP_BEAT is the index of the first
output beat computed with the new page, and when no sample is in flight it
is the index of the next output beat. A flip, of a change or of a
refresh, sets FLIP_BEAT and logs FLIP.

11 Resets
=========

The minimum length of each reset, in both clocks, is given in the
Pensford-DPD specification, section 9.2. The behaviour at the ports during
each reset and just after it is listed below.
Edges are counted from the release of the reset. An access starts in cycle
n when its setup phase is sampled at the n-th apb_pclk edge after the
release.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Core reset (rst_n)
     - APB reset (apb_presetn)
   * - fwd_in
     - Beats are ignored during the reset and at the first 5 clk edges
       after it. Beats from the 8th edge on are accepted, and at the 6th and
       7th either outcome is allowed
     - Unaffected
   * - fwd_out
     - ``fwd_out_tvalid`` = 0 from the 6th clk edge after ``rst_n`` falls
       (two synchronizer stages, three reset pipeline stages and the output
       register) and until the first accepted beat has passed the pipeline
     - Unaffected
   * - fb_in
     - Beats are ignored during the reset and counted from the cycle of
       output beat 0
     - Unaffected
   * - APB, during the reset
     - An access in progress or starting ends with PSLVERR = 1 and
       PRDATA = 0, unless it completed before the reset reached the APB
       side (within 4 apb_pclk cycles)
     - PREADY = 0 from the 3rd apb_pclk edge after ``apb_presetn`` falls
       (the synchronizer and two plain stages). An access in progress is
       abandoned, and on the core side it was either performed whole or not
       at all
   * - APB, first cycle after
     - An access starting in the first apb_pclk cycle ends with PSLVERR = 1.
       One starting from the 6th cycle on waits for INIT_DONE and completes,
       and in between either outcome is allowed
     - An access starting in the first apb_pclk cycle is held with
       PREADY = 0 until the slave leaves reset two or three cycles later,
       and is then performed. Any access is first held until the register
       file has finished an abandoned one, such as a store access that
       waits for its port
   * - Registers, stores, tables
     - Reset values, then the initialization of the Pensford-DPD
       specification, section 7.1
     - Unchanged, and the core keeps running on them

When both resets are asserted, PREADY = 0. When the two resets overlap, an
access starting before the later release, or in the six apb_pclk cycles
after it, either ends with PSLVERR = 1 or waits for INIT_DONE and
completes. A write interrupted by a core reset leaves no trace, because the
registers, stores and tables return to their initial state.

12 Colliding Requests
=====================

Requests that can meet on one address or resource, and the outcome of each,
are listed below. Where the outcome says the order is free, the testbench
must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Table word (forward read, rebuild write, APB access)
     - The forward read is always served first and on time. A rebuild write
       comes next and waits at most two cycles, and APB comes last. An APB
       read of a word that a rebuild writes returns the old or the new value
       by grant order, and an APB write to a standby word during a rebuild
       is kept or overwritten by grant order. The order is free
   * - Table word of the new standby page just after a flip
     - A write (rebuild or APB) waits until the samples that read the
       page as active have passed the table read, at most two cycles
   * - Store word (estimator, controller, APB)
     - The estimator is always granted, then the controller, then APB. An
       APB read returns the value before or after another requester's
       write by grant order, and an APB write to a word that an update is
       using can be overwritten by the update's write-back or folded into
       it. The order is free
   * - APB half-word write to a store word
     - Read-modify-write inside the arbiter. Only the addressed half
       changes, and no write by another requester falls between its read
       and its write. The estimator can delay it
   * - Carrier change during a change
     - Held, and replaced by a later request (section 10)
   * - Carrier change during an update
     - The update ends on its own store and logs FOLDED. The other captures
       are dropped (Pensford-DPD specification, section 7.3), and no update
       starts before the flip
   * - Carrier change during a solve
     - On the requested store, the change waits for the solve to end and
       reads its result, or the old coefficients if it was rejected. On
       another store, the solve runs to its end and starts no refresh
   * - Carrier change during a rebuild
     - A refresh that has not flipped is abandoned without a FLIP entry,
       and the change rebuilds the whole standby page. The rebuild
       of a change is not interrupted, because a new request is held
   * - Carrier change during COMMAND.INIT
     - A change waits for an initialization that runs. A change requested
       while the initialization still waits runs first, and the
       initialization follows its flip
   * - Solve falling due after a flip
     - Cancelled when the estimator moves (Pensford-DPD specification,
       section 7.4), and a refresh follows only a solve of the active
       configuration
   * - COMMAND.SOLVE and a solve falling due together
     - One solve
   * - FB_DELAY rewritten with captures queued
     - Entries whose feedback beat has passed are logged SKIPPED_LATE
   * - Log read while an entry is added
     - The head is popped and the new entry is appended, and LOG_COUNT
       counts both
   * - STATUS clear while DIAG_LOW, LOG_OVERFLOW or OUT_CLIP is set again
     - The bit stays set
   * - Access during a reset or in the first cycle after it
     - Section 11

A 64-bit store word is read as two APB accesses, and each access can see the
word before or after an update's write-back. A word read during an update can
therefore pair one half of a fold state with the other half of the next
state. With the low half read first, the low half never comes from a later
state than the high half. Software that needs one whole state reads the store
while no update runs. It clears ADAPT, waits until the pending captures have
passed (3 x (FB_DELAY + 16) + 200 cycles are enough) and STATUS reads
UPDATE_BUSY = 0, and then reads the words.

.. ==========================================================================
.. interface.rst  Howlite-PME ports, registers and behaviour
.. ==========================================================================

=======================================
Howlite-PME interface specification
=======================================

1 Function
==========

Howlite-PME takes the absolute fringe phase of two rectified camera rows,
matches every left pixel to the right row, checks each match against the
reverse match, and sends one depth point for every left pixel. Rows arrive
as row pairs, one row from each camera. Each row holds 1,024 pixels. The
engine accepts one row pair every 600 core cycles in sustained operation,
under the scene condition of section 11.

A phase is an unsigned 16-bit fixed-point value with 6 fringe-order bits
and 10 fraction bits. The code 0xFFFF marks an invalid pixel. Columns are
numbered 0 to 1,023 from the first pixel of a row. A match column is in
11.5 fixed point: 11 integer bits and 5 fraction bits, so the value 32 x c
is column c.

The bit-exact reference model (``model/howlite_model.py``) computes the
points of section 8 from rows and configuration alone. Where this
document and the model disagree, the disagreement is a fault in one of
them, and the model is not the tie-break.

2 Ports
=======

All stream ports belong to ``clk`` and all APB ports to ``pclk``. Every
stream input but m_point_tready is captured by a flop with no logic ahead
of it. m_point_tready enables the load of the output stage. Every stream
output, tready included, comes straight from a flop. The ports are
listed in the table below.

=================== ===== ======= ============================================
Port                Dir   Width   Description
=================== ===== ======= ============================================
clk                 in    1       Core clock, 135 MHz
rst_n               in    1       Core reset, active low, asynchronous assert
pclk                in    1       APB clock, 50 MHz, asynchronous to clk
presetn             in    1       APB reset, active low, asynchronous assert
s_left_tdata        in    32      Left camera, two phases per beat
s_left_tvalid       in    1       Left beat valid
s_left_tready       out   1       Left beat accepted when high with tvalid
s_left_tlast        in    1       Last beat of a left row
s_left_tuser        in    1       First beat of a frame
s_right_tdata       in    32      Right camera, two phases per beat
s_right_tvalid      in    1       Right beat valid
s_right_tready      out   1       Right beat accepted when high with tvalid
s_right_tlast       in    1       Last beat of a right row
s_right_tuser       in    1       First beat of a frame
m_point_tdata       out   96      Two depth points per beat
m_point_tvalid      out   1       Point beat valid
m_point_tready      in    1       Point beat accepted when high with tvalid
m_point_tlast       out   1       Last beat of a row
m_point_tuser       out   1       First beat of a frame
paddr               in    12      APB address (byte address)
psel                in    1       APB select
penable             in    1       APB enable
pwrite              in    1       APB write
pwdata              in    32      APB write data
pstrb               in    4       APB byte strobes
pready              out   1       APB ready
prdata              out   32      APB read data
pslverr             out   1       APB error
scan_en             in    1       Scan shift enable
test_mode           in    1       Test mode, opens every clock gate
scan_in             in    8       Scan chain inputs
scan_out            out   8       Scan chain outputs
=================== ===== ======= ============================================

In functional operation ``scan_en`` and ``test_mode`` must be held low.
The ``scan_out`` bits carry no function in that mode.

3 Clocks and resets
===================

3.1 Clock domains
-----------------

The stream ports, the row buffers, the matcher and the depth stage run on
``clk``. The APB registers run on ``pclk``. The two clocks have no phase
relation. clk may run at any frequency up to 135 MHz and pclk at any up
to 50 MHz, in any ratio. Every signal that crosses between them passes a
two-flop synchronizer or is held stable by a handshake (section 10).

3.2 Reset behaviour
-------------------

Each domain has its own reset. Assertion is asynchronous and release is
synchronized to the domain's clock, so a domain leaves reset two or three
edges of its clock after its reset pin rises.

``rst_n`` clears the whole core: row buffer state, matcher, depth stage,
the point output and the core's received configuration set. The SRAM
contents are not cleared and are never read before they are written again.
While the core is in reset, ``s_left_tready`` and ``s_right_tready`` are
low and ``m_point_tvalid`` is low. After release the stream inputs stay
not ready until the core holds a configuration set received since the
release (section 10). Each camera stream then discards beats, with tready
high, until a beat with tuser arrives, and that beat is column 0 and 1 of
row 0 of a new frame. Any point of a row pair that was in flight at the
reset is lost. The phase source must restart both cameras at the same
frame, since the core has no way to pair rows of different frames.
The phase sources are not reset by rst_n and may keep tvalid high while
the core is in reset. No beat is accepted until tready rises.

``presetn`` returns every APB register to its reset value and makes the
APB side send the whole reset-value set to the core again (section 10).
The core keeps running with the sets it holds. While the APB side is in
reset, ``pready`` is low, so no APB transfer completes.

The minimum pulse widths are given below. A shorter pulse is not
supported.

=========== ===========================================================
Reset       Minimum low time
=========== ===========================================================
rst_n       3 periods of pclk and 3 periods of clk, whichever is longer
presetn     3 periods of pclk and 3 periods of clk, whichever is longer
=========== ===========================================================

Both lengths follow from the two-flop synchronizers: the other domain must
see the reset side of the handshake for two of its own edges.

4 Phase input
=============

4.1 Beats and rows
------------------

A beat carries two phases: column 2k in bits 15:0 and column 2k+1 in
bits 31:16. A row is at most 512 beats. A row ends at the beat with tlast
or at its 512th beat, whichever comes first.

* Early tlast. A row that ends after fewer than 512 beats is padded: every
  column after its last beat reads 0xFFFF.
* Late tlast. If a row reaches 512 beats without tlast, the beats that
  follow are discarded up to and including the next beat with tlast.
* tuser is read only on the first beat of a row, and on every beat while
  the stream discards after a core reset. On other beats it is ignored.

The left and right streams are accepted independently. The n-th left row
and the n-th right row form row pair n. A row pair begins a frame when the
first beat of either of its rows has tuser. The row number of a row pair
is 0 at the start of a frame and counts up by one per row pair, modulo
65,536.

4.2 Flow control
----------------

Each stream has a double-buffered row store, so each camera can be one
row pair ahead of the matcher. The stream stalls (tready low) when both of
its buffers hold rows that the matcher has not finished. After an early
tlast the stream also stalls while its row is padded, about one cycle for
every two missing beats. Left and right are not aligned with each other
at the beat level.

5 Matching
==========

5.1 Passes
----------

A row pair is matched in two passes. Each pass has a target row, whose
pixels are matched one by one, and a searched row.

====== ============ ============= ===================== =====================
Pass   Target row   Searched row  Start column P0       Result
====== ============ ============= ===================== =====================
1      right        left          DISP_MIN              left match column
2      left         right         0                     disparity (section 6)
====== ============ ============= ===================== =====================

The targets of a pass form 256 groups of four consecutive columns. Group g
holds target columns 4g to 4g+3, and lane i of the group holds column
4g+i.

5.2 Match rule
--------------

Let S[0..1023] be the searched row, M the largest valid phase in S (no
valid phase means no target matches), and H(g) the head column of
group g, with H(0) = P0. For a lane with target phase t, the outcome is
the first rule below that applies.

1. The pass has ended: no match.
2. t = 0xFFFF: no match.
3. t >= M: no match.
4. Let E be the lowest column e >= H(g) with S[e] valid and S[e] > t. If
   there is none, the lane gets no match and the pass ends after this
   group.
5. No column from H(g) to E-1 holds a valid phase: no match (the target
   lies below the first valid phase at or after the head).
6. S[E-1] is valid: the lane matches at column j = E-1, with
   S[j] <= t < S[j+1]. Its stop column is j.
7. Otherwise S[E-1] is invalid: no match. Its stop column is E.

H(g+1) is the largest stop column of group g, or H(g) if no lane of the
group has one. Only rules 6 and 7 give a stop column. The four lanes of a
group are judged independently from the same head, so a lane that ends
the pass (rule 4) does not change the outcome of the other lanes of its
group.

Rule 7 limits a target that falls in a run of invalid pixels to a loss of
its own match, and rule 5 makes an invalid pixel at the start column cost
only the targets that would have needed it. Rule 3 uses >= because a
target equal to the row's maximum has no crossing.

5.3 Interpolation
-----------------

For a lane that matches at column j, with p0 = S[j] and p1 = S[j+1], the
fraction is

    f = floor(32 x (t - p0) / (p1 - p0))

which lies in 0 to 31. The match column is m = 32 j + f, an 11.5 value.

5.4 Pass 1 result
-----------------

Pass 1 stores, for every right column c, the left match column of
section 5.3, or 0xFFFF when the pixel has no match. These values are
called C[c] below.

6 Consistency and disparity
===========================

Pass 2 matches each left pixel x to the right row, giving an 11.5 right
match column m. The left pixel is rejected when any of these holds:

* it has no match in pass 2;
* r = floor((m + 16) / 32), the nearest right column with ties up, has
  C[r] = 0xFFFF;
* \|C[r] - 32 x\| > THRESHOLD;
* the disparity D = 32 x - m is not above zero;
* D < 32 x DISP_MIN or D > 32 x DISP_MAX.

Note that r is always j or j+1 of the pass 2 match. An accepted pixel
keeps D, an 11.5 value from 1 to 32,736. A rejected pixel has the code
0xFFFF.

7 Depth
=======

7.1 Arithmetic
--------------

Depth is Z = FB / D, computed from a reciprocal seed and one Newton step.
All values are unsigned integers unless marked signed, and every step is
exact integer arithmetic with the widths given.

=== ===================================================== ==========
#   Step                                                  Width
=== ===================================================== ==========
1   D = 0xFFFF gives Z = 0xFFFF and nothing else is used   16
2   s = leading zeros of D as a 15-bit value (0 to 14)     4
3   N = D << s, so that N[14] = 1                          15
4   i = N[13:7]                                            7
5   Y0 = SEED[i] = floor(2^30 / (16384 + 128 i + 64))      16
6   P = N x Y0                                             31
7   e = 2^30 - P (signed)                                  25
8   Y1 = Y0 + floor(Y0 x e / 2^30) (signed product)        17
9   Q = FB x Y1                                            41
10  Z = floor((Q + 2^(29 - s)) / 2^(30 - s))               -
11  Z > 0xFFFE gives Z = 0xFFFE                            16
=== ===================================================== ==========

Step 10 rounds to nearest, ties up. Step 11 saturates, so 0xFFFF always
means no depth. SEED holds 128 entries from 65,280 (i = 0) down to 32,832
(i = 127).

7.2 Accuracy
------------

Y1 approximates 2^30 / N. Over every D from 1 to 32,767 the relative
error of Y1 against the exact reciprocal is at most 3.39 x 10^-5, so Z
differs from the exactly rounded FB / D by at most 3 units wherever
Z < 0xFFFE. The model prints the measured bounds with ``--accuracy``.

8 Point output
==============

Each row pair gives 512 beats, one for each pair of left columns, in
column order. Beat k carries the points of left columns 2k and 2k+1. A
point is three 16-bit fields.

=============== ======================================
Bits            Field
=============== ======================================
15:0            left column 2k
31:16           row number
47:32           depth of column 2k (0xFFFF: no depth)
63:48           left column 2k+1
79:64           row number
95:80           depth of column 2k+1
=============== ======================================

m_point_tlast is high on beat 511. m_point_tuser is high on beat 0 of a
row pair that begins a frame. Once m_point_tvalid is high, the beat and
its tdata, tlast and tuser hold until accepted. Row pairs leave in the
order in which they arrived.

9 Registers
===========

9.1 Access
----------

The APB4 slave has no wait states outside reset: pready is high in every
cycle in which the APB side is out of reset. Byte strobes select the
bytes written in read-write registers. CTRL.SEND acts on any write
whose bit 0 is 1, whatever the strobes. Reads return the register in every
byte lane. An address outside the map gives pslverr high, reads as 0 and
ignores writes. A write to a read-only register is ignored without an
error. paddr[1:0] are ignored.

9.2 Map
-------

The register map is given below. Fields not listed read 0 and ignore
writes.

======= ============= ===== =============================================
Offset  Register      Type  Fields
======= ============= ===== =============================================
0x000   ID            RO    31:0 0x484C5031
0x004   CTRL          WO    0 SEND: 1 sends FB, THRESHOLD and DISP_RANGE
                            to the core as one set. Reads 0
0x008   STATUS        RO    0 SEND_PENDING: a set waits or is in transfer.
                            1 CORE_READY: the core holds a set received
                            since its last reset
0x00C   FB            RW    23:0 depth numerator, reset 0x100000
0x010   THRESHOLD     RW    15:0 round-trip limit in 1/32 column,
                            reset 0x0020
0x014   DISP_RANGE    RW    9:0 DISP_MIN, reset 1. 25:16 DISP_MAX,
                            reset 255. Both in whole columns
0x018   ROW_COUNT     RO    15:0 row pairs sent since the core's reset,
                            modulo 65,536
0x01C   WINDOW_DEPTH  RO    7:0 search window entries built
======= ============= ===== =============================================

FB, THRESHOLD and DISP_RANGE act only through a set sent to the core.
ROW_COUNT counts a row pair when the beat with tlast is accepted. It
reaches the APB side through a synchronizer and lags the stream by up to
six pclk cycles, and STATUS.CORE_READY by up to five. After rst_n falls,
ROW_COUNT reads the count before the reset or 0 up to the third pclk
edge, and 0 from that edge until the core sends a row pair after its
release. After an APB reset CORE_READY reads 0 in a transfer that starts
in the first two pclk cycles after pready rises, and ROW_COUNT in the
first three.

10 Configuration set
====================

10.1 Transfer
-------------

A set is FB, THRESHOLD and DISP_RANGE together. The APB side holds a
pending flag, which a write of CTRL.SEND, the end of an APB reset, and a
core reset each set. When the flag is set, the core is out of reset, and
no transfer is in progress, the APB side copies the three registers into
a send buffer, clears the flag, and hands the buffer to the core with a
four-phase request and acknowledge. STATUS.SEND_PENDING is high from the
flag being set until the acknowledge of the transfer that took it is
seen on the APB side.

A core reset sets the flag at the third pclk edge after rst_n falls,
and the flag stays set while the core is in reset.

The core keeps the last set received. A row pair that begins a frame
takes the set that the core holds when the first of its two first beats
is accepted. Every other row pair takes the set of its frame's first row
pair. The set travels with the row pair, so the matcher uses that row
pair's THRESHOLD and DISP_RANGE and the depth stage its FB, whatever has
been received since.

10.2 Where requests meet
------------------------

* A register write in the same pclk cycle as the copy into the send
  buffer is not in that set. It goes to the core only with a later SEND.
* A SEND written while a transfer is in progress sets the flag again,
  and a second transfer follows with the registers as they are when it
  starts.
* A set whose transfer completes in the same clk cycle as a frame's first
  beat is accepted may or may not be taken by that frame. Software must
  wait for STATUS.SEND_PENDING to fall before the frame that needs the
  set is offered.
* A set that arrives while the first beat of a frame's row waits in a
  stream's input buffer is not taken by that row pair, which takes the
  set held when its first beat was accepted. While the point output is
  stalled, STATUS.SEND_PENDING can therefore stay high for as long as
  the stall lasts.
* A core reset during a transfer: the core drops its acknowledge with
  its reset, the transfer completes, and the flag, set by the reset,
  makes the APB side send the set again once the core is out of reset.
* An APB reset during a transfer: the request falls, the core drops its
  acknowledge, and the APB side starts a new transfer of the reset values
  only after it has seen the acknowledge low. The send buffer is not
  cleared by reset, so the core never captures a changing value.

11 Throughput
=============

The matcher handles four targets a clock in each pass and needs the
search window to hold the crossing of every target. The window is
refilled one SRAM word (four columns) a clock. The row writer marks each
block of eight words (32 columns) that holds a valid phase. The fetch
reads one word of a block without a valid phase and continues at the
first word of the next block, so such a block costs one read cycle
instead of eight. Searched-row words whose four phases are all invalid
are dropped, except the first of each run, which is kept as a
separator. A run of invalid pixels in the searched row therefore costs
one cycle for each whole block it covers, plus up to eight cycles for
each partly valid block at either end, and only while a lane waits for
the columns beyond it.

The window must stream ahead of the targets, without a match being
retired, for these columns of lead:

* pass 1: the disparity of the first matched right pixel less DISP_MIN,
  and every rise of disparity from one matched right pixel to the next;
* pass 2: every fall of disparity from one matched left pixel to the
  next;
* columns of a searched row that follow a run of target pixels that get
  no stop column (rules 2, 3 and 5 of section 5.2), when the searched row
  is valid over those columns, one column for each such target.

With WINDOW_DEPTH 12 a row pair takes about 534 + L/4 cycles in the
matcher, where L is its lead in columns, and each cycle of an invalid
searched run counts as four columns. The scene condition for one row pair
every 600 core cycles is therefore L <= 260 columns for every row pair.
The condition holds at every WINDOW_DEPTH from 12 to 24. The sustained
workload meets it, and the throughput test prints ``FIGURE row_cycles N``,
the longest interval between the last output beats of two successive
row pairs, with the inputs always valid and the output always ready.

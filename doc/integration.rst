.. ==========================================================================
.. integration.rst  Howlite-PME hard macro datasheet for chip integration
.. ==========================================================================

=====================================
Howlite-PME integration datasheet
=====================================

1 Macro
=======

Howlite-PME is the stereo fringe phase-matching engine of an inline 3D
inspection scanner, delivered as a flat hard macro (level ``howlite``)
in IHP SG13G2. Its core runs on ``clk`` at 135 MHz and its APB4 registers on
``pclk`` at 50 MHz. It contains eight RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMs. The function, ports and registers are given in the Howlite-PME
interface specification, and the structure and floorplan in the
Howlite-PME implementation plan.

Every figure in this datasheet comes from the final database of run 32
(``make signoff`` of commit c267f05 in a fresh clone with an empty build
folder) and its whole sign-off run, delivered as release 1.0.1 (tag
``v1.0.1``, commit 6d5a711), unless the text names another source.
Release 1.0 (tag ``v1.0``) delivered an earlier database, that of run
signoff-16. The RTL of run 32 has the target FIFO head registers of
design review finding DR-20, and its eight scan chains hold 6,999 flops.
The block is not signed off (section 8.3, and the Howlite-PME release
1.0.1 record, sections 2 and 3).

1.1 Outline
-----------

The outline was fixed at RTL freeze and is given below.

=========== ========================= ============
Dimension   Width x height (um)       Area (mm2)
=========== ========================= ============
Die         2,165.280 x 1,353.240     2.930
Core        2,145.120 x 1,330.560     2.854
=========== ========================= ============

Coordinates in this datasheet are in um from the lower-left corner of
the die. The core starts 10.08 um in from the west and east edges and
11.34 um in from the south and north edges.

The SRAMs stand in two columns flush with the west and east core edges,
four tiers high (Howlite-PME implementation plan, section 7.2).

1.2 Deliverables
----------------

The chip team receives the files listed below. The flow's view step
writes them from the final database and sign-off's extraction, except
the pin-order file, which is generated from the RTL port list. The LEF
and the slow and fast Liberty views of release 1.0.1 are committed
under ``views/``; the other files are written again by ``make views``
from the release database and are not committed (section 4.3).

========================= ============================================================
File                      Contents
========================= ============================================================
``howlite.gds``           layout
``howlite.lef``           abstract with outline, pins, supply straps and obstruction
``howlite_slow.lib``      timing view, slow corner
``howlite_typ.lib``       timing view, typical corner
``howlite_fast.lib``      timing view, fast corner
``howlite.v``             layout netlist, as sign-off proved it equivalent
``howlite_slow.spef``     sign-off's extraction, slow corner
``howlite_typ.spef``      sign-off's extraction, typical corner
``howlite_fast.spef``     sign-off's extraction, fast corner
``howlite_func.sdc``      constraints of the functional mode
``howlite_shift.sdc``     constraints of the scan shift mode
``flow/howlite.pins``     the block's pin-order file
========================= ============================================================

The pin-order file lists the edge, layer, band, order and direction of
every port bit. Its order, layers and directions agree with the pins of
the final database.

1.3 Placement
-------------

The south pins follow the neighbours' bus order with the macro placed in
R0. Its south edge then faces the two phase sources and the point sink,
and its west edge the APB master and the clock and reset sources. The
north and east edges carry no signal pin.

The LEF obstructs Metal1 to Metal5 from x = 0 to x = 2,158.705 um over
the full height. The last 6.575 um of the outline on the east are
therefore not obstructed on these layers, and the chip's DRC of the
assembled layout must cover them. TopMetal1 carries nothing
but the supply straps, which the LEF gives as pins, so it has no
obstruction. TopMetal2 holds no shape of the block and is the chip's
layer over the macro.

Every signal pin is a 0.26 x 0.80 um shape on the die edge, so chip
wires reach it from outside the outline.

1.4 Pins
--------

The 279 signal pins lie in three bands, listed below. Positions are pin
centres.

======== ================ ======== ============================== ====== ===========
Edge     Band             Layer    Span (um)                      Pins   Pitch (um)
======== ================ ======== ============================== ====== ===========
South    ``stream``       Metal2   x = 16.32 to 2,148.96          172    12.48
West     ``channel_m``    Metal3   y = 880.74 down to 538.44      20     18.06
West     ``south_band``   Metal3   y = 268.38 down to 22.68       87     2.94
======== ================ ======== ============================== ====== ===========

Pins sit on the 0.48 um Metal2 and 0.42 um Metal3 track grids, so a few
steps are one track shorter than the pitch (12.00, 17.64 and 2.52 um).

The south band runs west to east in the neighbours' bus order, bit 0
westmost in each bus. It holds s_left_tdata[0] to [31], then
s_left_tvalid, s_left_tready, s_left_tlast and s_left_tuser, then the
same 36 pins of the right camera, then m_point_tdata[0] to [95] with
m_point_tvalid, m_point_tready, m_point_tlast and m_point_tuser. The left
camera ends at x = 452.64 um, the right camera at 901.92 um, and the
points begin at 914.40 um.

The west bands run top down. The ``channel_m`` band, level with channel M
of the core (Howlite-PME implementation plan, section 7.2), holds clk,
rst_n, scan_en and test_mode, then scan_in[n] and scan_out[n] in pairs
for n = 0 to 7. The ``south_band`` band, level with the south band of
the core, holds pclk, presetn, psel, penable, pwrite, pready, pslverr,
paddr[0] to [11] and pstrb[0] to [3], then pwdata[n] and prdata[n] in
pairs for n = 0 to 31.

2 Supply
========

The block has one supply pair, VDD and VSS, and no other supply. The
SRAMs' periphery and array supplies are tied to VDD inside the block.
The only supply pins are TopMetal1 straps that run the full height of
the die, as listed below.

====== ========== ======== ===================== ============ ============
Net    Layer      Straps   First centre x (um)   Pitch (um)   Width (um)
====== ========== ======== ===================== ============ ============
VSS    TopMetal1  29       23.68                 75.6         2.2
VDD    TopMetal1  28       61.48                 75.6         2.2
====== ========== ======== ===================== ============ ============

The straps alternate VSS and VDD, 37.8 um apart, from x = 23.68 um to
x = 2,140.48 um. Inside the block the Metal1 rails are tied straight up
to them, and the SRAM supply pins reach them through a Metal5 grid
(Howlite-PME implementation plan, section 7.4).

TopMetal2 is free over the whole macro. The chip's grid should cross
the block with horizontal TopMetal2 straps and drop TopVia2 onto every
TopMetal1 strap, because the IR drop of section 7 assumes an ideal
supply on every strap. The sign-off corners span 1.08 to 1.32 V around
the nominal 1.20 V.

3 Clocks
========

The two clocks are asynchronous to each other and need no phase
relation. Their constraints are listed below.

======= ==================== ========== ================================
Clock   Functional period    Shift      Uncertainty setup / hold (ns)
======= ==================== ========== ================================
clk     7.407 ns (135 MHz)   40 ns      0.22 / 0.05, shift 0.6 / 0.05
pclk    20 ns (50 MHz)       40 ns      0.6 / 0.05
======= ==================== ========== ================================

Sign-off timed each clock pin with an sg13g2_buf_4 driver, like every
other input. Every crossing between the clocks passes a two-flop synchronizer
or a held handshake inside the block, so the chip needs no crossing
logic of its own.

The insertion delay from each clock pin to the register clock pins is
listed below. It was measured by the project's clock report on the final
database of run 32 with that run's sign-off extraction and the
functional constraints. The figures are late arrivals with the 5%
derate. The slow and fast rows repeat the project's own check of run 32.
The typical row was measured the same way for this datasheet, with the
typical libraries and the typical extraction.

======== ====== =========== ========== ======= ======= ======= ========
Corner   Clock  Registers   Earliest   Mean    Latest  Skew    SRAM lead
======== ====== =========== ========== ======= ======= ======= ========
slow     clk    6,809       2.251      2.565   3.086   0.835   0.757
slow     pclk   190         0.896      0.957   1.070   0.174
typical  clk    6,809       1.417      1.634   2.052   0.635   0.488
typical  pclk   190         0.568      0.614   0.698   0.130
fast     clk    6,809       0.954      1.118   1.463   0.509   0.335
fast     pclk   190         0.385      0.421   0.480   0.095
======== ====== =========== ========== ======= ======= ======= ========

All values are in ns. The slow corner is 1.08 V and 125 C, typical
1.20 V and 25 C, and fast 1.32 V and -40 C. Skew is the spread from
earliest to latest register. The eight SRAM clock pins of clk are placed
ahead of the register mean on purpose, since the SRAM inputs need a long
hold time. SRAM lead is the register mean less the mean arrival of the
eight SRAM clock pins. At the fast corner the latest SRAM clock pin leads
the register mean by only 0.236 ns, below the project's planned window
of 0.25 to 0.60 ns, while at the slow corner every SRAM clock pin lies
inside its window of 0.50 to 1.10 ns. The register skew of clk misses
the project's own target of 0.3 ns at every corner (section 8.3). The
clk port registers stay within 0.490 ns of the arrival that the port
budgets count from (section 4.1), inside sign-off's limit of 0.5 ns.

4 Port timing
=============

4.1 Budgets
-----------

The port budgets of the functional mode are given below. Each input was
timed with an sg13g2_buf_4 driver and each output with a 10 fF load,
under a transition limit of 1.0 ns and 5% early and late derates on
cells and nets.

====================== ==================== ======== ============== ==============
Interface              Ports                Clock    Input max /    Output max /
                                                     min (ns)       min (ns)
====================== ==================== ======== ============== ==============
Camera streams         ``s_left_*``,        clk      3.0 / 0.0      3.7 / 0.0
                       ``s_right_*``
Point stream           ``m_point_*``        clk      3.0 / 0.0      3.7 / 0.0
APB                    paddr to pslverr     pclk     9.0 / 0.0      9.0 / 0.0
Scan, chains 0 to 6    scan_in[6:0],        clk      3.0 / 0.0      3.7 / 0.0
                       scan_out[6:0]
Scan, chain 7          scan_in[7],          pclk     3.0 / 0.0      3.7 / 0.0
                       scan_out[7]
====================== ==================== ======== ============== ==============

The budgets count from the clock arrival that sign-off takes as the mean
of the block's registers, given below for run 32. An input
budget of 3.0 ns leaves the chip 3.0 ns from that edge to the pin, and
an output budget of 3.7 ns is the time that the chip keeps from the pin
to its capturing edge. The min values of 0.0 ns let an input change at
the edge itself and ask no hold time of the chip's capturing register,
except at the three inputs whose hold misses are given in section 4.2.
The chip's interface registers should therefore be clocked at this
arrival. An offset between the two moves margin from setup to hold or
back.

=========== ============ ============ ================ =================
Corner      clk (ns)     pclk (ns)    Largest port register offset (ns)
----------- ------------ ------------ ----------------------------------
\                                     clk              pclk
=========== ============ ============ ================ =================
slow        2.443        0.911        0.490            0.056
typical     1.557        0.585        0.393            0.043
fast        1.065        0.401        0.324            0.033
=========== ============ ============ ================ =================

rst_n and presetn have no clocked budget. They are bounded by a maximum
delay of one core period (7.407 ns) to their reset synchronizers, with
no hold check. scan_en and test_mode are held constant in each mode and
carry no timed transition.

In scan shift mode both clocks run at 40 ns, the scan ports have 8.0 ns
on each side, and every other port keeps its functional budget.

4.2 Slack at the ports
----------------------

The worst slack of each port group in the functional mode is given
below, against the budgets of section 4.1. It was measured for this
datasheet on sign-off's export of the final database of run 32, with
that run's sign-off extraction and reference arrivals, one corner and
mode to a timing session. The output slacks, the reference arrivals and
the port hold misses agree with sign-off's own items of run 32. Every
port meets its setup budget at every corner. Hold is missed at three
ports, shown as negative values in the table.

================== ========= ========= ========= ========= ========= =========
Group              Setup (ns)                     Hold (ns)
------------------ ----------------------------- -----------------------------
\                  slow      typical   fast      slow      typical   fast
================== ========= ========= ========= ========= ========= =========
Camera inputs      2.065     2.898     3.365     0.272     0.075     -0.023
m_point_tready     0.373     1.831     2.687     0.546     0.318     0.183
Camera tready      2.473     2.802     2.990     0.449     0.239     0.130
Point outputs      1.986     2.592     2.933     0.331     0.176     0.096
APB inputs         6.077     7.795     8.731     0.337     0.191     0.106
APB outputs        8.889     9.502     9.852     0.408     0.223     0.119
scan_in            2.462     3.164     3.526     0.093     -0.029    -0.088
scan_out           1.657     2.345     2.733     0.669     0.364     0.204
rst_n, presetn     6.967     7.144     7.238
================== ========= ========= ========= ========= ========= =========

Unlike the other stream inputs, m_point_tready passes logic before its
registers, since it enables the load of the output stage and its skid
buffer (more than 200 registers). It has the least setup margin, 0.373 ns
at the slow corner. The reset row gives the slack against the bound of
7.407 ns.

The hold misses are s_left_tdata[13] (-0.023 ns) and s_left_tdata[11]
(-0.013 ns) at the fast corner, each into its capture register in the
left row writer, and scan_in[1] into the scan data pin of
u_matcher/disp_fb[11] (-0.029 ns typical, -0.088 ns fast). These inputs
must therefore stay stable for that time after the reference arrival of
section 4.1 (section 8.3). In scan shift mode the scan ports keep at
least 29.570 ns of setup slack over all corners, and their hold slacks
are those of the functional mode, with the same miss at scan_in[1].

4.3 Timing views
----------------

The Liberty views of release 1.0.1 were written by ``make views`` from
the final database of run 32 and sign-off's extraction of it, one corner
a session, and checked against the netlist, the LEF and the pin-order
file by ``tests/check_views.py``. The chip's timing must use them. Their
arcs count from the clock pins, so they include the block's clock
insertion delay, and they leave the clock ports undriven, so that the
chip's own clock driver is counted once. The worst arc of each port
group is given below, in ns. Clock-to-output is read at the second point
of each pin's load table, which is 23.4 fF for most outputs and 46.8 fF
for scan_out and for m_point_tdata[1], [2], [24], [27], [28] and [29].

========================== ======== ======== ========
Arc                        slow     typical  fast
========================== ======== ======== ========
clk insertion, min / max   1.235 /  0.821 /  0.588 /
                           2.636    1.825    1.324
pclk insertion, min / max  0.703 /  0.451 /  0.316 /
                           0.871    0.577    0.407
Camera inputs, setup       -0.302   -0.301   -0.295
Camera inputs, hold        1.487    1.062    0.813
m_point_tready, setup      1.324    0.730    0.362
m_point_tready, hold       1.238    0.847    0.628
APB inputs, setup          3.319    1.954    1.210
APB inputs, hold           0.246    0.179    0.148
scan_in, setup             0.467    0.275    0.173
scan_in, hold              1.661    1.172    0.883
Camera tready, clock to Q  3.051    2.034    1.454
Point outputs, clock to Q  3.205    2.054    1.406
APB outputs, clock to Q    2.261    1.398    0.909
scan_out, clock to Q       3.947    2.539    1.739
========================== ======== ======== ========

The hold arcs of the camera inputs and scan_in exceed 0.8 ns at every
corner because the block's registers are clocked one insertion delay
after the pin. For the same reason the setup arcs of the camera inputs
are negative. A chip that clocks its own launching registers from the
same root without that delay must delay the data or balance the clocks
(section 4.1 gives the budgets against the mean arrival instead). The
figures are the worst table values of each group as the view files
give them, not the result of a timing run. The typical view is not
committed and is written by ``make views``.

5 Resets
========

5.1 Reset pins
--------------

Each clock domain has its own reset, as listed below. Assertion is
asynchronous and release is synchronized to the domain's clock, so a
domain leaves reset two or three edges of its clock after its reset pin
rises.

========== ======== ===================================================
Reset      Domain   Minimum low time
========== ======== ===================================================
rst_n      clk      3 periods of pclk and 3 periods of clk, whichever
                    is longer (60 ns at the nominal clocks)
presetn    pclk     3 periods of pclk and 3 periods of clk, whichever
                    is longer (60 ns at the nominal clocks)
========== ======== ===================================================

Both clocks must run during a reset pulse, because the minimum length is
counted in edges of both domains (Howlite-PME interface specification,
section 3.2). A shorter pulse is not supported.

The specification sets no order between the two releases. Each reset
sets the configuration pending flag, so the APB side sends the register
set to the core once both domains are out of reset, whichever is
released last (Howlite-PME interface specification, section 10.1).
While the core is in reset, s_left_tready, s_right_tready and
m_point_tvalid are low. While the APB side is in reset, pready is low.

5.2 Configuration sequence
--------------------------

After reset the APB side sends the reset values to the core by itself
(FB 0x100000, THRESHOLD 0x0020, DISP_MIN 1, DISP_MAX 255). A system that
needs other values follows the sequence below.

1. Release rst_n and presetn, in either order, after their minimum low
   time.
2. Write FB (0x00C), THRESHOLD (0x010) and DISP_RANGE (0x014).
3. Write CTRL (0x004) with bit 0 (SEND) set.
4. Read STATUS (0x008) until bit 0 (SEND_PENDING) is 0 and bit 1
   (CORE_READY) is 1.
5. Start both cameras at the same frame, with tuser on the first beat.

The stream inputs stay not ready until the core holds a set received
since its reset. Each camera stream then discards beats, with tready
high, until a beat with tuser arrives. A set is taken at the start of a
frame, so a set sent during a frame acts from the next frame on. Software
must wait for SEND_PENDING to fall before the frame that needs the new
set is offered (Howlite-PME interface specification, sections 9
and 10).

6 Scan
======

Every flop of both domains is a scan flop. The flops form eight chains,
seven on clk and one on pclk, as listed below. No chain crosses clocks.

============= ======= =========== ============ ============
Chain         Clock   Input       Output       Flops
============= ======= =========== ============ ============
0, 3          clk     scan_in[n]  scan_out[n]  972 each
1, 2, 4 to 6  clk     scan_in[n]  scan_out[n]  973 each
7             pclk    scan_in[7]  scan_out[7]  190
Total                                          6,999
============= ======= =========== ============ ============

The lengths are those stitched by the flow's placement stage and traced
on the final netlist of run 32 by the project's scan shift check, which
found no inversion on any chain. A full load takes 973 shift cycles.

To shift, scan_en and test_mode are held at 1, both clocks run at 40 ns
(25 MHz), and rst_n and presetn are held high. test_mode opens every
clock gate and takes both resets straight from their pins, around the
reset synchronizers. In functional operation scan_en and test_mode must
be held low, and the scan_out bits carry no function.

The scan shift check simulated a pattern through all eight chains on the
final netlist of run 32 and passed. Run 32's sign-off timed the shift
mode at every corner. Setup is met, but hold is missed on the scan data
pins of several internal scan hops and at scan_in[1] (section 8.3).

7 Power and IR drop
===================

The power of the sustained workload is listed below. Sign-off computed
it in run 32 at the typical corner (1.20 V, 25 C) on the typical
extraction.

=========================== ==============
Item                        Power (mW)
=========================== ==============
Total                       109.6
Internal                    77.0
Switching                   32.5
Leakage                     0.019
Clock network               42.1
Sequential cells            32.5
Combinational cells         21.2
SRAMs                       13.7
=========================== ==============

The activity comes from the bench's workload run, the sustained workload
of the Howlite-PME interface specification (section 11), with clk at
7.408 ns and pclk at 20 ns. It was simulated without cell delays, so
glitch power is left out. It annotated every one of the 236,315 pins.
Over the run, which lasts 59,861 ns, the block uses 6,559.3 nJ.

The static IR drop of run 32 is 0.17% on each rail (VDD 0.166%, 1.99 mV,
VSS 0.172%, 2.06 mV), against a limit of 3%. It was computed at 1.20 V
with the instance power of the workload and an ideal supply on every
TopMetal1 strap. That is the block's own share, and the chip's grid
above adds its own drop. Dynamic drop was not analysed.

8 Limits of the data
====================

8.1 Estimates
-------------

The following figures rest on an estimate.

* The kit has no -40 C view of the SRAM, so the fast corner uses the
  SRAM's fast view at -55 C with the standard cells at -40 C. Fast-corner
  timing into and out of the SRAMs rests on that view.
* The kit's extraction rules are nominal only. The slow and fast
  extractions take their capacitance as 1.12 and 0.88 times nominal.
* The power leaves out glitches (section 7), and the IR drop is static
  with ideal supplies on the straps.
* The stream and APB budgets come with the block's limits, and the scan
  port budgets are the block's own. The sg13g2_buf_4 driver and the
  10 fF load stand in for the chip's neighbours.

8.2 Not checked
---------------

The following were not checked in run 32.

* DRC and LVS treat the SRAMs as the kit's black boxes and do not check
  inside them. Both pass on the rest of the layout.
* DRC did not check density at block level. The chip's density check
  must cover the macro's area.
* Capture with test_mode high and scan_en low has no constraint mode, so
  it is not timed, and no test patterns or fault coverage were made.
* Equivalence with the synthesized netlist was proved with scan_en and
  test_mode at 0 only.
* The highest clk frequency that the block meets at the slow corner was
  not measured.

8.3 Open items
--------------

The block is **not signed off**. Run 32 ends ``SIGNOFF FAIL``. 25 groups
pass, among them DRC, LVS, IR drop, equivalence and gate-level
simulation, and slack, clocks and electrical stay open. Three groups
fail on the records of the rebuild rather than on the layout. Antenna
fails only because its row in the list of open items names nothing that
fails, since the layout has no antenna violation. Rebuilt stopped with
an error because the views had not yet been written when it ran, and
record fails because the recorded figures were still those of run
signoff-16. The release run on commit 6d5a711 passes antenna, rebuilt
and record, and ends ``SIGNOFF FAIL`` on slack, clocks and electrical
alone (Howlite-PME release 1.0.1 record, section 3). The open items of
the sign-off list and the project's own clock targets are given below.

=================== =============================================== ===============
Class               Figure (run 32)                                 Limit
=================== =============================================== ===============
Setup               -0.912 ns in the functional mode at the slow    0 ns
                    corner, 256 of 14,621 endpoints, TNS -83.6 ns,
                    from u_depth_ctrl.rd_data_bank to the depth
                    lane fb registers. Met at the typical and fast
                    corners and in shift
Hold                -0.192 ns at the fast corner (36 endpoints),    0 ns
                    -0.181 ns at typical (12) and -0.185 ns at
                    slow (2), both modes, worst on the scan data
                    pins of u_matcher/cons0_wdata fed from
                    u_cons0/rd_data
Slew                41 pins over at the slow corner (5 typical,     1.0 ns
                    none fast), worst 1.985 ns at _09046_/B
Load                2 SRAM data outputs over at the slow corner     64 fF
                    (1 typical), to 77.4 fF (u_disp0 A_DOUT[51])
Clock slew          13 of 6,999 clock pins over at the typical      150 ps
                    corner, to 502.6 ps (u_matcher/cons0_wdata[16])
Register skew       0.835 ns slow and 0.509 ns fast, the project's  0.3 ns
                    own target
SRAM clock lead     0.236 ns for the latest SRAM clock pin at the   0.25 to 0.60 ns
                    fast corner, the project's own window
=================== =============================================== ===============

Note that every port meets its setup budget (section 4.2), but the setup
miss inside the block means that it does not yet run at 135 MHz at the
slow corner. Of the 36 hold misses at the fast corner, 26 are on scan
data pins, which load only while scan_en is high, and sign-off times
them in both modes. The other 10 are on data pins. Eight of them run from
the lanes' result_column registers to the interpolators' column_1
registers (to -0.106 ns), and two are the camera inputs s_left_tdata[11]
and [13] of section 4.2. At the typical corner one data pin misses
(-0.068 ns), and at the slow corner only scan data pins miss. Only a run
that ends ``SIGNOFF PASS`` signs the block off.

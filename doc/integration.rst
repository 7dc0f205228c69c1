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

Every figure in this datasheet comes from the final database of commit
e83dcd5 (ECO round eco-16) and the whole sign-off run on it, run
signoff-16, unless the text names another source. Release 1.0 (tag
``v1.0``) delivers that database and the views written from it. The
block is not signed off (section 8.3).

Release 1.0.1 (branch ``release-1.0.1``) replaces those views with the
ones written from the final database of run 32, the rebuild of the same
design from a fresh clone by the flow of commit c267f05. Its outline,
pins and supply connection are those given here, and its RTL has the
target FIFO head registers of design review finding DR-20, so its eight
scan chains hold 6,999 flops (6,931 here); its timing, power and open items are given in the Howlite-PME
release 1.0.1 record, sections 2 and 3, and this datasheet's timing and
power figures have not yet been rewritten from it.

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
and the slow and fast Liberty views of release 1.0 are committed under
``views/``; the other files are written again by ``make views`` from the
release database and are not committed (section 4.3).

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

The LEF obstructs Metal1 to Metal5 from x = 0 to x = 2,157.745 um over
the full height. The last 7.535 um of the outline on the east are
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
database with the sign-off extraction of run signoff-16 and the
functional constraints. The figures are late arrivals with the 5%
derate. The slow and fast rows repeat the project's own check of run
signoff-16, and the typical row was measured the same way for this
datasheet.

======== ====== =========== ========== ======= ======= ======= ========
Corner   Clock  Registers   Earliest   Mean    Latest  Skew    SRAM lead
======== ====== =========== ========== ======= ======= ======= ========
slow     clk    6,741       2.160      2.435   2.890   0.730   0.725
slow     pclk   190         0.892      0.954   1.075   0.183
typical  clk    6,741       1.370      1.559   1.919   0.549   0.466
typical  pclk   190         0.564      0.607   0.687   0.124
fast     clk    6,741       0.935      1.072   1.373   0.438   0.317
fast     pclk   190         0.380      0.410   0.462   0.082
======== ====== =========== ========== ======= ======= ======= ========

All values are in ns. The slow corner is 1.08 V and 125 C, typical
1.20 V and 25 C, and fast 1.32 V and -40 C. Skew is the spread from
earliest to latest register. The eight SRAM clock pins of clk are placed
ahead of the register mean on purpose (SRAM lead), since the SRAM inputs
need a long hold time. The register skew of clk misses the project's
own target of 0.3 ns (section 8.3). The clk port registers stay within
0.402 ns of the arrival that the port budgets count from (section 4.1),
inside sign-off's limit of 0.5 ns.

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
of the block's registers, given below for run signoff-16. An input
budget of 3.0 ns leaves the chip 3.0 ns from that edge to the pin, and
an output budget of 3.7 ns is the time that the chip keeps from the pin
to its capturing edge. The min values of 0.0 ns let an input change at
the edge itself and ask no hold time of the chip's capturing register.
The chip's interface registers should therefore be clocked at this
arrival. An offset between the two moves margin from setup to hold or
back.

=========== ============ ============ ================ =================
Corner      clk (ns)     pclk (ns)    Largest port register offset (ns)
----------- ------------ ------------ ----------------------------------
\                                     clk              pclk
=========== ============ ============ ================ =================
slow        2.298        0.893        0.402            0.109
typical     1.469        0.567        0.306            0.073
fast        1.007        0.382        0.237            0.046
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
below, against the budgets of section 4.1. It was measured on the final
database with the sign-off extraction and reference arrivals of run
signoff-16, and agrees with the port items of that run. Every port
meets its budget at every corner.

================== ========= ========= ========= ========= ========= =========
Group              Setup (ns)                     Hold (ns)
------------------ ----------------------------- -----------------------------
\                  slow      typical   fast      slow      typical   fast
================== ========= ========= ========= ========= ========= =========
Camera inputs      1.203     2.398     3.050     0.298     0.175     0.082
m_point_tready     0.085     1.690     2.589     0.927     0.533     0.298
Camera tready      2.363     2.844     3.057     0.843     0.468     0.263
Point outputs      1.822     2.495     2.867     0.337     0.179     0.097
APB inputs         6.168     7.854     8.787     0.324     0.188     0.109
APB outputs        8.415     9.197     9.647     0.402     0.227     0.129
scan_in            2.074     2.944     3.399     0.339     0.187     0.095
scan_out           1.735     2.415     2.774     0.560     0.321     0.191
rst_n, presetn     6.979     7.150     7.242
================== ========= ========= ========= ========= ========= =========

Unlike the other stream inputs, m_point_tready passes logic before its
registers, since it enables the load of the output stage and its skid
buffer (more than 200 registers). It has the least setup margin, 0.085 ns
at the slow corner. The reset row gives the slack against the bound of
7.407 ns. In scan shift mode the scan ports keep at least
29.287 ns of setup slack and 0.095 ns of hold slack over all corners.

4.3 Timing views
----------------

The Liberty views of release 1.0 were written by ``make views`` from the
final database of run signoff-16 and sign-off's extraction of it, one
corner a session, and checked against the netlist, the LEF and the
pin-order file by ``tests/check_views.py``. The chip's timing must use
them. Their arcs count from the clock pins, so they include the block's
clock insertion delay, and they leave the clock ports undriven, so that
the chip's own clock driver is counted once. The worst arc of each port
group is given below, in ns; clock-to-output is at a load of 23.4 fF
(the second point of the load table).

========================== ======== ======== ========
Arc                        slow     typical  fast
========================== ======== ======== ========
clk insertion, min / max   1.121 /  0.757 /  0.551 /
                           2.351    1.637    1.203
pclk insertion, min / max  0.685 /  0.437 /  0.303 /
                           0.854    0.552    0.378
Camera inputs, setup       0.743    0.303    0.083
Camera inputs, hold        1.301    0.885    0.660
m_point_tready, setup      1.831    0.996    0.538
m_point_tready, hold       0.633    0.501    0.433
APB inputs, setup          3.269    1.932    1.190
APB inputs, hold           0.229    0.153    0.119
scan_in, setup             0.116    0.016    -0.027
scan_in, hold              1.258    0.872    0.652
Camera tready, clock to Q  3.061    1.940    1.326
Point outputs, clock to Q  3.104    2.007    1.383
APB outputs, clock to Q    2.679    1.656    1.074
scan_out, clock to Q       3.660    2.352    1.631
========================== ======== ======== ========

The hold arcs of the camera inputs and scan_in exceed 0.65 ns at every
corner because the block's registers are clocked one insertion delay
after the pin: a chip that clocks its own launching registers from the
same root without that delay must delay the data or balance the clocks
(section 4.1 gives the budgets against the mean arrival instead). The
figures are the worst table values of each group as the view files
give them, not the result of a timing run; the typical view is not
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

======= ======= =========== ============ ============
Chain   Clock   Input       Output       Flops
======= ======= =========== ============ ============
0 to 6  clk     scan_in[n]  scan_out[n]  963 each
7       pclk    scan_in[7]  scan_out[7]  190
Total                                    6,931
======= ======= =========== ============ ============

The lengths are those stitched by the flow's placement stage and traced
on the final netlist by the scan shift check of run signoff-16, which
found no inversion on any chain. A full load takes 963 shift cycles.

To shift, scan_en and test_mode are held at 1, both clocks run at 40 ns
(25 MHz), and rst_n and presetn are held high. test_mode opens every
clock gate and takes both resets straight from their pins, around the
reset synchronizers. In functional operation scan_en and test_mode must
be held low, and the scan_out bits carry no function.

The scan shift check simulated a pattern through all eight chains on the
final netlist and passed. Shift timing was signed off in run signoff-16
with setup met at every corner, but one internal scan hop misses hold
(section 8.3).

7 Power and IR drop
===================

The power of the sustained workload is listed below. Sign-off computed
it in run signoff-16 at the typical corner (1.20 V, 25 C) on the typical
extraction.

=========================== ==============
Item                        Power (mW)
=========================== ==============
Total                       106.1
Internal                    75.3
Switching                   30.8
Leakage                     0.018
Clock network               40.7
Sequential cells            31.9
Combinational cells         19.7
SRAMs                       13.7
=========================== ==============

The activity comes from the bench's workload run, the sustained workload
of the Howlite-PME interface specification (section 11), with clk at
7.408 ns and pclk at 20 ns. It was simulated without cell delays, so
glitch power is left out. It annotated every one of the 231,533 pins.
Over the run, which lasts 59,861 ns, the block uses 6,351.5 nJ.

The static IR drop of run signoff-16 is 0.17% on each rail (VDD 0.166%,
2.0 mV, VSS 0.174%, 2.08 mV), against a limit of 3%. It was computed at
1.20 V with the instance power of the workload and an ideal supply on
every TopMetal1 strap. That is the block's own share, and the chip's
grid above adds its own drop. Dynamic drop was not analysed.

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

The following were not checked in run signoff-16.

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

The block is **not signed off**. Run signoff-16 ends ``SIGNOFF OPEN``:
25 groups pass, no group fails, and antenna, slack, clocks and
electrical stay open. The open items of the sign-off list are given
below.

=================== =============================================== ===========
Class               Figure (run signoff-16)                         Limit
=================== =============================================== ===========
Setup               -1.203 ns in the functional mode at the slow    0 ns
                    corner, 449 of 14,485 endpoints, TNS
                    -190.9 ns, on the lane result paths. Met at
                    the typical and fast corners and in shift
Hold                -0.086 ns at the fast corner (2 endpoints) and  0 ns
                    -0.024 ns at typical (1), both modes, on the
                    scan data pin of a lane result shadow register
Slew                238 pins over at the slow corner (22 typical,   1.0 ns
                    8 fast), worst 1.991 ns, led by the test_mode
                    net to the clock gates' test enables
Load                10 SRAM data outputs over at the slow corner,   64 fF
                    to 90.3 fF (u_disp0 A_DOUT[14])
Antenna             1 net, u_matcher/u_consistency/disparity[62]    ratio 200
                    on Metal2, ratio 220.05
Clock slew          22 of 6,931 clock pins over at the typical      150 ps
                    corner, to 395.7 ps
Register skew       0.730 ns slow and 0.438 ns fast, the project's  0.3 ns
                    own target
=================== =============================================== ===========

Note that the port figures of section 4.2 meet their budgets, but the
setup miss inside the block means that it does not yet run at 135 MHz at
the slow corner. The hold miss is on a scan data pin, which loads only
while scan_en is high, and sign-off times it in both modes. A later run
replaces these figures, and only a run that ends ``SIGNOFF PASS`` signs
the block off.

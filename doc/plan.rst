.. ==========================================================================
.. plan.rst  Howlite-PME implementation plan and floorplan
.. ==========================================================================

====================================
Howlite-PME implementation plan
====================================

1 Design
========

Howlite-PME is a flat hard macro, level ``howlite``, in IHP SG13G2. It
closes at 135 MHz (7.407 ns) at the slow corner (1.08 V, 125 C) with 5%
OCV, and holds hold time at the fast corner as well. It contains eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs and about 31,000 standard cells.
Its behaviour at the ports is given in the Howlite-PME interface
specification. This document gives the structure, the clocks, the
floorplan and the budgets behind it.

The block is not split into hardened partitions. The one-cycle window
loop and every SRAM read path lie inside one region of the die, and a
second level would add boundary timing and antenna work without
relieving any path.

Three row pairs are in flight in steady state. While row pair n+2 is
written into the row buffers, row pair n+1 is matched and row pair n is
converted to depth and sent out. Each stage hands its SRAM bank to the
next when it finishes, so backpressure on the point output stalls the
depth stage, then the matcher, then the phase inputs.

2 Units and memories
====================

The units, their modules and their storage are listed below. Each module
is in a file of its own name under ``rtl/``.

=================== ============================================== ==========================================
Unit                Modules                                        Storage
=================== ============================================== ==========================================
Row buffers         ``howlite_row_writer`` (one per camera)        u_rowbuf_left0/1, u_rowbuf_right0/1
Search window       ``howlite_window``, ``howlite_window_ctrl``      WINDOW_DEPTH x 32 flops, prefetch FIFO
Match lanes         ``howlite_match_lane`` x4,                     pipeline registers
                    ``howlite_interp`` x4
Consistency         ``howlite_consistency``                        u_cons0, u_cons1, window shadow
Depth               ``howlite_depth_lane`` x2,                     u_disp0, u_disp1
                    ``howlite_depth_ctrl``
Registers, output   ``howlite_apb_regs``, ``howlite_config_cdc``,    configuration and status registers
                    ``howlite_point_out``
=================== ============================================== ==========================================

Every SRAM is reached through ``howlite_sram_256x64``. The wrapper ties
the BIST inputs low, A_DLY high and the bit mask high, since every write
is a whole word, and registers the read data at the macro pins through a
clock gate. A read requested in cycle k is therefore usable in cycle
k+2. Clock gates are ``howlite_clock_gate`` (sg13g2_slgcp_1, test enable
on SCE), synchronizers are ``howlite_sync`` and reset synchronizers are
``howlite_reset_sync``.

An SRAM word holds four 16-bit values, the lowest column in bits 15:0.
Bank 0 of each pair serves even row pairs and bank 1 odd ones.

2.1 Row buffers
---------------

Each camera streams two pixels a clock, so a 64-bit word is written every
second cycle and a 1,024-pixel row fills one SRAM in 512 cycles. The
writer records the largest valid phase of the row, which the matcher
needs for rule 3 of the match rule, and pads a short row with invalid
words.

2.2 Search window and match lanes
---------------------------------

The window is a ring of WINDOW_DEPTH/4 word slots in standard-cell flops.
Each entry holds the phase and a 16-bit shadow of the consistency bank.
The head and the occupied slots are ring vectors, so the window advance
needs no encoder and no binary adder. The four lanes compare their
targets against every entry and find the first entry above the target
in ring order from the head. Each slot has its own four-bit Brent-Kung
prefix OR, and a two-level term over the one-hot head slot joins the
slots, so no prefix spans the whole ring. The same term selects the two
entries around the crossing for the one-hot read ports. The furthest stop of the
group is the AND of the lanes' thermometer codes, whose first entry is
the new head.

A prefetch FIFO of five words sits between the SRAM read registers and
the window, because a word is decided two cycles before it lands and the
request is made from registered state alone, so it stays off the window
loop. Words
whose four phases are all invalid are dropped after the first of a run,
and the row writer's block map lets the fetch step over blocks of 32
columns without a valid phase, one read cycle a block.

2.3 Comparators and prefix networks
-----------------------------------

The comparators, the first-crossing detect and the furthest-lane select
are prefix problems. The reference document Power-Speed Trade-off in
Parallel Prefix Circuits (chapter 2 and section 6.2.1) gives the
candidate networks. Each window bit already drives eight read muxes and
four comparators, so a low-fanout Brent-Kung network is used where its
depth fits the budget of section 6.

3 Throughput
============

The cycle budget of the matcher for one row pair is given below. The
input and depth stages take 512 cycles each.

============================================== ============
Item                                           Cycles
============================================== ============
Pass 1, 256 groups of four targets             256
Pass 2, 256 groups                             256
Window prefill, two passes, depth 24           18 at most
Pass 1 drain before pass 2 reads its bank      about 12
Window lead, both passes (L/4)                 58 at most
Total                                          600 at most
============================================== ============

The window refills four columns a clock, the rate at which targets
retire, so it gains ground only while a lane holds. The lead L is defined
in section 11 of the interface specification. The measured figures are
in section 9.

4 Clocks and modes
==================

The clocks and modes are listed below.

======= ======= =================== ======== ====================================
Clock   Port    func                shift    Uncertainty setup / hold (ns)
======= ======= =================== ======== ====================================
clk     clk     7.407 ns (135 MHz)  40 ns    0.22 / 0.05 in func, 0.6 / 0.05 in shift
pclk    pclk    20 ns, asynchronous 40 ns    0.6 / 0.05
======= ======= =================== ======== ====================================

In ``shift`` mode scan_en and test_mode are held at 1, every clock gate
is open and both resets come straight from their pins. Each clock domain
has its own scan chains: seven on clk and one on pclk. No chain crosses
clocks, so no lockup latch is needed.

Crossings between clk and pclk are bounded by set_max_delay of one core
period (7.407 ns) with the clock latency ignored, and their hold checks
are cut. Every such crossing is a two-flop synchronizer or data held
stable by the four-phase configuration handshake.

4.1 Clock trees
---------------

Each clock gets one register tree from the tree builder, with sinks in
clusters of eight at most (the kit's fanout limit of 8) and trunk buffers
every 200 um. The 26 clock gates of clk are clocked from a short tree of
their own and each drives a subtree to its registers.

The SRAM clock pins are taken off the tree builder and hung on the
register tree node that leads the mean register arrival by 0.8 ns at the
slow corner (``flow/cts_sram_clock.tcl``). The lead comes from buffer
delay, so it shrinks to about half at the fast corner, where the SRAM
inputs also need about half the hold time.

After the tree the functional SDC is read again, so that the port
budgets count from the real mean arrival, and setup and hold are
repaired with scan_en left free, so that the scan shift paths get hold
repair at the functional period too. ``flow/clock_report.tcl`` measures
latency and skew at one corner per session. Its targets are a register
skew of 0.3 ns at most, the window that sign-off applies to port
registers, and an SRAM lead of 0.5 to 1.1 ns at the slow corner (0.25 to
0.6 ns at the fast corner).

5 Ports and budgets
===================

The port budgets of the functional mode are listed below. Stream ports
are registered at the boundary, with the one exception given in section 2
of the interface specification (m_point_tready).

=========================== ====== ============= ======== ========
Interface                   Edge   Pins          Input    Output
=========================== ====== ============= ======== ========
Left phase (s_left\_)       south  36            3.0 ns   3.7 ns
Right phase (s_right\_)     south  36            3.0 ns   3.7 ns
Points (m_point\_)          south  100           3.0 ns   3.7 ns
APB                         west   85            9.0 ns   9.0 ns
Clocks and resets           west   4
Scan                        west   18
=========================== ====== ============= ======== ========

The 172 south pins follow the neighbours' bus order: left camera, then
right camera, then points, bit 0 westmost. The plan first put them at a
4 um pitch, centred on the spine; the built floorplan spreads them evenly
across the core's width, at 12.48 um from x = 16.32 to 2,148.96 um (Howlite-PME
integration datasheet, section 1.4). Port
budgets count from the mean clock arrival at the port registers. With
the input delay of 3.0 ns, a stream input has 7.407 - 3.0 - 0.22 = 4.19 ns
for the pin wire, the input buffer and the flop's setup.

6 Timing plan
=============

The window loop gets the budget below at the slow corner.

================================================= ======
Step                                              ns
================================================= ======
Clock to Q and fanout of the window bits          0.8
16-bit compare, prefix tree                       1.3
Crossing term with the valid and head masks       0.3
First-crossing detect, prefix OR in ring order    1.3
Furthest-lane select                              1.0
Head and valid update, write select and mux       0.8
Wire                                              0.5
Scan flop setup, uncertainty 0.22 and 5% OCV      0.9
Total, of 7.407                                   6.9
================================================= ======

An SRAM read takes 5.2 ns from clock to data at the slow corner, so the
data goes straight into a flop placed at the macro pins. The SRAM inputs
need 0.4 to 1.1 ns of hold at the slow corner and 0.2 to 0.4 ns at the
fast corner, with about 5 ns of setup slack, so the SRAM clock pins are
planned about 0.8 ns ahead of the register clock.

6.1 Wire estimates
------------------

Placement, the clock tree and global routing repair against estimated
wires, and sign-off times extracted ones. The platform's estimate gives
Metal5 less than half of its extracted capacitance. The 1,531 nets with
over 500 um of global route run 47% of their length on Metal5 (nets
under 50 um none), so the long lane and SRAM nets were repaired as
light nets. Run place-14e met its placement target, and run signoff-14e
found -2.1 ns on the same layout.

The estimate was therefore fitted to sign-off's extraction of the final
layout of run eco-16 (run signoff-16, 74,297 nets). Sign-off reads the
same extraction at every corner, so one set of values serves both flow
corners. flow/rc_calibration.tcl writes the global-route and Steiner
length of every net by layer from that database, and
flow/rc_calibration.py fits them to the extracted capacitance and
resistance. The per-layer fit uses the 11,133 nets with over 100 um of
global route, since shorter nets are mostly pin access. It leaves a
median error of +1.2% on those nets and -4.3% on the 5,822 nets over
200 um. The cut resistances are sign-off's own.

The fit is right on average but light on the critical paths. The 1,533
nets of the 300 worst sign-off paths lie in the dense lane region and
extract 11% above it, and the estimate's RC networks add to the gap
(doubling the wire resistance moved the estimated slack by 0.1 ns
only). flow/estimate_check.tcl times the 100 worst sign-off endpoints on
the estimate and on sign-off's extraction, with sign-off's Liberty
files. The layer capacitance is set to the fit times 1.27, and the
Steiner capacitance to 1.35 times its value on nets over 200 um, the
factors at which the mean difference is near zero.

========= ============== ============== ============== ==============
Layer     Platform C     Set C          Platform R     Set R
          (fF/um)        (fF/um)        (ohm/um)       (ohm/um)
========= ============== ============== ============== ==============
Metal2    0.169          0.168          2.54           0.65
Metal3    0.183          0.214          1.54           0.48
Metal4    0.166          0.243          0.63           0.91
Metal5    0.086          0.247          0.68           0.77
Via1-4    \-             \-             2 per cut      20 per cut
========= ============== ============== ============== ==============

The placement estimate has one value per um of Steiner length. Its
extracted capacitance per um grows with the net, as the longer nets take
the upper layers.

==================== ======== ============= =============
Steiner length       Nets     C (fF/um)     R (ohm/um)
==================== ======== ============= =============
Under 50 um          56,772   0.186         6.90
50 to 200 um         10,346   0.192         3.00
200 to 500 um        4,082    0.203         1.67
Over 500 um          1,183    0.213         1.18
Platform, signal     \-       0.173         2.07
Set, signal          \-       0.280         1.40
==================== ======== ============= =============

Clock nets run 36% on Metal2, 39% on Metal3 and the rest above, and their
extracted capacitance is 0.92 times the per-layer fit. The clock estimate
is set to 0.203 fF/um and 0.63 ohm/um.

The table below gives the estimated minus the extracted slack of the 100
worst sign-off endpoints (-1.203 to -0.594 ns) on the calibration layout.

======================== ============ ============ ================
Estimate                 Mean (ns)    Worst (ns)   Within 0.3 ns
======================== ============ ============ ================
Global route, platform   +1.461       +2.210       0
Global route, fit        +0.909       +1.345       0
Global route, set        +0.055       -0.412       91
Placement, platform      +1.490       +2.135       0
Placement, fit           +1.050       +1.572       0
Placement, set           +0.017       +0.646       98
======================== ============ ============ ================

7 Floorplan
===========

7.1 Outline
-----------

The die is a 1.6:1 rectangle with the long edge south. The core is sized
at 53% utilization of the synthesized standard cells and the eight
SRAMs. One SRAM is 784.48 x 118.78 um (93,180 um2), so the eight take
745,442 um2. With A the synthesized standard-cell area, the core area is

    (745,442 + A) / 0.53

and the core width is the square root of 1.6 times that area. The
planning estimate A = 500,000 um2 gives a core of 1,940 x 1,212 um. The
floorplan script computes the outline from the synthesized netlist at
every run until RTL freeze, when it is fixed (section 10). The 1.6:1
ratio applies to the die, with a core margin of 10 um on every side.

At RTL freeze (section 10) the outline was fixed from the frozen
netlist. Its synthesized standard cells take 766,983.2 um2 once the abc
buffers are removed, so the core area is

    (745,444.3 + 766,983.2) / 0.53 = 2,853,637 um2

The core starts on the first site and row boundary beyond the 10 um
margin, 10.08 um from the west and east edges and 11.34 um from the south
and north edges. Whole rows and sites then give the outline below.

=================== ======================= ==============
Dimension           Width x height (um)     Area (mm2)
=================== ======================= ==============
Die                 2,165.280 x 1,353.240   2.930
Core                2,145.120 x 1,330.560   2.854
=================== ======================= ==============

The die ratio is 1.6001:1 and the starting utilization 52.99%.
``flow/floorplan.tcl`` holds these figures and still derives the outline
from the netlist, printing a warning when the two differ by more than a
row or a site.

With this core the channels are wider than the planning sketch: channel
N 202.5 um and channel M 380.2 um.

7.2 Macros and channels
-----------------------

The SRAMs stand in two columns flush with the west and east core edges,
four tiers high, in R0 and MX only. Their pins lie on one long edge on
Metal2. Each tier faces a logic channel, and tiers without a channel
between them meet back to back.

.. code-block:: text

    north
    +------------------------------------------------------+
    |  channel N (about 170 um): consistency registers      |
    | cons0         MX, pins N  |       | cons1          MX  |
    | rowbuf_left0  R0, pins S  |       | rowbuf_right0  R0  |
    |  channel M (about 330 um): row buffer registers and   |
    |  the matcher (window, lanes, interpolation, check)    |
    | rowbuf_left1  MX, pins N  |       | rowbuf_right1  MX  |
    | disp0         R0, pins S  |       | disp1          R0  |
    |  south band (about 235 um): disparity registers,      |
    |  depth lanes, stream registers, output stage          |
    +--- left phase --- right phase --- points (south) -----+

The heights add up as 170 + 2 x 118.78 + 330 + 2 x 118.78 + 235 =
1,210 um. The spine between the columns is 1,940 - 2 x 784.48 = 371 um
wide and is the only vertical passage below Metal5. The matcher sits at
the centre of channel M among the four row buffers that feed it.

7.3 Window placement
--------------------

The window is placed in entry slices, each entry's flops beside its
four lane comparators. A square whose every point lies within 250 um of
every other holds about 31,000 um2, less than the 60,000 to 69,000 um2
that the window and its 64 comparators need, so the slices are spread
along channel M. ``flow/window_distance.tcl`` measures the largest
distance from every window flop to every lane cell it drives.

A region fence does not serve: in this OpenROAD build a region counts
the core's whole fixed area as its own, and global placement diverges
(GPL-0305). Before global placement, ``flow/window_clusters.tcl``
therefore groups each window flop with the lane cells it drives, and
the global placer moves each group as one object. Run place-04 gives a
largest distance of 124.1 um.

7.4 Power grid
--------------

Metal1 rails are tied up to TopMetal1 straps, which are the block's
supply pins. Metal5 straps run with the rails and cross the SRAMs'
Metal4 supply pins in a macro grid, then join TopMetal1. TopMetal2 is
left to the chip. Static IR drop is limited to 3% on each rail. That is
the block's own share; the chip's grid above adds its own drop.

8 Scan and test
===============

Every flop of both domains is a scan flop. The flow swaps the flops
after floorplan and stitches eight chains by location after global
placement: seven clk chains and one pclk chain, none ending on a
synchronizer's first stage. ``tests/scan_shift`` simulates a shift
through every chain on the final netlist.

9 Measured sizes
================

The cell counts at each window depth tried are listed below. The first
three columns come from a plain Yosys synthesis (abc mapping for 7.4 ns,
slow library) of commit 9deec5f, the last from the flow's synthesis,
which keeps the adders unmapped by abc for speed and counts the SRAMs
and the abc buffers too.

============= ============== ==============================
WINDOW_DEPTH  Yosys, abc     Flow synthesis
============= ============== ==============================
12            39,398         58,296 (RTL freeze; 58,120 in run place-03)
16            42,259         61,421 (run place-02, earlier RTL)
24            48,226         not run
============= ============== ==============================

Depth 12 gives the count nearest the planned 31,000 and is the built
depth. It meets the row-pair rate with 546 cycles in the sustained
workload. The design is still well above the planned size with the
parameter at its lowest. The planned size is therefore corrected to
about 58,000 cells in the flow's synthesis, of which about 6,800 are
flops. The window takes a small share of it: the four match lanes with
their interpolation pipelines, the two depth lanes with their three
multipliers each (about 15,000 cells together) and the SRAM read
registers make up most of the rest. The specification's ceiling of
62,000 cells holds.

10 RTL freeze
=============

RTL freeze is declared at the commit that fixed the outline in
``flow/floorplan.tcl``. The RTL itself last changed in commit 02973b7,
where the window FIFO entry gates took their enable from the landing
flag. At freeze the flow's synthesis gives 58,296 cells with the SRAMs
and the abc buffers, and the outline of section 7.1. Later RTL changes
need a reason from a report, a review finding or a failing test.

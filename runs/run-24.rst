.. ==========================================================================
.. run-24.rst  Clean run of the head registers, placement and tree trials
.. ==========================================================================

================================================
Run 24 and the trials of runs 25 to 33
================================================

1 Run 24
========

Run 24 is ``make route`` followed by ``make signoff`` in a fresh clone
with an empty build folder, at 8 threads, of commit b880427 (the RTL of
DR-20 and the flow of run 21). It is the first whole-flow sample of the
head registers at the closing thread count; run 23 had 6.

========== ========= ========= ========= ========== ============
Stage      WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ========= ========= ========= ========== ============
place      -1.10     -61.5     not run   1.800      29.3
cts        -2.39     -349.3    not run   1.908      144.8
grt        -0.93     -104.5    0         1.918      157.7
========== ========= ========= ========= ========== ============

Timing is at the slow corner in func mode on the estimate fitted to
sign-off, after each stage's last legalization. Hold on the global-route
estimate reads -0.48 ns at the fast corner and -0.47 ns at the slow one;
after the clock tree it was met (+0.05 ns fast).

The same RTL and flow gave -0.85, -1.78 and -0.76 ns at 6 threads (run
23). Such differences between runs of one commit come from the order in
which the placement clusters were declared, not from the thread count
alone (section 8).

Detailed routing started at 21:26 and was stopped after its eighth
iteration, at 23:34, to free its cores for the trials below: 44,634
markers after the first iteration, then 25,184, 24,394, 8,222, 5,826,
4,395, 3,593 and 3,258, about 16 minutes an iteration. The trials of
sections 5 and 6 change the placement, so run 24 is not the closing run
and was not continued.

2 Where the clock tree loses
============================

The hold misses after global routing are scan shift paths in the left row
writer, a flop's Q straight into its neighbour's scan input, whose
capture clock arrives 0.73 ns after the launch clock. The same branch
reads balanced on the placement estimate that the clock tree stage
builds on. Register clock arrivals on run 24's global route database, at
the slow corner:

=========================== ======== ======== ======== ======== ========
Estimate                    Min (ns) 1st pct  Median   99th pct Max (ns)
=========================== ======== ======== ======== ======== ========
placement                   1.420    2.074    2.289    2.515    2.698
global routing              1.608    2.372    2.599    3.335    3.440
=========================== ======== ======== ======== ======== ========

The late branches cross an SRAM. On the path to
``u_row_writer_left.skid_entry[0][13]`` the tree goes from the middle
band (x = 367 um, y = 533 um) to a buffer in the south band (x = 363 um,
y = 257 um) and from there back to leaf buffers at y = 533 to 563 um,
each time across ``u_disp0`` and ``u_rowbuf_left1`` (x = 10 to 795 um,
y = 280 to 519 um). Metal2 to Metal4 are blocked over the SRAMs and
Metal5 runs horizontally, so the router takes these nets round the SRAM
column:

=========================== ================== ==================
Net                         Placement (pF)     Global route (pF)
=========================== ================== ==================
``clknet_2_0_1_clk_regs``   0.155              0.393
``clknet_3_0_0_clk_regs``   0.073              0.346
``clknet_7_14_0_clk_regs``  0.223              0.478
=========================== ================== ==================

The branch arrives at 3.359 ns instead of 2.353 ns. In run 24, 35 of
1,839 clock nets have 109 loads across an SRAM. This is the cause of the
register skew that run signoff-16 measured (0.730 ns against the 0.3 ns
target) and of the hold misses on the scan paths that sign-off found
there. The tree builder's obstruction-aware mode, tried before (run
cts-13), keeps buffers off the SRAMs but not wires.

3 Run 25: clock loads moved off nets that cross an SRAM
=======================================================

Run 25 moves, right after the tree is built, each load of a net that
crosses an SRAM to the net of another buffer of the same branch on the
load's side, with an arrival within 0.08 ns of the first driver's and
room under the fanout limit. It starts from run 24's placement at 8
threads; 100 of 101 such loads were moved (one clock gate input had no
candidate).

=============== ========= ========= ========= ========= ========= =========
Run             CTS WNS   CTS TNS   p1 (ns)   p99 (ns)  Max (ns)  GRT hold
=============== ========= ========= ========= ========= ========= =========
run 24          -2.39     -351.6    2.227     3.213     3.406     -0.56
run 25          -2.03     -398.7    2.272     2.955     3.379     -0.93
=============== ========= ========= ========= ========= ========= =========

Clock arrivals and hold here are read on a global route of each clock
tree database before any repair, at the slow corner for arrivals and the
fast one for hold. The spread to the 99th percentile fell by 0.26 ns,
but the latest registers stayed late, the spread on the placement
estimate grew (99th percentile 2.699 against 2.515 ns), and hold got
worse. The global route stage then ended with 6 overflowed edges on
Metal3 and Metal5 (GRT-0116) and stopped. The change is not taken; a
tree that is built per band, with its trunk in the spine, is the fix
that the figures point to, and it has not been tried.

4 Run 26: timing-driven global placement
========================================

Runs place-17b and place-17c found that timing-driven global placement
stops in the resizer. Run 26 repeats the trial with the head registers'
RTL, setting ``GPL_TIMING_DRIVEN = 1`` on run 24's commit at 4 threads. Global placement stops at its first
timing-driven iteration (iteration 266, overflow 0.633) inside the
resizer::

   [CRITICAL RSZ-2008] buffering pin u_matcher/u_window.g_slot\[2\].phase_word\[63\]$_DFF_P_/Q: wire step options empty

It stopped in the same way with the virtual mode (``GPL_KEEP_OVERFLOW =
0``), and with a Metal1 capacitance of 1.6e-4 pF/um in place of the
platform's 1e-10 in the estimate. With this OpenROAD build the mode
cannot run on the block, so it stays off.

5 Runs 27 and 28: lane result and head registers with their cones
=================================================================

The worst paths of run 23 and run 24 end at the lane capture registers
and the target head registers, which the placer pulls towards their
loads: lane 0's ``result_phase_high[10]`` lies at x = 1,770 um and
``result_shadow_high[6]`` at x = 62 um, while the read multiplexer that
feeds them is near x = 940 um. Runs 27 (4 threads) and 28 (8 threads)
cluster each of these registers with the unclustered cells of its input
cone, three levels deep (320 clusters, 2,296 cells), in the placement
hook that already clusters the window flops with their lane cells.

========== ====== ========= ========= ========= ========== ============
Run        Stage  WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ====== ========= ========= ========= ========== ============
run 24     place  -1.10     -61.5     not run   1.800      29.3
run 27     place  -0.48     -36.5     not run   1.796      129.1
run 28     place  -0.63     -50.6     not run   1.794      132.8
run 24     cts    -2.39     -349.3    not run   1.908      144.8
run 27     cts    -1.05     -102.4    not run   1.899      60.6
run 28     cts    -1.01     -104.9    not run   1.895      130.8
run 24     grt    -0.93     -104.5    0         1.918      157.7
run 28     grt    -1.21     -18.2     0         1.902      128.5
========== ====== ========= ========= ========= ========== ============

At the same thread count the clusters take TNS from -104.5 to -18.2 ns
at the global route stage. The worst paths are then lane 3's
interpolation divider, ``divisor_2`` to ``remainder_3`` (-1.21 ns), the
two-bit step of three parallel trial subtractions and a priority
multiplexer. The next section splits it.

6 Run 29: one quotient bit a stage
==================================

Run 29 adds to run 28's change an interpolation that takes one quotient
bit a stage instead of two, keeping the remainder at 17 bits inside each
pair of stages (two more cycles of latency, outside the window-advance
loop). An engineer who had no part in it proved with the SAT solver that
it equals the two-bit version delayed by two cycles over the whole input
space, and the bench stayed bit-exact with the row pair at 548, 546 and
544 cycles at depths 12, 16 and 24 (546, 544 and 542 before).

========== ====== ========= ========= ========= ========== ============
Run        Stage  WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ====== ========= ========= ========= ========== ============
run 28     place  -0.63     -50.6     not run   1.794      132.8
run 29     place  -0.62     -49.6     not run   1.816      104.9
run 28     cts    -1.01     -104.9    not run   1.895      130.8
run 29     cts    -0.97     -117.1    not run   1.924      121.0
run 28     grt    -1.21     -18.2     0         1.902      128.5
run 29     grt    -3.75     -125.7    0         1.930      132.3
========== ====== ========= ========= ========= ========== ============

The worst paths are lane 3's divider again, now at -3.75 ns. Its cells lie
at the east core edge on both sides of the SRAM stack ``u_rowbuf_right0``
and ``u_cons1`` (x = 1,371 to 2,155 um, y = 900 to 1,139 um): a
sg13g2_nand2_1 at x = 2,112 um, y = 865 um drives cells at y = 1,179 to
1,183 um, and the global route takes the net round the stack::

   3  0.443  4.104  3.006  6.247 v u_matcher/_10423_/Y (sg13g2_nand2_1)
   4  0.456  2.303  3.074  9.320 ^ u_matcher/_10426_/Y (sg13g2_nand2_2)

Run 28's worst path has the same shape: ``divisor_2[13]`` drives 0.424 pF
with a 2.67 ns slew. The placer sees these cells as neighbours, the
repair buffers the straight line over the SRAM, and the route goes round
it. The logic depth of the step is not the cause, and a standalone
synthesis of one lane with the flow's area mapping made the single step
slower (4.46 against 4.09 ns on ideal wires), so the change is not taken.
The clock nets of section 2 show the same effect.

7 Run 30: interpolation pipelines as clusters
=============================================

Run 30 keeps run 28's clusters and adds one placement cluster for each
lane's interpolation, its flops and the whole logic between them (7,346
cells, 1,860 in the largest), so that no net of the divider could run
across an SRAM. Placement read -3.25 ns and TNS -949.9 ns (area
1.845 mm2, cells moved up to 136.0 um) against run 28's -0.63 ns and
-50.6 ns, and the run was stopped in its clock tree stage. A cluster of
that size is placed as one object and then spread by legalization, which
costs more than the wire it saves.

Nets that cross an SRAM are not limited to the divider. On run 28's
global route database, 336 of 73,202 signal nets have a load on the other
side of an SRAM within its width (681 loads), each routed round the SRAM
stack, against 35 of 1,839 clock nets in run 24. Of the 155 endpoints
that miss setup on that database, 25 have such a net on their worst
path, the divider among them. The placer's wire
length model does not see the SRAMs as obstacles, so a fix has to come
from the floorplan or from placement constraints on the bands between
the SRAM stacks; none has been tried.

8 Repeatability of placement
============================

Run 31 repeats run 28's placement change as committed, from a fresh
clone at 8 threads, and its placement repair read -0.54 ns where run 28
read -0.72 ns at the same step. Global placement already differed: it
ended at iteration 462 instead of 463. The window cluster hook built its
clusters in the order of a Tcl array's names, which are the database
objects' handles and change from run to run, so the clusters reached the
placer in a different order each time. The hook now takes the members in
database order. Global placement from one database, twice with each
version of the hook, at 8 threads:

=================== ===================== ===================== ==========
Hook                First run             Second run            Nesterov
=================== ===================== ===================== ==========
array order         HPWL 1.276284e+06 (1) differs, 462 iter.    differ
database order      HPWL 1.277982e+06 (1) same                  identical
=================== ===================== ===================== ==========

(1) Wire length at the first Nesterov iteration. With the array order the
two runs ended at iterations 463 and 462; with the database order both
ended at 462 with every iteration equal.

Every run before this one that used the window clusters (from run
place-04 on) was therefore one sample of a spread, and figures of two
runs of one commit can differ by several tenths of a nanosecond. The
comparisons of this record between runs 24, 28 and 29 are single samples
each.

9 Runs 32 and 33: the register clusters with repeatable placement
=================================================================

With the clusters declared in database order, run 32 (``make signoff``
of commit c267f05 in a fresh clone at 8 threads) and run 33 (the same
commit without the lane result and head register clusters, in a build
folder of its own) place the same netlist:

========== ====== ========= ========= ========== ============
Run        Stage  WNS (ns)  TNS (ns)  Area (mm2) Moved (um)
========== ====== ========= ========= ========== ============
run 32     place  -0.98     -82.7     1.791      27.7
run 33     place  -0.96     -63.8     1.801      42.9
run 32     cts    -1.23     -127.4    1.895      77.2
run 33     cts    -1.77     -231.7    1.903      81.4
========== ====== ========= ========= ========== ============

At the placement stage the register clusters gain nothing, but after the
clock tree stage's repair and legalization they read 0.54 ns better in
WNS and 104 ns better in TNS, which confirms runs 27 and 28 in direction.
Run 32 goes on to global and detailed routing.

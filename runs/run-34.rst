.. ==========================================================================
.. run-34.rst  Clock trees by band and a second global-route repair round
.. ==========================================================================

================================================
Runs 34 to 36: clock trees by band, route repair
================================================

1 Run 32, route stage
=====================

Run 32 is ``make route`` and then ``make signoff`` of commit c267f05 in a
fresh clone with an empty build folder, at 8 threads (``run-24.rst``,
section 9, has its placement and clock tree figures). Its first session
ended in detailed routing; ``make signoff`` in the same clone resumed it
from the clock tree database, and the global route stage repeated its
figures exactly.

========== ========= ========= ========= ========== ============
Stage      WNS (ns)  TNS (ns)  Overflow  Hold (ns)  Area (mm2)
========== ========= ========= ========= ========== ============
grt        -0.84     -91.0     0         -0.37      1.902
========== ========= ========= ========= ========== ============

Hold is the fast corner on the global-route estimate. The worst setup
path runs from ``u_matcher/g_lane[0].u_lane/target[15]`` to
``u_matcher/target_head[12]``; its launch clock arrives 0.57 ns after its
capture clock (2.997 against 2.431 ns on the global-route estimate), so
the clock tree's skew is most of the miss.

Detailed routing left 40,950 markers after its first iteration, then
21,532, 19,616, 2,433, 1,048, 536, 361, 280 and 23 after the
ninth, in about an hour. The run goes on to the ECO round and sign-off;
its figures follow in this record when it ends.

2 Run 34: one clock tree per band
=================================

Cause (``run-24.rst``, section 2): below Metal5 nothing crosses an SRAM
tier, and Metal5 runs east-west, so a clock net with loads on both sides
of a tier is routed round it through the spine. The tree builder spans
the whole core with one tree and does not see this; in run 32, 31 of
1,931 clock nets had a load across an SRAM tier (128 loads).

Change (commit 983a9f0, ``flow/cts_prepare.tcl`` and
``flow/cts_sram_clock.tcl``): before the tree is built, the clock loads
are split into three bands at the middle of the SRAM tiers between the
channels (400 and 1,020 um): south band, channel M, channel N. Each band
gets a tap buffer in the spine at its mean load height (1,082.6 um across;
118.9, 681.7 and 1,270.4 um up) and a net of its own. The tree builder
then buffers the trunk to the three taps (all in the spine), builds a
tree for each band and balances the bands as it balances the branches
behind clock gates. The SRAM clock pins are hung on a node of their own
band only: without that rule (first trial, run 34a) two of them went on
nodes across their tier.

Runs 34a and 34 start from run 32's placement, in a build folder of their
own at 4 threads (run 32 had 8, so the comparison spans two thread
counts and is a single sample of each).

======================================= =========== =========== ===========
Figure                                  Run 32      Run 34a     Run 34
======================================= =========== =========== ===========
Clock nets with a load across an SRAM   31 of 1,931 2 of 1,791  0 of 1,791
Tree stage WNS / TNS (ns)               -1.23/-127  -1.10/-112  -1.22/-119
Tree stage hold, fast (ns)              0.05        0.05        0.05
Delay buffers of the tree builder       29          85          85
Register arrival p1 / p99, grt (ns)     2.55 / 3.40 3.46 / 3.74 3.46 / 3.76
Spread p1 to p99, grt (ns)              0.85        0.28        0.29
Worst hold, grt estimate, before repair -0.58       -0.23       -0.04
Global route stage WNS / TNS (ns)       -0.84/-91.0 not run     -0.87/-57.4
Global route stage hold, fast (ns)      -0.37       not run     +0.02
Global route stage area (mm2)           1.902       not run     1.895
======================================= =========== =========== ===========

"grt" rows are the register clock arrivals at the slow corner on the
global-route estimate of the tree stage's database, before the global
route stage's repair (script ``clkgrt.tcl`` of the analysis folder, not
part of the flow). The register skew that ``flow/clock_report.tcl`` reads on
the tree stage's placement estimate is 0.519 ns in run 34 and 0.544 ns in
run 32: by band the tree is no tighter before routing, and the gain shows
only once the clock nets are routed.

Cost: the tree builder inserts 83 delay buffers at the clock's bands
against 27, and the mean register arrival rises from about 2.5 to 3.4 ns
on the placement estimate. The trunk is common to every register, so the
rise lengthens the uncommon clock paths only between bands.

Global route stage of run 34: the repair met -0.40 ns on its own
estimate and the routing of the whole design that followed it read
-0.87 ns, so the stage's figure is set by that reroute (section 3).
Of the 203 failing clk endpoints there, 8 have a net across an SRAM on
their worst path. The rest are window-loop paths from
``u_window.g_slot[*].phase_word`` to ``target_head``, ``target_count``, the
lane targets and the window control (up to -0.56 ns), the lane 1 and 3
interpolation remainders (-0.87 and -0.85 ns, whose launch and capture
registers lie in channel M and the south band) and
``u_row_writer_left.skid_read_ptr`` to ``beat_max_q`` (-0.28 ns).

Taken: the skew on routed clock nets falls from 0.85 to 0.29 ns (p1 to
p99) and the hold miss before repair from -0.58 to -0.04 ns, at equal
setup.

3 Run 35: repair rounds in the global route stage
=================================================

The global route stage repairs on the first routing, legalizes, and
routes the whole design again (``flow/global_route_repair.tcl``; the
platform's incremental route after repair did not end in run 18). The new
routes take other paths round the moved cells, so the repair's own
figure is not the stage's. Run 35 loads run 34's global route database,
routes it again and repeats the round of repair, legalization and
routing (4 threads, script ``grt2.tcl`` of the analysis folder):

====== ========= ========= ==========
Round  WNS (ns)  TNS (ns)  Hold (ns)
====== ========= ========= ==========
1      -0.87     -57.4     +0.02
2      -0.36     -13.0     +0.01
3      -0.54     -27.0     +0.01
====== ========= ========= ==========

Round 1 equals run 34's stage figure, so the session reproduces the
stage. Hold is the worst of the three corners. The third round lost
part of the second's gain, so each round's reroute moves the figure by
about 0.2 ns either way.

Change (commit 3b879bc): the stage repairs in two rounds, each with its
own routing of the whole design and congestion report
(``congestion_post_repair_1.rpt`` and ``_2.rpt``).

4 Run 37: hold delay cells in the ECO round
===========================================

On run 32's routed database and extraction, the ECO round's hold repair
(``repair_timing -hold`` with a 0.08 ns margin at the three corners)
stopped with RSZ-0064: ``u_matcher/disp_fb[13]$_DFFE_PN0P_/SCD`` stayed at
-0.104 ns fast (-0.009 ns typical) with 6.350 ns of setup slack, and
``u_matcher/g_lane[1].u_interp.match_column[12]$_DFF_P_/D`` at -0.009 ns
fast. Run 37 repeats the round's repair session on that database (4
threads, a copy of ``flow/eco_repair.tcl`` in a folder of its own) with a
pass after the hold repair: each pin under the margin whose setup slack
is at least 1.5 ns gets a ``sg13g2_dlygate4sd3_1`` of its own. The pass
found 21 pins and none after them; legalization and the guides of the
1,780 changed nets followed as before. Taken in commit deb03cb; its
figures on a rerouted, extracted database come with the next whole run.

5 Run 38: incremental global routing after the repair
======================================================

The second round's repair in run 36's global route stage met -0.171 ns
and -1.9 ns TNS on its own estimate (30 endpoints); the routing of the
whole design after it read -0.53 ns and -33.6 ns. The spread comes from
that reroute, so run 38 tried the platform's way once more on run 34's
global route database (4 threads): ``global_route -start_incremental``
before the repair and ``-end_incremental`` after legalization, so that
only the changed nets are routed again. The incremental route stopped
with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
(123, 99) usage=65535 limit=2800``, as run 18's searched without end, so
the stage keeps the full routing of its two rounds.

6 Run 36
========

Run 36 is ``make signoff`` of commit 3b879bc (both changes above) in a
fresh clone with an empty build folder at 8 threads. During its detailed
routing the clone was moved on to commit c5d8fdd, whose only flow change
since 3b879bc is the ECO round's hold delay cells (section 4): every
stage before the ECO round has the same inputs in both commits, so make
redoes none of them, and from the ECO round on the run is that of
c5d8fdd.

========== ========= ========= ========= ========== ============
Stage      WNS (ns)  TNS (ns)  Overflow  Hold (ns)  Area (mm2)
========== ========= ========= ========= ========== ============
place      -0.98     -82.7     not run   not run    1.791
cts        -1.22     -118.6    not run   +0.05      1.889
grt        -0.53     -33.6     0         -0.03      1.896
========== ========= ========= ========= ========== ============

Its placement database is byte for byte run 32's, and its clock tree
stage gives run 34's figures at 8 threads where run 34 had 4. The global
route stage's first round repaired to -0.399 ns on its own estimate and
read -0.87 ns after its reroute (as run 34); the second round repaired to
-0.171 ns and read -0.53 ns after its reroute, where run 35's second
round had read -0.36 ns. The worst paths run from the lane 0 target
registers into the window control and the window slot clock gates'
enables (-0.53 ns): on them an ``sg13g2_o21ai_1`` drives 0.057 pF and an
``sg13g2_a21oi_2`` 0.132 pF of lane wire (0.72 and 0.83 ns), and a slot
gate's enable is captured at the gate, 1.70 ns before the registers that
it clocks (their mean, 3.58 ns, against 1.88 ns).

Detailed routing ended without a marker after its 16th iteration (run 32:
none after its tenth). On the routed database and its extraction, before
the ECO round's repair:

====================== ============= =============
Figure                 Run 32        Run 36
====================== ============= =============
Setup, slow (ns)       -0.424        -0.185
Hold, fast (ns)        -0.253        -0.057
Hold, typical (ns)     -0.207        -0.010
Hold, slow (ns)        -0.163        +0.029
Slew and load misses   24            1
====================== ============= =============

The ECO round's hold repair left no pin under its margin, so the new
delay cell pass found none. The run was in the ECO round's reroute when
this was written; it is resumed by ``make signoff`` in its clone.

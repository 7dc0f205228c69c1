.. ==========================================================================
.. run-21.rst  Clean rebuild to sign-off, and legalization trials
.. ==========================================================================

================================================
Run 21 and the legalization trials of run 22
================================================

1 Run 21
========

Run 21 is ``make signoff`` in a fresh clone with an empty build folder,
at 8 threads, of commit e990818 (the flow of run 20, commit 6baa4e8, with
a comment changed). It is the first run to go from an empty build folder
through routing, the ECO round and the whole sign-off run.

========== ============ ========= ========= ========= ========== ============
Stage      Time (min)   WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ============ ========= ========= ========= ========== ============
synthesis  1            not run   not run   not run   not read   not run
floorplan  1            not run   not run   not run   not read   not run
place      23           -0.68     -30.1     not run   1.787      33.5
cts        12           -1.52     -278.1    not run   1.894      94.0
grt        16           -1.08     -126.8    0         1.900      101.8
drt        over 190     not read  not read  not read  not read   not run
========== ============ ========= ========= ========= ========== ============

Timing is at the slow corner in func mode on the estimate fitted to
sign-off, after each stage's last legalization; "Moved" is that
legalization's largest displacement. The clock tree stage's repair
ended at -0.840 ns and the global route stage's at -0.310 ns before
legalization; the global route figure is after the full routing that
follows. The placement stage repeats run 19's figure (-0.68 ns) at the
same thread count. At the global route stage hold read -1.24 ns at the
fast corner on the global-route estimate. That stage repairs setup only,
and hold is left to the ECO round's repair on sign-off's extraction; the
cause of the hold figure was not read.

Detailed routing started at 15:41 and converged slowly: 47,995 markers
after the first iteration, then 30,280, 28,245, 12,518, 9,243, 6,890,
5,785, 4,906, 4,215, 3,496 and 1,964 after the eleventh, about 13
minutes an iteration (run eco-16's reroute of the place-14e layout ended
in 13 iterations). It was in its twelfth iteration when this record was
written,
so the ECO round, the finishing steps and the sign-off run of run 21
had not started.

2 Legalization trials
=====================

The trials below start from run 19's placement (commit 353a397, which has
the same placement stage as run 21) and read the placement estimate
fitted to sign-off (plan section 6.1), at the slow corner. Each was run
once, in its own folder, at 3 or 6 threads. None of them changed the
flow.

========================================== ========== ========== =========== =========
Trial                                      Repaired   Legalized  Moved (um)  Taken
========================================== ========== ========== =========== =========
Clock tree database, full repair, round 1  -0.23      -1.14      95.0        no
Same, round 2                              -0.16      -1.39      110.3       no
Placement, stress repair (0.3 ns margin)   +0.04      -1.20      37.4        reference
Same, window and lane cells padded         -0.05      -3.17      75.2        no
Stress repair, legalized as it stands      -0.03      -2.18      53.2        reference
Same, then improve_placement               -0.03      -0.73      53.2        no (1)
Same, chains removed first                 -0.52      -0.85      39.3        reference
Same, then improve_placement               -0.52      -1.55      39.3        no (1)
Same, then two sizing rounds               -0.53      -0.56      16.8        run 22
========================================== ========== ========== =========== =========

"Repaired" is the repair's own last figure, "Legalized" the slack after
detailed placement, and "Moved" the placer's largest displacement. The
padded trial gives the 11,625 cells of the window and the four lanes
(151,499 um2) two sites of right padding in legalization, and takes it
off for the repair, so that the repair finds room in the region; the
legalization after the repair then moved cells further, not less.

(1) improve_placement recovers wire length after legalization, but its
effect on the worst path has no sign that the flow could rely on: it
gained 1.45 ns in one case and lost 0.70 ns in the other.

The stressed database shows what legalization breaks. Its worst paths
after legalization (``report_checks`` with each cell's displacement)
hold a chain of 20 sg13g2_buf_1 rebuffer cells on the group_valid path,
each moved 10 to 24 um, and paths whose cells barely moved but whose
loads did. Repeating the full repair only moves the loss to other paths.

3 Run 22: sizing rounds after legalization
==========================================

Sizing with the cell footprint kept adds no cell, so a sizing round after
legalization should move only neighbours by a few sites; on the stressed
database two such rounds took -0.85 ns to -0.56 ns and the displacement
fell from 39.3 to 16.8 um. Run 22 adds two such rounds to the clock tree
and global route stages (``legalize_size`` after each stage's
legalization) and continues run 21's placement at 6 threads.

========== ============ ========= ========= ========= ========== ============
Run        Stage        WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ============ ========= ========= ========= ========== ============
run 21     cts          -1.52     -278.1    not run   1.894      94.0
run 22     cts          -1.35     -178.4    not run   1.901      136.3
run 22     grt          stopped   stopped   52        not read   not run
========== ============ ========= ========= ========= ========== ============

In run 22 the clock tree stage's first sizing round reached -1.049 ns,
and its legalization moved cells up to 110.6 um and read -1.52 ns again;
the second round reached -1.090 ns and read -1.35 ns after moving cells
up to 136.3 um. On the real database the region is full enough that even
a larger footprint pushes cells far, unlike on the trial database. The
global route stage's first routing then overflowed 52 edges (GRT-0116)
and stopped. The change is not taken: 0.17 ns at the clock tree stage
does not pay for a global route that no longer closes.

4 Where the worst path runs
===========================

The worst path of run 21 after the clock tree stage (-1.516 ns) starts at
a window slot word (x = 920 um, y = 764 um), passes lane 1's comparator
(x = 891 um), the matcher's decision logic at x = 641 um and x = 328 um,
a fanout tree of sg13g2_buf_16 running west to x = 120 um, a lane 1 gate
at x = 126 um that also takes a matcher signal from x = 104 um, and then
runs back east through a buffer at x = 503 um to the lane 1 target
register at x = 1,353 um, beside the three fanout buffers of its output
(x = 1,376 to 1,397 um). Two of its
nets carry 0.124 pF and 0.238 pF. The path crosses about 1.2 mm of the
core twice, so it misses on wire, not on logic depth, and no legalization
setting can shorten it.

The west end is the matcher's target FIFO: the gate at x = 104 um is
the read multiplexer of ``target_fifo`` (its entries at x = 67 to 109 um,
its read pointer ``target_read`` at x = 207 um), whose output is loaded
into the lane target register when the lane takes its next target. The
FIFO registers sit at the west core edge and the lane target registers
at x = 1,353 um, so each load of a target crosses the core after the
take decision. Two ways remove the crossing: placing the FIFO beside the
lanes (a cluster or region of its own), or registering the FIFO's head
entry next to the lanes one cycle ahead, so that the decision selects
between registers that are already near the target. The second is an
RTL change of the matcher that needs the bench bit-exact, the row-pair
cycles measured again and the design review that a pipeline change
requires; neither was made in this session.

5 Run 23: target FIFO head registers
====================================

Run 23 takes the change of design review finding DR-20: the lanes load
their targets from head registers of the target FIFO, whose next value
the pop and the pass start select among three candidates built from the
registered pointers. It is ``make cts`` and the global route stage from
an empty build folder of its own at 6 threads, so its figures are one
sample each and are compared with run 21 at 8 threads.

========== ============ ========= ========= ========= ========== ============
Run        Stage        WNS (ns)  TNS (ns)  Overflow  Area (mm2) Moved (um)
========== ============ ========= ========= ========= ========== ============
run 21     place        -0.68     -30.1     not run   1.787      33.5
run 23     place        -0.85     -36.9     not run   1.798      not read
run 21     cts          -1.52     -278.1    not run   1.894      94.0
run 23     cts          -1.78     -192.9    not run   1.902      113.4
run 21     grt          -1.08     -126.8    0         1.900      101.8
run 23     grt          -0.76     -25.0     0         1.909      115.5
========== ============ ========= ========= ========= ========== ============

The placement and the clock tree stage read worse in run 23, and the
global route stage, the estimate fitted closest to sign-off, reads
0.32 ns better in WNS and five times better in TNS. Hold at the fast
corner on that estimate is -0.47 ns against -1.24 ns. The global route
stage's repair ended at -0.137 ns before its legalization.

The worst global-route paths of run 21 run from lane target registers
to the lane results and the target loads (-1.076 to -0.827 ns). In run
23 the target paths end at the head registers (-0.461 ns), and the worst
paths are the lane 1 interpolation divider, ``divisor_2`` to
``remainder_3`` (-0.760 ns). The placer also moved the FIFO: its entries
lie at x = 827 to 1,564 um instead of the west edge, and the head
registers spread from x = 853 to 1,684 um, so the head's select drives
up to 300 um of wire. Clustering each lane's 16 head bits with its lane
was proposed in the review and not tried.

The bench is bit-exact on every run, the row pair takes 546, 544 and 542
cycles at depths 12, 16 and 24 (``tests/depth_sweep.sh``), as before,
and sign-off's mutant check catches 27 of 30 and 18 of 20, as before.
Synthesis gives 59,300 cells (58,293 in run 21). Gate-level simulation,
equivalence and timing after routing of the change wait for the next
whole run.

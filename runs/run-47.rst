.. ==========================================================================
.. run-47.rst  The first ECO round on the extracted view
.. ==========================================================================

=================================================
Run 47: the first ECO round on the extracted view
=================================================

Run 46's first ECO round (the record *Run 46: clean build of the row
count crossing*, section 4) read -0.651 ns of setup at the slow corner
on its extracted view after legalization, but its global-route pass then
read hold at -0.636 ns (slow) on a fresh global routing of every net, and
the hold repair there left 1,190 cells to legalize and setup at -1.799
ns. This record finds the cause of that hold miss, tries one way round it
that failed, changes the round (commit ``7e186d1``) and gives run 47:
that round on run 46's routed database, its full reroute and the whole
sign-off.

1 Clock delays on the global-route estimate
===========================================

A reading session (a scratch script, not committed) loaded run 46's
routed database at the slow corner twice with the functional constraints
and propagated clocks: once with the ECO round's own extraction of its
wires, scaled by 1.12 as sign-off scales the slow corner, and once with
every signal wire destroyed and a fresh global routing at the
capacities of the route stage and of the pass, estimated with the wire
values of ``flow/set_rc.tcl``, as the pass does. No cell differs between
the two. The clock arrival at each of the 6,817 register and SRAM clock
pins of ``clk``, by unit:

======================== ====== ================ ================ ==================
Unit                     Pins   Extracted (ns)   Estimate (ns)    Estimate later by
======================== ====== ================ ================ ==================
depth control, meta      82     3.032 to 3.190   3.686 to 3.888   0.618 to 0.738
point output             214    3.317 to 3.375   3.657 to 3.750   0.336 to 0.381
row buffers              264    2.600 to 3.505   2.915 to 3.844   0.314 to 0.415
depth control, lanes     852    3.217 to 3.388   3.575 to 3.758   0.326 to 0.393
row writers              686    3.288 to 3.551   3.637 to 3.868   0.298 to 0.379
row pair control         433    3.178 to 3.589   3.517 to 3.897   0.295 to 0.382
matcher lanes            1,688  3.263 to 3.632   3.520 to 3.952   0.122 to 0.399
window control           792    3.368 to 3.818   3.625 to 4.263   0.127 to 0.617
window                   408    3.333 to 3.545   3.593 to 3.803   0.216 to 0.336
consistency checks       132    2.594 to 3.467   2.948 to 3.818   0.200 to 0.375
all                      6,817  2.579 to 3.818   2.867 to 4.263   0.122 to 0.738
======================== ====== ================ ================ ==================

The estimate is later everywhere, by 0.32 ns on average, and unevenly:
the meta clock gates of the depth control by twice the mean, the
consistency checks by two thirds of it. A spread of 0.6 ns between units
becomes skew, and hold paths between units fail on it. On run 46's
repaired database the pass's worst hold paths ran from the window
control's FIFO shadow words (launch clock 1.286 ns, fast corner) into
the row buffers' read data registers (capture clock 1.870 ns), both
through the scan data pins. The reroute after the round starts from a
global routing with the route stage's capacities, as run 46's route
stage did, so its clock wires are like the ones extracted here; the
arrivals that the pass reads are the estimate's own error, and the hold
buffers that it puts in answer misses that the reroute will not have.

The same session on the estimate read setup at -0.842 ns, where the
extraction read -1.239 ns: the later launch and capture clocks do not
cancel on the worst paths either.

2 Clock nets kept at their extraction (commit 24592cb, reverted)
================================================================

Commit ``24592cb`` kept the extraction on the clock nets that the round
left as they were (1,543 of 2,004), read over the pass's estimate at each
corner from a copy of the SPEF that holds only those nets. With three
corners defined, ``read_spef -corner`` replaces the corner's whole
parasitics, not the listed nets': the pass read +1.033 ns of setup, hold
-0.807 ns and no slew violator, every signal net without wires. A session
on the routed database read +1.082 ns after reading the clock nets alone,
against -1.512 ns on the placement estimate before it. The single-corner
session that the commit quoted had not shown it. The run was stopped
before its hold repair, and ``36dbb1e`` reverts the commit.

3 The round without the pass (commit 7e186d1)
=============================================

The first round now repairs hold on its extracted view, as it did before
the pass came in (commit ``10fdf0a``), with the margin of 0.08 ns and a
delay cell on each pin that the repair leaves; the clock nets that the
round leaves alone keep their extraction there, and new or changed nets
are estimated from placement. ``ECO_GLOBAL_PASS=1`` brings the pass back.
The legalization is that of ``10fdf0a``: unchanged cells stay locked, and
what does not fit is undone or placed alone.

4 The first round
=================

Run 47 is ``make signoff NUM_CORES=12`` of ``7e186d1`` in a clone that
holds run 46's build folder: every stage before the ECO round is
unchanged, so make redid the first round on run 46's routed database
(``route.odb``, its markers and extraction), then its full reroute, the
finishing steps and the whole sign-off. Up to its hold step the round is
run 46's, step for step: 16 clock fanout buffers, 30 clock leaf buffers
moved, 20 clock gate buffers, 22 skew chains of 64 buffers (register
clock arrivals 3.085 to 3.874 ns before, 3.545 to 3.845 ns after), 426
antenna diodes, 551 buffers in 402 nets and 474 resized cells for slew
and load, and 20 setup buffers near weak drivers (309 drivers had no
free site within 20 um). The hold repair on the extracted view found 467
endpoints (worst -0.085 ns fast, at the scan data pins of the row
buffers' read data registers) and reached +0.080 ns; no pin was left for
a delay cell. The setup repair then resized 174 cells and swapped pins
on 112 (-0.794 ns before legalization).

Legalization had 2,327 cells to place (run 46's round: 1,892). Its
passes undid 250 sizes and took out 175 new data buffers and diodes; the
last cells without room needed the fallback that frees every cell, and
1,094 cells that kept their size moved, 246 over 20 um and 53 over 50 um
(farthest 451 um). On the extracted view, scaled per corner as sign-off
scales it (``build/flow/reports/eco/eco_legalized.rpt``):

====================== ============ ========================== ==========
Step                   Setup, slow  Hold, slow / typ / fast    Slew/cap
====================== ============ ========================== ==========
routed, extraction     -1.239 ns    -0.101 / -0.071 / -0.063   125
legalized              -0.651 ns    +0.114 / +0.075 / +0.014   13
====================== ============ ========================== ==========

Setup TNS is -29.68 ns after legalization, hold TNS 0. 4,529 nets
changed; every wire then goes for the full reroute, which started its
detailed routing at 22:00 (12 threads).

The worst path after legalization is of run 45's kind: from lane 3's
target register (clock at 3.755 ns) through the lane and the window
control to the enable of the window slot 0 clock gate, whose clock
arrives at 1.869 ns; the gate stands at the root of the slot's branch,
so the path has 1.9 ns less than a period between flops would give it,
and 22 cells on it.

5 The full reroute
==================

The reroute (``flow/eco_route.tcl``, 12 threads) routed every net
globally without overflow, put in antenna diodes over four rounds (109,
42, 9 and 7 violations, then none) and started detailed routing at
22:00. Markers after each iteration, with its time:

========= ========= ========= ========= ========= ========= =========
Iteration 0         1         2         3         4         5
Markers   45,532    24,638    24,253    7,214     4,061     3,215
Minutes   12        11        12        12        8         11
========= ========= ========= ========= ========= ========= =========

========= ========= ========= ========= ========= =========
Iteration 6         7         8         9         10
Markers   2,531     2,060     1,768     1,376     770
Minutes   9         9         18        26        32
========= ========= ========= ========= ========= =========

From the eighth iteration on one or two threads worked at a time (51
minutes of CPU time in the 32 minutes of the tenth), on a few regions
that the log does not name. Run 45's full reroute took 1 h 34 min in all;
run 46's route stage needed 26 iterations and 3 h 40 min.

Its eleventh to thirteenth iterations left 316 (after the twelfth) and
306 markers, about 25 minutes each. The run was stopped by hand in its
fourteenth iteration, since the router could not end, and the sign-off
after it could not run, in the time left. The build folder keeps
``eco_repair.odb``; the reroute must start again from it.

6 Routing capacity of the reroute
=================================

The global routing of the reroute was repeated on ``eco_repair.odb`` in
a scratch session (not committed) at three sets of layer adjustments,
without detailed routing:

=================== ========== ========== ========== ========== ==========
Metal2/3/4/5        Metal2     Metal3     Metal4     Metal5     Overflow
=================== ========== ========== ========== ========== ==========
0.35/0.2/0.1/0.05   44.1%      52.4%      16.3%      24.4%      0
0.5/0.35/0.1/0.05   49.2%      57.8%      22.5%      30.1%      114
0.65/0.5/0.15/0.15  61.7%      69.2%      34.0%      41.6%      11,527
=================== ========== ========== ========== ========== ==========

The figures are the usage of each layer's derated capacity. The first
row is the flow's setting, which the route stage and the reroute use.
The block uses Metal4 and Metal5 little on average, but every edge of the
second setting's overflow lies in the matcher between x 479 and 1,422 um
and y 522 and 904 um, on nets from the window's shadow words and the
window control's entry words into the lanes. That band can take no more
of its routing off Metal2 and Metal3, which is where the detailed router
spends its later iterations. Settings that leave the lower layers more
room, as the sign-off command's notes on closing suggest for IHP blocks
of this size (0.65, 0.5 and 0.15), overflow here. Room in the band
itself would need a placement change.

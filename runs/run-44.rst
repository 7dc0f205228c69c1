.. ==========================================================================
.. run-44.rst  The trim round's reroute and legalization, run 41 finished
.. ==========================================================================

=============================================================
Runs 41 and 44: the trim round's reroute and legalization
=============================================================

Run 43 (the record *Runs 42 and 43*, section 5) stopped in the trim
round's reroute of 3,739 nets, which still had 8,193 markers after six
detailed routing iterations. This record reads why, changes how the trim
round legalizes, and follows run 41 (a clean build of commit 623dd49)
from its first ECO round to sign-off.

1 Why the trim round's reroute does not converge
================================================

All trials in this section ran on run 43's trim repair database (run
42's rerouted database with the trim round of commit 9f2cc9d) or on run
42's rerouted database, at 7 threads.

Markers. The marker report after the second iteration of the reroute
of the 3,739 listed nets (16,917 markers) holds 13,325 entries (the
router writes up to 10,000 shorts). They were classed by whether each
net named was listed (L) or kept its wires (K):

========================= ======== ==========
Marker                    Nets     Count
========================= ======== ==========
Short, Metal2             K and L  3,435
Short, Metal2             L and L  3,307
Spacing, Metal2           K and L  1,270
Short, Metal3             K and L  1,254
Short, Metal3             L and L  912
Spacing, Metal2           L and L  907
Spacing, Metal2           L alone  547
========================= ======== ==========

They lie in one band: 9,741 of the 13,325 lie between y = 800 and
900 um (9,536 of them at x below 1,000 um), and 12,536 between y = 700
and 900 um; the 100 um square at x = 700, y = 800 um alone holds 1,959.
That band runs along the pin edge of the left upper row buffer SRAM
(``u_rowbuf_left0``, x = 10 to 795 um, its lower edge at y = 899.6 um,
pins facing the logic below it), into the window control and lanes in
the middle band (``route-41.png``).

Stale guides. 714 of the 3,739 listed nets had a pin outside every one
of their route guides. The repair session ends the global router's
incremental round (``global_route -end_incremental``), but in a session
that starts from a database, that round left these nets' guides as the
first round's router wrote them, before legalization moved their cells;
a second incremental round in a session of its own, with a connection
of each such net undone and redone, changed none of them. A trial that
gave the 714 nets one guide box over their pins on Metal1 to Metal5
had 39,310 markers after the first iteration, against 38,240, so the
stale guides are not the cause. A fresh global route of the whole
repaired database, for guides of every net, stopped with GRT-0116
(congestion) at the route stage's layer capacities.

The reroute itself. On run 42's rerouted database, 788 nets picked at
random (1%) had their wires destroyed, no cell moved, and were routed
again among the kept wires: 1,494 markers after the first iteration,
531 at 90% of the second. Routing some nets among kept wires works; the
trim round's changes fail because they crowd one congested band, where
the kept wires leave the listed nets no room and only a full reroute
spreads them.

2 Legalization
==============

First round. Run 41's first round (commit 9f2cc9d) freed the neighbours
of every changed cell after 175 cells found no room within 50 um, and
when 22 still found none, let every cell move without a limit: 3,133
cells that kept their size moved, 543 of them more than 50 um (the
clock leaf buffers that the round moves on purpose among them). Three
trials of other fallbacks, each on run 41's routed database with one
repair session of 2 threads:

===== ============================================== ======= ======= ==========
Trial Fallback after the locked try                  Cells   Over    Furthest
                                                     moved   50 um   (um)
===== ============================================== ======= ======= ==========
L1    neighbours of the named cells only, then no    2,102   530     243.2
      limit with them free
L2    as L1, the freed neighbours locked again       2,029   163     294.8
      before the try without a limit
L3    neighbours of the named cells, then every      3,038   821     243.2
      cell free within 50 and then 100 um
L4    the trim round's passes of commit 6fd966f      1,572   390     247.0
      (section 2, below)
===== ============================================== ======= ======= ==========

The counts are of cells that were there before the round, resized ones
included, and include the clock leaf buffers moved on purpose (up to
247 um). L2 moved the fewest cells far, but the cells that it moved were
flops (``result_shadow_low[9]`` of lane 3 by 298.6 um), and L1 moved tie
cells 180 um. L4 undid 55 resizes, took out 23 buffers, freed 3,667
neighbours and placed every cell at its try within 150 um, with no cell
free beyond those, and 5,409 nets to reroute instead of 7,489 (its
count is of cells that kept their size; its 417 resized cells are not
in it); but its
passes add up, and tie cells and gates moved up to 215 um. Two more
trials aimed at a round that moves no cell that it did not change, so
that its nets could be rerouted among kept wires: L5 (the passes with
four tries within 50 um, hold and clock path buffers taken out from the
third) still fell to the fallback with 10 cells that had been there
before and 6,131 nets, whose reroute among the kept wires had 66,871
and 30,070 markers after two iterations; L6 (no neighbour freed, undone cells locked at
their old place, hold and clock path buffers tried within 100 um and
taken out at the fifth pass, five clock fanout buffers and two hold
buffers among them) placed every cell, but the undone cells' old places
overlapped cells that the round had put there (a clock leaf buffer among
them), and the placement check stopped the session (DPL-0033). None was
taken; the first round keeps its fallback. Every
trial read the same estimate after legalization as run 41 (-0.286 ns),
which suggests that the estimate does not see a moved cell: the nets of
moved cells seem to keep their extracted parasitics until the reroute.

Trim round. Commit 6fd966f keeps only the changes that fit: a resized
cell that finds no room within 50 um among locked cells gets its old
size and place back, and a new data buffer or diode without room is
taken out; a hold buffer, a buffer on a clock path and a cell that was
there before instead get the locked cells within 20 um in their own and
the next three rows freed. The placer then tries again, twice within
50 um and then within 100 and 150 um, before the first round's fallback.
Trials on run 42's rerouted database (trim repair at 4 threads):

===== ============================================ ====== ======= ======= ======
Trial Cells taken out                              Nets   Setup   Hold    Slew
                                                          (ns)    (ns)    and
                                                                          load
===== ============================================ ====== ======= ======= ======
43    none (run 43: neighbours, then every cell)   3,739  -0.410  +0.149  5
T1    data, hold and clock path buffers            734    -0.485  -0.332  5
T2    data buffers and clock path buffers          2,599  -0.485  -0.210  5
T3    data buffers only (commit 6fd966f)           3,067  -0.485  +0.149  5
===== ============================================ ====== ======= ======= ======

Setup at the slow corner and hold at the fast corner are the session's
estimates after legalization. Taking out a clock path buffer makes its
registers launch earlier, so T2 lost hold elsewhere. In T3, 92 cells
found no room at first; 13 resizes were undone and 3 buffers taken out,
3,690 neighbours were freed, and the try within 100 um placed every
cell. The reroute of T3's 3,067 nets among the kept wires had 34,350 and
14,258 markers after its first two iterations (run 43: 38,240 and
16,917), so the trim round's reroute still does not converge in the
time of a full one. It was stopped there.

3 Run 41: the first round of commit 9f2cc9d
===========================================

Run 41's clone (commit 623dd49, then 352f417, which changes records
only) ran ``make eco`` at 8 threads on its routed database, which is
byte for byte run 36's. Its repair read -0.640 ns of setup (slow) and
-0.064 ns of hold (fast) before the round and 31 slew and load misses,
and -0.286 ns and +0.080 ns after legalization, with 4 such misses;
1,921 cells were legalized around 74,545 locked ones. With every other
cell locked, 175 found no room within 50 um; with 45,166 neighbours
freed, 22 still found none, and with every cell free the legalizer
moved 3,133 cells that kept their size, 543 of them over 50 um, so 7,489
nets went to the full reroute. That reroute reached no marker after its
26th detailed routing iteration, 2 h 32 min at 8 threads (run 42's:
1 h 29 min), and took 2 h 58 min with global routing and two antenna
rounds.

On the round's own extraction of the rerouted database it read
-1.406 ns of setup (slow, TNS -69.2 ns), hold -0.219 ns (slow), -0.156
ns (typical) and -0.132 ns (fast), and 16 slew and load misses. The
worst path runs from lane 2's ``target[7]`` through the lane into the
window control's ``entry_live[2]``; two of its cells kept their size
and were moved by the legalizer, ``_3907_`` (``sg13g2_nand2_1``, now
driving 48 fF into the register) by 86.6 um and ``rebuffer18950`` by
41.4 um. The worst fast-corner hold path is a scan path from the
window control's FIFO entry 4 into the right row buffer's read
register, whose clocks arrive 0.386 ns apart.

So the 50 um limit of commit 9f2cc9d, which kept run 42's far-moved
flops from recurring, sent the legalizer to its last fallback, and that
fallback's many moves cost more than the far moves did: run 42's round
had read -0.143 ns after legalization and was at -1.045 ns at sign-off
with TNS -4.48 ns. The estimate after legalization did not see either.

4 The trim round on run 41's rerouted database
==============================================

The trim round of commit 6fd966f ran on run 41's rerouted database
(``eco.odb`` copied to a trial folder, its own extraction, 7 threads).
Its repair read -1.406 ns before (TNS -69.2 ns) and -0.728 ns after
legalization (TNS -6.79 ns), hold +0.080 ns (fast) and no slew or load
miss. At first 268 cells found no room within 50 um among the locked
ones; 104 resizes were undone, 6 buffers taken out and 5,744 neighbours
freed over four passes, and 17 cells still found no room within 150 um,
so the first round's fallback freed 25,405 neighbours and then every
cell, and 5,479 nets went to the reroute. That reroute among the kept
wires had 39,438 markers at 70% of its first iteration after 16 minutes
and was stopped. The trim round's repair recovers most of what the
first round's reroute lost, on its estimate, but neither of its
reroutes serves yet: the full reroute takes about three hours here and
routes every net anew, and the reroute among the kept wires does not
converge.

5 Run 41 through sign-off
=========================

Run 41's finishing steps ran from its first round's rerouted database
without the trim round (``make`` with ``FINAL_FROM=eco`` and ``-o`` on
that database, at commit 6fd966f). ``make signoff`` ran sign-off's
extraction and then restarted the first ECO round in its ``views``
sub-make, which make's ``-o`` does not reach; it was stopped in that
round's reroute (its repaired database was overwritten, the rerouted
one was not), and the views, the whole ``signoff run`` and the own
checks were then run by hand at 8 threads, each with ``-o``.

SIGNOFF FAIL, 27 groups pass (DRC in 4,421 s, LVS, antenna, IR drop,
equivalence, gate-level simulation, crossings, clocks among them);
failed: rebuilt (the committed views are release 1.0.1's) and record
(power and setup against release 1.0.1's figures); open: slack and
electrical.

=================================== ======================================
Item                                Run 41
=================================== ======================================
Setup, func, slow                   -1.406 ns, 179 of 14,621 endpoints,
                                    TNS -69.2 ns; lane 2 ``target[7]`` to
                                    ``u_window_ctrl entry_live[2]``
Hold                                -0.219 ns slow, -0.156 ns typical,
                                    -0.132 ns fast (45, 77 and 177
                                    endpoints); window control FIFO entry
                                    4 ``phase_word[45]`` to the right row
                                    buffer's ``rd_data[18]`` scan input
Slew, load                          16 pins over 1.0 ns at the slow corner
                                    (worst 1.163 ns, ``u_window_ctrl``
                                    ``_3077_/A``); no SRAM output over
                                    64 fF
Clock slew                          met
Static IR drop                      0.20% (2.44 mV)
Power                               105.81 mW
Cell area                           1.170 mm2 (placed utilization 67.1%)
Own: register skew                  1.144 ns slow, 0.482 ns fast (earliest
                                    ``u_depth_ctrl g_meta[1]`` registers
                                    at 2.605 ns, latest 3.749 ns)
Own: window distance                191.9 um (limit 250 um)
Own: floorplan, scan shift,         pass
four-state
=================================== ======================================

The worst setup path's last cells in sign-off's report (func, slow
corner; fanout, capacitance in fF, slew, delay, time in ns):

::

  2  33.7531 0.1483 0.4483  4.0325 ^ u_matcher/g_lane[2].u_lane/target[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
  ...
  5  61.7859 0.3959 0.3691 10.2592 ^ u_matcher/u_window_ctrl/rebuffer18950/X (sg13g2_buf_1)
  1  50.3837 0.7155 0.7847 11.0439 v u_matcher/u_window_ctrl/_3905_/Y (sg13g2_nand3_1)
  1  47.6027 0.4321 0.6083 11.6522 ^ u_matcher/u_window_ctrl/_3907_/Y (sg13g2_nand2_1)
            0.4324 0.0067 11.6589 ^ u_matcher/u_window_ctrl/entry_live[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  data required 10.2527, arrival 11.6589, slack -1.4063 (VIOLATED)

The register skew is the largest since run 32 (0.835 ns): the depth
meta 1 registers now arrive first, 0.7 ns before the mean, where in run
40 the meta 0 registers were the latest. Not read further in this
record.

6 Open after this record
========================

- The first round: its 50 um limit sends the legalizer to moving
  thousands of cells that it did not change, and the estimate after
  legalization does not see them (-0.286 ns estimated, -1.406 ns
  signed off). Either the round's changes must fit where they are made,
  or the estimate must read the moved cells' nets before the round
  ends. Neither was reached in trials L1 to L6.
- The trim round: its repair recovers most of a reroute's loss (-1.406
  to -0.728 ns estimated on run 41), but its reroute among kept wires
  does not converge in the band along the left upper row buffer's pins,
  and a full reroute takes about three hours.
- The room: the global placer spreads the cells at its minimum feasible
  density (0.73 in run place-14e) against a target of 0.60, and
  the band along the SRAM pin edge and the window control leave the ECO
  no gaps. More room there (at the frozen outline) would need a new
  placement and therefore a rebuild of every later stage.
- The register skew of run 41 (1.144 ns) is unread.

.. ==========================================================================
.. run-43.rst  Runs 42 and 43, the ECO trim round
.. ==========================================================================

=======================================
Runs 42 and 43: the ECO trim round
=======================================

Run 40 (the record *Runs 39 to 41*, section 4) ended SIGNOFF FAIL with
setup at -0.868 ns, 40 slew misses and 3 clock slew misses. Three causes
were read on its final database with sign-off's extraction, and one more
on the ECO round itself. Run 42 is the ECO round of commit c4eb211 on
run 36's routed database, and run 43 adds the trim round of this record
to it.

1 Causes read on run 40
=======================

The ECO round routes the whole design again after its repair. Its repair
read -0.640 ns of setup before and -0.143 ns after legalization on run
36's database (run 42, scaled extraction), and every wire then changes.
Run 40's round read -0.462 ns on its own nominal extraction after that
reroute, and sign-off read -0.868 ns; one net's slew went from 0.645 to
1.82 ns.

The gated clock trees start at a buffer near the centre of their
registers, and the clock gate, ``sg13g2_slgcp_1`` in its only size,
drives the wire to that buffer. The longest such wires, with the gate
output slew at the slow corner (sign-off's extraction), are listed below.

================================================ ========= ==========
Clock gate                                       Wire (um) Slew (ns)
================================================ ========= ==========
u_depth_ctrl g_meta[0] u_meta_gate               665       1.052
u_depth_ctrl g_meta[1] u_meta_gate               660       1.043
u_disp0 u_capture_gate                           631       0.908
u_window_ctrl g_fifo[4] u_entry_gate             505       0.587
u_window_ctrl g_fifo[2] u_entry_gate             493       0.618
u_window_ctrl g_fifo[3] u_entry_gate             479       0.629
================================================ ========= ==========

The meta 0 registers were the latest of clk (3.608 ns), and the three
clock slew misses sit behind that gate.

The worst paths run from the lane target registers, late in the clock
window, into window control registers early in it. On run 40's rerouted
database the lane 1 ``target[2]`` register launched at 3.629 ns, and
``u_window_ctrl entry_live[9]`` captured at 3.434 ns (3.209 ns early
arrival plus 0.225 ns of reconvergence credit).

The window slot clock gates' enables fail as well (slot 0 at -0.392 ns).
The slot 0 gate's clock arrives at 1.913 ns and its registers at 3.04 to
3.46 ns, against the latest register at 3.608 ns, so its clock could come
later. Its registers, though, launch paths at -0.67 to -0.81 ns, so a
later clock there costs as much as it gains.

2 The trim round
================

Commit f75fced adds a second, smaller ECO round after the full reroute
(``make trim-repair`` and ``make trim``). It reads its own extraction of
the rerouted database, scaled as sign-off scales it, runs the same
repairs as the first round but moves no clock leaf buffer, and reroutes
only the nets that it touched, with every other wire kept. Both rounds
also gain two steps:

* a clock gate whose output slew is over 0.3 ns gets an ``sg13g2_buf_8``
  at its output pin, which then drives the long wire;
* a register or clock gate that ends a failing setup path gets an
  ``sg13g2_buf_2`` (up to two) in front of its clock pin, while the
  latest register behind it stays at or before the latest register
  arrival of clk, the paths that it launches keep 0.1 ns, and each buffer
  gains setup slack (``flow/eco_capture_skew.tcl``).

A net whose pins share one routing cell gets no guide from the
incremental global route, so the repair session gives such nets the
cells under their pins on Metal1 to Metal3; the first trial stopped on 7
unguided nets. Commit 38376ef lets the trim round's slew repair aim 20%
inside the limit instead of the first round's 40%, since only the nets
that it touches are routed again.

3 Trials on run 40's rerouted database
======================================

The trim round's repair session was run on run 40's rerouted database
(``eco.odb`` of its clone) with its own extraction, one thread each. The
figures are the session's estimate after legalization at the slow
corner (hold at the fast corner); before the round it read -0.868 ns,
TNS -12.51 ns and 41 slew and load misses, as sign-off did.

===== ===================== ======= ====== ========= ======= ====== =====
Trial Steps                 Cells   Nets   Setup     TNS     Hold   Slew
                            legal-  to re-  (ns)     (ns)    (ns)   and
                            ized    route                           load
===== ===================== ======= ====== ========= ======= ====== =====
a     gate buffers, margin  1,348   2,966  -0.489    -5.62   +0.080 6
      40
b     a and capture skew    1,407   3,023  -0.419    -3.80   +0.080 6
c     b with clock gates    1,411   3,037  -0.387    -3.24   +0.080 6
d     c, margin 20          747     1,598  -0.394    -3.53   +0.080 11
===== ===================== ======= ====== ========= ======= ====== =====

Every trial put 20 buffers after clock gates and 21 chain buffers in 15
chains; b to d put 82 capture buffers in front of 79 registers. No clock
gate qualified in c, since every failing gate's registers launch
failing paths. The hold repair put 15 hold buffers in c and 14 in d,
and none in a and b, which left 8 pins to the delay cell pass. In a to c the locked legalization failed on one resized
flop, and about 38,000 neighbours were freed; d legalized with every
other cell locked.

The reroute of the listed nets was started for trials a and b at 4
threads and stopped to free the cores for run 43. Its marker counts
after each detailed routing iteration were 31,893, 11,470, 10,842 and
6,805 (a, about 17 minutes an iteration) and 33,439 and 12,653 (b), where
run 42's full reroute had 41,348, 20,759, 19,627 and 3,160 at 7 threads.
The reroute of the listed nets therefore converges no faster in its
first iterations than the full one.

4 Run 42
========

Run 42 is ``make signoff`` of commit c4eb211 on run 36's routed database
at 7 threads, in a clone of its own (the record *Runs 39 to 41*, section
5). Its first ECO round read -0.640 ns before and -0.143 ns after
legalization on its scaled extraction, put 3,091 nets on the reroute and
routed the whole design again from a fresh global routing: 41,348
markers after the first detailed routing iteration and none after the
20th (1 hour 32 minutes), then one antenna round for 41 nets, whose
reroute ended without markers after 7 iterations. On its own
extraction after the reroute it read -1.045 ns of setup (TNS -4.49 ns),
-0.021 ns of hold at the fast corner and 25 slew and load misses.

The whole sign-off run of its final database gave the figures below,
next to run 40's.

=================================== ====================== ======================
Item                                Run 40                 Run 42
=================================== ====================== ======================
Setup, func, slow (ns)              -0.868, 65 endpoints   -1.045, 36 endpoints
Setup TNS (ns)                      -12.5                  -4.48
Hold, fast (ns)                     -0.006, 1 endpoint     -0.018, 2 endpoints
Slew misses (slow)                  40                     23
SRAM output load misses (slow)      1                      2
Clock slew misses (typical)         3                      0
Register skew, slow / fast (ns)     0.349 / 0.198          0.385 / 0.201
Window distance (um)                144.5                  284.8
Power (mW), IR drop                 104.4, 0.16%           104.8, 0.18%
DRC, LVS, antenna, router check     pass                   pass
Groups passed                       26                     26
=================================== ====================== ======================

Lines from sign-off's worst setup path (func, slow corner; fanout, load
in fF, slew, delay and time in ns):

.. code-block:: text

       2   13.3776  0.0774  0.3900   3.8423 v u_matcher/g_lane[0].u_lane/target[8]$_DFFE_PN0P_/Q
       1  112.2755  1.5237  1.2425  10.8356 v u_matcher/g_lane[0].u_lane/_3417_/Y (sg13g2_nand3_1)
                    1.5242  0.0244  10.8600 v u_matcher/g_lane[0].u_lane/result_column[8]$_DFF_P_/D
                                     9.8149   data required time
                                    -1.0451   slack (VIOLATED)

The two worst endpoints, ``result_column[8]`` of lane 0 (-1.045 ns) and
``result_column[7]`` of lane 3 (-0.709 ns), are flops that the first
round upsized to ``sg13g2_sdfrbpq_2`` and that its legalization then moved
276 and 284 um. The lane 0 flop's driver, an ``sg13g2_nand3_1``, drives
0.112 pF at 1.524 ns of slew, which is also the worst slew miss. The
next endpoint misses by 0.320 ns. The legalizer may move a cell up to
500 sites across and 100 rows up, and 269 cells ended more than 20 um
from where they were before the round, among them 30 clock leaf buffers
that the round moves on purpose. Commit 9f2cc9d therefore keeps every
flop at its size in both rounds and lets the first two legalization
tries move no cell more than 50 um.

The picture ``route-42.png`` is run 42's final layout, drawn by
``flow/layout_image.tcl`` and scaled as ``route.png`` is.

.. image:: route-42.png

The hold misses are at input ports (``s_right_tdata[2]`` into the right
row writer's capture register), and the clock slew item passed, so the
pending row for clock slew found nothing to cover and the clocks group
failed for that reason alone.

5 Run 43
========

Run 43 is ``make final`` of commit 9f2cc9d at 7 threads in a clone of
its own, started from a copy of run 42's build folder once run 42's
rerouted database was written. Make was told to take that database as
it stands (``make -o``), so the first round is commit c4eb211's and the
trim round and the finishing steps are commit 9f2cc9d's.

The trim round read -1.045 ns of setup (TNS -4.49 ns), -0.021 ns of hold
at the fast corner and 25 slew and load misses on its extraction. It put
19 buffers after clock gates, 31 buffers in 22 chains (register
arrivals 3.416 to 3.723 ns on its estimate), 61 capture buffers in front
of 53 registers, 22 slew buffers, 17 setup buffers and 24 hold buffers,
and resized 86 cells. With every other cell locked, 92 of the 415 cells
found no room within 50 um; with 20,018 neighbours freed, 11 still found
none, and with every cell free the legalizer moved cells up to 100.2 um.
Its estimate after legalization was -0.410 ns of setup (TNS -2.44 ns),
+0.080 ns of hold (fast) and 5 slew and load misses, and 3,739 nets went
to the reroute.

The reroute of the 3,739 nets had 38,240, 16,917, 15,079, 10,342, 9,297
and 8,193 markers after its first six detailed routing iterations, about
20 minutes each at 7 threads, most of them shorts on Metal2 (4,608 of
9,297 after the fifth). The full reroute of run 42 had 682 after its
sixth. Run 43 was stopped there, unfinished, so it has no final database
and no sign-off figures.

A first start of run 43 with commit 38376ef (flops resized, no limit on
the legalizer) had the same estimate with 429 cells legalized at once,
one of them moved 251.9 um, and 932 nets to reroute; it was stopped for
commit 9f2cc9d. A trial on the same database that freed the neighbours
and then let the legalizer use its full reach, before freeing every
cell, moved cells up to 115.7 um and put 3,469 nets on the reroute; it
was not taken.

6 Run 41
========

Run 41 is ``make signoff`` of commit e476354 in a fresh clone with an
empty build folder at 8 threads. Its clone was moved on to commits
6b0263e and fac982a before its route stage, and no stage input up to the
routed database differs between the three. Its placement, clock tree and routed databases are
byte for byte those of run 36, whose inputs are the same, although run
41 ran on 1 to 8 cores and was paused for hours. The routed database
behind runs 40, 42 and 43 is therefore the one that a clean build of the
current flow gives. Run 41 was stopped as its ECO round began, its clone
was moved to commit 623dd49 (the ECO of commit 9f2cc9d), and ``make eco``
was started there at 8 threads.

7 Kept wires over changed cells
===============================

Most of run 43's markers were shorts on Metal2, and 1,779 nets that kept
their wires had Metal1 or Metal2 wire over one of the 2,310 cells that
the trim round added, moved or resized. A trial rerouted those nets as
well, 5,518 nets in all, on run 43's repaired database at 7 threads
(wires of the 1,779 destroyed, their guides kept). Its marker counts
were 42,137, 18,588 and 16,102 after the first three iterations, no
better than run 43's, so the cause is not the kept wires over the
changed cells alone, and the change was not taken. The trial was still
running at this writing.

8 Open after this record
========================

The trim round's repair recovers most of what the full reroute loses
(run 43: from -1.045 to -0.410 ns on its estimate), but its reroute of
the touched nets does not converge in the time that a full reroute
takes, so the round has not yet reached a final database. The first
round of commit 9f2cc9d (flops at their size, legalizer within 50 um)
was running on run 41's routed database at the end of this record: its
repair read -0.640 ns before and -0.286 ns after legalization (175 cells
without room within 50 um, 22 after 45,166 neighbours were freed, up to
103.5 um with every cell free, 7,489 nets moved), and its full reroute
had 42,156, 22,298 and 21,516 markers after three iterations.

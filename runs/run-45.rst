.. ==========================================================================
.. run-45.rst  The first ECO round judged before its reroute
.. ==========================================================================

==============================================================
Run 45: the first ECO round judged before its reroute
==============================================================

Run 41's first ECO round (commit 9f2cc9d) read -0.286 ns of setup at the
slow corner after its legalization and sign-off read -1.406 ns after the
full reroute (the record *Runs 41 and 44*, section 3). That estimate keeps
the extracted parasitics of every net whose cells the legalizer moved, and
a reroute takes about three hours, so a round could not be judged before
it. This record finds an estimate that can, reads with it what the
legalization costs, changes the legalization and the hold repair
(commits ``ed83188``, ``7c7e17e`` and ``10fdf0a``), and starts run 45, the first round of that commit on the
routed database of a clean build.

1 An estimate that sees the reroute
===================================

A full reroute starts from a fresh global routing of every net. The same
global routing on a repaired database, with the wire values fitted to
sign-off (``flow/set_rc.tcl``) and the capacitance of the typical and fast
corners scaled as sign-off scales the extraction there, was read on the
repaired databases of runs 40, 41 and 42, whose sign-off figures after
their reroutes are known (4 threads each, about 2.5 minutes):

====== ================ ================ ========================== ==========================
Run    Setup, estimate  Setup, sign-off  Hold slow/typ/fast, est.   Hold slow/typ/fast, sign-off
====== ================ ================ ========================== ==========================
40     -0.929 ns        -0.868 ns        -0.033 / +0.002 / -0.016   met / met / -0.006
41     -1.312 ns        -1.406 ns        -0.298 / -0.212 / -0.177   -0.219 / -0.156 / -0.132
42     -0.635 ns        -1.045 ns        not read                   -0.018 fast
====== ================ ================ ========================== ==========================

Setup lands within 0.1 ns on runs 40 and 41. On run 42 the estimate is
0.41 ns optimistic; that run's two worst endpoints were flops that its
legalization had moved 276 and 284 um (its third endpoint missed by
0.320 ns at sign-off). Hold errs on the safe side by 0.01 to 0.08 ns.
The estimate counts more failing endpoints than sign-off (152, 266 and 135
against 65, 179 and 36). The first round now reads this estimate on its
own database (``ECO routed`` in its log) before the reroute.

2 Legalization trials
=====================

Every trial ran the first round on run 41's routed database (byte for
byte run 36's) with its extraction, up to the estimate of section 1, at 8
threads (trials with a suffix b at 7 threads; the two counts give results
up to 0.1 ns apart and more on the worse trials). All figures are
estimates at the slow corner. The round's repair itself is the same in
every trial (-0.286 ns on the extracted view before legalization, TNS
-1.9 ns, 1,921 cells to legalize).

===== ========================================== ============== ========= ======= =================
Trial Legalization                               Setup, routed  TNS (ns)  Slew    Moved, over 50 um
===== ========================================== ============== ========= ======= =================
R1    9f2cc9d's (50 um, neighbours, every cell)  -1.809         -73.2     32      422 (to 243 um)
R2    R1, failed tries undone before the next    -0.785         -37.2     15      338 (to 131 um)
R3    R2, last cells placed alone (no neighbour) -1.161/-2.280  -71.6     175     112 (to 313 um)
R4    R3 with their neighbours freed             -1.622/-1.953  -85.6     23      285 (to 226 um)
R5    R4, data buffers without room taken out    -1.506/-2.677  -24.1     104     101 (to 288 um)
R6    R5, neighbours without room pinned back    stopped (9)    -         -       -
R7    R6 with a 20 um legalization for overlaps  -0.801/-0.909  -27.1     23      215 (to 91 um)
R8    R7, clock leaf moves kept                  -1.356         -47.1     34      231 (to 286 um)
R8b   R8 with no neighbour freed                 -0.749         -18.6     9       51
R9    R8b                                        -0.622         -17.5     15      52
R9b   R8b, tries within 20 um                    -0.496         -17.9     23      54
R11   R9b, old sizes locked back in place        -0.465         -9.7      33      31
R12   R11 without the hold repair on extraction  -0.478         -10.8     17      31
===== ========================================== ============== ========= ======= =================

"Moved" counts the cells that kept their size and moved more than 50 um;
in R8b and later it holds the clock leaf buffers that the round moves on
purpose (100 to 416 um by design, section *far clock leaf buffers* of
``flow/eco_repair.tcl``) and the hold and clock path cells placed alone.
R6 stopped on 9 overlaps that its passes left. R10 repeated R11 before
its fix and was stopped. R12 ran at 3 threads.

What the worst paths show. A debugging hook printed the move of every
cell on the ten worst paths after legalization. In R4 the worst path
(-1.622 ns, into ``u_window_ctrl/read_pointer[2]``) holds four cells of
the window control that kept their size and moved 103 to 137 um, and one
that was resized and moved 73 um; the next path has one moved 190 um: the window control band has no free site
left, and a freed neighbour pushed aside there goes far. In R5 the cells
still without room after the 50 um tries were flops and clock buffers
freed as neighbours (``u_rowbuf_left0/rd_data``, ``g_fifo`` shadow words,
``clkbuf_leaf_*``), placed alone up to 288 um away. From R8b on no
neighbour moves, and the cells placed alone are hold buffers (about 110
of the 228 in R11's third pass), capture skew buffers (72, 63 of them in
the window control) and clock split, gate and skew buffers.

The global routing repair. R1, R2, R7 (its second round) and R8b then
repaired setup on the global-route estimate and legalized again: the
repair reached -0.232, -0.090, -0.300 and -0.064 ns before its
legalization and the estimate read -2.990, -2.432, -1.558 and -1.600 ns
after it. In R8b the worst path
after it holds cells the repair had resized and the legalization moved
30 to 63 um, and a new hold buffer with 0.111 pF on a setup path. So the
round repairs only hold there. Hold needs it: the fresh routing of the
clock nets moves their arrivals, and R11 read hold at -0.277 ns (slow)
and -0.174 ns (fast) on the estimate where the extracted view read
+0.153 and +0.080 ns; the worst hold paths run from the window control's
FIFO words into the right row buffer's read data and from the depth
control's meta 1 registers into the lanes. In R9 a hold repair there
(margin 0.02 ns, legalized without neighbours) took hold to +0.109 ns
slow and +0.020 ns fast and setup from -0.622 to -0.892 ns (TNS -18.9
ns); nine of its cells found no room within 100 um and were placed
within 150 um. R12 left out the hold repair on the extracted view, whose
clock arrivals the reroute changes, and its 110 or so hold buffers placed
alone: the estimate read -0.478 ns and TNS -10.8 ns, hold -0.263 ns
(slow) and -0.186 ns (fast), and the hold repair on it put in 381 hold
buffers (126 of them placed alone within 100 um, 5 within 150 um) and
took hold to +0.115, +0.057 and +0.020 ns (slow, typical, fast) with
setup and TNS unchanged. R13 (R12 at 3 threads with a slew and
capacitance repair ahead of the hold repair on the estimate) read -0.514
ns and 17 slew or capacitance violators before that repair and -0.864
ns and 34 after it and its legalization (49 new buffers, 19 of them
taken out, 19 resized cells set back): not taken.

Taken (``ed83188``): tries within 20 um with every unchanged cell locked;
a resized cell without room gets its old size and is locked at its old
place; a new data buffer or diode without room is taken out; hold and
clock path cells, and cells the round moved on purpose, are placed alone
within 100, 150 and 300 um with every other cell locked where the last
try put it; failed tries are undone before the next; overlaps left are
legalized within 20 um. The trim round keeps freeing neighbours within
20 um. Then the fresh global routing, its estimate, and the hold repair
on it; ``10fdf0a`` leaves out the hold repair on the extracted view when
that pass follows (trial R12). ``7c7e17e``: the logger names at most 1,000 cells without room a
session; after that they are found on the layout (off their rows or
overlapping; on a legal database none is found, and a cell moved off its
site and one moved onto another were found with the cells they
overlapped).

Noticed. OpenROAD reads its script while it runs: a trial whose script
was edited during the run executed the new text from its old offset and
stopped (trial R12 at first). Every trial above was read before its
script changed, and later trials ran a copy of the flow folder.

3 Run 45
========

Run 45 is ``make eco`` of commit ``10fdf0a`` at 12 threads in a clone
that holds run 41's build folder: every stage before the ECO round is
unchanged, so its routed database is run 41's (byte for byte run 36's),
and make redid the first round and its full reroute.

The first round (12 threads): the repair read -0.293 ns on the extracted
view after legalization (hold +0.063 ns). Of 1,537 cells to legalize,
148 resized cells got their old size back at their old place and 120 new
data buffers and diodes were taken out; 113 hold and clock path cells
were placed alone within 100 um, 8 within 150 um and 1 within 300 um.
The overlaps that this left were legalized within 20 um, which left 7
cells without room, so the last fallback legalized every cell: 714 cells
that kept their size moved, 85 of them over 20 um and 30 over 50 um
(these 30 include the clock leaf buffers that the round moves on
purpose). On the fresh global routing the estimate read -0.556 ns of
setup (TNS -17.5 ns) and hold -0.272 ns slow, -0.186 ns fast; the hold
repair there put in 389 buffers (126 placed alone within 100 um, 5 within
150 um) and read hold +0.116, +0.058 and +0.020 ns (slow, typical, fast)
with setup unchanged and 29 slew or capacitance violators. 3,730 nets
changed; every wire then goes for the full reroute.

The worst path on that estimate runs from ``g_lane[1].u_lane/target[14]``
through the lane and the window control to the enable of the window slot
0 clock gate (``u_window.g_slot[0].u_slot_gate``), whose clock arrives at
1.892 ns against 3.829 ns at the launching flop; on the way a
``sg13g2_a21oi_2`` in the lane drives 0.150 pF at 0.98 ns of slew.

Clock arrivals on the same estimate (``flow/clock_report.tcl`` with the
fresh global routing instead of an extraction, slow corner): register
skew 1.255 ns, earliest the depth control's meta 1 registers at 2.917 ns,
latest window control registers at 4.172 ns (whose clocks the capture
skew step delays on purpose). The same reading of the first round of
commit 6fd966f on the same routed database (whose legalization is run
41's; run 41's own repaired database was overwritten) gave 1.128 ns, and
sign-off's extraction of run 41's final database gave 1.144 ns.

The full reroute (12 threads) took 1 h 34 min from its global routing to
the written database, with three antenna rounds, and ended with no router
marker. On the round's own extraction after it, scaled as sign-off
scales it: setup -0.413 ns at the slow corner (TNS -8.14 ns), on paths
from ``g_lane[1].u_lane/target[11]`` to the window slot 0 and 2 clock
gate enables, to lane result shadow registers and to the window
control's ``entry_head[0]``; hold +0.005 ns slow, -0.017 ns typical and
-0.047 ns fast (TNS -0.56 ns), worst from the input ports
``s_right_tdata[22]``, ``[2]`` and ``[8]`` into the right row writer's
capture registers, then a window control FIFO word into a lane's
interpolation column register and a depth control meta 1 register into
the row pair control; 14 slew or capacitance violators. The global-route
estimate before the reroute had read -0.556 ns of setup and +0.020 ns of
hold at the fast corner: setup 0.14 ns pessimistic, hold 0.07 ns
optimistic on this run.

Sign-off. ``make signoff NUM_CORES=12`` in the same clone (``FINAL_FROM``
at its default, eco) ran the finishing steps, sign-off's extraction, the
views and the whole ``signoff run``, which ends SIGNOFF FAIL with 26
groups passing:

============= ==============================================================
Group         Run 45
============= ==============================================================
slack         OPEN: setup -0.413 ns at the slow corner, 68 of 14,621
              endpoints, TNS -8.142 ns; hold -0.049 ns fast (31 endpoints,
              -0.583 ns in all) and -0.015 ns typical (3 endpoints), met at
              the slow corner, in both modes, worst from ``s_right_tdata``
              into the right row writer's capture registers
electrical    OPEN: 13 pins over the 1.0 ns slew limit at the slow corner
              (worst ``u_matcher/wire18695/A``, 1.213 ns), one SRAM data
              output over 64 fF (``u_disp0`` ``A_DOUT[59]``, 68.69 fF)
clocks        FAIL: one clock pin over 150 ps at the typical corner
              (``g_fifo[1].shadow_word[63]``, 163.3 ps); it had no pending
              row then and has one now
rebuilt       FAIL: the committed Liberty views are release 1.0.1's (the
              LEF equals the committed one)
record        FAIL: power 105.45 mW and setup against release 1.0.1's
              recorded figures
others        PASS: lock, design, size, bench, structure, antenna,
              placement, crossings, equiv, grid, coverage, macros,
              parasitics, corners, mutants, gatesim, constrained,
              exceptions, sdc, power, rtl, IR drop (0.17%, 2.09 mV),
              routing, LVS and DRC (4,136 s; SRAMs as the kit's black
              boxes), goals
============= ==============================================================

The worst setup path (sign-off's report, slow corner, func):

::

  Startpoint: u_matcher/g_lane[1].u_lane/target[11]$_DFFE_PN0P_
  Endpoint: u_matcher/u_window.g_slot[0].u_slot_gate.u_cell
      3.6061 ^ .../target[11]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1  128.9911  0.8515  0.7314  6.3299 ^ g_lane[1].u_lane/_2507_/Y (sg13g2_a21oi_2)
   ...
      9.3449 ^ u_window.g_slot[0].u_slot_gate.u_cell/GATE (sg13g2_slgcp_1)
      9.1546 ^ u_window.g_slot[0].u_slot_gate.u_cell/CLK (clock, next edge)
     -0.2200   clock uncertainty
      0.1054   clock reconvergence pessimism
     -0.1085   library setup time
     -0.4134   slack (VIOLATED)

Cell area 1.168 mm2, power 105.45 mW, as sign-off reads them.

The gate's clock arrives 1.748 ns after the edge, the launching flop's
3.606 ns; one ``sg13g2_a21oi_2`` in the lane drives 129 fF at 0.85 ns of
slew. Sign-off's setup equals the round's own extraction after the
reroute (-0.413 ns); its hold at the fast corner is 0.002 ns worse.
Layout picture: ``route-45.png`` (final database, made as the other
pictures).

Own checks on run 45's final database (run by hand with the recipe of
``make own-checks``, sign-off's SPEF, while the sign-off run went on):
floorplan and scan targets pass; window flop to comparator 142.2 um
(limit 250 um) passes; register skew 1.366 ns slow and 0.566 ns fast
against 0.3 ns fails (earliest the depth control's meta 1 registers at
2.603 ns, latest window control registers at 3.969 ns); the SRAM clock
lead is 0.846 ns slow and 0.360 ns fast, inside both windows; scan shift
and four-state simulation pass. The global-route reading of section 3
had given 1.255 ns of skew at the slow corner.

4 A hold-only trim trial on run 45
==================================

Trial T45 ran the trim round on run 45's rerouted database with every
step but the hold repair left out (a copy of the flow folder; margin
0.03 ns on the round's own extraction scaled as sign-off scales it, 8
threads): 106 hold buffers went in, and hold read +0.133, +0.074 and
+0.030 ns (slow, typical, fast) after legalization with setup unchanged
(-0.413 ns). The trim round frees neighbours within 20 um, so 3,138
cells were freed and 1,296 nets were listed for the reroute among the
kept wires; it had 9,872, 3,940, 3,234, 1,197, 721, 533, 397, 165 and
161 markers after its first nine iterations, 20 after the thirteenth and
1 after the thirtieth and last (1 h 50 min at 8 threads), so this
reroute among the kept wires converges where the earlier trim rounds'
did not (runs 43 and 44: 8,193 after six and 14,258 after two). Its
first antenna round was rerouting (8 markers after its fifth iteration)
when the session ended, so its extraction and slack were not read. The
trial's changed flow copy is not committed.

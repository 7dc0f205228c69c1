.. ==========================================================================
.. run-39.rst  Runs 39 to 41, clock skew and setup buffers in the ECO
.. ==========================================================================

=======================================================
Runs 39 to 41: early clock branches and weak drivers
=======================================================

Run 36 (make signoff of the band clock trees and two global route repair
rounds, Howlite-PME runs 34 to 38, section 6) reached its routed database
with setup at -0.185 ns, hold at -0.057 ns (fast) and one slew or load
miss on its own extraction. Two causes were left on that database, and
both are mended by the ECO round on the routed database.

1 Early gated clock branches
============================

The project's clock report, run on run 36's routed database with its
extraction, gives the register arrivals of clk below.

======== ========= ======== ======== ======== ======== =========
Corner   Registers Earliest Mean     Latest   Skew     SRAM lead
======== ========= ======== ======== ======== ======== =========
slow     6,809     2.924    3.295    3.432    0.508    0.808
fast     6,809     1.317    1.502    1.581    0.264    0.356
======== ========= ======== ======== ======== ======== =========

The late side is tight (the latest register is 0.137 ns after the mean),
and 455 registers are more than 0.15 ns before it. They sit on branches
behind one clock gate each, whose trees have fewer levels than the band
trees:

================================================ ========= ================
Clock gate                                       Registers Arrival (ns)
================================================ ========= ================
u_row_pair_ctrl g_bank_set[1] u_set_gate         60        2.924 to 2.936
u_window_ctrl g_fifo[0] u_entry_gate             144       2.994 to 3.043
u_depth_ctrl g_meta[0] u_meta_gate               41        3.075 to 3.158
u_window_ctrl g_fifo[2] u_entry_gate             144       3.084 to 3.191
u_window_ctrl g_fifo[4] u_entry_gate             144       3.107 to 3.169
================================================ ========= ================

``flow/eco_clock_skew.tcl`` walks the tree from the clock port and puts a
chain of ``sg13g2_buf_2`` in front of the highest cell pin whose
registers start before a window of 0.24 ns under the latest arrival,
that drives no SRAM clock pin and whose latest register stays inside the
window once moved. The chain grows one buffer at a time and is timed
after each. The window leaves 0.06 ns of the 0.3 ns target for the
reroute and the final extraction.

On run 36's routed database it placed 14 buffers in front of 8 clock
gates (3 at bank set 1 and FIFO entry 0, 2 at FIFO entry 2 and meta 0, 1
at four others). The registers then arrived from 3.207 to 3.430 ns
(skew 0.223 ns), and hold at the fast corner went from -0.057 to
+0.004 ns with setup unchanged (-0.185 ns). The trial read the whole
extraction and timed the new nets without wire, so the figures after the
reroute are taken from the final database.

2 Weak drivers on long lane nets
================================

The worst paths of run 36 run from the window slot and lane target
registers through the lanes into the window control. On the worst one
an ``sg13g2_o21ai_1`` drives 0.053 pF (0.669 ns, 0.814 ns of slew) and
an ``sg13g2_a21oi_2`` 0.125 pF (0.773 ns, 0.827 ns). Neither cell has a
larger size, and the ECO round's setup repair only sizes and swaps pins,
since every buffering try on the routed database had failed before
(Howlite-PME runs eco-13 to eco-16).

``flow/eco_setup_buffers.tcl`` collects the driver pins on the worst
three paths to each endpoint under 0.3 ns of slack at the slow corner,
and puts an ``sg13g2_buf_4`` at the pin of each combinational driver
whose output slew is above 0.25 ns. A buffer that does not raise the
slack at its driver is taken out. Rounds repeat while buffers go in.
On run 36's routed database after the clock skew step, on the
placement estimate for the changed nets:

======================== ========= ========= ============= ==========
Margin / slew (ns)       Buffers   Taken out WNS (ns)      TNS (ns)
======================== ========= ========= ============= ==========
none                     0         0         -0.185        -0.68
0.1 / 0.4, one round     3         0         -0.169        -0.39
0.2 / 0.3                17        1         +0.018        0
0.3 / 0.25               50        25        +0.027        0
======================== ========= ========= ============= ==========

The first three buffers gave 0.37, 0.45 and 0.60 ns at their drivers.
The worst path left is the enable of the window slot 0 clock gate
(+0.027 ns), which is captured at the gate, 1.7 ns ahead of the
registers it clocks.

3 Run 39
========

Run 39 is the ECO round of commit 9d3a582 (the clock skew step only) on
run 36's routed database, at 6 threads in a clone of its own. Its repair
session found 284 hold endpoints (475 in run 36's ECO round) and ended
at -0.242 ns on its own estimate. It was stopped in its reroute once
run 40 had started, since run 40 holds the same change and the setup
buffers.

4 Run 40
========

Run 40 is ``make signoff`` of commit e476354 in a clone of its own, from
run 36's routed database, at 8 threads: the ECO round with both steps,
the reroute, the finishing steps and the whole sign-off. Its repair
session placed the 14 clock buffers and 63 setup buffers (25 more taken
out), inserted 47 hold buffers for 284 hold endpoints and left no pin
under the hold margin, and ended at +0.027 ns of setup on its own
estimate. Detailed routing of the full reroute took two hours, and two
antenna rounds followed (27 and 2 nets). On the ECO round's extraction
after the reroute:

====================== ================= =================
Figure                 Before the round  After the round
====================== ================= =================
Setup, slow (ns)       -0.185            -0.462
Hold, fast (ns)        -0.057            -0.006
Hold, typical (ns)     -0.010            +0.067
Slew and load misses   1                 17
====================== ================= =================

The clone was moved on to commit 6b0263e once the final database had
been written, so that ``make signoff`` wrote the views before the whole
run; no stage of the flow was redone.

The whole sign-off run ended ``SIGNOFF FAIL howlite (not signed off)``:
26 groups passed (DRC, LVS, antenna, IR drop, equivalence, crossings and
gate-level simulation among them), slack, clocks and electrical stayed
open, and two groups failed on the records of release 1.0.1: rebuilt (the
LEF equals the committed one, the slow and fast Liberty do not, since the
layout is new) and record (hold and power differ from run 32's recorded
figures). The project's own checks failed on the register skew at the
slow corner only. Against run 32:

============================== ==================== ====================
Figure                         Run 32               Run 40
============================== ==================== ====================
Setup, slow (ns)               -0.912 (256, -83.6)  -0.868 (65, -12.5)
Hold, fast (ns)                -0.192 (36)          -0.006 (1)
Hold, typical (ns)             -0.181 (12)          +0.067
Slew misses, slow              41                   40
SRAM output load misses        2                    1
Clock slew, typical (ps)       502.6 (13 pins)      167.4 (3 pins)
Register skew slow / fast (ns) 0.835 / 0.509        0.349 / 0.198
SRAM lead slow / fast (ns)     0.757 / 0.236        0.847 / 0.351
Power (mW)                     109.6                104.4
Static IR drop                 0.17%                0.16%
Cell area (mm2)                1.171                1.159
Window distance (um)           133.0                144.5
============================== ==================== ====================

The worst setup path runs from lane 0's target[15] through the lane and
the window control to head_slot[2] (-0.868 ns); 65 endpoints miss, all
on lane and window control paths. The one hold miss is a scan data pin
in the window control's FIFO. The slew misses are led by one net that
the reroute lengthened (below) and by the outputs of three clock gates
(depth meta 0 and 1, u_disp0 capture) at 1.01 to 1.05 ns; behind the
depth meta 0 gate are the latest registers (3.608 ns) and the three
clock pins over 150 ps at the typical corner. Scan shift through the
eight chains (6,999 flops) and the four-state simulation passed, as did
the floorplan check.

Two causes of the loss were read on the final database:

* The legalizer, with every unchanged cell locked, moved 43 of the 63
  setup buffers more than 20 um from their drivers (mean 49 um, up to
  167 um), so the weak drivers drove long wires again. The worst path
  (-0.462 ns, lane 0 target to the window control's head slot) ends in
  such a buffer 135 um from its driver, and passes a lane net that the
  step had not buffered (an ``sg13g2_a21oi_2`` on 0.124 pF, 0.787 ns).
* The full reroute lengthened nets that the repair had left alone: an
  ``sg13g2_nand2b_2`` output at 0.645 ns before the round read 1.57 ns
  after it, and a new ``sg13g2_buf_2`` on test_mode 1.35 ns. Run 32 had
  the same net (``_09046_/B``) among its slew misses.

5 Run 42
========

Three more causes were read on run 40 and its sign-off, each mended by a
commit to the ECO round:

* Commit e6e69fa puts each setup buffer into the free row space nearest
  its driver, within 20 um, and skips a driver without such space. The
  repair session also reports its estimate after legalization.
* Commit 78cac08 makes the slew and load repair aim 40% inside the slew
  limit and 20% inside the capacitance limits, for the nets that the
  reroute lengthens.
* The round read its own extraction at nominal capacitance at every
  corner, while sign-off times the slow corner at 1.12 and the fast corner
  at 0.88 times it: run 40's round read -0.462 ns of setup after its
  reroute where sign-off read -0.868 ns. Commit db20005 scales the
  round's extraction as sign-off does (``flow/spef_scale.py``). With it,
  the clock skew step put a buffer in front of two band M subtrees that
  needed 0.02 ns and got 0.13 ns, past the latest arrival; commit
  c4eb211 takes such a buffer out again.

Trials of the repair session on run 36's routed database, not rerouted
(figures after legalization, on the placement estimate of the changed
nets):

============ ========== ======= ========== ========= ========= =========
Commit       Extraction Setup   Mean       Setup     Hold      Slew and
                        buffers distance   slow (ns) fast (ns) load
                                (um)                           misses
============ ========== ======= ========== ========= ========= =========
e6e69fa      nominal    22      17.6       +0.018    +0.080    1
78cac08      nominal    7       not read   +0.005    +0.080    0
c4eb211      scaled     28      not read   -0.143    +0.080    4
============ ========== ======= ========== ========= ========= =========

On the scaled extraction the round starts at -0.640 ns of setup (slow)
and 31 slew and load misses, against -0.185 ns and 1 on the nominal one.
The slew repair then found 756 pins over its 0.6 ns aim and put 352
buffers into 266 nets, and the clock skew step took the register
arrivals from 3.026 to 3.566 ns to 3.269 to 3.564 ns (13 buffers in 8
chains), inside the 0.3 ns target by only 0.005 ns. Run 42 is
``make final`` of commit c4eb211 from run 36's routed database at 7
threads, in a clone of its own. Its repair session gave the trial's
figures; it was in the reroute at the end of the session.

6 Run 41
========

Run 41 is ``make signoff`` of commit e476354 in a fresh clone with an
empty build folder at 8 threads (on 7 cores). Up to the routed database
it has the inputs of run 36, so at the same thread count it should give
run 36's routed database. It was paused while CI ran and while runs 40
and 42 needed its cores, and was in its placement stage at the end of the
session; its ECO round is to run with the ECO scripts of the newest
commit once it gets there.

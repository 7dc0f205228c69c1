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
fast     6,809     1.317             1.581    0.264    0.356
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
session placed the 14 clock buffers and 63 setup buffers (25 taken out),
inserted 47 hold buffers for 284 hold endpoints and left no pin under
the hold margin, and ended at +0.027 ns of setup on its own estimate.

5 Run 41
========

Run 41 is ``make signoff`` of commit e476354 in a fresh clone with an
empty build folder at 8 threads (on 7 cores). Up to the routed database
it has the inputs of run 36, so at the same thread count it should give
run 36's routed database and then run 40's result; it was started to
show that from a clean checkout.

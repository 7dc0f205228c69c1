.. ==========================================================================
.. run-46.rst  Clean build of the row count crossing change
.. ==========================================================================

==================================================
Run 46: clean build of the row count crossing
==================================================

Commit ``a11129a`` changes the RTL for the first time since release
1.0.1: the row count reaches the APB side one pclk stage behind the
core's alive state and reads 0 while that state is low (interface
specification, section 9.2). The block is laid out, so the change needs
a new layout and the whole sign-off again. The build cache of earlier
runs was not on this machine, so run 46 is ``make signoff NUM_CORES=12``
of ``a11129a`` in a fresh clone with an empty build folder. Every stage
from synthesis on is new, and its placement is not run 36's. The flow
is that of ``375f9d0`` (the hold margin of 0.08 ns on the ECO round's
global-route estimate), which no finished run had used before.

1 Stages before detailed routing
================================

Synthesis gives 59,236 cells with the SRAMs and abc buffers (run 32:
59,292), 16 flops more in the pclk domain. The figures below are the flow's own reports at the slow corner. Run 36 is
the last clean build of the same flow stages before the ECO round (the
record *Runs 34 to 36*, section 5).

========== ========= ========= ========= ========== ============
Stage      WNS (ns)  TNS (ns)  Overflow  Hold (ns)  Area (mm2)
========== ========= ========= ========= ========== ============
cts, 36    -1.22     -118.6    not run   +0.05      1.889
cts, 46    -2.32     -343.5    not run   not read   1.898
grt, 36    -0.53     -33.6     0         -0.03      1.896
grt, 46    -0.92     -82.2     0         -0.37      1.907
========== ========= ========= ========= ========== ============

Hold is the fast corner on the global-route estimate. The first
global-route repair round read -5.78 ns before its repair_design (141
nets), repaired setup to -0.349 ns and read -1.10 ns after its reroute;
the second repaired to -0.261 ns and read -0.92 ns after its reroute
(run 36: -0.399 and -0.87 ns, then -0.171 and -0.53 ns). The worst path
is of the same kind as in every earlier run, from a lane target register
through the lane into the window control:

::

  2  0.024  0.117  0.422  4.198 ^ u_matcher/g_lane[3].u_lane/target[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
  1  0.033  0.530  0.464  5.155 ^ u_matcher/g_lane[3].u_lane/_2704_/Y (sg13g2_o21ai_1)
  1  0.074  0.451  0.576  5.731 v u_matcher/g_lane[3].u_lane/_2705_/Y (sg13g2_nand2_2)
  1  0.083  0.582  0.675  6.406 ^ u_matcher/g_lane[3].u_lane/_2706_/Y (sg13g2_a21oi_2)
  ...                     10.082 ^ u_matcher/u_window_ctrl/_2306_/Y (sg13g2_inv_16)

Its launch clock arrives at 4.198 - 0.422 = 3.776 ns. Four rebuffer
cells that the repair strung on the lane's side path stand on it too.

2 Detailed routing
==================

Detailed routing started from the second round's database at 12 threads
and ended without a marker in 3 h 40 min (CPU time 3.8 times the elapsed
time). Its markers after each of its 26 optimization iterations were
42,744, 21,870, 21,454, 5,518, 2,563, 1,811, 1,380, 1,067, 825, 750, 343,
308, 172, 125, 73, 62, 62, 146, 31, 27 and six times 12 (Metal2 shorts
and spacing), and its last guide-tile iteration left 0. Run 36 had
none after its sixteenth. The global route stage with its two repair
rounds took 43 min.

The routed database, before the ECO round, is shown in ``route-46.png``
(``flow/layout_image.tcl``, scaled as the other pictures). The window
and its lanes (highlighted) sit in the middle band between the SRAM
tiers, as in earlier runs.

3 Routed database
=================

The ECO round's first step reads the routed database with its own
extraction, scaled per corner as sign-off scales it
(``build/flow/reports/eco/eco_before.rpt``):

=========== ============== ============= ============= ================
Run         Setup, slow    Hold, slow    Hold, fast    Slew/cap misses
=========== ============== ============= ============= ================
36          -0.185 ns      not read      -0.057 ns     not read
46          -1.239 ns      -0.101 ns     -0.063 ns     125
=========== ============== ============= ============= ================

Setup TNS is -158.85 ns and the typical corner's hold -0.071 ns. The worst
path runs from a window slot register into lane 0's match result, a path
that was not among the worst of run 36:

::

  3.506  u_matcher/u_window.g_slot[2].phase_word[31]$_DFF_P_/CLK
  1  0.030  0.481  0.429   4.854 ^ g_lane[0].u_lane/_3111_/Y (sg13g2_o21ai_1)
  1  0.099  0.658  0.679   5.957 ^ g_lane[0].u_lane/_3113_/Y (sg13g2_a21oi_2)
  1  0.034  0.182  0.293   7.791 v g_lane[0].u_lane/rebuffer20014/X (sg13g2_buf_1)
  1  0.042  0.222  0.327   8.118 v g_lane[0].u_lane/rebuffer19698/X (sg13g2_buf_1)
  8  0.173  0.555  0.584   9.217 ^ g_lane[0].u_lane/fanout8553/X (sg13g2_buf_2)
  1  0.043  0.481  0.660   9.877 v g_lane[0].u_lane/_4618_/Y (sg13g2_nand2_1)
  1  0.051  0.499  0.519  10.728 v g_lane[0].u_lane/_4644_/Y (sg13g2_nand2_1)
                          11.235 ^ g_lane[0].u_lane/result_match$_DFFE_PN0P_/D
  3.151  capture clock, slack -1.239 ns

Weak cells drive long lane wires (0.03 to 0.17 pF) along the whole path,
and the launch clock arrives 0.355 ns after the capture clock.

4 First ECO round, stopped before its reroute
=============================================

The round's repair (``build/flow/eco_repair.log``) read the figures below.
Hold is the worst corner; the fast corner's is given in parentheses.

====================== ============ ===================== ==============
Step                   Setup, slow  Hold                  Slew/cap
====================== ============ ===================== ==============
routed, extraction     -1.239 ns    -0.101 (-0.063) ns    125
legalized, extraction  -0.651 ns    -0.005 (-0.085) ns    13
global-route estimate  -1.006 ns    -0.636 (-0.324) ns    46
after its hold repair  -1.799 ns    -0.258 (-0.209) ns    176
====================== ============ ===================== ==============

The repair on the extraction (551 buffers in 402 nets, 174 cells upsized,
426 diodes) gained 0.59 ns and fitted, but the fresh global routing of
every net read 0.36 ns less and a hold miss of 0.636 ns at the slow corner
that the extraction did not show. The hold repair there stopped at
-0.249 ns (RSZ-0064, worst at the scan data pin of
``u_rowbuf_left0/rd_data[63]``) and left 1,190 cells to legalize, of
which 640 found no room in the first pass and 55 were at last placed
alone within 300 um. Setup then read -1.799 ns on the estimate. Run 45's
round on run 36's placement read -0.556 ns and +0.020 ns hold at the same
step.

The full reroute had started when the run was stopped by hand at the
end of the session, since it could not end within it and its estimate
was already worse than the routed database. The build folder keeps
``route.odb`` and ``eco_repair.odb``. Not read: the cause of the hold
miss on the estimate (which clock nets the fresh global routing
lengthens), the finishing steps, the whole sign-off and the project's own
checks on this RTL.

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

Detailed routing started from the second round's database at 12 threads.
Its markers after each iteration were 42,744, 21,870, 21,454, 5,518,
2,563, 1,811, 1,380, 1,067, 825, 750, 343, 308, 172, 125, 73, 62, 62 and
146 (iteration 17), about 15 minutes an iteration from the tenth on. Run
36 had none after its sixteenth. The run goes on; its routed figures, the
ECO round, the layout picture and the whole sign-off follow in this record
when they are read.

.. ==========================================================================
.. cal-17.rst  Wire estimate calibration and placement trials
.. ==========================================================================

==============================================
Runs cal-17 and place-17a to place-17c
==============================================

1 Cause
=======

Run place-14e met its placement target (-0.24 ns after routing, on the
route stage's estimate), and sign-off found -2.141 ns on the same layout
(run signoff-14e). After the ECO round of run eco-16, sign-off still
found -1.203 ns. The flow repaired against an estimate that was far
lighter than the extraction.

Run cal-17 measured the gap on the final layout of run eco-16 and the
extraction of run signoff-16 (74,297 nets). flow/rc_calibration.tcl
writes each net's global-route length by layer and its Steiner length,
and flow/rc_calibration.py fits them to the extracted capacitance and
resistance::

  per-layer fit on 11133 nets over 100 um of global route
  layer    length_m  cap_pF_per_um  res_ohm_per_um
  Metal2      1.774  1.3230e-04     6.4709e-01
  Metal3      1.582  1.6836e-04     4.7469e-01
  Metal4      0.485  1.9134e-04     9.0739e-01
  Metal5      1.028  1.9430e-04     7.7293e-01
  slow_1p08V_125C.spef: cap x1.0000, res x1.0000
  fast_1p32V_m40C.spef: cap x1.0000, res x1.0000

The platform gives Metal5 0.086 fF/um, 44% of the fit, and nets over
500 um run 47% of their global route on Metal5. Sign-off reads one
extraction at every corner; the ECO stage had scaled its own
extraction by 1.12 and 0.88, and took no cut resistance.

Two further differences came out of timing the same layout in the flow's
own STA. The flow read the kit's standard-cell Liberty (revision 0.1.4),
and sign-off the platform's copies (0.1.3): on the 100 worst endpoints
the kit's files were 0.164 ns more pessimistic on average (0.210 ns at
most). The platform's SRAM Liberty gives A_DOUT a load limit of
6.4e-14 pF, so the flow keeps the kit's SRAM views, which equal
sign-off's corrected copies.

2 Fit to the worst paths
========================

flow/estimate_check.tcl times the worst endpoints once on an estimate
and once on sign-off's SPEF, with sign-off's Liberty; on the SPEF it
reproduces sign-off's worst slack exactly (-1.203 ns). The per-net fit
alone left the estimate 0.91 ns optimistic on the 100 worst endpoints.
Their 1,533 nets (300 worst paths) lie in the dense lane region and
extract 11% above the fit, and doubling the wire resistance moved the
mean by 0.1 ns only, so the capacitance was scaled. The table gives the
estimated minus the extracted slack of the 100 worst endpoints.

======================== ============ ============ ================
Estimate                 Mean (ns)    Worst (ns)   Within 0.3 ns
======================== ============ ============ ================
Global route, platform   +1.461       +2.210       0
Global route, fit        +0.909       +1.345       0
Global route, fit x1.27  +0.055       -0.412       91
Placement, platform      +1.490       +2.135       0
Placement, fit           +1.050       +1.572       0
Placement, fit x1.27     +0.238       +0.874       72
Placement, fit x1.35     +0.017       +0.646       98
Placement, fit x1.45     -0.303       -0.576       49
======================== ============ ============ ================

The placement x1.27 and x1.45 rows were timed with the kit's Liberty,
the others with the platform's. flow/set_rc.tcl takes the x1.27 layer
values and the x1.35 Steiner value (section 6.1 of the plan). The
estimate check is strict: on this in-sample layout it still fails, with
9 of the 100 endpoints beyond 0.3 ns, all on the pessimistic side.

3 Placement trials
==================

Three placements were run from the new floorplan in build folders of
their own, at 4 threads. Run place-17a took the per-net fit without the
timing factors, with the kit's Liberty. Runs place-17b and place-17c
turned timing-driven global placement on, with the fitted and with the
platform's wire values. Both stopped in the placer's timing-driven
resize on the same window net::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [CRITICAL RSZ-2008] buffering pin
    u_matcher/u_window.g_slot\[2\].phase_word\[63\]$_DFF_P_/Q: wire step options empty

Timing-driven global placement therefore stays off.

========== ============================ ========== ========= ============
Run        Estimate                     WNS (ns)   TNS (ns)  Area (mm2)
========== ============================ ========== ========= ============
place-17a  per-net fit, kit Liberty     -0.50      -16.0     1.749
place-17b  fit, timing-driven           stopped    stopped   not read
place-17c  platform, timing-driven      stopped    stopped   not read
========== ============================ ========== ========= ============

4 ECO extraction trial
======================

Run eco-17t repeated the ECO repair on the routed database of run
place-14e with the new extraction, the typical corner and the fitted
values for changed nets (kit Liberty). Its first attempt left test_mode
free throughout, and its worst path before repair ran from presetn
through the reset bypass mux to pready at -3.368 ns, a path that
neither mode has. It was stopped, and the repair now frees test_mode for
slew and load repair only. With that, setup went
from -1.699 to -0.323 ns by sizing, and hold met the 0.08 ns margin
(0.080 ns) at all three corners. The round was not rerouted.

5 Not run
=========

The estimate was not checked on a second layout here. The closing run
(run 18) gives the out-of-sample figure.

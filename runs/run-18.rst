.. ==========================================================================
.. run-18.rst  Clean rebuilds with the fitted estimate
.. ==========================================================================

==============================================
Runs 18 to 20 and the legalization trials
==============================================

1 Runs
======

Runs 18 and 19 are ``make signoff`` in a fresh clone with an empty build
folder, at 8 threads, of commits 88525f3 (fitted wire estimate, sign-off's
Liberty, test_mode and clock slew repair) and 353a397 (rebuffer chains
removed after the clock tree and global route repairs). Neither reached
detailed routing.

========== ============ ========= ========= ========= ========== ============
Run        Stage        WNS (ns)  TNS (ns)  Overflow  Area (mm2) Note
========== ============ ========= ========= ========= ========== ============
run 18     place        -0.50     -16.3     not run   1.785      (1)
run 18     cts          -3.06     -447.9    not run   1.890      (2)
run 18     grt          -0.337    -98.5     0         not read   (3)
run 19     place        -0.68     -34.1     not run   1.784      (1)
run 19     cts          -1.63     -293.9    not run   1.892      (2)
run 19     grt          stopped   stopped   31        not read   (4)
========== ============ ========= ========= ========= ========== ============

(1) Slow corner on the fitted placement estimate, against the placement
target of -0.37 ns; both miss it. The worst placed paths of run 18 run
from window slot words to the lane targets.

(2) After the stage's legalization. The repair itself ended at -0.183 ns
(run 18) and -0.188 ns (run 19).

(3) The repair's own figure on the global-route estimate; the
incremental global route after it was stopped (section 3).

(4) GRT-0116: 8 overflowed edges on Metal3 and 23 on Metal5, over the
window, lane and consistency logic near x = 780 um, y = 650 um.

2 Clock tree stage
==================

In run 18 the clock tree stage's setup repair strung 189 rebuffer cells
into single-fanout chains, 28 sg13g2_buf_1 in series on one lane path,
and the stage ended at -3.06 ns once legalized::

  -3.059 u_matcher/u_window.g_slot[0].phase_word[19]$_DFF_P_ ->
         u_matcher/g_lane[1].u_lane/result_match$_DFFE_PN0P_

The chain removal of the placement stage now also runs after this repair
(flow/rebuffer_chains.tcl). On run 18's database the removal took the
slack from -3.06 to -1.98 ns and sizing to -0.94 ns. In run 19 the stage
removed 137 chained cells and sized to -0.584 ns, and the hold repair
and legalization then left -1.63 ns. Legalization moved cells by up to
91 um, on the lane result paths::

  -1.626 u_matcher/g_lane[3].u_lane/target[1]$_DFFE_PN0P_ ->
         u_matcher/g_lane[3].u_lane/result_shadow_low[8]$_DFF_P_

3 Global route stage
====================

Run 18 routed without overflow and repaired to -0.337 ns on the
global-route estimate. The platform's incremental global route after
that repair then ran in FastRoute's maze routing for 55 minutes without
a line of log, and the run was stopped. Run 19 overflowed on its first
global route and stopped.

With the layer adjustments of Metal3 and Metal5 lowered from 0.3 and 0.1
to 0.2 and 0.05, run 19's clock tree database routed without overflow
(run grt-19t, a session of its own on 8 threads, 74 s). The stage now
repairs in a hook of its own and routes every net again instead of the
incremental routes. In that trial:

====================================== ========== ==========================
Step                                   WNS (ns)   Note
====================================== ========== ==========================
First global route                     -3.09      overflow 0
Slew, load and setup repair            -0.249     273 buffers inserted
Legalization                           -2.41      cells moved up to 99.4 um
Second global route                    -2.41      overflow 8 (max 2)
====================================== ========== ==========================

Removing rebuffer chains with global routes present crashed OpenROAD
(signal 11 in grt::GlobalRouter::removeNet, called from remove_buffers),
so the global route stage removes no chains.

4 Legalization of changed cells only
====================================

The gap between the repairs and their legalized results comes from the
dense window and lane region: repair inserts and upsizes cells where no
site is free, and legalization moves them and their neighbours by up to
111 um. A trial locked every unchanged cell during legalization, as the
ECO round does, on run 19's clock tree database: repair took the slack
from -1.63 to -0.21 ns, and the locked legalization moved the 548 changed
cells by up to 213 um, which left -2.87 ns. It was not taken.

5 Placement padding
===================

Two placements from run 19's floorplan gave every cell padding in global
placement, to leave free sites in the window and lane region. With one
site each side (run place-20a) the placer's utilization rose from 72% to
92% of the free area (target density raised to 0.93), the placed slack
fell to -1.08 ns (TNS -70.8 ns) against run 19's -0.68 ns, and the clock
tree stage's first legalization still moved cells by 101 um; it was
stopped there. With two sites (run place-20b) global placement stopped
at once (GPL-0301, utilization 110.6%). Padding was not taken.

6 Run 20
========

Run 20 continues run 19's placement and clock tree in its build folder
with the new global route stage (commits b857296 to 6baa4e8); it is not a
rebuild from an empty folder. Its first global route had no overflow
and -3.06 ns on the estimate. Two attempts stopped:

- the platform's antenna repair ahead of the repair hook (118 diodes,
  109 jumpers) left the estimator inconsistent, and the hook's first
  repair stopped with EST-0104;
- with the antenna repair moved after the hook's global routing, the
  repair reached -0.088 ns, legalization moved cells by up to 89.2 um,
  the second global route had no overflow, and the diodes' incremental
  routes then stopped with GRT-0232 (routing congestion too high).

The global route stage now leaves antennas to the ECO round. The third
attempt (commit 6baa4e8) ended the stage at -1.55 ns on the estimate
(TNS -126.5 ns), no overflow, 1.897 mm2 of cells, after the repair's own
-0.088 ns and a legalization that moved cells by up to 89.2 um. Its
detailed routing was running when this record was written, and it has
had no ECO round or sign-off run.

Sign-off's clock check on run place-14e's routed database (``signoff run
-D layout=route --only clocks``) gives 27 clock pins over 150 ps, to
421.8 ps at u_matcher/cons1_wdata[54]; the clock slew repair of the clock
tree stage has not yet been judged by sign-off on a new layout.

7 Not run
=========

Neither run reached detailed routing, the ECO round or sign-off, so the
estimate check on a second layout, the clock slew at sign-off and the
hold at the typical corner were not measured in these runs.

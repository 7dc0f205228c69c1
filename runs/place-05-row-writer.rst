.. ==========================================================================
.. place-05-row-writer.rst  Row-maximum pipeline and FIFO gate enable
.. ==========================================================================

====================================================
Runs place-05 and place-06: row writer and FIFO gate
====================================================

1 Purpose
=========

Run place-04 met the window distance but missed the slack by 0.77 ns on
the right row writer's row-maximum update. These two runs decided the
RTL changes that followed from it, with the window clusters kept.

2 Cause and fix
===============

In place-04 the row maximum took the capture flops, the head select,
two 16-bit invalid checks, the beat compare and the running compare in
one cycle, and the clusters had pushed the row writer south of the SRAM
tier. Commit 5089bd0 registers the beat maximum first. ``row_done``, its
bank, the first flag and the block map follow one cycle later, the last
two held at the old ``row_done`` because the next row may start in the
cycle after ``row_end``.

A clock tree trial on the place-04 database then showed the window FIFO
entry gates missing their enable check by 2.8 ns after the tree: the
gate clock arrives about 1.2 ns ahead of the registers, and the enable
came through the SRAM read data select and the landed word checks.
Commit 02973b7 writes every landed word into the entry at the write
pointer, which the fetch credit keeps free, and leaves the use of the
entry to ``push``. The gate enable now comes from two flops.

Both changes leave the bench unchanged: 546 cycles for the workload,
580 for the invalid region and 585 for the flat plate.

3 Result
========

The figures are from the flow's report after detailed placement (slow
corner, func, ideal clocks) and from ``flow/window_distance.tcl``.

============================== =========== =========== ===========
Figure                         place-04    place-05    place-06
============================== =========== =========== ===========
RTL commit                     1a88b40     5089bd0     02973b7
WNS clk, slow                  -1.143 ns   -0.675 ns   -0.765 ns
TNS clk, slow                  -43.29 ns   -40.60 ns   -9.13 ns
Window distance (limit 250)    124.1 um    250.9 um    483.7 um
Flops over the distance limit  0           1           1
============================== =========== =========== ===========

The row-writer path is gone from the worst paths. The worst path of
both runs now ends on a lane result register:

.. code-block:: text

    u_matcher/u_window.g_slot[2].phase_word[12]$_DFF_P_/Q
    ...
    u_matcher/g_lane[1].u_lane/_4378_/Y (sg13g2_o21ai_1)    cap 0.140 pF  slew 2.098  delay 1.605
    u_matcher/g_lane[1].u_lane/result_phase_high[8]$_DFF_P_/D
    -0.765   slack (VIOLATED)

A single-drive gate drives about 700 um of wire with a 2.1 ns transition.
The SDC had no transition limit below the library's 2.5 ns, so the
repair left it unbuffered. Both SDC files now set 1.0 ns.

The window distance misses were one flop each. In place-06 the flop
``g_slot[1].phase_word[58]`` has 20 lane loads, more than the cluster
hook's bound of 16 for a flop that joins a cluster, so it stayed out and
ended 484 um from its read muxes. The bound is now 32, and a wider flop
joins the cluster that holds most of its loads.

4 Not checked
=============

Neither run went past placement. Hold was not looked at.

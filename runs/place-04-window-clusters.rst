.. ==========================================================================
.. place-04-window-clusters.rst  Window clusters in global placement
.. ==========================================================================

===========================================
Run place-04: window placement clusters
===========================================

1 Purpose
=========

Run place-03 met the trial slack but placed window flops up to
1,299.9 um from the lane cells they drive, against the 250 um limit.
This run, on commit 1a88b40's RTL with the hook ``flow/window_clusters.tcl``,
decided how the window is held together.

2 Cause
=======

In place-03 the worst flop, ``g_slot[1].shadow_word[4]``, sat at
(174, 1268) um in channel N. Its D pin comes from the FIFO output mux in
``u_window_ctrl``, whose shadow flops sit beside the ``u_cons0`` read
registers, and its only load was a lane 3 cell at (1016, 864). The lane
cells spread from x = 456 to 1,506 um (5th to 95th percentile). The same
bit of every window slot drives the same lane cells.

A region fence 703 x 318 um in the centre of channel M diverged in
global placement, as the fence around the whole matcher had:

.. code-block:: text

    Region area: 223280.064 um^2
    Fixed instances area: 1449017.942 um^2
    Utilization: -12.799 %
    [GPL-0305]

The region counts the core's whole fixed area as its own, so no fence
that fits in channel M converges in this OpenROAD build.

3 Fix
=====

Before global placement the hook groups every window flop with the lane
cells it drives (connected components, 268 clusters, 4,236 cells, the
largest 86 cells), and the global placer places each cluster as one
object. The 15 word-index flops with more than 16 lane loads would merge
everything into one cluster, so they take only the loads left over.

4 Result
========

The figures are from the flow's report after detailed placement (slow
corner, func, ideal clocks) and from ``flow/window_distance.tcl``.

============================== =============== ===============
Figure                         place-03        place-04
============================== =============== ===============
Window distance (limit 250)    1,299.9 um      124.1 um
Window flops over the limit    230 of 408      0
WNS clk, slow                  -0.046 ns       -1.143 ns
TNS clk, slow                  -0.63 ns        -43.29 ns
Setup, fast corner             +2.02 ns        met
Cell area placed               1,724,502 um2   1,737,429 um2
Largest legalization move      not read        22.0 um
============================== =============== ===============

The worst path is no longer in the matcher. With the window and lanes
packed in the centre of channel M, the right row writer moved south
(median y from 541 to 208 um), and its row-maximum update now runs from
the input capture flops at the south pins across the SRAM tier:

.. code-block:: text

    Startpoint: u_row_writer_right.capture_data[4]$_DFF_P_
    Endpoint:   u_row_writer_right.row_max[0]$_DFFE_PP_
         3    0.157    0.991    0.958    0.958 ^ u_row_writer_right.capture_data[4]$_DFF_P_/Q
       ...  about 30 levels: invalid test, two-phase maximum, compare with row_max
                                         7.995   data arrival time
                                         6.852   data required time
                                        -1.143   slack (VIOLATED)

5 Next
======

The row-maximum update takes the beat straight from the input capture
flops through two 16-bit compares. It is to be split over two cycles in
``howlite_row_writer``, with the row-done flag and the flags latched
with it delayed by the same cycle, so that the writer's logic no longer
has to sit beside both the pins and the row buffers.

6 Unchecked
===========

Scan shift, hold and the early sign-off run were not repeated on this
database. The clusters hold only the window flops and the lane cells
they drive; the window's read muxes and the interpolation pipelines are
placed freely. Run-to-run variation was not measured.

.. ==========================================================================
.. place-07-clusters.rst  Placement with every window flop clustered
.. ==========================================================================

=============================================
Run place-07: window clusters and slew bound
=============================================

1 Purpose
=========

This run, on commit b12d5b2, checked the two fixes that runs place-05
and place-06 called for: a 1.0 ns transition limit in both SDC files,
and window clusters that take every window flop, up to 32 lane loads
each, with a wider flop joining the cluster that holds most of its
loads. It is the first run that meets the slack and the window distance
in one placed database.

2 Result
========

The figures are from the flow's report after detailed placement (slow
corner, func, 5% derates, ideal clocks, scan flops and clock gates in)
and from ``flow/window_distance.tcl``.

============================== =========== ===========
Figure                         place-06    place-07
============================== =========== ===========
WNS clk, slow                  -0.765 ns   -0.074 ns
TNS clk, slow                  -9.13 ns    -0.64 ns
WNS clk, fast                  2.18 ns     2.43 ns
Window distance (limit 250)    483.7 um    59.1 um
Flops over the distance limit  1           0
Window clusters                254         254
Design area after placement    1.742 mm2   1.754 mm2
============================== =========== ===========

The slack target for placement is -0.37 ns (5% of the period). The worst
path runs from a window flop through the lane's crossing logic to a lane
result register. About 0.9 ns of it is wire to the result register, which
sits beside the interpolation stage that reads it:

.. code-block:: text

    Startpoint: u_matcher/u_window.g_slot[1].phase_word[6]$_DFF_P_
    Endpoint: u_matcher/g_lane[1].u_lane/result_phase_low[11]$_DFF_P_
    ...
    0.041    0.661    0.401    6.007 ^ u_matcher/g_lane[1].u_lane/_3852_/Y (sg13g2_o21ai_1)
    0.043    0.114    0.435    6.442 ^ u_matcher/g_lane[1].u_lane/wire8442/X (sg13g2_buf_4)
    0.045    0.094    0.239    6.681 ^ u_matcher/g_lane[1].u_lane/wire8441/X (sg13g2_buf_4)
    0.040    0.086    0.224    6.906 ^ u_matcher/g_lane[1].u_lane/wire8440/X (sg13g2_buf_4)
                              6.916 ^ u_matcher/g_lane[1].u_lane/result_phase_low[11]$_DFF_P_/D
    -0.074   slack (VIOLATED)

Two pins remain 0.03 ns over the 1.0 ns transition limit after
placement. The clock tree stage repairs them again.

The layout picture ``place.png`` is that of this run. The window flops
and lane cells are the dense group in the centre of channel M.

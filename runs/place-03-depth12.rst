.. ==========================================================================
.. place-03-depth12.rst  Placement at WINDOW_DEPTH 12, chains fixed
.. ==========================================================================

==========================================
Run place-03: placement at depth 12
==========================================

1 Purpose
=========

This run placed the RTL of commit 1a88b40 (WINDOW_DEPTH 12, block skip
of DR-16, restructured lane crossing detect, fetch request from
registered state) with two flow fixes taken from the runs before it. A
rerun with ``make place`` from that commit gave the same worst paths and
the same figures. Its result decided that the placed slow-corner
slack meets the trial target of -0.37 ns.

2 Cause and fix
===============

In the runs before, repair_timing had left chains of about 50
single-fanout rebuffer cells on the window loop, worth about 5 ns, and
the worst path read -2.67 ns. ``flow/place.tcl`` now removes those
buffers and repairs again by sizing alone. The scan enable reached its
SCE pins with a 158 ns slew, because the case analysis of the func SDC
made repair_design skip the net. ``flow/global_place.tcl`` now lifts the
case analysis for its own session and buffers the net.

3 Result
========

The figures are from the flow's own timing report after detailed
placement (slow corner, func mode, 5% derates, ideal clocks, placement
parasitics).

============================== =============== ===============
Figure                         place-02        place-03
============================== =============== ===============
Synthesized cells (with SRAM)  not read        58,120
WNS clk, slow                  -0.90 ns        -0.046 ns
TNS clk, slow                  -8.52 ns        -0.63 ns
pclk, slow                     +6.28 ns        +6.03 ns
Setup, fast corner             not read        +2.02 ns
Utilization placed             not read        60.77%
Window distance                not read        1,299.9 um (limit 250)
============================== =============== ===============

Run place-02 placed the RTL of commit a57d395, whose fetch request still
waited for the window advance (section 2 of run place-01). Its figures were read with
OpenSTA on its placed database (placement parasitics), the place-03
figures come from the flow's report.

The worst path runs from the row-pair bank select through the top's
row-buffer read mux into the matcher's word landing::

    Startpoint: u_row_pair_ctrl.pair_bank$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_matcher/u_window_ctrl/write_pointer[4]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                       0.000    0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock network delay (ideal)
                       0.000    0.000    0.000 ^ u_row_pair_ctrl.pair_bank$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         1    0.021    0.106    0.380    0.380 ^ u_row_pair_ctrl.pair_bank$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         2    0.134    0.058    0.165    0.545 ^ rebuffer14729/X (sg13g2_buf_16)
         4    0.204    0.116    0.297    0.842 ^ fanout11698/X (sg13g2_buf_8)
         4    0.186    0.171    0.437    1.280 ^ fanout11697/X (sg13g2_buf_8)
         5    0.084    0.159    0.350    1.630 ^ fanout11696/X (sg13g2_buf_4)
         8    0.135    0.126    0.230    1.860 ^ fanout11694/X (sg13g2_buf_8)
         1    0.231    0.685    0.669    2.529 ^ _09745_/X (sg13g2_mux2_2)
         2    0.014    0.250    0.641    3.170 v u_matcher/_16428_/Y (sg13g2_inv_1)
         7    0.042    0.309    0.367    3.537 ^ u_matcher/_16431_/Y (sg13g2_a21oi_2)
         1    0.022    0.444    0.536    4.073 v u_matcher/_16441_/Y (sg13g2_nand4_1)
         1    0.082    1.125    1.091    5.164 ^ u_matcher/_16454_/Y (sg13g2_nor4_2)
         2    0.015    0.198    0.292    5.456 v u_matcher/_16455_/Y (sg13g2_inv_2)
         2    0.013    0.269    0.327    5.783 ^ u_matcher/_19869_/Y (sg13g2_nor4_2)
         1    0.003    0.106    0.174    5.957 v u_matcher/_19872_/Y (sg13g2_a21oi_1)
         2    0.007    0.081    0.100    6.056 ^ u_matcher/_19874_/Y (sg13g2_nand2_1)
         8    0.037    0.194    0.211    6.268 v u_matcher/_19875_/Y (sg13g2_inv_1)
         2    0.007    0.085    0.121    6.389 ^ u_matcher/u_window_ctrl/_3770_/Y (sg13g2_inv_1)
         4    0.019    0.245    0.217    6.606 v u_matcher/u_window_ctrl/_4537_/Y (sg13g2_nand2_1)
         1    0.007    0.182    0.249    6.855 ^ u_matcher/u_window_ctrl/_4571_/Y (sg13g2_o21ai_1)
                       0.182    0.000    6.855 ^ u_matcher/u_window_ctrl/write_pointer[4]$_DFFE_PN0P_/D (sg13g2_sd
                                         6.855   data arrival time
                       0.000    7.407    7.407   clock clk (rise edge)
                                0.000    7.407   clock network delay (ideal)
                               -0.220    7.187   clock uncertainty
                                0.000    7.187   clock reconvergence pessimism
                                         7.187 ^ u_matcher/u_window_ctrl/write_pointer[4]$_DFFE_PN0P_/CLK (sg13g2_
                               -0.378    6.809   library setup time
                                         6.809   data required time
    ---------------------------------------------------------------------------------
                                         6.809   data required time
                                        -6.855   data arrival time
    ---------------------------------------------------------------------------------
                                        -0.046   slack (VIOLATED)

4 Scan
======

``make scan-shift`` wrote the placed netlist and shifted a random
pattern through all eight chains at once (Icarus, kit cell models with
1 ns on the flop outputs). Every flop of the netlist lies on a chain.

.. code-block:: text

    flops 6825, on chains 6825, latches 0, macros 8, cells 68664
    chain   length  domain   inv  checked  errors  result
    0          947  clk        0      965       0  pass
    1          948  clk        0      964       0  pass
    ...
    6          948  clk        0      964       0  pass
    7          190  pclk       0     1722       0  pass
    SCAN SHIFT PASS

The same script failed, as it should, on a stitched test netlist with
two flops of one chain swapped and on one with a scan-data pin tied
low.

5 Hold
======

Hold was read with OpenSTA on the placed database at the fast corner
(1.32 V, -40 C; the SRAM's fast view is its -55 C one), ideal clocks and
placement parasitics, in func mode.

.. code-block:: text

    worst slack min -0.23
    tns min -51.82
    u_cons1/u_macro/A_DIN[43] (RM_IHPSG13_1P_256x64_c2_bm_bist)    0.38    0.16   -0.23 (VIOLATED)
    HOLD_VIOLATIONS 393 ON_SRAM_PINS 393

Every one of the 393 endpoints is an SRAM input, whose fast-corner hold
requirement is 0.38 ns. No register-to-register path misses. The misses
are repairable: the plan clocks the SRAMs about 0.8 ns ahead of the
registers, which the SRAM inputs' 5 ns of setup slack allows, and hold
buffers at the pins remain as the fallback. The clock tree has not been
built, so the figure is not final.

6 Unchecked
===========

Clock tree and routing were not run. The window distance misses
its limit by a factor of five: the window and the four lanes form one
cluster about 1 mm wide, and some shadow flops follow the consistency
SRAMs into channel N. A fence for the matcher diverged in global
placement (GPL-0302), because the region counted the SRAM and blockage
area as fixed area inside it.

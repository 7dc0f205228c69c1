.. ==========================================================================
.. place-01-first.rst  First placement of the full design
.. ==========================================================================

=====================================
Run place-01: first full placement
=====================================

1 Purpose
=========

The first placement of the full RTL (commit 9deec5f, WINDOW_DEPTH 16) on
the designed floorplan, at the specification's clock. It showed where
the time went before any RTL change for timing.

2 Tool lines
============

The detailed-placement step's timing repair ended as below (slow corner,
func, placement parasitics).

.. code-block:: text

    repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
       Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS  | Viol | Worst
      final |     187 |    2785 |      906 | ... |   -1.654 |   -634.4 | 1509 | u_matcher/cons1_en$_DFF_PN0_/D

3 Diagnosis
===========

The worst endpoints were the matcher's SRAM request flops (cons0_en,
cons1_en, right_rd_en) and the searched-word address. Their paths ran
from the lane target registers through the window loop's group-complete
term into the fetch decision, so a word request waited for the same
cycle's window advance. The loop endpoints themselves were within a
few tenths of a nanosecond. Repair added chains of single-fanout
rebuffer cells on the loop.

4 Fix
=====

The RTL was changed twice. Commit a57d395 restructured the lane crossing
detect into a per-slot prefix with a term over the one-hot head slot
and wrote the FIFO pointer and entry state as sums of products. Commit
1a88b40 made the fetch request from registered state alone, with five
FIFO words in place of four. In the flow, ``flow/place.tcl`` removes
the rebuffer chains and repairs by sizing.

======================== ============ ============
Figure                   place-01     place-03
======================== ============ ============
WNS clk, slow            -1.654 ns    -0.046 ns
TNS clk, slow            -634.4 ns    -0.63 ns
Violating endpoints      1,509        not read
======================== ============ ============

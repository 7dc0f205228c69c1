.. ==========================================================================
.. cts-07.rst  First clock tree on the place-07 database
.. ==========================================================================

===================================
Run cts-07: clock trees and repair
===================================

1 Purpose
=========

This run built the clock trees on the database of run place-07 with the
hooks of commit b12d5b2: SRAM clock pins on the register tree
at the planned lead, the SDC read again with the tree built, and setup
and hold repair with scan_en left free. Trials on the place-04 database
before it decided the structure.

2 Trials
========

The tree builder puts the eight SRAMs and the 26 clock gates of clk on a
short macro tree and the registers on a deep one. On the place-04
database its default settings (trunk buffers every 100 um) gave:

.. code-block:: text

   2.39    3.27 latency
           0.87 skew
   u_matcher/u_window_ctrl/g_fifo[0].u_entry_gate.u_cell/CLK   8.685 (clock at the gate)
   -2.848   slack (VIOLATED)   clock gating check

The SRAM clock pins then arrived with the registers (2.37 to 2.56 ns
against a mean of about 2.5 ns), with no lead. Moving each clock gate
onto the register tree was tried and dropped: the gated registers
already arrive within 0.2 ns of the ungated mean, because each gate's
own subtree takes about 1.2 ns. The gate enable check was fixed in the
RTL instead (design review DR-19). The SRAM pins are now taken off the
tree builder and hung on the register tree node nearest the planned
lead, and the trunk buffers stand every 200 um.

3 Result
========

The tree builder reports 4,778 register sinks on clk at a path depth of
10 to 11 buffers. The figures below are from the stage's own report
(placement parasitics) and from ``flow/clock_report.tcl`` on the stage's
database.

================================== ======================== ========================
Figure                             slow                     fast
================================== ======================== ========================
Setup WNS, clk, after repair       -0.12 ns                 2.29 ns
Hold WNS, clk, after repair        0.06 ns                  0.05 ns
Hold buffers inserted              1,018
Register arrival, min / mean / max 2.237 / 2.479 / 3.043 ns 1.244 / 1.392 / 1.914 ns
Register skew (target 0.3 ns)      0.806 ns                 0.671 ns
SRAM lead on the register mean     0.778 ns                 0.395 ns
pclk register skew                 0.091 ns                 0.103 ns
================================== ======================== ========================

The SRAM lead meets its window at both corners. The register skew
misses the 0.3 ns target at both: the earliest and latest registers are
all in the lane interpolation stages, so the spread comes from the
register tree itself, not from the clock gates. Setup repair worked with
the real skew. The skew target stays open in ``signoff/pending``.

Three more trials of the tree builder alone on the place-07 database
(placement parasitics, slow corner, spread of the register clock
arrivals on clk) show that the settings tried do not move the skew:

========================================== ==========
Settings                                   Spread
========================================== ==========
Trunk buffers every 200 um (the flow's)    0.796 ns
Trunk buffers every 100 um                 0.768 ns
Every 200 um, clusters 30 um across        0.835 ns
========================================== ==========

Split by clock source on the cts-07 database, the spread lies inside the
ungated register tree (4,419 registers from 2.24 to 3.04 ns at the slow
corner), while the registers of every one of the 26 clock gates arrive
between 2.31 and 2.76 ns. Inside that tree, 47 leaf buffers sit 11
buffers deep (2.24 to 2.70 ns) and 722 sit 12 deep (2.37 to 3.04 ns).
The latest leaves all lie in channel N above the spine (x 746 to
1,065 um, y 1,213 to 1,330 um), so the trunk that reaches channel N
past the upper SRAM tier is the longest. A tree that balances channel N
separately, or a delay on the earliest branches, is the next thing to
try.

4 Second attempt on the skew
============================

The trunk that reaches channel N passes the upper SRAM tier, so a tree
built around the macro obstructions was the second attempt. The tree
builder alone was run on the place-07 database at commit 9bf24e6 with
the flow's settings, with ``-obstruction_aware`` added, and with
``-balance_levels`` added (placement parasitics, slow corner, SRAM clock
pins off the tree). All three gave the same tree:

========================================== ========= ========= =========
Settings                                   Minimum   Maximum   Spread
========================================== ========= ========= =========
The flow's                                 2.229 ns  3.025 ns  0.796 ns
With ``-obstruction_aware``                2.229 ns  3.025 ns  0.796 ns
With ``-balance_levels``                   2.229 ns  3.025 ns  0.796 ns
========================================== ========= ========= =========

The arrivals of the 6,741 clk registers of that tree, in 0.1 ns bins,
show that the spread comes from a short tail:

=========== ===== ===== ===== ===== ===== ===== ===== ===== =====
Bin (ns)    2.2   2.3   2.4   2.5   2.6   2.7   2.8   2.9   3.0
Registers   34    1307  3270  1798  293   11    2     17    9
=========== ===== ===== ===== ===== ===== ===== ===== ===== =====

The 29 registers after 2.75 ns hang on nine register leaf nets and on
one leaf of the depth-control metadata gate (``g_meta[1]``, five buffers
below its gate). The bulk still spans 0.4 ns. Speeding up those ten
leaves and delaying the earliest leaf nets by buffers inserted after the
tree (``insert_buffer -load_pins``) is the third attempt. It needs a new
clock tree and routing, and has not been made.

.. ==========================================================================
.. route-12.rst  Routing without the clock rule, and the first ECO
.. ==========================================================================

=====================================================
Run route-12: routing to the end, ECO and first pass
=====================================================

1 Purpose
=========

Run route-12 took the clock tree database of run cts-07 through global
and detailed routing with the tree builder's non-default rule taken off
the clock nets (commit 9bf24e6). It is the first run to reach a routed,
filled and streamed layout, on which the whole sign-off was run.

2 Routing
=========

The 114 clock nets lose their double-spacing rule before global routing,
because the last four markers of run route-11 sat beside such nets in
the window cluster. Global routing then closed without overflow:

.. code-block:: text

   Metal2          353530        150608           42.60%             0 /  0 /  0
   Metal3          463122        251235           54.25%             0 /  0 /  0
   Metal4          503646         76699           15.23%             0 /  0 /  0
   Metal5          612167        168097           27.46%             0 /  0 /  0
   Total          1932465        646639           33.46%             0 /  0 /  0

Setup repair at global routing started from -1.449 ns on 551 endpoints
(estimate) and ended at +0.001 ns. Antenna repair at global routing
left no violation (211 before). Detailed routing reached no marker at
its 16th iteration, in 57 minutes on 8 threads:

=========== ====== ====== ===== ===== ==== ==== ==== ====
Iteration   0      3      4     10    11   13   15   16
Markers     33,930 1,586  188   43    23   4    4    0
=========== ====== ====== ===== ===== ==== ==== ==== ====

The flow's antenna repair after detailed routing then found 46 nets
and stopped, because the fillers placed ahead of the router leave no
room for diodes:

.. code-block:: text

   [INFO GRT-0012] Found 46 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

That repair moved to the ECO stage, where the fillers are taken out
first. Detailed routing was run again from the same global routing
database with the same thread count and gave the same marker sequence.
The route stage's content stamp was then written for that database by
hand, since the inputs of global routing had not changed.

3 First ECO attempts
====================

The first ECO round (``flow/eco.tcl``) extracted the routed database in
the same session before the repair. Its incremental detailed routing
then refused wires that the extraction had rewritten:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2148.96, 0.42)
   end=(2148.48, 0.84), layer Metal2 on net m_point_tuser

Extraction now runs in a session of its own (``flow/extract.tcl``). The
platform's extraction rules are nominal only, and sign-off scales their
capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the
repair reads the same scaling (``adjust_rc``). On the routed database it
read setup WNS -2.591 ns where sign-off read -2.430 ns.

The tree builder left seven clock nets over the fanout limit of 8 (up to
32 loads on the pclk register tree root), which ``repair_design`` does
not touch. The ECO splits their loads by position behind new buffers.
Those buffers found no room among locked neighbours on a trial database,
so legalization falls back to moving every cell when the locked pass
fails.

4 Whole sign-off on the routed database
=======================================

The routed database of run route-12 was filled and streamed without the
ECO round (commit ac6a49f, layout ``noeco``), and the whole
``signoff run`` was made on it in both modes at the slow, typical and
fast corners (run signoff-12). Its verdict by class is given below. The
tool's own lines for the worst items were:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.4295 ns (at least 0),
        u_matcher/g_lane[1].u_lane/target[2]$_DFFE_PN0P_/Q to
        u_matcher/g_lane[1].u_lane/result_shadow_high[5]$_DFF_P_/D;
        874 of 14485 endpoints miss, by 575.8 ns in all
   fail hold/func/fast_1p32V_m40C: -0.19235 ns (at least 0),
        u_matcher/g_lane[3].u_lane/result_shadow_high[6]$_DFF_P_/Q to
        u_matcher/g_lane[3].u_interp.side_1[22]$_DFF_P_/D;
        112 of 14403 endpoints miss, by 5.99 ns in all
   fail nets: 46 nets break an antenna rule: _02597_ on Metal2 at
        _07711_/A (ratio 406.32, at most 200.00)
   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst
        u_disp0/u_macro/A_DOUT[57] 100.1 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 498.9 ps (at most 150),
        u_rowbuf_right0/rd_data[59]$_DFF_P_/CLK; 86 of 6931 pins over

The classes are listed in the table below with the cause found and the
fix planned for each.

================== ================================== ============================== ==============================
Class              Figure (signoff-12)                Cause                          Fix
================== ================================== ============================== ==============================
Setup              -2.430 ns func slow, 874           lane result and shadow         ECO sizing now; the lasting
                   endpoints, TNS -575.8 ns; shift    registers about 700 um from    fix is placement that keeps
                   and the typical and fast corners   their lane logic, driven by 1x those registers with their
                   met                                gates with 1.2 to 1.5 ns slews lane
Hold               -0.192 ns fast (112 endpoints),    no hold repair since the clock ECO hold repair, margin 0.05
                   -0.123 ns typical (42), -0.049 ns  tree stage; lane result to     ns
                   slow (11), both modes              interpolation paths
Slew, load, fanout 1,395 pins over 1.0 ns slow (31    long routes with small         ECO repair_design; clock roots
                   typical, 15 fast); 24 SRAM data    drivers; SRAM data outputs     split by the ECO
                   outputs over 64 fF (to 100 fF); 6  drive long wires; the tree
                   clock roots over a fanout of 8 (to builder's root nets
                   32)
Clock slew         86 of 6,931 clock pins over 150 ps capture-clock leaves behind    repair of the clock nets at
                   at the typical corner (to 499 ps)  the SRAM read gates            the clock tree stage; not made
DRC                passes (the kit's main and extra   none                           none
                   rules; density not checked
LVS                passes (SRAMs as the kit's black   none                           none
                   boxes)
Antenna            46 nets (ratio to 406)             diodes could not be placed     ECO diodes with the fillers
                                                      after routing (fillers)        out
IR drop            0.20% VDD, 0.14% VSS (limit 3%)    none                           none
Crossings          pass                               none                           none
Equivalence        pass (scan_en and test_mode at 0)  none                           none
================== ================================== ============================== ==============================

The kit's DRC took 68 minutes of the run's 70 on 6 jobs. Every other
group passed apart from its stale pending row: structure
(after the constant outputs and unread inputs of the interface were
listed), placement, macros, grid, routing (no router marker), power,
gate-level simulation of all eleven runs, bench, coverage, mutants,
size, crossings, corners, parasitics, SDC, constraints and exceptions.

5 ECO round
===========

The ECO round (``make eco``, commit ac6a49f) read the routed database
with the scaled extraction and made these changes:

=============================== =========================================
Step                            Result
=============================== =========================================
Starting point                  setup -2.591 ns slow, hold -0.221 ns fast
Clock roots split               16 buffers on 7 clock nets
Antenna diodes                  81 diodes for 46 nets
Slew, load and fanout repair    279 slew, 27 load and 18 fanout
                                violations; 97 buffers, 189 resized
Hold repair                     590 endpoints, 554 hold buffers
Setup repair                    1,960 resized, 552 pin swaps; WNS
                                -0.766 ns (estimate), 79 endpoints left
Legalization                    failed with the other cells locked,
                                passed with every cell free
Nets rerouted                   6,692
=============================== =========================================

Buffering in the setup repair failed on every try (``RSZ-0075
makeBufferedNet failed``), so only sizing and pin swaps took effect, and
the long lane result routes remain. The free legalization moved enough
cells that the incremental detailed routing started from 83,224 markers
after its first pass, against 33,930 for the whole design in run
route-12. It had not finished when this record was written, so no
routed database after the ECO exists yet, and the figures of section 4
are those of the design.


.. ==========================================================================
.. eco-15.rst  ECO rounds with a full reroute, and the whole sign-off
.. ==========================================================================

==========================================================================
Runs eco-15 and eco-16, and the whole sign-off runs signoff-14e to -16
==========================================================================

1 Purpose
=========

Run eco-14 rerouted only the nets that its repair had changed, with every
other wire kept, and still had 5,011 router markers after 100 minutes
(record of run eco-14). This record covers the next two ECO rounds on the
routed database of run place-14e, both of which route the whole design
again, and the whole ``signoff run`` (both modes, slow, typical and fast
corners) made on three layouts:

============ ================================================================
Run          Layout
============ ================================================================
signoff-14e  the routed database of run place-14e, finished (fill, GDS)
             without an ECO round, commit d21cf1e; made in a build folder of
             its own, with that database given to the finishing stage in
             place of the ECO's
signoff-15   ``make final`` of commit d21cf1e: ECO round eco-15
signoff-16   ``make final`` of commit e83dcd5: ECO round eco-16
============ ================================================================

All flow runs used 8 threads; the sign-off runs 6 or 7 jobs.

2 Changes
=========

Run eco-15 (commit d21cf1e):

- ``flow/eco_route.tcl`` destroys every signal wire and routes the
  design as the route stage does: a fresh global routing with the route
  stage's layer capacities, antenna diodes, fillers, detailed routing of
  all nets, then up to two rounds of antenna repair with the fillers out.
  ``ECO_REROUTE=nets`` keeps the reroute of the changed nets only.
- The repair no longer uses ``sg13g2_buf_16`` (run eco-14: 158 buffers
  upsized to it were moved 100 to 374 um by legalization).

Run eco-16 (commit e83dcd5), from what run eco-15 showed (section 4):

- Nets that the repair creates or changes are estimated from placement,
  with the platform's wire capacitance times 1.32, and the SPEF stays on
  every other net.
- The ECO's reports read the SDC with the clock tree built and after the
  parasitics, as sign-off does.

3 Run eco-15
============

Repair, from ``build/flow/eco_repair.log``, on the extraction of the
routed database at sign-off's corner scaling:

=============================== =========================================
Step                            Result
=============================== =========================================
Starting point                  setup -2.299 ns slow, hold -0.105 ns fast
                                and -0.138 ns slow; 1,415 slew and load
                                violators
Clock roots split               12 buffers
Clock leaf buffers moved        19
Antenna diodes                  49
Slew, load and fanout repair    277 slew, 24 load and 14 fanout
                                violations; 92 buffers in 310 nets, 179
                                resized
Hold repair                     381 endpoints, 378 hold buffers
Setup repair                    619 endpoints; 1,340 resized, 490 pin
                                swaps; WNS -0.870 ns (estimate), 226
                                endpoints left
Legalization                    2,213 changed cells with 72,211 locked:
                                passed at the first try
Repair time                     7 minutes
=============================== =========================================

Reroute, from ``build/flow/eco_route.log``: global routing of 74,244 nets
without overflow (31.6% of the capacity used, against 31.1% in the route
stage), 162 layer jumpers and 91 diodes. Detailed routing, against the
route stage of run place-14e on the same placement:

========= ========== ==========
Iteration place-14e  eco-15
========= ========== ==========
0         34,141     33,492
1         14,588     14,945
2         14,167     14,887
3         1,675      1,904
4         399        498
5         139        174
6 to 11   to 0 (9th) 127, 52, 46, 46, 46, 0
========= ========== ==========

The router reached no marker in 47 minutes. The check after it found 42
antenna nets; two rounds of diodes (67, then 2) with a reroute each (8
and 7 minutes) left none, and the last reroute ended without a marker.
The whole reroute took 68 minutes: 4,501,770 um of wire and 516,802 vias.

4 What run eco-15 showed
========================

Sign-off on the layout of run eco-15 (run signoff-15) against the same
placement finished without it (run signoff-14e):

================== ===================== ===================== =====================
Class              signoff-14e (no ECO)  signoff-15 (eco-15)   signoff-16 (eco-16)
================== ===================== ===================== =====================
Setup, func slow   -2.141 ns, 564        -3.741 ns, 464        -1.203 ns, 449
                   endpoints, TNS        endpoints, TNS        endpoints, TNS
                   -491.9 ns             -299.2 ns             -190.9 ns
Hold, worst        -0.120 ns slow (5),   -0.073 ns fast (1),   -0.086 ns fast (2),
                   -0.091 typical (8),   -0.006 typical (1),   -0.024 typical (1),
                   -0.080 fast (41)      slow met              slow met
Slew over 1.0 ns   1,316 slow, 27        400 slow, 69          238 slow, 22
                   typical, 7 fast       typical, 4 fast       typical, 8 fast
Load over limit    25 slow, 17 typical,  32 slow, 17 typical,  10 slow, 7 typical,
                   7 fast                10 fast               2 fast
Fanout over 8      4 clock roots (to 32) none                  none
Antenna            38 nets               none                  1 net (ratio 220)
Clock slew, typ.   27 pins (to 421.8 ps) 24 pins (to 407.2 ps) 22 pins (to 395.7 ps)
Power              105.24 mW             106.12 mW             106.1 mW
DRC, LVS           pass, pass            pass, pass            pass, pass
================== ===================== ===================== =====================

The figures are the tool's own (``build/signoff/howlite/report.json`` and
its log of each run); counts are pins or endpoints over the limit, both
modes alike unless the mode is named.

Antennas, hold, slew, fanout and clock slew improved and TNS fell, but
the load misses grew (25 to 32 at the slow corner) and the worst setup
path became 1.60 ns worse. That path runs through
two buffers that the repair's fanout fix inserted,
``fanout17411`` and ``fanout17410``, both ``sg13g2_buf_1``, which drive
0.414 and 0.324 pF with slews of 2.6 and 2.0 ns; the electrical group's
worst pins are the same buffers (``fanout17414/X`` 444.8 fF). The
repair session had read the SPEF only, so the nets that its own edits
created had no parasitics at all: its log shows ``EST-0027 no estimated
parasitics. Using wire load models`` three times, and the kit has no wire
load model. Every new net therefore looked free of wire to the fanout,
slew, hold and setup repairs alike.

Estimating the new nets needs a scale for the platform's wire values.
A session read the routed database of run place-14e with a placement
estimate and then with the extraction: for 119 sampled nets the extracted
wire capacitance at the slow corner was 1.32 times the estimate in sum
(median 1.27, tenth to ninetieth percentile 0.93 to 1.63). On the worst
path of that database the gap is larger: the estimate gives it +0.138 ns
and the extraction -2.299 ns, its long lane nets carrying 1.7 to 2.0
times the estimated load. This is the gap between the flow's slack
before routing and sign-off's, and its lasting fix is in the estimate
that placement, the clock tree and global routing use, not in the ECO.

A first try at run eco-16 called ``estimate_parasitics -placement``
before reading the SPEF; the repair then stopped with ``EST-0104
inconsistent parasitics state``, since the clock edits and the diodes
came after it. The parasitics source is now set after those edits.

5 Run eco-16
============

Repair, from ``build/flow/eco_repair.log`` (same starting point as run
eco-15):

=============================== =========================================
Step                            Result
=============================== =========================================
Clock roots split, leaf moves   12 buffers, 19 leaf buffers moved
Antenna diodes                  49
Slew, load and fanout repair    280 slew, 24 load and 14 fanout
                                violations; 167 buffers in 311 nets, 181
                                resized
Hold repair                     370 endpoints, 27 hold buffers; WNS
                                +0.050 ns (estimate)
Setup repair                    663 endpoints; 1,117 resized, 384 pin
                                swaps; WNS -0.596 ns (estimate), 143
                                endpoints left
Legalization                    2,136 changed cells with 72,341 locked:
                                passed at the first try
Repair time                     6 minutes
=============================== =========================================

With the new nets loaded, the fanout and slew repair used 167 buffers
where run eco-15 used 92, and hold repair needed 27 buffers where run
eco-15 needed 378 (the unloaded new nets had made their paths look fast
to setup and slow paths short to hold alike).

Reroute: global routing without overflow (31.6% used), 155 layer jumpers
and 71 diodes. Detailed routing reached no marker at its 13th iteration
in 59 minutes (34,054, 15,400, 14,439, 1,824, 626, 308, 208, 202, 165, 80,
46, 46, 0). The antenna check then found 37 nets: 57 diodes and a reroute
(23 minutes) left 3, and 4 diodes and a second reroute (10 minutes) left
one, ``u_matcher/u_consistency/disparity[62]``, which the stage does not
repair further. The reroute took 98 minutes in all: 4,496,271 um of wire
and 518,015 vias.

Figures after the round, on the stage's own extraction at sign-off's
corner scaling (``build/flow/eco_route.log``): setup -1.362 ns at the slow
corner (TNS -268.8 ns), hold +0.040 ns slow and -0.098 ns fast (TNS
-0.10 ns), 255 slew and load violators. The worst setup path is a lane
result path again (``u_matcher/g_lane[0].u_lane/target[6]`` to
``result_phase_low[2]``, 22 cells), whose long lane nets load 1x and 2x
gates (``_2481_``, ``sg13g2_o21ai_1``: 69 fF, 1.05 ns slew; ``_2484_``,
``sg13g2_nor2_2``: 125 fF).

6 Sign-off by class
===================

Run signoff-16 is the whole ``signoff run`` on ``make final`` of commit
e83dcd5 (``make signoff SIGNOFF_ARGS=--record``, 9 jobs), which wrote
``runs/signoff.csv``. Its verdict: ``SIGNOFF OPEN howlite (not signed off): 25 passed; open: antenna,
slack, clocks, electrical``; no group fails. The tool's own lines
for the worst items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.203 ns (at least 0),
        u_matcher/g_lane[0].u_lane/target[6]$_DFFE_PN0P_/Q to
        u_matcher/g_lane[0].u_lane/result_phase_low[2]$_DFF_P_/D;
        449 of 14485 endpoints miss, by 190.9 ns in all
   fail hold/func/fast_1p32V_m40C: -0.08568 ns (at least 0),
        u_matcher/g_lane[1].u_lane/result_shadow_low[4]$_DFF_P_/Q to
        u_matcher/g_lane[0].u_lane/result_shadow_high[4]$_DFF_P_/SCD;
        2 of 14403 endpoints miss, by 0.08755 ns in all
   fail nets: 1 nets break an antenna rule:
        u_matcher/u_consistency/disparity[62] on Metal2 at
        u_matcher/u_consistency/_3034_/A (ratio 220.05, at most 200.00)
   fail slew/func/slow_1p08V_125C: 238 pins over; worst _12189_/S
        1.991 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
        u_disp0/u_macro/A_DOUT[14] 90.32 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 395.73 ps (at most 150),
        u_matcher/cons1_wdata[54]$_DFFE_PP_/CLK; 22 of 6931 pins over

================== ============================== ============================== ==============================
Class              Figure (signoff-16)            Cause                          Fix planned
================== ============================== ============================== ==============================
Setup              -1.203 ns func slow, 449       lane result paths: long lane   the wire estimate before
                   endpoints, TNS -190.9 ns;      nets on 1x and 2x gates; the   routing scaled to the
                   shift and the typical and      flow's repairs before routing  extraction (section 4), so
                   fast corners met               see 1.3 to 2 times less wire   that placement, the tree and
                                                  load than the extraction       global routing repair them;
                                                                                 placement of the lane result
                                                                                 registers with their lane
Hold               -0.086 ns fast (2 endpoints),  scan data pin of a lane        a second ECO round, or a
                   -0.024 ns typical (1), both    result shadow register fed     delay cell on that scan hop
                   modes; slow met                from the next lane, short hop  by insert_buffer
Slew, load         238 pins over 1.0 ns slow (22  the worst are the clock gates' the test_mode tree buffered
                   typical, 8 fast); 10 SRAM data test enables and the reset     by the ECO with the case
                   outputs over 64 fF (to 90.3    bypass select on the test_mode analysis lifted, as scan_en
                   fF); fanout met                net (to 1.99 ns), which the    is; the wire estimate for the
                                                  functional SDC holds constant  SRAM outputs and long nets
                                                  and the repair left; SRAM
                                                  outputs on long wires
Clock slew         22 of 6,931 clock pins over    capture-clock leaves behind    clock net repair at the tree
                   150 ps at the typical corner   the SRAM write and read gates  stage; not made
                   (to 395.7 ps)
Antenna            1 net (ratio 220.05)           left after the ECO's second    a third antenna round
                                                  antenna round                  in the ECO stage
DRC                passes (main and extra rules;  none                           none
                   density not checked)
LVS                passes (SRAMs as black boxes)  none                           none
IR drop            0.17% VDD, 0.17% VSS (3%)      none                           none
Crossings          pass                           none                           none
Equivalence        pass (scan_en and test_mode    none                           none
                   at 0)
================== ============================== ============================== ==============================

Every other group of the run passed: lock, design, size, bench,
structure, coverage, placement, crossings, equivalence, grid, macros,
parasitics, corners, gate-level simulation of all eleven runs, constraints,
exceptions, SDC, power (106.1 mW), mutants, routing (no router marker),
RTL, IR drop, LVS, DRC (98 minutes of the run's 100) and goals; frozen,
rebuilt, levels and faults do not apply, and record wrote the figures.

The project's own checks on the same layout (``make own-checks``, run
by ``make signoff``): floorplan and scan
targets pass; largest window flop to comparator distance 67.3 um
(limit 250 um); register clock skew 0.730 ns slow and 0.438 ns fast
against the project's 0.3 ns (a miss, in ``signoff/pending``), SRAM clock
lead 0.725 ns slow and 0.317 ns fast; scan shift through all 8 chains
(6,931 flops) passes on the final netlist; the four-state simulation
passes. The target now runs every check and fails at its end
(``OWN CHECKS FAIL: clock_report_slow clock_report_fast``); before, the
skew miss stopped the scan shift and four-state checks of run
signoff-15, which were then run by hand on its layout and passed.

7 What is left
==============

The ECO now improves every class over the routed database it starts from
(setup -2.141 to -1.203 ns, slew 1,316 to 238 pins, antenna 38 to 1
nets), but closes none of the timing and electrical classes. The
remaining setup gap is the estimate gap of section 4: the flow's repairs
before routing work on wires 1.3 to 2 times lighter than the extracted
ones, so the route stage reports a met design that sign-off finds
-2.1 ns short. Scaling the platform's wire values in the placement,
clock tree and global routing stages, as the ECO's repair now does for
its own nets, is the next change; it reruns the flow from placement.

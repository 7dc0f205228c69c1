.. ==========================================================================
.. run-48.rst  Run 46's routed database finished and signed off whole
.. ==========================================================================

===============================================================
Run 48: run 46's routed database, finished and signed off whole
===============================================================

Run 46 built the RTL with the row count crossing change from an empty
build folder, and its route stage ended without a router marker; its ECO
round and run 47's full reroute after that round did not finish (the
record *Run 47: the first ECO round on the extracted view*, section 5).
Run 48 takes run 46's routed database through the finishing steps, the
views and the whole sign-off with no ECO round, so that the current RTL
has a finished layout and a whole sign-off run. It is the current RTL's
only finished layout; it is not a release.

1 What was run
==============

``make signoff FINAL_FROM=route NUM_CORES=6`` of commit ``46c915e``,
which adds ``FINAL_FROM=route`` (the finishing steps start from the
route stage's database), in a clone whose build folder is a copy of run
46's. Every stage up to the route stage is run 46's (12 threads), so
make redid only the finishing steps, sign-off's extraction, the views,
the whole ``signoff run`` and the project's own checks. With an empty
build folder, ``make signoff FINAL_FROM=route NUM_CORES=12`` should give the
same database as far as the stages repeat at a fixed thread count
(record *Run 24 and the trials of runs 25 to 33*, section 8); that
rebuild was not run. Between run 46's commit ``a11129a`` and ``46c915e``
only the ECO round's script and the Makefile changed.

2 Whole sign-off
================

``signoff run signoff/howlite.toml -j 6`` on the final database:

============ ===================== =========================================
Group        Result                Figure or reason
============ ===================== =========================================
design,      pass                  function, coverage, mutants (4
bench,                             survivors, as in CI at ``7e186d1``),
coverage,                          gate-level simulation 22 of 22
mutants,
gatesim
equiv, rtl,  pass                  netlist against RTL with scan off,
crossings                          crossings 6 of 6
placement,   pass
macros,
grid, power,
ir
routing      pass                  the router's checker
drc          pass (7,895 s)        density not checked, SRAMs as black boxes
lvs          pass                  SRAMs as black boxes
sdc,         pass
constrained,
exceptions,
corners
slack        open                  setup -1.239 ns slow, hold -0.106 ns
                                   slow, -0.071 ns typical, -0.063 ns fast
electrical   open                  125 slew pins, 7 clock fanout pins
clocks       open                  7 clock pins over 150 ps (typical)
antenna      fail                  153 nets over a ratio of 200
rebuilt      fail                  ``views/`` holds release 1.0.1's views
record       fail (16 of 18)       power 104.2 mW and setup -1.239 ns
                                   against release 1.0.1's 109.58 mW and
                                   -0.912 ns
lock         N/A                   no lock in the clone
frozen,      N/A
levels,
faults
============ ===================== =========================================

The verdict is ``SIGNOFF FAIL howlite (not signed off): 24 passed;
failed: antenna, rebuilt, record; open: slack, clocks, electrical``. The
whole run took about 2 h 12 min at 6 threads: DRC, the last group to
end, ended at 7,895 s. Other figures of the run: power 104.2 mW on the
sustained workload, static IR drop 0.19% (2.26 mV), cell area
1.161 mm2, 0 router markers, 0 DRC violations.

3 Misses
========

Setup at the slow corner misses by 1.239 ns (380 of 14,653 endpoints, TNS
-158.8 ns), on the path that the ECO round read first in run 46 (record
*Run 46: clean build of the row count crossing*, section 3): from window
slot 2's ``phase_word[31]`` to lane 0's ``result_match``, weak cells on
long lane wires. Sign-off's figure equals the ECO round's reading of the
same database (-1.239 ns), so the round's extraction agrees with
sign-off's here.

Hold misses by 0.106 ns at the slow corner (5 endpoints, from
``scan_in[5]`` to a window control scan data pin), 0.071 ns typical (4)
and 0.063 ns fast (37, worst from the depth control's meta 0 ``fb_value``
to a row pair control scan data pin), in both modes.

The ECO round is what mends the other misses, so without it they stand:

- 125 pins over the 1.0 ns slew limit at the slow corner (worst
  ``u_matcher/g_lane[1].u_lane/_4090_/A``, 1.376 ns);
- 7 clock nets over the fanout limit of 8 (worst ``clkbuf_0_pclk_regs``
  with 32 and ``clkbuf_0_u_config_cdc.capture_clk`` with 16), which the
  round's clock fanout step splits;
- 153 nets over the antenna ratio of 200 (223.5 to 226.7 in the three
  named), for which the round puts in diodes (426 in run 47's round);
- 7 of 7,015 clock pins over 150 ps at the typical corner (worst
  ``u_matcher/u_window_ctrl/g_fifo[1].shadow_word[57]``, 315.2 ps).

The project's own checks on the same database and sign-off's SPEF
(``make own-checks``, run by ``make signoff``):

======================== ===================================================
Check                    Result
======================== ===================================================
Floorplan and scan       pass: 8 chains, 7,015 flops, all pins in order
Window flop to lane      fail: 315.0 um against 250 um, 2 of 4,701 pairs
                         over (worst ``g_slot[0].shadow_word[41]`` to a lane
                         1 cell); cause not read
Clock report, slow       fail: register skew 0.786 ns against 0.3 ns
                         (3.032 ns at the depth control's meta 1 registers
                         to 3.818 ns in the window control); SRAM lead
                         0.831 ns, inside 0.50 to 1.10 ns
Clock report, fast       fail: register skew 0.422 ns; SRAM lead 0.341 ns,
                         inside 0.25 to 0.60 ns
Scan shift               pass: 8 chains through the final netlist
Four-state simulation    pass
======================== ===================================================

4 What it gives
===============

The current RTL, with the row count crossing change, has a finished
layout that passes DRC, LVS and every function, equivalence, crossing and
constraint check of the whole sign-off. Its timing, slew, fanout,
antenna and clock slew misses are those of a routed database before the
ECO round, and each is a row of ``signoff/pending``. The committed views
and ``runs/signoff.csv`` stay those of release 1.0.1, so the
``[[rebuilt]]`` and record groups fail on this layout; a new release is
left until a layout with the ECO round is finished.

Not done: an ECO round on this layout that ends within a session (run
47's full reroute did not), the release steps, and a reading of the
hold paths beyond the worst of each corner.

5 Trials after run 48
=====================

Run 49 restarted run 47's full reroute (the ECO round's reroute of run
46's routed database) at 8 threads in place of 12, to see whether
another thread count converges. Its markers after iterations 0 and 1
were 45,532 and 24,638, run 47's exactly, so the router repeats itself
here whatever the thread count, and the run was stopped.

Run cts-50a is the clock tree stage of commit ``72aed63`` on run 46's
placement at 8 threads, then global routing. That commit splits each
clock gate with more than eight registers by position before the tree,
one copy of the gate for each group of at most eight, so that every gate
is a leaf of the main tree and the path into its enable keeps nearly a
period (the window slot gate's clock arrived 1.9 ns before its
registers' in run 47). The 27 gates became 305. The window slot gates
left the worst paths, but each window enable then drove 17 or 18 gates
across the band through new fanout buffers:

============================= ============ ============ ===========
Report (slow, func)           WNS (ns)     TNS (ns)     Hold fast
============================= ============ ============ ===========
Clock tree hook, run 46       -1.44        -199.55      not read
Clock tree hook, cts-50a      -1.49        -268.96      not read
Global route, run 46          -0.92        -82.2        -0.37 ns
Global route, cts-50a         -1.36        -194.12      -0.58 ns
============================= ============ ============ ===========

Global routing had no overflow; the worst path ran from lane 3's
``target[14]`` to the window control's ``entry_live[11]``. The split was
taken out again (commit ``5125e34``). A second trial with groups of up
to 32 (27 gates to 55, copies at most 94.4 um from their registers) was
in its clock tree stage when the machine was replaced, and gave no
figure.

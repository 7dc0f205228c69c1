.. ==========================================================================
.. run-51.rst  Run 46's stages rebuilt from an empty build folder
.. ==========================================================================

=====================================================
Run 51: run 46's stages rebuilt from an empty build
=====================================================

The build cache that held runs 46 to 49 was not on this machine, so the
route stage's database of run 48 was gone. Run 51 is ``make route
NUM_CORES=12`` of commit ``0a696e5`` in the project's own checkout, with
an empty build folder, pinned to twelve cores. It asks whether the stages
repeat on another machine at the thread count of run 46 (12), as they
did between runs on one machine (record *Run 24 and the trials of runs
25 to 33*, section 8). Between run 46's commit ``a11129a`` and
``0a696e5`` only the ECO round's scripts, the Makefile's finishing
choice and documents changed; the clock gate split of ``72aed63`` was
taken out again by ``5125e34``, so every input of the stages up to the
route stage has run 46's content.

1 Stages before detailed routing
================================

Every figure that run 46's record gives for these stages repeats
exactly (the flow's own reports at the slow corner; run 46's from the
record *Run 46: clean build of the row count crossing*, section 1):

============================================ ============ ============
Figure                                       Run 46       Run 51
============================================ ============ ============
Synthesized cells (SRAMs, abc buffers)       59,236       59,236
Clock tree stage: WNS, TNS (ns)              -2.32,       -2.32,
                                             -343.5       -343.54
Clock tree stage: area (mm2)                 1.898        1.898
Global route, before the first repair (ns)   -5.78        -5.78
First repair round: repaired, after reroute  -0.349,      -0.349,
(ns)                                         -1.10        -1.10
Global route stage: WNS, TNS (ns)            -0.92,       -0.92,
                                             -82.2        -82.22
Global route stage: area (mm2)               1.907        1.907
Global routing overflow                      0            0
============================================ ============ ============

Elapsed times on this machine: global placement 12 min 34 s, resizing
2 min 13 s, detailed placement 20 min 50 s, the clock tree stage
21 min 17 s and the global route stage with its two repair rounds
50 min 37 s (run 46: 43 min).

2 Detailed routing
==================

Detailed routing started from the global route stage's database at 12
threads at about 08:05 on the machine's clock. Its markers after each of
its 26 optimization iterations were 42,744, 21,870, 21,454, 5,518,
2,563, 1,811, 1,380, 1,067, 825, 750, 343, 308, 172, 125, 73, 62, 62,
146, 31, 27 and six times 12, run 46's after every iteration (record
*Run 46: clean build of the row count crossing*, section 2). The 26
iterations took about 3 h 30 min. Its last guide-tile iteration (0
markers in run 46) was at 60% with 12 markers when this record was
written, so the route stage's database of run 51 is not read here.

3 What it gives
===============

A replaced machine repeats run 46 through global routing and every
optimization iteration of detailed routing at 12 threads, so ``make
route NUM_CORES=12`` rebuilds run 46's database from committed files as
far as it was read, and ``make signoff FINAL_FROM=route`` then gives
run 48's layout. The finishing steps and sign-off
were not rerun here.

.. ==========================================================================
.. function.rst  Bench, coverage and mutant results
.. ==========================================================================

=====================================
Function checks of the RTL
=====================================

1 Runs
======

``signoff run signoff/howlite.toml --only bench,coverage,mutants -j 4`` was
made on the work tree of commit 2d7262e, whose RTL is that of commit
02973b7. All eleven bench runs pass bit-exact. The earlier figures come
from CI's script (``make ci``) in a fresh clone of commit baeeeec.

================= ============ ============ ============
Figure            Limit        baeeeec      2d7262e
================= ============ ============ ============
bench_row_cycles  600          546          546
invalid region    600 (bench)  580          580
flat plate d 300  600 (bench)  585          585
Lines covered     90%          99.8%        100%
Branches covered  90%          99.5%        99.7%
Mutants, all      26 of 30     26 of 30     27 of 30
Mutants, control  14 of 20     17 of 20     18 of 20
================= ============ ============ ============

The one branch not reached is in ``howlite_reset_sync.sv`` (line 26).

2 Mutant history
================

The first draw caught 25 of 30. One survivor, a stuck bit of the ring
mask in the upper prefix of a lane, was answered with rows whose targets
are invalid in rotating lane patterns, so that each lane in turn is the
furthest stop. After the lane crossing detect was restructured, the draw
changed and a survivor in the row writer's block map (a constant bit of
the invalid code) changed only the cycle count. The workload, the
invalid region and the flat plate at the largest disparity are now held
to 600 cycles a row pair, which catches it.

Two survivors were answered at commit 2d7262e. The slot-prefix term of
lane 0 stuck at 1 marks slot 0 as past the furthest stop, which matters
only when lane 0 alone decides that stop over several groups. A plate on
which every right column from 64 to 959 that is not a multiple of 4 is
invalid does that, and the ring then loses its order (12 points wrong in
the invalid run, row pair 14). The search-more term stuck at 1 in the
exhausted flag keeps ``exhausted`` low for every lane. A lane can only
run out of row in pass 1 when the row maximum lies before DISP_MIN and a
target lies above every later phase, so the disparity case gains such a
row. The mutant then hangs the run at point beat 5,632.

3 Survivors
===========

These mutants survive the bench. Each is listed with the reading made
of it. None was proved equivalent by the tool.

======================================================= =============================================
Mutant                                                  Reading
======================================================= =============================================
row count synchronizer output never reset               visible only in the first pclk cycles after
                                                        an APB reset; the specification lets
                                                        ROW_COUNT lag, so no test can demand 0 there
SRAM read flag stuck at 1 on the capture clock gate     the macro output holds between reads, so the
                                                        extra loads carry the same value
lane 3 target register never reset                      the register is written before it is read
row writer head stuck in the row-end term               believed equivalent, not proved: the term
                                                        matters only for a write to word 255 without
                                                        padding, and that write always carries the
                                                        row's last beat (beat 512, or an earlier
                                                        tlast), whose last flag is set; no test is
                                                        written
row number bit 12 stuck at 0                            needs 4,096 row pairs in one frame
======================================================= =============================================

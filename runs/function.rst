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

The latest round ran ``signoff run signoff/howlite.toml --only
bench,mutants -j 2`` on a work tree whose RTL is still that of commit
02973b7, with the framing case extended (section 2) and the window head
check in the testbench (section 4). Coverage was not run in that round.
The column 7e186d1 is CI's step ``signoff run signoff/howlite.toml
--only lock,design,bench,coverage,mutants -j 8`` in a fresh clone of
commit 7e186d1 with an empty HOME (three cores), whose RTL is that of
commit a11129a (the row count crossing). The figures of the four runs
are compared below.

================= ============ ============ ============ ============ ============
Figure            Limit        baeeeec      2d7262e      Latest round 7e186d1
================= ============ ============ ============ ============ ============
bench_row_cycles  600          546          546          546          546
invalid region    600 (bench)  580          580          580          580
flat plate d 300  600 (bench)  585          585          585          585
Lines covered     90%          99.8%        100%         not run      100%
Branches covered  90%          99.5%        99.7%        not run      99.75%
Mutants, all      26 of 30     26 of 30     27 of 30     27 of 30     28 of 30
Mutants, control  14 of 20     17 of 20     18 of 20     18 of 20     18 of 20
================= ============ ============ ============ ============ ============

The draw of 7e186d1 holds the same mutants. Mutant 13 (the row count
synchronizer's output never reset) is proved equivalent there, since the
row count that it feeds is held at 0 until the core's alive state has
crossed, so it no longer counts as a survivor; mutants 15, 27, 91 and
101 survive as before.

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

The latest round answered no survivor with a kill. Each of the five was
read again down to the ports (section 3). Four change no output that the
specification defines, and the fifth needs a run far longer than the
bench may take. The framing case gained two row pairs whose rows end
exactly where the row-end term of the row writer decides (a row of 511
beats, whose tlast falls in the low half of word 255, and a row of 510
beats, after which word 255 is padded alone). Both writers see both
rows. The bench passes them, and the row-end survivor passes them too,
as its reading predicts.

3 Survivors
===========

These mutants survived the bench in the latest round on the RTL of
02973b7, each under the draw number that sign-off gives it; none was
proved equivalent by the tool there. Each is listed with the reading
made of it and the result of that round. On the RTL of a11129a (column
7e186d1 above) the tool proves mutant 13 equivalent, and the other four
survive.

=========================== ============================================= ==========
Mutant                      Reading                                       Result
=========================== ============================================= ==========
13: row count synchronizer  Not observable at the ports. The input        survives
output never reset          stage is held at 0 during an APB reset, so
                            the output flop is cleared at the first pclk
                            edge of the reset anyway, and differs only
                            from the falling edge of presetn to that
                            edge. Its one load is prdata, which takes
                            it at that edge only for an access to
                            ROW_COUNT, while pready is low. An access
                            completes at the earliest in the first cycle
                            after release, at least three pclk edges
                            later, and prdata is loaded again at every
                            edge while psel is held, so no completed
                            transfer returns the held count
15: SRAM read flag stuck at  Equivalent. The macro output register         survives
1 on the capture clock      changes only at a read edge (A_REN is en and
gate                        not we, so a write leaves it alone), and the
                            flag opens the gate in the cycle after every
                            read. rd_data therefore equals the macro
                            output of the cycle before in both designs
                            from the first read on. Before that read
                            both hold an undefined power-up value that
                            nothing uses
27: lane 3 target register  Equivalent while test_mode is low. The        survives
never reset                 target reaches the outputs only through
                            terms that the lane's active flag masks (the
                            group completion, the furthest stop, hold,
                            row end) and through result registers whose
                            clock gate opens only while active. active
                            is reset and is set only by a group load,
                            which writes the target on the same edge
91: row writer head stuck   Equivalent. The framing counter and the word  survives
in the row-end term         address restart together at every row end,
                            so beat n of a row (from 1) is written to
                            word (n - 1)/2, in the high half when n is
                            even. The framing marks as last every beat
                            with tlast and beat 512. Word 255 is written
                            without
                            padding only by beat 511 with tlast (low
                            half) or by beat 512 (high half), both
                            marked last, so the term is 1 wherever it
                            decides. The two framing row pairs of
                            section 2 end there, and the mutant passes
                            them
101: row number bit 12      Reachable at the ports but not within the     survives
stuck at 0                  bench's time. Bit 12 is first set at row
                            pair 4,096 of a frame, so a run that kills
                            it needs 4,097 row pairs in one frame. Each
                            gives 512 point beats, one a clock at most,
                            so the run takes 2,097,664 clk cycles (15.5
                            ms) or more. At the workload's speed in the
                            sign-off bench (0.66 ms a second) that is
                            24 s, 60% of the 40 s that all runs together
                            may take, and the gate-level runs of the
                            final netlist (26 to 31 us a second) would
                            need about nine minutes for each of their
                            four starts. The project's own long frame
                            test kills it (below)
=========================== ============================================= ==========

Mutant 101 is caught outside the sign-off bench by ``tests/long_frame.sh``,
a testbench of its own (``tests/long_frame_tb.sv``, written from the
interface specification) that sends one frame of 4,100 row pairs with
every phase invalid and checks the row number, tuser and tlast of each
of the 2,099,200 point beats, then ROW_COUNT. On the RTL of a11129a it
passes in 2,169,948 clk cycles (Verilator, 12 s to build and 8 s to run
on three cores). ``tests/faults/row_number_bit12_bad.sh`` holds bit 12 of
the row pair counter at 0 in a copy of the RTL, as the mutant does at
the counter's increment, and the test fails there at row pair 4,096
("row number reads 0x0000 and 0x0000, expected 0x1000"). CI runs both.
The stimulus finds no match, so this test covers framing and row numbers
only, with one seed and no stall on either side.

4 Window head check
===================

The window controller must never take a word into the window while it
holds words and has no head slot, because the lanes then order the ring
from slot 0 instead of from the head. The first word of a pass enters an
empty window alone and must set the head itself. This state was not
proved at RTL freeze.

The testbench checks both conditions on every clock edge outside reset
and outside a pass start, and fails the run through its own error count,
so the run ends with BENCH FAIL. The check reads the window controller
inside the design, which the sign-off bench may not do and which no
netlist could serve, so it is compiled only when HOWLITE_WINDOW_CHECK is
defined. CI's step ``window_check`` builds the RTL bench with it and runs
every run that design.json lists. A run that saw no capture, or no first
word of a pass, also fails. In the latest round all eleven runs passed,
with the captures counted below.

================ ============ ======================
Run              Captures     First words of a pass
================ ============ ======================
workload         5,826        24
backpressure     2,957        12
invalid          4,935        26
disparity        5,631        24
depth            3,528        18
config           7,706        32
reset_core       3,665        15
reset_apb        4,435        18
reset_both       4,446        18
apb              2,911        12
framing          4,429        21
================ ============ ======================

``tests/faults/window_head_bad.sh`` builds the same bench with a fault
that holds the head slot at 0 for 40 clk cycles from point beat 64 of
the workload run. The check fails the run at the next capture ("window
captures slots 101 with no head slot, slots 111 in use"), and the script
passes only on that message and BENCH FAIL.

5 Row count crossing check
==========================

A core reset clears many bits of the Gray row count at once, and the
APB side samples it through synchronizers that only the APB reset
clears. A pclk edge inside the clear can capture some bits cleared and
others not, and before commit ``a11129a`` such a word was decoded into
ROW_COUNT (Gray 0x00FF of count 170 sampled as 0x007F reads 85). Since
then the count runs one pclk stage behind the core's alive state and
reads 0 while that state is low. Two-state simulation clears every bit
in one instant, so the testbench makes the skew itself.

At the end of the reset_core run the check loads a count into the core
counter (6 from the run's traffic, and 170, 0x6DB6 and 0xAAAA written
into the counter), resets the core at one of five times before a pclk
edge, and forces the first synchronizer stage at the first pclk edge
after rst_n falls to the old Gray word with only some bits kept, so that
those bits clear one edge late. Each count gets 40 patterns (each bit
late alone, each bit early alone, eight stripes), each with and without
the alive flag also one edge late. Back-to-back ROW_COUNT reads from
both pclk phases span every reset, and each must return the old count
or 0. The check is compiled with HOWLITE_CROSSING_CHECK, which CI's step
``window_check`` defines, for the same reason as the window head check.

================================= ==============
Figure                            reset_core
================================= ==============
Forced samples                    368
Of them with the alive flag late  184
ROW_COUNT reads                   3,680
Wrong reads                       0
================================= ==============

``tests/faults/row_count_reset_bad.sh`` builds the same bench with the
crossing of ``a11129a^`` (``tests/faults/row_count_reset_bad.sv``). The
check makes 184 wrong reads in the 368 trials, the first "ROW_COUNT reads 1
across a core reset from 6 (Gray 0005 sampled as 0001)", and the script
passes only when every bench error is such a read and the run ends with
BENCH FAIL. It was also run with the mended crossing in place of the
fault (the script failed), without Verilator and without the SRAM
models (both failed).

The check models bits that clear one edge late at the first edge after
the fall. It does not model a spread over several edges, a metastable
value that reaches the second stage, a skew of the acknowledge and
has_set status bits, or an APB reset at the same time. The force on the
alive flag assumes its bit position in the status synchronizer, and only
the count 6 is reached by real traffic. It runs on the RTL in two-state
simulation only.

6 Set taken at a frame's first beats
====================================

A row pair that begins a frame takes the set that the core holds when
the first of its two first beats is accepted (interface specification,
section 10.1). A set can only arrive between the two first beats when
one stream offers its first beat well before the other, so the config
run makes that case.

The config run releases the first beats of frames 1 to 3 one stream at
a time: the right stream's alone in frames 1 and 3, the left stream's
in frame 2. Once that beat is accepted, the bench writes the set of the
case's next frame (frames 2, 3 and 0, each different from the frame's
own set in every register, which the bench checks), writes CTRL.SEND,
waits for STATUS.SEND_PENDING to fall, checks that the other stream has
not taken its first beat, and only then releases it. All 8,192 point
beats must still match the frame sets. The three slot writes before the
next frame overwrite all three registers again, so no frame of the case
is offered with that set.

``tests/faults/set_taken_bad.sh`` copies the RTL with that one line
changed, builds the bench and runs config. It passes only when the run
ends with BENCH FAIL, every error is a wrong point beat, and the first
lies in frame 1 (row pairs 4 to 7). At ``68ce381`` the run fails at point
beat 2,074 (row pair 4, beat 26: a depth where the frame's set gives
the invalid code). With the bench of ``bd9a0c9``, whose config run
released both first beats of a frame together, the faulty RTL passes
the run and the script fails; it also fails with PDK_ROOT pointing at
no kit (missing SRAM model). CI runs it with the other fault scripts.

The same change is also a ``[[fault]]`` of the sign-off configuration
(``tests/faults/set_taken_never.patch``, which must fail the bench item
``run/test=config``), so the sign-off command's faults group plants it
in a copy of the project at every whole run and in CI's function step.
``signoff run signoff/howlite.toml --only faults -j 8`` on the work tree
of ``68ce381`` with that entry passed: the config run ended BENCH FAIL
at point beat 2,074. CI's function step in a clean clone of ``cedddc9``
passed the faults group and gave the figures above again.

``signoff run signoff/howlite.toml --only
lock,design,bench,coverage,mutants -j 8`` on the work tree of
``68ce381`` passed all five groups with the figures of column 7e186d1 in
section 1: 100% lines, 99.75% branches, 28 of 30 and 18 of 20 mutants,
with survivors 15, 27, 91 and 101 and mutants 13, 30 and 92 proved
equivalent, and CI's step in a clean clone of ``68ce381`` gave the same
figures. The changed mutant is not in the sign-off draw, so these
figures do not show it. ``signoff run signoff/howlite.toml --only
gatesim -j 8`` on the same tree, with the synthesized netlist of
``make synth NUM_CORES=4``, passed all 11 runs from all four starts; its
final-netlist item failed because no final database of the current RTL
was built on this machine, so the new config run has not run on a
routed netlist.

The run tests one order per frame and one set between the first beats.
It does not place a set's arrival in the clk cycle of the second first
beat, which section 10.2 of the interface specification leaves open, and
it does not tell a set captured while the first beat waits in the input
buffer from one captured after that beat is written.

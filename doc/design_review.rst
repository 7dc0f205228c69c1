.. ==========================================================================
.. design_review.rst  Plan review findings and their coverage
.. ==========================================================================

=============================
Howlite-PME design review
=============================

1 Findings
==========

The plan was reviewed from the requirements and the plan alone, by
working concrete cases through it. A second reading of the plan added
DR-14 to DR-17, and DR-18 to DR-20 record the changes that the
placement, clock tree and global route runs called for. Each finding below gives the failing case, its severity,
the fix now in the specification or the reason for none, and the test or
run that covers it. Bench runs are named by their plusarg (``+test=``).
In the cases, phase rows rise 48 LSB per column, and a right column c
has the phase of left column c + d.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pass 1 at depth 16, disparity stepping from 50 to 70 between right
       columns 401 and 402. Retiring the whole group when two lanes lay
       beyond the window made points depend on WINDOW_DEPTH.
     - serious
     - The match rule is defined without the window (interface
       specification, section 5.2). Lanes retire one by one, and a lane
       beyond the window holds while the window streams.
     - ``disparity`` (step case); ``tests/depth_sweep.sh`` at depths 12,
       16 and 24, bit-exact
   * - DR-2
     - Flat plate at d = 40: right columns 984 to 1023 match beyond the
       row, all lanes hold with no data left and the inputs stall.
     - serious
     - A lane with no crossing before the row's end ends the pass, and
       later targets of the pass have no match (rule 4).
     - ``disparity`` (flat plate at d = 40); every workload row, and
       ROW_COUNT in ``apb``
   * - DR-3
     - Flat plate at d = 300 starting pass 1 at column 0 took 611 cycles;
       an invalid left tail from column 600 took 106 more.
     - serious
     - Pass 1 starts at DISP_MIN. A target at or above the searched
       row's largest valid phase retires at once (rule 3). The lead
       condition is stated in section 11 of the interface
       specification.
     - ``workload`` (FIGURE row_cycles); ``disparity`` and ``invalid``
       print their cycles; ``tests/depth_sweep.sh``
   * - DR-4
     - Pass 2, head at right 101, lanes crossing at 102 to 105: the
       refill overwrote slots 4 to 7 before lane 0 read its shadow, and
       the pixel was rejected.
     - serious
     - The read ports are 32 bits wide and capture phase and shadow in
       the crossing cycle. The lane picks the shadow after rounding.
     - ``workload`` bit-exact in pass 2 at every head alignment
   * - DR-5
     - The first row pair of frame F arrives while the matcher works on
       F-1: applying the new set at once mixed THRESHOLD and FB across
       frames.
     - serious
     - The set is taken when a frame's first row pair is accepted and
       travels with the row pair (section 10.1).
     - ``config``: each register written in each of the last three row
       slots of a frame, every frame bit-exact; frames 1 to 3 take their
       first beats one stream at a time, with a set that differs in every
       register sent and taken between them (``tests/faults/set_taken_bad.sh``)
   * - DR-6
     - Registers written while rst_n is held: the core ran on reset
       values while APB read back the programmed ones.
     - serious
     - A core reset sets the send flag; the APB side sends the whole set
       once the core is out of reset, and the streams stay not ready
       until the core holds a set received since its reset.
     - ``reset_core``, ``reset_both``
   * - DR-7
     - A word decided in cycle k lands at edge k+3, so the window settled
       at 3 columns a clock at depth 16 and 2 at depth 12.
     - serious
     - A prefetch FIFO filled on credit, for the phase and for the
       shadow. It holds five words, because the request is made from
       registered state alone to keep it off the window loop.
     - ``workload`` row_cycles; ``tests/depth_sweep.sh``
   * - DR-8
     - With a binary head, the first-crossing detect and the add took
       7.5 to 8.7 ns at the slow corner.
     - serious
     - Head and occupied slots as ring vectors, next head as a one-hot
       furthest stop. Budget 6.9 ns.
     - Placed slow-corner timing of the loop, worst path under runs/
   * - DR-9
     - The window and 64 comparators need 60,000 to 69,000 um2, more
       than one region within 250 um of all its points can hold.
     - serious
     - Entry slices, each entry's flops beside its comparators, measured
       by script. Placement clusters of each window flop with its lane
       loads stand in for a fence, which diverges in global placement.
     - ``flow/window_distance.tcl`` on the placed and final databases,
       seen to fail on a bad placement; 124.1 um in run place-04
   * - DR-10
     - The spine between channels offered 57,000 um2 against 240,000 um2
       of matcher.
     - minor
     - The matcher sits at the centre of channel M.
     - Placement picture and utilization map of the first placed run
   * - DR-11
     - Shift-mode pclk uncertainty of 0.22 ns, below the 0.6 ns required.
     - minor
     - 0.6 ns for both clocks in shift mode.
     - Locked limits; ``signoff --early`` on the shift SDC
   * - DR-12
     - DISP_MIN = 0 let d = 0 reach the reciprocal seed.
     - minor
     - A disparity not above zero is rejected (section 6).
     - ``depth``: d = 0, smallest and largest d
   * - DR-13
     - Pass 2 of one row pair cannot overlap pass 1 of the next, and
       prefill at depth 24 is about 18 cycles.
     - minor
     - Only the post-loop pipeline overlaps; the budget uses 18.
     - ``workload`` row_cycles
   * - DR-14
     - Left row phase 64 x c with column 300 invalid, target 19,200: no
       adjacent pair brackets it, so it searched to the row's end and
       ended the pass, losing about 700 later matches.
     - serious
     - A lane stops without a match at the first valid phase above its
       target that follows an invalid pixel, and that column counts as
       its stop (rule 7).
     - ``invalid`` (single invalid pixels); model self-test
   * - DR-15
     - Right column 0 invalid in pass 2: every target lay below
       phase(H(0)) and the whole row was rejected.
     - serious
     - A target is below the head only when no valid phase lies between
       the head and its first higher phase (rule 5), which makes the
       first valid column the effective head.
     - ``invalid`` (invalid pass start columns); model self-test
   * - DR-16
     - Both rows with 400 invalid columns in the middle: the full window
       could not advance during the invalid targets, about 730 cycles a
       row pair.
     - serious
     - All-invalid searched words are dropped after the first of each
       run, and the row writer's block map lets the fetch step over
       each 32-column block without a valid phase in one read. The row
       pair now takes 580 cycles at depth 12.
     - ``invalid`` (FIGURE invalid_row_cycles)
   * - DR-17
     - A core reset in mid-frame, the sources resuming at left beat 150
       and right beat 148: rows were stored misaligned, giving wrong
       depths indefinitely.
     - serious
     - After a core reset each stream discards beats until tuser. The
       interface specification requires the source to restart both
       cameras at the same frame.
     - ``reset_core``
   * - DR-18
     - Placement with the window clusters (run place-04): the row
       maximum took two 16-bit invalid checks and two compares after
       the capture flops in one cycle, and missed setup by 1.14 ns.
     - serious
     - The beat maximum is registered first. The row-done strobe, its
       bank, the first flag and the block map follow one cycle later,
       the last two held at the earlier strobe because the next row may
       start in the cycle after the row ends. Row throughput is
       unchanged.
     - every bench run; runs place-05 and place-07
   * - DR-19
     - Clock tree trial on run place-04: the window FIFO entry gates are
       clocked about 1.2 ns ahead of the registers, and their enable
       came through the SRAM read select and the landed word checks, so
       the gate enable check missed by 2.8 ns.
     - serious
     - Every landed word is written into the entry at the write pointer,
       which the fetch credit keeps free, and the push decision only
       marks the entry used. The gate enable comes from two flops.
     - every bench run; runs place-06 and cts-07
   * - DR-20
     - Clock tree and global route stages of run 21: the lane target load
       took the take decision to the target FIFO's read multiplexer at
       the west core edge and back 1.2 mm to the lane target registers,
       and missed setup by 1.52 ns after the clock tree.
     - serious
     - The lanes load from head registers that hold the FIFO entry at
       the read pointer. The next head is selected by the pop and the
       pass start among three candidates built from the registered
       pointers, each bypassed by a word pushed into its entry. Function,
       latency and row-pair cycles are unchanged. The change was reviewed
       by an engineer who had no part in it, in two rounds: an induction
       proof that the head equals the entry at the read pointer outside
       reset (seen to fail with any one bypass removed) and the bench
       with a checker in every cycle passed. Giving the pop priority
       over the pass start (proved never to coincide) and dropping the
       entry-0 bypass (never used, since no push meets a pass start)
       were proposed and not yet made.
     - every bench run; ``tests/depth_sweep.sh``; run 23
       (``runs/run-21.rst``, section 5)

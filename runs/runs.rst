.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

=====================
Howlite-PME runs
=====================

Every flow run that decided something is listed below, with its record
where it has one. Timing is at the slow corner in func mode, with 5%
derates, after the stage named; placement runs use ideal clocks. Area
is the synthesized area with the SRAMs up to place-04.

========= ======= ===== ===== ========= ======== ========= ======== ======= ==========
Run       Commit  Depth Stage WNS (ns)  TNS      Hold      Overflow DRC     Area (mm2)
========= ======= ===== ===== ========= ======== ========= ======== ======= ==========
place-01  9deec5f 16    place -1.654    -634.4   not run   not run  not run not read
place-02  a57d395 12    place -0.90     -8.52    not run   not run  not run not read
place-03  1a88b40 12    place -0.046    -0.63    -0.23 (1) not run  not run 1.559
place-04  1a88b40 12    place -1.143    -43.29   not run   not run  not run 1.559
place-05  5089bd0 12    place -0.675    -40.60   not run   not run  not run not read
place-06  02973b7 12    place -0.765    -9.13    not run   not run  not run not read
place-07  b12d5b2 12    place -0.074    -0.64    not run   not run  not run 1.754 (2)
cts-07    b12d5b2 12    cts   -0.12     -1.60    0.05 (3)  not run  not run 1.866 (2)
route-07  4b1a64f 12    grt   not read  not read not read  5,620    not run not read
route-08  04770f6 12    grt   stopped   stopped  stopped   0        not run not read
route-09  1078dc4 12    grt   stopped   stopped  stopped   0        not run not read
route-10  ab6e995 12    grt   -2.94 (4) -424.7   not read  0        not run not read
route-11  b44094b 12    drt   -0.94 (4) -14.41   -0.35 (4) 0        4 (5)   not read
route-12  9bf24e6 12    drt   +0.001(4) 0.0 (4)  not read  0        0       not read
sign-12   ac6a49f 12    final -2.430    -575.8   -0.192(6) 0        0 (7)   not read
cts-13    4110799 12    cts   -0.35     -8.21    0.05 (3)  not run  not run not read
eco-13    23474f1 12    eco   -0.766(8) -184.9   0.05 (8)  not run  4087(8) not read
place-14a bf1912a 12    grt   -2.19 (9) -162.4   not read  5,640    not run not read
place-14b (10)    12    grt   -6.29 (9) -304.6   not read  35,004   not run not read
place-14c (10)    12    place -0.73     not read not run   not run  not run not read
cts-14d   (10)    12    cts   -5.29     -92.97   not read  not run  not run not read
place-14e 9b717d9 12    drt   -0.24 (9) -1.64    0.05 (3)  0        0 (9)   not read
eco-14    9b717d9 12    eco   -0.64(11) not read 0.05(11)  not run  5011    not read
sign-14e  d21cf1e 12    final -2.141    -491.9   -0.12(12) 0        0 (7)   not read
eco-15    d21cf1e 12    eco   -0.87(13) not read 0.05(13)  0        0       not read
sign-15   d21cf1e 12    final -3.741    -299.2   -0.07(12) 0        0 (7)   not read
eco-16    e83dcd5 12    eco   -0.60(13) not read 0.05(13)  0        0       not read
sign-16   e83dcd5 12    final -1.203    -190.9   -0.09(12) 0        0 (7)   not read
place-17a (14)    12    place -0.50     -16.0    not run   not run  not run 1.749
place-17b (14)    12    place stopped   stopped  not run   not run  not run not read
place-17c (14)    12    place stopped   stopped  not run   not run  not run not read
eco-17t   (14)    12    eco   -0.32(15) -89.2    0.08(15)  not run  not run not read
run-18    88525f3 12    place -0.50     -16.3    not run   not run  not run 1.785
run-18    88525f3 12    cts   -3.06     -447.9   0.05 (3)  not run  not run 1.890
run-18    88525f3 12    grt   -0.34(16) -98.5    not read  0        not run not read
run-19    353a397 12    place -0.68     -34.1    not run   not run  not run 1.784
run-19    353a397 12    cts   -1.63     -293.9   0.05 (3)  not run  not run 1.892
run-19    353a397 12    grt   stopped   stopped  stopped   31       not run not read
grt-19t   (14)    12    grt   -2.41 (4) -355.9   not read  8        not run not read
place-20a (14)    12    place -1.08     -70.8    not run   not run  not run 1.789
place-20b (14)    12    place stopped   stopped  not run   not run  not run not read
run-20    6baa4e8 12    grt   -1.55 (4) -126.5   not read  0        not run 1.897
run-21    e990818 12    place -0.68     -30.1    not run   not run  not run 1.787
run-21    e990818 12    cts   -1.52     -278.1   0.04 (3)  not run  not run 1.894
run-21    e990818 12    grt   -1.08 (4) -126.8   -1.24 (4) 0        not run 1.900
run-22    (17)    12    cts   -1.35     -178.4   not read  not run  not run 1.901
run-22    (17)    12    grt   stopped   stopped  stopped   52       not run not read
run-23    (18)    12    place -0.85     -36.9    not run   not run  not run 1.798
run-23    (18)    12    cts   -1.78     -192.9   not read  not run  not run 1.902
run-23    (18)    12    grt   -0.76 (4) -25.0    -0.47 (4) 0        not run 1.909
run-24    b880427 12    place -1.10     -61.5    not run   not run  not run 1.800
run-24    b880427 12    cts   -2.39     -349.3   0.05 (3)  not run  not run 1.908
run-24    b880427 12    grt   -0.93 (4) -104.5   -0.48 (4) 0        not run 1.918
run-24    (20)    12    drt   stopped   stopped  stopped   0        3258    not read
run-25    (19)    12    cts   -2.03     -398.7   0.05 (3)  not run  not run not read
run-25    (19)    12    grt   stopped   stopped  stopped   6        not run not read
run-26    (19)    12    place stopped   stopped  not run   not run  not run not read
run-27    (19)    12    place -0.48     -36.5    not run   not run  not run 1.796
run-27    (19)    12    cts   -1.05     -102.4   0.05 (3)  not run  not run 1.899
run-28    (19)    12    place -0.63     -50.6    not run   not run  not run 1.794
run-28    (19)    12    cts   -1.01     -104.9   not read  not run  not run 1.895
run-28    (19)    12    grt   -1.21 (4) -18.2    -0.49 (4) 0        not run 1.902
run-29    (19)    12    place -0.62     -49.6    not run   not run  not run 1.816
run-29    (19)    12    cts   -0.97     -117.1   0.05 (3)  not run  not run 1.924
run-29    (19)    12    grt   -3.75 (4) -125.7   -1.14 (4) 0        not run 1.930
run-30    (19)    12    place -3.25     -949.9   not run   not run  not run 1.845
run-31    af21e5a 12    place stopped   stopped  not run   not run  not run not read
run-32    c267f05 12    place -0.98     -82.7    not run   not run  not run 1.791
run-33    (21)    12    place -0.96     -63.8    not run   not run  not run 1.801
run-32    c267f05 12    cts   -1.23     -127.4   0.05 (3)  not run  not run 1.895
run-33    (21)    12    cts   -1.77     -231.7   0.05 (3)  not run  not run 1.903
run-32    c267f05 12    grt   -0.84 (4) -91.0    -0.37 (4) 0        not run 1.902
run-34a   (22)    12    cts   -1.10     -111.5   0.05 (3)  not run  not run 1.885
run-34    (22)    12    cts   -1.22     -118.6   0.05 (3)  not run  not run 1.889
run-34    (22)    12    grt   -0.87 (4) -57.4    0.02 (4)  0        not run 1.895
run-35    (22)    12    grt   -0.36 (4) -13.0    0.01 (4)  not read not run not read
run-37    (23)    12    eco   not read  not read 0 left    not run  not run not read
run-38    (22)    12    grt   stopped   stopped  stopped   stopped  not run not read
run-36    3b879bc 12    place -0.98     -82.7    not run   not run  not run 1.791
run-36    3b879bc 12    cts   -1.22     -118.6   0.05 (3)  not run  not run 1.889
run-36    3b879bc 12    grt   -0.53 (4) -33.6    -0.03 (4) 0        not run 1.896
run-32    c267f05 12    drt   not read  not read not read  0        0       not read
run-32    c267f05 12    final -0.912    -83.6    -0.192    0        0 (7)   1.171 (24)
run-36    3b879bc 12    drt   -0.19(25) -0.68    -0.06(25) 0        0       not read
run-39    (26)    12    eco   -0.24(27) not read 0.08 (27) not run  stopped not read
run-40    (26)    12    eco   -0.46(25) not read -0.01(25) 0        0       not read
run-40    (26)    12    final -0.868    -12.5    -0.006    0        0 (7)   1.159 (24)
run-42    (26)    12    eco   -0.14(28) not read 0.08 (28) not run  not run not read
trim-40a  (30)    12    trim  -0.49(28) -5.62    0.08 (28) not run  not run not read
trim-40b  (30)    12    trim  -0.42(28) -3.80    0.08 (28) not run  stopped not read
trim-40c  (30)    12    trim  -0.39(28) -3.24    0.08 (28) not run  not run not read
trim-40d  (30)    12    trim  -0.39(28) -3.53    0.08 (28) not run  not run not read
run-42    (26)    12    eco   -1.05(29) -4.49    -0.02(29) 0        0       not read
run-42    (26)    12    final -1.045    -4.48    -0.018    0        0 (7)   1.167 (24)
run-43    (31)    12    trim  -0.41(28) -2.44    0.08 (28) not run  (32)    not read
trim-43k  (33)    12    trim  not read  not read not read  not run  stopped not read
run-41    e476354 12    drt   -0.19(34) -0.68    -0.06(34) 0        0       not read
run-41    (35)    12    eco   -0.29(28) -1.93    0.08 (28) not run  not run not read
run-41    (35)    12    eco   -1.41(29) -69.2    -0.13(29) 0        0       not read
run-41    (39)    12    final -1.406    -69.2    -0.219    0        0 (7)   1.170 (24)
trim-44a  (36)    12    trim  -0.49(28) not read -0.33(28) not run  not run not read
trim-44b  (36)    12    trim  -0.49(28) not read -0.21(28) not run  not run not read
trim-44c  (36)    12    trim  -0.49(28) -3.53    0.15 (28) not run  (37)    not read
trim-41   (38)    12    trim  -0.73(28) -6.79    0.08 (28) not run  (38)    not read
trial-R1  (40)    12    eco   -1.81(41) -73.2    -0.18(41) not run  not run not read
trial-R11 (40)    12    eco   -0.47(41) -9.74    -0.17(41) not run  not run not read
trial-R12 (40)    12    eco   -0.48(41) -10.8    0.02 (41) not run  not run not read
run-45    10fdf0a 12    eco   -0.56(41) -17.5    0.02 (41) not run  not run not read
run-45    10fdf0a 12    eco   -0.41(29) -8.14    -0.05(29) 0        0       not read
run-45    10fdf0a 12    final -0.413    -8.14    -0.049    0        0 (7)   1.168 (24)
run-46    a11129a 12    cts   -2.32     -343.5   not read  not run  not run 1.898 (2)
run-46    a11129a 12    grt   -0.92 (4) -82.2    -0.37(43) 0        not run 1.907 (2)
run-46    a11129a 12    drt   -1.24(44) -158.9   -0.10(44) 0        0       not read
run-46    a11129a 12    eco   -1.80(41) not read -0.21(41) not run  stopped not read
run-47    (45)    12    eco   -0.65(28) -29.7    0.01 (28) not run  not run not read
run-47    (45)    12    drt   stopped   stopped  stopped   0        306(46) not read
run-48    46c915e 12    final -1.239    -158.8   -0.11(47) 0        0 (7)   1.161 (24)
run-49    (47)    12    drt   stopped   stopped  stopped   0        (48)    not read
cts-50a   72aed63 12    cts   -1.49(49) -269.0   not read  not run  not run not read
cts-50a   72aed63 12    grt   -1.36     -194.1   -0.58(50) 0        not run not read
run-51    0a696e5 12    cts   -2.32(51) -343.5   not read  not run  not run 1.898 (2)
run-51    0a696e5 12    grt   -0.92 (4) -82.2    -0.37(43) 0        not run 1.907 (2)
run-51    0a696e5 12    drt   not read  not read not read  0        12(52)  not read
========= ======= ===== ===== ========= ======== ========= ======== ======= ==========

(1) Fast corner with ideal clocks; only SRAM inputs miss.

(2) Placed area, cells and SRAMs, from run place-07 on.

(3) Fast corner after the clock tree, placement parasitics.

(4) Estimate after global routing.

(5) Router markers from its 25th to its 45th iteration; the run did not
end within the session.

(6) Fast corner, sign-off's extraction; the run is signoff-12 on the
routed database of route-12 before the ECO round.

(7) Sign-off's router check and the kit's DRC deck.

(8) Slack estimates after the ECO round's repair, on the extraction of
run route-12's database (hold at the fast corner); router markers after
the 7th iteration of its full reroute, which had not ended when it was
recorded.

(9) After the clock tree with placement parasitics (slow corner); the
overflow is that of the run's global routing, and for place-14e the
DRC column gives the router markers at the end of its detailed routing.
Runs place-14a to place-14e are rebuilds on a new host from the same
synthesis and floorplan.

(10) Variants of commit bf1912a in build folders of their own, not
committed; the record of runs place-14a to place-14e gives each change.

(11) Slack estimates after the ECO round's repair, on the extraction of
run place-14e's routed database (hold at the fast corner); router
markers after the 5th iteration of its reroute of the changed nets,
which was stopped there.

(12) Worst hold of the whole run over its corners, to 0.01 ns, on sign-off's extraction
(signoff-14e at the slow corner, the others at the fast corner). Run
signoff-14e is the routed database of run place-14e finished without
an ECO round; runs signoff-15 and signoff-16 are ``make final`` after
ECO rounds eco-15 and eco-16.

(13) Slack estimates after the ECO round's repair, on the extraction of
run place-14e's routed database (hold at the fast corner); the overflow
and DRC columns are those of the round's full reroute, which ended with
no router marker.

(14) Variants in build folders of their own, not committed; the records
``cal-17.rst`` and ``run-18.rst`` give each change. Timing on the
estimate fitted to sign-off's extraction (``flow/set_rc.tcl``), except
place-17a, which took the fit without its timing factors.

(15) Slack estimates after the ECO repair on run place-14e's routed
database with the extraction as sign-off makes it (hold at the three
corners); not rerouted.

(16) The repair's own figure on the global-route estimate; the
incremental global route after it did not end and was stopped.

(17) Run 21's placement continued with two sizing rounds after each
legalization of the clock tree and global route stages, at 6 threads, in
a build folder of its own, not committed (``run-21.rst``, section 3).
Hold in run 21's global route row is the fast corner on the global-route
estimate, before the ECO round's hold repair.

(18) The target FIFO head registers (design review finding DR-20) from
an empty build folder of their own at 6 threads, through the global
route stage (``run-21.rst``, section 5).

(19) Variants of commit b880427 in build folders of their own, not
committed except where ``run-24.rst`` says so: run 25 moves clock loads
off nets that cross an SRAM (from run 24's placement), run 26 turns on
timing-driven global placement, runs 27 (4 threads) and 28 (8 threads)
cluster the lane capture and target head registers with their input
cones (committed after them), run 29 adds the one-bit divider steps
to run 28's change, and run 30 adds one cluster for each interpolation.

(20) Commit b880427; router markers after the eighth iteration of
detailed routing, where the run was stopped (``run-24.rst``).

(21) Commit c267f05 without the lane result and head register
clusters, in a build folder of its own (``run-24.rst``, section 9).

(22) Run 32's placement at 4 threads in a build folder of its own:
run 34a and run 34 build one clock tree per band (commit 983a9f0 is run
34), and run 35 repeats the global route stage's repair round on run
34's database (``run-34.rst``; commit 3b879bc takes two rounds); run 38
tries an incremental route after the repair, which stops with GRT-0229.

(23) The ECO round's repair session on run 32's routed database and
extraction, with a delay cell on each pin that the hold repair left
under its 0.08 ns margin (21 pins, none left on the repair's estimate;
not rerouted; ``run-34.rst``, section 4; commit deb03cb).

(24) Cell area without the SRAMs, as sign-off reads it (run 32, the
whole ``make signoff`` of commit c267f05 from an empty build folder,
``release-1.0.1.rst``; run 40, ``run-39.rst``).

(25) On the ECO round's own extraction of the routed database, before
(run 36) and after (run 40) the round, at nominal capacitance at every
corner; sign-off scales it by 1.12 (slow) and 0.88 (fast).

(26) Run 36's routed database in a clone of its own, with the ECO round
of commit 9d3a582 (run 39, stopped in its reroute), e476354 (run 40,
through the whole sign-off) and c4eb211 (run 42, through the whole
sign-off) (``run-39.rst``, ``run-43.rst``).

(27) The ECO repair's own estimate at the end of its setup repair, not
rerouted.

(28) The ECO repair's estimate after legalization, on the extraction
scaled as sign-off scales it, not rerouted.

(29) On the ECO round's own extraction after its full reroute, scaled
as sign-off scales it.

(30) The trim round's repair session on run 40's rerouted database and
its own extraction (trials a to d, ``run-43.rst``, section 3); the
reroute of trial a was stopped after four iterations with 6,805
markers, that of trial b after two.

(31) Run 42's rerouted database with the trim round of commit 9f2cc9d
(``run-43.rst``, section 5).

(32) The reroute of the trim round's nets had 38,240, 16,917, 15,079,
10,342, 9,297 and 8,193 markers after its first six iterations (about 20
minutes each at 7 threads) and was stopped.

(33) Run 43's repaired database with 1,779 more nets rerouted, whose
kept wires crossed the changed cells (``run-43.rst``, section 7); 16,102
markers after three iterations.

(34) Run 41's routed database is byte for byte run 36's, so the figures
are run 36's.

(35) Run 41's routed database with the first ECO round of commit 9f2cc9d
(clone at 623dd49); the second row is after its full reroute, hold at
the fast corner (-0.219 ns at the slow one; ``run-44.rst``, section 3).

(36) The trim round's repair session on run 42's rerouted database,
with the passes of commit 6fd966f that keep only the changes that fit
(trials T1 to T3, ``run-44.rst``, section 2): a took hold and clock path
buffers out as well, b clock path buffers, c (the commit) neither.

(37) The reroute of trial c's 3,067 nets among the kept wires had 34,350
and 14,258 markers after its first two iterations and was stopped.

(38) The trim round of commit 6fd966f on run 41's rerouted database
(``run-44.rst``, section 4); its reroute of 5,479 nets had 39,438
markers at 70% of its first iteration and was stopped.

(39) Run 41's finishing steps from its first round's rerouted database,
without the trim round, and the whole sign-off (``run-44.rst``, section
5): SIGNOFF FAIL; hold at the slow corner (-0.132 ns fast).

(40) The first ECO round on run 41's routed database (byte for byte run
36's) in trials of its legalization (the record *Run 45: the first ECO
round judged before its reroute*, section 2): R1 legalized as commit
9f2cc9d, R11 and R12 as commits ed83188 and 10fdf0a (R12 without the
hold repair on the extraction, at 3 threads); run 45 is ``make eco`` of
10fdf0a at 12 threads in a clone that holds run 41's build folder.

(41) On a fresh global routing of every net of the repaired database,
with the fitted wire values and the capacitance scaled by corner as
sign-off scales it, before the reroute; hold at the fast corner, after
the round's hold repair on that estimate where it has one (R11 and R1
have none).

(42) Run 45's finishing steps and whole sign-off (the record *Run 45:
the first ECO round judged before its reroute*, section 3): SIGNOFF
FAIL, 26 groups pass with DRC and LVS; setup, hold, slew, SRAM load and
clock slew open, the committed views and recorded figures differing.

(43) Fast corner on the global-route estimate, with the RTL of
``a11129a`` (the row count crossing), from an empty build folder.

(44) The ECO round's own extraction of run 46's routed database, scaled
per corner as sign-off scales it; hold is the worst of the three corners
(slow; fast -0.063 ns).

(45) The first ECO round of commit ``7e186d1`` (hold repaired on the
extracted view, no global-route pass) on run 46's routed database, in a
clone that holds run 46's build folder (the record *Run 47: the first
ECO round on the extracted view*); hold at the fast corner.

(46) Markers after the thirteenth iteration of the full reroute, which
was stopped in its fourteenth (about 25 minutes an iteration by then).

(47) Run 46's routed database through the finishing steps with no ECO
round (``FINAL_FROM=route``) and the whole sign-off at 6 threads (the
record *Run 48: run 46's routed database, finished and signed off
whole*): SIGNOFF FAIL, 24 groups pass with DRC and LVS; slack, clocks
and electrical open, antenna, rebuilt and record fail; hold is the
worst corner (slow, -0.106 ns; fast -0.063 ns).

(48) Run 47's full reroute restarted at 8 threads; its markers after
iterations 0 and 1 (45,532 and 24,638) were run 47's, and it was
stopped (the record *Run 48*, section 5).

(49) The clock tree stage's own hook report (run 46's same report:
-1.44 ns, TNS -199.55 ns), on run 46's placement at 8 threads, with the
clock gates split into groups of at most eight (the record *Run 48*,
section 5).

(50) Fast corner on the global-route estimate (slow -0.87 ns).

(51) ``make route NUM_CORES=12`` from an empty build folder on a
replaced machine; every stage figure up to global routing, and the
router's markers as far as they were read, repeat run 46's (the record
*Run 51: run 46's stages rebuilt from an empty build*).

(52) Markers after the 26th optimization iteration, run 46's after each
iteration; the last guide-tile iteration had not ended when the record
was written.

Run place-04 added the window placement clusters. Runs place-05 and
place-06  moved the row maximum and the FIFO gate enable off the worst
paths, and run place-07 is the first to meet both the placement slack
target (-0.074 ns against -0.37 ns) and the window distance (59.1 um
against 250 um).

Records: ``place-01-first.rst``, ``place-03-depth12.rst`` (which also
covers place-02), ``place-04-window-clusters.rst``,
``place-05-row-writer.rst`` (place-05 and place-06),
``place-07-clusters.rst``, ``cts-07.rst``, ``route-07-to-11.rst``,
``route-12.rst`` (route-12, the first ECO round and signoff-12),
``cts-13.rst`` (clock gates held beside their registers, not taken),
``eco-13.rst`` (the second ECO round), ``place-14.rst`` (runs place-14a
to place-14e, the rebuild on a new host and placement without the
routability mode), ``eco-14.rst`` (the ECO round split in repair and
reroute), ``eco-15.rst`` (runs eco-15 and eco-16 with a full reroute,
and the whole sign-off runs signoff-14e, signoff-15 and signoff-16),
``cal-17.rst`` (the wire estimate fitted to sign-off, placement and ECO
trials), ``run-18.rst`` (runs 18 to 20 and the legalization trials),
``run-21.rst`` (the clean rebuild run 21, runs 22 and 23 and more
legalization trials), ``run-34.rst`` (run 32's route stage, runs 34 to 38: clock trees by
band, the second global-route repair round, hold delay cells),
``run-39.rst`` (runs 39 to 42: early clock branches delayed, setup
buffers and the scaled extraction in the ECO round), ``run-43.rst``
(runs 42 and 43, the trim round, flops kept at their size and the
legalizer held within 50 um), ``run-44.rst`` (why the trim round's
reroute does not converge, legalization trials, run 41's ECO round and
sign-off), ``run-45.rst`` (the first ECO round judged on a fresh global
routing before its reroute, legalization trials, run 45), ``run-46.rst``
(the clean build of the row count crossing change), ``run-47.rst`` (the
global-route estimate's clock delays, and the first ECO round on the
extracted view), ``run-48.rst`` (run 46's routed database finished with
no ECO round and signed off whole, run 49 and the clock gate split of
run cts-50a), ``run-51.rst`` (run 46's stages rebuilt on a replaced
machine),
``release-1.0.rst`` and ``release-1.0.1.rst`` (the release records, the
latter with run 32's sign-off) and
``function.rst`` for the function checks. The layout picture
``place.png`` is that of run place-07, and ``route.png`` that of the
final database of run 32, the release 1.0.1 layout (``flow/layout_image.tcl``, scaled to
1,000 pixels and 64 colours with ImageMagick's ``convert``); ``route-42.png``
is that of run 42's final database, ``route-41.png`` that of run 41's
(finishing steps without the trim round), and ``route-48.png`` that of
run 48's final database (256 colours), made the same way.

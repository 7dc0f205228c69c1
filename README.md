# Howlite-PME

Howlite-PME is the stereo fringe phase-matching engine of an inline 3D
inspection scanner, built as a hard macro in IHP SG13G2 for 135 MHz. It
takes the absolute phase of two rectified camera rows, two pixels a
clock from each camera, matches every left pixel to the right row with
four lanes, checks each match against the reverse match, and sends one
depth point (Z = fB/d) for every left pixel on a 96-bit AXI4-Stream
output. It holds eight 256x64 SRAMs and one search window of
standard-cell flops.

![Routed layout of release 1.0.1, the final database of run 32](runs/route.png)

RTL freeze is declared at commit `4a6d189`. Since release 1.0 the RTL
has two changes. The target FIFO's head registers (design review finding
DR-20, runs 23 and 24) are in release 1.0.1 and every later layout.
Since commit `a11129a` the row count reaches the APB side one pclk stage
behind the core's alive state, and ROW_COUNT reads 0 while that state is
low, so a core reset, which clears many bits of the Gray count at once,
never shows a count that did not exist (interface specification, section
9.2). The current RTL's only finished layout is run 48: the routed
database of run 46 (`make signoff` of commit `a11129a` from an empty
build folder at 12 threads, no router marker), finished with no ECO
round by `make signoff FINAL_FROM=route` (commit `46c915e`) and signed
off whole (record *Run 48: run 46's routed database, finished and signed
off whole*). An ECO round on that database (run 47) read -0.651 ns of
setup after legalization, but its full reroute had not ended after four
hours and was stopped (record *Run 47: the first ECO round on the
extracted view*). The frozen outline is a die of 2,165.280 x 1,353.240 um (2.930 mm2) with a core of
2,145.120 x 1,330.560 um, a goal of the locked limits.

The design is **not signed off**. Release 1.0.1 (commit `6d5a711`, tag
`v1.0.1`, branch `release-1.0.1`) is the layout of run 32, `make signoff`
of commit `c267f05` from a fresh clone and an empty build folder at 8
threads, with its LEF and its slow and fast Liberty views under `views/`
(record *Howlite-PME release 1.0.1*). Its release run ends SIGNOFF FAIL on slack,
clocks and electrical, and its `[[rebuilt]]` views, recorded figures and
antenna check pass. Release 1.0 (commit `70257fc`, tag `v1.0`) was the
layout of run signoff-16, built by the flow of `e83dcd5` (record *Howlite-PME release 1.0*).

Run 48 is the current RTL's layout: run 46's routed database finished
with no ECO round. Its whole `signoff run` (commit `46c915e`, 6 threads)
ends SIGNOFF FAIL with 24 groups passing, DRC, LVS, equivalence,
crossings, gate-level simulation and routing among them. Slack,
electrical and clocks are open; antenna fails with 153 nets just over
the ratio of 200, since the diodes come with the ECO round; rebuilt and
record fail because `views/` and `runs/signoff.csv` hold release
1.0.1's. `signoff/pending` holds each of these misses with its figure.
The project's own checks pass for the floorplan, scan shift and
four-state simulation, and miss the register skew and the window
distance.

The best layout so far is run 45, on the RTL before the row count
change: the first ECO round of commit `10fdf0a` at 12 threads on the
routed database of a clean build of the flow at `e476354` (run 41, byte
for byte run 36's), then the whole sign-off, which ends SIGNOFF FAIL
with 26 groups passing: setup -0.413 ns, hold -0.049 ns (record *Run 45:
the first ECO round judged before its reroute*).

The figures below come from run 32 (commit `c267f05`) unless a row names
another run. Where run 48, the current RTL's layout, was read, its
figure comes first in the row. The function, coverage and mutant figures come from CI's step at
commit `cedddc9`, whose RTL is that of `a11129a` (the same figures as at
`7e186d1`). `.ci/run` passed 11 of 11 steps in a clean clone with an
empty HOME at commit `cedddc9` in 29 minutes on three cores, with every
fault script but the views' and the sign-off faults group (and earlier
at `68ce381`, `0a696e5` and `32e04a7`),
and 10 of 10 at `7e186d1` (and earlier at `8d498d7`, `10fdf0a`,
`6fd966f` and `c267f05`). Later commits change only documents and records.

The flow has changed since release 1.0.1 as listed below. Each change has
a run record.

| Commits | Change |
|---|---|
| `983a9f0` | one clock tree per band |
| `3b879bc` | two global-route repair rounds |
| `deb03cb` | delay cells for the hold misses that the ECO's repair leaves |
| `9d3a582`, `c4eb211` | ECO: buffer chains at the top of early gated clock branches |
| `e476354`, `e6e69fa` | ECO: buffers near weak drivers on failing setup paths |
| `78cac08`, `db20005` | ECO: slew margins, and its extraction scaled as sign-off scales it |
| `6b0263e` | `make signoff` writes the views before the whole run |
| `9f2cc9d` | ECO: flops keep their size |
| `f75fced`, `38376ef`, `6fd966f` | trim round after the first ECO round (`FINAL_FROM=trim`), not used by default |
| `ed83188`, `7c7e17e`, `10fdf0a` | ECO: unchanged cells keep their place, what does not fit is undone, and hold is repaired on a fresh global route before the full reroute |
| `375f9d0` | ECO: hold margin 0.08 ns on that global route (first used by run 46) |
| `7e186d1` | ECO: hold repaired on the extracted view, the global-route pass left out unless `ECO_GLOBAL_PASS=1` (run 47, not finished) |
| `46c915e` | `FINAL_FROM=route`: the finishing steps start from the route stage's database, with no ECO round (run 48) |

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.407 ns | run 48: WNS -1.239 ns, 380 endpoints, TNS -158.8 ns (no ECO round). WNS -0.413 ns, 68 endpoints, TNS -8.14 ns (run 40: -0.868 ns, 65, -12.5 ns; run 42: -1.045 ns, 36, -4.48 ns; run 41: -1.406 ns, 179, -69.2 ns; run 32: -0.912 ns, 256, -83.6 ns) | runs 48, 45, 40, 42 and 41 |
| Hold, all corners, both modes | 0 ns | run 48: -0.106 ns slow (5 endpoints), -0.071 ns typical (4), -0.063 ns fast (37). -0.049 ns fast (31 endpoints), -0.015 ns typical (3), met slow (run 45); -0.006 ns fast (1 endpoint), met typical and slow (run 40; run 42: -0.018 ns fast, 2 endpoints from an input port; run 41: -0.219 ns slow, -0.132 ns fast, 177 endpoints fast; run 32: -0.192 ns fast, 36 endpoints) | runs 48, 45, 40, 42 and 41 |
| Placement slack | -0.37 ns | -0.68 ns on the estimate fitted to sign-off (runs 19 and 21; -0.50 ns in run 18; -0.12 ns in run place-14e on the platform's estimate, which was 1.5 ns optimistic) | runs 21, 19, 18, place-14e |
| Global-route estimate against sign-off, 100 worst endpoints | within 0.3 ns | mean +0.055 ns, 91 of 100 within 0.3 ns, worst -0.412 ns (on the calibration layout itself) | `make estimate-check`, run cal-17 |
| Row pair rate, sustained workload | 600 cycles | 546 cycles (WINDOW_DEPTH 12) | bench `workload` |
| Row pair rate, 400 invalid columns | 600 cycles | 580 cycles | bench `invalid` |
| Row pair rate, depths 12 / 16 / 24 | 600 cycles | 546 / 544 / 542 | `tests/depth_sweep.sh` |
| Points bit-exact against the model | all runs | 11 of 11 runs on the RTL and on the synthesized netlist with the bench of `68ce381`; on the final netlist with the earlier bench, whose config run released a frame's two first beats together (the final netlist of the current RTL was not rebuilt for the new bench) | bench and gatesim (11 synthesized-netlist items, from four starts each) at `68ce381`; runs 48 and 32 (gatesim, 22 of 22 items) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (two and one more proved equivalent; survivors read in the record *Function checks of the RTL*, section 3) | `signoff --only bench,coverage,mutants` in CI, commit `cedddc9` |
| Line and branch coverage | 90% | 100% lines, 99.75% branches | `signoff --only bench,coverage,mutants` in CI, commit `cedddc9` |
| Synthesized cells | about 31,000 planned, 62,000 ceiling | 59,292 with SRAMs and abc buffers; signoff's size check passes | `tests/check_cells.sh`, run 32 |
| Window flop to comparator | 250 um | run 48: 315.0 um, missed, 2 of 4,701 pairs over. 142.2 um routed (run 45); 144.5 um (run 40; run 42: 284.8 um, missed, at a flop that the ECO's legalization moved 245 um; run 41: 191.9 um; run 32: 133.0 um) | `flow/window_distance.tcl`, run 48, 45, 40, 42 and 41 layouts |
| Scan shift through eight chains | every chain | 8 of 8 chains, 7,015 flops (run 48; 6,999 in run 32), on the final netlist | `tests/scan_shift.sh`, run 48 and 32 layouts |
| Four-state simulation | no unknown control output after reset | passes on the final netlist | `tests/four_state.sh`, run 48 and 32 layouts |
| Floorplan and scan targets | plan | all pass on the final database | `flow/check_floorplan.tcl`, run 48 and 32 layouts |
| Global routing overflow | 0 | 0 | runs place-14e, eco-16 |
| Router markers | 0 | run 48: 0 after the route stage. 0 after the ECO's full reroute and two antenna reroutes; sign-off's router check passes | runs 48 and 32 |
| Antenna | clean | run 48: 153 nets over a ratio of 200 (to 226.7), with no ECO round and so no ECO diodes. None in runs 45 and 32 | runs 48, 45 and 32 |
| Slew, load, fanout | Liberty and SDC limits | run 48: 125 pins over 1.0 ns slow (to 1.376 ns), 7 clock buffer outputs over a fanout of 8 (to 32), SRAM loads met. 13 pins over 1.0 ns slow (to 1.213 ns), 1 SRAM output over 64 fF (68.7 fF); fanout met (run 40: 40 and 1, to 73.4 fF; run 42: 23 and 2, to 76.8 fF; run 41: 16 and none; run 32: 41 and 2) | runs 48, 45, 40, 42 and 41 |
| Clock slew | 150 ps | run 48: 7 of 7,015 clock pins over, to 315.2 ps (typical). 1 of 6,999 clock pins over, 163.3 ps (typical) (run 40: 3, to 167.4 ps; run 42 and run 41: none over; run 32: 13, to 502.6 ps) | runs 48, 45, 40, 42 and 41 |
| Static IR drop | 3% | run 48: 0.19% (2.26 mV). 0.17% (2.09 mV) (run 40: 0.16%; run 42: 0.18%; run 41: 0.20%; run 32: 0.17%) | runs 48, 45, 40, 42 and 41 |
| LVS | clean | passes (SRAMs as the kit's black boxes) | runs 32, 40, 42, 41, 45 and 48 |
| DRC | clean | passes (density not checked; SRAMs as black boxes) | runs 32, 40, 42, 41, 45 and 48 |
| Power, sustained workload | | run 48: 104.2 mW. 105.5 mW (run 40: 104.4 mW; run 42: 104.8 mW; run 41: 105.8 mW; run 32: 109.6 mW) | runs 48, 45, 40, 42 and 41 |
| Crossings, equivalence | pass | pass | runs 32, 40, 42, 41, 45 and 48 |
| Clock skew, registers | 0.3 ns (own target) | run 48: 0.786 ns slow, 0.422 ns fast. 1.366 ns slow, 0.566 ns fast (run 45); 0.349 ns slow, 0.198 ns fast (run 40; run 42: 0.385 and 0.201 ns; run 41: 1.144 and 0.482 ns; run 32: 0.835 and 0.509 ns; six attempts) | `flow/clock_report.tcl`, run 48, 45, 40, 42 and 41 layouts and SPEF |
| SRAM clock lead | 0.8 ns planned | run 48: 0.831 ns slow, 0.341 ns fast, inside both windows. 0.846 ns slow, 0.360 ns fast, inside both windows (run 45); 0.847 ns slow, 0.351 ns fast (run 40; run 42: 0.893 and 0.369 ns, inside; run 41: 0.849 and 0.362 ns, inside; run 32: 0.236 ns fast, outside 0.25 to 0.60 ns) | `flow/clock_report.tcl`, runs 48, 45, 40, 42 and 41 |

## Status

Closed: the specification, the reference model, the full RTL, the
testbench with all eleven runs bit-exact on the RTL and on the routed
netlist, mutants and coverage, the throughput at window depths 12, 16
and 24, scan on every flop in eight chains, the clock trees with the SRAM
clock pins planned early, routing without overflow or router marker, the
ECO round, fill, GDS and the whole `signoff run` in both modes (run
signoff-16), in which placement, macros, grid, routing, power, IR drop,
DRC, LVS, crossings, equivalence, gate-level simulation, the goals and the
constraint checks pass. RTL freeze, with the frozen outline.
`runs/signoff.csv`, written by `make signoff SIGNOFF_ARGS=--record` (the
sign-off command's own record), holds the figures of run 32's layout
(recorded with `--only placement,routing,power,slack --record`).

Closed since then; run 48 is the first whole sign-off run of a tree
that holds them all, and its misses are open below:

- the pin-order file `flow/howlite.pins`, generated from the RTL port list
  by `flow/gen_pin_order.py`, read by the pin placement and compared pin by
  pin by the floorplan check;
- `make views`: Liberty at the slow, typical and fast corners from
  sign-off's own extraction, one corner a session, the LEF abstract with
  the supply pins on the TopMetal1 straps, SPEF and SDC per corner and
  mode, the netlist that sign-off proved equivalent, and
  `tests/check_views.py`, which holds them and the pin-order file to the
  same ports; the LEF and the slow and fast Liberty of release 1.0.1 are
  committed under `views/` and listed as `[[rebuilt]]` views; the
  integration datasheet `doc/integration.rst`, with the figures of
  release 1.0.1 (run 32);
- the wire estimate of placement, clock tree and global routing fitted to
  sign-off's extraction (`flow/set_rc.tcl`, plan section 6.1, run cal-17),
  sign-off's Liberty in the flow, the ECO's extraction as sign-off's, hold
  at the typical corner in the ECO, test_mode repaired for slew in the
  flow, the clock slew target in the clock tree stage, up to four antenna
  rounds;
- placement repeats exactly at a fixed thread count: the window cluster
  hook declared its clusters in the order of a Tcl array's names, which
  changes from run to run, and now takes them in database order
  (record *Run 24 and the trials of runs 25 to 33*, section 8);
- the interface specification's lead count for targets without a stop
  column (section 11), the m_point_tready exception (section 2), the
  clock ranges, the padding stall, and what ROW_COUNT, CORE_READY and the
  pending flag read after each reset (sections 3, 4.2, 9.2 and 10.1);
- the long frame test (`tests/long_frame.sh`, 4,100 row pairs in one
  frame), which checks the row number of every point beat and catches
  surviving mutant 101 with its fault script (record *Function checks of
  the RTL*, section 3);
- the row count crossing check in the RTL bench (record *Function
  checks of the RTL*, section 5), which forces skewed core-reset samples into the row count
  synchronizer and reads ROW_COUNT around each, with its fault script;
- the config run's first beats of frames 1 to 3 one stream at a time,
  with a set that differs in every register sent and taken between
  them, which catches a row pair controller that takes the held set
  again at the second first beat, with its fault script and the same
  change as a `[[fault]]` of the sign-off configuration (record
  *Function checks of the RTL*, section 6);
- the window head check in the RTL bench, the CI flow step's faults (an
  SDC command that matches nothing, an unconstrained output, an
  overlapping and a turned SRAM, an unconnected supply) and a reading of
  each surviving mutant.

Open (each is a row of `signoff/pending`, or of the project's own
targets there):

- the current RTL has no finished layout with an ECO round. Run 48 is
  its route stage's database, finished as it stands: setup -1.239 ns
  (380 endpoints, TNS -158.8 ns) from a window slot register into lane
  0's match result through weak cells on long lane wires, hold -0.106 ns
  slow, -0.071 ns typical and -0.063 ns fast, 125 slew pins (to 1.376 ns),
  7 clock buffer outputs over a fanout of 8, 153 antenna nets (to a
  ratio of 226.7), 7 clock pins over 150 ps (to 315.2 ps), register skew
  0.786 ns slow and 0.422 ns fast, and a window distance of 315.0 um. The
  ECO round mends the fanout, antenna and most slew misses, and its first
  half on this database (run 47) read setup -0.651 ns and hold +0.014 ns
  after legalization;
- the ECO round's full reroute does not end within a session on this
  placement: run 47's was stopped after four hours at 306 markers, the
  later iterations about 25 minutes each, where run 45's took 1 h 34 min.
  The matcher band between the SRAM tiers cannot move routing off Metal2
  and Metal3 without overflow (record *Run 47: the first ECO round on
  the extracted view*, section 6). A restart of that reroute at 8
  threads (run 49) gave run 47's markers after each of its first two
  iterations (45,532 and 24,638) and was stopped, so a restart at
  another thread count is likely to repeat run 47. Clock gates split
  into groups of at most eight before the tree (run cts-50a, commit
  `72aed63`, taken out again) read setup -1.36 ns at global route
  against run 46's -0.92 ns (record *Run 48*, section 5);
- on the RTL before the row count change, the best layout (run 45)
  missed setup by 0.413 ns, from lane 1's target register to the window
  slot 0 clock gate's enable, whose clock arrives 1.86 ns before the
  launching flop's, and hold by 0.049 ns fast. The causes read are weak
  drivers on long lane nets (`sg13g2_o21ai_1`, `sg13g2_a21oi_2`, which
  have no larger size), window slot gate enables captured 1.1 to 1.9 ns
  before the registers behind them, and a window control band without a
  free site, where a repair after routing does not fit (record *Run 45:
  the first ECO round judged before its reroute*, section 2). Earlier
  misses and causes are in the records of runs 21, 24, 39, 43, 44 and 45;
- the register clock skew misses the project's own 0.3 ns target in
  every layout since run 40 (0.349 ns slow, the best). The depth
  control's meta 1 registers arrive first, and the window control
  registers whose clocks the ECO's capture skew step delays on purpose
  arrive last, so that step and the target conflict;
- the trim round has not reached a final database. Its reroute among the
  kept wires did not converge on runs 42 and 41's rerouted databases
  (runs 43 and 44), and the finishing steps start from the first round's
  database by default;
- a clean `make signoff` takes about seven hours at 8 threads to the
  route stage and its ECO round, and the whole sign-off about 2 h 15 min
  more (run 48, at 6 threads), so it spans sessions and resumes by make,
  which redoes a stage only when its inputs' content changed. On a
  replaced machine, `make route NUM_CORES=12` from an empty build folder
  (run 51) repeated every figure of run 46 through global routing and
  the router's markers after each of its 26 optimization iterations (record *Run 51: run 46's stages rebuilt
  from an empty build*);
- timing-driven global placement stops in the placer with RSZ-2008 (runs
  place-17b, place-17c and 26), so it stays off;
- the committed views and `runs/signoff.csv` are release 1.0.1's, so the
  `[[rebuilt]]` and record checks fail on any later layout until a new
  release commits its own; no release has the current RTL.

Mutants that survive the bench are listed in the record *Function
checks of the RTL*, section 3.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | interface specification, implementation plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbench, generated cases and own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is its
sign-off: only SIGNOFF PASS is signed off. It also uses
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and,
for the layout picture, ImageMagick.

## Use

The test command, which CI runs, is

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,coverage,mutants,faults`,
the depth sweep, the RTL bench with the window head and row count
crossing checks, the long frame test, the pin-order
file against the RTL, the flow through placement with its checks of
constraints, macros and supplies, `signoff run --early` on the placed
database, the floorplan and scan check, the cell count, the four-state
simulation and every fault script under `tests/faults` but the views'
(which needs a finished layout).

`make final` builds the flow from synthesis to GDS, each stage saved and
rerun only when the content of its inputs changes, with one ECO round
between routing and the finishing steps (`make eco-repair`: clock fanout
split, antenna diodes, slew, hold and setup repair on the routed
database with sign-off's extraction at the slow, typical and fast
corners, the changes legalized only where they fit; with
`ECO_GLOBAL_PASS=1` hold is repaired instead on a fresh global routing
of every net, whose clock delays are 0.12 to 0.74 ns off the extraction
(record *Run 47: the first ECO round on the extracted view*, section
1); then
`make eco`: every signal wire removed and the design routed again from a
fresh global routing, with up to four antenna rounds). With
`FINAL_FROM=trim` a trim round
follows on the rerouted database (`make trim-repair`: the same repairs on its
own extraction, with buffers after slow clock gate outputs and later
clocks for registers that end failing paths, and only the changes that
fit among the locked cells; `make trim`: only the nets that it touched
are routed again, or the whole design with `TRIM_REROUTE=full`).
By default (`FINAL_FROM=eco`) the finishing steps start from the first
round's database, without the trim round; with `FINAL_FROM=route` they
start from the route stage's database, with no ECO round (run 48). `make signoff`
runs sign-off's export and extraction alone (`--only parasitics`, in
`build/signoff/extract`), writes the hand-off views from them with
`make views` and checks their ports, then runs the whole `signoff run`,
whose `[[rebuilt]]` items compare the committed views with them, and the
project's own checks on the final database (floorplan and scan targets,
pin order, window distance, clock latency and skew at each corner, scan
shift, four-state simulation), each of which runs even when an earlier
one fails. `make estimate-check` compares the global-route estimate with
sign-off's extraction on the 100 worst endpoints. A release is
`make signoff`, the LEF and Liberty copied to `views/` and committed,
then `signoff run signoff/howlite.toml --release`. `build/`
should be a link to a cache folder. Make's `-o` option, which takes a
database as it stands, does not reach the sub-makes of `make signoff`
(views and own checks): with it, run that target's steps by hand, each
with the same `-o`.

The block has one level, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

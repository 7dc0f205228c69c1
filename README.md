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
DR-20, runs 23 and 24), made for the setup miss, are in release 1.0.1 and
run 32. Since commit `a11129a` the row count crosses to the APB side one
pclk stage behind the core's alive state and ROW_COUNT reads 0 while that
state is low, so that a core reset, which clears many bits of the Gray
count at once, never shows a count that did not exist (interface
specification, section 9.2). No finished layout has this change yet:
run 46, `make signoff` of commit `a11129a` from an empty build folder,
is under way, and every layout figure below comes from the RTL before it. The frozen outline is a die of 2,165.280 x 1,353.240 um
(2.930 mm2) with a core of 2,145.120 x 1,330.560 um, a goal of the locked
limits.

**Release 1.0.1** is release 1.0 rebuilt from a fresh clone and an empty
build folder: `make signoff` of commit `c267f05` at 8 threads (run 32,
resumed by make across two sessions), then `make views` once, the LEF
and the slow and fast Liberty views committed under `views/`, and the
release sign-off run (`runs/release-1.0.1.rst`). The release commit is
`6d5a711` (tag `v1.0.1`, branch `release-1.0.1`), with the flow of
`c267f05` unchanged. Its release run (`signoff run --release`) ends
SIGNOFF FAIL on the open slack, clocks and electrical items, and its
`[[rebuilt]]` views, recorded figures and antenna check pass. The
design is **not signed off**: run 32 ends SIGNOFF FAIL, with setup, hold,
slew, SRAM output load and clock slew open and the project's own
register skew and SRAM clock lead missed (`signoff/pending` now holds
the misses of run 45, the best so far, below); its antenna,
DRC, LVS, IR drop, equivalence, crossings and gate-level simulation
pass. Release 1.0 (commit `70257fc`, tag `v1.0`) was the layout of run
signoff-16, built by the flow of `e83dcd5`, not from an empty build
folder (`runs/release-1.0.rst`).

The figures below come from run 32 (commit `c267f05`) unless a row names
another run. The function figures come from commit `2d7262e`, the mutant
figures from commit `5ec8531`. `.ci/run` passed 10 of 10 steps in a clean
clone with an empty HOME at commit `8d498d7` in 28 minutes on three
cores, with the row count crossing check and its fault (and at `10fdf0a`,
`6fd966f` and `c267f05`, the flow of release 1.0.1).

The flow on this branch has changed since `c267f05`: one clock tree per
band (`983a9f0`), two global-route repair rounds (`3b879bc`), delay
cells for the hold misses that the ECO's repair leaves (`deb03cb`), and
in the ECO round buffer chains at the top of early gated clock branches
(`9d3a582`) and buffers after weak drivers on failing setup paths
(`e476354`); `make signoff` writes the views before the whole run
(`6b0263e`). Run 40, the ECO round of `e476354` on run 36's routed
database (the band trees and two global-route repair rounds) through the
whole sign-off, ends SIGNOFF FAIL with slack, clocks and electrical
open (rows marked run 40 below). Four ECO commits followed from its
causes (`e6e69fa`, `78cac08`, `db20005`, `c4eb211`: setup buffers near
their drivers, slew margins, the ECO's extraction scaled as sign-off
scales it, an overshooting chain buffer taken out). Run 42, their ECO
round on run 36's routed database through the whole sign-off, ends
SIGNOFF FAIL with setup at -1.045 ns, at two flops that the round upsized
and its legalization moved 276 and 284 um (the next endpoint misses by
0.320 ns), and meets clock slew (rows marked run 42). Since then the ECO
keeps flops at their size and holds the legalizer within 50 um
(`9f2cc9d`), and a trim round follows the full reroute (`f75fced`,
`38376ef`, `6fd966f`): buffers after clock gate outputs over 0.3 ns of
slew, later clocks for registers that end failing setup paths, only the
changes that fit among the locked cells, and a reroute of only the nets
that it touched. Run 41, the first round of `9f2cc9d` on the routed
database of a clean build (byte for byte run 36's), read -0.286 ns on its
estimate, but with the 50 um limit 175 cells found no room, the
legalizer's last fallback moved 3,133 cells that kept their size, and
after the full reroute sign-off read setup -1.406 ns (TNS -69.2 ns) and
hold -0.132 ns (fast); its finishing steps ran without the trim round
(`FINAL_FROM=eco`), and its sign-off meets clock slew and every SRAM
output load (rows marked run 41; its figures come from the first round
of `9f2cc9d` and the finishing steps and sign-off at `6fd966f`). The trim round's reroute among the
kept wires does not converge on run 42's or run 41's rerouted database
(the changes crowd one congested band), and a full reroute takes about
three hours, so no trim round has yet reached a final database
(`runs/run-44.rst`, `runs/run-43.rst`), and the finishing steps now start
from the first round's database by default.

Since then the first ECO round is judged before its reroute (`ed83188`,
`7c7e17e`, `10fdf0a`; the record *Run 45: the first ECO round judged
before its reroute*). Its legalization keeps every cell that it did not
change in place: a resized cell without room within 20 um gets its old
size back at its old place, a new data buffer or diode without room is
taken out, and hold and clock path cells without room are placed alone.
Ahead of the full reroute it then routes every net globally and reads the
slack that the reroute will see (on the repaired databases of runs 40,
41 and 42 this estimate read setup within 0.1 ns of their sign-off on the
first two and 0.41 ns optimistic on the third), and repairs hold there
rather than on the extraction, whose clock arrivals the reroute changes.
On run 41's routed database the old legalization read -1.809 ns on that
estimate; the new one read -0.478 ns (TNS -10.8 ns) with hold +0.020 ns
at the fast corner (trial R12, at 3 threads). Run 45, `make eco` of
`10fdf0a` at 12 threads on run 41's routed database, read -0.556 ns (TNS
-17.5 ns), hold +0.020 ns fast and 29 slew or capacitance violators on
that estimate before its reroute. After its full reroute (1 h 34 min, no
router marker) its sign-off reads setup -0.413 ns (68 endpoints, TNS
-8.14 ns), the best so far, hold -0.049 ns at the fast corner (31
endpoints, from the `s_right_tdata` input ports into the right row
writer's capture registers) and -0.015 ns typical, 13 slew and 1 SRAM
output load misses and one clock pin at 163.3 ps; rows marked run 45
below. Its whole sign-off ends SIGNOFF FAIL with 26 groups passing, DRC
and LVS among them (failed: clocks, rebuilt, record; open: slack,
electrical),
and of its own checks the window distance (142.2 um), floorplan, scan
shift and four-state checks pass and the register skew (1.366 ns slow,
0.566 ns fast) misses. Since run 45, `375f9d0` repairs hold on the
global-route estimate to 0.08 ns instead of 0.02 ns, since that estimate
was 0.07 ns optimistic on run 45's worst hold paths; no run has used it
yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.407 ns | WNS -0.413 ns, 68 endpoints, TNS -8.14 ns (run 40: -0.868 ns, 65, -12.5 ns; run 42: -1.045 ns, 36, -4.48 ns; run 41: -1.406 ns, 179, -69.2 ns; run 32: -0.912 ns, 256, -83.6 ns) | runs 45, 40, 42 and 41 |
| Hold, all corners, both modes | 0 ns | -0.049 ns fast (31 endpoints), -0.015 ns typical (3), met slow (run 45); -0.006 ns fast (1 endpoint), met typical and slow (run 40; run 42: -0.018 ns fast, 2 endpoints from an input port; run 41: -0.219 ns slow, -0.132 ns fast, 177 endpoints fast; run 32: -0.192 ns fast, 36 endpoints) | runs 45, 40, 42 and 41 |
| Placement slack | -0.37 ns | -0.68 ns on the estimate fitted to sign-off (runs 19 and 21; -0.50 ns in run 18; -0.12 ns in run place-14e on the platform's estimate, which was 1.5 ns optimistic) | runs 21, 19, 18, place-14e |
| Global-route estimate against sign-off, 100 worst endpoints | within 0.3 ns | mean +0.055 ns, 91 of 100 within 0.3 ns, worst -0.412 ns (on the calibration layout itself) | `make estimate-check`, run cal-17 |
| Row pair rate, sustained workload | 600 cycles | 546 cycles (WINDOW_DEPTH 12) | bench `workload` |
| Row pair rate, 400 invalid columns | 600 cycles | 580 cycles | bench `invalid` |
| Row pair rate, depths 12 / 16 / 24 | 600 cycles | 546 / 544 / 542 | `tests/depth_sweep.sh` |
| Points bit-exact against the model | all runs | 11 of 11 runs, RTL and final netlist | bench, run 32 (gatesim, 22 of 22 items) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (one more proved equivalent) | `signoff --only bench,mutants`, commit `5ec8531` |
| Line and branch coverage | 90% | 100% lines, 99.7% branches | `signoff --only coverage`, commit `2d7262e` |
| Synthesized cells | about 31,000 planned, 62,000 ceiling | 59,292 with SRAMs and abc buffers; signoff's size check passes | `tests/check_cells.sh`, run 32 |
| Window flop to comparator | 250 um | 142.2 um routed (run 45); 144.5 um (run 40; run 42: 284.8 um, missed, at a flop that the ECO's legalization moved 245 um; run 41: 191.9 um; run 32: 133.0 um) | `flow/window_distance.tcl`, run 45, 40, 42 and 41 layouts |
| Scan shift through eight chains | every chain | 8 of 8 chains, 6,999 flops, on the final netlist | `tests/scan_shift.sh`, run 32 layout |
| Four-state simulation | no unknown control output after reset | passes on the final netlist | `tests/four_state.sh`, run 32 layout |
| Floorplan and scan targets | plan | all pass on the final database | `flow/check_floorplan.tcl`, run 32 layout |
| Global routing overflow | 0 | 0 | runs place-14e, eco-16 |
| Router markers | 0 | 0 after the ECO's full reroute and two antenna reroutes; sign-off's router check passes | run 32 |
| Antenna | clean | none | run 32 |
| Slew, load, fanout | Liberty and SDC limits | 13 pins over 1.0 ns slow (to 1.213 ns), 1 SRAM output over 64 fF (68.7 fF); fanout met (run 40: 40 and 1, to 73.4 fF; run 42: 23 and 2, to 76.8 fF; run 41: 16 and none; run 32: 41 and 2) | runs 45, 40, 42 and 41 |
| Clock slew | 150 ps | 1 of 6,999 clock pins over, 163.3 ps (typical) (run 40: 3, to 167.4 ps; run 42 and run 41: none over; run 32: 13, to 502.6 ps) | runs 45, 40, 42 and 41 |
| Static IR drop | 3% | 0.17% (2.09 mV) (run 40: 0.16%; run 42: 0.18%; run 41: 0.20%; run 32: 0.17%) | runs 45, 40, 42 and 41 |
| LVS | clean | passes (SRAMs as the kit's black boxes) | runs 32, 40, 42, 41 and 45 |
| DRC | clean | passes (density not checked; SRAMs as black boxes) | runs 32, 40, 42, 41 and 45 |
| Power, sustained workload | | 105.5 mW (run 40: 104.4 mW; run 42: 104.8 mW; run 41: 105.8 mW; run 32: 109.6 mW) | runs 45, 40, 42 and 41 |
| Crossings, equivalence | pass | pass | runs 32, 40, 42, 41 and 45 |
| Clock skew, registers | 0.3 ns (own target) | 1.366 ns slow, 0.566 ns fast (run 45); 0.349 ns slow, 0.198 ns fast (run 40; run 42: 0.385 and 0.201 ns; run 41: 1.144 and 0.482 ns; run 32: 0.835 and 0.509 ns; six attempts) | `flow/clock_report.tcl`, run 45, 40, 42 and 41 layouts and SPEF |
| SRAM clock lead | 0.8 ns planned | 0.846 ns slow, 0.360 ns fast, inside both windows (run 45); 0.847 ns slow, 0.351 ns fast (run 40; run 42: 0.893 and 0.369 ns, inside; run 41: 0.849 and 0.362 ns, inside; run 32: 0.236 ns fast, outside 0.25 to 0.60 ns) | `flow/clock_report.tcl`, runs 45, 40, 42 and 41 |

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

Closed since then, without a whole sign-off run on them yet:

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
  (`runs/run-24.rst`, section 8);
- the row count crossing check in the RTL bench (`runs/function.rst`,
  section 5), which forces skewed core-reset samples into the row count
  synchronizer and reads ROW_COUNT around each, with its fault script;
- the window head check in the RTL bench, the CI flow step's faults (an
  SDC command that matches nothing, an unconstrained output, an
  overlapping and a turned SRAM, an unconnected supply) and a reading of
  each surviving mutant.

Open (each is a row of `signoff/pending`, or of the project's own
targets there):

- setup at the slow corner misses by 0.413 ns in run 45 (68 endpoints,
  TNS -8.14 ns; worst from lane 1's target register to the window slot 0
  clock gate's enable, whose clock arrives 1.86 ns before the launching
  flop's), by 0.868 ns in run 40 (65 endpoints,
  TNS -12.5 ns), by 1.045 ns in run 42 (36 endpoints, TNS -4.48 ns) and
  by 1.406 ns in run 41 (179 endpoints, TNS -69.2 ns; 0.912 ns and 256
  endpoints in run 32), on paths from the lane target
  registers through the lanes into the window control and the window
  slot clock gates' enables. Run 42's two worst endpoints are flops that
  the ECO round upsized and its legalization moved 276 and 284 um, and
  its next endpoint misses by 0.320 ns; run 41's worst path has two
  cells that its legalization moved 86.6 and 41.4 um although they kept
  their size. The causes read are weak drivers
  on long lane nets (`sg13g2_o21ai_1`, `sg13g2_a21oi_2`, which have no
  larger size), the ECO round's full reroute (run 42's repair read
  -0.143 ns before it and -1.045 ns after it), far and many moves in the
  ECO's legalization where the placement leaves no room (`runs/run-43.rst`,
  `runs/run-44.rst`), and window slot gate enables whose
  gate clocks arrive 1.1 to 1.5 ns before their registers while those
  registers launch failing paths themselves. Earlier causes are in
  `runs/run-21.rst`, `runs/run-24.rst` and `runs/run-39.rst`. The window
  control band has no free site: in trials of the first round, cells
  there that kept their size were pushed 103 to 190 um by the changes
  around them, and a setup repair on the global-route estimate read
  -0.06 to -0.30 ns before its legalization and -1.6 to -3.0 ns after it.
  Since `ed83188` no unchanged cell moves, and what does not fit is
  undone (run 45 record, section 2); room in that band means a placement
  change and a rebuild;
- hold by 0.049 ns at the fast corner and 0.015 ns at the typical one in
  run 45 (31 and 3 endpoints, from the `s_right_tdata` input ports into
  the right row writer's capture registers; its round repaired hold on
  the global-route estimate, which read +0.020 ns there); 13 slew and 1
  SRAM output load misses and one clock pin at 163.3 ps (typical) in run
  45;
- hold by 0.018 ns at the fast corner in run 42 (2 endpoints, from the
  input port `s_right_tdata[2]`; run 40: 0.006 ns, 1 endpoint; run 41:
  0.132 ns fast and 0.219 ns slow, 177 endpoints fast, worst a scan path
  from the window control into the right row buffer whose clocks arrive
  0.386 ns apart), 23 slew and 2 SRAM output load misses in run 42 (40
  and 1 in run 40; 16 and none in run 41), led by
  the nets to the far-moved flops; run 40's clock slew misses sat behind
  the depth meta 0 clock gate, whose output drove 665 um at 1.05 ns, and
  run 42 has none;
- the register clock skew is 1.366 ns slow (0.566 ns fast) in run 45,
  0.385 ns slow (0.201 ns fast, met) in run
  42, 0.349 ns in run 40 and 1.144 ns (0.482 ns fast) in run 41; in runs
  41 and 45 the depth control's meta 1 registers arrive first (2.6 ns)
  and in run 45 the window control registers whose clocks the capture
  skew step delays last (3.97 ns), against the project's own 0.3 ns target
  (0.835 and 0.509 ns in run 32). Each band has a clock tree of its own
  since commit `983a9f0`, and the ECO round puts buffer chains ahead of
  the early gated branches (`9d3a582`). The SRAM clock lead is inside its
  windows at both corners in runs 40, 42 and 45;
- the window flop to comparator distance is met in run 45 (142.2 um) and
  in run 41 (191.9 um against 250 um; 144.5 um in run 40), and was
  missed in run 42 (284.8 um, at a flop that its ECO legalization moved
  245 um), so its pending row is dropped, while any ECO legalization
  that moves flops far can miss it again;
- the trim round (`f75fced`, `6fd966f`) has not reached a final
  database: its reroute of the nets that it touched, among the kept
  wires, had 8,193 router markers after six iterations on run 42's
  rerouted database (run 43), and 14,258 after two with the changes
  that fit only (`6fd966f`), where 788 nets picked at random on the same
  database rerouted cleanly; the markers crowd one congested band. On run
  41's rerouted database its repair read -0.728 ns (from -1.406 ns), and
  its reroute of 5,479 nets was stopped in its first iteration. A full
  reroute takes about three hours at 8 threads (`runs/run-44.rst`). The
  finishing steps no longer start from it by default;
- the clean rebuild: run 32, `make signoff` of commit `c267f05` in a
  fresh clone with an empty build folder at 8 threads, ran to its end
  (resumed by make in a second session; about seven hours of machine
  time) and ends SIGNOFF FAIL with the open items above; it is the
  layout of release 1.0.1. Run 36, `make signoff` of commit `3b879bc`
  (clock trees by band, two global-route repair rounds; its clone moved
  to `c5d8fdd` for the ECO round's hold delay cells during its detailed
  routing) read -0.185 ns setup and -0.057 ns hold (fast) on its routed
  extraction before the ECO round, against -0.424 and -0.253 ns in run
  32 (`runs/run-34.rst`). Its ECO round was not run to its end: runs
  40 and 42 take its routed database further with newer ECO rounds
  (`runs/run-39.rst`). Run 41, `make signoff` of `e476354` from an empty
  build folder, reached a routed database byte for byte equal to run
  36's, so runs 40, 42 and 43 start from the routed database that a
  clean build of the current flow gives. Its first ECO round (commit
  `9f2cc9d`) and finishing steps without the trim round then ran through
  the whole sign-off (SIGNOFF FAIL, above); a first round of commit
  `6fd966f` began over its repaired database and was stopped, since
  make's `-o` does not reach the sub-makes of `make signoff`, and the
  sign-off steps were then run by hand. No whole run of the current
  flow from an empty build folder has ended yet. The whole flow takes
  about six to seven hours at 8 threads on this machine, so a clean run
  spans two sessions and is resumed by make, which redoes a stage only
  when its inputs' content changed;
- timing-driven global placement stops in the placer with RSZ-2008 (runs
  place-17b, place-17c and 26), so it stays off;
- the committed views and `runs/signoff.csv` are run 32's; a layout
  built by a later flow writes other views and figures, so the
  `[[rebuilt]]` and record checks fail on it until a new release commits
  them (run 40: the LEF equals the committed one, the Liberty views and
  the hold and power figures do not).

Mutants that survive the bench are listed in the run record
`runs/function.rst`.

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

It runs the model self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the depth sweep, the RTL bench with the window head and row count
crossing checks, the pin-order
file against the RTL, the flow through placement with its checks of
constraints, macros and supplies, `signoff run --early` on the placed
database, the floorplan and scan check, the cell count, the four-state
simulation and every fault script under `tests/faults` but the views'
(which needs a finished layout).

`make final` builds the flow from synthesis to GDS, each stage saved and
rerun only when the content of its inputs changes, with one ECO round
between routing and the finishing steps (`make eco-repair`: clock fanout
split, antenna diodes, slew and setup repair on the routed database
with sign-off's extraction at the slow, typical and fast corners, the
changes legalized only where they fit, then every net routed globally,
the slack read on that estimate and hold repaired there; then
`make eco`: every signal wire removed and the design routed again from a
fresh global routing, with up to four antenna rounds). With
`FINAL_FROM=trim` a trim round
follows on the rerouted database (`make trim-repair`: the same repairs on its
own extraction, with buffers after slow clock gate outputs and later
clocks for registers that end failing paths, and only the changes that
fit among the locked cells; `make trim`: only the nets that it touched
are routed again, or the whole design with `TRIM_REROUTE=full`).
By default (`FINAL_FROM=eco`) the finishing steps start from the first
round's database, without the trim round. `make signoff`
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

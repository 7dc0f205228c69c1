# Howlite-PME

Howlite-PME is the stereo fringe phase-matching engine of an inline 3D
inspection scanner, built as a hard macro in IHP SG13G2 for 135 MHz. It
takes the absolute phase of two rectified camera rows, two pixels a
clock from each camera, matches every left pixel to the right row with
four lanes, checks each match against the reverse match, and sends one
depth point (Z = fB/d) for every left pixel on a 96-bit AXI4-Stream
output. It holds eight 256x64 SRAMs and one search window of
standard-cell flops.

![Routed layout, run place-14e](runs/route.png)

RTL freeze is declared at commit `4a6d189`; the RTL last changed in
commit `02973b7`. The frozen outline is a die of 2,165.280 x 1,353.240 um
(2.930 mm2) with a core of 2,145.120 x 1,330.560 um. The routed figures
below come from `make final` of commit `e83dcd5` (placement of run
place-14e, ECO round eco-16) and the whole `signoff run` on it (run
signoff-16, both modes, slow, typical and fast corners), unless a row
names another run. The function figures come from commit `2d7262e`. The
project's CI passed on the last landing (commit `583406e`, 720 s);
`.ci/run` passed 7 of 7 steps in a clean clone with an empty HOME at commit
`e83dcd5`. The design is **not signed off**: run signoff-16 ends
SIGNOFF OPEN, with setup, hold, slew, load, antenna and clock-slew misses
listed in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.407 ns | WNS -1.203 ns, 449 endpoints, TNS -190.9 ns (-2.141 ns on the same placement without the ECO) | runs signoff-16, signoff-14e |
| Hold, all corners, both modes | 0 ns | -0.086 ns fast (2 endpoints), -0.024 ns typical (1), slow met | run signoff-16 |
| Placement slack | -0.37 ns | -0.12 ns (-0.074 ns on the earlier host) | runs place-14e, place-07 |
| Row pair rate, sustained workload | 600 cycles | 546 cycles (WINDOW_DEPTH 12) | bench `workload` |
| Row pair rate, 400 invalid columns | 600 cycles | 580 cycles | bench `invalid` |
| Row pair rate, depths 12 / 16 / 24 | 600 cycles | 546 / 544 / 542 | `tests/depth_sweep.sh` |
| Points bit-exact against the model | all runs | 11 of 11 runs, RTL and final netlist | bench, run signoff-16 (gatesim) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, commit `2d7262e` |
| Line and branch coverage | 90% | 100% lines, 99.7% branches | `signoff --only coverage`, commit `2d7262e` |
| Synthesized cells | about 31,000 planned, 62,000 ceiling | 58,288 with SRAMs and abc buffers; signoff's size check passes | `tests/check_cells.sh`, run signoff-16 |
| Window flop to comparator | 250 um | 67.3 um routed | `flow/window_distance.tcl`, run signoff-16 layout |
| Scan shift through eight chains | every chain | 8 of 8 chains, 6,931 flops, on the final netlist | `tests/scan_shift.sh`, run signoff-16 layout |
| Four-state simulation | no unknown control output after reset | passes on the final netlist | `tests/four_state.sh`, run signoff-16 layout |
| Floorplan and scan targets | plan | all pass on the final database | `flow/check_floorplan.tcl`, run signoff-16 layout |
| Global routing overflow | 0 | 0 | runs place-14e, eco-16 |
| Router markers | 0 | 0 (13th iteration of the ECO's reroute, then two antenna reroutes); sign-off's router check passes | runs eco-16, signoff-16 |
| Antenna | clean | 1 net (ratio 220.05, limit 200); none after run eco-15 | runs signoff-16, signoff-15 |
| Slew, load, fanout | Liberty and SDC limits | 238 pins over 1.0 ns slow (22 typical, 8 fast), 10 SRAM outputs over 64 fF (to 90.3 fF); fanout met | run signoff-16 |
| Clock slew | 150 ps | 22 of 6,931 clock pins over, to 395.7 ps (typical) | run signoff-16 |
| Static IR drop | 3% | 0.17% VDD, 0.17% VSS | run signoff-16 |
| LVS | clean | passes (SRAMs as the kit's black boxes) | run signoff-16 |
| DRC | clean | passes (the kit's main and extra rules; density not checked; SRAMs as black boxes) | run signoff-16 |
| Power, sustained workload | | 106.1 mW | run signoff-16 |
| Crossings, equivalence | pass | pass | run signoff-16 |
| Clock skew, registers | 0.3 ns (own target) | 0.730 ns slow, 0.438 ns fast (three attempts missed it) | `flow/clock_report.tcl`, run signoff-16 layout and SPEF |
| SRAM clock lead | 0.8 ns planned | 0.725 ns slow, 0.317 ns fast | `flow/clock_report.tcl`, run signoff-16 |

## Status

Closed: the specification, the reference model, the full RTL, the
testbench with all eleven runs bit-exact on the RTL and on the routed
netlist, mutants and coverage, the throughput at window depths 12, 16
and 24, and a placed database that meets the placement slack target and
the window distance (runs place-07, place-14e). Scan on every flop in
eight chains, the clock trees with the SRAM clock pins planned early,
routing without overflow or router marker, the ECO round (repair on the
extracted routed database, then a reroute of the whole design), fill,
GDS and the whole `signoff run` in both modes (run signoff-16), in which
placement, macros, grid, routing, power, IR drop, DRC, LVS, crossings,
equivalence, gate-level simulation, the goals and the constraint checks
pass. RTL freeze, with the frozen outline. `runs/signoff.csv`, written by
`make signoff SIGNOFF_ARGS=--record` (the sign-off command's own record), holds the
figures of run signoff-16.

Open (each is a row of `signoff/pending`, or of the project's own
targets there):

- setup at the slow corner misses by 1.203 ns (449 endpoints) on the
  lane result paths, whose long lane nets load small gates; hold misses
  by 0.086 ns at the fast corner on two scan data pins;
- 238 pins over the slew limit at the slow corner, led by the test_mode
  net to the clock gates' test enables, 10 SRAM data outputs over their
  load limit, 1 antenna net and 22 clock pins over the clock slew limit;
- the cause of most of the setup gap is known and not yet fixed: the
  flow's repairs before routing estimate 1.3 to 2 times less wire load
  than the extraction, so the route stage reports a met design that
  sign-off finds -2.1 ns short (`runs/eco-15.rst`, section 4); the ECO's
  repair now scales its own estimate, the placement, clock tree and
  global routing stages do not yet;
- the register clock skew is 0.730 ns (slow corner, run signoff-16 layout) against the project's own 0.3 ns
  target; three attempts have missed it, the last one holding the clock
  gates beside their registers (run cts-13, not taken), and the late
  tail is on register-tree branches that reach registers placed in the
  north band and the spine;
- every stage has run from the committed files on this host (synthesis
  to routing in runs place-14a to place-14e, the ECO and finishing
  stages in run eco-16), but not in one `make final` from an empty build
  folder;
- the synthesized size is about twice the planned 31,000 cells, which
  the plan records as a corrected planned size.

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
the depth sweep, the flow through placement, `signoff run --early` on the
placed database, the floorplan and scan check, the cell count and the
four-state simulation. `make final` builds the flow from synthesis to
GDS, each stage saved and rerun only when the content of its inputs
changes, with one ECO round between routing and the finishing steps
(`make eco-repair`: clock fanout split, antenna diodes, slew, hold and
setup repair on the routed database, extracted at sign-off's corner
scaling; then `make eco`: every signal wire removed and the design routed
again from a fresh global routing, with two antenna rounds); `make views`
writes the hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF, SDC); `make signoff` runs the whole
`signoff run` and then the project's own checks on the final database
(floorplan and scan targets, window distance, clock latency and skew at
each corner, scan shift, four-state simulation), each of which runs even
when an earlier one fails. `build/` should be a
link to a cache folder.

The block has one level, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

# Howlite-PME

Howlite-PME is the stereo fringe phase-matching engine of an inline 3D
inspection scanner, built as a hard macro in IHP SG13G2 for 135 MHz. It
takes the absolute phase of two rectified camera rows, two pixels a
clock from each camera, matches every left pixel to the right row with
four lanes, checks each match against the reverse match, and sends one
depth point (Z = fB/d) for every left pixel on a 96-bit AXI4-Stream
output. It holds eight 256x64 SRAMs and one search window of
standard-cell flops.

![Placed layout, run place-07](runs/place.png)

RTL freeze is declared at commit `4a6d189`; the RTL last changed in
commit `02973b7`. The placement figures below come from commit `b12d5b2`
(run place-07), the clock tree figures from run cts-07 on that database,
the routing figures from run route-11 (commit `b44094b`), and the
function figures from CI on commit `ba58ef8` (7 of 7 steps pass). The design is **not signed
off**: detailed routing had not finished when these figures were taken,
so no final database, GDS or whole `signoff run` exists. `signoff run`
has been made for the function checks (lock, design, bench, coverage,
mutants), the early constraint checks, the size check and the crossing
check on the placed netlist. No SIGNOFF PASS exists yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.407 ns, placement within -0.37 ns | WNS -0.074 ns, TNS -0.64 ns after placement, ideal clocks (place-07); -0.12 ns after the clock tree (cts-07); -0.94 ns estimated after global routing (route-11) | runs place-07, cts-07, route-11 |
| Row pair rate, sustained workload | 600 cycles | 546 cycles (WINDOW_DEPTH 12) | bench `workload` |
| Row pair rate, 400 invalid columns | 600 cycles | 580 cycles | bench `invalid` |
| Row pair rate, depths 12 / 16 / 24 | 600 cycles | 546 / 544 / 542 | `tests/depth_sweep.sh` |
| Points bit-exact against the model | all runs | 11 of 11 runs | bench |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | `signoff --only coverage` |
| Synthesized cells | about 31,000 planned, 62,000 ceiling | 58,296 with SRAMs and abc buffers at RTL freeze; signoff's size check passes (58,288) | `tests/check_cells.sh`, `signoff --only size` |
| Outline | 1.6:1, long edge south, 53% | frozen: die 2,165.280 x 1,353.240 um (2.930 mm2), core 2,145.120 x 1,330.560 um, 52.99% | RTL freeze |
| Window flop to comparator | 250 um | 59.1 um | run place-07 |
| Scan shift through eight chains | every chain | 8 of 8 pass on the placed netlist of run place-03; not run on a final netlist | `make scan-shift` |
| Hold, fast corner | 0 ns | +0.05 ns after the clock tree (cts-07); -0.35 ns estimated after global routing, on a scan path (route-11) | runs cts-07, route-11 |
| Clock skew, registers | 0.3 ns | 0.806 ns slow, 0.671 ns fast (own script) | run cts-07 |
| SRAM clock lead | 0.8 ns planned | 0.778 ns slow, 0.395 ns fast | run cts-07 |
| Global routing overflow | 0 | 0 | run route-11 |
| Static IR drop | 3% | not measured yet | |
| Router markers | 0 | 4 from iteration 25 to 45; the run did not end | run route-11 |
| DRC, LVS, antenna | clean | not run yet | |

## Status

Closed: the specification, the reference model, the full RTL, the
testbench with all eleven runs bit-exact, mutants and coverage, the
throughput at window depths 12, 16 and 24, and a placed database on the
designed floorplan that meets the placement slack target and the window
distance (run place-07).

Closed as well: scan on every flop in eight chains, the clock trees
with the SRAM clock pins at the planned lead, global routing without
overflow, the crossing schemes (the crossing check passes on the placed
netlist), the size check, and RTL freeze with the frozen outline. The
stages after routing are written as content-stamped make targets
(`make final`, `make views`, `make signoff`) but have not yet run to
the end.

Open (each is a row of `signoff/pending`):

- detailed routing of run route-11 kept 4 markers from its 25th to its
  45th iteration, beside double-spaced clock nets in the window cluster,
  and did not end within the session, so the final stage, fill, GDS, the hand-off views and the
  whole `signoff run` in both modes and corners have not run; every
  check that needs a final database stands open;
- setup after global routing is estimated at -0.94 ns on the left row
  writer's beat-maximum path, and hold at -0.35 ns on scan paths; the
  repair on the routed database (`flow/eco.tcl`) is written but not run;
- the register clock skew is 0.806 ns against the 0.3 ns target;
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
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command, which CI runs, is

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the depth sweep, the flow through placement, `signoff run --early` on the
placed database, the floorplan and scan check, the cell count and the
four-state simulation. `make final` builds the flow from synthesis to
GDS, each stage saved and rerun only when the content of its inputs
changes; `make views` writes the hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF, SDC); `make signoff` runs the whole
`signoff run` and then the project's own checks on the final database
(floorplan and scan targets, window distance, clock latency and skew at
each corner, scan shift, four-state simulation). `build/` should be a
link to a cache folder.

The block has one level, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

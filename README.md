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

The placement figures below come from commit `b12d5b2` (run place-07),
the function figures from the CI run named in the last column. The design is **not signed off**:
the flow stops after placement, and `signoff run` has been made only
for the function checks (lock, design, bench, coverage, mutants) and the
early constraint checks. No SIGNOFF PASS exists yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 7.407 ns, placement within -0.37 ns | WNS -0.074 ns, TNS -0.64 ns after placement, ideal clocks | run place-07 |
| Row pair rate, sustained workload | 600 cycles | 546 cycles (WINDOW_DEPTH 12) | bench `workload` |
| Row pair rate, 400 invalid columns | 600 cycles | 580 cycles | bench `invalid` |
| Row pair rate, depths 12 / 16 / 24 | 600 cycles | 546 / 544 / 542 | `tests/depth_sweep.sh` |
| Points bit-exact against the model | all runs | 11 of 11 runs | bench |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | `signoff --only coverage` |
| Synthesized cells | about 31,000 planned, 62,000 ceiling | 58,120 with SRAMs and abc buffers | run place-03 |
| Outline | 1.6:1, long edge south, 53% | die 2,159.04 x 1,349.46 um, 53.1% | run place-03 |
| Window flop to comparator | 250 um | 59.1 um | run place-07 |
| Scan shift through eight chains | every chain | 8 of 8 pass (7 x 947-948 clk, 190 pclk) | `make scan-shift`, place-03 |
| Hold, fast corner | 0 ns | -0.23 ns at 393 SRAM inputs only, ideal clocks | run place-03 |
| Static IR drop | 3% | not measured yet | |
| DRC, LVS, antenna | clean | not run yet | |

## Status

Closed: the specification, the reference model, the full RTL, the
testbench with all eleven runs bit-exact, mutants and coverage, the
throughput at window depths 12, 16 and 24, and a placed database on the
designed floorplan that meets the placement slack target and the window
distance (run place-07).

Open (each is a row of `signoff/pending`):

- clock tree, routing, GDS and every layout, deck and final-netlist
  check are not built yet, so IR drop, DRC, LVS and antennas are
  unmeasured and hold is known only with ideal clocks (393 SRAM input
  pins short by up to 0.23 ns at the fast corner); the crossing schemes
  are not listed;
- the synthesized size is about twice the planned 31,000 cells, which
  the plan records as a corrected planned size;
- RTL freeze is not declared.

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
four-state simulation. `make place` builds the flow to placement;
`make scan-shift` writes the placed netlist and shifts a random pattern
through every chain. `build/` should be a link to a cache folder.

The block has one level, so the flat timing across a hierarchy that the
requirements ask of a partitioned design does not apply.

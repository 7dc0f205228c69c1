#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Four-state reset check of a netlist in Icarus
# ============================================================================
set -euo pipefail

netlist=${1:-build/flow/results/1_synth.v}
work=build/four_state
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FOUR-STATE FAIL missing $file"
    exit 1
  fi
done
command -v iverilog >/dev/null || { echo "FOUR-STATE FAIL iverilog not found"; exit 1; }

mkdir -p "$work"
iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s four_state_tb \
  tests/four_state_tb.sv "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "FOUR-STATE FAIL compile"; exit 1; }

timeout 600 vvp -n "$work/sim" >"$work/sim.log" 2>&1 || true
tail -5 "$work/sim.log"
grep -q "^FOUR-STATE PASS" "$work/sim.log"

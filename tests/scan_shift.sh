#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ============================================================================
set -uo pipefail

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: bash tests/scan_shift.sh NETLIST [CHAINS_REPORT]"
  fail "bad arguments"
fi

# inputs
netlist=$(readlink -f "$1" 2>/dev/null) || fail "cannot resolve $1"
report=
if [ $# -eq 2 ]; then
  report=$(readlink -f "$2" 2>/dev/null) || fail "cannot resolve $2"
fi
cd "$(dirname "$0")/.." || fail "no repository root"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

for file in "$netlist" ${report:+"$report"} "$liberty" "$cell_models" "$primitives" \
            "$sram_model" "$sram_core" tests/scan_shift_tb.sv tests/scan_shift_check.py; do
  [ -s "$file" ] || fail "missing or empty $file"
done
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

work=build/scan/$(basename "$netlist" .v)
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/trace.json "$work"/observed.txt "$work"/cycles.txt

# static trace of the chains
echo "=== trace $netlist"
timeout 300 python3 tests/scan_shift_check.py trace \
  --liberty "$liberty" --netlist "$netlist" ${report:+--chains-report "$report"} \
  --output "$work/trace.json" --stimulus "$work/stimulus.txt" --cycles "$work/cycles.txt" \
  || fail "trace did not complete"
cycles=$(cat "$work/cycles.txt")

# Icarus with the kit models
echo "=== simulate $cycles shift cycles"
timeout 60 python3 tests/scan_shift_check.py models "$cell_models" "$work/cells.v" \
  || fail "cell models not prepared"
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$netlist" "$work/cells.v" "$primitives" "$sram_model" "$sram_core" \
  >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "compile (exit $status), see $work/compile.log"
fi

start=$SECONDS
timeout 900 vvp -n "$work/sim" +cycles="$cycles" \
  +stimulus="$work/stimulus.txt" +observed="$work/observed.txt" >"$work/sim.log" 2>&1
status=$?
echo "  simulation exit $status after $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -q "^SIM DONE" "$work/sim.log"; then
  tail -20 "$work/sim.log"
  fail "simulation did not complete, see $work/sim.log"
fi

# per-chain result
echo "=== result"
python3 tests/scan_shift_check.py verdict \
  --trace "$work/trace.json" --stimulus "$work/stimulus.txt" --observed "$work/observed.txt"
status=$?
case $status in
  0) exit 0 ;;
  1) exit 1 ;;
  *) fail "result check did not complete" ;;
esac

#!/usr/bin/env bash
# ============================================================================
# depth_sweep.sh  Sustained workload at window depths 12, 16, 24
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

depths=(12 16 24)
work=build/bench
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0

fail() {
  echo "DEPTH SWEEP FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in rtl/howlite.sv tb/howlite_tb.sv tests/cases/workload/points.hex \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -Eq 'parameter +int +WINDOW_DEPTH *= *[0-9]+' rtl/howlite.sv ||
  fail "no WINDOW_DEPTH parameter in rtl/howlite.sv"

mkdir -p "$work"

# The kit model of the clock gate is a UDP, so a behavioural one is used.
cat > "$work/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build and run each depth
# ----------------------------------------------------------------------------

for depth in "${depths[@]}"; do
  folder=$work/depth$depth
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # -G reaches only the top module, which is the bench, so the top's default is set in a copy
  sed -E "s/(parameter +int +WINDOW_DEPTH *= *)[0-9]+/\1$depth/" rtl/howlite.sv > "$folder/rtl/howlite.sv"
  sources=("$folder/rtl/howlite.sv")
  for file in rtl/*.sv; do
    [ "$(basename "$file")" = howlite.sv ] || sources+=("$file")
  done

  if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
         -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -O1 \
         --top-module howlite_tb -Mdir "$folder/obj" -Irtl \
         tb/howlite_tb.sv "${sources[@]}" "$work/sg13g2_slgcp_1.v" \
         "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$folder/build.log" 2>&1; then
    grep -m 3 '%Error' "$folder/build.log" || tail -5 "$folder/build.log"
    fail "build at depth $depth, see $folder/build.log"
  fi

  log=$folder/workload.log
  status=0
  timeout 300 "$folder/obj/Vhowlite_tb" +verilator+seed+1 +test=workload +period_ns=7.407 > "$log" 2>&1 || status=$?
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -1 || true)
  built=$(sed -n 's/^WINDOW_DEPTH \([0-9]*\)$/\1/p' "$log" | head -1)
  cycles=$(sed -n 's/^FIGURE row_cycles \([0-9]*\)$/\1/p' "$log" | tail -1)

  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    grep -m 5 -E '^ERROR|%Error' "$log" || true
    echo "depth $depth: workload failed (exit $status, last line '$verdict'), see $log"
    failed=1
    continue
  fi
  if [ "$built" != "$depth" ]; then
    echo "depth $depth: WINDOW_DEPTH reads '$built'"
    failed=1
    continue
  fi
  if [ -z "$cycles" ]; then
    echo "depth $depth: no row_cycles figure in $log"
    failed=1
    continue
  fi
  echo "FIGURE row_cycles_d$depth $cycles"
done

if [ "$failed" -ne 0 ]; then
  echo "DEPTH SWEEP FAIL"
  exit 1
fi
echo "DEPTH SWEEP PASS"

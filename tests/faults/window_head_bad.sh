#!/usr/bin/env bash
# ============================================================================
# window_head_bad.sh  Window head check against a forced headless window
# ============================================================================
# Builds the RTL bench with the window head check and a fault that holds the
# head slot at 0 in the middle of a pass, then expects the check to stop the
# workload run for that reason.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/faults/window_head
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool $tool"; exit 1; }
done
for file in "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# The kit model of the clock gate is a UDP, so a behavioural one is used.
cat > "$work/sg13g2_slgcp_1.v" <<'VERILOG'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG

if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       -Wno-UNOPTFLAT -DFUNCTIONAL -DHOWLITE_WINDOW_CHECK --x-initial unique --x-assign unique \
       -j "${JOBS:-4}" -O1 --top-module howlite_tb -Mdir "$work/obj" -Irtl \
       tb/howlite_tb.sv rtl/*.sv tests/faults/window_head_bad.sv "$work/sg13g2_slgcp_1.v" \
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi

timeout 120 "$work/obj/Vhowlite_tb" +verilator+seed+1 +test=workload +period_ns=7.407 > "$work/workload.log" 2>&1
grep -E '^(FAULT|ERROR|BENCH)' "$work/workload.log" | head -5

if ! grep -q '^FAULT head slot held at 0' "$work/workload.log"; then
  echo "the fault was never applied"
  exit 1
fi
if ! grep -q 'window captures slots [01]* with no head slot' "$work/workload.log" \
   || ! grep -q '^BENCH FAIL$' "$work/workload.log"; then
  echo "the window head check passed a window without a head slot"
  exit 1
fi
echo "window head check failed as expected"

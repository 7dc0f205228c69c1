#!/usr/bin/env bash
# ============================================================================
# row_count_reset_bad.sh  Row count crossing check against the unmasked crossing
# ============================================================================
# Builds the RTL bench with the row count crossing check and the configuration
# crossing as it was before the alive mask, then expects the reset_core run to
# fail because ROW_COUNT read a value that the count never had.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/faults/row_count_reset
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool $tool"; exit 1; }
done
for file in "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            tests/faults/row_count_reset_bad.sv; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# The design's own crossing is left out for the old one.
sources=()
for file in rtl/*.sv; do
  [ "$file" = rtl/howlite_config_cdc.sv ] || sources+=("$file")
done
if [ ${#sources[@]} -eq 0 ] || [ ! -f rtl/howlite_config_cdc.sv ]; then
  echo "rtl/howlite_config_cdc.sv not found among the RTL files"
  exit 1
fi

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
       -Wno-UNOPTFLAT -DFUNCTIONAL -DHOWLITE_WINDOW_CHECK -DHOWLITE_CROSSING_CHECK \
       --x-initial unique --x-assign unique -j "${JOBS:-4}" -O1 --top-module howlite_tb \
       -Mdir "$work/obj" -Irtl \
       tb/howlite_tb.sv "${sources[@]}" tests/faults/row_count_reset_bad.sv "$work/sg13g2_slgcp_1.v" \
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi

log=$work/reset_core.log
timeout 120 "$work/obj/Vhowlite_tb" +verilator+seed+1 +test=reset_core +period_ns=7.407 > "$log" 2>&1 < /dev/null
grep -m 3 '^ERROR' "$log"
grep -E '^(row count crossing|errors|BENCH)' "$log"

# Every error must be a wrong ROW_COUNT read, and the check must have counted them.
summary=$(grep '^row count crossing forced samples' "$log")
if [ -z "$summary" ]; then
  echo "the row count crossing check did not run"
  exit 1
fi
wrong=$(sed -n 's/.*wrong reads \([0-9]*\)$/\1/p' <<< "$summary")
errors=$(sed -n 's/^errors: \([0-9]*\)$/\1/p' "$log")
if ! grep -q '^ERROR at .*ROW_COUNT reads [0-9]* across a core reset from' "$log" \
   || [ "${wrong:-0}" -eq 0 ] || [ "${errors:-0}" != "$wrong" ] \
   || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" != "BENCH FAIL" ]; then
  echo "the row count crossing check did not fail on the unmasked crossing alone"
  exit 1
fi
echo "row count crossing check failed as expected, $wrong wrong reads"

#!/usr/bin/env bash
# ============================================================================
# set_taken_bad.sh  Config run against a row pair that never holds its set
# ============================================================================
# Copies the RTL with the row pair controller's set-taken flag never set, so
# that a row pair takes the held set again at its second first beat, then
# expects the config run to fail on the points of frame 1, the first frame
# whose first beats come one stream at a time with a second set between.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/faults/set_taken
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
control=howlite_row_pair_ctrl.sv
taken='set_taken\[index\] <= 1'"'"'b1;'
never='set_taken[index] <= 1'"'"'b0;'

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool $tool"; exit 1; }
done
for file in "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "rtl/$control" tb/howlite_tb.sv tests/cases/config/points.hex; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp -R -L rtl "$work/rtl" || { echo "cannot copy rtl"; exit 1; }
if [ "$work/rtl/$control" -ef "rtl/$control" ]; then
  echo "the copy of $control is the original file"
  exit 1
fi

# Fault
sed -i "s/$taken/$never/" "$work/rtl/$control"
if cmp -s "rtl/$control" "$work/rtl/$control"; then
  echo "the set of set_taken was not found in rtl/$control"
  exit 1
fi
if [ "$(diff "rtl/$control" "$work/rtl/$control" | grep -c '^>')" -ne 1 ] \
   || [ "$(grep -c "set_taken\[index\] *<= 1'b1" "$work/rtl/$control")" -ne 0 ]; then
  echo "the fault did not change exactly the one set of set_taken"
  exit 1
fi
diff "rtl/$control" "$work/rtl/$control"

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
       -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
       -j "${JOBS:-4}" -O1 --top-module howlite_tb -Mdir "$work/obj" -I"$work/rtl" \
       tb/howlite_tb.sv "$work"/rtl/*.sv "$work/sg13g2_slgcp_1.v" \
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi

log=$work/config.log
timeout 120 "$work/obj/Vhowlite_tb" +verilator+seed+1 +test=config +period_ns=7.407 > "$log" 2>&1 < /dev/null
grep -E '^(ERROR|BENCH|point beats)' "$log" | head -6

if ! grep -q '^BENCH FAIL$' "$log"; then
  echo "the config run did not fail with the set-taken flag never set"
  exit 1
fi
# Every error must be a wrong point, the first in frame 1 (row pairs 4 to 7).
if grep '^ERROR' "$log" | grep -v -q ': point beat [0-9]* (row pair [0-9]*, beat [0-9]*): expected'; then
  echo "the config run failed for another reason"
  exit 1
fi
if ! grep -m 1 '^ERROR' "$log" | grep -q '(row pair [4-7], beat'; then
  echo "the first wrong point is not in frame 1"
  exit 1
fi
echo "config run failed as expected on the points of frame 1"

#!/usr/bin/env bash
# ============================================================================
# long_frame.sh  Row numbers over a frame of 4,100 row pairs
# ============================================================================
set -uo pipefail

fail() {
  echo "LONG FRAME FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

# Optional RTL and work folders, from the caller's directory
rtl=${1:-}
work=${2:-}
if [ -n "$rtl" ]; then
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  rtl=$(cd "$rtl" && pwd)
fi
if [ -n "$work" ]; then
  mkdir -p "$work" || fail "cannot create $work"
  work=$(cd "$work" && pwd)
fi

cd "$(dirname "$0")/.." || fail "no repository"
rtl=${rtl:-$PWD/rtl}
work=${work:-$PWD/build/long_frame}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
min_row_pairs=4097

for tool in verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in tests/long_frame_tb.sv "$rtl/howlite.sv" "$rtl/howlite_row_pair_ctrl.sv" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work/obj"
mkdir -p "$work" || fail "cannot create $work"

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

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$SECONDS
if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
       -j "${JOBS:-3}" -O3 --top-module long_frame_tb -Mdir "$work/obj" -I"$rtl" \
       tests/long_frame_tb.sv "$rtl"/*.sv "$work/sg13g2_slgcp_1.v" \
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
       "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  fail "build, see $work/build.log"
fi
[ -x "$work/obj/Vlong_frame_tb" ] || fail "no bench binary in $work/obj"
build_seconds=$((SECONDS - start))
echo "build ${build_seconds} s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$work/run.log
start=$SECONDS
status=0
timeout 300 "$work/obj/Vlong_frame_tb" +verilator+seed+1 > "$log" 2>&1 < /dev/null || status=$?
run_seconds=$((SECONDS - start))
echo "run ${run_seconds} s"

# The first failure decides, whatever was printed after it.
first_failure=$(grep -m 1 '^FAIL ' "$log")
[ -z "$first_failure" ] || fail "${first_failure#FAIL }"
[ "$status" -ne 124 ] || fail "time-out after ${run_seconds} s, see $log"
verdict=$(grep '^PASS ' "$log")
if [ "$status" -ne 0 ] || [ "$(grep -c '^PASS ' "$log")" -ne 1 ] || grep -q '%Error' "$log"; then
  tail -5 "$log"
  fail "bench exit $status without a verdict, see $log"
fi

# The pass line must cover a row pair with bit 12 of its row number set.
pattern='^PASS ([0-9]+) row pairs, [0-9]+ point beats, frame ([0-9]+) clk cycles, ([0-9]+) in all$'
[[ $verdict =~ $pattern ]] || fail "unreadable verdict '$verdict'"
row_pairs=${BASH_REMATCH[1]}
frame_cycles=${BASH_REMATCH[2]}
all_cycles=${BASH_REMATCH[3]}
[ "$row_pairs" -ge "$min_row_pairs" ] || fail "only $row_pairs row pairs, $min_row_pairs needed"

echo "LONG FRAME PASS $row_pairs row pairs, frame $frame_cycles clk cycles, $all_cycles simulated," \
     "build ${build_seconds} s, run ${run_seconds} s"

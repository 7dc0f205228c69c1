#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of the howlite block
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# RTL bench with the window head and row count crossing checks, over every
# run of design.json
window_check() {
  local work=build/ci/window_check
  local sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local runs args name log verdict
  local status=0

  for file in "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "missing $file"; return 1; }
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

  if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
         -Wno-UNOPTFLAT -DFUNCTIONAL -DHOWLITE_WINDOW_CHECK -DHOWLITE_CROSSING_CHECK \
         --x-initial unique --x-assign unique -j 4 -O1 --top-module howlite_tb -Mdir "$work/obj" -Irtl \
         tb/howlite_tb.sv rtl/*.sv "$work/sg13g2_slgcp_1.v" \
         "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
         > "$work/build.log" 2>&1; then
    grep -m 3 '%Error' "$work/build.log" || tail -5 "$work/build.log"
    echo "bench build failed"
    return 1
  fi

  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || return 1
  [ -n "$runs" ] || { echo "design.json lists no bench runs"; return 1; }
  while read -r args; do
    name=$(tr -d '+' <<< "$args" | tr ' ' ',')
    log=$work/$name.log
    timeout 120 "$work/obj/Vhowlite_tb" +verilator+seed+1 $args +period_ns=7.407 > "$log" 2>&1 < /dev/null
    verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
      grep -m 5 -E '^ERROR|%Error' "$log"
      echo "$name: failed, see $log"
      status=1
    else
      echo "$name: $(grep '^window captures' "$log")"
      grep '^row count crossing' "$log" | sed "s/^/$name: /"
    fi
  done <<< "$runs"

  # The crossing check runs inside reset_core, so a list without it judged nothing.
  if ! grep -q '^row count crossing' "$work"/*.log; then
    echo "no run printed the row count crossing summary"
    status=1
  fi
  return $status
}

# Every fault under tests/faults on this run's build, each within four
# minutes. Faults whose default inputs lie elsewhere get them here, and a
# fault that CI cannot serve is left out with its reason.
flow_faults() {
  local ci=build/flow/ci
  local -A inputs=(
    [clock_report_bad]="$ci/global_place.odb"
    [pin_order_swapped]="$ci/global_place.odb"
    [four_state_bad]="$ci/synth.v"
  )
  local -A left_out=(
    [check_views_bad]="needs the views of a finished layout, which CI does not build"
  )
  local script name start status=0

  for script in tests/faults/*.sh; do
    name=$(basename "$script" .sh)
    if [ -n "${left_out[$name]:-}" ]; then
      echo "$name: left out, ${left_out[$name]}"
      continue
    fi
    start=$SECONDS
    if timeout 240 bash "$script" ${inputs[$name]:-} > "build/ci/fault_$name.log" 2>&1 < /dev/null; then
      echo "$name: failed as expected ($((SECONDS - start)) s)"
    else
      tail -10 "build/ci/fault_$name.log"
      echo "$name: the fault was not seen ($((SECONDS - start)) s), see build/ci/fault_$name.log"
      status=1
    fi
  done
  return $status
}

# model and sign-off function checks
step model_selftest   python3 model/howlite_model.py --selftest
step signoff_function signoff run signoff/howlite.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/ci_function
step depth_sweep      bash tests/depth_sweep.sh
step window_check     window_check
step long_frame       bash tests/long_frame.sh

# flow through global placement, with the floorplan and scan check
step pin_order        python3 flow/gen_pin_order.py --check
step flow_place       bash flow/ci_place.sh
step signoff_early    signoff run signoff/howlite.toml --early build/flow/ci/global_place.odb -j 8 --out build/signoff/ci_early
step cell_count       bash tests/check_cells.sh build/flow/ci/reports/ihp-sg13g2/howlite/base/synth_stat.txt
step four_state       bash tests/four_state.sh build/flow/ci/synth.v
step flow_faults      flow_faults

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

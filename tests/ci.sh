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

# model and sign-off function checks
step model_selftest   python3 model/howlite_model.py --selftest
step signoff_function signoff run signoff/howlite.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step depth_sweep      bash tests/depth_sweep.sh

# flow through global placement, with the floorplan and scan check
step pin_order        python3 flow/gen_pin_order.py --check
step flow_place       bash flow/ci_place.sh
step signoff_early    signoff run signoff/howlite.toml --early build/flow/ci/global_place.odb -j 8 --out build/signoff/ci_early
step cell_count       bash tests/check_cells.sh build/flow/ci/reports/ihp-sg13g2/howlite/base/synth_stat.txt
step four_state       bash tests/four_state.sh build/flow/ci/synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

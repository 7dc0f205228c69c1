#!/usr/bin/env bash
# ============================================================================
# sdc_unmatched.sh  CI placement check against an SDC port that matches nothing
# ============================================================================
# The func constraints gain the command of sdc_unmatched.sdc, whose get_ports
# finds no port. OpenSTA only warns, so flow/ci_place.sh must fail on it.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/ci/global_place.odb}
report=${2:-build/flow/ci/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}
work=build/faults/sdc_unmatched

rm -rf "$work"
mkdir -p "$work"
cat constraints/func.sdc tests/faults/sdc_unmatched.sdc > "$work/func.sdc"

ODB=$database SDC=$work/func.sdc FLOORPLAN_REPORT=$report BUILD=$work \
  bash flow/ci_place.sh > "$work/ci_place.log" 2>&1
status=$?
grep -E "^CI PLACE|STA-0366" "$work/ci_place.log"

if [ "$status" -eq 0 ]; then
  echo "ci_place.sh passed an SDC port that matches nothing"
  exit 1
fi
if ! grep -q "port 's_left_tkeep' not found" "$work/ci_place.log" \
   || ! grep -q "^CI PLACE FAIL: an SDC command matches nothing$" "$work/ci_place.log"; then
  echo "ci_place.sh failed for another reason, see $work/ci_place.log"
  exit 1
fi
echo "ci_place.sh failed as expected"

#!/usr/bin/env bash
# ============================================================================
# supply_open.sh  CI placement check against an open supply pin
# ============================================================================
# supply_open.tcl disconnects the VDD pin of the first standard cell, so the
# supply check of flow/ci_place.sh must count one open pin and name it.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/ci/global_place.odb}
report=${2:-build/flow/ci/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}
work=build/faults/supply_open

[ -s "$database" ] || { echo "missing $database"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
if ! GOOD_ODB=$database BAD_ODB=$work/bad.odb \
     openroad -no_init -exit tests/faults/supply_open.tcl > "$work/fault.log" 2>&1 \
   || [ ! -s "$work/bad.odb" ]; then
  tail -5 "$work/fault.log"
  echo "no faulty database written"
  exit 1
fi
grep "^FAULT" "$work/fault.log"

ODB=$work/bad.odb FLOORPLAN_REPORT=$report BUILD=$work \
  bash flow/ci_place.sh > "$work/ci_place.log" 2>&1
status=$?
grep -E "^(CI PLACE|SUPPLY)" "$work/ci_place.log"

if [ "$status" -eq 0 ]; then
  echo "ci_place.sh passed an open supply pin"
  exit 1
fi
opened=$(sed -n "s/^FAULT VDD of \(.*\) disconnected$/\1/p" "$work/fault.log")
if ! grep -q -F -x "SUPPLY OPEN $opened/VDD" "$work/ci_place.log" \
   || ! grep -q "^SUPPLY OPEN PINS 1$" "$work/ci_place.log" \
   || ! grep -q "^CI PLACE FAIL: macro, supply or session check$" "$work/ci_place.log"; then
  echo "ci_place.sh failed for another reason, see $work/ci_place.log"
  exit 1
fi
echo "ci_place.sh failed as expected"

#!/usr/bin/env bash
# ============================================================================
# macro_orientation.sh  CI placement check against an SRAM in R180
# ============================================================================
# macro_orientation.tcl turns one disparity SRAM to R180 in place, which
# no floorplan tier uses, so the macro check of flow/ci_place.sh must name it.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/ci/global_place.odb}
report=${2:-build/flow/ci/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}
work=build/faults/macro_orientation

[ -s "$database" ] || { echo "missing $database"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
if ! GOOD_ODB=$database BAD_ODB=$work/bad.odb \
     openroad -no_init -exit tests/faults/macro_orientation.tcl > "$work/fault.log" 2>&1 \
   || [ ! -s "$work/bad.odb" ]; then
  tail -5 "$work/fault.log"
  echo "no faulty database written"
  exit 1
fi
grep "^FAULT" "$work/fault.log"

ODB=$work/bad.odb FLOORPLAN_REPORT=$report BUILD=$work \
  bash flow/ci_place.sh > "$work/ci_place.log" 2>&1
status=$?
grep -E "^(CI PLACE|MACRO)" "$work/ci_place.log"

if [ "$status" -eq 0 ]; then
  echo "ci_place.sh passed an SRAM in R180"
  exit 1
fi
if ! grep -q "^MACRO ILLEGAL u_disp1/u_macro FIRM R180$" "$work/ci_place.log" \
   || ! grep -q "^CI PLACE FAIL: macro, supply or session check$" "$work/ci_place.log"; then
  echo "ci_place.sh failed for another reason, see $work/ci_place.log"
  exit 1
fi
echo "ci_place.sh failed as expected"

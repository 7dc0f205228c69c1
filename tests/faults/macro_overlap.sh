#!/usr/bin/env bash
# ============================================================================
# macro_overlap.sh  CI placement check against two overlapping SRAMs
# ============================================================================
# macro_overlap.tcl moves one row buffer SRAM half a macro onto its
# neighbour, so the macro check of flow/ci_place.sh must name the pair.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/ci/global_place.odb}
report=${2:-build/flow/ci/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}
work=build/faults/macro_overlap

[ -s "$database" ] || { echo "missing $database"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
if ! GOOD_ODB=$database BAD_ODB=$work/bad.odb \
     openroad -no_init -exit tests/faults/macro_overlap.tcl > "$work/fault.log" 2>&1 \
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
  echo "ci_place.sh passed overlapping SRAMs"
  exit 1
fi
if ! grep -q -E "^MACRO ILLEGAL u_rowbuf_(left0/u_macro overlaps u_rowbuf_right0|right0/u_macro overlaps u_rowbuf_left0)/u_macro$" \
       "$work/ci_place.log" \
   || ! grep -q "^CI PLACE FAIL: macro, supply or session check$" "$work/ci_place.log"; then
  echo "ci_place.sh failed for another reason, see $work/ci_place.log"
  exit 1
fi
echo "ci_place.sh failed as expected"

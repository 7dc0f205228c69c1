#!/usr/bin/env bash
# ============================================================================
# sdc_no_output_delay.sh  CI placement check against an unconstrained output
# ============================================================================
# The func constraints lose m_point_tlast from the stream outputs, so the
# port has no output delay and is an unconstrained endpoint. A copy is edited
# rather than kept, so that the fault follows the constraints.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/ci/global_place.odb}
report=${2:-build/flow/ci/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}
work=build/faults/sdc_no_output_delay

rm -rf "$work"
mkdir -p "$work"
sed -E '/^set stream_outputs/,/\]$/s/ m_point_tlast( |\})/\1/' constraints/func.sdc > "$work/func.sdc"
if cmp -s constraints/func.sdc "$work/func.sdc"; then
  echo "m_point_tlast is no longer in the stream outputs of constraints/func.sdc"
  exit 1
fi

ODB=$database SDC=$work/func.sdc FLOORPLAN_REPORT=$report BUILD=$work \
  bash flow/ci_place.sh > "$work/ci_place.log" 2>&1
status=$?
grep -E "^CI PLACE|^Warning: There" "$work/ci_place.log"

if [ "$status" -eq 0 ]; then
  echo "ci_place.sh passed an output without a delay"
  exit 1
fi
if ! grep -A1 "^Warning: There is 1 unconstrained endpoint\.$" "$work/ci_place.log" | grep -q "^  m_point_tlast$" \
   || ! grep -q "^CI PLACE FAIL: check_setup reports unconstrained or unclocked objects in func$" "$work/ci_place.log"; then
  echo "ci_place.sh failed for another reason, see $work/ci_place.log"
  exit 1
fi
echo "ci_place.sh failed as expected"

#!/usr/bin/env bash
# ============================================================================
# check_cells.sh  Synthesized cell count against the block's ceiling
# ============================================================================
set -euo pipefail

report=${1:-build/flow/ci/reports/ihp-sg13g2/howlite/base/synth_stat.txt}
ceiling=${2:-62000}

if [ ! -f "$report" ]; then
  echo "CELL COUNT FAIL: missing $report"
  exit 1
fi

# total of the design hierarchy section, SRAM macros included
cells=$(awk '/=== design hierarchy ===/ {found = 1} found && / cells$/ {print $1; exit}' "$report")
if ! [[ "$cells" =~ ^[0-9]+$ ]]; then
  echo "CELL COUNT FAIL: no cell total in $report"
  exit 1
fi

echo "synthesized cells $cells, ceiling $ceiling"
if [ "$cells" -gt "$ceiling" ]; then
  echo "CELL COUNT FAIL"
  exit 1
fi
echo "CELL COUNT PASS"

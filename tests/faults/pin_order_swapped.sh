#!/usr/bin/env bash
# ============================================================================
# pin_order_swapped.sh  Floorplan check against a pin order with a swap
# ============================================================================
# Swaps s_left_tdata[0] and s_left_tdata[1] in a copy of flow/howlite.pins,
# so flow/check_floorplan.tcl must fail on a correctly placed database and
# name both pins.
set -uo pipefail

cd "$(dirname "$0")/../.."

database=${1:-build/flow/place.odb}
report=$(dirname "$database")/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt
[ -s "$database" ] || { echo "missing $database"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - flow/howlite.pins "$work/swapped.pins" <<'PY'
import sys
first, second = "s_left_tdata[0]", "s_left_tdata[1]"
lines = open(sys.argv[1]).read().split("\n")
rows = [number for number, line in enumerate(lines) if line.split()[4:5] in ([first], [second])]
if len(rows) != 2:
    sys.exit(f"{sys.argv[1]}: expected one line each for {first} and {second}")
for number in rows:
    fields = lines[number].split()
    swapped = second if fields[4] == first else first
    lines[number] = lines[number].replace(fields[4], swapped.ljust(len(fields[4])), 1)
open(sys.argv[2], "w").write("\n".join(lines))
PY
[ -s "$work/swapped.pins" ] || { echo "no swapped pin order written"; exit 1; }

PIN_ORDER="$work/swapped.pins" ODB="$database" FLOORPLAN_REPORT="$report" \
  openroad -no_init -exit flow/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
grep -E "^(FAIL|CHECK)" "$work/check.log"

if [ "$status" -eq 0 ]; then
  echo "check_floorplan.tcl passed a pin order with two pins swapped"
  exit 1
fi
for pin in 'tdata\[0\]' 'tdata\[1\]'; do
  if ! grep -q "^FAIL pins/order  *s_left_$pin " "$work/check.log"; then
    echo "check_floorplan.tcl failed without naming s_left_$pin"
    exit 1
  fi
done
echo "check_floorplan.tcl failed as expected"

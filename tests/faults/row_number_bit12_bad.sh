#!/usr/bin/env bash
# ============================================================================
# row_number_bit12_bad.sh  Long frame test against row number bit 12 at 0
# ============================================================================
# Copies the RTL with bit 12 of the row pair counter held at 0, then expects
# the long frame test to stop at row pair 4,096 on a wrong row number.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/faults/row_number_bit12
control=howlite_row_pair_ctrl.sv
increment='next_row <= bank_first\[index\] ? 16'"'"'d1 : next_row + 16'"'"'d1;'
forced='next_row <= bank_first[index] ? 16'"'"'d1 : (next_row + 16'"'"'d1) \& 16'"'"'hEFFF;'

for file in tests/long_frame.sh "rtl/$control"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp -R -L rtl "$work/rtl" || { echo "cannot copy rtl"; exit 1; }
if [ "$work/rtl/$control" -ef "rtl/$control" ]; then
  echo "the copy of $control is the original file"
  exit 1
fi

# Fault
sed -i "s/$increment/$forced/" "$work/rtl/$control"
if cmp -s "rtl/$control" "$work/rtl/$control"; then
  echo "the increment of next_row was not found in rtl/$control"
  exit 1
fi
if [ "$(diff "rtl/$control" "$work/rtl/$control" | grep -c '^>')" -ne 1 ] \
   || ! grep -q "16'hEFFF" "$work/rtl/$control"; then
  echo "the fault did not change exactly the next_row increment"
  exit 1
fi
diff "rtl/$control" "$work/rtl/$control"

# Long frame test on the copy
output=$(bash tests/long_frame.sh "$work/rtl" "$work/run" 2>&1 < /dev/null)
status=$?
echo "$output"

verdict=$(grep '^LONG FRAME ' <<< "$output" | tail -1)
if [ "$status" -eq 0 ] || [[ $verdict != "LONG FRAME FAIL "* ]]; then
  echo "the long frame test did not fail on the forced bit"
  exit 1
fi
if ! grep -Eq '^LONG FRAME FAIL row pair 4096 beat 0: row number reads 0x0000 and 0x0000, expected 0x1000' \
     <<< "$verdict"; then
  echo "the long frame test failed for another reason"
  exit 1
fi
echo "long frame test failed as expected at row pair 4096"

#!/usr/bin/env bash
# ============================================================================
# pin_order_bad_port.sh  Pin order generator on faulty port lists
# ============================================================================
# Two copies of rtl/howlite.sv: one declares psel and penable on one line,
# which the generator does not parse, and one adds a port that no rule
# places. flow/gen_pin_order.py must refuse both and write no file.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -e '/^  input  logic        psel,$/d' \
    -e 's/^  input  logic        penable,$/  input  logic        psel, penable,/' \
    rtl/howlite.sv > "$work/joined.sv"
sed -e 's/^  input  logic        pwrite,$/&\n  input  logic        pspare,/' rtl/howlite.sv > "$work/spare.sv"

verdict=0
for case in joined spare; do
  if cmp -s rtl/howlite.sv "$work/$case.sv"; then
    echo "$case: the port list was not changed"
    verdict=1
    continue
  fi
  if python3 flow/gen_pin_order.py --rtl "$work/$case.sv" --output "$work/$case.pins" 2> "$work/$case.log"; then
    echo "$case: gen_pin_order.py accepted the faulty port list"
    verdict=1
  elif [ -e "$work/$case.pins" ]; then
    echo "$case: gen_pin_order.py failed but wrote a pin order file"
    verdict=1
  else
    sed "s/^/$case: /" "$work/$case.log"
  fi
done

grep -q "port line not understood: input  logic        psel, penable," "$work/joined.log" \
  || { echo "joined: the unparsed line was not reported"; verdict=1; }
grep -q "no rule places port pspare" "$work/spare.log" \
  || { echo "spare: the unplaced port was not reported"; verdict=1; }

if [ "$verdict" -ne 0 ]; then
  exit 1
fi
echo "gen_pin_order.py failed as expected"

#!/usr/bin/env bash
# ============================================================================
# check_views_bad.sh  Deliberate test bug: narrowed bus, flipped pin
# ============================================================================
# Copies the built views twice, once with the pwdata bus of the slow Liberty
# one bit narrower and once with the LEF's pready pin turned into an input.
# tests/check_views.py must pass the views as built and fail on each copy.
set -uo pipefail

views=${1:-build/flow/views}
pins=${2:-flow/howlite.pins}
work=$(dirname "$views")/check_views_bad

if ! python3 tests/check_views.py "$views" "$pins"; then
  echo "check_views.py fails on the views as built"
  exit 1
fi

copy_views() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for file in howlite.v howlite.lef howlite_slow.lib howlite_typ.lib howlite_fast.lib; do
    ln -s "$(realpath "$views/$file")" "$work/$1/$file"
  done
}

expect_failure() {
  local name=$1 says=$2
  local output
  if output=$(python3 tests/check_views.py "$work/$name" "$pins"); then
    echo "$output"
    echo "check_views.py passed the $name copy"
    exit 1
  fi
  echo "$output"
  if ! grep -q "$says" <<< "$output"; then
    echo "check_views.py failed the $name copy without naming $says"
    exit 1
  fi
}

# Narrowed bus
copy_views narrow_bus
rm "$work/narrow_bus/howlite_slow.lib"
python3 - "$views/howlite_slow.lib" "$work/narrow_bus/howlite_slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, typed = re.subn(r'(type \("pwdata"\) \{[^}]*?bit_width : )32;([^}]*?bit_from : )31;', r'\g<1>31;\g<2>30;', text)
text, dropped = re.subn(r'\n    pin\("pwdata\[31\]"\) \{.*?\n    \}', '', text, flags=re.S)
if typed != 1 or dropped != 1:
    sys.exit("no 32-bit pwdata bus found")
open(sys.argv[2], "w").write(text)
PY
expect_failure narrow_bus "pwdata: \[31:0\] in Verilog, \[30:0\] in Liberty slow"

# Flipped pin
copy_views flipped_pin
rm "$work/flipped_pin/howlite.lef"
sed '/^  PIN pready$/,/^  END pready$/s/DIRECTION OUTPUT/DIRECTION INPUT/' "$views/howlite.lef" \
  > "$work/flipped_pin/howlite.lef"
expect_failure flipped_pin "pready: output in Verilog, input in LEF"

echo "check_views.py failed as expected"

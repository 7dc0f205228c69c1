#!/usr/bin/env bash
# ============================================================================
# four_state_bad.sh  Deliberate test bug: s_left_tready flop without reset
# ============================================================================
# Writes a copy of a netlist in which the s_left_tready register has no reset
# and holds its own value, then expects tests/four_state.sh to fail on it.
set -uo pipefail

netlist=${1:-build/flow/results/1_synth.v}
bad=build/four_state/bad.v
mkdir -p build/four_state
rm -f "$bad"

# The register is found by its instance name, whatever its cell and nets
if ! python3 - "$netlist" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(sg13g2_s?dfrbpq_\d+\s+\\u_row_writer_left\.s_tready\S*\s*\()([^;]*?)(\);)', re.S)
match = pattern.search(text)
if not match:
    sys.exit("no s_left_tready register found")
body = match.group(2)
output = re.search(r'\.Q\(([^)]*)\)', body)
if not output or not re.search(r'\.RESET_B\(', body) or not re.search(r'\.D\(', body):
    sys.exit("s_left_tready register lacks Q, D or RESET_B")
body = re.sub(r'\.RESET_B\([^)]*\)', ".RESET_B(1'b1)", body)
body = re.sub(r'\.D\([^)]*\)', lambda _: f".D({output.group(1)})", body)
open(sys.argv[2], 'w').write(text[:match.start(2)] + body + text[match.end(2):])
PY
then
  echo "no fault planted in $netlist"
  exit 1
fi

if bash tests/four_state.sh "$bad"; then
  echo "four_state.sh passed a netlist with an unknown tready"
  exit 1
fi
if ! grep -q "FOUR-STATE FAIL" build/four_state/sim.log; then
  echo "four_state.sh stopped before its simulation judged the netlist"
  exit 1
fi
echo "four_state.sh failed as expected"

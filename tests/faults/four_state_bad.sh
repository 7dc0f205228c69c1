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

python3 - "$netlist" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(sg13g2_dfrbpq_\d+\s+\S+\s*\()([^;]*?\.Q\(\\u_row_writer_left\.s_tready \)[^;]*?)(\);)', re.S)
match = pattern.search(text)
if not match:
    sys.exit("no s_left_tready register found")
body = re.sub(r'\.RESET_B\([^)]*\)', ".RESET_B(1'b1)", match.group(2))
body = re.sub(r'\.D\([^)]*\)', r'.D(\\u_row_writer_left.s_tready )', body)
open(sys.argv[2], 'w').write(text[:match.start(2)] + body + text[match.end(2):])
PY

if bash tests/four_state.sh "$bad"; then
  echo "four_state.sh passed a netlist with an unknown tready"
  exit 1
fi
echo "four_state.sh failed as expected"

#!/usr/bin/env python3
# ============================================================================
# spef_scale.py  Capacitance of a SPEF scaled for a corner
# ============================================================================

"""Write a copy of a SPEF file with every capacitance multiplied by a factor.

Sign-off times the slow corner with the extraction's capacitance times 1.12
and the fast corner with 0.88; the ECO round reads its own extraction the
same way. Resistances are kept.

Usage: spef_scale.py INPUT OUTPUT FACTOR
"""

import sys


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_scale.py INPUT OUTPUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = 0
    values = 0
    in_cap = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit("spef_scale.py: cannot read %r" % line.strip())
                line = "%s %s %s\n" % (words[0], words[1], scale(words[2], factor))
                nets += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit("spef_scale.py: cannot read %r" % line.strip())
                words[-1] = scale(words[-1], factor)
                line = " ".join(words) + "\n"
                values += 1
            writer.write(line)
    if nets == 0 or values == 0:
        sys.exit("spef_scale.py: no net capacitance found in %s" % source)
    print("spef_scale.py: %d nets, %d capacitances times %g" % (nets, values, factor))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# estimate_check.py  Estimated against extracted endpoint slack
# ============================================================================
"""Compares the worst setup endpoints of two flow/estimate_check.tcl reports.

Usage: estimate_check.py ESTIMATE_REPORT EXTRACTED_REPORT COUNT LIMIT_NS
Fails when an endpoint of the COUNT worst by extraction is missing from the
estimate or differs by more than LIMIT_NS.
"""
import re
import sys

ROW = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$")


def read_report(path):
    slack = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line.strip())
            if match:
                slack.setdefault(match.group(1), float(match.group(4)))
            elif re.search(r"\((MET|VIOLATED)\)", line):
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
    if not slack:
        raise SystemExit(f"no endpoints in {path}")
    return slack


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    estimate, extracted = read_report(sys.argv[1]), read_report(sys.argv[2])
    count, limit = int(sys.argv[3]), float(sys.argv[4])
    worst = sorted(extracted, key=extracted.get)[:count]
    if len(worst) < count:
        raise SystemExit(f"only {len(worst)} endpoints extracted, {count} asked")
    missing = [pin for pin in worst if pin not in estimate]
    if missing:
        print(f"ESTIMATE CHECK FAIL: {len(missing)} of the worst endpoints not in the estimate, "
              f"first {missing[0]}")
        sys.exit(1)
    error = [estimate[pin] - extracted[pin] for pin in worst]
    largest = max(error, key=abs)
    print(f"worst {count} endpoints by extraction: slack {extracted[worst[0]]:.3f} to "
          f"{extracted[worst[-1]]:.3f} ns")
    print(f"estimate minus extraction: mean {sum(error) / count:+.3f} ns, "
          f"largest {largest:+.3f} ns, within {limit} ns: {sum(abs(e) <= limit for e in error)}")
    if abs(largest) > limit:
        print("ESTIMATE CHECK FAIL")
        sys.exit(1)
    print("ESTIMATE CHECK PASS")


if __name__ == "__main__":
    main()

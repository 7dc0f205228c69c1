#!/usr/bin/env python3
# ============================================================================
# spef_select.py  The nets of a SPEF file that a list names
# ============================================================================

"""Write a copy of a SPEF file that holds only the nets named in a list.

The ECO round's global-route pass reads its slack on a fresh global routing
of every net, but keeps the extraction on the clock nets that the round
left as they were. This writes the SPEF for those nets: header and name map
unchanged, and the *D_NET sections of the listed nets only. Names are
compared without SPEF escapes. It fails when a listed net is not found.

Usage: spef_select.py INPUT OUTPUT NET_LIST
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_select.py INPUT OUTPUT NET_LIST")
    source, target, net_list = sys.argv[1:]
    with open(net_list) as reader:
        wanted = {plain(line.strip()) for line in reader if line.strip()}
    if not wanted:
        sys.exit("spef_select.py: no net listed in %s" % net_list)
    names = {}
    found = set()
    section = "header"
    keep = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) != 3:
                    sys.exit("spef_select.py: cannot read %r" % line.strip())
                name = plain(names.get(words[1], words[1]))
                keep = name in wanted
                if keep:
                    found.add(name)
            elif section == "map" and line.startswith("*") and line.strip():
                words = line.split()
                if len(words) != 2:
                    sys.exit("spef_select.py: cannot read %r" % line.strip())
                names[words[0]] = words[1]
            if section != "nets" or keep:
                writer.write(line)
    missing = wanted - found
    if missing:
        sys.exit("spef_select.py: %d listed nets not in %s, first %s"
                 % (len(missing), source, sorted(missing)[0]))
    print("spef_select.py: %d of the nets kept" % len(found))


if __name__ == "__main__":
    main()

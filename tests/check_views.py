#!/usr/bin/env python3
# ============================================================================
# check_views.py  Port agreement of the hand-off views
# ============================================================================
import argparse
import os
import re
import sys

TOP = "howlite"
CORNERS = ("slow", "typ", "fast")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")


class CheckError(Exception):
    pass


class Ports:
    """Direction and bit indices of each port; None stands for a scalar."""

    def __init__(self, source):
        self.source = source
        self.ports = {}
        self.supplies = None

    def add(self, name, direction, index, where):
        direction = direction.lower()
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{where}: direction '{direction}' of {name}")
        known = self.ports.setdefault(name, [direction, set()])
        if known[0] != direction:
            raise CheckError(f"{where}: {name} is both {known[0]} and {direction}")
        if index in known[1] or (known[1] and (index is None) != (None in known[1])):
            raise CheckError(f"{where}: {name} bit {index} given twice or mixed with a scalar")
        known[1].add(index)

    def add_bit(self, bit, direction, where):
        match = BIT.match(bit)
        if not match:
            raise CheckError(f"{where}: port name '{bit}' not understood")
        index = None if match.group(2) is None else int(match.group(2))
        self.add(match.group(1), direction, index, where)


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        return handle.read().split("\n")


def width(bits):
    if bits == {None}:
        return "scalar"
    return f"[{max(bits)}:{min(bits)}]" + ("" if len(bits) == max(bits) - min(bits) + 1 else " with gaps")


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE",
                "PORT", "LAYER", "RECT", "POLYGON", "OBS", "END", "PROPERTY",
                "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"}


def read_lef(path):
    ports = Ports("LEF")
    macro = None
    pin = None
    macros = 0
    ports.supplies = {}
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_KEYWORDS:
            raise CheckError(f"{where}: line not understood: {line.strip()}")
        if words[0] == "MACRO":
            macro = words[1]
            macros += 1
        elif words[0] == "PIN" and macro == TOP:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] in ("POWER", "GROUND"):
                ports.supplies[pin["name"]] = pin["use"]
            elif pin["direction"] is None:
                raise CheckError(f"{where}: pin {pin['name']} has no direction")
            else:
                ports.add_bit(pin["name"], pin["direction"], where)
            pin = None
    if macros != 1 or macro != TOP:
        raise CheckError(f"{path}: expected the one macro {TOP}")
    if sorted(set(ports.supplies.values())) != ["GROUND", "POWER"]:
        raise CheckError(f"{path}: a power and a ground pin are needed, found {ports.supplies or 'none'}")
    return ports


# ----------------------------------------------------------------------------
# Liberty timing model
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^([A-Za-z_]\w*)\s*\((.*)\)\s*\{$')
SIMPLE = re.compile(r'^([A-Za-z_]\w*)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^([A-Za-z_]\w*)\s*\((.*)\)\s*;?$')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = "\n".join(read_lines(path))
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("root", "", 0)
    stack = [root]
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise CheckError(f"{where}: closing brace without a group")
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
            continue
        raise CheckError(f"{where}: line not understood: {line}")
    if len(stack) != 1:
        raise CheckError(f"{path}: group at line {stack[-1].line} is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


def read_liberty(path, corner):
    ports = Ports(f"Liberty {corner}")
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell {TOP}")
    types = {}
    for bus_type in library.find("type"):
        try:
            types[bus_type.name] = tuple(int(bus_type.attributes[key])
                                         for key in ("bit_width", "bit_from", "bit_to"))
        except (KeyError, ValueError):
            raise CheckError(f"{path}:{bus_type.line}: type {bus_type.name} lacks its width")
    kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
    ports.supplies = {pin.name: kinds.get(pin.attributes.get("pg_type"), "unknown")
                      for pin in cells[0].find("pg_pin")}
    for pin in cells[0].find("pin"):
        ports.add_bit(pin.name, pin.attributes.get("direction", "none"), f"{path}:{pin.line}")
    for bus in cells[0].find("bus"):
        where = f"{path}:{bus.line}"
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise CheckError(f"{where}: bus {bus.name} has no known bus_type")
        bit_width, bit_from, bit_to = types[bus_type]
        declared = set(range(min(bit_from, bit_to), max(bit_from, bit_to) + 1))
        if len(declared) != bit_width:
            raise CheckError(f"{where}: type {bus_type} is {bit_width} wide from {bit_from} to {bit_to}")
        listed = set()
        for pin in bus.find("pin"):
            match = BIT.match(pin.name)
            if not match or match.group(1) != bus.name or match.group(2) is None:
                raise CheckError(f"{path}:{pin.line}: bit {pin.name} does not belong to bus {bus.name}")
            if pin.attributes.get("direction", bus.attributes.get("direction")) != bus.attributes.get("direction"):
                raise CheckError(f"{path}:{pin.line}: bit {pin.name} differs from its bus in direction")
            listed.add(int(match.group(2)))
        if listed != declared:
            raise CheckError(f"{where}: bus {bus.name} is typed {width(declared)} and lists {width(listed)}")
        for index in sorted(declared):
            ports.add(bus.name, bus.attributes.get("direction", "none"), index, where)
    return ports


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;\[\]]+);$")


def read_verilog(path):
    ports = Ports("Verilog")
    lines = read_lines(path)
    header = re.compile(rf"^\s*module\s+{TOP}\s*\(")
    starts = [number for number, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        raise CheckError(f"{path}: expected one module {TOP}")
    number = starts[0]
    listing = ""
    while True:
        if number >= len(lines):
            raise CheckError(f"{path}: port list of {TOP} is not closed")
        listing += lines[number]
        number += 1
        if ");" in listing:
            break
    match = re.match(rf"^\s*module\s+{TOP}\s*\((.*)\)\s*;\s*$", listing)
    if not match:
        raise CheckError(f"{path}:{starts[0] + 1}: module header not understood")
    order = [name.strip() for name in match.group(1).split(",")]

    # Declarations up to the first net or cell
    declared = set()
    for number in range(number, len(lines)):
        line = lines[number].strip()
        if not line or line.startswith("//"):
            continue
        if not re.match(r"^(input|output|inout)\b", line):
            break
        match = DECLARATION.match(line)
        if not match:
            raise CheckError(f"{path}:{number + 1}: declaration not understood: {line}")
        direction, left, right, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            where = f"{path}:{number + 1}"
            if name not in order:
                raise CheckError(f"{where}: {name} is declared but not in the port list")
            if left is None:
                ports.add(name, direction, None, where)
            else:
                for index in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                    ports.add(name, direction, index, where)
            declared.add(name)
    missing = [name for name in order if name not in declared]
    if missing:
        raise CheckError(f"{path}: ports without a direction: {' '.join(missing)}")
    return ports


# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

def read_pins(path):
    ports = Ports("pin order")
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[3].isdigit() or fields[5] not in ("input", "output"):
            raise CheckError(f"{where}: line not understood: {line.strip()}")
        ports.add_bit(fields[4], fields[5], where)
    return ports


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(reference, other):
    problems = []
    for name in sorted(set(reference.ports) | set(other.ports)):
        if name not in other.ports:
            problems.append(f"{name}: in {reference.source}, missing from {other.source}")
        elif name not in reference.ports:
            problems.append(f"{name}: in {other.source}, missing from {reference.source}")
        else:
            (direction, bits), (other_direction, other_bits) = reference.ports[name], other.ports[name]
            if direction != other_direction:
                problems.append(f"{name}: {direction} in {reference.source}, {other_direction} in {other.source}")
            if bits != other_bits:
                problems.append(f"{name}: {width(bits)} in {reference.source}, "
                                f"{width(other_bits)} in {other.source}")
    return problems


def compare_supplies(lef, liberty):
    if lef.supplies == liberty.supplies:
        return []
    return [f"supplies: {lef.supplies} in {lef.source}, {liberty.supplies} in {liberty.source}"]


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of the hand-off views.")
    parser.add_argument("views", help="folder with howlite.lef, howlite.v and howlite_CORNER.lib")
    parser.add_argument("pins", help="pin order file")
    arguments = parser.parse_args()

    try:
        netlist = read_verilog(os.path.join(arguments.views, f"{TOP}.v"))
        lef = read_lef(os.path.join(arguments.views, f"{TOP}.lef"))
        liberties = [read_liberty(os.path.join(arguments.views, f"{TOP}_{corner}.lib"), corner)
                     for corner in CORNERS]
        pins = read_pins(arguments.pins)
    except CheckError as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    problems = []
    for view in [lef, *liberties, pins]:
        problems += compare(netlist, view)
    for liberty in liberties:
        problems += compare_supplies(lef, liberty)
    bits = sum(len(bits) for _, bits in netlist.ports.values())
    print(f"{len(netlist.ports)} ports, {bits} bits, supplies {lef.supplies}, compared in "
          + ", ".join(view.source for view in [netlist, lef, *liberties, pins]))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} mismatch{'es' if len(problems) > 1 else ''}")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# scan_shift_check.py  Scan chain trace and shift result check
# ============================================================================
import argparse
import json
import random
import re
import sys

CHAINS = 8
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK_PORTS = ("clk", "pclk")
MACRO_PREFIX = "RM_IHPSG13_"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[{}():;,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            following = tokens[position]
            if following == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.children.append(child)
                    parse_body(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CheckError(f"{path}: unexpected Liberty token '{following}' after '{name}'")

    root = Group("root", [])
    parse_body(root)
    if position != len(tokens):
        raise CheckError(f"{path}: Liberty parse stopped at token {position} of {len(tokens)}")
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


class CellInfo:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.gate_out_pin = None
        self.scan_in_pin = None
        self.scan_enable_pin = None
        self.scan_out_pins = {}

    def unate(self):
        """Return (input, inverted) for a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.latch:
            return None
        source = next(iter(self.inputs))
        function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "")
        if function in (source, f"({source})"):
            return source, False
        if function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
            return source, True
        return None


def load_cells(liberty_path):
    cells = {}
    for cell_group in parse_liberty(liberty_path).find("cell"):
        info = CellInfo(cell_group.args[0])
        info.flop = bool(cell_group.find("ff") or cell_group.find("ff_bank"))
        info.latch = bool(cell_group.find("latch") or cell_group.find("latch_bank"))
        info.clock_gate = "clock_gating_integrated_cell" in cell_group.attributes
        for pin in cell_group.find("pin"):
            direction = pin.attributes.get("direction", "")
            name = pin.args[0]
            if direction == "input":
                info.inputs.add(name)
            elif direction in ("output", "inout"):
                info.outputs.add(name)
            if "function" in pin.attributes:
                info.functions[name] = pin.attributes["function"]
            if pin.attributes.get("clock") == "true":
                info.clock_pins.add(name)
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                info.gate_clock_pin = name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                info.gate_out_pin = name
        for test_cell in cell_group.find("test_cell"):
            for pin in test_cell.find("pin"):
                signal = pin.attributes.get("signal_type", "")
                if signal == "test_scan_in":
                    info.scan_in_pin = pin.args[0]
                elif signal == "test_scan_enable":
                    info.scan_enable_pin = pin.args[0]
                elif signal == "test_scan_out":
                    info.scan_out_pins[pin.args[0]] = False
                elif signal == "test_scan_out_inverted":
                    info.scan_out_pins[pin.args[0]] = True
        cells[info.name] = info
    if not cells:
        raise CheckError(f"{liberty_path}: no cells")
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;:.=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def tokenize_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return VERILOG_TOKEN.findall(text)


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def expression(self):
        """Read one connection expression as a nested list of terms."""
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token is not None and "'" in token:
            self.take()
            return ("const", token)
        if token is None or not (token[0].isalpha() or token[0] in "_\\"):
            self.take("<net name>")
        name = strip_escape(self.take())
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", name, high, low)
        return ("name", name)


def read_range(stream):
    if stream.peek() != "[":
        return None
    stream.take("[")
    high = int(stream.take())
    stream.take(":")
    low = int(stream.take())
    stream.take("]")
    return high, low


def parse_netlist(path):
    stream = TokenStream(tokenize_verilog(path), path)
    modules = {}
    while stream.peek() is not None:
        if stream.take() != "module":
            continue
        module = Module(strip_escape(stream.take()))
        modules[module.name] = module
        if stream.peek() == "(":
            stream.take("(")
            direction = None
            port_range = None
            while stream.peek() != ")":
                token = stream.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    port_range = None
                    if stream.peek() == "wire":
                        stream.take()
                    port_range = read_range(stream)
                elif token != ",":
                    name = strip_escape(token)
                    module.port_order.append(name)
                    if direction:
                        module.directions[name] = direction
                        if port_range:
                            module.ranges[name] = port_range
            stream.take(")")
        stream.take(";")
        while True:
            token = stream.take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                if stream.peek() in ("wire", "reg", "signed"):
                    stream.take()
                declared_range = read_range(stream)
                while True:
                    name = strip_escape(stream.take())
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if declared_range:
                        module.ranges[name] = declared_range
                    if stream.peek() == "=":
                        raise CheckError(f"{path}: net declaration assignment on '{name}' is not supported")
                    if stream.take() == ";":
                        break
            elif token == "assign":
                while True:
                    target = stream.expression()
                    stream.take("=")
                    source = stream.expression()
                    module.assigns.append((target, source))
                    if stream.take() == ";":
                        break
            elif token[0].isalpha() or token[0] in "_\\":
                cell = strip_escape(token)
                if stream.peek() == "#":
                    raise CheckError(f"{path}: parameterised instance of '{cell}' is not supported")
                instance = strip_escape(stream.take())
                stream.take("(")
                connections = {}
                while stream.peek() != ")":
                    if stream.peek() == ",":
                        stream.take()
                        continue
                    if stream.peek() != ".":
                        raise CheckError(f"{path}: positional connection on instance '{instance}'")
                    stream.take(".")
                    pin = strip_escape(stream.take())
                    stream.take("(")
                    if stream.peek() != ")":
                        connections[pin] = stream.expression()
                    stream.take(")")
                stream.take(")")
                stream.take(";")
                module.instances.append((cell, instance, connections))
            else:
                raise CheckError(f"{path}: unexpected token '{token}' in module '{module.name}'")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def bit_names(name, declared_range):
    if declared_range is None:
        return [name]
    high, low = declared_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expand(expression, ranges, prefix):
    """Return the bit nets of an expression, most significant first."""
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(part, ranges, prefix))
        return bits
    if kind == "const":
        width_text, _, value = expression[1].partition("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "").lower()
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if per_digit is None:
            number = int(digits)
            width = int(width_text) if width_text else 32
            return [f"<const{(number >> shift) & 1}>" for shift in range(width - 1, -1, -1)]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["<undriven>"] * per_digit)
            else:
                bits.extend(f"<const{bit}>" for bit in format(int(digit, 16), f"0{per_digit}b"))
        width = int(width_text) if width_text else len(bits)
        bits = bits[-width:] if len(bits) >= width else ["<const0>"] * (width - len(bits)) + bits
        return bits
    name = expression[1]
    if kind == "select":
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    return [prefix + bit for bit in bit_names(name, ranges.get(name))]


class Netlist:
    """Flattened bit-level connectivity of the top module."""

    def __init__(self, path, cells, top_name):
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.pins = []
        self.macros = set()
        modules = parse_netlist(path)
        if top_name not in modules:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            roots = [name for name in modules if name not in used]
            raise CheckError(f"{path}: top module '{top_name}' not found (top-level modules: {', '.join(roots)})")
        self.top = modules[top_name]
        self.ports = {}
        for name in self.top.port_order:
            direction = self.top.directions.get(name)
            if direction is None:
                raise CheckError(f"{path}: port '{name}' has no direction")
            for bit in bit_names(name, self.top.ranges.get(name)):
                self.ports[bit] = direction
        self.flatten(modules, self.top, "")
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root == second_root:
            return
        # constants and ports stay the representative of a merged net
        if second_root.startswith("<") or second_root in self.ports:
            first_root, second_root = second_root, first_root
        self.parent[second_root] = first_root

    def flatten(self, modules, module, prefix):
        for target, source in module.assigns:
            target_bits = expand(target, module.ranges, prefix)
            source_bits = expand(source, module.ranges, prefix)
            if len(source_bits) < len(target_bits):
                source_bits = ["<const0>"] * (len(target_bits) - len(source_bits)) + source_bits
            for target_bit, source_bit in zip(target_bits, source_bits[-len(target_bits):]):
                self.union(target_bit, source_bit)
        for cell, instance, connections in module.instances:
            full_name = prefix + instance
            if cell in modules:
                child = modules[cell]
                child_prefix = full_name + "/"
                for pin, expression in connections.items():
                    outer = expand(expression, module.ranges, prefix)
                    inner = [child_prefix + bit for bit in bit_names(pin, child.ranges.get(pin))]
                    if len(outer) != len(inner):
                        raise CheckError(f"width of port '{pin}' on '{full_name}' is {len(inner)}, "
                                         f"connection has {len(outer)} bits")
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.union(outer_bit, inner_bit)
                self.flatten(modules, child, child_prefix)
                continue
            info = self.cells.get(cell)
            self.instances[full_name] = cell
            if info is None:
                if not cell.startswith(MACRO_PREFIX):
                    raise CheckError(f"cell {cell} of {full_name} is neither in the Liberty nor an SRAM macro")
                self.macros.add(full_name)
                continue
            for pin, expression in connections.items():
                bits = expand(expression, module.ranges, prefix)
                if len(bits) != 1:
                    raise CheckError(f"pin {full_name}/{pin} of {cell} has {len(bits)} bits")
                if pin in info.outputs:
                    direction = "output"
                elif pin in info.inputs:
                    direction = "input"
                else:
                    raise CheckError(f"pin {full_name}/{pin} is not a pin of {cell}")
                self.pins.append((full_name, pin, bits[0], direction))

    def build(self):
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for instance, pin, net, direction in self.pins:
            root = self.find(net)
            self.net_of[(instance, pin)] = root
            table = self.drivers if direction == "output" else self.loads
            table.setdefault(root, []).append((instance, pin))
        self.port_nets = {}
        for bit, direction in self.ports.items():
            self.port_nets.setdefault(self.find(bit), []).append(bit)

    def cell(self, instance):
        return self.cells[self.instances[instance]]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def forward_targets(netlist, start_net, start_inversion):
    """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
    targets = []
    seen = set()
    pending = [(start_net, start_inversion)]
    while pending:
        net, inversion = pending.pop()
        if (net, inversion) in seen:
            continue
        seen.add((net, inversion))
        for bit in netlist.port_nets.get(net, []):
            if bit.startswith(SCAN_OUT + "[") and netlist.ports[bit] == "output":
                targets.append(("port", bit, inversion))
        for instance, pin in netlist.loads.get(net, []):
            info = netlist.cell(instance)
            unate = info.unate()
            if unate and unate[0] == pin:
                output = next(iter(info.outputs))
                output_net = netlist.net_of.get((instance, output))
                if output_net is not None:
                    pending.append((output_net, inversion ^ unate[1]))
            elif info.scan_in_pin == pin:
                targets.append(("flop", instance, inversion))
    return targets


def trace_back(netlist, net, through_gates, cache):
    """Follow a net back to a port through buffers, inverters and clock gates."""
    key = (net, through_gates)
    if key in cache:
        return cache[key]
    inversion = False
    visited = set()
    result = None
    while result is None:
        if net in visited:
            result = ("loop", net, inversion)
            break
        visited.add(net)
        ports = [bit for bit in netlist.port_nets.get(net, []) if netlist.ports[bit] != "output"]
        if ports:
            result = ("port", ports[0], inversion)
            break
        if net.startswith("<"):
            result = ("constant", net, inversion)
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            result = ("undriven" if not drivers else "multiple", net, inversion)
            break
        instance, pin = drivers[0]
        info = netlist.cell(instance)
        unate = info.unate()
        if unate:
            inversion ^= unate[1]
            net = netlist.net_of.get((instance, unate[0]), "<undriven>")
        elif through_gates and info.clock_gate and pin == info.gate_out_pin:
            net = netlist.net_of.get((instance, info.gate_clock_pin), "<undriven>")
        else:
            result = ("cell", f"{instance} ({info.name})", inversion)
    cache[key] = result
    return result


def describe_source(source):
    kind, name, inversion = source
    if kind == "port":
        return name + (" inverted" if inversion else "")
    return f"{kind} {name}"


def normalize(name):
    return name.replace("\\", "").replace(".", "/").strip()


def read_chains_report(path):
    """Full chains from report_dft_plan or DEF SCANCHAINS, and stitch log summaries."""
    with open(path) as handle:
        text = handle.read()
    chains = {}
    summaries = {}
    pattern = r"^Scan chain (\d+) +(\S+) +(\d+) flops, (\S+) to (\S+)\s*$"
    for index, clock, count, first, last in re.findall(pattern, text, flags=re.M):
        summaries[int(index)] = dict(clock=clock, count=int(count), first=first, last=last)
    plan = re.findall(r"Scan chain '([^']+)' has (\d+) cells.*?\n\n(.*?)(?:\n\s*\n|\Z)", text, flags=re.S)
    for name, count, body in plan:
        cells = [line.split()[0] for line in body.splitlines() if line.strip()]
        if len(cells) != int(count):
            raise CheckError(f"{path}: chain '{name}' lists {len(cells)} cells, header says {count}")
        chains[name] = [normalize(cell) for cell in cells]
    section = re.search(r"\bSCANCHAINS\s+\d+\s*;(.*?)END\s+SCANCHAINS", text, flags=re.S)
    if section:
        for block in section.group(1).split(";"):
            block = block.strip()
            if not block:
                continue
            match = re.match(r"-\s*(\S+)", block)
            if not match:
                raise CheckError(f"{path}: unreadable SCANCHAINS entry '{block[:60]}'")
            cells = []
            for part in re.split(r"\+\s*", block)[1:]:
                words = part.split()
                if not words or words[0] not in ("FLOATING", "ORDERED"):
                    continue
                body = re.sub(r"\([^)]*\)", " ", part[len(words[0]):])
                cells.extend(normalize(word) for word in body.split())
            # OpenROAD 26Q2 lists a DEF chain from its scan_out end, although
            # START PIN names the scan_in port, so the list is reversed here.
            chains[match.group(1)] = cells[::-1]
    if not chains and not summaries:
        raise CheckError(f"{path}: no scan chain found (expected report_dft_plan, DEF SCANCHAINS "
                         f"or 'Scan chain N clock count flops, first to last' lines)")
    return chains, summaries


def trace(arguments):
    cells = load_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells, arguments.top)
    problems = []

    # scan ports
    for bus in (SCAN_IN, SCAN_OUT):
        for index in range(CHAINS):
            if f"{bus}[{index}]" not in netlist.ports:
                problems.append(f"port {bus}[{index}] missing from {arguments.top}")
    if SCAN_ENABLE not in netlist.ports:
        problems.append(f"port {SCAN_ENABLE} missing from {arguments.top}")

    # sequential cells
    flops = sorted(name for name in netlist.instances
                   if name not in netlist.macros and netlist.cell(name).flop)
    latches = sorted(name for name in netlist.instances
                     if name not in netlist.macros and netlist.cell(name).latch
                     and not netlist.cell(name).clock_gate)
    clock_cache = {}
    enable_cache = {}
    domain = {}
    for flop in flops:
        info = netlist.cell(flop)
        clock_pin = next(iter(info.clock_pins), None)
        net = netlist.net_of.get((flop, clock_pin))
        if net is None:
            domain[flop] = "unconnected"
            continue
        source = trace_back(netlist, net, True, clock_cache)
        if source[0] == "port" and source[1] in CLOCK_PORTS:
            domain[flop] = source[1] + ("/falling" if source[2] else "")
        else:
            domain[flop] = describe_source(source)

    # chains from scan_in to scan_out
    chains = []
    owner = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "errors": [], "domains": []}
        chains.append(chain)
        start = f"{SCAN_IN}[{index}]"
        if start not in netlist.ports:
            chain["errors"].append("no scan_in port")
            continue
        targets = forward_targets(netlist, netlist.find(start), False)
        while True:
            where = f"after {chain['flops'][-1]}" if chain["flops"] else f"at {start}"
            if not targets:
                chain["errors"].append(f"broken {where}: no scan input or {SCAN_OUT} follows")
                break
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                chain["errors"].append(f"forks {where} into {names}")
                break
            kind, name, inversion = targets[0]
            if kind == "port":
                if name != f"{SCAN_OUT}[{index}]":
                    chain["errors"].append(f"ends at {name}")
                chain["inversions"] = int(inversion)
                break
            if name in owner:
                chain["errors"].append(f"reaches {name} again, which is already on chain {owner[name]}")
                break
            owner[name] = index
            chain["flops"].append(name)
            info = netlist.cell(name)
            targets = []
            for pin, pin_inversion in info.scan_out_pins.items():
                net = netlist.net_of.get((name, pin))
                if net is not None:
                    targets.extend(forward_targets(netlist, net, inversion ^ pin_inversion))
        if not chain["flops"] and not chain["errors"]:
            chain["errors"].append("holds no flop")
        chain["domains"] = sorted({domain[flop] for flop in chain["flops"]})
        if len(chain["domains"]) > 1:
            counts = ", ".join(f"{name} {sum(domain[flop] == name for flop in chain['flops'])}"
                               for name in chain["domains"])
            chain["errors"].append(f"mixes clock domains ({counts})")
        for name in chain["domains"]:
            if name not in CLOCK_PORTS:
                chain["errors"].append(f"flop clock does not trace to clk or pclk: {name}")

    # scan enable of every chain flop
    for chain in chains:
        wrong = []
        for flop in chain["flops"]:
            info = netlist.cell(flop)
            net = netlist.net_of.get((flop, info.scan_enable_pin))
            source = trace_back(netlist, net, False, enable_cache) if net else ("unconnected", "", False)
            if source != ("port", SCAN_ENABLE, False):
                wrong.append(f"{flop} ({describe_source(source)})")
        if wrong:
            chain["errors"].append(f"{len(wrong)} flops with scan enable not from {SCAN_ENABLE}: "
                                   + ", ".join(wrong[:3]))

    # order against the flow's chains report
    if arguments.chains_report:
        reported, summaries = read_chains_report(arguments.chains_report)
        instances = {normalize(name) for name in netlist.instances}
        display = {normalize(name): name for name in flops}
        flop_names = set(display)

        # the stitch log gives only the length, clock and end flops of a chain
        for index, summary in sorted(summaries.items()):
            if not 0 <= index < CHAINS:
                problems.append(f"report names chain {index}, beyond scan_in[{CHAINS - 1}]")
                continue
            chain = chains[index]
            traced = chain["flops"]
            found = dict(clock=",".join(chain["domains"]), count=len(traced),
                         first=traced[0] if traced else "none", last=traced[-1] if traced else "none")
            for key in ("count", "clock", "first", "last"):
                if normalize(str(summary[key])) != normalize(str(found[key])):
                    chain["errors"].append(f"{key} differs from the report: netlist {found[key]}, "
                                           f"report {summary[key]}")
        for name, listed in reported.items():
            missing = [cell for cell in listed if cell not in instances]
            if missing:
                problems.append(f"report chain '{name}' names {len(missing)} cells missing from the netlist: "
                                + ", ".join(missing[:3]))
            # a DEF chain may also list the buffers and muxes on its path
            reported[name] = [cell for cell in listed if cell in flop_names]
        chain_of = {cell: name for name, cells in reported.items() for cell in cells}
        matched = set()
        for chain in chains:
            if not chain["flops"] or not reported:
                continue
            traced = [normalize(flop) for flop in chain["flops"]]
            name = chain_of.get(traced[0])
            if name is None:
                chain["errors"].append(f"first flop {chain['flops'][0]} is on no chain of the report")
                continue
            if name in matched:
                chain["errors"].append(f"first flop {chain['flops'][0]} is on report chain '{name}', "
                                       f"which another chain already matched")
                continue
            matched.add(name)
            listed = reported[name]
            if listed != traced:
                position = next((number for number, (first, second) in enumerate(zip(traced, listed))
                                 if first != second), min(len(traced), len(listed)))
                netlist_cell = display[traced[position]] if position < len(traced) else "end of chain"
                report_cell = display[listed[position]] if position < len(listed) else "end of chain"
                chain["errors"].append(f"order differs from report chain '{name}' at position {position}: "
                                       f"netlist {netlist_cell}, report {report_cell} "
                                       f"(lengths {len(traced)} and {len(listed)})")
        for name in sorted(set(reported) - matched):
            problems.append(f"report chain '{name}' ({len(reported[name])} cells) matches no traced chain")

    # coverage of every flop
    off_chain = [flop for flop in flops if flop not in owner]
    if off_chain:
        non_scan = [flop for flop in off_chain if netlist.cell(flop).scan_in_pin is None]
        problems.append(f"{len(off_chain)} of {len(flops)} flops are on no chain "
                        f"({len(non_scan)} without scan input): " + ", ".join(off_chain[:6]))

    print(f"  flops {len(flops)}, on chains {len(owner)}, latches {len(latches)}, "
          f"macros {len(netlist.macros)}, cells {len(netlist.instances)}")

    # random stimulus over twice the longest chain
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    cycles = max(2 * longest + 16, 64)
    generator = random.Random(arguments.seed)
    with open(arguments.stimulus, "w") as handle:
        for _ in range(cycles):
            handle.write(format(generator.getrandbits(CHAINS), f"0{CHAINS}b") + "\n")
    result = {
        "netlist": arguments.netlist,
        "cycles": cycles,
        "problems": problems,
        "flops": len(flops),
        "chains": [{key: chain[key] for key in ("index", "inversions", "errors", "domains")}
                   | {"length": len(chain["flops"])}
                   for chain in chains],
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(arguments.cycles, "w") as handle:
        handle.write(f"{cycles}\n")
    return 0


# ----------------------------------------------------------------------------
# Shift result
# ----------------------------------------------------------------------------

def read_bits(path, expected_lines):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != expected_lines:
        raise CheckError(f"{path}: {len(lines)} lines, expected {expected_lines}")
    for line in lines:
        if len(line) != CHAINS or set(line) - set("01xzXZ"):
            raise CheckError(f"{path}: unreadable line '{line}'")
    # %b prints bit 7 first
    return [[line[CHAINS - 1 - index].lower() for line in lines] for index in range(CHAINS)]


def matching_delay(sent, seen, inversion, limit):
    """Smallest delay at which every known bit after it matches, or None."""
    for delay in range(0, limit):
        window = range(delay, len(seen))
        if len(window) < 16:
            break
        if all(seen[cycle] == str(int(sent[cycle - delay]) ^ inversion) for cycle in window):
            return delay
    return None


def verdict(arguments):
    with open(arguments.trace) as handle:
        result = json.load(handle)
    cycles = result["cycles"]
    sent = read_bits(arguments.stimulus, cycles)
    seen = read_bits(arguments.observed, cycles)
    failed = bool(result["problems"])
    print(f"{'chain':<6} {'length':>7}  {'domain':<8} {'inv':>3}  {'checked':>7}  {'errors':>6}  result")
    for chain in result["chains"]:
        index = chain["index"]
        length = chain["length"]
        inversion = chain["inversions"]
        domain = ",".join(chain["domains"]) or "-"
        errors = 0
        checked = 0
        if length:
            for cycle in range(length, cycles):
                checked += 1
                if seen[index][cycle] != str(int(sent[index][cycle - length]) ^ inversion):
                    errors += 1
        notes = list(chain["errors"])
        if length and errors:
            delay = matching_delay(sent[index], seen[index], inversion, cycles)
            inverted = matching_delay(sent[index], seen[index], inversion ^ 1, cycles)
            if delay is not None:
                notes.append(f"scan_out follows scan_in after {delay} cycles, trace gives {length}")
            elif inverted is not None:
                notes.append(f"scan_out follows inverted scan_in after {inverted} cycles")
            else:
                unknown = sum(bit not in "01" for bit in seen[index][length:])
                notes.append(f"scan_out matches scan_in at no delay ({unknown} unknown bits)")
        passed = bool(length) and errors == 0 and not chain["errors"]
        failed |= not passed
        print(f"{index:<6} {length:>7}  {domain:<8} {inversion:>3}  {checked:>7}  {errors:>6}  "
              f"{'pass' if passed else 'FAIL'}")
        for note in notes:
            print(f"       {note}")
    for message in result["problems"]:
        print(f"problem: {message}")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Cell models with clock-to-Q delay
# ----------------------------------------------------------------------------

def models(arguments):
    # Icarus evaluates a zero-delay clock tree in delta cycles, so a flop
    # behind more buffers samples its neighbor's new value and the shift
    # loses a bit. One nanosecond on every flop output avoids the race.
    with open(arguments.source) as handle:
        text = handle.read()
    delayed = 0

    def patch(match):
        nonlocal delayed
        body = match.group(0)
        if not re.search(r"\bihp_dff", body):
            return body
        body, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #1 (\1,", body)
        delayed += count
        return body

    text = re.sub(r"^module\b.*?^endmodule\b", patch, text, flags=re.S | re.M)
    if delayed == 0:
        raise CheckError(f"{arguments.source}: no flop output found to delay")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"  delayed {delayed} flop outputs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("models")
    command.add_argument("source")
    command.add_argument("output")

    command = commands.add_parser("trace")
    command.add_argument("--liberty", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", default="howlite")
    command.add_argument("--chains-report")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--output", required=True)
    command.add_argument("--stimulus", required=True)
    command.add_argument("--cycles", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--trace", required=True)
    command.add_argument("--stimulus", required=True)
    command.add_argument("--observed", required=True)

    arguments = parser.parse_args()
    handlers = {"models": models, "trace": trace, "verdict": verdict}
    try:
        return handlers[arguments.command](arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"  error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

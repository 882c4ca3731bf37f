#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import functools
import glob
import json
import operator
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

SCRIPT_DIR = pathlib.Path(__file__).resolve().parent
PDK_ROOT = os.environ.get("PDK_ROOT", "")
STDCELL_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib"

# Yosys names a flop after its register and appends the cell type it came from, which an enable or a
# reset change in the RTL can move, so registers are matched without it.
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")
SIMULATION_WIDTH = 2048


class EcoError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"unreadable Liberty text near: {text[position:position + 60]!r}")
        quoted, mark, word = match.groups()
        tokens.append(quoted[1:-1] if quoted is not None else mark or word)
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(pathlib.Path(path).read_text())
    root = Group("root", "")
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise EcoError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end
        elif following == "(":
            end = index + 2
            depth = 1
            while end < count and depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            args = "".join(tokens[index + 2:end - 1])
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            index = end
        else:
            raise EcoError(f"{path}: unreadable Liberty statement at {token!r} {following!r}")
    if len(stack) != 1:
        raise EcoError(f"{path}: unbalanced braces")
    return root


# Boolean functions of Liberty: ! and ' invert, ^ before AND (* & or space) before OR (+ |).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"unreadable Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"unreadable Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise EcoError(f"unreadable Liberty function {text!r}")
    return tree


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_inputs(part) for part in tree[1:]))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class CellType:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # comb, flop, latch, gate, physical, unsupported
        self.inputs = []
        self.outputs = {}           # pin: function tree (comb) or None
        self.clock_pins = set()
        self.scan_pins = set()
        self.reason = ""

    def is_buffer(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and list(self.outputs.values())[0] == ("var", self.inputs[0]))

    def constant(self):
        if self.kind == "comb" and not self.inputs and len(self.outputs) == 1:
            tree = list(self.outputs.values())[0]
            if tree[0] == "const":
                return tree[1]
        return None


def cell_types(paths):
    types = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            for cell in library.find("cell"):
                types[cell.args] = classify_cell(cell)
    if not types:
        raise EcoError("no cell read from the Liberty files " + " ".join(paths))
    return types


def classify_cell(cell):
    pins = {pin.args: pin for pin in cell.find("pin")}
    directions = {name: pin.attributes.get("direction", "") for name, pin in pins.items()}
    inputs = sorted(name for name, way in directions.items() if way == "input")
    outputs = sorted(name for name, way in directions.items() if way == "output")
    flops = cell.find("ff")
    latches = cell.find("latch")
    if "clock_gating_integrated_cell" in cell.attributes:
        kind = "gate"
    elif flops:
        kind = "flop"
    elif latches:
        kind = "latch"
    elif not outputs and "inout" not in directions.values():
        kind = "physical"
    else:
        kind = "comb"
    result = CellType(cell.args, kind)
    result.inputs = inputs
    if cell.find("bus") or "inout" in directions.values():
        result.kind = "unsupported"
        result.reason = "bus or inout pins"
    for name in outputs:
        function = pins[name].attributes.get("function")
        if kind == "comb":
            if function is None or "three_state" in pins[name].attributes or cell.find("statetable"):
                result.kind = "unsupported"
                result.reason = f"output {name} has no plain function"
                continue
            tree = parse_function(function)
            unknown = function_inputs(tree) - set(inputs)
            if unknown:
                raise EcoError(f"{cell.args}/{name} reads {sorted(unknown)}, which are no input pins")
            result.outputs[name] = tree
        else:
            result.outputs[name] = None
    for group in flops:
        result.clock_pins |= function_inputs(parse_function(group.attributes.get("clocked_on", "0")))
    for group in latches:
        result.clock_pins |= function_inputs(parse_function(group.attributes.get("enable", "0")))
    for test in cell.find("test_cell"):
        for pin in test.find("pin"):
            if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                result.scan_pins.add(pin.args)
    if kind == "flop" and not result.clock_pins:
        raise EcoError(f"{cell.args} has no clock pin in its ff group")
    return result


# NETLISTS
class Netlist:
    """A flattened netlist: cells, ports and the bits that connect them."""

    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.ports = {}             # bit name: (direction, bit)
        self.cells = {}             # name: (type, {pin: bit}, {pin: direction})
        self.types = {}             # name: CellType or "macro"
        self.driver = {}            # bit: ("port", name) or ("cell", cell, pin)
        self.loads = {}             # bit: [(cell, pin)]
        self.net_names = {}
        self.keys = {}              # boundary cell: its key
        self.key_cells = {}


def run_tool(command, log, timeout=None, cwd=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise EcoError(f"{command[0]} is not installed")
    pathlib.Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise EcoError(f"{command[0]} failed (exit {result.returncode}), log {log}:\n{tail}")
    return result.stdout


def yosys_quote(path):
    if re.search(r'[\s";]', str(path)):
        raise EcoError(f"path {path} has a blank, quote or semicolon, which the yosys script can't take")
    return str(path)


def read_netlist(path, label, top, liberties, macro_liberties, types, work):
    if not pathlib.Path(path).is_file():
        raise EcoError(f"{label} netlist {path} is missing")
    output = work / f"{label}.json"
    script = [f"read_liberty -lib {yosys_quote(lib)}" for lib in liberties + macro_liberties]
    script += [f"read_verilog {yosys_quote(path)}", f"hierarchy -check -top {top}",
               "setattr -mod -unset keep_hierarchy", "flatten -noscopeinfo -separator /",
               f"write_json {yosys_quote(output)}"]
    run_tool(["yosys", "-p", "; ".join(script)], work / f"{label}.read.log")
    design = json.loads(output.read_text())
    if top not in design["modules"]:
        raise EcoError(f"{path} has no module {top}")
    module = design["modules"][top]
    netlist = Netlist(path, label)

    for name, port in module["ports"].items():
        if port["direction"] not in ("input", "output"):
            raise EcoError(f"{label}: port {name} is {port['direction']}, which is not supported")
        for position, bit in enumerate(port["bits"]):
            netlist.ports[bit_name(name, port, position)] = (port["direction"], bit)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                netlist.net_names.setdefault(bit, bit_name(name, net, position))

    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in types:
            cell_type = types[kind]
            if cell_type.kind == "unsupported":
                raise EcoError(f"{label}: {name} is a {kind}, which is not supported ({cell_type.reason})")
        elif kind in design["modules"] and design["modules"][kind].get("attributes", {}).get("blackbox"):
            cell_type = "macro"
        else:
            raise EcoError(f"{label}: {name} is a {kind}, which no Liberty file defines")
        definition = design["modules"].get(kind, {}).get("ports", {})
        pins = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if direction not in ("input", "output"):
                raise EcoError(f"{label}: {name}/{pin} has no known direction")
            for position, bit in enumerate(bits):
                pin_name = bit_name(pin, definition.get(pin, {}), position) if len(bits) > 1 else pin
                pins[pin_name] = bit
                directions[pin_name] = direction
        netlist.cells[name] = (kind, pins, directions)
        netlist.types[name] = cell_type

    for port, (direction, bit) in netlist.ports.items():
        if direction == "input" and isinstance(bit, int):
            claim_driver(netlist, bit, ("port", port))
    for name, (kind, pins, directions) in netlist.cells.items():
        for pin, bit in pins.items():
            if not isinstance(bit, int):
                continue
            if directions[pin] == "output":
                claim_driver(netlist, bit, ("cell", name, pin))
            else:
                netlist.loads.setdefault(bit, []).append((name, pin))
    return netlist


def bit_name(name, definition, position):
    width = len(definition.get("bits", [0, 0]))
    if width == 1 and not definition.get("offset"):
        return name
    offset = definition.get("offset", 0)
    index = offset + (width - 1 - position if definition.get("upto") else position)
    return f"{name}[{index}]"


def claim_driver(netlist, bit, driver):
    if bit in netlist.driver:
        raise EcoError(f"{netlist.label}: net {netlist.net_names.get(bit, bit)} has two drivers, "
                       f"{netlist.driver[bit]} and {driver}")
    netlist.driver[bit] = driver


def boundary(netlist, cell):
    cell_type = netlist.types[cell]
    return cell_type == "macro" or cell_type.kind in ("flop", "latch", "gate")


def register_key(netlist, cell):
    cell_type = netlist.types[cell]
    if cell_type != "macro" and cell_type.kind in ("flop", "latch"):
        return FLOP_SUFFIX.sub("", cell)
    return cell


def endpoint_pins(netlist, cell):
    kind, pins, directions = netlist.cells[cell]
    cell_type = netlist.types[cell]
    if cell_type == "macro":
        return [pin for pin in pins if directions[pin] == "input"]
    skipped = set()
    if cell_type.kind in ("flop", "latch"):
        skipped = cell_type.clock_pins | cell_type.scan_pins
    return [pin for pin in cell_type.inputs if pin not in skipped]


def index_netlist(netlist, skip_ports):
    """Finds live logic, keys every boundary cell and lists the endpoints."""
    live = set()
    pending = []
    roots = [bit for port, (direction, bit) in netlist.ports.items()
             if direction == "output" and not any(fnmatch.fnmatchcase(port, glob) for glob in skip_ports)]
    for cell in netlist.cells:
        if netlist.types[cell] == "macro":
            live.add(cell)
            pending += [bit for pin, bit in netlist.cells[cell][1].items() if netlist.cells[cell][2][pin] == "input"]
    pending += roots
    while pending:
        bit = pending.pop()
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] != "cell" or driver[1] in live:
            continue
        cell = driver[1]
        live.add(cell)
        kind, pins, directions = netlist.cells[cell]
        scan = set() if netlist.types[cell] == "macro" else netlist.types[cell].scan_pins
        pending += [bit for pin, bit in pins.items() if directions[pin] == "input" and pin not in scan]
    netlist.live = live

    netlist.dead_registers = sorted(cell for cell in netlist.cells
                                    if cell not in live and boundary(netlist, cell))
    for cell in sorted(live):
        if not boundary(netlist, cell):
            continue
        key = register_key(netlist, cell)
        if key in netlist.key_cells:
            raise EcoError(f"{netlist.label}: {cell} and {netlist.key_cells[key]} both map to {key}")
        netlist.keys[cell] = key
        netlist.key_cells[key] = cell

    netlist.endpoints = {}
    for port, (direction, bit) in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, glob) for glob in skip_ports):
            netlist.endpoints[("port", port)] = bit
    for cell, key in netlist.keys.items():
        pins = netlist.cells[cell][1]
        for pin in endpoint_pins(netlist, cell):
            netlist.endpoints[("pin", key, pin)] = pins.get(pin)


def resolve(netlist, bit):
    """What drives a bit: a constant, a source key, an internal cell output, or nothing."""
    if bit in ("0", "1"):
        return ("const", int(bit))
    if not isinstance(bit, int):
        return ("undriven", bit)
    driver = netlist.driver.get(bit)
    if driver is None:
        return ("undriven", bit)
    if driver[0] == "port":
        return ("source", ("port", driver[1]))
    cell = driver[1]
    if boundary(netlist, cell):
        if cell not in netlist.keys:
            raise EcoError(f"{netlist.label}: {cell} is read but counted as dead")
        return ("source", ("pin", netlist.keys[cell], driver[2]))
    return ("cell", cell, driver[2])


def cone(netlist, bits, known=None, stop=()):
    """Combinational cells behind the bits, in evaluation order, stopping at cells already known and
    at the stop nets."""
    order = []
    state = dict.fromkeys(known or (), 2)
    for start in bits:
        stack = [(start, False)]
        while stack:
            bit, done = stack.pop()
            origin = resolve(netlist, bit)
            if origin[0] != "cell" or bit in stop:
                continue
            cell = origin[1]
            if done:
                state[cell] = 2
                order.append(cell)
                continue
            if state.get(cell) == 2:
                continue
            if state.get(cell) == 1:
                raise EcoError(f"{netlist.label}: combinational loop through {cell}")
            state[cell] = 1
            stack.append((bit, True))
            kind, pins, directions = netlist.cells[cell]
            for pin in netlist.types[cell].inputs:
                if pin not in pins:
                    raise EcoError(f"{netlist.label}: input {cell}/{pin} is not connected")
                stack.append((pins[pin], False))
    return order


# SIMULATION
# Random vectors on the shared sources, evaluated with the Liberty functions. A difference is a
# counterexample, so the endpoint is changed whatever the proof says.
def simulate(netlist, bits, sources, seed):
    """Values of the bits and of every net in their cones."""
    mask = (1 << SIMULATION_WIDTH) - 1
    values = {}
    undriven = random.Random(f"{seed}-{netlist.label}")

    def value(bit):
        origin = resolve(netlist, bit)
        if origin[0] == "const":
            return mask if origin[1] else 0
        if origin[0] == "source":
            return sources[origin[1]]
        if origin[0] == "undriven":
            return values.setdefault(("undriven", bit), undriven.getrandbits(SIMULATION_WIDTH))
        return values[bit]

    bits = [bit for bit in bits if bit is not None]
    for cell in cone(netlist, bits):
        kind, pins, directions = netlist.cells[cell]
        cell_type = netlist.types[cell]
        inputs = {pin: value(pins[pin]) for pin in cell_type.inputs}
        for pin, tree in cell_type.outputs.items():
            if isinstance(pins.get(pin), int):
                values[pins[pin]] = evaluate(tree, inputs, mask)
    for bit in bits:
        values[bit] = value(bit)
    return values


# PROOF
# Both netlists are written as combinational modules whose only shared names are the sources (inputs)
# and the compared nets (outputs), and yosys proves each pair of outputs with equiv_simple on the full
# cone. A pair is a base net, a patched net, and whether the base net is taken inverted.
def verilog_module(netlist, module, prefix, outputs, source_names, extra_inputs):
    lines = []
    inputs = list(source_names.values()) + extra_inputs
    lines.append(f"module {module} ({', '.join(inputs + list(outputs))});")
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    def signal(bit):
        origin = resolve(netlist, bit)
        if origin[0] == "const":
            return f"1'b{origin[1]}"
        if origin[0] == "source":
            return source_names[origin[1]]
        if origin[0] == "undriven":
            return f"u_{prefix}_{origin[1]}"
        return f"{prefix}_n{bit}"

    cells = cone(netlist, [bit for bit, inverted in outputs.values() if bit is not None])
    wires = sorted({pins[pin] for cell in cells for pin in netlist.types[cell].outputs
                    for pins in [netlist.cells[cell][1]] if isinstance(pins.get(pin), int)})
    lines += [f"  wire {prefix}_n{bit};" for bit in wires]
    for number, cell in enumerate(cells):
        kind, pins, directions = netlist.cells[cell]
        cell_type = netlist.types[cell]
        connections = [f".{pin}({signal(pins[pin])})" for pin in cell_type.inputs]
        connections += [f".{pin}({prefix}_n{pins[pin]})" for pin in cell_type.outputs if isinstance(pins.get(pin), int)]
        lines.append(f"  {kind} {prefix}_c{number} ({', '.join(connections)});")
    # Each output hangs behind two inverters of its own (one for an inverted net). Aliased to an
    # internal net, the net's readers would take equiv_make's $equiv point, and the proof of one output
    # would assume another.
    for name, (bit, inverted) in outputs.items():
        lines.append(f"  wire {prefix}_{name};")
        lines.append(f"  assign {prefix}_{name} = ~{signal(bit) if bit is not None else 'u_' + prefix + '_open'};")
        lines.append(f"  assign {name} = {'' if inverted else '~'}{prefix}_{name};")
    lines.append("endmodule")
    return "\n".join(lines)


def undriven_names(netlist, prefix, bits):
    names = set()
    for cell in cone(netlist, [bit for bit in bits if bit is not None]):
        kind, pins, directions = netlist.cells[cell]
        for pin in netlist.types[cell].inputs:
            origin = resolve(netlist, pins[pin])
            if origin[0] == "undriven":
                names.add(f"u_{prefix}_{origin[1]}")
    for bit in bits:
        origin = resolve(netlist, bit) if bit is not None else ("undriven", "open")
        if origin[0] == "undriven":
            names.add(f"u_{prefix}_{origin[1]}")
    return sorted(names)


def prove_pairs(folder, pairs, base, patched, liberties, timeout):
    sources = set()
    for netlist, bits in ((base, [pair[0] for pair in pairs]), (patched, [pair[1] for pair in pairs])):
        for cell in cone(netlist, [bit for bit in bits if bit is not None]):
            for pin in netlist.types[cell].inputs:
                origin = resolve(netlist, netlist.cells[cell][1][pin])
                if origin[0] == "source":
                    sources.add(origin[1])
        for bit in bits:
            origin = resolve(netlist, bit) if bit is not None else ("undriven",)
            if origin[0] == "source":
                sources.add(origin[1])
    source_names = {key: f"s_{index}" for index, key in enumerate(sorted(sources))}
    gold = {f"e_{index}": (base_bit, inverted) for index, (base_bit, patched_bit, inverted) in enumerate(pairs)}
    gate = {f"e_{index}": (patched_bit, False) for index, (base_bit, patched_bit, inverted) in enumerate(pairs)}
    extra = sorted(set(undriven_names(base, "g", [pair[0] for pair in pairs]))
                   | set(undriven_names(patched, "p", [pair[1] for pair in pairs])))
    text = "\n".join([verilog_module(base, "gold", "g", gold, source_names, extra),
                      verilog_module(patched, "gate", "p", gate, source_names, extra), ""])
    folder.mkdir(exist_ok=True)
    (folder / "cones.v").write_text(text)
    script = [f"read_liberty -ignore_miss_func {yosys_quote(lib)}" for lib in liberties]
    script += ["read_verilog cones.v", "hierarchy -check", "flatten", "equiv_make gold gate equiv",
               "equiv_simple equiv", "equiv_status equiv"]
    started = time.time()
    try:
        log = run_tool(["yosys", "-p", "; ".join(script)], folder / "yosys.log", timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        return ["undecided"] * len(pairs), time.time() - started

    paired = set(re.findall(r"^Presumably equivalent wires: .* -> (e_\d+)$", log, re.M))
    unproven = set(re.findall(r"^\s+Unproven \$equiv \S+ \\(e_\d+)_gold \\e_\d+_gate$", log, re.M))
    found = re.findall(r"^Found (\d+) \$equiv cells in equiv:$", log, re.M)
    counted = re.findall(r"^\s+Of those cells (\d+) are proven and (\d+) are unproven\.$", log, re.M)
    if paired != set(gold):
        missing = sorted(set(gold) - paired)
        raise EcoError(f"{folder.name}: equiv_make paired {len(paired)} of {len(gold)} outputs "
                       f"(first unpaired: {missing[:3]}), log {folder / 'yosys.log'}")
    if (not found or not counted or int(found[-1]) != len(gold) or int(counted[-1][0]) + len(unproven) != len(gold)
            or int(counted[-1][1]) != len(unproven)):
        raise EcoError(f"{folder.name}: the equiv_status summary does not match its lines, log {folder / 'yosys.log'}")
    return ["unproven" if f"e_{index}" in unproven else "proven" for index in range(len(pairs))], time.time() - started


def prove(label, pairs, base, patched, liberties, jobs, timeout, work):
    """Verdicts of the pairs in their order, proven in chunks run side by side, and the run times."""
    count = max(1, min(jobs * 2, len(pairs)))
    chunks = [list(range(len(pairs)))[index::count] for index in range(count)]
    verdicts = [None] * len(pairs)
    seconds = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(prove_pairs, work / f"{label}{number}", [pairs[index] for index in chunk],
                               base, patched, liberties, timeout)
                   for number, chunk in enumerate(chunks) if chunk]
        for chunk, future in zip(chunks, futures):
            result, time_taken = future.result()
            for index, verdict in zip(chunk, result):
                verdicts[index] = verdict
            seconds.append(time_taken)
    return verdicts, seconds


# COMPARISON
def compare(base, patched, liberties, jobs, timeout, work, seed):
    base_registers = {key for key, cell in base.key_cells.items()}
    patched_registers = {key for key, cell in patched.key_cells.items()}
    for key in base_registers ^ patched_registers:
        side = base if key in base_registers else patched
        cell_type = side.types[side.key_cells[key]]
        if cell_type == "macro" or cell_type.kind == "gate":
            raise EcoError(f"{key} is a live {'macro' if cell_type == 'macro' else 'clock gate'} only in the "
                           f"{side.label} netlist, which the ECO does not handle")
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)

    shared = sorted(set(base.endpoints) & set(patched.endpoints))
    for side, other in ((base, patched), (patched, base)):
        for key in set(side.endpoints) - set(other.endpoints):
            if key[0] == "port" or key[1] in other.key_cells:
                raise EcoError(f"endpoint {format_key(key)} is only in the {side.label} netlist, "
                               f"though its {'port' if key[0] == 'port' else 'register'} is in both")

    # Simulation first, on sources shared by name.
    generator = random.Random(seed)
    source_keys = set()
    for netlist in (base, patched):
        for port, (direction, bit) in netlist.ports.items():
            if direction == "input":
                source_keys.add(("port", port))
        for cell, key in netlist.keys.items():
            kind, pins, directions = netlist.cells[cell]
            source_keys |= {("pin", key, pin) for pin in pins if directions[pin] == "output"}
    sources = {key: generator.getrandbits(SIMULATION_WIDTH) for key in sorted(source_keys)}
    started = time.time()
    base_values = simulate(base, [base.endpoints[key] for key in shared], sources, seed)
    patched_values = simulate(patched, [patched.endpoints[key] for key in shared], sources, seed)
    simulated = time.time() - started
    differs = {key for key in shared
               if base.endpoints[key] is None or patched.endpoints[key] is None
               or base_values[base.endpoints[key]] != patched_values[patched.endpoints[key]]}

    # Proof of every shared endpoint
    results, proof_seconds = prove("proof", [(base.endpoints[key], patched.endpoints[key], False) for key in shared],
                                   base, patched, liberties, jobs, timeout, work)
    verdicts = dict(zip(shared, results))

    contradictions = sorted(key for key in differs if verdicts[key] == "proven")
    if contradictions:
        raise EcoError(f"{len(contradictions)} endpoints are proven equal but simulate differently, "
                       f"first {format_key(contradictions[0])}: the Liberty functions and yosys disagree")
    status = {}
    for key in shared:
        if verdicts[key] == "proven":
            status[key] = "equal"
        elif key in differs:
            status[key] = "refuted"
        else:
            status[key] = verdicts[key]
    return {"status": status, "added": added, "removed": removed, "simulation_seconds": simulated,
            "added_endpoints": len(set(patched.endpoints) - set(base.endpoints)),
            "removed_endpoints": len(set(base.endpoints) - set(patched.endpoints)),
            "proof_seconds": proof_seconds, "sources": sources}


def format_key(key):
    return key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"


def rtl_register(key):
    name = key[1]
    return re.sub(r"\[\d+\]$", "", name)


# DATABASE NAMES
def database_names(database, work):
    if not pathlib.Path(database).is_file():
        raise EcoError(f"database {database} is missing")
    listing = work / "database.txt"
    script = work / "list_database.tcl"
    script.write_text(f"read_db {{{database}}}\nsource {{{SCRIPT_DIR / 'eco_cones.tcl'}}}\n"
                      f"eco_list_database {{{listing}}}\nwrite_verilog {{{work / 'database.v'}}}\n")
    run_tool(["openroad", "-no_init", "-exit", str(script)], work / "list_database.log")
    masters, instances, ports = {}, {}, set()
    for line in listing.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) == 3:
            masters[fields[1]] = set(fields[2].split())
        elif fields[0] == "inst" and len(fields) == 3:
            instances[fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 2:
            ports.add(fields[1])
        else:
            raise EcoError(f"unreadable line in {listing}: {line!r}")
    if not instances:
        raise EcoError(f"{database} lists no instance")
    return masters, instances, ports


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Database:
    def __init__(self, database, work):
        self.masters, self.instances, self.ports = database_names(database, work)
        self.verilog = work / "database.v"
        self.by_name = {}
        self.by_key = {}
        for name, master in self.instances.items():
            plain = unescape(name)
            if plain in self.by_name:
                raise EcoError(f"database names {name} and {self.by_name[plain]} read alike")
            self.by_name[plain] = name
            key = FLOP_SUFFIX.sub("", plain)
            if key != plain:
                if key in self.by_key:
                    raise EcoError(f"database flops {name} and {self.by_key[key]} both map to {key}")
                self.by_key[key] = name

    def instance(self, key, pin):
        name = self.by_key.get(key) or self.by_name.get(key)
        if name is None:
            raise EcoError(f"{key} is not in the database")
        if pin is not None and pin not in self.masters[self.instances[name]]:
            raise EcoError(f"{name} ({self.instances[name]}) has no pin {pin} in the database")
        return name

    def port(self, name):
        if name not in self.ports:
            raise EcoError(f"port {name} is not in the database")
        return name


# REUSE
# A net of a changed cone that a cell of the base netlist already computes from the same sources is
# taken from that cell's output in the database instead of being copied, through one new inverter if
# it is the complement. The flow resizes cells and removes the buffers of synthesis but keeps the other
# names, so the database cell must have the base cell's name and a master of the same function. Equal
# simulation values only nominate a candidate. It is used only when yosys proves the database cell's
# output, in the netlist written from the database, equal to the patched net.
REUSE_CANDIDATES = 3

# Sources at one half alone leave wide comparisons and AND trees at zero, where every such net looks
# alike. Further runs set each source bit with these odds (the AND or OR of that many random words).
REUSE_BIAS = (-6, -3, 3, 6)


def biased_sources(sources, seed):
    runs = [sources]
    for bias in REUSE_BIAS:
        generator = random.Random(f"{seed}-bias{bias}")
        run = {}
        for key in sorted(sources):
            words = [generator.getrandbits(SIMULATION_WIDTH) for number in range(abs(bias))]
            run[key] = functools.reduce(operator.or_ if bias > 0 else operator.and_, words)
        runs.append(run)
    return runs


def same_function(first, second, pin):
    if first is second:
        return True
    if first.kind != "comb" or second.kind != "comb" or sorted(first.inputs) != sorted(second.inputs):
        return False
    if pin not in first.outputs or pin not in second.outputs:
        return False
    rows = 1 << len(first.inputs)
    values = {name: sum(1 << row for row in range(rows) if row >> index & 1)
              for index, name in enumerate(first.inputs)}
    mask = (1 << rows) - 1
    return evaluate(first.outputs[pin], values, mask) == evaluate(second.outputs[pin], values, mask)


def changed_roots(patched, result):
    roots = [patched.endpoints[key] for key, status in result["status"].items() if status != "equal"]
    for key in result["added"]:
        cell = patched.key_cells[key]
        roots += [patched.cells[cell][1][pin] for pin in endpoint_pins(patched, cell)]
    return [bit for bit in roots if bit is not None]


def plain_cell(netlist, cell):
    cell_type = netlist.types[cell]
    return cell_type != "macro" and cell_type.kind == "comb" and not cell_type.is_buffer() \
        and cell_type.constant() is None


def logic_levels(netlist, bits):
    """Cells from the nearest source to each bit, on the longest way."""
    levels = {}
    for start in bits:
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in levels:
                stack.pop()
                continue
            origin = resolve(netlist, bit)
            if origin[0] != "cell":
                levels[bit] = 0
                stack.pop()
                continue
            pins = netlist.cells[origin[1]][1]
            inputs = [pins[pin] for pin in netlist.types[origin[1]].inputs]
            waiting = [other for other in inputs if other not in levels]
            if waiting:
                stack += waiting
                continue
            levels[bit] = 1 + max((levels[other] for other in inputs), default=0)
            stack.pop()
    return levels


def find_reuse(base, patched, result, database, written, types, liberties, jobs, timeout, work, seed):
    """Proven reuse of the changed cones' nets: {patched bit: (base cell, pin, inverted)}, with the
    refused candidates and counts for the report."""
    mask = (1 << SIMULATION_WIDTH) - 1
    started = time.time()
    nets = []
    for cell in cone(patched, changed_roots(patched, result)):
        if plain_cell(patched, cell):
            pins = patched.cells[cell][1]
            nets += [pins[pin] for pin in patched.types[cell].outputs if isinstance(pins.get(pin), int)]
    runs = biased_sources(result["sources"], seed)
    patched_values = [simulate(patched, nets, run, seed) for run in runs]

    drivers = {}
    for cell in sorted(base.live):
        if plain_cell(base, cell):
            pins = base.cells[cell][1]
            for pin in base.types[cell].outputs:
                if isinstance(pins.get(pin), int):
                    drivers[pins[pin]] = (cell, pin)
    base_values = [simulate(base, list(drivers), run, seed) for run in runs]
    by_value = {}
    for bit in drivers:
        by_value.setdefault(tuple(values[bit] for values in base_values), []).append(bit)

    # Logic after a removed register loses its driver when the flop goes, so it is not reused.
    orphaned = set()
    pending = []
    for key in result["removed"]:
        kind, pins, directions = base.cells[base.key_cells[key]]
        pending += [bit for pin, bit in pins.items() if directions[pin] == "output" and isinstance(bit, int)]
    while pending:
        for cell, pin in base.loads.get(pending.pop(), []):
            if cell not in orphaned and not boundary(base, cell):
                orphaned.add(cell)
                pins = base.cells[cell][1]
                pending += [pins[pin] for pin in base.types[cell].outputs if isinstance(pins.get(pin), int)]

    # Cells that stay live without the changed endpoints come first, so that less old logic is kept.
    kept = set(cone(base, [bit for key, bit in base.endpoints.items()
                           if bit is not None and result["status"].get(key) == "equal"]))

    refusals = {}
    checked = {}

    def database_bit(cell, pin):
        name = unescape(database.by_name[cell])
        if name not in written.live:
            return None
        bit = written.cells[name][1].get(pin)
        return bit if isinstance(bit, int) else None

    def refusal(bit):
        if bit not in checked:
            cell, pin = drivers[bit]
            name = database.by_name.get(cell)
            if cell in orphaned:
                checked[bit] = "reads a removed register"
            elif name is None:
                checked[bit] = "no cell of its name in the database"
            elif (types.get(database.instances[name]) is None or pin not in database.masters[database.instances[name]]
                  or not same_function(types[database.instances[name]], base.types[cell], pin)):
                checked[bit] = "database cell of another function"
            elif database_bit(cell, pin) is None:
                checked[bit] = "database cell without a live output"
            else:
                checked[bit] = None
        return checked[bit]

    # A reused net may not stand deeper in the old logic than its net in the patched netlist (an
    # inverter counts as one level): on the first routed ECO, a cone cut at an old net eight levels
    # deep put 27 cells on a path that synthesis of the patched RTL made in far fewer, and missed
    # setup by 2.2 ns.
    patched_levels = logic_levels(patched, nets)
    base_levels = logic_levels(base, list(drivers))

    queues = {}
    nominated = 0
    for bit in nets:
        value = tuple(values[bit] for values in patched_values)
        candidates = [(other, False) for other in by_value.get(value, [])]
        candidates += [(other, True) for other in by_value.get(tuple(~part & mask for part in value), [])]
        deep = [candidate for candidate in candidates
                if base_levels[candidate[0]] + candidate[1] > patched_levels[bit]]
        if deep:
            refusals.setdefault("deeper than in the patched netlist", []).extend((bit, other) for other, _ in deep)
        candidates = [candidate for candidate in candidates if candidate not in deep]
        candidates.sort(key=lambda candidate: (candidate[1], drivers[candidate[0]][0] not in kept,
                                               drivers[candidate[0]][0]))
        nominated += bool(candidates)
        queue = []
        for other, inverted in candidates:
            reason = refusal(other)
            if reason is None:
                queue.append((other, inverted))
            else:
                refusals.setdefault(reason, []).append((bit, other))
        queues[bit] = queue[:REUSE_CANDIDATES]

    # Proof, one candidate a net in each round
    reuse = {}
    seconds = []
    for round_number in range(REUSE_CANDIDATES):
        tried = [(bit, queues[bit][round_number]) for bit in nets
                 if bit not in reuse and len(queues[bit]) > round_number]
        if not tried:
            break
        pairs = [(database_bit(*drivers[other]), bit, inverted) for bit, (other, inverted) in tried]
        verdicts, times = prove(f"reuse{round_number}_", pairs, written, patched, liberties, jobs, timeout, work)
        seconds += times
        for (bit, (other, inverted)), verdict in zip(tried, verdicts):
            if verdict == "proven":
                reuse[bit] = drivers[other] + (inverted,)
            else:
                refusals.setdefault(f"not proven ({verdict})", []).append((bit, other))
    return {"reuse": reuse, "refusals": refusals, "nets": len(nets), "nominated": nominated,
            "drivers": drivers, "proof_seconds": seconds, "seconds": time.time() - started}


# CONE EXTRACTION
def extract(patched, result, database, types, reuse=None):
    reuse = reuse or {}
    changed = [key for key, status in sorted(result["status"].items()) if status != "equal"]
    added_flops = {patched.key_cells[key]: key for key in result["added"]}
    for key in result["added"]:
        name = escape(patched.key_cells[key])
        if unescape(name) != patched.key_cells[key] or unescape(name) in database.by_name:
            raise EcoError(f"added flop {patched.key_cells[key]} can't be named {name} in the database")

    cells = []
    copied = {}
    nets = {}

    def net_for(bit):
        if bit not in nets:
            nets[bit] = f"eco_net_{len(nets) + 1}"
        return nets[bit]

    def source(key):
        if key[0] == "port":
            return {"port": database.port(key[1])}
        cell = patched.key_cells[key[1]]
        if cell in added_flops:
            return {"inst": escape(cell), "pin": key[2]}
        return {"inst": database.instance(key[1], key[2]), "pin": key[2]}

    def connection(bit):
        for cell in cone(patched, [bit], known=copied, stop=reuse):
            cell_type = patched.types[cell]
            pins = patched.cells[cell][1]
            if cell_type.is_buffer() or cell_type.constant() is not None:
                copied[cell] = None
                continue
            entry = {"name": f"eco_cell_{len(cells) + 1}", "master": patched.cells[cell][0], "origin": cell,
                     "pins": {}}
            if entry["master"] not in database.masters:
                raise EcoError(f"{entry['master']} of {cell} is no master in the database")
            cells.append(entry)
            for pin in cell_type.inputs:
                entry["pins"][pin] = settled(pins[pin])
            for pin in cell_type.outputs:
                if isinstance(pins.get(pin), int):
                    entry["pins"][pin] = {"net": net_for(pins[pin])}
            copied[cell] = entry
        return settled(bit)

    # Buffers are not copied, as the floorplan removes those of synthesis.
    def settled(bit):
        origin = resolve(patched, bit)
        while origin[0] == "cell" and patched.types[origin[1]].is_buffer():
            cell = origin[1]
            bit = patched.cells[cell][1][patched.types[cell].inputs[0]]
            origin = resolve(patched, bit)
        if origin[0] == "const":
            return {"constant": origin[1]}
        if origin[0] == "undriven":
            raise EcoError(f"patched net {patched.net_names.get(origin[1], origin[1])} has no driver")
        if origin[0] == "source":
            return source(origin[1])
        cell_type = patched.types[origin[1]]
        if cell_type.constant() is not None:
            return {"constant": cell_type.constant()}
        if bit in reuse:
            return reused(bit)
        if copied.get(origin[1]) is None:
            raise EcoError(f"{origin[1]} is read before it is copied")
        return {"net": net_for(bit)}

    # One inverter serves every complement of the same database net.
    used = {}
    inverter = None

    def reused(bit):
        nonlocal inverter
        cell, pin, inverted = reuse[bit]
        driver = {"inst": database.instance(cell, pin), "pin": pin}
        used[bit] = {"net": patched.net_names.get(bit, str(bit)), **driver, "inverted": inverted}
        if not inverted:
            return driver
        if ("inverse", cell, pin) not in nets:
            if inverter is None:
                inverter = inverter_master(patched, database, types)
            output = {"net": net_for(("inverse", cell, pin))}
            cells.append({"name": f"eco_cell_{len(cells) + 1}", "master": inverter.name,
                          "origin": f"inverse of {cell}/{pin}",
                          "pins": {inverter.inputs[0]: driver, list(inverter.outputs)[0]: output}})
        return {"net": net_for(("inverse", cell, pin))}

    endpoints = []
    for key in changed:
        bit = patched.endpoints[key]
        if bit is None:
            raise EcoError(f"patched endpoint {format_key(key)} is not connected")
        if key[0] == "port":
            endpoints.append({"port": database.port(key[1]), "net": connection(bit)})
        else:
            endpoints.append({"inst": database.instance(key[1], key[2]), "pin": key[2], "net": connection(bit)})

    added = []
    for key in result["added"]:
        cell = patched.key_cells[key]
        kind, pins, directions = patched.cells[cell]
        cell_type = patched.types[cell]
        entry = {"name": escape(cell), "master": kind, "pins": {}}
        for pin in endpoint_pins(patched, cell):
            entry["pins"][pin] = connection(pins[pin])
        clock_pin = sorted(cell_type.clock_pins)[0]
        entry["clock_from"], entry["pins"][clock_pin] = clock_reference(patched, cell, database, added_flops, types)
        added.append(entry)

    removed = []
    for key in result["removed"]:
        removed.append(database.instance(key, None))

    ties = {}
    for name, cell_type in sorted(types.items()):
        value = cell_type.constant()
        if value is not None and str(value) not in ties and name in database.masters:
            ties[str(value)] = {"master": name, "pin": list(cell_type.outputs)[0]}
    # The reused list names each patched net taken from an existing cell. It is for review only, since
    # the cell pins already name that cell, and eco_apply_cones does not read it.
    return {"cells": cells, "endpoints": endpoints, "added_flops": added, "removed_flops": removed,
            "tie_cells": ties, "reused": [used[bit] for bit in sorted(used)]}


def inverter_master(patched, database, types):
    """The inverter that the patched netlist uses most, else the first by name."""
    inverters = sorted(name for name, cell_type in types.items()
                       if name in database.masters and cell_type.kind == "comb" and len(cell_type.inputs) == 1
                       and list(cell_type.outputs.values()) == [("not", ("var", cell_type.inputs[0]))])
    if not inverters:
        raise EcoError("the database has no inverter master")
    counts = {name: 0 for name in inverters}
    for kind, pins, directions in patched.cells.values():
        if kind in counts:
            counts[kind] += 1
    return types[max(inverters, key=lambda name: counts[name])]


def clock_reference(patched, cell, database, added_flops, types):
    """The clock of an added flop: the clock net of a flop of its own register, else of one in its D cone,
    else of any flop on the same clock, else the clock source itself."""
    kind, pins, directions = patched.cells[cell]
    clock = pins.get(sorted(patched.types[cell].clock_pins)[0])
    peers = sorted(other for other in patched.keys
                   if other not in added_flops and other != cell and patched.types[other] != "macro"
                   and patched.types[other].kind in ("flop", "latch")
                   and patched.cells[other][1].get(sorted(patched.types[other].clock_pins)[0]) == clock)
    register = rtl_register(("pin", patched.keys[cell]))
    near = set()
    for pin in endpoint_pins(patched, cell):
        for member in cone(patched, [pins[pin]]):
            for input_pin in patched.types[member].inputs:
                origin = resolve(patched, patched.cells[member][1][input_pin])
                if origin[0] == "source" and origin[1][0] == "pin":
                    near.add(patched.key_cells.get(origin[1][1]))
    ranked = sorted(peers, key=lambda other: (rtl_register(("pin", patched.keys[other])) != register,
                                              other not in near, other))
    for other in ranked:
        key = patched.keys[other]
        if key in database.by_key or key in database.by_name:
            name = database.instance(key, None)
            master = types.get(database.instances[name])
            if master is None or not master.clock_pins:
                raise EcoError(f"{name} in the database is a {database.instances[name]}, which has no clock pin")
            pin = sorted(master.clock_pins)[0]
            return name, {"inst": database.instance(key, pin), "pin": pin}
    origin = resolve(patched, clock)
    if origin[0] == "source":
        key = origin[1]
        if key[0] == "port":
            return None, {"port": database.port(key[1])}
        return None, {"inst": database.instance(key[1], key[2]), "pin": key[2]}
    raise EcoError(f"no flop or clock source in the database for the clock of added flop {cell}")


# REPORT
def summary_lines(base, patched, result, skip_ports):
    status = result["status"]
    counts = {name: sum(1 for value in status.values() if value == name)
              for name in ("equal", "refuted", "unproven", "undecided")}
    changed = [key for key, value in sorted(status.items()) if value != "equal"]
    lines = [f"base     {base.path}", f"patched  {patched.path}",
             f"endpoints compared {len(status)}, equal {counts['equal']}, changed {len(changed)} "
             f"(refuted by simulation {counts['refuted']}, unproven {counts['unproven']}, "
             f"undecided {counts['undecided']}), added {result['added_endpoints']} "
             f"({len(result['added'])} registers), removed {result['removed_endpoints']} "
             f"({len(result['removed'])} registers)",
             f"flops, clock gates and macros matched {len(set(base.key_cells) & set(patched.key_cells))}, "
             f"dead and not compared: base {len(base.dead_registers)}, patched {len(patched.dead_registers)}",
             "scan pins of flops are not compared" + (f", nor ports {' '.join(skip_ports)}" if skip_ports else "")]
    groups = {}
    for key in changed:
        groups.setdefault(rtl_register(key) if key[0] == "pin" else "port " + key[1], []).append(key)
    if groups:
        lines.append("changed endpoints by register:")
        for register, keys in sorted(groups.items()):
            pins = sorted({key[2] for key in keys if key[0] == "pin"})
            lines.append(f"  {register}: {len(keys)} ({' '.join(pins) if pins else 'port'}; "
                         f"{' '.join(sorted({status[key] for key in keys}))})")
    for label, names in (("added", result["added"]), ("removed", result["removed"])):
        for name in names:
            lines.append(f"{label} register {name}")
    return lines


def reuse_lines(base, patched, found, cones):
    inverted = sum(1 for entry in cones["reused"] if entry["inverted"])
    longest = f", longest {max(found['proof_seconds']):.1f} s" if found["proof_seconds"] else ""
    lines = [f"reuse: {found['nets']} nets in the changed cones, {found['nominated']} simulate equal to a base net "
             f"or its complement, {len(found['reuse'])} proven; {len(cones['reused'])} taken at the cut "
             f"({inverted} through an inverter); {len(found['proof_seconds'])} proof runs{longest}, "
             f"{found['seconds']:.1f} s in all"]
    for reason, pairs in sorted(found["refusals"].items()):
        left = {bit for bit, other in pairs} - set(found["reuse"])
        cells = {found["drivers"][other][0] for bit, other in pairs}
        lines.append(f"reuse refused, {reason}: {len(pairs)} candidates of {len(cells)} base cells, "
                     f"{len(left)} nets left without reuse")
        if reason.startswith("not proven"):
            for bit, other in pairs[:20]:
                cell, pin = found["drivers"][other]
                lines.append(f"  patched net {patched.net_names.get(bit, bit)} against {cell}/{pin} "
                             f"(net {base.net_names.get(other, other)})")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare two netlists endpoint by endpoint, and write the changed fan-in cones for the "
                    "database ECO.")
    parser.add_argument("--base", required=True, help="netlist of the database (synthesized, or written from it)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="rld_slice")
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (functions)")
    parser.add_argument("--macro-liberty", action="append", help="macro Liberty (pins only)")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports not compared (glob)")
    parser.add_argument("--database", help="release database whose names the cones use (.odb)")
    parser.add_argument("--json", help="cones to write, needs --database")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each proof run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="folder for intermediate files (kept)")
    parser.add_argument("--expect-equal", action="store_true", help="exit 1 on any changed, added or removed endpoint")
    parser.add_argument("--no-reuse", action="store_true", help="copy the whole cones, reusing no existing net")
    args = parser.parse_args()
    if args.json and not args.database:
        parser.error("--json needs --database")

    liberties = args.liberty or [STDCELL_LIBERTY]
    macro_liberties = sorted(glob.glob(SRAM_LIBERTY)) if args.macro_liberty is None else [
        path for path in args.macro_liberty if path]
    for path in liberties + macro_liberties:
        if not pathlib.Path(path).is_file():
            raise EcoError(f"Liberty file {path} is missing")
    work = pathlib.Path(args.work) if args.work else pathlib.Path(tempfile.mkdtemp(prefix="eco_cones."))
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        types = cell_types(liberties)
        base = read_netlist(args.base, "base", args.top, liberties, macro_liberties, types, work)
        patched = read_netlist(args.patched, "patched", args.top, liberties, macro_liberties, types, work)
        for netlist in (base, patched):
            index_netlist(netlist, args.skip_port)
        read_seconds = time.time() - started
        result = compare(base, patched, liberties, args.jobs, args.timeout, work, args.seed)
        lines = summary_lines(base, patched, result, args.skip_port)
        lines.append(f"time: read {read_seconds:.1f} s, simulation {result['simulation_seconds']:.1f} s, "
                     f"proof {max(result['proof_seconds']):.1f} s longest of {len(result['proof_seconds'])} runs "
                     f"on {args.jobs} jobs")
        if args.json:
            database = Database(args.database, work)
            reuse = {}
            if not args.no_reuse:
                written = read_netlist(database.verilog, "database", args.top, liberties, macro_liberties, types, work)
                index_netlist(written, [])
                found = find_reuse(base, patched, result, database, written, types, liberties, args.jobs, args.timeout,
                                   work, args.seed)
                reuse = found["reuse"]
            cones = extract(patched, result, database, types, reuse)
            if not args.no_reuse:
                lines += reuse_lines(base, patched, found, cones)
            document = {"base": str(args.base), "patched": str(args.patched), "database": str(args.database),
                        **cones}
            pathlib.Path(args.json).write_text(json.dumps(document, indent=1) + "\n")
            masters = {}
            for cell in cones["cells"]:
                masters[cell["master"]] = masters.get(cell["master"], 0) + 1
            lines.append(f"cones: {len(cones['cells'])} cells, {len(cones['endpoints'])} endpoints, "
                         f"{len(cones['added_flops'])} added and {len(cones['removed_flops'])} removed flops, "
                         f"written to {args.json}")
            lines.append("cone cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
        lines.append(f"total time {time.time() - started:.1f} s")
    except EcoError as error:
        raise EcoError(f"{error}\n(intermediate files kept in {work})")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).write_text(text)
    differs = any(value != "equal" for value in result["status"].values()) or result["added"] or result["removed"]
    if args.expect_equal and differs:
        print("eco_cones: the netlists differ")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(2)

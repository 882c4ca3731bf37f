#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import random
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HAND_MODELS = ROOT / "scripts/scan_cells.v"
CHAINS = {"rld_slice": 4, "rld_top": 7}

# SHIFT MODE
# Both clocks at 40 ns. pclk is offset so that the two domains never share an edge, as nothing
# relates them on the tester either.
PERIOD_NS = 40
CLOCK_OFFSET_NS = {"clk_core": 0, "pclk": 13}
HELD_HIGH = ("rst_n", "core_rst_n", "presetn", "scan_en", "test_mode")


class ScanError(Exception):
    pass


def kit_path(*parts):
    if not os.environ.get("PDK_ROOT"):
        raise ScanError("PDK_ROOT is not set")
    path = pathlib.Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", *parts)
    if not path.exists():
        raise ScanError(f"{path} is missing")
    return path


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> attributes
        self.groups = {}        # group -> arguments
        self.attributes = {}

    def pins_with(self, key, value=None):
        return [pin for pin, attributes in self.pins.items()
                if key in attributes and (value is None or attributes[key] == value)]

    def classify(self):
        inputs = self.pins_with("direction", "input")
        outputs = self.pins_with("direction", "output")
        self.kind = "logic"
        if "ff" in self.groups:
            self.kind = "scan flop" if {"SCD", "SCE"} <= set(inputs) else "flop"
            state = [name.strip().strip('"') for name in self.groups["ff"].split(",")]
            self.clock = self.pins_with("clock", "true")[0]
            self.outputs = {pin: self.function(pin) != state[0] for pin in outputs
                            if self.function(pin) in state}
        elif "latch" in self.groups:
            self.kind = "latch"
        elif "clock_gating_integrated_cell" in self.attributes:
            self.kind = "clock gate"
            self.clock = self.pins_with("clock_gate_clock_pin", "true")[0]
            self.output = self.pins_with("clock_gate_out_pin", "true")[0]
        elif len(inputs) == 1 and len(outputs) == 1:
            function = self.function(outputs[0]).replace("(", "").replace(")", "")
            if function == inputs[0]:
                self.kind = "buffer"
                self.inverting = False
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                self.kind = "buffer"
                self.inverting = True
            self.input, self.output = inputs[0], outputs[0]

    def function(self, pin):
        return self.pins[pin].get("function", "").replace(" ", "")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = pin = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ScanError(f"{path}: unparsed Liberty near {text[position:position + 60]!r}")
        position = match.end()
        group, arguments, opener, key, value, close = match.groups()
        if close:
            closed = stack.pop()
            if closed == "cell":
                cell = None
            elif closed == "pin":
                pin = None
        elif group and opener == "{":
            stack.append(group)
            name = arguments.strip().strip('"')
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = Cell(name)
            elif group == "pin" and cell and len(stack) == 3:
                pin = cell.pins[name] = {}
            elif cell and len(stack) == 3:
                cell.groups[group] = arguments
        elif key:
            value = value.strip().strip('"').strip()
            if pin is not None and len(stack) == 3:
                pin[key] = value
            elif cell and len(stack) == 2:
                cell.attributes[key] = value
    if stack:
        raise ScanError(f"{path}: unbalanced groups")
    for cell in cells.values():
        cell.classify()
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|([()\[\]{}.,;:=#])", re.S)


def tokenize(path):
    text = path.read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        escaped, name, number, mark = match.groups()
        if escaped or name:
            tokens.append(("name", escaped or name))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        width, rest = text.split("'")
        width = int(width) if width else 32
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins        # pin -> nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # (name, direction)
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports if kind == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def error(self, message):
        raise ScanError(f"{self.path}: {message} at token {self.index}")

    def take(self, value=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end")
        kind, text = self.tokens[self.index]
        if value is not None and text != value:
            self.error(f"expected {value!r}, found {text!r}")
        self.index += 1
        return text

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, text = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(text)
        if kind != "name":
            self.error(f"unexpected {text!r}")
        if self.peek() != "[":
            return module.bits(text)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{text}[{msb}]"]

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.take())
            modules[module.name] = module
            if self.peek() == "(":
                while self.take() != ")":
                    pass
            self.take(";")
            while True:
                keyword = self.take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    if self.peek() == "wire":
                        self.take()
                    width = self.take_range() if self.peek() == "[" else None
                    while True:
                        name = self.take()
                        if width:
                            module.ranges[name] = width
                        if keyword != "wire":
                            module.ports.append((name, keyword))
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                else:
                    if self.peek() == "#":
                        self.take("#")
                        depth = 0
                        while True:
                            mark = self.take()
                            depth += {"(": 1, ")": -1}.get(mark, 0)
                            if depth == 0:
                                break
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module) if self.peek() != ")" else []
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances.append(Instance(keyword, name, pins))
        return modules


# CONNECTIVITY
class Design:
    """One module with its nets resolved, and the modules below it."""

    def __init__(self, module, modules, library):
        self.module = module
        self.library = library
        self.children = {}
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                alias[find(a)] = find(b)
        self.net = find

        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for instance in module.instances:
            bits = {}
            if instance.cell in library:
                cell = library[instance.cell]
                for pin, nets in instance.pins.items():
                    if pin not in cell.pins or len(nets) > 1:
                        raise ScanError(f"{instance.name}: {instance.cell} has no scalar pin {pin}")
                    if nets:
                        bits[pin] = (find(nets[0]), cell.pins[pin].get("direction"))
            elif instance.cell in modules:
                if instance.cell not in self.children:
                    self.children[instance.cell] = Design(modules[instance.cell], modules, library)
                child = modules[instance.cell]
                directions = dict(child.ports)
                for pin, nets in instance.pins.items():
                    if pin not in directions:
                        raise ScanError(f"{instance.name}: {instance.cell} has no port {pin}")
                    pin_bits = child.bits(pin)
                    if len(nets) not in (0, len(pin_bits)):
                        raise ScanError(f"{instance.name}: {len(nets)} nets on {len(pin_bits)}-bit port {pin}")
                    for pin_bit, net in zip(pin_bits, nets):
                        bits[pin_bit] = (find(net), directions[pin])
            instance.bits = {pin: net for pin, (net, direction) in bits.items()}
            for pin, (net, direction) in bits.items():
                if direction == "input":
                    self.loads[net].append((instance, pin))
                elif direction == "output":
                    self.drivers[net].append((instance, pin))

        self.inputs = {find(bit): bit for bit in module.port_bits("input")}
        self.outputs = {find(bit): bit for bit in module.port_bits("output")}
        self.traces = {}

    def cell(self, instance):
        return self.library.get(instance.cell)

    def flops(self):
        counts = collections.Counter()
        for instance in self.module.instances:
            cell = self.cell(instance)
            if cell and cell.kind in ("flop", "scan flop"):
                counts[cell.kind] += 1
            elif instance.cell in self.children:
                counts.update(self.children[instance.cell].flops())
        return counts

    def clock_port(self, net, start):
        for depth in range(256):
            if net in self.inputs:
                return self.inputs[net].split("[")[0]
            drivers = self.drivers.get(net, [])
            cell = self.cell(drivers[0][0]) if len(drivers) == 1 else None
            if cell is None or cell.kind not in ("buffer", "clock gate"):
                break
            instance = drivers[0][0]
            net = instance.bits.get(cell.input if cell.kind == "buffer" else cell.clock)
        raise ScanError(f"the clock of {start} reaches no port of {self.module.name}")

    def chain_sinks(self, net, inverted, seen):
        sinks = []
        if self.outputs.get(net, "").startswith("scan_out"):
            sinks.append(("port", self.outputs[net], inverted))
        for instance, pin in self.loads.get(net, []):
            cell = self.cell(instance)
            if cell and cell.kind == "buffer" and pin == cell.input:
                after = instance.bits.get(cell.output)
                if after and after not in seen:
                    seen.add(after)
                    sinks += self.chain_sinks(after, inverted ^ cell.inverting, seen)
            elif cell and cell.kind == "scan flop" and pin == "SCD":
                sinks.append(("flop", instance, inverted))
            elif instance.cell in self.children and pin.startswith("scan_in"):
                sinks.append(("block", instance, pin, inverted))
        return sinks

    def trace(self, start):
        """Follow one chain from an input port bit to the output port bit that it reaches."""
        if start in self.traces:
            return self.traces[start]
        frontier = [(self.net(start), False)]
        flops = []
        visited = set()
        after = f"{self.module.name} port {start}"
        while True:
            sinks = [sink for net, inverted in frontier for sink in self.chain_sinks(net, inverted, {net})]
            if not sinks:
                raise ScanError(f"chain breaks after {after}: its output reaches no scan input or scan_out")
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else sink[1].name for sink in sinks)
                raise ScanError(f"chain forks after {after}: {names}")
            kind, target = sinks[0][:2]
            inverted = sinks[0][-1]
            if kind == "port":
                self.traces[start] = (target, flops, inverted)
                return self.traces[start]
            if id(target) in visited:
                raise ScanError(f"chain loops back to {target.name}")
            visited.add(id(target))
            if kind == "flop":
                cell = self.cell(target)
                domain = self.clock_port(target.bits.get(cell.clock), target.name)
                flops.append((target.name, domain))
                frontier = [(target.bits[pin], inverted ^ inverting) for pin, inverting in cell.outputs.items()
                            if pin in target.bits]
            else:
                child = self.children[target.cell]
                end, child_flops, child_inverted = child.trace(sinks[0][2])
                domains = {}
                for name, domain in child_flops:
                    if domain not in domains:
                        domains[domain] = self.clock_port(target.bits.get(domain), f"{target.name}/{name}")
                    flops.append((f"{target.name}/{name}", domains[domain]))
                if end not in target.bits:
                    raise ScanError(f"{target.name} leaves {end} open")
                frontier = [(target.bits[end], inverted ^ child_inverted)]
            after = target.name


# SIMULATION
def write_testbench(path, module, chains, cycles, stop_ns):
    width = len(module.bits("scan_in"))
    domains = sorted(cycles)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for domain in domains:
        lines.append(f"    reg                 {domain} = 1'b0;")
        lines.append(f"    reg     [{width - 1}:0]      {domain}_in = {width}'b0;")
        lines.append(f"    reg     [{width - 1}:0]      {domain}_pattern [0:{cycles[domain] - 1}];")
        lines.append(f"    integer             {domain}_cycle = 0;")
    lines += [f"    wire    [{width - 1}:0]      scan_in;", f"    wire    [{width - 1}:0]      scan_out;",
              "    integer             samples;", ""]
    for chain, (domain, _, _) in sorted(chains.items()):
        lines.append(f"    assign scan_in[{chain}] = {domain}_in[{chain}];")
    lines.append("")
    for domain in domains:
        half = PERIOD_NS // 2
        offset = CLOCK_OFFSET_NS[domain]
        start = f"#{offset} " if offset else ""
        lines.append(f"    initial begin {start}forever #{half} {domain} = ~{domain}; end")
    lines.append("")

    connections = []
    for name, direction in module.ports:
        if name == "scan_in" or name == "scan_out":
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in cycles:
            connections.append(f".{name}({name})")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({len(module.bits(name))}'b0)")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines += ["    );", ""]

    lines.append("    initial begin")
    lines.append('        samples = $fopen("samples.txt", "w");')
    for domain in domains:
        lines.append(f'        $readmemb("{domain}.pattern", {domain}_pattern);')
    lines.append("        #1;")
    for domain in domains:
        lines.append(f"        {domain}_in = {domain}_pattern[0];")
    lines += ["    end", ""]

    for domain in domains:
        lines += [f"    always @(negedge {domain}) begin",
                  f"        {domain}_cycle = {domain}_cycle + 1;",
                  f"        if ({domain}_cycle <= {cycles[domain]})",
                  f'            $fwrite(samples, "{domain} %0d %b\\n", {domain}_cycle, scan_out);',
                  f"        if ({domain}_cycle < {cycles[domain]})",
                  f"            {domain}_in = {domain}_pattern[{domain}_cycle];",
                  "    end", ""]
    lines += ["    initial begin", f"        #{stop_ns};", "        $fclose(samples);",
              '        $display("shift done");', "        $finish;", "    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log, deadline, cwd=None, environment=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise ScanError(f"time-out before {command[0]}")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                       env={**os.environ, **(environment or {})}, start_new_session=True)
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} timed out, see {log}")
    if process.returncode != 0:
        raise ScanError(f"{command[0]} failed with exit code {process.returncode}, see {log}")


def build(args, out, netlists, cells_used, deadline):
    liberty = kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    hand_written = re.findall(r"^module\s+(\w+)", HAND_MODELS.read_text(), re.M)
    script = f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(hand_written)}; "
    script += f"write_verilog -noattr {out / 'kit_cells.v'}"
    run(["yosys", "-q", "-p", script], out / "yosys.log", deadline, environment={"TMPDIR": "/tmp"})

    models = [out / "kit_cells.v", HAND_MODELS]
    modelled = set(re.findall(r"^module\s+(\w+)", (out / "kit_cells.v").read_text(), re.M)) | set(hand_written)
    srams = sorted(name for name in cells_used if name.startswith("RM_IHPSG13_"))
    for name in srams:
        models.append(kit_path("sg13g2_sram/verilog", f"{name}.v"))
    if srams:
        models.append(kit_path("sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    missing = sorted(set(cells_used) - modelled - set(srams))
    if missing:
        raise ScanError(f"no model for {', '.join(missing)}")

    sources = [out / "scan_shift_tb.v", *netlists, *models]
    if args.simulator == "verilator":
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
             "--top-module", "scan_shift_tb", "-j", str(args.threads), "-Mdir", str(out / "obj"),
             "-o", "scan_shift_sim", *map(str, sources)], out / "build.log", deadline)
        return [str(out / "obj/scan_shift_sim")]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"),
         *map(str, sources)], out / "build.log", deadline)
    return ["vvp", "-n", str(out / "scan_shift.vvp")]


def patterns(out, chains, cycles, seed):
    bits = {}
    generator = random.Random(seed)
    for chain, (domain, _, _) in sorted(chains.items()):
        bits[chain] = [generator.randrange(2) for _ in range(cycles[domain])]
    width = max(chains) + 1
    for domain in cycles:
        rows = []
        for cycle in range(cycles[domain]):
            row = ["0"] * width
            for chain, (chain_domain, _, _) in chains.items():
                if chain_domain == domain:
                    row[width - 1 - chain] = str(bits[chain][cycle])
            rows.append("".join(row))
        (out / f"{domain}.pattern").write_text("\n".join(rows) + "\n")
    return bits


def compare(out, chains, cycles, bits):
    width = max(chains) + 1
    samples = collections.defaultdict(dict)
    for line in (out / "samples.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in cycles or len(fields[2]) != width:
            raise ScanError(f"unparsed sample line {line!r}")
        samples[fields[0]][int(fields[1])] = fields[2]
    results = {}
    for chain, (domain, length, inverted) in sorted(chains.items()):
        if len(samples[domain]) != cycles[domain]:
            raise ScanError(f"{domain}: {len(samples[domain])} samples of {cycles[domain]}")
        wrong = unknown = 0
        first = None
        for cycle in range(length, cycles[domain] + 1):
            seen = samples[domain][cycle][width - 1 - chain]
            expected = str(bits[chain][cycle - length] ^ inverted)
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                wrong += 1
            if seen != expected and first is None:
                first = cycle
        results[chain] = (cycles[domain] + 1 - length, wrong, unknown, first)
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in shift mode.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path,
                        help="structural Verilog; for rld_top also the slice netlist")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seeds", type=int, nargs="+",
                        help="one run each; default 1 and 2 in Verilator, 1 in Icarus")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole check")
    args = parser.parse_args()

    # Verilator has no unknown value. Its flops start from random values instead, and a second run
    # from other values shows a bit that depends on them.
    if not args.seeds:
        args.seeds = [1, 2] if args.simulator == "verilator" else [1]

    started = time.monotonic()
    deadline = started + args.timeout
    try:
        passed = check(args, deadline)
    except ScanError as error:
        print(f"scan: {error}")
        passed = False
    except Exception as error:
        print(f"scan: {type(error).__name__}: {error}")
        passed = False
    print(f"scan: {time.monotonic() - started:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


def check(args, deadline):
    args.out = args.out.resolve()
    args.netlist = [path.resolve() for path in args.netlist]
    args.out.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in args.netlist:
        if not path.is_file():
            raise ScanError(f"{path} is missing")
        modules.update(Parser(path).modules())
    if args.level not in modules:
        raise ScanError(f"no module {args.level} in {', '.join(map(str, args.netlist))}")
    library = read_liberty(kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    design = Design(modules[args.level], modules, library)

    # CHAINS
    count = CHAINS[args.level]
    if len(design.module.bits("scan_in")) != count or len(design.module.bits("scan_out")) != count:
        raise ScanError(f"{args.level} must have scan_in[{count - 1}:0] and scan_out[{count - 1}:0]")
    chains = {}
    passed = True
    listing = []
    for chain in range(count):
        end, flops, inverted = design.trace(f"scan_in[{chain}]")
        domains = sorted({domain for _, domain in flops})
        problems = []
        if end != f"scan_out[{chain}]":
            problems.append(f"ends on {end}")
        if len(domains) != 1:
            problems.append(f"mixes {' and '.join(domains) or 'no domain'}")
        elif domains[0] not in CLOCK_OFFSET_NS:
            problems.append(f"is clocked from {domains[0]}, which is no shift clock")
        if flops and re.search(r"(^|[./])stage1(\[|$)", flops[-1][0]):
            problems.append(f"ends on a synchronizer's first stage {flops[-1][0]}")
        for problem in problems:
            print(f"chain {chain}: {problem}")
        passed &= not problems
        chains[chain] = (domains[0] if domains else None, len(flops), int(inverted))
        listing += [f"chain {chain}: {len(flops)} flops, {'/'.join(domains)}, scan_in[{chain}] to {end}"]
        listing += [f"    {name}" for name, _ in flops]
    (args.out / "chains.txt").write_text("\n".join(listing) + "\n")

    counts = design.flops()
    chained = sum(length for _, length, _ in chains.values())
    print(f"scan: {args.level}, {counts['scan flop']} scan flops, {chained} of them in {count} chains")
    if counts["flop"]:
        print(f"scan: {counts['flop']} flops have no scan twin")
        passed = False
    if chained != counts["scan flop"]:
        print(f"scan: {counts['scan flop'] - chained} of {counts['scan flop']} scan flops are in no chain")
        passed = False
    if not passed:
        for chain, (domain, length, _) in sorted(chains.items()):
            print(f"chain {chain}: length {length:5d}, {domain}, not simulated")
        return False

    # SHIFT
    # Each domain shifts a pattern twice its longest chain and 64 bits more, so every chain is
    # compared over more bits than it holds.
    cycles = {}
    for domain, length, _ in chains.values():
        cycles[domain] = max(cycles.get(domain, 0), 2 * length + 64)
    stop_ns = max(CLOCK_OFFSET_NS[domain] + PERIOD_NS * (cycles[domain] + 1) for domain in cycles)
    write_testbench(args.out / "scan_shift_tb.v", design.module, chains, cycles, stop_ns)
    cells_used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    command = build(args, args.out, args.netlist, cells_used, deadline)

    results = {chain: [0, 0, 0, None] for chain in chains}
    for seed in args.seeds:
        bits = patterns(args.out, chains, cycles, seed)
        (args.out / "samples.txt").unlink(missing_ok=True)
        extra = [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] if args.simulator == "verilator" else []
        run(command + extra, args.out / f"run_{seed}.log", deadline, cwd=args.out)
        if "shift done" not in (args.out / f"run_{seed}.log").read_text():
            raise ScanError(f"the simulation stopped before the end of the shift, see run_{seed}.log")
        for chain, (compared, wrong, unknown, first) in compare(args.out, chains, cycles, bits).items():
            total = results[chain]
            total[0] += compared
            total[1] += wrong
            total[2] += unknown
            if first is not None and total[3] is None:
                total[3] = (seed, first)

    for chain, (compared, wrong, unknown, first) in sorted(results.items()):
        domain, length, inverted = chains[chain]
        verdict = "pass" if wrong == 0 and unknown == 0 and compared > 0 else "fail"
        detail = f"{compared} bits compared"
        if wrong or unknown:
            detail += f", {wrong} wrong, {unknown} unknown, first at cycle {first[1]} of seed {first[0]}"
        if inverted:
            detail += ", inverting"
        print(f"chain {chain}: length {length:5d}, {domain}, {detail}, {verdict}")
        passed &= verdict == "pass"
    return passed


if __name__ == "__main__":
    sys.exit(main())

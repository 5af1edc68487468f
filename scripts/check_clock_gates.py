#!/usr/bin/env python3
# ============================================================================
# check_clock_gates.py
# Clock gates of a final netlist against its clock tree
# ============================================================================

import argparse
import re
import sys

GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
FLOP = re.compile(r"^(DFF|SDF)")
SRAM = re.compile(r"^fakeram")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Pin directions and class of every macro, as {macro: (class, {pin: direction})}."""
    macros = {}
    for path in paths:
        macro = pin = None
        try:
            lef = open(path)
        except OSError as error:
            raise Unparsed(f"cannot read {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["CORE", {}]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[macro][0] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise Unparsed(f"no macro in {' '.join(paths)}")
    return macros


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Unparsed(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.items = []
        self.lines = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                self.items.append((kind, value))
                self.lines.append(line)
            line += value.count("\n")
        if position != len(text):
            raise Unparsed(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        self.index = 0

    def line(self):
        return self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0

    def fail(self, what):
        found = self.items[self.index][1] if self.index < len(self.items) else "end of file"
        raise Unparsed(f"{self.path}:{self.line()}: {what} expected, {found!r} found")

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None, kind=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value) or (kind is not None and item[0] != kind):
            self.fail(repr(value) if value else kind)
        self.index += 1
        return item[1]

    def identifier(self):
        kind, value = self.peek()
        if kind == "escaped":
            self.index += 1
            return value[1:]
        if kind == "name":
            self.index += 1
            return value
        self.fail("identifier")


class Netlist:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.aliases = []
        self.read(Tokens(path))
        self.connect()

    # Declarations and instances
    def read(self, tokens):
        tokens.take("module")
        self.module = tokens.identifier()
        tokens.take("(")
        while tokens.peek()[1] != ")":
            tokens.identifier()
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        while True:
            kind, word = tokens.peek()
            if word == "endmodule":
                tokens.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(tokens)
            elif word == "assign":
                self.assignment(tokens)
            elif kind in ("name", "escaped"):
                self.instance(tokens)
            else:
                tokens.fail("declaration, assign or instance")
        if tokens.peek()[0] is not None:
            tokens.fail("end of file after endmodule")

    def declaration(self, tokens):
        direction = tokens.take()
        bounds = None
        if tokens.peek()[1] == "[":
            tokens.take("[")
            msb = int(tokens.take(kind="number"))
            tokens.take(":")
            lsb = int(tokens.take(kind="number"))
            tokens.take("]")
            bounds = (msb, lsb)
        while True:
            name = tokens.identifier()
            if bounds:
                self.vectors[name] = bounds
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction
            if tokens.peek()[1] != ",":
                break
            tokens.take(",")
        tokens.take(";")

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        kind, value = tokens.peek()
        if value == "{":
            tokens.take("{")
            bits = self.expression(tokens)
            while tokens.peek()[1] == ",":
                tokens.take(",")
                bits += self.expression(tokens)
            tokens.take("}")
            return bits
        if kind == "constant":
            tokens.take()
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise Unparsed(f"{self.path}:{tokens.line()}: constant {value} holds x or z")
            number = int(digits, base)
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = tokens.identifier()
        if tokens.peek()[1] == "[":
            tokens.take("[")
            msb = int(tokens.take(kind="number"))
            lsb = msb
            if tokens.peek()[1] == ":":
                tokens.take(":")
                lsb = int(tokens.take(kind="number"))
            tokens.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits(name)

    def assignment(self, tokens):
        tokens.take("assign")
        while True:
            line = tokens.line()
            target = self.expression(tokens)
            tokens.take("=")
            source = self.expression(tokens)
            if len(target) != len(source):
                raise Unparsed(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
            self.aliases += zip(target, source)
            if tokens.peek()[1] != ",":
                break
            tokens.take(",")
        tokens.take(";")

    def instance(self, tokens):
        line = tokens.line()
        master = tokens.identifier()
        name = tokens.identifier()
        if master not in self.macros:
            raise Unparsed(f"{self.path}:{line}: cell {master} of {name} is in no LEF given")
        if name in self.cells:
            raise Unparsed(f"{self.path}:{line}: instance {name} twice")
        directions = self.macros[master][1]
        pins = {}
        tokens.take("(")
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.identifier()
            tokens.take("(")
            bits = [] if tokens.peek()[1] == ")" else self.expression(tokens)
            tokens.take(")")
            if pin in directions:
                names = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in directions
                                  if key.startswith(pin + "[") and key[len(pin) + 1:-1].isdigit()), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
                if not names:
                    raise Unparsed(f"{self.path}:{line}: {master} has no pin {pin} ({name})")
            if bits and len(bits) != len(names):
                raise Unparsed(f"{self.path}:{line}: {len(bits)} bits on {len(names)}-bit pin {pin} of {name}")
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        self.cells[name] = (master, pins)

    # Nets with their driver and loads
    def connect(self):
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, source in self.aliases:
            first, second = root(target), root(source)
            if first != second:
                if second.startswith("1'b") or second in self.ports:
                    first, second = second, first
                parent[second] = first
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.outputs = {}

        def drive(net, driver):
            if net in self.driver:
                raise Unparsed(f"{self.path}: net {net} driven by {self.describe(self.driver[net])} "
                               f"and {self.describe(driver)}")
            self.driver[net] = driver

        for port, direction in self.ports.items():
            net = root(port)
            self.net_of[port] = net
            if direction == "input":
                drive(net, ("port", port))
            elif direction == "output":
                self.outputs.setdefault(net, []).append(port)
            else:
                raise Unparsed(f"{self.path}: port {port} is {direction}")
        for constant in ("1'b0", "1'b1"):
            drive(root(constant), ("constant", constant))
        for name, (master, pins) in self.cells.items():
            directions = self.macros[master][1]
            for pin, net in pins.items():
                net = root(net)
                pins[pin] = net
                if directions.get(pin) == "OUTPUT":
                    drive(net, (name, pin))
                elif directions.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise Unparsed(f"{self.path}: pin {pin} of {name} ({master}) is {directions.get(pin)}")

    def describe(self, driver):
        if driver is None:
            return "nothing"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "constant":
            return driver[1]
        return f"{driver[0]}/{driver[1]} ({self.cells[driver[0]][0]})"

    def master(self, name):
        return self.cells[name][0]

    def kind(self, name):
        master = self.cells[name][0]
        if GATE.match(master):
            return "gate"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        if FLOP.match(master):
            return "flop"
        if SRAM.match(master):
            return "sram"
        if self.macros[master][0].startswith("BLOCK"):
            return "block"
        return "logic"

    def input_of(self, name):
        """Input net of a buffer or inverter."""
        pins = self.cells[name][1]
        inputs = [pin for pin in pins if self.macros[self.cells[name][0]][1].get(pin) == "INPUT"]
        if len(inputs) != 1:
            raise Unparsed(f"{self.path}: {name} ({self.master(name)}) has {len(inputs)} inputs connected")
        return pins[inputs[0]]

    def output_of(self, name, pin=None):
        pins = self.cells[name][1]
        outputs = [key for key in pins if self.macros[self.cells[name][0]][1].get(key) == "OUTPUT"]
        if pin is not None:
            outputs = [key for key in outputs if key == pin]
        return pins[outputs[0]] if outputs else None


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def trace_back(netlist, net):
    """Source of a net through buffers and inverters: (driver, inversions, cells passed)."""
    inversions = 0
    passed = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "constant"):
            return driver, inversions, passed
        kind = netlist.kind(driver[0])
        if kind not in ("buffer", "inverter"):
            return driver, inversions, passed
        if driver[0] in passed:
            raise Unparsed(f"{netlist.path}: buffer loop through {driver[0]}")
        passed.append(driver[0])
        inversions += kind == "inverter"
        net = netlist.input_of(driver[0])


class Tree:
    """Clock tree of every clock port, with the gate or port behind every sink."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.gates = {}
        self.sinks = {}
        self.strays = []
        self.clocks = clocks
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise Unparsed(f"{netlist.path}: no input port {clock}")
            self.walk(clock, None, netlist.net_of[clock], set())

    def walk(self, clock, gate, net, seen):
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.outputs:
                self.strays.append((clock, gate, "port " + ", ".join(self.netlist.outputs[net])))
            for name, pin in self.netlist.loads.get(net, []):
                kind = self.netlist.kind(name)
                if kind in ("buffer", "inverter"):
                    pending.append(self.netlist.output_of(name))
                elif kind == "gate" and pin == "CLK":
                    if name in self.gates:
                        raise Unparsed(f"{self.netlist.path}: gate {name} reached twice")
                    self.gates[name] = {"clock": clock, "parent": gate}
                    output = self.netlist.output_of(name, "GCLK")
                    if output is not None:
                        self.walk(clock, name, output, seen)
                elif (kind == "flop" and pin == "CLK") or (kind == "sram" and pin == "clk") \
                        or (kind == "block" and pin in self.clocks):
                    self.sinks[(name, pin)] = (clock, gate)
                else:
                    self.strays.append((clock, gate, f"{name}/{pin} ({self.netlist.master(name)})"))

    def behind(self, gate):
        """Sinks a gate reaches, through the gates behind it too."""
        found = []
        for sink, (clock, parent) in self.sinks.items():
            while parent is not None and parent != gate:
                parent = self.gates[parent]["parent"]
            if parent == gate:
                found.append(sink)
        return found


def scan_enable_fault(netlist, name, scan_enable):
    """Why a gate's SE pin is not on scan_en's tree, or None."""
    net = netlist.cells[name][1].get("SE")
    if net is None:
        return "SE unconnected"
    driver, inversions, _ = trace_back(netlist, net)
    if driver is not None and driver[0] == "constant":
        return f"SE tied to {driver[1]}"
    if driver == ("port", scan_enable):
        if inversions % 2:
            return f"SE on scan_en through {inversions} inverter{'s' if inversions > 1 else ''}, so inverted"
        return None
    return f"SE on net {net}, driven by {netlist.describe(driver)}, not from port {scan_enable}"


def clock_fault(netlist, name, clocks):
    """Why a gate's CLK pin is not on a clock port's tree, or None."""
    net = netlist.cells[name][1].get("CLK")
    if net is None:
        return "CLK unconnected"
    behind = {name}
    while True:
        driver, _, _ = trace_back(netlist, net)
        if driver is not None and driver[0] == "port" and driver[1] in clocks:
            return None
        if driver is not None and driver[0] not in ("port", "constant") \
           and netlist.kind(driver[0]) == "gate" and driver[1] == "GCLK":
            if driver[0] in behind:
                return f"on a loop of gates through {driver[0]}"
            behind.add(driver[0])
            net = netlist.cells[driver[0]][1].get("CLK")
            if net is None:
                return f"behind gate {driver[0]}, whose CLK is unconnected"
            continue
        if driver is not None and driver[0] == "constant":
            return f"CLK tied to {driver[1]}"
        return f"CLK on net {net}, driven by {netlist.describe(driver)}, not from {' or '.join(clocks)}"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def count_sinks(netlist, sinks):
    flops = sum(netlist.kind(name) == "flop" for name, _ in sinks)
    srams = sum(netlist.kind(name) == "sram" for name, _ in sinks)
    blocks = sum(netlist.kind(name) == "block" for name, _ in sinks)
    return flops, srams, blocks


def main():
    try:
        return check()
    except Unparsed as error:
        print(f"FAIL  check_clock_gates: {error}")
        return 2


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report")
    parser.add_argument("--level")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lefs(args.lef))
    if netlist.ports.get(args.scan_enable) != "input":
        raise Unparsed(f"{args.netlist}: no input port {args.scan_enable}")
    tree = Tree(netlist, args.clocks)

    level = args.level or netlist.module
    failures = []
    rows = []
    all_gates = sorted(name for name in netlist.cells if netlist.kind(name) == "gate")

    # Each gate's pins and the sinks behind it
    for name in all_gates:
        faults = []
        se_fault = scan_enable_fault(netlist, name, args.scan_enable)
        if se_fault:
            faults.append(se_fault)
        clk_fault = clock_fault(netlist, name, args.clocks)
        if clk_fault:
            faults.append(clk_fault)
        entry = tree.gates.get(name)
        if entry is None and not clk_fault:
            faults.append("not reached from its clock port's tree")
        if entry is None:
            rows.append((name, "-", "-", 0, 0, 0, 0))
        else:
            direct = [sink for sink, (_, parent) in tree.sinks.items() if parent == name]
            flops, srams, _ = count_sinks(netlist, direct)
            total_flops, total_srams, total_blocks = count_sinks(netlist, tree.behind(name))
            nested = sum(gate["parent"] == name for gate in tree.gates.values())
            if total_flops + total_srams + total_blocks == 0:
                faults.append("no flop or SRAM behind GCLK")
            rows.append((name, entry["clock"], entry["parent"] or "-", flops, srams, nested, total_flops))
        for fault in faults:
            failures.append(f"gate {name}: {fault}")

    # Clock pins that are not sinks, and flops on no clock tree
    for clock, gate, where in tree.strays:
        behind = f" behind gate {gate}" if gate else ""
        failures.append(f"clock {clock}{behind} reaches {where}, which is no clock pin")
    unclocked = sorted(name for name in netlist.cells
                       if netlist.kind(name) == "flop" and (name, "CLK") not in tree.sinks)
    for name in unclocked:
        net = netlist.cells[name][1].get("CLK")
        driver, _, _ = trace_back(netlist, net) if net else (None, 0, [])
        failures.append(f"flop {name}: CLK on {net}, driven by {netlist.describe(driver)}, on no clock tree")

    # Report of every gate
    if args.report:
        width = max([len("gate")] + [len(row[0]) for row in rows])
        parent_width = max([len("behind")] + [len(row[2]) for row in rows])
        with open(args.report, "w") as report:
            report.write(f"# Clock gates of {level} ({args.netlist}), written by scripts/check_clock_gates.py\n")
            report.write(f"{'gate':<{width}}  clock  {'behind':<{parent_width}}  flops  srams  gates  flops_all\n")
            for name, clock, parent, flops, srams, nested, total in rows:
                report.write(f"{name:<{width}}  {clock:<5}  {parent:<{parent_width}}  "
                             f"{flops:>5}  {srams:>5}  {nested:>5}  {total:>9}\n")

    for failure in failures:
        print(f"FAIL  {failure}")

    # Summary by clock
    parts = []
    for clock in args.clocks:
        gates = sum(entry["clock"] == clock for entry in tree.gates.values())
        sinks = {key: value for key, value in tree.sinks.items() if value[0] == clock}
        gated = [key for key, value in sinks.items() if value[1] is not None]
        ungated = [key for key, value in sinks.items() if value[1] is None]
        gated_flops, gated_srams, gated_blocks = count_sinks(netlist, gated)
        ungated_flops, ungated_srams, ungated_blocks = count_sinks(netlist, ungated)
        text = f"{clock} {gates} gates, {gated_flops} gated flops, {ungated_flops} ungated flops"
        if gated_srams + ungated_srams:
            text += f", {gated_srams + ungated_srams} SRAM clock pins ({gated_srams} gated)"
        if gated_blocks + ungated_blocks:
            text += f", {gated_blocks + ungated_blocks} block clock pins ({gated_blocks} gated)"
        parts.append(text)
    print(f"{level}: {'; '.join(parts)}")
    where = f", report in {args.report}" if args.report else ""
    if failures:
        print(f"check_clock_gates: {level} FAIL, {len(failures)} faults in {len(all_gates)} gates{where}")
        return 1
    print(f"check_clock_gates: {level} PASS, {len(all_gates)} gates{where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

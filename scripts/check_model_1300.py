#!/usr/bin/env python3
# ============================================================================
# check_model_1300.py
# Written by scripts/derive_1300.py from scripts/check_model.py, the base's file; do not edit.
# Top timing model against flat timing, arc by arc
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

TOLERANCE = 3.0
OPTIMISM = 2.0
TIME_LIMIT = 900

# Liberty timing types by the arc names of the list
CHECK_TYPES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "min_clock_tree_path": "insertion_min",
    "max_clock_tree_path": "insertion_max",
    "min_pulse_width": "pulse_width",
    "minimum_period": "period",
}
CHECK_ROLES = ("setup", "hold", "recovery", "removal")
TIMED = CHECK_ROLES + ("output_max", "output_min")
ARCS = TIMED + ("insertion_max", "insertion_min", "pulse_width", "period")
DIRECTIONS = ("input", "output", "clock")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"Liberty: unread text at offset {position}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word
    if position != len(text):
        raise CheckError(f"Liberty: unread text at offset {position}")


def parse_liberty(path):
    words = list(tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise CheckError("Liberty: unbalanced braces")
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", index)
            stack[-1].attrs[word] = " ".join(words[index + 2:end])
            index = end + 1
        elif following == "(":
            end = words.index(")", index)
            args = [arg for arg in words[index + 2:end] if arg != ","]
            after = words[end + 1] if end + 1 < len(words) else ""
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs.setdefault(word, args)
                index = end + 2 if after == ";" else end + 1
        else:
            raise CheckError(f"Liberty: unread word '{word}'")
    if len(stack) != 1:
        raise CheckError("Liberty: unclosed group")
    return root


def first_value(group):
    """First entry of a table, at the smallest transition."""
    values = group.attrs.get("values")
    if not values:
        raise CheckError(f"Liberty: table {group.kind} without values")
    return float(values[0].split(",")[0])


def read_model(path, cell_name):
    """Ports with their direction, arcs as {bit: {(clock, arc)}}, insertion by clock."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library")
    library = libraries[0]
    types = {group.args[0]: group for group in library.children("type")}
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    ports = {}
    arcs = {}
    insertion = {}

    def add_pin(pin, bits, direction, clock_pin):
        for bit in bits:
            ports[bit] = "clock" if clock_pin else direction
            arcs.setdefault(bit, set())
        for timing in pin.children("timing"):
            timing_type = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", pin.args[0])
            if timing_type == "rising_edge":
                arc = "output_min" if "sdf_cond" in timing.attrs else "output_max"
            else:
                arc = CHECK_TYPES.get(timing_type, timing_type)
                if "sdf_cond" in timing.attrs:
                    arc += "_early"
            for bit in bits:
                arcs[bit].add((related, arc))
            if arc in ("insertion_max", "insertion_min"):
                tables = timing.children("cell_rise")
                if len(tables) != 1:
                    raise CheckError(f"{path}: {pin.args[0]} {arc} without cell_rise")
                insertion[(pin.args[0], arc)] = first_value(tables[0])

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group, [group.args[0]], group.attrs.get("direction"),
                    group.attrs.get("clock") == "true")
        elif group.kind == "bus":
            bus_type = types.get(group.attrs.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{path}: bus {group.args[0]} without its type")
            low, high = sorted((int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])))
            bits = [f"{group.args[0]}[{bit}]" for bit in range(low, high + 1)]
            direction = group.attrs.get("direction")
            add_pin(group, bits, direction, False)
            for pin in group.children("pin"):
                add_pin(pin, [pin.args[0]], pin.attrs.get("direction", direction), False)
            for bit in bits:
                if ports[bit] != direction:
                    raise CheckError(f"{path}: {bit} is {ports[bit]} in bus {group.args[0]} of {direction}")
    for bit, direction in ports.items():
        if direction not in DIRECTIONS:
            raise CheckError(f"{path}: {bit} has direction {direction}")
    return ports, arcs, insertion


# ----------------------------------------------------------------------------
# Expected arcs
# ----------------------------------------------------------------------------

LIST_PORT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?$")


def read_list(path):
    """Entries of (name, bits or None, direction, clock, arcs, line number)."""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 4:
            raise CheckError(f"{path}:{number}: expected port, direction, clock and arcs")
        match = LIST_PORT.match(fields[0])
        if not match:
            raise CheckError(f"{path}:{number}: unread port '{fields[0]}'")
        name, first, last = match.groups()
        bits = None
        if first is not None:
            low, high = sorted((int(first), int(last if last is not None else first)))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        direction, clock, arcs = fields[1], fields[2], fields[3:]
        if direction not in DIRECTIONS:
            raise CheckError(f"{path}:{number}: unknown direction '{direction}'")
        if arcs == ["none"]:
            if clock != "-":
                raise CheckError(f"{path}:{number}: a port without arcs has no clock")
            arcs = []
        for arc in arcs:
            if arc not in ARCS:
                raise CheckError(f"{path}:{number}: unknown arc '{arc}'")
        entries.append((name, bits, direction, clock, arcs, number))
    return entries


def expected_arcs(entries, ports, path):
    """{bit: (direction, {(clock, arc)})} for every port bit; an uncovered bit is an error."""
    expected = {}
    errors = []
    for name, bits, direction, clock, arcs, number in entries:
        if bits is None:
            bits = [bit for bit in ports if bit == name or bit.startswith(name + "[")]
        if not bits:
            errors.append(f"missing pin: {path}:{number} names {name}, which neither side has")
        for bit in bits:
            if bit in expected:
                errors.append(f"{path}:{number}: {bit} is listed twice")
            expected[bit] = (direction, {(clock, arc) for arc in arcs})
    return expected, errors


# ----------------------------------------------------------------------------
# Reports of the timing runs
# ----------------------------------------------------------------------------

REPORT_LINES = [
    ("port", re.compile(r"^port (\S+) (input|output|clock)$")),
    ("check", re.compile(r"^check (\S+) (\S+) (\S+) (-?\d+\.\d+)$")),
    ("arrival", re.compile(r"^arrival (\S+) (\S+) (max|min) (-?\d+\.\d+)$")),
    ("insertion", re.compile(r"^insertion (\S+) (max|min) (-?\d+\.\d+)$")),
    ("end", re.compile(r"^end$")),
]


def read_report(path):
    """Ports, timed arcs as {(bit, clock, arc): value} and insertion by (clock, arc)."""
    ports = {}
    values = {}
    insertion = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if ended:
            raise CheckError(f"{path}:{number}: line after the end")
        for kind, pattern in REPORT_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: unread line '{line}'")
        fields = match.groups()
        if kind == "port":
            ports[fields[0]] = fields[1]
            continue
        if kind == "end":
            ended = True
            continue
        if kind == "insertion":
            insertion[(fields[0], "insertion_" + fields[1])] = float(fields[2])
            continue
        bit, clock = fields[0], fields[1]
        arc = fields[2] if kind == "check" else "output_" + fields[2]
        if bit not in ports:
            raise CheckError(f"{path}:{number}: {bit} before its port line")
        key = (bit, clock, arc)
        if key in values:
            raise CheckError(f"{path}:{number}: {bit} {clock} {arc} given twice")
        values[key] = float(fields[3])
    if not ended:
        raise CheckError(f"{path}: no end line, the run stopped early")
    return ports, values, insertion


# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

def write_wrapper(path, ports, buses):
    """Netlist with the model's cell and every port on a top-level port."""
    declarations = []
    connections = []
    for name, (direction, low, high) in sorted(buses.items()):
        kind = "input" if direction in ("input", "clock") else "output"
        width = f" [{high}:{low}]" if high is not None else ""
        declarations.append(f"  {kind}{width} {name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as netlist:
        netlist.write("module rca_top_wrapper (\n")
        netlist.write(",\n".join(declarations))
        netlist.write("\n);\n  rca_top_1300 u_model (\n")
        netlist.write(",\n".join(connections))
        netlist.write("\n  );\nendmodule\n")


def bus_shapes(ports):
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"^(\S+)\[(\d+)\]$", bit)
        if not match:
            buses[bit] = (direction, None, None)
            continue
        name, index = match.group(1), int(match.group(2))
        _, low, high = buses.get(name, (direction, index, index))
        buses[name] = (direction, min(low, index), max(high, index))
    return buses


def run_sides(args, work, wrapper):
    command = shlex.split(os.environ.get("CHECK_PNR", ""))
    if not command:
        raise CheckError("CHECK_PNR names no place-and-route command")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_model_1300.tcl")
    runs = []
    for side in ("flat", "model"):
        env = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=args.corner,
                   CHECK_REPORT=os.path.join(work, f"{side}.report"),
                   CHECK_TOP=args.top, CHECK_SLICE=args.slice, CHECK_MODEL=args.model,
                   CHECK_WRAPPER=wrapper, FLOW_LEVEL="rca_top_1300", FLOW_BUILD=work)
        if os.path.exists(env["CHECK_REPORT"]):
            os.remove(env["CHECK_REPORT"])
        log = open(os.path.join(work, f"{side}.log"), "w")
        runs.append((side, subprocess.Popen(command + [script], env=env, stdout=log,
                                            stderr=subprocess.STDOUT), log))
    for side, process, log in runs:
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"the {side} run took over {TIME_LIMIT} s, see {log.name}")
        log.close()
        if code != 0:
            raise CheckError(f"the {side} run ended with exit {code}, see {log.name}")
    return [os.path.join(work, f"{side}.report") for side in ("flat", "model")]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def optimism(arc, flat, model):
    """How much better the model's figure is than flat timing's, in ps."""
    if arc in CHECK_ROLES:
        return model - flat
    if arc in ("output_max", "insertion_max"):
        return flat - model
    return model - flat


def compare(args):
    work = args.work
    os.makedirs(work, exist_ok=True)
    model_ports, model_arcs, model_insertion = read_model(args.model, "rca_top_1300")
    wrapper = os.path.join(work, "rca_top_wrapper.v")
    write_wrapper(wrapper, model_ports, bus_shapes(model_ports))
    flat_report, model_report = run_sides(args, work, wrapper)
    flat_ports, flat_values, flat_insertion = read_report(flat_report)
    timed_ports, model_values, _ = read_report(model_report)

    errors = []
    entries = read_list(args.arcs)
    expected, list_errors = expected_arcs(entries, set(flat_ports) | set(model_ports), args.arcs)
    errors += list_errors

    # Pins
    for bit in sorted(set(flat_ports) | set(model_ports) | set(expected)):
        if bit not in model_ports:
            errors.append(f"missing pin: {bit} is not in the model")
        if bit not in flat_ports:
            errors.append(f"missing pin: {bit} is not a port of the block")
        if bit not in expected:
            errors.append(f"unexpected pin: {bit} is not in {args.arcs}")
        if bit in model_ports and bit not in timed_ports:
            errors.append(f"missing pin: {bit} is not in the model's timing run")
        for side, ports in (("model", model_ports), ("flat", flat_ports)):
            if bit in ports and bit in expected and ports[bit] != expected[bit][0]:
                errors.append(f"{bit} is {ports[bit]} in the {side} and {expected[bit][0]} in the list")

    # Arcs present on each side
    def present(values):
        found = {}
        for bit, clock, arc in values:
            found.setdefault(bit, set()).add((clock, arc))
        return found

    sides = {"model": model_arcs, "flat timing": present(flat_values),
             "model's timing run": present(model_values)}
    for bit in sorted(expected):
        wanted = expected[bit][1]
        for side, found in sides.items():
            have = found.get(bit, set())
            if side != "model":
                wanted_here = {item for item in wanted if item[1] in TIMED}
            else:
                wanted_here = wanted
            for clock, arc in sorted(wanted_here - have):
                errors.append(f"missing arc: {bit} {arc} to {clock} is not in the {side}")
            for clock, arc in sorted(have - wanted_here):
                errors.append(f"unexpected arc: {bit} {arc} to {clock} in the {side}")

    # Figures
    rows = []
    for key in sorted(set(flat_values) & set(model_values)):
        bit, clock, arc = key
        flat, model = flat_values[key], model_values[key]
        rows.append((bit, clock, arc, flat, model, model - flat, optimism(arc, flat, model)))
    for key in sorted(set(flat_insertion) & set(model_insertion)):
        clock, arc = key
        flat, model = flat_insertion[key], model_insertion[key]
        rows.append((clock, clock, arc, flat, model, model - flat, optimism(arc, flat, model)))
    for key in sorted(set(flat_insertion) ^ set(model_insertion)):
        errors.append(f"missing arc: {key[1]} of {key[0]} is on one side only")

    misses = [row for row in rows if abs(row[5]) > TOLERANCE or row[6] > OPTIMISM]
    rows.sort(key=lambda row: (-max(abs(row[5]), row[6]), row[0], row[2]))

    print(f"check-model {args.corner}: {len(rows)} arcs of {len(expected)} pins, "
          f"{args.model} against flat timing")
    print(f"  {'pin':<22} {'clock':<6} {'arc':<14} {'flat':>9} {'model':>9} {'model-flat':>10} {'optimism':>8}")
    for bit, clock, arc, flat, model, difference, better in rows[:10]:
        print(f"  {bit:<22} {clock:<6} {arc:<14} {flat:9.2f} {model:9.2f} {difference:10.2f} {better:8.2f}")
    for bit, clock, arc, flat, model, difference, better in misses:
        errors.append(f"{bit} {arc} to {clock}: model {model:.2f} ps, flat {flat:.2f} ps, "
                      f"{difference:+.2f} ps ({better:+.2f} ps optimistic)")
    if not rows:
        errors.append("no arc was compared")

    with open(os.path.join(work, "result.txt"), "w") as result:
        for row in rows:
            result.write("{} {} {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*row))
        for error in errors:
            result.write(f"FAIL {error}\n")
    for error in errors[:40]:
        print(f"FAIL  {error}")
    if len(errors) > 40:
        print(f"FAIL  and {len(errors) - 40} more, see {work}/result.txt")
    if errors:
        print(f"check-model {args.corner}: FAIL, {len(errors)} faults, of which {len(misses)} "
              f"arcs out of {TOLERANCE:g} ps or over {OPTIMISM:g} ps optimistic")
        return 1
    print(f"check-model {args.corner}: PASS, every arc within {TOLERANCE:g} ps "
          f"and at most {OPTIMISM:g} ps optimistic")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", required=True, help="list of the expected arcs")
    parser.add_argument("--model", required=True, help="the model's Liberty")
    parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
    parser.add_argument("--top", required=True, help="the top's final files without suffix")
    parser.add_argument("--slice", required=True, help="the slice's final files without suffix")
    parser.add_argument("--work", required=True, help="folder of the runs and reports")
    args = parser.parse_args()
    try:
        return compare(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-model {args.corner}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

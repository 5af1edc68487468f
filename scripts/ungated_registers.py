#!/usr/bin/env python3
# ============================================================================
# ungated_registers.py
# Ungated registers of a final netlist by class and activity
# ============================================================================

import argparse
import os
import re
import sys

# The netlist reader is the clock gate check's. No bytecode is written
# beside it, so that a run leaves the working tree as it was.
sys.dont_write_bytecode = True
from check_clock_gates import Netlist, Tree, Unparsed, read_lefs

CLASSES = ("synchronizer", "pipeline", "count", "small", "other")
LARGE = 8
PIPELINE_FLOOR = 0.25
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def register_name(instance):
    """RTL register of a flop: no synthesis suffix, no bit or word index."""
    name = instance.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[N]", name)


def read_activity(path):
    """Toggles a second and duty of every pin and port of the workload run."""
    activity = {}
    try:
        source = open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    with source:
        code = False
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith('set "::so::activity('):
                match = ENTRY.match(line)
                if not match or code:
                    raise Unparsed(f"{path}:{number}: unparsed activity line {line[:80]!r}")
                try:
                    toggles, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Unparsed(f"{path}:{number}: unparsed figures in {line[:80]!r}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
            elif not code:
                # The entries are followed by the Tcl code that applies them
                if not line.startswith("foreach "):
                    raise Unparsed(f"{path}:{number}: unparsed line {line[:80]!r}")
                code = True
    if not activity:
        raise Unparsed(f"{path}: no activity entries")
    return activity


def glob_pattern(pattern):
    """A glob with * and ? alone, so that the brackets of [N] stay literal."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


def read_classes(path):
    classes = []
    try:
        source = open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 2)
            if len(words) < 3 or words[1] not in CLASSES:
                raise Unparsed(f"{path}:{number}: not PATTERN CLASS REASON with CLASS one of "
                               f"{', '.join(CLASSES)}: {text!r}")
            classes.append((words[0], glob_pattern(words[0]), words[1], words[2], number))
    if not classes:
        raise Unparsed(f"{path}: no class lines")
    return classes


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def percent(value):
    return f"{100 * value:.3g}%"


def write_table(path, level, sources, groups, summary, failures):
    header = ("group", "bits", "class", "activity", "reason")
    rows = [(f"``{group['name']}``", str(group["bits"]), group["class"] or "none", percent(group["activity"]),
             group["reason"] or "matches no pattern") for group in groups]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]),
                 row[3].rjust(widths[3]), row[4]]
        return "  ".join(cells).rstrip()

    title = f"Ungated registers of {level}"
    text = [title, "=" * len(title), "",
            f"Written by scripts/ungated_registers.py from the netlist {sources[0]}, the",
            f"activity {sources[1]} and the classes {sources[2]}.", "",
            "A group is the flops of one RTL register, over its bits, words and generate",
            "copies. Activity is the highest toggle count of a Q or QN pin among the group's",
            "flops divided by its clock's cycles in the workload run, so the group changed",
            f"on at least that share of cycles. A pipeline group of {LARGE} bits or more must",
            f"change on at least {percent(PIPELINE_FLOOR)} of cycles, and a small group has fewer than {LARGE} bits.", "",
            rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, "", summary, ""]
    if failures:
        text += ["Faults::", ""] + [f"  {failure}" for failure in failures] + [""]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as table:
        table.write("\n".join(text))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    try:
        return check()
    except Unparsed as error:
        print(f"FAIL  ungated_registers: {error}")
        return 2


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--level")
    args = parser.parse_args()

    classes = read_classes(args.classes)
    netlist = Netlist(args.netlist, read_lefs(args.lef))
    tree = Tree(netlist, args.clocks)
    activity = read_activity(args.activity)

    # Cycles a second of each clock, one rising and one falling toggle each
    cycles = {}
    for clock in args.clocks:
        toggles = activity.get(clock, (0, 0))[0]
        if toggles <= 0:
            raise Unparsed(f"{args.activity}: no toggles of clock {clock}")
        cycles[clock] = toggles / 2

    level = args.level or netlist.module
    failures = []

    # Flops by the gate or port behind their clock pin
    flops = sorted(name for name in netlist.cells if netlist.kind(name) == "flop")
    gated = 0
    groups = {}
    for name in flops:
        entry = tree.sinks.get((name, "CLK"))
        if entry is None:
            failures.append(f"flop {name} is on no clock tree of {', '.join(args.clocks)}")
            continue
        clock, gate = entry
        if gate is not None:
            gated += 1
            continue
        toggles = None
        for pin in ("QN", "Q"):
            if f"{name}.{pin}" in activity:
                toggles = activity[f"{name}.{pin}"][0]
                break
        if toggles is None:
            failures.append(f"flop {name} has no Q or QN activity in {args.activity}")
            toggles = 0
        register = register_name(name)
        group = groups.setdefault(register, {"name": register, "bits": 0, "activity": 0.0})
        group["bits"] += 1
        group["activity"] = max(group["activity"], toggles / cycles[clock])

    # Class of each group and its rules
    for group in groups.values():
        group["class"] = group["reason"] = None
        for _, expression, kind, reason, number in classes:
            if expression.match(group["name"]):
                group["class"], group["reason"], group["line"] = kind, reason, number
                break
        where = f"{args.classes}:{group.get('line')}"
        if group["class"] is None:
            failures.append(f"group {group['name']} ({group['bits']} bits) matches no pattern in {args.classes}")
        elif group["class"] == "small" and group["bits"] >= LARGE:
            failures.append(f"group {group['name']} has {group['bits']} bits, too many for class small ({where})")
        elif group["class"] == "pipeline" and group["bits"] >= LARGE and group["activity"] < PIPELINE_FLOOR:
            failures.append(f"group {group['name']} ({group['bits']} bits) is class pipeline but changes on "
                            f"{percent(group['activity'])} of cycles, under {percent(PIPELINE_FLOOR)} ({where})")

    ordered = sorted(groups.values(), key=lambda group: (-group["bits"], group["name"]))
    ungated = sum(group["bits"] for group in ordered)
    by_class = []
    for kind in CLASSES + (None,):
        bits = sum(group["bits"] for group in ordered if group["class"] == kind)
        if bits or kind is not None:
            by_class.append(f"{kind or 'unmatched'} {bits}")
    summary = (f"{level}: {len(flops)} flops, {gated} gated, {ungated} ungated in {len(ordered)} groups, "
               f"ungated by class: {', '.join(by_class)}")
    sources = [args.netlist, args.activity, args.classes]
    write_table(args.table, level, sources, ordered, summary, failures)

    for failure in failures:
        print(f"FAIL  {failure}")
    print(summary)
    if failures:
        print(f"ungated_registers: {level} FAIL, {len(failures)} faults, table in {args.table}")
        return 1
    print(f"ungated_registers: {level} PASS, table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

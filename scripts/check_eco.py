#!/usr/bin/env python3
# ============================================================================
# check_eco.py
# Revision layout against its base database
# ============================================================================

import argparse
import fnmatch
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_outputs(paths):
    """Output pins of every macro in the LEF files, as (macro, pin)."""
    outputs = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.add((macro, pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "clock_nets": {}, "die": None, "keepout": None}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for text in statements(def_file):
                    match = COMPONENT.match(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        layout["components"][name] = (master, int(x), int(y), orient)
                    else:
                        name, master = text.split()[1:3]
                        layout["components"][name] = (master, None, None, None)
            elif line.startswith("PINS"):
                for text in statements(def_file):
                    name = text.split()[1]
                    layer = PIN_LAYER.search(text)
                    place = PIN_PLACE.search(text)
                    if layer and place:
                        layout["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
                    else:
                        layout["pins"][name] = (None, None, None)
            elif line.startswith("BLOCKAGES"):
                for text in statements(def_file):
                    if text.startswith("- PLACEMENT RECT"):
                        x1, y1, x2, y2 = [int(value) for value in re.findall(r"-?\d+", text)]
                        if y1 == 0:
                            layout["keepout"] = (x1, y1, x2, y2)
            elif line.startswith("NETS"):
                header = None
                for net_line in def_file:
                    stripped = net_line.strip()
                    if stripped.startswith("END NETS"):
                        break
                    if stripped.startswith("- "):
                        header = stripped
                    elif header is not None and not stripped.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                        header += " " + stripped
                    if header is not None and (stripped.startswith(("+ ROUTED", "+ FIXED")) or stripped.endswith(";")):
                        head = header.split("+ ROUTED")[0]
                        if "+ USE CLOCK" in head:
                            name = head.split()[1]
                            layout["clock_nets"][name] = frozenset(CONNECTION.findall(head))
                        header = None
    if layout["die"] is None or not layout["components"]:
        raise SystemExit(f"check_eco: {path} holds no die or no components")
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
    if not ok:
        failures += 1


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def clock_cells(layout, outputs):
    """Cells that drive a clock net: buffers, inverters and gates of the tree."""
    cells = set()
    for connections in layout["clock_nets"].values():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = layout["components"].get(inst, (None,))[0]
            if (master, pin) in outputs:
                cells.add(inst)
    return cells


def compare_level(level, base, revision, outputs, share):
    base_cells = base["components"]
    new_cells = revision["components"]

    # Clock tree: the same cells, masters and places, and the same sinks
    tree = clock_cells(base, outputs)
    tree_after = clock_cells(revision, outputs)
    changed = {name for name in tree & tree_after if base_cells[name] != new_cells[name]}
    nets_changed = {name for name in base["clock_nets"]
                    if revision["clock_nets"].get(name) != base["clock_nets"][name]}
    nets_changed |= set(revision["clock_nets"]) - set(base["clock_nets"])
    faults = (tree ^ tree_after) | changed
    result(not faults and not nets_changed and len(tree) > 0, f"{level}_clock_tree",
           f"{len(tree)} clock cells, {len(base['clock_nets'])} clock nets; "
           f"{len(tree - tree_after)} removed, {len(tree_after - tree)} added, {len(changed)} moved or resized, "
           f"{len(nets_changed)} nets with other sinks"
           + (f": {sample(faults | nets_changed)}" if faults or nets_changed else ""))

    # Registers: none moved, resized or removed
    registers = {name for name, cell in base_cells.items() if REGISTER.match(cell[0])}
    moved = {name for name in registers if new_cells.get(name) != base_cells[name]}
    result(not moved and len(registers) > 0, f"{level}_registers",
           f"{len(registers)} registers, {len(moved)} moved, resized or removed"
           + (f": {sample(moved)}" if moved else ""))

    # Disturbed instances against the level's share of the base's logic. A
    # resized cell that also moved counts once, and fill counts like logic.
    added = set(new_cells) - set(base_cells)
    removed = set(base_cells) - set(new_cells)
    resized = {name for name in set(base_cells) & set(new_cells) if base_cells[name][0] != new_cells[name][0]}
    shifted = {name for name in set(base_cells) & set(new_cells) if base_cells[name][1:] != new_cells[name][1:]}
    disturbed = added | removed | resized | shifted
    fill = {name for name in disturbed
            if PHYSICAL.match((new_cells.get(name) or base_cells.get(name))[0])}
    logic = sum(1 for cell in base_cells.values() if not PHYSICAL.match(cell[0]))
    limit = int(share * logic)
    result(len(disturbed) <= limit, f"{level}_disturbed",
           f"{len(disturbed)} of {logic} logic instances allowed {limit} ({100 * share:.0f}%): "
           f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(shifted)} moved, "
           f"{len(fill)} of them fill")
    return disturbed


def check_pins(base, revision, patterns):
    die = revision["die"]
    keepout = revision["keepout"]
    if keepout is None:
        result(False, "keepout", "the revision has no keep-out on the south edge")
        return
    moved = [name for name in revision["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    wrong = []
    for name in moved:
        layer, x, y = revision["pins"][name]
        if y is None or y > die[1] + 100 or x <= keepout[2] or x >= die[2]:
            wrong.append(f"{name} at {x}, {y}")
    result(len(moved) > 0 and not wrong, "host_link_pins_south",
           f"{len(moved)} pins on the south edge east of x {keepout[2] / 1000:.3f} um"
           + (f", wrong: {sample(wrong)}" if wrong else ""))

    others = set(base["pins"]) - set(moved)
    differ = {name for name in others if revision["pins"].get(name) != base["pins"][name]}
    differ |= set(revision["pins"]) - set(base["pins"])
    result(not differ, "other_pins", f"{len(others)} other pins, {len(differ)} changed"
           + (f": {sample(differ)}" if differ else ""))


def main():
    parser = argparse.ArgumentParser(description="Compares a revision's layout with its base.")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "BASE_DEF", "REVISION_DEF"))
    parser.add_argument("--south-pins", nargs="+", default=[], help="port patterns moved to the south edge")
    parser.add_argument("--pins-level", help="level whose pins are checked")
    parser.add_argument("--share", type=float, default=0.03, help="disturbed share of a level's instances")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    if not outputs:
        raise SystemExit("check_eco: the LEF files name no output pin")
    for name, base_path, revision_path in args.level:
        base = read_def(base_path)
        revision = base if revision_path == base_path else read_def(revision_path)
        compare_level(name, base, revision, outputs, args.share)
        if name == args.pins_level:
            check_pins(base, revision, args.south_pins)

    if failures:
        print(f"check_eco: {failures} checks failed")
        return 1
    print("check_eco: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

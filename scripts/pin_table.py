#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin placement table of a level from its final DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("table")
parser.add_argument("--title", default="")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Read the outline and the pins
# ----------------------------------------------------------------------------

units = None
die = None
pins = []
in_pins = False
current = None

with open(args.def_file) as source:
    for line in source:
        text = line.strip()
        if units is None and text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif die is None and text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            die = numbers[:4]
        elif text.startswith("PINS "):
            in_pins = True
        elif text.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"- (\S+) \+ NET \S+(.*)", text)
            if match:
                current = {"name": match.group(1), "special": "SPECIAL" in match.group(2),
                           "direction": "", "shapes": [], "placed": None}
                pins.append(current)
                found = re.search(r"DIRECTION (\w+)", match.group(2))
                if found:
                    current["direction"] = found.group(1)
                continue
            if current is None:
                continue
            found = re.search(r"DIRECTION (\w+)", text)
            if found:
                current["direction"] = found.group(1)
            found = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found:
                current["shapes"].append((found.group(1), *map(int, found.groups()[1:])))
            found = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if found:
                current["placed"] = (int(found.group(1)), int(found.group(2)))

if units is None or die is None or not in_pins:
    sys.exit(f"pin_table: no outline or PINS section in {args.def_file}")

# ----------------------------------------------------------------------------
# Edge of each signal pin
# ----------------------------------------------------------------------------

left, bottom, right, top = die
rows = []
for pin in pins:
    if pin["special"]:
        continue
    if pin["placed"] is None or not pin["shapes"]:
        sys.exit(f"pin_table: pin {pin['name']} has no placed shape")
    x, y = pin["placed"]
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1 * units:
        sys.exit(f"pin_table: pin {pin['name']} lies {distances[edge] / units:.3f} um inside the die")
    rows.append((pin["name"], pin["direction"].lower(), edge, pin["shapes"][0][0], x / units, y / units))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

with open(args.table, "w") as table:
    if args.title:
        table.write(f"# {args.title}\n")
    table.write(f"# written by scripts/pin_table.py from {args.def_file}; x and y in um\n")
    table.write(f"{'pin':<24} {'direction':<9} {'edge':<5} {'layer':<5} {'x':>10} {'y':>10}\n")
    for name, direction, edge, layer, x, y in rows:
        table.write(f"{name:<24} {direction:<9} {edge:<5} {layer:<5} {x:10.3f} {y:10.3f}\n")

print(f"pin_table: {len(rows)} pins of {args.def_file} in {args.table}")

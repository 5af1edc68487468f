#!/usr/bin/env python3
# ============================================================================
# lef_opening.py
# Opening cut into a block abstract's obstructions
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--opening", nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                    help="corners of the opening in um")
args = parser.parse_args()

opening = tuple(Decimal(value) for value in args.opening)
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def fail(message):
    sys.exit(f"lef_opening: {message}")


def overlaps(box, hole):
    return min(box[2], hole[2]) > max(box[0], hole[0]) and min(box[3], hole[3]) > max(box[1], hole[1])


def subtract(box, hole):
    """Pieces of a box outside the hole: bands below and above it, then beside it."""
    if not overlaps(box, hole):
        return [box]
    x1, y1, x2, y2 = box
    pieces = []
    if y1 < hole[1]:
        pieces.append((x1, y1, x2, hole[1]))
    if hole[3] < y2:
        pieces.append((x1, hole[3], x2, y2))
    low, high = max(y1, hole[1]), min(y2, hole[3])
    if x1 < hole[0]:
        pieces.append((x1, low, hole[0], high))
    if hole[2] < x2:
        pieces.append((hole[2], low, x2, high))
    return pieces


def microns(value):
    return format(value.normalize(), "f")


# ----------------------------------------------------------------------------
# Pins stay clear, obstructions are cut
# ----------------------------------------------------------------------------

# A pin shape inside the opening stops the cut. The abstract cannot leave
# the opening free without hiding that pin from the chip.
with open(args.source) as source:
    lines = source.read().split("\n")

output = []
pin = None
in_obstructions = False
layer = None
layers_cut = set()
pin_count = 0

for number, line in enumerate(lines, 1):
    words = line.split()
    if in_obstructions:
        if words == ["END"]:
            in_obstructions = False
            output.append(line)
        elif not words:
            output.append(line)
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
            output.append(line)
        elif RECT.match(line) and layer:
            indent, *corners = RECT.match(line).groups()
            box = tuple(Decimal(value) for value in corners)
            pieces = subtract(box, opening)
            if pieces != [box]:
                layers_cut.add(layer)
            for piece in pieces:
                output.append(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;")
        else:
            fail(f"{args.source} line {number}: obstruction statement that cannot be cut: {line.strip()}")
        continue
    if words[:1] == ["PIN"]:
        pin = words[1]
        pin_count += 1
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif words == ["OBS"]:
        in_obstructions = True
        layer = None
    elif pin and RECT.match(line):
        box = tuple(Decimal(value) for value in RECT.match(line).groups()[1:])
        if overlaps(box, opening):
            fail(f"pin {pin} has a shape inside the opening ({line.strip()})")
    elif pin and words[:1] in (["RECT"], ["POLYGON"], ["PATH"], ["VIA"]):
        fail(f"{args.source} line {number}: pin shape that cannot be checked: {line.strip()}")
    output.append(line)

if not layers_cut:
    fail(f"no obstruction of {args.source} lies over the opening")

with open(args.target, "w") as target:
    target.write("\n".join(output))

width = opening[2] - opening[0]
height = opening[3] - opening[1]
print(f"lef_opening: {microns(width)} x {microns(height)} um opening at "
      f"({microns(opening[0])}, {microns(opening[1])}) cut from {len(layers_cut)} layers "
      f"({' '.join(sorted(layers_cut))}), {pin_count} pins clear of it")

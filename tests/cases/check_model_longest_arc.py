#!/usr/bin/env python3
# ============================================================================
# check_model_longest_arc.py
# Top model with its longest arc made 10 ps faster
# ============================================================================
#
# Run as: tests/cases/check_model_longest_arc.py MODEL COPY
# The late clock-to-output arc with the largest delay in its tables is found,
# and every entry of its delay tables is lowered by 10 ps in the copy. The
# pin's name is printed.

import re
import sys

SHIFT = -10.0
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

source, copy = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Timing groups as (pin, first line, last line)
groups = []
pin = None
depth = 0
start = None
for number, line in enumerate(lines):
    match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
    if match:
        pin = match.group(1)
    if re.match(r"^\s*timing\(\)\s*\{", line):
        start, depth = number, 0
    if start is not None:
        depth += line.count("{") - line.count("}")
        if depth == 0:
            groups.append((pin, start, number))
            start = None


def delay_lines(first, last):
    """Lines of the cell_rise and cell_fall tables of one group."""
    found = []
    inside = False
    for number in range(first, last + 1):
        line = lines[number]
        if re.match(r"^\s*cell_(rise|fall)\(", line):
            inside = True
            continue
        if inside and line.strip() == "}":
            inside = False
        elif inside:
            found.append(number)
    return found


longest = None
for pin, first, last in groups:
    text = "\n".join(lines[first:last + 1])
    if "timing_type : rising_edge;" not in text or "sdf_cond" in text:
        continue
    values = [float(value) for number in delay_lines(first, last)
              for quoted in re.findall(r'"([^"]*)"', lines[number])
              for value in NUMBER.findall(quoted)]
    if values and (longest is None or max(values) > longest[0]):
        longest = (max(values), pin, first, last)

if longest is None:
    sys.exit(f"{source}: no late clock-to-output arc")

delay, pin, first, last = longest
for number in delay_lines(first, last):
    lines[number] = re.sub(
        r'"([^"]*)"',
        lambda quoted: '"' + NUMBER.sub(lambda value: f"{float(value.group()) + SHIFT:g}",
                                        quoted.group(1)) + '"',
        lines[number])
open(copy, "w").write("\n".join(lines))
print(pin)
print(f"moved the late arc of {pin} by {SHIFT:g} ps, from {delay:g} ps", file=sys.stderr)

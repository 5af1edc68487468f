#!/usr/bin/env python3
# ============================================================================
# derive_1300.py
# The 1.3 GHz speed grade's own copies of the base files that name a level
# ============================================================================
#
# The speed grade rca_slice_1300 / rca_top_1300 is the base's function at
# BANKS = 4 under its own level names, closed at 769.2 ps. The base's files
# stay as released, so each base file that names a level, or holds a figure
# of the base's clock, has a copy of its own here, written by this script
# with three kinds of change and no other:
#
#   - the level names, rca_slice -> rca_slice_1300 and rca_top ->
#     rca_top_1300, as whole words (the slice's units, rca_slice_bank and
#     the others, keep their names, as do file names such as rca_top_func.sdc);
#   - paths and file names of the other copies, so that a copy calls copies;
#   - the changes listed in SPECIAL, each with its reason.
#
# The package is the base's (BANKS = 4) and the testbench is the locked one:
# neither has a copy. The constraints are the speed grade's own files,
# written by hand, since every budget in them is a fraction of the period.
#
#   python3 scripts/derive_1300.py            writes the copies
#   python3 scripts/derive_1300.py --check    fails if a copy differs from
#                                             what this script would write
#   --root DIR                                reads and writes under DIR

import argparse
import os
import re
import sys

# Base file -> the speed grade's copy
COPIES = [
    ("rtl/rca_slice.sv", "rtl/rca_slice_1300.sv"),
    ("rtl/rca_top.sv", "rtl/rca_top_1300.sv"),
    ("tests/four_state/rca_four_state_tb.sv", "tests/four_state/rca_four_state_tb_1300.sv"),
    ("tests/scan_shift/rca_scan_shift_slice_tb.sv", "tests/scan_shift/rca_scan_shift_slice_tb_1300.sv"),
    ("tests/scan_shift/rca_scan_shift_top_tb.sv", "tests/scan_shift/rca_scan_shift_top_tb_1300.sv"),
    ("flow/floorplan.tcl", "flow/floorplan_1300.tcl"),
    ("flow/pdn.tcl", "flow/pdn_1300.tcl"),
    ("flow/place.tcl", "flow/place_1300.tcl"),
    ("flow/images.tcl", "flow/images_1300.tcl"),
    ("flow/top_model.tcl", "flow/top_model_1300.tcl"),
    ("tools/hooks/load.tcl", "tools/hooks/load_1300.tcl"),
    ("scripts/check_floorplan.tcl", "scripts/check_floorplan_1300.tcl"),
    ("scripts/scan_netlist.tcl", "scripts/scan_netlist_1300.tcl"),
    ("scripts/scan_shift.sh", "scripts/scan_shift_1300.sh"),
    ("scripts/flat_timing.sh", "scripts/flat_timing_1300.sh"),
    ("scripts/flat_timing.tcl", "scripts/flat_timing_1300.tcl"),
    ("scripts/placed_parasitics.tcl", "scripts/placed_parasitics_1300.tcl"),
    ("scripts/check_model.py", "scripts/check_model_1300.py"),
    ("scripts/check_model.tcl", "scripts/check_model_1300.tcl"),
    ("scripts/check_model.sdc", "scripts/check_model_1300.sdc"),
    ("scripts/power_sources.py", "scripts/power_sources_1300.py"),
]

# Changes of one copy alone: (copy, old text, new text, expected count)
SPECIAL = [
    # The front unit's registers take the fabric inputs from the north pins.
    # Left free, the placer keeps the front-end strip empty and puts them
    # beside bank 0, 100 um from their pins, and the gated skid registers
    # then pad the ports' way into the head register for hold. A region
    # over the strip holds the cells that flow/config names.
    ("flow/floorplan_1300.tcl",
     "  # Pins\n"
     "  set south_split [expr {$die_width * 0.45}]\n",
     "  # Front unit in its strip\n"
     "  add_region front_strip [list [list $core_left $banks_top $core_right [expr {$core_margin + $core_height}]]] \\\n"
     "    [pattern_cells $front_strip_patterns]\n"
     "\n"
     "  # Pins\n"
     "  set south_split [expr {$die_width * 0.45}]\n", 1),
    # Every signal pin where the base has it, from the committed list of
    # the base's pins that flow/config names, so that a chip floorplan takes
    # either grade
    ("flow/floorplan_1300.tcl",
     "place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2\n",
     "place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2\n"
     "\n"
     "# The base's pins, each with the base's shape\n"
     "if {$dbu != 1000} {\n"
     "  error \"floorplan: the pin list is in units of 1000 a micron, the database in $dbu\"\n"
     "}\n"
     "set pin_list [open $base_pins r]\n"
     "set placed 0\n"
     "foreach line [split [read $pin_list] \\n] {\n"
     "  if {[string match {#*} $line] || [string trim $line] eq \"\"} {\n"
     "    continue\n"
     "  }\n"
     "  lassign $line name layer_name x1 y1 x2 y2\n"
     "  set bterm [$block findBTerm $name]\n"
     "  set layer [$tech findLayer $layer_name]\n"
     "  if {$bterm eq \"NULL\" || $layer eq \"NULL\"} {\n"
     "    error \"floorplan: $base_pins names pin $name on $layer_name, which $level does not have\"\n"
     "  }\n"
     "  foreach bpin [$bterm getBPins] {\n"
     "    odb::dbBPin_destroy $bpin\n"
     "  }\n"
     "  set bpin [odb::dbBPin_create $bterm]\n"
     "  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2\n"
     "  $bpin setPlacementStatus PLACED\n"
     "  incr placed\n"
     "}\n"
     "close $pin_list\n"
     "set signal_pins 0\n"
     "foreach bterm [$block getBTerms] {\n"
     "  if {[$bterm getSigType] ni {POWER GROUND}} {\n"
     "    incr signal_pins\n"
     "  }\n"
     "}\n"
     "if {$placed != $signal_pins} {\n"
     "  error \"floorplan: $base_pins places $placed pins of $signal_pins\"\n"
     "}\n"
     "puts \"floorplan: $placed pins placed as the base's, from $base_pins\"\n", 1),
    # The slice's scan chains can end in the front-end strip, 350 um from
    # their outputs on the south edge, and the unbuffered wire reached the
    # top with 360 ps of slew and 37 fF on the pin, which made the top's
    # paths to its scan outputs 76 ps short at 769.2 ps. Repair holds the
    # outputs to 60 ps of slew in the slice (times are in ps here), so that
    # a buffer drives each from near the pin. It also holds every pin of the
    # slice to 290 ps, nine tenths of the cells' 320 ps limit: one clock
    # gate's SE pin on the scan_en tree reached 337 ps at SS in the
    # sign-off's extraction of a layout repaired to the limit itself.
    ("flow/place_1300.tcl",
     "close $chain_report\n",
     "close $chain_report\n"
     "if {$level eq \"rca_slice_1300\"} {\n"
     "  set_max_transition 60 [get_ports scan_out*]\n"
     "  set_max_transition 290 [current_design]\n"
     "}\n", 1),
    # The top holds every pin to 290 ps of slew in every stage's repair,
    # nine tenths of the cells' 320 ps limit (times are in ps here): after
    # the tree, repair had sized one buffer of the scan_en tree down from
    # BUFx5 to BUFx2 with 28 buffer inputs on its output, which the flow
    # saw within the limit and the sign-off's extraction at SS saw at 334
    # to 346 ps on 29 pins. The placement-only limit of the slice above
    # would not hold after the tree, where the sizing was made.
    ("tools/hooks/load_1300.tcl",
     "if {$::level eq \"rca_top_1300\"} {\n"
     "  set_opt_config -keep_logic 1\n"
     "}\n",
     "if {$::level eq \"rca_top_1300\"} {\n"
     "  set_opt_config -keep_logic 1\n"
     "  # Every stage's repair holds slew to 290 ps, nine tenths of the\n"
     "  # cells' limit (see scripts/derive_1300.py)\n"
     "  set_max_transition 290 [current_design]\n"
     "}\n", 1),
    # The top's timing model is a library of its own name
    ("flow/top_model_1300.tcl", "rca_top_$corner", "rca_top_1300_$corner", 2),
    ("flow/top_model_1300.tcl", "rca_top_model_$corner", "rca_top_1300_model_$corner", 1),
    # The comparison is timed at the speed grade's clock, from its own copy
    ("scripts/check_model_1300.tcl", "]/check_model.sdc", "]/check_model_1300.sdc", 1),
    ("scripts/check_model_1300.sdc", "-period 833.3 ", "-period 769.2 ", 1),
    # Flat timing reads the speed grade's functional constraints and the
    # base's shift constraints, and its layout budgets are on its own top
    ("scripts/flat_timing_1300.sh", "FLAT_SDC=constraints/rca_top_$mode.sdc",
     "FLAT_SDC=constraints/$([ $mode = func ] && echo rca_top_1300_func.sdc || echo rca_top_shift.sdc)", 1),
    ("scripts/flat_timing_1300.sh", "# Top build and its port budget set: rca_top_1300 at base, or rca_top_eco at eco",
     "# Top build and its port budget set: rca_top_1300 at base, or at the layout\n"
     "# budgets that a later pin revision would be timed at (eco)", 1),
    # Flat timing at the speed grade's budgets: 45%, 45% and 42% of the
    # period, and the layout budgets for a later pin revision of 53% and 52%
    # ('eco' keeps the base's name of that set)
    ("scripts/flat_timing_1300.tcl",
     "    set fabric_in    375\n"
     "    set fabric_ready 375\n"
     "    set egress_out   350\n",
     "    set fabric_in    346.2\n"
     "    set fabric_ready 346.2\n"
     "    set egress_out   323.1\n", 1),
    ("scripts/flat_timing_1300.tcl",
     "    set fabric_in    442\n"
     "    set fabric_ready 375\n"
     "    set egress_out   433\n",
     "    set fabric_in    407.7\n"
     "    set fabric_ready 346.2\n"
     "    set egress_out   400.0\n", 1),
    ("scripts/flat_timing_1300.tcl", "# 442 ps, but the revision keeps them at 375 ps.",
     "# 407.7 ps, but a revision keeps them at 346.2 ps.", 1),
    ("scripts/flat_timing_1300.tcl", "# Fabric ports and egress. Both sets hold the ready outputs to 375 ps. The\n"
     "# layout flow's 442 ps", "# Fabric ports and egress. Both sets hold the ready outputs to 346.2 ps. The\n"
     "# layout flow's 407.7 ps", 1),
    ("scripts/flat_timing_1300.tcl", "[expr {442 - $fabric_ready}]", "[expr {407.7 - $fabric_ready}]", 1),
    ("scripts/flat_timing_1300.tcl", "(442 - $fabric_ready)", "(407.7 - $fabric_ready)", 1),
    ("scripts/flat_timing_1300.tcl", "\"setup, fabric ready at 442 ps\"", "\"setup, fabric ready at 407.7 ps\"", 1),
]

# Files whose copies are read under the base's file name
KEEP_NAME = set()

LEVELS = [(re.compile(r"\brca_slice\b"), "rca_slice_1300"), (re.compile(r"\brca_top\b"), "rca_top_1300")]

COMMENT = {".sv": "//", ".tcl": "#", ".sh": "#", ".py": "#", ".sby": "#", ".sdc": "#"}


def derive(root, base, copy):
    with open(os.path.join(root, base)) as handle:
        text = handle.read()
    # Paths and names of the copies first, so that the level names below
    # don't see them
    for other_base, other_copy in COPIES:
        text = text.replace(other_base, other_copy)
        if other_base in KEEP_NAME:
            continue
        old_name, new_name = os.path.basename(other_base), os.path.basename(other_copy)
        text = re.sub(r"(?<![\w/.])" + re.escape(old_name) + r"\b", new_name, text)
    for pattern, name in LEVELS:
        text = pattern.sub(name, text)
    for target, old, new, count in SPECIAL:
        if target != copy:
            continue
        found = text.count(old)
        if found != count:
            raise SystemExit(f"derive_1300: {copy}: expected {count} of {old!r}, found {found}")
        text = text.replace(old, new)
    # The notice goes under the file name line of the header
    mark = COMMENT[os.path.splitext(copy)[1]]
    lines = text.split("\n")
    names = [f"{mark} {os.path.basename(base)}", f"{mark} {os.path.basename(copy)}"]
    at = next((i for i, line in enumerate(lines[:6]) if line in names), None)
    if at is None:
        raise SystemExit(f"derive_1300: {copy}: no header line {names[1]!r}")
    lines[at] = names[1]
    lines.insert(at + 1, f"{mark} Written by scripts/derive_1300.py from {base}, the base's file; do not edit.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    differ = 0
    for base, copy in COPIES:
        text = derive(args.root, base, copy)
        path = os.path.join(args.root, copy)
        if args.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"FAIL  {copy} is not what scripts/derive_1300.py writes from {base}")
                differ += 1
        else:
            mode = os.stat(os.path.join(args.root, base)).st_mode & 0o777
            with open(path, "w") as handle:
                handle.write(text)
            os.chmod(path, mode)
    if args.check:
        if differ:
            print(f"check-derived: FAIL, {differ} of {len(COPIES)} copies differ")
            return 1
        print(f"check-derived: PASS, {len(COPIES)} copies as written from the base's files")
    else:
        print(f"derive_1300: {len(COPIES)} copies written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

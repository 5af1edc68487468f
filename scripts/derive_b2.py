#!/usr/bin/env python3
# ============================================================================
# derive_b2.py
# The two-bank derivative's own copies of the base files that name a level
# ============================================================================
#
# The derivative rca_slice_b2 / rca_top_b2 is the base's RTL at BANKS = 2
# under its own level names. The base's files stay as released, so each base
# file that names a level, or reads the bank count from the package, has a
# copy of its own here, written by this script with three kinds of change
# and no other:
#
#   - the package's bank count, BANKS = 4 -> 2 (rtl/rca_pkg_b2.sv);
#   - the level names, rca_slice -> rca_slice_b2 and rca_top -> rca_top_b2,
#     as whole words (the slice's units, rca_slice_bank and the others, keep
#     their names, and rca_top_func.sdc stays the base's constraints);
#   - paths and file names of the other copies, so that a copy calls copies.
#
# The testbench has no copy. One file serves every level: the design list
# names the level under test by a define, and the bench's figures follow
# BANKS.
#
#   python3 scripts/derive_b2.py            writes the copies
#   python3 scripts/derive_b2.py --check    fails if a copy differs from what
#                                           this script would write
#   --root DIR                              reads and writes under DIR

import argparse
import os
import re
import sys

# Base file -> the derivative's copy
COPIES = [
    ("rtl/rca_pkg.sv", "rtl/rca_pkg_b2.sv"),
    ("rtl/rca_slice.sv", "rtl/rca_slice_b2.sv"),
    ("rtl/rca_top.sv", "rtl/rca_top_b2.sv"),
    ("tests/four_state/rca_four_state_tb.sv", "tests/four_state/rca_four_state_tb_b2.sv"),
    ("tests/scan_shift/rca_scan_shift_slice_tb.sv", "tests/scan_shift/rca_scan_shift_slice_tb_b2.sv"),
    ("tests/scan_shift/rca_scan_shift_top_tb.sv", "tests/scan_shift/rca_scan_shift_top_tb_b2.sv"),
    ("tests/formal/run.sh", "tests/formal/run_b2.sh"),
    ("tests/formal/seq_close_r10.sby", "tests/formal/seq_close_r10_b2.sby"),
    ("tests/formal/run_check_care.sh", "tests/formal/run_check_care_b2.sh"),
    ("flow/floorplan.tcl", "flow/floorplan_b2.tcl"),
    ("flow/pdn.tcl", "flow/pdn_b2.tcl"),
    ("flow/place.tcl", "flow/place_b2.tcl"),
    ("flow/images.tcl", "flow/images_b2.tcl"),
    ("flow/top_model.tcl", "flow/top_model_b2.tcl"),
    ("tools/hooks/load.tcl", "tools/hooks/load_b2.tcl"),
    ("scripts/check_floorplan.tcl", "scripts/check_floorplan_b2.tcl"),
    ("scripts/scan_netlist.tcl", "scripts/scan_netlist_b2.tcl"),
    ("scripts/scan_shift.sh", "scripts/scan_shift_b2.sh"),
    ("scripts/flat_timing.sh", "scripts/flat_timing_b2.sh"),
    ("scripts/flat_timing.tcl", "scripts/flat_timing_b2.tcl"),
    ("scripts/placed_parasitics.tcl", "scripts/placed_parasitics_b2.tcl"),
    ("scripts/check_model.py", "scripts/check_model_b2.py"),
    ("scripts/check_model.tcl", "scripts/check_model_b2.tcl"),
    ("scripts/power_sources.py", "scripts/power_sources_b2.py"),
]

# Changes of one copy alone: (copy, old text, new text, expected count)
SPECIAL = [
    ("rtl/rca_pkg_b2.sv", "localparam int BANKS         = 4;", "localparam int BANKS         = 2;", 1),
    # The lower top is overtopped by its spine's height at the south quarter
    # of its edges, where the host link and the AHB-Lite port must stay. At
    # the base's height the quarter lies above both reaches.
    ("flow/floorplan_b2.tcl",
     "  set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:0-$east_pin_reach\n"
     "  set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:0-$spine_top\n",
     "  set south_end [expr {floor(0.25 * $die_height)}]\n"
     "  set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:0-[expr {min($east_pin_reach, $south_end)}]\n"
     "  set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:0-[expr {min($spine_top, $south_end)}]\n", 1),
    # The two-bank slice's scan outputs run up to 140 um from their chains'
    # last flops to its south edge, and the top's wire adds to their slew,
    # which passed the slice at 310 ps under its 10 fF load and failed the
    # top at 395 ps (at most 320). Repair holds them to 250 ps in the slice.
    ("flow/place_b2.tcl",
     "close $chain_report\n",
     "close $chain_report\n"
     "if {$level eq \"rca_slice_b2\"} {\n"
     "  set_max_transition 0.25 [get_ports scan_out*]\n"
     "}\n", 1),
    # The proofs work in a scratch folder of their own and read the
    # two-bank package under the package's file name.
    ("tests/formal/run_b2.sh", "mkdir -p build/formal\n", "mkdir -p build/formal_b2\n", 1),
    ("tests/formal/run_b2.sh", "work=$(readlink -f build/formal)", "work=$(readlink -f build/formal_b2)", 1),
    ("tests/formal/run_b2.sh", "cp rtl/rca_pkg_b2.sv rtl/top/rca_sequence.sv rtl/top/rca_close_engine.sv \"$work/src/\"",
     "cp rtl/rca_pkg_b2.sv \"$work/src/rca_pkg.sv\"\ncp rtl/top/rca_sequence.sv rtl/top/rca_close_engine.sv \"$work/src/\"", 1),
    ("tests/formal/run_b2.sh", "cp rtl/rca_pkg_b2.sv rtl/top/rca_close_engine.sv \"$work/src_no_window/\"",
     "cp rtl/rca_pkg_b2.sv \"$work/src_no_window/rca_pkg.sv\"\ncp rtl/top/rca_close_engine.sv \"$work/src_no_window/\"", 1),
    ("tests/formal/seq_close_r10_b2.sby", "../../build/formal/", "../../build/formal_b2/", 6),
    # The top's timing model is a library of its own name
    ("flow/top_model_b2.tcl", "rca_top_$corner", "rca_top_b2_$corner", 2),
    ("flow/top_model_b2.tcl", "rca_top_model_$corner", "rca_top_b2_model_$corner", 1),
    ("tests/formal/run_check_care_b2.sh", "work=${FORMAL_WORK:-build/formal}", "work=${FORMAL_WORK:-build/formal_b2}", 1),
    ("tests/formal/run_check_care_b2.sh",
     "cp rtl/rca_pkg_b2.sv rtl/slice/rca_slice_check.sv tests/formal/check_care_bit0.sv tests/formal/check_care_bit0.sby \"$src/\"",
     "cp rtl/rca_pkg_b2.sv \"$src/rca_pkg.sv\"\n"
     "cp rtl/slice/rca_slice_check.sv tests/formal/check_care_bit0.sv tests/formal/check_care_bit0.sby \"$src/\"", 1),
]

# Files whose copies are read under the base's file name
KEEP_NAME = {"rtl/rca_pkg.sv"}

LEVELS = [(re.compile(r"\brca_slice\b"), "rca_slice_b2"), (re.compile(r"\brca_top\b"), "rca_top_b2")]

COMMENT = {".sv": "//", ".tcl": "#", ".sh": "#", ".py": "#", ".sby": "#"}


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
            raise SystemExit(f"derive_b2: {copy}: expected {count} of {old!r}, found {found}")
        text = text.replace(old, new)
    # The notice goes under the file name line of the header
    mark = COMMENT[os.path.splitext(copy)[1]]
    lines = text.split("\n")
    names = [f"{mark} {os.path.basename(base)}", f"{mark} {os.path.basename(copy)}"]
    at = next((i for i, line in enumerate(lines[:6]) if line in names), None)
    if at is None:
        raise SystemExit(f"derive_b2: {copy}: no header line {names[1]!r}")
    lines[at] = names[1]
    lines.insert(at + 1, f"{mark} Written by scripts/derive_b2.py from {base}, the base's file; do not edit.")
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
                print(f"FAIL  {copy} is not what scripts/derive_b2.py writes from {base}")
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
        print(f"derive_b2: {len(COPIES)} copies written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

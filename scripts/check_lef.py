#!/usr/bin/env python3
# ============================================================================
# check_lef.py
# Block abstract against the block's final DEF
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

LEF_STATEMENTS = {
    "top": {
        "VERSION": r"VERSION \S+ ;",
        "BUSBITCHARS": r'BUSBITCHARS "\S+" ;',
        "DIVIDERCHAR": r'DIVIDERCHAR "\S+" ;',
        "UNITS": r"UNITS",
        "MACRO": r"MACRO (\S+)",
        "END": r"END LIBRARY",
    },
    "units": {
        "DATABASE": r"DATABASE MICRONS (\d+) ;",
        "END": r"END UNITS",
    },
    "macro": {
        "FOREIGN": rf"FOREIGN \S+ {NUMBER} {NUMBER} ;",
        "CLASS": r"CLASS (\S+) ;",
        "ORIGIN": rf"ORIGIN {NUMBER} {NUMBER} ;",
        "SIZE": rf"SIZE {NUMBER} BY {NUMBER} ;",
        "SYMMETRY": r"SYMMETRY [XY R90 ]+;",
        "PIN": r"PIN (\S+)",
        "OBS": r"OBS",
        "END": r"END (\S+)",
    },
    "pin": {
        "DIRECTION": r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)(?: TRISTATE)? ;",
        "USE": r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;",
        "SHAPE": r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;",
        "PORT": r"PORT",
        "PIN": r"PIN (\S+)",
        "END": r"END (\S+)",
    },
    "geometry": {
        "LAYER": r"LAYER (\S+) ;",
        "RECT": rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;",
        "END": r"END",
    },
}


def read_lef(path, def_units):
    """Macros of a LEF, with pin and obstruction boxes in DEF units."""
    macros = {}
    state = "top"
    macro = pin = None
    layer = None
    errors = []

    def to_dbu(value):
        scaled = Decimal(value) * def_units
        if scaled != scaled.to_integral_value():
            raise Unparsed(f"{value} um is off the {def_units} per um grid")
        return int(scaled)

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = " ".join(line.split("#", 1)[0].split())
            if not text:
                continue
            try:
                keyword = text.split()[0]
                table = "geometry" if state in ("port", "obstruction") else state
                pattern = LEF_STATEMENTS[table].get(keyword)
                match = re.fullmatch(pattern, text) if pattern else None
                if not match:
                    raise Unparsed("statement not understood")
                if state == "top":
                    if keyword == "UNITS":
                        state = "units"
                    elif keyword == "MACRO":
                        macro = {"name": match.group(1), "class": None, "size": None, "origin": (0, 0),
                                 "pins": {}, "obstructions": [], "has_obstructions": False}
                        macros[macro["name"]] = macro
                        state = "macro"
                elif state == "units":
                    if keyword == "END":
                        state = "top"
                elif state == "macro":
                    if keyword == "CLASS":
                        macro["class"] = match.group(1)
                    elif keyword == "SIZE":
                        macro["size"] = (to_dbu(match.group(1)), to_dbu(match.group(2)))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (to_dbu(match.group(1)), to_dbu(match.group(2)))
                    elif keyword == "PIN":
                        if match.group(1) in macro["pins"]:
                            raise Unparsed(f"pin {match.group(1)} given twice")
                        pin = {"name": match.group(1), "direction": None, "use": "SIGNAL", "shapes": []}
                        macro["pins"][pin["name"]] = pin
                        state = "pin"
                    elif keyword == "OBS":
                        macro["has_obstructions"] = True
                        layer = None
                        state = "obstruction"
                    elif keyword == "END":
                        if match.group(1) != macro["name"]:
                            raise Unparsed(f"END of {match.group(1)} inside macro {macro['name']}")
                        state = "top"
                elif state == "pin":
                    # A pin without its END is reported once, and the next pin is read
                    if keyword == "PIN":
                        errors.append(f"{path} line {number}: pin {pin['name']} has no END")
                        pin = {"name": match.group(1), "direction": None, "use": "SIGNAL", "shapes": []}
                        macro["pins"][pin["name"]] = pin
                    elif keyword == "DIRECTION":
                        pin["direction"] = match.group(1)
                    elif keyword == "USE":
                        pin["use"] = match.group(1)
                    elif keyword == "PORT":
                        layer = None
                        state = "port"
                    elif keyword == "END":
                        if match.group(1) != pin["name"]:
                            raise Unparsed(f"END of {match.group(1)} inside pin {pin['name']}")
                        state = "macro"
                else:
                    shapes = pin["shapes"] if state == "port" else macro["obstructions"]
                    if keyword == "LAYER":
                        layer = match.group(1)
                    elif keyword == "RECT":
                        if layer is None:
                            raise Unparsed("RECT before any LAYER")
                        x1, y1, x2, y2 = (to_dbu(value) for value in match.groups())
                        ox, oy = macro["origin"]
                        shapes.append((layer, (min(x1, x2) + ox, min(y1, y2) + oy,
                                               max(x1, x2) + ox, max(y1, y2) + oy)))
                    else:
                        state = "pin" if state == "port" else "macro"
            except (Unparsed, InvalidOperation) as error:
                errors.append(f"{path} line {number}: {error}: {text}")

    if state != "top":
        errors.append(f"{path}: ends inside a {state} section")
    return macros, errors


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Pin shapes are turned by the pin's orientation before the move
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(lines, section, errors, path):
    """Statements of a DEF section as (line number, [(line number, text)]), up to its END."""
    statement = []
    for number, line in lines:
        text = " ".join(line.split())
        if not text:
            continue
        if text == f"END {section}":
            if statement:
                errors.append(f"{path} line {statement[0][0]}: statement without ';' in {section}")
            return
        if text.startswith("- "):
            if statement:
                errors.append(f"{path} line {statement[0][0]}: statement without ';' in {section}")
            statement = []
        elif not statement:
            errors.append(f"{path} line {number}: text outside any statement in {section}: {text}")
            continue
        statement.append((number, text))
        if text.endswith(";"):
            yield statement
            statement = []
    errors.append(f"{path}: no END {section}")


def parse_pin(statement):
    """One DEF pin, its shapes in die coordinates."""
    first = statement[0][1]
    match = re.match(r"- (\S+)\s*(.*)$", first)
    name = match.group(1)
    pin = {"name": name, "special": False, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    parts = [(statement[0][0], match.group(2))] + [(number, text) for number, text in statement[1:]]
    for number, text in parts:
        text = text.rstrip(";").strip()
        for clause in [item.strip() for item in text.split("+") if item.strip()]:
            words = clause.split()
            keyword = words[0]
            if keyword == "NET" and len(words) == 2:
                continue
            if keyword == "SPECIAL" and len(words) == 1:
                pin["special"] = True
            elif keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER" and re.fullmatch(r"LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", clause):
                x1, y1, x2, y2 = (int(value) for point in POINT.findall(clause) for value in point)
                ports[-1]["shapes"].append((words[1], (x1, y1, x2, y2)))
            elif keyword in ("PLACED", "FIXED", "COVER") and \
                    re.fullmatch(r"\S+ \( -?\d+ -?\d+ \) (N|S|E|W|FN|FS|FE|FW)", clause):
                x, y = (int(value) for value in POINT.search(clause).groups())
                ports[-1]["place"] = (x, y, words[-1])
            else:
                raise Unparsed(f"line {number}: pin {name}: clause not understood: + {clause}")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unparsed(f"line {statement[0][0]}: pin {name} has a shape but no place")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
    return pin


def parse_blockage(statement):
    """Routing blockage boxes of one DEF blockage, or None for a placement blockage."""
    text = " ".join(item for _, item in statement).rstrip(";").strip()
    match = re.fullmatch(r"- (LAYER \S+|PLACEMENT)((?: \+ [A-Z]+(?: [^+()\s]+)?)*)((?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)",
                         text)
    if not match:
        raise Unparsed(f"line {statement[0][0]}: blockage not understood: {text}")
    for option in match.group(2).split("+")[1:]:
        words = option.split()
        known = {"SOFT": 1, "PUSHDOWN": 1, "EXCEPTPGNET": 1, "FILLS": 1, "SLOTS": 1,
                 "PARTIAL": 2, "COMPONENT": 2, "SPACING": 2, "DESIGNRULEWIDTH": 2, "MASK": 2}
        if known.get(words[0]) != len(words):
            raise Unparsed(f"line {statement[0][0]}: blockage option not understood: +{option}")
    if match.group(1) == "PLACEMENT":
        return None
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(3))]
    boxes = []
    for index in range(0, len(numbers), 4):
        x1, y1, x2, y2 = numbers[index:index + 4]
        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return match.group(1).split()[1], boxes


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "pins": None, "blockages": None}
    errors = []
    with open(path) as def_file:
        lines = enumerate(def_file, 1)
        for number, line in lines:
            text = " ".join(line.split())
            if text.startswith("DESIGN "):
                match = re.fullmatch(r"DESIGN (\S+) ;", text)
                layout["design"] = match.group(1) if match else None
            elif text.startswith("UNITS "):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                layout["units"] = int(match.group(1)) if match else None
            elif text.startswith("DIEAREA "):
                points = POINT.findall(text)
                if re.fullmatch(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", text):
                    layout["die"] = tuple(int(value) for point in points for value in point)
                else:
                    errors.append(f"{path} line {number}: die area not understood: {text}")
            elif re.fullmatch(r"PINS \d+ ;", text):
                layout["pins"] = {}
                count = 0
                for statement in def_statements(lines, "PINS", errors, path):
                    count += 1
                    try:
                        pin = parse_pin(statement)
                        layout["pins"][pin["name"]] = pin
                    except Unparsed as error:
                        errors.append(f"{path} {error}")
                if count != int(text.split()[1]):
                    errors.append(f"{path} line {number}: {text.split()[1]} pins announced, {count} read")
            elif re.fullmatch(r"BLOCKAGES \d+ ;", text):
                layout["blockages"] = []
                for statement in def_statements(lines, "BLOCKAGES", errors, path):
                    try:
                        blockage = parse_blockage(statement)
                        if blockage:
                            layout["blockages"].append(blockage)
                    except Unparsed as error:
                        errors.append(f"{path} {error}")
            if layout["pins"] is not None and layout["blockages"] is not None:
                break
    for key, section in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"),
                         ("pins", "PINS"), ("blockages", "BLOCKAGES")):
        if layout[key] is None:
            errors.append(f"{path}: no {section} section")
    return layout, errors


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def uncovered_area(target, holes, cover):
    """Area of the target box outside the holes that the cover boxes leave open."""
    xs = sorted({value for box in [target] + holes + cover for value in (box[0], box[2])})
    ys = sorted({value for box in [target] + holes + cover for value in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = (x1, y1, x2, y2)
            if overlap(cell, target) and not any(overlap(cell, box) for box in holes + cover):
                area += (x2 - x1) * (y2 - y1)
    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a block's LEF abstract to its final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    failed = []

    def result(name, faults, detail):
        for fault in faults:
            print(f"FAIL  {name:<18} {fault}")
        if not faults:
            print(f"PASS  {name:<18} {detail}")
        else:
            failed.append(name)

    # Reading
    try:
        layout, def_errors = read_def(args.def_file)
    except OSError as error:
        layout, def_errors = None, [f"{args.def_file}: {error.strerror}"]
    macros, lef_errors = {}, []
    if layout and layout["units"]:
        try:
            macros, lef_errors = read_lef(args.lef, layout["units"])
        except OSError as error:
            lef_errors = [f"{args.lef}: {error.strerror}"]
    result("parse", def_errors + lef_errors, "every statement of the LEF and of the DEF's sections read")
    if layout is None or any(layout[key] is None for key in layout) or not macros:
        if layout and not macros and not lef_errors:
            result("macro", ["the LEF holds no macro"], "")
        print(f"check_lef: {args.lef} could not be checked against {args.def_file}")
        return 1

    units = layout["units"]

    def um(value):
        return f"{value / units:g}"

    def box_text(box):
        return " ".join(um(value) for value in box)

    # Outline
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    macro = macros.get(layout["design"])
    faults = []
    if macro is None:
        faults.append(f"no macro {layout['design']} in the LEF (it holds {', '.join(sorted(macros))})")
    else:
        if macro["class"] != "BLOCK":
            faults.append(f"class {macro['class']}, not BLOCK")
        if macro["size"] != (width, height):
            size = "none" if macro["size"] is None else f"{um(macro['size'][0])} x {um(macro['size'][1])}"
            faults.append(f"size {size} um against the die's {um(width)} x {um(height)} um")
    result("outline", faults, f"{layout['design']}, CLASS BLOCK, {um(width)} x {um(height)} um")
    if macro is None:
        print(f"check_lef: {len(failed)} checks failed")
        return 1

    # Die coordinates are taken to the block's own origin
    def local(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    def_pins = layout["pins"]
    supply = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name for name in def_pins if name not in supply and not def_pins[name]["special"]}
    lef_pins = macro["pins"]

    # Signal pins
    missing = sorted(signals - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result("pins_present", [f"{name} is in the DEF but not in the LEF" for name in missing],
           f"{len(signals)} signal pins of the DEF, all in the LEF")
    result("pins_extra", [f"{name} is in the LEF but not in the DEF" for name in extra],
           f"{len(lef_pins)} pins in the LEF, none beyond the DEF's")

    directions, layers, shapes = [], [], []
    for name in sorted(signals & set(lef_pins)):
        pin, abstract = def_pins[name], lef_pins[name]
        if pin["direction"] != abstract["direction"]:
            directions.append(f"{name}: {abstract['direction']} in the LEF, {pin['direction']} in the DEF")
        expected = sorted((layer, local(box)) for layer, box in pin["shapes"])
        found = sorted(abstract["shapes"])
        if not expected:
            shapes.append(f"{name}: no placed shape in the DEF")
        elif sorted({layer for layer, _ in expected}) != sorted({layer for layer, _ in found}):
            layers.append(f"{name}: {' '.join(sorted({layer for layer, _ in found})) or 'none'} in the LEF, "
                          f"{' '.join(sorted({layer for layer, _ in expected}))} in the DEF")
        elif expected != found:
            shapes.append(f"{name}: {'; '.join(f'{layer} {box_text(box)}' for layer, box in found)} in the LEF, "
                          f"{'; '.join(f'{layer} {box_text(box)}' for layer, box in expected)} in the DEF")
    compared = len(signals & set(lef_pins))
    result("pin_direction", directions, f"{compared} pins with the DEF's direction")
    result("pin_layer", layers, f"{compared} pins on the DEF's layers")
    result("pin_shape", shapes, f"{compared} pins with the DEF's shapes, in block coordinates")

    # Supply pins
    faults = []
    for name in sorted(supply):
        pin, abstract = def_pins[name], lef_pins.get(name)
        expected = sorted((layer, local(box)) for layer, box in pin["shapes"])
        if abstract is None:
            faults.append(f"{name} ({pin['use']}) is in the DEF but not in the LEF")
            continue
        if abstract["use"] != pin["use"]:
            faults.append(f"{name}: USE {abstract['use']} in the LEF, {pin['use']} in the DEF")
        off_layer = sorted({layer for layer, _ in abstract["shapes"] + expected if layer != args.supply_layer})
        if off_layer:
            faults.append(f"{name}: shapes on {' '.join(off_layer)}, not only {args.supply_layer}")
        if not abstract["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
        elif sorted(abstract["shapes"]) != expected:
            faults.append(f"{name}: the LEF's {len(abstract['shapes'])} shapes are not the DEF's {len(expected)}")
    uses = {def_pins[name]["use"] for name in supply}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            faults.append(f"the DEF has no {use} pin")
    result("supply_pins", faults, ", ".join(
        f"{name} ({def_pins[name]['use']}) {len(def_pins[name]['shapes'])} straps on {args.supply_layer}"
        for name in sorted(supply)))

    # Keep-out
    openings = sorted({local(box) for _, boxes in layout["blockages"] for box in boxes})
    faults = []
    if not openings:
        faults.append("the DEF has no routing blockage to take the keep-out from")
    for opening in openings:
        for layer, box in macro["obstructions"]:
            if overlap(box, opening):
                faults.append(f"OBS {layer} {box_text(box)} overlaps the keep-out {box_text(opening)}")
        for name, abstract in sorted(lef_pins.items()):
            for layer, box in abstract["shapes"]:
                if overlap(box, opening):
                    faults.append(f"pin {name} {layer} {box_text(box)} overlaps the keep-out {box_text(opening)}")
    result("keepout", faults, f"no obstruction or pin shape over {'; '.join(box_text(box) for box in openings)}")

    # Obstructions over the rest of the block
    block = local(die)
    obstruction_layers = sorted({layer for layer, _ in macro["obstructions"]})
    faults = []
    if not macro["has_obstructions"] or not obstruction_layers:
        faults.append("the LEF has no obstructions")
    for layer in obstruction_layers:
        cover = [box for other, box in macro["obstructions"] if other == layer]
        open_area = uncovered_area(block, openings, cover)
        if open_area:
            faults.append(f"OBS {layer} leaves {open_area / units / units:g} um2 of the block open")
    pin_layers = sorted({layer for pin in lef_pins.values() for layer, _ in pin["shapes"]})
    for layer in pin_layers:
        if layer not in obstruction_layers:
            faults.append(f"pin layer {layer} has no obstruction")
    result("obstructions", faults,
           f"{len(obstruction_layers)} layers cover the block outside the keep-out: {' '.join(obstruction_layers)}")

    if failed:
        print(f"check_lef: {args.lef} against {args.def_file}: {len(failed)} checks failed ({', '.join(failed)})")
        return 1
    print(f"check_lef: {args.lef} against {args.def_file}: passed, {len(signals)} signal pins, "
          f"{len(supply)} supply pins, {len(obstruction_layers)} obstruction layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

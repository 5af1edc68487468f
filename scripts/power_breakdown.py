#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power and cell breakdown of one level's final layout
# ============================================================================
#
# Run as: scripts/power_breakdown.py LEVEL [--activity FILE] [--report FILE]
#         scripts/power_breakdown.py --tables
# The first form writes OUT/LEVEL.json and OUT/LEVEL.txt and exits 1 on any
# failed item; the second writes OUT/tables.rst from the seven levels' JSON.

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

LEVELS = ["rca_slice", "rca_top", "rca_top_eco", "rca_slice_b2", "rca_top_b2",
          "rca_slice_1300", "rca_top_1300"]

# Sign-off's run folders under build/, where not signoff/LEVEL
RUN_FOLDERS = {}

LIMIT_PCT        = 2.0
ACTIVITY_FLOOR   = 0.95
SUM_TOLERANCE    = 0.001
STA_TIMEOUT_S    = 1800
REFERENCE_CELLS  = {"rca_top": 47391}

VTS         = ["RVT", "LVT", "SLVT"]
LIB_GROUPS  = [("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"),
               ("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz")]
CELL_LEFS   = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
               "asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_MASTER = "fakeram_256x128"

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "internal_power_mw",
           "switching_power_mw", "workload_ns"]

CLASSES = [("clock", "clock network"), ("register", "registers"), ("combinational", "combinational")]

# Cells that the flow adds, by name, in the order tried
FLOW_KINDS = [
    (r"hold\d+$",        "hold",        "hold repair buffers"),
    (r"load_slew\d+$",   "load_slew",   "slew and load repair buffers"),
    (r"max_length\d+$",  "max_length",  "wire length repair buffers"),
    (r"wire\d+$",        "wire",        "long wire buffers"),
    (r"rebuffer\d+$",    "rebuffer",    "setup repair buffers"),
    (r"split\d+$",       "split",       "setup repair load splits"),
    (r"clone\d+$",       "clone",       "setup repair clones"),
    (r"remap\d+$",       "remap",       "setup repair rebuilt logic"),
    (r"input\d+$",       "input",       "input port buffers"),
    (r"output\d+$",      "output",      "output port buffers"),
    (r"clkbuf_sram_",    "clkbuf_sram", "SRAM clock buffers"),
    (r"clkbuf_",         "clkbuf",      "clock tree buffers"),
    (r"clkload",         "clkload",     "clock tree dummy loads"),
]
PHYSICAL_KINDS = [
    (r"TAP_TAPCELL_ROW", "taps",       "tap cells"),
    (r"PHY_EDGE_ROW",    "edges",      "row end cells"),
]
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|DECAP|FILLER)")
TIE_MASTER      = re.compile(r"^TIE(HI|LO)")
GENERATE_SCOPE  = re.compile(r"^g_\w+\[\d+\]$")

KIND_TEXT = {kind: text for _, kind, text in FLOW_KINDS + PHYSICAL_KINDS}
KIND_TEXT.update({"synthesis": "synthesized cells", "tie": "tie cells", "decaps": "decap cells",
                  "fillers": "filler cells", "macro": "macros", "other": "other added cells"})

STAGE_TEXT = {"synth": "synthesis", "2_scan": "floorplan and scan swap", "4_place": "placement",
              "5_cts": "clock tree", "6_route": "routing", "7_final": "final", "eco": "revision ECO",
              "eco_final": "revision final"}

COMPONENT   = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
NOT_CELL    = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Failed(Exception):
    pass


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

class Items:
    def __init__(self):
        self.lines = []
        self.failed = []

    def record(self, name, passed, text):
        verdict = "PASS" if passed else "FAIL"
        line = f"{verdict}  {name:<12} {text}"
        self.lines.append(line)
        print(line, flush=True)
        if not passed:
            self.failed.append(name)

    def require(self, name, passed, text):
        self.record(name, passed, text)
        if not passed:
            raise Failed(name)


def need_file(items, path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        items.require("inputs", False, f"{what} {path} is missing or empty")
    return path


# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------

def level_inputs(root, level, build, platform, items):
    """Paths and settings of one level, from its sign-off configuration."""
    config_path = need_file(items, os.path.join(root, "signoff", f"{level}.toml"), "sign-off configuration")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)

    def local(path):
        path = re.sub(r"^build/", build.rstrip("/") + "/", path)
        return path if os.path.isabs(path) else os.path.join(root, path)

    files = config.get("files", {})
    if "def" not in files or "synth" not in files:
        items.require("inputs", False, f"{config_path} names no [files] def and synth")
    folder = os.path.dirname(local(files["def"]))
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1 or not modes[0].get("sdc"):
        items.require("inputs", False, f"{config_path} has no single func mode with its SDC")

    blocks = {}
    for macro in config.get("macro", []):
        if "lib" in macro:
            blocks[macro["name"]] = {"lib": local(macro["lib"]["typical"]), "lef": local(macro["lef"])}

    nldm = os.path.join(platform, "lib", "NLDM")
    libs = [os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}{suffix}")
            for vt in VTS for group, date, suffix in LIB_GROUPS]
    libs.append(os.path.join(nldm, f"{SRAM_MASTER}.lib"))
    libs += [block["lib"] for block in blocks.values()]
    lefs = [os.path.join(platform, "lef", name) for name in CELL_LEFS]
    lefs.append(os.path.join(platform, "lef", f"{SRAM_MASTER}.lef"))
    lefs += [block["lef"] for block in blocks.values()]

    # A revision made by an ECO on a base's final layout takes its earlier
    # stages from the base
    stages = [("synth", local(files["synth"]))]
    frozen = config.get("frozen", {}).get("start")
    if frozen:
        base = os.path.dirname(local(frozen))
        stages += [(name, os.path.join(base, f"{name}.def")) for name in ["2_scan", "4_place", "5_cts", "6_route", "7_final"]]
        stages += [("eco", os.path.join(folder, "6_route.def")), ("eco_final", os.path.join(folder, "7_final.def"))]
    else:
        stages += [(name, os.path.join(folder, f"{name}.def")) for name in ["2_scan", "4_place", "5_cts", "6_route", "7_final"]]

    run = os.path.join(build, RUN_FOLDERS.get(level, os.path.join("signoff", level)))
    return {
        "level":    level,
        "folder":   folder,
        "netlist":  os.path.join(folder, "7_final.v"),
        "spef":     os.path.join(folder, "7_final_typical.spef"),
        "final":    local(files["def"]),
        "sdc":      [local(path) for path in modes[0]["sdc"]],
        "vars":     modes[0].get("vars", {}),
        "blocks":   blocks,
        "libs":     libs,
        "lefs":     lefs,
        "stages":   stages,
        "report":   os.path.join(run, "report.json"),
        "activity": os.path.join(run, "activity", "activity.tcl"),
        "is_top":   bool(blocks),
    }


def signoff_figures(path, items):
    need_file(items, path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = {name: float(report["figures"][name]) for name in FIGURES}
        top = report["top"]
    except (ValueError, KeyError, TypeError) as error:
        items.require("inputs", False, f"{path} has no figure or top {error}")
    return figures, top


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_components(path):
    """Instance names and masters of a DEF's COMPONENTS, in order."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            match = COMPONENT.match(line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    raise ValueError(f"no COMPONENTS section closed in {path}")


def read_def_components(path, items):
    try:
        return read_components(path)
    except (OSError, ValueError) as error:
        items.require("inputs", False, str(error))


def read_netlist_cells(path):
    """Instance names and masters of a flat Verilog netlist."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELL:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


# ----------------------------------------------------------------------------
# Kinds and units
# ----------------------------------------------------------------------------

def cell_kind(name, master, synthesized, macros):
    """Kind of one instance of the final layout."""
    if master in macros:
        return "macro"
    if PHYSICAL_MASTER.match(master):
        for pattern, kind, _ in PHYSICAL_KINDS:
            if re.match(pattern, name):
                return kind
        return "decaps" if master.startswith("DECAP") else "fillers"
    if name in synthesized:
        return "synthesis"
    if TIE_MASTER.match(master):
        return "tie"
    for pattern, kind, _ in FLOW_KINDS:
        if re.match(pattern, name):
            return kind
    return "other"


def unit_of(name):
    """First level of hierarchy, generate scopes passed over, and the child below it."""
    parts = name.split(".")
    while len(parts) > 1 and GENERATE_SCOPE.match(parts[0]):
        parts = parts[1:]
    if len(parts) == 1:
        return None, None
    child = parts[1] if len(parts) > 2 else None
    return parts[0], child


# ----------------------------------------------------------------------------
# Power run
# ----------------------------------------------------------------------------

def run_power(inputs, activity, work, items):
    os.makedirs(work, exist_ok=True)
    macros = [SRAM_MASTER] + list(inputs["blocks"])
    env = dict(os.environ,
               POWER_OUT=work,
               POWER_LIBS=" ".join(inputs["libs"]),
               POWER_NETLIST=inputs["netlist"],
               POWER_TOP=inputs["top"],
               POWER_SPEF=inputs["spef"],
               POWER_SDC=" ".join(inputs["sdc"]),
               POWER_SDC_VARS=" ".join(f"{name} {value}" for name, value in inputs["vars"].items()),
               POWER_ACTIVITY=activity,
               POWER_ACTIVITY_FLOOR=str(ACTIVITY_FLOOR),
               POWER_MACROS=" ".join(macros))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    command = os.environ.get("POWER_STA", "sta").split() + ["-no_init", "-no_splash", "-exit", script]
    summary = os.path.join(work, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    start = time.time()
    with open(os.path.join(work, "sta.log"), "w") as log:
        try:
            code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=STA_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            items.require("power_run", False, f"no result within {STA_TIMEOUT_S} s, see {work}/sta.log")
        except OSError as error:
            items.require("power_run", False, f"{' '.join(command)} did not start: {error}")
    seconds = time.time() - start

    results = {}
    if os.path.exists(summary):
        with open(summary) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                results[words[0]] = words[1:]
    finished = "end" in results or "stopped" in results
    if code != 0 or not finished:
        items.require("power_run", False, f"exit {code}, the run stopped before its end, see {work}/sta.log")
    return results, seconds


def read_instances(path, items):
    instances = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                name, master, power_class = words[:3]
                internal, switching, leakage = (float(value) * 1e3 for value in words[3:6])
            except ValueError:
                items.require("instances", False, f"{path} line {number} unparsed: {line.strip()[:80]}")
            instances.append((name, master, power_class, internal, switching, leakage))
    return instances


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

def empty_row():
    return {"clock": 0.0, "register": 0.0, "combinational": 0.0, "internal": 0.0,
            "switching": 0.0, "leakage": 0.0, "total": 0.0, "cells": 0}


def add(row, power_class, internal, switching, leakage):
    total = internal + switching + leakage
    row[power_class] += total
    row["internal"] += internal
    row["switching"] += switching
    row["leakage"] += leakage
    row["total"] += total
    row["cells"] += 1


def power_breakdown(instances, synthesized, top):
    """Own logic by class, by unit and by kind of added cell; macros apart."""
    classes = {name: empty_row() for name, _ in CLASSES}
    logic = empty_row()
    macros = empty_row()
    units = {}
    children = {}
    added = {}
    for name, master, power_class, internal, switching, leakage in instances:
        if power_class == "macro":
            add(macros, "combinational", internal, switching, leakage)
            continue
        add(logic, power_class, internal, switching, leakage)
        add(classes[power_class], power_class, internal, switching, leakage)
        unit, child = unit_of(name)
        if unit:
            add(units.setdefault(unit, empty_row()), power_class, internal, switching, leakage)
            if child and (child.startswith("u_") or GENERATE_SCOPE.match(child)):
                child = re.sub(r"\[\d+\]$", "[*]", child)
                add(children.setdefault(unit, {}).setdefault(child, empty_row()),
                    power_class, internal, switching, leakage)
            continue
        kind = cell_kind(name, master, synthesized, set())
        label = f"{top} module" if kind == "synthesis" else kind
        add(added.setdefault(label, empty_row()), power_class, internal, switching, leakage)
    return classes, logic, macros, units, children, added


def cell_stages(inputs, final, sizes, macros, items):
    """Kind and first stage of each final instance, with the cells removed on the way."""
    synthesized = read_netlist_cells(need_file(items, inputs["stages"][0][1], "synthesized netlist"))
    if not synthesized:
        items.require("inputs", False, f"no cell read from {inputs['stages'][0][1]}")
    seen = {}
    masters = {}
    for stage, path in inputs["stages"]:
        if stage == "synth":
            cells = synthesized
        elif path == inputs["final"]:
            cells = final
        else:
            cells = read_def_components(need_file(items, path, f"stage {stage}"), items)
        masters[stage] = cells
        for name in cells:
            seen.setdefault(name, stage)

    missing = sorted({master for master in final.values() if master not in sizes})
    if missing:
        items.require("inputs", False, f"no LEF size for {len(missing)} masters, {', '.join(missing[:5])}")

    rows = {}
    for name, master in final.items():
        kind = cell_kind(name, master, synthesized, macros)
        stage = seen.get(name, "7_final")
        row = rows.setdefault((stage, kind), {"cells": 0, "area": 0.0})
        row["cells"] += 1
        row["area"] += sizes[master]

    scan_stage = masters["2_scan"]
    kept = [name for name in synthesized if name in final and final[name] not in macros]
    swapped = sum(1 for name in kept if scan_stage.get(name, synthesized[name]) != synthesized[name])
    resized = sum(1 for name in kept if final[name] != scan_stage.get(name, synthesized[name]))
    synthesis = {
        "synthesized":     len(synthesized),
        "macros":          sum(1 for master in synthesized.values() if master in macros),
        "kept":            len(kept),
        "removed":         sum(1 for name in synthesized if name not in final),
        "scan_swapped":    swapped,
        "resized":         resized,
    }

    # Cells added and removed again before the final layout
    removed = {}
    for name, stage in seen.items():
        if name not in final and stage != "synth":
            kind = cell_kind(name, "", synthesized, macros)
            removed[f"{stage} {kind}"] = removed.get(f"{stage} {kind}", 0) + 1
    return synthesized, rows, synthesis, removed


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def breakdown(args, root, level):
    items = Items()
    start = time.time()
    build = os.path.abspath(args.build)
    out = args.out
    inputs = level_inputs(root, level, build, args.platform, items)
    if args.report:
        inputs["report"] = args.report
    if args.activity:
        inputs["activity"] = args.activity
    figures, inputs["top"] = signoff_figures(inputs["report"], items)
    if not os.path.isfile(inputs["activity"]) or os.path.getsize(inputs["activity"]) == 0:
        items.require("activity", False, f"the activity file {inputs['activity']} is missing or empty")
    for what in ["netlist", "spef", "final"]:
        need_file(items, inputs[what], what)
    for path in inputs["sdc"]:
        need_file(items, path, "constraints")
    for path in inputs["libs"]:
        need_file(items, path, "Liberty")
    for path in inputs["lefs"]:
        need_file(items, path, "LEF")
    items.record("inputs", True, f"{len(inputs['libs'])} Liberty files, netlist, typical parasitics, "
                 f"{len(inputs['sdc'])} SDC, activity and sign-off report of {level}")

    # Cells by stage
    sizes = read_lef_sizes(inputs["lefs"])
    macros = {SRAM_MASTER} | set(inputs["blocks"])
    final = read_def_components(inputs["final"], items)
    synthesized, stage_rows, synthesis, removed = cell_stages(inputs, final, sizes, macros, items)
    placed = len(final)
    physical = sum(row["cells"] for (stage, kind), row in stage_rows.items()
                   if kind in ("taps", "edges", "decaps", "fillers"))
    macro_cells = sum(row["cells"] for (stage, kind), row in stage_rows.items() if kind == "macro")
    logic_cells = placed - physical - macro_cells

    # Power
    work = os.path.join(out, "work", level)
    results, sta_seconds = run_power(inputs, inputs["activity"], work, items)
    try:
        pins, pins_listed, pins_set, pins_unseen = (int(value) for value in results["pins"])
        ports, ports_listed, ports_set, ports_unseen = (int(value) for value in results["ports"])
    except (KeyError, ValueError):
        items.require("activity", False, f"no activity counts in {work}/summary.txt")
    signals = pins + ports
    listed = pins_listed + ports_listed
    unseen = pins_unseen + ports_unseen
    reached = signals - unseen
    named_share = listed / max(signals, 1)
    share = (pins_set + ports_set) / max(reached, 1)
    items.record("activity", named_share >= ACTIVITY_FLOOR and share >= ACTIVITY_FLOOR,
                 f"{inputs['activity']} names {100 * named_share:.2f}% of {signals} signal pins and ports, and "
                 f"sets {100 * share:.2f}% of the {reached} that the timer carries an activity to "
                 f"(each at least {100 * ACTIVITY_FLOOR:.0f}%); {unseen} fed only by macro outputs keep none")
    missed = {"logic_mw": 0.0, "macro_mw": 0.0, "cells": 0}
    if "missed" in results:
        missed = {"logic_mw": float(results["missed"][0]) * 1e3, "macro_mw": float(results["missed"][1]) * 1e3,
                  "cells": int(results["missed"][2])}
    if "stopped" in results:
        raise Failed("activity")

    try:
        unannotated, partial, loaded = (int(value) for value in results["parasitics"])
    except (KeyError, ValueError):
        items.require("parasitics", False, f"no annotation counts in {work}/summary.txt")
    items.record("parasitics", loaded == 0 and partial == 0,
                 f"{loaded} loaded drivers without parasitics and {partial} partly annotated in {inputs['spef']} "
                 f"({unannotated - loaded} open outputs without)")

    instances = read_instances(os.path.join(work, "instances.tsv"), items)
    design_total = float(results["design"][3]) * 1e3
    instance_total = sum(internal + switching + leakage for _, _, _, internal, switching, leakage in instances)
    netlist_cells = sum(1 for name, master in final.items() if not PHYSICAL_MASTER.match(master))
    items.record("instances", len(instances) == netlist_cells and int(results["cells"][0]) == len(instances)
                 and abs(instance_total - design_total) <= SUM_TOLERANCE * max(design_total, 1e-9),
                 f"{len(instances)} instances (final layout {netlist_cells} less physical-only cells), "
                 f"{instance_total:.3f} mW against the design total of {design_total:.3f} mW")

    classes, logic, macro_power, units, children, added = power_breakdown(instances, synthesized, inputs["top"])
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]
    difference = 100.0 * (logic["total"] - signoff_logic) / signoff_logic
    items.record("compare", abs(difference) <= LIMIT_PCT,
                 f"own logic {logic['total']:.3f} mW against sign-off's {signoff_logic:.3f} mW "
                 f"(power_mw {figures['power_mw']:.3f} less macro_power_mw {figures['macro_power_mw']:.3f}), "
                 f"{difference:+.2f}% (at most {LIMIT_PCT:.0f}%)")

    result = {
        "level":       level,
        "written_by":  "scripts/power_breakdown.py",
        "inputs":      {key: inputs[key] for key in ["netlist", "spef", "final", "sdc", "vars", "libs",
                                                     "activity", "report"]},
        "stages":      inputs["stages"],
        "signoff":     {**figures, "logic_mw": signoff_logic},
        "logic":       logic,
        "classes":     classes,
        "macro_line":  macro_line(inputs, build, macro_cells, figures, macro_power, items),
        "difference_pct": difference,
        "units":       units,
        "children":    children,
        "added":       added,
        "activity":    {"pins": pins, "pins_listed": pins_listed, "pins_set": pins_set,
                        "pins_unseen": pins_unseen, "ports": ports, "ports_listed": ports_listed,
                        "ports_set": ports_set, "ports_unseen": ports_unseen, "named_share": named_share,
                        "share": share, "missed": missed},
        "parasitics":  {"unannotated": unannotated, "partial": partial, "loaded": loaded},
        "cells":       {"placed": placed, "physical": physical, "macros": macro_cells,
                        "logic": logic_cells, "reference": REFERENCE_CELLS.get(level),
                        "synthesis": synthesis, "removed": removed,
                        "rows": [{"stage": stage, "kind": kind, **row}
                                 for (stage, kind), row in sorted(stage_rows.items(), key=stage_order(inputs))]},
        "seconds":     {"power_run": sta_seconds, "total": time.time() - start},
    }
    return items, result


def macro_line(inputs, build, count, figures, power, items):
    """The SRAMs or hardened slices, at sign-off's figure, with what it rests on."""
    line = {"name": "hardened slices" if inputs["is_top"] else "SRAMs", "count": count,
            "signoff_mw": figures["macro_power_mw"], "liberty_mw": power["total"]}
    if inputs["is_top"]:
        block = sorted(inputs["blocks"])[0]
        path = os.path.join(build, RUN_FOLDERS.get(block, os.path.join("signoff", block)), "report.json")
        line["block"] = block
        line["block_mw"] = signoff_figures(path, items)[0]["power_mw"]
        line["note"] = (f"each at {line['block_mw']:.3f} mW, the power of {block}'s own sign-off run "
                        f"({count} x {line['block_mw']:.3f} = {count * line['block_mw']:.3f} mW)")
    else:
        line["adder_mw"] = (figures["macro_power_mw"] - power["total"]) / max(count, 1)
        line["note"] = (f"their Liberty gives {power['total']:.3f} mW at this activity, and sign-off's figure "
                        f"is {line['adder_mw']:.3f} mW more for each")
    return line


def stage_order(inputs):
    order = {stage: number for number, (stage, _) in enumerate(inputs["stages"])}
    kinds = ["synthesis", "macro", "tie", "input", "output"] + [kind for _, kind, _ in FLOW_KINDS] + \
            ["other", "taps", "edges", "decaps", "fillers"]
    return lambda entry: (order.get(entry[0][0], 99), kinds.index(entry[0][1]) if entry[0][1] in kinds else 99)


# ----------------------------------------------------------------------------
# Text tables
# ----------------------------------------------------------------------------

def table(header, rows, rules="="):
    """Columns aligned, numbers to the right, as a reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    right = [all(re.match(r"^[-+]?[\d,.]+%?$", str(row[column])) or str(row[column]) == ""
                 for row in rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(value).rjust(width) if align else str(value).ljust(width)
                         for value, width, align in zip(row, widths, right)).rstrip()

    rule = "  ".join(rules * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return f"{value:.3f}"


def power_rows(result):
    rows = []
    for unit in sorted(result["units"], key=lambda name: -result["units"][name]["total"]):
        rows.append(power_row(unit, result["units"][unit]))
        for child in sorted(result["children"].get(unit, {}), key=lambda name: -result["children"][unit][name]["total"]):
            rows.append(power_row(f"{unit}.{child}", result["children"][unit][child]))
    for kind in sorted(result["added"], key=lambda name: -result["added"][name]["total"]):
        label = kind if kind.endswith(" module") else f"{KIND_TEXT.get(kind, kind)} ({kind})"
        rows.append(power_row(label, result["added"][kind]))
    rows.append(power_row("own logic", result["logic"]))
    return rows


def power_row(label, row):
    return [label, f"{row['cells']:,}", mw(row["clock"]), mw(row["register"]), mw(row["combinational"]),
            mw(row["leakage"]), mw(row["total"])]


POWER_HEADER = ["Unit or added cells", "Cells", "Clock", "Registers", "Combinational", "Leakage", "Total"]


def class_rows(result):
    signoff = result["signoff"]
    names = {"clock": "clock_power_mw", "register": "sequential_power_mw", "combinational": "combinational_power_mw"}
    rows = []
    for power_class, label in CLASSES:
        row = result["classes"][power_class]
        rows.append([label, f"{row['cells']:,}", mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
                     mw(row["total"]), mw(signoff[names[power_class]])])
    logic = result["logic"]
    rows.append(["own logic", f"{logic['cells']:,}", mw(logic["internal"]), mw(logic["switching"]),
                 mw(logic["leakage"]), mw(logic["total"]), mw(signoff["logic_mw"])])
    line = result["macro_line"]
    rows.append([line["name"], f"{line['count']:,}", "", "", "", mw(line["signoff_mw"]), mw(line["signoff_mw"])])
    rows.append(["level", "", "", "", "", mw(logic["total"] + line["signoff_mw"]), mw(signoff["power_mw"])])
    return rows


CLASS_HEADER = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Sign-off"]


def cell_rows(result):
    rows = []
    for row in result["cells"]["rows"]:
        kind = result["macro_line"]["name"] if row["kind"] == "macro" else KIND_TEXT.get(row["kind"], row["kind"])
        rows.append([STAGE_TEXT.get(row["stage"], row["stage"]), kind,
                     f"{row['cells']:,}", f"{row['area']:,.1f}"])
    return rows


CELL_HEADER = ["First in", "Kind", "Cells", "Area um2"]


def text_report(result, items):
    level = result["level"]
    cells = result["cells"]
    synthesis = cells["synthesis"]
    line = result["macro_line"]
    missed = result["activity"]["missed"]
    missed_pins = result["activity"]["pins_unseen"] + result["activity"]["ports_unseen"]
    parts = [
        f"Power and cell breakdown of {level}, written by scripts/power_breakdown.py",
        "",
        "\n".join(items.lines),
        "",
        f"Power by class in mW at TT on the workload of {result['signoff']['workload_ns']:.1f} ns; "
        f"{line['name']} at sign-off's figure: {line['note']}",
        table(CLASS_HEADER, class_rows(result), "-"),
        "",
        "Own logic by unit and by kind of added cell, in mW",
        table(POWER_HEADER, power_rows(result), "-"),
        "",
        "Cells of the final layout by the stage and kind that added them, LEF area",
        table(CELL_HEADER, cell_rows(result), "-"),
        "",
        f"Pins that only the outputs of the {line['name']} feed keep no activity in the timer, whatever the "
        f"file gives them: {missed_pins:,} pins. At the file's activity their nets would switch about "
        f"{missed['logic_mw']:.3f} mW on the outputs of {missed['cells']:,} logic cells and "
        f"{missed['macro_mw']:.3f} mW on the {line['name']}' own outputs, which are left out here.",
        "",
        f"Placed instances {cells['placed']:,}, physical-only {cells['physical']:,}, {line['name']} "
        f"{cells['macros']:,}, placed logic cells {cells['logic']:,}"
        + (f" (reference {cells['reference']:,})" if cells["reference"] else ""),
        f"Synthesized {synthesis['synthesized']:,} ({synthesis['macros']} macros), {synthesis['kept']:,} "
        f"logic cells kept to the final layout, of which {synthesis['scan_swapped']:,} swapped to scan "
        f"flops and {synthesis['resized']:,} resized later; {synthesis['removed']:,} removed by repair",
        "Added and removed again: " + (", ".join(f"{key} {value:,}" for key, value in sorted(cells["removed"].items()))
                                       or "none"),
        f"Power run {result['seconds']['power_run']:.0f} s, whole run {result['seconds']['total']:.0f} s",
    ]
    return "\n".join(parts) + "\n"


# ----------------------------------------------------------------------------
# reStructuredText tables of every level
# ----------------------------------------------------------------------------

def rst_tables(out):
    results = []
    for level in LEVELS:
        path = os.path.join(out, f"{level}.json")
        if not os.path.exists(path):
            raise Failed(f"no breakdown of {level} in {path}")
        with open(path) as handle:
            result = json.load(handle)
        if result.get("verdict") != "PASS":
            raise Failed(f"the breakdown of {level} did not pass")
        results.append(result)

    parts = [".. Written by scripts/power_breakdown.py from the levels' final layouts; do not edit.", ""]
    parts += ["Each level's own logic, computed at TT with the workload's activity, against the sign-off "
              "figure that it divides, in mW; the SRAMs or hardened slices stand at sign-off's figure. Activity "
              "is the share of the pins reached by the timer's activity propagation that hold the file's "
              "figure; the pins fed only by macro outputs are not reached and keep none.", ""]
    rows = []
    for result in results:
        activity = result["activity"]
        rows.append([result["level"], mw(result["classes"]["clock"]["total"]),
                     mw(result["classes"]["register"]["total"]), mw(result["classes"]["combinational"]["total"]),
                     mw(result["logic"]["leakage"]), mw(result["logic"]["total"]), mw(result["signoff"]["logic_mw"]),
                     f"{result['difference_pct']:+.2f}", mw(result["macro_line"]["signoff_mw"]),
                     f"{100 * activity['share']:.2f}", f"{activity['pins_unseen'] + activity['ports_unseen']:,}"])
    parts += [table(["Level", "Clock", "Registers", "Combinational", "Leakage", "Own logic", "Sign-off",
                     "Difference %", "Macros", "Activity %", "Pins fed by macros"], rows), ""]

    parts += ["Cells of each final layout. Synthesized cells are logic cells of the synthesized netlist, of "
              "which some are kept to the final layout, swapped to scan flops or resized there; placed logic "
              "cells are the placed instances less physical-only cells (taps, row ends, decaps, fillers) and "
              "less the SRAMs or hardened slices.", ""]
    rows = []
    for result in results:
        cells = result["cells"]
        synthesis = cells["synthesis"]
        rows.append([result["level"], f"{synthesis['synthesized'] - synthesis['macros']:,}",
                     f"{synthesis['kept']:,}", f"{synthesis['scan_swapped']:,}", f"{synthesis['resized']:,}",
                     f"{cells['placed']:,}", f"{cells['physical']:,}", f"{cells['macros']:,}",
                     f"{cells['logic']:,}"])
    parts += [table(["Level", "Synthesized", "Kept", "Scan flops", "Resized", "Placed", "Physical-only",
                     "Macros", "Logic cells"], rows), ""]

    for result in results:
        level = result["level"]
        parts += [f"Own logic of ``{level}`` by unit and by kind of added cell, in mW.", "",
                  table(POWER_HEADER, power_rows(result)), ""]
        parts += [f"Cells of ``{level}``'s final layout by the stage and kind that added them, with their "
                  "LEF area in um2.", "", table(CELL_HEADER, cell_rows(result)), ""]
    path = os.path.join(out, "tables.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", choices=LEVELS)
    parser.add_argument("--tables", action="store_true")
    parser.add_argument("--activity")
    parser.add_argument("--report")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/power_breakdown")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)

    if args.tables:
        try:
            path = rst_tables(args.out)
        except Failed as error:
            print(f"power-breakdown: FAIL, {error}")
            return 1
        print(f"power-breakdown: wrote {path}")
        return 0
    if not args.level:
        parser.error("name a level or --tables")

    json_path = os.path.join(args.out, f"{args.level}.json")
    if os.path.exists(json_path):
        os.remove(json_path)
    try:
        items, result = breakdown(args, root, args.level)
    except Failed as error:
        print(f"power-breakdown {args.level}: FAIL, {error}")
        return 1
    result["verdict"] = "FAIL" if items.failed else "PASS"
    result["items"] = items.lines
    with open(json_path, "w") as handle:
        json.dump(result, handle, indent=1)
    report = text_report(result, items)
    with open(os.path.join(args.out, f"{args.level}.txt"), "w") as handle:
        handle.write(report)
    if items.failed:
        print(f"power-breakdown {args.level}: FAIL, {', '.join(items.failed)}")
        return 1
    print(f"power-breakdown {args.level}: PASS, own logic {result['logic']['total']:.3f} mW, "
          f"{result['difference_pct']:+.2f}% from sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

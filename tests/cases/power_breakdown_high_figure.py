#!/usr/bin/env python3
# ============================================================================
# power_breakdown_high_figure.py
# Sign-off report with the level's logic power 5% high
# ============================================================================
#
# Run as: tests/cases/power_breakdown_high_figure.py REPORT COPY
# power_mw is raised by 5% of power_mw less macro_power_mw, the figure that
# the breakdown holds its own logic to within 2%. The new figure is printed.

import json
import os
import sys

RAISE = 0.05

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    report = json.load(handle)
figures = report["figures"]
logic = figures["power_mw"] - figures["macro_power_mw"]
figures["power_mw"] += RAISE * logic
os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
with open(copy, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"power_mw {figures['power_mw']:.3f}, logic {logic:.3f} mW raised to {(1 + RAISE) * logic:.3f} mW")

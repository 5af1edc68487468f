# rca_slice_1300: sign-off configuration of the slice partition of the 1.3 GHz
# speed grade

include = "signoff/rca_slice_1300.limits.toml"
design  = "designs/rca_slice_1300.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/rca_slice_1300/synth.v"
def   = "build/rca_slice_1300/7_final.def"
gds   = "build/rca_slice_1300/7_final.gds"

# The kit's own model ORs each write into the word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rca_slice_1300_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rca_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# fabric port, north edge: the top's layout budget of 407.7 ps (53%), the
# top's buffer and clock balance
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4827]
output_ns = [0.0, 0.4827]

# spine, south edge: 60% of the period to the top
[[timing.port]]
name      = ["rst_n", "bc_*", "wk_*", "cl_*", "wb_*", "err_*", "ev_*", "init_done"]
modes     = ["func"]
input_ns  = [0.0, 0.4615]
output_ns = [0.0, 0.4615]

# slice number, tied to a constant at the top: a tenth of the period
[[timing.port]]
name      = ["slice_id"]
modes     = ["func"]
input_ns  = [0.0, 0.0769]

# scan data, quiet in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3269]
output_ns = [0.0, 0.3269]

# every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and functional mode holds scan_en low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The slice resets from the top's registered copy and has no synchronizer of
# its own, so scan_mode reaches nothing here.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no reset synchronizer for scan_mode to hold released; the pin keeps the slice's scan controls equal to the top's"

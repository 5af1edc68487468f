# rca_top: sign-off configuration of the top level

include = ["signoff/rca_top.limits.toml", "signoff/rca_top_power.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/rca_top/synth.v"
def   = "build/rca_top/7_final.def"
gds   = "build/rca_top/7_final.gds"

# The slice partition, placed eight times
[[macro]]
name = "rca_slice"
lef  = "build/rca_slice/views/rca_slice.lef"
gds  = "build/rca_slice/7_final.gds"
lib  = { slow = "build/rca_slice/views/rca_slice_slow.lib", typical = "build/rca_slice/views/rca_slice_typical.lib", fast = "build/rca_slice/views/rca_slice_fast.lib" }

# The kit's own model ORs each write into the word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Sign-off holds the base revision's budgets; the layout flow sets eco.
[[mode]]
name = "func"
sdc  = ["constraints/rca_top_func.sdc"]
vars = { RCA_BUDGET = "base" }

[[mode]]
name = "shift"
sdc  = ["constraints/rca_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# scan data, held still in functional mode: a nominal 10% of the period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.083]
output_ns = [0.0, 0.083]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and functional mode holds scan_en low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# register access, hclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req_q"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.req_write", "u_ahb_slave.req_addr", "u_ahb_slave.req_wdata"]
reason = "loaded at the hclk edge at which the request rises and held until the acknowledge returns; the clk side samples them only after its two-flop synchronizer has passed the request, and the one-period maximum delay bounds their wires"

# register access, clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_crossing.ack_q"]
reason = "four-phase acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_crossing.ok_q", "u_reg_crossing.ack_rdata"]
reason = "set at the clk edge at which the acknowledge rises and held until the request falls; the hclk side samples them only after its two-flop synchronizer has passed the acknowledge, and the one-period maximum delay bounds their wires"

# status levels toward the AHB slave
[[crossing]]
scheme = "synchroniser"
from   = ["u_dlg_ingress.init_all_q", "u_regs.irq_level"]
reason = "slow levels: the agent's init_done, which makes the slave answer ERROR while it is low, and the interrupt level"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous agent reset, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode holds the synchronizer's output released, so rst_n reaches no register in shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# CLOSED always takes lane 0, so lane 1 carries WRITEBACK records only
[[allow]]
what   = "constant_output"
names  = ["hl_wb_kind[1]"]
reason = "CLOSED is stamped first and always takes lane 0, so lane 1's record kind is WRITEBACK"

# AHB-Lite inputs that no register reads
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "accesses are 32-bit and word-aligned, SEQ and NONSEQ are served alike, and no writable register field lies above bit 4"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The grid is fed from the bump array on M9, at the points on the straps under
# each bump that signoff/rca_top_power.toml lists (written by make
# power-sources). The slices count with their own runs' power, each SRAM at
# 4 mW there.

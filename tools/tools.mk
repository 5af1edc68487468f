# ============================================================================
# tools.mk
# Commands of the team's synthesis and layout tools
# ============================================================================

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR          = laypnr -threads $(THREADS) -no_splash -exit
SIM          = poppy
EQUIV        = eqcheck

# Equivalence of one level: $(EQUIV_RUN) LEVEL NETLIST WORK [DAMAGE]
EQUIV_RUN    = SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash tools/equiv.sh
EQUIV_WALL  ?= 540

# Sourced by every layout stage after the design is loaded
PNR_HOOK_LOAD = tools/hooks/load.tcl

# Sourced by the routing stage after detailed routing
PNR_HOOK_ROUTE = tools/hooks/route.tcl

# ----------------------------------------------------------------------------
# Simulator runs of the project's own checks
# ----------------------------------------------------------------------------

# Four-state run of a testbench: $(call SIM_FOUR_STATE,LIST,TOP,SEED)
SIM_FOUR_STATE   = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Random start state of one module in that run: $(call SIM_RANDOM_START,MODULE,SEED)
SIM_RANDOM_START = --two-state=random:$(2) --two-state-module $(1)

# Gate-level run with the cells' timing blocks off: $(call SIM_GATE,LIST,TOP)
SIM_GATE         = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify

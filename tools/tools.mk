# ============================================================================
# tools.mk
# Commands of the team's synthesis and layout tools
# ============================================================================

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR          = laypnr -threads $(THREADS) -no_splash -exit
SIM          = poppy
EQUIV        = eqcheck

# Sourced by every layout stage after the design is loaded
PNR_HOOK_LOAD = tools/hooks/load.tcl

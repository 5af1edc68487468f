# ============================================================================
# tools_b2.mk
# The two-bank derivative's session settings of the layout tool
# ============================================================================

# Sourced by every layout stage of the derivative after the design is
# loaded: the base's hook under the derivative's level names
PNR_HOOK_LOAD_B2 = tools/hooks/load_b2.tcl

# A define in a simulator file list: $(call SIM_LIST_DEFINE,NAME=VALUE)
SIM_LIST_DEFINE  = +define+$(1)

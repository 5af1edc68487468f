# ============================================================================
# tools_1300.mk
# The 1.3 GHz speed grade's session settings of the layout tool
# ============================================================================

# Sourced by every layout stage of the speed grade after the design is
# loaded: the base's hook under the speed grade's level names
PNR_HOOK_LOAD_1300 = tools/hooks/load_1300.tcl

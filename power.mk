# ============================================================================
# power.mk
# Power and cell breakdown of every level's final layout
# ============================================================================

# Each level's breakdown reads whatever final layout, parasitics and sign-off
# run its build folders hold. The targets name none of these files as a
# prerequisite, so that no layout or sign-off run is made for them, and the
# script fails on a file that is missing.

POWER_LEVELS    := rca_slice rca_top rca_top_eco rca_slice_b2 rca_top_b2 rca_slice_1300 rca_top_1300
POWER_BREAKDOWN := $(BUILD)/power_breakdown
POWER_CASE      := $(CHECKS)/power_breakdown_case

# One level: $(call power_breakdown,LEVEL,OUT[,OPTIONS])
power_breakdown = python3 scripts/power_breakdown.py $(1) --build $(BUILD) --out $(2) $(3)

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

.PHONY: power-breakdown power-breakdown-case $(addprefix power-breakdown-,$(POWER_LEVELS))

# Every level, then the tables of all seven for the run record
power-breakdown: $(addprefix power-breakdown-,$(POWER_LEVELS))
	@python3 scripts/power_breakdown.py --tables --out $(POWER_BREAKDOWN)

$(addprefix power-breakdown-,$(POWER_LEVELS)): power-breakdown-%:
	@$(call power_breakdown,$*,$(POWER_BREAKDOWN))

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# One run of the slice on a damaged input, which must fail that item alone:
# $(call power_case,NAME,ITEM,OPTIONS,DAMAGE)
define power_case
	@$(call power_breakdown,rca_slice,$(POWER_CASE)/$(1),$(3)) > $(POWER_CASE)/$(1).txt 2>&1; \
	code=$$?; grep '^FAIL' $(POWER_CASE)/$(1).txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL  $(2) ' $(POWER_CASE)/$(1).txt \
	   && ! grep '^FAIL' $(POWER_CASE)/$(1).txt | grep -qv '^FAIL  $(2) '; then \
	  echo "power-breakdown-case: $(4) failed the $(2) item, as it must"; \
	else echo "power-breakdown-case: $(4) did not fail the $(2) item alone"; exit 1; fi
endef

# Every second figure of the slice's activity left out, and the slice's
# sign-off figure 5% high
power-breakdown-case:
	@rm -rf $(POWER_CASE); mkdir -p $(POWER_CASE)
	@bash tests/cases/power_breakdown_thin_activity.sh $(BUILD)/signoff/rca_slice/activity/activity.tcl \
	  $(POWER_CASE)/activity.tcl
	@python3 tests/cases/power_breakdown_high_figure.py $(BUILD)/signoff/rca_slice/report.json \
	  $(POWER_CASE)/report.json
	$(call power_case,thin_activity,activity,--activity $(POWER_CASE)/activity.tcl,a thin activity)
	$(call power_case,high_figure,compare,--report $(POWER_CASE)/report.json,a sign-off figure 5% high)

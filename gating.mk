# ============================================================================
# gating.mk
# Clock gate and ungated register checks of every level
# ============================================================================

# The checks read each level's final netlist and the workload activity of
# its sign-off run as they lie in the build folder. They name no file as a
# prerequisite, so that a check never starts a layout or sign-off run; a
# missing file fails the check instead.

GATING         := $(BUILD)/gating
GATING_LEVELS  := rca_slice rca_top rca_top_eco rca_slice_b2 rca_top_b2 rca_slice_1300 rca_top_1300
GATING_LEFS    := $(CELL_LEFS) $(SRAM_LEF)
GATING_CLASSES := flow/ungated_registers.txt

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Clock ports, the abstract of the slice inside a top, and the activity
GATING_CLOCKS_rca_slice       := clk
GATING_CLOCKS_rca_top         := clk hclk
GATING_CLOCKS_rca_top_eco     := clk hclk
GATING_CLOCKS_rca_slice_b2    := clk
GATING_CLOCKS_rca_top_b2      := clk hclk
GATING_CLOCKS_rca_slice_1300  := clk
GATING_CLOCKS_rca_top_1300    := clk hclk

GATING_BLOCK_rca_top          := $(SLICE_LEF)
GATING_BLOCK_rca_top_eco      := $(SLICE_LEF)
GATING_BLOCK_rca_top_b2       := $(B2_SLICE_LEF)
GATING_BLOCK_rca_top_1300     := $(G1300_SLICE_LEF)

# The pin revision's activity is that of its own sign-off run
GATING_ACTIVITY_rca_top_eco   := $(BUILD)/signoff/rca_top_eco/activity/activity.tcl
gating_activity = $(or $(GATING_ACTIVITY_$(1)),$(BUILD)/signoff/$(1)/activity/activity.tcl)

# One level's check: $(call check_clock_gates,LEVEL)
check_clock_gates = python3 scripts/check_clock_gates.py $(BUILD)/$(1)/7_final.v --level $(1) \
                    --lef $(GATING_LEFS) $(GATING_BLOCK_$(1)) --clocks $(GATING_CLOCKS_$(1)) \
                    --report $(GATING)/$(1)_clock_gates.txt

# One level's table: $(call ungated_registers,LEVEL)
ungated_registers = python3 scripts/ungated_registers.py $(BUILD)/$(1)/7_final.v $(call gating_activity,$(1)) \
                    --level $(1) --lef $(GATING_LEFS) $(GATING_BLOCK_$(1)) --clocks $(GATING_CLOCKS_$(1)) \
                    --classes $(GATING_CLASSES) --table $(GATING)/$(1)_ungated.rst

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: check-clock-gates ungated-registers check-clock-gates-case ungated-registers-case

define gating_level
.PHONY: check-clock-gates-$(1) ungated-registers-$(1)
check-clock-gates-$(1):
	@mkdir -p $(GATING)
	@$(call check_clock_gates,$(1))

ungated-registers-$(1):
	@mkdir -p $(GATING)
	@$(call ungated_registers,$(1))
endef

$(foreach level,$(GATING_LEVELS),$(eval $(call gating_level,$(level))))

# Every level is checked, and the target fails if any level failed
check-clock-gates:
	@mkdir -p $(GATING); status=0; \
	$(foreach level,$(GATING_LEVELS),$(call check_clock_gates,$(level)) || status=1;) \
	exit $$status

ungated-registers:
	@mkdir -p $(GATING); status=0; \
	$(foreach level,$(GATING_LEVELS),$(call ungated_registers,$(level)) || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Five bad gates of one netlist must fail, each by name, and the good gate
# must pass. Exit 2 is a netlist that did not parse, not a failed gate.
GATING_BAD_GATES := u_data_gate u_empty_gate u_inverted_gate u_mode_gate u_tied_gate

check-clock-gates-case:
	@mkdir -p $(CHECKS)/check_clock_gates_case
	@python3 scripts/check_clock_gates.py tests/cases/check_clock_gates_bad.v --lef $(CELL_LEFS) --clocks clk \
	  --report $(CHECKS)/check_clock_gates_case/gates.txt > $(CHECKS)/check_clock_gates_case/result.txt; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_clock_gates_case/result.txt; \
	failed=$$(sed -n 's/^FAIL  gate \([^:]*\)\.u_icg: .*/\1/p' $(CHECKS)/check_clock_gates_case/result.txt | LC_ALL=C sort -u | xargs); \
	if [ $$code -eq 1 ] && [ "$$failed" = "$(GATING_BAD_GATES)" ]; then \
	  echo "check-clock-gates-case: the five bad gates failed the check, as they must"; \
	else echo "check-clock-gates-case: the check did not fail on the five bad gates alone"; exit 1; fi

# A class list that misses one group, calls a 10-bit group small and calls a
# seldom changing group a pipeline must fail on those three groups alone
GATING_BAD_GROUPS := u_count.value u_data.word u_pipe.stage

ungated-registers-case:
	@mkdir -p $(CHECKS)/ungated_registers_case
	@python3 scripts/ungated_registers.py tests/cases/ungated_registers_bad.v tests/cases/ungated_registers_bad_activity.tcl \
	  --lef $(CELL_LEFS) --clocks clk --classes tests/cases/ungated_registers_bad.txt \
	  --table $(CHECKS)/ungated_registers_case/ungated.rst > $(CHECKS)/ungated_registers_case/result.txt; \
	code=$$?; grep '^FAIL' $(CHECKS)/ungated_registers_case/result.txt; \
	failed=$$(sed -n 's/^FAIL  group \([^ ]*\) .*/\1/p' $(CHECKS)/ungated_registers_case/result.txt | LC_ALL=C sort -u | xargs); \
	count=$$(grep -c '^FAIL' $(CHECKS)/ungated_registers_case/result.txt); \
	if [ $$code -eq 1 ] && [ "$$failed" = "$(GATING_BAD_GROUPS)" ] && [ $$count -eq 3 ]; then \
	  echo "ungated-registers-case: the three wrongly classed groups failed the check, as they must"; \
	else echo "ungated-registers-case: the check did not fail on the three groups alone"; exit 1; fi

# ============================================================================
# Makefile
# Synthesis, layout and floorplan checks of both levels
# ============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

BUILD           ?= build
THREADS         ?= 4
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
RCA_BUDGET      ?= eco
SYNTH_VT        ?= LVT SLVT
SYNTH_EFFORT    ?= high
OPENROAD        ?= openroad

# Banks per slice, read from the package
BANKS := $(shell sed -n 's/.*localparam int BANKS *= *\([0-9]*\);.*/\1/p' rtl/rca_pkg.sv)

export PLATFORM_DIR SIGNOFF_SDC_DIR RCA_BUDGET THREADS

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/rca_pkg.sv rtl/rca_sram_256x128.sv rtl/rca_clock_gate.sv \
              rtl/rca_reset_sync.sv rtl/rca_sync.sv
SLICE_BODY ?= $(sort $(wildcard rtl/slice/*.sv)) rtl/rca_slice.sv
TOP_BODY   ?= $(sort $(wildcard rtl/top/*.sv)) rtl/rca_slice.sv rtl/rca_top.sv

RTL_rca_slice := $(COMMON_RTL) $(SLICE_BODY)
RTL_rca_top   := $(COMMON_RTL) $(TOP_BODY)
SDC_rca_slice ?= constraints/rca_slice_func.sdc
SDC_rca_top   ?= constraints/rca_top_func.sdc
BLACKBOX_rca_top := rca_slice

LEVELS     := rca_slice rca_top
SLICE_VIEWS := $(BUILD)/rca_slice/views/rca_slice.lef $(BUILD)/rca_slice/views/rca_slice_slow.lib \
               $(BUILD)/rca_slice/views/rca_slice_typical.lib $(BUILD)/rca_slice/views/rca_slice_fast.lib
SLICE_POWER := $(BUILD)/rca_slice/reports/place_power_total.txt

FLOW_COMMON := flow/common.tcl flow/config/common.tcl flow/config/$$*.tcl $(PNR_HOOK_LOAD)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and its settings. It is
# rewritten only when these change, so a stage runs again on a change of
# content and never on a change of date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Flow settings handed to each layout stage
flow_env = FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_SDC=$(SDC_$*) FLOW_BANKS=$(BANKS) \
           FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD) FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
           FLOW_BLOCK_LIBS="$(if $(filter rca_top,$*),$(word 2,$(SLICE_VIEWS)))" \
           FLOW_SLICE_POWER=$(SLICE_POWER)

# Runs one stage with its log and wall time under logs/
run_stage = @mkdir -p $(BUILD)/$*/logs; echo "$* $(1)"; \
            start=$$(date +%s.%N); \
            $(flow_env) $(PNR) flow/$(1).tcl > $(BUILD)/$*/logs/$(1).log 2>&1 \
              || { tail -20 $(BUILD)/$*/logs/$(1).log; exit 1; }; \
            echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/$*/logs/$(1).time

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/stamps/synth.sum: $$(RTL_$$*) $$(SDC_$$*) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$* "$(SYNTH_VT)" $(SYNTH_EFFORT) $(RCA_BUDGET) "$(RTL_$*)")

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth.sum
	@mkdir -p $(BUILD)/$*/logs; echo "$* synth"
	@start=$$(date +%s.%N); \
	SYNTH_TOP=$* SYNTH_SOURCES="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) SYNTH_OUT=$(BUILD)/$* \
	SYNTH_BLACKBOX=$(BLACKBOX_$*) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$*/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/$*/logs/synth.time
	@grep -h 'cells' $(BUILD)/$*/reports/synth_results.txt | head -1

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(BUILD)/%/stamps/floorplan.sum: $(BUILD)/%/synth.v $$(SDC_$$*) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$* $(BANKS))
$(BUILD)/rca_top/stamps/floorplan.sum: $(word 1,$(SLICE_VIEWS))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/stamps/floorplan.sum
	$(call run_stage,floorplan)

$(BUILD)/%/stamps/scan_swap.sum: $(BUILD)/%/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$*)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/stamps/scan_swap.sum
	$(call run_stage,scan_swap)

$(BUILD)/%/stamps/pdn.sum: $(BUILD)/%/2_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$*)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn.sum
	$(call run_stage,pdn)

$(BUILD)/%/stamps/place.sum: $(BUILD)/%/3_pdn.odb $$(SDC_$$*) flow/place.tcl flow/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$* $(RCA_BUDGET))
$(BUILD)/rca_top/stamps/place.sum: $(word 2,$(SLICE_VIEWS)) $(BUILD)/rca_slice/4_place.odb

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place.sum
	$(call run_stage,place)

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

$(BUILD)/rca_slice/stamps/views.sum: $(BUILD)/rca_slice/4_place.odb $(SDC_rca_slice) flow/views.tcl \
                                     $(subst $$*,rca_slice,$(FLOW_COMMON)) FORCE
	$(call stamp,rca_slice 4_place)

$(SLICE_VIEWS) &: $(BUILD)/rca_slice/stamps/views.sum
	@mkdir -p $(BUILD)/rca_slice/logs; echo "rca_slice views"
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=slow
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=typical
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=fast

# One corner a session
.PHONY: view-corner
view-corner:
	@FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(BUILD)/$(LEVEL) FLOW_SDC=$(SDC_$(LEVEL)) FLOW_BANKS=$(BANKS) \
	FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD) FLOW_VIEW_STAGE=4_place FLOW_CORNER=$(CORNER) \
	$(PNR) flow/views.tcl > $(BUILD)/$(LEVEL)/logs/views_$(CORNER).log 2>&1 \
	  || { tail -20 $(BUILD)/$(LEVEL)/logs/views_$(CORNER).log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(BUILD)/%/images/place.png: $(BUILD)/%/4_place.odb flow/images.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_IMAGE_STAGE=4_place FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/images.tcl \
	  > $(BUILD)/$*/logs/images.log 2>&1 || { tail -20 $(BUILD)/$*/logs/images.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check_floorplan = FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_BANKS=$(BANKS) \
                  FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
                  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(BUILD)/rca_slice/4_place.odb $(BUILD)/rca_top/4_place.odb
	@$(call check_floorplan,rca_slice,$(BUILD)/rca_slice/4_place.def)
	@$(call check_floorplan,rca_top,$(BUILD)/rca_top/4_place.def)

# The kept bad slice must fail the check
check-floorplan-case:
	@if $(call check_floorplan,rca_slice,tests/cases/check_floorplan_bad.def); then \
	  echo "check-floorplan-case: the bad input passed"; exit 1; \
	else echo "check-floorplan-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan pdn place views images model
.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-views
.PHONY: top-synth top-floorplan top-scan top-pdn top-place

slice-synth:     $(BUILD)/rca_slice/synth.v
slice-floorplan: $(BUILD)/rca_slice/1_floorplan.odb
slice-scan:      $(BUILD)/rca_slice/2_scan.odb
slice-pdn:       $(BUILD)/rca_slice/3_pdn.odb
slice-place:     $(BUILD)/rca_slice/4_place.odb
slice-views:     $(SLICE_VIEWS)
top-synth:       $(BUILD)/rca_top/synth.v
top-floorplan:   $(BUILD)/rca_top/1_floorplan.odb
top-scan:        $(BUILD)/rca_top/2_scan.odb
top-pdn:         $(BUILD)/rca_top/3_pdn.odb
top-place:       $(BUILD)/rca_top/4_place.odb

synth:     slice-synth top-synth
floorplan: slice-floorplan top-floorplan
scan:      slice-scan top-scan
pdn:       slice-pdn top-pdn
place:     slice-place top-place
views:     slice-views
images:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/images/place.png)

model:
	$(MAKE) -C model/murphi

# Stamps and databases are never removed as intermediate files
.SECONDARY:

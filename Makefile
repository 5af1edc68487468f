# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks of both levels
# ============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

BUILD           ?= build
THREADS         ?= 4
ROUTE_THREADS   ?= 8
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
RCA_BUDGET      ?= eco
SYNTH_VT        ?= LVT SLVT
SYNTH_EFFORT    ?= high
OPENROAD        ?= openroad
KLAYOUT         ?= klayout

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
SHIFT_SDC_rca_slice ?= constraints/rca_slice_shift.sdc
SHIFT_SDC_rca_top   ?= constraints/rca_top_shift.sdc
BLACKBOX_rca_top := rca_slice

LEVELS     := rca_slice rca_top
SLICE_VIEWS := $(BUILD)/rca_slice/views/rca_slice.lef $(BUILD)/rca_slice/views/rca_slice_slow.lib \
               $(BUILD)/rca_slice/views/rca_slice_typical.lib $(BUILD)/rca_slice/views/rca_slice_fast.lib
SLICE_GDS   := $(BUILD)/rca_slice/7_final.gds
CORNERS     := slow typical fast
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
           FLOW_SHIFT_SDC=$(SHIFT_SDC_$*) \
           FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD) FLOW_HOOK_ROUTE=$(PNR_HOOK_ROUTE) \
           FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
           FLOW_BLOCK_LIBS="$(if $(filter rca_top,$*),$(word 2,$(SLICE_VIEWS)))" \
           FLOW_BLOCK_LIBS_FAST="$(if $(filter rca_top,$*),$(word 4,$(SLICE_VIEWS)))" \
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
$(BUILD)/rca_top/stamps/place.sum: $(SLICE_VIEWS)

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place.sum
	$(call run_stage,place)

$(BUILD)/%/stamps/cts.sum: $(BUILD)/%/4_place.odb $$(SDC_$$*) $$(SHIFT_SDC_$$*) flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$* $(RCA_BUDGET))
$(BUILD)/rca_top/stamps/cts.sum: $(SLICE_VIEWS)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/stamps/cts.sum
	$(call run_stage,cts)

# Detailed routing runs on its own pinned thread count
$(BUILD)/%/stamps/route.sum: $(BUILD)/%/5_cts.odb $$(SDC_$$*) $$(SHIFT_SDC_$$*) flow/route.tcl $(PNR_HOOK_ROUTE) \
                             $(FLOW_COMMON) FORCE
	$(call stamp,$* $(RCA_BUDGET) $(ROUTE_THREADS))
$(BUILD)/rca_top/stamps/route.sum: $(SLICE_VIEWS)

$(BUILD)/%/6_route.odb: THREADS = $(ROUTE_THREADS)
$(BUILD)/%/6_route.odb: $(BUILD)/%/stamps/route.sum
	$(call run_stage,route)

$(BUILD)/%/stamps/final.sum: $(BUILD)/%/6_route.odb $$(SDC_$$*) $$(SHIFT_SDC_$$*) flow/final.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$* $(RCA_BUDGET))
$(BUILD)/rca_top/stamps/final.sum: $(SLICE_VIEWS)

$(BUILD)/%/7_final.odb: $(BUILD)/%/stamps/final.sum
	$(call run_stage,final)

# The final stage writes the netlist and each corner's parasitics beside its
# database, which the pin revision and the timing models read
$(BUILD)/%/7_final.v $(BUILD)/%/7_final_slow.spef $(BUILD)/%/7_final_typical.spef \
$(BUILD)/%/7_final_fast.spef: $(BUILD)/%/7_final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Cells from the kit's GDS, the routed slice into the top. The SRAMs have no
# GDS in the kit and stay as their LEF abstracts.
GDS_LEFS_rca_slice = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
GDS_LEFS_rca_top   = $(GDS_LEFS_rca_slice) $(word 1,$(SLICE_VIEWS))
GDS_CELLS_rca_slice = $(CELL_GDS)
GDS_CELLS_rca_top   = $(CELL_GDS) $(SLICE_GDS)

TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD)/%/7_final.gds: $(BUILD)/%/7_final.odb flow/gds.py $$(GDS_CELLS_$$*)
	@echo "$* gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/$*/7_final.def -rd gds_file=$@ -rd top=$* \
	  -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS_$*)" -rd cells="$(GDS_CELLS_$*)" \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# The views are written from the routed slice with its extracted parasitics,
# so the top balances its registers to the slice's own insertion.
$(BUILD)/rca_slice/stamps/views.sum: $(BUILD)/rca_slice/7_final.odb $(SDC_rca_slice) flow/views.tcl \
                                     $(subst $$*,rca_slice,$(FLOW_COMMON)) FORCE
	$(call stamp,rca_slice 7_final)

$(SLICE_VIEWS) &: $(BUILD)/rca_slice/stamps/views.sum
	@mkdir -p $(BUILD)/rca_slice/logs; echo "rca_slice views"
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=slow
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=typical
	@$(MAKE) --no-print-directory view-corner LEVEL=rca_slice CORNER=fast

# One corner a session
.PHONY: view-corner
view-corner:
	@FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(BUILD)/$(LEVEL) FLOW_SDC=$(SDC_$(LEVEL)) FLOW_BANKS=$(BANKS) \
	FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD) FLOW_VIEW_STAGE=7_final FLOW_CORNER=$(CORNER) \
	$(PNR) flow/views.tcl > $(BUILD)/$(LEVEL)/logs/views_$(CORNER).log 2>&1 \
	  || { tail -20 $(BUILD)/$(LEVEL)/logs/views_$(CORNER).log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

image_env = FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) QT_QPA_PLATFORM=offscreen

$(BUILD)/%/images/place.png: $(BUILD)/%/4_place.odb flow/images.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@$(image_env) FLOW_IMAGE_STAGE=4_place $(OPENROAD) -no_init -no_splash -exit flow/images.tcl \
	  > $(BUILD)/$*/logs/images.log 2>&1 || { tail -20 $(BUILD)/$*/logs/images.log; exit 1; }

$(BUILD)/%/images/route.png: $(BUILD)/%/7_final.odb flow/images.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@$(image_env) FLOW_IMAGE_STAGE=7_final $(OPENROAD) -no_init -no_splash -exit flow/images.tcl \
	  > $(BUILD)/$*/logs/images_route.log 2>&1 || { tail -20 $(BUILD)/$*/logs/images_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# GDS, netlist, parasitics and constraints of both levels, with each level's
# abstract and timing views
HANDOFF := $(BUILD)/handoff

# One level's files, copied under the level's name
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(BUILD)/$(1)/7_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/7_final.v $(HANDOFF)/$(1)/$(1).v
	@cp $(BUILD)/$(1)/7_final.def $(HANDOFF)/$(1)/$(1).def
	@$(foreach corner,$(CORNERS),cp $(BUILD)/$(1)/7_final_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	@cp $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(HANDOFF)/$(1)/
	@python3 scripts/pin_table.py $(BUILD)/$(1)/7_final.def $(HANDOFF)/$(1)/$(1)_pins.txt --title "$(1) pins"
endef

# A pin in the middle of the die must stop the pin table
.PHONY: pin-table-case
pin-table-case:
	@mkdir -p $(CHECKS)
	@if python3 scripts/pin_table.py tests/cases/pin_table_inside.def $(CHECKS)/pin_table_case.txt; then \
	  echo "pin-table-case: the bad input passed"; exit 1; \
	else echo "pin-table-case: the bad input failed, as it must"; fi

# The base in build/handoff, then the pin revision in build/handoff_eco
.PHONY: handoff handoff-base
handoff: handoff-base handoff-eco

handoff-base: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_final.gds) $(SLICE_VIEWS) $$(TOP_LEF) $$(TOP_MODELS)
	@rm -rf $(HANDOFF)
	$(call handoff_level,rca_slice)
	$(call handoff_level,rca_top)
	@cp $(SLICE_VIEWS) $(HANDOFF)/rca_slice/
	@cp $(TOP_LEF) $(TOP_MODELS) $(HANDOFF)/rca_top/
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------

# The chip places the top as a block. Its abstract is written from each
# revision's final database and left open over the keep-out on every layer.
TOP_LEF          := $(BUILD)/rca_top/views/rca_top.lef
TOP_ECO_LEF      := $(BUILD)/rca_top_eco/views/rca_top.lef
TOP_LEF_SCRIPTS  := flow/top_abstract.tcl flow/lef_opening.py flow/common.tcl flow/config/common.tcl \
                    flow/config/rca_top.tcl

# One revision's abstract: $(call top_abstract,FOLDER)
top_abstract = @mkdir -p $(1)/logs; echo "$(notdir $(1)) abstract"; \
               FLOW_LEVEL=rca_top FLOW_BUILD=$(1) FLOW_SDC=$(SDC_rca_top) \
               FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
               $(PNR) flow/top_abstract.tcl > $(1)/logs/top_abstract.log 2>&1 \
                 || { tail -20 $(1)/logs/top_abstract.log; exit 1; }

$(TOP_LEF): $(BUILD)/rca_top/7_final.odb $(BUILD)/rca_top/7_final.def $(TOP_LEF_SCRIPTS)
	$(call top_abstract,$(BUILD)/rca_top)

$(TOP_ECO_LEF): $(BUILD)/rca_top_eco/7_final.odb $(BUILD)/rca_top_eco/7_final.def $(TOP_LEF_SCRIPTS)
	$(call top_abstract,$(BUILD)/rca_top_eco)

.PHONY: top-lef top-eco-lef check-lef check-lef-case
top-lef:     $(TOP_LEF)
top-eco-lef: $(TOP_ECO_LEF)

# Each abstract against its own final DEF
check-lef: $(TOP_LEF) $(TOP_ECO_LEF)
	@status=0; \
	python3 scripts/check_lef.py $(TOP_LEF) $(BUILD)/rca_top/7_final.def || status=1; \
	python3 scripts/check_lef.py $(TOP_ECO_LEF) $(BUILD)/rca_top_eco/7_final.def || status=1; \
	exit $$status

# One damaged copy of the base's abstract, which must fail that check
# alone: $(call check_lef_case,CASE,CHECK,DAMAGE)
define check_lef_case
	@bash tests/cases/check_lef_$(1).sh $(TOP_LEF) $(CHECKS)/check_lef_case/$(1).lef
	@python3 scripts/check_lef.py $(CHECKS)/check_lef_case/$(1).lef $(BUILD)/rca_top/7_final.def \
	  > $(CHECKS)/check_lef_case/$(1).txt; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_lef_case/$(1).txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL  $(2) ' $(CHECKS)/check_lef_case/$(1).txt \
	   && ! grep '^FAIL' $(CHECKS)/check_lef_case/$(1).txt | grep -qv '^FAIL  $(2) '; then \
	  echo "check-lef-case: $(3) failed the $(2) check, as it must"; \
	else echo "check-lef-case: $(3) did not fail the $(2) check alone"; exit 1; fi
endef

# A moved signal pin, and obstructions over the whole block
check-lef-case: $(TOP_LEF)
	@mkdir -p $(CHECKS)/check_lef_case
	$(call check_lef_case,moved_pin,pin_shape,a moved signal pin)
	$(call check_lef_case,closed_keepout,keepout,obstructions over the whole block)

# ----------------------------------------------------------------------------
# Top timing model
# ----------------------------------------------------------------------------

# The chip times the top by its own Liberty. Each corner is written in a
# session of its own, from the flat design of both levels with their
# extracted parasitics, and each revision at its own budgets.
TOP_MODELS       := $(foreach corner,$(CORNERS),$(BUILD)/rca_top/views/rca_top_$(corner).lib)
TOP_ECO_MODELS   := $(foreach corner,$(CORNERS),$(BUILD)/rca_top_eco/views/rca_top_$(corner).lib)
TOP_MODEL_INPUTS := $(BUILD)/rca_slice/7_final.odb $(BUILD)/rca_slice/7_final.v $(SDC_rca_top) \
                    flow/top_model.tcl flow/config/common.tcl
TOP_MODEL_ARCS   := scripts/top_model_arcs.txt

# One corner of one revision, with its log and wall time: $(call top_model,FOLDER,BUDGET)
top_model = @mkdir -p $(1)/logs; echo "$(notdir $(1)) model $*"; \
            start=$$(date +%s.%N); \
            FLOW_LEVEL=rca_top FLOW_BUILD=$(1) FLOW_SDC=$(SDC_rca_top) MODEL_CORNER=$* MODEL_BUDGET=$(2) \
            MODEL_SLICE=$(BUILD)/rca_slice/7_final \
            $(PNR) flow/top_model.tcl > $(1)/logs/top_model_$*.log 2>&1 \
              || { tail -20 $(1)/logs/top_model_$*.log; exit 1; }; \
            echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(1)/logs/top_model_$*.time

$(BUILD)/rca_top/views/rca_top_%.lib: $(BUILD)/rca_top/7_final.odb $(BUILD)/rca_top/7_final.v \
                                      $(BUILD)/rca_top/7_final_%.spef $(BUILD)/rca_slice/7_final_%.spef \
                                      $(TOP_MODEL_INPUTS)
	$(call top_model,$(BUILD)/rca_top,base)

$(BUILD)/rca_top_eco/views/rca_top_%.lib: $(BUILD)/rca_top_eco/7_final.odb $(BUILD)/rca_top_eco/7_final.v \
                                          $(BUILD)/rca_top_eco/7_final_%.spef $(BUILD)/rca_slice/7_final_%.spef \
                                          $(TOP_MODEL_INPUTS)
	$(call top_model,$(BUILD)/rca_top_eco,eco)

.PHONY: top-models top-eco-models check-model check-model-eco check-model-case
top-models:     $(TOP_MODELS)
top-eco-models: $(TOP_ECO_MODELS)

# One model against flat timing of its revision at that corner:
# $(call check_model,FOLDER,MODEL,CORNER,WORK)
check_model = CHECK_PNR="$(PNR)" python3 scripts/check_model.py --arcs $(TOP_MODEL_ARCS) --model $(2) \
              --corner $(3) --top $(1)/7_final --slice $(BUILD)/rca_slice/7_final --work $(4)

# Every corner of one revision: $(call check_models,FOLDER,NAME)
define check_models
	@status=0; \
	for corner in $(CORNERS); do \
	  $(call check_model,$(1),$(1)/views/rca_top_$$corner.lib,$$corner,$(CHECKS)/check_model/$(2)_$$corner) \
	    || status=1; \
	done; \
	exit $$status
endef

check-model: $(TOP_MODELS)
	$(call check_models,$(BUILD)/rca_top,rca_top)

check-model-eco: $(TOP_ECO_MODELS)
	$(call check_models,$(BUILD)/rca_top_eco,rca_top_eco)

# The base's slow model with its longest arc 10 ps faster must fail on that
# arc alone
check-model-case: $(BUILD)/rca_top/views/rca_top_slow.lib
	@mkdir -p $(CHECKS)/check_model_case
	@pin=$$(python3 tests/cases/check_model_longest_arc.py $< $(CHECKS)/check_model_case/rca_top_slow.lib) \
	  || exit 1; \
	$(call check_model,$(BUILD)/rca_top,$(CHECKS)/check_model_case/rca_top_slow.lib,slow,$(CHECKS)/check_model_case) \
	  > $(CHECKS)/check_model_case/check.txt; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_model_case/check.txt; \
	if [ $$code -ne 0 ] && grep -qF "FAIL  $$pin output_max to clk:" $(CHECKS)/check_model_case/check.txt \
	   && ! grep '^FAIL' $(CHECKS)/check_model_case/check.txt | grep -qvF "FAIL  $$pin "; then \
	  echo "check-model-case: the moved arc of $$pin failed the check, as it must"; \
	else echo "check-model-case: the bad input did not fail the check on the moved arc alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

# One level's final layout: $(call check_floorplan,LEVEL,FINAL_DEF[,PLACEMENT_DEF])
# The slice's utilization is taken from its placement DEF.
check_floorplan = FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_PLACE_DEF=$(3) FLOW_BUILD=$(BUILD)/$(1) FLOW_BANKS=$(BANKS) \
                  FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
                  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-case check-floorplan-keepout-case
check-floorplan: $(BUILD)/rca_slice/4_place.odb $(BUILD)/rca_slice/7_final.odb $(BUILD)/rca_top/7_final.odb
	@$(call check_floorplan,rca_slice,$(BUILD)/rca_slice/7_final.def,$(BUILD)/rca_slice/4_place.def)
	@$(call check_floorplan,rca_top,$(BUILD)/rca_top/7_final.def)

# The kept bad slice must fail the check
check-floorplan-case:
	@if $(call check_floorplan,rca_slice,tests/cases/check_floorplan_bad.def,tests/cases/check_floorplan_bad.def); then \
	  echo "check-floorplan-case: the bad input passed"; exit 1; \
	else echo "check-floorplan-case: the bad input failed, as it must"; fi

# One signal wire across the keep-out of the base top must fail the keep-out
# item, and no other
check-floorplan-keepout-case: $(BUILD)/rca_top/7_final.odb
	@mkdir -p $(CHECKS)/check_floorplan_keepout_case
	@bash tests/cases/check_floorplan_keepout_wire.sh $(BUILD)/rca_top/7_final.def \
	  $(CHECKS)/check_floorplan_keepout_case/7_final.def
	@$(call check_floorplan,rca_top,$(CHECKS)/check_floorplan_keepout_case/7_final.def) \
	  > $(CHECKS)/check_floorplan_keepout_case/result.txt 2>&1; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_floorplan_keepout_case/result.txt; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(CHECKS)/check_floorplan_keepout_case/result.txt); \
	if [ $$code -ne 0 ] && [ "$$failed" = keepout_wires ]; then \
	  echo "check-floorplan-keepout-case: the wire across the keep-out failed the check, as it must"; \
	else echo "check-floorplan-keepout-case: the bad input did not fail the keep-out item alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan pdn place cts route final gds views images model
.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-cts slice-route slice-final
.PHONY: slice-gds slice-views
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-route top-final top-gds

slice-synth:     $(BUILD)/rca_slice/synth.v
slice-floorplan: $(BUILD)/rca_slice/1_floorplan.odb
slice-scan:      $(BUILD)/rca_slice/2_scan.odb
slice-pdn:       $(BUILD)/rca_slice/3_pdn.odb
slice-place:     $(BUILD)/rca_slice/4_place.odb
slice-cts:       $(BUILD)/rca_slice/5_cts.odb
slice-route:     $(BUILD)/rca_slice/6_route.odb
slice-final:     $(BUILD)/rca_slice/7_final.odb
slice-gds:       $(BUILD)/rca_slice/7_final.gds
slice-views:     $(SLICE_VIEWS)
top-synth:       $(BUILD)/rca_top/synth.v
top-floorplan:   $(BUILD)/rca_top/1_floorplan.odb
top-scan:        $(BUILD)/rca_top/2_scan.odb
top-pdn:         $(BUILD)/rca_top/3_pdn.odb
top-place:       $(BUILD)/rca_top/4_place.odb
top-cts:         $(BUILD)/rca_top/5_cts.odb
top-route:       $(BUILD)/rca_top/6_route.odb
top-final:       $(BUILD)/rca_top/7_final.odb
top-gds:         $(BUILD)/rca_top/7_final.gds

synth:     slice-synth top-synth
floorplan: slice-floorplan top-floorplan
scan:      slice-scan top-scan
pdn:       slice-pdn top-pdn
place:     slice-place top-place
cts:       slice-cts top-cts
route:     slice-route top-route
final:     slice-final top-final
gds:       slice-gds top-gds
views:     slice-views
images:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/images/place.png $(BUILD)/$(level)/images/route.png)

model:
	$(MAKE) -C model/murphi

# Stamps and databases are never removed as intermediate files
.SECONDARY:

# ============================================================================
# Project checks: four-state reset, scan shift and flat timing
# ============================================================================

CHECKS       := $(BUILD)/checks
CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
TIMING_LIBS  ?= $(PLATFORM_DIR)/lib/NLDM
SLICE_LEF    := $(word 1,$(SLICE_VIEWS))

# Latest layout of a level, by date, so that a later stage left from an
# earlier run is not taken
latest_layout = $(shell ls -t $(wildcard $(foreach stage,7_final 6_route 5_cts 4_place,$(BUILD)/$(1)/$(stage).def)) /dev/null | head -1)

.PHONY: four-state four-state-case scan-shift scan-shift-case flat-timing flat-timing-dry flat-timing-case

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

FOUR_STATE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(TOP_BODY) tb/models/fakeram_256x128.sv
FOUR_STATE_TB   := tests/four_state/rca_icg_cell.sv tests/four_state/rca_four_state_tb.sv
FOUR_STATE_RUNS ?= unknown:1 random:2 random:3

# Runs the testbench on a source list $(1) under the name $(2), from an
# unknown start and from random start states of the agent
define four_state
( mkdir -p $(CHECKS)/four_state; \
  printf '%s\n' $(1) $(FOUR_STATE_TB) > $(CHECKS)/four_state/$(2).f; \
  failed=0; \
  for run in $(FOUR_STATE_RUNS); do \
    start=$${run%%:*}; seed=$${run##*:}; \
    log=$(CHECKS)/four_state/$(2)_$${start}_$$seed.log; \
    extra=""; \
    if [ $$start = random ]; then extra="$(call SIM_RANDOM_START,rca_top,$$seed)"; fi; \
    timeout 300 $(call SIM_FOUR_STATE,$(CHECKS)/four_state/$(2).f,rca_four_state_tb,$$seed) $$extra > $$log 2>&1; \
    code=$$?; \
    if [ $$code -eq 0 ] && grep -q '^four-state: PASS' $$log; then \
      echo "four-state $(2), $$start start, seed $$seed: $$(grep -m1 '^four-state: PASS' $$log | cut -d' ' -f2-)"; \
    else \
      echo "four-state $(2), $$start start, seed $$seed: FAIL, exit $$code, see $$log"; \
      grep '^four-state: [0-9]' $$log | grep -v 'read of' | head -8; \
      failed=1; \
    fi; \
  done; \
  [ $$failed -eq 0 ] )
endef

four-state:
	@if $(call four_state,$(FOUR_STATE_RTL),rtl); then echo "four-state: PASS"; \
	else echo "four-state: FAIL"; exit 1; fi

# The egress with hl_wb_valid left out of reset must fail
four-state-case:
	@if $(call four_state,$(filter-out rtl/top/rca_egress.sv,$(FOUR_STATE_RTL)) \
	      tests/cases/rca_egress_valid_unreset.sv,valid_unreset); then \
	  echo "four-state-case: the bad input passed"; exit 1; \
	else echo "four-state-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan_shift = SCAN_MODELS=$(CELL_MODELS) PLATFORM_DIR=$(PLATFORM_DIR) SCAN_PNR="$(PNR)" \
             SCAN_SLICE_LAYOUT=$(call latest_layout,rca_slice) SCAN_TOP_LAYOUT=$(call latest_layout,rca_top) \
             SCAN_SLICE_REPORT=$(BUILD)/rca_slice/reports/scan_chains.txt \
             SCAN_TOP_REPORT=$(BUILD)/rca_top/reports/scan_chains.txt SCAN_SLICE_LEF=$(SLICE_LEF) \
             SCAN_SIM_SLICE="$(call SIM_GATE,$(1)/slice.f,rca_scan_shift_slice_tb)" \
             SCAN_SIM_TOP="$(call SIM_GATE,$(1)/top.f,rca_scan_shift_top_tb)" \
             bash scripts/scan_shift.sh $(1) $(2)

scan-shift:
	@$(call scan_shift,$(CHECKS)/scan_shift)

# A slice layout with one link of chain 3 cut must fail
scan-shift-case:
	@if $(call scan_shift,$(CHECKS)/scan_shift_case,tests/cases/scan_cut_link.tcl); then \
	  echo "scan-shift-case: the bad input passed"; exit 1; \
	else echo "scan-shift-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

flat_timing = FLAT_PNR="$(PNR)" FLAT_BUILD=$(BUILD) FLAT_LIB_DIR=$(TIMING_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) \
              FLAT_SLICE_LEF=$(SLICE_LEF) FLAT_SLICE_LIB=$(word 2,$(SLICE_VIEWS)) \
              bash scripts/flat_timing.sh $(1) $(2) $(3)

# Final layouts with extracted parasitics only
flat-timing:
	@$(call flat_timing,run,$(CHECKS)/flat_timing)

# The script on the latest layouts, with estimates where no extraction
# exists. It is never a sign-off result.
flat-timing-dry:
	@$(call flat_timing,dry,$(CHECKS)/flat_timing_dry)

# One AHB register clocked through eight buffers must fail hclk's skew
flat-timing-case:
	@FLAT_RUNS=slow_func $(call flat_timing,$(if $(wildcard $(BUILD)/rca_top/7_final.v),run,dry),$(CHECKS)/flat_timing_case,tests/cases/flat_timing_late_branch.tcl) \
	  | grep -v '  \(from\|to\|at\) '; \
	if grep -q '^hclk skew .* FAIL$$' $(CHECKS)/flat_timing_case/slow_func.result; then \
	  echo "flat-timing-case: hclk skew fails on the bad input, as it must"; \
	else echo "flat-timing-case: the bad input passed hclk skew"; exit 1; fi

# ----------------------------------------------------------------------------
# Flat timing and scan shift of the pin revision
# ----------------------------------------------------------------------------

.PHONY: flat-timing-eco scan-shift-eco

# The revision's top with the base's slices, at the revision's budgets
flat-timing-eco:
	@FLAT_TOP=rca_top_eco FLAT_BUDGET=eco $(call flat_timing,run,$(CHECKS)/flat_timing_eco)

# The revision has no stitching report of its own. Its ECO moved ports and
# resized cells in place and left every flop and scan link of the base's
# top as it was, so the base's report gives its chain lengths.
scan-shift-eco:
	@SCAN_MODELS=$(CELL_MODELS) PLATFORM_DIR=$(PLATFORM_DIR) SCAN_PNR="$(PNR)" \
	  SCAN_SLICE_LAYOUT=$(BUILD)/rca_slice/7_final.def SCAN_TOP_LAYOUT=$(BUILD)/rca_top_eco/7_final.def \
	  SCAN_SLICE_REPORT=$(BUILD)/rca_slice/reports/scan_chains.txt \
	  SCAN_TOP_REPORT=$(BUILD)/rca_top/reports/scan_chains.txt SCAN_SLICE_LEF=$(SLICE_LEF) \
	  SCAN_SIM_SLICE="$(call SIM_GATE,$(CHECKS)/scan_shift_eco/slice.f,rca_scan_shift_slice_tb)" \
	  SCAN_SIM_TOP="$(call SIM_GATE,$(CHECKS)/scan_shift_eco/top.f,rca_scan_shift_top_tb)" \
	  bash scripts/scan_shift.sh $(CHECKS)/scan_shift_eco

# ============================================================================
# Equivalence of the final netlists
# ============================================================================

# Each level's routed netlist is proved equal to its RTL in functional mode,
# with the slices as black boxes at the top. The stitched scan outputs are
# left out on both sides, because the RTL ties them off.
EQUIV_DIR        := $(BUILD)/equiv
CLOCKS_rca_slice := clk
CLOCKS_rca_top   := clk hclk
FUNCTIONAL_HOLD  := scan_en=0 scan_mode=0

equiv_env = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_VT="$(SYNTH_VT)" EQUIV_SOURCES="$(RTL_$(1))" \
            EQUIV_BLACKBOX="$(BLACKBOX_$(1))" EQUIV_STAGES=$(BUILD)/$(1)/stages \
            EQUIV_CLOCKS="$(CLOCKS_$(1))" EQUIV_HOLD="$(FUNCTIONAL_HOLD)" EQUIV_REMOVE=scan_out \
            EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL)

# The final netlist is taken as it lies, so no layout stage runs here. The
# stage files that guide the check are written by synthesis beside synth.v.
.PHONY: equiv slice-equiv top-equiv equiv-case

slice-equiv: $(BUILD)/rca_slice/synth.v
	@$(call equiv_env,rca_slice) $(EQUIV_RUN) rca_slice $(BUILD)/rca_slice/7_final.v $(EQUIV_DIR)/rca_slice

top-equiv: $(BUILD)/rca_top/synth.v
	@$(call equiv_env,rca_top) $(EQUIV_RUN) rca_top $(BUILD)/rca_top/7_final.v $(EQUIV_DIR)/rca_top

equiv: slice-equiv top-equiv

# The slice netlist with two inputs of one gate swapped must not be proved
equiv-case: $(BUILD)/rca_slice/synth.v
	@$(call equiv_env,rca_slice) EQUIV_EXPECT=differ $(EQUIV_RUN) rca_slice $(BUILD)/rca_slice/7_final.v \
	  $(EQUIV_DIR)/rca_slice_case tests/cases/equiv_swap_pins.sh

# ============================================================================
# Sign-off
# ============================================================================

# Each level is built to GDS and judged by the sign-off command. The top's
# run reads the slice's own verdict, and the pin revision starts from the
# base's layouts. Everything else runs side by side: the slice's judgment
# beside the top's layouts, then the top, the revision and the project's own
# checks together. Every step runs, and the target fails if any failed.
# SIGNOFF_FLAGS=--release applies the release bars (make signoff-release).
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
SIDE_JOBS     ?= 6
SIGNOFF_LOGS  := $(BUILD)/signoff_logs

# One configuration: $(call signoff_run,NAME,JOBS)
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS)

# A step in the background with its own log and exit code: $(call side,NAME,COMMAND)
side = ( $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).code ) &

# The logs of finished steps, in order, and whether each passed
side_results = for step in $(1); do \
                 echo "==== $$step"; cat $(SIGNOFF_LOGS)/$$step.log; \
                 code=$$(cat $(SIGNOFF_LOGS)/$$step.code 2>/dev/null || echo none); \
                 echo "==== $$step: exit $$code"; [ "$$code" = 0 ] || status=1; \
               done

.PHONY: signoff signoff-release signoff-slice signoff-top signoff-top-eco
.PHONY: own-checks eco-checks view-checks check-cases

signoff-slice: $(BUILD)/rca_slice/7_final.gds $(SLICE_VIEWS)
	$(call signoff_run,rca_slice,$(SIGNOFF_JOBS))

signoff-top: $(BUILD)/rca_top/7_final.gds
	$(call signoff_run,rca_top,$(SIGNOFF_JOBS))

signoff-top-eco: $(BUILD)/rca_top_eco/7_final.gds
	$(call signoff_run,rca_top_eco,$(SIGNOFF_JOBS))

own-checks: four-state scan-shift flat-timing equiv check-floorplan

eco-checks: check-eco check-floorplan-eco top-eco-equiv flat-timing-eco scan-shift-eco

# The top's abstract and timing models of both revisions against their layouts
view-checks: check-lef check-model check-model-eco

# Each own check must fail on its kept bad input
check-cases: check-floorplan-case four-state-case scan-shift-case flat-timing-case equiv-case \
             check-eco-case check-floorplan-eco-case pin-table-case check-floorplan-keepout-case \
             check-lef-case check-model-case check-layouts-case

# The sign-off command is called directly in the side steps, so that only
# one make at a time walks the layout stages' stamps.
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory slice-gds slice-views || status=1; \
	$(call side,slice,$(call signoff_run,rca_slice,$(SIDE_JOBS))) \
	$(call side,layouts,$(MAKE) --no-print-directory top-gds top-eco) \
	wait; \
	$(call side_results,slice layouts); \
	$(call side,top,$(call signoff_run,rca_top,$(SIDE_JOBS))) \
	$(call side,top_eco,$(call signoff_run,rca_top_eco,$(SIDE_JOBS))) \
	$(call side,checks,$(MAKE) --no-print-directory -k check-layouts own-checks eco-checks handoff view-checks check-cases) \
	wait; \
	$(call side_results,top top_eco checks); \
	exit $$status

signoff-release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# ============================================================================
# Documentation picture
# ============================================================================

# The README's pictures are the routed top and slice, scaled down. They are
# committed, and this rule writes them again from fresh layouts.
.PHONY: doc-picture
doc-picture: $(BUILD)/rca_top/images/route.png $(BUILD)/rca_slice/images/route.png \
             $(BUILD)/rca_top_eco/images/route.png
	@mkdir -p doc/images
	convert $(BUILD)/rca_top/images/route.png -resize 640x -set comment "Generated by make doc-picture from the routed top" doc/images/rca_top.png
	convert $(BUILD)/rca_slice/images/route.png -resize 240x -set comment "Generated by make doc-picture from the routed slice" doc/images/rca_slice.png
	convert $(BUILD)/rca_top_eco/images/route.png -resize 640x -set comment "Generated by make doc-picture from the pin revision's routed top" doc/images/rca_top_eco.png

# The pin revision's picture, from its own final layout
$(BUILD)/rca_top_eco/images/route.png: $(BUILD)/rca_top_eco/7_final.odb flow/images.tcl
	@mkdir -p $(@D) $(BUILD)/rca_top_eco/logs
	@FLOW_LEVEL=rca_top FLOW_BUILD=$(BUILD)/rca_top_eco FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) QT_QPA_PLATFORM=offscreen \
	  FLOW_IMAGE_STAGE=7_final $(OPENROAD) -no_init -no_splash -exit flow/images.tcl \
	  > $(BUILD)/rca_top_eco/logs/images_route.log 2>&1 || { tail -20 $(BUILD)/rca_top_eco/logs/images_route.log; exit 1; }

# ============================================================================
# Sign-off feed points
# ============================================================================

# The top's static drop is read from the bump array that the power grid stage
# lays out. The committed list is written again from a fresh grid.
.PHONY: power-sources
power-sources: $(BUILD)/rca_top/3_pdn.odb
	python3 scripts/power_sources.py $(BUILD)/rca_top/reports/bump_points.txt signoff/rca_top_power.toml

# ============================================================================
# ECO revision of the top
# ============================================================================

# The revision is a script on the base's final database and writes its own
# folder. The base's RTL, scripts and database stay as they are, and the
# slice goes into the revision unchanged. It is always timed at the
# revision's budgets and runs at four threads, routing included.
ECO          := $(BUILD)/rca_top_eco
ECO_SCRIPT   := eco/rca_top_eco.tcl
ECO_THREADS  ?= 4
ECO_SOURCES  := $(BUILD)/rca_top/7_final.odb $(BUILD)/rca_top/7_final_slow.spef $(SDC_rca_top) \
                $(SHIFT_SDC_rca_top) flow/common.tcl flow/config/common.tcl flow/config/rca_top.tcl \
                $(PNR_HOOK_LOAD) $(SLICE_VIEWS)

eco_env = FLOW_LEVEL=rca_top FLOW_BUILD=$(ECO) ECO_BASE=$(BUILD)/rca_top RCA_BUDGET=eco THREADS=$(ECO_THREADS) \
          FLOW_SDC=$(SDC_rca_top) FLOW_SHIFT_SDC=$(SHIFT_SDC_rca_top) FLOW_BANKS=$(BANKS) \
          FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD) FLOW_SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
          FLOW_BLOCK_LIBS=$(word 2,$(SLICE_VIEWS)) FLOW_BLOCK_LIBS_FAST=$(word 4,$(SLICE_VIEWS))

# One step of the revision with its log and wall time: $(call run_eco,NAME,SCRIPT)
run_eco = @mkdir -p $(ECO)/logs; echo "rca_top_eco $(1)"; \
          start=$$(date +%s.%N); \
          $(eco_env) $(PNR) $(2) > $(ECO)/logs/$(1).log 2>&1 \
            || { tail -20 $(ECO)/logs/$(1).log; exit 1; }; \
          echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(ECO)/logs/$(1).time

$(ECO)/stamps/eco.sum: $(ECO_SOURCES) $(ECO_SCRIPT) FORCE
	$(call stamp,rca_top_eco eco $(ECO_THREADS))

$(ECO)/6_route.odb: THREADS = $(ECO_THREADS)
$(ECO)/6_route.odb: $(ECO)/stamps/eco.sum
	$(call run_eco,eco,$(ECO_SCRIPT))

$(ECO)/stamps/final.sum: $(ECO)/6_route.odb $(ECO_SOURCES) flow/final.tcl FORCE
	$(call stamp,rca_top_eco final)

$(ECO)/7_final.odb: THREADS = $(ECO_THREADS)
$(ECO)/7_final.odb: $(ECO)/stamps/final.sum
	$(call run_eco,final,flow/final.tcl)

$(ECO)/7_final.gds: $(ECO)/7_final.odb flow/gds.py $(GDS_CELLS_rca_top)
	@echo "rca_top_eco gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO)/7_final.def -rd gds_file=$@ -rd top=rca_top \
	  -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS_rca_top)" -rd cells="$(GDS_CELLS_rca_top)" \
	  > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

.PHONY: top-eco top-eco-equiv check-eco check-eco-case check-floorplan-eco check-floorplan-eco-case

top-eco: $(ECO)/7_final.gds

# The revision's netlist against the same RTL as the base's
top-eco-equiv: $(BUILD)/rca_top/synth.v
	@$(call equiv_env,rca_top) $(EQUIV_RUN) rca_top $(ECO)/7_final.v $(EQUIV_DIR)/rca_top_eco

# Hand-off of the revision beside the base's: the top's views with its pin
# list, and the slice's, which the revision takes unchanged
HANDOFF_ECO := $(BUILD)/handoff_eco

.PHONY: handoff-eco
handoff-eco: HANDOFF := $(HANDOFF_ECO)
handoff-eco: $(ECO)/7_final.gds $(BUILD)/rca_slice/7_final.gds $(SLICE_VIEWS) $(TOP_ECO_LEF) $(TOP_ECO_MODELS)
	@rm -rf $(HANDOFF_ECO)
	@mkdir -p $(HANDOFF_ECO)/rca_top
	@cp $(ECO)/7_final.gds $(HANDOFF_ECO)/rca_top/rca_top.gds
	@cp $(TOP_ECO_LEF) $(TOP_ECO_MODELS) $(HANDOFF_ECO)/rca_top/
	@cp $(ECO)/7_final.v $(HANDOFF_ECO)/rca_top/rca_top.v
	@cp $(ECO)/7_final.def $(HANDOFF_ECO)/rca_top/rca_top.def
	@cp $(ECO)/reports/eco_pins.txt $(HANDOFF_ECO)/rca_top/rca_top_pin_order.txt
	@python3 scripts/pin_table.py $(ECO)/7_final.def $(HANDOFF_ECO)/rca_top/rca_top_pins.txt --title "rca_top pins of the pin revision"
	@$(foreach corner,$(CORNERS),cp $(ECO)/7_final_$(corner).spef $(HANDOFF_ECO)/rca_top/rca_top_$(corner).spef;)
	@cp $(SDC_rca_top) $(SHIFT_SDC_rca_top) $(HANDOFF_ECO)/rca_top/
	$(call handoff_level,rca_slice)
	@cp $(SLICE_VIEWS) $(HANDOFF_ECO)/rca_slice/
	@cd $(HANDOFF_ECO) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff-eco: $$(find $(HANDOFF_ECO) -type f | wc -l) files in $(HANDOFF_ECO)"

# ----------------------------------------------------------------------------
# Revision against the base
# ----------------------------------------------------------------------------

# Clock tree, registers and disturbed instances of each level against the
# base's final database, and the revision's pin sides. The slice level is
# the base's own layout.
ECO_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(word 1,$(SLICE_VIEWS))

check_eco = python3 scripts/check_eco.py --lef $(ECO_LEFS) \
            --level rca_slice $(BUILD)/rca_slice/7_final.def $(BUILD)/rca_slice/7_final.def \
            --level rca_top $(BUILD)/rca_top/7_final.def $(1) \
            --south-pins $(HOST_LINK_PINS) --pins-level rca_top

# The moved ports, as the top's settings name them
HOST_LINK_PINS := $(shell sed -n 's/^set pins_east *{\(.*\)}/\1/p' flow/config/rca_top.tcl)

check-eco: $(ECO)/7_final.odb
	@$(call check_eco,$(ECO)/7_final.def)

# The revision with one clock buffer moved must fail the clock tree check
check-eco-case: $(ECO)/7_final.odb
	@mkdir -p $(CHECKS)/check_eco_case
	@bash tests/cases/check_eco_moved_clock_buffer.sh $(ECO)/7_final.def $(CHECKS)/check_eco_case/7_final.def
	@$(call check_eco,$(CHECKS)/check_eco_case/7_final.def) > $(CHECKS)/check_eco_case/result.txt; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_eco_case/result.txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL  rca_top_clock_tree' $(CHECKS)/check_eco_case/result.txt; then \
	  echo "check-eco-case: the moved clock buffer failed the check, as it must"; \
	else echo "check-eco-case: the bad input passed the clock tree check"; exit 1; fi

# The revision's floorplan, with the host-link pins held to the south edge
check-floorplan-eco: $(ECO)/7_final.odb
	@FLOW_REVISION=eco $(call check_floorplan,rca_top,$(ECO)/7_final.def)

# One host-link pin west of the keep-out must fail it
check-floorplan-eco-case: $(ECO)/7_final.odb
	@mkdir -p $(CHECKS)/check_floorplan_eco_case
	@bash tests/cases/check_floorplan_eco_west_pin.sh $(ECO)/7_final.def $(CHECKS)/check_floorplan_eco_case/7_final.def
	@FLOW_REVISION=eco $(call check_floorplan,rca_top,$(CHECKS)/check_floorplan_eco_case/7_final.def) \
	  > $(CHECKS)/check_floorplan_eco_case/result.txt 2>&1; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_floorplan_eco_case/result.txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL  host_link_south' $(CHECKS)/check_floorplan_eco_case/result.txt; then \
	  echo "check-floorplan-eco-case: the pin west of the keep-out failed the check, as it must"; \
	else echo "check-floorplan-eco-case: the bad input passed the pin side check"; exit 1; fi

# ============================================================================
# Released layouts
# ============================================================================

# The list holds the checksums of the final DEFs of release 1.3 that whole
# runs have judged: the base, its pin revision and the two-bank
# derivative. The 1.3 GHz grade's join them once its levels pass. A fresh
# build must give the same files.
RELEASED_LAYOUTS := runs/released-layouts.sha256
LAYOUT_FILES     := rca_slice/7_final.def rca_top/7_final.def rca_top_eco/7_final.def \
                    rca_slice_b2/7_final.def rca_top_b2/7_final.def
LAYOUT_DATABASES := $(foreach file,$(LAYOUT_FILES),$(BUILD)/$(dir $(file))7_final.odb)

# Each listed file against its checksum: $(call check_layouts,LIST)
check_layouts = grep -v '^\#' $(1) | (cd $(BUILD) && sha256sum --check --strict)

.PHONY: check-layouts check-layouts-case released-layouts

check-layouts: $(LAYOUT_DATABASES)
	@$(call check_layouts,$(RELEASED_LAYOUTS)) && echo "check-layouts: PASS, the final DEFs are the released ones"

# A list with one checksum changed must fail
check-layouts-case: $(LAYOUT_DATABASES)
	@mkdir -p $(CHECKS)
	@awk '$$2 == "rca_top/7_final.def" { $$0 = substr($$1, 2) substr($$1, 1, 1) "  " $$2 } { print }' $(RELEASED_LAYOUTS) > $(CHECKS)/released_layouts_case.sha256
	@if $(call check_layouts,$(CHECKS)/released_layouts_case.sha256) > $(CHECKS)/released_layouts_case.log 2>&1; then \
	  echo "check-layouts-case: the bad input passed"; exit 1; \
	else echo "check-layouts-case: the changed checksum failed, as it must"; fi

# Writes the list again from the layouts in the build folder
released-layouts: $(LAYOUT_DATABASES)
	@{ echo "# Final DEFs of the base, pin revision and two-bank derivative as repaired,"; \
	   echo "# written by make released-layouts"; \
	   cd $(BUILD) && sha256sum $(LAYOUT_FILES); } > $(RELEASED_LAYOUTS)

# ============================================================================
# speed1300.mk
# The 1.3 GHz speed grade's rules beside the base's and the derivative's
# ============================================================================

# The speed grade is the base's function at BANKS = 4 under level names of
# its own, closed at 769.2 ps. Each base file that names a level has a copy
# written by scripts/derive_1300.py, and the constraints are its own. The
# base's and the derivative's rules and files are not touched: this file only
# adds targets under the speed grade's names and build folders.

include tools/tools_1300.mk

G1300_LEVELS := rca_slice_1300 rca_top_1300

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The base's package (BANKS = 4) and common units
G1300_COMMON_RTL := $(COMMON_RTL)
RTL_rca_slice_1300 := $(G1300_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) rtl/rca_slice_1300.sv
RTL_rca_top_1300   := $(G1300_COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/rca_slice_1300.sv rtl/rca_top_1300.sv

# Functional constraints of its own, whose budgets are fractions of the
# period; the base's shift constraints, which name ports and clocks alone
SDC_rca_slice_1300       := constraints/rca_slice_1300_func.sdc
SDC_rca_top_1300         := constraints/rca_top_1300_func.sdc
SHIFT_SDC_rca_slice_1300 := $(SHIFT_SDC_rca_slice)
SHIFT_SDC_rca_top_1300   := $(SHIFT_SDC_rca_top)
BLACKBOX_rca_top_1300    := rca_slice_1300

G1300_SLICE_VIEWS := $(BUILD)/rca_slice_1300/views/rca_slice_1300.lef \
                  $(foreach corner,$(CORNERS),$(BUILD)/rca_slice_1300/views/rca_slice_1300_$(corner).lib)
G1300_SLICE_LEF   := $(word 1,$(G1300_SLICE_VIEWS))
G1300_SLICE_POWER := $(BUILD)/rca_slice_1300/reports/place_power_total.txt

# Settings of a level: $(call g1300_settings,LEVEL)
g1300_settings = flow/common.tcl flow/config/common.tcl flow/config/$(1).tcl \
              flow/config/$(patsubst %_1300,%,$(1)).tcl $(PNR_HOOK_LOAD_1300)

# Flow settings handed to each layout stage: $(call g1300_flow_env,LEVEL)
g1300_flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) FLOW_BANKS=$(BANKS) \
              FLOW_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
              FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD_1300) FLOW_HOOK_ROUTE=$(PNR_HOOK_ROUTE) \
              FLOW_SLICE_LEF=$(G1300_SLICE_LEF) \
              FLOW_BLOCK_LIBS="$(if $(filter rca_top_1300,$(1)),$(word 2,$(G1300_SLICE_VIEWS)))" \
              FLOW_BLOCK_LIBS_FAST="$(if $(filter rca_top_1300,$(1)),$(word 4,$(G1300_SLICE_VIEWS)))" \
              FLOW_SLICE_POWER=$(G1300_SLICE_POWER)

# One stage with its log and wall time: $(call g1300_run_stage,LEVEL,STAGE,SCRIPT)
g1300_run_stage = @mkdir -p $(BUILD)/$(1)/logs; echo "$(1) $(2)"; \
               start=$$(date +%s.%N); \
               $(call g1300_flow_env,$(1)) $(PNR) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
                 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
               echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/$(1)/logs/$(2).time

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Synthesis is the base's rule, which reads RTL_, SDC_ and BLACKBOX_ of the
# level. Each layout stage has a content stamp of its inputs and settings:
# $(call g1300_stage,LEVEL,STAGE,FROM,TO,SCRIPT,MORE_INPUTS,SETTINGS)
define g1300_stage
$(BUILD)/$(1)/stamps/$(2).sum: $(3) $(5) $(6) $(call g1300_settings,$(1)) FORCE
	$$(call stamp,$(1) $(7))

$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/stamps/$(2).sum
	$$(call g1300_run_stage,$(1),$(2),$(5))
endef

# The top's stages read the slice's abstract and timing views
g1300_slice_inputs = $(if $(filter rca_top_1300,$(1)),$(G1300_SLICE_VIEWS))

define g1300_level
$(call g1300_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)),1_floorplan,flow/floorplan_1300.tcl,$(if $(filter rca_top_1300,$(1)),$(G1300_SLICE_LEF)) flow/pins/$(patsubst %_1300,%,$(1))_base.pins,$(BANKS))
$(call g1300_stage,$(1),scan_swap,$(BUILD)/$(1)/1_floorplan.odb,2_scan,flow/scan_swap.tcl,,)
$(call g1300_stage,$(1),pdn,$(BUILD)/$(1)/2_scan.odb,3_pdn,flow/pdn_1300.tcl,,)
$(call g1300_stage,$(1),place,$(BUILD)/$(1)/3_pdn.odb $(SDC_$(1)),4_place,flow/place_1300.tcl,flow/scan_chains.tcl $(call g1300_slice_inputs,$(1)),$(RCA_BUDGET))
$(call g1300_stage,$(1),cts,$(BUILD)/$(1)/4_place.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),5_cts,flow/cts.tcl,$(call g1300_slice_inputs,$(1)),$(RCA_BUDGET))
$(call g1300_stage,$(1),route,$(BUILD)/$(1)/5_cts.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),6_route,flow/route.tcl,$(PNR_HOOK_ROUTE) $(call g1300_slice_inputs,$(1)),$(RCA_BUDGET) $(ROUTE_THREADS))
$(call g1300_stage,$(1),final,$(BUILD)/$(1)/6_route.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),7_final,flow/final.tcl,$(call g1300_slice_inputs,$(1)),$(RCA_BUDGET))

# Detailed routing runs on its own pinned thread count
$(BUILD)/$(1)/6_route.odb: THREADS = $(ROUTE_THREADS)

# Pictures are drawn by the speed grade's copy of the image script
$(BUILD)/$(1)/images/place.png: $(BUILD)/$(1)/4_place.odb flow/images_1300.tcl
	$$(call g1300_image,$(1),4_place,images)

$(BUILD)/$(1)/images/route.png: $(BUILD)/$(1)/7_final.odb flow/images_1300.tcl
	$$(call g1300_image,$(1),7_final,images_route)
endef

# One picture: $(call g1300_image,LEVEL,STAGE,LOG)
g1300_image = @mkdir -p $(BUILD)/$(1)/images $(BUILD)/$(1)/logs; \
           FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SLICE_LEF=$(G1300_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
           FLOW_IMAGE_STAGE=$(2) $(OPENROAD) -no_init -no_splash -exit flow/images_1300.tcl \
           > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

$(foreach level,$(G1300_LEVELS),$(eval $(call g1300_level,$(level))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The base's rule, with the speed grade's slice inside its top
GDS_LEFS_rca_slice_1300  = $(GDS_LEFS_rca_slice)
GDS_LEFS_rca_top_1300    = $(GDS_LEFS_rca_slice) $(G1300_SLICE_LEF)
GDS_CELLS_rca_slice_1300 = $(CELL_GDS)
GDS_CELLS_rca_top_1300   = $(CELL_GDS) $(BUILD)/rca_slice_1300/7_final.gds

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

$(BUILD)/rca_slice_1300/stamps/views.sum: $(BUILD)/rca_slice_1300/7_final.odb $(SDC_rca_slice_1300) flow/views.tcl \
                                        $(call g1300_settings,rca_slice_1300) FORCE
	$(call stamp,rca_slice_1300 7_final)

# One corner a session
g1300_view_corner = FLOW_LEVEL=rca_slice_1300 FLOW_BUILD=$(BUILD)/rca_slice_1300 FLOW_SDC=$(SDC_rca_slice_1300) \
                 FLOW_BANKS=$(BANKS) FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD_1300) FLOW_VIEW_STAGE=7_final \
                 FLOW_CORNER=$(1) $(PNR) flow/views.tcl > $(BUILD)/rca_slice_1300/logs/views_$(1).log 2>&1 \
                   || { tail -20 $(BUILD)/rca_slice_1300/logs/views_$(1).log; exit 1; }

$(G1300_SLICE_VIEWS) &: $(BUILD)/rca_slice_1300/stamps/views.sum
	@mkdir -p $(BUILD)/rca_slice_1300/logs; echo "rca_slice_1300 views"
	@$(call g1300_view_corner,slow)
	@$(call g1300_view_corner,typical)
	@$(call g1300_view_corner,fast)

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------

G1300_STAGES := synth:synth.v floorplan:1_floorplan.odb scan:2_scan.odb pdn:3_pdn.odb place:4_place.odb \
             cts:5_cts.odb route:6_route.odb final:7_final.odb gds:7_final.gds

.PHONY: $(foreach stage,$(G1300_STAGES),slice-1300-$(firstword $(subst :, ,$(stage))) top-1300-$(firstword $(subst :, ,$(stage))))
.PHONY: slice-1300-views 1300-images 1300-synth 1300-place

$(foreach stage,$(G1300_STAGES),$(eval slice-1300-$(firstword $(subst :, ,$(stage))): $(BUILD)/rca_slice_1300/$(lastword $(subst :, ,$(stage)))))
$(foreach stage,$(G1300_STAGES),$(eval top-1300-$(firstword $(subst :, ,$(stage))): $(BUILD)/rca_top_1300/$(lastword $(subst :, ,$(stage)))))

slice-1300-views: $(G1300_SLICE_VIEWS)
1300-synth:  slice-1300-synth top-1300-synth
1300-place:  slice-1300-place top-1300-place
1300-images: $(foreach level,$(G1300_LEVELS),$(BUILD)/$(level)/images/place.png $(BUILD)/$(level)/images/route.png)

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------

# The speed grade's top has its own bump array and feed points, as its
# outline follows from its slice. The committed list is written again from a
# fresh grid.
.PHONY: power-sources-1300
power-sources-1300: $(BUILD)/rca_top_1300/3_pdn.odb
	python3 scripts/power_sources_1300.py $(BUILD)/rca_top_1300/reports/bump_points.txt signoff/rca_top_1300_power.toml

# ----------------------------------------------------------------------------
# Derived copies and the base's inputs
# ----------------------------------------------------------------------------

.PHONY: derived-1300 check-derived-1300 check-derived-1300-case

# Writes the speed grade's copies of the base's files again
derived-1300:
	python3 scripts/derive_1300.py

# Each copy must be what the script writes from its base file
check-derived-1300:
	@python3 scripts/derive_1300.py --check

# A copy with one line changed must fail
check-derived-1300-case:
	@rm -rf $(CHECKS)/check_derived_1300_case; mkdir -p $(CHECKS)/check_derived_1300_case
	@git ls-files -z | xargs -0 cp --parents -t $(CHECKS)/check_derived_1300_case
	@sed -i 's/-period 769.2 /-period 833.3 /' $(CHECKS)/check_derived_1300_case/scripts/check_model_1300.sdc
	@if python3 scripts/derive_1300.py --check --root $(CHECKS)/check_derived_1300_case \
	      > $(CHECKS)/check_derived_1300_case/result.txt; then \
	  echo "check-derived-1300-case: the bad input passed"; exit 1; \
	elif grep -q '^FAIL  scripts/check_model_1300.sdc ' $(CHECKS)/check_derived_1300_case/result.txt; then \
	  echo "check-derived-1300-case: the changed copy failed the check, as it must"; \
	else echo "check-derived-1300-case: the check failed without naming the changed copy"; exit 1; fi

# ============================================================================
# Top abstract and timing model
# ============================================================================

# As the base's: the abstract open over the keep-out, and the Liberty of each
# corner written in a session of its own from the flat design
G1300_TOP_LEF    := $(BUILD)/rca_top_1300/views/rca_top_1300.lef
G1300_TOP_MODELS := $(foreach corner,$(CORNERS),$(BUILD)/rca_top_1300/views/rca_top_1300_$(corner).lib)

$(G1300_TOP_LEF): $(BUILD)/rca_top_1300/7_final.odb $(BUILD)/rca_top_1300/7_final.def flow/top_abstract.tcl \
               flow/lef_opening.py $(call g1300_settings,rca_top_1300)
	@mkdir -p $(BUILD)/rca_top_1300/logs; echo "rca_top_1300 abstract"
	@FLOW_LEVEL=rca_top_1300 FLOW_BUILD=$(BUILD)/rca_top_1300 FLOW_SDC=$(SDC_rca_top_1300) FLOW_SLICE_LEF=$(G1300_SLICE_LEF) \
	  $(PNR) flow/top_abstract.tcl > $(BUILD)/rca_top_1300/logs/top_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/rca_top_1300/logs/top_abstract.log; exit 1; }

$(BUILD)/rca_top_1300/views/rca_top_1300_%.lib: $(BUILD)/rca_top_1300/7_final.odb $(BUILD)/rca_top_1300/7_final.v \
                                            $(BUILD)/rca_top_1300/7_final_%.spef $(BUILD)/rca_slice_1300/7_final_%.spef \
                                            $(BUILD)/rca_slice_1300/7_final.v $(SDC_rca_top_1300) \
                                            flow/top_model_1300.tcl flow/config/common.tcl
	@mkdir -p $(BUILD)/rca_top_1300/logs; echo "rca_top_1300 model $*"
	@start=$$(date +%s.%N); \
	FLOW_LEVEL=rca_top_1300 FLOW_BUILD=$(BUILD)/rca_top_1300 FLOW_SDC=$(SDC_rca_top_1300) MODEL_CORNER=$* MODEL_BUDGET=base \
	MODEL_SLICE=$(BUILD)/rca_slice_1300/7_final \
	$(PNR) flow/top_model_1300.tcl > $(BUILD)/rca_top_1300/logs/top_model_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/rca_top_1300/logs/top_model_$*.log; exit 1; }; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/rca_top_1300/logs/top_model_$*.time

.PHONY: top-1300-lef top-1300-models check-lef-1300 check-model-1300 view-checks-1300
top-1300-lef:    $(G1300_TOP_LEF)
top-1300-models: $(G1300_TOP_MODELS)

check-lef-1300: $(G1300_TOP_LEF)
	@python3 scripts/check_lef.py $(G1300_TOP_LEF) $(BUILD)/rca_top_1300/7_final.def

# Each corner's model against flat timing of the speed grade at that corner
check-model-1300: $(G1300_TOP_MODELS)
	@status=0; \
	for corner in $(CORNERS); do \
	  CHECK_PNR="$(PNR)" python3 scripts/check_model_1300.py --arcs $(TOP_MODEL_ARCS) \
	    --model $(BUILD)/rca_top_1300/views/rca_top_1300_$$corner.lib --corner $$corner \
	    --top $(BUILD)/rca_top_1300/7_final --slice $(BUILD)/rca_slice_1300/7_final \
	    --work $(CHECKS)/check_model/rca_top_1300_$$corner || status=1; \
	done; \
	exit $$status

view-checks-1300: check-lef-1300 check-model-1300

# ============================================================================
# Project checks of the speed grade
# ============================================================================

.PHONY: four-state-1300 scan-shift-1300 flat-timing-1300 flat-timing-1300-layout flat-timing-1300-dry slice-1300-equiv top-1300-equiv equiv-1300 check-floorplan-1300
.PHONY: own-checks-1300 check-cases-1300 four-state-1300-case scan-shift-1300-case flat-timing-1300-case equiv-1300-case
.PHONY: check-floorplan-1300-keepout-case

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

G1300_FOUR_STATE_RTL := $(G1300_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                     rtl/rca_slice_1300.sv rtl/rca_top_1300.sv tb/models/fakeram_256x128.sv
G1300_FOUR_STATE_TB  := tests/four_state/rca_icg_cell.sv tests/four_state/rca_four_state_tb_1300.sv

# The base's run under the speed grade's names: $(call four_state_1300,SOURCES,NAME)
define four_state_1300
( mkdir -p $(CHECKS)/four_state_1300; \
  printf '%s\n' $(1) $(G1300_FOUR_STATE_TB) > $(CHECKS)/four_state_1300/$(2).f; \
  failed=0; \
  for run in $(FOUR_STATE_RUNS); do \
    start=$${run%%:*}; seed=$${run##*:}; \
    log=$(CHECKS)/four_state_1300/$(2)_$${start}_$$seed.log; \
    extra=""; \
    if [ $$start = random ]; then extra="$(call SIM_RANDOM_START,rca_top_1300,$$seed)"; fi; \
    timeout 300 $(call SIM_FOUR_STATE,$(CHECKS)/four_state_1300/$(2).f,rca_four_state_tb,$$seed) $$extra > $$log 2>&1; \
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

four-state-1300:
	@if $(call four_state_1300,$(G1300_FOUR_STATE_RTL),rtl_1300); then echo "four-state-1300: PASS"; \
	else echo "four-state-1300: FAIL"; exit 1; fi

# The egress with hl_wb_valid left out of reset must fail
four-state-1300-case:
	@if $(call four_state_1300,$(filter-out rtl/top/rca_egress.sv,$(G1300_FOUR_STATE_RTL)) \
	      tests/cases/rca_egress_valid_unreset.sv,valid_unreset_1300); then \
	  echo "four-state-1300-case: the bad input passed"; exit 1; \
	else echo "four-state-1300-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan_shift_1300 = SCAN_MODELS=$(CELL_MODELS) PLATFORM_DIR=$(PLATFORM_DIR) SCAN_PNR="$(PNR)" \
                SCAN_SLICE_LAYOUT=$(call latest_layout,rca_slice_1300) SCAN_TOP_LAYOUT=$(call latest_layout,rca_top_1300) \
                SCAN_SLICE_REPORT=$(BUILD)/rca_slice_1300/reports/scan_chains.txt \
                SCAN_TOP_REPORT=$(BUILD)/rca_top_1300/reports/scan_chains.txt SCAN_SLICE_LEF=$(G1300_SLICE_LEF) \
                SCAN_SIM_SLICE="$(call SIM_GATE,$(1)/slice.f,rca_scan_shift_slice_tb)" \
                SCAN_SIM_TOP="$(call SIM_GATE,$(1)/top.f,rca_scan_shift_top_tb)" \
                bash scripts/scan_shift_1300.sh $(1) $(2)

scan-shift-1300:
	@$(call scan_shift_1300,$(CHECKS)/scan_shift_1300)

# A slice layout with one link of chain 3 cut must fail
scan-shift-1300-case:
	@if $(call scan_shift_1300,$(CHECKS)/scan_shift_1300_case,tests/cases/scan_cut_link.tcl); then \
	  echo "scan-shift-1300-case: the bad input passed"; exit 1; \
	else echo "scan-shift-1300-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

flat_timing_1300 = FLAT_PNR="$(PNR)" FLAT_BUILD=$(BUILD) FLAT_LIB_DIR=$(TIMING_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) \
                 FLAT_SLICE_LEF=$(G1300_SLICE_LEF) FLAT_SLICE_LIB=$(word 2,$(G1300_SLICE_VIEWS)) \
                 bash scripts/flat_timing_1300.sh $(1) $(2) $(3)

flat-timing-1300:
	@$(call flat_timing_1300,run,$(CHECKS)/flat_timing_1300)

# The same layouts at the layout budgets (fabric 407.7 ps, egress 400.0 ps),
# which a later pin revision of the top would be timed at
flat-timing-1300-layout:
	@FLAT_BUDGET=eco $(call flat_timing_1300,run,$(CHECKS)/flat_timing_1300_layout)

# The latest layouts with estimates where no extraction exists; never a
# sign-off result
flat-timing-1300-dry:
	@$(call flat_timing_1300,dry,$(CHECKS)/flat_timing_1300_dry)

# One AHB register clocked through eight buffers must fail hclk's skew
flat-timing-1300-case:
	@FLAT_RUNS=slow_func $(call flat_timing_1300,run,$(CHECKS)/flat_timing_1300_case,tests/cases/flat_timing_late_branch.tcl) \
	  | grep -v '  \(from\|to\|at\) '; \
	if grep -q '^hclk skew .* FAIL$$' $(CHECKS)/flat_timing_1300_case/slow_func.result; then \
	  echo "flat-timing-1300-case: hclk skew fails on the bad input, as it must"; \
	else echo "flat-timing-1300-case: the bad input passed hclk skew"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence of the final netlists
# ----------------------------------------------------------------------------

CLOCKS_rca_slice_1300 := $(CLOCKS_rca_slice)
CLOCKS_rca_top_1300   := $(CLOCKS_rca_top)

slice-1300-equiv: $(BUILD)/rca_slice_1300/synth.v
	@$(call equiv_env,rca_slice_1300) $(EQUIV_RUN) rca_slice_1300 $(BUILD)/rca_slice_1300/7_final.v $(EQUIV_DIR)/rca_slice_1300

top-1300-equiv: $(BUILD)/rca_top_1300/synth.v
	@$(call equiv_env,rca_top_1300) $(EQUIV_RUN) rca_top_1300 $(BUILD)/rca_top_1300/7_final.v $(EQUIV_DIR)/rca_top_1300

equiv-1300: slice-1300-equiv top-1300-equiv

# The slice netlist with two inputs of one gate swapped must not be proved
equiv-1300-case: $(BUILD)/rca_slice_1300/synth.v
	@$(call equiv_env,rca_slice_1300) EQUIV_EXPECT=differ $(EQUIV_RUN) rca_slice_1300 $(BUILD)/rca_slice_1300/7_final.v \
	  $(EQUIV_DIR)/rca_slice_1300_case tests/cases/equiv_swap_pins.sh

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check_floorplan_1300 = FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_PLACE_DEF=$(3) FLOW_BUILD=$(BUILD)/$(1) FLOW_BANKS=$(BANKS) \
                     FLOW_SLICE_LEF=$(G1300_SLICE_LEF) \
                     $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan_1300.tcl

check-floorplan-1300: $(BUILD)/rca_slice_1300/4_place.odb $(BUILD)/rca_slice_1300/7_final.odb $(BUILD)/rca_top_1300/7_final.odb
	@$(call check_floorplan_1300,rca_slice_1300,$(BUILD)/rca_slice_1300/7_final.def,$(BUILD)/rca_slice_1300/4_place.def)
	@$(call check_floorplan_1300,rca_top_1300,$(BUILD)/rca_top_1300/7_final.def)

# One signal wire across the keep-out must fail the keep-out item, and no other
check-floorplan-1300-keepout-case: $(BUILD)/rca_top_1300/7_final.odb
	@mkdir -p $(CHECKS)/check_floorplan_1300_keepout_case
	@bash tests/cases/check_floorplan_keepout_wire.sh $(BUILD)/rca_top_1300/7_final.def \
	  $(CHECKS)/check_floorplan_1300_keepout_case/7_final.def
	@$(call check_floorplan_1300,rca_top_1300,$(CHECKS)/check_floorplan_1300_keepout_case/7_final.def) \
	  > $(CHECKS)/check_floorplan_1300_keepout_case/result.txt 2>&1; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_floorplan_1300_keepout_case/result.txt; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(CHECKS)/check_floorplan_1300_keepout_case/result.txt); \
	if [ $$code -ne 0 ] && [ "$$failed" = keepout_wires ]; then \
	  echo "check-floorplan-1300-keepout-case: the wire across the keep-out failed the check, as it must"; \
	else echo "check-floorplan-1300-keepout-case: the bad input did not fail the keep-out item alone"; exit 1; fi

# ----------------------------------------------------------------------------
# The base's pins
# ----------------------------------------------------------------------------

# Each level's signal pins as the base's released final DEF has them, so
# that a chip floorplan takes either grade. The lists are written from the
# base's released DEFs by make base-pins-1300.
.PHONY: check-pins-1300 check-pins-1300-case base-pins-1300

check-pins-1300: $(BUILD)/rca_slice_1300/7_final.odb $(BUILD)/rca_top_1300/7_final.odb
	@status=0; \
	python3 scripts/base_pins.py check $(BUILD)/rca_slice_1300/7_final.def flow/pins/rca_slice_base.pins || status=1; \
	python3 scripts/base_pins.py check $(BUILD)/rca_top_1300/7_final.def flow/pins/rca_top_base.pins || status=1; \
	exit $$status

# One fabric pin of the slice moved by one track must fail
check-pins-1300-case: $(BUILD)/rca_slice_1300/7_final.odb
	@mkdir -p $(CHECKS)/check_pins_1300_case
	@awk '$$1 == "fab_ntf_addr[0]" { $$3 += 144; $$5 += 144 } { print }' flow/pins/rca_slice_base.pins \
	  > $(CHECKS)/check_pins_1300_case/rca_slice_base.pins
	@if python3 scripts/base_pins.py check $(BUILD)/rca_slice_1300/7_final.def \
	      $(CHECKS)/check_pins_1300_case/rca_slice_base.pins > $(CHECKS)/check_pins_1300_case/result.txt; then \
	  echo "check-pins-1300-case: the bad input passed"; exit 1; \
	elif grep -q '^FAIL  fab_ntf_addr\[0\]:' $(CHECKS)/check_pins_1300_case/result.txt \
	     && [ $$(grep -c '^FAIL  ' $(CHECKS)/check_pins_1300_case/result.txt) -eq 1 ]; then \
	  echo "check-pins-1300-case: the moved pin failed the check, as it must"; \
	else echo "check-pins-1300-case: the check did not fail on the moved pin alone"; exit 1; fi

# Writes both lists again from the base's released layouts
base-pins-1300: $(BUILD)/rca_slice/7_final.odb $(BUILD)/rca_top/7_final.odb
	python3 scripts/base_pins.py write $(BUILD)/rca_slice/7_final.def flow/pins/rca_slice_base.pins
	python3 scripts/base_pins.py write $(BUILD)/rca_top/7_final.def flow/pins/rca_top_base.pins

own-checks-1300: four-state-1300 scan-shift-1300 flat-timing-1300 flat-timing-1300-layout equiv-1300 check-floorplan-1300 \
                 check-pins-1300

# The speed grade's checks are the base's under other names, and each must
# still fail on the base's bad input
check-cases-1300: four-state-1300-case scan-shift-1300-case flat-timing-1300-case equiv-1300-case \
                  check-floorplan-1300-keepout-case check-derived-1300-case check-base-inputs-case check-pins-1300-case

# ============================================================================
# Hand-off
# ============================================================================

# Both levels' files under the speed grade's names in build/handoff_1300,
# the constraints too: its own functional ones, and the base's shift ones
# under the speed grade's names
HANDOFF_1300 := $(BUILD)/handoff_1300

.PHONY: handoff-1300
handoff-1300: HANDOFF := $(HANDOFF_1300)
handoff-1300: $(foreach level,$(G1300_LEVELS),$(BUILD)/$(level)/7_final.gds) $(G1300_SLICE_VIEWS) $(G1300_TOP_LEF) $(G1300_TOP_MODELS)
	@rm -rf $(HANDOFF_1300)
	$(call handoff_level,rca_slice_1300)
	$(call handoff_level,rca_top_1300)
	@cp $(G1300_SLICE_VIEWS) $(HANDOFF_1300)/rca_slice_1300/
	@cp $(G1300_TOP_LEF) $(G1300_TOP_MODELS) $(HANDOFF_1300)/rca_top_1300/
	@$(foreach level,rca_slice rca_top,\
	  mv $(HANDOFF_1300)/$(level)_1300/$(level)_shift.sdc $(HANDOFF_1300)/$(level)_1300/$(level)_1300_shift.sdc;)
	@cd $(HANDOFF_1300) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff-1300: $$(find $(HANDOFF_1300) -type f | wc -l) files in $(HANDOFF_1300)"

# ============================================================================
# Sign-off
# ============================================================================

# The slice is built and judged first, its judgment beside the top's
# layout; then the top, whose levels check reads the slice's verdict, beside
# the speed grade's own checks, hand-off and cases. The base's and the
# derivative's inputs are checked to be as released. Every step runs, and the
# target fails if any failed. SIGNOFF_FLAGS=--release applies the release
# bars, --record writes the runs' figures.
G1300_SIGNOFF_LOGS := $(BUILD)/signoff_1300_logs

.PHONY: signoff-1300 signoff-1300-release signoff-slice-1300 signoff-top-1300

signoff-slice-1300: $(BUILD)/rca_slice_1300/7_final.gds $(G1300_SLICE_VIEWS)
	$(call signoff_run,rca_slice_1300,$(SIGNOFF_JOBS))

signoff-top-1300: $(BUILD)/rca_top_1300/7_final.gds
	$(call signoff_run,rca_top_1300,$(SIGNOFF_JOBS))

signoff-1300: SIGNOFF_LOGS := $(G1300_SIGNOFF_LOGS)
signoff-1300:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory slice-1300-gds slice-1300-views || status=1; \
	$(call side,slice_1300,$(call signoff_run,rca_slice_1300,$(SIDE_JOBS))) \
	$(call side,layouts_1300,$(MAKE) --no-print-directory top-1300-gds) \
	wait; \
	$(call side_results,slice_1300 layouts_1300); \
	$(call side,top_1300,$(call signoff_run,rca_top_1300,$(SIDE_JOBS))) \
	$(call side,checks_1300,$(MAKE) --no-print-directory -k check-base-inputs check-derived-1300 own-checks-1300 \
	  handoff-1300 view-checks-1300 check-cases-1300) \
	wait; \
	$(call side_results,top_1300 checks_1300); \
	exit $$status

signoff-1300-release:
	@$(MAKE) --no-print-directory signoff-1300 SIGNOFF_FLAGS=--release

# ============================================================================
# Documentation picture
# ============================================================================

# The speed grade's routed top and slice, scaled down for the README
.PHONY: doc-picture-1300
doc-picture-1300: $(BUILD)/rca_top_1300/images/route.png $(BUILD)/rca_slice_1300/images/route.png
	@mkdir -p doc/images
	convert $(BUILD)/rca_top_1300/images/route.png -resize 640x -set comment "Generated by make doc-picture-1300 from the speed grade's routed top" doc/images/rca_top_1300.png
	convert $(BUILD)/rca_slice_1300/images/route.png -resize 240x -set comment "Generated by make doc-picture-1300 from the speed grade's routed slice" doc/images/rca_slice_1300.png

# ============================================================================
# Worst paths
# ============================================================================

# The five worst ends of every path group of each level alone, setup at SS
# and hold at FF, at the base's budgets, timed as the final stage times them
.PHONY: worst-paths-1300
worst_paths_1300 = echo "$(1) worst paths"; \
                 $(call g1300_flow_env,$(1)) RCA_BUDGET=base PATHS_OUT=$(CHECKS)/worst_paths_1300 \
                 $(PNR) scripts/worst_paths.tcl > $(CHECKS)/worst_paths_1300/$(1).log 2>&1 \
                   || { tail -20 $(CHECKS)/worst_paths_1300/$(1).log; exit 1; }; \
                 cat $(CHECKS)/worst_paths_1300/$(1)_setup_ss.txt $(CHECKS)/worst_paths_1300/$(1)_hold_ff.txt

worst-paths-1300: $(BUILD)/rca_slice_1300/7_final.odb $(BUILD)/rca_top_1300/7_final.odb $(G1300_SLICE_VIEWS)
	@mkdir -p $(CHECKS)/worst_paths_1300
	@$(call worst_paths_1300,rca_slice_1300)
	@$(call worst_paths_1300,rca_top_1300)

# ============================================================================
# derivative.mk
# Two-bank derivative's rules beside the base's
# ============================================================================

# The derivative is the base's RTL at BANKS = 2 under level names of its
# own. It reads its bank count from its own package, and each base file that
# names a level has a copy written by scripts/derive_b2.py. The base's rules
# and files are not touched: this file only adds targets under the
# derivative's names and build folders.

include tools/tools_b2.mk

B2_LEVELS := rca_slice_b2 rca_top_b2

# Banks per slice, read from the derivative's package
BANKS_B2 := $(shell sed -n 's/.*localparam int BANKS *= *\([0-9]*\);.*/\1/p' rtl/rca_pkg_b2.sv)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

B2_COMMON_RTL := rtl/rca_pkg_b2.sv rtl/rca_sram_256x128.sv rtl/rca_clock_gate.sv \
                 rtl/rca_reset_sync.sv rtl/rca_sync.sv
RTL_rca_slice_b2 := $(B2_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) rtl/rca_slice_b2.sv
RTL_rca_top_b2   := $(B2_COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/rca_slice_b2.sv rtl/rca_top_b2.sv

# The base's constraints serve both: they name ports and clocks alone
SDC_rca_slice_b2       := $(SDC_rca_slice)
SDC_rca_top_b2         := $(SDC_rca_top)
SHIFT_SDC_rca_slice_b2 := $(SHIFT_SDC_rca_slice)
SHIFT_SDC_rca_top_b2   := $(SHIFT_SDC_rca_top)
BLACKBOX_rca_top_b2    := rca_slice_b2

B2_SLICE_VIEWS := $(BUILD)/rca_slice_b2/views/rca_slice_b2.lef \
                  $(foreach corner,$(CORNERS),$(BUILD)/rca_slice_b2/views/rca_slice_b2_$(corner).lib)
B2_SLICE_LEF   := $(word 1,$(B2_SLICE_VIEWS))
B2_SLICE_POWER := $(BUILD)/rca_slice_b2/reports/place_power_total.txt

# Settings of a level: $(call b2_settings,LEVEL)
b2_settings = flow/common.tcl flow/config/common.tcl flow/config/$(1).tcl \
              flow/config/$(patsubst %_b2,%,$(1)).tcl $(PNR_HOOK_LOAD_B2)

# Flow settings handed to each layout stage: $(call b2_flow_env,LEVEL)
b2_flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) FLOW_BANKS=$(BANKS_B2) \
              FLOW_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
              FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD_B2) FLOW_HOOK_ROUTE=$(PNR_HOOK_ROUTE) \
              FLOW_SLICE_LEF=$(B2_SLICE_LEF) \
              FLOW_BLOCK_LIBS="$(if $(filter rca_top_b2,$(1)),$(word 2,$(B2_SLICE_VIEWS)))" \
              FLOW_BLOCK_LIBS_FAST="$(if $(filter rca_top_b2,$(1)),$(word 4,$(B2_SLICE_VIEWS)))" \
              FLOW_SLICE_POWER=$(B2_SLICE_POWER)

# One stage with its log and wall time: $(call b2_run_stage,LEVEL,STAGE,SCRIPT)
b2_run_stage = @mkdir -p $(BUILD)/$(1)/logs; echo "$(1) $(2)"; \
               start=$$(date +%s.%N); \
               $(call b2_flow_env,$(1)) $(PNR) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
                 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
               echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/$(1)/logs/$(2).time

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Synthesis is the base's rule, which reads RTL_, SDC_ and BLACKBOX_ of the
# level. Each layout stage has a content stamp of its inputs and settings:
# $(call b2_stage,LEVEL,STAGE,FROM,TO,SCRIPT,MORE_INPUTS,SETTINGS)
define b2_stage
$(BUILD)/$(1)/stamps/$(2).sum: $(3) $(5) $(6) $(call b2_settings,$(1)) FORCE
	$$(call stamp,$(1) $(7))

$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/stamps/$(2).sum
	$$(call b2_run_stage,$(1),$(2),$(5))
endef

# The top's stages read the slice's abstract and timing views
b2_slice_inputs = $(if $(filter rca_top_b2,$(1)),$(B2_SLICE_VIEWS))

define b2_level
$(call b2_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)),1_floorplan,flow/floorplan_b2.tcl,$(if $(filter rca_top_b2,$(1)),$(B2_SLICE_LEF)),$(BANKS_B2))
$(call b2_stage,$(1),scan_swap,$(BUILD)/$(1)/1_floorplan.odb,2_scan,flow/scan_swap.tcl,,)
$(call b2_stage,$(1),pdn,$(BUILD)/$(1)/2_scan.odb,3_pdn,flow/pdn_b2.tcl,,)
$(call b2_stage,$(1),place,$(BUILD)/$(1)/3_pdn.odb $(SDC_$(1)),4_place,flow/place_b2.tcl,flow/scan_chains.tcl $(call b2_slice_inputs,$(1)),$(RCA_BUDGET))
$(call b2_stage,$(1),cts,$(BUILD)/$(1)/4_place.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),5_cts,flow/cts.tcl,$(call b2_slice_inputs,$(1)),$(RCA_BUDGET))
$(call b2_stage,$(1),route,$(BUILD)/$(1)/5_cts.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),6_route,flow/route.tcl,$(PNR_HOOK_ROUTE) $(call b2_slice_inputs,$(1)),$(RCA_BUDGET) $(ROUTE_THREADS))
$(call b2_stage,$(1),final,$(BUILD)/$(1)/6_route.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)),7_final,flow/final.tcl,$(call b2_slice_inputs,$(1)),$(RCA_BUDGET))

# Detailed routing runs on its own pinned thread count
$(BUILD)/$(1)/6_route.odb: THREADS = $(ROUTE_THREADS)

# Placement pictures are drawn by the derivative's copy of the image script
$(BUILD)/$(1)/images/place.png: $(BUILD)/$(1)/4_place.odb flow/images_b2.tcl
	$$(call b2_image,$(1),4_place,images)

$(BUILD)/$(1)/images/route.png: $(BUILD)/$(1)/7_final.odb flow/images_b2.tcl
	$$(call b2_image,$(1),7_final,images_route)
endef

# One picture: $(call b2_image,LEVEL,STAGE,LOG)
b2_image = @mkdir -p $(BUILD)/$(1)/images $(BUILD)/$(1)/logs; \
           FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SLICE_LEF=$(B2_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
           FLOW_IMAGE_STAGE=$(2) $(OPENROAD) -no_init -no_splash -exit flow/images_b2.tcl \
           > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

$(foreach level,$(B2_LEVELS),$(eval $(call b2_level,$(level))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The base's rule, with the derivative's slice inside its top
GDS_LEFS_rca_slice_b2  = $(GDS_LEFS_rca_slice)
GDS_LEFS_rca_top_b2    = $(GDS_LEFS_rca_slice) $(B2_SLICE_LEF)
GDS_CELLS_rca_slice_b2 = $(CELL_GDS)
GDS_CELLS_rca_top_b2   = $(CELL_GDS) $(BUILD)/rca_slice_b2/7_final.gds

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

$(BUILD)/rca_slice_b2/stamps/views.sum: $(BUILD)/rca_slice_b2/7_final.odb $(SDC_rca_slice_b2) flow/views.tcl \
                                        $(call b2_settings,rca_slice_b2) FORCE
	$(call stamp,rca_slice_b2 7_final)

# One corner a session
b2_view_corner = FLOW_LEVEL=rca_slice_b2 FLOW_BUILD=$(BUILD)/rca_slice_b2 FLOW_SDC=$(SDC_rca_slice_b2) \
                 FLOW_BANKS=$(BANKS_B2) FLOW_HOOK_LOAD=$(PNR_HOOK_LOAD_B2) FLOW_VIEW_STAGE=7_final \
                 FLOW_CORNER=$(1) $(PNR) flow/views.tcl > $(BUILD)/rca_slice_b2/logs/views_$(1).log 2>&1 \
                   || { tail -20 $(BUILD)/rca_slice_b2/logs/views_$(1).log; exit 1; }

$(B2_SLICE_VIEWS) &: $(BUILD)/rca_slice_b2/stamps/views.sum
	@mkdir -p $(BUILD)/rca_slice_b2/logs; echo "rca_slice_b2 views"
	@$(call b2_view_corner,slow)
	@$(call b2_view_corner,typical)
	@$(call b2_view_corner,fast)

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------

B2_STAGES := synth:synth.v floorplan:1_floorplan.odb scan:2_scan.odb pdn:3_pdn.odb place:4_place.odb \
             cts:5_cts.odb route:6_route.odb final:7_final.odb gds:7_final.gds

.PHONY: $(foreach stage,$(B2_STAGES),slice-b2-$(firstword $(subst :, ,$(stage))) top-b2-$(firstword $(subst :, ,$(stage))))
.PHONY: slice-b2-views b2-images b2-synth b2-place

$(foreach stage,$(B2_STAGES),$(eval slice-b2-$(firstword $(subst :, ,$(stage))): $(BUILD)/rca_slice_b2/$(lastword $(subst :, ,$(stage)))))
$(foreach stage,$(B2_STAGES),$(eval top-b2-$(firstword $(subst :, ,$(stage))): $(BUILD)/rca_top_b2/$(lastword $(subst :, ,$(stage)))))

slice-b2-views: $(B2_SLICE_VIEWS)
b2-synth:  slice-b2-synth top-b2-synth
b2-place:  slice-b2-place top-b2-place
b2-images: $(foreach level,$(B2_LEVELS),$(BUILD)/$(level)/images/place.png $(BUILD)/$(level)/images/route.png)

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------

# The derivative's top is lower than the base's, so its bump array and feed
# points are its own. The committed list is written again from a fresh grid.
.PHONY: power-sources-b2
power-sources-b2: $(BUILD)/rca_top_b2/3_pdn.odb
	python3 scripts/power_sources_b2.py $(BUILD)/rca_top_b2/reports/bump_points.txt signoff/rca_top_b2_power.toml

# ----------------------------------------------------------------------------
# Derived copies and the base's inputs
# ----------------------------------------------------------------------------

.PHONY: derived-b2 check-derived check-derived-case check-base-inputs check-base-inputs-case base-inputs

# Writes the derivative's copies of the base's files again
derived-b2:
	python3 scripts/derive_b2.py

# Each copy must be what the script writes from its base file
check-derived:
	@python3 scripts/derive_b2.py --check

# A copy with one line changed must fail
check-derived-case:
	@rm -rf $(CHECKS)/check_derived_case; mkdir -p $(CHECKS)/check_derived_case
	@git ls-files -z | xargs -0 cp --parents -t $(CHECKS)/check_derived_case
	@sed -i 's/localparam int BANKS         = 2;/localparam int BANKS         = 3;/' \
	  $(CHECKS)/check_derived_case/rtl/rca_pkg_b2.sv
	@if python3 scripts/derive_b2.py --check --root $(CHECKS)/check_derived_case \
	      > $(CHECKS)/check_derived_case/result.txt; then \
	  echo "check-derived-case: the bad input passed"; exit 1; \
	elif grep -q '^FAIL  rtl/rca_pkg_b2.sv ' $(CHECKS)/check_derived_case/result.txt; then \
	  echo "check-derived-case: the changed package failed the check, as it must"; \
	else echo "check-derived-case: the check failed without naming the changed copy"; exit 1; fi

# The released build inputs: every file of the release's commit but its
# records, documents and landing script. The commit is named in the list's
# first line, so that no build input holds it.
BASE_INPUTS     := runs/base-inputs.sha256
BASE_INPUTS_OUT := ^(doc/|runs/|(.*/)?README(\.md|\.rst)?$$|\.ci/|scripts/ci\.sh$$|\.gitignore$$)

check-base-inputs:
	@grep -v '^#' $(BASE_INPUTS) | sha256sum --check --strict --quiet \
	  && echo "check-base-inputs: PASS, $$(grep -vc '^#' $(BASE_INPUTS)) files as released ($$(sed -n '1s/.*commit \([0-9a-f]*\).*/\1/p' $(BASE_INPUTS)))"

# A list with one checksum changed must fail
check-base-inputs-case:
	@mkdir -p $(CHECKS)
	@awk '$$2 == "rtl/rca_pkg.sv" { $$0 = substr($$1, 2) substr($$1, 1, 1) "  " $$2 } { print }' $(BASE_INPUTS) \
	  > $(CHECKS)/base_inputs_case.sha256
	@if grep -v '^#' $(CHECKS)/base_inputs_case.sha256 | sha256sum --check --strict --quiet \
	      > $(CHECKS)/base_inputs_case.log 2>&1; then \
	  echo "check-base-inputs-case: the bad input passed"; exit 1; \
	else echo "check-base-inputs-case: the changed checksum failed, as it must"; fi

# Writes the list from a release's commit, not from the working tree:
# make base-inputs RELEASE_COMMIT=HASH RELEASE_NAME=N
base-inputs:
	@test -n "$(RELEASE_COMMIT)" -a -n "$(RELEASE_NAME)" || { echo "base-inputs: give RELEASE_COMMIT and RELEASE_NAME"; exit 1; }
	@commit=$$(git rev-parse --short $(RELEASE_COMMIT)) || exit 1; \
	{ echo "# The build inputs of $(RELEASE_NAME) (commit $$commit): every file of"; \
	  echo "# that commit but its records, documents and landing script. Written by make base-inputs."; \
	  git ls-tree -r --name-only $$commit | grep -Ev '$(BASE_INPUTS_OUT)' | while read -r file; do \
	    printf '%s  %s\n' "$$(git show $$commit:"$$file" | sha256sum | cut -d' ' -f1)" "$$file"; \
	  done; } > $(BASE_INPUTS); \
	echo "base-inputs: $$(grep -vc '^#' $(BASE_INPUTS)) files listed from $$commit"

# ============================================================================
# Top abstract and timing model
# ============================================================================

# As the base's: the abstract open over the keep-out, and the Liberty of each
# corner written in a session of its own from the flat design
B2_TOP_LEF    := $(BUILD)/rca_top_b2/views/rca_top_b2.lef
B2_TOP_MODELS := $(foreach corner,$(CORNERS),$(BUILD)/rca_top_b2/views/rca_top_b2_$(corner).lib)

$(B2_TOP_LEF): $(BUILD)/rca_top_b2/7_final.odb $(BUILD)/rca_top_b2/7_final.def flow/top_abstract.tcl \
               flow/lef_opening.py $(call b2_settings,rca_top_b2)
	@mkdir -p $(BUILD)/rca_top_b2/logs; echo "rca_top_b2 abstract"
	@FLOW_LEVEL=rca_top_b2 FLOW_BUILD=$(BUILD)/rca_top_b2 FLOW_SDC=$(SDC_rca_top_b2) FLOW_SLICE_LEF=$(B2_SLICE_LEF) \
	  $(PNR) flow/top_abstract.tcl > $(BUILD)/rca_top_b2/logs/top_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/rca_top_b2/logs/top_abstract.log; exit 1; }

$(BUILD)/rca_top_b2/views/rca_top_b2_%.lib: $(BUILD)/rca_top_b2/7_final.odb $(BUILD)/rca_top_b2/7_final.v \
                                            $(BUILD)/rca_top_b2/7_final_%.spef $(BUILD)/rca_slice_b2/7_final_%.spef \
                                            $(BUILD)/rca_slice_b2/7_final.v $(SDC_rca_top_b2) \
                                            flow/top_model_b2.tcl flow/config/common.tcl
	@mkdir -p $(BUILD)/rca_top_b2/logs; echo "rca_top_b2 model $*"
	@start=$$(date +%s.%N); \
	FLOW_LEVEL=rca_top_b2 FLOW_BUILD=$(BUILD)/rca_top_b2 FLOW_SDC=$(SDC_rca_top_b2) MODEL_CORNER=$* MODEL_BUDGET=base \
	MODEL_SLICE=$(BUILD)/rca_slice_b2/7_final \
	$(PNR) flow/top_model_b2.tcl > $(BUILD)/rca_top_b2/logs/top_model_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/rca_top_b2/logs/top_model_$*.log; exit 1; }; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f s\n", $$1 - $$2}' > $(BUILD)/rca_top_b2/logs/top_model_$*.time

.PHONY: top-b2-lef top-b2-models check-lef-b2 check-model-b2 view-checks-b2
top-b2-lef:    $(B2_TOP_LEF)
top-b2-models: $(B2_TOP_MODELS)

check-lef-b2: $(B2_TOP_LEF)
	@python3 scripts/check_lef.py $(B2_TOP_LEF) $(BUILD)/rca_top_b2/7_final.def

# Each corner's model against flat timing of the derivative at that corner
check-model-b2: $(B2_TOP_MODELS)
	@status=0; \
	for corner in $(CORNERS); do \
	  CHECK_PNR="$(PNR)" python3 scripts/check_model_b2.py --arcs $(TOP_MODEL_ARCS) \
	    --model $(BUILD)/rca_top_b2/views/rca_top_b2_$$corner.lib --corner $$corner \
	    --top $(BUILD)/rca_top_b2/7_final --slice $(BUILD)/rca_slice_b2/7_final \
	    --work $(CHECKS)/check_model/rca_top_b2_$$corner || status=1; \
	done; \
	exit $$status

view-checks-b2: check-lef-b2 check-model-b2

# ============================================================================
# Project checks of the derivative
# ============================================================================

.PHONY: four-state-b2 scan-shift-b2 flat-timing-b2 slice-b2-equiv top-b2-equiv equiv-b2 check-floorplan-b2
.PHONY: own-checks-b2 check-cases-b2 four-state-b2-case scan-shift-b2-case flat-timing-b2-case equiv-b2-case
.PHONY: check-floorplan-b2-keepout-case

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

B2_FOUR_STATE_RTL := $(B2_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                     rtl/rca_slice_b2.sv rtl/rca_top_b2.sv tb/models/fakeram_256x128.sv
B2_FOUR_STATE_TB  := tests/four_state/rca_icg_cell.sv tests/four_state/rca_four_state_tb_b2.sv

# The base's run under the derivative's names: $(call four_state_b2,SOURCES,NAME)
define four_state_b2
( mkdir -p $(CHECKS)/four_state_b2; \
  printf '%s\n' $(1) $(B2_FOUR_STATE_TB) > $(CHECKS)/four_state_b2/$(2).f; \
  failed=0; \
  for run in $(FOUR_STATE_RUNS); do \
    start=$${run%%:*}; seed=$${run##*:}; \
    log=$(CHECKS)/four_state_b2/$(2)_$${start}_$$seed.log; \
    extra=""; \
    if [ $$start = random ]; then extra="$(call SIM_RANDOM_START,rca_top_b2,$$seed)"; fi; \
    timeout 300 $(call SIM_FOUR_STATE,$(CHECKS)/four_state_b2/$(2).f,rca_four_state_tb,$$seed) $$extra > $$log 2>&1; \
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

four-state-b2:
	@if $(call four_state_b2,$(B2_FOUR_STATE_RTL),rtl_b2); then echo "four-state-b2: PASS"; \
	else echo "four-state-b2: FAIL"; exit 1; fi

# The egress with hl_wb_valid left out of reset must fail
four-state-b2-case:
	@if $(call four_state_b2,$(filter-out rtl/top/rca_egress.sv,$(B2_FOUR_STATE_RTL)) \
	      tests/cases/rca_egress_valid_unreset.sv,valid_unreset_b2); then \
	  echo "four-state-b2-case: the bad input passed"; exit 1; \
	else echo "four-state-b2-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan_shift_b2 = SCAN_MODELS=$(CELL_MODELS) PLATFORM_DIR=$(PLATFORM_DIR) SCAN_PNR="$(PNR)" \
                SCAN_SLICE_LAYOUT=$(call latest_layout,rca_slice_b2) SCAN_TOP_LAYOUT=$(call latest_layout,rca_top_b2) \
                SCAN_SLICE_REPORT=$(BUILD)/rca_slice_b2/reports/scan_chains.txt \
                SCAN_TOP_REPORT=$(BUILD)/rca_top_b2/reports/scan_chains.txt SCAN_SLICE_LEF=$(B2_SLICE_LEF) \
                SCAN_SIM_SLICE="$(call SIM_GATE,$(1)/slice.f,rca_scan_shift_slice_tb)" \
                SCAN_SIM_TOP="$(call SIM_GATE,$(1)/top.f,rca_scan_shift_top_tb)" \
                bash scripts/scan_shift_b2.sh $(1) $(2)

scan-shift-b2:
	@$(call scan_shift_b2,$(CHECKS)/scan_shift_b2)

# A slice layout with one link of chain 3 cut must fail
scan-shift-b2-case:
	@if $(call scan_shift_b2,$(CHECKS)/scan_shift_b2_case,tests/cases/scan_cut_link.tcl); then \
	  echo "scan-shift-b2-case: the bad input passed"; exit 1; \
	else echo "scan-shift-b2-case: the bad input failed, as it must"; fi

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

flat_timing_b2 = FLAT_PNR="$(PNR)" FLAT_BUILD=$(BUILD) FLAT_LIB_DIR=$(TIMING_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) \
                 FLAT_SLICE_LEF=$(B2_SLICE_LEF) FLAT_SLICE_LIB=$(word 2,$(B2_SLICE_VIEWS)) \
                 bash scripts/flat_timing_b2.sh $(1) $(2) $(3)

flat-timing-b2:
	@$(call flat_timing_b2,run,$(CHECKS)/flat_timing_b2)

# The latest layouts with estimates where no extraction exists; never a
# sign-off result
flat-timing-b2-dry:
	@$(call flat_timing_b2,dry,$(CHECKS)/flat_timing_b2_dry)

# One AHB register clocked through eight buffers must fail hclk's skew
flat-timing-b2-case:
	@FLAT_RUNS=slow_func $(call flat_timing_b2,run,$(CHECKS)/flat_timing_b2_case,tests/cases/flat_timing_late_branch.tcl) \
	  | grep -v '  \(from\|to\|at\) '; \
	if grep -q '^hclk skew .* FAIL$$' $(CHECKS)/flat_timing_b2_case/slow_func.result; then \
	  echo "flat-timing-b2-case: hclk skew fails on the bad input, as it must"; \
	else echo "flat-timing-b2-case: the bad input passed hclk skew"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence of the final netlists
# ----------------------------------------------------------------------------

CLOCKS_rca_slice_b2 := $(CLOCKS_rca_slice)
CLOCKS_rca_top_b2   := $(CLOCKS_rca_top)

slice-b2-equiv: $(BUILD)/rca_slice_b2/synth.v
	@$(call equiv_env,rca_slice_b2) $(EQUIV_RUN) rca_slice_b2 $(BUILD)/rca_slice_b2/7_final.v $(EQUIV_DIR)/rca_slice_b2

top-b2-equiv: $(BUILD)/rca_top_b2/synth.v
	@$(call equiv_env,rca_top_b2) $(EQUIV_RUN) rca_top_b2 $(BUILD)/rca_top_b2/7_final.v $(EQUIV_DIR)/rca_top_b2

equiv-b2: slice-b2-equiv top-b2-equiv

# The slice netlist with two inputs of one gate swapped must not be proved
equiv-b2-case: $(BUILD)/rca_slice_b2/synth.v
	@$(call equiv_env,rca_slice_b2) EQUIV_EXPECT=differ $(EQUIV_RUN) rca_slice_b2 $(BUILD)/rca_slice_b2/7_final.v \
	  $(EQUIV_DIR)/rca_slice_b2_case tests/cases/equiv_swap_pins.sh

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check_floorplan_b2 = FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_PLACE_DEF=$(3) FLOW_BUILD=$(BUILD)/$(1) FLOW_BANKS=$(BANKS_B2) \
                     FLOW_SLICE_LEF=$(B2_SLICE_LEF) \
                     $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan_b2.tcl

check-floorplan-b2: $(BUILD)/rca_slice_b2/4_place.odb $(BUILD)/rca_slice_b2/7_final.odb $(BUILD)/rca_top_b2/7_final.odb
	@$(call check_floorplan_b2,rca_slice_b2,$(BUILD)/rca_slice_b2/7_final.def,$(BUILD)/rca_slice_b2/4_place.def)
	@$(call check_floorplan_b2,rca_top_b2,$(BUILD)/rca_top_b2/7_final.def)

# One signal wire across the keep-out must fail the keep-out item, and no other
check-floorplan-b2-keepout-case: $(BUILD)/rca_top_b2/7_final.odb
	@mkdir -p $(CHECKS)/check_floorplan_b2_keepout_case
	@bash tests/cases/check_floorplan_keepout_wire.sh $(BUILD)/rca_top_b2/7_final.def \
	  $(CHECKS)/check_floorplan_b2_keepout_case/7_final.def
	@$(call check_floorplan_b2,rca_top_b2,$(CHECKS)/check_floorplan_b2_keepout_case/7_final.def) \
	  > $(CHECKS)/check_floorplan_b2_keepout_case/result.txt 2>&1; \
	code=$$?; grep '^FAIL' $(CHECKS)/check_floorplan_b2_keepout_case/result.txt; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(CHECKS)/check_floorplan_b2_keepout_case/result.txt); \
	if [ $$code -ne 0 ] && [ "$$failed" = keepout_wires ]; then \
	  echo "check-floorplan-b2-keepout-case: the wire across the keep-out failed the check, as it must"; \
	else echo "check-floorplan-b2-keepout-case: the bad input did not fail the keep-out item alone"; exit 1; fi

own-checks-b2: four-state-b2 scan-shift-b2 flat-timing-b2 equiv-b2 check-floorplan-b2 bank-occupancy-b2

# The derivative's checks are the base's under other names, and each must
# still fail on the base's bad input
check-cases-b2: four-state-b2-case scan-shift-b2-case flat-timing-b2-case equiv-b2-case \
                check-floorplan-b2-keepout-case check-derived-case check-base-inputs-case bank-occupancy-b2-case

# ============================================================================
# Hand-off
# ============================================================================

# Both levels' files under the derivative's names in build/handoff_b2, the
# constraints too, which are the base's
HANDOFF_B2 := $(BUILD)/handoff_b2

.PHONY: handoff-b2
handoff-b2: HANDOFF := $(HANDOFF_B2)
handoff-b2: $(foreach level,$(B2_LEVELS),$(BUILD)/$(level)/7_final.gds) $(B2_SLICE_VIEWS) $(B2_TOP_LEF) $(B2_TOP_MODELS)
	@rm -rf $(HANDOFF_B2)
	$(call handoff_level,rca_slice_b2)
	$(call handoff_level,rca_top_b2)
	@cp $(B2_SLICE_VIEWS) $(HANDOFF_B2)/rca_slice_b2/
	@cp $(B2_TOP_LEF) $(B2_TOP_MODELS) $(HANDOFF_B2)/rca_top_b2/
	@$(foreach level,rca_slice rca_top,$(foreach mode,func shift,\
	  mv $(HANDOFF_B2)/$(level)_b2/$(level)_$(mode).sdc $(HANDOFF_B2)/$(level)_b2/$(level)_b2_$(mode).sdc;))
	@cd $(HANDOFF_B2) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff-b2: $$(find $(HANDOFF_B2) -type f | wc -l) files in $(HANDOFF_B2)"

# ============================================================================
# Sign-off
# ============================================================================

# The slice is built and judged first, its judgment beside the top's
# layout; then the top, whose levels check reads the slice's verdict, beside
# the derivative's own checks, hand-off and cases. Every step runs, and the
# target fails if any failed. SIGNOFF_FLAGS=--release applies the release
# bars, --record writes the runs' figures.
B2_SIGNOFF_LOGS := $(BUILD)/signoff_b2_logs

.PHONY: signoff-b2 signoff-b2-release signoff-slice-b2 signoff-top-b2

signoff-slice-b2: $(BUILD)/rca_slice_b2/7_final.gds $(B2_SLICE_VIEWS)
	$(call signoff_run,rca_slice_b2,$(SIGNOFF_JOBS))

signoff-top-b2: $(BUILD)/rca_top_b2/7_final.gds
	$(call signoff_run,rca_top_b2,$(SIGNOFF_JOBS))

signoff-b2: SIGNOFF_LOGS := $(B2_SIGNOFF_LOGS)
signoff-b2:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory slice-b2-gds slice-b2-views || status=1; \
	$(call side,slice_b2,$(call signoff_run,rca_slice_b2,$(SIDE_JOBS))) \
	$(call side,layouts_b2,$(MAKE) --no-print-directory top-b2-gds) \
	wait; \
	$(call side_results,slice_b2 layouts_b2); \
	$(call side,top_b2,$(call signoff_run,rca_top_b2,$(SIDE_JOBS))) \
	$(call side,checks_b2,$(MAKE) --no-print-directory -k check-base-inputs check-derived own-checks-b2 \
	  handoff-b2 view-checks-b2 check-cases-b2) \
	wait; \
	$(call side_results,top_b2 checks_b2); \
	exit $$status

signoff-b2-release:
	@$(MAKE) --no-print-directory signoff-b2 SIGNOFF_FLAGS=--release

# ============================================================================
# Documentation picture
# ============================================================================

# The derivative's routed top and slice, scaled down for the README
.PHONY: doc-picture-b2
doc-picture-b2: $(BUILD)/rca_top_b2/images/route.png $(BUILD)/rca_slice_b2/images/route.png
	@mkdir -p doc/images
	convert $(BUILD)/rca_top_b2/images/route.png -resize 640x -set comment "Generated by make doc-picture-b2 from the two-bank derivative's routed top" doc/images/rca_top_b2.png
	convert $(BUILD)/rca_slice_b2/images/route.png -resize 240x -set comment "Generated by make doc-picture-b2 from the two-bank derivative's routed slice" doc/images/rca_slice_b2.png

# ============================================================================
# Worst paths
# ============================================================================

# The five worst ends of every path group of each level alone, setup at SS
# and hold at FF, at the base's budgets, timed as the final stage times them
.PHONY: worst-paths-b2
worst_paths_b2 = echo "$(1) worst paths"; \
                 $(call b2_flow_env,$(1)) RCA_BUDGET=base PATHS_OUT=$(CHECKS)/worst_paths_b2 \
                 $(PNR) scripts/worst_paths.tcl > $(CHECKS)/worst_paths_b2/$(1).log 2>&1 \
                   || { tail -20 $(CHECKS)/worst_paths_b2/$(1).log; exit 1; }; \
                 cat $(CHECKS)/worst_paths_b2/$(1)_setup_ss.txt $(CHECKS)/worst_paths_b2/$(1)_hold_ff.txt

worst-paths-b2: $(BUILD)/rca_slice_b2/7_final.odb $(BUILD)/rca_top_b2/7_final.odb $(B2_SLICE_VIEWS)
	@mkdir -p $(CHECKS)/worst_paths_b2
	@$(call worst_paths_b2,rca_slice_b2)
	@$(call worst_paths_b2,rca_top_b2)

# ============================================================================
# Bank occupancy
# ============================================================================

# The derivative's bench on the workload run with tb/rca_bank_occupancy.sv
# added, which prints each bank's occupancy beside the random rate. The
# sign-off command's bench takes no bind, so the run is the project's own.
# Every bank must be above 0.6: a bank that takes one update in four cycles
# reads 0.5.
B2_BENCH_FILES   := $(shell python3 -c "import json; d = json.load(open('designs/rca_top_b2.json')); \
                      print(' '.join(d['files'] + d['bench']['files']))")
B2_BENCH_DEFINES := $(foreach define,$(shell python3 -c "import json; d = json.load(open('designs/rca_top_b2.json')); \
                      print(' '.join('%s=%s' % item for item in d['bench']['defines'].items()))"),$(call SIM_LIST_DEFINE,$(define)))
OCCUPANCY_FLOOR  := 0.6

# One run: $(call bank_occupancy,MONITOR,FOLDER)
define bank_occupancy
mkdir -p $(2); \
printf '%s\n' $(B2_BENCH_DEFINES) tests/four_state/rca_icg_cell.sv $(B2_BENCH_FILES) $(1) > $(2)/bench.f; \
timeout 900 $(call SIM_FOUR_STATE,$(2)/bench.f,rca_tb,1) --timescale 1ns/1ps +test=workload > $(2)/workload.log 2>&1; \
code=$$?; \
grep '^FIGURE' $(2)/workload.log; \
awk -v floor=$(OCCUPANCY_FLOOR) -v code=$$code ' \
  /^BENCH PASS/ { pass = 1 } \
  /^FIGURE random_ntf_per_cycle / { rate = $$3 } \
  /^FIGURE bank_occupancy_/ { banks++; if ($$3 < floor) low++ } \
  END { if (code != 0 || !pass || banks != 16 || low > 0 || rate < 3.92) { \
          printf "bank-occupancy: FAIL, exit %d, bench %s, %d of 16 banks reported, %d below %s, random %s\n", \
                 code, pass ? "passed" : "did not pass", banks, low, floor, rate; exit 1 } \
        printf "bank-occupancy: PASS, 16 banks above %s, random %s a cycle\n", floor, rate }' $(2)/workload.log
endef

.PHONY: bank-occupancy-b2 bank-occupancy-b2-case
bank-occupancy-b2:
	@$(call bank_occupancy,tb/rca_bank_occupancy.sv,$(CHECKS)/bank_occupancy_b2)

# The monitor with no tap bound into the SRAMs watches no bank and must fail
bank-occupancy-b2-case:
	@bash tests/cases/bank_occupancy_no_tap.sh tb/rca_bank_occupancy.sv $(CHECKS)/bank_occupancy_b2_case/no_tap.sv
	@if $(call bank_occupancy,$(CHECKS)/bank_occupancy_b2_case/no_tap.sv,$(CHECKS)/bank_occupancy_b2_case) \
	      > $(CHECKS)/bank_occupancy_b2_case.txt 2>&1; then \
	  echo "bank-occupancy-b2-case: the bad input passed"; exit 1; \
	else grep 'bank occupancy\|bank-occupancy' $(CHECKS)/bank_occupancy_b2_case/workload.log $(CHECKS)/bank_occupancy_b2_case.txt | head -3; \
	  echo "bank-occupancy-b2-case: the bad input failed, as it must"; fi

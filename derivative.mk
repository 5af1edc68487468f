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

# The base's build inputs against release 1.0.1's: every file of the
# release's commit but its records, documents and landing script
RELEASE_101     := 55fd4a8
BASE_INPUTS     := runs/base-inputs.sha256
BASE_INPUTS_OUT := ^(doc/|runs/|README\.md$$|\.ci/|scripts/ci\.sh$$|\.gitignore$$)

check-base-inputs:
	@grep -v '^#' $(BASE_INPUTS) | sha256sum --check --strict --quiet \
	  && echo "check-base-inputs: PASS, $$(grep -vc '^#' $(BASE_INPUTS)) files as in release 1.0.1"

# A list with one checksum changed must fail
check-base-inputs-case:
	@mkdir -p $(CHECKS)
	@awk '$$2 == "rtl/rca_pkg.sv" { $$0 = substr($$1, 2) substr($$1, 1, 1) "  " $$2 } { print }' $(BASE_INPUTS) \
	  > $(CHECKS)/base_inputs_case.sha256
	@if grep -v '^#' $(CHECKS)/base_inputs_case.sha256 | sha256sum --check --strict --quiet \
	      > $(CHECKS)/base_inputs_case.log 2>&1; then \
	  echo "check-base-inputs-case: the bad input passed"; exit 1; \
	else echo "check-base-inputs-case: the changed checksum failed, as it must"; fi

# Writes the list from release 1.0.1's commit, not from the working tree
base-inputs:
	@{ echo "# The base's build inputs as released in 1.0.1 (commit $(RELEASE_101)): every file of"; \
	   echo "# that commit but its records, documents and landing script. Written by make base-inputs."; \
	   git ls-tree -r --name-only $(RELEASE_101) | grep -Ev '$(BASE_INPUTS_OUT)' | while read -r file; do \
	     printf '%s  %s\n' "$$(git show $(RELEASE_101):"$$file" | sha256sum | cut -d' ' -f1)" "$$file"; \
	   done; } > $(BASE_INPUTS)
	@echo "base-inputs: $$(grep -vc '^#' $(BASE_INPUTS)) files listed from $(RELEASE_101)"

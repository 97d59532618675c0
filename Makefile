SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := place

export DESIGN_NAME := eisack
export RESULTS_DIR := build/$(DESIGN_NAME)
LOG_DIR := $(RESULTS_DIR)/logs

include tools/tools.mk
export SYNTH_THREADS PNR_THREADS

# SOURCES
# The file list is design.json's once it exists, with the package first.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/eisack_pkg.sv) $(filter-out rtl/eisack_pkg.sv,$(shell find rtl -name '*.sv' | sort))
endif
export RTL_FILES

SDC_FILES := $(wildcard constraints/*.sdc)
export SDC_FILE := constraints/func.sdc

# KIT
# Technology and cell views are the flow platform's, as sign-off reads them. Pads and SRAMs come from the kit.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAMES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(KIT_DIR)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/lef/$(name).lef)

export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
export SYNTH_LIB_FILES := $(LIB_FILES)

# STAMPS
# A stage runs again when the content of an input changes, not its date. Each stage keeps the checksums of
# its inputs in a stamp, which is rewritten only when they differ.
define stamp
@mkdir -p $(@D) $(LOG_DIR)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
.PRECIOUS: $(RESULTS_DIR)/%.stamp

# SYNTHESIS
.PHONY: synth
synth: $(RESULTS_DIR)/synth.v

$(RESULTS_DIR)/synth.stamp: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SYNTH_LIB_FILES) FORCE
	$(stamp)

$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.stamp
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/synth.log

# LAYOUT
# Each stage reads the database of the one before it and saves its own.
floorplan_INPUT := $(RESULTS_DIR)/synth.v
scan_swap_INPUT := $(RESULTS_DIR)/floorplan.odb
pdn_INPUT := $(RESULTS_DIR)/scan_swap.odb
global_place_INPUT := $(RESULTS_DIR)/pdn.odb flow/scan_stitch.tcl
detail_place_INPUT := $(RESULTS_DIR)/global_place.odb

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/timing.tcl flow/timing_check.tcl flow/supply_check.tcl \
  $(SDC_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES)

$(RESULTS_DIR)/%.stamp: $$($$*_INPUT) flow/%.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(RESULTS_DIR)/%.odb: $(RESULTS_DIR)/%.stamp
	$(PNR_RUN) flow/$*.tcl 2>&1 | tee $(LOG_DIR)/$*.log

.PHONY: floorplan scan_swap pdn global_place detail_place place
floorplan scan_swap pdn global_place detail_place: %: $(RESULTS_DIR)/%.odb
place: detail_place

# FLOORPLAN RULES
.PHONY: check_floorplan check_floorplan_fails
check_floorplan: $(RESULTS_DIR)/detail_place.odb
	CHECK_DEF=$(RESULTS_DIR)/detail_place.def $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The rules must reject a layout with an SRAM turned by 90 degrees.
check_floorplan_fails:
	@mkdir -p $(LOG_DIR)
	! CHECK_DEF=tests/cases/rotated_sram.def $(VIEWER_RUN) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_fails.log 2>&1
	grep "FAIL orientation: .* is turned by 90 degrees" $(LOG_DIR)/check_floorplan_fails.log

# PICTURE
.PHONY: picture
picture: $(RESULTS_DIR)/eisack.png

$(RESULTS_DIR)/eisack.png: $(RESULTS_DIR)/detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS_DIR)/detail_place.def PICTURE_FILE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

# EARLY SIGN-OFF
.PHONY: early
early: $(RESULTS_DIR)/global_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/global_place.def

# SIMULATION
.PHONY: sim bench

.PHONY: clean
clean:
	rm -rf $(RESULTS_DIR)

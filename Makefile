SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := place

export DESIGN_NAME := eisack
export RESULTS_DIR := build/$(DESIGN_NAME)
LOG_DIR := $(RESULTS_DIR)/logs

# The routed layout that the GDS, the hand-off views and the own checks read: the chip's own, or that of an
# ECO on it, which make signoff chooses.
LAYOUT_DIR ?= $(RESULTS_DIR)
SIGNOFF_NAME ?= $(DESIGN_NAME)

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

# The flow's constraints. Scan capture is timed only by the ECO on the released layout.
SDC_FILES := constraints/bist.sdc constraints/board.sdc constraints/func.sdc constraints/shift.sdc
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

export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
export TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export SYNTH_LIB_FILES := $(SLOW_LIB_FILES)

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
detail_place_INPUT := $(RESULTS_DIR)/global_place.odb flow/reset_tree.tcl
clock_tree_INPUT := $(RESULTS_DIR)/detail_place.odb
global_route_INPUT := $(RESULTS_DIR)/clock_tree.odb
detail_route_INPUT := $(RESULTS_DIR)/global_route.odb
eco_INPUT := $(RESULTS_DIR)/detail_route.odb

FLOW_COMMON := tools/tools.mk flow/settings.tcl flow/libraries.tcl flow/timing.tcl flow/timing_check.tcl flow/supply_check.tcl \
  flow/reset_report.tcl $(SDC_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

# The stages are named in full, since make would not chain one pattern rule through several stages.
STAGES := floorplan scan_swap pdn global_place detail_place clock_tree global_route detail_route

$(foreach stage,$(STAGES) eco,$(RESULTS_DIR)/$(stage).stamp): $(RESULTS_DIR)/%.stamp: $$($$*_INPUT) \
  flow/%.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(foreach stage,$(STAGES),$(RESULTS_DIR)/$(stage).odb): $(RESULTS_DIR)/%.odb: $(RESULTS_DIR)/%.stamp
	$(PNR_RUN) flow/$*.tcl 2>&1 | tee $(LOG_DIR)/$*.log

# The ECO on the routed database ends the layout with the filled database, its DEF and the final netlist.
FINAL_FILES := $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v

$(FINAL_FILES) &: $(RESULTS_DIR)/eco.stamp
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log

$(RESULTS_DIR)/global_route.odb $(RESULTS_DIR)/detail_route.odb $(FINAL_FILES): private PNR_THREADS := $(ROUTE_THREADS)

.PHONY: floorplan scan_swap pdn global_place detail_place place clock_tree global_route detail_route eco route
$(STAGES): %: $(RESULTS_DIR)/%.odb
place: detail_place
eco: $(RESULTS_DIR)/final.odb
route: eco

# FLOORPLAN RULES
.PHONY: check_floorplan check_floorplan_fails
check_floorplan: $(RESULTS_DIR)/detail_place.odb
	CHECK_DEF=$(RESULTS_DIR)/detail_place.def $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The same rules on the routed chip, with the utilization of the final layout.
.PHONY: check_routed
check_routed: $(LAYOUT_DIR)/final.def
	CHECK_ROUTED=1 CHECK_DEF=$< $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_routed.log

# The rules must reject a layout with an SRAM turned by 90 degrees.
check_floorplan_fails:
	@mkdir -p $(LOG_DIR)
	! CHECK_DEF=tests/cases/rotated_sram.def $(VIEWER_RUN) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_fails.log 2>&1
	grep "FAIL orientation: .* is turned by 90 degrees" $(LOG_DIR)/check_floorplan_fails.log

# GDS
# The layout's cells, pads, bond pads and SRAMs are streamed from the platform's and the kit's GDS. The seal
# ring comes from the kit's own script, which takes the ring's width along y and its height along x. Fill
# goes into the top cell, and the last write leaves the dates out of the stream, so that the same layout
# gives the same bytes and its checksum names it.
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(name).gds)
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
die_size = $(shell awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' \
  $(1)/final.def)

.PHONY: gds
gds: $(LAYOUT_DIR)/$(DESIGN_NAME).gds

# Any layout folder with a final DEF, the chip's or an ECO's
.PRECIOUS: %/gds.stamp
%/gds.stamp: %/final.def flow/gds.py flow/fill.py scripts/gds_repeatable.py $(GDS_FILES) $(TECH_LEF) $(SC_LEF) \
  $(ADDITIONAL_LEFS) FORCE
	$(stamp)

%/$(DESIGN_NAME).gds: %/gds.stamp
	RESULTS_DIR=$* $(LAYOUT_EDITOR_RUN) -r flow/gds.py -rd output=$*/streamed.gds 2>&1 | tee $(LOG_DIR)/gds_$(notdir $*).log
	$(LAYOUT_EDITOR_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$*/streamed.gds \
	  -rd width=$(word 2,$(call die_size,$*)) -rd height=$(word 1,$(call die_size,$*)) -rd output=$*/sealed.gds 2>&1 | \
	  tee -a $(LOG_DIR)/gds_$(notdir $*).log
	$(LAYOUT_EDITOR_RUN) -r flow/fill.py -rd input=$*/sealed.gds -rd output=$*/filled.gds 2>&1 | \
	  tee -a $(LOG_DIR)/gds_$(notdir $*).log
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_repeatable.py -rd input=$*/filled.gds -rd output=$@ 2>&1 | \
	  tee -a $(LOG_DIR)/gds_$(notdir $*).log

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session of their own, with that corner's libraries alone. The
# corners' capacitance factors are sign-off's, max RC at the slow corner and min RC at the fast one.
export HANDOFF_DIR := $(LAYOUT_DIR)/handoff
CORNER_NAMES := slow typ fast
CAPACITANCE_FACTOR_slow := 1.12
CAPACITANCE_FACTOR_typ := 1
CAPACITANCE_FACTOR_fast := 0.88
MODE_NAMES := func bist shift
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  $(foreach corner,$(CORNER_NAMES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(MODE_NAMES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(LAYOUT_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(LAYOUT_DIR)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(LAYOUT_DIR) $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract.log

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef &: $(LAYOUT_DIR)/final.odb flow/timing_model.tcl \
  constraints/func.sdc constraints/board.sdc
	@mkdir -p $(@D)
	RESULTS_DIR=$(LAYOUT_DIR) CORNER=$* CAPACITANCE_FACTOR=$(CAPACITANCE_FACTOR_$*) $(PNR_RUN) flow/timing_model.tcl \
	  2>&1 | tee $(LOG_DIR)/timing_model_$*.log

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef flow/mode_constraints.tcl $(SDC_FILES) \
  constraints/%.sdc
	RESULTS_DIR=$(LAYOUT_DIR) MODE=$* $(PNR_RUN) flow/mode_constraints.tcl 2>&1 | tee $(LOG_DIR)/mode_constraints_$*.log

# PICTURES
.PHONY: picture picture_routed
picture: $(RESULTS_DIR)/eisack.png
picture_routed: $(LAYOUT_DIR)/eisack_routed.png

$(RESULTS_DIR)/eisack.png: $(RESULTS_DIR)/detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS_DIR)/detail_place.def PICTURE_FILE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

$(LAYOUT_DIR)/eisack_routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_WIRES=1 PICTURE_FILE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | \
	  tee $(LOG_DIR)/picture_routed.log

# ROUTING USE
# Share of the Metal2 to Metal4 tracks that the global routes use over the one-cycle loops, below the straps
# and in the whole core, from the database of the global route stage.
.PHONY: route_usage
route_usage: $(RESULTS_DIR)/global_route.odb scripts/route_usage.tcl
	@mkdir -p $(LOG_DIR)
	ROUTE_DB=$< $(PNR_RUN) scripts/route_usage.tcl 2>&1 | tee $(LOG_DIR)/route_usage.log

# EARLY SIGN-OFF
.PHONY: early
early: $(RESULTS_DIR)/global_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/global_place.def

# SIMULATION
.PHONY: sim bench

.PHONY: clean
clean:
	rm -rf $(RESULTS_DIR)

include checks.mk
include sequences.mk
include handoff.mk
include droop.mk
include eco/eco.mk
include atpg/atpg.mk

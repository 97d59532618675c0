# SUPPLY DROOP
# The die's supply model before and after the decoupling fill, driven by the power virus through the package.
DROOP_BEFORE_DIR ?= build/eisack_eco2
DROOP_AFTER_DIR ?= build/eisack_eco3
DROOP_DIR ?= $(DROOP_AFTER_DIR)/droop
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
DROOP_ACTIVITY_DIR = $(DROOP_DIR)/activity
DROOP_RUN = OMP_NUM_THREADS=1 python3 scripts/droop.py --liberty $(SLOW_LIB_FILES) --sdc $(SDC_FILE) \
  --kit $(PDK_ROOT)/ihp-sg13g2 --jobs 4

# ACTIVITY
# The virus runs on the RTL with the kit's SRAM models. The pads are reduced to wires because the kit's pad
# models have the pad as an inout, which Verilator cannot drive from the bench.
DROOP_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DROOP_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/verilog/$(name).v) scripts/droop_pads.sv

$(DROOP_ACTIVITY_DIR)/toggles.tsv: $(RTL_FILES) $(DROOP_BENCH_FILES) $(DROOP_MODELS) scripts/droop_activity.cpp
	@mkdir -p $(@D)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --cc --exe --build -j 4 --vpi --public-flat-rw \
	  --prefix Vbench --top-module eisack_tb -o activity --Mdir $(@D)/obj -Itb -Irtl \
	  $(DROOP_MODELS) $(RTL_FILES) $(DROOP_BENCH_FILES) scripts/droop_activity.cpp > $(@D)/build.log 2>&1
	cd $(@D) && ./obj/activity +test=virus +toggles=toggles.tsv.new > run.log 2>&1
	grep -qx "BENCH PASS" $(@D)/run.log
	mv -f $@.new $@

# ANALYSIS
.PHONY: droop droop_fails droop_handoff
droop: $(DROOP_ACTIVITY_DIR)/toggles.tsv scripts/droop.py tools/glitch_spice.py
	@mkdir -p $(LOG_DIR)
	$(DROOP_RUN) --before $(DROOP_BEFORE_DIR) --after $(DROOP_AFTER_DIR) --signoff $(SIGNOFF_DIR) \
	  --activity $(DROOP_ACTIVITY_DIR)/toggles.tsv --activity-log $(DROOP_ACTIVITY_DIR)/run.log \
	  --out $(DROOP_DIR) 2>&1 | tee $(LOG_DIR)/droop.log
	grep -q "^DROOP DONE" $(LOG_DIR)/droop.log

# The short current file holds the first five cycles of one that make droop wrote (head -n 82). The second
# case is a before layout without its DEF.
droop_fails: scripts/droop.py
	@rm -rf $(LOG_DIR)/droop_bad && mkdir -p $(LOG_DIR)/droop_bad/before
	! $(DROOP_RUN) --before $(DROOP_BEFORE_DIR) --after $(DROOP_BEFORE_DIR) --signoff $(SIGNOFF_DIR) \
	  --activity $(DROOP_ACTIVITY_DIR)/toggles.tsv --activity-log $(DROOP_ACTIVITY_DIR)/run.log \
	  --current tests/cases/droop/virus_current_short.csv --out $(LOG_DIR)/droop_bad > $(LOG_DIR)/droop_fails.log 2>&1
	cat $(LOG_DIR)/droop_fails.log
	grep -qx "DROOP FAIL: tests/cases/droop/virus_current_short.csv: current ends at 42.6 ns, the run needs 128429.5 ns" \
	  $(LOG_DIR)/droop_fails.log
	! $(DROOP_RUN) --before $(LOG_DIR)/droop_bad/before --after $(DROOP_AFTER_DIR) --signoff $(SIGNOFF_DIR) \
	  --activity $(DROOP_ACTIVITY_DIR)/toggles.tsv --activity-log $(DROOP_ACTIVITY_DIR)/run.log \
	  --out $(LOG_DIR)/droop_bad > $(LOG_DIR)/droop_fails_def.log 2>&1
	cat $(LOG_DIR)/droop_fails_def.log
	grep -qx "DROOP FAIL: layout file $(LOG_DIR)/droop_bad/before/final.def is missing or empty" \
	  $(LOG_DIR)/droop_fails_def.log

droop_handoff:
	@mkdir -p $(HANDOFF_DIR)
	cp $(DROOP_DIR)/eisack_die.sp $(HANDOFF_DIR)/eisack_die.sp
	cp $(DROOP_DIR)/virus_current.csv $(HANDOFF_DIR)/eisack_virus_current.csv
	cp $(DROOP_DIR)/eisack_droop.txt $(HANDOFF_DIR)/eisack_droop.txt

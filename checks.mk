include tools/equiv.mk
include tools/sim.mk

# NETLISTS FROM THE LAYOUT
$(RESULTS_DIR)/netlist/%.v: $(RESULTS_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(LOG_DIR)/netlist_$*.log

# RESET FROM UNKNOWN
# The RTL and the synthesized netlist start from X, and no control output may stay unknown after reset.
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv

.PHONY: reset_x reset_x_fails
reset_x: $(RESULTS_DIR)/synth.v $(RESET_X_BENCH)
	@mkdir -p $(LOG_DIR)
	$(call simulate,reset_x_tb,$(RTL_FILES) $(RESET_X_BENCH)) 2>&1 | tee $(LOG_DIR)/reset_x_rtl.log
	grep -q "RESET X PASS" $(LOG_DIR)/reset_x_rtl.log
	$(call simulate,reset_x_tb,$(RESULTS_DIR)/synth.v $(RESET_X_BENCH)) 2>&1 | tee $(LOG_DIR)/reset_x_synth.log
	grep -q "RESET X PASS" $(LOG_DIR)/reset_x_synth.log

# Without a reset the outputs must be found unknown.
reset_x_fails: $(RESULTS_DIR)/synth.v $(RESET_X_BENCH)
	@mkdir -p $(LOG_DIR)
	! $(call simulate,reset_x_tb,$(RESULTS_DIR)/synth.v $(RESET_X_BENCH)) +no_reset > $(LOG_DIR)/reset_x_fails.log 2>&1
	grep "RESET X FAIL" $(LOG_DIR)/reset_x_fails.log

# SCAN SHIFT
# The chains are traced in the netlist of the detailed placement, or in the final netlist at sign-off, and
# the flush test written from the trace is replayed on the same netlist strobe by strobe.
SCAN_DIR = $(RESULTS_DIR)/scan
SCAN_NETLIST = $(RESULTS_DIR)/netlist/detail_place.v
SCAN_BENCH := tests/scan/scan_shift_tb.sv

$(SCAN_DIR)/chains.txt $(SCAN_DIR)/vectors.txt &: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D) $(LOG_DIR)
	python3 scripts/scan_chains.py $< --table $(SCAN_DIR)/chains.txt --vectors $(SCAN_DIR)/vectors.txt 2>&1 | \
	  tee $(LOG_DIR)/scan_chains.log

# The table and vectors of the final netlist join the hand-off views once the replay has passed.
SCAN_HANDOFF = $(filter $(LAYOUT_DIR)/final.v,$(SCAN_NETLIST))

.PHONY: scan_shift scan_shift_fails
scan_shift: $(SCAN_DIR)/vectors.txt $(SCAN_BENCH)
	$(call simulate,scan_shift_tb,$(SCAN_NETLIST) $(SCAN_BENCH)) +vectors=$< 2>&1 | tee $(LOG_DIR)/scan_shift.log
	grep -q "SCAN SHIFT PASS" $(LOG_DIR)/scan_shift.log
	$(if $(SCAN_HANDOFF),mkdir -p $(HANDOFF_DIR))
	$(if $(SCAN_HANDOFF),cp $(SCAN_DIR)/chains.txt $(HANDOFF_DIR)/eisack_scan_chains.txt)
	$(if $(SCAN_HANDOFF),cp $(SCAN_DIR)/vectors.txt $(HANDOFF_DIR)/eisack_scan_vectors.txt)

# A copy of the netlist with the scan input of the middle flop of chain 2 left open must fail the trace, and
# the vectors of the intact netlist must fail on chain 2 alone.
$(SCAN_DIR)/cut.v: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --cut 2 $@ > /dev/null

scan_shift_fails: $(SCAN_DIR)/cut.v $(SCAN_DIR)/vectors.txt $(SCAN_BENCH)
	! python3 scripts/scan_chains.py $< > $(LOG_DIR)/scan_chains_fails.log 2>&1
	grep "FAIL chain 2: .* reaches nothing" $(LOG_DIR)/scan_chains_fails.log
	! $(call simulate,scan_shift_tb,$< $(SCAN_BENCH)) +vectors=$(SCAN_DIR)/vectors.txt > $(LOG_DIR)/scan_shift_fails.log 2>&1
	grep -m 1 -E "^FAIL chain 2, cycle [0-9]+: tx_data\[2\]" $(LOG_DIR)/scan_shift_fails.log
	! grep -E "^FAIL chain ([013-9]|1[0-5])," $(LOG_DIR)/scan_shift_fails.log

# CLOCK BUFFER IR DROP
# The static drop at every cell of the clock trees, from the voltage files of the sign-off run.
CLOCK_IR_DEF ?= $(LAYOUT_DIR)/final.def
CLOCK_IR_DIR ?= build/signoff/$(SIGNOFF_NAME)/ir
CLOCK_IR_LIMIT_MV := 12.96

.PHONY: clock_ir clock_ir_fails
clock_ir:
	@mkdir -p $(LOG_DIR)
	python3 scripts/check_clock_ir.py --def $(CLOCK_IR_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --voltages $(CLOCK_IR_DIR) --supply 1.08 --limit-mv $(CLOCK_IR_LIMIT_MV) 2>&1 | tee $(LOG_DIR)/clock_ir.log

# A hand-written tree with one buffer 14.2 mV below the supply must fail. Its data buffer drops more but is
# no part of the tree.
clock_ir_fails:
	@mkdir -p $(LOG_DIR)
	! python3 scripts/check_clock_ir.py --def tests/cases/clock_ir/tree.def --lef $(SC_LEF) \
	  --voltages tests/cases/clock_ir --supply 1.08 --limit-mv $(CLOCK_IR_LIMIT_MV) > $(LOG_DIR)/clock_ir_fails.log 2>&1
	grep "FAIL clkbuf_1_0_0_clk .* 14.2 mV" $(LOG_DIR)/clock_ir_fails.log
	! grep u_data_buffer $(LOG_DIR)/clock_ir_fails.log

# FAULTY MEMORY
# March C- with one stuck bit in a capture and in a pattern memory, which BIST_STATUS must name.
.PHONY: bist_fault
bist_fault:
	@mkdir -p $(LOG_DIR)
	BUILD=$(RESULTS_DIR)/bist_fault tests/bist_fault/run.sh 2>&1 | tee $(LOG_DIR)/bist_fault.log

# ARRAY INDICES
# Four reads of 12-entry arrays that synthesis reports as possibly past the end, checked in every bench run
# by binds that sign-off's bench may not hold, after each check is seen to stop a run on stubs.
.PHONY: index_checks
index_checks:
	@mkdir -p $(LOG_DIR)
	BUILD=$(RESULTS_DIR)/index_checks tests/cases/index_checks/run.sh 2>&1 | tee $(LOG_DIR)/index_checks.log

# RECEIVER GLITCH
# The glitch that the reset and test-control pins tolerate, simulated on the kit's cell netlists at the slow
# and fast corners, for the specification's noise target. It runs outside CI, in about four minutes.
.PHONY: receiver_glitch
receiver_glitch:
	@mkdir -p $(LOG_DIR)
	python3 scripts/receiver_glitch.py $(RESULTS_DIR)/receiver_glitch -j 4 2>&1 | tee $(LOG_DIR)/receiver_glitch.log

# PATTERN REPLAY
# The stuck-at patterns are replayed on the final netlist through the pins, and every strobe is compared.
# REPLAY_SELECT takes the bench's +first=N, +count=M and +every=K. Left empty, it selects every pattern,
# or every Kth pattern over the whole file when all of them would take more than about 30 minutes.
REPLAY_DIR = $(LAYOUT_DIR)/pattern_replay
REPLAY_NETLIST ?= $(LAYOUT_DIR)/final.v
REPLAY_PATTERNS ?= $(LAYOUT_DIR)/atpg/eisack_scan_patterns.txt
REPLAY_FAULTS ?= $(dir $(REPLAY_PATTERNS))atpg_faults.txt
REPLAY_SELECT ?=
REPLAY_BENCH := tests/pattern_replay/pattern_replay_tb.sv

# All 4,986 patterns of the first full file took 18.6 minutes with 4 threads (0.22 s a pattern), so 6,000
# patterns leave some margin for a busier machine within 30 minutes.
REPLAY_LIMIT := 6000

.PHONY: pattern_replay pattern_replay_fails
pattern_replay: $(REPLAY_NETLIST) $(REPLAY_PATTERNS) $(REPLAY_BENCH)
	@mkdir -p $(REPLAY_DIR)
	@: > $(REPLAY_DIR)/pattern_replay.log; \
	count=$$(awk '$$1 == "patterns" { print $$2; exit }' $(REPLAY_PATTERNS)); \
	select="$(REPLAY_SELECT)"; \
	if [ -z "$$select" ] && [ "$${count:-0}" -gt $(REPLAY_LIMIT) ]; then \
	  select="+every=$$(( (count + $(REPLAY_LIMIT) - 1) / $(REPLAY_LIMIT) ))"; \
	  echo "sample of the $$count patterns, $$select, since all of them would take more than 30 minutes" | \
	    tee $(REPLAY_DIR)/pattern_replay.log; \
	fi; \
	echo "$(call simulate,pattern_replay_tb,$(REPLAY_NETLIST) $(REPLAY_BENCH)) +patterns=$(REPLAY_PATTERNS) $$select"; \
	$(call simulate,pattern_replay_tb,$(REPLAY_NETLIST) $(REPLAY_BENCH)) +patterns=$(REPLAY_PATTERNS) $$select \
	  2>&1 | tee -a $(REPLAY_DIR)/pattern_replay.log
	grep -q "PATTERN REPLAY PASS" $(REPLAY_DIR)/pattern_replay.log

# One stuck-at fault planted in a copy of the netlist must fail the pattern that the fault list of the pattern
# generation names as its first detection. The default is the detected fault whose first detection comes
# last, the hardest that the patterns reach, so the case follows each new netlist. FAULT_INSTANCE, FAULT_PIN
# and FAULT_VALUE name another one; a dollar sign in an instance name is then doubled on the command line.
FAULT_INSTANCE ?=
FAULT_PIN ?=
FAULT_VALUE ?=

pattern_replay_fails: $(REPLAY_NETLIST) $(REPLAY_PATTERNS) $(REPLAY_FAULTS) $(REPLAY_BENCH) scripts/plant_fault.py
	@mkdir -p $(REPLAY_DIR)
	read -r instance pin value pattern < <(awk -v instance='$(FAULT_INSTANCE)' -v pin='$(FAULT_PIN)' \
	  -v value='$(FAULT_VALUE)' 'BEGIN {best = -1} $$4 == "detected" && $$6 ~ /^[0-9]+$$/ \
	  && (instance == "" || ($$1 == instance && $$2 == pin && $$3 == value)) && $$6 + 0 > best \
	  {best = $$6 + 0; found = $$1 " " $$2 " " $$3 " " $$6} END {print found}' $(REPLAY_FAULTS)); \
	test -n "$$pattern" || { echo "FAIL the fault list has no detected fault $(FAULT_INSTANCE)/$(FAULT_PIN)/$(FAULT_VALUE)"; exit 1; }; \
	python3 scripts/plant_fault.py $(REPLAY_NETLIST) $(REPLAY_DIR)/fault.v --instance "$$instance" \
	  --pin "$$pin" --value "$$value" 2>&1 | tee $(REPLAY_DIR)/pattern_replay_fails.log; \
	echo "first detected by pattern $$pattern" | tee -a $(REPLAY_DIR)/pattern_replay_fails.log; \
	! $(call simulate,pattern_replay_tb,$(REPLAY_DIR)/fault.v $(REPLAY_BENCH)) +patterns=$(REPLAY_PATTERNS) \
	  +first=$$pattern +count=1 >> $(REPLAY_DIR)/pattern_replay_fails.log 2>&1; \
	grep -E "^FAIL pattern $$pattern (unload|measure) " $(REPLAY_DIR)/pattern_replay_fails.log

# FUNCTION
# The sign-off command's own checks of the RTL and the bench, each run in a folder of its own since a run
# empties its folder first. Coverage joins them from the RTL freeze on.
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := function global_place equiv equiv_fails early detail_place check_floorplan check_floorplan_fails \
  reset_x reset_x_fails scan_shift scan_shift_fails clock_ir_fails bist_fault pad_order_fails ir_split_fails \
  index_checks bench_four_state atpg_case atpg_case_fails

.PHONY: ci
ci:
	@mkdir -p $(LOG_DIR)
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# GLITCH ANALYSIS
# Coupling glitches on every net at risk and every clock net, on the extracted wires of a layout at the slow
# and the fast corner. A corner's parasitics are the extraction with that corner's capacitance factor, the
# same factors as in sign-off's corner parasitics. The router's timer gives each corner's slews and each
# mode's constants, one session each. A net passes at 0.40 of the supply at every receiving pin.
GLITCH_DIR ?= $(LAYOUT_DIR)/glitch
GLITCH_CORNERS := slow fast
GLITCH_MODES := func bist shift capture
GLITCH_C_FACTOR_slow := $(CAPACITANCE_FACTOR_slow)
GLITCH_C_FACTOR_fast := $(CAPACITANCE_FACTOR_fast)
GLITCH_LIBERTY_slow = $(SLOW_LIB_FILES)
GLITCH_LIBERTY_fast = $(FAST_LIB_FILES)
GLITCH_WORKERS := 4
GLITCH_RUN = python3 scripts/glitch.py --timing $(GLITCH_DIR) --modes $(GLITCH_MODES) --board eco/board.sdc \
  --kit $(PDK_ROOT)/ihp-sg13g2 --workers $(GLITCH_WORKERS)

.PHONY: glitch glitch_timing glitch_fails glitch_compare glitch_handoff
glitch_timing: PNR_THREADS := 1
glitch_timing: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef eco/glitch_timing.tcl eco/at_risk.tcl
	@mkdir -p $(GLITCH_DIR) $(LOG_DIR)
	$(foreach corner,$(GLITCH_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(GLITCH_C_FACTOR_$(corner)) PF/' \
	  $(LAYOUT_DIR)/final.spef > $(GLITCH_DIR)/final_$(corner).spef && \
	  grep -qx '\*C_UNIT $(GLITCH_C_FACTOR_$(corner)) PF' $(GLITCH_DIR)/final_$(corner).spef &&) true
	rm -f $(GLITCH_DIR)/victims.tsv $(GLITCH_DIR)/*_*.tsv $(GLITCH_DIR)/*_*.log
	@status=0; pids=""; \
	$(foreach corner,$(GLITCH_CORNERS),$(foreach mode,$(GLITCH_MODES), \
	  GLITCH_CORNER=$(corner) GLITCH_MODE=$(mode) GLITCH_DB=$(LAYOUT_DIR)/final.odb \
	  GLITCH_SPEF=$(GLITCH_DIR)/final_$(corner).spef GLITCH_OUT=$(GLITCH_DIR)/$(corner)_$(mode).tsv \
	  $(if $(filter slow_func,$(corner)_$(mode)),GLITCH_VICTIMS=$(GLITCH_DIR)/victims.tsv) \
	  $(PNR_RUN) eco/glitch_timing.tcl \
	  > $(GLITCH_DIR)/$(corner)_$(mode).log 2>&1 & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(GLITCH_DIR)/*_*.log; do grep -q "^GLITCH TIMING" $$log || { echo "no table in $$log"; status=1; }; done; \
	test $$(wc -l < $(GLITCH_DIR)/victims.tsv) -gt 1 || { echo "no victims"; status=1; }; \
	test $$status -eq 0

glitch: glitch_timing scripts/glitch.py tools/glitch_spice.py
	@status=0; pids=""; \
	$(foreach corner,$(GLITCH_CORNERS),$(GLITCH_RUN) --spef $(GLITCH_DIR)/final_$(corner).spef --corner $(corner) \
	  --liberty $(GLITCH_LIBERTY_$(corner)) --work $(GLITCH_DIR)/work --report $(GLITCH_DIR)/$(corner).json \
	  > $(GLITCH_DIR)/$(corner).txt 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(GLITCH_CORNERS),$(GLITCH_DIR)/$(corner).txt) | tee $(LOG_DIR)/glitch.log; \
	test $$status -eq 0

# The failing case is a copy of the fast corner's parasitics in which the coupling of one scan_en net to its
# largest aggressor is fifteen times as large. The net is the scan_en net with the largest bound in the fast
# corner's report, unless GLITCH_CASE_NET and GLITCH_CASE_AGGRESSOR name another pair. That net alone must fail.
GLITCH_CASE_NET ?=
GLITCH_CASE_AGGRESSOR ?=
GLITCH_CASE_FACTOR := 15
glitch_fails: scripts/spef_raise.py scripts/glitch.py tools/glitch_spice.py
	@mkdir -p $(LOG_DIR)
	read -r net aggressor < <(python3 -c 'import json, sys; nets = [net for net in json.load(open(sys.argv[1]))["nets"] \
	  if net["group"] == "pad scan_en" and net["aggressors"]]; worst = max(nets, key=lambda net: net["bound"]); \
	  print(worst["net"], max(worst["aggressors"], key=lambda entry: entry[1])[0])' $(GLITCH_DIR)/fast.json); \
	if [ -n "$(GLITCH_CASE_NET)" ]; then net='$(GLITCH_CASE_NET)'; aggressor='$(GLITCH_CASE_AGGRESSOR)'; fi; \
	test -n "$$net" && test -n "$$aggressor"; \
	echo "raised coupling: $$net to $$aggressor"; \
	python3 scripts/spef_raise.py $(GLITCH_DIR)/final_fast.spef --net "$$net" \
	  --aggressor "$$aggressor" --factor $(GLITCH_CASE_FACTOR) --out $(GLITCH_DIR)/raised_fast.spef; \
	! $(GLITCH_RUN) --spef $(GLITCH_DIR)/raised_fast.spef --corner fast --liberty $(GLITCH_LIBERTY_fast) \
	  --nets "$$net" --work $(GLITCH_DIR)/work_raised --report $(GLITCH_DIR)/raised.json \
	  > $(LOG_DIR)/glitch_fails.log 2>&1
	cat $(LOG_DIR)/glitch_fails.log
	grep -qx "GLITCH FAIL fast: 1 net(s) over 0.4 of the supply" $(LOG_DIR)/glitch_fails.log

# The router's coupling estimate under the constraints of the layout's own release, without the board's
# drivers, set beside the analysis net by net. It runs after make glitch on the same layout.
glitch_compare: NOISE_SDC :=
glitch_compare: scripts/glitch_compare.py scripts/glitch.py tools/glitch_spice.py
	@mkdir -p $(LOG_DIR)
	NOISE_DB=$(LAYOUT_DIR)/final.odb NOISE_SPEF=$(LAYOUT_DIR)/final.spef NOISE_LIST_FILE=$(GLITCH_DIR)/estimate.tsv \
	  $(NOISE_RUN) > $(LOG_DIR)/glitch_estimate.log 2>&1 || true
	grep -E "^NOISE (PASS|FAIL)" $(LOG_DIR)/glitch_estimate.log
	names=$$(python3 scripts/glitch_compare.py --estimate $(GLITCH_DIR)/estimate.tsv \
	  --victims $(GLITCH_DIR)/victims.tsv --list) && test -n "$$names" && \
	$(foreach corner,$(GLITCH_CORNERS),{ $(GLITCH_RUN) --spef $(GLITCH_DIR)/final_$(corner).spef --corner $(corner) \
	  --liberty $(GLITCH_LIBERTY_$(corner)) --nets $$names --work $(GLITCH_DIR)/work_flagged \
	  --report $(GLITCH_DIR)/flagged_$(corner).json > $(GLITCH_DIR)/flagged_$(corner).txt 2>&1 || test $$? -eq 1; } &&) true
	python3 scripts/glitch_compare.py --estimate $(GLITCH_DIR)/estimate.tsv \
	  --reports $(foreach corner,$(GLITCH_CORNERS),$(GLITCH_DIR)/$(corner).json) \
	  --peaks $(foreach corner,$(GLITCH_CORNERS),$(GLITCH_DIR)/flagged_$(corner).json) --table $(GLITCH_DIR)/compare.txt

glitch_handoff:
	@mkdir -p $(HANDOFF_DIR)
	cat $(foreach corner,$(GLITCH_CORNERS),$(GLITCH_DIR)/$(corner).txt) > $(HANDOFF_DIR)/$(DESIGN_NAME)_glitch.txt

# SIGN-OFF
# make signoff builds the chip from a clean checkout to GDS, applies the noise ECO, the scan capture ECO, the
# decap ECO, the spare ECO and the ring ECO, and signs off the ring ECO's layout: the sign-off run of its
# configuration, the project's own checks on its layout, the spare check, the decaps' rails and Metal1
# spacing, the noise check, the TopMetal2 space beside wide lines, the clock-cell drop, the stuck-at patterns
# with their replay, the bench in four states, the hand-off package from its database, an XOR of the streams
# before and after the ring ECO by layer, the glitch analysis, and the supply droop before and after the ring
# ECO with the die model in the package. Each own check has its failing case. make signoff_chip signs off the
# chip's own layout with its configuration. The own checks run even when the sign-off run fails, each failing
# case runs even when its check fails, and a target fails if either did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
ECO2_MODES := func bist shift capture

.PHONY: signoff signoff_chip signoff_layout
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff_layout LAYOUT_DIR=$(ECO5_DIR) SIGNOFF_NAME=$(ECO5_NAME) \
	  MODE_NAMES="$(ECO2_MODES)" || status=1; \
	$(MAKE) --no-print-directory -k spare_check_fails spare_check LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k decap_check decap_check_fails LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k noise_check noise_check_fails LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k wide_space wide_space_fails LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k clock_ir LAYOUT_DIR=$(ECO5_DIR) SIGNOFF_NAME=$(ECO5_NAME) || status=1; \
	$(MAKE) --no-print-directory -k scan_test LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k bench_four_state || status=1; \
	$(MAKE) --no-print-directory -k eco5_xor || status=1; \
	$(MAKE) --no-print-directory -k glitch glitch_fails glitch_handoff LAYOUT_DIR=$(ECO5_DIR) || status=1; \
	$(MAKE) --no-print-directory -k droop droop_fails droop_handoff LAYOUT_DIR=$(ECO5_DIR) SIGNOFF_NAME=$(ECO5_NAME) \
	  DROOP_BEFORE_DIR=$(ECO4_DIR) DROOP_AFTER_DIR=$(ECO5_DIR) || status=1; \
	exit $$status

signoff_chip: signoff_layout

signoff_layout: gds handoff
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock_ir reset_x check_floorplan check_routed bist_replay bist_replay_fails \
	  || status=1; \
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_DIR=$(LAYOUT_DIR)/scan_final \
	  || status=1; \
	$(MAKE) --no-print-directory handoff_reports || status=1; \
	exit $$status

# FOUR-STATE BENCH
# Every bench run in the four-state simulator on the RTL, one at a time, each with a log of its own. A run
# passes on BENCH PASS and a zero exit, since a failed $error check leaves the bench's own verdict alone.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TESTS := $(patsubst +test=%,%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))'))
BENCH_FOUR_STATE_DIR ?= $(RESULTS_DIR)/bench_four_state

.PHONY: bench_four_state
bench_four_state:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	test -n "$(BENCH_FILES)" && test -n "$(BENCH_TESTS)"
	@failed=0; for name in $(BENCH_TESTS); do \
	  log=$(BENCH_FOUR_STATE_DIR)/$$name.log; start=$$(date +%s%N); status=0; \
	  $(call simulate,eisack_tb,$(RTL_FILES) $(BENCH_FILES)) +test=$$name > $$log 2>&1 || status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  cycles=$$(sed -n 's/^\[[0-9]*\] cycles \([0-9]*\),.*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$name: $$result, $${cycles:-no} cycles, $$((took / 10)).$$((took % 10)) s, exit $$status"; \
	  grep -m 5 "BENCH FAIL" $$log || true; \
	done; \
	echo "$$failed of $(words $(BENCH_TESTS)) runs failed"; \
	test $$failed -eq 0

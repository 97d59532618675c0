# STUCK-AT PATTERNS
# The capture patterns of the scan test, from the routed netlist and its chains. The simulator is built with
# g++ and the SAT solver comes from a pinned Python package in a virtual environment of the build folder.
ATPG_NETLIST ?= $(LAYOUT_DIR)/final.v
ATPG_CHAINS ?= $(dir $(ATPG_NETLIST))scan_final/chains.txt
ATPG_VECTORS ?= $(dir $(ATPG_CHAINS))vectors.txt
ATPG_DIR ?= $(LAYOUT_DIR)/atpg
ATPG_THREADS ?= 4
ATPG_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_BUILD := build/atpg
ATPG_PYTHON := $(ATPG_BUILD)/venv/bin/python
ATPG_SIMULATOR := $(ATPG_BUILD)/faultsim
ATPG_SOURCES := atpg/atpg.py atpg/circuit.py atpg/faults.py atpg/sat.py scripts/scan_chains.py
ATPG_CASE := tests/cases/atpg
ATPG_RUN = $(ATPG_PYTHON) atpg/atpg.py --liberty $(ATPG_LIBERTY) --simulator $(ATPG_SIMULATOR) --threads $(ATPG_THREADS)

$(ATPG_SIMULATOR): atpg/faultsim.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# The environment is made again when the pinned versions change.
$(ATPG_BUILD)/venv/stamp: atpg/requirements.txt
	@mkdir -p $(@D)
	rm -rf $(ATPG_BUILD)/venv
	python3 -m venv $(ATPG_BUILD)/venv
	$(ATPG_BUILD)/venv/bin/pip install --quiet -r $<
	touch $@

.PHONY: patterns atpg_case atpg_case_fails
patterns: $(ATPG_SIMULATOR) $(ATPG_BUILD)/venv/stamp $(ATPG_SOURCES) $(ATPG_NETLIST) $(ATPG_CHAINS)
	@mkdir -p $(ATPG_DIR)
	$(ATPG_RUN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --vectors $(ATPG_VECTORS) --dir $(ATPG_DIR) \
	  --early 64 2>&1 | tee $(ATPG_DIR)/atpg.log
	test -s $(ATPG_DIR)/eisack_scan_patterns.txt

# A small netlist with two chains, a memory, a redundant gate and a spare group must give the class counts
# written beside it.
atpg_case: $(ATPG_SIMULATOR) $(ATPG_BUILD)/venv/stamp $(ATPG_SOURCES)
	@mkdir -p $(ATPG_BUILD)/case
	$(ATPG_RUN) --netlist $(ATPG_CASE)/case.v --vectors $(ATPG_CASE)/vectors.txt --dir $(ATPG_BUILD)/case \
	  --expected $(ATPG_CASE)/counts.txt 2>&1 | tee $(ATPG_BUILD)/case/atpg.log
	grep -q "ATPG counts match" $(ATPG_BUILD)/case/atpg.log

# The same run against counts with one class off by one must fail on that class.
atpg_case_fails: $(ATPG_SIMULATOR) $(ATPG_BUILD)/venv/stamp $(ATPG_SOURCES)
	@mkdir -p $(ATPG_BUILD)/case_fails
	! $(ATPG_RUN) --netlist $(ATPG_CASE)/case.v --vectors $(ATPG_CASE)/vectors.txt --dir $(ATPG_BUILD)/case_fails \
	  --expected $(ATPG_CASE)/wrong_counts.txt > $(ATPG_BUILD)/case_fails/atpg.log 2>&1
	grep "FAIL ATPG counts: redundant is 4, expected 5" $(ATPG_BUILD)/case_fails/atpg.log

# CHAIN FLUSH CREDIT
# The figures credit faults on the scan paths, on the clocks of the flops and on their resets to the chain
# flush, from the structure alone. A sample spread evenly over that class is planted one fault at a time in a
# copy of the netlist, and the flush test must fail on every one.
FLUSH_SAMPLE_COUNT := 48
FLUSH_SAMPLE_DIR = $(ATPG_DIR)/flush_sample
FLUSH_VECTORS = $(dir $(ATPG_CHAINS))vectors.txt

# $(1) is a file of faults, one "instance pin value" a line.
define flush_faults
failed=0; while read -r instance pin value; do \
	  python3 scripts/plant_fault.py $(ATPG_NETLIST) $(FLUSH_SAMPLE_DIR)/fault.v --instance "$$instance" --pin $$pin \
	    --value $$value > /dev/null || exit 1; \
	  $(call simulate,scan_shift_tb,$(FLUSH_SAMPLE_DIR)/fault.v $(SCAN_BENCH)) +vectors=$(FLUSH_VECTORS) \
	    > $(FLUSH_SAMPLE_DIR)/flush.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "chains fail or are compared" $(FLUSH_SAMPLE_DIR)/flush.log; then \
	    echo "detected by the flush: $$instance $$pin stuck-at-$$value, $$(grep -c '^FAIL chain' $(FLUSH_SAMPLE_DIR)/flush.log) strobes wrong"; \
	  else echo "FAIL not detected by the flush: $$instance $$pin stuck-at-$$value"; failed=$$((failed + 1)); fi; \
	done < $(1); \
	test -s $(1) && test $$failed -eq 0
endef

.PHONY: flush_sample flush_sample_fails
flush_sample: $(ATPG_DIR)/atpg_faults.txt scripts/plant_fault.py $(SCAN_BENCH)
	@mkdir -p $(FLUSH_SAMPLE_DIR)
	awk '$$4 == "chain_flush"' $< > $(FLUSH_SAMPLE_DIR)/class.txt
	awk -v step=$$(( $$(wc -l < $(FLUSH_SAMPLE_DIR)/class.txt) / $(FLUSH_SAMPLE_COUNT) )) \
	  'NR % step == 1 {print $$1, $$2, $$3}' $(FLUSH_SAMPLE_DIR)/class.txt | head -n $(FLUSH_SAMPLE_COUNT) \
	  > $(FLUSH_SAMPLE_DIR)/sample.txt
	( $(call flush_faults,$(FLUSH_SAMPLE_DIR)/sample.txt) ) 2>&1 | tee $(FLUSH_SAMPLE_DIR)/flush_sample.log

# scan_en held at 1 is no fault while the chains shift, so the flush cannot see it and the check must fail.
flush_sample_fails: scripts/plant_fault.py $(SCAN_BENCH)
	@mkdir -p $(FLUSH_SAMPLE_DIR)
	echo "u_pad_scan_en p2c 1" > $(FLUSH_SAMPLE_DIR)/no_fault.txt
	! ( $(call flush_faults,$(FLUSH_SAMPLE_DIR)/no_fault.txt) ) > $(FLUSH_SAMPLE_DIR)/flush_sample_fails.log 2>&1
	grep "FAIL not detected by the flush: u_pad_scan_en p2c stuck-at-1" $(FLUSH_SAMPLE_DIR)/flush_sample_fails.log

# SCAN TEST
# The stuck-at test of a layout: the patterns of its final netlist, their replay through the pins with its
# failing case, and the flush sample with its own. The tester file and the report join the hand-off package
# once the replay has passed.
.PHONY: scan_test
scan_test:
	$(MAKE) --no-print-directory patterns
	$(MAKE) --no-print-directory pattern_replay pattern_replay_fails flush_sample flush_sample_fails
	mkdir -p $(HANDOFF_DIR)
	cp $(ATPG_DIR)/eisack_scan_patterns.txt $(HANDOFF_DIR)/eisack_scan_patterns.txt
	cp $(ATPG_DIR)/atpg_report.txt $(HANDOFF_DIR)/eisack_stuck_at_report.txt

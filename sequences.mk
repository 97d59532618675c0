# MEMORY BIST SEQUENCE
# The SPI frames of the March C- run on all eight SRAMs, replayed on the final netlist as a tester would.
BIST_SEQUENCE := $(HANDOFF_DIR)/eisack_bist_sequence.txt
BIST_REPLAY_NETLIST = $(LAYOUT_DIR)/final.v
BIST_REPLAY_BENCH := tests/bist_replay/bist_replay_tb.sv
BIST_FAULT_MODELS := $(foreach name,$(SRAM_NAMES),tests/bist_fault/$(name).sv)

.PHONY: bist_sequence bist_replay bist_replay_fails
bist_sequence: $(BIST_SEQUENCE)
handoff: $(BIST_SEQUENCE)

$(BIST_SEQUENCE): scripts/bist_sequence.py
	@mkdir -p $(@D)
	python3 $< $@

bist_replay: $(BIST_SEQUENCE) $(BIST_REPLAY_NETLIST) $(BIST_REPLAY_BENCH)
	@mkdir -p $(LOG_DIR)
	$(call simulate,bist_replay_tb,$(BIST_REPLAY_NETLIST) $(BIST_REPLAY_BENCH)) +sequence=$< 2>&1 | \
	  tee $(LOG_DIR)/bist_replay.log
	grep -q "BIST REPLAY PASS" $(LOG_DIR)/bist_replay.log

# The kit's SRAM models give way to the faulty ones of the same name, with bit 17 of address 300 stuck at 1
# in the capture memory of channel 3 (memory 5). The final BIST_STATUS read must then show that fault.
bist_replay_fails: $(BIST_SEQUENCE) $(BIST_REPLAY_NETLIST) $(BIST_REPLAY_BENCH) $(BIST_FAULT_MODELS)
	@mkdir -p $(LOG_DIR)
	! $(call simulate,bist_replay_tb,$(BIST_REPLAY_NETLIST) $(BIST_FAULT_MODELS) $(BIST_REPLAY_BENCH)) \
	  +sequence=$< '+fault_path=g_channel[3]' +fault_address=300 +fault_bit=17 +fault_value=1 \
	  > $(LOG_DIR)/bist_replay_fails.log 2>&1
	grep "BIST REPLAY FAIL frame 4, BIST_STATUS (0801): read 0b2c2002" $(LOG_DIR)/bist_replay_fails.log

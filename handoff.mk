# HAND-OFF REPORTS
# The pad order comes from the final DEF and joins the hand-off views. The IR and timing reports and the
# drop maps are read from the reports of a sign-off run, so handoff_reports follows one.
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
HANDOFF_DEF ?= $(LAYOUT_DIR)/final.def
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

PAD_ORDER := $(HANDOFF_DIR)/$(DESIGN_NAME)_pad_order.csv
IR_REPORT := $(HANDOFF_DIR)/$(DESIGN_NAME)_ir.txt
IR_SPLIT := $(HANDOFF_DIR)/$(DESIGN_NAME)_ir_split.txt
DROP_MAPS := $(HANDOFF_DIR)/$(DESIGN_NAME)_vdd_drop.png $(HANDOFF_DIR)/$(DESIGN_NAME)_vss_drop.png
TIMING_REPORTS := $(HANDOFF_DIR)/$(DESIGN_NAME)_timing.txt $(HANDOFF_DIR)/$(DESIGN_NAME)_timing_paths.txt

# Slow corner supply, and the limits at 1.25 times the virus current
IR_SUPPLY := 1.08
IR_LIMIT_PERCENT := 2
CLOCK_IR_LIMIT_PERCENT := 1.5

IR_FILES := $(foreach net,VDD VSS,$(SIGNOFF_DIR)/ir/$(net).voltage.csv $(SIGNOFF_DIR)/ir/$(net).current.csv)
TIMING_FILES := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(SIGNOFF_CORNERS), \
  $(addprefix $(SIGNOFF_DIR)/timing/$(mode)/$(corner)/,sta.tsv setup.rpt hold.rpt effective.sdc)))

.PHONY: pad_order pad_order_fails handoff_reports ir_split_fails
handoff: pad_order
pad_order: $(PAD_ORDER)
handoff_reports: $(IR_REPORT) $(IR_SPLIT) $(DROP_MAPS) $(TIMING_REPORTS)

# PAD ORDER
$(PAD_ORDER): $(HANDOFF_DEF) scripts/pad_order.py scripts/layout_files.py doc/spec.rst
	@mkdir -p $(@D) $(LOG_DIR)
	python3 scripts/pad_order.py $< --lef $(ADDITIONAL_LEFS) --spec doc/spec.rst --csv $@ 2>&1 | \
	  tee $(LOG_DIR)/pad_order.log

# The bad case is the pad ring of run F with rx_clk and rx_data[7] trading places, written by
# pad_order.py --swap u_pad_rx_clk u_pad_rx_data_7 --excerpt. Both pads must be named.
pad_order_fails:
	@mkdir -p $(LOG_DIR)
	! python3 scripts/pad_order.py tests/cases/pad_order/swapped.def --lef $(ADDITIONAL_LEFS) --spec doc/spec.rst \
	  > $(LOG_DIR)/pad_order_fails.log 2>&1
	grep "FAIL west pad 12: the layout has rx_data\[7\] (u_pad_rx_data_7), the specification has rx_clk" \
	  $(LOG_DIR)/pad_order_fails.log
	grep "FAIL west pad 13: the layout has rx_clk (u_pad_rx_clk), the specification has rx_data\[7\]" \
	  $(LOG_DIR)/pad_order_fails.log

# IR DROP
# The clock tree check runs again on the same voltage files, and its table goes into the report.
$(IR_REPORT): $(IR_FILES) $(SIGNOFF_DIR)/power/instances.tsv $(HANDOFF_DEF) scripts/handoff_ir.py \
  scripts/check_clock_ir.py scripts/layout_files.py
	@mkdir -p $(@D) $(LOG_DIR)
	$(MAKE) --no-print-directory clock_ir CLOCK_IR_DIR=$(SIGNOFF_DIR)/ir CLOCK_IR_DEF=$(HANDOFF_DEF)
	python3 scripts/handoff_ir.py --signoff $(SIGNOFF_DIR) --def $(HANDOFF_DEF) --lef $(ADDITIONAL_LEFS) \
	  --clock-log $(LOG_DIR)/clock_ir.log --supply $(IR_SUPPLY) --limit-percent $(IR_LIMIT_PERCENT) \
	  --clock-limit-percent $(CLOCK_IR_LIMIT_PERCENT) --report $@ 2>&1 | tee $(LOG_DIR)/handoff_ir.log

$(IR_SPLIT): $(IR_FILES) $(HANDOFF_DEF) $(TECH_LEF) $(ADDITIONAL_LEFS) scripts/ir_split.py \
  scripts/layout_files.py
	@mkdir -p $(@D) $(LOG_DIR)
	python3 scripts/ir_split.py --signoff $(SIGNOFF_DIR) --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF) \
	  --lef $(ADDITIONAL_LEFS) --supply $(IR_SUPPLY) --table $@ 2>&1 | tee $(LOG_DIR)/ir_split.log

# The bad case is a voltage file cut short in its first row, written here. The other inputs are left empty
# because the voltages are read first.
ir_split_fails:
	@rm -rf $(LOG_DIR)/ir_split_bad && mkdir -p $(LOG_DIR)/ir_split_bad/ir
	touch $(addprefix $(LOG_DIR)/ir_split_bad/,final.def tech.lef pads.lef ir/VDD.current.csv ir/VSS.voltage.csv \
	  ir/VSS.current.csv)
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nANTENNA_1,VDD,Metal1,415.9200\n' \
	  > $(LOG_DIR)/ir_split_bad/ir/VDD.voltage.csv
	! python3 scripts/ir_split.py --signoff $(LOG_DIR)/ir_split_bad --def $(LOG_DIR)/ir_split_bad/final.def \
	  --tech-lef $(LOG_DIR)/ir_split_bad/tech.lef --lef $(LOG_DIR)/ir_split_bad/pads.lef \
	  --table $(LOG_DIR)/ir_split_bad/split.txt > $(LOG_DIR)/ir_split_fails.log 2>&1
	grep "FAIL .*/ir/VDD.voltage.csv line 2: 4 fields where the header has 6" $(LOG_DIR)/ir_split_fails.log

$(DROP_MAPS) &: $(IR_FILES) $(HANDOFF_DEF) scripts/ir_map.py scripts/layout_files.py
	@mkdir -p $(@D) $(LOG_DIR)
	python3 scripts/ir_map.py --def $(HANDOFF_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --voltages $(SIGNOFF_DIR)/ir \
	  --supply $(IR_SUPPLY) --power-map $(word 1,$(DROP_MAPS)) --ground-map $(word 2,$(DROP_MAPS)) 2>&1 | \
	  tee $(LOG_DIR)/ir_map.log

# TIMING
$(TIMING_REPORTS) &: $(TIMING_FILES) scripts/handoff_timing.py
	@mkdir -p $(@D) $(LOG_DIR)
	python3 scripts/handoff_timing.py --timing $(SIGNOFF_DIR)/timing --modes $(MODE_NAMES) \
	  --corners $(SIGNOFF_CORNERS) --summary $(word 1,$(TIMING_REPORTS)) --paths $(word 2,$(TIMING_REPORTS)) 2>&1 | \
	  tee $(LOG_DIR)/handoff_timing.log

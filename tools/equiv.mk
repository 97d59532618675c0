# EQUIVALENCE
# The checker reads the pads as boxes, so scan_en held low at its port would not reach the scan flops behind
# its pad. The proof therefore takes two jobs. The first proves the synthesized netlist against the RTL, with
# the stages of synthesis as hints. The second proves the placed netlist against the synthesized one register
# by register, with the pads read as the buffers that their Liberty function describes and scan_en held low.
# Only exit 0 passes. Both run in the real build folder with their inputs one folder below, as the checker
# refuses links and inputs in its working folder.
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_DIR = $(RESULTS_DIR)/equiv
EQUIV_NETLIST := global_place
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# Job files from the templates: $(1) the candidate netlist, $(2) the name of the job.
equiv_job = DESIGN_NAME=$(DESIGN_NAME) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_LIBERTY="$(call quoted_list,$(SYNTH_LIB_FILES))" \
  EQUIV_CORE_LIBERTY="$(call quoted_list,$(foreach lib,$(SYNTH_LIB_FILES),$(if $(findstring /sg13g2_io/,$(lib)),,$(lib))))" \
  EQUIV_CLOCKS="$(call quoted_list,$(EQUIV_CLOCKS))" \
  EQUIV_CANDIDATE=$(1) EQUIV_REPORT=equiv/$(2)_report.json EQUIV_LOG=equiv/$(2).log envsubst

equiv_run = cd "$$(realpath $(RESULTS_DIR))" && $(EQUIV) --config equiv/$(1).yaml

.PHONY: equiv equiv_rtl equiv_layout equiv_fails
equiv: equiv_rtl equiv_layout

# REFERENCE
$(EQUIV_DIR)/ref.v: $(RTL_FILES) $(SYNTH_LIB_FILES) tools/equiv.mk
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --findings $(@D)/findings.txt \
	  -o $@ $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/equiv_ref.log

$(EQUIV_DIR)/synth.v: $(RESULTS_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(EQUIV_DIR)/pads.v: tools/equiv_pads.v
	@mkdir -p $(@D)
	cp $< $@

# RTL AGAINST SYNTHESIS
equiv_rtl: $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/synth.v tools/equiv_rtl.yaml
	@mkdir -p $(LOG_DIR)
	test -s $(RESULTS_DIR)/stages/hints.lec
	$(call equiv_job,,rtl) < tools/equiv_rtl.yaml > $(EQUIV_DIR)/rtl.yaml
	$(call equiv_run,rtl) 2>&1 | tee $(abspath $(LOG_DIR))/equiv_rtl.log

# SYNTHESIS AGAINST PLACEMENT
equiv_layout: $(RESULTS_DIR)/netlist/$(EQUIV_NETLIST).v $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/pads.v tools/equiv_layout.yaml
	@mkdir -p $(LOG_DIR)
	$(call equiv_job,netlist/$(EQUIV_NETLIST).v,layout) < tools/equiv_layout.yaml > $(EQUIV_DIR)/layout.yaml
	$(call equiv_run,layout) 2>&1 | tee $(abspath $(LOG_DIR))/equiv_layout.log

# BROKEN NETLIST
# The placed netlist with its first NAND gate turned into a NOR must be found not equivalent (exit 1).
$(EQUIV_DIR)/broken/$(EQUIV_NETLIST).v: $(RESULTS_DIR)/netlist/$(EQUIV_NETLIST).v
	@mkdir -p $(@D)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $@
	! cmp -s $< $@

equiv_fails: $(EQUIV_DIR)/broken/$(EQUIV_NETLIST).v $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/pads.v tools/equiv_layout.yaml
	@mkdir -p $(LOG_DIR)
	$(call equiv_job,equiv/broken/$(EQUIV_NETLIST).v,broken) < tools/equiv_layout.yaml > $(EQUIV_DIR)/broken.yaml
	status=0; $(call equiv_run,broken) > $(abspath $(LOG_DIR))/equiv_fails.log 2>&1 || status=$$?; test $$status -eq 1
	grep "Verdict: NOT-EQUIVALENT" $(LOG_DIR)/equiv_fails.log

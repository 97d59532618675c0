# NOISE ECO
# The ECO on the chip's routed database strengthens the buffers ahead of the asynchronous resets and test
# controls. It keeps its results in a folder of its own, beside the chip's, and leaves the chip's as they are.
ECO_NAME := eisack_eco1
ECO_DIR := build/$(ECO_NAME)
ECO_FILES := $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef

.PHONY: eco_noise
eco_noise: $(ECO_DIR)/final.odb

$(ECO_DIR)/noise.stamp: $(RESULTS_DIR)/final.odb eco/noise.tcl eco/at_risk.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(ECO_FILES) &: $(ECO_DIR)/noise.stamp
	ECO_DIR=$(ECO_DIR) $(PNR_RUN) eco/noise.tcl 2>&1 | tee $(LOG_DIR)/eco_noise.log

$(ECO_FILES): private PNR_THREADS := $(ROUTE_THREADS)

# Where the ECO changed the layout: an XOR by layer of the streams of the chip and of the ECO.
.PHONY: eco_xor
eco_xor: $(RESULTS_DIR)/$(DESIGN_NAME).gds $(ECO_DIR)/$(DESIGN_NAME).gds scripts/gds_xor.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_xor.py -rd first=$(RESULTS_DIR)/$(DESIGN_NAME).gds \
	  -rd second=$(ECO_DIR)/$(DESIGN_NAME).gds -rd threads=4 -rd report=$(ECO_DIR)/xor.txt 2>&1 | tee $(LOG_DIR)/eco_xor.log
	test -s $(ECO_DIR)/xor.txt

# Run H of release 1.0 gave 4.0 mV at the worst clock cell. The ECO's layout may add 0.2 mV to it, as
# signoff/eisack_eco1.toml states with its other margins.
ECO_CLOCK_IR_LIMIT_MV := 4.2

include tools/noise.mk

# SCAN CAPTURE ECO
# The ECO on the noise ECO's routed database times the scan capture mode and every other mode at the three
# corners, and adds hold cells where capture falls short. Its results stand in a folder of their own.
ECO2_NAME := eisack_eco2
ECO2_DIR := build/$(ECO2_NAME)
ECO2_FILES := $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v $(ECO2_DIR)/final.spef

.PHONY: eco_capture
eco_capture: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/capture.stamp: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef eco/scan_capture.tcl eco/capture_paths.tcl \
  constraints/capture.sdc $(FLOW_COMMON) $(TYP_LIB_FILES) FORCE
	$(stamp)

$(ECO2_FILES) &: $(ECO2_DIR)/capture.stamp
	START_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) $(PNR_RUN) eco/scan_capture.tcl 2>&1 | tee $(LOG_DIR)/eco_capture.log

$(ECO2_FILES): private PNR_THREADS := $(ROUTE_THREADS)

# The same XOR between the streams of the two ECOs
.PHONY: eco2_xor
eco2_xor: $(ECO_DIR)/$(DESIGN_NAME).gds $(ECO2_DIR)/$(DESIGN_NAME).gds scripts/gds_xor.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_xor.py -rd first=$(ECO_DIR)/$(DESIGN_NAME).gds \
	  -rd second=$(ECO2_DIR)/$(DESIGN_NAME).gds -rd threads=4 -rd report=$(ECO2_DIR)/xor.txt 2>&1 | tee $(LOG_DIR)/eco2_xor.log
	test -s $(ECO2_DIR)/xor.txt

# DECAP ECO
# The ECO on the scan capture ECO's routed database puts decaps into every free site. Its results stand in a
# folder of its own.
ECO3_NAME := eisack_eco3
ECO3_DIR := build/$(ECO3_NAME)
ECO3_FILES := $(ECO3_DIR)/final.odb $(ECO3_DIR)/final.def $(ECO3_DIR)/final.v $(ECO3_DIR)/final.spef

.PHONY: eco_decap
eco_decap: $(ECO3_DIR)/final.odb

$(ECO3_DIR)/decap.stamp: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef eco/decap.tcl eco/decap_checks.tcl \
  constraints/capture.sdc $(FLOW_COMMON) $(TYP_LIB_FILES) FORCE
	$(stamp)

$(ECO3_FILES) &: $(ECO3_DIR)/decap.stamp
	START_DIR=$(ECO2_DIR) ECO_DIR=$(ECO3_DIR) $(PNR_RUN) eco/decap.tcl 2>&1 | tee $(LOG_DIR)/eco_decap.log

$(ECO3_FILES): private PNR_THREADS := $(ROUTE_THREADS)

# Every decap on its rails and no Metal1 within spacing of a decap, on the final database. The failing case
# plants a decap moved onto a via and a decap off its rail in the ECO's database as it is read.
.PHONY: decap_check decap_check_fails
decap_check: $(LAYOUT_DIR)/final.odb eco/decap_check.tcl eco/decap_checks.tcl
	@mkdir -p $(LOG_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) $(PNR_RUN) eco/decap_check.tcl 2>&1 | tee $(LOG_DIR)/decap_check.log
	grep -q "^DECAP CHECK PASS" $(LOG_DIR)/decap_check.log

decap_check_fails: $(ECO3_DIR)/final.odb eco/decap_check.tcl eco/decap_checks.tcl
	@mkdir -p $(LOG_DIR)
	! LAYOUT_DIR=$(ECO3_DIR) DECAP_CHECK_PLANT=1 $(PNR_RUN) eco/decap_check.tcl > $(LOG_DIR)/decap_check_fails.log 2>&1
	grep "DECAP CHECK FAIL: 1 decap supply pins are off their rail" $(LOG_DIR)/decap_check_fails.log
	grep "DECAP CHECK FAIL: Metal1 of 1 nets meets a decap" $(LOG_DIR)/decap_check_fails.log

# Between the streams of release 1.2 and of the decap ECO
.PHONY: eco3_xor
eco3_xor: $(ECO2_DIR)/$(DESIGN_NAME).gds $(ECO3_DIR)/$(DESIGN_NAME).gds scripts/gds_xor.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_xor.py -rd first=$(ECO2_DIR)/$(DESIGN_NAME).gds \
	  -rd second=$(ECO3_DIR)/$(DESIGN_NAME).gds -rd threads=4 -rd report=$(ECO3_DIR)/xor.txt 2>&1 | tee $(LOG_DIR)/eco3_xor.log
	test -s $(ECO3_DIR)/xor.txt

# PLACEMENT TRIAL
# Decaps on scratch copies of the release 1.2 database: put in as fill after routing, and with every net that
# has Metal1 over a decap's outline routed again. Each gets its stream and sign-off's checks in a folder of
# its own: the routing check, and the placement, size and power figures for the first, and the rule decks
# and LVS for the second. The first case's stream is the ECO's whenever no net meets a decap, and the
# eco3_trial_stream target compares the two, so that the whole sign-off run of the ECO gives its decks.
TRIAL_DIR := build/decap_trial
TRIAL_CASES := fill rerouted
trial_mode_fill := none
trial_mode_rerouted := over
trial_checks_fill := placement,size,routing,power
trial_checks_rerouted := routing,drc,lvs

.PHONY: decap_trial
decap_trial: $(foreach case,$(TRIAL_CASES),$(TRIAL_DIR)/$(case)/signoff.txt)

$(TRIAL_DIR)/%/final.def: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef eco/decap.tcl eco/decap_checks.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	START_DIR=$(ECO2_DIR) ECO_DIR=$(@D) DECAP_REROUTE=$(trial_mode_$*) $(PNR_RUN) eco/decap.tcl 2>&1 | \
	  tee $(LOG_DIR)/decap_trial_$*.log

$(TRIAL_DIR)/%/signoff.txt: $(TRIAL_DIR)/%/$(DESIGN_NAME).gds
	signoff run signoff/$(ECO3_NAME).toml -D results=$(TRIAL_DIR)/$* --only $(trial_checks_$*) \
	  --out $(TRIAL_DIR)/$*/signoff 2>&1 | tee $@.new
	mv $@.new $@

.PHONY: eco3_trial_stream
eco3_trial_stream: $(TRIAL_DIR)/fill/$(DESIGN_NAME).gds $(ECO3_DIR)/$(DESIGN_NAME).gds
	sha256sum $^
	cmp $^

# SPARE ECO
# The ECO on the decap ECO's routed database puts clusters of spare cells in place of decaps and routes their
# ties. Its results stand in a folder of its own.
ECO4_NAME := eisack_eco4
ECO4_DIR := build/$(ECO4_NAME)
ECO4_FILES := $(ECO4_DIR)/final.odb $(ECO4_DIR)/final.def $(ECO4_DIR)/final.v $(ECO4_DIR)/final.spef
SPARE_SOURCES := eco/spare.tcl eco/spare_checks.tcl eco/spare_plan.py

.PHONY: eco_spare
eco_spare: $(ECO4_DIR)/final.odb

$(ECO4_DIR)/spare.stamp: $(ECO3_DIR)/final.odb $(ECO3_DIR)/final.spef $(SPARE_SOURCES) constraints/capture.sdc \
  $(FLOW_COMMON) $(TYP_LIB_FILES) FORCE
	$(stamp)

$(ECO4_FILES) &: $(ECO4_DIR)/spare.stamp
	START_DIR=$(ECO3_DIR) ECO_DIR=$(ECO4_DIR) $(PNR_RUN) eco/spare.tcl 2>&1 | tee $(LOG_DIR)/eco_spare.log

$(ECO4_FILES): private PNR_THREADS := $(ROUTE_THREADS)

# Every spare input on its cluster's tie, and the reach of the clusters, on a final database. The ECO runs
# the same check on the placed clusters before it routes. The failing case moves a cluster out of reach and
# takes a spare input off its tie.
.PHONY: spare_check spare_check_fails
spare_check: $(LAYOUT_DIR)/final.odb eco/spare_check.tcl eco/spare_checks.tcl
	@mkdir -p $(LOG_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) $(PNR_RUN) eco/spare_check.tcl 2>&1 | tee $(LOG_DIR)/spare_check.log
	grep -q "^SPARE CHECK PASS" $(LOG_DIR)/spare_check.log

spare_check_fails: $(ECO4_DIR)/final.odb eco/spare_check.tcl eco/spare_checks.tcl
	@mkdir -p $(LOG_DIR)
	! LAYOUT_DIR=$(ECO4_DIR) SPARE_CHECK_PLANT=1 $(PNR_RUN) eco/spare_check.tcl > $(LOG_DIR)/spare_check_fails.log 2>&1
	grep "SPARE CHECK FAIL: spare input SPARE_[0-9]*_nand_0/A is on no net" $(LOG_DIR)/spare_check_fails.log
	grep "SPARE CHECK FAIL: [0-9]* registers of the loops and the receive units lie beyond" \
	  $(LOG_DIR)/spare_check_fails.log

# The nets that the spare ECO added, rewired or routed again, from the DEFs of releases 1.4 and 1.5
.PHONY: spare_routing
spare_routing: $(ECO3_DIR)/final.def $(ECO4_DIR)/final.def scripts/def_routing_diff.py
	python3 scripts/def_routing_diff.py $(ECO3_DIR)/final.def $(ECO4_DIR)/final.def > $(ECO4_DIR)/routing_diff.txt
	head -n 1 $(ECO4_DIR)/routing_diff.txt

# Between the streams of releases 1.4 and 1.5
.PHONY: eco4_xor
eco4_xor: $(ECO3_DIR)/$(DESIGN_NAME).gds $(ECO4_DIR)/$(DESIGN_NAME).gds scripts/gds_xor.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_xor.py -rd first=$(ECO3_DIR)/$(DESIGN_NAME).gds \
	  -rd second=$(ECO4_DIR)/$(DESIGN_NAME).gds -rd threads=4 -rd report=$(ECO4_DIR)/xor.txt 2>&1 | tee $(LOG_DIR)/eco4_xor.log
	test -s $(ECO4_DIR)/xor.txt

# RING ECO
# The ECO on the spare ECO's routed database moves the inner TopMetal2 line on the north and south sides of
# the core ring to the kit's recommended spacing from the outer one. Its results stand in a folder of their own.
ECO5_NAME := eisack_eco5
ECO5_DIR := build/$(ECO5_NAME)
ECO5_FILES := $(ECO5_DIR)/final.odb $(ECO5_DIR)/final.def $(ECO5_DIR)/final.v $(ECO5_DIR)/final.spef

.PHONY: eco_ring
eco_ring: $(ECO5_DIR)/final.odb

$(ECO5_DIR)/ring.stamp: $(ECO4_DIR)/final.odb eco/ring.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(ECO5_FILES) &: $(ECO5_DIR)/ring.stamp
	START_DIR=$(ECO4_DIR) ECO_DIR=$(ECO5_DIR) $(PNR_RUN) eco/ring.tcl 2>&1 | tee $(LOG_DIR)/eco_ring.log

# Between the streams of releases 1.8 and 1.9
.PHONY: eco5_xor
eco5_xor: $(ECO4_DIR)/$(DESIGN_NAME).gds $(ECO5_DIR)/$(DESIGN_NAME).gds scripts/gds_xor.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/gds_xor.py -rd first=$(ECO4_DIR)/$(DESIGN_NAME).gds \
	  -rd second=$(ECO5_DIR)/$(DESIGN_NAME).gds -rd threads=4 -rd report=$(ECO5_DIR)/xor.txt 2>&1 | tee $(LOG_DIR)/eco5_xor.log
	test -s $(ECO5_DIR)/xor.txt

# TOPMETAL2 BESIDE WIDE LINES
# The kit's recommended rule TM2.bR on a layout's stream, which the kit's deck does not report. The failing
# case is the spare ECO's stream, where the core ring's two lines stand 3.0 um apart on the north and south
# sides.
.PHONY: wide_space wide_space_fails
wide_space: $(LAYOUT_DIR)/$(DESIGN_NAME).gds scripts/wide_space.py
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_EDITOR_RUN) -r scripts/wide_space.py -rd input=$< -rd report=$(LAYOUT_DIR)/wide_space.tsv 2>&1 | \
	  tee $(LOG_DIR)/wide_space.log
	grep -q "^WIDE SPACE PASS" $(LOG_DIR)/wide_space.log

wide_space_fails: $(ECO4_DIR)/$(DESIGN_NAME).gds scripts/wide_space.py
	@mkdir -p $(LOG_DIR)
	! $(LAYOUT_EDITOR_RUN) -r scripts/wide_space.py -rd input=$< -rd report=$(ECO4_DIR)/wide_space.tsv \
	  > $(LOG_DIR)/wide_space_fails.log 2>&1
	cat $(LOG_DIR)/wide_space_fails.log
	grep -qx "TM2.bR at (1121.76, 345.38): 3.000 um over 1556.5 um beside a wide line" $(LOG_DIR)/wide_space_fails.log
	grep -qx "TM2.bR at (1121.76, 2414.02): 3.000 um over 1556.5 um beside a wide line" $(LOG_DIR)/wide_space_fails.log
	grep -qx "WIDE SPACE FAIL: 2 spaces under 5.0 um beside a TopMetal2 line wider than 5.0 um" \
	  $(LOG_DIR)/wide_space_fails.log

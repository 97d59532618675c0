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

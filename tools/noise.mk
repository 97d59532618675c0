# NOISE CHECK
# laypnr's coupling estimate for the nets ahead of asynchronous set and reset pins (RSZ-9971), read on the
# final wires of a layout with the board's drivers of the test and reset inputs. It passes when no net is
# flagged, and lists every flagged net otherwise.
NOISE_DIR ?= $(LAYOUT_DIR)
NOISE_SDC := eco/board.sdc
NOISE_RUN = NOISE_SDC=$(NOISE_SDC) NOISE_LIST=1 $(PNR_RUN) tools/noise_estimate.tcl

.PHONY: noise_check noise_check_fails
noise_check: $(NOISE_DIR)/final.odb tools/noise_estimate.tcl $(NOISE_SDC)
	@mkdir -p $(LOG_DIR)
	NOISE_DB=$< NOISE_SPEF=$(NOISE_DIR)/final.spef NOISE_LIST_FILE=$(NOISE_DIR)/noise_nets.tsv $(NOISE_RUN) 2>&1 | \
	  tee $(LOG_DIR)/noise_check.log
	grep -q "^NOISE PASS" $(LOG_DIR)/noise_check.log

# The chip's own layout of release 1.0, under the same board drivers, must fail with the nets listed.
noise_check_fails: $(RESULTS_DIR)/final.odb tools/noise_estimate.tcl $(NOISE_SDC)
	@mkdir -p $(LOG_DIR)
	! NOISE_DB=$< NOISE_SPEF=$(RESULTS_DIR)/final.spef NOISE_LIST_FILE=$(RESULTS_DIR)/noise_nets.tsv $(NOISE_RUN) \
	  > $(LOG_DIR)/noise_check_fails.log 2>&1
	grep -E "^NOISE FAIL [0-9]+ net\(s\) flagged" $(LOG_DIR)/noise_check_fails.log

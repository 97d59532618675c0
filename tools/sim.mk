# SIMULATION
# Netlists run in four states from X, with the kit's cell, pad and SRAM models and without their timing.
# FUNCTIONAL selects the SRAM model without timing checks.
SIM := poppy
SIM_THREADS := 4
SIM_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/sg13g2_sram/verilog/$(name).v)

# A run of bench $(1) on the sources $(2). The run exits 1 on $error.
simulate = $(SIM) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(1) \
  $(addprefix -v ,$(SIM_MODELS)) $(2)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF)

# Pads are instantiated only in the top. Scan flops come in after the floorplan, and clock gates only
# through the wrappers that instantiate them.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate*}

# REGISTERS
# Every register of the RTL keeps its flop, also where it is constant or equal to another from reset on, so
# that sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
# The inner stages guide the equivalence check of the placed netlist and leave the netlist as it is.
synthesize -stages $::env(RESULTS_DIR)/stages
report_results
report_design_area
report_cell_usage -flat > $::env(RESULTS_DIR)/synth_cells.rpt
write_netlist $::env(RESULTS_DIR)/synth.v

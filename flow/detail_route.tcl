source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/global_route.odb
set ::clock_tree_built 1
source flow/timing.tcl

# ROUTE
set violations_file $::env(RESULTS_DIR)/route_violations.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $violations_file -verbose 1
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
source flow/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set report [open $violations_file]
puts "Detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report

# RESULTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $::env(RESULTS_DIR)/final.v

# TIMING
# One extraction serves both corners. The timer reads it back from the SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

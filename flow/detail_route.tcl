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
set report [open $violations_file]
puts "Detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report

write_db $::env(RESULTS_DIR)/detail_route.odb
write_def $::env(RESULTS_DIR)/detail_route.def

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/clock_tree.odb
set ::clock_tree_built 1
source flow/timing.tcl

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Overflow that the router's own rounds leave beyond the free tracks stops the run. The report lists the
# crowded edges of the routing grid for the viewer, also those over the adjusted capacity alone.
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# TIMING REPAIR
# The global routes replace the placement's wire estimates, and the repairs follow them. Moved and new cells
# are routed again at the end of the edits.
estimate_parasitics -global_routing
global_route -start_incremental
report_scene_slack "on the global routes"
repair_timing -setup -setup_margin $setup_margin
report_scene_slack "after setup repair"
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
report_scene_slack "after hold repair"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
set report [open $::env(RESULTS_DIR)/congestion.rpt]
puts "Global route: [regexp -all {violation type} [read $report]] grid edges above their adjusted capacity"
close $report

# ANTENNAS
# Diodes take the margin below the technology's ratios, since later routing changes can lengthen wires.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# CHECKS
estimate_parasitics -global_routing
source flow/supply_check.tcl
source flow/timing_check.tcl
check_placement
source flow/reset_report.tcl
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/global_route.odb
write_def $::env(RESULTS_DIR)/global_route.def

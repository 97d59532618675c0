source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/detail_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

# ROUTED PARASITICS
# Detailed routing moves wires away from the global routes, so the margins that the earlier repairs left
# are read again from the extracted wires. The repairs below time the wires they add by estimate.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/detail_route.spef
read_spef $::env(RESULTS_DIR)/detail_route.spef
report_scene_slack "routed, before the ECO"

# REPAIR
# Every mode at both corners, to the same margins as before routing. Cells that the repair leaves as they
# were are locked while the new, resized and moved ones are legalized, so that the routing changes stay local.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
report_scene_slack "after setup repair"
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
report_scene_slack "after hold repair"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net at a new or resized cell are routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $touched]]
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt

set violations_file $::env(RESULTS_DIR)/eco_violations.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $violations_file -verbose 1
check_antennas
set report [open $violations_file]
puts "ECO detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
source flow/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# RESULTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $::env(RESULTS_DIR)/final.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_scene_slack "after the ECO"
source flow/reset_report.tcl
report_design_area
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

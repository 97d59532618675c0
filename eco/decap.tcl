source flow/settings.tcl
source flow/libraries.tcl
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(START_DIR)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# The ECO routes again every net whose Metal1 meets a decap. The placement trial also runs it with none routed
# again, as fill put in after routing, and with every net routed again that has Metal1 over a decap's outline.
set reroute [expr {[info exists ::env(DECAP_REROUTE)] ? $::env(DECAP_REROUTE) : "meeting"}]
if {$reroute ni {meeting over none}} {
  error "DECAP_REROUTE is $reroute, not meeting, over or none"
}

# MODES AND CORNERS
utl::redirectStringBegin
read_sdc -mode capture constraints/capture.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {[regexp -line {^.*(?:not found|matches nothing|no match).*$} $sdc_log unmatched]} {
  error "the capture constraints name objects that the design lacks: $unmatched"
}
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
foreach mode {func bist shift capture} {
  define_scene ${mode}_typ -mode $mode -liberty $::env(TYP_LIB_FILES)
}
read_spef $::env(START_DIR)/final.spef
report_scene_slack "release 1.2"

# LOGIC CELLS
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set spacers [concat $fill_cells $decap_cells]
set logic_before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $spacers} {
    dict set logic_before [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}

source eco/decap_checks.tcl

# DECAPS
# The decaps take every gap of four sites or more, decap_8 first, and fill cells of one and two sites what
# is left of each gap. No logic cell moves.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
if {$reroute ne "none"} {
  global_route -start_incremental
}
filler_placement [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    $inst rename [regsub {^FILLER_} [$inst getName] DECAP_]
  }
}
global_connect

lassign [decaps_off_rail $block $decap_cells] decap_count off_rail
dict for {master count} $decap_count {
  puts "Decap ECO: $count $master"
}
if {[llength $off_rail]} {
  error "[llength $off_rail] decap supply pins are off their rail, such as [lrange $off_rail 0 4]"
}

set rows [decap_rows $block $decap_cells]
lassign [metal1_over_decaps $block $rows] over meeting counts
report_metal1 "before routing" $over $meeting $counts
set report [open $eco_dir/metal1_over_decaps.txt w]
foreach name [lsort [dict keys $over]] {
  puts $report "$name [expr {[dict exists $meeting $name] ? "meets" : "over"}]"
}
close $report

# ROUTING
set routed_again [expr {$reroute eq "over" ? $over : $reroute eq "meeting" ? $meeting : {}}]
puts "Decap ECO: [dict size $routed_again] nets routed again"
foreach net [dict values $routed_again] {
  odb::dbWire_destroy [$net getWire]
}
if {$reroute ne "none"} {
  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
}
if {[dict size $routed_again]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin

  set violations_file $eco_dir/route_violations.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $violations_file -verbose 1
  set report [open $violations_file]
  puts "Decap ECO detailed route: [regexp -all {violation type} [read $report]] violations left"
  close $report
}
check_antennas

lassign [metal1_over_decaps $block $rows] over meeting counts
report_metal1 "after routing" $over $meeting $counts
if {$reroute ne "none" && [dict size $meeting]} {
  error "Metal1 of [dict size $meeting] nets still meets a decap, such as [lrange [dict keys $meeting] 0 4]"
}

# PLACEMENT CHECK
# Logic cells keep their master, place and orientation. Antenna diodes that the repair adds are the only
# new logic cells.
set moved {}
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $spacers} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $logic_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $logic_before $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "Decap ECO: [llength $added] cells added ([join $added {, }]), [llength $moved] logic cells moved or changed"
if {[llength $moved]} {
  error "logic cells moved or changed: [lrange $moved 0 9]"
}
set removed [lmap name [dict keys $logic_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
if {[llength $removed]} {
  error "logic cells removed: [lrange $removed 0 9]"
}
global_connect
check_placement
source flow/supply_check.tcl

# RESULTS
# The netlist keeps the decaps, which hold devices that LVS compares.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $eco_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_scene_slack "after the decap ECO"
source flow/reset_report.tcl

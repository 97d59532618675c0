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

# SCAN CAPTURE AND THE TYPICAL CORNER
# The flow timed three modes at two corners. Sign-off times a fourth mode, scan capture, and the typical
# corner as well, so the ECO adds both, with the same check for names that match nothing.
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
report_scene_slack "release 1.1"
source eco/capture_paths.tcl
report_capture_classes "release 1.1" $eco_dir/capture_paths_before.tsv

# HOLD IN CAPTURE
# The flow repairs hold to a margin of 0.1 ns in every mode that it times, but capture was not among them.
# Its paths between the clk tree and the rx_clk and spi_sclk trees behind the muxes (the Gray pointer and the
# request toggle into their synchronizers) fall short of that margin at the fast corner. Sign-off read them
# 15 ps below this timer on the release 1.1 layout, so the ECO aims at 0.13 ns here.
set capture_hold_margin 0.13

# A general hold repair at that margin also pads thousands of shift paths that meet it, so each capture end
# under the margin gets one cell ahead of its data pin instead, made slower step by step until the end meets
# the margin. Setup is repaired only where a scene misses it.
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc capture_hold_ends {margin} {
  set ends [dict create]
  foreach scene [get_scenes capture_*] {
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -scenes [get_name $scene]] {
      set pin [get_property $path_end endpoint]
      if {![string match */RESET_B [get_full_name $pin]]} {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $ends]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The fill cells are taken out for the legalizer and put back afterwards wherever no new cell stands, so that
# the stream changes only around the new cells.
set fill_before {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

set hold_buffers [dict create]
foreach pass $hold_cells {
  foreach end [capture_hold_ends $capture_hold_margin] {
    if {![dict exists $hold_buffers $end]} {
      set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $end] \
        -buffer_name capture_hold -net_name capture_hold_net]
      dict set hold_buffers $end [list [get_full_name $buffer] 0]
    } else {
      lassign [dict get $hold_buffers $end] name step
      if {$step + 1 < [llength $hold_cells]} {
        incr step
        replace_cell [get_cells $name] [lindex $hold_cells $step]
        dict set hold_buffers $end [list $name $step]
      }
    }
  }
}
set short [capture_hold_ends $capture_hold_margin]
puts "Capture ECO: [dict size $hold_buffers] hold cells, [llength $short] capture ends still under $capture_hold_margin ns"
dict for {end buffer} $hold_buffers {
  lassign $buffer name step
  puts "Hold cell: $name [lindex $hold_cells $step] ahead of $end"
}
report_scene_slack "after the repair"

# New and resized cells are legalized with every other cell locked, so that no existing cell moves. The setup
# repair can move a cell along a late path, and such a cell counts as changed, so that its nets are routed
# again and no fill goes back under it.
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
foreach inst $changed {
  puts "Changed: [$inst getName] [[$inst getMaster] getName]"
}

# ROUTING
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
puts [format "Capture ECO: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $touched]]
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set violations_file $eco_dir/route_violations.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $violations_file -verbose 1
set report [open $violations_file]
puts "Capture ECO detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report
check_antennas

# FILL
set new_boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_kept 0
foreach fill $fill_before {
  lassign $fill name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box low_x low_y high_x high_y
    if {$x < $high_x && $x_max > $low_x && $y < $high_y && $y_max > $low_y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_kept
  }
}
puts "Capture ECO: $fill_kept of [llength $fill_before] fill cells put back"
filler_placement $fill_cells
global_connect
check_placement
source flow/supply_check.tcl

# RESULTS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $eco_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_scene_slack "after the capture ECO"
report_capture_classes "after the capture ECO" $eco_dir/capture_paths_after.tsv
source flow/reset_report.tcl

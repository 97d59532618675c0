source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_spef $::env(RESULTS_DIR)/final.spef
report_scene_slack "release"
source eco/at_risk.tcl

# STRONGER DRIVERS
# Wider spacing and upper layers for the nets at risk left the router's coupling estimate almost where it
# was, since a weak cell at the head of a long net holds it loosely whatever its neighbours. The cells that
# drive long nets at risk, and the first buffer behind each pad, become stronger ones where the fill beside
# them makes room. A cell without room keeps its size.

# Length in um, the buffers to choose from, and how many sites along its row and how many rows up or down a
# buffer may move to find room. Only the trunk of the clk reset tree, whose few nets cross the die, may move,
# and the nearest free place wins. Every other cell keeps its place.
set strength_by_length {
  1500.0 {sg13g2_buf_16}             60 4
  200.0  {sg13g2_buf_4 sg13g2_buf_2} 0  0
}
set pad_load_strength {sg13g2_buf_4 sg13g2_buf_2}
set logic_long_net 200.0
set buffer_order {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[lindex [[lindex [$block getRows] 0] getSite] 0] getHeight]

proc is_fill {inst} {
  return [regexp {^sg13g2_fill_} [[$inst getMaster] getName]]
}

# Cells other than fill, by row, as {x_min x_max name}, and the fill cells by row
set row_cells [dict create]
set row_fill [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_fill $inst]} {
    dict lappend row_fill [$box yMin] $inst
  } elseif {[string match CORE* [[$inst getMaster] getType]]} {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

# Row extents and orientation by their lower edge. Rows are cut at the macros, so one edge can hold several.
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
  dict set row_orient [$row_box yMin] [$row getOrient]
}

proc inside_row {y x_min x_max} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    lassign $span low high
    if {$x_min >= $low && $x_max <= $high} {
      return 1
    }
  }
  return 0
}

# Shift in sites to the left and in rows down, nearest first, at which the larger cell lies inside a row and
# touches no other cell, or "none"
proc room_for {inst master reach rows} {
  global row_cells site_width row_height
  set box [$inst getBBox]
  set places {}
  for {set row -$rows} {$row <= $rows} {incr row} {
    for {set step -$reach} {$step <= $reach} {incr step} {
      lappend places [list [expr {abs($step) * $site_width + abs($row) * $row_height}] $step $row]
    }
  }
  foreach place [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $places]]] {
    lassign $place distance shift row
    set y [expr {[$box yMin] - $row * $row_height}]
    set x_min [expr {[$box xMin] - $shift * $site_width}]
    set x_max [expr {$x_min + [$master getWidth]}]
    set free [inside_row $y $x_min $x_max]
    if {$free && [dict exists $row_cells $y]} {
      foreach cell [dict get $row_cells $y] {
        lassign $cell low high name
        if {$name ne [$inst getName] && $low < $x_max && $high > $x_min} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      return [list $shift $row]
    }
  }
  return none
}

# First of the choices that is larger than the cell in place and has room, with its shift
proc stronger {inst choices reach rows} {
  global buffer_order
  set now [lsearch $buffer_order [[$inst getMaster] getName]]
  foreach name $choices {
    set master [[ord::get_db] findMaster $name]
    set larger [expr {$now < 0 || [lsearch $buffer_order $name] > $now}]
    if {$larger && [set place [room_for $inst $master $reach $rows]] ne "none"} {
      return [list $master $place]
    }
  }
  return {NULL none}
}

set wanted [dict create]
dict for {group names} $at_risk {
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isPad]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch $buffer_order [[[$iterm getInst] getMaster] getName]] >= 0} {
          dict set wanted [[$iterm getInst] getName] [list $pad_load_strength 0 0]
        }
      }
    } elseif {$driver ne "NULL" && [lsearch $buffer_order [[[$driver getInst] getMaster] getName]] >= 0} {
      foreach {least choices reach rows} $strength_by_length {
        if {$length >= $least} {
          dict set wanted [[$driver getInst] getName] [list $choices $reach $rows]
          break
        }
      }
    } elseif {$driver ne "NULL" && $length >= $logic_long_net} {
      # A gate of drive 1, such as the AND of test_mode and scan_en, takes its own cell of drive 2.
      set cell [[[$driver getInst] getMaster] getName]
      if {[regsub {_1$} $cell _2 stronger_cell] && [[ord::get_db] findMaster $stronger_cell] ne "NULL"} {
        dict set wanted [[$driver getInst] getName] [list $stronger_cell 0 0]
      }
    }
  }
}

set resized {}
set kept {}
set moved {}
dict for {name wish} $wanted {
  lassign $wish choices reach rows
  set inst [$block findInst $name]
  lassign [stronger $inst $choices $reach $rows] master place
  if {$master eq "NULL"} {
    set now [lsearch $buffer_order [[$inst getMaster] getName]]
    if {$now < 0 || $now < [lsearch $buffer_order [lindex $choices 0]]} {
      lappend kept $name
    }
    continue
  }
  lassign $place shift row
  lassign [$inst getLocation] x y
  set x_min [expr {$x - $shift * $site_width}]
  set x_max [expr {$x_min + [$master getWidth]}]
  set row_y [expr {[[$inst getBBox] yMin] - $row * $row_height}]
  set fill_left {}
  foreach other [expr {[dict exists $row_fill $row_y] ? [dict get $row_fill $row_y] : {}}] {
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min} {
      odb::dbInst_destroy $other
    } else {
      lappend fill_left $other
    }
  }
  dict set row_fill $row_y $fill_left
  unset_dont_touch [get_cells $name]
  $inst swapMaster $master
  set_dont_touch [get_cells $name]
  # The location is the outline's lower left corner in every orientation, as DEF gives it, where a flipped
  # cell would keep its origin on the right. A cell in another row takes that row's orientation.
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $x_min $row_y
  if {$shift != 0 || $row != 0} {
    lappend moved $name
  }
  dict lappend row_cells $row_y [list $x_min $x_max $name]
  lappend resized $inst
  puts [format "Resized: %s to %s, moved by %.2f um along the row and %d rows down" $name [$master getName] \
    [expr {-$shift * $site_width / double($dbu)}] $row]
}
puts [format "Noise ECO: %d cells resized, %d of them moved" [llength $resized] [llength $moved]]
puts "Noise ECO: [llength $kept] cells kept their size for want of room: [join $kept " "]"
check_placement

# ROUTING
# The nets of every resized cell are routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
foreach inst $resized {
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
puts "Noise ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set violations_file $eco_dir/route_violations.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $violations_file -verbose 1
set report [open $violations_file]
puts "Noise ECO detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report
check_antennas

# FILL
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
report_scene_slack "after the noise ECO"
source flow/reset_report.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(ROUTE_DB) holds no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set layers {Metal2 Metal3 Metal4}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Index of the gcell that holds a coordinate
proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# SRAMS AND STRAPS
# Gcells that touch an SRAM are full of its blockage and are left out of every average.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set i [cell_index $grid_x [$box xMin]]} {$i <= [cell_index $grid_x [expr {[$box xMax] - 1}]]} {incr i} {
    for {set j [cell_index $grid_y [$box yMin]]} {$j <= [cell_index $grid_y [expr {[$box yMax] - 1}]]} {incr j} {
      dict set sram_cells $i,$j 1
    }
  }
}

# Columns of gcells below a TopMetal1 strap of either supply, where the via stacks down to Metal1 stand
set strap_columns {}
set strap_layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      for {set i [cell_index $grid_x [$box xMin]]} {$i <= [cell_index $grid_x [expr {[$box xMax] - 1}]]} {incr i} {
        dict set strap_columns $i 1
      }
    }
  }
}
if {[dict size $strap_columns] == 0} {
  error "no TopMetal1 straps on VDD or VSS"
}

# LOOP REGIONS
# A loop's region is the box around its registers, in whole gcells.
set loops {}
for {set path 0} {$path < 16} {incr path} {
  dict set loops "offset accumulator $path" "u_core.u_tx_offset.accumulator\\\[$path\\\]\\\[*"
}
for {set channel 0} {$channel < 6} {incr channel} {
  dict set loops "channel $channel NCO" "u_core.g_channel\\\[$channel\\\].u_channel.u_dpll.nco_phase\\\[*"
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [plain_name $inst]
  dict for {loop pattern} $loops {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      if {[dict exists $boxes $loop]} {
        lassign [dict get $boxes $loop] left bottom right top
        dict set boxes $loop [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
          [expr {max($right, $x)}] [expr {max($top, $y)}]]
      } else {
        dict set boxes $loop [list $x $y $x $y]
      }
      break
    }
  }
}
if {[dict size $boxes] != [dict size $loops]} {
  error "registers found for [dict size $boxes] of the [dict size $loops] loops"
}

# USAGE
# The usage that global routing stores for a gcell counts its wires, its blockages and the tracks held back by
# the layer adjustments. The columns below the straps therefore show what the via stacks take on top of the
# rest, and the loops compare with the core on equal terms.
proc add_usage {totals_name key i j} {
  upvar $totals_name totals
  foreach layer_name $::layers {
    set layer [$::tech findLayer $layer_name]
    dict incr totals "$key $layer_name used" [expr {int([$::grid getUsage $layer $i $j])}]
    dict incr totals "$key $layer_name tracks" [expr {int([$::grid getCapacity $layer $i $j])}]
  }
  dict incr totals "$key gcells"
}

set totals {}
set core [$block getCoreArea]
for {set i [cell_index $grid_x [$core xMin]]} {$i <= [cell_index $grid_x [expr {[$core xMax] - 1}]]} {incr i} {
  for {set j [cell_index $grid_y [$core yMin]]} {$j <= [cell_index $grid_y [expr {[$core yMax] - 1}]]} {incr j} {
    if {[dict exists $sram_cells $i,$j]} {
      continue
    }
    add_usage totals core $i $j
    add_usage totals [expr {[dict exists $strap_columns $i] ? "strap" : "between"}] $i $j
  }
}

set loop_cells {}
dict for {loop box} $boxes {
  lassign $box left bottom right top
  set key [expr {[string match offset* $loop] ? "accumulators" : "NCOs"}]
  for {set i [cell_index $grid_x $left]} {$i <= [cell_index $grid_x $right]} {incr i} {
    for {set j [cell_index $grid_y $bottom]} {$j <= [cell_index $grid_y $top]} {incr j} {
      if {[dict exists $sram_cells $i,$j] || [dict exists $loop_cells $key,$i,$j]} {
        continue
      }
      dict set loop_cells $key,$i,$j 1
      add_usage totals $key $i $j
      if {![dict exists $loop_cells all,$i,$j]} {
        dict set loop_cells all,$i,$j 1
        add_usage totals loops $i $j
        if {[dict exists $strap_columns $i]} {
          dict incr totals "loops strap gcells"
        }
      }
    }
  }
}

# REPORT
set cell_width [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]
puts "gcells of [format %.2f $cell_width] um, [dict size $strap_columns] of $columns columns below a strap"
puts [format "%-28s %7s %8s %8s %8s" region gcells {*}$layers]
foreach {key label} {
  accumulators "16 offset accumulators"
  NCOs "6 NCOs"
  loops "all 22 loops"
  core "core without SRAMs"
  strap "core below straps"
  between "core between straps"
} {
  set line [format "%-28s %7d" $label [dict get $totals "$key gcells"]]
  foreach layer_name $layers {
    set used [dict get $totals "$key $layer_name used"]
    set tracks [dict get $totals "$key $layer_name tracks"]
    append line [format " %7.1f%%" [expr {100.0 * $used / $tracks}]]
  }
  puts $line
}
puts "[dict get $totals {loops strap gcells}] of the loops' [dict get $totals {loops gcells}] gcells lie below a strap"
puts [format "%-22s %8s %8s %8s %8s" "register box, um" left bottom right top]
dict for {loop box} $boxes {
  puts [format "%-22s %8.1f %8.1f %8.1f %8.1f" $loop {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

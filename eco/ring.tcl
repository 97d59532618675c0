source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(START_DIR)/final.odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# RING SPACING
# The kit's recommended rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um where the two
# run side by side for more than 50 um. The core ring's north and south sides are two such lines of 12 um,
# 3.0 um apart. On each side the inner line moves toward the core by the shortfall, and the TopVia2 vias
# along it move with it. The TopMetal1 ring and straps reach across the new place, so they stay as they are.
set ring_layer [$tech findLayer TopMetal2]
set wide_space [expr {round(5.0 * $units)}]
set lines_moved 0
set vias_moved 0

foreach side {south north} {
  set lines {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $ring_layer || [$box getWireShapeType] ne "RING"} {
          continue
        }
        if {($side eq "south" && [$box yMax] <= [$core yMin]) || ($side eq "north" && [$box yMin] >= [$core yMax])} {
          lappend lines [list $net $swire $box]
        }
      }
    }
  }
  if {[llength $lines] != 2} {
    error "the $side side of the core ring has [llength $lines] TopMetal2 lines, not one of each supply"
  }

  # Inner and outer line
  set lines [lsort -integer -index 0 [lmap line $lines {list [[lindex $line 2] yMin] {*}$line}]]
  if {$side eq "south"} {
    lassign [lindex $lines 0] - outer_net - outer
    lassign [lindex $lines 1] - net swire inner
    set gap [expr {[$inner yMin] - [$outer yMax]}]
  } else {
    lassign [lindex $lines 0] - net swire inner
    lassign [lindex $lines 1] - outer_net - outer
    set gap [expr {[$outer yMin] - [$inner yMax]}]
  }
  if {$net eq $outer_net} {
    error "both TopMetal2 lines of the $side side of the core ring are on $net"
  }
  set shift [expr {$wide_space - $gap}]
  if {$shift <= 0} {
    puts "Ring ECO: the $side side's lines are [expr {double($gap) / $units}] um apart, none moved"
    continue
  }
  set step [expr {$side eq "south" ? $shift : -$shift}]

  # Vias onto the inner line
  set vias {}
  foreach net_swire [[$block findNet $net] getSWires] {
    foreach box [$net_swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getTopLayer] ne $ring_layer} {
        continue
      }
      if {[$box xMin] >= [$inner xMin] && [$box xMax] <= [$inner xMax] && [$box yMin] >= [$inner yMin] \
        && [$box yMax] <= [$inner yMax]} {
        lappend vias [list $net_swire $box $via]
      }
    }
  }

  set shape [$inner getWireShapeType]
  odb::dbSBox_create $swire $ring_layer [$inner xMin] [expr {[$inner yMin] + $step}] [$inner xMax] \
    [expr {[$inner yMax] + $step}] $shape
  odb::dbSBox_destroy $inner
  incr lines_moved
  foreach entry $vias {
    lassign $entry via_swire box via
    lassign [$box getViaXY] x y
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $via_swire $via $x [expr {$y + $step}] $shape
    incr vias_moved
  }
  puts "Ring ECO: $side side, $net line moved [expr {double($step) / $units}] um with [llength $vias] vias,\
    [expr {double($gap) / $units}] um from the $outer_net line before and [expr {double($wide_space) / $units}] um after"
}
puts "Ring ECO: $lines_moved TopMetal2 lines and $vias_moved TopVia2 vias moved"
source flow/supply_check.tcl

# RESULTS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $eco_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $eco_dir/final.spef

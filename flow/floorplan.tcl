source flow/settings.tcl

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
source flow/timing.tcl
set block [ord::get_db_block]

# Synthesis buffers its nets before anything has a place. Placement and repair buffer them anew.
remove_buffers

# DIE AND CORE
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# The tracks of Metal1 to Metal5 follow the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
# Pads join the supply nets before they abut, so that their ring segments take these nets.
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset $io_offset
place_pads -row IO_WEST $pads(west)
place_pads -row IO_EAST $pads(east)
place_pads -row IO_NORTH $pads(north)
place_pads -row IO_SOUTH $pads(south)
place_corners sg13g2_Corner

# Fillers also part each supply pad from its neighbours, which the kit's rules ask for.
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

set pad_cells {}
foreach side {west east north south} {
  lappend pad_cells {*}$pads($side)
}
place_bondpad -bond bondpad_70x70 -offset $bondpad_offset $pad_cells
remove_io_rows

# PORT PINS
# The bond pads carry every metal from Metal2 to TopMetal2. A signal port keeps one pin, on Metal5 over its
# bond pad, since signals stay on Metal1 to Metal5. Supply ports keep their pins on TopMetal2.
set port_layer [[$block getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set largest {}
  set largest_area 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      if {$area > $largest_area} {
        set largest_area $area
        set largest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {$largest eq {}} {
    error "port [$bterm getName] has no pin over a bond pad"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$largest
  $bpin setPlacementStatus FIRM
}

# SRAMS
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set planned {}
foreach entry $macro_plan {
  lassign $entry pattern column row orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    error "$pattern matches [llength $found] SRAMs"
  }
  if {![llength $found]} {
    puts "No SRAM matches $pattern, so its place stays empty."
    continue
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  # The second column starts a gap after the first one's SRAMs, and the east column ends at the core edge.
  switch $column {
    first { set x $core_left }
    second { set x [expr {$core_left + $width + $macro_gap_x}] }
    east { set x [expr {$core_right - $width}] }
  }

  # A middle stack of two SRAMs and the gap between them is centred on the core and starts on a row boundary.
  set stack_height [expr {2 * $height + $macro_gap_y}]
  set stack_bottom [expr {$core_bottom + $row_height * round(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]
  switch $row {
    north { set y [expr {$core_top - $height}] }
    south { set y $core_bottom }
    middle_lower { set y $stack_bottom }
    middle_upper { set y [expr {$stack_bottom + $height + $macro_gap_y}] }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend planned $inst $orient
}

# Every SRAM has a place in the plan, inside the core, in its planned orientation, and overlaps no other.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $planned $inst] < 0} {
    error "SRAM [$inst getName] has no place in the plan"
  }
}
foreach {inst orient} $planned {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ne $orient} {
    error "SRAM [$inst getName] is placed [$inst getOrient], not $orient"
  }
  foreach {other other_orient} $planned {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS
# Rows stop short of every SRAM edge. Along the pin edge a wider band stays free, so that the 188 signal pins
# of a capture SRAM can be left on Metal2 and Metal3 before their wires meet the cells' own pins.
cut_rows -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_sides
foreach {inst orient} $planned {
  set box [$inst getBBox]
  set left [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo_sides)}]
  set right [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo_sides)}]
  if {$orient eq "R0"} {
    set top [expr {[$box yMin] / double($dbu)}]
    set bottom [expr {max($core_bottom, $top - $macro_halo_pins)}]
  } else {
    set bottom [expr {[$box yMax] / double($dbu)}]
    set top [expr {min($core_top, $bottom + $macro_halo_pins)}]
  }
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# SIGNAL LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/supply_check.tcl
source flow/timing_check.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def

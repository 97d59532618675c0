source flow/settings.tcl

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {rule text} {
  puts "FAIL $rule: $text"
  incr ::failures
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Hold repair puts delay cells on shift paths, which count as repeaters too.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]
}

lassign $core_area core_left core_bottom core_right core_top
lassign $die_area die_left die_bottom die_right die_top

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the grid alone.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$min_routing_layer ni $signal_layers || $max_routing_layer ne "Metal5"} {
  fail layers "the flow routes signals on $min_routing_layer to $max_routing_layer"
}

# The DEF's signal nets, outside the special nets of the grid, name the layer of every routed segment.
set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set used {}
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) +(\S+)} [string range $def_text $nets_start $nets_end]] {
    dict set used $layer 1
  }
  foreach layer [dict keys $used] {
    if {$layer ni $signal_layers} {
      fail layers "signal wires run on $layer"
    }
  }
}

# SRAMS
# Each SRAM stands where the plan puts it, in the planned orientation. None is turned by 90 degrees.
set planned {}
foreach entry $macro_plan {
  lassign $entry pattern column row orient
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [plain_name $inst]]} {
      continue
    }
    lappend planned $inst
    set place($row,$column) $inst
    set name [plain_name $inst]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set width [microns [[$inst getMaster] getWidth]]
    if {[$inst getOrient] ne $orient} {
      fail orientation "$name is [$inst getOrient], the plan has $orient"
    }
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      fail orientation "$name is turned by 90 degrees"
    }
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
      fail place "$name lies outside the core"
    }
    set column_left [dict get [list first $core_left second [expr {$core_left + $width + $macro_gap_x}] \
      east [expr {$core_right - $width}]] $column]
    if {abs($left - $column_left) > 0.01} {
      fail place "$name starts at x = $left um, its column at $column_left um"
    }
    if {($row eq "north" && abs($top - $core_top) > 0.01) || ($row eq "south" && abs($bottom - $core_bottom) > 0.01)} {
      fail place "$name does not abut the $row core edge"
    }
  }
}
foreach column {first second east} {
  if {[info exists place(middle_upper,$column)] && [info exists place(middle_lower,$column)]} {
    set upper [$place(middle_upper,$column) getBBox]
    set lower [$place(middle_lower,$column) getBBox]
    if {abs([microns [expr {[$upper yMin] - [$lower yMax]}]] - $macro_gap_y) > 0.01} {
      fail place "the SRAMs of the $column column's middle stack are not back to back, $macro_gap_y um apart"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $planned} {
    fail place "[plain_name $inst] has no place in the plan"
  }
}

# KEEP-OUTS
# No cell stands in the band around an SRAM, which is wider on the pin edge. Cells are judged by their
# centres, so that a global placement can be held to it too.
set keep_outs {}
foreach inst $planned {
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $macro_halo_sides}]
  set right [expr {[microns [$box xMax]] + $macro_halo_sides}]
  set bottom [expr {[microns [$box yMin]] - ([$inst getOrient] eq "R0" ? $macro_halo_pins : $macro_halo_sides)}]
  set top [expr {[microns [$box yMax]] + ([$inst getOrient] eq "MX" ? $macro_halo_pins : $macro_halo_sides)}]
  lappend keep_outs [list [plain_name $inst] $left $bottom $right $top]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      if {[incr intruders] <= 5} {
        fail keep-out "[plain_name $inst] stands in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail keep-out "[expr {$intruders - 5}] more cells stand in keep-outs"
}

# PADS
# Each pad is on its side of the ring, in the order of the plan, and carries its port's pin.
foreach side {west east north south} {
  set previous ""
  foreach name $pads($side) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      fail pads "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    switch $side {
      west { set edge [microns [$box xMin]]; set along [$box yMin]; set wanted [expr {$die_left + $io_offset}] }
      east { set edge [microns [$box xMax]]; set along [$box yMin]; set wanted [expr {$die_right - $io_offset}] }
      south { set edge [microns [$box yMin]]; set along [$box xMin]; set wanted [expr {$die_bottom + $io_offset}] }
      north { set edge [microns [$box yMax]]; set along [$box xMin]; set wanted [expr {$die_top - $io_offset}] }
    }
    # The pad rows lie on the 1 um pad site grid.
    if {abs($edge - $wanted) > 1.0} {
      fail pads "$name is not on the $side side of the ring"
    }
    if {$previous ne "" && $along <= $previous} {
      fail pads "$name is out of order on the $side side"
    }
    set previous $along
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL"} {
      set net [$pad_pin getNet]
      set port [expr {$net eq "NULL" ? "NULL" : [$net get1stBTerm]}]
      if {$port eq "NULL" || [$port getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
        fail pads "$name carries no placed port"
      }
    }
  }
}

# UTILIZATION
# Cells and SRAMs over the core, as sign-off counts it, without fillers.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isCore] && ![$master isFiller]) || [$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {[info exists ::env(CHECK_ROUTED)]} {
  lassign $routed_utilization least most
} else {
  lassign $placed_utilization least most
}
puts [format "Utilization %.1f%%" $utilization]
if {$utilization < $least || $utilization > $most} {
  fail utilization [format "%.1f%% lies outside %.0f%% to %.0f%%" $utilization $least $most]
}

# SCAN CHAINS
# Chain i runs from rx_data[i] to tx_data[i]. Chains differ in length by a few flops at most, hold every
# scan flop once, and none ends on a synchronizer's first stage. Buffers and inverters on the way count as
# wire. An unstitched design passes this part.
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "No scan chain is stitched yet."
} else {
  set lengths {}
  set seen [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
    set pad_net [[[$block findInst u_pad_tx_data_$chain] findITerm c2p] getNet]
    set length 0
    set last ""
    set ended 0
    set visited {}
    while {!$ended && [llength $visited] <= [llength $scan_flops]} {
      lappend visited $net

      # The next flop is the one whose SCD the net reaches, past repeaters.
      set next ""
      set reached [list $net]
      for {set index 0} {$index < [llength $reached] && $next eq ""} {incr index} {
        foreach iterm [[lindex $reached $index] getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set next $inst
          } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
            lappend reached [output_net $inst]
          }
        }
      }

      # With none, the chain ends on an input of the mux that drives the transmit pad.
      if {$next eq ""} {
        foreach current $reached {
          foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ni {A0 A1} || ![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
              continue
            }
            set reach [output_net $inst]
            for {set hop 0} {$hop < 8 && $reach ne $pad_net && $reach ne "NULL"} {incr hop} {
              set through ""
              foreach load [$reach getITerms] {
                if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
                  set through [$load getInst]
                }
              }
              set reach [expr {$through eq "" ? "NULL" : [output_net $through]}]
            }
            if {$reach eq $pad_net} {
              set ended 1
            }
          }
        }
        break
      }
      if {[dict exists $seen $next]} {
        fail chains "[plain_name $next] is in chains [dict get $seen $next] and $chain"
        break
      }
      dict set seen $next $chain
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$ended} {
      fail chains "chain $chain from rx_data\[$chain\] does not reach tx_data\[$chain\]"
    }
    if {$last ne "" && [string match *stage_first* [plain_name $last]]} {
      fail chains "chain $chain ends on the synchronizer stage [plain_name $last]"
    }
    lappend lengths $length
  }
  puts "Scan chain lengths: $lengths"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $scan_balance} {
    fail chains "chain lengths differ by $spread flops"
  }
  # A spare flop holds its data, scan and reset inputs at a tie cell and drives nothing, so it belongs to no
  # chain.
  set spares 0
  set missing 0
  foreach inst $scan_flops {
    if {[dict exists $seen $inst]} {
      continue
    }
    set tied 1
    foreach pin {D SCD SCE RESET_B} {
      set net [[$inst findITerm $pin] getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
          }
        }
      }
      if {![string match sg13g2_tie* $driver]} {
        set tied 0
      }
    }
    set output [[$inst findITerm Q] getNet]
    if {$tied && ($output eq "NULL" || [llength [$output getITerms]] <= 1)} {
      incr spares
    } else {
      incr missing
    }
  }
  if {$spares} {
    puts "$spares spare flops, their inputs but the clock tied and their output open, are in no chain"
  }
  if {$missing} {
    fail chains "$missing scan flops are in no chain"
  }
}

if {$failures} {
  puts "Floorplan rules: $failures failures"
  exit 1
}
puts "Floorplan rules: all met"

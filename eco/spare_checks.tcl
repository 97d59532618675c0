# SPARE CLUSTERS
# A cluster is the set of cells named SPARE_<number>_<role>, and its place is the centre of their outline.
set spare_mix {sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_tielo 1}
set loop_registers {u_tx_offset\.(accumulator|offset_increment|offset_decrement)|u_dpll\.nco_phase}
set receive_registers {^u_core\.u_rx_(capture|align|descramble|pointer|demap)\.}
set loop_reach_um 150.0
set logic_reach_um 300.0

proc spare_clusters {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SPARE_([0-9]+)_} [$inst getName] - number]} {
      dict lappend clusters $number $inst
    }
  }
  return $clusters
}

proc spare_centres {block units} {
  set centres [dict create]
  dict for {number insts} [spare_clusters $block] {
    set boxes [lmap inst $insts {$inst getBBox}]
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set centres $number [list [expr {($low_x + $high_x) / 2.0 / $units}] [expr {($low_y + $high_y) / 2.0 / $units}]]
  }
  return $centres
}

proc logic_region {name} {
  if {[regexp {^u_core\.u_rx_} $name]} {
    return "receive units"
  } elseif {[regexp {^u_core\.u_tx_offset\.} $name]} {
    return "offset accumulators"
  } elseif {[regexp {^u_core\.g_channel\\?\[([0-9])\\?\]\.} $name - channel]} {
    return "channel $channel"
  } elseif {[regexp {^u_core\.u_tx_} $name]} {
    return "transmit units"
  } elseif {[regexp {^u_core\.u_(host|mbist|clock_reset)\.} $name]} {
    return "host, BIST and resets"
  }
  return "gates and buffers without a unit name"
}

# Returns the failures: a cluster whose mix is wrong, a spare input on no net or on a net that its cluster's
# tie cell does not drive, and a register of the loops or the receive units beyond 150 um or a
# logic cell beyond 300 um of every cluster. Prints the worst distances by region.
proc spare_check {block units} {
  global spare_mix loop_registers receive_registers loop_reach_um logic_reach_um
  set failures {}
  set clusters [spare_clusters $block]
  if {[dict size $clusters] == 0} {
    return [list "no spare cluster in the database"]
  }

  # MIX AND TIES
  set centres [spare_centres $block $units]
  dict for {number insts} $clusters {
    set count [dict create]
    foreach inst $insts {
      dict incr count [[$inst getMaster] getName]
    }
    foreach {master want} $spare_mix {
      set have [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
      if {$have != $want} {
        lappend failures "cluster $number has $have $master, not $want"
      }
    }
    set tie_net ""
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set tie_net [[$inst findITerm L_LO] getNet]
      }
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend failures "spare input $pin is on no net"
        } elseif {$net ne $tie_net} {
          lappend failures "spare input $pin is on [$net getName], not on its cluster's tie"
        }
      }
    }
  }

  # REACH
  set worst [dict create]
  set cell_count [dict create]
  set far_registers 0
  set far_cells 0
  set centre_list [dict values $centres]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isCore] || [string match SPARE_* $name] || [string match {sg13g2_fill_*} [$master getName]] ||
        [string match {sg13g2_decap_*} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set nearest Inf
    foreach centre $centre_list {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set region [logic_region $name]
    set register [expr {[string match {sg13g2_sdf*} [$master getName]] &&
                        ([regexp $loop_registers $name] || [regexp $receive_registers $name])}]
    set kind [expr {$register ? "registers" : "cells"}]
    if {![dict exists $worst $region $kind] || $nearest > [lindex [dict get $worst $region $kind] 0]} {
      dict set worst $region $kind [list $nearest $name]
    }
    dict incr cell_count $region
    if {$register && $nearest > $loop_reach_um} {
      incr far_registers
    }
    if {$nearest > $logic_reach_um} {
      incr far_cells
    }
  }
  puts "Spare check: [dict size $clusters] clusters"
  puts [format "  %-28s %7s %-12s %-12s" region cells "registers um" "cells um"]
  dict for {region figures} $worst {
    set registers [expr {[dict exists $figures registers] ? [format %.1f [lindex [dict get $figures registers] 0]] : "-"}]
    set cells [expr {[dict exists $figures cells] ? [format %.1f [lindex [dict get $figures cells] 0]] : "-"}]
    puts [format "  %-28s %7d %-12s %-12s" $region [dict get $cell_count $region] $registers $cells]
  }
  if {$far_registers} {
    lappend failures "$far_registers registers of the loops and the receive units lie beyond $loop_reach_um um of\
      every cluster"
  }
  if {$far_cells} {
    lappend failures "$far_cells logic cells lie beyond $logic_reach_um um of every cluster"
  }
  return $failures
}


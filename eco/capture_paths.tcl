# CLOCK TREES OF THE TEST CLOCK MUXES
# In test mode the muxes pass clk, so the registers behind them hang on trees of their own below the mux
# outputs. They are found by walking the netlist through buffers, inverters and clock gates.
proc tree_sinks {mux_name} {
  set block [ord::get_db_block]
  set sinks [dict create]
  set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        # The database escapes the brackets of bus bits, which the timer's names do not.
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $sinks
}

set capture_trees [dict create \
  rx_clk [tree_sinks u_core.u_clock_reset.u_rx_clock_mux.u_cell] \
  spi_sclk [tree_sinks u_core.u_clock_reset.u_spi_clock_mux.u_cell]]

proc tree_of {pin} {
  global capture_trees
  set name [get_full_name [get_cells -of_objects $pin]]
  dict for {tree sinks} $capture_trees {
    if {[dict exists $sinks $name]} {
      return $tree
    }
  }
  return clk
}

# PATHS BY CLASS
# The worst path to every endpoint of the capture scenes, sorted into the reset bypass, the tester's ports,
# paths between two trees and paths inside one. Each class gives its endpoint count, its misses and its worst
# path, in the log and in a table.
proc report_capture_classes {title table} {
  set stream [open $table w]
  puts $stream "scene\tside\tclass\tendpoints\tmisses\tworst_ns\tstartpoint\tendpoint"
  puts "Capture paths by class, $title: scene, side, class, endpoints, misses, worst slack (ns), worst path"
  foreach scene [get_scenes capture_*] {
    set scene_name [get_name $scene]
    foreach side {max min} {
      set classes [dict create]
      foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -scenes $scene_name] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set start_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
        set end_port [expr {[get_ports -quiet [get_full_name $end]] ne ""}]
        if {[get_full_name $start] eq "rst_n" || [string match */RESET_B [get_full_name $end]]} {
          set class reset_bypass
        } elseif {$start_port || $end_port} {
          set class tester_ports
        } else {
          set from_tree [tree_of $start]
          set to_tree [tree_of $end]
          if {$from_tree eq $to_tree} {
            set class "inside_$from_tree"
          } else {
            set class "${from_tree}_to_$to_tree"
          }
        }
        if {![dict exists $classes $class]} {
          dict set classes $class [list 0 0 $slack [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $classes $class] count misses worst worst_start worst_end
        incr count
        if {$slack < 0} {
          incr misses
        }
        if {$slack < $worst} {
          lassign [list $slack [get_full_name $start] [get_full_name $end]] worst worst_start worst_end
        }
        dict set classes $class [list $count $misses $worst $worst_start $worst_end]
      }
      foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count misses worst worst_start worst_end
        set worst_ns [format %.4f $worst]
        puts [format "  %-13s %s %-22s %6d %5d %9s  %s -> %s" $scene_name $side $class $count $misses $worst_ns \
          $worst_start $worst_end]
        puts $stream [join [list $scene_name $side $class $count $misses $worst_ns $worst_start $worst_end] \t]
      }
    }
  }
  close $stream
}

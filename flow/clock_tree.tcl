source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/detail_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIXED NETS
# The pads are the ring's own cells. The transmit pads drive the board's 10 pF, above their Liberty limit
# but inside their tables, which no core cell can mend, so repair leaves those nets alone.
set_dont_touch [get_cells {u_pad_* IO_BOND_*}]
set_dont_touch [get_nets {tx_clk tx_data[*]}]

# SRAM CLOCKS
# The SRAMs leave their clock nets while the trees are built, so that the tree builder balances the registers
# alone and gives the SRAMs no tree of their own. They join the register tree afterwards. The wrappers put
# both clock pins of an SRAM on one net.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks $inst [[$inst findITerm A_CLK] getNet]
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# TREES
# Trees for clk, rx_clk and spi_sclk, from the pads through the test clock muxes and the clock gates.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Each SRAM joins a leaf of the tree below its own clock net that passes the clock upright, so that its
# latency is that of the registers beside it. A leaf near the clock pin with room for both clock pins takes
# the SRAM. Otherwise a copy of the nearest leaf's driver, on the same input net, drives the SRAM alone.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc upright_leaves {root} {
  set leaves {}
  set reached [list $root 0]
  while {[llength $reached]} {
    set reached [lassign $reached net inverted]
    set below {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
        set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend below [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
      }
    }
    if {[llength $below]} {
      lappend reached {*}$below
    } elseif {!$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

set copies 0
foreach {inst net} $sram_clocks {
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  foreach leaf [upright_leaves $net] {
    lassign [[driver_of $leaf] getLocation] x y
    lappend ranked [list $leaf [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  }

  set joined NULL
  foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry leaf distance
    set driver [driver_of $leaf]
    set input [[$driver findITerm A] getNet]
    if {$distance <= $sram_clock_reach && [load_count $leaf] + 2 <= $clock_cluster_size} {
      set joined $leaf
    } elseif {[load_count $input] < $clock_cluster_size} {
      # Buffer and net take different names, since a netlist reader refuses a cell named like a net.
      set copy [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_[incr copies]]
      set joined [odb::dbNet_create $block sram_clock_$copies]
      [$copy findITerm A] connect $input
      [$copy findITerm [expr {[[$driver getMaster] findMTerm X] eq "NULL" ? "Y" : "X"}]] connect $joined
      $copy setLocation $pin_x $pin_y
      $copy setPlacementStatus PLACED
    } else {
      continue
    }
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] connect $joined
    }
    puts [format "%s joins %s, %.0f um from the leaf driver" [$inst getName] [$joined getName] $distance]
    break
  }
  if {$joined eq "NULL"} {
    error "the clock tree below [$net getName] has no room for [$inst getName]"
  }
}

# SCAN ENABLE
# scan_en and test_mode are constants under every mode's case analysis, which the repairs take as a reason
# to leave their nets alone. Here they get buffer trees like other nets.
estimate_parasitics -placement
repair_design -case_ports

# PROPAGATED CLOCKS
# The constraints propagate the clocks once the tree stands. Port delays count from the edge at the clock's
# pad, so the tree's insertion delay now counts against the port budgets.
set ::clock_tree_built 1
source flow/timing.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Each repair works on every mode at both corners at once, so hold is repaired along the scan chains and in
# the BIST mode as well. The table before and after each repair shows what it did to every scene.
report_scene_slack "after the tree"
repair_timing -setup -setup_margin $setup_margin
report_scene_slack "after setup repair"
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
report_scene_slack "after hold repair"
detailed_placement
check_placement -verbose

# TRANSMIT CLOCK
# tx_clk leaves its own register through the same kind of pad as the transmit words, so the forwarded clock
# is balanced against the words when its register and theirs see the same clock edge.
estimate_parasitics -placement
set transmit_clocks [get_pins -of_objects [get_cells {u_core.u_tx_scramble.tx_word* u_core.u_tx_scramble.tx_clk*}] \
  -filter "name == CLK"]
set late [lmap pin $transmit_clocks {get_property $pin arrival_max_rise}]
set early [lmap pin $transmit_clocks {get_property $pin arrival_min_rise}]
puts [format "Transmit registers: clock arrives at %.3f to %.3f ns late, %.3f to %.3f ns early" \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
report_checks -path_delay min_max -to [get_ports {tx_data[*]}] -format end

# CHECKS
source flow/supply_check.tcl
source flow/timing_check.tcl
report_clock_skew
source flow/reset_report.tcl
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/clock_tree.odb
write_def $::env(RESULTS_DIR)/clock_tree.def

# RESET TREES
# The synchronized resets of clk and rx_clk reach every flop of their domain from the bypass mux of their
# synchronizer. In place of the buffers of synthesis and timing repair, each gets a tree built from the
# placement: the loads are split by place into groups of up to eight, a buffer drives each group from its
# centre, and the buffers are grouped the same way up to one root buffer. Later repairs leave the tree's nets
# alone. The nets between buffers cross much of the die, so they are routed at twice the usual spacing, which
# keeps switching neighbours from pulling them towards a false reset.
set block [ord::get_db_block]
create_ndr -name reset_spacing -spacing *2 -width *1

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net behind synthesis buffers, which are removed on the way.
proc collect_loads {net removed_name} {
  upvar $removed_name removed
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      lappend loads {*}[collect_loads $below removed]
      lappend removed $inst $below
    } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
      error "the reset net [$net getName] passes an inverter, [$inst getName]"
    } else {
      lappend loads [list $iterm {*}[instance_centre $inst]]
    }
  }
  return $loads
}

# Groups of at most `limit` entries {object x y}, as few as that allows and of about equal size. The spread
# is halved along its longer side, each half taking its share of the groups.
proc split_by_place {entries limit} {
  set groups [expr {([llength $entries] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set first [expr {round([llength $sorted] * double($groups / 2) / $groups)}]
  return [concat [split_by_place [lrange $sorted 0 $first-1] $limit] [split_by_place [lrange $sorted $first end] $limit]]
}

proc build_reset_tree {source_pattern prefix limit} {
  global block
  set source NULL
  foreach inst [$block getInsts] {
    if {[string match $source_pattern [$inst getName]]} {
      set source $inst
    }
  }
  if {$source eq "NULL"} {
    error "no reset source matches $source_pattern"
  }
  set root_net [[$source findITerm X] getNet]

  # Synthesis buffers
  set removed {}
  set loads [collect_loads $root_net removed]
  foreach {inst net} $removed {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach load $loads {
    [lindex $load 0] connect $root_net
  }
  set load_count [llength $loads]

  # Levels from the flops up
  set entries $loads
  set level 0
  set count 0
  set tree_nets {}
  while {1} {
    set groups [split_by_place $entries $limit]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    if {[llength $groups] == 1} {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set next {}
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_[incr count]]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $net
      }
      [$buffer findITerm A] connect $root_net
      lappend tree_nets $net
      if {$level > 0} {
        assign_ndr -ndr reset_spacing -net [$net getName]
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    incr level
    if {[llength $groups] == 1} {
      break
    }
    set entries $next
  }
  assign_ndr -ndr reset_spacing -net [$root_net getName]
  puts [format "Reset tree %s: %d loads, %d buffers in %d levels, %d synthesis buffers removed" \
    $prefix $load_count $count $level [expr {[llength $removed] / 2}]]
  foreach net $tree_nets {
    set_dont_touch [get_nets [$net getName]]
  }
}

build_reset_tree *u_clock_reset.u_reset_synchronizer.u_bypass clk_reset 8
build_reset_tree *u_clock_reset.u_rx_reset_synchronizer.u_bypass rx_reset 8

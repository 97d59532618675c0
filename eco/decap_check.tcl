source flow/settings.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
source eco/decap_checks.tcl
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# PLANTED FAULTS
# The failing case moves one decap a site to the left, onto the Metal1 via that overhangs its left edge, and
# takes another decap's VDD pin off its rail.
if {[info exists ::env(DECAP_CHECK_PLANT)]} {
  set rows [decap_rows $block $decap_cells]
  lassign [metal1_over_decaps $block $rows] over meeting counts
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set moved ""
  foreach net [lsort [dict keys $over]] {
    $walker begin [[dict get $over $net] getWire]
    while {$moved eq "" && [$walker next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "sg13g2_decap_8" && [$inst getOrient] eq "R0" &&
            [$shape xMin] < [$box xMin] && [$shape xMax] > [$box xMin] &&
            [$shape yMin] > [$box yMin] && [$shape yMax] < [$box yMax]} {
          set moved $inst
          break
        }
      }
    }
    if {$moved ne ""} {
      break
    }
  }
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x - 480}] $y
  set detached [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_decap_4" ? $inst : [continue]}}] 0]
  foreach iterm [$detached getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm disconnect
    }
  }
  puts "Planted: [$moved getName] moved one site left, [$detached getName] VDD off its rail"
}

# CHECKS
lassign [decaps_off_rail $block $decap_cells] decap_count off_rail
set rows [decap_rows $block $decap_cells]
lassign [metal1_over_decaps $block $rows] over meeting counts
report_metal1 "final layout" $over $meeting $counts
set failures {}
if {[dict size $decap_count] == 0} {
  lappend failures "the layout holds no decap"
}
if {[llength $off_rail]} {
  lappend failures "[llength $off_rail] decap supply pins are off their rail, such as [lrange $off_rail 0 4]"
}
if {[dict size $meeting]} {
  lappend failures "Metal1 of [dict size $meeting] nets meets a decap, such as [lrange [dict keys $meeting] 0 4]"
}
foreach failure $failures {
  puts "DECAP CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
set total 0
dict for {master count} $decap_count {
  incr total $count
}
puts "DECAP CHECK PASS: $total decaps on their rails, no Metal1 within spacing of a decap"

# METAL1 OVER DECAPS
# A decap's supply shapes on Metal1 cross every horizontal track of the cell, so a Metal1 wire or via across
# it shorts to a rail. Each Metal1 shape of a signal net that lies over a decap's outline is counted, and it
# meets the decap where it comes closer to one of the decap's own shapes than the technology's Metal1
# spacing table allows: 0.18 um, or 0.22 um along a parallel run of 1 um or more beside a shape 0.3 um wide.
proc metal1_too_close {first second units} {
  lassign $first first_low_x first_low_y first_high_x first_high_y
  lassign $second second_low_x second_low_y second_high_x second_high_y
  set gap_x [expr {max($first_low_x - $second_high_x, $second_low_x - $first_high_x, 0)}]
  set gap_y [expr {max($first_low_y - $second_high_y, $second_low_y - $first_high_y, 0)}]
  set wide [expr {min(max($first_high_x - $first_low_x, $second_high_x - $second_low_x),
                      max($first_high_y - $first_low_y, $second_high_y - $second_low_y)) >= 0.3 * $units}]
  set spacing [expr {0.18 * $units}]
  if {$gap_x == 0 && $gap_y == 0} {
    return 1
  } elseif {$gap_x == 0} {
    set run [expr {min($first_high_x, $second_high_x) - max($first_low_x, $second_low_x)}]
    if {$wide && $run >= $units} {
      set spacing [expr {0.22 * $units}]
    }
    return [expr {$gap_y < $spacing}]
  } elseif {$gap_y == 0} {
    set run [expr {min($first_high_y, $second_high_y) - max($first_low_y, $second_low_y)}]
    if {$wide && $run >= $units} {
      set spacing [expr {0.22 * $units}]
    }
    return [expr {$gap_x < $spacing}]
  }
  return [expr {hypot($gap_x, $gap_y) < $spacing}]
}

proc decap_rows {block decap_cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

proc metal1_rects {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set low_x [$box xMin]
        set high_x [$box xMax]
        set low_y [$box yMin]
        set high_y [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
        }
        lappend rects [list [expr {$x + $low_x}] [expr {$y + $low_y}] [expr {$x + $high_x}] [expr {$y + $high_y}]]
      }
    }
  }
  return $rects
}

proc metal1_over_decaps {block rows} {
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set units [$block getDbUnitsPerMicron]
  set spacing [expr {round(0.22 * $units)}]
  set row_starts [lsort -integer [dict keys $rows]]
  set left_edges [dict create]
  dict for {y cells} $rows {
    dict set left_edges $y [lmap cell $cells {lindex $cell 0}]
  }
  set over [dict create]
  set meeting [dict create]
  set counts [dict create over_segments 0 over_vias 0 meeting_segments 0 meeting_vias 0]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $metal1} {
          continue
        }
        set kind vias
      } elseif {[$shape getTechLayer] eq $metal1} {
        set kind segments
      } else {
        continue
      }
      set low_x [$shape xMin]
      set high_x [$shape xMax]
      set low_y [$shape yMin]
      set high_y [$shape yMax]
      set is_over 0
      set is_meeting 0
      foreach y $row_starts {
        if {$y >= $high_y + $spacing} {
          break
        }
        if {$y + $row_height <= $low_y - $spacing} {
          continue
        }
        set cells [dict get $rows $y]
        set index [lsearch -bisect -integer [dict get $left_edges $y] [expr {$high_x + $spacing}]]
        while {$index >= 0} {
          lassign [lindex $cells $index] cell_low cell_high inst
          if {$cell_high <= $low_x - $spacing} {
            break
          }
          incr index -1
          if {$cell_low < $high_x && $cell_high > $low_x && $y < $high_y && $y + $row_height > $low_y} {
            set is_over 1
          }
          foreach rect [metal1_rects $inst] {
            if {[metal1_too_close $rect [list $low_x $low_y $high_x $high_y] $units]} {
              set is_meeting 1
              break
            }
          }
        }
      }
      if {$is_over} {
        dict set over [$net getName] $net
        dict incr counts over_$kind
      }
      if {$is_meeting} {
        dict set meeting [$net getName] $net
        dict incr counts meeting_$kind
      }
    }
  }
  return [list $over $meeting $counts]
}

proc report_metal1 {title over meeting counts} {
  puts [format "Decap ECO, %s: %d Metal1 segments and %d Metal1 vias of %d nets over decaps" $title \
    [dict get $counts over_segments] [dict get $counts over_vias] [dict size $over]]
  puts [format "Decap ECO, %s: %d Metal1 segments and %d Metal1 vias of %d nets meet a decap's Metal1" $title \
    [dict get $counts meeting_segments] [dict get $counts meeting_vias] [dict size $meeting]]
}

# A decap off a rail holds no charge, so every decap's supply pins must be on VDD and VSS.
proc decaps_off_rail {block decap_cells} {
  set count [dict create]
  set off_rail {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $decap_cells} {
      continue
    }
    dict incr count $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set want [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend off_rail "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $count $off_rail]
}

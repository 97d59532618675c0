source flow/settings.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source eco/spare_checks.tcl

# PLANTED FAULTS
# The failing case moves a cluster that alone reaches some loop or receive register to the far corner of the
# core, and takes one spare input off its tie.
if {[info exists ::env(SPARE_CHECK_PLANT)]} {
  set centres [spare_centres $block $units]
  set alone [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]] ||
        !([regexp $loop_registers $name] || [regexp $receive_registers $name])} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set reaching [dict keys [dict filter $centres script {number centre} {
      expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $loop_reach_um}}]]
    if {[llength $reaching] == 1} {
      dict incr alone [lindex $reaching 0]
    }
  }
  if {[dict size $alone] == 0} {
    error "no cluster alone reaches a register, so the planted fault cannot be made"
  }
  set number [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
  set core [$block getCoreArea]
  lassign [dict get $centres $number] centre_x centre_y
  foreach inst [dict get [spare_clusters $block] $number] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(([$core xMax] / $units - 60 - $centre_x) * $units)}] \
      [expr {$y + round(([$core yMin] / $units + 20 - $centre_y) * $units)}]
  }
  set detached [$block findInst SPARE_${number}_nand_0]
  [$detached findITerm A] disconnect
  puts "Planted: cluster $number, alone in reach of [dict get $alone $number] registers, moved to the south-east\
    corner of the core, [$detached getName]/A off its tie"
}

# CHECKS
set failures [spare_check $block $units]
foreach failure $failures {
  puts "SPARE CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "SPARE CHECK PASS: every spare input on its tie, every loop and receive register within\
  $loop_reach_um um and every logic cell within $logic_reach_um um of a cluster"

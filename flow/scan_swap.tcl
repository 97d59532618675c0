source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
source flow/timing.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# SCAN FLOPS
# Each flop of the netlist has a scan twin of the same drive with two more pins, SCD and SCE. The twin takes
# the flop's name and nets. Its data input SCD stays open until the chains are stitched by location after
# global placement.
foreach {plain scan} {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
} {
  set twin($plain) [$db findMaster $scan]
}
set flops {}
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $twin([[$flop getMaster] getName]) "$name.scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}
puts "Swapped [llength $flops] flops for scan flops."

# A flop without a scan twin would leave a hole in the chains.
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
  }
}

source flow/supply_check.tcl
source flow/timing_check.tcl
write_db $::env(RESULTS_DIR)/scan_swap.odb

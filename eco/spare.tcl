source flow/settings.tcl
source flow/libraries.tcl
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(START_DIR)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# MODES AND CORNERS
utl::redirectStringBegin
read_sdc -mode capture constraints/capture.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {[regexp -line {^.*(?:not found|matches nothing|no match).*$} $sdc_log unmatched]} {
  error "the capture constraints name objects that the design lacks: $unmatched"
}
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
foreach mode {func bist shift capture} {
  define_scene ${mode}_typ -mode $mode -liberty $::env(TYP_LIB_FILES)
}
read_spef $::env(START_DIR)/final.spef
report_scene_slack "before the spares"

# LOGIC CELLS
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set spacers [concat $fill_cells $decap_cells]
set logic_before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $spacers} {
    dict set logic_before [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}

source eco/spare_checks.tcl

# CLUSTER COUNT
# The spares may raise the routed utilization to 56.5%, where it still reads 56%. Logic cells and SRAMs count
# over the core, as sign-off counts them, and decaps and fill do not. The reserve is for the antenna diodes
# that routing the tie nets may add.
set utilization_bound 56.5
set area_reserve 400.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}} {
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $units / $units}]
set cluster_area 0.0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set headroom [expr {$utilization_bound / 100.0 * $core_area - $used_area - $area_reserve}]
set cluster_count [expr {int(floor($headroom / $cluster_area))}]
puts [format "Spare ECO: %.3f%% used, %.0f um2 below %.1f%% after the reserve, %d clusters of %.1f um2" \
  [expr {100.0 * $used_area / $core_area}] $headroom $utilization_bound $cluster_count $cluster_area]
if {$cluster_count < 1} {
  error "the utilization leaves no room for a spare cluster"
}

# LAYOUT FOR THE PLAN
# Rows, the decaps and fill in them, the Metal1 of every signal net, and the centre of every logic cell.
set layout_file $eco_dir/spare_layout.txt
set stream [open $layout_file w]
set core [$block getCoreArea]
puts $stream "units $units"
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
# Rows are split around the macros, so a row here is every segment at one height.
set row_index [dict create]
foreach row [$block getRows] {
  dict lappend segments [[$row getBBox] yMin] $row
}
foreach y [lsort -integer [dict keys $segments]] {
  set index [dict size $row_index]
  dict set row_index $y $index
  set first [lindex [dict get $segments $y] 0]
  set site [$first getSite]
  puts $stream "row $index $y [$site getHeight] [$first getOrient]"
  foreach row [dict get $segments $y] {
    if {[$row getOrient] ne [$first getOrient]} {
      error "the segments of the row at $y differ in orientation"
    }
    puts $stream "segment $index [[$row getBBox] xMin] [[$row getBBox] xMax]"
  }
}
puts $stream "site [$site getWidth]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] in $spacers} {
    puts $stream "spacer [dict get $row_index [$box yMin]] [$inst getName] [$master getName] [$box xMin] [$box xMax]"
  } elseif {[$master isCore]} {
    puts $stream "cell [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
set metal1 [[$db getTech] findLayer Metal1]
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
    } elseif {[$shape getTechLayer] ne $metal1} {
      continue
    }
    puts $stream "metal1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
}
close $stream

# PLAN
set plan_file $eco_dir/spare_plan.txt
puts [exec python3 eco/spare_plan.py --layout $layout_file --plan $plan_file --report $eco_dir/spare_clusters.txt \
  --clusters $cluster_count]

# CLUSTERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set removed [dict create]
set clusters [dict create]
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    remove {
      lassign $fields - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "the plan removes $name ($master), which the database lacks"
      }
      odb::dbInst_destroy $inst
      dict incr removed $master
    }
    spare - refill {
      lassign $fields kind name master x y orient cluster
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$kind eq "spare"} {
        dict lappend clusters $cluster $inst
      }
    }
    default {
      error "unparsed line in $plan_file: $line"
    }
  }
}
close $stream
dict for {master count} $removed {
  puts "Spare ECO: $count $master removed"
}

# TIES
# One tie cell holds every input of its cluster low, the flops' clock, data, scan and reset pins included,
# so each spare flop stays in reset. The scratch trial of sign-off's timing group found no tied clock pin
# reported as an unclocked register. The tie net is named apart from the tie cell, because a parasitics file
# reads a node of a net named like an instance as that instance's pin.
dict for {cluster insts} $clusters {
  set tie [lsearch -inline -glob [lmap inst $insts {$inst getName}] *_tie]
  set net [odb::dbNet_create $block SPARE_${cluster}_low]
  [[$block findInst $tie] findITerm L_LO] connect $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
      }
    }
  }
}
global_connect

# REACH AND TIES BEFORE ROUTING
# A miss of the reach rules is reported here and fails the spare check of the final layout. A cluster with
# the wrong mix or a spare input off its tie stops the ECO.
set failures [spare_check $block $units]
foreach failure $failures {
  puts "Spare ECO check before routing: $failure"
}
set wiring [lsearch -all -inline -not -regexp $failures {lie beyond}]
if {[llength $wiring]} {
  error "the spare clusters fail their check: [join $wiring {; }]"
}

# ROUTING
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set violations_file $eco_dir/route_violations.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $violations_file -verbose 1
set report [open $violations_file]
puts "Spare ECO detailed route: [regexp -all {violation type} [read $report]] violations left"
close $report
check_antennas

# PLACEMENT CHECK
# Logic cells keep their master, place and orientation. Spares, their refill and any antenna diode are the
# only new cells.
set moved {}
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master in $spacers || [string match SPARE_* $name]} {
    continue
  }
  if {![dict exists $logic_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $logic_before $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "Spare ECO: [llength $added] cells added beside the spares ([join $added {, }]), [llength $moved] logic\
  cells moved or changed"
if {[llength $moved]} {
  error "logic cells moved or changed: [lrange $moved 0 9]"
}
set removed [lmap name [dict keys $logic_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set removed [lmap name $removed {expr {[dict get $logic_before $name 0] in $spacers ? [continue] : $name}}]
if {[llength $removed]} {
  error "logic cells removed: [lrange $removed 0 9]"
}
global_connect
check_placement
source flow/supply_check.tcl
set wiring [lsearch -all -inline -not -regexp [spare_check $block $units] {lie beyond}]
if {[llength $wiring]} {
  error "the spare clusters fail their check after routing: [join $wiring {; }]"
}

# RESULTS
# The netlist keeps the spares and the decaps, which hold devices that LVS compares.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $pad_fillers sg13g2_Corner bondpad_70x70] $eco_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_scene_slack "after the spare ECO"
source flow/reset_report.tcl

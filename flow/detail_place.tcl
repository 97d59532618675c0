source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/global_place.odb
source flow/timing.tcl
source flow/reset_tree.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
source flow/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source flow/timing_check.tcl
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/detail_place.odb
write_def $::env(RESULTS_DIR)/detail_place.def

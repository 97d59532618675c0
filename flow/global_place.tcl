source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/pdn.odb
source flow/timing.tcl

# FIRST PLACEMENT
# A placement by wire length alone gives the flops' places for the scan chains.
global_placement -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMED PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $place_density

# CHECKS
source flow/supply_check.tcl
source flow/timing_check.tcl
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/global_place.odb
write_def $::env(RESULTS_DIR)/global_place.def

# LIBERTY
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_slow.spef

# CONSTRAINTS
# The mode's constraints are read as after the tree, so the written file propagates the clocks. Port delays
# count from the edge at the clock's pad and are written as the constraints give them.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc

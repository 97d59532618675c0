# LIBERTY
# One corner a session, so that the model takes that corner's delays alone.
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb

# CONSTRAINTS
# The model is written in the functional mode, with the tree's latencies and the board loads.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# The platform's extraction rules hold one model, so every corner's file is extracted from it.
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $spef
read_spef $spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max
report_worst_slack -min

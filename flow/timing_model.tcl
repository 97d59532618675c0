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
# The database holds the platform's via resistance of 2 ohm a cut, which the flow's estimates use. The
# extraction takes the technology LEF's values, as sign-off does.
foreach {layer kohms} {Via1 0.02 Via2 0.02 Via3 0.02 Via4 0.02 TopVia1 0.004 TopVia2 0.0022} {
  set_layer_rc -via $layer -resistance $kohms
}
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $spef.nominal

# The platform's rules hold only the nominal model. The corner's capacitance is the nominal one scaled by the
# SPEF's capacitance unit, as sign-off times it, and the resistance stays nominal.
set unit "*C_UNIT $::env(CAPACITANCE_FACTOR) PF"
exec sed "s/^\\*C_UNIT 1 PF\$/$unit/" $spef.nominal > $spef
exec grep -qxF $unit $spef
file delete $spef.nominal
read_spef $spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max
report_worst_slack -min

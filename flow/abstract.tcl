read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT
write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef

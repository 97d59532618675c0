source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/scan_swap.odb
source flow/timing.tcl

# SUPPLY NETS
# The scan flops are new since the floorplan, so the global connections are applied again.
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits between the core and the pad ring and is joined to the pads' supply rails, which the five VDD
# and five VSS pads feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width(TopMetal1) -pitch $strap_pitch(TopMetal1) \
  -offset [expr {$strap_pitch(TopMetal1) / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width(TopMetal2) -pitch $strap_pitch(TopMetal2) \
  -offset [expr {$strap_pitch(TopMetal2) / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across their whole height. Metal5 straps
# cross them over each SRAM and reach up to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

source flow/supply_check.tcl
source flow/timing_check.tcl
write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def

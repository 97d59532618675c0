# FLOORPLAN
# The core is sized for 56% once routed: 1.74 mm2 of cells and SRAMs at the first routing over 3.10 mm2.
# It is counted in sites of 0.48 um and rows of 3.78 um, taller than wide by about 4:3. Its corner lies
# on the 0.48 um track grid in x and on a row boundary in y, so the 0.42 um tracks meet the rows. The margin
# on each side holds the power ring, the pad ring, the bond pads and the seal ring.
set core_sites 3176
set core_rows 538
set core_margin {359.52 362.88}

lassign $core_margin margin_x margin_y
set core_width [format %.2f [expr {0.48 * $core_sites}]]
set core_height [format %.2f [expr {3.78 * $core_rows}]]
set core_area [list $margin_x $margin_y [format %.2f [expr {$margin_x + $core_width}]] [format %.2f [expr {$margin_y + $core_height}]]]
set die_area [list 0 0 [format %.2f [expr {2 * $margin_x + $core_width}]] [format %.2f [expr {2 * $margin_y + $core_height}]]]

# Bond pads (70 um) and the seal ring margin (70 um) lie outside the pad ring.
set io_offset 140.0
set bondpad_offset {5.0 -70.0}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads of each side, from south to north on the west and east and from west to east on the north and south
set pads(west) {
  u_pad_iovss_west
  u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3
  u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
  u_pad_rx_clk u_pad_vss_west u_pad_vdd_west
  u_pad_rx_data_8 u_pad_rx_data_9 u_pad_rx_data_10 u_pad_rx_data_11
  u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15
  u_pad_iovdd_west
}
set pads(east) {
  u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
  u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7
  u_pad_iovss_east u_pad_iovdd_east u_pad_vss_east u_pad_vdd_east u_pad_tx_clk
  u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_data_10 u_pad_tx_data_11
  u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15
}
set pads(north) {
  u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_iovdd_north u_pad_vdd_north_1 u_pad_vss_north_1
  u_pad_clk u_pad_rst_n u_pad_irq
}
set pads(south) {
  u_pad_vdd_south u_pad_vss_south u_pad_iovss_south_0 u_pad_iovdd_south u_pad_iovss_south_1
  u_pad_scan_en u_pad_test_mode u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
}

# SRAMs by instance name: the column (from the west core edge, or against the east one), the row and the
# orientation. The kit's SRAMs have every signal pin on the bottom edge, so R0 faces the pins down and MX up.
# Capture SRAMs 2 and 5, and the two pattern SRAMs, stand back to back in the middle of the core.
set macro_plan {
  {*g_channel?0?.u_channel?u_capture?u_macro  first  north        R0}
  {*g_channel?1?.u_channel?u_capture?u_macro  second north        R0}
  {*g_channel?2?.u_channel?u_capture?u_macro  second middle_upper MX}
  {*g_channel?5?.u_channel?u_capture?u_macro  second middle_lower R0}
  {*g_channel?3?.u_channel?u_capture?u_macro  first  south        MX}
  {*g_channel?4?.u_channel?u_capture?u_macro  second south        MX}
  {*u_tx_sequencer?u_pattern_high?u_macro     east   middle_upper MX}
  {*u_tx_sequencer?u_pattern_low?u_macro      east   middle_lower R0}
}

# Keep-outs around each SRAM in um: the pin edge, then the other three edges
set macro_halo_pins 6.0
set macro_halo_sides 3.0

# Gap in um between neighbouring SRAMs, across a strip and up a middle stack. The kit's SRAMs draw Metal1
# and Metal2 within 0.06 um of their edges, so SRAMs that abut break the metal spacing rules.
set macro_gap_x 2.88
set macro_gap_y 3.78

# Signal routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5

# POWER GRID
set core_ring_width 12.0
set core_ring_spacing 3.0
set core_ring_offset 4.0
set rail_width 0.44
set strap_width(TopMetal1) 6.0
set strap_pitch(TopMetal1) 80.64
set strap_width(TopMetal2) 6.0
set strap_pitch(TopMetal2) 80.64
set sram_strap_width 2.6
set sram_strap_pitch 20.16

# PLACEMENT
set place_density 0.62

# Utilization of cells and SRAMs over the core once placed, scan flops included. The clock tree and the
# timing repairs add about two points on the way to the 56% of the routed chip.
set placed_utilization {52.0 56.0}
set routed_utilization {55.0 57.0}

# SCAN
set scan_chains 16
set scan_balance 2

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so no cluster of sinks is larger.
# The skew bound keeps the registers at the ports within the port budgets' share of the period.
set clock_cluster_size 8
set clock_max_skew 0.2

# An SRAM joins a leaf of the register tree within this reach of its clock pin, in um, or gets a leaf of its own.
set sram_clock_reach 50.0

# TIMING REPAIR
# The SRAMs' inputs need up to 0.9 ns of hold at the slow corner, more than a flop's clock-to-output, so
# hold is repaired with a margin.
set setup_margin 0.0
set hold_margin 0.1

# GLOBAL ROUTE
# Metal2 and Metal3 carry the access to the cells' pins, so global routing leaves much of them free.
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE
set route_bottom_layer Metal1
set route_top_layer Metal5

# The flow fills the rows with plain fill cells; the decap ECO puts decap cells into the free sites of the
# routed database. Its placement trial on release 1.2 found no routed Metal1 wire within the Metal1 spacing of
# a decap's shapes, whether the decaps went in after routing or ahead of a reroute, and the rule decks and LVS
# passed on the decap ECO's stream.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

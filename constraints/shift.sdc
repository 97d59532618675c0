# MODE
# Scan shift: the clock muxes put the rx_clk and spi_sclk domains on clk, rst_n drives every reset directly,
# and the pad-side muxes put the chain ends on tx_data.
set_case_analysis 1 [get_ports test_mode] ;# the tester holds test mode for the whole scan test
set_case_analysis 1 [get_ports scan_en] ;# the tester holds shift for the whole mode

# SCAN FLOPS
# The kit's scan flops check both D and SCD against the clock, whatever SCE holds. With scan_en at 1 only
# SCD is taken, so the checks on D are switched off, and the mode times the chains alone.
set scan_flops [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]
set_disable_timing -from CLK -to D $scan_flops

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
source constraints/board.sdc

# TESTER
# The tester drives and strobes every signal pad on the scan clock, with a fifth of the period each way. It
# changes its inputs from 5 ns after the clock edge at the pad, which covers the clock tree's insertion delay.
set tester_inputs [get_ports {rst_n rx_data[*] spi_cs_n spi_mosi}]
set tester_outputs [get_ports {irq tx_clk tx_data[*] spi_miso}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

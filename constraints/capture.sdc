# MODE
# Scan capture: one pulse of the scan clock with the scan flops taking their functional inputs. The clock muxes
# put the rx_clk and spi_sclk domains on clk and rst_n drives every reset through the bypass, so the paths
# between the three trees and from rst_n to the reset pins are timed here and in no other mode.
set_case_analysis 1 [get_ports test_mode] ;# the tester holds test mode for the whole scan test
set_case_analysis 0 [get_ports scan_en] ;# the tester lowers scan_en one cycle without a pulse before capture

# CLOCKS
# The SPI output register takes the falling edge of the same pulse, which the clock's waveform times.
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
# The tester drives and strobes every signal pad on the scan clock with the budgets of shift. rst_n stays high
# through the pattern, but it is timed as a tester input, so that recovery and removal at every reset pin
# hold should the tester pulse it between capture cycles.
set tester_inputs [get_ports {rst_n rx_data[*] spi_cs_n spi_mosi}]
set tester_outputs [get_ports {irq tx_clk tx_data[*] spi_miso}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

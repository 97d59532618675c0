# MODE
# Functional operation: the clock muxes pass rx_clk and spi_sclk, and every scan mux passes data.
set_case_analysis 0 [get_ports test_mode] ;# test mode is strapped off in functional use
set_case_analysis 0 [get_ports scan_en] ;# scan shift is strapped off in functional use

# SCAN FLOPS
# The kit's scan flops check both D and SCD against the clock, whatever SCE holds. With scan_en at 0 only D
# is taken, so the checks on SCD are switched off, and the chain order is not timed as functional logic.
set scan_flops [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]
set_disable_timing -from CLK -to SCD $scan_flops

# CLOCKS
create_clock -name clk -period 8.5734 [get_ports clk]
create_clock -name rx_clk -period 25.7202 [get_ports rx_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The forwarded clock is high for one core cycle in three. It rises with the first and fourth rising edges of clk
# (edges 1 and 7) and falls with the second (edge 3).
create_generated_clock -name tx_clk -source [get_ports clk] -edges {1 3 7} [get_ports tx_clk]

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

# RECEIVE LINE
# Every port is a pad, so its budget counts from the edge at the clock's own pad, as the board sees it.
set_input_delay -clock rx_clk -max 11.0 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -min 2.0 [get_ports {rx_data[*]}]

# TRANSMIT LINE
set_output_delay -clock tx_clk -max 12.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_data[*]}]

# A word leaves its clk register on the cycle after tx_clk rises and holds for three cycles, so the board
# captures it at the next tx_clk rise, two core cycles later. The bench asserts that tx_data changes only
# in that launch cycle. Hold is checked between the next word's launch and the tx_clk rise that takes the
# present word.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks tx_clk]
set_multicycle_path -hold -start 2 -from [get_clocks clk] -to [get_clocks tx_clk]

# HOST
# The host works in SPI mode 0. It changes spi_cs_n and spi_mosi after the falling edge of spi_sclk, and the
# chip samples them on the next rising edge. The host samples spi_miso on the rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

set_output_delay -clock clk -max 2.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# RESET
# rst_n is asynchronous. Its release reaches the clk and rx_clk domains only through the reset synchronizers,
# and the SPI logic, which it resets directly, has no clock while a reset ends. The bound keeps the assertion
# within one core cycle across the die.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.5734
set_false_path -hold -from [get_ports rst_n] ;# asynchronous input, hold is meaningless

# CROSSINGS
# Receive words cross to clk through the dual-clock FIFO. Its Gray write pointer and the rx_clk activity
# monitor pass two-flop synchronizers, and a word is read only after the synchronized pointer has moved past
# it. The bound of one core cycle keeps the pointer bits from skewing by more than one count. Nothing
# crosses from clk into rx_clk.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk] 8.5734
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk] ;# synchronized crossing, hold is meaningless

# SPI requests cross to clk by a toggle and a two-flop synchronizer, and the command, address and write data
# are held until the request has been taken. Read data is held in a clk register until it has been shifted out.
set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk] 8.5734
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk] 8.5734
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk] ;# synchronized crossing, hold is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk] ;# synchronized crossing, hold is meaningless

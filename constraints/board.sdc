# OUTPUT LOADS
# The transmit side drives the 10 pF line to the board's serializer.
set_load 10.0 [get_ports {tx_clk tx_data[*]}]
set_load 2.0 [get_ports {irq spi_miso}]

# INPUT EDGES
set_input_transition 0.5 [all_inputs]

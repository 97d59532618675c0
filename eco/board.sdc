# BOARD DRIVERS
# In functional use the board straps test_mode and scan_en to ground, and a reset supervisor and the SPI host
# drive rst_n and spi_cs_n. These are the drivers that the integration notes ask of the board. They hold the
# nets behind the pads against switching neighbours, and the coupling estimate of the noise ECO reads them.
set_drive 0 [get_ports {test_mode scan_en}]
set_drive 0.05 [get_ports {rst_n spi_cs_n}]

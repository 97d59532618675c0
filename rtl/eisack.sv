// Chip top: the pad ring around one eisack_core.
module eisack (
  input  wire         clk,
  input  wire         rst_n,
  output wire         irq,
  input  wire         rx_clk,
  input  wire  [15:0] rx_data,
  output wire         tx_clk,
  output wire  [15:0] tx_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         scan_en,
  input  wire         test_mode
);

  // CORE SIDE OF THE PADS
  logic core_clk;
  logic core_rst_n;
  logic core_irq;
  logic core_rx_clk;
  logic [15:0] core_rx_data;
  logic core_tx_clk;
  logic [15:0] core_tx_data;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_spi_miso;
  logic core_scan_en;
  logic core_test_mode;

  // CORE
  eisack_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .irq(core_irq),
    .rx_clk(core_rx_clk),
    .rx_data(core_rx_data),
    .tx_clk(core_tx_clk),
    .tx_data(core_tx_data),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode)
  );

  // The pads' supply pins are joined by the layout's global connections, not by nets of the RTL.
  /* verilator lint_off PINMISSING */

  // INPUT PADS
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
  sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(core_rx_data[15]));
  sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(core_rx_data[14]));
  sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(core_rx_data[13]));
  sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(core_rx_data[12]));
  sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(core_rx_data[11]));
  sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(core_rx_data[10]));
  sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(core_rx_data[9]));
  sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(core_rx_data[8]));
  sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));
  sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
  sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
  sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
  sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

  // OUTPUT PADS
  // The transmit side drives the 10 pF board load, so it gets the 30 mA driver.
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut30mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
  sg13g2_IOPadOut30mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(core_tx_data[15]));
  sg13g2_IOPadOut30mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(core_tx_data[14]));
  sg13g2_IOPadOut30mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(core_tx_data[13]));
  sg13g2_IOPadOut30mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(core_tx_data[12]));
  sg13g2_IOPadOut30mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(core_tx_data[11]));
  sg13g2_IOPadOut30mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(core_tx_data[10]));
  sg13g2_IOPadOut30mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(core_tx_data[9]));
  sg13g2_IOPadOut30mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(core_tx_data[8]));
  sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));
  sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
  sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
  sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
  sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
  sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
  sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
  sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));

  // SUPPLY PADS
  // They have no signal pin, so keep stops synthesis from removing them.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  /* verilator lint_on PINMISSING */

endmodule

// Test clock multiplexers and reset synchronizers of the core.
module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_clk,
  input  logic spi_sclk,
  input  logic test_mode,
  output logic rx_clock,
  output logic spi_clock,
  output logic reset_n,
  output logic rx_reset_n,
  output logic spi_reset_n
);

  // CLOCK MULTIPLEXERS
  clock_mux u_rx_clock_mux (
    .clock_0  (rx_clk),
    .clock_1  (clk),
    .select   (test_mode),
    .clock_out(rx_clock)
  );

  clock_mux u_spi_clock_mux (
    .clock_0  (spi_sclk),
    .clock_1  (clk),
    .select   (test_mode),
    .clock_out(spi_clock)
  );

  // RESET SYNCHRONIZERS
  reset_synchronizer u_reset_synchronizer (
    .clock      (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(reset_n)
  );

  reset_synchronizer u_rx_reset_synchronizer (
    .clock      (rx_clock),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(rx_reset_n)
  );

  // The SPI flops take the pad reset directly, since no frame starts within 1 us of its release.
  assign spi_reset_n = rst_n;

endmodule

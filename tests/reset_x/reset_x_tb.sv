`timescale 1ns / 1ps

module reset_x_tb;

  // CLOCKS
  localparam realtime CLK_PERIOD = 8.5734;
  localparam realtime RX_CLK_PERIOD = 25.7202;
  localparam realtime SPI_SCLK_PERIOD = 100.0;
  localparam int RESET_CYCLES = 40;  // clk cycles, several of each slower clock
  localparam int SETTLE_CYCLES = 30;
  localparam int CHECK_CYCLES = 15000;  // one frame of 14580 cycles and more

  logic clk = 0;
  logic rx_clk = 0;
  logic spi_sclk = 0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RX_CLK_PERIOD / 2) rx_clk = !rx_clk;
  always #(SPI_SCLK_PERIOD / 2) spi_sclk = !spi_sclk;

  // PINS
  logic rst_n;
  logic [15:0] rx_data = '0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  wire irq;
  wire tx_clk;
  wire [15:0] tx_data;
  wire spi_miso;

  eisack dut (
    .clk(clk),
    .rst_n(rst_n),
    .irq(irq),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // RESET
  // The variant with +no_reset leaves rst_n high from the start, so every register keeps its unknown start.
  int unknown_cycles = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($test$plusargs("no_reset")) begin
      rst_n = 1;
    end else begin
      rst_n = 0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD / 4) rst_n = 1;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // CHECK
    // Outputs are sampled a quarter period before each rising edge of clk, clear of every launch.
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(CLK_PERIOD * 3 / 4);
      if ($isunknown({irq, tx_clk, spi_miso, tx_data})) begin
        if (unknown_cycles < 5) begin
          $display("unknown at %t: irq=%b tx_clk=%b spi_miso=%b tx_data=%b", $realtime, irq, tx_clk, spi_miso,
                   tx_data);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles > 0) begin
      $error("RESET X FAIL: an output was unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CYCLES);
    end else begin
      $display("RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule

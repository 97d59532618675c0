`timescale 1ns / 1ps

module bist_fault_tb;
  import eisack_model::*;

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  wire irq;
  logic rx_clk = 0;
  logic [15:0] rx_data = 0;
  wire tx_clk;
  wire [15:0] tx_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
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
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  eisack_spi_host spi (
    .clk(clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  localparam bit [15:0] CHIP_ID = 16'h0000;
  localparam bit [15:0] BIST_CONTROL = 16'h0800;
  localparam bit [15:0] BIST_STATUS = 16'h0801;

  real period_ns = 8.5734;
  int errors = 0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = real'(longint'(period_ns * 500.0)) / 1000.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // The faulty memory k and address come as plusargs. Without +fault_memory the run expects a pass. The first
  // failing read is at the faulty address in either case (see march_failing_element), so that address is the
  // first failing address.
  initial begin
    bit [31:0] data;
    bit [31:0] status;
    int memory = -1;
    int address = 0;
    int memories;
    void'($value$plusargs("fault_memory=%d", memory));
    void'($value$plusargs("fault_address=%d", address));
    #(10 * period_ns);
    rst_n = 1;
    #(1000.0);
    spi.read(CHIP_ID, data);
    memories = 2 + data[7:0];
    spi.write(BIST_CONTROL, {16'h0, 8'((1 << memories) - 1), 7'h0, 1'b1});
    do spi.read(BIST_STATUS, status);
    while (!status[1]);
    $display("BIST_STATUS %08x", status);
    spi.read(16'h0802, data);
    if (data < march_accesses(512)) begin
      $display("BENCH FAIL BIST_CYCLES %0d below the %0d accesses of March C-", data, march_accesses(512));
      errors++;
    end
    if (memory < 0) begin
      if (status[15:8] != 0) begin
        $display("BENCH FAIL BIST fails on fault-free memories");
        errors++;
      end
    end else begin
      if (status[15:8] != 8'(1 << memory)) begin
        $display("BENCH FAIL fail bits %02x, memory %0d has the fault", status[15:8], memory);
        errors++;
      end
      if (status[24:16] != address || status[28:25] != memory) begin
        $display("BENCH FAIL first failure at address %0d of memory %0d, the fault is at %0d of %0d", status[24:16],
                 status[28:25], address, memory);
        errors++;
      end
    end
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule

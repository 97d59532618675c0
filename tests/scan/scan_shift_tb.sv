`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 50.0;  // 20 MHz scan clock
  localparam realtime DRIVE_TIME = 10.0;  // after the rising edge
  localparam realtime SAMPLE_TIME = 45.0;
  localparam int PATTERN_BITS = 256;  // compared on each chain after it has filled

  // PINS
  logic clk = 0;
  logic rst_n = 1;
  logic rx_clk = 0;
  logic [15:0] rx_data = '0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic scan_en = 1;
  logic test_mode = 1;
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

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // CHAIN FIGURES
  // Length, latency in shift cycles and inversion of each chain come from the trace of the netlist.
  int length[CHAINS];
  int latency[CHAINS];
  bit inverted[CHAINS];
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no figures for chain %0d", chain);
      end
      if (latency[chain] > cycles) cycles = latency[chain];
    end
    cycles += PATTERN_BITS;
  end

  // PATTERN
  // Each chain gets its own maximal-length sequence, so a chain that is one flop long or short, or that
  // delivers another chain's bits, fails.
  bit [15:0] lfsr[CHAINS];
  bit sent[CHAINS][$];

  function automatic bit [15:0] step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  int errors[CHAINS];
  int checked[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'h1d0f + 16'(chain * 977);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        rx_data[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      #(SAMPLE_TIME - DRIVE_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          checked[chain]++;
          if (tx_data[chain] !== (sent[chain][cycle - latency[chain]] ^ inverted[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d, shift %0d: tx_data=%b, sent %0d shifts before was %b", chain, cycle,
                       tx_data[chain], latency[chain], sent[chain][cycle - latency[chain]]);
            end
            errors[chain]++;
          end
        end
      end
    end

    // RESULT
    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d flops, %4d shifts of latency, %4d bits compared, %4d wrong", chain, length[chain],
                 latency[chain], checked[chain], errors[chain]);
        if (errors[chain] > 0 || checked[chain] < PATTERN_BITS) failed++;
      end
      if (failed > 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains do not deliver their pattern", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains deliver their pattern after their length", CHAINS);
      end
    end
    $finish;
  end

endmodule

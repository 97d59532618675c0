`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 50.0;  // 20 MHz scan clock
  localparam realtime CLOCK_FALL = 25.0;
  localparam realtime INPUT_TIME = 8.0;
  localparam realtime STROBE_TIME = 45.0;
  localparam int MIN_COMPARED = 256;  // strobes per chain below which the file proves nothing

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  logic rx_clk = 0;
  logic [15:0] rx_data = '0;
  logic spi_sclk = 0;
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

  // VECTORS
  typedef struct {
    int cycle;
    logic test_mode;
    logic scan_en;
    logic rst_n;
    logic pulse;
    logic [15:0] rx_data;
    logic [15:0] expected;
    logic [15:0] mask;
  } vector_t;

  vector_t vectors[$];

  task automatic read_vectors(string path);
    int file;
    int line_number = 0;
    string line;
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %b %b %b %b %h %h %h", vector.cycle, vector.test_mode, vector.scan_en, vector.rst_n,
                  vector.pulse, vector.rx_data, vector.expected, vector.mask) != 8
          || $isunknown({vector.test_mode, vector.scan_en, vector.rst_n, vector.pulse, vector.rx_data, vector.expected,
                         vector.mask})) begin
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s does not parse: %s", line_number, path, line);
      end
      if (vector.cycle != vectors.size()) begin
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s holds cycle %0d, expected %0d", line_number, path, vector.cycle,
               vectors.size());
      end
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "SCAN SHIFT FAIL: no vectors in %s", path);
  endtask

  // REPLAY
  int compared[CHAINS];
  int wrong[CHAINS];

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "SCAN SHIFT FAIL: no +vectors=FILE");
    read_vectors(path);
    $display("%0d tester cycles from %s", vectors.size(), path);

    foreach (vectors[index]) begin
      automatic vector_t vector = vectors[index];
      clk = vector.pulse;
      #(INPUT_TIME);
      {test_mode, scan_en, rst_n, rx_data} = {vector.test_mode, vector.scan_en, vector.rst_n, vector.rx_data};
      #(CLOCK_FALL - INPUT_TIME);
      clk = 0;
      #(STROBE_TIME - CLOCK_FALL);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (vector.mask[chain]) begin
          compared[chain]++;
          if (tx_data[chain] !== vector.expected[chain]) begin
            $display("FAIL chain %0d, cycle %0d: tx_data[%0d] is %b, expected %b", chain, vector.cycle, chain,
                     tx_data[chain], vector.expected[chain]);
            wrong[chain]++;
          end
        end
      end
      #(PERIOD - STROBE_TIME);
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d strobes compared, %4d wrong", chain, compared[chain], wrong[chain]);
        if (wrong[chain] > 0 || compared[chain] < MIN_COMPARED) failed++;
      end
      if (failed > 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains fail or are compared on fewer than %0d strobes", failed, CHAINS,
               MIN_COMPARED);
      end else begin
        $display("SCAN SHIFT PASS: every strobe of %0d cycles matches on %0d chains", vectors.size(), CHAINS);
      end
    end
    $finish;
  end

endmodule

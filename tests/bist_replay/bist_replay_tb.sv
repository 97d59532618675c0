`timescale 1ns / 1ps

module bist_replay_tb;

  localparam realtime CLOCK_HALF = 4.2867;  // 116.64 MHz
  localparam realtime RX_CLOCK_HALF = 12.8601;  // 38.88 MHz
  localparam realtime SPI_HALF = 50.0;  // 10 MHz
  localparam int RESET_CYCLES = 20;
  localparam int FIRST_FRAME_CYCLES = 200;
  localparam int MIN_GAP_CYCLES = 12;  // 100 ns with spi_cs_n high
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  logic rx_clk = 0;
  logic [15:0] rx_data = '0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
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
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  always #(CLOCK_HALF) clk = !clk;
  always #(RX_CLOCK_HALF) rx_clk = !rx_clk;

  // FRAMES
  typedef struct {
    int number;
    logic [7:0] command;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int wait_cycles;
    string name;
  } frame_t;

  frame_t frames[$];

  task automatic read_frames(string path);
    int file;
    int line_number = 0;
    string line;
    frame_t frame;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "BIST REPLAY FAIL: cannot open %s", path);
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %h %h %h %h %h %d %s", frame.number, frame.command, frame.address, frame.data,
                  frame.expected, frame.mask, frame.wait_cycles, frame.name) != 8
          || $isunknown({frame.command, frame.address, frame.data, frame.expected, frame.mask})
          || !(frame.command inside {WRITE, READ}) || frame.wait_cycles < MIN_GAP_CYCLES) begin
        $fatal(1, "BIST REPLAY FAIL: line %0d of %s does not parse: %s", line_number, path, line);
      end
      if (frame.number != frames.size()) begin
        $fatal(1, "BIST REPLAY FAIL: line %0d of %s holds frame %0d, expected %0d", line_number, path, frame.number,
               frames.size());
      end
      frames.push_back(frame);
    end
    $fclose(file);
    if (frames.size() == 0) $fatal(1, "BIST REPLAY FAIL: no frames in %s", path);
  endtask

  // SPI MODE 0
  // A read frame returns the bits sampled before rising edges 33 to 64.
  task automatic transfer(frame_t frame, output logic [31:0] received);
    logic [63:0] sent = {frame.command, frame.address, frame.data, 8'h00};
    int edges = frame.command == WRITE ? 56 : 64;
    spi_cs_n = 0;
    spi_mosi = sent[63];
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      #(SPI_HALF);
      if (bit_index >= 32) received = {received[30:0], spi_miso};
      spi_sclk = 1;
      #(SPI_HALF);
      spi_sclk = 0;
      if (bit_index < 63) spi_mosi = sent[62-bit_index];
    end
    #(SPI_HALF);
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  // REPLAY
  initial begin
    string path;
    int reads;
    int wrong;
    if (!$value$plusargs("sequence=%s", path)) $fatal(1, "BIST REPLAY FAIL: no +sequence=FILE");
    read_frames(path);
    $display("%0d frames from %s", frames.size(), path);

    reads = 0;
    wrong = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1;
    repeat (FIRST_FRAME_CYCLES) @(posedge clk);

    foreach (frames[index]) begin
      automatic frame_t frame = frames[index];
      automatic logic [31:0] received = 'x;
      transfer(frame, received);
      if (frame.command == READ) begin
        reads++;
        if ((received & frame.mask) !== (frame.expected & frame.mask)) begin
          $display("BIST REPLAY FAIL frame %0d, %s (%04h): read %08h, expected %08h under mask %08h", frame.number,
                   frame.name, frame.address, received, frame.expected, frame.mask);
          wrong++;
        end else begin
          $display("frame %0d, %s (%04h): read %08h as expected under mask %08h", frame.number, frame.name,
                   frame.address, received, frame.mask);
        end
      end else begin
        $display("frame %0d, %s (%04h): wrote %08h", frame.number, frame.name, frame.address, frame.data);
      end
      repeat (frame.wait_cycles) @(posedge clk);
    end

    // RESULT
    if (wrong > 0 || reads == 0) begin
      $error("BIST REPLAY FAIL: %0d of %0d reads differ", wrong, reads);
    end else begin
      $display("BIST REPLAY PASS: %0d frames, %0d reads as expected", frames.size(), reads);
    end
    $finish;
  end

endmodule

// Receive input register and dual-clock word FIFO from rx_clk into the core clock domain.
module rx_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rx_clock,
  input  logic        rx_reset_n,
  input  logic [15:0] rx_data,
  input  logic        soft_reset_rx,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        monitor_toggle   // rx_clk divided by 8, synchronized to clock
);

  localparam int DEPTH = 8;

  logic [15:0] pad_word;
  logic [3:0]  write_address;
  logic [3:0]  write_address_next;
  logic [3:0]  write_gray;
  logic [2:0]  divider;
  logic [15:0] memory [DEPTH];
  logic [3:0]  write_gray_synchronized;
  logic [3:0]  write_address_synchronized;
  logic [3:0]  read_address;
  logic [3:0]  read_address_next;
  logic        filled;

  // WRITE SIDE
  // Words are written in every rx_clk cycle. The core reads faster than they arrive, so the write side has
  // no full test and nothing from the core domain crosses into rx_clk.
  assign write_address_next = write_address + 4'd1;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      pad_word <= '0;
      write_address <= '0;
      write_gray <= '0;
      divider <= '0;
    end else begin
      pad_word <= rx_data;
      write_address <= write_address_next;
      write_gray <= write_address_next ^ (write_address_next >> 1);
      divider <= divider + 3'd1;
    end
  end

  // WORD MEMORY
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clock;
    logic [15:0] stored;

    clock_gate u_gate (
      .clock      (rx_clock),
      .enable     (write_address[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock or negedge rx_reset_n) begin
      if (!rx_reset_n) begin
        stored <= '0;
      end else begin
        stored <= pad_word;
      end
    end

    assign memory[i] = stored;
  end

  // CROSSING
  synchronizer #(
    .WIDTH(4)
  ) u_pointer_synchronizer (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (write_gray),
    .data_out(write_gray_synchronized)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_monitor_synchronizer (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (divider[2]),
    .data_out(monitor_toggle)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_address_synchronized[i] = ^(write_gray_synchronized >> i);
    end
  end

  // READ SIDE
  // The receive soft reset drains the FIFO by moving the read pointer onto the write pointer.
  assign read_address_next = read_address + 4'd1;
  assign filled = read_address != write_address_synchronized;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
      word_valid <= 1'b0;
    end else if (soft_reset_rx) begin
      read_address <= write_address_synchronized;
      word_valid <= 1'b0;
    end else begin
      read_address <= filled ? read_address_next : read_address;
      word_valid <= filled;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
    end else begin
      word <= memory[read_address[2:0]];
    end
  end

endmodule

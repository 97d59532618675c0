// Frame-synchronous scrambler, transmit output register and tx_clk divider.
module tx_scramble (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        soft_reset_tx,
  input  logic        scramble_enable,  // TX_CONTROL[0]
  input  logic [15:0] framed_word,
  input  logic        scramble_skip,    // row 0 bytes 0 to 35
  input  logic        scramble_start,   // word of row 0 byte 36
  output logic [1:0]  word_phase,       // 0 in the launch cycle
  output logic        tx_clk,
  output logic [15:0] tx_word
);

  logic        launch;
  logic [6:0]  sequence_state;           // next seven bits, the first in bit 6
  logic [6:0]  state_now;
  logic [22:0] sequence_bits;
  logic [15:0] scramble_word;
  logic [6:0]  state_next;

  // DIVIDER
  // Only the chip reset reaches the divider and tx_clk, so a transmit soft reset never shortens a period.
  // The count starts at 1 so that the first launch follows a full word build.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_phase <= 2'd1;
      tx_clk <= 1'b0;
    end else begin
      word_phase <= word_phase == 2'd2 ? 2'd0 : word_phase + 2'd1;
      tx_clk <= word_phase == 2'd2;
    end
  end

  assign launch = word_phase == 2'd0;

  // SEQUENCE 1 + x^6 + x^7
  assign state_now = scramble_start ? 7'h7F : sequence_state;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      sequence_bits[i] = state_now[6-i];
    end
    for (int i = 7; i < 23; i++) begin
      sequence_bits[i] = sequence_bits[i-6] ^ sequence_bits[i-7];
    end
    for (int i = 0; i < 16; i++) begin
      scramble_word[15-i] = sequence_bits[i];
    end
    for (int i = 0; i < 7; i++) begin
      state_next[6-i] = sequence_bits[16+i];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_state <= 7'h7F;
    end else if (launch && !scramble_skip) begin
      sequence_state <= state_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_word <= '0;
    end else if (launch) begin
      if (soft_reset_tx) begin
        tx_word <= '0;
      end else if (scramble_enable && !scramble_skip) begin
        tx_word <= framed_word ^ scramble_word;
      end else begin
        tx_word <= framed_word;
      end
    end
  end

endmodule

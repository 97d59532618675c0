// Frame-synchronous descrambler of the aligned receive words.
module rx_descramble (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        soft_reset_rx,
  input  logic        descramble_enable,
  input  logic        aligned_valid,
  input  logic [15:0] aligned_word,
  input  logic [3:0]  aligned_row,
  input  logic [6:0]  aligned_sts_column,
  input  logic [1:0]  aligned_sts_number,
  input  logic        aligned_group_pair,
  input  logic        aligned_in_frame,
  output logic        line_valid,
  output logic [15:0] line_word,
  output logic [3:0]  line_row,
  output logic [6:0]  line_sts_column,
  output logic [1:0]  line_sts_number,
  output logic        line_group_pair,
  output logic        line_in_frame
);

  logic        skip;             // row 0 bytes 0 to 35
  logic        start;            // word of row 0 byte 36
  logic [6:0]  sequence_state;   // next seven bits, the first in bit 6
  logic [6:0]  state_now;
  logic [22:0] sequence_bits;
  logic [15:0] scramble_word;
  logic [6:0]  state_next;

  assign skip = aligned_row == 4'd0 && aligned_sts_column < 7'd3;
  assign start = aligned_row == 4'd0 && aligned_sts_column == 7'd3 && aligned_sts_number == 2'd0
                 && !aligned_group_pair;

  // SEQUENCE 1 + x^6 + x^7
  assign state_now = start ? 7'h7F : sequence_state;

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
    end else if (aligned_valid && !skip) begin
      sequence_state <= state_next;
    end
  end

  // OUTPUT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
      line_in_frame <= 1'b0;
    end else begin
      line_valid <= aligned_valid && !soft_reset_rx;
      line_in_frame <= aligned_in_frame;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_word <= '0;
      line_row <= '0;
      line_sts_column <= '0;
      line_sts_number <= '0;
      line_group_pair <= 1'b0;
    end else begin
      line_word <= descramble_enable && !skip ? aligned_word ^ scramble_word : aligned_word;
      line_row <= aligned_row;
      line_sts_column <= aligned_sts_column;
      line_sts_number <= aligned_sts_number;
      line_group_pair <= aligned_group_pair;
    end
  end

endmodule

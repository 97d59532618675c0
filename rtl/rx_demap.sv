// DS3 and E3 demapping into the number of tributary bits of every received word.
module rx_demap
  import eisack_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           soft_reset_rx,
  input  logic [NUM_TRIBUTARIES-1:0]     structure_e3,        // rx_structure[27:16]
  input  logic                           rx_los,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_PATHS-1:0]           path_alarm,          // the AU-4 bits reach the TU-3 bits upstream
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           container_valid,
  input  logic                           container_in_frame,
  input  logic [1:0]                     container_byte,
  input  logic [7:0]                     container_tributary,
  input  logic [13:0]                    container_position,
  input  logic [13:0]                    container_offset,
  input  logic [1:0]                     container_sonet,
  input  logic [1:0]                     container_majority,
  output logic                           rx_word_valid,
  output logic [4*NUM_TRIBUTARIES-1:0]   rx_bit_count
);

  logic       column_valid;
  logic       column_in_frame;
  logic [1:0] column_byte;
  logic [3:0] column_tributary [2];
  logic [6:0] column_index [2];             // VC-3 or SPE column
  logic [1:0] column_sonet;
  logic [1:0] column_majority;
  logic [NUM_TRIBUTARIES-1:0] control_majority;
  logic [1:0] lane_control;
  logic [3:0] lane_bits [2];
  logic [4*NUM_TRIBUTARIES-1:0] word_bits;

  // VC-3 AND SPE COLUMNS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
      column_in_frame <= 1'b0;
      column_byte <= '0;
    end else begin
      column_valid <= container_valid && !soft_reset_rx;
      column_in_frame <= container_in_frame;
      column_byte <= container_byte;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        column_tributary[lane] <= '0;
        column_index[lane] <= '0;
      end
      column_sonet <= '0;
      column_majority <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [7:0] difference;
        difference = {1'b0, container_position[7*lane+:7]} - {1'b0, container_offset[7*lane+:7]};
        column_tributary[lane] <= container_tributary[4*lane+:4];
        if (!difference[7]) begin
          column_index[lane] <= difference[6:0];
        end else if (container_sonet[lane]) begin
          column_index[lane] <= difference[6:0] + 7'd87;
        end else begin
          column_index[lane] <= difference[6:0] + 7'd85;
        end
      end
      column_sonet <= container_sonet;
      column_majority <= container_majority;
    end
  end

  // BYTE TYPES
  // SPE columns 29 and 58 are fixed stuff, so the container column of an STS-1 byte is its SPE column less
  // the path overhead column and the stuff columns before it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] tributary;
      logic [6:0] column;
      logic [6:0] container_column;
      logic       carrier;
      logic [6:0] information_last;         // K + 1
      tributary = column_tributary[lane];
      column = column_index[lane];
      if (column_sonet[lane]) begin
        carrier = column != 7'd0 && column != 7'd29 && column != 7'd58;
        if (column > 7'd58) begin
          container_column = column - 7'd3;
        end else if (column > 7'd29) begin
          container_column = column - 7'd2;
        end else begin
          container_column = column - 7'd1;
        end
      end else begin
        carrier = column != 7'd0;
        container_column = column - 7'd1;
      end
      information_last = structure_e3[tributary] ? 7'd60 : 7'd78;
      lane_bits[lane] = '0;
      lane_control[lane] = column_byte[lane] && carrier && container_column == 7'd1;
      if (column_byte[lane] && carrier) begin
        if (container_column >= 7'd2 && container_column <= information_last) begin
          lane_bits[lane] = 4'd8;
        end else if (container_column == information_last + 7'd1) begin
          lane_bits[lane] = control_majority[tributary] ? 4'd5 : 4'd6;
        end
      end
    end
  end

  // The control byte of a row always comes before its opportunity byte.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_majority <= '0;
    end else if (soft_reset_rx) begin
      control_majority <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (column_valid && lane_control[lane]) begin
          control_majority[column_tributary[lane]] <= column_majority[lane];
        end
      end
    end
  end

  // COUNTS
  // The two bytes of a word always belong to different tributaries.
  always_comb begin
    word_bits = '0;
    for (int t = 0; t < NUM_TRIBUTARIES; t++) begin
      if (column_in_frame && !rx_los && !path_alarm[4+t]) begin
        if (column_tributary[0] == 4'(t)) begin
          word_bits[4*t+:4] = lane_bits[0];
        end else if (column_tributary[1] == 4'(t)) begin
          word_bits[4*t+:4] = lane_bits[1];
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_word_valid <= 1'b0;
      rx_bit_count <= '0;
    end else begin
      rx_word_valid <= column_valid && !soft_reset_rx;
      rx_bit_count <= word_bits;
    end
  end

endmodule

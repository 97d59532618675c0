// Byte builder for the two groups that share one byte position of the transmit word.
module tx_lane (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [1:0]      word_phase,            // 0 in the launch cycle
  input  logic            first_word,            // transmit reset: the second stage holds word 0
  input  logic [3:0]      row,                   // word in the first stage
  input  logic [6:0]      column_third,          // group column / 3
  input  logic [1:0]      column_phase,          // group column % 3
  input  logic            half,                  // selects the lane's first or second group
  input  logic [1:0]      sonet,                 // per half
  input  logic [5:0]      e3,                    // per tributary 3 * half + s
  input  logic [1:0]      restart_sonet,         // group type taken by a restart
  input  logic [1:0]      clear_high,            // AU-4 restart, per half
  input  logic [5:0]      clear_low,             // TU-3 or STS-1 restart
  input  logic [1:0][1:0] high_decision_action,
  input  logic [1:0][9:0] high_decision_value,
  input  logic [5:0][1:0] low_decision_action,
  input  logic [5:0][9:0] low_decision_value,
  output logic [1:0]      high_take,
  output logic [5:0]      low_take,
  output logic [1:0][9:0] high_pointer,
  output logic [5:0][9:0] low_pointer,
  output logic [7:0]      line_byte
);

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_NEW = 2'd3;
  localparam logic [9:0] POINTER_ALIGNED = 10'd522;  // container aligned to the frame start
  localparam logic [3:0] OFFSET_ALIGNED = 4'd3;      // offset row of pointer 522

  typedef enum logic [2:0] {
    KIND_CONSTANT,
    KIND_H1,
    KIND_H2,
    KIND_CONTAINER,                               // TU-3 or STS-1 container byte
    KIND_INFORMATION,
    KIND_OPPORTUNITY
  } kind_t;

  // PATH STATE
  // The offset of a path is the container position at its payload position 0, row and column, in units of
  // the pointer. A byte's container position is its payload position plus the offset.
  logic [1:0][3:0]  high_offset_row;
  logic [1:0][6:0]  high_offset_column;          // VC-4 column / 3
  logic [1:0][1:0]  high_action;                 // action of the current frame
  logic [5:0][3:0]  low_offset_row;
  logic [5:0][6:0]  low_offset_column;
  logic [5:0][1:0]  low_action;
  logic [5:0][14:0] low_sequence;                // tributary PRBS, next bit in bit 14

  // FIRST STAGE, CYCLE 1: line position
  logic       sonet_now;
  logic [2:0] low_index;
  logic [3:0] high_offset_row_now;
  logic [6:0] high_offset_column_now;
  logic [1:0] high_action_now;
  logic [3:0] low_offset_row_now;
  logic [6:0] low_offset_column_now;
  logic [1:0] low_action_now;
  logic       overhead;
  logic       skip;
  logic [3:0] payload_row;
  logic [6:0] payload_column;
  logic [3:0] add_row;
  logic [6:0] add_column;
  logic [3:0] offset_row;
  logic [6:0] offset_column;
  logic [7:0] column_sum;
  logic       column_carry;
  logic [6:0] sum_column;
  logic [4:0] row_sum;
  logic [3:0] sum_row;
  kind_t      kind_line;
  logic [7:0] constant_line;
  logic       target_high;
  logic       h1_line;
  logic       h2_line;
  logic       high_data;

  kind_t      a1_kind;
  logic [7:0] a1_constant;
  logic       a1_target_high;
  logic       a1_h1;
  logic       a1_h2;
  logic       a1_high_data;
  logic [3:0] a1_sum_row;
  logic [6:0] a1_sum_column;
  logic [2:0] a1_low_index;
  logic       a1_sonet;
  logic [1:0] a1_low_action;
  logic [9:0] a1_pointer;
  logic [1:0] a1_action;

  // FIRST STAGE, CYCLE 2: VC-4 byte
  kind_t      kind_path;
  logic [7:0] constant_path;
  logic       h1_path;
  logic       h2_path;
  logic       h3_path;
  logic       tributary_add;
  logic [3:0] tributary_row;
  logic [6:0] tributary_column;
  logic [3:0] quotient;

  kind_t      a2_kind;
  logic [7:0] a2_constant;
  logic       a2_target_high;
  logic       a2_h1;
  logic       a2_h2;
  logic       a2_h3;
  logic       a2_tributary_add;
  logic [3:0] a2_row;
  logic [6:0] a2_column;
  logic [2:0] a2_low_index;
  logic       a2_sonet;
  logic [9:0] a2_pointer;
  logic [1:0] a2_action;
  logic [3:0] a2_quotient;

  // FIRST STAGE, CYCLE 3: TU-3 addition and offset update
  // The offsets are read again here. Only the second stage writes them, and it works on the other group.
  logic       a2_half;
  logic [3:0] a2_low_offset_row;
  logic [6:0] a2_low_offset_column;
  logic [3:0] a2_target_offset_row;
  logic [6:0] a2_target_offset_column;
  logic [7:0] tributary_column_sum;
  logic       tributary_carry;
  logic [4:0] tributary_row_sum;
  logic [3:0] container_row;
  logic [6:0] container_column;
  logic [6:0] offset_radix_last;                // 86 or 84
  logic [9:0] realign_product;
  logic [3:0] offset_next_row;
  logic [6:0] offset_next_column;
  logic       offset_write;

  // SECOND STAGE REGISTERS
  kind_t      b_kind;
  logic [7:0] b_constant;
  logic       b_target_high;
  logic       b_h1;
  logic       b_h2;
  logic [2:0] b_low_index;
  logic       b_sonet;
  logic       b_e3;
  logic [3:0] b_row;
  logic [6:0] b_column;
  logic [9:0] b_pointer;
  logic [1:0] b_action;
  logic       b_offset_write;
  logic [3:0] b_offset_row;
  logic [6:0] b_offset_column;

  // SECOND STAGE, CYCLE 1: container byte and decision
  logic       b_half;
  kind_t      kind_container;
  logic [7:0] constant_container;
  logic       justification_row;
  logic [6:0] opportunity_column;
  logic [1:0] decision_action_now;
  logic [9:0] decision_value_now;
  logic [1:0] word_action;
  logic [9:0] word_pointer;
  logic [9:0] inversion;
  logic [15:0] pointer_word;

  kind_t      c_kind;
  logic [7:0] c_constant;
  logic       c_justification_row;
  logic [2:0] c_low_index;

  // SECOND STAGE, CYCLE 2: byte
  logic [14:0] sequence_now;
  logic [14:0] sequence_next;
  logic [7:0]  byte_value;

  // STATE WRITES
  logic        b_active;
  logic [9:0]  maximum;
  logic [9:0]  pointer_step;
  logic        pointer_update;
  logic        offset_update;

  // CURRENT GROUP
  assign sonet_now = sonet[half];
  assign low_index = half ? 3'(column_phase) + 3'd3 : 3'(column_phase);
  assign high_offset_row_now = high_offset_row[half];
  assign high_offset_column_now = high_offset_column[half];
  assign high_action_now = high_action[half];
  assign low_offset_row_now = low_offset_row[low_index];
  assign low_offset_column_now = low_offset_column[low_index];
  assign low_action_now = low_action[low_index];

  assign overhead = column_third < 7'd3;
  assign skip = row == 4'd3 && column_third == 7'd3
                && (sonet_now ? low_action_now : high_action_now) == ACTION_INCREMENT;

  // PAYLOAD POSITION PLUS OFFSET
  // Payload position 0 is row 3 column 9. An AU-4 or STS-1 offset moves at H2, so the H3 bytes of a decrement,
  // the positions just before position 0, are reached as row 8 column 86 with the new offset.
  assign payload_row = row >= 4'd3 ? row - 4'd3 : row + 4'd6;
  assign payload_column = column_third - 7'd3;
  assign add_row = overhead ? 4'd8 : payload_row;
  assign add_column = overhead ? 7'd86 : payload_column;
  assign offset_row = sonet_now ? low_offset_row_now : high_offset_row_now;
  assign offset_column = sonet_now ? low_offset_column_now : high_offset_column_now;

  assign column_sum = {1'b0, add_column} + {1'b0, offset_column};
  assign column_carry = column_sum >= 8'd87;
  assign sum_column = column_carry ? 7'(column_sum - 8'd87) : column_sum[6:0];
  assign row_sum = {1'b0, add_row} + {1'b0, offset_row} + {4'd0, column_carry};
  assign sum_row = row_sum >= 5'd9 ? 4'(row_sum - 5'd9) : row_sum[3:0];

  // CLASSIFY THE LINE BYTE
  always_comb begin
    kind_line = KIND_CONSTANT;
    constant_line = 8'h00;
    target_high = 1'b0;
    h1_line = 1'b0;
    h2_line = 1'b0;
    high_data = 1'b0;

    if (overhead) begin
      if (row == 4'd0) begin
        case (column_third)
          7'd0: constant_line = 8'hF6;
          7'd1: constant_line = 8'h28;
          default: constant_line = 8'h01;
        endcase
      end else if (row == 4'd3 && sonet_now) begin
        case (column_third)
          7'd0: begin
            kind_line = KIND_H1;
            h1_line = 1'b1;
          end
          7'd1: begin
            kind_line = KIND_H2;
            h2_line = 1'b1;
          end
          default: begin
            if (low_action_now == ACTION_DECREMENT) begin
              kind_line = KIND_CONTAINER;
            end
          end
        endcase
      end else if (row == 4'd3) begin
        case (column_third)
          7'd0: begin
            if (column_phase == 2'd0) begin
              kind_line = KIND_H1;
              h1_line = 1'b1;
              target_high = 1'b1;
            end else begin
              constant_line = 8'h93;
            end
          end
          7'd1: begin
            if (column_phase == 2'd0) begin
              kind_line = KIND_H2;
              h2_line = 1'b1;
              target_high = 1'b1;
            end else begin
              constant_line = 8'hFF;
            end
          end
          default: begin
            high_data = high_action_now == ACTION_DECREMENT;
          end
        endcase
      end
    end else if (!skip) begin
      high_data = !sonet_now;
      if (sonet_now) begin
        kind_line = KIND_CONTAINER;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a1_kind <= KIND_CONSTANT;
      a1_constant <= '0;
      a1_target_high <= 1'b0;
      a1_h1 <= 1'b0;
      a1_h2 <= 1'b0;
      a1_high_data <= 1'b0;
      a1_sum_row <= '0;
      a1_sum_column <= '0;
      a1_low_index <= '0;
      a1_sonet <= 1'b0;
      a1_low_action <= ACTION_NONE;
      a1_pointer <= '0;
      a1_action <= ACTION_NONE;
    end else if (word_phase == 2'd1) begin
      a1_kind <= kind_line;
      a1_constant <= constant_line;
      a1_target_high <= target_high;
      a1_h1 <= h1_line;
      a1_h2 <= h2_line;
      a1_high_data <= high_data;
      a1_sum_row <= sum_row;
      a1_sum_column <= sum_column;
      a1_low_index <= low_index;
      a1_sonet <= sonet_now;
      a1_low_action <= low_action_now;
      a1_pointer <= target_high ? high_pointer[half] : low_pointer[low_index];
      a1_action <= target_high ? high_action_now : low_action_now;
    end
  end

  // CLASSIFY THE VC-4 BYTE
  // In VC-4 column 3j + s the TUG-3 is s, the line column modulo 3, because the AU-4 pointer counts in threes.
  always_comb begin
    kind_path = a1_kind;
    constant_path = a1_constant;
    h1_path = a1_h1;
    h2_path = a1_h2;
    h3_path = 1'b0;
    tributary_add = 1'b0;
    tributary_row = '0;
    tributary_column = '0;

    if (a1_high_data) begin
      kind_path = KIND_CONSTANT;
      constant_path = 8'h00;
      if (a1_sum_column == 7'd0) begin
        if ((a1_low_index == 3'd0 || a1_low_index == 3'd3) && a1_sum_row == 4'd2) begin
          constant_path = 8'h02;
        end
      end else if (a1_sum_column == 7'd1) begin
        case (a1_sum_row)
          4'd0: begin
            kind_path = KIND_H1;
            h1_path = 1'b1;
          end
          4'd1: begin
            kind_path = KIND_H2;
            h2_path = 1'b1;
          end
          4'd2: begin
            h3_path = 1'b1;
            if (a1_low_action == ACTION_DECREMENT) begin
              kind_path = KIND_CONTAINER;
              tributary_add = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end else if (!(a1_sum_row == 4'd2 && a1_sum_column == 7'd2 && a1_low_action == ACTION_INCREMENT)) begin
        kind_path = KIND_CONTAINER;
        tributary_add = 1'b1;
        tributary_row = a1_sum_row >= 4'd2 ? a1_sum_row - 4'd2 : a1_sum_row + 4'd7;
        tributary_column = a1_sum_column - 7'd2;
      end
    end
  end

  // Offset of a new pointer p: m = ceil(p / N), then row 9 - m and column N * m - p
  always_comb begin
    quotient = '0;
    for (int k = 0; k < 9; k++) begin
      if (a1_pointer > (a1_sonet || a1_target_high ? 10'(87 * k) : 10'(85 * k))) begin
        quotient = quotient + 4'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a2_kind <= KIND_CONSTANT;
      a2_constant <= '0;
      a2_target_high <= 1'b0;
      a2_h1 <= 1'b0;
      a2_h2 <= 1'b0;
      a2_h3 <= 1'b0;
      a2_tributary_add <= 1'b0;
      a2_row <= '0;
      a2_column <= '0;
      a2_low_index <= '0;
      a2_sonet <= 1'b0;
      a2_pointer <= '0;
      a2_action <= ACTION_NONE;
      a2_quotient <= '0;
    end else if (word_phase == 2'd2) begin
      a2_kind <= kind_path;
      a2_constant <= constant_path;
      a2_target_high <= a1_target_high;
      a2_h1 <= h1_path;
      a2_h2 <= h2_path;
      a2_h3 <= h3_path;
      a2_tributary_add <= tributary_add;
      a2_row <= tributary_add ? tributary_row : a1_sum_row;
      a2_column <= tributary_add ? tributary_column : a1_sum_column;
      a2_low_index <= a1_low_index;
      a2_sonet <= a1_sonet;
      a2_pointer <= a1_pointer;
      a2_action <= a1_action;
      a2_quotient <= quotient;
    end
  end

  // TU-3 POSITION PLUS OFFSET
  assign a2_half = a2_low_index >= 3'd3;
  assign a2_low_offset_row = low_offset_row[a2_low_index];
  assign a2_low_offset_column = low_offset_column[a2_low_index];
  assign a2_target_offset_row = a2_target_high ? high_offset_row[a2_half] : a2_low_offset_row;
  assign a2_target_offset_column = a2_target_high ? high_offset_column[a2_half] : a2_low_offset_column;

  assign tributary_column_sum = {1'b0, a2_column} + {1'b0, a2_low_offset_column};
  assign tributary_carry = tributary_column_sum >= 8'd85;
  assign tributary_row_sum = {1'b0, a2_row} + {1'b0, a2_low_offset_row} + {4'd0, tributary_carry};

  always_comb begin
    container_row = a2_row;
    container_column = a2_column;
    if (a2_tributary_add) begin
      container_column = tributary_carry ? 7'(tributary_column_sum - 8'd85) : tributary_column_sum[6:0];
      container_row = tributary_row_sum >= 5'd9 ? 4'(tributary_row_sum - 5'd9) : tributary_row_sum[3:0];
    end
  end

  // OFFSET UPDATE
  // An increment moves the offset one unit down, a decrement one up, and a new pointer sets it afresh.
  assign offset_radix_last = a2_sonet || a2_target_high ? 7'd86 : 7'd84;

  always_comb begin
    realign_product = '0;
    for (int k = 1; k < 10; k++) begin
      if (a2_quotient == 4'(k)) begin
        realign_product = a2_sonet || a2_target_high ? 10'(87 * k) : 10'(85 * k);
      end
    end
  end

  always_comb begin
    offset_next_row = a2_target_offset_row;
    offset_next_column = a2_target_offset_column;
    case (a2_action)
      ACTION_INCREMENT: begin
        if (a2_target_offset_column == 7'd0) begin
          offset_next_column = offset_radix_last;
          offset_next_row = a2_target_offset_row == 4'd0 ? 4'd8 : a2_target_offset_row - 4'd1;
        end else begin
          offset_next_column = a2_target_offset_column - 7'd1;
        end
      end
      ACTION_DECREMENT: begin
        if (a2_target_offset_column == offset_radix_last) begin
          offset_next_column = 7'd0;
          offset_next_row = a2_target_offset_row == 4'd8 ? 4'd0 : a2_target_offset_row + 4'd1;
        end else begin
          offset_next_column = a2_target_offset_column + 7'd1;
        end
      end
      ACTION_NEW: begin
        offset_next_column = 7'(realign_product - a2_pointer);
        offset_next_row = a2_quotient == 4'd0 ? 4'd0 : 4'd9 - a2_quotient;
      end
      default: begin
      end
    endcase
  end

  // AU-4 and STS-1 offsets move at H2, TU-3 offsets at H3, where the new pointer starts.
  assign offset_write = (a2_sonet || a2_target_high ? a2_h2 : a2_h3) && a2_action != ACTION_NONE;

  // SECOND STAGE REGISTERS
  // The transmit reset loads word 0, a constant, so the first launch after the release is the frame start.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_kind <= KIND_CONSTANT;
      b_constant <= 8'hF6;
      b_target_high <= 1'b0;
      b_h1 <= 1'b0;
      b_h2 <= 1'b0;
      b_low_index <= '0;
      b_sonet <= 1'b0;
      b_e3 <= 1'b0;
      b_row <= '0;
      b_column <= '0;
      b_pointer <= '0;
      b_action <= ACTION_NONE;
      b_offset_write <= 1'b0;
      b_offset_row <= '0;
      b_offset_column <= '0;
    end else if (word_phase == 2'd0) begin
      if (first_word) begin
        b_kind <= KIND_CONSTANT;
        b_constant <= 8'hF6;
        b_h1 <= 1'b0;
        b_h2 <= 1'b0;
        b_offset_write <= 1'b0;
      end else begin
        b_kind <= a2_kind;
        b_constant <= a2_constant;
        b_h1 <= a2_h1;
        b_h2 <= a2_h2;
        b_offset_write <= offset_write;
      end
      b_target_high <= a2_target_high;
      b_low_index <= a2_low_index;
      b_sonet <= a2_sonet;
      b_e3 <= e3[a2_low_index];
      b_row <= container_row;
      b_column <= container_column;
      b_pointer <= a2_pointer;
      b_action <= a2_action;
      b_offset_row <= offset_next_row;
      b_offset_column <= offset_next_column;
    end
  end

  assign b_half = b_low_index >= 3'd3;

  // CLASSIFY THE CONTAINER BYTE
  // VC-3 column c is container column c - 1. SPE columns 29 and 58 are fixed stuff.
  assign justification_row = b_row == 4'd0 || b_row == 4'd3 || b_row == 4'd6;

  always_comb begin
    case ({b_sonet, b_e3})
      2'b00: opportunity_column = 7'd80;
      2'b01: opportunity_column = 7'd62;
      2'b10: opportunity_column = 7'd82;
      default: opportunity_column = 7'd64;
    endcase
  end

  always_comb begin
    kind_container = b_kind;
    constant_container = b_constant;
    if (b_kind == KIND_CONTAINER) begin
      kind_container = KIND_CONSTANT;
      constant_container = 8'h00;
      if (b_column == 7'd0) begin
        if (b_row == 4'd2) begin
          constant_container = 8'h04;
        end
      end else if (b_sonet && (b_column == 7'd29 || b_column == 7'd58)) begin
        constant_container = 8'h00;
      end else if (b_column == 7'd2) begin
        constant_container = justification_row ? 8'h00 : 8'hF8;
      end else if (b_column >= 7'd3 && b_column < opportunity_column) begin
        kind_container = KIND_INFORMATION;
      end else if (b_column == opportunity_column) begin
        kind_container = KIND_OPPORTUNITY;
      end
    end
  end

  // DECISION AT H1
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      high_take[h] = word_phase == 2'd1 && b_h1 && b_target_high && b_half == 1'(h);
    end
    for (int i = 0; i < 6; i++) begin
      low_take[i] = word_phase == 2'd1 && b_h1 && !b_target_high && b_low_index == 3'(i);
    end
  end

  assign decision_action_now = b_target_high ? high_decision_action[b_half] : low_decision_action[b_low_index];
  assign decision_value_now = b_target_high ? high_decision_value[b_half] : low_decision_value[b_low_index];

  // Pointer word NNNN SS IDIDIDIDID
  assign word_action = b_h1 ? decision_action_now : b_action;
  assign word_pointer = b_h1 && decision_action_now == ACTION_NEW ? decision_value_now : b_pointer;

  always_comb begin
    case (word_action)
      ACTION_INCREMENT: inversion = 10'b10_1010_1010;
      ACTION_DECREMENT: inversion = 10'b01_0101_0101;
      default: inversion = 10'b00_0000_0000;
    endcase
  end

  assign pointer_word = {word_action == ACTION_NEW ? 4'b1001 : 4'b0110,
                         b_sonet && !b_target_high ? 2'b00 : 2'b10, word_pointer ^ inversion};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c_kind <= KIND_CONSTANT;
      c_constant <= '0;
      c_justification_row <= 1'b0;
      c_low_index <= '0;
    end else if (word_phase == 2'd1) begin
      c_kind <= kind_container == KIND_INFORMATION || kind_container == KIND_OPPORTUNITY ? kind_container
                                                                                          : KIND_CONSTANT;
      case (kind_container)
        KIND_H1: c_constant <= pointer_word[15:8];
        KIND_H2: c_constant <= pointer_word[7:0];
        default: c_constant <= constant_container;
      endcase
      c_justification_row <= justification_row;
      c_low_index <= b_low_index;
    end
  end

  // BYTE
  assign sequence_now = low_sequence[c_low_index];

  always_comb begin
    if (c_kind == KIND_INFORMATION) begin
      sequence_next = sequence_advance(sequence_now, 8);
    end else if (c_justification_row) begin
      sequence_next = sequence_advance(sequence_now, 6);
    end else begin
      sequence_next = sequence_advance(sequence_now, 5);
    end
  end

  always_comb begin
    case (c_kind)
      KIND_INFORMATION: byte_value = sequence_now[14:7];
      KIND_OPPORTUNITY: byte_value = c_justification_row ? {2'b00, sequence_now[14:9]} : {3'b000, sequence_now[14:10]};
      default: byte_value = c_constant;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_byte <= '0;
    end else if (word_phase == 2'd2) begin
      line_byte <= byte_value;
    end
  end

  // POINTER AND OFFSET WRITES
  // They are made at the end of the second stage's first cycle. The H2 byte is built from the old pointer,
  // which then moves by one for an increment or a decrement.
  assign b_active = word_phase == 2'd1;
  assign maximum = b_sonet || b_target_high ? 10'd782 : 10'd764;
  assign pointer_update = b_active && b_h2 && (b_action == ACTION_INCREMENT || b_action == ACTION_DECREMENT);
  assign offset_update = b_active && b_offset_write;

  always_comb begin
    if (b_action == ACTION_INCREMENT) begin
      pointer_step = b_pointer == maximum ? 10'd0 : b_pointer + 10'd1;
    end else begin
      pointer_step = b_pointer == 10'd0 ? maximum : b_pointer - 10'd1;
    end
  end

  // HIGH-ORDER PATH STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int h = 0; h < 2; h++) begin
        high_offset_row[h] <= OFFSET_ALIGNED;
        high_offset_column[h] <= '0;
        high_pointer[h] <= POINTER_ALIGNED;
        high_action[h] <= ACTION_NONE;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (clear_high[h]) begin
          high_offset_row[h] <= OFFSET_ALIGNED;
          high_offset_column[h] <= '0;
          high_pointer[h] <= POINTER_ALIGNED;
          high_action[h] <= ACTION_NONE;
        end else begin
          if (high_take[h]) begin
            high_action[h] <= decision_action_now;
            if (decision_action_now == ACTION_NEW) begin
              high_pointer[h] <= decision_value_now;
            end
          end
          if (pointer_update && b_target_high && b_half == 1'(h)) begin
            high_pointer[h] <= pointer_step;
          end
          if (offset_update && b_target_high && b_half == 1'(h)) begin
            high_offset_row[h] <= b_offset_row;
            high_offset_column[h] <= b_offset_column;
          end
        end
      end
    end
  end

  // TU-3 OR STS-1 PATH STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 6; i++) begin
        low_offset_row[i] <= '0;
        low_offset_column[i] <= '0;
        low_pointer[i] <= '0;
        low_action[i] <= ACTION_NONE;
        low_sequence[i] <= '1;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (clear_low[i]) begin
          low_offset_row[i] <= restart_sonet[i/3] ? OFFSET_ALIGNED : 4'd0;
          low_offset_column[i] <= '0;
          low_pointer[i] <= restart_sonet[i/3] ? POINTER_ALIGNED : 10'd0;
          low_action[i] <= ACTION_NONE;
          low_sequence[i] <= '1;
        end else begin
          if (low_take[i]) begin
            low_action[i] <= decision_action_now;
            if (decision_action_now == ACTION_NEW) begin
              low_pointer[i] <= decision_value_now;
            end
          end
          if (pointer_update && !b_target_high && b_low_index == 3'(i)) begin
            low_pointer[i] <= pointer_step;
          end
          if (offset_update && !b_target_high && b_low_index == 3'(i)) begin
            low_offset_row[i] <= b_offset_row;
            low_offset_column[i] <= b_offset_column;
          end
          if (word_phase == 2'd2 && (c_kind == KIND_INFORMATION || c_kind == KIND_OPPORTUNITY)
              && c_low_index == 3'(i)) begin
            low_sequence[i] <= sequence_next;
          end
        end
      end
    end
  end

  // PRBS STEP
  // Takes n bits of the sequence, n up to 8, and appends the n bits that follow the held fifteen.
  function automatic logic [14:0] sequence_advance(input logic [14:0] value, input int count);
    logic [14:0] result;
    for (int j = 0; j < 15; j++) begin
      if (count + j <= 14) begin
        result[14-j] = value[14-count-j];
      end else begin
        result[14-j] = value[13-(count+j-15)] ^ value[14-(count+j-15)];
      end
    end
    return result;
  endfunction

endmodule

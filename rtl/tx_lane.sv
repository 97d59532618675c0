// Byte builder of the transmit frame, one byte a cycle, with the state of every path in two rings.
module tx_lane
  import eisack_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      soft_reset_tx,
  input  logic [1:0]                word_phase,       // 0 in the launch cycle
  input  logic [3:0]                row,              // word of the first stage
  input  logic [6:0]                column_third,     // group column / 3
  input  logic [1:0]                column_phase,     // group column % 3
  input  logic                      half,             // groups 0 and 1, or 2 and 3
  input  logic [3:0]                sonet,
  input  logic [11:0]               e3,
  input  logic [NUM_PATHS-1:0]      restart,          // paths whose type changes at this frame start
  input  logic [NUM_PATHS-1:0][1:0] decision_action,
  input  logic [NUM_PATHS-1:0][9:0] decision_value,
  input  logic [NUM_PATHS-1:0]      counted,          // the decision is counted in TX_EVENTS
  output logic [NUM_PATHS-1:0]      take,
  input  logic                      clear_events,     // a register write waits to clear the read path's counters
  output logic                      clear_done,
  input  logic [3:0]                read_path,
  output logic [9:0]                read_pointer,
  output logic [23:0]               read_events,
  output logic [15:0]               framed_word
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

  // The pointer and the offset row are held as the difference to the path's reset value, so that a cleared
  // entry is all zero for either path type. The PRBS state is held inverted for the same reason.
  typedef struct packed {
    logic [7:0] new_data;
    logic [7:0] decrements;
    logic [7:0] increments;
    logic [9:0] pointer;
    logic [1:0] action;                           // action of the current frame
    logic [3:0] offset_row;
    logic [6:0] offset_column;
  } path_state_t;

  typedef struct packed {
    logic        sent;                            // the H2 of the action went out
    logic        due;                             // the action's offset move is still to come
    logic        moved;                           // the last H3 made the move
    logic [1:0]  late;                            // action whose offset move was cut, moved at the next H2
    logic [14:0] prbs;                            // tributary PRBS, next bit in bit 14
    path_state_t path;
  } low_state_t;

  typedef struct packed {
    kind_t      kind;
    logic [7:0] constant;
    logic       target_high;                      // AU-4 pointer byte
    logic       high_data;                        // VC-4 byte, classified in the second stage
    logic [3:0] row;
    logic [6:0] column;
    logic [1:0] group;
    logic [1:0] position;                         // TU-3 or STS-1 of the group
    logic       sonet;
    logic [1:0] low_action;
    logic       low_due;                          // an H3 here makes the move
    logic       low_moved;                        // an increment's stuff byte here
  } stage_1_t;

  typedef struct packed {
    kind_t      kind;
    logic [7:0] constant;
    logic       target_high;
    logic       update;                           // offset moves here: AU-4 or STS-1 H2, TU-3 H3
    logic       stuff_place;                      // TU-3 byte after the H3
    logic       tributary_add;
    logic [3:0] row;
    logic [6:0] column;
    logic [1:0] group;
    logic [1:0] position;
    logic       sonet;
  } stage_2_t;

  typedef struct packed {
    kind_t      kind;
    logic [7:0] constant;
    logic       justification_row;
    logic       target_high;
    logic       update;
    logic       stuff_place;
    logic [1:0] group;
    logic [1:0] position;
    logic       sonet;
    logic [1:0] decision_action;                  // byte 1's decision, taken in the third stage
    logic [9:0] decision_value;
    logic       counted;
  } stage_3_t;

  localparam stage_1_t STAGE_1_IDLE = '{kind: KIND_CONSTANT, constant: 8'hF6, default: '0};
  localparam stage_2_t STAGE_2_IDLE = '{kind: KIND_CONSTANT, constant: 8'hF6, default: '0};
  localparam stage_3_t STAGE_3_IDLE = '{kind: KIND_CONSTANT, constant: 8'hF6, default: '0};

  stage_1_t    s1;
  stage_2_t    s2;
  stage_3_t    s3;
  stage_1_t    s1_next;
  stage_2_t    s2_next;
  stage_3_t    s3_next;

  // BYTE SCHEDULE
  // One byte a cycle passes four stages: line position, VC-4 byte, TU-3 position with the container byte,
  // and the byte with the state update. Byte 0 of a word enters in phase 1 and byte 1 in phase 2, so the
  // last stage holds byte 0 in phase 1 and byte 1 in phase 2, and phase 0 carries no byte.

  // RING ORDER
  // The rings turn once per byte, at the end of phases 1 and 2, in the order of the bytes. Step j holds group
  // j % 4 and its TU-3 or STS-1 j / 4, so the step is the position's column phase and group side by side.
  // The counter is the step of the write place, three entries behind the head, which takes the base, the
  // entry before it, as the rings turn.
  logic        rotate;
  logic        armed;
  logic        parked;
  logic [3:0]  step;
  logic [3:0]  step_now;
  logic [3:0]  step_name;                       // step of the write place as the entries are named
  logic [3:0]  step_release;
  logic [3:0]  base_step;
  logic [1:0]  base_group;
  logic [3:0]  base_tributary;

  // The transmit reset turns the rings once round in twelve cycles, clearing every entry at the write place,
  // and stops them. The entries are then alike, so the count starts again at the first cycle of the reset,
  // and the first cycle after it names the steps afresh, as the bytes of word 2 will find them. The host
  // holds the reset far longer than the turn.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b1;
      step <= '0;
    end else begin
      armed <= soft_reset_tx;
      if (soft_reset_tx && !armed) begin
        step <= 4'd1;
      end else if (rotate) begin
        step <= step_now == 4'd11 ? 4'd0 : step_now + 4'd1;
      end else begin
        step <= step_now;
      end
    end
  end

  always_comb begin
    case (word_phase)
      2'd1: step_release = 4'd11;
      2'd2: step_release = 4'd0;
      default: step_release = 4'd1;
    endcase
  end

  assign step_now = armed && !soft_reset_tx ? step_release : step;
  assign parked = armed && step == 4'd0;
  assign rotate = soft_reset_tx ? !parked : word_phase != 2'd0;

  // The names of the entries matter only outside the transmit reset, which clears and reads them all alike,
  // so they leave the reset out of the long read path.
  assign step_name = armed ? step_release : step;
  assign base_step = step_name == 4'd11 ? 4'd0 : step_name + 4'd1;
  assign base_group = base_step[1:0];
  assign base_tributary = 4'(3 * base_step[1:0]) + 4'(base_step[3:2]);

  // RINGS
  path_state_t high_base;
  path_state_t high_write;
  low_state_t  low_base;
  low_state_t  low_write;
  path_state_t high_entries [4];
  low_state_t  low_entries [12];
  // verilator lint_off UNUSEDSIGNAL
  path_state_t high_head;                       // offsets and action only
  low_state_t  low_head;                        // offsets and action only
  low_state_t  low_third;                       // offsets only
  path_state_t high_third;                      // the AU-4 is not read in the third stage
  // verilator lint_on UNUSEDSIGNAL

  tx_path_ring #(
    .ENTRIES(4),
    .WIDTH  ($bits(path_state_t))
  ) u_high_ring (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .rotate     (rotate),
    .write_value(high_write),
    .head       (high_head),
    .third      (high_third),
    .base       (high_base),
    .entries    (high_entries)
  );

  tx_path_ring #(
    .ENTRIES(12),
    .WIDTH  ($bits(low_state_t))
  ) u_low_ring (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .rotate     (rotate),
    .write_value(low_write),
    .head       (low_head),
    .third      (low_third),
    .base       (low_base),
    .entries    (low_entries)
  );

  // FIRST STAGE: line position
  logic       second;
  logic [1:0] group_now;
  logic       sonet_now;
  logic [3:0] high_offset_row;
  logic [3:0] low_offset_row;
  logic [1:0] line_action;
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
  logic [4:0] row_sum;

  assign second = word_phase == 2'd2;
  assign group_now = {half, second};
  assign sonet_now = sonet[group_now];
  assign high_offset_row = high_head.offset_row ^ OFFSET_ALIGNED;
  assign low_offset_row = low_head.path.offset_row ^ (sonet_now ? OFFSET_ALIGNED : 4'd0);
  assign line_action = sonet_now ? low_head.path.action : high_head.action;

  assign overhead = column_third < 7'd3;
  assign skip = row == 4'd3 && column_third == 7'd3 && line_action == ACTION_INCREMENT;

  // Payload position 0 is row 3 column 9. An AU-4 or STS-1 offset moves at H2, so the H3 bytes of a decrement,
  // the positions just before position 0, are reached as row 8 column 86 with the new offset.
  assign payload_row = row >= 4'd3 ? row - 4'd3 : row + 4'd6;
  assign payload_column = column_third - 7'd3;
  assign add_row = overhead ? 4'd8 : payload_row;
  assign add_column = overhead ? 7'd86 : payload_column;
  assign offset_row = sonet_now ? low_offset_row : high_offset_row;
  assign offset_column = sonet_now ? low_head.path.offset_column : high_head.offset_column;

  assign column_sum = {1'b0, add_column} + {1'b0, offset_column};
  assign column_carry = column_sum >= 8'd87;
  assign row_sum = {1'b0, add_row} + {1'b0, offset_row} + {4'd0, column_carry};

  always_comb begin
    s1_next = STAGE_1_IDLE;
    s1_next.constant = 8'h00;
    s1_next.row = row_sum >= 5'd9 ? 4'(row_sum - 5'd9) : row_sum[3:0];
    s1_next.column = column_carry ? 7'(column_sum - 8'd87) : column_sum[6:0];
    s1_next.group = group_now;
    s1_next.position = column_phase;
    s1_next.sonet = sonet_now;
    s1_next.low_action = low_head.path.action;
    s1_next.low_due = low_head.sent && low_head.due;
    s1_next.low_moved = low_head.moved;

    if (overhead) begin
      if (row == 4'd0) begin
        case (column_third)
          7'd0: s1_next.constant = 8'hF6;
          7'd1: s1_next.constant = 8'h28;
          default: s1_next.constant = 8'h01;
        endcase
      end else if (row == 4'd3 && sonet_now) begin
        case (column_third)
          7'd0: s1_next.kind = KIND_H1;
          7'd1: s1_next.kind = KIND_H2;
          default: begin
            if (low_head.path.action == ACTION_DECREMENT) begin
              s1_next.kind = KIND_CONTAINER;
            end
          end
        endcase
      end else if (row == 4'd3) begin
        case (column_third)
          7'd0: begin
            if (column_phase == 2'd0) begin
              s1_next.kind = KIND_H1;
              s1_next.target_high = 1'b1;
            end else begin
              s1_next.constant = 8'h93;
            end
          end
          7'd1: begin
            if (column_phase == 2'd0) begin
              s1_next.kind = KIND_H2;
              s1_next.target_high = 1'b1;
            end else begin
              s1_next.constant = 8'hFF;
            end
          end
          default: begin
            s1_next.high_data = high_head.action == ACTION_DECREMENT;
          end
        endcase
      end
    end else if (!skip) begin
      s1_next.high_data = !sonet_now;
      if (sonet_now) begin
        s1_next.kind = KIND_CONTAINER;
      end
    end
  end

  // SECOND STAGE: VC-4 byte
  // In VC-4 column 3j + s the TUG-3 is s, the line column modulo 3, because the AU-4 pointer counts in threes.
  logic h3;

  always_comb begin
    s2_next = STAGE_2_IDLE;
    s2_next.kind = s1.kind;
    s2_next.constant = s1.constant;
    s2_next.target_high = s1.target_high;
    s2_next.row = s1.row;
    s2_next.column = s1.column;
    s2_next.group = s1.group;
    s2_next.position = s1.position;
    s2_next.sonet = s1.sonet;
    h3 = 1'b0;

    if (s1.high_data) begin
      s2_next.kind = KIND_CONSTANT;
      s2_next.constant = 8'h00;
      if (s1.column == 7'd0) begin
        if (s1.position == 2'd0 && s1.row == 4'd2) begin
          s2_next.constant = 8'h02;
        end
      end else if (s1.column == 7'd1) begin
        case (s1.row)
          4'd0: s2_next.kind = KIND_H1;
          4'd1: s2_next.kind = KIND_H2;
          4'd2: begin
            h3 = 1'b1;
            if (s1.low_action == ACTION_DECREMENT && s1.low_due) begin
              s2_next.kind = KIND_CONTAINER;
              s2_next.tributary_add = 1'b1;
              s2_next.row = '0;
              s2_next.column = '0;
            end
          end
          default: begin
          end
        endcase
      end else if (!(s1.row == 4'd2 && s1.column == 7'd2 && s1.low_action == ACTION_INCREMENT
                     && s1.low_moved)) begin
        s2_next.kind = KIND_CONTAINER;
        s2_next.tributary_add = 1'b1;
        s2_next.row = s1.row >= 4'd2 ? s1.row - 4'd2 : s1.row + 4'd7;
        s2_next.column = s1.column - 7'd2;
      end
      s2_next.stuff_place = s1.row == 4'd2 && s1.column == 7'd2;
    end

    // AU-4 and STS-1 offsets move at H2, TU-3 offsets at H3, where the new pointer starts.
    s2_next.update = s1.sonet || s1.target_high ? s2_next.kind == KIND_H2 : h3;
  end

  // TAKES
  // In phase 1 byte 0 is in the last stage, where it uses its decision at once, and byte 1 in the third,
  // from where the decision travels with it. Byte 0 is always in group 0 or 2 and byte 1 in group 1 or 3,
  // so each chooses among eight paths.
  logic [3:0] first_path;
  logic [3:0] second_path;
  logic [1:0] first_action;
  logic [9:0] first_value;
  logic       first_counted;
  logic [1:0] second_action;
  logic [9:0] second_value;
  logic       second_counted;

  assign first_path = s3.target_high ? {2'b00, s3.group[1], 1'b0} : 4'd4 + 4'(6 * s3.group[1]) + 4'(s3.position);
  assign second_path = s2.target_high ? {2'b00, s2.group[1], 1'b1} : 4'd7 + 4'(6 * s2.group[1]) + 4'(s2.position);

  always_comb begin
    take = '0;
    if (word_phase == 2'd1 && s3.kind == KIND_H1) begin
      take[first_path] = 1'b1;
    end
    if (word_phase == 2'd1 && s2.kind == KIND_H1) begin
      take[second_path] = 1'b1;
    end
  end

  assign first_action = decision_action[first_path];
  assign first_value = decision_value[first_path];
  assign first_counted = counted[first_path];
  assign second_action = decision_action[second_path];
  assign second_value = decision_value[second_path];
  assign second_counted = counted[second_path];

  // THIRD STAGE: TU-3 position plus offset, and container byte
  // The TU-3's entry is the base of the low ring for byte 0 and the last entry for byte 1.
  // VC-3 column c is container column c - 1. SPE columns 29 and 58 are fixed stuff.
  logic [3:0] tributary_offset_row;
  logic [6:0] tributary_offset_column;
  logic [7:0] tributary_column_sum;
  logic       tributary_carry;
  logic [4:0] tributary_row_sum;
  logic [3:0] container_row;
  logic [6:0] container_column;
  logic [15:0] e3_table;
  logic        e3_now;
  logic [6:0]  opportunity_column;

  assign tributary_offset_row = word_phase == 2'd0 ? low_base.path.offset_row : low_third.path.offset_row;
  assign tributary_offset_column = word_phase == 2'd0 ? low_base.path.offset_column : low_third.path.offset_column;
  assign tributary_column_sum = {1'b0, s2.column} + {1'b0, tributary_offset_column};
  assign tributary_carry = tributary_column_sum >= 8'd85;
  assign tributary_row_sum = {1'b0, s2.row} + {1'b0, tributary_offset_row} + {4'd0, tributary_carry};

  always_comb begin
    container_row = s2.row;
    container_column = s2.column;
    if (s2.tributary_add) begin
      container_column = tributary_carry ? 7'(tributary_column_sum - 8'd85) : tributary_column_sum[6:0];
      container_row = tributary_row_sum >= 5'd9 ? 4'(tributary_row_sum - 5'd9) : tributary_row_sum[3:0];
    end
  end

  assign e3_table = {4'h0, e3};
  assign e3_now = e3_table[4'(3 * s2.group) + 4'(s2.position)];

  always_comb begin
    case ({s2.sonet, e3_now})
      2'b00: opportunity_column = 7'd80;
      2'b01: opportunity_column = 7'd62;
      2'b10: opportunity_column = 7'd82;
      default: opportunity_column = 7'd64;
    endcase
  end

  always_comb begin
    s3_next = STAGE_3_IDLE;
    s3_next.kind = s2.kind;
    s3_next.constant = s2.constant;
    s3_next.justification_row = container_row == 4'd0 || container_row == 4'd3 || container_row == 4'd6;
    s3_next.target_high = s2.target_high;
    s3_next.update = s2.update;
    s3_next.stuff_place = s2.stuff_place;
    s3_next.group = s2.group;
    s3_next.position = s2.position;
    s3_next.sonet = s2.sonet;
    s3_next.decision_action = second_action;
    s3_next.decision_value = second_value;
    s3_next.counted = second_counted;
    if (s2.kind == KIND_CONTAINER) begin
      s3_next.kind = KIND_CONSTANT;
      s3_next.constant = 8'h00;
      if (container_column == 7'd0) begin
        if (container_row == 4'd2) begin
          s3_next.constant = 8'h04;
        end
      end else if (s2.sonet && (container_column == 7'd29 || container_column == 7'd58)) begin
        s3_next.constant = 8'h00;
      end else if (container_column == 7'd2) begin
        s3_next.constant = s3_next.justification_row ? 8'h00 : 8'hF8;
      end else if (container_column >= 7'd3 && container_column < opportunity_column) begin
        s3_next.kind = KIND_INFORMATION;
      end else if (container_column == opportunity_column) begin
        s3_next.kind = KIND_OPPORTUNITY;
      end
    end
  end

  // STAGE REGISTERS
  // They load in every cycle. A stage that holds no byte in a cycle writes nothing from it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1 <= STAGE_1_IDLE;
      s2 <= STAGE_2_IDLE;
      s3 <= STAGE_3_IDLE;
    end else begin
      s1 <= s1_next;
      s2 <= s2_next;
      s3 <= s3_next;
    end
  end

  // LAST STAGE: byte and state update
  // The entries of the byte's paths are the base of each ring, and the updated entries move to the write
  // place as the rings turn at the end of the cycle.
  logic         byte_valid;
  logic [1:0]   decision_action_now;
  logic [9:0]   decision_value_now;
  logic [1:0]   event_action_now;
  logic         aligned;                      // AU-4 or STS-1: 87 columns and reset pointer 522
  logic [9:0]   target_pointer;
  logic [3:0]   target_offset_row;
  logic [6:0]   target_offset_column;
  logic [1:0]   target_action;
  logic         late_move;
  logic         repeat_move;
  logic         update_now;
  logic [1:0]   offset_action;
  logic [1:0]   word_action;
  logic [9:0]   word_pointer;
  logic [9:0]   inversion;
  logic [15:0]  pointer_word;
  logic [9:0]   maximum;
  logic [9:0]   pointer_step;
  logic [6:0]   offset_radix_last;
  logic [3:0]   quotient;
  logic [9:0]   realign_product;
  logic [3:0]   offset_next_row;
  logic [6:0]   offset_next_column;
  logic [7:0]   event_count;
  logic [7:0]   event_next;
  logic         write_action;
  logic         write_pointer;
  logic         write_offset;
  logic [2:0]   write_events;                 // increments, decrements, new data
  logic [9:0]   new_pointer;
  logic [3:0]   new_offset_row;
  logic [14:0]  sequence_now;
  logic [14:0]  sequence_next;
  logic [7:0]   byte_value;
  logic [7:0]   line_byte_first;
  logic [7:0]   line_byte_second;

  assign byte_valid = word_phase != 2'd0;
  assign decision_action_now = word_phase == 2'd1 ? first_action : s3.decision_action;
  assign decision_value_now = word_phase == 2'd1 ? first_value : s3.decision_value;
  assign event_action_now = (word_phase == 2'd1 ? first_counted : s3.counted) ? decision_action_now : ACTION_NONE;
  assign aligned = s3.sonet || s3.target_high;
  assign target_pointer = (s3.target_high ? high_base.pointer : low_base.path.pointer)
                          ^ (aligned ? POINTER_ALIGNED : 10'd0);
  assign target_offset_row = (s3.target_high ? high_base.offset_row : low_base.path.offset_row)
                             ^ (aligned ? OFFSET_ALIGNED : 4'd0);
  assign target_offset_column = s3.target_high ? high_base.offset_column : low_base.path.offset_column;
  assign target_action = s3.target_high ? high_base.action : low_base.path.action;

  // A new AU-4 pointer can move the VC-4 between a TU-3's H2 and its H3, so that the H3 does not follow. The
  // action of that frame then moves the offset at the TU-3's next H2, without justification bytes, which is
  // where the receiver applies it. That H2 is either the same H2 brought again or the first one after the
  // next H1. A move between the H1 and the H2 leaves no pointer word, so an H3 that follows acts only after
  // its H2, and an increment or decrement without its H2 is not made. An H2 or H3 brought again after the
  // move acts no more.
  assign late_move = s3.kind == KIND_H2 && !aligned && low_base.late != ACTION_NONE;
  assign repeat_move = s3.kind == KIND_H2 && !aligned && low_base.sent && low_base.due;
  assign update_now = s3.update && (aligned || (low_base.sent && low_base.due));
  assign offset_action = late_move ? low_base.late : target_action;

  // Pointer word NNNN SS IDIDIDIDID
  assign word_action = s3.kind == KIND_H1 ? decision_action_now : target_action;
  assign word_pointer = s3.kind == KIND_H1 && decision_action_now == ACTION_NEW ? decision_value_now
                                                                               : target_pointer;

  always_comb begin
    case (word_action)
      ACTION_INCREMENT: inversion = 10'b10_1010_1010;
      ACTION_DECREMENT: inversion = 10'b01_0101_0101;
      default: inversion = 10'b00_0000_0000;
    endcase
  end

  assign pointer_word = {word_action == ACTION_NEW ? 4'b1001 : 4'b0110,
                         s3.sonet && !s3.target_high ? 2'b00 : 2'b10, word_pointer ^ inversion};

  // The H2 byte is built from the old pointer, which then moves by one for an increment or a decrement.
  assign maximum = aligned ? 10'd782 : 10'd764;

  always_comb begin
    if (target_action == ACTION_INCREMENT) begin
      pointer_step = target_pointer == maximum ? 10'd0 : target_pointer + 10'd1;
    end else begin
      pointer_step = target_pointer == 10'd0 ? maximum : target_pointer - 10'd1;
    end
  end

  // Offset of a new pointer p: m = ceil(p / N), then row 9 - m and column N * m - p
  assign offset_radix_last = aligned ? 7'd86 : 7'd84;

  always_comb begin
    quotient = '0;
    for (int k = 0; k < 9; k++) begin
      if (target_pointer > (aligned ? 10'(87 * k) : 10'(85 * k))) begin
        quotient = quotient + 4'd1;
      end
    end
  end

  always_comb begin
    realign_product = '0;
    for (int k = 1; k < 10; k++) begin
      if (quotient == 4'(k)) begin
        realign_product = aligned ? 10'(87 * k) : 10'(85 * k);
      end
    end
  end

  // An increment moves the offset one unit down, a decrement one up, and a new pointer sets it afresh.
  always_comb begin
    offset_next_row = target_offset_row;
    offset_next_column = target_offset_column;
    case (offset_action)
      ACTION_INCREMENT: begin
        if (target_offset_column == 7'd0) begin
          offset_next_column = offset_radix_last;
          offset_next_row = target_offset_row == 4'd0 ? 4'd8 : target_offset_row - 4'd1;
        end else begin
          offset_next_column = target_offset_column - 7'd1;
        end
      end
      ACTION_DECREMENT: begin
        if (target_offset_column == offset_radix_last) begin
          offset_next_column = 7'd0;
          offset_next_row = target_offset_row == 4'd8 ? 4'd0 : target_offset_row + 4'd1;
        end else begin
          offset_next_column = target_offset_column + 7'd1;
        end
      end
      ACTION_NEW: begin
        offset_next_column = 7'(realign_product - target_pointer);
        offset_next_row = quotient == 4'd0 ? 4'd0 : 4'd9 - quotient;
      end
      default: begin
      end
    endcase
  end

  // Event counters of the action sent, saturating at 255
  always_comb begin
    case (event_action_now)
      ACTION_INCREMENT: event_count = s3.target_high ? high_base.increments : low_base.path.increments;
      ACTION_DECREMENT: event_count = s3.target_high ? high_base.decrements : low_base.path.decrements;
      default: event_count = s3.target_high ? high_base.new_data : low_base.path.new_data;
    endcase
  end

  assign event_next = event_count == 8'hFF ? 8'hFF : event_count + 8'd1;

  // New field values, each with the condition under which the byte writes it
  assign write_action = s3.kind == KIND_H1;
  assign write_pointer = (s3.kind == KIND_H1 && decision_action_now == ACTION_NEW)
                         || (s3.kind == KIND_H2 && (aligned || !low_base.sent)
                             && (target_action == ACTION_INCREMENT || target_action == ACTION_DECREMENT));
  assign write_offset = (update_now && target_action != ACTION_NONE) || late_move || repeat_move;
  assign new_pointer = (s3.kind == KIND_H1 ? decision_value_now : pointer_step)
                       ^ (aligned ? POINTER_ALIGNED : 10'd0);
  assign new_offset_row = offset_next_row ^ (aligned ? OFFSET_ALIGNED : 4'd0);

  always_comb begin
    write_events = '0;
    if (s3.kind == KIND_H1) begin
      case (event_action_now)
        ACTION_INCREMENT: write_events[0] = 1'b1;
        ACTION_DECREMENT: write_events[1] = 1'b1;
        ACTION_NEW: write_events[2] = 1'b1;
        default: begin
        end
      endcase
    end
  end

  // Tributary bits
  assign sequence_now = ~low_base.prbs;

  always_comb begin
    if (s3.kind == KIND_INFORMATION) begin
      sequence_next = sequence_advance(sequence_now, 8);
    end else if (s3.justification_row) begin
      sequence_next = sequence_advance(sequence_now, 6);
    end else begin
      sequence_next = sequence_advance(sequence_now, 5);
    end
  end

  always_comb begin
    case (s3.kind)
      KIND_H1: byte_value = pointer_word[15:8];
      KIND_H2: byte_value = pointer_word[7:0];
      KIND_INFORMATION: byte_value = sequence_now[14:7];
      KIND_OPPORTUNITY: begin
        byte_value = s3.justification_row ? {2'b00, sequence_now[14:9]} : {3'b000, sequence_now[14:10]};
      end
      default: byte_value = s3.constant;
    endcase
  end

  // WORD
  // Both bytes are registered and held over the launch at the end of phase 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_byte_first <= 8'hF6;
      line_byte_second <= 8'hF6;
    end else begin
      if (word_phase == 2'd1) begin
        line_byte_first <= byte_value;
      end
      if (word_phase == 2'd2) begin
        line_byte_second <= byte_value;
      end
    end
  end

  assign framed_word = {line_byte_first, line_byte_second};

  // WRITE PLACE
  // The byte's updates, the transmit reset, the restart of a path and the clearing of its events all come in
  // at the write place. A restart waits there for its path.
  logic [NUM_PATHS-1:0] restart_pending;
  logic                 clear_match;
  logic                 clear_high;
  logic                 clear_low;
  logic                 clear_high_events;
  logic                 clear_low_events;
  logic                 write_high;
  logic                 write_low;
  logic                 write_sequence;

  assign clear_high = soft_reset_tx || restart_pending[4'(base_group)];
  assign clear_low = soft_reset_tx || restart_pending[4'd4 + base_tributary];

  // A register write clears a path's counters as its entry passes, and is acknowledged then.
  assign clear_match = clear_events && read_path == (read_path < 4'd4 ? 4'(base_group) : 4'd4 + base_tributary);
  assign clear_high_events = soft_reset_tx || (clear_match && read_path < 4'd4);
  assign clear_low_events = soft_reset_tx || (clear_match && read_path >= 4'd4);
  assign clear_done = clear_events && (soft_reset_tx || (rotate && clear_match));
  assign write_high = byte_valid && s3.target_high;
  assign write_low = byte_valid && !s3.target_high;
  assign write_sequence = byte_valid && (s3.kind == KIND_INFORMATION || s3.kind == KIND_OPPORTUNITY);

  always_comb begin
    high_write = high_base;
    low_write = low_base;
    if (write_high && write_action) begin
      high_write.action = decision_action_now;
    end
    if (write_low && write_action) begin
      low_write.path.action = decision_action_now;
      low_write.due = decision_action_now != ACTION_NONE;
      low_write.sent = 1'b0;
      low_write.moved = 1'b0;
      if (low_base.due && (low_base.sent || low_base.path.action == ACTION_NEW)) begin
        low_write.late = low_base.path.action;
      end
    end
    if (write_low && s3.kind == KIND_H2) begin
      low_write.sent = 1'b1;
    end
    if (write_high && write_pointer) begin
      high_write.pointer = new_pointer;
    end
    if (write_low && write_pointer) begin
      low_write.path.pointer = new_pointer;
    end
    if (write_high && write_offset) begin
      high_write.offset_row = new_offset_row;
      high_write.offset_column = offset_next_column;
    end
    if (write_low && write_offset) begin
      low_write.path.offset_row = new_offset_row;
      low_write.path.offset_column = offset_next_column;
    end
    if (write_low && (update_now || repeat_move)) begin
      low_write.due = 1'b0;
    end
    if (write_low && s3.update && !aligned) begin
      low_write.moved = update_now;
    end
    if (write_low && s3.stuff_place) begin
      low_write.moved = 1'b0;
    end
    if (write_low && late_move) begin
      low_write.late = ACTION_NONE;
    end
    if (write_high && write_events[0]) begin
      high_write.increments = event_next;
    end
    if (write_low && write_events[0]) begin
      low_write.path.increments = event_next;
    end
    if (write_high && write_events[1]) begin
      high_write.decrements = event_next;
    end
    if (write_low && write_events[1]) begin
      low_write.path.decrements = event_next;
    end
    if (write_high && write_events[2]) begin
      high_write.new_data = event_next;
    end
    if (write_low && write_events[2]) begin
      low_write.path.new_data = event_next;
    end
    if (write_sequence) begin
      low_write.prbs = ~sequence_next;
    end

    if (clear_high) begin
      high_write.pointer = '0;
      high_write.action = '0;
      high_write.offset_row = '0;
      high_write.offset_column = '0;
    end
    if (clear_high_events) begin
      high_write.increments = '0;
      high_write.decrements = '0;
      high_write.new_data = '0;
    end
    if (clear_low) begin
      low_write.prbs = '0;
      low_write.path.pointer = '0;
      low_write.path.action = '0;
      low_write.sent = 1'b0;
      low_write.due = 1'b0;
      low_write.moved = 1'b0;
      low_write.late = '0;
      low_write.path.offset_row = '0;
      low_write.path.offset_column = '0;
    end
    if (clear_low_events) begin
      low_write.path.increments = '0;
      low_write.path.decrements = '0;
      low_write.path.new_data = '0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (restart[p]) begin
          restart_pending[p] <= 1'b1;
        end else if (soft_reset_tx || (rotate && (p < 4 ? 2'(p) == base_group : 4'(p - 4) == base_tributary))) begin
          restart_pending[p] <= 1'b0;
        end
      end
    end
  end

  // REGISTER READ
  // Entry i of a ring holds step i + 3 beyond the write place. A path waiting for its restart, and every
  // path in the transmit reset, reads as cleared.
  logic [3:0]  read_tributary;
  logic [3:0]  read_step;
  logic [3:0]  read_head_step;                  // step of the head entry
  logic [3:0]  read_low_index;
  logic [1:0]  read_high_index;
  logic [9:0]  read_stored_pointer;
  logic [23:0] read_stored_events;
  logic        read_high;
  logic        read_aligned;

  assign read_high = read_path < 4'd4;
  assign read_tributary = read_path - 4'd4;
  assign read_step = {2'(read_tributary % 4'd3), 2'(read_tributary / 4'd3)};
  assign read_head_step = step_name >= 4'd9 ? step_name - 4'd9 : step_name + 4'd3;
  assign read_low_index = read_step >= read_head_step ? read_step - read_head_step
                                                      : read_step + 4'd12 - read_head_step;
  assign read_high_index = read_path[1:0] - step_name[1:0] + 2'd1;
  assign read_stored_pointer = read_high ? high_entries[read_high_index].pointer
                                         : low_entries[read_low_index].path.pointer;
  assign read_stored_events = read_high ? {high_entries[read_high_index].new_data,
                                           high_entries[read_high_index].decrements,
                                           high_entries[read_high_index].increments}
                                        : {low_entries[read_low_index].path.new_data,
                                           low_entries[read_low_index].path.decrements,
                                           low_entries[read_low_index].path.increments};
  assign read_aligned = read_high || sonet[2'(read_tributary / 4'd3)];

  always_comb begin
    read_pointer = read_stored_pointer;
    if (soft_reset_tx || restart_pending[read_path]) begin
      read_pointer = '0;
    end
    read_pointer = read_pointer ^ (read_aligned ? POINTER_ALIGNED : 10'd0);
    read_events = read_stored_events;
    if (soft_reset_tx) begin
      read_events = '0;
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

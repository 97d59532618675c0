// Frame alignment at any bit offset, loss of signal and frame, and the receive registers.
module rx_align
  import eisack_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         soft_reset_rx,
  input  logic         word_valid,
  input  logic [15:0]  word,
  input  logic         monitor_toggle,
  input  logic         reg_request,
  input  logic         reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t reg_address,         // the host has decoded the upper bits
  input  reg_data_t    reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         reg_ack,
  output reg_data_t    reg_read_data,
  output logic         aligned_valid,
  output logic [15:0]  aligned_word,
  output logic [3:0]   aligned_row,
  output logic [6:0]   aligned_sts_column,  // group column divided by 3
  output logic [1:0]   aligned_sts_number,  // group column modulo 3
  output logic         aligned_group_pair,  // 0 for groups 0 and 1, 1 for groups 2 and 3
  output logic         aligned_in_frame,
  output logic         descramble_enable,   // RX_CONTROL[0]
  output logic [31:0]  rx_structure,
  output logic         rx_los,
  output logic         rx_oof,
  output logic         rx_lof,
  output logic         rx_event_los,
  output logic         rx_event_lof
);

  typedef struct packed {
    logic [3:0] row;
    logic [6:0] sts_column;
    logic [1:0] sts_number;
    logic       group_pair;
  } position_t;

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    IN_FRAME
  } align_state_t;

  localparam position_t FRAME_START = '{row: 4'd0, sts_column: 7'd0, sts_number: 2'd0, group_pair: 1'b0};
  localparam position_t CHECK_POSITION = '{row: 4'd0, sts_column: 7'd1, sts_number: 2'd0, group_pair: 1'b0};
  localparam logic [3:0] ADDRESS_CONTROL = 4'h0;
  localparam logic [3:0] ADDRESS_STRUCTURE = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_STICKY = 4'h3;
  localparam logic [3:0] ADDRESS_FRAMES = 4'h4;

  logic         toggle_last;
  logic [5:0]   quiet_cycles;
  logic         los;
  logic         history_clock;
  logic [15:0]  history_first;   // last received word
  logic [15:0]  history_second;  // the word before it
  logic [47:0]  window;
  logic [23:0]  a1_found;        // 0xF6 starting at bit 47-p of the window
  logic [23:0]  a2_found;        // 0x28 starting at bit 31-p of the window
  logic [15:0]  match;
  logic         match_valid;
  logic [15:0]  match_vector;
  align_state_t state;
  logic [1:0]   misses;
  logic [3:0]   offset;
  logic [3:0]   first_offset;
  logic         hit;
  position_t    position_next;
  position_t    position_word;
  position_t    position_after;
  logic [15:0]  shifted_word;
  logic         oof;
  logic         oof_last;
  logic         lof;
  logic [13:0]  lof_cycles;
  logic [7:0]   lof_frames;
  logic [7:0]   lof_limit;
  logic         lof_condition;
  logic         los_last;
  logic         lof_last;
  logic         control_descramble;
  logic [7:0]   control_lof_frames;
  logic [3:0]   structure_sonet;
  logic [11:0]  structure_e3;
  logic [3:0]   active_sonet;
  logic [11:0]  active_e3;
  logic [2:0]   sticky;
  logic [31:0]  frames;
  logic         frame_counted;
  logic         write_strobe;
  reg_data_t    read_value;

  // LOSS OF SIGNAL
  // The toggle changes every four rx_clk cycles, about every 12 clock cycles while rx_clk runs.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      toggle_last <= 1'b0;
      quiet_cycles <= '0;
      los <= 1'b0;
    end else begin
      toggle_last <= monitor_toggle;
      if (soft_reset_rx || monitor_toggle != toggle_last) begin
        quiet_cycles <= '0;
        los <= 1'b0;
      end else if (quiet_cycles == 6'd63) begin
        los <= 1'b1;
      end else begin
        quiet_cycles <= quiet_cycles + 6'd1;
      end
    end
  end

  // WORD HISTORY
  clock_gate u_history_gate (
    .clock      (clock),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clock(history_clock)
  );

  always_ff @(posedge history_clock or negedge reset_n) begin
    if (!reset_n) begin
      history_first <= '0;
      history_second <= '0;
    end else begin
      history_first <= word;
      history_second <= history_first;
    end
  end

  // PATTERN SEARCH
  // The last two A1 and first two A2 bytes are found from byte matches shared by the 16 offsets.
  assign window = {history_second, history_first, word};

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      a1_found[p] = window[47-p-:8] == 8'hF6;
      a2_found[p] = window[31-p-:8] == 8'h28;
    end
    for (int k = 0; k < 16; k++) begin
      match[k] = a1_found[k] && a1_found[k+8] && a2_found[k] && a2_found[k+8];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match_vector <= '0;
    end else begin
      match_valid <= word_valid && !soft_reset_rx;
      match_vector <= match;
    end
  end

  // FRAME STATE
  // The history registers hold the word of match_vector and the one before, which make its line word.
  always_comb begin
    first_offset = '0;
    for (int k = 15; k >= 0; k--) begin
      if (match_vector[k]) begin
        first_offset = 4'(k);
      end
    end
  end

  assign hit = match_vector[offset];
  assign position_word = state == SEARCH ? CHECK_POSITION : position_next;

  always_comb begin
    position_after = position_word;
    position_after.group_pair = !position_word.group_pair;
    if (position_word.group_pair) begin
      if (position_word.sts_number == 2'd2) begin
        position_after.sts_number = 2'd0;
        if (position_word.sts_column == 7'd89) begin
          position_after.sts_column = 7'd0;
          position_after.row = position_word.row == 4'd8 ? 4'd0 : position_word.row + 4'd1;
        end else begin
          position_after.sts_column = position_word.sts_column + 7'd1;
        end
      end else begin
        position_after.sts_number = position_word.sts_number + 2'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEARCH;
      misses <= '0;
      offset <= '0;
      position_next <= FRAME_START;
    end else if (soft_reset_rx) begin
      state <= SEARCH;
      misses <= '0;
      offset <= '0;
      position_next <= FRAME_START;
    end else if (los) begin
      state <= SEARCH;
      misses <= '0;
    end else if (match_valid) begin
      position_next <= position_after;
      case (state)
        SEARCH: begin
          if (match_vector != '0) begin
            offset <= first_offset;
            state <= VERIFY;
          end
        end
        VERIFY: begin
          if (position_word == CHECK_POSITION) begin
            state <= hit ? IN_FRAME : SEARCH;
            misses <= '0;
          end
        end
        default: begin
          if (position_word == CHECK_POSITION) begin
            if (hit) begin
              misses <= '0;
            end else if (misses == 2'd3) begin
              state <= SEARCH;
              misses <= '0;
            end else begin
              misses <= misses + 2'd1;
            end
          end
        end
      endcase
    end
  end

  assign oof = state != IN_FRAME;

  // ALIGNED WORD
  // The offset found on the A2 word applies from the next word on, which is all the search needs.
  assign shifted_word = 16'(({history_second, history_first} << offset) >> 16);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_valid <= 1'b0;
      aligned_in_frame <= 1'b0;
    end else begin
      aligned_valid <= match_valid && !soft_reset_rx;
      aligned_in_frame <= !oof && !los;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_word <= '0;
      aligned_row <= '0;
      aligned_sts_column <= '0;
      aligned_sts_number <= '0;
      aligned_group_pair <= 1'b0;
    end else begin
      aligned_word <= shifted_word;
      aligned_row <= position_word.row;
      aligned_sts_column <= position_word.sts_column;
      aligned_sts_number <= position_word.sts_number;
      aligned_group_pair <= position_word.group_pair;
    end
  end

  // LOSS OF FRAME
  // The timer counts clock cycles, so it runs on while no words arrive. A limit written below the count of
  // whole frame times acts at once, since the condition has already lasted that long.
  assign lof_limit = control_lof_frames == '0 ? 8'd1 : control_lof_frames;
  assign lof_condition = lof ? !oof : oof;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lof <= 1'b0;
      lof_cycles <= '0;
      lof_frames <= '0;
    end else if (soft_reset_rx) begin
      lof <= 1'b0;
      lof_cycles <= '0;
      lof_frames <= '0;
    end else if (!lof_condition) begin
      lof_cycles <= '0;
      lof_frames <= '0;
    end else if (lof_frames >= lof_limit) begin
      lof <= !lof;
      lof_cycles <= '0;
      lof_frames <= '0;
    end else if (lof_cycles == 14'(FRAME_CYCLES - 1)) begin
      lof_cycles <= '0;
      if (lof_frames == lof_limit - 8'd1) begin
        lof <= !lof;
        lof_frames <= '0;
      end else begin
        lof_frames <= lof_frames + 8'd1;
      end
    end else begin
      lof_cycles <= lof_cycles + 14'd1;
    end
  end

  // EVENTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      los_last <= 1'b0;
      lof_last <= 1'b0;
      oof_last <= 1'b1;
      rx_event_los <= 1'b0;
      rx_event_lof <= 1'b0;
    end else begin
      los_last <= los;
      lof_last <= lof;
      oof_last <= oof;
      rx_event_los <= los && !los_last;
      rx_event_lof <= lof && !lof_last;
    end
  end

  assign rx_los = los;
  assign rx_oof = oof;
  assign rx_lof = lof;

  // CONTROL REGISTERS
  assign write_strobe = reg_request && reg_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_descramble <= 1'b1;
      control_lof_frames <= 8'd24;
      structure_sonet <= '0;
      structure_e3 <= '0;
    end else if (write_strobe && reg_address[3:0] == ADDRESS_CONTROL) begin
      control_descramble <= reg_write_data[0];
      control_lof_frames <= reg_write_data[15:8];
    end else if (write_strobe && reg_address[3:0] == ADDRESS_STRUCTURE) begin
      structure_sonet <= reg_write_data[3:0];
      structure_e3 <= reg_write_data[27:16];
    end
  end

  assign descramble_enable = control_descramble;

  // A new structure reaches the other receive units at a frame start, or at once while out of frame.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_sonet <= '0;
      active_e3 <= '0;
    end else if (oof || (match_valid && position_word == FRAME_START)) begin
      active_sonet <= structure_sonet;
      active_e3 <= structure_e3;
    end
  end

  assign rx_structure = {4'd0, active_e3, 12'd0, active_sonet};

  // STATUS REGISTERS
  // A sticky bit is set when its condition starts, and a set wins over a clearing write.
  assign frame_counted = match_valid && state == IN_FRAME && !los && position_word == FRAME_START;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sticky <= '0;
      frames <= '0;
    end else if (soft_reset_rx) begin
      sticky <= '0;
      frames <= '0;
    end else begin
      if (write_strobe && reg_address[3:0] == ADDRESS_STICKY) begin
        sticky <= (sticky & ~reg_write_data[2:0]) | {lof && !lof_last, oof && !oof_last, los && !los_last};
      end else begin
        sticky <= sticky | {lof && !lof_last, oof && !oof_last, los && !los_last};
      end
      if (frame_counted) begin
        frames <= frames + 32'd1;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (reg_address[3:0])
      ADDRESS_CONTROL: begin
        read_value[0] = control_descramble;
        read_value[15:8] = control_lof_frames;
      end
      ADDRESS_STRUCTURE: begin
        read_value[3:0] = structure_sonet;
        read_value[27:16] = structure_e3;
      end
      ADDRESS_STATUS: begin
        read_value[2:0] = {lof, oof, los};
        read_value[19:16] = offset;
      end
      ADDRESS_STICKY: begin
        read_value[2:0] = sticky;
      end
      ADDRESS_FRAMES: begin
        read_value = frames;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_request;
      reg_read_data <= reg_request && !reg_write ? read_value : '0;
    end
  end

endmodule

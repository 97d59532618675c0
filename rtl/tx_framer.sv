// STM-4 frame builder with the path pointer generators and their justification arbiters.
module tx_framer
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 soft_reset_tx,
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  reg_address_t         reg_address,
  input  reg_data_t            reg_write_data,
  output logic                 reg_ack,
  output reg_data_t            reg_read_data,
  input  logic [1:0]           word_phase,
  input  logic [NUM_PATHS-1:0] offset_increment,
  input  logic [NUM_PATHS-1:0] offset_decrement,
  input  logic [NUM_PATHS-1:0] pattern_request,
  input  logic [1:0]           pattern_action_high,
  input  logic [9:0]           pattern_value_high,
  input  logic [1:0]           pattern_action_low,
  input  logic [9:0]           pattern_value_low,
  output logic                 frame_start,
  output logic [15:0]          framed_word,
  output logic                 scramble_skip,
  output logic                 scramble_start,
  output logic                 scramble_enable,
  output logic                 tx_event_dropped
);

  logic                      launch;
  logic                      advance;
  logic [3:0]                row;
  logic [6:0]                column_third;    // group column / 3, 0 to 89
  logic [1:0]                column_phase;    // group column % 3
  logic                      half;            // groups 0 and 1, or 2 and 3
  logic [3:0]                launch_row;      // word in the second slot, launched at its end
  logic [6:0]                launch_column_third;
  logic [1:0]                launch_column_phase;
  logic                      launch_half;
  logic                      last_word;
  logic                      first_word;
  logic [3:0]                structure_sonet;
  logic [11:0]               structure_e3;
  logic [3:0]                sonet;
  logic [11:0]               e3;
  logic                      frame_boundary;
  logic [3:0]                clear_high;
  logic [11:0]               clear_low;
  logic [NUM_PATHS-1:0]      clear_path;
  logic [NUM_PATHS-1:0]      used;
  logic [NUM_PATHS-1:0]      tributary_unit;   // TU-3, maximum pointer 764
  logic [NUM_PATHS-1:0]      pattern_in_range;
  logic [NUM_PATHS-1:0]      host_in_range;
  logic [NUM_PATHS-1:0]      take;
  logic [NUM_PATHS-1:0][1:0] decision_action;
  logic [NUM_PATHS-1:0][9:0] decision_value;
  logic [NUM_PATHS-1:0][9:0] pointer;
  logic [NUM_PATHS-1:0]      event_increment;
  logic [NUM_PATHS-1:0]      event_decrement;
  logic [NUM_PATHS-1:0]      event_new_data;
  logic [NUM_PATHS-1:0]      dropped;
  logic [NUM_PATHS-1:0]      host_request;
  logic [9:0]                host_value;
  logic [1:0][7:0]           line_byte;
  logic [1:0][1:0]           lane_high_take;
  logic [1:0][5:0]           lane_low_take;
  logic [1:0][1:0][9:0]      lane_high_pointer;
  logic [1:0][5:0][9:0]      lane_low_pointer;
  logic [1:0][1:0][1:0]      lane_high_decision_action;
  logic [1:0][1:0][9:0]      lane_high_decision_value;
  logic [1:0][5:0][1:0]      lane_low_decision_action;
  logic [1:0][5:0][9:0]      lane_low_decision_value;
  logic [1:0][1:0]           lane_sonet;
  logic [1:0][5:0]           lane_e3;
  logic [1:0][1:0]           lane_restart_sonet;
  logic [1:0][1:0]           lane_clear_high;
  logic [1:0][5:0]           lane_clear_low;

  // FRAME POSITION
  // The lanes build a word in two slots of three cycles. The position is the word in the first slot, and moves
  // on at each launch. The transmit reset holds it at word 1, while the second slot holds word 0, which is then
  // the first word launched after the release.
  assign launch = word_phase == 2'd0;
  assign advance = launch && !soft_reset_tx;
  assign last_word = launch_row == 4'd8 && launch_column_third == 7'd89 && launch_column_phase == 2'd2 && launch_half;
  assign first_word = launch_row == 4'd0 && launch_column_third == 7'd0 && launch_column_phase == 2'd0 && !launch_half;
  assign frame_boundary = advance && last_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row <= '0;
      column_third <= '0;
      column_phase <= '0;
      half <= 1'b1;
    end else if (soft_reset_tx) begin
      row <= '0;
      column_third <= '0;
      column_phase <= '0;
      half <= 1'b1;
    end else if (advance) begin
      half <= !half;
      if (half) begin
        column_phase <= column_phase == 2'd2 ? 2'd0 : column_phase + 2'd1;
        if (column_phase == 2'd2) begin
          column_third <= column_third == 7'd89 ? 7'd0 : column_third + 7'd1;
          if (column_third == 7'd89) begin
            row <= row == 4'd8 ? 4'd0 : row + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      launch_row <= '0;
      launch_column_third <= '0;
      launch_column_phase <= '0;
      launch_half <= 1'b0;
    end else if (soft_reset_tx) begin
      launch_row <= '0;
      launch_column_third <= '0;
      launch_column_phase <= '0;
      launch_half <= 1'b0;
    end else if (advance) begin
      launch_row <= row;
      launch_column_third <= column_third;
      launch_column_phase <= column_phase;
      launch_half <= half;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= advance && first_word;
    end
  end

  // STRUCTURE
  // A new TX_STRUCTURE takes effect at the frame start, and the paths whose type changes restart.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sonet <= '0;
      e3 <= '0;
    end else if (soft_reset_tx || frame_boundary) begin
      sonet <= structure_sonet;
      e3 <= structure_e3;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      clear_high[g] = soft_reset_tx || (frame_boundary && sonet[g] != structure_sonet[g]);
    end
    for (int t = 0; t < 12; t++) begin
      clear_low[t] = soft_reset_tx
                     || (frame_boundary && (sonet[t/3] != structure_sonet[t/3] || e3[t] != structure_e3[t]));
    end
  end

  assign clear_path = {clear_low, clear_high};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      used[g] = !sonet[g];
      tributary_unit[g] = 1'b0;
    end
    for (int t = 0; t < 12; t++) begin
      used[4+t] = 1'b1;
      tributary_unit[4+t] = !sonet[t/3];
    end
  end

  // Pointer values within the maximum of each path type, 782 or 764
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (p < 4) begin
        pattern_in_range[p] = pattern_value_high <= 10'd782;
      end else begin
        pattern_in_range[p] = pattern_value_low <= (tributary_unit[p] ? 10'd764 : 10'd782);
      end
      host_in_range[p] = host_value <= (tributary_unit[p] ? 10'd764 : 10'd782);
    end
  end

  // ARBITERS
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
    tx_arbiter u_arbiter (
      .clock           (clock),
      .reset_n         (reset_n),
      .clear           (clear_path[p]),
      .used            (used[p]),
      .offset_increment(offset_increment[p]),
      .offset_decrement(offset_decrement[p]),
      .pattern_request (pattern_request[p]),
      .pattern_action  (p < 4 ? pattern_action_high : pattern_action_low),
      .pattern_value   (p < 4 ? pattern_value_high : pattern_value_low),
      .pattern_in_range(pattern_in_range[p]),
      .host_request    (host_request[p]),
      .host_value      (host_value),
      .host_in_range   (host_in_range[p]),
      .take            (take[p]),
      .decision_action (decision_action[p]),
      .decision_value  (decision_value[p]),
      .event_increment (event_increment[p]),
      .event_decrement (event_decrement[p]),
      .event_new_data  (event_new_data[p]),
      .dropped         (dropped[p])
    );
  end

  // LANES
  // Lane l builds byte l of each word, so it serves group l in the first half of a column and group 2 + l
  // in the second. Its tributary 3 * h + s is tributary 6 * h + 3 * l + s of the line.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int h = 0; h < 2; h++) begin
        lane_sonet[l][h] = sonet[2*h+l];
        lane_restart_sonet[l][h] = structure_sonet[2*h+l];
        lane_clear_high[l][h] = clear_high[2*h+l];
        lane_high_decision_action[l][h] = decision_action[2*h+l];
        lane_high_decision_value[l][h] = decision_value[2*h+l];
        pointer[2*h+l] = lane_high_pointer[l][h];
        take[2*h+l] = lane_high_take[l][h];
        for (int s = 0; s < 3; s++) begin
          lane_e3[l][3*h+s] = e3[6*h+3*l+s];
          lane_clear_low[l][3*h+s] = clear_low[6*h+3*l+s];
          lane_low_decision_action[l][3*h+s] = decision_action[4+6*h+3*l+s];
          lane_low_decision_value[l][3*h+s] = decision_value[4+6*h+3*l+s];
          pointer[4+6*h+3*l+s] = lane_low_pointer[l][3*h+s];
          take[4+6*h+3*l+s] = lane_low_take[l][3*h+s];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    tx_lane u_lane (
      .clock               (clock),
      .reset_n             (reset_n),
      .word_phase          (word_phase),
      .first_word          (soft_reset_tx),
      .row                 (row),
      .column_third        (column_third),
      .column_phase        (column_phase),
      .half                (half),
      .sonet               (lane_sonet[l]),
      .e3                  (lane_e3[l]),
      .restart_sonet       (lane_restart_sonet[l]),
      .clear_high          (lane_clear_high[l]),
      .clear_low           (lane_clear_low[l]),
      .high_decision_action(lane_high_decision_action[l]),
      .high_decision_value (lane_high_decision_value[l]),
      .low_decision_action (lane_low_decision_action[l]),
      .low_decision_value  (lane_low_decision_value[l]),
      .high_take           (lane_high_take[l]),
      .low_take            (lane_low_take[l]),
      .high_pointer        (lane_high_pointer[l]),
      .low_pointer         (lane_low_pointer[l]),
      .line_byte           (line_byte[l])
    );
  end

  // WORD TO THE SCRAMBLER
  // The bytes are registered at the end of word phase 2, with the scrambler marks of the same word.
  assign framed_word = {line_byte[0], line_byte[1]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scramble_skip <= 1'b1;
      scramble_start <= 1'b0;
    end else if (word_phase == 2'd2) begin
      scramble_skip <= launch_row == 4'd0 && launch_column_third < 7'd3;
      scramble_start <= launch_row == 4'd0 && launch_column_third == 7'd3 && launch_column_phase == 2'd0 && !launch_half;
    end
  end

  // REGISTERS
  tx_framer_registers u_registers (
    .clock           (clock),
    .reset_n         (reset_n),
    .soft_reset_tx   (soft_reset_tx),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack),
    .reg_read_data   (reg_read_data),
    .pointer         (pointer),
    .event_increment (event_increment),
    .event_decrement (event_decrement),
    .event_new_data  (event_new_data),
    .dropped         (dropped),
    .scramble_enable (scramble_enable),
    .structure_sonet (structure_sonet),
    .structure_e3    (structure_e3),
    .host_request    (host_request),
    .host_value      (host_value),
    .tx_event_dropped(tx_event_dropped)
  );

endmodule

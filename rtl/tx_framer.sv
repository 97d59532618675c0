// STM-4 frame builder with the path pointer generators and their justification arbiters.
module tx_framer
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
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
  logic                      row_start;       // first word of a row
  logic [3:0]                launch_row;      // row of the word in the second slot, launched at its end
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
  logic [NUM_PATHS-1:0]      restart;
  logic [NUM_PATHS-1:0]      used;
  logic [NUM_PATHS-1:0]      tributary_unit;   // TU-3, maximum pointer 764
  logic [NUM_PATHS-1:0]      pattern_in_range;
  logic [NUM_PATHS-1:0]      host_in_range;
  logic [NUM_PATHS-1:0]      take;
  logic [NUM_PATHS-1:0][1:0] decision_action;
  logic [NUM_PATHS-1:0][9:0] decision_value;
  logic [NUM_PATHS-1:0]      event_increment;
  logic [NUM_PATHS-1:0]      event_decrement;
  logic [NUM_PATHS-1:0]      event_new_data;
  logic [NUM_PATHS-1:0]      counted;
  logic [NUM_PATHS-1:0]      dropped;
  logic [NUM_PATHS-1:0]      host_request;
  logic [9:0]                host_value;
  logic                      clear_events;
  logic                      clear_done;
  logic [3:0]                read_path;
  logic [9:0]                read_pointer;
  logic [23:0]               read_events;

  // FRAME POSITION
  // A word spends two slots of three cycles in the lane. The position is the word in the first slot, and
  // moves on at each launch. The transmit reset holds it at word 1, whose bytes are those of word 0, so the
  // word launched first after the release is word 0.
  assign launch = word_phase == 2'd0;
  assign advance = launch && !soft_reset_tx;

  // The word in the second slot is the one before the position, so its marks follow from the position.
  assign row_start = column_third == 7'd0 && column_phase == 2'd0 && !half;
  assign launch_row = !row_start ? row : row == 4'd0 ? 4'd8 : row - 4'd1;
  assign last_word = row == 4'd0 && row_start;
  assign first_word = row == 4'd0 && column_third == 7'd0 && column_phase == 2'd0 && half;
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
      frame_start <= 1'b0;
    end else begin
      frame_start <= advance && first_word;
    end
  end

  // STRUCTURE
  // A new TX_STRUCTURE takes effect at the frame start, and the paths whose type changes restart.
  logic structure_clock;

  clock_gate u_structure_gate (
    .clock      (clock),
    .enable     (soft_reset_tx || frame_boundary),
    .test_enable(scan_en),
    .gated_clock(structure_clock)
  );

  always_ff @(posedge structure_clock or negedge reset_n) begin
    if (!reset_n) begin
      sonet <= '0;
      e3 <= '0;
    end else begin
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
      .scan_en         (scan_en),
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

  // LANE
  // The lane restarts the paths whose type changes at a frame start. It clears all of them by itself in the
  // transmit reset.
  assign counted = event_increment | event_decrement | event_new_data;
  assign restart = frame_boundary ? clear_path : '0;

  tx_lane u_lane (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .soft_reset_tx  (soft_reset_tx),
    .word_phase     (word_phase),
    .row            (row),
    .column_third   (column_third),
    .column_phase   (column_phase),
    .half           (half),
    .sonet          (sonet),
    .e3             (e3),
    .restart        (restart),
    .decision_action(decision_action),
    .decision_value (decision_value),
    .counted        (counted),
    .take           (take),
    .clear_events   (clear_events),
    .clear_done     (clear_done),
    .read_path      (read_path),
    .read_pointer   (read_pointer),
    .read_events    (read_events),
    .framed_word    (framed_word)
  );

  // SCRAMBLER MARKS
  // They are registered at the end of word phase 2 for the word launched next, the word before the position.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scramble_skip <= 1'b1;
      scramble_start <= 1'b0;
    end else if (word_phase == 2'd2) begin
      scramble_skip <= launch_row == 4'd0 && !row_start
                       && (column_third < 7'd3 || (column_third == 7'd3 && column_phase == 2'd0 && !half));
      scramble_start <= row == 4'd0 && column_third == 7'd3 && column_phase == 2'd0 && half;
    end
  end

  // REGISTERS
  tx_framer_registers u_registers (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack),
    .reg_read_data   (reg_read_data),
    .dropped         (dropped),
    .scramble_enable (scramble_enable),
    .structure_sonet (structure_sonet),
    .structure_e3    (structure_e3),
    .host_request    (host_request),
    .host_value      (host_value),
    .tx_event_dropped(tx_event_dropped),
    .clear_events    (clear_events),
    .clear_done      (clear_done),
    .read_path       (read_path),
    .read_pointer    (read_pointer),
    .read_events     (read_events)
  );

endmodule

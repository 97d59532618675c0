// Pointer interpretation of the 16 paths by one shared engine, and the container position of every byte.
module rx_pointer
  import eisack_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       soft_reset_rx,
  input  logic [3:0]                 structure_sonet,     // rx_structure[3:0]
  input  logic                       line_valid,
  input  logic [15:0]                line_word,
  input  logic [3:0]                 line_row,
  input  logic [6:0]                 line_sts_column,
  input  logic [1:0]                 line_sts_number,
  input  logic                       line_group_pair,
  input  logic                       line_in_frame,
  input  logic                       reg_request,
  input  logic                       reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t               reg_address,         // the host has decoded the upper bits
  input  reg_data_t                  reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       reg_ack,
  output reg_data_t                  reg_read_data,
  output logic [NUM_PATHS-1:0]       path_alarm,
  output logic [NUM_PATHS-1:0]       path_increment,
  output logic [NUM_PATHS-1:0]       path_decrement,
  output logic [NUM_PATHS-1:0]       path_new_data,
  output logic                       rx_event_alarm,
  output logic                       container_valid,     // one per received word
  output logic                       container_in_frame,
  output logic [1:0]                 container_byte,      // byte of a VC-3 or SPE, first byte of the word in bit 0
  output logic [7:0]                 container_tributary,
  output logic [13:0]                container_position,  // position in the row counted from the byte after H3
  output logic [13:0]                container_offset,    // pointer modulo the row length
  output logic [1:0]                 container_sonet,
  output logic [1:0]                 container_majority   // majority of the byte's five high bits
);

  localparam int DELAY = 4;                    // stages from the pointer row to the position tracking
  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] AIS = 2'd1;
  localparam logic [1:0] LOP = 2'd2;
  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [9:0] AIS_MARK = 10'h3FF;   // run value of an AIS run, above every valid pointer
  localparam logic [1:0] JOB_POINTER = 2'd0;
  localparam logic [1:0] JOB_READ = 2'd1;
  localparam logic [1:0] JOB_CLEAR = 2'd2;

  typedef struct packed {
    logic [3:0] pointer_quotient;    // accepted pointer divided by the row length
    logic [6:0] pointer_remainder;   // accepted pointer modulo the row length
    logic [1:0] state;
    logic [9:0] run_value;           // last candidate value, AIS_MARK for AIS
    logic [1:0] run_count;           // candidates equal to run_value in a row
    logic [2:0] invalid_count;
    logic [1:0] block;               // frames until a justification is taken again
    logic       confirmed;           // accepted pointer received as a normal pointer since it was taken
    logic       acquired;            // confirmed once since the path entered NORM
  } path_state_t;

  typedef struct packed {
    logic [7:0] new_data;
    logic [7:0] decrements;
    logic [7:0] increments;
  } path_events_t;

  typedef struct packed {
    logic       all_ones;            // H1 is 0xFF
    logic       flag_enabled;        // three of the N bits match 1001
    logic       flag_disabled;       // three of the N bits match 0110
    logic [1:0] value_high;          // pointer bits 9 and 8
  } first_byte_t;

  function automatic logic majority_of_five(input logic [4:0] bits);
    logic [2:0] ones;
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    return ones >= 3'd3;
  endfunction

  function automatic first_byte_t first_byte_of(input logic [7:0] value);
    first_byte_t summary;
    logic [2:0]  enabled_matches;
    enabled_matches = 3'(value[7]) + 3'(!value[6]) + 3'(!value[5]) + 3'(value[4]);
    summary.all_ones = value == 8'hFF;
    summary.flag_enabled = enabled_matches >= 3'd3;
    summary.flag_disabled = enabled_matches <= 3'd1;
    summary.value_high = value[1:0];
    return summary;
  endfunction

  function automatic logic [1:0] group_of(input logic [3:0] path);
    logic [1:0] group;
    case (path)
      4'd0, 4'd4, 4'd5, 4'd6: group = 2'd0;
      4'd1, 4'd7, 4'd8, 4'd9: group = 2'd1;
      4'd2, 4'd10, 4'd11, 4'd12: group = 2'd2;
      default: group = 2'd3;
    endcase
    return group;
  endfunction

  path_state_t      path_state [NUM_PATHS];
  logic [1:0]       path_action [NUM_PATHS];      // justification taken in the current frame
  path_events_t     path_events [NUM_PATHS];
  first_byte_t      first_store [NUM_PATHS];
  logic [7:0]       second_store [NUM_PATHS];
  logic [6:0]       previous_remainder [NUM_TRIBUTARIES];
  logic [NUM_PATHS-1:0]       pending;
  logic [NUM_TRIBUTARIES-1:0] held;        // TU-3 kept in AIS by its AU-4
  logic [NUM_TRIBUTARIES-1:0] window;      // pointer word taken, its change still to be made at H3
  logic [NUM_TRIBUTARIES-1:0] stuff_due;   // increment made at the last H3, its stuff byte still to come
  logic [3:0]       structure_seen;
  logic [3:0]       high_order_locked;  // AU-4 pointer received as a normal pointer since it entered NORM
  logic [NUM_PATHS-1:0]       alarm_register;

  // POINTER ROW
  // H1 and H2 of the AU-4 and STS-1 paths are taken at the input, DELAY stages before the positions are
  // tracked, so that each path's frame is decided before its H3 reaches the tracking. When all twelve STS-1
  // pointers arrive in consecutive cycles the last one needs three stages, and the fourth covers a register
  // access that takes the engine just before them.
  first_byte_t      row_first [2];
  logic [7:0]       row_byte [2];
  logic [NUM_PATHS-1:0]       row_first_write;
  logic [NUM_PATHS-1:0]       row_second_write;

  always_comb begin
    row_first_write = '0;
    row_second_write = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] group;
      logic [3:0] path;
      logic       sonet;
      logic       live;
      group = {line_group_pair, 1'(lane)};
      sonet = structure_seen[group];
      row_byte[lane] = lane == 0 ? line_word[15:8] : line_word[7:0];
      row_first[lane] = first_byte_of(row_byte[lane]);
      path = sonet ? 4'd4 + 4'(group) * 4'd3 + 4'(line_sts_number) : 4'(group);
      live = line_valid && line_in_frame && line_row == 4'd3 && (sonet || line_sts_number == 2'd0);
      if (live && line_sts_column == 7'd0) begin
        row_first_write[path] = 1'b1;
      end
      if (live && line_sts_column == 7'd1) begin
        row_second_write[path] = 1'b1;
      end
    end
  end

  // DELAY LINE
  logic        delay_valid [DELAY];
  logic        delay_in_frame [DELAY];
  logic [15:0] delay_word [DELAY];
  logic [3:0]  delay_row [DELAY];
  logic [6:0]  delay_column [DELAY];
  logic [1:0]  delay_number [DELAY];
  logic        delay_pair [DELAY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_valid[i] <= 1'b0;
        delay_in_frame[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= line_valid && !soft_reset_rx;
      delay_in_frame[0] <= line_in_frame;
      for (int i = 1; i < DELAY; i++) begin
        delay_valid[i] <= delay_valid[i-1] && !soft_reset_rx;
        delay_in_frame[i] <= delay_in_frame[i-1];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_word[i] <= '0;
        delay_row[i] <= '0;
        delay_column[i] <= '0;
        delay_number[i] <= '0;
        delay_pair[i] <= 1'b0;
      end
    end else begin
      delay_word[0] <= line_word;
      delay_row[0] <= line_row;
      delay_column[0] <= line_sts_column;
      delay_number[0] <= line_sts_number;
      delay_pair[0] <= line_group_pair;
      for (int i = 1; i < DELAY; i++) begin
        delay_word[i] <= delay_word[i-1];
        delay_row[i] <= delay_row[i-1];
        delay_column[i] <= delay_column[i-1];
        delay_number[i] <= delay_number[i-1];
        delay_pair[i] <= delay_pair[i-1];
      end
    end
  end

  // POSITION TRACKING
  // The VC-4 column and row of a byte follow from its group column and frame row and the AU-4 pointer,
  // and the TUG-3 of a byte is its group column modulo 3 whatever the pointer.
  logic        tracking_valid;
  logic        tracking_in_frame;
  logic [15:0] tracking_word;
  logic [3:0]  tracking_row;
  logic [6:0]  tracking_column;
  logic [1:0]  tracking_number;
  logic        tracking_pair;
  logic [3:0]  row_offset;                 // frame row counted from the pointer row
  first_byte_t tributary_first [2];
  logic [7:0]  tributary_byte [2];
  logic [NUM_PATHS-1:0]       tributary_first_write;
  logic [NUM_PATHS-1:0]       tributary_second_write;
  logic [NUM_TRIBUTARIES-1:0] window_clear;
  logic [NUM_TRIBUTARIES-1:0] stuff_write;
  logic [NUM_TRIBUTARIES-1:0] stuff_value;
  logic [1:0]  lane_valid;
  logic [3:0]  lane_tributary [2];
  logic [6:0]  lane_position [2];
  logic [6:0]  lane_offset [2];
  logic [1:0]  lane_sonet;
  logic [1:0]  lane_majority;

  assign tracking_valid = delay_valid[DELAY-1];
  assign tracking_in_frame = delay_in_frame[DELAY-1];
  assign tracking_word = delay_word[DELAY-1];
  assign tracking_row = delay_row[DELAY-1];
  assign tracking_column = delay_column[DELAY-1];
  assign tracking_number = delay_number[DELAY-1];
  assign tracking_pair = delay_pair[DELAY-1];
  assign row_offset = tracking_row < 4'd3 ? tracking_row + 4'd6 : tracking_row - 4'd3;

  always_comb begin
    tributary_first_write = '0;
    tributary_second_write = '0;
    window_clear = '0;
    stuff_write = '0;
    stuff_value = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0]  group;
      logic        sonet;
      logic        live;
      logic        pointer_row;
      logic [3:0]  tributary;
      logic [3:0]  high_quotient;
      logic [6:0]  high_remainder;
      logic [1:0]  high_state;
      logic [1:0]  high_action;
      logic [6:0]  low_remainder;
      logic [1:0]  low_action;
      logic        low_window;
      logic        low_stuff;
      logic [6:0]  low_previous;
      logic        sts_data;
      logic        vc4_data;
      logic [7:0]  difference;
      logic        borrow;
      logic [6:0]  vc4_triple;             // VC-4 column divided by 3
      logic [4:0]  vc4_row_raw;
      logic [3:0]  vc4_row;
      logic        tu_overhead;
      logic        tu_data;
      logic        sdh_byte;

      group = {tracking_pair, 1'(lane)};
      sonet = structure_seen[group];
      live = tracking_valid && tracking_in_frame;
      pointer_row = tracking_row == 4'd3;
      tributary = 4'(group) * 4'd3 + 4'(tracking_number);
      high_quotient = path_state[lane].pointer_quotient;
      high_remainder = path_state[lane].pointer_remainder;
      high_state = path_state[lane].state;
      high_action = path_action[lane];
      if (tracking_pair) begin
        high_quotient = path_state[2+lane].pointer_quotient;
        high_remainder = path_state[2+lane].pointer_remainder;
        high_state = path_state[2+lane].state;
        high_action = path_action[2+lane];
      end
      low_remainder = '0;
      low_action = ACTION_NONE;
      low_window = 1'b0;
      low_stuff = 1'b0;
      low_previous = '0;
      for (int s = 0; s < 3; s++) begin
        if (tracking_number == 2'(s)) begin
          if (tracking_pair) begin
            low_remainder = path_state[4+3*(2+lane)+s].pointer_remainder;
            low_action = path_action[4+3*(2+lane)+s];
            low_window = window[3*(2+lane)+s];
            low_stuff = stuff_due[3*(2+lane)+s];
            low_previous = previous_remainder[3*(2+lane)+s];
          end else begin
            low_remainder = path_state[4+3*lane+s].pointer_remainder;
            low_action = path_action[4+3*lane+s];
            low_window = window[3*lane+s];
            low_stuff = stuff_due[3*lane+s];
            low_previous = previous_remainder[3*lane+s];
          end
        end
      end
      tributary_byte[lane] = lane == 0 ? tracking_word[15:8] : tracking_word[7:0];
      tributary_first[lane] = first_byte_of(tributary_byte[lane]);

      // STS-1
      if (tracking_column >= 7'd3) begin
        sts_data = !(pointer_row && tracking_column == 7'd3 && low_action == ACTION_INCREMENT);
      end else begin
        sts_data = pointer_row && tracking_column == 7'd2 && low_action == ACTION_DECREMENT;
      end

      // VC-4
      if (tracking_column >= 7'd3) begin
        vc4_data = !(pointer_row && tracking_column == 7'd3 && high_action == ACTION_INCREMENT);
      end else begin
        vc4_data = pointer_row && tracking_column == 7'd2 && high_action == ACTION_DECREMENT;
      end
      difference = {1'b0, tracking_column} - 8'd3 - {1'b0, high_remainder};
      borrow = difference[7];
      vc4_triple = borrow ? difference[6:0] + 7'd87 : difference[6:0];
      vc4_row_raw = 5'(row_offset) - 5'(high_quotient) - 5'(borrow);
      vc4_row = vc4_row_raw[4] ? vc4_row_raw[3:0] + 4'd9 : vc4_row_raw[3:0];

      // TU-3
      // A new AU-4 pointer can bring an H3 or the byte after it again without its H2. Only the first H3
      // after the H2's interpretation makes the change, and only the byte right after that H3 is stuff.
      tu_overhead = vc4_triple == 7'd1;
      if (vc4_triple >= 7'd2) begin
        tu_data = !(vc4_row == 4'd2 && vc4_triple == 7'd2 && low_stuff);
      end else begin
        tu_data = tu_overhead && vc4_row == 4'd2 && low_action == ACTION_DECREMENT && low_window;
      end
      sdh_byte = live && !sonet && high_order_locked[group] && high_state == NORM && vc4_data;

      if (sdh_byte && tu_overhead && vc4_row == 4'd0) begin
        tributary_first_write[4+tributary] = 1'b1;
      end
      if (sdh_byte && tu_overhead && vc4_row == 4'd1) begin
        tributary_second_write[4+tributary] = 1'b1;
      end
      if (sonet ? live && pointer_row && tracking_column == 7'd2 : sdh_byte && tu_overhead && vc4_row == 4'd2) begin
        window_clear[tributary] = 1'b1;
      end
      if (sdh_byte && tu_overhead && vc4_row == 4'd2) begin
        stuff_write[tributary] = 1'b1;
        stuff_value[tributary] = low_window && low_action == ACTION_INCREMENT;
      end
      if (sdh_byte && vc4_triple == 7'd2 && vc4_row == 4'd2) begin
        stuff_write[tributary] = 1'b1;
      end

      lane_valid[lane] = sonet ? live && sts_data : sdh_byte && tu_data;
      lane_tributary[lane] = tributary;
      lane_sonet[lane] = sonet;
      lane_majority[lane] = majority_of_five(tributary_byte[lane][7:3]);
      if (sonet) begin
        lane_position[lane] = tracking_column >= 7'd3 ? tracking_column - 7'd3 : 7'd86;
        lane_offset[lane] = low_remainder;
      end else begin
        lane_position[lane] = vc4_triple >= 7'd2 ? vc4_triple - 7'd2 : 7'd84;
        lane_offset[lane] = low_window && !(tu_overhead && vc4_row == 4'd2) ? low_previous : low_remainder;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      container_valid <= 1'b0;
      container_in_frame <= 1'b0;
      container_byte <= '0;
    end else begin
      container_valid <= tracking_valid && !soft_reset_rx;
      container_in_frame <= tracking_in_frame;
      container_byte <= lane_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      container_tributary <= '0;
      container_position <= '0;
      container_offset <= '0;
      container_sonet <= '0;
      container_majority <= '0;
    end else begin
      container_tributary <= {lane_tributary[1], lane_tributary[0]};
      container_position <= {lane_position[1], lane_position[0]};
      container_offset <= {lane_offset[1], lane_offset[0]};
      container_sonet <= lane_sonet;
      container_majority <= lane_majority;
    end
  end

  // POINTER STORES
  // H1 is kept as a summary until H2 arrives, then the path waits for the engine.
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_store
    localparam logic [1:0] GROUP = p < 4 ? 2'(p) : 2'((p - 4) / 3);
    localparam int LANE = int'(GROUP[0]);
    logic        from_tributary;
    first_byte_t first_value;
    logic [7:0]  second_value;
    logic        first_clock;
    logic        second_clock;
    first_byte_t first_stored;
    logic [7:0]  second_stored;

    assign from_tributary = p >= 4 && !structure_seen[GROUP];
    assign first_value = from_tributary ? tributary_first[LANE] : row_first[LANE];
    assign second_value = from_tributary ? tributary_byte[LANE] : row_byte[LANE];

    clock_gate u_first_gate (
      .clock      (clock),
      .enable     (row_first_write[p] || tributary_first_write[p]),
      .test_enable(scan_en),
      .gated_clock(first_clock)
    );

    clock_gate u_second_gate (
      .clock      (clock),
      .enable     (row_second_write[p] || tributary_second_write[p]),
      .test_enable(scan_en),
      .gated_clock(second_clock)
    );

    always_ff @(posedge first_clock or negedge reset_n) begin
      if (!reset_n) begin
        first_stored <= '0;
      end else begin
        first_stored <= first_value;
      end
    end

    always_ff @(posedge second_clock or negedge reset_n) begin
      if (!reset_n) begin
        second_stored <= '0;
      end else begin
        second_stored <= second_value;
      end
    end

    assign first_store[p] = first_stored;
    assign second_store[p] = second_stored;
  end

  // ENGINE SELECTION
  // AU-4 paths go first and then the others in the order of their H2 bytes in the pointer row, which keeps
  // every STS-1 ahead of its H3 when all twelve arrive in consecutive cycles. The selected path is read in
  // the selection cycle, before the job ahead of it has written. Two pointer jobs never follow each other on
  // one path, a register job writes only the event counters, which are read a cycle later, and a status read
  // that passes a pointer job simply returns the state of the cycle before.
  logic [NUM_PATHS-1:0] restart_paths;
  logic                 restart;
  logic                 engine_valid;
  logic [1:0]           engine_job;
  logic [3:0]           engine_path;
  logic                 select_pointer;
  logic [3:0]           select_path;
  logic [3:0]           read_path;
  logic                 register_waiting;
  logic                 register_job;
  logic                 register_clear;
  logic                 select_register;

  always_comb begin
    restart_paths = '0;
    for (int g = 0; g < 4; g++) begin
      if (structure_sonet[g] != structure_seen[g]) begin
        restart_paths[g] = 1'b1;
        for (int s = 0; s < 3; s++) begin
          restart_paths[4+3*g+s] = 1'b1;
        end
      end
    end
  end

  assign restart = restart_paths != '0 && !engine_valid && !soft_reset_rx;

  always_comb begin
    select_pointer = pending != '0;
    select_path = '0;
    for (int s = 2; s >= 0; s--) begin
      for (int g = 3; g >= 0; g--) begin
        if (pending[4+3*g+s]) begin
          select_path = 4'(4 + 3 * g + s);
        end
      end
    end
    for (int g = 3; g >= 0; g--) begin
      if (pending[g]) begin
        select_path = 4'(g);
      end
    end
  end

  // PATH_STATUS and PATH_EVENTS accesses go through the engine, and the others are answered at once.
  assign register_job = reg_address[5:4] == 2'd1 || reg_address[5:4] == 2'd2;
  assign register_clear = reg_write && reg_address[5:4] == 2'd2;
  assign select_register = register_waiting && !select_pointer && !restart;
  assign read_path = select_pointer ? select_path : reg_address[3:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_valid <= 1'b0;
      engine_job <= JOB_POINTER;
      engine_path <= '0;
    end else begin
      engine_valid <= (select_pointer && !restart && !soft_reset_rx) || select_register;
      engine_job <= select_pointer ? JOB_POINTER : register_clear ? JOB_CLEAR : JOB_READ;
      engine_path <= read_path;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
    end else if (soft_reset_rx) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (row_second_write[p] || tributary_second_write[p]) begin
          pending[p] <= 1'b1;
        end else if ((select_pointer && !restart && select_path == 4'(p)) || (restart && restart_paths[p])) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // ENGINE READ
  logic [NUM_PATHS-1:0][$bits(path_state_t)+$bits(first_byte_t)+7:0] path_records;
  path_state_t  state_read;
  first_byte_t  first_read;
  logic [7:0]   second_read;
  logic         tributary_read;
  logic [9:0]   pointer_read;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_records[p] = {path_state[p], first_store[p], second_store[p]};
    end
  end

  assign {state_read, first_read, second_read} = path_records[read_path];
  assign tributary_read = read_path >= 4'd4 && !structure_seen[group_of(read_path)];

  // Pointer value from its row form
  always_comb begin
    logic [9:0] row_base;
    row_base = '0;
    for (int i = 1; i < 9; i++) begin
      if (state_read.pointer_quotient == 4'(i)) begin
        row_base = tributary_read ? 10'(i * 85) : 10'(i * 87);
      end
    end
    pointer_read = row_base + 10'(state_read.pointer_remainder);
  end

  // ENGINE
  path_state_t  state_now;
  path_events_t events_now;
  first_byte_t  first_now;
  logic [7:0]   second_now;
  logic         tributary_unit;      // TU-3: rows of 85 bytes and a largest pointer of 764
  logic         held_now;
  logic [1:0]   state_start;
  logic [9:0]   pointer_value;
  logic [9:0]   value;
  logic         ais_word;
  logic         in_range;
  logic [9:0]   difference;
  logic         i_inverted;
  logic         d_inverted;
  logic         equal;
  logic         run_same;
  logic         run_ais;
  logic [3:0]   value_quotient;
  logic [6:0]   value_remainder;
  logic [3:0]   increment_quotient;
  logic [6:0]   increment_remainder;
  logic [3:0]   decrement_quotient;
  logic [6:0]   decrement_remainder;
  path_state_t  state_new;
  logic [1:0]   action_new;
  path_events_t events_new;
  logic         take_value;
  logic         count_increment;
  logic         count_decrement;
  logic         count_new_data;
  logic         alarm_entered;
  logic         state_write;
  logic         events_write;
  logic         clear_all;
  reg_data_t    engine_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_now <= '0;
      first_now <= '0;
      second_now <= '0;
      tributary_unit <= 1'b0;
      held_now <= 1'b0;
      pointer_value <= '0;
    end else begin
      state_now <= state_read;
      first_now <= first_read;
      second_now <= second_read;
      tributary_unit <= tributary_read;
      held_now <= read_path >= 4'd4 && held[read_path-4'd4];
      pointer_value <= pointer_read;
    end
  end

  assign events_now = path_events[engine_path];
  assign state_start = held_now ? AIS : state_now.state;

  // Received value and its row form
  assign value = {first_now.value_high, second_now};
  assign ais_word = first_now.all_ones && second_now == 8'hFF;
  assign in_range = value <= (tributary_unit ? 10'd764 : 10'd782);
  assign difference = value ^ pointer_value;
  assign i_inverted = majority_of_five({difference[9], difference[7], difference[5], difference[3], difference[1]});
  assign d_inverted = majority_of_five({difference[8], difference[6], difference[4], difference[2], difference[0]});
  assign equal = value == pointer_value;
  assign run_same = value == state_now.run_value;
  assign run_ais = state_now.run_value == AIS_MARK;

  always_comb begin
    logic [9:0] row_base;
    value_quotient = '0;
    row_base = '0;
    for (int i = 1; i < 9; i++) begin
      if (value >= (tributary_unit ? 10'(i * 85) : 10'(i * 87))) begin
        value_quotient = 4'(i);
        row_base = tributary_unit ? 10'(i * 85) : 10'(i * 87);
      end
    end
    value_remainder = 7'(value - row_base);
  end

  // Justification steps in row form
  always_comb begin
    logic [6:0] last_column;
    last_column = tributary_unit ? 7'd84 : 7'd86;
    increment_quotient = state_now.pointer_quotient;
    increment_remainder = state_now.pointer_remainder + 7'd1;
    if (state_now.pointer_remainder == last_column) begin
      increment_remainder = '0;
      increment_quotient = state_now.pointer_quotient == 4'd8 ? 4'd0 : state_now.pointer_quotient + 4'd1;
    end
    decrement_quotient = state_now.pointer_quotient;
    decrement_remainder = state_now.pointer_remainder - 7'd1;
    if (state_now.pointer_remainder == '0) begin
      decrement_remainder = last_column;
      decrement_quotient = state_now.pointer_quotient == 4'd0 ? 4'd8 : state_now.pointer_quotient - 4'd1;
    end
  end

  // State table
  // Each word is classified once, and the state decides which classes extend a run of equal values, count
  // towards LOP, or change the pointer.
  logic       justify_form;      // I or D bits inverted, not both
  logic       valid_value;       // N disabled and the value in range
  logic       new_data;
  logic       normal;
  logic       candidate;         // extends or starts a run
  logic [9:0] candidate_value;
  logic       run_third;         // third equal candidate in a row
  logic       invalid_step;      // counts towards LOP
  logic       justify;           // increment or decrement taken
  logic       to_ais;
  logic       run_same_candidate;
  logic [1:0] run_count_now;
  logic [2:0] invalid_count_now;

  assign justify_form = first_now.flag_disabled && i_inverted != d_inverted && state_now.confirmed;
  assign valid_value = first_now.flag_disabled && in_range;
  assign new_data = first_now.flag_enabled && in_range;
  assign normal = first_now.flag_disabled && equal;
  assign candidate_value = ais_word ? AIS_MARK : value;
  assign run_same_candidate = ais_word ? run_ais : run_same;
  assign run_count_now = held_now ? 2'd0 : state_now.run_count;
  assign invalid_count_now = held_now ? 3'd0 : state_now.invalid_count;
  assign run_third = candidate && run_same_candidate && run_count_now == 2'd2;

  always_comb begin
    candidate = 1'b0;
    invalid_step = 1'b0;
    justify = 1'b0;
    to_ais = 1'b0;
    case (state_start)
      NORM: begin
        candidate = ais_word || (!normal && !justify_form && !new_data && valid_value);
        invalid_step = !ais_word && !normal && !justify_form && !new_data && !(valid_value && run_third);
        justify = !ais_word && !normal && justify_form && state_now.block == '0;
        to_ais = ais_word && run_third;
      end
      AIS: begin
        candidate = !new_data && valid_value;
        invalid_step = !new_data && !valid_value && !ais_word;
      end
      default: begin
        candidate = !new_data && (valid_value || ais_word);
        to_ais = ais_word && run_third;
      end
    endcase
    take_value = new_data || (!ais_word && valid_value && run_third);
  end

  always_comb begin
    state_new = state_now;
    state_new.state = state_start;
    action_new = ACTION_NONE;
    state_new.block = state_now.block == '0 ? 2'd0 : state_now.block - 2'd1;
    state_new.run_count = candidate ? (run_same_candidate ? run_count_now + 2'd1 : 2'd1) : 2'd0;
    state_new.run_value = candidate ? candidate_value : state_now.run_value;
    state_new.invalid_count = '0;
    state_new.confirmed = state_now.confirmed || (state_start == NORM && normal);
    count_increment = justify && i_inverted;
    count_decrement = justify && d_inverted;
    count_new_data = new_data;

    if (invalid_step) begin
      if (invalid_count_now == 3'd7) begin
        state_new.state = LOP;
        state_new.run_count = '0;
      end else begin
        state_new.invalid_count = invalid_count_now + 3'd1;
      end
    end
    if (to_ais) begin
      state_new.state = AIS;
      state_new.run_count = '0;
    end
    if (justify) begin
      state_new.confirmed = 1'b0;
      state_new.block = 2'd2;
      action_new = i_inverted ? ACTION_INCREMENT : ACTION_DECREMENT;
      state_new.pointer_quotient = i_inverted ? increment_quotient : decrement_quotient;
      state_new.pointer_remainder = i_inverted ? increment_remainder : decrement_remainder;
    end
    if (take_value) begin
      state_new.state = NORM;
      state_new.pointer_quotient = value_quotient;
      state_new.pointer_remainder = value_remainder;
      state_new.run_count = '0;
      state_new.invalid_count = '0;
      state_new.block = 2'd2;
      state_new.confirmed = 1'b0;
    end
    state_new.acquired = state_new.state == NORM && (state_now.acquired || state_new.confirmed);
  end

  always_comb begin
    events_new = events_now;
    if (engine_job == JOB_CLEAR) begin
      events_new = '0;
    end else begin
      if (count_increment && events_now.increments != 8'hFF) begin
        events_new.increments = events_now.increments + 8'd1;
      end
      if (count_decrement && events_now.decrements != 8'hFF) begin
        events_new.decrements = events_now.decrements + 8'd1;
      end
      if (count_new_data && events_now.new_data != 8'hFF) begin
        events_new.new_data = events_now.new_data + 8'd1;
      end
    end
  end

  assign alarm_entered = engine_valid && engine_job == JOB_POINTER && state_new.state != NORM
                         && state_new.state != state_start;
  assign clear_all = soft_reset_rx || restart;
  assign state_write = engine_valid && engine_job == JOB_POINTER;
  assign events_write = engine_valid && (engine_job == JOB_CLEAR
                        || (engine_job == JOB_POINTER && (count_increment || count_decrement || count_new_data)));

  // PATH ARRAYS
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
    logic         state_clock;
    logic         events_clock;
    path_state_t  state_stored;
    logic [1:0]   action_stored;
    path_events_t events_stored;

    clock_gate u_state_gate (
      .clock      (clock),
      .enable     (soft_reset_rx || (restart && restart_paths[p]) || (state_write && engine_path == 4'(p))),
      .test_enable(scan_en),
      .gated_clock(state_clock)
    );

    clock_gate u_events_gate (
      .clock      (clock),
      .enable     (soft_reset_rx || (restart && restart_paths[p]) || (events_write && engine_path == 4'(p))),
      .test_enable(scan_en),
      .gated_clock(events_clock)
    );

    always_ff @(posedge state_clock or negedge reset_n) begin
      if (!reset_n) begin
        state_stored <= '0;
        action_stored <= ACTION_NONE;
      end else begin
        state_stored <= clear_all ? '0 : state_new;
        action_stored <= clear_all ? ACTION_NONE : action_new;
      end
    end

    always_ff @(posedge events_clock or negedge reset_n) begin
      if (!reset_n) begin
        events_stored <= '0;
      end else begin
        events_stored <= clear_all ? '0 : events_new;
      end
    end

    assign path_state[p] = state_stored;
    assign path_action[p] = action_stored;
    assign path_events[p] = events_stored;

    if (p >= 4) begin : g_previous
      logic [6:0] remainder_stored;

      always_ff @(posedge state_clock or negedge reset_n) begin
        if (!reset_n) begin
          remainder_stored <= '0;
        end else begin
          remainder_stored <= clear_all ? '0 : state_now.pointer_remainder;
        end
      end

      assign previous_remainder[p-4] = remainder_stored;
    end
  end

  // TU-3 HOLD AND WINDOW
  logic [3:0]                 high_order_alarm;
  logic [NUM_TRIBUTARIES-1:0] held_rise;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      high_order_alarm[g] = !structure_seen[g] && path_state[g].state != NORM;
    end
    for (int t = 0; t < NUM_TRIBUTARIES; t++) begin
      held_rise[t] = high_order_alarm[t/3] && !held[t] && path_state[4+t].state != AIS;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held <= '0;
      window <= '0;
      stuff_due <= '0;
    end else if (soft_reset_rx) begin
      held <= '0;
      window <= '0;
      stuff_due <= '0;
    end else begin
      for (int t = 0; t < NUM_TRIBUTARIES; t++) begin
        if (restart && restart_paths[4+t]) begin
          held[t] <= 1'b0;
          window[t] <= 1'b0;
          stuff_due[t] <= 1'b0;
        end else begin
          if (high_order_alarm[t/3]) begin
            held[t] <= 1'b1;
          end else if (state_write && engine_path == 4'(4 + t)) begin
            held[t] <= 1'b0;
          end
          if (state_write && engine_path == 4'(4 + t)) begin
            window[t] <= 1'b1;
          end else if (window_clear[t]) begin
            window[t] <= 1'b0;
          end
          if (stuff_write[t]) begin
            stuff_due[t] <= stuff_value[t];
          end
        end
      end
    end
  end

  // TU-3 pointers are read only through an AU-4 whose pointer has been received unchanged, so that the
  // positions found before the AU-4 is acquired produce no events.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_order_locked <= '0;
    end else if (soft_reset_rx) begin
      high_order_locked <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (path_state[g].state != NORM || (restart && restart_paths[g])) begin
          high_order_locked[g] <= 1'b0;
        end else if (path_state[g].confirmed) begin
          high_order_locked[g] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      structure_seen <= '0;
    end else if (soft_reset_rx || restart) begin
      structure_seen <= structure_sonet;
    end
  end

  // ALARMS AND EVENTS
  logic [NUM_PATHS-1:0] alarm_set;

  always_comb begin
    alarm_set = '0;
    for (int t = 0; t < NUM_TRIBUTARIES; t++) begin
      alarm_set[4+t] = held_rise[t];
    end
    if (alarm_entered) begin
      alarm_set[engine_path] = 1'b1;
    end
    // A path counts as alarmed until its first pointer is confirmed, so that the channels stay held while
    // it is acquired and their loops never see the zero counts of that time.
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_alarm[p] = path_state[p].state != NORM || !path_state[p].acquired;
    end
    for (int t = 0; t < NUM_TRIBUTARIES; t++) begin
      path_alarm[4+t] = path_state[4+t].state != NORM || !path_state[4+t].acquired || held[t];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      path_increment <= '0;
      path_decrement <= '0;
      path_new_data <= '0;
      rx_event_alarm <= 1'b0;
    end else begin
      path_increment <= '0;
      path_decrement <= '0;
      path_new_data <= '0;
      rx_event_alarm <= alarm_set != '0 && !soft_reset_rx;
      if (state_write && !soft_reset_rx) begin
        path_increment[engine_path] <= count_increment;
        path_decrement[engine_path] <= count_decrement;
        path_new_data[engine_path] <= count_new_data;
      end
    end
  end

  // REGISTERS
  // PATH_ALARM is written at once. A set in the cycle of its clearing write stays set.
  logic alarm_access;

  assign alarm_access = reg_address[5:4] == 2'd3 && reg_address[3:0] == 4'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      alarm_register <= '0;
    end else if (soft_reset_rx) begin
      alarm_register <= '0;
    end else if (reg_request && reg_write && alarm_access) begin
      alarm_register <= (alarm_register & ~reg_write_data[15:0]) | alarm_set;
    end else begin
      alarm_register <= alarm_register | alarm_set;
    end
  end

  always_comb begin
    engine_read = '0;
    if (engine_job == JOB_READ && reg_address[5:4] == 2'd1) begin
      engine_read[9:0] = pointer_value;
      engine_read[13:12] = state_start;
    end else if (engine_job == JOB_READ) begin
      engine_read[23:0] = events_now;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_waiting <= 1'b0;
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
      if (reg_request && register_job) begin
        register_waiting <= 1'b1;
      end else if (select_register) begin
        register_waiting <= 1'b0;
      end
      if (reg_request && !register_job) begin
        reg_ack <= 1'b1;
        if (!reg_write && alarm_access) begin
          reg_read_data[15:0] <= alarm_register;
        end
      end else if (engine_valid && engine_job != JOB_POINTER) begin
        reg_ack <= 1'b1;
        reg_read_data <= engine_read;
      end
    end
  end

endmodule

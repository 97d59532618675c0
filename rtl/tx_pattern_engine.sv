// Pattern engine that steps through its pattern memory and raises one action per entry.
module tx_pattern_engine (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,           // transmit reset
  input  logic        run,
  input  logic [7:0]  first_entry,
  input  logic [7:0]  last_entry,
  input  logic        frame_start,
  input  logic        pause,           // memory under BIST
  output logic        read_request,
  output logic [7:0]  read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] read_data,       // bits 15 to 10 of an entry are not used
  // verilator lint_on UNUSEDSIGNAL
  output logic        running,
  output logic [7:0]  entry,
  output logic        request,
  output logic [1:0]  action,
  output logic [9:0]  value
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FETCH,
    STATE_COUNT
  } state_t;

  state_t      state;
  logic        active;
  logic        fetch_last;           // read data is valid in this cycle
  logic        fetch_load;
  logic        frame_step;
  logic        due;
  logic        count_step;
  logic        entry_load;
  logic [13:0] remaining;            // frame starts still to wait, 1 or 0 at the last
  logic        entry_clock;
  logic        count_clock;
  logic        field_clock;

  // STATUS AND MEMORY READ
  assign running = state != STATE_IDLE;
  assign read_request = state == STATE_READ && !pause;
  assign read_address = entry;

  // STEPPING
  // The wait counts down from the entry's value, and the action is due at the frame start that finds 1 or 0
  // left, so that 0 and 1 both mean the next frame. The action and value outputs are the fields of the
  // current entry, which still hold when the request leaves, as the next entry arrives three cycles later.
  assign active = run && !clear;
  assign fetch_load = active && state == STATE_FETCH && fetch_last;
  assign frame_step = active && state == STATE_COUNT && frame_start && !pause;
  assign due = remaining <= 14'd1;
  assign count_step = frame_step && !due;
  assign entry_load = clear || (active && state == STATE_IDLE) || (frame_step && due);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      fetch_last <= 1'b0;
      request <= 1'b0;
    end else if (!active) begin
      state <= STATE_IDLE;
      fetch_last <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= frame_step && due && action != 2'd0;
      case (state)
        STATE_IDLE: begin
          state <= STATE_READ;
        end
        STATE_READ: begin
          if (!pause) begin
            state <= STATE_FETCH;
            fetch_last <= 1'b0;
          end
        end
        STATE_FETCH: begin
          fetch_last <= 1'b1;
          if (fetch_last) begin
            state <= STATE_COUNT;
          end
        end
        default: begin
          if (frame_step && due) begin
            state <= STATE_READ;
          end
        end
      endcase
    end
  end

  // ENTRY, WAIT AND FIELDS
  // The transmit reset clears the entry, which the engine reads again from the first entry when it runs.
  clock_gate u_entry_gate (
    .clock      (clock),
    .enable     (entry_load),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  clock_gate u_count_gate (
    .clock      (clock),
    .enable     (fetch_load || count_step),
    .test_enable(scan_en),
    .gated_clock(count_clock)
  );

  clock_gate u_field_gate (
    .clock      (clock),
    .enable     (fetch_load),
    .test_enable(scan_en),
    .gated_clock(field_clock)
  );

  always_ff @(posedge entry_clock or negedge reset_n) begin
    if (!reset_n) begin
      entry <= '0;
    end else if (clear) begin
      entry <= '0;
    end else if (state == STATE_IDLE || entry == last_entry) begin
      entry <= first_entry;
    end else begin
      entry <= entry + 8'd1;
    end
  end

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (state == STATE_FETCH) begin
      remaining <= read_data[29:16];
    end else begin
      remaining <= remaining - 14'd1;
    end
  end

  always_ff @(posedge field_clock or negedge reset_n) begin
    if (!reset_n) begin
      action <= '0;
      value <= '0;
    end else begin
      action <= read_data[31:30];
      value <= read_data[9:0];
    end
  end

endmodule

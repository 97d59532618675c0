// Pattern engine that steps through its pattern memory and raises one action per entry.
module tx_pattern_engine (
  input  logic        clock,
  input  logic        reset_n,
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
  logic        fetch_last;           // read data is valid in this cycle
  logic [13:0] entry_wait;
  logic [13:0] frame_count;
  logic        due;

  // STATUS AND MEMORY READ
  assign running = state != STATE_IDLE;
  assign read_request = state == STATE_READ && !pause;
  assign read_address = entry;

  // STEPPING
  // A wait of 0 acts like a wait of 1, at the next frame start. The action and value outputs are the fields of
  // the current entry, which still hold when the request leaves, as the next entry arrives three cycles later.
  assign due = frame_count + 14'd1 >= entry_wait;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      entry <= '0;
      fetch_last <= 1'b0;
      action <= '0;
      entry_wait <= '0;
      value <= '0;
      frame_count <= '0;
      request <= 1'b0;
    end else if (clear || !run) begin
      state <= STATE_IDLE;
      fetch_last <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)
        STATE_IDLE: begin
          entry <= first_entry;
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
            action <= read_data[31:30];
            entry_wait <= read_data[29:16];
            value <= read_data[9:0];
            frame_count <= '0;
            state <= STATE_COUNT;
          end
        end
        default: begin
          if (frame_start && !pause) begin
            if (due) begin
              request <= action != 2'd0;
              entry <= entry == last_entry ? first_entry : entry + 8'd1;
              state <= STATE_READ;
            end else begin
              frame_count <= frame_count + 14'd1;
            end
          end
        end
      endcase
    end
  end

endmodule

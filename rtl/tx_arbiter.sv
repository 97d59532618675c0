// Justification arbiter of one path: pending requests, priority, cancelling and the four-frame spacing.
module tx_arbiter (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       clear,              // transmit reset or path restart
  input  logic       used,               // 0 for the AU-4 position of a SONET group
  input  logic       offset_increment,
  input  logic       offset_decrement,
  input  logic       pattern_request,
  input  logic [1:0] pattern_action,
  input  logic [9:0] pattern_value,
  input  logic       pattern_in_range,   // pattern value within the path's maximum
  input  logic       host_request,
  input  logic [9:0] host_value,
  input  logic       host_in_range,
  input  logic       take,               // the path's H1 is being built
  output logic [1:0] decision_action,
  output logic [9:0] decision_value,
  output logic       event_increment,
  output logic       event_decrement,
  output logic       event_new_data,
  output logic       dropped
);

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_DECREMENT = 2'd2;
  localparam logic [1:0] ACTION_NEW = 2'd3;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_HOST,
    SOURCE_PATTERN,
    SOURCE_OFFSET
  } source_t;

  logic       host_pending;
  logic [9:0] host_pointer;
  logic [1:0] pattern_pending;         // pending pattern action, ACTION_NONE when empty
  logic [9:0] pattern_pointer;
  logic       offset_pending;
  logic       offset_down;             // pending offset request is a decrement
  logic [1:0] spacing;                 // frames since the last action, saturating at 3
  source_t    source;
  logic       accept;
  logic       host_next;
  logic [1:0] pattern_next;
  logic       offset_next;
  logic       offset_down_next;
  logic       host_store;
  logic       pattern_store;

  assign accept = used && !clear;

  // DECISION
  // Host pointer write first, then the pattern, then the offset, once the spacing allows an action.
  always_comb begin
    source = SOURCE_NONE;
    decision_action = ACTION_NONE;
    if (spacing == 2'd3) begin
      if (host_pending) begin
        source = SOURCE_HOST;
        decision_action = ACTION_NEW;
      end else if (pattern_pending != ACTION_NONE) begin
        source = SOURCE_PATTERN;
        decision_action = pattern_pending;
      end else if (offset_pending) begin
        source = SOURCE_OFFSET;
        decision_action = offset_down ? ACTION_DECREMENT : ACTION_INCREMENT;
      end
    end
  end

  // Only a new pointer carries a value, and the host's goes first.
  assign decision_value = host_pending ? host_pointer : pattern_pointer;

  // ARRIVALS
  // In one cycle the take comes first, then the offset, pattern and host arrivals in that order.
  always_comb begin
    host_next = host_pending && !(take && source == SOURCE_HOST);
    pattern_next = take && source == SOURCE_PATTERN ? ACTION_NONE : pattern_pending;
    offset_next = offset_pending && !(take && source == SOURCE_OFFSET);
    offset_down_next = offset_down;
    dropped = 1'b0;
    host_store = 1'b0;
    pattern_store = 1'b0;

    if (accept && (offset_increment || offset_decrement)) begin
      if (offset_next) begin
        dropped = 1'b1;
      end else if ((pattern_next == ACTION_INCREMENT && offset_decrement)
                   || (pattern_next == ACTION_DECREMENT && offset_increment)) begin
        pattern_next = ACTION_NONE;
      end else begin
        offset_next = 1'b1;
        offset_down_next = offset_decrement;
      end
    end

    if (accept && pattern_request && pattern_action != ACTION_NONE
        && (pattern_action != ACTION_NEW || pattern_in_range)) begin
      if (pattern_next != ACTION_NONE) begin
        dropped = 1'b1;
      end else if (pattern_action == ACTION_NEW) begin
        pattern_next = ACTION_NEW;
        pattern_store = 1'b1;
        offset_next = 1'b0;
      end else if (offset_next && (offset_down_next != (pattern_action == ACTION_DECREMENT))) begin
        offset_next = 1'b0;
      end else begin
        pattern_next = pattern_action;
      end
    end

    if (accept && host_request && host_in_range) begin
      if (host_next) begin
        dropped = 1'b1;
      end else begin
        host_next = 1'b1;
        host_store = 1'b1;
      end
    end
  end

  // PENDING REQUESTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_pending <= 1'b0;
      pattern_pending <= ACTION_NONE;
      offset_pending <= 1'b0;
      offset_down <= 1'b0;
      spacing <= 2'd3;
    end else if (!accept) begin
      host_pending <= 1'b0;
      pattern_pending <= ACTION_NONE;
      offset_pending <= 1'b0;
      spacing <= 2'd3;
    end else begin
      host_pending <= host_next;
      pattern_pending <= pattern_next;
      offset_pending <= offset_next;
      offset_down <= offset_down_next;
      if (take) begin
        if (decision_action != ACTION_NONE) begin
          spacing <= 2'd0;
        end else if (spacing != 2'd3) begin
          spacing <= spacing + 2'd1;
        end
      end
    end
  end

  // POINTER VALUES
  // Each value register loads only with its request, through its own clock gate.
  logic host_clock;
  logic pattern_clock;

  clock_gate u_host_gate (
    .clock      (clock),
    .enable     (host_store),
    .test_enable(scan_en),
    .gated_clock(host_clock)
  );

  clock_gate u_pattern_gate (
    .clock      (clock),
    .enable     (pattern_store),
    .test_enable(scan_en),
    .gated_clock(pattern_clock)
  );

  always_ff @(posedge host_clock or negedge reset_n) begin
    if (!reset_n) begin
      host_pointer <= '0;
    end else begin
      host_pointer <= host_value;
    end
  end

  always_ff @(posedge pattern_clock or negedge reset_n) begin
    if (!reset_n) begin
      pattern_pointer <= '0;
    end else begin
      pattern_pointer <= pattern_value;
    end
  end

  // EVENTS
  assign event_increment = accept && take && decision_action == ACTION_INCREMENT;
  assign event_decrement = accept && take && decision_action == ACTION_DECREMENT;
  assign event_new_data = accept && take && decision_action == ACTION_NEW;

endmodule

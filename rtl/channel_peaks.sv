// Largest and smallest wide-band and high-band samples since the last clear
module channel_peaks (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        pending,
  input  logic [3:0]  step,
  input  logic [31:0] wide,
  input  logic [31:0] high,
  input  logic [2:0]  read_select,  // offset 0x10 to 0x15 less 0x10
  output logic        busy,
  output logic [31:0] read_value
);

  localparam logic [31:0] LOWEST  = 32'h80000000;
  localparam logic [31:0] HIGHEST = 32'h7fffffff;

  // One subtractor serves the four comparisons, one a cycle, and the peak-to-peak reads. The outcomes are kept
  // until the last comparison and the four registers then load together, so a clear or a restart before then
  // drops the sample whole. The registers are never cleared. A clear drops the taken flag, and the next
  // sample loads all four.
  logic [31:0] wide_max;
  logic [31:0] wide_min;
  logic [31:0] high_max;
  logic [31:0] high_min;
  logic        taken;
  logic        new_wide_max;
  logic        new_wide_min;
  logic        new_high_max;

  // UPDATE STEPS
  logic update_wide_max;
  logic update_wide_min;
  logic update_high_max;
  logic update_high_min;

  assign update_wide_max = pending && step == 4'd10;
  assign update_wide_min = pending && step == 4'd11;
  assign update_high_max = pending && step == 4'd13;
  assign update_high_min = pending && step == 4'd14;
  assign busy            = pending && step >= 4'd10 && step <= 4'd14;

  // SHARED SUBTRACTOR
  logic [1:0]  register_select;
  logic [1:0]  subtrahend_select;
  logic        minimum;
  logic [31:0] register_value;
  logic [31:0] subtrahend;
  logic [31:0] minuend_operand;
  logic [31:0] subtrahend_operand;
  logic [32:0] difference;

  always_comb begin
    if (busy) begin
      subtrahend_select = {1'b0, step[2]};
      case (step)
        4'd11:   {register_select, minimum} = {2'd1, 1'b1};
        4'd13:   {register_select, minimum} = {2'd2, 1'b0};
        4'd14:   {register_select, minimum} = {2'd3, 1'b1};
        default: {register_select, minimum} = {2'd0, 1'b0};
      endcase
    end else begin
      subtrahend_select = {1'b1, read_select[2]};
      minimum           = 1'b0;
      case (read_select)
        3'd1:    register_select = 2'd1;
        3'd3:    register_select = 2'd2;
        3'd4:    register_select = 2'd3;
        3'd5:    register_select = 2'd2;
        default: register_select = 2'd0;
      endcase
    end
  end

  always_comb begin
    case (register_select)
      2'd0:    register_value = wide_max;
      2'd1:    register_value = wide_min;
      2'd2:    register_value = high_max;
      default: register_value = high_min;
    endcase
    case (subtrahend_select)
      2'd0:    subtrahend = wide;
      2'd1:    subtrahend = high;
      2'd2:    subtrahend = wide_min;
      default: subtrahend = high_min;
    endcase
  end

  // A new maximum makes R - S negative. A new minimum makes R - S - 1 non-negative, which avoids a zero test.
  // A read takes its value from the subtractor too, as R - 0 for a peak and as a constant while no sample is
  // taken.
  logic peak_to_peak;

  assign peak_to_peak = read_select == 3'd2 || read_select == 3'd5;

  always_comb begin
    minuend_operand    = register_value;
    subtrahend_operand = subtrahend;
    if (!busy && !taken) begin
      minuend_operand    = peak_to_peak ? 32'd0 : (register_select[0] ? HIGHEST : LOWEST);
      subtrahend_operand = 32'd0;
    end else if (!busy && !peak_to_peak) begin
      subtrahend_operand = 32'd0;
    end
  end

  assign difference = {minuend_operand[31], minuend_operand} + {~subtrahend_operand[31], ~subtrahend_operand}
                    + {32'd0, !minimum};

  logic outcome;
  logic load;

  assign outcome = difference[32] ^ minimum;
  assign load    = update_high_min && !clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      new_wide_max <= 1'b0;
      new_wide_min <= 1'b0;
      new_high_max <= 1'b0;
    end else begin
      if (update_wide_max) begin
        new_wide_max <= outcome;
      end
      if (update_wide_min) begin
        new_wide_min <= outcome;
      end
      if (update_high_max) begin
        new_high_max <= outcome;
      end
    end
  end

  // PEAK REGISTERS
  logic wide_max_clock;
  logic wide_min_clock;
  logic high_max_clock;
  logic high_min_clock;

  clock_gate u_wide_max_gate (
    .clock       (clock),
    .enable      (load && (!taken || new_wide_max)),
    .test_enable (scan_en),
    .gated_clock (wide_max_clock)
  );

  clock_gate u_wide_min_gate (
    .clock       (clock),
    .enable      (load && (!taken || new_wide_min)),
    .test_enable (scan_en),
    .gated_clock (wide_min_clock)
  );

  clock_gate u_high_max_gate (
    .clock       (clock),
    .enable      (load && (!taken || new_high_max)),
    .test_enable (scan_en),
    .gated_clock (high_max_clock)
  );

  clock_gate u_high_min_gate (
    .clock       (clock),
    .enable      (load && (!taken || outcome)),
    .test_enable (scan_en),
    .gated_clock (high_min_clock)
  );

  always_ff @(posedge wide_max_clock or negedge reset_n) begin
    if (!reset_n) begin
      wide_max <= LOWEST;
    end else begin
      wide_max <= wide;
    end
  end

  always_ff @(posedge wide_min_clock or negedge reset_n) begin
    if (!reset_n) begin
      wide_min <= HIGHEST;
    end else begin
      wide_min <= wide;
    end
  end

  always_ff @(posedge high_max_clock or negedge reset_n) begin
    if (!reset_n) begin
      high_max <= LOWEST;
    end else begin
      high_max <= high;
    end
  end

  always_ff @(posedge high_min_clock or negedge reset_n) begin
    if (!reset_n) begin
      high_min <= HIGHEST;
    end else begin
      high_min <= high;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else if (clear) begin
      taken <= 1'b0;
    end else if (load) begin
      taken <= 1'b1;
    end
  end

  // READ VALUE
  // Reads wait while the comparisons use the subtractor.
  assign read_value = difference[31:0];

endmodule

// Low-pass, wide-band and high-band filters of the measured phase
module channel_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        sample_stage,
  input  logic        restart,
  input  logic        e3,
  input  logic [31:0] phase,
  input  logic [1:0]  source,
  output logic        busy,
  output logic        write_step,
  output logic [31:0] wide,
  output logic [31:0] high,
  output logic [31:0] capture_data
);

  localparam logic [23:0] LOW_PASS_DS3  = 24'd6774195;
  localparam logic [23:0] WIDE_BAND_DS3 = 24'd16776999;
  localparam logic [23:0] HIGH_BAND_DS3 = 24'd16138967;
  localparam logic [23:0] LOW_PASS_E3   = 24'd10813149;
  localparam logic [23:0] WIDE_BAND_E3  = 24'd16775047;
  localparam logic [23:0] HIGH_BAND_E3  = 24'd16561710;

  localparam logic [1:0] SOURCE_WIDE  = 2'd0;
  localparam logic [1:0] SOURCE_HIGH  = 2'd1;
  localparam logic [1:0] SOURCE_LOW   = 2'd2;
  localparam logic [1:0] SOURCE_PHASE = 2'd3;

  // step[k] is high k cycles after the sample word
  logic [6:2]  step;
  logic        restart_pending;
  logic        sample_e3;
  logic [1:0]  sample_source;
  logic [31:0] low_pass;
  logic [31:0] low_pass_step;    // L - Lp
  logic [31:0] operand;
  logic [23:0] coefficient;
  logic [31:0] product;

  assign busy       = sample_stage || (|step);
  assign write_step = step[6];

  // SHARED MULTIPLIER
  // The low-pass product starts in the sample stage, the wide-band and high-band products two and three cycles
  // later, when L - Lp is known. Each result is taken one cycle after its start.
  logic [31:0] addend_first;
  logic [31:0] addend_second;
  logic        coefficient_e3;

  always_comb begin
    if (sample_stage) begin
      addend_first  = phase;
      addend_second = restart_pending ? 32'd0 : ~low_pass;
    end else if (step[3]) begin
      addend_first  = wide;
      addend_second = low_pass_step;
    end else begin
      addend_first  = high;
      addend_second = low_pass_step;
    end
  end

  assign operand        = addend_first + addend_second + {31'd0, sample_stage && !restart_pending};
  assign coefficient_e3 = sample_stage ? e3 : sample_e3;

  always_comb begin
    if (sample_stage) begin
      coefficient = coefficient_e3 ? LOW_PASS_E3 : LOW_PASS_DS3;
    end else if (step[3]) begin
      coefficient = coefficient_e3 ? WIDE_BAND_E3 : WIDE_BAND_DS3;
    end else begin
      coefficient = coefficient_e3 ? HIGH_BAND_E3 : HIGH_BAND_DS3;
    end
  end

  channel_multiplier u_multiplier (
    .clock       (clock),
    .reset_n     (reset_n),
    .load        (sample_stage || step[3] || step[4]),
    .operand     (operand),
    .coefficient (coefficient),
    .product     (product)
  );

  // FILTER STATE
  logic [31:0] low_pass_next;

  assign low_pass_next = low_pass + product;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step            <= '0;
      restart_pending <= 1'b0;
      sample_e3       <= 1'b0;
      sample_source   <= '0;
      low_pass        <= '0;
      low_pass_step   <= '0;
      wide            <= '0;
      high            <= '0;
      capture_data    <= '0;
    end else if (clear) begin
      step            <= '0;
      restart_pending <= 1'b0;
      sample_e3       <= 1'b0;
      sample_source   <= '0;
      low_pass        <= '0;
      low_pass_step   <= '0;
      wide            <= '0;
      high            <= '0;
      capture_data    <= '0;
    end else begin
      step <= {step[5:2], sample_stage};

      if (sample_stage) begin
        sample_e3     <= e3;
        sample_source <= source;
        if (restart_pending) begin
          low_pass <= '0;
          wide     <= '0;
          high     <= '0;
        end
        if (source == SOURCE_PHASE) begin
          capture_data <= phase;
        end
      end

      if (step[2]) begin
        low_pass      <= low_pass_next;
        low_pass_step <= product;
        if (sample_source == SOURCE_LOW) begin
          capture_data <= low_pass_next;
        end
      end

      if (step[4]) begin
        wide <= product;
        if (sample_source == SOURCE_WIDE) begin
          capture_data <= product;
        end
      end

      if (step[5]) begin
        high <= product;
        if (sample_source == SOURCE_HIGH) begin
          capture_data <= product;
        end
      end

      // A restart clears the filters at the next sample, after the sample in flight has finished.
      if (restart) begin
        restart_pending <= 1'b1;
      end else if (sample_stage) begin
        restart_pending <= 1'b0;
      end
    end
  end

endmodule

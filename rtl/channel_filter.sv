// Low-pass, wide-band and high-band filters of the measured phase
module channel_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        sample,
  input  logic        restart,
  input  logic        e3,
  input  logic [31:0] phase,
  input  logic [1:0]  source,
  output logic [3:0]  step,
  output logic        capture_step,
  output logic [31:0] capture_data,
  output logic [31:0] wide,
  output logic [31:0] high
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

  // SCHEDULE
  // Step k is the k-th cycle after the sample word. The low-pass product D = L - Lp passes the multiplier in
  // steps 1 to 3, the wide band in steps 6 to 8 and the high band in steps 9 to 11, each result one cycle
  // later. The adder forms W + D in step 5, L + D in step 6 and H + D in step 8. A restart stops the schedule
  // and clears L, W and H in the two cycles after it.
  logic [31:0] low_pass;
  logic [31:0] difference;       // D = L - Lp
  logic [31:0] operand;
  logic        sample_e3;
  logic [1:0]  sample_source;
  logic        clear_first;
  logic        clear_second;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step          <= '0;
      clear_first   <= 1'b0;
      clear_second  <= 1'b0;
      sample_e3     <= 1'b0;
      sample_source <= '0;
    end else if (clear) begin
      step          <= '0;
      clear_first   <= 1'b0;
      clear_second  <= 1'b0;
    end else begin
      if (restart) begin
        step <= '0;
      end else if (sample) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= step == 4'd14 ? 4'd0 : step + 4'd1;
      end
      clear_first  <= restart;
      clear_second <= clear_first && !restart;
      if (sample) begin
        sample_e3     <= e3;
        sample_source <= source;
      end
    end
  end

  // MULTIPLIER CONTROL
  logic        launch;
  logic [1:0]  band;             // 0 low-pass, 1 wide band, 2 high band
  logic [1:0]  pass;
  logic [23:0] coefficient;
  logic [7:0]  coefficient_byte;
  logic [31:0] accumulator;
  logic [31:0] product;

  assign launch = (step >= 4'd1 && step <= 4'd3) || (step >= 4'd6 && step <= 4'd11) || clear_first;

  always_comb begin
    case (step)
      4'd2:    {band, pass} = {2'd0, 2'd1};
      4'd3:    {band, pass} = {2'd0, 2'd2};
      4'd6:    {band, pass} = {2'd1, 2'd0};
      4'd7:    {band, pass} = {2'd1, 2'd1};
      4'd8:    {band, pass} = {2'd1, 2'd2};
      4'd9:    {band, pass} = {2'd2, 2'd0};
      4'd10:   {band, pass} = {2'd2, 2'd1};
      4'd11:   {band, pass} = {2'd2, 2'd2};
      default: {band, pass} = {2'd0, 2'd0};
    endcase
  end

  always_comb begin
    case ({sample_e3, band})
      3'b000:  coefficient = LOW_PASS_DS3;
      3'b001:  coefficient = WIDE_BAND_DS3;
      3'b010:  coefficient = HIGH_BAND_DS3;
      3'b100:  coefficient = LOW_PASS_E3;
      3'b101:  coefficient = WIDE_BAND_E3;
      3'b110:  coefficient = HIGH_BAND_E3;
      default: coefficient = '0;
    endcase
  end

  // The clearing pass multiplies by zero, so its result clears W and H.
  always_comb begin
    if (clear_first) begin
      coefficient_byte = '0;
    end else begin
      case (pass)
        2'd0:    coefficient_byte = coefficient[7:0];
        2'd1:    coefficient_byte = coefficient[15:8];
        default: coefficient_byte = coefficient[23:16];
      endcase
    end
  end

  // Results land one cycle after their launch: D in steps 2 to 4, W in 7 to 9, H in 10 to 12.
  logic load_difference;
  logic load_wide;
  logic load_high;

  assign load_difference = step == 4'd2 || step == 4'd3 || step == 4'd4;
  assign load_wide       = step == 4'd7 || step == 4'd8 || step == 4'd9 || clear_second;
  assign load_high       = step == 4'd10 || step == 4'd11 || step == 4'd12 || clear_second;

  always_comb begin
    case (step)
      4'd3, 4'd4:   accumulator = difference;
      4'd8, 4'd9:   accumulator = wide;
      4'd11, 4'd12: accumulator = high;
      default:      accumulator = '0;
    endcase
  end

  channel_multiplier u_multiplier (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .launch           (launch),
    .operand          (operand),
    .coefficient_byte (coefficient_byte),
    .accumulator      (accumulator),
    .product          (product)
  );

  // ADDER
  // The selection follows the schedule alone, not the late sample decision. Outside its steps the adder forms
  // x - L, which the operand register takes with the sample word, and in step 13 its first operand is the
  // capture value.
  logic        adder_operand;
  logic        adder_low_pass;
  logic [1:0]  first_select;
  logic [31:0] addend_first;
  logic [31:0] addend_second;
  logic        subtract;
  logic [31:0] adder_sum;

  assign adder_operand  = sample || step == 4'd5 || step == 4'd8;
  assign adder_low_pass = step == 4'd6 || clear_first;
  assign subtract       = !(step == 4'd5 || step == 4'd6 || step == 4'd8);

  always_comb begin
    if (step == 4'd5) begin
      first_select = SOURCE_WIDE;
    end else if (step == 4'd8) begin
      first_select = SOURCE_HIGH;
    end else if (step == 4'd6 || clear_first) begin
      first_select = SOURCE_LOW;
    end else if (step == 4'd13) begin
      first_select = sample_source;
    end else begin
      first_select = SOURCE_PHASE;
    end
  end

  always_comb begin
    case (first_select)
      SOURCE_WIDE: addend_first = wide;
      SOURCE_HIGH: addend_first = high;
      SOURCE_LOW:  addend_first = low_pass;
      default:     addend_first = phase;
    endcase
  end

  assign addend_second = subtract ? ~low_pass : difference;
  assign adder_sum     = addend_first + addend_second + {31'd0, subtract};

  // FILTER STATE
  logic operand_clock;
  logic low_pass_clock;
  logic difference_clock;
  logic wide_clock;
  logic high_clock;

  clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (adder_operand),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  clock_gate u_low_pass_gate (
    .clock       (clock),
    .enable      (adder_low_pass),
    .test_enable (scan_en),
    .gated_clock (low_pass_clock)
  );

  clock_gate u_difference_gate (
    .clock       (clock),
    .enable      (load_difference),
    .test_enable (scan_en),
    .gated_clock (difference_clock)
  );

  clock_gate u_wide_gate (
    .clock       (clock),
    .enable      (load_wide),
    .test_enable (scan_en),
    .gated_clock (wide_clock)
  );

  clock_gate u_high_gate (
    .clock       (clock),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  always_ff @(posedge operand_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand <= '0;
    end else begin
      operand <= adder_sum;
    end
  end

  always_ff @(posedge low_pass_clock or negedge reset_n) begin
    if (!reset_n) begin
      low_pass <= '0;
    end else begin
      low_pass <= adder_sum;
    end
  end

  always_ff @(posedge difference_clock or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
    end else begin
      difference <= product;
    end
  end

  always_ff @(posedge wide_clock or negedge reset_n) begin
    if (!reset_n) begin
      wide <= '0;
    end else begin
      wide <= product;
    end
  end

  always_ff @(posedge high_clock or negedge reset_n) begin
    if (!reset_n) begin
      high <= '0;
    end else begin
      high <= product;
    end
  end

  // CAPTURE
  // The measured phase is written in step 1, before the loop moves it on, and the filtered values in step 13,
  // when all three are final.
  assign capture_step = sample_source == SOURCE_PHASE ? step == 4'd1 : step == 4'd13;
  assign capture_data = addend_first;

endmodule

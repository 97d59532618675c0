// Two-stage multiplier of a signed 32-bit operand by one coefficient byte a pass, accumulating over passes
module channel_multiplier (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        launch,
  input  logic [31:0] operand,
  input  logic [7:0]  coefficient_byte,
  input  logic [31:0] accumulator,  // result of the previous pass, zero in the first
  output logic [31:0] product
);

  // A pass adds the operand times one byte of the coefficient in a 40-bit frame. The next pass works in
  // units of 2^8, so the result kept is bits 39 to 8.
  logic        stage_clock;
  logic [39:0] partial;

  clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  // STAGE 1
  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else begin
      partial <= 40'($signed(operand) * $signed({1'b0, coefficient_byte}));
    end
  end

  // STAGE 2
  assign product = 32'((partial + {{8{accumulator[31]}}, accumulator}) >> 8);

endmodule

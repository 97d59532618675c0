// Reset synchronizer with asynchronous assertion and a test mode bypass.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // In test mode the pad reset drives the flops directly so that scan controls every reset. The bypass is
  // one kit multiplexer, so that synthesis adds no side path from the pad reset around it.
  sg13g2_mux2_1 u_bypass (
    .A0(stage_last),
    .A1(reset_n_in),
    .S (test_mode),
    .X (reset_n_out)
  );

endmodule

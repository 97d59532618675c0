// Pad-side scan output multiplexer built from one kit cell so that the flow can find the chain end.
module scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic select,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(scan),
    .S (select),
    .X (out)
  );

endmodule

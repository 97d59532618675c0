`timescale 1ns / 1ps

// read_path is one bit wider than in the engine, since no 4-bit value breaks that read.
module rx_pointer (
  input logic       clock,
  input logic       reset_n,
  input logic [4:0] read_path
);
endmodule

module rx_demap (
  input logic       clock,
  input logic       reset_n,
  input logic [1:0] column_byte,
  input logic [7:0] tributaries
);

  logic [3:0] column_tributary [2];

  assign column_tributary[0] = tributaries[3:0];
  assign column_tributary[1] = tributaries[7:4];

endmodule

module tx_lane (
  input logic       clock,
  input logic       reset_n,
  input logic       read_high,
  input logic [3:0] read_low_index
);
endmodule

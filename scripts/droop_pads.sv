// Pad cells reduced to their logic function, with the pad as a plain port so that Verilator can drive it.
module sg13g2_IOPadIn (input logic pad, output logic p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output logic pad, input logic c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output logic pad, input logic c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

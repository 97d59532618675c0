`timescale 1ns / 1ps

module index_checks_tb;

  logic clock = 0;
  logic reset_n = 0;
  logic [4:0] read_path = 5'd16;
  logic [1:0] column_byte = 2'b11;
  logic [7:0] tributaries = 8'hFC;
  logic read_high = 0;
  logic [3:0] read_low_index = 4'd12;
  string name = "none";

  rx_pointer u_pointer (.clock(clock), .reset_n(reset_n), .read_path(read_path));
  rx_demap u_demap (.clock(clock), .reset_n(reset_n), .column_byte(column_byte), .tributaries(tributaries));
  tx_lane u_lane (.clock(clock), .reset_n(reset_n), .read_high(read_high), .read_low_index(read_low_index));

  always #5 clock = !clock;

  initial begin
    void'($value$plusargs("case=%s", name));

    // Out-of-range values in reset
    repeat (3) @(negedge clock);
    reset_n = 1;
    read_path = 5'd4;
    column_byte = 2'b00;
    read_high = 1;

    // Every index, with the guard false beyond the last entry
    for (int value = 0; value < 16; value++) begin
      @(negedge clock);
      read_path = 5'(value);
      tributaries = {4'(15 - value), 4'(value)};
      column_byte = {15 - value < 12, value < 12};
      read_high = value >= 12;
      read_low_index = 4'(value);
    end

    @(negedge clock);
    read_path = 5'd4;
    column_byte = 2'b00;
    read_high = 1;

    // One read past the end
    case (name)
      "held_index": read_path = 5'd16;
      "lane_0_index": {column_byte, tributaries} = {2'b01, 8'h0C};
      "lane_1_index": {column_byte, tributaries} = {2'b10, 8'hF0};
      "low_index": {read_high, read_low_index} = {1'b0, 4'd12};
      "low_unknown": {read_high, read_low_index} = {1'b0, 4'bxxxx};
      default: ;
    endcase
    repeat (3) @(negedge clock);
    $display("INDEX CHECKS DONE %s", name);
    $finish;
  end

endmodule

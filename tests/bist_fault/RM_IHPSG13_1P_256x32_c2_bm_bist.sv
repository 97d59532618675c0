`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;
  bit faulty = 0;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 0;

  initial begin
    string path;
    string here;
    here = $sformatf("%m");
    if ($value$plusargs("fault_path=%s", path)) begin
      for (int i = 0; i + path.len() <= here.len(); i++)
        if (here.substr(i, i + path.len() - 1) == path) faulty = 1;
    end
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (faulty) $display("stuck-at-%0d on bit %0d of address %0d in %s", fault_value, fault_bit, fault_address, here);
  end

  // PORT SELECTION
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic [31:0] stuck(input [31:0] word, input int at);
    stuck = word;
    if (faulty && at == fault_address) stuck[fault_bit] = fault_value[0];
  endfunction

  // ACCESS
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stuck((memory[address] & ~mask) | (data & mask), address);
      if (read) read_data <= stuck((memory[address] & ~mask) | (data & mask), address);
    end else if (enable && read) begin
      read_data <= stuck(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule

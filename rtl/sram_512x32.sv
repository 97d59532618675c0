// Wrapper of the 512-word capture SRAM with a registered read port and the BIST port.
module sram_512x32 (
  input  logic        clock,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic [31:0] macro_read_data;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clock),
    .A_MEN      (request),
    .A_WEN      (write),
    .A_REN      (!write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clock),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_request),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (!bist_write),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_write_data),
    .A_BIST_BM  ({32{1'b1}})
  );

  // OUTPUT REGISTER
  // The macro holds its output between reads, so the register loads every cycle with no logic in front of it.
  always_ff @(posedge clock) begin
    read_data <= macro_read_data;
  end

endmodule

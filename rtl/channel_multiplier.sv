// Two-stage signed 32 by unsigned 24 bit multiplier shared by the channel filters
module channel_multiplier (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        load,
  input  logic [31:0] operand,
  input  logic [23:0] coefficient,
  output logic [31:0] product
);

  // The sign of each partial product is inverted and the sum of the removed sign weights is added back as one
  // constant row, so no row needs sign extension.
  localparam logic [55:0] SIGN_CORRECTION = 56'haaaaab00000000;

  function automatic logic [111:0] compress(input logic [55:0] first, input logic [55:0] second,
                                            input logic [55:0] third);
    logic [55:0] sum;
    logic [55:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [26:0] recoded;
  logic [55:0] rows [15];
  logic [55:0] negations;

  assign recoded = {2'b00, coefficient, 1'b0};

  // BOOTH PARTIAL PRODUCTS
  for (genvar j = 0; j < 13; j++) begin : g_row
    logic [2:0]  digit;
    logic        single;
    logic        double;
    logic        negative;
    logic [32:0] magnitude;
    logic [32:0] selected;

    assign digit     = recoded[2*j +: 3];
    assign single    = digit[1] ^ digit[0];
    assign double    = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negative  = digit[2] & ~(digit[1] & digit[0]);
    assign magnitude = double ? {operand, 1'b0} : (single ? {operand[31], operand} : 33'd0);
    assign selected  = magnitude ^ {33{negative}};
    assign rows[j]   = {23'd0, ~selected[32], selected[31:0]} << (2 * j);
    assign negations[2*j]   = negative;
    assign negations[2*j+1] = 1'b0;
  end

  assign negations[55:26] = '0;
  assign rows[13] = negations;
  assign rows[14] = SIGN_CORRECTION;

  // CARRY-SAVE TREE
  logic [55:0] level1 [10];
  logic [55:0] level2 [7];
  logic [55:0] level3 [5];
  logic [55:0] level4 [4];
  logic [55:0] level5 [3];
  logic [55:0] level6 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign {level1[9], level1[8]} = compress(rows[12], rows[13], rows[14]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  // STAGE 1
  logic        low_carry;
  logic [31:0] sum_high;
  logic [31:0] carry_high;
  logic        carry_in;

  assign low_carry = 1'((25'(level6[0][23:0]) + 25'(level6[1][23:0])) >> 24);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_high   <= '0;
      carry_high <= '0;
      carry_in   <= 1'b0;
    end else if (load) begin
      sum_high   <= level6[0][55:24];
      carry_high <= level6[1][55:24];
      carry_in   <= low_carry;
    end
  end

  // STAGE 2
  assign product = sum_high + carry_high + {31'd0, carry_in};

endmodule

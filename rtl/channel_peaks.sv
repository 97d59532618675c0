// Largest and smallest wide-band and high-band samples since the last clear
module channel_peaks (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        update,
  input  logic [31:0] wide,
  input  logic [31:0] high,
  output logic [31:0] wide_max,
  output logic [31:0] wide_min,
  output logic [31:0] high_max,
  output logic [31:0] high_min,
  output logic        taken
);

  localparam logic [31:0] LOWEST  = 32'h80000000;
  localparam logic [31:0] HIGHEST = 32'h7fffffff;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wide_max <= LOWEST;
      wide_min <= HIGHEST;
      high_max <= LOWEST;
      high_min <= HIGHEST;
      taken    <= 1'b0;
    end else if (clear) begin
      wide_max <= LOWEST;
      wide_min <= HIGHEST;
      high_max <= LOWEST;
      high_min <= HIGHEST;
      taken    <= 1'b0;
    end else if (update) begin
      if ($signed(wide) > $signed(wide_max)) begin
        wide_max <= wide;
      end
      if ($signed(wide) < $signed(wide_min)) begin
        wide_min <= wide;
      end
      if ($signed(high) > $signed(high_max)) begin
        high_max <= high;
      end
      if ($signed(high) < $signed(high_min)) begin
        high_min <= high;
      end
      taken <= 1'b1;
    end
  end

endmodule

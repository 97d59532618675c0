// Frequency offset accumulators that request pointer justifications.
module tx_offset
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 soft_reset_tx,
  input  logic                 reg_request,
  input  logic                 reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t         reg_address,       // the host has decoded the upper bits
  // verilator lint_on UNUSEDSIGNAL
  input  reg_data_t            reg_write_data,
  output logic                 reg_ack,
  output reg_data_t            reg_read_data,
  output logic [NUM_PATHS-1:0] offset_increment,
  output logic [NUM_PATHS-1:0] offset_decrement
);

  localparam int STEP_BITS = 18;
  localparam logic signed [31:0] STEP_LIMIT = 32'sd73644;  // floor(2^32 / 58320), one request in four frames

  logic signed [STEP_BITS-1:0]       step [NUM_PATHS];   // offset limited to the largest legal rate
  logic signed [STEP_BITS-1:0]       write_step;
  logic [31:0]                       accumulator [NUM_PATHS];
  logic [31:0]                       sum [NUM_PATHS];
  logic                              write_strobe;

  // OFFSET REGISTERS
  // A write is limited as it is stored, so a read returns the offset in effect.
  assign write_strobe = reg_request && reg_write;

  always_comb begin
    if ($signed(reg_write_data) > STEP_LIMIT) begin
      write_step = STEP_BITS'(STEP_LIMIT);
    end else if ($signed(reg_write_data) < -STEP_LIMIT) begin
      write_step = STEP_BITS'(-STEP_LIMIT);
    end else begin
      write_step = STEP_BITS'(reg_write_data);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        step[p] <= '0;
      end
    end else if (write_strobe) begin
      step[reg_address[3:0]] <= write_step;
    end
  end

  // ACCUMULATORS
  // Each loop is the adder and its overflow test alone, closed in one cycle.
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      sum[p] = accumulator[p] + 32'(step[p]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        accumulator[p] <= '0;
      end
      offset_increment <= '0;
      offset_decrement <= '0;
    end else if (soft_reset_tx) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        accumulator[p] <= '0;
      end
      offset_increment <= '0;
      offset_decrement <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        accumulator[p] <= sum[p];
        offset_decrement[p] <= !accumulator[p][31] && !step[p][STEP_BITS-1] && sum[p][31];
        offset_increment[p] <= accumulator[p][31] && step[p][STEP_BITS-1] && !sum[p][31];
      end
    end
  end

  // READ
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_request;
      reg_read_data <= reg_request && !reg_write ? 32'(step[reg_address[3:0]]) : '0;
    end
  end

endmodule

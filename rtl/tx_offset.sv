// Frequency offset accumulators that request pointer justifications.
module tx_offset
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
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

  logic signed [STEP_BITS-1:0] step [NUM_PATHS];     // offset limited to the largest legal rate
  logic signed [STEP_BITS-1:0] write_step;
  logic [NUM_PATHS-1:0]        step_write;
  logic [NUM_PATHS-1:0]        step_clock;
  logic [31:0]                 accumulator [NUM_PATHS];
  logic [31:0]                 sum [NUM_PATHS];
  logic [STEP_BITS-1:0]        read_step;

  // OFFSET REGISTERS
  // A write is limited as it is stored, so a read returns the offset in effect.
  always_comb begin
    if ($signed(reg_write_data) > STEP_LIMIT) begin
      write_step = STEP_BITS'(STEP_LIMIT);
    end else if ($signed(reg_write_data) < -STEP_LIMIT) begin
      write_step = STEP_BITS'(-STEP_LIMIT);
    end else begin
      write_step = STEP_BITS'(reg_write_data);
    end
  end

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_step
    assign step_write[p] = reg_request && reg_write && reg_address[3:0] == 4'(p);

    clock_gate u_clock_gate (
      .clock      (clock),
      .enable     (step_write[p]),
      .test_enable(scan_en),
      .gated_clock(step_clock[p])
    );

    logic signed [STEP_BITS-1:0] stored;

    always_ff @(posedge step_clock[p] or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= write_step;
      end
    end

    assign step[p] = stored;
  end

  // ACCUMULATORS
  // Each loop is the adder and its overflow test alone, closed in one cycle. The transmit reset clears the
  // accumulators. Requests made in it need no clearing, since the arbiters take none while it lasts, and the
  // cleared accumulators make none in its last cycle.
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
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        accumulator[p] <= soft_reset_tx ? '0 : sum[p];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offset_increment <= '0;
      offset_decrement <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        offset_decrement[p] <= !accumulator[p][31] && !step[p][STEP_BITS-1] && sum[p][31];
        offset_increment[p] <= accumulator[p][31] && step[p][STEP_BITS-1] && !sum[p][31];
      end
    end
  end

  // READ
  // Only the stored bits are registered. The upper bits of the word repeat the sign.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      read_step <= '0;
    end else begin
      reg_ack <= reg_request;
      read_step <= reg_request && !reg_write ? step[reg_address[3:0]] : '0;
    end
  end

  assign reg_read_data = 32'($signed(read_step));

endmodule

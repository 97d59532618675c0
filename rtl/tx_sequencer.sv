// Pointer pattern sequencer with its two pattern memories, their registers and host access.
module tx_sequencer
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 soft_reset_tx,
  input  logic                 reg_request,
  input  logic                 reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t         reg_address,        // the host has decoded the upper bits
  // verilator lint_on UNUSEDSIGNAL
  input  reg_data_t            reg_write_data,
  output logic                 reg_ack,
  output reg_data_t            reg_read_data,
  input  logic                 frame_start,
  input  logic [1:0]           bist_busy,
  input  logic [1:0]           bist_enable,
  input  logic [1:0]           bist_request,
  input  logic                 bist_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]           bist_address,       // 256-word memories use the low 8 bits
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          bist_write_data,
  output logic [31:0]          bist_read_data_high,
  output logic [31:0]          bist_read_data_low,
  output logic [NUM_PATHS-1:0] pattern_request,
  output logic [1:0]           pattern_action_high,
  output logic [9:0]           pattern_value_high,
  output logic [1:0]           pattern_action_low,
  output logic [9:0]           pattern_value_low,
  output logic                 pattern_write_conflict,
  output logic                 bist_conflict_tx
);

  localparam logic [3:0] ADDRESS_HIGH = 4'h0;
  localparam logic [3:0] ADDRESS_LOW = 4'h1;
  localparam logic [3:0] ADDRESS_LOW_MASK = 4'h2;
  localparam logic [3:0] ADDRESS_STATUS = 4'h3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MEMORY,                                 // waiting for the memory port
    ACCESS_READ,                                   // read issued, data in two cycles
    ACCESS_DATA
  } access_t;

  logic                 run_high;
  logic [7:0]           first_high;
  logic [7:0]           last_high;
  logic [3:0]           mask_high;
  logic                 run_low;
  logic [7:0]           first_low;
  logic [7:0]           last_low;
  logic [11:0]          mask_low;
  logic [1:0]           engine_read;
  logic [1:0][7:0]      engine_address;
  logic [1:0][31:0]     memory_read_data;
  logic [1:0]           running;
  logic [1:0][7:0]      entry;
  logic [1:0]           engine_request;
  logic [1:0][1:0]      engine_action;
  logic [1:0][9:0]      engine_value;
  logic [1:0]           engine_run;
  logic [1:0][7:0]      engine_first;
  logic [1:0][7:0]      engine_last;
  logic [1:0]           memory_request;
  logic [1:0]           memory_write;
  logic [1:0][7:0]      memory_address;
  access_t              access;
  logic                 access_low;               // the low-order memory is addressed
  logic                 host_issue;
  logic                 host_blocked;
  logic                 host_conflict;
  logic                 write_strobe;
  reg_data_t            register_value;

  assign write_strobe = reg_request && reg_write && !reg_address[12];

  // REGISTERS
  // Each register loads through its own clock gate, straight from the write data.
  logic [2:0] register_write;
  logic [2:0] register_clock;

  for (genvar r = 0; r < 3; r++) begin : g_register
    assign register_write[r] = write_strobe && reg_address[3:0] == 4'(r);

    clock_gate u_clock_gate (
      .clock      (clock),
      .enable     (register_write[r]),
      .test_enable(scan_en),
      .gated_clock(register_clock[r])
    );
  end

  always_ff @(posedge register_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      run_high <= 1'b0;
      first_high <= '0;
      last_high <= '0;
      mask_high <= '0;
    end else begin
      run_high <= reg_write_data[0];
      first_high <= reg_write_data[15:8];
      last_high <= reg_write_data[23:16];
      mask_high <= reg_write_data[27:24];
    end
  end

  always_ff @(posedge register_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      run_low <= 1'b0;
      first_low <= '0;
      last_low <= '0;
    end else begin
      run_low <= reg_write_data[0];
      first_low <= reg_write_data[15:8];
      last_low <= reg_write_data[23:16];
    end
  end

  always_ff @(posedge register_clock[2] or negedge reset_n) begin
    if (!reset_n) begin
      mask_low <= '0;
    end else begin
      mask_low <= reg_write_data[11:0];
    end
  end

  always_comb begin
    register_value = '0;
    case (reg_address[3:0])
      ADDRESS_HIGH: register_value = {4'h0, mask_high, last_high, first_high, 7'h00, run_high};
      ADDRESS_LOW: register_value = {8'h00, last_low, first_low, 7'h00, run_low};
      ADDRESS_LOW_MASK: register_value[11:0] = mask_low;
      ADDRESS_STATUS: register_value = {8'h00, entry[1], entry[0], 6'h00, running[1], running[0]};
      default: begin
      end
    endcase
  end

  // ENGINES
  assign engine_run = {run_low, run_high};
  assign engine_first = {first_low, first_high};
  assign engine_last = {last_low, last_high};

  for (genvar k = 0; k < 2; k++) begin : g_engine
    tx_pattern_engine u_engine (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .clear       (soft_reset_tx),
      .run         (engine_run[k]),
      .first_entry (engine_first[k]),
      .last_entry  (engine_last[k]),
      .frame_start (frame_start),
      .pause       (bist_busy[k]),
      .read_request(engine_read[k]),
      .read_address(engine_address[k]),
      .read_data   (memory_read_data[k]),
      .running     (running[k]),
      .entry       (entry[k]),
      .request     (engine_request[k]),
      .action      (engine_action[k]),
      .value       (engine_value[k])
    );
  end

  assign pattern_request = {{12{engine_request[1]}} & mask_low, {4{engine_request[0]}} & mask_high};
  assign pattern_action_high = engine_action[0];
  assign pattern_value_high = engine_value[0];
  assign pattern_action_low = engine_action[1];
  assign pattern_value_low = engine_value[1];

  // HOST ACCESS
  // The engine takes the memory first, so a host access waits while the engine reads. Under BIST the access
  // completes at once, and a write while the engine runs is dropped. The address, write flag and write data
  // stay stable until the acknowledge.
  assign access_low = reg_address[8];
  assign host_blocked = bist_busy[access_low];
  assign host_conflict = reg_write && running[access_low];
  assign host_issue = access == ACCESS_MEMORY && !host_blocked && !host_conflict && !engine_read[access_low];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_read_data <= '0;
      pattern_write_conflict <= 1'b0;
      bist_conflict_tx <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
      pattern_write_conflict <= 1'b0;
      bist_conflict_tx <= 1'b0;
      case (access)
        ACCESS_IDLE: begin
          if (reg_request && !reg_address[12]) begin
            reg_ack <= 1'b1;
            reg_read_data <= reg_write ? '0 : register_value;
          end else if (reg_request) begin
            access <= ACCESS_MEMORY;
          end
        end
        ACCESS_MEMORY: begin
          if (host_blocked) begin
            bist_conflict_tx <= 1'b1;
            reg_ack <= 1'b1;
            access <= ACCESS_IDLE;
          end else if (host_conflict) begin
            pattern_write_conflict <= 1'b1;
            reg_ack <= 1'b1;
            access <= ACCESS_IDLE;
          end else if (host_issue && reg_write) begin
            reg_ack <= 1'b1;
            access <= ACCESS_IDLE;
          end else if (host_issue) begin
            access <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access <= ACCESS_DATA;
        end
        default: begin
          reg_ack <= 1'b1;
          reg_read_data <= memory_read_data[access_low];
          access <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // MEMORY PORTS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      memory_request[k] = engine_read[k] || (host_issue && access_low == 1'(k));
      memory_write[k] = !engine_read[k] && reg_write;
      memory_address[k] = engine_read[k] ? engine_address[k] : reg_address[7:0];
    end
  end

  sram_256x32 u_pattern_high (
    .clock          (clock),
    .request        (memory_request[0]),
    .write          (memory_write[0]),
    .address        (memory_address[0]),
    .write_data     (reg_write_data),
    .read_data      (memory_read_data[0]),
    .bist_enable    (bist_enable[0]),
    .bist_request   (bist_request[0]),
    .bist_write     (bist_write),
    .bist_address   (bist_address[7:0]),
    .bist_write_data(bist_write_data)
  );

  sram_256x32 u_pattern_low (
    .clock          (clock),
    .request        (memory_request[1]),
    .write          (memory_write[1]),
    .address        (memory_address[1]),
    .write_data     (reg_write_data),
    .read_data      (memory_read_data[1]),
    .bist_enable    (bist_enable[1]),
    .bist_request   (bist_request[1]),
    .bist_write     (bist_write),
    .bist_address   (bist_address[7:0]),
    .bist_write_data(bist_write_data)
  );

  assign bist_read_data_high = memory_read_data[0];
  assign bist_read_data_low = memory_read_data[1];

endmodule

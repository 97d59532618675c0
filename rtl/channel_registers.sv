// Registers and host access of one analyzer channel
module channel_registers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        reg_request,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_address,      // the host has decoded the upper bits
  input  logic [31:0] reg_write_data,   // no register is wider than 16 bits
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  output logic        enable,
  output logic [3:0]  tributary,
  output logic [1:0]  source,
  output logic        one_shot,
  output logic        arm,
  output logic [4:0]  proportional_shift,
  output logic [4:0]  integral_shift,
  output logic [8:0]  decimation,
  output logic [8:0]  pretrigger,
  output logic [3:0]  trigger_mask,
  output logic        software_trigger,
  output logic [15:0] settle_samples,
  output logic        peak_clear,

  input  logic [31:0] status,
  input  logic [8:0]  trigger_address,
  input  logic [31:0] frequency,
  output logic [2:0]  peak_select,
  input  logic        peak_busy,
  input  logic [31:0] peak_value,

  input  logic        bist_busy,
  input  logic        capture_writing,
  input  logic [31:0] memory_read_data,
  output logic        memory_read,
  output logic        bist_conflict
);

  localparam logic [5:0] CH_CONTROL         = 6'h00;
  localparam logic [5:0] CH_GAINS           = 6'h01;
  localparam logic [5:0] CH_DECIMATION      = 6'h02;
  localparam logic [5:0] CH_PRETRIGGER      = 6'h03;
  localparam logic [5:0] CH_TRIGGER         = 6'h04;
  localparam logic [5:0] CH_SETTLE          = 6'h05;
  localparam logic [5:0] CH_STATUS          = 6'h06;
  localparam logic [5:0] CH_TRIGGER_ADDRESS = 6'h07;
  localparam logic [5:0] CH_FREQUENCY       = 6'h08;
  localparam logic [5:0] CH_PEAK_CLEAR      = 6'h09;

  // DECODE
  // The host sends only this channel's ranges, so bit 13 tells the capture memory from the registers.
  logic [5:0] offset;
  logic       memory_access;
  logic       register_access;
  logic       register_write;

  assign offset          = reg_address[5:0];
  assign memory_access   = reg_request && reg_address[13];
  assign register_access = reg_request && !reg_address[13];
  assign register_write  = register_access && reg_write;

  assign arm              = register_write && offset == CH_CONTROL && reg_write_data[8];
  assign software_trigger = register_write && offset == CH_TRIGGER && reg_write_data[4];
  assign peak_clear       = register_write && offset == CH_PEAK_CLEAR;

  // CONTROL REGISTERS
  logic [5:0] write_enable;
  logic [5:0] register_clock;

  for (genvar i = 0; i < 6; i++) begin : g_write
    assign write_enable[i] = register_write && offset == 6'(i);

    clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clock (register_clock[i])
    );
  end

  always_ff @(posedge register_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      enable    <= 1'b0;
      tributary <= '0;
      source    <= '0;
      one_shot  <= 1'b0;
    end else begin
      enable    <= reg_write_data[0];
      tributary <= reg_write_data[4:1];
      source    <= reg_write_data[6:5];
      one_shot  <= reg_write_data[7];
    end
  end

  always_ff @(posedge register_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      proportional_shift <= 5'd16;
      integral_shift     <= 5'd31;
    end else begin
      proportional_shift <= reg_write_data[4:0];
      integral_shift     <= reg_write_data[12:8];
    end
  end

  always_ff @(posedge register_clock[2] or negedge reset_n) begin
    if (!reset_n) begin
      decimation <= '0;
    end else begin
      decimation <= reg_write_data[8:0];
    end
  end

  always_ff @(posedge register_clock[3] or negedge reset_n) begin
    if (!reset_n) begin
      pretrigger <= '0;
    end else begin
      pretrigger <= reg_write_data[8:0];
    end
  end

  always_ff @(posedge register_clock[4] or negedge reset_n) begin
    if (!reset_n) begin
      trigger_mask <= 4'h7;
    end else begin
      trigger_mask <= reg_write_data[3:0];
    end
  end

  always_ff @(posedge register_clock[5] or negedge reset_n) begin
    if (!reset_n) begin
      settle_samples <= 16'd1024;
    end else begin
      settle_samples <= reg_write_data[15:0];
    end
  end

  // REGISTER READ
  // A read takes the registered offset from the cycle after the request. A peak read waits while a sample
  // updates the peaks, which share their subtractor with the peak-to-peak value.
  logic        register_read;
  logic [5:0]  read_offset;
  logic        peak_read;
  logic        read_ready;
  logic [31:0] register_value;

  assign peak_read   = read_offset[5:3] == 3'b010 && read_offset[2:0] < 3'd6;
  assign read_ready  = register_read && !(peak_read && peak_busy);
  assign peak_select = read_offset[2:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_read <= 1'b0;
      read_offset   <= '0;
    end else begin
      if (register_access && !reg_write) begin
        register_read <= 1'b1;
        read_offset   <= offset;
      end else if (read_ready) begin
        register_read <= 1'b0;
      end
    end
  end

  always_comb begin
    if (peak_read) begin
      register_value = peak_value;
    end else begin
      case (read_offset)
        CH_CONTROL:         register_value = {24'd0, one_shot, source, tributary, enable};
        CH_GAINS:           register_value = {19'd0, integral_shift, 3'd0, proportional_shift};
        CH_DECIMATION:      register_value = {23'd0, decimation};
        CH_PRETRIGGER:      register_value = {23'd0, pretrigger};
        CH_TRIGGER:         register_value = {28'd0, trigger_mask};
        CH_SETTLE:          register_value = {16'd0, settle_samples};
        CH_STATUS:          register_value = status;
        CH_TRIGGER_ADDRESS: register_value = {23'd0, trigger_address};
        CH_FREQUENCY:       register_value = frequency;
        default:            register_value = 32'd0;
      endcase
    end
  end

  // CAPTURE MEMORY READ
  // A read waits one cycle behind a capture write and takes the wrapper's two-cycle read latency. Under BIST
  // the access completes at once with zero data.
  logic       read_pending;
  logic [1:0] read_wait;
  logic       read_refused;

  assign memory_read  = read_pending && !bist_busy && !capture_writing;
  assign read_refused = read_pending && bist_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_wait    <= '0;
    end else begin
      if (memory_access && !reg_write && !bist_busy) begin
        read_pending <= 1'b1;
      end else if (memory_read || read_refused) begin
        read_pending <= 1'b0;
      end
      read_wait <= {read_wait[0], memory_read};
    end
  end

  // ACKNOWLEDGE
  logic ack_next;

  assign ack_next = register_write || read_ready || (memory_access && (reg_write || bist_busy)) || read_refused
                  || read_wait[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack       <= 1'b0;
      reg_read_data <= '0;
      bist_conflict <= 1'b0;
    end else begin
      reg_ack       <= ack_next;
      bist_conflict <= (memory_access && bist_busy) || read_refused;
      if (read_wait[1]) begin
        reg_read_data <= memory_read_data;
      end else if (read_ready) begin
        reg_read_data <= register_value;
      end else begin
        reg_read_data <= '0;
      end
    end
  end

endmodule

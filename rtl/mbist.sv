// March C- engine that tests the selected SRAMs in parallel through their BIST ports.
module mbist
  import eisack_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       reg_request,
  input  logic                       reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t               reg_address,    // the host has decoded the upper bits
  input  reg_data_t                  reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       reg_ack,
  output reg_data_t                  reg_read_data,
  input  logic [NUM_MEMORIES*32-1:0] bist_read_data,
  output logic [NUM_MEMORIES-1:0]    bist_busy,
  output logic [NUM_MEMORIES-1:0]    bist_enable,
  output logic [NUM_MEMORIES-1:0]    bist_request,
  output logic                       bist_write,
  output logic [8:0]                 bist_address,
  output logic [31:0]                bist_write_data,
  output logic                       bist_done_event
);

  localparam logic [3:0] ADDRESS_CONTROL = 4'h0;
  localparam logic [3:0] ADDRESS_STATUS = 4'h1;
  localparam logic [3:0] ADDRESS_CYCLES = 4'h2;
  localparam int SHORT_MEMORIES = 2;  // memories 0 and 1 have 256 words
  localparam int ELEMENT_LAST = 5;
  localparam int ENTER_LAST = 3;
  localparam int LEAVE_LAST = 4;
  localparam int RUN_CYCLES = 10 * 512 + ENTER_LAST + LEAVE_LAST + 2;
  localparam int CYCLE_BITS = $clog2(RUN_CYCLES + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_RUN,
    PHASE_LEAVE
  } phase_t;

  phase_t                  phase;
  logic [2:0]              guard_count;
  logic [2:0]              element;
  logic                    second;           // second operation of a read-write element
  logic [8:0]              address;
  logic                    descending;
  logic                    two_operations;
  logic                    address_last;
  logic                    operation_write;
  logic                    operation_value;
  logic                    run_operation;
  logic                    last_operation;
  logic                    output_value;
  logic [NUM_MEMORIES-1:0] read_first;
  logic [NUM_MEMORIES-1:0] read_second;
  logic                    expected_first;
  logic                    expected_second;
  logic [8:0]              address_first;
  logic [8:0]              address_second;
  logic [NUM_MEMORIES-1:0] mismatch;
  logic [3:0]              mismatch_memory;
  logic [NUM_MEMORIES-1:0] mask;
  logic [NUM_MEMORIES-1:0] fail;
  logic [8:0]              fail_address;
  logic [3:0]              fail_memory;
  logic                    done;
  logic [CYCLE_BITS-1:0]   cycles;
  logic                    control_write;
  logic                    start;
  reg_data_t               read_value;

  // CONTROL REGISTER
  assign control_write = reg_request && reg_write && reg_address[3:0] == ADDRESS_CONTROL;
  assign start = control_write && reg_write_data[0] && phase == PHASE_IDLE;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (control_write && (!reg_write_data[0] || phase == PHASE_IDLE)) begin
      mask <= reg_write_data[8+:NUM_MEMORIES];
    end
  end

  // SEQUENCE
  // Busy stops the users two cycles before the enable changes, and the enable is held two idle
  // cycles on each side of the march, so no access of either port meets a change of A_BIST_EN.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      guard_count <= '0;
      bist_busy <= '0;
      bist_enable <= '0;
      bist_done_event <= 1'b0;
    end else begin
      bist_done_event <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_ENTER;
            guard_count <= '0;
            bist_busy <= reg_write_data[8+:NUM_MEMORIES];
          end
        end
        PHASE_ENTER: begin
          guard_count <= guard_count + 3'd1;
          if (guard_count == 3'd2) begin
            bist_enable <= bist_busy;
          end
          if (guard_count == 3'(ENTER_LAST)) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          guard_count <= '0;
          if (last_operation) begin
            phase <= PHASE_LEAVE;
          end
        end
        PHASE_LEAVE: begin
          guard_count <= guard_count + 3'd1;
          if (guard_count == 3'd2) begin
            bist_enable <= '0;
          end
          if (guard_count == 3'(LEAVE_LAST)) begin
            phase <= PHASE_IDLE;
            bist_busy <= '0;
            bist_done_event <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign run_operation = phase == PHASE_RUN;
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'(ELEMENT_LAST);
  assign address_last = descending ? address == 9'd0 : address == 9'd511;
  assign last_operation = element == 3'(ELEMENT_LAST) && address_last;
  assign operation_write = element == 3'd0 || second;
  assign operation_value = element[0] ? second : (element == 3'd2 || element == 3'd4) && !second;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (!run_operation) begin
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (address_last) begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // BIST PORT
  // A 256-word memory takes part only below address 256.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= '0;
      bist_write <= 1'b0;
      bist_address <= '0;
      output_value <= 1'b0;
    end else begin
      for (int k = 0; k < NUM_MEMORIES; k++) begin
        bist_request[k] <= run_operation && bist_busy[k] && (k >= SHORT_MEMORIES || !address[8]);
      end
      bist_write <= operation_write;
      bist_address <= address;
      output_value <= operation_value;
    end
  end

  assign bist_write_data = {32{output_value}};

  // COMPARE
  // The wrapper register holds the word two cycles after the read request.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_first <= '0;
      read_second <= '0;
      expected_first <= 1'b0;
      expected_second <= 1'b0;
      address_first <= '0;
      address_second <= '0;
    end else begin
      read_first <= bist_write ? '0 : bist_request;
      read_second <= read_first;
      expected_first <= output_value;
      expected_second <= expected_first;
      address_first <= bist_address;
      address_second <= address_first;
    end
  end

  always_comb begin
    mismatch_memory = '0;
    for (int k = NUM_MEMORIES - 1; k >= 0; k--) begin
      mismatch[k] = read_second[k] && bist_read_data[32*k+:32] != {32{expected_second}};
      if (mismatch[k]) begin
        mismatch_memory = 4'(k);
      end
    end
  end

  // RESULTS
  // The first failing read in time is kept, the lowest memory among those failing together.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fail <= '0;
      fail_address <= '0;
      fail_memory <= '0;
      done <= 1'b0;
      cycles <= '0;
    end else if (start) begin
      fail <= '0;
      fail_address <= '0;
      fail_memory <= '0;
      done <= 1'b0;
      cycles <= '0;
    end else begin
      fail <= fail | mismatch;
      if (fail == '0 && mismatch != '0) begin
        fail_address <= address_second;
        fail_memory <= mismatch_memory;
      end
      if (bist_done_event) begin
        done <= 1'b1;
      end
      if (phase != PHASE_IDLE) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  // REGISTER READ
  always_comb begin
    read_value = '0;
    case (reg_address[3:0])
      ADDRESS_CONTROL: begin
        read_value[8+:NUM_MEMORIES] = mask;
      end
      ADDRESS_STATUS: begin
        read_value[0] = phase != PHASE_IDLE;
        read_value[1] = done;
        read_value[8+:NUM_MEMORIES] = fail;
        read_value[24:16] = fail_address;
        read_value[28:25] = fail_memory;
      end
      ADDRESS_CYCLES: begin
        read_value[CYCLE_BITS-1:0] = cycles;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_request;
      reg_read_data <= reg_request && !reg_write ? read_value : '0;
    end
  end

endmodule

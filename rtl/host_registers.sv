// Global registers with the soft resets and the interrupt status.
module host_registers
  import eisack_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    reg_request,
  input  logic                    reg_write,
  input  logic [3:0]              reg_address,
  input  reg_data_t               reg_write_data,
  output logic                    reg_ack,
  output reg_data_t               reg_read_data,
  input  logic [6:0]              irq_event,
  input  logic [NUM_CHANNELS-1:0] capture_done_event,
  output logic                    irq,
  output logic                    soft_reset_rx,
  output logic                    soft_reset_tx,
  output logic [NUM_CHANNELS-1:0] soft_reset_channel
);

  localparam logic [3:0] ADDRESS_CHIP_ID = 4'h0;
  localparam logic [3:0] ADDRESS_SCRATCH = 4'h1;
  localparam logic [3:0] ADDRESS_SOFT_RESET = 4'h2;
  localparam logic [3:0] ADDRESS_IRQ_STATUS = 4'h3;
  localparam logic [3:0] ADDRESS_IRQ_ENABLE = 4'h4;
  localparam logic [15:0] CHIP_CODE = 16'h5A01;

  reg_data_t               scratch;
  logic [6:0]              status_unit;      // IRQ_STATUS[6:0]
  logic [NUM_CHANNELS-1:0] status_channel;   // IRQ_STATUS[8+i]
  logic [6:0]              enable_unit;
  logic [NUM_CHANNELS-1:0] enable_channel;
  logic                    write_strobe;
  logic                    clear_status;
  reg_data_t               read_value;

  assign write_strobe = reg_request && reg_write;
  assign clear_status = write_strobe && reg_address == ADDRESS_IRQ_STATUS;

  // WRITABLE REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scratch <= '0;
      soft_reset_rx <= 1'b0;
      soft_reset_tx <= 1'b0;
      soft_reset_channel <= '0;
      enable_unit <= '0;
      enable_channel <= '0;
    end else if (write_strobe) begin
      case (reg_address)
        ADDRESS_SCRATCH: begin
          scratch <= reg_write_data;
        end
        ADDRESS_SOFT_RESET: begin
          soft_reset_rx <= reg_write_data[0];
          soft_reset_tx <= reg_write_data[1];
          soft_reset_channel <= reg_write_data[8+:NUM_CHANNELS];
        end
        ADDRESS_IRQ_ENABLE: begin
          enable_unit <= reg_write_data[6:0];
          enable_channel <= reg_write_data[8+:NUM_CHANNELS];
        end
        default: begin
        end
      endcase
    end
  end

  // INTERRUPT STATUS
  // An event in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_unit <= '0;
      status_channel <= '0;
    end else if (clear_status) begin
      status_unit <= (status_unit & ~reg_write_data[6:0]) | irq_event;
      status_channel <= (status_channel & ~reg_write_data[8+:NUM_CHANNELS]) | capture_done_event;
    end else begin
      status_unit <= status_unit | irq_event;
      status_channel <= status_channel | capture_done_event;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (status_unit & enable_unit) != '0 || (status_channel & enable_channel) != '0;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (reg_address)
      ADDRESS_CHIP_ID: begin
        read_value[31:16] = CHIP_CODE;
        read_value[7:0] = 8'(NUM_CHANNELS);
      end
      ADDRESS_SCRATCH: begin
        read_value = scratch;
      end
      ADDRESS_SOFT_RESET: begin
        read_value[0] = soft_reset_rx;
        read_value[1] = soft_reset_tx;
        read_value[8+:NUM_CHANNELS] = soft_reset_channel;
      end
      ADDRESS_IRQ_STATUS: begin
        read_value[6:0] = status_unit;
        read_value[8+:NUM_CHANNELS] = status_channel;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_value[6:0] = enable_unit;
        read_value[8+:NUM_CHANNELS] = enable_channel;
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

// Transmit control, structure, dropped, pointer and event registers.
module tx_framer_registers
  import eisack_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 reg_request,
  input  logic                 reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  reg_address_t         reg_address,      // the host has decoded the upper bits
  input  reg_data_t            reg_write_data,   // no register uses bits 31 to 28
  // verilator lint_on UNUSEDSIGNAL
  output logic                 reg_ack,
  output reg_data_t            reg_read_data,
  input  logic [NUM_PATHS-1:0] dropped,
  output logic                 scramble_enable,
  output logic [3:0]           structure_sonet,
  output logic [11:0]          structure_e3,
  output logic [NUM_PATHS-1:0] host_request,
  output logic [9:0]           host_value,
  output logic                 tx_event_dropped,
  output logic                 clear_events,
  input  logic                 clear_done,
  output logic [3:0]           read_path,
  input  logic [9:0]           read_pointer,
  input  logic [23:0]          read_events
);

  localparam logic [1:0] BLOCK_CONTROL = 2'd0;  // 0x0200 to 0x020F
  localparam logic [1:0] BLOCK_POINTER = 2'd2;  // 0x0220 to 0x022F
  localparam logic [1:0] BLOCK_EVENTS = 2'd3;   // 0x0230 to 0x023F
  localparam logic [3:0] ADDRESS_CONTROL = 4'h0;
  localparam logic [3:0] ADDRESS_STRUCTURE = 4'h1;
  localparam logic [3:0] ADDRESS_DROPPED = 4'h2;

  logic [1:0]           block;
  logic [3:0]           index;
  logic                 write_strobe;
  logic                 clear_dropped;
  logic [NUM_PATHS-1:0] dropped_bits;
  reg_data_t            read_value;

  assign block = reg_address[5:4];
  assign index = reg_address[3:0];
  assign write_strobe = reg_request && reg_write;
  assign clear_dropped = write_strobe && block == BLOCK_CONTROL && index == ADDRESS_DROPPED;

  // CONTROL AND STRUCTURE
  // The structure bits load through a clock gate. The scrambler enable stays on the free clock, so that a
  // simulation that starts in reset, without an edge of it, still sets it.
  logic structure_write;
  logic structure_clock;

  assign structure_write = write_strobe && block == BLOCK_CONTROL && index == ADDRESS_STRUCTURE;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scramble_enable <= 1'b1;
    end else if (write_strobe && block == BLOCK_CONTROL && index == ADDRESS_CONTROL) begin
      scramble_enable <= reg_write_data[0];
    end
  end

  clock_gate u_structure_gate (
    .clock      (clock),
    .enable     (structure_write),
    .test_enable(scan_en),
    .gated_clock(structure_clock)
  );

  always_ff @(posedge structure_clock or negedge reset_n) begin
    if (!reset_n) begin
      structure_sonet <= '0;
      structure_e3 <= '0;
    end else begin
      structure_sonet <= reg_write_data[3:0];
      structure_e3 <= reg_write_data[27:16];
    end
  end

  // POINTER WRITES
  // The write data stays on the bus until the acknowledge, so the arbiters take the value straight from it.
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      host_request[p] = write_strobe && block == BLOCK_POINTER && index == 4'(p);
    end
  end

  assign host_value = reg_write_data[9:0];

  // DROPPED REQUESTS
  // A drop in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_bits <= '0;
      tx_event_dropped <= 1'b0;
    end else begin
      if (clear_dropped) begin
        dropped_bits <= (dropped_bits & ~reg_write_data[NUM_PATHS-1:0]) | dropped;
      end else begin
        dropped_bits <= dropped_bits | dropped;
      end
      tx_event_dropped <= dropped != '0;
    end
  end

  // POINTER AND EVENT ACCESS
  // The lane reads a path's pointer and counters, and clears the counters as a write asks.
  assign read_path = index;

  // A write to TX_EVENTS waits until the lane has cleared the counters, at most one turn of its rings. The
  // address stays on the bus until the acknowledge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_events <= 1'b0;
    end else if (write_strobe && block == BLOCK_EVENTS) begin
      clear_events <= 1'b1;
    end else if (clear_done) begin
      clear_events <= 1'b0;
    end
  end

  // READ
  // The data is zero outside a read, so the read strobe gates the selection.
  logic reading;

  assign reading = reg_request && !reg_write;

  always_comb begin
    read_value = '0;
    if (reading) begin
      case (block)
        BLOCK_CONTROL: begin
          case (index)
            ADDRESS_CONTROL: read_value[0] = scramble_enable;
            ADDRESS_STRUCTURE: begin
              read_value[3:0] = structure_sonet;
              read_value[27:16] = structure_e3;
            end
            ADDRESS_DROPPED: read_value[NUM_PATHS-1:0] = dropped_bits;
            default: begin
            end
          endcase
        end
        BLOCK_POINTER: read_value[9:0] = read_pointer;
        BLOCK_EVENTS: read_value[23:0] = read_events;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= (reg_request && !(reg_write && block == BLOCK_EVENTS)) || clear_done;
      reg_read_data <= read_value;
    end
  end

endmodule

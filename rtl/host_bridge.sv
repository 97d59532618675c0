// Register bus master in the core clock domain, fed by the SPI request toggle.
module host_bridge
  import eisack_pkg::*;
#(
  parameter int NUM_SLAVES = 7 + NUM_CHANNELS
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     spi_request_toggle,
  input  logic                     spi_request_write,
  input  reg_address_t             spi_request_address,
  input  reg_data_t                spi_request_write_data,
  output reg_data_t                read_data_hold,
  output logic                     reg_write,
  output reg_address_t             reg_address,
  output reg_data_t                reg_write_data,
  output logic [NUM_SLAVES-1:0]    reg_request,
  input  logic [NUM_SLAVES-1:0]    reg_ack,
  input  logic [NUM_SLAVES*32-1:0] reg_read_data
);

  // Slave order: host, rx_align, rx_pointer, tx_framer, tx_offset, tx_sequencer, mbist, channels.
  localparam int SLAVE_HOST = 0;
  localparam int SLAVE_RX_ALIGN = 1;
  localparam int SLAVE_RX_POINTER = 2;
  localparam int SLAVE_TX_FRAMER = 3;
  localparam int SLAVE_TX_OFFSET = 4;
  localparam int SLAVE_TX_SEQUENCER = 5;
  localparam int SLAVE_MBIST = 6;
  localparam int SLAVE_CHANNEL = 7;

  logic                  toggle_synchronized;
  logic                  toggle_taken;
  logic                  busy;
  logic                  start;
  logic                  decode_pending;
  logic [NUM_SLAVES-1:0] select;
  logic                  unmapped_ack;
  reg_data_t             read_data_any;

  // REQUEST CROSSING
  synchronizer u_toggle_synchronizer (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (spi_request_toggle),
    .data_out(toggle_synchronized)
  );

  // A toggle that arrives while an access is open waits for its ack instead of being dropped.
  assign start = (toggle_synchronized != toggle_taken) && !busy;

  // The SPI fields have been stable since the toggle and stay so until the next frame.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      toggle_taken <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
    end else if (start) begin
      toggle_taken <= toggle_synchronized;
      reg_write <= spi_request_write;
      reg_address <= spi_request_address;
      reg_write_data <= spi_request_write_data;
    end
  end

  // ADDRESS DECODE
  always_comb begin
    select = '0;
    select[SLAVE_HOST] = reg_address[15:4] == 12'h000;
    select[SLAVE_RX_ALIGN] = reg_address[15:4] == 12'h010;
    select[SLAVE_RX_POINTER] = reg_address[15:6] == 10'h004 && reg_address[5:4] != 2'd0;
    select[SLAVE_TX_FRAMER] = reg_address[15:4] == 12'h020 || reg_address[15:5] == 11'h011;
    select[SLAVE_TX_OFFSET] = reg_address[15:4] == 12'h021;
    select[SLAVE_TX_SEQUENCER] = reg_address[15:4] == 12'h024 || reg_address[15:9] == 7'h08;
    select[SLAVE_MBIST] = reg_address[15:4] == 12'h080;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      select[SLAVE_CHANNEL+i] = reg_address[15:6] == 10'(16 + i) || reg_address[15:9] == 7'(16 + i);
    end
  end

  // REQUEST AND ACK
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      decode_pending <= 1'b0;
      reg_request <= '0;
      unmapped_ack <= 1'b0;
    end else begin
      decode_pending <= start;
      reg_request <= decode_pending ? select : '0;
      unmapped_ack <= decode_pending && select == '0;
      if (start) begin
        busy <= 1'b1;
      end else if (reg_ack != '0 || unmapped_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // READ DATA
  // Slaves drive zero outside their ack cycle, so an OR collects the answer.
  always_comb begin
    read_data_any = '0;
    for (int s = 0; s < NUM_SLAVES; s++) begin
      read_data_any = read_data_any | reg_read_data[32*s+:32];
    end
  end

  // The held word is sampled by the SPI clock domain after the access has completed.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_hold <= '0;
    end else if (reg_ack != '0 || unmapped_ack) begin
      read_data_hold <= read_data_any;
    end
  end

endmodule

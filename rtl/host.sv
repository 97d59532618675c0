// Host interface with the SPI slave, the register bus master and the global registers.
module host
  import eisack_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       spi_clock,
  input  logic                       spi_reset_n,
  input  logic                       test_mode,
  input  logic                       spi_cs_n,
  input  logic                       spi_mosi,
  output logic                       spi_miso,
  output logic                       irq,

  // REGISTER BUS
  output logic                       reg_write,
  output reg_address_t               reg_address,
  output reg_data_t                  reg_write_data,
  output logic                       reg_request_rx_align,
  output logic                       reg_request_rx_pointer,
  output logic                       reg_request_tx_framer,
  output logic                       reg_request_tx_offset,
  output logic                       reg_request_tx_sequencer,
  output logic                       reg_request_mbist,
  output logic [NUM_CHANNELS-1:0]    reg_request_channel,
  input  logic                       reg_ack_rx_align,
  input  logic                       reg_ack_rx_pointer,
  input  logic                       reg_ack_tx_framer,
  input  logic                       reg_ack_tx_offset,
  input  logic                       reg_ack_tx_sequencer,
  input  logic                       reg_ack_mbist,
  input  logic [NUM_CHANNELS-1:0]    reg_ack_channel,
  input  reg_data_t                  reg_read_data_rx_align,
  input  reg_data_t                  reg_read_data_rx_pointer,
  input  reg_data_t                  reg_read_data_tx_framer,
  input  reg_data_t                  reg_read_data_tx_offset,
  input  reg_data_t                  reg_read_data_tx_sequencer,
  input  reg_data_t                  reg_read_data_mbist,
  input  logic [NUM_CHANNELS*32-1:0] reg_read_data_channel,

  // INTERRUPT EVENTS
  input  logic                       rx_event_los,
  input  logic                       rx_event_lof,
  input  logic                       rx_event_alarm,
  input  logic                       tx_event_dropped,
  input  logic                       bist_done_event,
  input  logic                       bist_conflict,
  input  logic                       pattern_write_conflict,
  input  logic [NUM_CHANNELS-1:0]    capture_done_event,

  // SOFT RESETS
  output logic                       soft_reset_rx,
  output logic                       soft_reset_tx,
  output logic [NUM_CHANNELS-1:0]    soft_reset_channel
);

  localparam int NUM_SLAVES = 7 + NUM_CHANNELS;

  logic                     spi_request_toggle;
  logic                     spi_request_write;
  reg_address_t             spi_request_address;
  reg_data_t                spi_request_write_data;
  reg_data_t                read_data_hold;
  logic [NUM_SLAVES-1:0]    reg_request;
  logic [NUM_SLAVES-1:0]    reg_ack;
  logic [NUM_SLAVES*32-1:0] reg_read_data;
  logic                     reg_ack_host;
  reg_data_t                reg_read_data_host;

  // SPI SLAVE
  host_spi u_spi (
    .spi_clock         (spi_clock),
    .spi_reset_n       (spi_reset_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .read_data         (read_data_hold),
    .request_toggle    (spi_request_toggle),
    .request_write     (spi_request_write),
    .request_address   (spi_request_address),
    .request_write_data(spi_request_write_data)
  );

  // BUS MASTER
  host_bridge #(
    .NUM_SLAVES(NUM_SLAVES)
  ) u_bridge (
    .clock                 (clock),
    .reset_n               (reset_n),
    .spi_request_toggle    (spi_request_toggle),
    .spi_request_write     (spi_request_write),
    .spi_request_address   (spi_request_address),
    .spi_request_write_data(spi_request_write_data),
    .read_data_hold        (read_data_hold),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_request           (reg_request),
    .reg_ack               (reg_ack),
    .reg_read_data         (reg_read_data)
  );

  assign reg_request_rx_align = reg_request[1];
  assign reg_request_rx_pointer = reg_request[2];
  assign reg_request_tx_framer = reg_request[3];
  assign reg_request_tx_offset = reg_request[4];
  assign reg_request_tx_sequencer = reg_request[5];
  assign reg_request_mbist = reg_request[6];
  assign reg_request_channel = reg_request[NUM_SLAVES-1:7];

  assign reg_ack = {
    reg_ack_channel,
    reg_ack_mbist,
    reg_ack_tx_sequencer,
    reg_ack_tx_offset,
    reg_ack_tx_framer,
    reg_ack_rx_pointer,
    reg_ack_rx_align,
    reg_ack_host
  };

  assign reg_read_data = {
    reg_read_data_channel,
    reg_read_data_mbist,
    reg_read_data_tx_sequencer,
    reg_read_data_tx_offset,
    reg_read_data_tx_framer,
    reg_read_data_rx_pointer,
    reg_read_data_rx_align,
    reg_read_data_host
  };

  // GLOBAL REGISTERS
  host_registers u_registers (
    .clock             (clock),
    .reset_n           (reset_n),
    .reg_request       (reg_request[0]),
    .reg_write         (reg_write),
    .reg_address       (reg_address[3:0]),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack_host),
    .reg_read_data     (reg_read_data_host),
    .irq_event         ({
      pattern_write_conflict,
      bist_conflict,
      bist_done_event,
      tx_event_dropped,
      rx_event_alarm,
      rx_event_lof,
      rx_event_los
    }),
    .capture_done_event(capture_done_event),
    .irq               (irq),
    .soft_reset_rx     (soft_reset_rx),
    .soft_reset_tx     (soft_reset_tx),
    .soft_reset_channel(soft_reset_channel)
  );

endmodule

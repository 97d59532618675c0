// Core logic of Eisack-PJA below the pad ring.
module eisack_core
  import eisack_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        irq,
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  // CLOCKS AND RESETS
  logic rx_clock;
  logic spi_clock;
  logic reset_n;
  logic rx_reset_n;
  logic spi_reset_n;

  clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .spi_sclk   (spi_sclk),
    .test_mode  (test_mode),
    .rx_clock   (rx_clock),
    .spi_clock  (spi_clock),
    .reset_n    (reset_n),
    .rx_reset_n (rx_reset_n),
    .spi_reset_n(spi_reset_n)
  );

  // REGISTER BUS
  logic                       reg_write;
  reg_address_t               reg_address;
  reg_data_t                  reg_write_data;
  logic                       reg_request_rx_align;
  logic                       reg_request_rx_pointer;
  logic                       reg_request_tx_framer;
  logic                       reg_request_tx_offset;
  logic                       reg_request_tx_sequencer;
  logic                       reg_request_mbist;
  logic [NUM_CHANNELS-1:0]    reg_request_channel;
  logic                       reg_ack_rx_align;
  logic                       reg_ack_rx_pointer;
  logic                       reg_ack_tx_framer;
  logic                       reg_ack_tx_offset;
  logic                       reg_ack_tx_sequencer;
  logic                       reg_ack_mbist;
  logic [NUM_CHANNELS-1:0]    reg_ack_channel;
  reg_data_t                  reg_read_data_rx_align;
  reg_data_t                  reg_read_data_rx_pointer;
  reg_data_t                  reg_read_data_tx_framer;
  reg_data_t                  reg_read_data_tx_offset;
  reg_data_t                  reg_read_data_tx_sequencer;
  reg_data_t                  reg_read_data_mbist;
  logic [NUM_CHANNELS*32-1:0] reg_read_data_channel;

  // SOFT RESETS AND EVENTS
  logic                    soft_reset_rx;
  logic                    soft_reset_tx;
  logic [NUM_CHANNELS-1:0] soft_reset_channel;
  logic                    rx_event_los;
  logic                    rx_event_lof;
  logic                    rx_event_alarm;
  logic                    tx_event_dropped;
  logic                    bist_done_event;
  logic                    bist_conflict_tx;
  logic [NUM_CHANNELS-1:0] bist_conflict_channel;
  logic                    pattern_write_conflict;
  logic [NUM_CHANNELS-1:0] capture_done_event;

  // MEMORY BIST
  logic [NUM_MEMORIES-1:0]    bist_busy;
  logic [NUM_MEMORIES-1:0]    bist_enable;
  logic [NUM_MEMORIES-1:0]    bist_request;
  logic                       bist_write;
  logic [8:0]                 bist_address;
  logic [31:0]                bist_write_data;
  logic [NUM_MEMORIES*32-1:0] bist_read_data;

  // HOST
  host u_host (
    .clock                     (clk),
    .reset_n                   (reset_n),
    .spi_clock                 (spi_clock),
    .spi_reset_n               (spi_reset_n),
    .test_mode                 (test_mode),
    .spi_cs_n                  (spi_cs_n),
    .spi_mosi                  (spi_mosi),
    .spi_miso                  (spi_miso),
    .irq                       (irq),
    .reg_write                 (reg_write),
    .reg_address               (reg_address),
    .reg_write_data            (reg_write_data),
    .reg_request_rx_align      (reg_request_rx_align),
    .reg_request_rx_pointer    (reg_request_rx_pointer),
    .reg_request_tx_framer     (reg_request_tx_framer),
    .reg_request_tx_offset     (reg_request_tx_offset),
    .reg_request_tx_sequencer  (reg_request_tx_sequencer),
    .reg_request_mbist         (reg_request_mbist),
    .reg_request_channel       (reg_request_channel),
    .reg_ack_rx_align          (reg_ack_rx_align),
    .reg_ack_rx_pointer        (reg_ack_rx_pointer),
    .reg_ack_tx_framer         (reg_ack_tx_framer),
    .reg_ack_tx_offset         (reg_ack_tx_offset),
    .reg_ack_tx_sequencer      (reg_ack_tx_sequencer),
    .reg_ack_mbist             (reg_ack_mbist),
    .reg_ack_channel           (reg_ack_channel),
    .reg_read_data_rx_align    (reg_read_data_rx_align),
    .reg_read_data_rx_pointer  (reg_read_data_rx_pointer),
    .reg_read_data_tx_framer   (reg_read_data_tx_framer),
    .reg_read_data_tx_offset   (reg_read_data_tx_offset),
    .reg_read_data_tx_sequencer(reg_read_data_tx_sequencer),
    .reg_read_data_mbist       (reg_read_data_mbist),
    .reg_read_data_channel     (reg_read_data_channel),
    .rx_event_los              (rx_event_los),
    .rx_event_lof              (rx_event_lof),
    .rx_event_alarm            (rx_event_alarm),
    .tx_event_dropped          (tx_event_dropped),
    .bist_done_event           (bist_done_event),
    .bist_conflict             (bist_conflict_tx || bist_conflict_channel != '0),
    .pattern_write_conflict    (pattern_write_conflict),
    .capture_done_event        (capture_done_event),
    .soft_reset_rx             (soft_reset_rx),
    .soft_reset_tx             (soft_reset_tx),
    .soft_reset_channel        (soft_reset_channel)
  );

  mbist u_mbist (
    .clock          (clk),
    .reset_n        (reset_n),
    .reg_request    (reg_request_mbist),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (reg_ack_mbist),
    .reg_read_data  (reg_read_data_mbist),
    .bist_read_data (bist_read_data),
    .bist_busy      (bist_busy),
    .bist_enable    (bist_enable),
    .bist_request   (bist_request),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_write_data(bist_write_data),
    .bist_done_event(bist_done_event)
  );

  // RECEIVE
  logic        capture_valid;
  logic [15:0] capture_word;
  logic        monitor_toggle;

  rx_capture u_rx_capture (
    .clock         (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rx_clock      (rx_clock),
    .rx_reset_n    (rx_reset_n),
    .rx_data       (rx_data),
    .soft_reset_rx (soft_reset_rx),
    .word_valid    (capture_valid),
    .word          (capture_word),
    .monitor_toggle(monitor_toggle)
  );

  logic        aligned_valid;
  logic [15:0] aligned_word;
  logic [3:0]  aligned_row;
  logic [6:0]  aligned_sts_column;
  logic [1:0]  aligned_sts_number;
  logic        aligned_group_pair;
  logic        aligned_in_frame;
  logic        descramble_enable;
  logic [31:0] rx_structure;
  logic        rx_los;
  logic        rx_oof;
  logic        rx_lof;

  rx_align u_rx_align (
    .clock             (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .soft_reset_rx     (soft_reset_rx),
    .word_valid        (capture_valid),
    .word              (capture_word),
    .monitor_toggle    (monitor_toggle),
    .reg_request       (reg_request_rx_align),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack_rx_align),
    .reg_read_data     (reg_read_data_rx_align),
    .aligned_valid     (aligned_valid),
    .aligned_word      (aligned_word),
    .aligned_row       (aligned_row),
    .aligned_sts_column(aligned_sts_column),
    .aligned_sts_number(aligned_sts_number),
    .aligned_group_pair(aligned_group_pair),
    .aligned_in_frame  (aligned_in_frame),
    .descramble_enable (descramble_enable),
    .rx_structure      (rx_structure),
    .rx_los            (rx_los),
    .rx_oof            (rx_oof),
    .rx_lof            (rx_lof),
    .rx_event_los      (rx_event_los),
    .rx_event_lof      (rx_event_lof)
  );

  logic        line_valid;
  logic [15:0] line_word;
  logic [3:0]  line_row;
  logic [6:0]  line_sts_column;
  logic [1:0]  line_sts_number;
  logic        line_group_pair;
  logic        line_in_frame;

  rx_descramble u_rx_descramble (
    .clock             (clk),
    .reset_n           (reset_n),
    .soft_reset_rx     (soft_reset_rx),
    .descramble_enable (descramble_enable),
    .aligned_valid     (aligned_valid),
    .aligned_word      (aligned_word),
    .aligned_row       (aligned_row),
    .aligned_sts_column(aligned_sts_column),
    .aligned_sts_number(aligned_sts_number),
    .aligned_group_pair(aligned_group_pair),
    .aligned_in_frame  (aligned_in_frame),
    .line_valid        (line_valid),
    .line_word         (line_word),
    .line_row          (line_row),
    .line_sts_column   (line_sts_column),
    .line_sts_number   (line_sts_number),
    .line_group_pair   (line_group_pair),
    .line_in_frame     (line_in_frame)
  );

  logic [NUM_PATHS-1:0] path_alarm;
  logic [NUM_PATHS-1:0] path_increment;
  logic [NUM_PATHS-1:0] path_decrement;
  logic [NUM_PATHS-1:0] path_new_data;
  logic                 container_valid;
  logic                 container_in_frame;
  logic [1:0]           container_byte;
  logic [7:0]           container_tributary;
  logic [13:0]          container_position;
  logic [13:0]          container_offset;
  logic [1:0]           container_sonet;
  logic [1:0]           container_majority;

  rx_pointer u_rx_pointer (
    .clock              (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .soft_reset_rx      (soft_reset_rx),
    .structure_sonet    (rx_structure[3:0]),
    .line_valid         (line_valid),
    .line_word          (line_word),
    .line_row           (line_row),
    .line_sts_column    (line_sts_column),
    .line_sts_number    (line_sts_number),
    .line_group_pair    (line_group_pair),
    .line_in_frame      (line_in_frame),
    .reg_request        (reg_request_rx_pointer),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_ack            (reg_ack_rx_pointer),
    .reg_read_data      (reg_read_data_rx_pointer),
    .path_alarm         (path_alarm),
    .path_increment     (path_increment),
    .path_decrement     (path_decrement),
    .path_new_data      (path_new_data),
    .rx_event_alarm     (rx_event_alarm),
    .container_valid    (container_valid),
    .container_in_frame (container_in_frame),
    .container_byte     (container_byte),
    .container_tributary(container_tributary),
    .container_position (container_position),
    .container_offset   (container_offset),
    .container_sonet    (container_sonet),
    .container_majority (container_majority)
  );

  logic                         rx_word_valid;
  logic [4*NUM_TRIBUTARIES-1:0] rx_bit_count;

  rx_demap u_rx_demap (
    .clock              (clk),
    .reset_n            (reset_n),
    .soft_reset_rx      (soft_reset_rx),
    .structure_e3       (rx_structure[27:16]),
    .rx_los             (rx_los),
    .path_alarm         (path_alarm),
    .container_valid    (container_valid),
    .container_in_frame (container_in_frame),
    .container_byte     (container_byte),
    .container_tributary(container_tributary),
    .container_position (container_position),
    .container_offset   (container_offset),
    .container_sonet    (container_sonet),
    .container_majority (container_majority),
    .rx_word_valid      (rx_word_valid),
    .rx_bit_count       (rx_bit_count)
  );

  // TRANSMIT
  logic [NUM_PATHS-1:0] offset_increment;
  logic [NUM_PATHS-1:0] offset_decrement;

  tx_offset u_tx_offset (
    .clock           (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .soft_reset_tx   (soft_reset_tx),
    .reg_request     (reg_request_tx_offset),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack_tx_offset),
    .reg_read_data   (reg_read_data_tx_offset),
    .offset_increment(offset_increment),
    .offset_decrement(offset_decrement)
  );

  logic                 frame_start;
  logic [NUM_PATHS-1:0] pattern_request;
  logic [1:0]           pattern_action_high;
  logic [9:0]           pattern_value_high;
  logic [1:0]           pattern_action_low;
  logic [9:0]           pattern_value_low;

  tx_sequencer u_tx_sequencer (
    .clock                 (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .soft_reset_tx         (soft_reset_tx),
    .reg_request           (reg_request_tx_sequencer),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_ack               (reg_ack_tx_sequencer),
    .reg_read_data         (reg_read_data_tx_sequencer),
    .frame_start           (frame_start),
    .bist_busy             (bist_busy[1:0]),
    .bist_enable           (bist_enable[1:0]),
    .bist_request          (bist_request[1:0]),
    .bist_write            (bist_write),
    .bist_address          (bist_address),
    .bist_write_data       (bist_write_data),
    .bist_read_data_high   (bist_read_data[31:0]),
    .bist_read_data_low    (bist_read_data[63:32]),
    .pattern_request       (pattern_request),
    .pattern_action_high   (pattern_action_high),
    .pattern_value_high    (pattern_value_high),
    .pattern_action_low    (pattern_action_low),
    .pattern_value_low     (pattern_value_low),
    .pattern_write_conflict(pattern_write_conflict),
    .bist_conflict_tx      (bist_conflict_tx)
  );

  logic [1:0]  word_phase;
  logic [15:0] framed_word;
  logic        scramble_skip;
  logic        scramble_start;
  logic        scramble_enable;

  tx_framer u_tx_framer (
    .clock              (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .soft_reset_tx      (soft_reset_tx),
    .reg_request        (reg_request_tx_framer),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_ack            (reg_ack_tx_framer),
    .reg_read_data      (reg_read_data_tx_framer),
    .word_phase         (word_phase),
    .offset_increment   (offset_increment),
    .offset_decrement   (offset_decrement),
    .pattern_request    (pattern_request),
    .pattern_action_high(pattern_action_high),
    .pattern_value_high (pattern_value_high),
    .pattern_action_low (pattern_action_low),
    .pattern_value_low  (pattern_value_low),
    .frame_start        (frame_start),
    .framed_word        (framed_word),
    .scramble_skip      (scramble_skip),
    .scramble_start     (scramble_start),
    .scramble_enable    (scramble_enable),
    .tx_event_dropped   (tx_event_dropped)
  );

  logic [15:0] tx_word;

  tx_scramble u_tx_scramble (
    .clock          (clk),
    .reset_n        (reset_n),
    .soft_reset_tx  (soft_reset_tx),
    .scramble_enable(scramble_enable),
    .framed_word    (framed_word),
    .scramble_skip  (scramble_skip),
    .scramble_start (scramble_start),
    .word_phase     (word_phase),
    .tx_clk         (tx_clk),
    .tx_word        (tx_word)
  );

  // ANALYZER CHANNELS
  // The demapper registers the counts at its output and each channel registers its selection at
  // its input, so the long broadcast to the channel bands has a whole cycle.
  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : g_channel
    channel #(
      .INDEX(i)
    ) u_channel (
      .clock             (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .soft_reset        (soft_reset_channel[i]),
      .rx_word_valid     (rx_word_valid),
      .rx_bit_count      (rx_bit_count),
      .rx_los            (rx_los),
      .rx_oof            (rx_oof),
      .rx_lof            (rx_lof),
      .rx_structure      (rx_structure),
      .path_alarm        (path_alarm),
      .path_increment    (path_increment),
      .path_decrement    (path_decrement),
      .path_new_data     (path_new_data),
      .reg_request       (reg_request_channel[i]),
      .reg_write         (reg_write),
      .reg_address       (reg_address),
      .reg_write_data    (reg_write_data),
      .reg_ack           (reg_ack_channel[i]),
      .reg_read_data     (reg_read_data_channel[32*i+:32]),
      .capture_done_event(capture_done_event[i]),
      .bist_conflict     (bist_conflict_channel[i]),
      .bist_busy         (bist_busy[2+i]),
      .bist_enable       (bist_enable[2+i]),
      .bist_request      (bist_request[2+i]),
      .bist_write        (bist_write),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data),
      .bist_read_data    (bist_read_data[32*(2+i)+:32])
    );
  end

  // SCAN OUTPUTS
  // The scan chain ends are stitched to scan_out after placement. Until then the nets are tied low,
  // and synthesis must keep them and the multiplexers in front of the pads.
  logic        scan_select;
  (* keep *) logic [15:0] scan_out;

  assign scan_out = '0;
  assign scan_select = test_mode && scan_en;

  for (genvar i = 0; i < 16; i++) begin : g_scan_output
    scan_mux u_scan_mux (
      .functional (tx_word[i]),
      .scan       (scan_out[i]),
      .select     (scan_select),
      .out        (tx_data[i])
    );
  end

endmodule

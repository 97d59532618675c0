`timescale 1ns / 1ps

module eisack_tb;
  import eisack_model::*;

  // PINS
  logic clk = 0;
  // rst_n starts high, and chip_reset pulls it low before the first clk edge so that every asynchronous
  // reset sees a falling edge. Held low from time zero it gives none, and a four-state simulator would keep
  // the flops unknown.
  logic rst_n = 1;
  wire irq;
  wire rx_clk;
  logic [15:0] rx_data = 0;
  wire tx_clk;
  wire [15:0] tx_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  logic scan_en = 0;
  logic test_mode = 0;

  eisack dut (
    .clk(clk),
    .rst_n(rst_n),
    .irq(irq),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  eisack_spi_host spi (
    .clk(clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // REGISTER MAP
  localparam bit [15:0] CHIP_ID = 16'h0000;
  localparam bit [15:0] SCRATCH = 16'h0001;
  localparam bit [15:0] SOFT_RESET = 16'h0002;
  localparam bit [15:0] IRQ_STATUS = 16'h0003;
  localparam bit [15:0] IRQ_ENABLE = 16'h0004;
  localparam bit [15:0] RX_CONTROL = 16'h0100;
  localparam bit [15:0] RX_STRUCTURE = 16'h0101;
  localparam bit [15:0] RX_STATUS = 16'h0102;
  localparam bit [15:0] RX_STICKY = 16'h0103;
  localparam bit [15:0] RX_FRAMES = 16'h0104;
  localparam bit [15:0] PATH_STATUS = 16'h0110;
  localparam bit [15:0] PATH_EVENTS = 16'h0120;
  localparam bit [15:0] PATH_ALARM = 16'h0130;
  localparam bit [15:0] TX_CONTROL = 16'h0200;
  localparam bit [15:0] TX_STRUCTURE = 16'h0201;
  localparam bit [15:0] TX_DROPPED = 16'h0202;
  localparam bit [15:0] TX_OFFSET = 16'h0210;
  localparam bit [15:0] TX_POINTER = 16'h0220;
  localparam bit [15:0] TX_EVENTS = 16'h0230;
  localparam bit [15:0] SEQ_HIGH = 16'h0240;
  localparam bit [15:0] SEQ_LOW = 16'h0241;
  localparam bit [15:0] SEQ_LOW_MASK = 16'h0242;
  localparam bit [15:0] SEQ_STATUS = 16'h0243;
  localparam bit [15:0] BIST_CONTROL = 16'h0800;
  localparam bit [15:0] BIST_STATUS = 16'h0801;
  localparam bit [15:0] BIST_CYCLES = 16'h0802;
  localparam bit [15:0] PATTERN_HIGH = 16'h1000;
  localparam bit [15:0] PATTERN_LOW = 16'h1100;

  localparam int CH_CONTROL = 'h00;
  localparam int CH_GAINS = 'h01;
  localparam int CH_DECIMATION = 'h02;
  localparam int CH_PRETRIGGER = 'h03;
  localparam int CH_TRIGGER = 'h04;
  localparam int CH_SETTLE = 'h05;
  localparam int CH_STATUS = 'h06;
  localparam int CH_TRIGGER_ADDRESS = 'h07;
  localparam int CH_FREQUENCY = 'h08;
  localparam int CH_PEAK_CLEAR = 'h09;
  localparam int WIDE_MAX = 'h10;
  localparam int WIDE_MIN = 'h11;
  localparam int WIDE_PP = 'h12;
  localparam int HIGH_MAX = 'h13;
  localparam int HIGH_MIN = 'h14;
  localparam int HIGH_PP = 'h15;

  localparam int SOURCE_LOOP = 0;
  localparam int SOURCE_OWN = 1;

  function automatic bit [15:0] channel_register(int i, int offset);
    return 16'h0400 + 16'(i * 'h40 + offset);
  endfunction

  function automatic bit [15:0] capture_address(int i, int address);
    return 16'h2000 + 16'(i * 'h200 + address);
  endfunction

  // RUN STATE
  string test_name = "none";
  real period_ns = 8.5734;
  longint cycle = 0;
  int errors = 0;
  int num_channels = 6;
  longint watchdog_cycles = 2_000_000;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, cycle, $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // CLOCKS
  localparam real SLOW_HALF = 100.0;    // clk inside an SPI frame away from its access
  real clock_half;
  real half_now;                        // the clk half period that has just begun
  longint halves = 0;                   // clk edges so far
  bit clock_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // The half period is kept to whole picoseconds, as the simulator will, so that waits in time stay exact.
    clock_half = real'(longint'(period_ns * 500.0)) / 1000.0;
    period_ns = 2.0 * clock_half;
    half_now = clock_half;
    forever begin
      #(half_now);
      half_now = spi.slow ? SLOW_HALF : clock_half;
      if (clock_run || clk) begin
        halves++;
        clk = ~clk;
      end
    end
  end

  // The test pins change only while clk stands low.
  task automatic set_test_pins(bit mode, bit enable);
    clock_run = 0;
    wait (!clk);
    #(2.0 * period_ns);
    test_mode = mode;
    scan_en = enable;
    #(2.0 * period_ns);
    clock_run = 1;
  endtask

  // WATCHDOG
  initial begin
    longint extra;
    extra = 0;
    @(posedge clk);
    void'($value$plusargs("watchdog_extra=%d", extra));
    while (cycle < watchdog_cycles + extra) wait_until(watchdog_cycles + extra);
    fail($sformatf("watchdog after %0d cycles", cycle));
    finish_run();
  end

  // MODELS
  line_engine own_line;     // the bench's own transmitter
  line_engine rx_model;     // the receiver rules on the words the chip receives
  line_engine tx_check;     // the transmitter rules on tx_data

  initial begin
    own_line = new(line_engine::ROLE_BUILD, "own line");
    rx_model = new(line_engine::ROLE_RECEIVE, "receive model");
    tx_check = new(line_engine::ROLE_CHECK, "transmit check");
    tx_check.log_decisions = 1;
    own_line.keep_events = 1;
    for (int p = 0; p < PATHS; p++) own_line.ptr[p] = 0;
  end

  // LINE STATE
  longint rx_words = 0;
  longint rx_word_cycle[$];
  transmit_predictor predictor = new();
  bit predict_on = 0;

  // PATH HISTORIES
  // Register values that the chip updates a few words after the model are compared with every value that
  // the model held in a window of words around the access.
  value_history path_status_history[PATHS];
  value_history path_events_history[PATHS];
  value_history tx_events_history[PATHS];

  initial begin
    for (int p = 0; p < PATHS; p++) begin
      path_status_history[p] = new();
      path_events_history[p] = new();
      tx_events_history[p] = new();
      path_status_history[p].set(0, 0);
      path_events_history[p].set(0, 0);
      tx_events_history[p].set(0, 0);
    end
  end

  function automatic longint path_status_value(int p);
    longint pointer = rx_model.state[p] == STATE_NORM ? rx_model.accepted[p] : 0;
    return (longint'(rx_model.state[p]) << 12) | pointer;
  endfunction

  function automatic longint path_events_value(int p);
    return (longint'(rx_model.count_ndf[p]) << 16) | (longint'(rx_model.count_dec[p]) << 8) | rx_model.count_inc[p];
  endfunction

  function automatic void update_path_history();
    for (int p = 0; p < PATHS; p++) begin
      path_status_history[p].set(rx_words, path_status_value(p));
      path_events_history[p].set(rx_words, path_events_value(p));
    end
  endfunction

  // RECEIVE LINE SOURCE
  // The own line runs on a clock of three clk periods, scaled by rx_ppm and delayed by rx_phase_ns. Words
  // change on the falling edge of rx_clk. The own line and the loop are both shifted by bit_offset, as a
  // deserializer would shift them.
  int source_mode = SOURCE_OWN;
  bit rx_clock_run = 1;
  bit own_line_run = 0;
  bit own_line_armed = 0;        // the own line starts when the chip reset ends
  real rx_ppm = 0.0;
  real rx_phase_ns = 3.1;
  int bit_offset = 0;
  logic rx_clk_own = 0;
  logic rx_clk_loop = 0;
  bit [15:0] own_previous = 0;
  longint rx_frame_start_cycle = 0;   // cycle of the first word of the own line's frame
  bit record_counts = 0;
  count_record records[TRIBUTARIES];
  initial for (int t = 0; t < TRIBUTARIES; t++) records[t] = new();
  bit rx_model_on = 1;

  assign rx_clk = source_mode == SOURCE_LOOP ? rx_clk_loop : rx_clk_own;

  function automatic void receive_word(bit [15:0] word);
    rx_words++;
    rx_word_cycle.push_back(cycle);
    if (!rx_model_on) return;
    rx_model.stamp = cycle;
    rx_model.take_word(word);
    if (record_counts) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        records[t].add(rx_words - 1, 8'(rx_model.word_bits[t]) | (rx_model.word_hold[t] ? 8'h80 : 8'h00));
      end
    end
    if (rx_model.changed) begin
      rx_model.changed = 0;
      update_path_history();
    end
  endfunction

  function automatic void next_own_word();
    bit [15:0] word;
    bit [31:0] pair;
    if (!own_line_run) return;
    own_line.stamp = cycle;
    // The frame start is taken in the process that moves the line. A block of its own on the same clk edge
    // would race this one, and the two simulators order such blocks differently.
    if (own_line.row == 0 && own_line.column == 0) rx_frame_start_cycle = cycle;
    word = own_line.build_word();
    pair = {own_previous, word};
    rx_data = bit_offset == 0 ? word : 16'(pair >> bit_offset);
    own_previous = word;
    receive_word(word);
  endfunction

  // Locked to clk, rx_clk rises on a falling clk edge and falls 1.5 cycles later, so the line adds no time
  // steps of its own to the simulation. The block waits for edges because Verilator runs an always @(clk)
  // once at time zero, where it raised rx_clk before the first clk edge.
  int own_phase = 0;
  always @(posedge clk or negedge clk) begin
    if (source_mode == SOURCE_OWN && rx_ppm == 0.0) begin
      if (clk) own_phase = own_phase == 2 ? 0 : own_phase + 1;
      if (!rx_clock_run) rx_clk_own = 0;
      else if (!clk && own_phase == 0) rx_clk_own = 1;
      else if (clk && own_phase == 2 && rx_clk_own) begin
        rx_clk_own = 0;
        next_own_word();
      end
    end
  end

  // Off frequency, the own line keeps its edges 3 (1 + rx_ppm) clk half periods apart, placed within the half
  // period that holds them, so that it stays in step with clk where clk runs slow in an SPI frame.
  initial begin
    real edge_at;
    wait (rx_ppm != 0.0);
    @(clk);
    edge_at = real'(halves) + rx_phase_ns / clock_half;
    forever begin
      edge_at = edge_at + 3.0 * (1.0 + rx_ppm * 1.0e-6);
      while (edge_at >= real'(halves) + 1.0) @(clk);
      if (edge_at > real'(halves)) #((edge_at - real'(halves)) * half_now);
      if (source_mode == SOURCE_OWN && rx_clock_run) begin
        rx_clk_own = ~rx_clk_own;
        if (!rx_clk_own) next_own_word();
      end else begin
        rx_clk_own = 0;
      end
    end
  end

  // Words received up to a clk cycle.
  function automatic longint words_before(longint c);
    int low = 0;
    int high = rx_word_cycle.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (rx_word_cycle[middle] < c) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // TRANSMIT MONITOR
  bit tx_synced = 0;
  bit [15:0] tx_history[12];
  longint tx_words = 0;
  longint tx_word_at[$];
  bit tx_expect_restart = 0;
  int tx_zero_words = 0;
  longint tx_restart_cycle = 0;
  bit loop_impair = 0;
  bit [15:0] loop_previous = 0;
  bit [15:0] impair_word[PATHS];
  bit impair_on[PATHS];
  longint tx_frame_starts[$];

  function automatic void tx_resync(longint c);
    tx_check.reset_all();
    tx_check.row = 0;
    tx_check.column = 0;
    tx_check.word_count = 0;
  endfunction

  // The board captures on the rising edge of tx_clk. The word is taken at the next clk edge instead, before
  // it changes there, which spares the simulator a wake-up on tx_clk.
  always @(posedge clk) begin
    bit [15:0] word;
    bit [15:0] received;
    bit [31:0] pair;
    bit sync_word;
    if (tx_clk === 1'b1) begin
      sync_word = 0;
      word = tx_data;
      tx_words++;
      tx_word_at.push_back(cycle);
      received = word;
      if (tx_expect_restart) begin
        if (word == 16'h0000) begin
          tx_zero_words++;
        end else if (tx_zero_words > 0) begin
          tx_expect_restart = 0;
          tx_restart_cycle = cycle;
          if (word != 16'hF6F6) fail($sformatf("first word after the transmit reset is %04x", word));
          tx_resync(cycle);
          tx_synced = 1;
        end
      end
      if (!tx_synced) begin
        for (int i = 0; i < 11; i++) tx_history[i] = tx_history[i + 1];
        tx_history[11] = word;
        if (tx_history[0] == 16'hF6F6 && tx_history[5] == 16'hF6F6 && tx_history[6] == 16'h2828 &&
            tx_history[11] == 16'h2828) begin
          tx_synced = 1;
          sync_word = 1;
          tx_check.row = 0;
          tx_check.column = 24;
          tx_frame_starts.push_back(cycle - 33);
          if (source_mode == SOURCE_LOOP) begin
            rx_model.row = 0;
            rx_model.column = 24;
          end
        end
      end else if (!tx_expect_restart || tx_zero_words == 0 || word != 0) begin
        if (tx_check.row == 0 && tx_check.column == 0) begin
          tx_frame_starts.push_back(cycle);
          if (predict_on) predictor.frame_start(cycle);
        end
        tx_check.stamp = cycle;
        tx_check.take_word(word);
        if (tx_check.restarted != 0) begin
          for (int p = 0; p < PATHS; p++) if (tx_check.restarted[p]) predictor.restart_path(p);
          tx_check.restarted = 0;
        end
        compare_decisions();
        if (loop_impair) received = impaired(word);
      end
      if (source_mode == SOURCE_LOOP) begin
        pair = {loop_previous, received};
        rx_data = bit_offset == 0 ? received : 16'(pair >> bit_offset);
        loop_previous = received;
        if (tx_synced && !sync_word) receive_word(received);
      end
    end
  end

  // The looped rx_clk follows tx_clk by 1.5 cycles, on falling clk edges.
  logic tx_clk_seen = 0;
  always @(negedge clk) begin
    rx_clk_loop <= tx_clk_seen;
    tx_clk_seen <= tx_clk;
  end

  // TRANSMIT PREDICTION
  int predictions = 0;
  int predictions_uncertain = 0;
  int predicted_actions = 0;

  function automatic void compare_decisions();
    while (tx_check.decisions.size() > 0) begin
      path_event d = tx_check.decisions.pop_front();
      int value;
      bit uncertain;
      int a;
      if (!predict_on) continue;
      a = predictor.decide(d.stamp, d.path, d.path_frame, value, uncertain);
      predictions++;
      if (a != ACT_NONE) predicted_actions++;
      if (!predictor.settle(d.path, d.path_frame, a, value, d.kind, d.value)) begin
        if (uncertain) predictions_uncertain++;
        else fail($sformatf("path %0d sent %s %0d in its frame %0d, the arbiter rules give %s %0d", d.path,
                            action_name(d.kind), d.value, d.path_frame, action_name(a), value));
      end
    end
  endfunction

  // Replaces the pointer words of selected paths in the looped line.
  function automatic bit [15:0] impaired(bit [15:0] word);
    bit [15:0] result = word;
    for (int k = 0; k < 2; k++) begin
      int p = tx_check.last_pointer_path[k];
      int which = tx_check.last_pointer_byte[k];
      if (which != 0 && impair_on[p]) begin
        int position = tx_check.last_byte_position[k];
        byte unsigned plain = which == 1 ? impair_word[p][15:8] : impair_word[p][7:0];
        byte unsigned sent = plain ^ scrambler_table::mask[position];
        if (k == 0) result[15:8] = sent;
        else result[7:0] = sent;
      end
    end
    return result;
  endfunction

  // TRANSMIT CLOCK AND LAUNCH
  // Every tx_clk period is exactly three clk cycles with one high cycle, and tx_data changes only at the clk
  // edge where tx_clk falls, which is the two-cycle relation that the output constraints assume. The checks
  // start three cycles after the first tx_clk of a chip reset.
  int tx_clk_age = 0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) tx_clk_age <= 0;
    else if (tx_clk || tx_clk_age > 0) tx_clk_age <= tx_clk_age < 8 ? tx_clk_age + 1 : 8;
  end
  wire tx_checks_armed = tx_clk_age >= 4;

  property tx_clock_period;
    @(posedge clk) disable iff (!tx_checks_armed) tx_clk == $past(tx_clk, 3);
  endproperty

  property tx_clock_single;
    @(posedge clk) disable iff (!tx_checks_armed) tx_clk |-> !$past(tx_clk, 1) && !$past(tx_clk, 2);
  endproperty

  property tx_launch_cycle;
    @(posedge clk) disable iff (!rst_n) $changed(tx_data) |-> $past(tx_clk);
  endproperty

  property tx_quiet_in_reset;
    @(posedge clk) !rst_n |-> !tx_clk && tx_data == 16'h0000;
  endproperty

  assert property (tx_clock_period) else fail("tx_clk period is not three clk cycles");
  assert property (tx_clock_single) else fail("tx_clk high for more than one clk cycle in three");
  assert property (tx_launch_cycle) else fail("tx_data changed outside the launch cycle");
  assert property (tx_quiet_in_reset) else fail("tx_clk or tx_data active in chip reset");

  // The clock must start again after reset.
  longint last_tx_clk_cycle = 0;
  always @(posedge clk) if (tx_clk === 1'b1) last_tx_clk_cycle = cycle;
  int rst_seen_high = 0;
  always @(posedge clk) rst_seen_high <= rst_n ? rst_seen_high + 1 : 0;
  always @(posedge clk) begin
    if (rst_n && rst_seen_high > 20 && cycle - last_tx_clk_cycle > 3 && last_tx_clk_cycle > 0)
      fail("tx_clk stopped");
  end

  // Transmit events counted from the line, as TX_EVENTS would count them.
  int tx_count_inc[PATHS];
  int tx_count_dec[PATHS];
  int tx_count_ndf[PATHS];
  int tx_event_index = 0;

  always @(posedge clk) begin
    path_event e;
    while (tx_event_index < tx_check.events.size()) begin
      e = tx_check.events[tx_event_index];
      tx_event_index++;
      if (e.kind == ACT_INC) tx_count_inc[e.path] = tx_count_inc[e.path] == 255 ? 255 : tx_count_inc[e.path] + 1;
      if (e.kind == ACT_DEC) tx_count_dec[e.path] = tx_count_dec[e.path] == 255 ? 255 : tx_count_dec[e.path] + 1;
      if (e.kind == ACT_NEW) tx_count_ndf[e.path] = tx_count_ndf[e.path] == 255 ? 255 : tx_count_ndf[e.path] + 1;
      tx_events_history[e.path].set(e.stamp, tx_events_value(e.path));
    end
  end

  function automatic longint tx_events_value(int p);
    return (longint'(tx_count_ndf[p]) << 16) | (longint'(tx_count_dec[p]) << 8) | tx_count_inc[p];
  endfunction

  function automatic void clear_tx_counts(int p, longint c);
    tx_count_inc[p] = 0;
    tx_count_dec[p] = 0;
    tx_count_ndf[p] = 0;
    tx_events_history[p].set(c, 0);
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    spi.write(address, data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    spi.read(address, data);
  endtask

  task automatic reg_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    spi.read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %08x at %04x, expected %08x (mask %08x)", what, data, address, expected, mask));
  endtask

  task automatic wait_cycles(longint n);
    wait_until(cycle + n);
  endtask

  // Long waits jump in time, which costs the simulator less than waking at every edge.
  task automatic wait_until(longint c);
    if (c - cycle > 4) #((real'(c - cycle) - 2.5) * period_ns);
    while (cycle < c) @(posedge clk);
  endtask

  // Received words that the chip may have taken by the access of the last SPI frame.
  function automatic longint access_word();
    return words_before(spi.issue_cycle + 4);
  endfunction

  // Checks PATH_STATUS and PATH_EVENTS of a path against the receive model.
  task automatic check_path(int p, bit events);
    bit [31:0] data;
    longint w;
    reg_read(PATH_STATUS + 16'(p), data);
    w = access_word();
    if (!path_status_history[p].holds(w - 48, w + 2, {data[13:12] == STATE_NORM ? data[13:0] : {data[13:12], 12'h0}}))
      fail($sformatf("PATH_STATUS[%0d] is %08x, model state %0d pointer %0d", p, data, rx_model.state[p],
                     rx_model.accepted[p]));
    if (!events) return;
    reg_read(PATH_EVENTS + 16'(p), data);
    w = access_word();
    if (!path_events_history[p].holds(w - 48, w + 2, data[23:0]))
      fail($sformatf("PATH_EVENTS[%0d] is %06x, model %06x", p, data[23:0], path_events_value(p)));
  endtask

  task automatic check_tx_events(int p);
    bit [31:0] data;
    longint c;
    reg_read(TX_EVENTS + 16'(p), data);
    c = spi.issue_cycle;
    if (!tx_events_history[p].holds(c - 8, c + 400, data[23:0]))
      fail($sformatf("TX_EVENTS[%0d] is %06x, line shows %06x", p, data[23:0], tx_events_value(p)));
  endtask

  // CHIP RESET
  task automatic chip_reset(int low_cycles);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(low_cycles);
    tx_synced = 0;
    tx_check.sonet = 0;
    tx_check.sonet_next = 0;
    tx_check.e3 = 0;
    tx_check.e3_next = 0;
    tx_check.reset_all();
    #(period_ns * 0.4);
    rst_n = 1;
    if (own_line_armed) begin
      own_line_armed = 0;
      own_line_run = 1;
    end
    #(1000.0);
  endtask

  task automatic read_chip_id();
    bit [31:0] data;
    reg_read(CHIP_ID, data);
    if (data[31:16] != 16'h5A01 || data[7:0] < 5 || data[7:0] > 7) fail($sformatf("CHIP_ID reads %08x", data));
    else num_channels = data[7:0];
  endtask

  // Sets both structures, as the model does at the next frame start.
  task automatic set_structure(bit [3:0] sonet, bit [11:0] e3);
    reg_write(TX_STRUCTURE, {4'h0, e3, 12'h0, sonet});
    reg_write(RX_STRUCTURE, {4'h0, e3, 12'h0, sonet});
  endtask

  task automatic wait_in_frame(longint limit, string what);
    bit [31:0] data;
    longint stop = cycle + limit;
    do begin
      reg_read(RX_STATUS, data);
    end while (data[1] && cycle < stop);
    if (data[1]) fail($sformatf("%s: receiver not in frame after %0d cycles", what, limit));
    else if (data[19:16] != bit_offset)
      fail($sformatf("%s: RX_STATUS offset %0d for a line at offset %0d", what, data[19:16], bit_offset));
  endtask

  // Polls a channel until it is neither held nor settling, that is until its paths are acquired.
  task automatic wait_capturing(int i, longint limit, string what);
    bit [31:0] data;
    longint stop = cycle + limit;
    do begin
      channel_read(i, CH_STATUS, data);
    end while (data[1:0] != 2'b00 && cycle < stop);
    if (data[1:0] != 2'b00) fail($sformatf("%s: channel %0d still held or settling after %0d cycles", what, i, limit));
  endtask

  // RUN END
  task automatic finish_run();
    int model_errors = tx_check.errors + tx_check.prbs_errors() + own_line.errors + spi.miso_errors;
    if (tx_check.prbs_errors() != 0) fail($sformatf("transmit PRBS errors %0d", tx_check.prbs_errors()));
    if (spi.miso_errors != 0) fail($sformatf("spi_miso not low outside read data %0d times", spi.miso_errors));
    note($sformatf("cycles %0d, transmit words %0d, received words %0d", cycle, tx_words, rx_words));
    if ($test$plusargs("debug")) for (int k = 0; k < 3; k++)
      note($sformatf("record %0d: base %0d size %0d", k, records[k].base, records[k].word_bits.size()));
    if (errors == 0 && model_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, %0d line errors", test_name, errors, model_errors);
    $finish;
  endtask

  // COMMON SETUP
  int los_tributaries[2] = '{0, 9};
  bit [3:0] los_sonet = 4'b1000;
  bit [11:0] los_e3 = 12'h200;
  localparam int LOS_SETTLE = 128;
  localparam longint WRITE_DELAY = 30;   // cycles from a write's last SPI edge to its effect, for the models

  // The bench's own line, with every pointer at 0 so that the receiver takes it without acquisition.
  task automatic start_own_line(bit [3:0] sonet, bit [11:0] e3);
    source_mode = SOURCE_OWN;
    own_line.sonet = sonet;
    own_line.sonet_next = sonet;
    own_line.e3 = e3;
    own_line.e3_next = e3;
    rx_model.sonet = sonet;
    rx_model.sonet_next = sonet;
    rx_model.e3 = e3;
    rx_model.e3_next = e3;
    own_line.reset_all();
    rx_model.reset_all();
    for (int p = 0; p < PATHS; p++) own_line.ptr[p] = 0;
    own_line_armed = 1;
  endtask

  task automatic set_tx_model_structure(bit [3:0] sonet, bit [11:0] e3);
    tx_check.sonet_next = sonet;
    tx_check.e3_next = e3;
  endtask

  task automatic set_rx_model_structure(bit [3:0] sonet, bit [11:0] e3);
    rx_model.sonet_next = sonet;
    rx_model.e3_next = e3;
  endtask

  // Cycle at which the next transmit frame starts at the pins.
  function automatic longint next_tx_frame_start();
    longint f;
    if (tx_frame_starts.size() == 0) return cycle;
    f = tx_frame_starts[$];
    while (f <= cycle) f += FRAME_CYCLES;
    return f;
  endfunction

  // Waits until a write started now cannot take effect near a transmit frame start.
  task automatic clear_of_tx_frame_start(longint span);
    longint f = next_tx_frame_start();
    if (f - cycle < span + 400) wait_until(f + 400);
  endtask

  // Waits for a transmit frame position, given in cycles after the frame start.
  task automatic wait_tx_position(longint offset);
    longint f = next_tx_frame_start();
    if (f - FRAME_CYCLES + offset > cycle) wait_until(f - FRAME_CYCLES + offset);
    else wait_until(f + offset);
  endtask

  // Waits for a position of the own line, in cycles after its frame start.
  task automatic wait_rx_position(longint offset);
    longint f = rx_frame_start_cycle + FRAME_CYCLES;
    while (f - FRAME_CYCLES + offset <= cycle) f += FRAME_CYCLES;
    wait_until(f - FRAME_CYCLES + offset);
  endtask

  task automatic channel_write(int i, int offset, bit [31:0] data);
    reg_write(channel_register(i, offset), data);
  endtask

  task automatic channel_read(int i, int offset, output bit [31:0] data);
    reg_read(channel_register(i, offset), data);
  endtask

  function automatic bit [31:0] channel_control(bit enable, int tributary, int source, bit one_shot, bit arm);
    return {23'h0, arm, one_shot, 2'(source), 4'(tributary), enable};
  endfunction

  task automatic write_offset(int p, int o);
    reg_write(TX_OFFSET + 16'(p), o);
    predictor.set_offset(spi.issue_cycle + WRITE_DELAY, p, o);
  endtask

  task automatic write_pointer(int p, int value);
    bit sonet_group = tx_check.sonet[path_group(p)];
    reg_write(TX_POINTER + 16'(p), value);
    predictor.host_pointer(spi.issue_cycle + WRITE_DELAY, p, value, path_maximum(p, sonet_group));
  endtask

  task automatic write_entry(int engine, int index, bit [31:0] entry);
    reg_write((engine == 0 ? PATTERN_HIGH : PATTERN_LOW) + 16'(index), entry);
    predictor.entries[engine][index] = entry;
  endtask

  function automatic bit [31:0] entry_word(int a, int wait_frames, int value);
    return {2'(a), 14'(wait_frames), 6'h0, 10'(value)};
  endfunction

  task automatic start_engine(int engine, int first, int last, bit [15:0] mask);
    clear_of_tx_frame_start(800);
    if (engine == 0) reg_write(SEQ_HIGH, {4'h0, mask[3:0], 8'(last), 8'(first), 7'h0, 1'b1});
    else begin
      reg_write(SEQ_LOW_MASK, {20'h0, mask[15:4]});
      clear_of_tx_frame_start(800);
      reg_write(SEQ_LOW, {8'h0, 8'(last), 8'(first), 7'h0, 1'b1});
    end
    predictor.set_engine(spi.issue_cycle + WRITE_DELAY, engine, 1, first, last, mask);
  endtask

  task automatic stop_engine(int engine);
    clear_of_tx_frame_start(800);
    reg_write(engine == 0 ? SEQ_HIGH : SEQ_LOW, 0);
    predictor.set_engine(spi.issue_cycle + WRITE_DELAY, engine, 0, 0, 0, 0);
  endtask

  // Event counters are compared as changes from a baseline, since the chip and the model may have
  // counted different acquisition events.
  bit [31:0] events_base_chip[PATHS];
  longint events_base_model[PATHS];

  bit [15:0] event_paths = 16'hFFFF;

  task automatic events_baseline();
    bit [31:0] data;
    longint w;
    for (int p = 0; p < PATHS; p++) begin
      if (!event_paths[p]) continue;
      reg_read(PATH_EVENTS + 16'(p), data);
      w = access_word();
      events_base_chip[p] = data;
      events_base_model[p] = -1;
      for (int i = 0; i < path_events_history[p].at.size(); i++) begin
        if (path_events_history[p].holds(w - 48, w + 2, data[23:0])) events_base_model[p] = data[23:0];
      end
      if (events_base_model[p] < 0) begin
        // The chip counted something that the model did not see, such as an acquisition event.
        events_base_model[p] = path_events_history[p].latest();
      end
    end
  endtask

  task automatic check_events_since_baseline();
    bit [31:0] data;
    longint w;
    for (int p = 0; p < PATHS; p++) begin
      longint chip_change;
      if (!event_paths[p]) continue;
      reg_read(PATH_EVENTS + 16'(p), data);
      w = access_word();
      chip_change = longint'(data[23:0]) - longint'(events_base_chip[p][23:0]);
      if (!path_events_history[p].holds(w - 48, w + 2, events_base_model[p] + chip_change))
        fail($sformatf("PATH_EVENTS[%0d] moved from %06x to %06x, the model from %06x to %06x", p,
                       events_base_chip[p][23:0], data[23:0], events_base_model[p], path_events_value(p)));
    end
  endtask

  // A write whose last SPI edge falls in a given clk cycle.
  task automatic write_at(longint issue, bit [15:0] address, bit [31:0] data);
    longint lead_cycles = longint'($floor((0.3 * period_ns + 5550.0) / period_ns));
    wait_until(issue - lead_cycles - 1);
    #(0.3 * period_ns);
    spi.timed = 1;
    spi.write(address, data);
    if (spi.issue_cycle != issue) note($sformatf("write landed in cycle %0d for %0d", spi.issue_cycle, issue));
  endtask

  // A read whose access edge falls in a given clk cycle, or a given fraction of cycles after it.
  task automatic read_at(longint issue, bit [15:0] address, output bit [31:0] data);
    read_at_fraction(issue, 0.0, address, data);
  endtask

  task automatic read_at_fraction(longint issue, real offset, bit [15:0] address, output bit [31:0] data);
    longint whole = longint'($floor(offset));
    real part = offset - real'(whole);
    longint lead_cycles = longint'($floor((0.3 * period_ns + 2350.0) / period_ns));
    wait_until(issue + whole - lead_cycles - 1);
    #((0.3 + part) * period_ns);
    if ($test$plusargs("debug")) note($sformatf("read_at %0d lead %0d", issue, lead_cycles));
    spi.timed = 1;
    spi.read(address, data);
    if ($test$plusargs("debug")) note($sformatf("read_at issued %0d", spi.issue_cycle));
  endtask

  // POWER VIRUS
  // Transmit looped to receive, every accumulator at full offset, both engines on the densest pattern, every
  // channel capturing every sample. Throughput is measured in a window of exactly four frame times.
  task automatic run_virus();
    bit [31:0] data;
    bit [11:0] e3 = 12'hA5A;
    bit [31:0] status[MAX_CHANNELS];
    bit all_capturing;
    longint c1, c2, f1, f2;
    longint first_word, last_word, words_counted;
    real rx_rate, tx_rate;
    realtime capture_all;
    int tributary[MAX_CHANNELS];

    watchdog_cycles = 220_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 9;
    predict_on = 1;
    spi.stretch = 1;
    chip_reset(16);
    read_chip_id();

    // STRUCTURE AND POINTERS
    set_structure(4'h0, e3);
    set_tx_model_structure(4'h0, e3);
    set_rx_model_structure(4'h0, e3);
    for (int p = 0; p < 4; p++) write_pointer(p, 0);

    // DENSEST PATTERNS AND FULL OFFSETS
    write_entry(0, 0, entry_word(ACT_INC, 4, 0));
    write_entry(1, 0, entry_word(ACT_DEC, 4, 0));
    for (int p = 0; p < PATHS; p++) write_offset(p, (p % 3 == 0) ? -73644 : 73644);
    start_engine(0, 0, 0, 16'h000F);
    start_engine(1, 0, 0, 16'hFFF0);

    // CHANNELS
    for (int i = 0; i < num_channels; i++) begin
      tributary[i] = (i * 5 + 1) % 12;
      channel_write(i, CH_SETTLE, 16);
      channel_write(i, CH_GAINS, 32'h0000_1309);
      channel_write(i, CH_CONTROL, channel_control(1, tributary[i], i % 4, 0, 0));
    end

    // Every channel capturing.
    do begin
      all_capturing = 1;
      for (int i = 0; i < num_channels; i++) begin
        channel_read(i, CH_STATUS, status[i]);
        if (status[i][2:0] != 3'b100) all_capturing = 0;
      end
    end while (!all_capturing && cycle < 150_000);
    if (!all_capturing) fail("not every channel is capturing");
    spi.stretch = 0;
    @(posedge clk);
    capture_all = $realtime;
    $display("FIGURE capture_all_ns %0d", longint'(capture_all));

    // THROUGHPUT WINDOW
    event_paths = 16'b0010_0001_0011_0011;
    reg_write(RX_STICKY, 32'h7);
    reg_write(PATH_ALARM, 32'hFFFF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    events_baseline();
    reg_read(RX_FRAMES, data);
    c1 = spi.issue_cycle;
    f1 = data;
    // The event and path checks run at the end of the window, ahead of its closing read.
    wait_until(c1 + 4 * FRAME_CYCLES - 18000);
    for (int p = 0; p < PATHS; p++) if (event_paths[p]) check_tx_events(p);
    check_events_since_baseline();
    for (int p = 0; p < PATHS; p++) if (event_paths[p]) check_path(p, 0);
    check_dropped();
    read_at(c1 + 4 * FRAME_CYCLES, RX_FRAMES, data);
    c2 = spi.issue_cycle;
    if (c2 - c1 != 4 * FRAME_CYCLES) fail($sformatf("throughput window of %0d cycles", c2 - c1));
    f2 = data;
    words_counted = 0;
    first_word = 0;
    last_word = 0;
    foreach (tx_word_at[k]) begin
      if (tx_word_at[k] >= c1 && tx_word_at[k] < c2) begin
        if (words_counted == 0) first_word = tx_word_at[k];
        last_word = tx_word_at[k];
        words_counted++;
      end
    end
    if (f2 <= f1) fail($sformatf("RX_FRAMES did not advance (%0d to %0d)", f1, f2));
    else begin
      rx_rate = real'(c2 - c1) / (real'(f2 - f1) * FRAME_WORDS);
      $display("FIGURE rx_cycles_per_word %0.4f", rx_rate);
      if (rx_rate > 3.0) fail($sformatf("receive takes %0.4f cycles a word", rx_rate));
    end
    tx_rate = real'(last_word - first_word) / real'(words_counted - 1);
    $display("FIGURE tx_cycles_per_word %0.4f", tx_rate);
    if (tx_rate > 3.0) fail($sformatf("transmit takes %0.4f cycles a word", tx_rate));
    note($sformatf("window: %0d cycles, %0d frames received, %0d words sent", c2 - c1, f2 - f1, words_counted));

    // STILL CAPTURING
    for (int i = 0; i < num_channels; i++) begin
      channel_read(i, CH_STATUS, data);
      if (data[2:0] != 3'b100) fail($sformatf("channel %0d stopped capturing, CH_STATUS %08x", i, data));
      if (data[24:16] == status[i][24:16]) fail($sformatf("channel %0d write address stands at %0d", i, data[24:16]));
    end

    // LINE AND EVENTS
    reg_check(RX_STICKY, 0, 32'h7, "RX_STICKY in the window");
    reg_check(PATH_ALARM, 0, 32'hFFFF, "PATH_ALARM in the window");
    reg_check(RX_STATUS, 32'h90000, 32'hF0007, "RX_STATUS");
    if (predicted_actions == 0) fail("no pointer action was sent");
    note($sformatf("decisions compared %0d, actions %0d, uncertain %0d, on the other NDF reading %0d", predictions,
                   predicted_actions, predictions_uncertain, predictor.other_reading_used));
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic check_dropped();
    bit [31:0] data;
    bit [15:0] expected = 0;
    for (int p = 0; p < PATHS; p++) expected[p] = predictor.arbiter[p].dropped;
    reg_read(TX_DROPPED, data);
    if (data[15:0] != expected)
      fail($sformatf("TX_DROPPED is %04x, the arbiter rules give %04x", data[15:0], expected));
  endtask

  // MEMORY BIST
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  bit irq_level = 0;
  always @(posedge clk) begin
    if (irq === 1'b1 && irq_level == 0) irq_rise_cycle = cycle;
    if (irq === 1'b0 && irq_level == 1) irq_fall_cycle = cycle;
    irq_level = irq === 1'b1;
  end

  task automatic bist_wait(longint limit, output bit [31:0] status);
    longint stop = cycle + limit;
    do reg_read(BIST_STATUS, status);
    while (!status[1] && cycle < stop);
    if (!status[1]) fail("BIST not done");
  endtask

  task automatic run_bist();
    bit [31:0] data;
    bit [31:0] status;
    int memories;
    bit [15:0] all;
    longint start_issue;
    longint done_delay;
    longint clear_delay;

    watchdog_cycles = 130_000;
    own_line_run = 0;
    spi.stretch = 1;
    chip_reset(16);
    read_chip_id();
    memories = 2 + num_channels;
    all = 16'((1 << memories) - 1);

    // Contents that a run overwrites.
    reg_write(PATTERN_HIGH + 16'd5, 32'hA5A5_0001);
    reg_write(PATTERN_LOW + 16'd200, 32'h5A5A_0002);
    reg_check(PATTERN_HIGH + 16'd5, 32'hA5A5_0001, '1, "pattern memory before BIST");
    reg_check(PATTERN_LOW + 16'd200, 32'h5A5A_0002, '1, "pattern memory before BIST");
    reg_write(IRQ_ENABLE, 32'h10);

    // ONE MEMORY
    reg_write(BIST_CONTROL, {16'h0, 8'h01, 7'h0, 1'b1});
    start_issue = spi.issue_cycle;
    reg_check(BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS while busy");
    reg_check(BIST_CONTROL, 32'h0100, 32'hFFFF, "BIST_CONTROL start reads 0");
    bist_wait(12_000, status);
    if (status[15:8] != 0 || status[0]) fail($sformatf("BIST_STATUS %08x after a run of memory 0", status));
    reg_check(PATTERN_HIGH + 16'd5, 0, '1, "high pattern memory after its BIST");
    reg_check(PATTERN_LOW + 16'd200, 32'h5A5A_0002, '1, "low pattern memory outside the mask");
    reg_check(IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS BIST done");
    if (irq !== 1'b1) fail("irq low with BIST done enabled");
    done_delay = irq_rise_cycle - start_issue;

    // The clear, and its delay to the irq pin.
    reg_write(IRQ_STATUS, 32'h10);
    clear_delay = 0;
    wait_cycles(60);
    if (irq !== 1'b0) fail("irq high after BIST done was cleared");
    else clear_delay = irq_fall_cycle - spi.issue_cycle;

    // EVERY MEMORY
    reg_write(BIST_CONTROL, {16'h0, all[7:0], 7'h0, 1'b1});
    start_issue = spi.issue_cycle;
    // A start while busy is ignored.
    reg_write(BIST_CONTROL, {16'h0, all[7:0], 7'h0, 1'b1});
    bist_wait(12_000, status);
    if (status[15:8] != 0) fail($sformatf("BIST fails on a fault-free chip, BIST_STATUS %08x", status));
    if (irq_rise_cycle - start_issue != done_delay)
      fail($sformatf("BIST done after %0d cycles, %0d for one memory", irq_rise_cycle - start_issue, done_delay));
    reg_read(BIST_CYCLES, data);
    note($sformatf("BIST_CYCLES %0d, done on irq %0d cycles after the start", data, done_delay));
    if (data < march_accesses(512) || data > 6000) fail($sformatf("BIST_CYCLES %0d for a 512-word March C-", data));
    reg_check(PATTERN_LOW + 16'd200, 0, '1, "low pattern memory after BIST");
    for (int i = 0; i < num_channels; i++) reg_check(capture_address(i, 511 - i), 0, '1, "capture memory after BIST");

    // A status bit set by the hardware in the cycle of its clear stays set. The clear is swept over the
    // done cycle; in every trial the event must show, either as an irq pulse before the clear or as a bit
    // that reads 1 after it.
    reg_write(IRQ_STATUS, 32'h10);
    for (int k = -2; k <= 2; k++) begin
      longint target;
      bit pulse;
      reg_write(BIST_CONTROL, {16'h0, all[7:0], 7'h0, 1'b1});
      start_issue = spi.issue_cycle;
      target = start_issue + done_delay - clear_delay + k;
      write_at(target, IRQ_STATUS, 32'h10);
      pulse = irq_rise_cycle > start_issue && irq_rise_cycle < spi.issue_cycle + clear_delay;
      wait_cycles(40);
      reg_read(IRQ_STATUS, data);
      if (!data[4] && !pulse) fail($sformatf("BIST done lost under a clear %0d cycles from it", k));
      if (data[4] && irq !== 1'b1) fail("IRQ_STATUS bit 4 set with irq low");
      note($sformatf("clear at %0d: bit %0d, pulse %0d", k, data[4], pulse));
      reg_write(IRQ_STATUS, 32'h10);
      bist_wait(12_000, status);
    end
  endtask

  // RESETS
  // Each reset alone in mid-traffic, with an access as soon as it ends. The tx_clk assertions run throughout.
  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] saved;
    longint release_cycle;
    longint tx_release;
    int address;

    watchdog_cycles = 260_000;
    start_own_line(4'b1100, 12'h0F0);
    spi.stretch = 1;
    chip_reset(16);
    read_chip_id();
    set_structure(4'b1100, 12'h0F0);
    set_tx_model_structure(4'b1100, 12'h0F0);
    reg_write(RX_CONTROL, 32'h0301);
    channel_write(0, CH_SETTLE, 4);
    channel_write(0, CH_GAINS, 32'h0000_1309);
    channel_write(0, CH_CONTROL, channel_control(1, 1, 3, 0, 0));
    channel_write(1, CH_SETTLE, 4);
    channel_write(1, CH_CONTROL, channel_control(1, 8, 0, 0, 0));
    if (cycle - (next_tx_frame_start() - FRAME_CYCLES) > 4000) wait_tx_position(1000);
    predict_on = 1;

    // TRANSMIT
    // Before the reset: a pointer write on path 5, an offset on path 6, the low engine on path 7, and a second
    // pointer write on path 8 that is dropped while the first waits. After it: a pointer write on path 4 right
    // after the release, the first offset action a full half period after it, and the engine from its first
    // entry.
    write_pointer(5, 100);
    write_offset(6, 73644);
    write_entry(1, 0, entry_word(ACT_INC, 2, 0));
    write_entry(1, 1, entry_word(ACT_NONE, 9000, 0));
    start_engine(1, 0, 1, 16'h0080);
    wait_cycles(FRAME_CYCLES);
    write_pointer(8, 200);
    write_pointer(8, 300);
    reg_check(TX_DROPPED, 32'h0100, 32'hFFFF, "TX_DROPPED after a second pointer write");
    reg_check(IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS dropped request");
    wait_tx_position(6000);
    tx_expect_restart = 1;
    tx_zero_words = 0;
    reg_write(SOFT_RESET, 32'h2);
    predict_on = 0;
    wait_cycles(60);
    if (tx_zero_words == 0) fail("tx_data still carries the line after the transmit reset");
    for (int p = 4; p < 9; p++) reg_check(TX_EVENTS + 16'(p), 0, '1, "TX_EVENTS in the transmit reset");
    reg_check(TX_POINTER + 16'd5, 0, 32'h3FF, "TX_POINTER of a TU-3 in the transmit reset");
    reg_check(TX_POINTER + 16'd0, 522, 32'h3FF, "TX_POINTER of an AU-4 in the transmit reset");
    reg_check(TX_POINTER + 16'd13, 522, 32'h3FF, "TX_POINTER of an STS-1 in the transmit reset");
    reg_check(TX_OFFSET + 16'd6, 73644, '1, "TX_OFFSET kept in the transmit reset");
    reg_check(SEQ_STATUS, 0, 32'hFF_0000, "SEQ_STATUS entry in the transmit reset");
    reg_check(TX_STRUCTURE, {4'h0, 12'h0F0, 12'h0, 4'b1100}, '1, "TX_STRUCTURE kept in the transmit reset");
    reg_write(SOFT_RESET, 32'h0);
    tx_release = spi.issue_cycle;
    predictor.reset(tx_release + WRITE_DELAY);
    for (int p = 0; p < PATHS; p++) clear_tx_counts(p, tx_release);
    write_pointer(4, 50);
    predict_on = 1;
    reg_check(SEQ_STATUS, 32'h0000_0002, 32'hFF_0003, "SEQ_STATUS after the transmit reset");
    wait_cycles(FRAME_CYCLES / 2);
    if (tx_expect_restart) fail("no frame after the transmit reset");
    else note($sformatf("first frame %0d cycles after the release", tx_restart_cycle - tx_release));

    // RECEIVE
    // The line comes back at another bit offset while the receiver is in reset.
    reg_write(SOFT_RESET, 32'h1);
    rx_model.reset_receiver();
    rx_model.global_hold = 1;
    bit_offset = 0;
    reg_check(RX_STATUS, 32'h2, 32'hF0007, "RX_STATUS in the receive reset");
    reg_check(RX_FRAMES, 0, '1, "RX_FRAMES in the receive reset");
    reg_check(PATH_STATUS + 16'd4, 0, '1, "PATH_STATUS in the receive reset");
    reg_check(PATH_EVENTS + 16'd4, 0, '1, "PATH_EVENTS in the receive reset");
    reg_check(RX_CONTROL, 32'h0301, '1, "RX_CONTROL kept in the receive reset");
    reg_check(RX_STRUCTURE, {4'h0, 12'h0F0, 12'h0, 4'b1100}, '1, "RX_STRUCTURE kept in the receive reset");
    channel_read(0, CH_STATUS, data);
    if (!data[0]) fail($sformatf("channel 0 not held in the receive reset, CH_STATUS %08x", data));
    reg_write(SOFT_RESET, 32'h0);
    release_cycle = spi.issue_cycle;
    reg_write(RX_CONTROL, 32'h0301);
    wait_in_frame(2 * FRAME_CYCLES + 3000, "after the receive reset");
    rx_model.global_hold = 0;
    note($sformatf("in frame %0d cycles after the receive reset", cycle - release_cycle));
    for (int p = 0; p < PATHS; p++) check_path(p, 1);

    // TRANSMIT RESULTS
    wait_until(tx_release + 29160 + FRAME_CYCLES + 600);
    for (int p = 4; p < 9; p++) check_tx_events(p);
    reg_check(TX_DROPPED, 32'h0100, 32'hFFFF, "TX_DROPPED kept in the transmit reset");
    begin
      bit pointer_seen = 0;
      bit offset_seen = 0;
      bit engine_seen = 0;
      foreach (tx_check.events[k]) begin
        path_event e = tx_check.events[k];
        if (e.stamp < tx_release) continue;
        if (e.path == 8) fail("a pointer write pending at the transmit reset was sent");
        if (e.path == 4 && e.kind == ACT_NEW && e.value == 50) pointer_seen = 1;
        if (e.path == 7 && e.kind == ACT_INC) engine_seen = 1;
        if (e.path == 6 && !offset_seen) begin
          offset_seen = 1;
          if (e.kind != ACT_DEC || e.stamp - tx_release < 29160 - 200)
            fail($sformatf("first offset action of path 6 %0d cycles after the release", e.stamp - tx_release));
        end
      end
      if (!pointer_seen) fail("the pointer written after the transmit reset was not sent");
      if (!offset_seen) fail("no offset action after the transmit reset");
      if (!engine_seen) fail("the pattern engine did not start again from its first entry");
    end
    stop_engine(1);
    write_offset(6, 0);

    // CHANNEL
    channel_read(0, CH_STATUS, data);
    address = (data[24:16] + 500) % 512;
    reg_read(capture_address(0, address), saved);
    channel_write(0, CH_PEAK_CLEAR, 0);
    wait_cycles(1500);
    reg_write(SOFT_RESET, 32'h100);
    reg_check(channel_register(0, CH_STATUS), 0, '1, "CH_STATUS in the channel reset");
    reg_check(channel_register(0, WIDE_MAX), 32'h8000_0000, '1, "WIDE_MAX in the channel reset");
    reg_check(channel_register(0, WIDE_MIN), 32'h7FFF_FFFF, '1, "WIDE_MIN in the channel reset");
    reg_check(channel_register(0, HIGH_PP), 0, '1, "HIGH_PP in the channel reset");
    reg_check(capture_address(0, address), saved, '1, "capture memory read in the channel reset");
    reg_check(channel_register(0, CH_STATUS), 0, '1, "CH_STATUS later in the channel reset");
    reg_check(channel_register(0, CH_CONTROL), channel_control(1, 1, 3, 0, 0), '1, "CH_CONTROL kept");
    reg_check(channel_register(0, CH_GAINS), 32'h1309, '1, "CH_GAINS kept");
    channel_read(1, CH_STATUS, data);
    if (data[2:0] != 3'b100) fail($sformatf("channel 1 disturbed by the reset of channel 0, CH_STATUS %08x", data));
    reg_write(SOFT_RESET, 32'h0);
    channel_read(0, CH_STATUS, data);
    if (data[24:16] > 40) fail($sformatf("channel 0 write address %0d right after its reset", data[24:16]));
    wait_cycles(1500);
    channel_read(0, CH_STATUS, data);
    if (data[2:0] != 3'b100 || data[24:16] == 0)
      fail($sformatf("channel 0 not capturing after its reset, CH_STATUS %08x", data));

    // TEST PINS
    // With test_mode high and scan_en low the line is checked word by word as in functional use. scan_en is
    // never raised alone, since in the chip with its scan chains every flop then shifts.
    predict_on = 0;
    wait_tx_position(FRAME_CYCLES - 1800);
    set_test_pins(1, 0);
    wait_cycles(1200);
    set_test_pins(0, 0);

    // CHIP
    // A write frame runs through the reset and is ignored. The first frame after it starts 1 us after rst_n
    // rises. The line comes back at another bit offset.
    bit_offset = 1;
    fork
      begin
        wait_cycles(20);
        chip_reset(50);
      end
      begin
        spi.write(SCRATCH, 32'h7777_7777);
      end
    join
    read_chip_id();
    reg_check(SCRATCH, 0, '1, "SCRATCH after the chip reset");
    reg_check(RX_CONTROL, 32'h1801, '1, "RX_CONTROL after the chip reset");
    reg_check(TX_STRUCTURE, 0, '1, "TX_STRUCTURE after the chip reset");
    reg_check(TX_DROPPED, 0, '1, "TX_DROPPED after the chip reset");
    wait_in_frame(3 * FRAME_CYCLES, "after the chip reset");
    if (!tx_synced) fail("no transmit frame after the chip reset");
  endtask

  // SPI
  // Reads at 10 MHz at every synchronizer phase, frames cut short or with other commands, and a pattern memory
  // write while its engine runs. The bist_traffic run reads a capture memory against its writes.
  task automatic run_spi();
    bit [31:0] data;
    bit [31:0] unused;

    watchdog_cycles = 100_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 12;
    chip_reset(16);
    read_chip_id();

    // A write and the read right after it, at eight phases of spi_sclk against clk.
    for (int k = 0; k < 8; k++) begin
      bit [31:0] value = 32'h0100_0001 * (k + 1);
      @(posedge clk);
      #(period_ns * k / 8.0);
      reg_write(SCRATCH, value);
      @(posedge clk);
      #(period_ns * k / 8.0 + 0.05);
      reg_check(SCRATCH, value, '1, $sformatf("SCRATCH at phase %0d/8", k));
    end
    spi.stretch = 1;

    // SPI SELECT
    reg_write(SCRATCH, 32'h1234_5678);
    spi.partial(8'h02, SCRATCH, 32'hDEAD_BEEF, 40, unused);
    reg_check(SCRATCH, 32'h1234_5678, '1, "SCRATCH after a write cut at 40 bits");
    spi.partial(8'h02, SCRATCH, 32'hDEAD_BEEF, 55, unused);
    reg_check(SCRATCH, 32'h1234_5678, '1, "SCRATCH after a write cut at 55 bits");
    spi.partial(8'h03, SCRATCH, 0, 28, unused);
    reg_write(SCRATCH, 32'h0BAD_F00D);
    reg_check(SCRATCH, 32'h0BAD_F00D, '1, "SCRATCH written right after a cut read");
    spi.partial(8'h05, SCRATCH, 32'h1111_1111, 64, data);
    reg_check(SCRATCH, 32'h0BAD_F00D, '1, "SCRATCH after an unknown command");
    spi.partial(8'h02, SCRATCH, 32'h2222_3333, 64, unused);
    reg_check(SCRATCH, 32'h2222_3333, '1, "SCRATCH after a write with extra bits");
    spi.partial(8'h03, CHIP_ID, 0, 70, data);
    if (data[31:16] != 16'h5A01) fail($sformatf("read with extra bits returns %08x", data));

    // A pattern memory write while its engine runs is ignored and reported.
    write_entry(1, 7, entry_word(ACT_NONE, 9000, 0));
    write_entry(1, 8, entry_word(ACT_NONE, 9000, 0));
    reg_write(IRQ_STATUS, 32'h40);
    start_engine(1, 7, 8, 16'hFFF0);
    reg_write(PATTERN_LOW + 16'd7, 32'hFFFF_FFFF);
    reg_check(PATTERN_LOW + 16'd7, entry_word(ACT_NONE, 9000, 0), '1, "pattern write while the engine runs");
    reg_check(IRQ_STATUS, 32'h40, 32'h40, "IRQ_STATUS pattern write while running");
    reg_check(SEQ_STATUS, 32'h0007_0002, 32'hFF_0003, "SEQ_STATUS of the running low engine");
    stop_engine(1);
    reg_write(PATTERN_LOW + 16'd7, 32'h1234_5678);
    reg_check(PATTERN_LOW + 16'd7, 32'h1234_5678, '1, "pattern write with the engine stopped");

    // The loop is in frame at its offset.
    wait_in_frame(3 * FRAME_CYCLES, "loop");
  endtask

  // ALIGNMENT
  // The own line at every bit offset, then rx_clk stopped and restarted. The capture run slips a bit in
  // mid-traffic.
  task automatic skip_own_line(int word_in_frame);
    bit [15:0] word;
    while ((own_line.row * ROW_BYTES + own_line.column) / 2 != word_in_frame) begin
      word = own_line.build_word();
      rx_model.take_word(word);
      own_previous = word;
    end
  endtask

  task automatic run_align();
    bit [31:0] data;
    longint start;
    int offsets[5] = '{2, 6, 8, 11, 14};

    watchdog_cycles = 320_000;
    bit_offset = offsets[0];
    spi.stretch = 1;
    start_own_line(los_sonet, los_e3);
    record_counts = 1;
    chip_reset(16);
    read_chip_id();
    set_structure(los_sonet, los_e3);
    set_tx_model_structure(los_sonet, los_e3);
    reg_write(RX_CONTROL, 32'h0301);
    for (int i = 0; i < 2; i++) begin
      channel_write(i, CH_GAINS, 32'h1F0B);
      channel_write(i, CH_SETTLE, LOS_SETTLE);
      channel_write(i, CH_CONTROL, channel_control(1, los_tributaries[i], 0, 0, 0));
    end

    // OFFSETS
    // The loss of signal below ends at offset 15. The other runs align at offsets 0, 1, 3, 4, 5, 7, 9, 10, 12
    // and 13.
    foreach (offsets[n]) begin
      int k = offsets[n];
      if (n > 0) begin
        // LOS forces OOF. While rx_clk stands, the line skips to a little before its next A1 and A2 bytes so
        // that each offset costs one frame.
        rx_clock_run = 0;
        bit_offset = k;
        skip_own_line(FRAME_WORDS - 60);
        wait_cycles(120);
        rx_clock_run = 1;
        wait_cycles(FRAME_CYCLES - 300);
      end
      start = cycle;
      wait_in_frame(2 * FRAME_CYCLES + 2000, $sformatf("offset %0d", k));
      note($sformatf("offset %0d in frame %0d cycles after the poll began", k, cycle - start));
    end
    reg_check(RX_STICKY, 32'h3, 32'h7, "RX_STICKY after the offset sweep");

    // LOSS OF SIGNAL
    loss_of_signal();

  endtask

  // POINTERS
  // The looped line in SDH and SONET groups, DS3 and E3, with actions from both engines, from offsets and from
  // the host, and with AIS, LOP and new values put into the loop. The arbiter rules predict every transmitted
  // pointer, and the receive model gives PATH_STATUS, PATH_EVENTS and PATH_ALARM.
  task automatic impair(int p, bit on, bit [15:0] word);
    impair_word[p] = word;
    impair_on[p] = on;
    loop_impair = 1;
  endtask

  task automatic run_pointers();
    bit [31:0] data;
    bit [3:0] sonet = 4'b1100;
    bit [11:0] e3 = 12'h5A3;
    int pointer_paths[5] = '{0, 4, 5, 10, 13};
    int cleared_paths[2] = '{0, 4};
    longint limit;

    watchdog_cycles = 300_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 10;
    spi.stretch = 1;
    predict_on = 1;
    chip_reset(16);
    read_chip_id();
    set_structure(sonet, e3);
    set_tx_model_structure(sonet, e3);
    set_rx_model_structure(sonet, e3);
    channel_write(0, CH_SETTLE, 4);
    channel_write(0, CH_CONTROL, channel_control(1, 4, 0, 0, 0));
    reg_write(IRQ_ENABLE, 32'h4);
    write_pointer(0, 0);
    write_pointer(1, 0);
    for (int p = 10; p < 16; p++) write_pointer(p, 0);

    // PATTERNS, OFFSETS AND HOST WRITES
    write_entry(0, 0, entry_word(ACT_INC, 4, 0));
    write_entry(0, 1, entry_word(ACT_DEC, 4, 0));
    write_entry(0, 2, entry_word(ACT_NEW, 4, 1));
    write_entry(1, 0, entry_word(ACT_INC, 4, 0));
    write_entry(1, 1, entry_word(ACT_NEW, 4, 4));
    write_entry(1, 2, entry_word(ACT_DEC, 4, 0));
    write_offset(4, 73644);
    write_offset(5, -73644);
    write_offset(1, 40000);
    write_offset(7, -20000);
    write_offset(11, -73644);
    write_offset(14, 73644);
    start_engine(0, 0, 2, 16'h0001);
    start_engine(1, 0, 2, 16'b0010_0100_0011_0000);
    wait_in_frame(2 * FRAME_CYCLES, "loop");
    events_baseline();
    reg_write(PATH_ALARM, 32'hFFFF);
    rx_model.alarm = 0;
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);

    // IMPAIRMENTS
    // From the same frame on: AIS on the AU-4 of group 1 for four frames, LOP on an STS-1 for eight, a single
    // new value on another STS-1, and then three equal new values on a TU-3 while its AU-4 takes a new pointer.
    // They start in the current frame if its pointer row is still ahead.
    if (cycle - (next_tx_frame_start() - FRAME_CYCLES) > 4000) wait_tx_position(200);
    impair(1, 1, 16'hFFFF);
    impair(12, 1, 16'h0000);
    impair(15, 1, {4'b0110, 2'b00, 10'd100});
    wait_tx_position(200);
    impair(15, 0, 0);
    impair(6, 1, {4'b0110, 2'b10, 10'd50});
    wait_tx_position(200);
    write_pointer(0, 2);
    wait_tx_position(200);
    wait_cycles(FRAME_CYCLES / 2);
    check_path(1, 0);
    check_path(8, 0);
    channel_read(0, CH_STATUS, data);
    if (!data[0]) fail($sformatf("channel on a TU-3 of an AU-4 in AIS not held, CH_STATUS %08x", data));
    wait_tx_position(200);
    impair(1, 0, 0);
    impair(6, 0, 0);

    // A write clears the transmit event counters, which then count on from zero.
    wait_tx_position(8000);
    foreach (cleared_paths[k]) begin
      int p = cleared_paths[k];
      reg_read(TX_EVENTS + 16'(p), data);
      if (data[23:0] == 0) fail($sformatf("TX_EVENTS[%0d] has counted nothing before its clear", p));
      reg_write(TX_EVENTS + 16'(p), 32'h00FF_FFFF);
      clear_tx_counts(p, spi.issue_cycle);
      reg_check(TX_EVENTS + 16'(p), 0, 32'hFF_FFFF, "TX_EVENTS after a write");
    end

    // A second pointer write while the first waits is dropped.
    wait_tx_position(200);
    write_pointer(10, 6);
    write_pointer(10, 7);
    // The chip reads PATH_STATUS 300 cycles after the model enters LOP, so that the chip has entered it too.
    limit = cycle + 3 * FRAME_CYCLES;
    while (rx_model.state[12] != STATE_LOP && cycle < limit) wait_cycles(100);
    wait_cycles(300);
    check_path(12, 0);
    if (rx_model.state[12] != STATE_LOP) fail("the STS-1 under invalid pointers did not reach LOP");
    impair(12, 0, 0);

    // The STS-1 leaves LOP with a new pointer, sent at its next H1.
    write_pointer(12, 5);
    limit = cycle + 2 * FRAME_CYCLES;
    while (rx_model.state[12] != STATE_NORM && cycle < limit) wait_cycles(100);
    if (rx_model.state[12] != STATE_NORM) fail("the STS-1 did not leave LOP");

    // RESULTS
    check_dropped();
    for (int p = 0; p < PATHS; p++) check_path(p, 0);
    check_events_since_baseline();
    for (int p = 0; p < PATHS; p++) check_tx_events(p);
    reg_read(PATH_ALARM, data);
    if (data[15:0] != rx_model.alarm) fail($sformatf("PATH_ALARM %04x, model %04x", data[15:0], rx_model.alarm));
    reg_check(IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS path alarm");
    if (irq !== 1'b1) fail("irq low with a path alarm enabled");
    foreach (pointer_paths[k]) begin
      int p = pointer_paths[k];
      reg_read(TX_POINTER + 16'(p), data);
      if (data[9:0] != tx_check.ptr[p])
        fail($sformatf("TX_POINTER[%0d] reads %0d, the line carries %0d", p, data[9:0], tx_check.ptr[p]));
    end
    note($sformatf("decisions compared %0d, actions %0d, uncertain %0d, on the other NDF reading %0d", predictions,
                   predicted_actions, predictions_uncertain, predictor.other_reading_used));
    if (predictions_uncertain > 4) fail($sformatf("%0d uncertain predictions", predictions_uncertain));
  endtask

  // CHANNEL MODEL AGAINST THE CHIP

  // A one-shot record, in write order, against the model run from every enable word near the write.
  task automatic compare_record(int ch, int t, bit e3, int gains, int source, int decimation, int pre,
                                longint enable_issue, longint last_word, ref bit [31:0] record[512],
                                input longint event_word);
    longint estimate = words_before(enable_issue);
    int best = 0;
    longint best_start = 0;
    bit found = 0;
    // The search runs outwards from the latency usually found, over the same range.
    for (int step = 0; step <= 2 * 54 && !found; step++) begin
      longint s = estimate - 6 + ((step % 2) ? (step + 1) / 2 : -(step / 2));
      channel_model m;
      channel_trace trace;
      int kept[$];
      longint kept_word[$];
      if (s < estimate - 16 || s > estimate + 48) continue;
      m = new(e3);
      trace = new();
      m.kp = gains & 31;
      m.ki = (gains >> 8) & 31;
      m.source = source;
      m.settle = 0;
      trace.schedule(s, gains);
      trace.run(m, records[t], s, last_word);
      for (int i = 0; i < trace.source_value.size(); i++) begin
        if (!trace.counted[i]) continue;
        kept.push_back(trace.source_value[i]);
        kept_word.push_back(trace.sample_word[i]);
      end
      for (int k0 = 0; k0 + (decimation + 1) * 511 < kept.size() && !found; k0++) begin
        int n = 0;
        while (n < 512 && kept[k0 + (decimation + 1) * n] == record[n]) n++;
        if (n > best) begin
          best = n;
          best_start = s;
        end
        if (n == 512) begin
          longint trigger_word = kept_word[k0 + (decimation + 1) * pre];
          found = 1;
          note($sformatf("record equals the model from enable word %0d (%0d from the estimate), first sample %0d", s,
                         s - estimate, k0));
          if (event_word >= 0 && (trigger_word < event_word || trigger_word > event_word + 8 * (decimation + 1) + 60))
            fail($sformatf("trigger sample at word %0d for the event at word %0d", trigger_word, event_word));
        end
      end
    end
    if (!found) begin
      fail($sformatf("channel %0d record differs from the model: at most %0d words agree (enable word %0d)",
                     ch, best, best_start));
      if ($test$plusargs("debug")) begin
        channel_model m = new(e3);
        channel_trace trace = new();
        m.kp = gains & 31;
        m.ki = (gains >> 8) & 31;
        m.source = source;
        trace.schedule(estimate + 10, gains);
        trace.run(m, records[t], estimate + 10, last_word);
        for (int j = 0; j < 8; j++) note($sformatf("record %0d: %08x", j, record[j]));
        for (int n = 0; n < trace.source_value.size(); n += 64)
          note($sformatf("model sample %0d (word %0d): %08x", n, trace.sample_word[n], trace.source_value[n]));
      end
    end
  endtask

  // CAPTURE
  // After alignment the chip passes a tributary's bits only from its next container start, while the bench's
  // receiver is in frame from the first word. The channel runs therefore enable their channels after that start,
  // when both give the same counts. With every pointer at 0 each container starts by row 5 of the frame after
  // alignment, and the capture run enables its channel at row 6.
  task automatic run_capture();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] record[512];
    int ch = 2;
    int gains = 32'h130A;
    int decimation = 1;
    int pre = 100;
    int source = 0;
    longint enable_issue;
    longint event_word;
    int write_address;
    int trigger_address;
    longint slip_cycle;
    longint oof_cycle = 0;
    longint done_word;

    watchdog_cycles = 320_000;
    bit_offset = 5;
    spi.stretch = 1;
    start_own_line(4'b0000, 12'h000);
    record_counts = 1;
    chip_reset(16);
    read_chip_id();
    reg_write(IRQ_ENABLE, 32'h1 << (8 + ch));
    wait_in_frame(3 * FRAME_CYCLES, "own line");
    wait_rx_position(6 * FRAME_CYCLES / 9);
    channel_write(ch, CH_GAINS, gains);
    channel_write(ch, CH_DECIMATION, decimation);
    channel_write(ch, CH_PRETRIGGER, pre);
    channel_write(ch, CH_TRIGGER, 32'h1);
    void'($value$plusargs("capture_source=%d", source));
    void'($value$plusargs("capture_gains=%h", gains));
    channel_write(ch, CH_GAINS, gains);
    channel_write(ch, CH_CONTROL, channel_control(1, 0, source, 1, 0));
    enable_issue = spi.issue_cycle;
    wait_cycles(1000);
    channel_write(ch, CH_CONTROL, channel_control(1, 0, source, 1, 1));
    channel_read(ch, CH_STATUS, status);
    if (status[4:2] != 3'b001) fail($sformatf("CH_STATUS %08x after the arm", status));
    reg_check(channel_register(ch, CH_CONTROL), channel_control(1, 0, source, 1, 0), '1, "CH_CONTROL arm reads 0");
    wait_cycles(pre * (decimation + 1) * 24 + 2000);
    own_line.request[4] = ACT_INC;
    event_word = -1;
    while (event_word < 0 && cycle < enable_issue + 4 * FRAME_CYCLES) begin
      wait_cycles(200);
      foreach (rx_model.events[k]) if (rx_model.events[k].path == 4 && rx_model.events[k].kind == ACT_INC)
        event_word = rx_model.events[k].word;
    end
    wait_cycles(600);
    channel_read(ch, CH_STATUS, status);
    if (status[4:2] != 3'b101) fail($sformatf("CH_STATUS %08x after the trigger", status));
    do channel_read(ch, CH_STATUS, status);
    while (!status[3] && cycle < 200_000);
    if (!status[3]) fail("one-shot record not done");
    done_word = access_word() + 64;
    reg_check(IRQ_STATUS, 32'h1 << (8 + ch), 32'h1 << (8 + ch), "IRQ_STATUS capture done");
    if (irq !== 1'b1) fail("irq low with capture done enabled");
    if (status[4:2] != 3'b110) fail($sformatf("CH_STATUS %08x after the record", status));
    write_address = status[24:16];
    channel_read(ch, CH_TRIGGER_ADDRESS, data);
    trigger_address = data[8:0];
    if ((trigger_address + 512 - pre) % 512 != write_address)
      fail($sformatf("trigger address %0d and write address %0d for %0d pre-trigger samples", trigger_address,
                     write_address, pre));

    // The record is complete. A bit slip on the line starts now, and the read-back runs while the receiver loses
    // and finds the frame again.
    reg_write(RX_STICKY, 32'h7);
    bit_offset = 4;
    slip_cycle = cycle;
    for (int j = 0; j < 512; j++) begin
      reg_read(capture_address(ch, (write_address + j) % 512), record[j]);
      if (j % 32 == 31 && oof_cycle == 0) begin
        reg_read(RX_STATUS, data);
        if (data[1]) oof_cycle = spi.issue_cycle;
      end
    end
    while (oof_cycle == 0 && cycle < slip_cycle + 6 * FRAME_CYCLES) begin
      reg_read(RX_STATUS, data);
      if (data[1]) oof_cycle = spi.issue_cycle;
    end
    if (oof_cycle == 0) fail("no OOF after a bit slip");
    else if (oof_cycle - slip_cycle < 3 * FRAME_CYCLES)
      fail($sformatf("OOF %0d cycles after a bit slip, before four frames were missed", oof_cycle - slip_cycle));
    wait_in_frame(3 * FRAME_CYCLES, "after the bit slip");
    reg_check(RX_STICKY, 32'h2, 32'h7, "RX_STICKY after the bit slip");
    channel_read(ch, CH_STATUS, data);
    if (data[24:16] != write_address) fail("write address moved after the record was done");
    compare_record(ch, 0, 0, gains, source, decimation, pre, enable_issue, done_word, record, event_word);
  endtask

  // JITTER
  // Clean tributaries read near zero in both bands, and one pointer adjustment gives a wide-band step. The
  // loops start wide (kp 10) and are narrowed to the default kp 16 in two steps, so that they settle within the
  // bench's time. All channel writes keep one latency in words, which the comparison with the model finds.
  int jitter_tributary[MAX_CHANNELS];
  bit jitter_e3[MAX_CHANNELS];
  int jitter_final_gains[MAX_CHANNELS];
  longint jitter_enable[MAX_CHANNELS];
  // Gain writes of all channels in one list each, since Verilator loses push_back on a queue inside an
  // unpacked array whose size is not a power of two.
  int jitter_gain_channel[$];
  longint jitter_gain_issue[$];
  int jitter_gain_value[$];
  longint jitter_clear[MAX_CHANNELS];
  longint jitter_read_issue[MAX_CHANNELS][4];
  bit [31:0] jitter_read[MAX_CHANNELS][4];
  bit [31:0] jitter_model_value[4];
  string jitter_subject[MAX_CHANNELS];    // what a channel measures, for its failure line

  task automatic channel_gains(int i, int gains);
    channel_write(i, CH_GAINS, gains);
    jitter_gain_channel.push_back(i);
    jitter_gain_issue.push_back(spi.issue_cycle);
    jitter_gain_value.push_back(gains);
  endtask

  task automatic read_peaks(int i);
    int offsets[4] = '{WIDE_MAX, WIDE_MIN, HIGH_MAX, HIGH_MIN};
    for (int k = 0; k < 4; k++) begin
      channel_read(i, offsets[k], jitter_read[i][k]);
      jitter_read_issue[i][k] = spi.issue_cycle;
    end
  endtask

  // Finds the write latency in words for which the model gives every peak that the chip read. The peaks
  // are followed sample by sample from the clear, and a read matches any value they held in a window of words
  // around its access.
  function automatic bit peaks_match(int i, int delay, bit report_values);
    channel_model m = new(jitter_e3[i]);
    channel_trace trace = new();
    longint start = words_before(jitter_enable[i]) + delay;
    longint clear_word = words_before(jitter_clear[i]) + delay;
    int running[4];
    bit hit[4];
    longint read_word[4];
    bit any = 0;
    m.settle = 0;
    for (int k = 0; k < 4; k++) read_word[k] = words_before(jitter_read_issue[i][k]);
    foreach (jitter_gain_issue[g])
      if (jitter_gain_channel[g] == i) trace.schedule(words_before(jitter_gain_issue[g]) + delay, jitter_gain_value[g]);
    trace.run(m, records[jitter_tributary[i]], start, read_word[3] + 48);
    running = '{32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF};
    hit = '{0, 0, 0, 0};
    for (int n = 0; n < trace.sample_word.size(); n++) begin
      longint w = trace.sample_word[n];
      if (w <= clear_word || !trace.counted[n]) continue;
      if (trace.wide_value[n] > running[0]) running[0] = trace.wide_value[n];
      if (trace.wide_value[n] < running[1]) running[1] = trace.wide_value[n];
      if (trace.high_value[n] > running[2]) running[2] = trace.high_value[n];
      if (trace.high_value[n] < running[3]) running[3] = trace.high_value[n];
      for (int k = 0; k < 4; k++) begin
        // A sample reaches the peak registers through the filter pipeline, so a read can still return the peak
        // before the last sample, two samples (16 words) back, while a pointer step moves the peaks.
        if (w >= read_word[k] - 16 && w <= read_word[k] + 48 && running[k] == jitter_read[i][k]) hit[k] = 1;
        if (report_values && w <= read_word[k] + 8) jitter_model_value[k] = running[k];
      end
    end
    return hit[0] && hit[1] && hit[2] && hit[3];
  endfunction

  // The write latency is searched from the most recent one found, outwards.
  int last_delay = -5;

  task automatic compare_peaks(int count, int first_channel);
    for (int i = first_channel; i < first_channel + count; i++) begin
      bit found = 0;
      for (int step = 0; step <= 48 && !found; step++) begin
        int delay = last_delay + ((step % 2) ? (step + 1) / 2 : -(step / 2));
        if (delay < -8 || delay > 40) continue;
        if (peaks_match(i, delay, 0)) begin
          found = 1;
          last_delay = delay;
          note($sformatf("channel %0d peaks equal the model with its writes taking effect %0d words on", i, delay));
        end
      end
      if (!found) begin
        void'(peaks_match(i, 12, 1));
        fail($sformatf("channel %0d%s peaks %08x %08x %08x %08x, the model gives %08x %08x %08x %08x near", i,
                       jitter_subject[i], jitter_read[i][0], jitter_read[i][1], jitter_read[i][2], jitter_read[i][3],
                       jitter_model_value[0], jitter_model_value[1], jitter_model_value[2], jitter_model_value[3]));
      end
    end
  endtask

  function automatic real ui(bit [31:0] value);
    return real'($signed(value)) / 65536.0;
  endfunction

  // Bound for a clean tributary: a settled loop moves the NCO by at most |e| / 2^kp a word around the nominal
  // rate, so the measured phase can move by at most 540 |e| / 2^kp over the 540 words of a row, with |e| no
  // larger than the gap excursion A of the tributary. The wide band also follows the decay of the phase taken
  // at the start, at most 2 pi f T A over a window of T with a high-pass corner of f.
  function automatic real ripple_bound(real excursion, int kp);
    return 540.0 * excursion / real'(1 << kp);
  endfunction

  task automatic clean_and_step(bit with_step, real ppm);
    bit [31:0] data;
    int steps = with_step ? 2 : 0;
    int clean = with_step ? num_channels - 2 : 2;
    int step_paths[2] = '{5, 10};
    bit [3:0] sonet = 4'b1100;
    bit [11:0] e3 = 12'h210;
    int clean_tributaries[4] = '{0, 4, 9, 10};

    rx_ppm = ppm;
    bit_offset = 7;
    spi.stretch = 1;
    start_own_line(sonet, e3);
    record_counts = 1;
    chip_reset(16);
    read_chip_id();
    if (with_step) clean = num_channels - 2 > 4 ? 4 : num_channels - 2;
    set_structure(sonet, e3);
    set_tx_model_structure(sonet, e3);
    wait_in_frame(3 * FRAME_CYCLES, "own line");
    wait_cycles(FRAME_CYCLES);

    for (int i = 0; i < clean + steps; i++) begin
      jitter_tributary[i] = i < clean ? clean_tributaries[i] : (i == clean ? 1 : 6);
      jitter_e3[i] = e3[jitter_tributary[i]];
      channel_gains(i, 32'h1F0A);
      channel_write(i, CH_CONTROL, channel_control(1, jitter_tributary[i], 0, 0, 0));
      jitter_enable[i] = spi.issue_cycle;
    end
    wait_cycles(FRAME_CYCLES);
    for (int i = 0; i < clean; i++) channel_gains(i, 32'h1F0D);
    for (int i = clean; i < clean + steps; i++) channel_gains(i, 32'h1F0B);
    wait_cycles(2 * FRAME_CYCLES);
    for (int i = 0; i < clean; i++) channel_gains(i, 32'h1F10);
    wait_cycles(FRAME_CYCLES);
    for (int i = 0; i < clean + steps; i++) begin
      channel_write(i, CH_PEAK_CLEAR, 0);
      jitter_clear[i] = spi.issue_cycle;
    end
    // The peaks are read 1.5 frames after the start of the frame that carries the later increment.
    if (with_step) begin
      longint limit = cycle + 2 * FRAME_CYCLES;
      own_line.request[step_paths[0]] = ACT_INC;
      own_line.request[step_paths[1]] = ACT_INC;
      while ((own_line.request[step_paths[0]] != ACT_NONE || own_line.request[step_paths[1]] != ACT_NONE) &&
             cycle < limit)
        wait_cycles(100);
      if (own_line.request[step_paths[0]] != ACT_NONE || own_line.request[step_paths[1]] != ACT_NONE)
        fail("the own line did not send the increments");
      wait_until(rx_frame_start_cycle + 200 + FRAME_CYCLES + FRAME_CYCLES / 2);
    end else begin
      wait_cycles(FRAME_CYCLES + FRAME_CYCLES / 2);
    end
    for (int i = 0; i < clean + steps; i++) read_peaks(i);

    // A settled loop runs at the tributary's rate, within what the proportional term adds.
    for (int i = 0; i < clean; i++) begin
      real rate;
      channel_read(i, CH_FREQUENCY, data);
      rate = real'(data) * 256.0 * FRAME_WORDS / 16777216.0;
      note($sformatf("channel %0d runs at %0.2f bits a frame", i, rate));
      check_frequency(i, data, jitter_e3[i], gap_excursion(records[jitter_tributary[i]],
                      words_before(jitter_enable[i]), jitter_e3[i]), 16, "after settling");
    end

    // BOUNDS
    for (int i = 0; i < clean + steps; i++) begin
      real excursion = gap_excursion(records[jitter_tributary[i]], words_before(jitter_enable[i]), jitter_e3[i]);
      real wide_pp = ui(jitter_read[i][0]) - ui(jitter_read[i][1]);
      real high_pp = ui(jitter_read[i][2]) - ui(jitter_read[i][3]);
      real window = real'(jitter_read_issue[i][1] - jitter_clear[i]) * period_ns * 1.0e-9;
      real corner = jitter_e3[i] ? 100.0 : 10.0;
      if ($test$plusargs("debug")) note($sformatf("tributary %0d enable word %0d record %0d to %0d excursion %0.2f",
        jitter_tributary[i], words_before(jitter_enable[i]), records[jitter_tributary[i]].base,
        records[jitter_tributary[i]].final_word(), excursion));
      if (i < clean) begin
        real high_bound = ripple_bound(excursion, 16);
        real wide_bound = high_bound + 2.0 * 3.14159265 * corner * window * excursion;
        note($sformatf("clean tributary %0d (%s): wide %0.3f UI (bound %0.3f), high %0.3f UI (bound %0.3f)",
                       jitter_tributary[i], jitter_e3[i] ? "E3" : "DS3", wide_pp, wide_bound, high_pp, high_bound));
        if (wide_pp > wide_bound || high_pp > high_bound)
          fail($sformatf("clean tributary %0d reads %0.3f and %0.3f UI", jitter_tributary[i], wide_pp, high_pp));
      end else begin
        // One container byte of delay: 8 bits at the tributary rate over the VC-3 or SPE rate.
        real step = 8.0 * (jitter_e3[i] ? 4296.0 : 5592.0) / (i == clean ? 6120.0 : 6264.0);
        real low = 0.9 * step;
        real high = step + ripple_bound(excursion, 11);
        note($sformatf("pointer step on tributary %0d: wide %0.3f UI against a step of %0.3f UI (%0.3f to %0.3f)",
                       jitter_tributary[i], wide_pp, step, low, high));
        if (wide_pp < low || wide_pp > high)
          fail($sformatf("wide band %0.3f UI after one pointer adjustment of tributary %0d", wide_pp,
                         jitter_tributary[i]));
      end
    end
    compare_peaks(clean + steps, 0);
  endtask

  // The own line runs a fraction of a ppm slower than clk / 3, and its edges start 0.4 ns ahead of clk edges
  // so that they cross them part way through. The channels count words, not cycles, and still read as the
  // model does.
  task automatic run_jitter();
    watchdog_cycles = 165_000;
    rx_phase_ns = 3.0 * period_ns - 0.4;
    clean_and_step(1, 0.9);
  endtask

  // LOSS OF SIGNAL
  // rx_clk stops for 1.2 frames with an LOF time of one frame, and the line comes back at offset 15. The
  // channels hold their frequency and restart from it.
  task automatic loss_of_signal();
    bit [31:0] data;
    bit [31:0] frequency[2];
    bit [31:0] held_frequency;
    longint stop_cycle;
    longint in_frame_cycle;
    real excursion[2];

    // The channels start again and settle on the line before it stops.
    reg_write(RX_CONTROL, 32'h0101);
    reg_write(IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 2; i++) begin
      channel_write(i, CH_CONTROL, channel_control(0, los_tributaries[i], 0, 0, 0));
      channel_write(i, CH_CONTROL, channel_control(1, los_tributaries[i], 0, 0, 0));
    end
    wait_cycles(FRAME_CYCLES / 2);
    for (int i = 0; i < 2; i++) begin
      bit e3 = los_e3[los_tributaries[i]];
      longint limit = cycle + FRAME_CYCLES;
      excursion[i] = gap_excursion(records[los_tributaries[i]], rx_words - FRAME_WORDS - 10, e3);
      do channel_read(i, CH_STATUS, data);
      while (data[2:0] != 3'b100 && cycle < limit);
      if (data[2:0] != 3'b100)
        fail($sformatf("channel %0d not capturing before rx_clk stops, CH_STATUS %08x", i, data));
      channel_read(i, CH_FREQUENCY, frequency[i]);
      check_frequency(i, frequency[i], e3, excursion[i], 11, "before rx_clk stops");
    end
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(RX_STICKY, 32'h7);

    // CLOCK STOPPED
    rx_clock_run = 0;
    stop_cycle = cycle;
    bit_offset = 15;
    skip_own_line(FRAME_WORDS - 60);
    wait_cycles(200);
    if (irq !== 1'b1) fail("irq low 200 cycles after rx_clk stopped");
    else if (irq_rise_cycle - stop_cycle < 40 || irq_rise_cycle - stop_cycle > 110)
      fail($sformatf("LOS raised %0d cycles after rx_clk stopped", irq_rise_cycle - stop_cycle));
    reg_check(RX_STATUS, 32'h3, 32'h7, "RX_STATUS with rx_clk stopped");
    for (int i = 0; i < 2; i++) begin
      channel_read(i, CH_STATUS, data);
      if (!data[0]) fail($sformatf("channel %0d not held with rx_clk stopped", i));
    end
    channel_read(0, CH_FREQUENCY, held_frequency);
    wait_until(stop_cycle + FRAME_CYCLES - 1500);
    reg_check(RX_STATUS, 32'h3, 32'h7, "RX_STATUS before the LOF time");
    wait_until(stop_cycle + FRAME_CYCLES + 1000);
    reg_check(RX_STATUS, 32'h7, 32'h7, "RX_STATUS after the LOF time");
    channel_read(0, CH_FREQUENCY, data);
    if (data != held_frequency) fail($sformatf("CH_FREQUENCY moves in hold: %08x then %08x", held_frequency, data));
    check_frequency(0, data, los_e3[los_tributaries[0]], 0.0, 0, "in hold");
    wait_until(stop_cycle + FRAME_CYCLES + 3000);
    rx_clock_run = 1;
    wait_in_frame(3 * FRAME_CYCLES, "rx_clk restarted");
    in_frame_cycle = spi.issue_cycle;
    reg_check(RX_STATUS, 32'h4, 32'h7, "LOF held after alignment");
    wait_until(in_frame_cycle + FRAME_CYCLES + 200);
    reg_check(RX_STATUS, 32'h0, 32'h7, "LOF cleared one frame in frame");
    recover_after_hold(excursion, los_tributaries, los_e3, "rx_clk restarted");
    reg_check(RX_STICKY, 32'h7, 32'h7, "RX_STICKY after rx_clk stopped");
    reg_check(IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS LOS and LOF");

  endtask

  // CH_FREQUENCY holds bits 39 to 8 of F. In hold F is Fn + (Q >>> 16), and with ki = 31 the integrator adds
  // at most |e| / 2^15 a sample, which keeps Q >>> 16 within 2 of these units over the run. A running loop
  // adds e >>> kp, at most A 2^16 / 2^kp units for a gap excursion of A UI.
  function automatic void check_frequency(int i, bit [31:0] value, bit e3, real excursion, int kp, string what);
    longint nominal = (e3 ? NOMINAL_E3 : NOMINAL_DS3) >> 8;
    longint difference = longint'(value) - nominal;
    real bound = kp > 0 ? excursion * 65536.0 / real'(1 << kp) + 4.0 : 4.0;
    if (real'(difference) > bound || real'(difference) < -bound)
      fail($sformatf("channel %0d CH_FREQUENCY %08x %s, nominal %08x within %0.0f", i, value, what, nominal, bound));
  endfunction

  // Right after a hold ends the channels settle, and then read no more than a clean tributary and the offset
  // of the restart allow.
  task automatic recover_after_hold(real excursion[2], int tributaries[2], bit [11:0] e3, string what);
    bit [31:0] data;
    bit [31:0] values[4];
    for (int i = 0; i < 2; i++) begin
      channel_read(i, CH_STATUS, data);
      if (data[1:0] != 2'b10) fail($sformatf("channel %0d not settling after %s, CH_STATUS %08x", i, what, data));
    end
    wait_cycles(LOS_SETTLE * 24);
    for (int i = 0; i < 2; i++) begin
      channel_read(i, CH_STATUS, data);
      if (data[2:0] != 3'b100) fail($sformatf("channel %0d not capturing after %s, CH_STATUS %08x", i, what, data));
      channel_write(i, CH_PEAK_CLEAR, 0);
    end
    wait_cycles(FRAME_CYCLES / 2);
    for (int i = 0; i < 2; i++) begin
      real wide_pp;
      real high_pp;
      real bound = 2.0 * excursion[i] + ripple_bound(excursion[i], 11);
      channel_read(i, WIDE_PP, values[0]);
      channel_read(i, HIGH_PP, values[1]);
      channel_read(i, CH_FREQUENCY, values[2]);
      check_frequency(i, values[2], e3[tributaries[i]], excursion[i], 11, $sformatf("after %s", what));
      wide_pp = real'(values[0]) / 65536.0;
      high_pp = real'(values[1]) / 65536.0;
      note($sformatf("channel %0d after %s: wide %0.3f UI, high %0.3f UI, bound %0.3f UI", i, what, wide_pp,
                     high_pp, bound));
      if (wide_pp > bound || high_pp > bound) fail($sformatf("channel %0d transient after %s", i, what));
    end
  endtask

  // CHANNELS IN THE LOOP
  // Every register of every channel takes its own value, so that a write that reaches another register shows
  // in the read-back. The trigger masks leave out the events that the engines make on the channels' paths.
  // No channel measures a tributary of group 3, whose structure changes meanwhile.
  int loop_tributary[MAX_CHANNELS] = '{0, 2, 4, 6, 8, 7, 5};
  int loop_decimation[MAX_CHANNELS] = '{0, 1, 0, 2, 0, 1, 0};
  bit [3:0] loop_trigger[MAX_CHANNELS] = '{4'h5, 4'h1, 4'hF, 4'h3, 4'hE, 4'hB, 4'h6};

  function automatic bit [31:0] loop_gains(int i);
    return {19'h0, 5'(30 - i), 3'h0, 5'(10 + i)};
  endfunction

  function automatic int loop_pretrigger(int i);
    return 8 + 16 * i;
  endfunction

  function automatic int loop_settle(int i);
    return 4 + i;
  endfunction

  task automatic configure_channels();
    for (int i = 0; i < num_channels; i++) begin
      channel_write(i, CH_GAINS, loop_gains(i));
      channel_write(i, CH_DECIMATION, loop_decimation[i]);
      channel_write(i, CH_PRETRIGGER, loop_pretrigger(i));
      channel_write(i, CH_TRIGGER, loop_trigger[i]);
      channel_write(i, CH_SETTLE, loop_settle(i));
      channel_write(i, CH_CONTROL, channel_control(1, loop_tributary[i], 3, 0, 0));
      channel_write(i, CH_PEAK_CLEAR, 32'h0000_FFFF);
    end
    for (int i = 0; i < num_channels; i++) begin
      string what = $sformatf("channel %0d register read back", i);
      reg_check(channel_register(i, CH_CONTROL), channel_control(1, loop_tributary[i], 3, 0, 0), '1, what);
      reg_check(channel_register(i, CH_GAINS), loop_gains(i), '1, what);
      reg_check(channel_register(i, CH_DECIMATION), loop_decimation[i], '1, what);
      reg_check(channel_register(i, CH_PRETRIGGER), loop_pretrigger(i), '1, what);
      reg_check(channel_register(i, CH_TRIGGER), loop_trigger[i], '1, what);
      reg_check(channel_register(i, CH_SETTLE), loop_settle(i), '1, what);
    end
  endtask

  // Samples kept over a number of words, one in D + 1 of the samples that come every eighth word.
  function automatic longint kept_samples(longint words, int decimation);
    longint samples = words / 8;
    return (samples + decimation) / (decimation + 1);
  endfunction

  // Every channel is reset at once. On release it starts as from its enable: its write address starts from 0
  // and steps once per kept sample, and the measured phase of the first sample is 0, since P and N start
  // equal and F stays at Fn until the second sample. A write to channel 8 in between would stop channel 0 if
  // it reached it.
  task automatic reset_channels();
    bit [31:0] data;
    longint release_word;
    reg_write(SOFT_RESET, 32'((1 << num_channels) - 1) << 8);
    for (int i = 0; i < num_channels; i++) begin
      channel_read(i, CH_STATUS, data);
      if (data != 0) fail($sformatf("CH_STATUS of channel %0d is %08x in its reset", i, data));
    end
    reg_write(channel_register(8, CH_CONTROL), 32'h0);
    reg_write(SOFT_RESET, 32'h0);
    release_word = words_before(spi.issue_cycle);
    for (int i = 0; i < num_channels; i++) begin
      longint expected;
      channel_read(i, CH_STATUS, data);
      expected = kept_samples(access_word() - release_word, loop_decimation[i]);
      if (data[2:0] != 3'b100 || longint'(data[24:16]) < expected - 2 || longint'(data[24:16]) > expected + 2)
        fail($sformatf("channel %0d after its reset: CH_STATUS %08x, expected capturing at address %0d", i, data,
                       expected));
    end

    for (int i = 0; i < num_channels; i++)
      reg_check(capture_address(i, 0), 0, '1, $sformatf("channel %0d first measured phase after its reset", i));

    // UNMAPPED ADDRESSES
    // Channel numbers from NUM_CHANNELS to 15 select neither registers nor a capture memory. The capture
    // words read through them are ones just written.
    reg_check(channel_register(num_channels, CH_GAINS), 0, '1, "CH_GAINS of a channel that does not exist");
    reg_check(channel_register(8, CH_CONTROL), 0, '1, "CH_CONTROL of channel 8");
    reg_check(channel_register(15, CH_SETTLE), 0, '1, "CH_SETTLE of channel 15");
    reg_check(capture_address(num_channels, 5), 0, '1, "capture memory of a channel that does not exist");
    for (int i = 0; i < num_channels; i++)
      reg_check(capture_address(8 + i, 5), 0, '1, $sformatf("capture memory of channel %0d", 8 + i));
  endtask

  // Every channel takes one one-shot record, triggered from the host after its pre-trigger samples. The last
  // channel is armed again after its trigger, which starts its record anew.
  task automatic record_channels();
    bit [31:0] data;
    bit [31:0] status;
    longint armed[MAX_CHANNELS];
    longint ready = 0;
    longint rearmed;
    int last = num_channels - 1;
    bit [7:0] channels = 8'((1 << num_channels) - 1);
    bit [7:0] even = channels & 8'h55;

    for (int i = 0; i < num_channels; i++) if (loop_decimation[i] != 0) channel_write(i, CH_DECIMATION, 0);
    for (int i = 0; i < num_channels; i++) begin
      channel_write(i, CH_CONTROL, channel_control(1, loop_tributary[i], 3, 1, 1));
      armed[i] = spi.issue_cycle;
      if (armed[i] + 24 * (loop_pretrigger(i) + 4) > ready) ready = armed[i] + 24 * (loop_pretrigger(i) + 4);
    end
    wait_until(ready);
    for (int i = 0; i < num_channels; i++) channel_write(i, CH_TRIGGER, {27'h0, 1'b1, loop_trigger[i]});

    // ARM AGAIN
    channel_read(last, CH_STATUS, status);
    if (status[4:2] != 3'b101) fail($sformatf("channel %0d CH_STATUS %08x after its trigger", last, status));
    channel_write(last, CH_CONTROL, channel_control(1, loop_tributary[last], 3, 1, 1));
    rearmed = spi.issue_cycle;
    channel_read(last, CH_STATUS, status);
    if (status[4:2] != 3'b001 || status[24:16] > (spi.issue_cycle - rearmed) / 24 + 2)
      fail($sformatf("channel %0d CH_STATUS %08x after a second arm", last, status));
    wait_until(rearmed + 24 * (loop_pretrigger(last) + 4));
    channel_write(last, CH_TRIGGER, {27'h0, 1'b1, loop_trigger[last]});

    // RECORDS DONE
    wait_until(rearmed + 24 * 516);
    do channel_read(last, CH_STATUS, status);
    while (!status[3] && cycle < rearmed + 24 * 600);
    reg_read(IRQ_STATUS, data);
    if (data[8 +: 8] != channels) fail($sformatf("IRQ_STATUS %08x after every channel's record", data));
    for (int i = 0; i < num_channels; i++) begin
      bit [31:0] trigger_address;
      channel_read(i, CH_STATUS, status);
      channel_read(i, CH_TRIGGER_ADDRESS, trigger_address);
      if (status[4:0] != 5'b11000) fail($sformatf("channel %0d CH_STATUS %08x after its record", i, status));
      if ((trigger_address[8:0] + 512 - loop_pretrigger(i)) % 512 != status[24:16])
        fail($sformatf("channel %0d trigger address %0d and write address %0d for %0d pre-trigger samples", i,
                       trigger_address[8:0], status[24:16], loop_pretrigger(i)));
    end

    // DONE BITS CLEARED ONE BY ONE
    reg_write(IRQ_STATUS, 32'(even) << 8);
    reg_read(IRQ_STATUS, data);
    if (data[8 +: 8] != (channels & ~even)) fail($sformatf("IRQ_STATUS %08x after the even channels' clear", data));
    reg_write(IRQ_STATUS, 32'(channels & ~even) << 8);
    reg_read(IRQ_STATUS, data);
    if (data[8 +: 8] != 0) fail($sformatf("IRQ_STATUS %08x after the odd channels' clear", data));
  endtask

  // One host read of a capture word against its write, at an offset in cycles from the sample grid. Kind 0
  // is the word before the write, 1 the word after it, 2 anything else. The reads of the words before and
  // after come at least 300 cycles away from the write.
  task automatic capture_trial(longint reference, int base_address, real offset, output int kind);
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint write_cycle;
    int samples;
    int target;
    samples = int'((cycle + 460 - reference) / 24) + 1;
    write_cycle = reference + 24 * samples;
    target = (base_address + samples) % 512;
    reg_read(capture_address(0, target), old_value);
    if (spi.issue_cycle > write_cycle - 300) fail("capture trial: the read before the write came late");
    read_at_fraction(write_cycle, offset, capture_address(0, target), data);
    wait_until(write_cycle + 300);
    reg_read(capture_address(0, target), new_value);
    if (spi.issue_cycle < write_cycle + 300) fail("capture trial: the read after the write came early");
    if (old_value == new_value) begin
      kind = 3;
      return;
    end
    kind = data == old_value ? 0 : (data == new_value ? 1 : 2);
    if (kind == 2)
      fail($sformatf("capture read of %0d returns %08x, the word before is %08x and after %08x", target, data,
                     old_value, new_value));
    if ($test$plusargs("debug")) note($sformatf("offset %0.1f: kind %0d", offset, kind));
  endtask

  // Host reads of the address being written. In the loop a sample is written every 24 cycles, so a read
  // issued at one offset from that grid meets the same write each time. The offset at which reads change from
  // the word before the write to the word after it is found by halving, and then swept in half cycles. Every
  // read returns one of the two words, and the change happens once.
  task automatic capture_reads_against_writes();
    bit [31:0] data;
    longint reference;
    int base_address;
    int flips = 0;
    int last_kind = 0;
    channel_read(0, CH_STATUS, data);
    reference = spi.issue_cycle;
    base_address = data[24:16];
    begin
      int low = -24;
      int high = 96;
      int kind;
      capture_trial(reference, base_address, low, kind);
      if (kind != 0) fail("capture read well before its write does not return the word before it");
      capture_trial(reference, base_address, high, kind);
      if (kind != 1) fail("capture read well after its write does not return the word after it");
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        capture_trial(reference, base_address, middle, kind);
        if (kind == 0) low = middle;
        else if (kind == 1) high = middle;
        else break;
      end
      for (int k = 0; k <= 12; k++) begin
        real offset = real'(low) - 2.0 + 0.5 * k;
        capture_trial(reference, base_address, offset, kind);
        if (kind > 1) continue;
        if (kind == 1 && last_kind == 0) flips++;
        if (kind == 0 && last_kind == 1) flips += 10;
        last_kind = kind;
      end
      note($sformatf("capture reads change from the word before to the word after at offset %0d", high));
    end
    if (flips != 1) fail("host reads against capture writes do not change once from the old to the new word");
  endtask

  // A tributary change restarts the channel and keeps its peaks.
  task automatic change_tributary();
    bit [31:0] data;
    bit [31:0] peak_before;
    channel_write(0, CH_PEAK_CLEAR, 0);
    wait_cycles(4000);
    channel_read(0, WIDE_MAX, peak_before);
    channel_write(0, CH_CONTROL, channel_control(1, 2, 3, 0, 0));
    channel_read(0, CH_STATUS, data);
    if (data[24:16] > 40) fail($sformatf("write address %0d after a tributary change", data[24:16]));
    channel_read(0, WIDE_MAX, data);
    if ($signed(data) < $signed(peak_before)) fail($sformatf("WIDE_MAX fell from %08x to %08x", peak_before, data));
  endtask

  // A structure change takes effect at the next frame start and restarts the paths of its group, which return
  // to their reset state and whose event counters start again from zero. The restarted STS-1 paths first
  // receive their transmitted reset value 522, whose inverted I bits count as a new value and not as an
  // increment, since pointer 0 has not been confirmed.
  task automatic change_structure();
    bit [31:0] data;
    bit [2:0] sent = 0;
    longint change;
    reg_read(PATH_EVENTS + 16'd14, data);
    if (data[23:16] == 0) fail("PATH_EVENTS[14] counted no new data flag before the structure change");
    clear_of_tx_frame_start(2000);
    set_structure(4'b1000, 12'h800);
    set_tx_model_structure(4'b1000, 12'h800);
    set_rx_model_structure(4'b1000, 12'h800);
    change = next_tx_frame_start();
    wait_until(change + 6000);
    for (int p = 12; p < PATHS; p++) check_path(p, 1);
    for (int p = 13; p < PATHS; p++) write_pointer(p, 0);

    // The new pointers are sent and received.
    while (sent != 3'b111 && cycle < change + 3 * FRAME_CYCLES) begin
      wait_cycles(500);
      foreach (tx_check.events[k]) begin
        path_event e = tx_check.events[k];
        if (e.stamp > change && e.path >= 13 && e.kind == ACT_NEW && e.value == 0) sent[e.path - 13] = 1;
      end
    end
    if (sent != 3'b111) fail("the new pointers of the restarted STS-1 paths were not sent");
    wait_cycles(1500);
    for (int p = 12; p < PATHS; p++) check_path(p, 1);
  endtask

  // BIST IN TRAFFIC
  task automatic run_bist_traffic();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] address_before[MAX_CHANNELS];
    bit [31:0] address_after[MAX_CHANNELS];
    bit [15:0] mask = 16'h0019;
    longint start_issue;
    longint resume;
    longint limit;

    watchdog_cycles = 200_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 13;
    predict_on = 1;
    spi.stretch = 1;
    chip_reset(16);
    read_chip_id();
    for (int p = 0; p < 4; p++) write_pointer(p, 0);
    write_entry(0, 0, entry_word(ACT_INC, 4, 0));
    write_entry(1, 0, entry_word(ACT_DEC, 4, 0));
    configure_channels();
    reg_write(IRQ_ENABLE, 32'h30);
    wait_in_frame(3 * FRAME_CYCLES, "loop");
    start_engine(0, 0, 0, 16'h0001);
    start_engine(1, 0, 0, 16'h0070);
    wait_capturing(0, 4 * FRAME_CYCLES, "loop");
    for (int p = 13; p < PATHS; p++) write_pointer(p, 100 * (p - 12));
    capture_reads_against_writes();
    event_paths = 16'h0071;
    events_baseline();
    reg_write(RX_STICKY, 32'h7);

    // The high-order engine sends its first entry before BIST. A request that reached an AU-4 outside its mask
    // would then show among the decisions that the run compares.
    limit = cycle + 5 * FRAME_CYCLES;
    while (predictor.engine_requests[0] == 0 && cycle < limit) wait_cycles(500);
    if (predictor.engine_requests[0] == 0) fail("the high-order engine sent nothing before BIST");

    // The run straddles a transmit frame start, so the paused engine misses one. The run lasts about six
    // SPI frames, so the checks in it come first. It starts at once when the next frame start is 1000 to 4000
    // cycles away, which leaves a margin on both sides of its 5100 cycles.
    if (next_tx_frame_start() - cycle < 1000 || next_tx_frame_start() - cycle > 4000)
      wait_tx_position(FRAME_CYCLES - 3300);
    reg_write(BIST_CONTROL, {16'h0, mask[7:0], 7'h0, 1'b1});
    start_issue = spi.issue_cycle;
    predictor.paused[0] = 1;
    channel_read(1, CH_STATUS, address_before[1]);
    reg_read(BIST_STATUS, status);
    if (!status[0]) fail("BIST not busy");
    reg_check(capture_address(1, 7), 0, '1, "capture memory under BIST");
    channel_read(1, CH_STATUS, address_after[1]);
    if (address_after[1][24:16] != address_before[1][24:16]) fail("channel 1 wrote samples under BIST");
    reg_check(PATTERN_HIGH, 0, '1, "pattern memory under BIST");
    channel_read(0, CH_STATUS, address_before[0]);
    reg_read(capture_address(0, (address_before[0][24:16] + 510) % 512), data);
    if (data == 0) fail("capture memory outside the mask reads 0 under BIST");
    reg_read(BIST_STATUS, status);
    if (!status[0]) note("the checks under BIST ran past its end");
    bist_wait(8000, status);
    predictor.paused[0] = 0;
    for (int e = 0; e < 256; e++) predictor.entries[0][e] = 0;
    if (status[15:8] != 0) fail($sformatf("BIST_STATUS %08x in traffic", status));
    reg_check(IRQ_STATUS, 32'h30, 32'h30, "IRQ_STATUS BIST done and host access under BIST");
    reg_check(PATTERN_LOW, entry_word(ACT_DEC, 4, 0), '1, "pattern memory outside the mask");
    reg_write(SCRATCH, 32'h5555_AAAA);
    reg_check(SCRATCH, 32'h5555_AAAA, '1, "SCRATCH after BIST");
    channel_read(0, CH_STATUS, data);
    if (data[24:16] == address_before[0][24:16]) fail("channel 0 stopped during BIST");

    // Capture resumes where it stopped, with no sample lost at the end of the run.
    begin
      int a = address_before[1][24:16];
      reg_read(capture_address(1, a), data);
      if (data == 0) fail($sformatf("channel 1 first sample after BIST missing at %0d", a));
      reg_read(capture_address(1, (a + 511) % 512), data);
      if (data != 0) fail($sformatf("channel 1 address %0d not cleared by BIST", (a + 511) % 512));
    end
    resume = cycle;
    fork
      begin
        reset_channels();
        record_channels();
        change_tributary();
      end
      change_structure();
    join
    wait_until(resume + 3 * FRAME_CYCLES);
    check_events_since_baseline();
    for (int p = 0; p < PATHS; p++) if (event_paths[p]) check_tx_events(p);
    check_dropped();
    reg_check(RX_STICKY, 0, 32'h7, "RX_STICKY with BIST in traffic");
    note($sformatf("decisions compared %0d, actions %0d, uncertain %0d, on the other NDF reading %0d", predictions,
                   predicted_actions, predictions_uncertain, predictor.other_reading_used));
  endtask


  // TRIBUTARY POINTER CHANGES
  // The loop with the AU-4 of group 0 at 609, so that its VC-4 starts in row 1 and the H1 and H2 of its TU-3
  // go out before the AU-4's H3 and their H3 after it. One frame then carries a new AU-4 pointer together with
  // a new pointer, an increment and a decrement of its three TU-3, and the transmit check follows their payload
  // at the pointers that their words announce. Groups 1 and 2 carry TU-3 at pointers where a decrement puts the
  // opportunity byte, an information byte or a control byte into H3, each measured by a channel against the
  // model. A channel on group 3 takes a one-shot record and then runs on continuously.
  int cut_pointer_value = 311;
  int demap_path[5] = '{7, 8, 9, 10, 11};
  int demap_pointer[5] = '{515, 108, 82, 253, 515};
  int demap_action[5] = '{ACT_DEC, ACT_DEC, ACT_DEC, ACT_DEC, ACT_INC};

  function automatic string change_name(int a);
    if (a == ACT_INC) return "increment";
    if (a == ACT_DEC) return "decrement";
    if (a == ACT_NONE) return "no change";
    return "new pointer";
  endfunction

  function automatic string tributary_name(bit e3);
    if (e3) return "E3";
    return "DS3";
  endfunction

  task automatic run_tributaries();
    bit [31:0] data;
    bit [31:0] status;
    bit [11:0] e3 = 12'h030;
    bit [3:0] cut_seen = 0;
    int lanes;
    int capture_channel;
    int capture_tributary = 9;
    int line_errors_before;
    int prbs_before[3];
    longint frame0;
    longint cut_frame;
    longint irq_clear;

    watchdog_cycles = 130_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 11;
    predict_on = 1;
    spi.stretch = 1;
    record_counts = 1;
    chip_reset(16);
    read_chip_id();
    capture_channel = num_channels - 1;
    lanes = num_channels - 1 < 5 ? num_channels - 1 : 5;

    // FRAMES 0 AND 1
    // The AU-4 of groups 1 to 3 move to 0 in row 3 of frame 0. The receiver holds 0 from reset, so it
    // acquires them and their TU-3 in frame 1, its first frame in frame, where the AU-4 of group 0 moves to
    // 609. The increment and the decrement of group 0 wait behind a new pointer of the same value, sent in
    // frame 1, until the frame of the cut.
    for (int p = 1; p < 4; p++) write_pointer(p, 0);
    if (tx_frame_starts.size() == 0 || cycle > tx_frame_starts[0] + 4000)
      fail("the AU-4 pointers were written after row 3 of the first frame");
    frame0 = tx_frame_starts.size() > 0 ? tx_frame_starts[0] : cycle;
    cut_frame = frame0 + 5 * FRAME_CYCLES;
    set_structure(4'h0, e3);
    set_tx_model_structure(4'h0, e3);
    set_rx_model_structure(4'h0, e3);
    write_pointer(5, 0);
    write_pointer(6, 0);
    write_offset(5, -73644);
    write_offset(6, 73644);
    wait_until(frame0 + 5400);
    write_pointer(0, 609);

    // The structure has changed at the frame start, and the TU-3 pointers of groups 1 and 2 go out in row 3.
    wait_until(frame0 + FRAME_CYCLES + 300);
    for (int k = 0; k < 5; k++) write_pointer(demap_path[k], demap_pointer[k]);
    for (int k = 0; k < 5; k++) write_offset(demap_path[k], demap_action[k] == ACT_DEC ? 73644 : -73644);
    wait_in_frame(FRAME_CYCLES, "loop");

    // ONE-SHOT RECORD, THEN CONTINUOUS
    wait_until(frame0 + 2 * FRAME_CYCLES + 500);
    reg_write(IRQ_ENABLE, 32'h1 << (8 + capture_channel));
    channel_write(capture_channel, CH_CONTROL, channel_control(1, capture_tributary, 3, 1, 0));
    channel_write(capture_channel, CH_CONTROL, channel_control(1, capture_tributary, 3, 1, 1));
    channel_write(capture_channel, CH_TRIGGER, 32'h17);
    do channel_read(capture_channel, CH_STATUS, status);
    while (!status[3] && cycle < frame0 + 4 * FRAME_CYCLES);
    if (!status[3]) fail($sformatf("channel %0d one-shot record not done, CH_STATUS %08x", capture_channel, status));
    reg_check(IRQ_STATUS, 32'h1 << (8 + capture_channel), 32'h1 << (8 + capture_channel), "IRQ_STATUS capture done");
    reg_write(IRQ_STATUS, 32'h1 << (8 + capture_channel));
    channel_write(capture_channel, CH_CONTROL, channel_control(1, capture_tributary, 3, 0, 0));
    irq_clear = spi.issue_cycle;
    reg_check(IRQ_STATUS, 0, 32'h1 << (8 + capture_channel), "IRQ_STATUS capture done after its clear");

    // CHANNELS ON THE DEMAPPED TU-3
    // They start a frame after the new pointers, once every container has started again.
    wait_until(frame0 + 3 * FRAME_CYCLES + 6000);
    for (int i = 0; i < lanes; i++) begin
      int t = demap_path[i] - 4;
      jitter_tributary[i] = t;
      jitter_e3[i] = e3[t];
      jitter_subject[i] = $sformatf(" on the %s in TU-3 %0d, %s from pointer %0d", tributary_name(e3[t]),
                                    demap_path[i], change_name(demap_action[i]), demap_pointer[i]);
      channel_gains(i, 32'h1F0B);
      channel_write(i, CH_CONTROL, channel_control(1, t, 0, 0, 0));
      jitter_enable[i] = spi.issue_cycle;
    end

    // FRAME 4
    // The offset requests wait from frame 2 or 3. The second request of each would come in frame 6.
    wait_until(frame0 + 4 * FRAME_CYCLES + 200);
    event_paths = 16'h0FF1;
    events_baseline();
    for (int p = 5; p < 12; p++) write_offset(p, 0);
    wait_until(frame0 + 4 * FRAME_CYCLES + 5400);
    write_pointer(4, cut_pointer_value);
    write_pointer(0, 522);
    wait_until(frame0 + 4 * FRAME_CYCLES + 11000);
    for (int i = 0; i < lanes; i++) begin
      channel_write(i, CH_PEAK_CLEAR, 0);
      jitter_clear[i] = spi.issue_cycle;
    end
    line_errors_before = tx_check.errors;
    for (int t = 0; t < 3; t++) prbs_before[t] = tx_check.prbs_check[t].errors;
    if (cycle > cut_frame - 200) fail("the writes before the cut ran into its frame");

    // FRAME 5: THE CUT AND THE DECREMENTS
    wait_until(cut_frame + FRAME_CYCLES);
    for (int i = 0; i < lanes; i++) read_peaks(i);
    foreach (tx_check.events[k]) begin
      path_event e = tx_check.events[k];
      if (e.stamp < cut_frame || e.stamp >= cut_frame + FRAME_CYCLES) continue;
      if (e.path == 0 && e.kind == ACT_NEW && e.value == 522) cut_seen[0] = 1;
      if (e.path == 4 && e.kind == ACT_NEW && e.value == cut_pointer_value) cut_seen[1] = 1;
      if (e.path == 5 && e.kind == ACT_INC) cut_seen[2] = 1;
      if (e.path == 6 && e.kind == ACT_DEC) cut_seen[3] = 1;
    end
    if (cut_seen != 4'hF)
      fail($sformatf("the frame of the cut did not carry the AU-4 pointer and all three TU-3 changes (%04b)",
                     cut_seen));

    // PAYLOAD AFTER THE CUT
    // The TU-3 payload follows the new pointers from their H2 in row 1 of the next frame. Its first two rows
    // are checked.
    wait_until(cut_frame + FRAME_CYCLES + 3300);
    for (int t = 0; t < 3; t++) begin
      int p = 4 + t;
      int errors_after = tx_check.prbs_check[t].errors - prbs_before[t];
      if (errors_after != 0 || tx_check.ptr[p] != (t == 0 ? cut_pointer_value : (t == 1 ? 1 : 764)))
        fail({$sformatf("TU-3 %0d payload is not where pointer %0d puts it after a new AU-4 pointer ", p,
                        tx_check.ptr[p]),
              $sformatf("cut the H3 of its %s (%0d PRBS errors since the cut)",
                        change_name(t == 0 ? ACT_NEW : (t == 1 ? ACT_INC : ACT_DEC)), errors_after)});
    end
    if (tx_check.errors != line_errors_before)
      fail($sformatf("%0d transmit line errors from the cut on", tx_check.errors - line_errors_before));
    for (int p = 4; p < 7; p++) begin
      reg_read(TX_POINTER + 16'(p), data);
      if (data[9:0] != tx_check.ptr[p])
        fail($sformatf("TX_POINTER[%0d] reads %0d, the line carries %0d", p, data[9:0], tx_check.ptr[p]));
    end

    // RESULTS
    for (int p = 0; p < 12; p++) check_path(p, 0);
    check_events_since_baseline();
    check_dropped();
    compare_peaks(lanes, 0);
    reg_read(IRQ_STATUS, data);
    if (data[8 + capture_channel] || irq_rise_cycle > irq_clear)
      fail({$sformatf("capture done of channel %0d raised again in continuous mode after a one-shot record, ",
                      capture_channel),
            $sformatf("IRQ_STATUS %08x, irq rose %0d cycles after the mode change", data, irq_rise_cycle - irq_clear)});
    note($sformatf("continuous mode for %0d samples", (cycle - irq_clear) / 24));
    note($sformatf("decisions compared %0d, actions %0d, uncertain %0d, on the other NDF reading %0d", predictions,
                   predicted_actions, predictions_uncertain, predictor.other_reading_used));
  endtask

  // H2 CUTS
  // The loop with the AU-4 of groups 1 to 3 at 714, 728 and 750, where the H1 of their TU-3 go out in row 2,
  // ahead of the AU-4's H1, and their H2 in row 3 after it. In frame 6 new AU-4 pointers cut those H2 after an
  // increment, a decrement and a new pointer in each group, and bring the H1 again in the same frame (288), the
  // H3 without the H2 (628), or the next H1 in the next frame (560). Each TU-3 position takes each action once.
  // In frame 10 new AU-4 pointers start the VC-4 of groups 0 and 2 again between the H1 and the H2 of their
  // TU-3, which sends the H2 a second time. Group 0 goes from 590 to 705, and its TU-3 send the H2 and H3 again
  // after a complete change. Group 2 goes from 628 to 762, and its TU-3 send the H2 again before the H3. The
  // three TU-3 of each group take a new pointer, an increment and a decrement there.
  // The transmit check follows every byte of the TU-3 at the pointers that their words carry.
  int h2_cut_from[3] = '{714, 728, 750};
  int h2_cut_to[3] = '{288, 628, 560};
  int h2_cut_alignment[3] = '{CUT_SAME_FRAME, CUT_AT_H3, CUT_NEXT_FRAME};
  int h2_cut_action[9] = '{ACT_INC, ACT_DEC, ACT_NEW, ACT_DEC, ACT_NEW, ACT_INC, ACT_NEW, ACT_INC, ACT_DEC};
  int h2_cut_pointer[9] = '{515, 108, 300, 700, 82, 650, 253, 400, 764};
  int h2_cut_increments[3] = '{7, 12, 14};
  bit [15:0] h2_cut_decrements = 16'h8500;    // paths 8, 10 and 15
  int h2_repeat_from = 590;                   // group 0, from frame 1
  int h2_repeat_to[2] = '{705, 762};          // groups 0 and 2
  int h2_repeat_path[6] = '{4, 5, 6, 10, 11, 12};
  int h2_repeat_action[6] = '{ACT_NEW, ACT_INC, ACT_DEC, ACT_DEC, ACT_NEW, ACT_INC};
  int h2_repeat_value = 369;
  int h2_repeat_decrement_from = 700;         // TU-3 6

  function automatic string alignment_name(int alignment);
    if (alignment == CUT_SAME_FRAME) return "its H1 again in the same frame";
    if (alignment == CUT_AT_H3) return "its H3 without the H2";
    return "its next H1 in the next frame";
  endfunction

  function automatic int stepped_pointer(int value, int a);
    if (a == ACT_INC) return value == 764 ? 0 : value + 1;
    if (a == ACT_DEC) return value == 0 ? 764 : value - 1;
    if (a == ACT_NEW) return h2_repeat_value;
    return value;
  endfunction

  // H3 AND THE BYTE AFTER IT AGAIN
  // A new AU-4 pointer that starts the VC-4 again after a TU-3's H2 brings the H3 or the byte after it a
  // second time without the H2. In frame 10 the AU-4 of group 3 goes from 560 to 607, and TU-3 14 sends the
  // byte after its H3 again after an increment. In frame 14 both AU-4 of groups 1 and 3 go to 608. Group 1
  // comes from 606, so its TU-3 send the H3 and the byte after it again, after a decrement of TU-3 8 and an
  // increment of TU-3 7. Group 3 comes from 607, so its TU-3 send the H3 again before the byte after it, after a
  // decrement of TU-3 15 and an increment of TU-3 13. Each pointer puts an information byte where the chip
  // could count it twice or not at all, and a channel on each TU-3 must give the model's peaks.
  int again_path[5] = '{14, 8, 7, 15, 13};
  int again_action[5] = '{ACT_INC, ACT_DEC, ACT_INC, ACT_DEC, ACT_INC};
  int again_kind[5] = '{AGAIN_BYTE, AGAIN_H3_AND_BYTE, AGAIN_H3_AND_BYTE, AGAIN_H3, AGAIN_H3};
  int again_from[2] = '{606, 607};            // groups 1 and 3, from frame 10
  int again_to = 608;                         // both, in frame 14
  int again_new_value = 400;                  // TU-3 15, from frame 10
  int again_expected[5];
  int again_prbs_before[5];

  function automatic string again_name(int kind);
    if (kind == AGAIN_H3) return "its H3 again before the byte after it";
    if (kind == AGAIN_H3_AND_BYTE) return "its H3 and the byte after it again";
    return "the byte after its H3 again without the H3";
  endfunction

  // Channel k on the TU-3 of case k
  task automatic again_channel(int k);
    int t = again_path[k] - 4;
    jitter_tributary[k] = t;
    jitter_e3[k] = 0;
    jitter_subject[k] = $sformatf(" on the DS3 in TU-3 %0d (%s, then %s)", again_path[k],
                                  change_name(again_action[k]), again_name(again_kind[k]));
    channel_gains(k, 32'h1F0B);
    channel_write(k, CH_CONTROL, channel_control(1, t, 0, 0, 0));
    jitter_enable[k] = spi.issue_cycle;
  endtask

  task automatic again_before(int first, int count);
    for (int k = first; k < first + count; k++) begin
      int p = again_path[k];
      again_expected[k] = stepped_pointer(tx_check.ptr[p], again_action[k]);
      again_prbs_before[k] = tx_check.prbs_check[p - 4].errors;
      channel_write(k, CH_PEAK_CLEAR, 0);
      jitter_clear[k] = spi.issue_cycle;
    end
  endtask

  // Each case must show on the transmitted line once, in its frame, and the TU-3 must carry its PRBS at the
  // pointer that its words announce.
  task automatic again_results(int first, int count, longint frame_start, int frame_number);
    bit [31:0] data;
    for (int k = first; k < first + count; k++) read_peaks(k);
    for (int k = first; k < first + count; k++) begin
      int p = again_path[k];
      int seen = 0;
      bit planned = 0;
      if ($signed(jitter_read[k][0]) < $signed(jitter_read[k][1]))
        fail($sformatf("channel %0d on TU-3 %0d counted no sample since its peak clear", k, p));
      foreach (tx_check.agains[c]) begin
        path_event e = tx_check.agains[c];
        if (e.path != p || e.stamp < frame_start || e.stamp >= frame_start + FRAME_CYCLES) continue;
        seen++;
        if (e.kind == again_action[k] && e.value == again_kind[k]) begin
          planned = 1;
          note($sformatf("TU-3 %0d sent %s, %0d cycles into frame %0d, after its %s", p, again_name(e.value),
                         e.stamp - frame_start, frame_number, change_name(e.kind)));
        end
      end
      if (seen != 1 || !planned)
        fail($sformatf("TU-3 %0d sent its H3 or the byte after it again %0d times in frame %0d, planned once as %s",
                       p, seen, frame_number, again_name(again_kind[k])));
      if (tx_check.prbs_check[p - 4].errors != again_prbs_before[k] || tx_check.ptr[p] != again_expected[k])
        fail($sformatf("TU-3 %0d carries pointer %0d for %0d with %0d PRBS errors after its %s and %s", p,
                       tx_check.ptr[p], again_expected[k], tx_check.prbs_check[p - 4].errors - again_prbs_before[k],
                       change_name(again_action[k]), again_name(again_kind[k])));
      reg_read(TX_POINTER + 16'(p), data);
      if (data[9:0] != again_expected[k])
        fail($sformatf("TX_POINTER[%0d] reads %0d after %s to %0d", p, data[9:0], change_name(again_action[k]),
                       again_expected[k]));
      check_path(p, 0);
    end
    compare_peaks(count, first);
  endtask

  // Writes an offset under the limit that makes path p request a decrement near cycle at.
  task automatic write_offset_for(int p, longint at);
    longint rate = (64'sd2147483647 - longint'(predictor.accumulator[p].value)) / (at - cycle - WRITE_DELAY - 200);
    write_offset(p, int'(rate + 1));
  endtask

  task automatic run_h2_cuts();
    bit [31:0] data;
    bit [2:0] moved = 0;
    bit [15:0] repeat_increments = 0;
    bit [15:0] again_increments = 0;
    longint frame0;
    longint cut_frame;
    longint repeat_frame;
    int expected[9];
    int repeat_planned[6];
    int repeat_expected[6];
    int prbs_before[6];
    int line_errors_before;
    int chosen = -1;

    watchdog_cycles = 240_000;
    source_mode = SOURCE_LOOP;
    bit_offset = 5;
    predict_on = 1;
    spi.stretch = 1;
    record_counts = 1;
    void'($value$plusargs("repeat_path=%d", chosen));
    for (int k = 0; k < 6; k++)
      repeat_planned[k] = chosen < 0 || chosen == h2_repeat_path[k] ? h2_repeat_action[k] : ACT_NONE;
    chip_reset(16);

    // FRAMES 0 TO 2
    // The receiver is first in frame in frame 1, where the AU-4 move with new data flags. The moves of groups 1
    // to 3 send the H2 and H3 of their TU-3 a second time. The receiver reads a TU-3 pointer only through an
    // AU-4 whose pointer it has received as a normal pointer, which is from frame 2 on, so the TU-3 pointers
    // are set in frame 2. TU-3 6 goes to 700, so that its decrement in frame 10 puts information bytes into
    // its H3.
    frame0 = tx_frame_starts.size() > 0 ? tx_frame_starts[0] : cycle;
    cut_frame = frame0 + 6 * FRAME_CYCLES;
    repeat_frame = frame0 + 10 * FRAME_CYCLES;
    read_chip_id();
    wait_until(frame0 + 5400);
    for (int g = 1; g < 4; g++) write_pointer(g, h2_cut_from[g - 1]);
    write_pointer(0, h2_repeat_from);
    wait_in_frame(FRAME_CYCLES, "loop");
    wait_until(frame0 + FRAME_CYCLES + 5400);
    for (int k = 0; k < 9; k++) write_pointer(7 + k, h2_cut_pointer[k]);
    write_pointer(6, h2_repeat_decrement_from);

    // The pointers of TU-3 10 and 12 put information bytes into the H3 of a decrement and the stuff byte of an
    // increment. A new value differs from the old one in two I and two D bits, so the receiver takes it for
    // neither an increment nor a decrement.
    for (int k = 0; k < 9; k++)
      expected[k] = h2_cut_action[k] == ACT_NEW ? h2_cut_pointer[k] ^ 'h0F0 : h2_cut_pointer[k];

    // FRAMES 3 AND 4
    // The increments come from the offset accumulators two to three thousand cycles before the frame of the
    // cut, after the TU-3's H1 of the frame before, and the decrements from the low engine at its start.
    wait_until(frame0 + 3 * FRAME_CYCLES + 500);
    event_paths = 16'hFF8E;
    events_baseline();
    write_entry(1, 0, entry_word(ACT_DEC, 2, 0));
    write_entry(1, 1, entry_word(ACT_NONE, 16383, 0));
    for (int k = 0; k < 3; k++) begin
      offset_accumulator a = predictor.accumulator[h2_cut_increments[k]];
      longint room = (longint'(a.value) + 64'sd2147483648) / 73644 + 1;
      longint due = cut_frame - 3000 + 400 * k - room - WRITE_DELAY - 200;
      if (due < cycle) fail($sformatf("the increment of TU-3 %0d is due at cycle %0d", h2_cut_increments[k], due));
      wait_until(due);
      write_offset(h2_cut_increments[k], -73644);
    end
    wait_until(frame0 + 4 * FRAME_CYCLES + 6000);
    start_engine(1, 0, 1, h2_cut_decrements);

    // FRAME 5
    // The new pointers go out after the TU-3's H1 in row 2 and the AU-4's H1 in row 3.
    wait_until(frame0 + 5 * FRAME_CYCLES + 5400);
    for (int k = 0; k < 9; k++) if (h2_cut_action[k] == ACT_NEW) write_pointer(7 + k, expected[k]);
    for (int g = 1; g < 4; g++) write_pointer(g, h2_cut_to[g - 1]);
    line_errors_before = tx_check.errors;
    if (tx_check.prbs_errors() != 0 || cycle > cut_frame - 200)
      fail($sformatf("%0d transmit PRBS errors before the cuts, writes until cycle %0d", tx_check.prbs_errors(),
                     cycle));

    // FRAMES 6 AND 7
    // The increments of the cuts stop once they are taken. The decrements of frame 10 come from offsets below
    // the limit, which reach their request late in frame 9.
    wait_until(cut_frame + 8000);
    for (int k = 0; k < 3; k++) write_offset(h2_cut_increments[k], 0);
    for (int k = 0; k < 6; k++)
      if (repeat_planned[k] == ACT_DEC) write_offset_for(h2_repeat_path[k], repeat_frame - 3000);

    // Each TU-3 is followed for a row past its next H2, which comes in row 2 of frame 7 at the latest.
    wait_until(cut_frame + FRAME_CYCLES + 6000);
    foreach (tx_check.events[k]) begin
      path_event e = tx_check.events[k];
      if (e.path >= 1 && e.path < 4 && e.kind == ACT_NEW && e.value == h2_cut_to[e.path - 1] &&
          e.stamp >= cut_frame && e.stamp < cut_frame + FRAME_CYCLES) moved[e.path - 1] = 1;
    end
    for (int g = 1; g < 4; g++) begin
      if (!moved[g - 1]) fail($sformatf("the AU-4 of group %0d did not move to %0d in frame 6", g, h2_cut_to[g - 1]));
    end
    for (int k = 0; k < 9; k++) begin
      int p = 7 + k;
      int alignment = h2_cut_alignment[path_group(p) - 1];
      int cuts = 0;
      bit planned = 0;
      foreach (tx_check.cuts[c]) begin
        path_event e = tx_check.cuts[c];
        if (e.path != p || e.stamp < cut_frame || e.stamp >= cut_frame + FRAME_CYCLES) continue;
        cuts++;
        if (e.kind == h2_cut_action[k] && e.value == alignment) planned = 1;
      end
      if (cuts != 1 || !planned)
        fail($sformatf("TU-3 %0d sent %0d H1 without H2 in frame 6, not one %s followed by %s", p, cuts,
                       change_name(h2_cut_action[k]), alignment_name(alignment)));
      if (tx_check.prbs_check[p - 4].errors != 0 || tx_check.ptr[p] != expected[k])
        fail($sformatf("TU-3 %0d carries pointer %0d for %0d with %0d PRBS errors after its %s was cut at H2 and %s",
                       p, tx_check.ptr[p], expected[k], tx_check.prbs_check[p - 4].errors,
                       change_name(h2_cut_action[k]), alignment_name(alignment)));
    end
    if (tx_check.errors != line_errors_before)
      fail($sformatf("%0d transmit line errors from the cuts on", tx_check.errors - line_errors_before));

    // REGISTERS
    for (int p = 1; p < PATHS; p++) begin
      if (!event_paths[p]) continue;
      reg_read(TX_POINTER + 16'(p), data);
      if (data[9:0] != tx_check.ptr[p])
        fail($sformatf("TX_POINTER[%0d] reads %0d, the line carries %0d", p, data[9:0], tx_check.ptr[p]));
      check_tx_events(p);
      check_path(p, 0);
    end
    check_events_since_baseline();
    check_dropped();

    // FRAME 8
    // The low engine starts again after row 3 with an increment at wait 2, which it raises at the start of
    // frame 10.
    wait_until(frame0 + 8 * FRAME_CYCLES + 5400);
    event_paths = 16'h1C75;
    events_baseline();
    for (int k = 0; k < 6; k++) if (repeat_planned[k] == ACT_INC) repeat_increments[h2_repeat_path[k]] = 1;
    stop_engine(1);
    write_entry(1, 0, entry_word(ACT_INC, 2, 0));
    start_engine(1, 0, 1, repeat_increments | 16'(1 << again_path[0]));
    again_channel(0);

    // FRAME 9
    // The AU-4 pointers and the TU-3 new pointers go out after the AU-4's H1 in row 3.
    wait_until(frame0 + 9 * FRAME_CYCLES + 5400);
    for (int k = 0; k < 6; k++) begin
      int p = h2_repeat_path[k];
      if (repeat_planned[k] == ACT_NEW) write_pointer(p, h2_repeat_value);
      repeat_expected[k] = stepped_pointer(tx_check.ptr[p], repeat_planned[k]);
      prbs_before[k] = tx_check.prbs_check[p - 4].errors;
    end
    write_pointer(0, h2_repeat_to[0]);
    write_pointer(2, h2_repeat_to[1]);
    write_pointer(1, again_from[0]);
    write_pointer(3, again_from[1]);
    write_pointer(15, again_new_value);
    again_before(0, 1);
    line_errors_before = tx_check.errors;
    if (cycle > repeat_frame - 200) fail($sformatf("the writes of frame 9 ran until cycle %0d", cycle));

    // FRAMES 10 AND 11
    // The decrements of frame 14 come from offsets under the limit, late in frame 13. The check follows the
    // TU-3 for a row past their H2 of frame 11, which comes in row 3.
    wait_until(repeat_frame + 8000);
    for (int k = 1; k < 5; k++)
      if (again_action[k] == ACT_DEC) write_offset_for(again_path[k], repeat_frame + 4 * FRAME_CYCLES - 3000);
    wait_until(repeat_frame + FRAME_CYCLES + 8000);
    moved = 0;
    foreach (tx_check.events[k]) begin
      path_event e = tx_check.events[k];
      if (e.stamp < repeat_frame || e.stamp >= repeat_frame + FRAME_CYCLES || e.kind != ACT_NEW) continue;
      if (e.path == 0 && e.value == h2_repeat_to[0]) moved[0] = 1;
      if (e.path == 2 && e.value == h2_repeat_to[1]) moved[2] = 1;
    end
    if (moved != 3'b101) fail($sformatf("the AU-4 of groups 0 and 2 did not both move in frame 10 (%03b)", moved));
    for (int k = 0; k < 6; k++) begin
      int p = h2_repeat_path[k];
      int a = repeat_planned[k];
      bit before_h3 = path_group(p) == 2 && a != ACT_NONE;
      string place = before_h3 ? "before the H3 of" : "after";
      int changes = 0;
      int repeats = 0;
      bit planned = 0;
      bit [15:0] normal_word = {4'b0110, 2'b10, 10'(repeat_expected[k])};
      foreach (tx_check.events[c]) begin
        path_event e = tx_check.events[c];
        if (e.path != p || e.stamp < repeat_frame || e.stamp >= repeat_frame + 2 * FRAME_CYCLES) continue;
        changes++;
        if (e.kind == a) planned = 1;
      end
      if (changes != (a != ACT_NONE) || (a != ACT_NONE && !planned))
        fail($sformatf("TU-3 %0d made %0d changes in frames 10 and 11 with %s planned", p, changes, change_name(a)));
      planned = 0;
      foreach (tx_check.repeats[c]) begin
        path_event e = tx_check.repeats[c];
        if (e.path != p || e.stamp < repeat_frame || e.stamp >= repeat_frame + FRAME_CYCLES) continue;
        repeats++;
        if (e.kind == a && e.value == before_h3) planned = 1;
      end
      if (repeats != 1 || !planned)
        fail($sformatf("TU-3 %0d sent its H2 again %0d times in frame 10, not once %s its %s", p, repeats, place,
                       change_name(a)));
      if (tx_check.prbs_check[p - 4].errors != prbs_before[k] || tx_check.ptr[p] != repeat_expected[k] ||
          tx_check.pointer_word[p] != normal_word)
        fail({$sformatf("TU-3 %0d carries pointer %0d for %0d with %0d PRBS errors and sends %04x in frame 11 ", p,
                        tx_check.ptr[p], repeat_expected[k], tx_check.prbs_check[p - 4].errors - prbs_before[k],
                        tx_check.pointer_word[p]),
              $sformatf("after its H2 came again %s its %s", place, change_name(a))});
      reg_read(TX_POINTER + 16'(p), data);
      if (data[9:0] != repeat_expected[k])
        fail($sformatf("TX_POINTER[%0d] reads %0d after %s to %0d", p, data[9:0], change_name(a),
                       repeat_expected[k]));
    end
    if (tx_check.errors != line_errors_before)
      fail($sformatf("%0d transmit line errors from frame 10 on", tx_check.errors - line_errors_before));
    for (int p = 0; p < PATHS; p++) begin
      if (!event_paths[p]) continue;
      check_tx_events(p);
      check_path(p, 0);
    end
    check_events_since_baseline();
    check_dropped();
    again_results(0, 1, repeat_frame, 10);

    // FRAME 12
    // The engine raises the increments of frame 14 at its start, and the channels of the four TU-3 start.
    wait_until(frame0 + 12 * FRAME_CYCLES + 5400);
    event_paths = 16'hE18A;
    events_baseline();
    for (int k = 1; k < 5; k++) if (again_action[k] == ACT_INC) again_increments[again_path[k]] = 1;
    stop_engine(1);
    start_engine(1, 0, 1, again_increments);
    for (int k = 1; k < 5; k++) again_channel(k);

    // FRAME 13
    wait_until(frame0 + 13 * FRAME_CYCLES + 5400);
    write_pointer(1, again_to);
    write_pointer(3, again_to);
    again_before(1, 4);
    line_errors_before = tx_check.errors;
    if (cycle > frame0 + 14 * FRAME_CYCLES - 200)
      fail($sformatf("the writes of frame 13 ran until cycle %0d", cycle));

    // FRAME 14
    // Position 0 of the AU-4 comes in row 3, where the H3 and the byte after it come again.
    wait_until(frame0 + 14 * FRAME_CYCLES + 8000);
    again_results(1, 4, frame0 + 14 * FRAME_CYCLES, 14);
    if (tx_check.errors != line_errors_before)
      fail($sformatf("%0d transmit line errors from frame 14 on", tx_check.errors - line_errors_before));
    for (int p = 1; p < 4; p += 2) begin
      check_tx_events(p);
      check_path(p, 0);
    end
    check_events_since_baseline();
    check_dropped();
    note($sformatf("decisions compared %0d, actions %0d, uncertain %0d, on the other NDF reading %0d", predictions,
                   predicted_actions, predictions_uncertain, predictor.other_reading_used));
  endtask

  // UNLISTED ADDRESSES AND LOF TIME
  // Writes to unlisted addresses within the range that each block could decode leave every listed register
  // as it was and start nothing. LOF is set and cleared at once when its time is lowered below the time that
  // OOF, or alignment, has already lasted.
  localparam bit [31:0] PROBE_DATA = 32'h5A5A_A2AD;

  // Reads the watched registers, writes the probes, and reads the registers again.
  task automatic probe_block(string block, bit [15:0] probes[$], bit [31:0] data, bit [15:0] watched[$]);
    bit [31:0] earlier[$];
    bit [31:0] value;
    foreach (watched[k]) begin
      reg_read(watched[k], value);
      earlier.push_back(value);
    end
    foreach (probes[k]) reg_write(probes[k], data);
    foreach (watched[k]) begin
      reg_read(watched[k], value);
      if (value != earlier[k])
        fail($sformatf("%04x reads %08x after writes of %08x to unlisted %s addresses, %08x before", watched[k],
                       value, data, block, earlier[k]));
    end
  endtask

  function automatic void add_range(ref bit [15:0] list[$], input int first, input int last);
    for (int a = first; a <= last; a++) list.push_back(16'(a));
  endfunction

  task automatic probe_host_and_units();
    bit [15:0] probes[$];
    bit [15:0] watched[$];
    bit [31:0] data;
    bit [31:0] value;
    string reached = "";

    // GLOBAL
    add_range(probes, 'h0005, 'h000F);
    probes.push_back('h0011);
    probes.push_back('h0021);
    probes.push_back('h0041);
    probes.push_back('h0081);
    watched = '{SCRATCH, SOFT_RESET, IRQ_STATUS, IRQ_ENABLE};
    probe_block("global", probes, PROBE_DATA, watched);

    // RECEIVE
    probes.delete();
    add_range(probes, 'h0105, 'h010F);
    add_range(probes, 'h0131, 'h013F);
    probes.push_back('h0140);
    probes.push_back('h0170);
    probes.push_back('h0180);
    watched = '{RX_CONTROL, RX_STRUCTURE, RX_STATUS, RX_STICKY, PATH_ALARM};
    probe_block("receive", probes, PROBE_DATA, watched);

    // TRANSMIT
    // Bit 0 is low here so that a write reaching TX_CONTROL shows.
    probes.delete();
    add_range(probes, 'h0203, 'h020F);
    probes.push_back('h0250);
    probes.push_back('h0260);
    probes.push_back('h0270);
    probes.push_back('h0280);
    probes.push_back('h0300);
    watched = '{TX_CONTROL, TX_STRUCTURE, TX_DROPPED, TX_OFFSET, TX_POINTER + 16'd2, TX_EVENTS + 16'd2};
    probe_block("transmit", probes, PROBE_DATA & ~32'h1, watched);

    probes.delete();
    add_range(probes, 'h0244, 'h024F);
    probes.push_back('h02C0);
    probes.push_back('h0340);
    watched = '{SEQ_HIGH, SEQ_LOW, SEQ_LOW_MASK, SEQ_STATUS};
    probe_block("sequencer", probes, PROBE_DATA, watched);

    // MEMORY BIST
    // Each write carries a mask of its own, and BIST_CONTROL is read after each one. The start bit follows in
    // a second pass, since a busy BIST would ignore the writes after the first one that started it.
    probes.delete();
    add_range(probes, 'h0804, 'h080F);
    probes.push_back('h0810);
    probes.push_back('h0820);
    probes.push_back('h0840);
    probes.push_back('h0880);
    probes.push_back('h0900);
    probes.push_back('h0A00);
    probes.push_back('h0C00);
    reg_write(BIST_CONTROL, 32'h0000_A500);
    value = 32'h0000_A500;
    foreach (probes[k]) begin
      reg_write(probes[k], {16'h5A5A, 8'(16 + k), 8'h00});
      reg_read(BIST_CONTROL, data);
      if (data != value) reached = {reached, $sformatf(" %04x (%08x)", probes[k], data)};
      value = data;
    end
    if (reached != "") fail($sformatf("BIST_CONTROL, written 0000a500, changed on writes to%s", reached));
    foreach (probes[k]) reg_write(probes[k], 32'h5A5A_5A01);
    reg_read(BIST_STATUS, data);
    if (data != 0) fail($sformatf("a BIST run started on writes to unlisted addresses, BIST_STATUS %08x", data));
    reg_check(PATTERN_LOW + 16'd200, 32'h5A5A_0002, '1, "pattern memory after writes to unlisted addresses");
  endtask

  // Every register of every channel holds a value of its own. Channel 0 then takes a write to every unlisted
  // offset of its 64, the others to those that differ from a register in one bit.
  function automatic bit [31:0] probe_channel_value(int i, int offset);
    case (offset)
      CH_CONTROL: return channel_control(0, 11 - i, 2, 1, 0);
      CH_GAINS: return loop_gains(i);
      CH_DECIMATION: return 300 + i;
      CH_PRETRIGGER: return 400 + i;
      CH_TRIGGER: return 8 + i;
      default: return 2000 + i;
    endcase
  endfunction

  task automatic probe_channels();
    bit [31:0] data;
    for (int i = 0; i < num_channels; i++)
      for (int offset = 0; offset < 6; offset++) channel_write(i, offset, probe_channel_value(i, offset));
    for (int i = 0; i < num_channels; i++) begin
      for (int offset = 'h0A; offset < 'h40; offset++) begin
        if (offset >= 'h10 && offset <= 'h15) continue;
        if (i > 0 && offset > 'h0F && (offset < 'h20 || offset > 'h25)) continue;
        channel_write(i, offset, PROBE_DATA);
      end
    end
    channel_write(num_channels, CH_GAINS, PROBE_DATA);
    channel_write(8, CH_CONTROL, PROBE_DATA);
    channel_write(15, CH_SETTLE, PROBE_DATA);
    for (int i = 0; i < num_channels; i++) begin
      for (int offset = 0; offset < 6; offset++) begin
        channel_read(i, offset, data);
        if (data != probe_channel_value(i, offset))
          fail($sformatf("channel %0d register %02x reads %08x after writes of %08x to unlisted addresses, not %08x",
                         i, offset, data, PROBE_DATA, probe_channel_value(i, offset)));
      end
      channel_read(i, CH_STATUS, data);
      if (data[24:2] != 0)
        fail($sformatf("channel %0d CH_STATUS %08x after writes to unlisted channel addresses", i, data));
    end
  endtask

  task automatic run_registers();
    bit [31:0] data;
    longint start;
    longint in_frame_cycle;

    watchdog_cycles = 90_000;
    bit_offset = 6;
    spi.stretch = 1;
    predict_on = 1;
    start_own_line(4'h0, 12'h000);
    own_line_armed = 0;
    rx_clock_run = 0;
    chip_reset(16);
    start = cycle;
    read_chip_id();

    // UNLISTED ADDRESSES
    // rx_clk stands, so LOS sets its bits in IRQ_STATUS and RX_STICKY, and a second pointer write sets those of
    // a dropped request. A write that reached a clear bit would clear them.
    reg_write(SCRATCH, 32'h0C0D_E001);
    write_pointer(2, 100);
    write_pointer(2, 200);
    reg_write(PATTERN_LOW + 16'd200, 32'h5A5A_0002);
    probe_host_and_units();

    // LOF SET
    // OOF has lasted over one frame time when the LOF time is lowered to one frame.
    wait_until(start + FRAME_CYCLES + FRAME_CYCLES / 5);
    reg_check(RX_STATUS, 32'h3, 32'h7, "RX_STATUS before the LOF time is lowered");
    reg_write(RX_CONTROL, 32'h0101);
    reg_read(RX_STATUS, data);
    if (!data[2])
      fail($sformatf("LOF not set at once when its time was lowered to 1 frame after %0d cycles of OOF, RX_STATUS %08x",
                     spi.issue_cycle - start, data));
    reg_check(RX_STICKY, 32'h4, 32'h4, "RX_STICKY LOF seen after the LOF time was lowered");
    reg_check(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS loss of frame after the LOF time was lowered");

    // LOF CLEARED
    // With an LOF time of 2 the LOF is set by the end of the second frame time in any case. The line comes
    // back after it at offset 6, and the receiver is in frame for over one frame time, though short of three,
    // when the LOF time is lowered to one frame again.
    reg_write(RX_CONTROL, 32'h0201);
    wait_until(start + FRAME_CYCLES + FRAME_CYCLES / 4);
    rx_clock_run = 1;
    wait_cycles(600);
    own_line_run = 1;
    wait_in_frame(2 * FRAME_CYCLES, "own line");
    in_frame_cycle = spi.issue_cycle;
    reg_check(RX_STATUS, 32'h4, 32'h7, "RX_STATUS when the line is found again");
    reg_write(RX_CONTROL, 32'h0301);
    probe_channels();
    channel_write(0, CH_CONTROL, channel_control(1, 0, 0, 0, 0));
    wait_until(in_frame_cycle + FRAME_CYCLES + FRAME_CYCLES / 10);
    reg_check(RX_STATUS, 32'h4, 32'h7, "RX_STATUS before its LOF time in frame");
    if (cycle > in_frame_cycle + 2 * FRAME_CYCLES) fail("the channel probes ran past two frames in frame");
    reg_write(RX_CONTROL, 32'h0101);
    reg_read(RX_STATUS, data);
    if (data[2])
      fail($sformatf("LOF still set when its time was lowered to 1 frame after %0d cycles in frame, RX_STATUS %08x",
                     spi.issue_cycle - in_frame_cycle, data));
    channel_read(0, CH_STATUS, data);
    if (data[0]) fail($sformatf("channel 0 still held after LOF should have cleared, CH_STATUS %08x", data));
    check_dropped();
  endtask

  // DISPATCH
  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_path=%d", predictor.trace_path));
    // The model's self check does not depend on the chip, so the spi run alone makes it.
    if (test_name == "spi") begin
      model_errors = self_check();
      if (model_errors != 0) fail($sformatf("model self check, %0d errors", model_errors));
    end
    case (test_name)
      "virus": run_virus();
      "bist": run_bist();
      "align": run_align();
      "pointers": run_pointers();
      "jitter": run_jitter();
      "capture": run_capture();
      "spi": run_spi();
      "resets": run_resets();
      "bist_traffic": run_bist_traffic();
      "tributaries": run_tributaries();
      "h2_cuts": run_h2_cuts();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

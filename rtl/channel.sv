// Analyzer channel that measures the jitter of one demapped tributary
module channel #(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0   // channels are alike, the core numbers them
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        soft_reset,

  input  logic        rx_word_valid,
  input  logic [47:0] rx_bit_count,
  input  logic        rx_los,
  input  logic        rx_oof,
  input  logic        rx_lof,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] rx_structure,   // group kinds and tributary types only
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] path_alarm,
  input  logic [15:0] path_increment,
  input  logic [15:0] path_decrement,
  input  logic [15:0] path_new_data,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  output logic        capture_done_event,
  output logic        bist_conflict,

  input  logic        bist_busy,
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] bist_read_data
);

  logic        enable;
  logic [3:0]  tributary;
  logic [1:0]  source;
  logic        one_shot;
  logic        arm;
  logic [4:0]  proportional_shift;
  logic [4:0]  integral_shift;
  logic [8:0]  decimation;
  logic [8:0]  pretrigger;
  logic [3:0]  trigger_mask;
  logic        software_trigger;
  logic [15:0] settle_samples;
  logic        peak_clear;

  // TRIBUTARY SELECTION
  logic        tributary_valid;
  logic [1:0]  group;
  logic [63:0] counts;
  logic [15:0] tributary_alarms;
  logic [15:0] tributary_types;
  logic [15:0] path_events;
  logic [15:0] tributary_events;
  logic [3:0]  sonet_groups;
  logic [3:0]  group_alarms;
  logic [3:0]  group_events;
  logic        hold;
  logic        trigger_source;

  assign tributary_valid  = tributary < 4'd12;
  assign group            = 2'(tributary / 4'd3);
  assign counts           = {16'd0, rx_bit_count};
  assign tributary_alarms = {4'd0, path_alarm[15:4]};
  assign tributary_types  = {4'd0, rx_structure[27:16]};
  assign path_events      = ({16{trigger_mask[0]}} & path_increment) | ({16{trigger_mask[1]}} & path_decrement)
                          | ({16{trigger_mask[2]}} & path_new_data);
  assign tributary_events = {4'd0, path_events[15:4]};
  assign sonet_groups     = rx_structure[3:0];
  assign group_alarms     = path_alarm[3:0];
  assign group_events     = path_events[3:0];

  // An out-of-range tributary selects nothing and holds the channel.
  assign hold = rx_los || rx_oof || rx_lof || !tributary_valid || tributary_alarms[tributary]
             || (!sonet_groups[group] && group_alarms[group]);
  assign trigger_source = tributary_valid
                       && (tributary_events[tributary] || (trigger_mask[3] && group_events[group]));

  // INPUT REGISTERS
  logic       word_valid;
  logic [3:0] word_count;
  logic [3:0] word_tributary;
  logic       word_e3;
  logic       word_hold;
  logic       word_event;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid     <= 1'b0;
      word_count     <= '0;
      word_tributary <= '0;
      word_e3        <= 1'b0;
      word_hold      <= 1'b0;
      word_event     <= 1'b0;
    end else begin
      word_valid     <= rx_word_valid && enable && !soft_reset;
      word_count     <= counts[4*tributary +: 4];
      word_tributary <= tributary;
      word_e3        <= tributary_types[tributary];
      word_hold      <= hold && !soft_reset;
      word_event     <= trigger_source && !soft_reset;
    end
  end

  // RESTART
  // Enabling the channel, or a new tributary or tributary type, restarts the loop at the next word.
  logic       word_taken;
  logic       restart;
  logic       active;
  logic [3:0] active_tributary;
  logic       active_e3;

  assign word_taken = word_valid && enable && !soft_reset;
  assign restart = word_taken && (!active || word_tributary != active_tributary || word_e3 != active_e3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active           <= 1'b0;
      active_tributary <= '0;
      active_e3        <= 1'b0;
    end else begin
      active <= enable && !soft_reset && (active || word_taken);
      if (restart) begin
        active_tributary <= word_tributary;
        active_e3        <= word_e3;
      end
    end
  end

  // LOOP
  logic        sample;
  logic        hold_end;
  logic [31:0] phase;
  logic [31:0] frequency;

  channel_dpll u_dpll (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .clear              (soft_reset),
    .word               (word_taken),
    .restart            (restart),
    .held               (word_hold),
    .bit_count          (word_count),
    .e3                 (word_e3),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .sample             (sample),
    .hold_end           (hold_end),
    .phase              (phase),
    .frequency          (frequency)
  );

  // FILTERS
  logic [3:0]  filter_step;
  logic        capture_step;
  logic [31:0] capture_data;
  logic [31:0] wide;
  logic [31:0] high;

  channel_filter u_filter (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .clear        (soft_reset),
    .sample       (sample),
    .restart      (restart),
    .e3           (word_e3),
    .phase        (phase),
    .source       (source),
    .step         (filter_step),
    .capture_step (capture_step),
    .capture_data (capture_data),
    .wide         (wide),
    .high         (high)
  );

  // PEAKS
  logic        peak_pending;
  logic [2:0]  peak_select;
  logic        peak_busy;
  logic [31:0] peak_value;

  channel_peaks u_peaks (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .clear       (soft_reset || peak_clear),
    .pending     (peak_pending),
    .step        (filter_step),
    .wide        (wide),
    .high        (high),
    .read_select (peak_select),
    .busy        (peak_busy),
    .read_value  (peak_value)
  );

  // CAPTURE CONTROL
  logic       capture_write;
  logic [8:0] capture_address;
  logic       settling;
  logic       running;
  logic       done;
  logic       triggered;
  logic [8:0] write_address;
  logic [8:0] trigger_address;
  logic       done_event;

  channel_capture u_capture_control (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .clear            (soft_reset),
    .enable           (enable),
    .one_shot         (one_shot),
    .decimation       (decimation),
    .pretrigger       (pretrigger),
    .settle_samples   (settle_samples),
    .restart          (restart),
    .sample           (sample),
    .held             (word_hold),
    .hold_end         (hold_end),
    .arm              (arm),
    .software_trigger (software_trigger),
    .trigger_event    (word_event && enable),
    .peak_clear       (peak_clear),
    .bist_busy        (bist_busy),
    .capture_step     (capture_step),
    .memory_write     (capture_write),
    .memory_address   (capture_address),
    .peak_pending     (peak_pending),
    .settling         (settling),
    .running          (running),
    .done             (done),
    .triggered        (triggered),
    .write_address    (write_address),
    .trigger_address  (trigger_address),
    .done_event       (done_event)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_done_event <= 1'b0;
    end else begin
      capture_done_event <= done_event;
    end
  end

  // REGISTERS
  logic [31:0] status;
  logic        memory_read;
  logic [31:0] memory_read_data;

  assign status = {7'd0, write_address, 11'd0, triggered, done, running, settling, word_hold};

  channel_registers u_registers (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_ack            (reg_ack),
    .reg_read_data      (reg_read_data),
    .enable             (enable),
    .tributary          (tributary),
    .source             (source),
    .one_shot           (one_shot),
    .arm                (arm),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .decimation         (decimation),
    .pretrigger         (pretrigger),
    .trigger_mask       (trigger_mask),
    .software_trigger   (software_trigger),
    .settle_samples     (settle_samples),
    .peak_clear         (peak_clear),
    .status             (status),
    .trigger_address    (trigger_address),
    .frequency          (frequency),
    .peak_select        (peak_select),
    .peak_busy          (peak_busy),
    .peak_value         (peak_value),
    .bist_busy          (bist_busy),
    .capture_writing    (capture_write),
    .memory_read_data   (memory_read_data),
    .memory_read        (memory_read),
    .bist_conflict      (bist_conflict)
  );

  // CAPTURE MEMORY
  sram_512x32 u_capture (
    .clock           (clock),
    .request         (capture_write || memory_read),
    .write           (capture_write),
    .address         (capture_write ? capture_address : reg_address[8:0]),
    .write_data      (capture_data),
    .read_data       (memory_read_data),
    .bist_enable     (bist_enable),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = memory_read_data;

endmodule

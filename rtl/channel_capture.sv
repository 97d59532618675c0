// Sample selection, trigger and write addressing of the capture memory
module channel_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        enable,
  input  logic        one_shot,
  input  logic [8:0]  decimation,
  input  logic [8:0]  pretrigger,
  input  logic [15:0] settle_samples,
  input  logic        restart,
  input  logic        sample,
  input  logic        held,
  input  logic        hold_end,
  input  logic        arm,
  input  logic        software_trigger,
  input  logic        trigger_event,
  input  logic        peak_clear,
  input  logic        bist_busy,
  input  logic        capture_step,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic        peak_pending,
  output logic        settling,
  output logic        running,
  output logic        done,
  output logic        triggered,
  output logic [8:0]  write_address,
  output logic [8:0]  trigger_address,
  output logic        done_event
);

  logic [15:0] settle_count;
  logic [8:0]  decimation_count;
  logic [9:0]  record_count;      // samples written since the arm, counted on from CH_PRETRIGGER at the trigger
  logic        recording;
  logic        trigger_waiting;
  logic        write_pending;

  // SAMPLE SELECTION
  // A sample is kept or dropped at its word and takes its address then. Its value reaches the memory when the
  // filters have it, and is dropped if BIST has taken the memory meanwhile, since the test overwrites it. A
  // restart drops a sample still in flight, as a channel reset does.
  logic [15:0] settle_effective;
  logic        settling_now;
  logic        eligible;
  logic        keep;
  logic        write;

  assign settle_effective = hold_end ? settle_samples : settle_count;
  assign settling_now     = settle_effective != 16'd0;
  assign eligible         = sample && !held && !settling_now;
  assign keep             = eligible && decimation_count == 9'd0;
  assign write            = keep && (!one_shot || recording) && !bist_busy;

  // ONE-SHOT RECORD
  logic       trigger_now;
  logic       take;
  logic [9:0] count_base;
  logic [9:0] count_after;
  logic       after_take;
  logic       finish;

  assign trigger_now = trigger_event || software_trigger || trigger_waiting;
  assign take        = enable && one_shot && recording && !triggered && trigger_now
                    && record_count >= {1'b0, pretrigger};
  assign count_base  = take ? {1'b0, pretrigger} : record_count;
  assign count_after = count_base + {9'd0, write};
  assign after_take  = (triggered && recording) || take;
  assign finish      = after_take && write && count_after == 10'd512;
  assign done_event  = finish && !arm;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count     <= '0;
      decimation_count <= '0;
      write_address    <= '0;
      record_count     <= '0;
      recording        <= 1'b0;
      triggered        <= 1'b0;
      done             <= 1'b0;
      trigger_waiting  <= 1'b0;
      write_pending    <= 1'b0;
      peak_pending     <= 1'b0;
    end else if (clear) begin
      settle_count     <= '0;
      decimation_count <= '0;
      write_address    <= '0;
      record_count     <= '0;
      recording        <= 1'b0;
      triggered        <= 1'b0;
      done             <= 1'b0;
      trigger_waiting  <= 1'b0;
      write_pending    <= 1'b0;
      peak_pending     <= 1'b0;
    end else begin
      // settling after a hold
      if (restart) begin
        settle_count <= '0;
      end else if (sample && !held) begin
        settle_count <= settle_effective - {15'd0, settling_now};
      end else if (hold_end) begin
        settle_count <= settle_samples;
      end

      // decimation and write address
      if (restart || arm) begin
        decimation_count <= '0;
        write_address    <= '0;
      end else begin
        if (eligible) begin
          decimation_count <= decimation_count >= decimation ? 9'd0 : decimation_count + 9'd1;
        end
        if (write) begin
          write_address <= write_address + 9'd1;
        end
      end

      // record state
      // A restart during a record begins the record again and keeps it armed.
      if (arm) begin
        recording       <= 1'b1;
        triggered       <= 1'b0;
        done            <= 1'b0;
        record_count    <= '0;
        trigger_waiting <= 1'b0;
      end else if (restart && recording) begin
        triggered       <= 1'b0;
        record_count    <= '0;
        trigger_waiting <= 1'b0;
      end else begin
        if (take) begin
          triggered <= 1'b1;
        end
        if (after_take) begin
          record_count <= count_after;
        end else if (!record_count[9]) begin
          record_count <= count_after;
        end
        if (finish) begin
          done      <= 1'b1;
          recording <= 1'b0;
        end
        if (take) begin
          trigger_waiting <= 1'b0;
        end else if (software_trigger && recording && !triggered) begin
          trigger_waiting <= 1'b1;
        end
      end

      // sample in flight through the filters
      if (write) begin
        write_pending <= 1'b1;
      end else if (capture_step || restart) begin
        write_pending <= 1'b0;
      end

      if (restart || peak_clear) begin
        peak_pending <= 1'b0;
      end else if (sample) begin
        peak_pending <= eligible;
      end
    end
  end

  // ADDRESSES
  // A take that a restart or an arm overrides sets no trigger address, as it sets no trigger.
  logic address_clock;
  logic trigger_clock;
  logic trigger_load;

  assign trigger_load = clear || (take && !arm && !(restart && recording));

  clock_gate u_address_gate (
    .clock       (clock),
    .enable      (write && !clear),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  clock_gate u_trigger_gate (
    .clock       (clock),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clock (trigger_clock)
  );

  always_ff @(posedge address_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_address <= '0;
    end else begin
      memory_address <= write_address;
    end
  end

  always_ff @(posedge trigger_clock or negedge reset_n) begin
    if (!reset_n) begin
      trigger_address <= '0;
    end else begin
      trigger_address <= clear ? 9'd0 : write_address;
    end
  end

  assign memory_write = write_pending && capture_step && !bist_busy;
  assign settling     = settle_count != 16'd0;
  assign running      = enable && !clear && (!one_shot || recording);

endmodule

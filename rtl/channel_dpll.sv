// Phase-locked loop that follows the gapped phase of the selected tributary
module channel_dpll (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        word,
  input  logic        restart,
  input  logic        held,
  input  logic [3:0]  bit_count,
  input  logic        e3,
  input  logic [4:0]  proportional_shift,
  input  logic [4:0]  integral_shift,
  output logic        sample,
  output logic        hold_end,
  output logic [31:0] phase,
  output logic [31:0] frequency
);

  localparam logic [39:0] NOMINAL_DS3 = 40'd19304155;
  localparam logic [39:0] NOMINAL_E3  = 40'd14830230;

  // The measured phase register keeps (P - N) / 8. N steps by Fn on every word and P by F, and F changes only
  // at samples, so P - N moves by 8 * (F - Fn) from one sample to the next and is updated once a sample.
  logic [39:0] nco_phase;        // P
  logic [15:0] gapped_phase;     // G
  logic [39:0] frequency_word;   // F
  logic [39:0] frequency_step;   // F - Fn for the next sample interval
  logic [55:0] integrator;       // Q
  logic [36:0] measured_phase;   // (P - N) / 8 at the next sample
  logic [55:0] error_shift;      // e * 2^16, shifted right four bits a cycle
  logic [2:0]  word_index;
  logic        was_held;
  logic        started;

  logic [39:0] nominal;
  logic        restart_word;
  logic        sample_word;

  assign nominal      = e3 ? NOMINAL_E3 : NOMINAL_DS3;
  assign hold_end     = word && !restart && was_held && !held;
  assign sample       = word && !restart && word_index == 3'd7;
  assign restart_word = word && restart;
  assign sample_word  = sample;

  // SEQUENCE
  // After a sample the shared adder forms e, advances the measured phase, and then adds the shifted error to
  // Q and to the new frequency step as the shifter passes ki and kp. A restart clears Q, the measured phase
  // and the step in the cycle after it.
  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    MEASURE,
    FIRST,
    SECOND,
    THIRD,
    HOLD,
    CLEAR
  } state_t;

  // The smaller of kp and ki is reached first. Both shifts are kept as targets from the sample word on.
  state_t      state;
  logic [2:0]  position;         // shift of error_shift in steps of four bits
  logic        kp_first;
  logic [4:0]  first_target;
  logic [4:0]  second_target;
  logic        sample_held;
  logic        at_first;
  logic        at_second;
  logic        frequency_load;

  assign at_first  = position == first_target[4:2];
  assign at_second = position == second_target[4:2];
  assign frequency_load = restart_word || sample_word;

  // ADDER OPERATIONS
  typedef enum logic [3:0] {
    OP_NONE,
    OP_FREQUENCY,
    OP_ERROR,
    OP_MEASURE,
    OP_COPY,
    OP_INTEGRATE,
    OP_STEP_SHIFT,
    OP_STEP_KEPT,
    OP_STEP_HELD
  } operation_t;

  operation_t  operation;
  logic        shift;

  // The operation follows the sequence state alone. When the sequence is idle the adder offers the next
  // frequency word, which a sample word takes.
  always_comb begin
    operation = OP_NONE;
    shift     = 1'b0;
    case (state)
      IDLE: begin
        operation = OP_FREQUENCY;
      end
      ERROR: begin
        operation = OP_ERROR;
      end
      MEASURE: begin
        operation = OP_MEASURE;
        shift     = !sample_held && !at_first;
      end
      FIRST: begin
        if (at_first) begin
          operation = kp_first ? OP_COPY : OP_INTEGRATE;
        end else begin
          shift = 1'b1;
        end
      end
      SECOND: begin
        if (at_second) begin
          operation = kp_first ? OP_INTEGRATE : OP_STEP_SHIFT;
        end else begin
          shift = 1'b1;
        end
      end
      THIRD: begin
        operation = OP_STEP_KEPT;
      end
      HOLD: begin
        operation = OP_STEP_HELD;
      end
      default: ;
    endcase
  end

  // SHARED ADDER
  // Forty-bit quantities sit in bits 55 to 16, so Q is the only operand with low bits. The subtraction of P
  // takes its carry through sixteen low ones.
  logic [1:0]  shift_remainder;
  logic [55:0] shifted_error;
  logic [55:0] operand_a;
  logic [55:0] operand_b;
  logic        carry_in;
  logic [55:0] loop_sum;

  assign shift_remainder = state == FIRST ? first_target[1:0] : second_target[1:0];

  always_comb begin
    case (shift_remainder)
      2'd0:    shifted_error = error_shift;
      2'd1:    shifted_error = {{1{error_shift[55]}}, error_shift[55:1]};
      2'd2:    shifted_error = {{2{error_shift[55]}}, error_shift[55:2]};
      default: shifted_error = {{3{error_shift[55]}}, error_shift[55:3]};
    endcase
  end

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    carry_in  = 1'b0;
    case (operation)
      OP_FREQUENCY: begin
        operand_a = {nominal, 16'd0};
        operand_b = {frequency_step, 16'd0};
      end
      OP_ERROR: begin
        operand_a = {gapped_phase, 40'd0};
        operand_b = {~nco_phase, 16'hffff};
        carry_in  = 1'b1;
      end
      OP_MEASURE: begin
        operand_a = {3'd0, measured_phase, 16'd0};
        operand_b = {frequency_step, 16'd0};
      end
      OP_COPY: begin
        operand_b = {shifted_error[55:16], 16'd0};
      end
      OP_INTEGRATE: begin
        operand_a = integrator;
        operand_b = shifted_error;
      end
      OP_STEP_SHIFT: begin
        operand_a = {integrator[55:16], 16'd0};
        operand_b = {shifted_error[55:16], 16'd0};
      end
      OP_STEP_KEPT: begin
        operand_a = {integrator[55:16], 16'd0};
        operand_b = {frequency_step, 16'd0};
      end
      OP_STEP_HELD: begin
        operand_a = {integrator[55:16], 16'd0};
      end
      default: ;
    endcase
  end

  assign loop_sum = operand_a + operand_b + {55'd0, carry_in};

  // SEQUENCE STATE
  // A restart word ends any sequence, and a sample word starts one. Samples are at least 14 cycles apart and
  // the longest sequence takes 12, so a sample word finds the sequence idle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state    <= IDLE;
      position <= '0;
    end else if (clear) begin
      state    <= IDLE;
      position <= '0;
    end else begin
      if (restart_word) begin
        state <= CLEAR;
      end else if (sample_word) begin
        state <= ERROR;
      end else begin
        case (state)
          ERROR:   state <= MEASURE;
          MEASURE: state <= sample_held ? HOLD : FIRST;
          FIRST:   state <= at_first ? SECOND : FIRST;
          SECOND:  state <= at_second ? (kp_first ? THIRD : IDLE) : SECOND;
          default: state <= IDLE;
        endcase
      end

      if (operation == OP_ERROR) begin
        position <= '0;
      end else if (shift) begin
        position <= position + 3'd1;
      end
    end
  end

  // WORD REGISTERS
  logic        word_clock;
  logic [15:0] gapped_base;
  logic [39:0] start_phase;

  // A restart sets P to G * 2^24 and adds the nominal word, which is below 2^25.
  assign gapped_base = hold_end ? nco_phase[39:24] : gapped_phase;
  assign start_phase = {gapped_phase + {15'd0, nominal[24]}, nominal[23:0]};

  clock_gate u_word_gate (
    .clock       (clock),
    .enable      (word),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock or negedge reset_n) begin
    if (!reset_n) begin
      nco_phase    <= '0;
      gapped_phase <= '0;
      word_index   <= '0;
      was_held     <= 1'b0;
    end else begin
      nco_phase    <= restart ? start_phase : nco_phase + frequency_word;
      gapped_phase <= gapped_base + {12'd0, held ? 4'd0 : bit_count};
      word_index   <= restart ? 3'd1 : word_index + 3'd1;
      was_held     <= held;
    end
  end

  // FREQUENCY WORD
  // The gains and the hold of a sample are kept with its frequency change.
  logic frequency_clock;

  clock_gate u_frequency_gate (
    .clock       (clock),
    .enable      (frequency_load),
    .test_enable (scan_en),
    .gated_clock (frequency_clock)
  );

  always_ff @(posedge frequency_clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency_word <= '0;
      kp_first       <= 1'b0;
      first_target   <= '0;
      second_target  <= '0;
      sample_held    <= 1'b0;
    end else begin
      frequency_word <= restart ? nominal : loop_sum[55:16];
      kp_first       <= proportional_shift < integral_shift;
      first_target   <= proportional_shift < integral_shift ? proportional_shift : integral_shift;
      second_target  <= proportional_shift < integral_shift ? integral_shift : proportional_shift;
      sample_held    <= held;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (clear) begin
      started <= 1'b0;
    end else if (restart_word) begin
      started <= 1'b1;
    end
  end

  // ERROR SHIFTER
  logic shifter_clock;
  logic load_error;

  assign load_error = operation == OP_ERROR;

  clock_gate u_shifter_gate (
    .clock       (clock),
    .enable      (load_error || shift),
    .test_enable (scan_en),
    .gated_clock (shifter_clock)
  );

  always_ff @(posedge shifter_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_shift <= '0;
    end else if (load_error) begin
      error_shift <= {loop_sum[55:16], 16'd0};
    end else begin
      error_shift <= {{4{error_shift[55]}}, error_shift[55:4]};
    end
  end

  // LOOP FILTER STATE
  logic clearing;
  logic integrator_clock;
  logic measure_clock;
  logic step_clock;

  assign clearing = state == CLEAR;

  clock_gate u_integrator_gate (
    .clock       (clock),
    .enable      (operation == OP_INTEGRATE || clearing),
    .test_enable (scan_en),
    .gated_clock (integrator_clock)
  );

  clock_gate u_measure_gate (
    .clock       (clock),
    .enable      (operation == OP_MEASURE || clearing),
    .test_enable (scan_en),
    .gated_clock (measure_clock)
  );

  clock_gate u_step_gate (
    .clock       (clock),
    .enable      (operation == OP_COPY || operation == OP_STEP_SHIFT || operation == OP_STEP_KEPT
                  || operation == OP_STEP_HELD || clearing),
    .test_enable (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge integrator_clock or negedge reset_n) begin
    if (!reset_n) begin
      integrator <= '0;
    end else begin
      integrator <= loop_sum;
    end
  end

  always_ff @(posedge measure_clock or negedge reset_n) begin
    if (!reset_n) begin
      measured_phase <= '0;
    end else begin
      measured_phase <= loop_sum[52:16];
    end
  end

  always_ff @(posedge step_clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency_step <= '0;
    end else begin
      frequency_step <= loop_sum[55:16];
    end
  end

  // OUTPUTS
  // Before the first word after a reset the register shows the nominal word of the selected type. While held it
  // shows Fn + (Q >>> 16) at once, since a hold without words (LOS) has no sample to bring F there.
  logic [31:0] held_frequency;

  assign held_frequency = 32'((nominal + integrator[55:16]) >> 8);
  assign phase          = measured_phase[36:5];

  always_comb begin
    if (!started) begin
      frequency = nominal[39:8];
    end else if (held) begin
      frequency = held_frequency;
    end else begin
      frequency = frequency_word[39:8];
    end
  end

endmodule

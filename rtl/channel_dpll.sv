// Phase-locked loop that follows the gapped phase of the selected tributary
module channel_dpll (
  input  logic        clock,
  input  logic        reset_n,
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
  output logic        sample_stage,
  output logic [31:0] phase,
  output logic [31:0] frequency
);

  localparam logic [39:0] NOMINAL_DS3 = 40'd19304155;
  localparam logic [39:0] NOMINAL_E3  = 40'd14830230;

  function automatic logic [79:0] compress(input logic [39:0] first, input logic [39:0] second,
                                           input logic [39:0] third);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // The loop keeps P - N and G * 2^24 - P in place of N and G, so the measured phase and the phase error of a
  // sample are ready in the cycle after its word without a further subtraction.
  logic [39:0] nominal;
  logic [39:0] nco_phase;        // P
  logic [39:0] measured_phase;   // P - N
  logic [39:0] phase_error;      // G * 2^24 - P
  logic [39:0] frequency_offset; // F - Fn
  logic [55:0] integrator;       // Q
  logic [2:0]  word_index;
  logic        was_held;
  logic        stage_held;
  logic        stage_active;

  assign nominal      = e3 ? NOMINAL_E3 : NOMINAL_DS3;
  assign hold_end     = word && !restart && was_held && !held;
  assign sample       = word && !restart && word_index == 3'd7;
  assign stage_active = sample_stage && !(word && restart);

  // LOOP FILTER TERMS
  logic [39:0] proportional;
  logic [55:0] integral_step;
  logic        integral_carry;
  logic [15:0] integral_low;
  logic [39:0] integral_high;

  assign proportional  = 40'($signed(phase_error) >>> proportional_shift);
  assign integral_step = 56'($signed({phase_error, 16'd0}) >>> integral_shift);
  assign {integral_carry, integral_low} = {1'b0, integrator[15:0]} + {1'b0, integral_step[15:0]};
  assign integral_high = integrator[55:16] + integral_step[55:16] + {39'd0, integral_carry};

  // FREQUENCY STEP
  // Outside a sample stage the step is the held offset F - Fn. In a sample stage it is the new offset in
  // carry-save form, so a word in the same cycle already advances by the new frequency.
  logic [39:0] term_first;
  logic [39:0] term_second;
  logic [39:0] term_third;
  logic        term_carry;
  logic [39:0] step_sum;
  logic [39:0] step_carry_row;
  logic [39:0] step_carry;

  always_comb begin
    if (stage_active) begin
      term_first  = stage_held ? 40'd0 : proportional;
      term_second = integrator[55:16];
      term_third  = stage_held ? 40'd0 : integral_step[55:16];
      term_carry  = !stage_held && integral_carry;
    end else begin
      term_first  = frequency_offset;
      term_second = 40'd0;
      term_third  = 40'd0;
      term_carry  = 1'b0;
    end
  end

  // Bit 0 of a carry row is always zero, so the carry-in takes its place.
  assign {step_carry_row, step_sum} = compress(term_first, term_second, term_third);
  assign step_carry = step_carry_row | {39'd0, term_carry};

  // NCO PHASE
  logic [39:0] nco_second;
  logic [39:0] nco_third;
  logic [39:0] nco_sum;
  logic [39:0] nco_carry;
  logic [39:0] nco_sum_final;
  logic [39:0] nco_carry_final;
  logic [39:0] nco_next;

  assign nco_second = restart ? phase_error : step_sum;
  assign nco_third  = restart ? 40'd0 : step_carry;
  assign {nco_carry, nco_sum} = compress(nco_phase, nco_second, nco_third);
  assign {nco_carry_final, nco_sum_final} = compress(nco_sum, nco_carry, nominal);
  assign nco_next = nco_sum_final + nco_carry_final;

  // MEASURED PHASE
  logic [39:0] measured_sum;
  logic [39:0] measured_carry;
  logic [39:0] measured_next;

  assign {measured_carry, measured_sum} = compress(measured_phase, step_sum, step_carry);
  assign measured_next = restart ? 40'd0 : measured_sum + measured_carry;

  // PHASE ERROR
  // Subtractions are folded into the tree as inverted rows. The constant 3 completes the three negations and
  // a hold end adds 1 to complete the negation of P[23:0].
  logic [39:0] error_base;
  logic [39:0] error_count;
  logic [39:0] error_step_sum;
  logic [39:0] error_step_carry;
  logic [39:0] error_sum_first;
  logic [39:0] error_carry_first;
  logic [39:0] error_sum_second;
  logic [39:0] error_carry_second;
  logic [39:0] error_sum_last;
  logic [39:0] error_carry_last;
  logic [39:0] error_next;

  always_comb begin
    if (restart) begin
      error_base = 40'd0;
    end else if (hold_end) begin
      error_base = {16'hffff, ~nco_phase[23:0]};
    end else begin
      error_base = phase_error;
    end
  end

  assign error_count      = {12'd0, held ? 4'd0 : bit_count, 21'd0, hold_end ? 3'd4 : 3'd3};
  assign error_step_sum   = restart ? 40'd0 : step_sum;
  assign error_step_carry = restart ? 40'd0 : step_carry;
  assign {error_carry_first, error_sum_first}   = compress(error_base, error_count, ~error_step_sum);
  assign {error_carry_second, error_sum_second} = compress(error_sum_first, error_carry_first, ~error_step_carry);
  assign {error_carry_last, error_sum_last}     = compress(error_sum_second, error_carry_second, ~nominal);
  assign error_next = error_sum_last + error_carry_last;

  // REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      nco_phase        <= '0;
      measured_phase   <= '0;
      phase_error      <= '0;
      frequency_offset <= '0;
      integrator       <= '0;
      word_index       <= '0;
      was_held         <= 1'b0;
      sample_stage     <= 1'b0;
      stage_held       <= 1'b0;
    end else if (clear) begin
      nco_phase        <= '0;
      measured_phase   <= '0;
      phase_error      <= '0;
      frequency_offset <= '0;
      integrator       <= '0;
      word_index       <= '0;
      was_held         <= 1'b0;
      sample_stage     <= 1'b0;
      stage_held       <= 1'b0;
    end else begin
      if (word) begin
        nco_phase      <= nco_next;
        measured_phase <= measured_next;
        phase_error    <= error_next;
        word_index     <= restart ? 3'd1 : word_index + 3'd1;
        was_held       <= held;
      end

      if (word && restart) begin
        frequency_offset <= '0;
        integrator       <= '0;
      end else if (stage_active) begin
        frequency_offset <= step_sum + step_carry;
        if (!stage_held) begin
          integrator <= {integral_high, integral_low};
        end
      end

      sample_stage <= sample;
      if (sample) begin
        stage_held <= held;
      end
    end
  end

  // OUTPUTS
  assign frequency = 32'((nominal + frequency_offset) >> 8);
  assign phase     = measured_phase[39:8];

endmodule

// ---------------------------------------------------------------------------
// cpr_ekf_state.sv
// Delayed-state correction and broadcast prediction
// ---------------------------------------------------------------------------

module cpr_ekf_state
  import cpr_pkg::*;
#(
  localparam int LANE_INN_W = 18,
  localparam int MEASURE_W  = 18,
  localparam int COEF_W     = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          tag_valid,

  input  logic                          scaled_valid,
  input  logic                          scaled_measured,
  input  logic [LANES-1:0]              scaled_lanes,
  input  logic signed [LANE_INN_W-1:0]  scaled_phase,
  input  logic signed [MEASURE_W-1:0]   scaled_gain,

  input  logic [NOISE_W-1:0]            noise,
  input  logic [SETTING_W-1:0]          drift_init,

  input  logic                          rail_fault,
  input  logic                          update_hold,

  input  logic signed [COEF_W-1:0]      coef_f0,
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [COEF_W-1:0]      coef_f1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic signed [COEF_W-1:0]      coef_fg,
  input  logic signed [COEF_W-1:0]      coef_e0,
  input  logic signed [COEF_W-1:0]      coef_b0,
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [COEF_W-1:0]      coef_b1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic signed [COEF_W-1:0]      coef_bg,

  output logic [PHASE_W-1:0]            state_phase,
  output logic [DRIFT_W-1:0]            state_drift,
  output logic [GAIN_W-1:0]             state_gain,

  output logic [PHASE_W-1:0]            next_phase,
  output logic [DRIFT_W-1:0]            next_drift,

  output logic                          post_valid,
  output logic [LANES-1:0]              post_lanes,
  output logic [PHASE_W-1:0]            post_phase,
  output logic [DRIFT_W-1:0]            post_drift,
  output logic [GAIN_W-1:0]             post_gain,
  output logic [NOISE_W-1:0]            post_noise,
  output logic signed [LANE_INN_W-1:0]  post_inn_phase,
  output logic signed [GAIN_W-1:0]      post_inn_gain,
  output logic [GAIN_W-1:0]             log_gain,
  output logic [NOISE_W-1:0]            log_noise,

  output logic                          loop_busy
);

  // ===========================================================================
  // Formats
  // ===========================================================================

  // The filter keeps eight bits below the broadcast formats.
  localparam int FRACTION     = 8;
  localparam int STATE_W      = PHASE_W + FRACTION;
  localparam int INNOVATION_W = 18;
  localparam int SUM_W        = STATE_W + FRACTION;

  // The drift gain is limited to 1/128, so the drift-row coefficients lie
  // within +-528 and 12 bits hold them exactly, which shortens the update.
  localparam int DRIFT_COEF_W = 12;

  // Radix-4 digits of each coefficient, and the rows of one update: the
  // base, two products and one row of negation bits for each product.
  localparam int DIGITS       = COEF_W / 2;
  localparam int DRIFT_DIGITS = DRIFT_COEF_W / 2;
  localparam int ROWS         = 2 * DIGITS + 3;
  localparam int DIGITS_W     = 3 * DIGITS;

  // One LSB of the drift preset is 16 phase units per block.
  localparam int PRESET_SHIFT = 4 + FRACTION;

  localparam logic [GAIN_W-1:0] GAIN_RESET = 16'd8192;
  localparam logic [GAIN_W-1:0] GAIN_MIN   = 16'd2048;
  localparam logic [GAIN_W-1:0] GAIN_MAX   = 16'd16383;

  // Blocks from the west input registers to the combiner scaling stage
  localparam int BCAST_DELAY = 12;

  localparam logic [LANES-1:0] ALWAYS_ON = 4'b0011;

  // ===========================================================================
  // Carry-save arithmetic
  // ===========================================================================

  // A state word is held as a sum word, a carry word and a carry into its
  // lowest bit, so the update ends without a carry chain. Every reader
  // adds the three parts modulo 2^28.
  typedef struct packed {
    logic [STATE_W-1:0] sum;
    logic [STATE_W-1:0] carry;
    logic               carry_in;
  } carry_save_t;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  typedef digit_t [DIGITS-1:0]       digits_t;
  typedef digit_t [DRIFT_DIGITS-1:0] drift_digits_t;

  localparam carry_save_t ZERO_WORD = '0;
  localparam carry_save_t GAIN_WORD = '{sum: STATE_W'({GAIN_RESET, {FRACTION{1'b0}}}),
                                        carry: '0, carry_in: 1'b0};

  function automatic logic [STATE_W-1:0] resolve(input carry_save_t word);
    return word.sum + word.carry + STATE_W'(word.carry_in);
  endfunction

  function automatic digits_t recode(input logic signed [COEF_W-1:0] coef);
    digits_t digits;
    logic    below;
    for (int d = 0; d < DIGITS; d++) begin
      below = (d == 0) ? 1'b0 : coef[2*d-1];
      digits[d].negative = coef[2*d+1];
      digits[d].one      = coef[2*d] ^ below;
      digits[d].two      = (coef[2*d+1] & ~coef[2*d] & ~below) | (~coef[2*d+1] & coef[2*d] & below);
    end
    return digits;
  endfunction

  // A row is the 19-bit product of one digit, placed at its digit, with
  // its sign bit inverted in place of a sign extension. The constant row
  // takes back 2^18 for every row in use.
  localparam int ROW_W = INNOVATION_W + 1;

  function automatic logic [SUM_W-1:0] booth_row(input digit_t digit,
                                                 input logic signed [INNOVATION_W-1:0] value,
                                                 input int position);
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] signed_row;
    if (digit.two) begin
      magnitude = {value, 1'b0};
    end else if (digit.one) begin
      magnitude = ROW_W'(value);
    end else begin
      magnitude = '0;
    end
    signed_row = magnitude ^ {ROW_W{digit.negative}};
    return SUM_W'({~signed_row[ROW_W-1], signed_row[ROW_W-2:0]}) << (2 * position);
  endfunction

  // The constant of two products of this many digits, with the negation
  // bits of the look-ahead product, which lie below it.
  function automatic logic [SUM_W-1:0] constant_row(input digits_t digits, input int count);
    logic [SUM_W-1:0] offset;
    logic [SUM_W-1:0] row;
    offset = '0;
    for (int d = 0; d < count; d++) begin
      offset = offset + (SUM_W'(1) << (ROW_W + 2 * d));
    end
    row = -offset;
    for (int d = 0; d < count; d++) begin
      row[2*d] = digits[d].negative;
    end
    return row;
  endfunction

  function automatic logic [SUM_W-1:0] negation_row(input digits_t digits, input int count);
    logic [SUM_W-1:0] row;
    row = '0;
    for (int d = 0; d < count; d++) begin
      row[2*d] = digits[d].negative;
    end
    return row;
  endfunction

  // Rows are taken three at a time into a sum and a carry until two are
  // left. Rows past the last one in use are zero and drop out.
  function automatic logic [1:0][SUM_W-1:0] compress(input logic [ROWS-1:0][SUM_W-1:0] rows);
    logic [ROWS-1:0][SUM_W-1:0] current;
    logic [ROWS-1:0][SUM_W-1:0] reduced;
    int                         count;
    int                         kept;
    int                         grouped;
    current = rows;
    count   = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        reduced = '0;
        kept    = 0;
        grouped = count - count % 3;
        for (int i = 0; i + 2 < ROWS; i += 3) begin
          if (i + 2 < grouped) begin
            reduced[kept]   = current[i] ^ current[i+1] ^ current[i+2];
            reduced[kept+1] = ((current[i] & current[i+1]) | (current[i] & current[i+2])
                               | (current[i+1] & current[i+2])) << 1;
            kept = kept + 2;
          end
        end
        for (int i = 0; i < ROWS; i++) begin
          if (i >= grouped && i < count) begin
            reduced[kept] = current[i];
            kept = kept + 1;
          end
        end
        current = reduced;
        count   = kept;
      end
    end
    return {current[1], current[0]};
  endfunction

  // The low bits of the two rows are added here, so that the word keeps
  // one carry bit below the state LSB in place of eight fraction bits.
  function automatic carry_save_t to_word(input logic [1:0][SUM_W-1:0] rows);
    logic [FRACTION:0] low;
    carry_save_t       word;
    low           = {1'b0, rows[0][FRACTION-1:0]} + {1'b0, rows[1][FRACTION-1:0]};
    word.sum      = rows[0][SUM_W-1:FRACTION];
    word.carry    = rows[1][SUM_W-1:FRACTION];
    word.carry_in = low[FRACTION];
    return word;
  endfunction

  // ===========================================================================
  // Broadcast state of each block in flight
  // ===========================================================================

  logic [BCAST_DELAY-1:0][PHASE_W-1:0]      bcast_phase_pipe;
  logic [BCAST_DELAY-1:0][GAIN_W-1:0]       bcast_gain_pipe;

  always_ff @(posedge clk) begin
    bcast_phase_pipe <= {bcast_phase_pipe[BCAST_DELAY-2:0], state_phase};
    bcast_gain_pipe  <= {bcast_gain_pipe[BCAST_DELAY-2:0], state_gain};
  end

  logic [PHASE_W-1:0]      block_phase;
  logic [GAIN_W-1:0]       block_gain;

  assign block_phase = bcast_phase_pipe[BCAST_DELAY-1];
  assign block_gain  = bcast_gain_pipe[BCAST_DELAY-1];

  // ===========================================================================
  // Drift preset
  // ===========================================================================

  // A new preset from a settings transfer replaces every drift that the
  // filter holds, so that the loop starts from the equalizer's estimate.
  logic [SETTING_W-1:0]  drift_init_seen;
  logic                  preset_load;
  logic [STATE_W-1:0]    preset_drift;
  carry_save_t           preset_word;

  assign preset_load  = (drift_init != drift_init_seen);
  assign preset_drift = STATE_W'({drift_init, {PRESET_SHIFT{1'b0}}});
  assign preset_word  = '{sum: preset_drift, carry: '0, carry_in: 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift_init_seen <= '0;
    end else begin
      drift_init_seen <= drift_init;
    end
  end

  // ===========================================================================
  // Look-ahead innovations
  // ===========================================================================

  carry_save_t [1:0] chain_phase;
  carry_save_t [1:0] chain_drift;
  carry_save_t [1:0] chain_gain;

  logic              measured;
  logic [LANES-1:0]  lanes_kept;
  logic              parity;
  logic              select;

  assign measured   = scaled_valid & scaled_measured & ~rail_fault & ~update_hold;
  assign lanes_kept = scaled_lanes & (rail_fault ? ALWAYS_ON : '1);
  assign select     = ~parity;

  carry_save_t        prior_phase;
  carry_save_t        prior_drift;
  carry_save_t        prior_gain;
  logic [PHASE_W-1:0]  measure;

  assign prior_phase = chain_phase[select];
  assign prior_drift = chain_drift[select];
  assign prior_gain  = chain_gain[select];
  assign measure     = block_phase + PHASE_W'(scaled_phase);

  // The integer parts [x_p] and [x_p + x_d] are the integer parts of the
  // words plus the carry out of their fractions.
  // verilator lint_off UNUSEDSIGNAL
  logic [FRACTION+1:0]  ahead_low;
  logic [FRACTION:0]    phase_low;
  logic [FRACTION:0]    gain_low;
  // verilator lint_on UNUSEDSIGNAL

  assign ahead_low = (FRACTION+2)'(prior_phase.sum[FRACTION-1:0]) + (FRACTION+2)'(prior_phase.carry[FRACTION-1:0])
                     + (FRACTION+2)'(prior_drift.sum[FRACTION-1:0]) + (FRACTION+2)'(prior_drift.carry[FRACTION-1:0])
                     + (FRACTION+2)'(prior_phase.carry_in) + (FRACTION+2)'(prior_drift.carry_in);
  assign phase_low = (FRACTION+1)'(prior_phase.sum[FRACTION-1:0]) + (FRACTION+1)'(prior_phase.carry[FRACTION-1:0])
                     + (FRACTION+1)'(prior_phase.carry_in);
  assign gain_low  = (FRACTION+1)'(prior_gain.sum[FRACTION-1:0]) + (FRACTION+1)'(prior_gain.carry[FRACTION-1:0])
                     + (FRACTION+1)'(prior_gain.carry_in);

  logic [PHASE_W-1:0]          previous_measure;
  logic signed [MEASURE_W-1:0] previous_gain;
  logic                        previous_measured;

  // Phase innovations are taken over the whole turn and limited to a
  // quarter turn. A wrap at the quarter turn would let the two chains settle
  // a quarter turn apart, which no measurement can see.
  logic [PHASE_W-1:0]          ahead_phase_wide;
  logic [PHASE_W-1:0]          inn_phase_wide;
  logic signed [PHASE_W-1:0]   prior_gain_whole;
  logic signed [PHASE_W:0]     ahead_gain_wide;
  logic signed [PHASE_W:0]     inn_gain_wide;

  assign ahead_phase_wide = measure
                            - prior_phase.sum[FRACTION +: PHASE_W]
                            - prior_phase.carry[FRACTION +: PHASE_W]
                            - prior_drift.sum[FRACTION +: PHASE_W]
                            - prior_drift.carry[FRACTION +: PHASE_W]
                            - PHASE_W'(ahead_low[FRACTION+1:FRACTION]);
  assign inn_phase_wide   = previous_measure
                            - prior_phase.sum[FRACTION +: PHASE_W]
                            - prior_phase.carry[FRACTION +: PHASE_W]
                            - PHASE_W'(phase_low[FRACTION]);
  assign prior_gain_whole = prior_gain.sum[STATE_W-1:FRACTION] + prior_gain.carry[STATE_W-1:FRACTION]
                            + PHASE_W'(gain_low[FRACTION]);
  assign ahead_gain_wide  = (PHASE_W+1)'(scaled_gain) - (PHASE_W+1)'(prior_gain_whole);
  assign inn_gain_wide    = (PHASE_W+1)'(previous_gain) - (PHASE_W+1)'(prior_gain_whole);

  localparam logic signed [PHASE_W:0] INN_HIGH = (PHASE_W+1)'((1 << (INNOVATION_W - 1)) - 1);
  localparam logic signed [PHASE_W:0] INN_LOW  = -INN_HIGH - (PHASE_W+1)'(1);

  function automatic logic signed [INNOVATION_W-1:0] limit(input logic signed [PHASE_W:0] value);
    if (value > INN_HIGH) begin
      return INN_HIGH[INNOVATION_W-1:0];
    end else if (value < INN_LOW) begin
      return INN_LOW[INNOVATION_W-1:0];
    end
    return INNOVATION_W'(value);
  endfunction

  // The coefficients are recoded into radix-4 digits before they are
  // registered, since they come from settled registers of the gain unit.
  // Only the low six digits of a drift-row coefficient are in use, which
  // is exact for a 12-bit value.
  digits_t        f0_digits;
  digits_t        fg_digits;
  digits_t        e0_digits;
  digits_t        b0_digits;
  digits_t        bg_digits;
  // verilator lint_off UNUSEDSIGNAL
  digits_t        f1_digits;
  digits_t        b1_digits;
  // verilator lint_on UNUSEDSIGNAL

  assign f0_digits = recode(coef_f0);
  assign fg_digits = recode(coef_fg);
  assign e0_digits = recode(coef_e0);
  assign b0_digits = recode(coef_b0);
  assign bg_digits = recode(coef_bg);
  assign f1_digits = recode(COEF_W'(coef_f1[DRIFT_COEF_W-1:0]));
  assign b1_digits = recode(COEF_W'(coef_b1[DRIFT_COEF_W-1:0]));

  logic                            ahead_valid;
  logic                            ahead_select;
  logic signed [INNOVATION_W-1:0]  ahead_phase;
  logic signed [INNOVATION_W-1:0]  ahead_gain;
  logic signed [INNOVATION_W-1:0]  inn_phase;
  logic signed [INNOVATION_W-1:0]  inn_gain;
  logic [STATE_W-1:0]              base_phase;
  logic [STATE_W-1:0]              base_drift;
  logic [STATE_W-1:0]              base_gain;
  digits_t                         ahead_coef_phase;
  drift_digits_t                   ahead_coef_drift;
  digits_t                         ahead_coef_gain;
  digits_t                         inn_coef_phase;
  drift_digits_t                   inn_coef_drift;
  digits_t                         inn_coef_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid       <= 1'b0;
      ahead_select      <= 1'b0;
      base_phase        <= '0;
      base_drift        <= '0;
      base_gain         <= '0;
      ahead_phase       <= '0;
      ahead_gain        <= '0;
      inn_phase         <= '0;
      inn_gain          <= '0;
      ahead_coef_phase  <= '0;
      ahead_coef_drift  <= '0;
      ahead_coef_gain   <= '0;
      inn_coef_phase    <= '0;
      inn_coef_drift    <= '0;
      inn_coef_gain     <= '0;
      parity            <= 1'b0;
      previous_measure  <= '0;
      previous_gain     <= '0;
      previous_measured <= 1'b0;
    end else begin
      ahead_valid  <= scaled_valid;
      ahead_select <= select;
      base_phase   <= prior_phase.sum + prior_phase.carry + STATE_W'(prior_phase.carry_in)
                      + {prior_drift.sum[STATE_W-2:0], 1'b0} + {prior_drift.carry[STATE_W-2:0], 1'b0}
                      + STATE_W'({prior_drift.carry_in, 1'b0});
      base_drift   <= preset_load ? preset_drift : resolve(prior_drift);
      base_gain    <= resolve(prior_gain);
      ahead_phase  <= measured ? limit(signed'({ahead_phase_wide[PHASE_W-1], ahead_phase_wide})) : '0;
      ahead_gain   <= measured ? limit(ahead_gain_wide) : '0;
      inn_phase    <= previous_measured ? limit(signed'({inn_phase_wide[PHASE_W-1], inn_phase_wide})) : '0;
      inn_gain     <= previous_measured ? limit(inn_gain_wide) : '0;
      ahead_coef_phase <= measured ? f0_digits : '0;
      ahead_coef_drift <= measured ? f1_digits[DRIFT_DIGITS-1:0] : '0;
      ahead_coef_gain  <= measured ? fg_digits : '0;
      if (previous_measured && measured) begin
        inn_coef_phase <= b0_digits;
        inn_coef_drift <= b1_digits[DRIFT_DIGITS-1:0];
        inn_coef_gain  <= bg_digits;
      end else if (previous_measured) begin
        inn_coef_phase <= e0_digits;
        inn_coef_drift <= f1_digits[DRIFT_DIGITS-1:0];
        inn_coef_gain  <= fg_digits;
      end else begin
        inn_coef_phase <= '0;
        inn_coef_drift <= '0;
        inn_coef_gain  <= '0;
      end

      // A pair that starts with the preset writes the preset alone as its
      // drift, so both of its drift-row coefficients are dropped.
      if (preset_load) begin
        ahead_coef_drift <= '0;
        inn_coef_drift   <= '0;
      end
      if (scaled_valid) begin
        parity            <= ~parity;
        previous_measure  <= measure;
        previous_gain     <= scaled_gain;
        previous_measured <= measured;
      end
    end
  end

  // ===========================================================================
  // Lagged prior update
  // ===========================================================================

  // F^2 x(k-1) was formed in the previous stage from the same prior, which
  // is not written before this update. The base enters eight places up,
  // so the shift back to the state LSB is exact.
  logic [ROWS-1:0][SUM_W-1:0] phase_rows;
  logic [ROWS-1:0][SUM_W-1:0] drift_rows;
  logic [ROWS-1:0][SUM_W-1:0] gain_rows;

  always_comb begin
    phase_rows = '0;
    drift_rows = '0;
    gain_rows  = '0;
    phase_rows[0] = {base_phase, {FRACTION{1'b0}}};
    drift_rows[0] = {base_drift, {FRACTION{1'b0}}};
    gain_rows[0]  = {base_gain, {FRACTION{1'b0}}};
    for (int d = 0; d < DIGITS; d++) begin
      phase_rows[1 + 2*d] = booth_row(ahead_coef_phase[d], ahead_phase, d);
      phase_rows[2 + 2*d] = booth_row(inn_coef_phase[d], inn_phase, d);
      gain_rows[1 + 2*d]  = booth_row(ahead_coef_gain[d], ahead_gain, d);
      gain_rows[2 + 2*d]  = booth_row(inn_coef_gain[d], inn_gain, d);
    end
    for (int d = 0; d < DRIFT_DIGITS; d++) begin
      drift_rows[1 + 2*d] = booth_row(ahead_coef_drift[d], ahead_phase, d);
      drift_rows[2 + 2*d] = booth_row(inn_coef_drift[d], inn_phase, d);
    end
    phase_rows[2*DIGITS + 1]       = constant_row(ahead_coef_phase, DIGITS);
    phase_rows[2*DIGITS + 2]       = negation_row(inn_coef_phase, DIGITS);
    gain_rows[2*DIGITS + 1]        = constant_row(ahead_coef_gain, DIGITS);
    gain_rows[2*DIGITS + 2]        = negation_row(inn_coef_gain, DIGITS);
    drift_rows[2*DRIFT_DIGITS + 1] = constant_row(DIGITS_W'(ahead_coef_drift), DRIFT_DIGITS);
    drift_rows[2*DRIFT_DIGITS + 2] = negation_row(DIGITS_W'(inn_coef_drift), DRIFT_DIGITS);
  end

  carry_save_t update_phase;
  carry_save_t update_drift;
  carry_save_t update_gain;

  assign update_phase = to_word(compress(phase_rows));
  assign update_drift = to_word(compress(drift_rows));
  assign update_gain  = to_word(compress(gain_rows));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_phase <= {2{ZERO_WORD}};
      chain_gain  <= {2{GAIN_WORD}};
    end else if (ahead_valid) begin
      chain_phase[ahead_select] <= update_phase;
      chain_gain[ahead_select]  <= update_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_drift <= {2{ZERO_WORD}};
    end else if (preset_load) begin
      chain_drift <= {2{preset_word}};
    end else if (ahead_valid) begin
      chain_drift[ahead_select] <= update_drift;
    end
  end

  // ===========================================================================
  // Blocks in flight
  // ===========================================================================

  // Counts the valid blocks between the west input registers and the
  // lagged prior, which the broadcast is predicted over.
  logic [4:0] in_flight;
  logic [4:0] in_flight_next;

  assign in_flight_next = in_flight + 5'(tag_valid) - 5'(ahead_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // ===========================================================================
  // Broadcast prediction
  // ===========================================================================

  // A copy of the prior just written saves the chain multiplexer, and the
  // block tag from the west edge only selects between the two predictions,
  // because this path also reaches the feedback registers at the west edge.
  carry_save_t newest_phase;
  carry_save_t newest_drift;
  carry_save_t newest_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_phase <= ZERO_WORD;
      newest_gain  <= GAIN_WORD;
    end else if (ahead_valid) begin
      newest_phase <= update_phase;
      newest_gain  <= update_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_drift <= ZERO_WORD;
    end else if (preset_load) begin
      newest_drift <= preset_word;
    end else if (ahead_valid) begin
      newest_drift <= update_drift;
    end
  end

  logic [4:0]          ahead_stay;
  logic [4:0]          ahead_step;
  logic [STATE_W-1:0]  predicted_stay;
  logic [STATE_W-1:0]  predicted_step;
  // verilator lint_off UNUSEDSIGNAL
  logic [STATE_W-1:0]  predicted_phase;
  logic [STATE_W-1:0]  newest_drift_value;
  logic [STATE_W-1:0]  newest_gain_value;
  // verilator lint_on UNUSEDSIGNAL
  logic [GAIN_W-1:0]   next_gain;

  assign ahead_stay = in_flight;
  assign ahead_step = in_flight + 5'd1;

  assign predicted_stay = newest_phase.sum + newest_phase.carry + STATE_W'(newest_phase.carry_in)
                          + STATE_W'(newest_drift.sum * ahead_stay) + STATE_W'(newest_drift.carry * ahead_stay)
                          + (newest_drift.carry_in ? STATE_W'(ahead_stay) : '0);
  assign predicted_step = newest_phase.sum + newest_phase.carry + STATE_W'(newest_phase.carry_in)
                          + STATE_W'(newest_drift.sum * ahead_step) + STATE_W'(newest_drift.carry * ahead_step)
                          + (newest_drift.carry_in ? STATE_W'(ahead_step) : '0);

  assign predicted_phase    = tag_valid ? predicted_step : predicted_stay;
  assign newest_drift_value = resolve(newest_drift);
  assign newest_gain_value  = resolve(newest_gain);
  assign next_phase         = predicted_phase[STATE_W-1:FRACTION];
  assign next_drift         = newest_drift_value[STATE_W-1:FRACTION];

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [GAIN_W-1:0] clamp_gain(input logic signed [STATE_W-1:0] gain);
    logic signed [PHASE_W-1:0] whole;
    whole = gain[STATE_W-1:FRACTION];
    if (whole < $signed(PHASE_W'(GAIN_MIN))) begin
      return GAIN_MIN;
    end else if (whole > $signed(PHASE_W'(GAIN_MAX))) begin
      return GAIN_MAX;
    end
    return GAIN_W'(whole);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign next_gain = clamp_gain(newest_gain_value);

  // ===========================================================================
  // State registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_phase <= '0;
      state_drift <= '0;
      state_gain  <= GAIN_RESET;
    end else begin
      state_phase <= next_phase;
      state_drift <= next_drift;
      state_gain  <= next_gain;
    end
  end

  // ===========================================================================
  // A posteriori outputs
  // ===========================================================================

  logic                           record_valid;
  logic [LANES-1:0]               record_lanes;
  logic signed [LANE_INN_W-1:0]   record_inn_phase;
  logic signed [GAIN_W-1:0]       record_inn_gain;
  logic signed [MEASURE_W:0]      gain_residual;

  assign gain_residual = (MEASURE_W+1)'(scaled_gain) - (MEASURE_W+1)'($signed({1'b0, block_gain}));

  localparam logic signed [MEASURE_W:0] RESIDUAL_HIGH = (MEASURE_W+1)'((1 << (GAIN_W - 1)) - 1);
  localparam logic signed [MEASURE_W:0] RESIDUAL_LOW  = -RESIDUAL_HIGH - (MEASURE_W+1)'(1);

  function automatic logic signed [GAIN_W-1:0] limit_gain(input logic signed [MEASURE_W:0] value);
    if (value > RESIDUAL_HIGH) begin
      return RESIDUAL_HIGH[GAIN_W-1:0];
    end else if (value < RESIDUAL_LOW) begin
      return RESIDUAL_LOW[GAIN_W-1:0];
    end
    return GAIN_W'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid     <= 1'b0;
      record_lanes     <= '0;
      record_inn_phase <= '0;
      record_inn_gain  <= '0;
    end else begin
      record_valid     <= scaled_valid;
      record_lanes     <= lanes_kept;
      record_inn_phase <= measured ? scaled_phase : '0;
      record_inn_gain  <= measured ? limit_gain(gain_residual) : '0;
    end
  end

  logic                           final_valid;
  logic                           final_select;
  logic [LANES-1:0]               final_lanes;
  logic signed [LANE_INN_W-1:0]   final_inn_phase;
  logic signed [GAIN_W-1:0]       final_inn_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid     <= 1'b0;
      final_select    <= 1'b0;
      final_lanes     <= '0;
      final_inn_phase <= '0;
      final_inn_gain  <= '0;
    end else begin
      final_valid     <= record_valid;
      final_select    <= ahead_select;
      final_lanes     <= record_lanes;
      final_inn_phase <= record_inn_phase;
      final_inn_gain  <= record_inn_gain;
    end
  end

  // The chain just written holds the prior of the next block, so one
  // drift step back gives the a posteriori state of this block.
  carry_save_t         final_phase;
  carry_save_t         final_drift;
  // verilator lint_off UNUSEDSIGNAL
  logic [STATE_W-1:0]  final_drift_value;
  logic [STATE_W-1:0]  final_gain_value;
  logic [STATE_W-1:0]  back_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic [GAIN_W-1:0]   final_gain;

  assign final_phase       = chain_phase[final_select];
  assign final_drift       = chain_drift[final_select];
  assign final_drift_value = resolve(final_drift);
  assign final_gain_value  = resolve(chain_gain[final_select]);
  assign final_gain        = clamp_gain(final_gain_value);
  assign back_phase        = final_phase.sum + final_phase.carry + STATE_W'(final_phase.carry_in)
                             - final_drift.sum - final_drift.carry - STATE_W'(final_drift.carry_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid     <= 1'b0;
      post_lanes     <= '0;
      post_phase     <= '0;
      post_drift     <= '0;
      post_gain      <= GAIN_RESET;
      post_noise     <= '0;
      post_inn_phase <= '0;
      post_inn_gain  <= '0;
    end else begin
      post_valid     <= final_valid;
      post_lanes     <= final_lanes;
      post_phase     <= back_phase[STATE_W-1:FRACTION];
      post_drift     <= final_drift_value[STATE_W-1:FRACTION];
      post_gain      <= final_gain;
      post_noise     <= noise;
      post_inn_phase <= final_inn_phase;
      post_inn_gain  <= final_inn_gain;
    end
  end

  // The history takes its own copies of gain and variance, because the
  // registers above also drive the queue in the east strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_gain  <= GAIN_RESET;
      log_noise <= '0;
    end else begin
      log_gain  <= final_gain;
      log_noise <= noise;
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  // Registered from the next values of the counter and the valid flags,
  // because the flag crosses the lanes to the drain status.
  always_ff @(posedge clk) begin
    if (!rst_n)
      loop_busy <= 1'b0;
    else
      loop_busy <= (in_flight_next != 5'd0) | record_valid | final_valid;
  end

endmodule

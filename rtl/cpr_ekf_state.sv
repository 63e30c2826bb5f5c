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

  output logic                          loop_busy
);

  // ===== Formats =====

  // The filter keeps eight bits below the broadcast formats.
  localparam int FRACTION     = 8;
  localparam int STATE_W      = PHASE_W + FRACTION;
  localparam int INNOVATION_W = 18;
  localparam int PRODUCT_W    = COEF_W + INNOVATION_W + 1;

  // The drift gain is limited to 1/128, so the drift-row coefficients lie
  // within +-528 and 12 bits hold them exactly, which shortens the update.
  localparam int DRIFT_COEF_W = 12;

  localparam logic [GAIN_W-1:0] GAIN_RESET = 16'd8192;
  localparam logic [GAIN_W-1:0] GAIN_MIN   = 16'd2048;
  localparam logic [GAIN_W-1:0] GAIN_MAX   = 16'd16383;

  // Blocks from the west input registers to the combiner scaling stage
  localparam int BCAST_DELAY = 12;

  localparam logic [LANES-1:0] ALWAYS_ON = 4'b0011;

  // ===== Broadcast state of each block in flight =====

  logic [BCAST_DELAY-1:0][PHASE_W-1:0] bcast_phase_pipe;
  logic [BCAST_DELAY-1:0][GAIN_W-1:0]  bcast_gain_pipe;

  always_ff @(posedge clk) begin
    bcast_phase_pipe <= {bcast_phase_pipe[BCAST_DELAY-2:0], state_phase};
    bcast_gain_pipe  <= {bcast_gain_pipe[BCAST_DELAY-2:0], state_gain};
  end

  logic [PHASE_W-1:0] block_phase;
  logic [GAIN_W-1:0]  block_gain;

  assign block_phase = bcast_phase_pipe[BCAST_DELAY-1];
  assign block_gain  = bcast_gain_pipe[BCAST_DELAY-1];

  // ===== Lagged priors, one per chain =====

  logic [1:0][STATE_W-1:0]        chain_phase;
  logic signed [1:0][STATE_W-1:0] chain_drift;
  logic signed [1:0][STATE_W-1:0] chain_gain;

  // ===== Look-ahead innovations =====

  logic                     measured;
  logic [LANES-1:0]         lanes_kept;
  logic                     parity;
  logic                     select;

  assign measured   = scaled_valid & scaled_measured & ~rail_fault & ~update_hold;
  assign lanes_kept = scaled_lanes & (rail_fault ? ALWAYS_ON : '1);
  assign select     = ~parity;

  logic [STATE_W-1:0]          prior_phase;
  logic signed [STATE_W-1:0]   prior_drift;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [STATE_W-1:0]   prior_gain;
  logic [STATE_W-1:0]          prior_ahead;
  // verilator lint_on UNUSEDSIGNAL
  logic [PHASE_W-1:0]          measure;
  logic signed [PHASE_W-1:0]   prior_gain_whole;

  assign prior_phase      = chain_phase[select];
  assign prior_drift      = chain_drift[select];
  assign prior_gain       = chain_gain[select];
  assign prior_ahead      = prior_phase + prior_drift;
  assign prior_gain_whole = prior_gain[STATE_W-1:FRACTION];
  assign measure          = block_phase + PHASE_W'(scaled_phase);

  logic [PHASE_W-1:0]          previous_measure;
  logic signed [MEASURE_W-1:0] previous_gain;
  logic                        previous_measured;

  // Phase innovations keep the low 18 bits, a quarter turn, because a
  // decision-directed measurement is known only to a quarter turn.
  // verilator lint_off UNUSEDSIGNAL
  logic [PHASE_W-1:0]          ahead_phase_wide;
  logic [PHASE_W-1:0]          inn_phase_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [PHASE_W:0]     ahead_gain_wide;
  logic signed [PHASE_W:0]     inn_gain_wide;

  assign ahead_phase_wide = measure - prior_ahead[STATE_W-1:FRACTION];
  assign inn_phase_wide   = previous_measure - prior_phase[STATE_W-1:FRACTION];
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

  logic                            ahead_valid;
  logic                            ahead_select;
  logic signed [INNOVATION_W-1:0]  ahead_phase;
  logic signed [INNOVATION_W-1:0]  ahead_gain;
  logic signed [INNOVATION_W-1:0]  inn_phase;
  logic signed [INNOVATION_W-1:0]  inn_gain;
  logic [STATE_W-1:0]              base_phase;
  logic signed [STATE_W-1:0]       base_drift;
  logic signed [STATE_W-1:0]       base_gain;
  logic signed [COEF_W-1:0]        ahead_coef_phase;
  logic signed [DRIFT_COEF_W-1:0]  ahead_coef_drift;
  logic signed [COEF_W-1:0]        ahead_coef_gain;
  logic signed [COEF_W-1:0]        inn_coef_phase;
  logic signed [DRIFT_COEF_W-1:0]  inn_coef_drift;
  logic signed [COEF_W-1:0]        inn_coef_gain;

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
      base_phase   <= prior_phase + {prior_drift[STATE_W-2:0], 1'b0};
      base_drift   <= prior_drift;
      base_gain    <= prior_gain;
      ahead_phase  <= measured ? INNOVATION_W'(ahead_phase_wide) : '0;
      ahead_gain   <= measured ? limit(ahead_gain_wide) : '0;
      inn_phase    <= previous_measured ? INNOVATION_W'(inn_phase_wide) : '0;
      inn_gain     <= previous_measured ? limit(inn_gain_wide) : '0;
      ahead_coef_phase <= measured ? coef_f0 : '0;
      ahead_coef_drift <= measured ? coef_f1[DRIFT_COEF_W-1:0] : '0;
      ahead_coef_gain  <= measured ? coef_fg : '0;
      if (previous_measured && measured) begin
        inn_coef_phase <= coef_b0;
        inn_coef_drift <= coef_b1[DRIFT_COEF_W-1:0];
        inn_coef_gain  <= coef_bg;
      end else if (previous_measured) begin
        inn_coef_phase <= coef_e0;
        inn_coef_drift <= coef_f1[DRIFT_COEF_W-1:0];
        inn_coef_gain  <= coef_fg;
      end else begin
        inn_coef_phase <= '0;
        inn_coef_drift <= '0;
        inn_coef_gain  <= '0;
      end
      if (scaled_valid) begin
        parity            <= ~parity;
        previous_measure  <= measure;
        previous_gain     <= scaled_gain;
        previous_measured <= measured;
      end
    end
  end

  // ===== Lagged prior update =====

  // F^2 x(k-1) was formed in the previous stage from the same prior, which
  // is not written before this update.
  logic [STATE_W-1:0]          update_phase;
  logic signed [STATE_W-1:0]   update_drift;
  logic signed [STATE_W-1:0]   update_gain;
  logic signed [PRODUCT_W-1:0] correction_phase;
  logic signed [PRODUCT_W-1:0] correction_drift;
  logic signed [PRODUCT_W-1:0] correction_gain;

  assign correction_phase = PRODUCT_W'(ahead_coef_phase * ahead_phase)
                            + PRODUCT_W'(inn_coef_phase * inn_phase);
  assign correction_drift = PRODUCT_W'(ahead_coef_drift * ahead_phase)
                            + PRODUCT_W'(inn_coef_drift * inn_phase);
  assign correction_gain  = PRODUCT_W'(ahead_coef_gain * ahead_gain)
                            + PRODUCT_W'(inn_coef_gain * inn_gain);

  assign update_phase = base_phase + STATE_W'(correction_phase >>> FRACTION);
  assign update_drift = base_drift + STATE_W'(correction_drift >>> FRACTION);
  assign update_gain  = base_gain + STATE_W'(correction_gain >>> FRACTION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_phase <= '0;
      chain_drift <= '0;
      chain_gain  <= {2{STATE_W'({GAIN_RESET, {FRACTION{1'b0}}})}};
    end else if (ahead_valid) begin
      chain_phase[ahead_select] <= update_phase;
      chain_drift[ahead_select] <= update_drift;
      chain_gain[ahead_select]  <= update_gain;
    end
  end

  // ===== Blocks in flight =====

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

  // ===== Broadcast prediction =====

  // A copy of the prior just written saves the chain multiplexer, and the
  // block tag from the west edge only selects between the two predictions,
  // because this path also reaches the feedback registers at the west edge.
  logic [STATE_W-1:0]         newest_phase;
  logic signed [STATE_W-1:0]  newest_drift;
  logic signed [STATE_W-1:0]  newest_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_phase <= '0;
      newest_drift <= '0;
      newest_gain  <= STATE_W'({GAIN_RESET, {FRACTION{1'b0}}});
    end else if (ahead_valid) begin
      newest_phase <= update_phase;
      newest_drift <= update_drift;
      newest_gain  <= update_gain;
    end
  end

  logic [STATE_W-1:0]         predicted_stay;
  logic [STATE_W-1:0]         predicted_step;
  // verilator lint_off UNUSEDSIGNAL
  logic [STATE_W-1:0]         predicted_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic [GAIN_W-1:0]          next_gain;

  assign predicted_stay  = newest_phase + STATE_W'(newest_drift * $signed({1'b0, in_flight}));
  assign predicted_step  = newest_phase + STATE_W'(newest_drift * $signed({1'b0, in_flight + 5'd1}));
  assign predicted_phase = tag_valid ? predicted_step : predicted_stay;
  assign next_phase      = predicted_phase[STATE_W-1:FRACTION];
  assign next_drift      = newest_drift[STATE_W-1:FRACTION];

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

  assign next_gain = clamp_gain(newest_gain);

  // ===== State registers =====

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

  // ===== A posteriori outputs =====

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
  logic [NOISE_W-1:0]             final_noise;
  logic signed [LANE_INN_W-1:0]   final_inn_phase;
  logic signed [GAIN_W-1:0]       final_inn_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid     <= 1'b0;
      final_select    <= 1'b0;
      final_lanes     <= '0;
      final_noise     <= '0;
      final_inn_phase <= '0;
      final_inn_gain  <= '0;
    end else begin
      final_valid     <= record_valid;
      final_select    <= ahead_select;
      final_lanes     <= record_lanes;
      final_noise     <= noise;
      final_inn_phase <= record_inn_phase;
      final_inn_gain  <= record_inn_gain;
    end
  end

  // The chain just written holds the prior of the next block, so one
  // drift step back gives the a posteriori state of this block.
  logic [STATE_W-1:0]         final_phase;
  logic signed [STATE_W-1:0]  final_drift;
  // verilator lint_off UNUSEDSIGNAL
  logic [STATE_W-1:0]         back_phase;
  // verilator lint_on UNUSEDSIGNAL

  assign final_phase = chain_phase[final_select];
  assign final_drift = chain_drift[final_select];
  assign back_phase  = final_phase - final_drift;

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
      post_drift     <= final_drift[STATE_W-1:FRACTION];
      post_gain      <= clamp_gain(chain_gain[final_select]);
      post_noise     <= final_noise;
      post_inn_phase <= final_inn_phase;
      post_inn_gain  <= final_inn_gain;
    end
  end

  // ===== Activity =====

  assign loop_busy = tag_valid | (in_flight != 5'd0) | final_valid | post_valid;

endmodule

// ---------------------------------------------------------------------------
// cpr_ekf_gain.sv
// Covariance recursion and Kalman gain, time-shared
// ---------------------------------------------------------------------------

module cpr_ekf_gain
  import cpr_pkg::*;
#(
  localparam int COEF_W  = 18,
  localparam int SCALE_W = 24
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               accept_enable,

  input  logic [15:0]                        q_phase,
  input  logic [15:0]                        q_drift,
  input  logic [15:0]                        q_gain,
  input  logic [15:0]                        r_floor,
  input  logic [15:0]                        p_init,

  input  logic [GAIN_W-1:0]                  state_gain,
  input  logic [NOISE_W-1:0]                 noise,
  input  logic [2:0]                         count_held,

  output logic signed [COEF_W-1:0]           coef_f0,
  output logic signed [COEF_W-1:0]           coef_f1,
  output logic signed [COEF_W-1:0]           coef_fg,
  output logic signed [COEF_W-1:0]           coef_e0,
  output logic signed [COEF_W-1:0]           coef_b0,
  output logic signed [COEF_W-1:0]           coef_b1,
  output logic signed [COEF_W-1:0]           coef_bg,
  output logic [LANES-1:0][SCALE_W-1:0]      phase_scale
);

  // ===== Formats and constants =====

  // Covariance entries carry eight bits below the state LSB squared.
  localparam int P_W       = 48;
  localparam int FACTOR_W  = 24;
  localparam int GAIN_K_W  = 17;
  localparam int WIDE_W    = P_W + FACTOR_W;
  localparam int INTERVAL  = 256;
  localparam int PRODUCT_SMALL_W = 20;

  localparam logic [P_W-1:0]    P_MAX          = '1;
  localparam longint            PHASE_NUMERATOR = ((64'd1 << 43) * 113 + 1775 * N) / (3550 * N);
  localparam logic [P_W-1:0]    NUMERATOR      = P_W'(PHASE_NUMERATOR);
  localparam logic [FACTOR_W-1:0] THIRD        = 24'd21845;
  localparam logic [FACTOR_W-1:0] NOISE_A      = FACTOR_W'(((1 << 22) + 50 * N) / (100 * N));
  localparam logic [FACTOR_W-1:0] NOISE_B      = FACTOR_W'(((1 << 29) + 10 * N) / (20 * N));
  localparam logic [GAIN_K_W-1:0] DRIFT_GAIN_MAX = 17'd512;

  localparam logic [SCALE_W-1:0] SCALE_RESET   = SCALE_W'(PHASE_NUMERATOR / 8192);
  localparam logic [SCALE_W-1:0] THIRD_RESET   = SCALE_W'((longint'(SCALE_RESET) * 21845) >> 16);
  localparam logic signed [COEF_W-1:0] HALF    = 18'sd32768;
  localparam logic signed [COEF_W-1:0] QUARTER = 18'sd16384;

  // ===== Gain interval =====

  logic [7:0] interval_count;
  logic       snapshot;
  logic       sample;
  logic       apply;

  // The noise estimate and its lane count arrive one cycle after the
  // accumulator, so they are taken in cycle 1 and match cycle 0.
  assign snapshot = accept_enable && (interval_count == 8'd0);
  assign sample   = accept_enable && (interval_count == 8'd1);
  assign apply    = accept_enable && (interval_count == 8'(INTERVAL - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_enable) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 8'd1;
    end
  end

  // ===== Inputs held for one step =====

  logic [GAIN_W-1:0]   gain_held;
  logic [NOISE_W-1:0]  noise_held;
  logic [1:0]          lanes_held;
  logic [15:0]         q_phase_held;
  logic [15:0]         q_drift_held;
  logic [15:0]         q_gain_held;
  logic [15:0]         r_floor_held;

  always_ff @(posedge clk) begin
    if (snapshot) begin
      gain_held    <= state_gain;
      q_phase_held <= q_phase;
      q_drift_held <= q_drift;
      q_gain_held  <= q_gain;
      r_floor_held <= r_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      noise_held <= (noise > r_floor_held) ? noise : r_floor_held;
      lanes_held <= 2'(count_held - 3'd1);
    end
  end

  // ===== Working registers =====

  logic [P_W-1:0]       p00;
  logic [P_W-1:0]       p01;
  logic [P_W-1:0]       p11;
  logic [P_W-1:0]       p22;
  logic [P_W-1:0]       p02;
  logic [P_W-1:0]       p12;
  logic [P_W-1:0]       r_phase;
  logic [P_W-1:0]       r_gain;
  logic [P_W-1:0]       s_phase;
  logic [P_W-1:0]       s_gain;
  logic [P_W-1:0]       temp;
  logic [SCALE_W-1:0]   scale_one;
  logic [SCALE_W-1:0]   scale_three;
  logic [GAIN_K_W-1:0]  k_phase;
  logic [GAIN_K_W-1:0]  k_drift;
  logic [GAIN_K_W-1:0]  k_gain;
  logic [PRODUCT_SMALL_W-1:0] f0_square;
  logic [PRODUCT_SMALL_W-1:0] drift_f0;
  logic [PRODUCT_SMALL_W-1:0] gain_square;

  logic [SCALE_W-1:0]   scale_held;
  logic [FACTOR_W-1:0]  ten_n_l;
  logic [FACTOR_W-1:0]  lane_weight;
  logic [COEF_W-1:0]    f0_sum;

  always_comb begin
    case (lanes_held)
      2'd0: begin
        scale_held  = scale_one;
        ten_n_l     = FACTOR_W'(10 * N);
        lane_weight = 24'd65536;
      end
      2'd1: begin
        scale_held  = scale_one >> 1;
        ten_n_l     = FACTOR_W'(20 * N);
        lane_weight = 24'd32768;
      end
      2'd2: begin
        scale_held  = scale_three;
        ten_n_l     = FACTOR_W'(30 * N);
        lane_weight = 24'd21845;
      end
      default: begin
        scale_held  = scale_one >> 2;
        ten_n_l     = FACTOR_W'(40 * N);
        lane_weight = 24'd16384;
      end
    endcase
  end

  assign f0_sum = COEF_W'(k_phase) + COEF_W'(k_drift);

  // ===== Step sequence =====

  typedef enum logic [1:0] {
    OP_MUL,
    OP_DIV,
    OP_ADD,
    OP_SUB
  } op_t;

  localparam int STEPS = 38;

  logic [5:0]          step;
  logic [4:0]          phase;
  logic                running;
  logic                write;

  op_t                 op;
  logic [P_W-1:0]      operand_a;
  logic [P_W-1:0]      operand_b;
  logic [4:0]          shift;
  logic                quotient_wide;

  always_comb begin
    op            = OP_MUL;
    operand_a     = '0;
    operand_b     = '0;
    shift         = 5'd0;
    quotient_wide = 1'b0;
    case (step)

      // inverse gain per lane count
      6'd0:  begin op = OP_DIV; operand_a = NUMERATOR; operand_b = P_W'(gain_held); quotient_wide = 1'b1; end
      6'd1:  begin operand_a = P_W'(scale_one); operand_b = P_W'(THIRD); shift = 5'd16; end

      // measurement noise
      6'd2:  begin operand_a = P_W'(scale_held); operand_b = P_W'(scale_held); shift = 5'd20; end
      6'd3:  begin operand_a = temp; operand_b = P_W'(noise_held); shift = 5'd4; end
      6'd4:  begin operand_a = temp; operand_b = P_W'(ten_n_l); shift = 5'd4; end
      6'd5:  begin operand_a = P_W'(gain_held); operand_b = P_W'(gain_held); end
      6'd6:  begin operand_a = temp; operand_b = P_W'(NOISE_A); end
      6'd7:  begin operand_a = P_W'(noise_held); operand_b = P_W'(NOISE_B); end
      6'd8:  begin op = OP_ADD; operand_a = temp; operand_b = r_gain; end
      6'd9:  begin operand_a = temp >> 10; operand_b = P_W'(lane_weight); shift = 5'd16; end

      // prediction
      6'd10: begin op = OP_ADD; operand_a = p00; operand_b = p01; end
      6'd11: begin op = OP_ADD; operand_a = p00; operand_b = p01; end
      6'd12: begin op = OP_ADD; operand_a = p00; operand_b = p11; end
      6'd13: begin op = OP_ADD; operand_a = p00; operand_b = P_W'(q_phase_held) << 18; end
      6'd14: begin op = OP_ADD; operand_a = p01; operand_b = p11; end
      6'd15: begin op = OP_ADD; operand_a = p02; operand_b = p12; end
      6'd16: begin op = OP_ADD; operand_a = p11; operand_b = P_W'(q_drift_held); end
      6'd17: begin op = OP_ADD; operand_a = p22; operand_b = P_W'(q_gain_held) << 4; end

      // Kalman gain
      6'd18: begin op = OP_ADD; operand_a = p00; operand_b = r_phase; end
      6'd19: begin op = OP_ADD; operand_a = p22; operand_b = r_gain; end
      6'd20: begin op = OP_DIV; operand_a = p00; operand_b = s_phase; shift = 5'd16; end
      6'd21: begin op = OP_DIV; operand_a = p01; operand_b = s_phase; shift = 5'd16; end
      6'd22: begin op = OP_DIV; operand_a = p22; operand_b = s_gain; shift = 5'd16; end

      // a posteriori covariance
      6'd23: begin operand_a = p01; operand_b = P_W'(k_drift); shift = 5'd16; end
      6'd24: begin op = OP_SUB; operand_a = p11; operand_b = temp; end
      6'd25: begin operand_a = p02; operand_b = P_W'(k_drift); shift = 5'd16; end
      6'd26: begin op = OP_SUB; operand_a = p12; operand_b = temp; end
      6'd27: begin operand_a = p01; operand_b = P_W'(k_phase); shift = 5'd16; end
      6'd28: begin op = OP_SUB; operand_a = p01; operand_b = temp; end
      6'd29: begin operand_a = p02; operand_b = P_W'(k_phase); shift = 5'd16; end
      6'd30: begin op = OP_SUB; operand_a = p02; operand_b = temp; end
      6'd31: begin operand_a = p00; operand_b = P_W'(k_phase); shift = 5'd16; end
      6'd32: begin op = OP_SUB; operand_a = p00; operand_b = temp; end
      6'd33: begin operand_a = p22; operand_b = P_W'(k_gain); shift = 5'd16; end
      6'd34: begin op = OP_SUB; operand_a = p22; operand_b = temp; end

      // look-ahead products
      6'd35: begin operand_a = P_W'(f0_sum); operand_b = P_W'(f0_sum); shift = 5'd16; end
      6'd36: begin operand_a = P_W'(k_drift); operand_b = P_W'(f0_sum); shift = 5'd16; end
      default: begin operand_a = P_W'(k_gain); operand_b = P_W'(k_gain); shift = 5'd16; end

    endcase
  end

  // ===== Operand registers =====

  // Every unit starts from these registers, so the step decode and the
  // operand selection have a cycle of their own.
  op_t                 op_kind;
  logic [P_W-1:0]      op_a;
  logic [P_W-1:0]      op_b;
  logic [4:0]          op_shift;
  logic                op_wide;

  always_ff @(posedge clk) begin
    if (running && phase == 5'd0) begin
      op_kind  <= op;
      op_a     <= operand_a;
      op_b     <= operand_b;
      op_shift <= shift;
      op_wide  <= quotient_wide;
    end
  end

  // ===== Multiplier =====

  // Four partial products of a quarter of the short factor each, then
  // their sum, then the shift, so each stage fits the clock. A product is
  // ready three cycles after its operands.
  localparam int PART_W  = FACTOR_W / 4;
  localparam int PARTS   = 4;

  logic [PARTS-1:0][P_W+PART_W-1:0] partial;
  logic [WIDE_W-1:0]                product;
  logic [WIDE_W-1:0]                product_shifted;
  logic [P_W-1:0]                   mul_result;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      partial[part] <= op_a * op_b[part * PART_W +: PART_W];
    end
    product <= WIDE_W'(partial[0])
               + (WIDE_W'(partial[1]) << PART_W)
               + (WIDE_W'(partial[2]) << (2 * PART_W))
               + (WIDE_W'(partial[3]) << (3 * PART_W));
  end

  assign product_shifted = product >> op_shift;
  assign mul_result      = (product_shifted > WIDE_W'(P_MAX)) ? P_MAX : P_W'(product_shifted);

  // ===== Divider =====

  // Restoring division, one quotient bit a cycle. A quotient that does not
  // fit its width saturates, and so does division by zero.
  logic [WIDE_W-1:0]    remainder;
  logic [WIDE_W-1:0]    divisor;
  logic [FACTOR_W-1:0]  quotient;
  logic                 quotient_full;
  logic [WIDE_W-1:0]    dividend;
  logic [WIDE_W-1:0]    divisor_top;
  logic [WIDE_W:0]      trial;
  logic [FACTOR_W-1:0]  div_result;

  assign dividend    = WIDE_W'(op_a) << op_shift;
  assign divisor_top = WIDE_W'(op_b) << (op_wide ? FACTOR_W : GAIN_K_W);
  assign trial       = {1'b0, remainder} - {1'b0, divisor};

  always_comb begin
    if (!quotient_full) begin
      div_result = quotient;
    end else if (op_wide) begin
      div_result = '1;
    end else begin
      div_result = FACTOR_W'({GAIN_K_W{1'b1}});
    end
  end

  // ===== Adder =====

  logic [P_W:0]   sum;
  logic [P_W:0]   difference;
  logic [P_W-1:0] add_result;
  logic [P_W-1:0] sub_result;

  assign sum        = {1'b0, op_a} + {1'b0, op_b};
  assign difference = {1'b0, op_a} - {1'b0, op_b};
  assign add_result = sum[P_W] ? P_MAX : sum[P_W-1:0];
  assign sub_result = difference[P_W] ? '0 : difference[P_W-1:0];

  // ===== Sequencer =====

  // Each step takes one cycle for its operands, then one to add, three to
  // multiply and the quotient width plus two to divide, so the sequence
  // ends well inside the interval.
  logic [4:0] last_phase;

  always_comb begin
    case (op_kind)
      OP_MUL:  last_phase = 5'd3;
      OP_DIV:  last_phase = op_wide ? 5'(FACTOR_W + 2) : 5'(GAIN_K_W + 2);
      default: last_phase = 5'd1;
    endcase
  end

  assign write = running && (phase != 5'd0) && (phase == last_phase);

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_enable) begin
      running <= 1'b0;
      step    <= '0;
      phase   <= '0;
    end else if (snapshot) begin
      running <= 1'b1;
      step    <= '0;
      phase   <= '0;
    end else if (write) begin
      running <= (step != 6'(STEPS - 1));
      step    <= step + 6'd1;
      phase   <= '0;
    end else if (running) begin
      phase <= phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (running && op_kind == OP_DIV && phase == 5'd1) begin
      remainder     <= dividend;
      divisor       <= divisor_top >> 1;
      quotient      <= '0;
      quotient_full <= (dividend >= divisor_top);
    end else if (running && op_kind == OP_DIV && phase > 5'd1) begin
      if (!trial[WIDE_W]) begin
        remainder <= trial[WIDE_W-1:0];
      end
      quotient <= {quotient[FACTOR_W-2:0], ~trial[WIDE_W]};
      divisor  <= divisor >> 1;
    end
  end

  // ===== Write-back =====

  logic [GAIN_K_W-1:0] gain_quotient;

  assign gain_quotient = div_result[GAIN_K_W-1:0];

  // The transfer that raises accept_enable loads p_init at the same edge.
  // The initial covariance is therefore loaded once more in the first
  // accepting cycle, so that it takes the reloaded p_init.
  logic accept_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_previous <= 1'b0;
    end else begin
      accept_previous <= accept_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_enable || !accept_previous) begin
      p00 <= P_W'(p_init) << 24;
      p01 <= '0;
      p11 <= P_W'(p_init) << 12;
      p22 <= P_W'(p_init) << 12;
      p02 <= '0;
      p12 <= '0;
    end else if (write) begin
      case (step)
        6'd10, 6'd11, 6'd12, 6'd13: p00 <= add_result;
        6'd14: p01 <= add_result;
        6'd15: p02 <= add_result;
        6'd16: p11 <= add_result;
        6'd17: p22 <= add_result;
        6'd24: p11 <= sub_result;
        6'd26: p12 <= sub_result;
        6'd28: p01 <= sub_result;
        6'd30: p02 <= sub_result;
        6'd32: p00 <= sub_result;
        6'd34: p22 <= sub_result;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      case (step)
        6'd0:  scale_one   <= div_result;
        6'd1:  scale_three <= SCALE_W'(mul_result);
        6'd4:  r_phase     <= mul_result;
        6'd7:  r_gain      <= mul_result;
        6'd8:  temp        <= add_result;
        6'd9:  r_gain      <= mul_result;
        6'd18: s_phase     <= add_result;
        6'd19: s_gain      <= add_result;
        6'd20: k_phase     <= gain_quotient;
        6'd21: k_drift     <= (gain_quotient > DRIFT_GAIN_MAX) ? DRIFT_GAIN_MAX : gain_quotient;
        6'd22: k_gain      <= gain_quotient;
        6'd35: f0_square   <= PRODUCT_SMALL_W'(mul_result);
        6'd36: drift_f0    <= PRODUCT_SMALL_W'(mul_result);
        6'd37: gain_square <= PRODUCT_SMALL_W'(mul_result);
        default: temp      <= mul_result;
      endcase
    end
  end

  // ===== Coefficient registers =====

  localparam int SUM_W = COEF_W + 3;

  function automatic logic signed [COEF_W-1:0] limit(input logic signed [SUM_W-1:0] value);
    if (value > SUM_W'((1 << (COEF_W - 1)) - 1)) begin
      return COEF_W'((1 << (COEF_W - 1)) - 1);
    end else if (value < -SUM_W'(1 << (COEF_W - 1))) begin
      return COEF_W'(-(1 << (COEF_W - 1)));
    end
    return COEF_W'(value);
  endfunction

  logic signed [SUM_W-1:0] f0_wide;
  logic signed [SUM_W-1:0] e0_wide;
  logic signed [SUM_W-1:0] b0_wide;
  logic signed [SUM_W-1:0] b1_wide;
  logic signed [SUM_W-1:0] bg_wide;

  assign f0_wide = SUM_W'(k_phase) + SUM_W'(k_drift);
  assign e0_wide = f0_wide + SUM_W'(k_drift);
  assign b0_wide = e0_wide - SUM_W'(f0_square);
  assign b1_wide = SUM_W'(k_drift) - SUM_W'(drift_f0);
  assign bg_wide = SUM_W'(k_gain) - SUM_W'(gain_square);

  logic [SCALE_W-1:0] scale_one_out;
  logic [SCALE_W-1:0] scale_three_out;

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_enable) begin
      coef_f0         <= HALF;
      coef_f1         <= '0;
      coef_fg         <= '0;
      coef_e0         <= HALF;
      coef_b0         <= QUARTER;
      coef_b1         <= '0;
      coef_bg         <= '0;
      scale_one_out   <= SCALE_RESET;
      scale_three_out <= THIRD_RESET;
    end else if (apply) begin
      coef_f0         <= limit(f0_wide);
      coef_f1         <= limit(SUM_W'(k_drift));
      coef_fg         <= limit(SUM_W'(k_gain));
      coef_e0         <= limit(e0_wide);
      coef_b0         <= limit(b0_wide);
      coef_b1         <= limit(b1_wide);
      coef_bg         <= limit(bg_wide);
      scale_one_out   <= scale_one;
      scale_three_out <= scale_three;
    end
  end

  assign phase_scale[0] = scale_one_out;
  assign phase_scale[1] = scale_one_out >> 1;
  assign phase_scale[2] = scale_three_out;
  assign phase_scale[3] = scale_one_out >> 2;

endmodule

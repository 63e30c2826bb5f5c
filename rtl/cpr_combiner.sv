// ---------------------------------------------------------------------------
// cpr_combiner.sv
// Sums and scales the innovations of the lanes present
// ---------------------------------------------------------------------------

module cpr_combiner
  import cpr_pkg::*;
#(
  localparam int SUM_W      = INN_W + 2,
  localparam int ERR_SUM_W  = ERR_W + 2,
  localparam int SCALE_W    = 24,
  localparam int LANE_INN_W = 18,
  localparam int MEASURE_W  = 18
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   tag_valid,

  input  logic [LANES-1:0]                       inn_valid,
  input  logic [LANES-1:0][INN_W-1:0]            inn_phase,
  input  logic [LANES-1:0][INN_W-1:0]            inn_amp,
  input  logic [LANES-1:0][ERR_W-1:0]            inn_err,

  input  logic                                   rail_fault,
  input  logic [LANES-1:0][SCALE_W-1:0]          phase_scale,

  output logic                                   sum_valid,
  output logic                                   sum_measured,
  output logic [ERR_SUM_W-1:0]                   sum_err,
  output logic [2:0]                             sum_count,

  output logic                                   scaled_valid,
  output logic                                   scaled_measured,
  output logic [LANES-1:0]                       scaled_lanes,
  output logic signed [LANE_INN_W-1:0]           scaled_phase,
  output logic signed [MEASURE_W-1:0]            scaled_gain
);

  // Lanes 2 and 3 are dropped from every block in these stages while the
  // switched rail is failing, since their sums may be unknown.
  localparam logic [LANES-1:0] ALWAYS_ON = 4'b0011;

  logic [LANES-1:0] fault_mask;

  assign fault_mask = rail_fault ? ALWAYS_ON : '1;

  // ===== Block tag delay =====

  // The tag of the block in the west input registers reaches the combiner
  // input registers with the lane sums, ten cycles later.
  localparam int TAG_DELAY = 9;

  logic [TAG_DELAY-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe <= {tag_pipe[TAG_DELAY-2:0], tag_valid};
    end
  end

  // ===== Combiner input registers =====

  logic                                  in_valid;
  logic [LANES-1:0]                      in_present;
  logic [LANES-1:0][INN_W-1:0]           in_phase;
  logic [LANES-1:0][INN_W-1:0]           in_amp;
  logic [LANES-1:0][ERR_W-1:0]           in_err;

  logic [LANES-1:0] lane_present;

  assign lane_present = inn_valid & {LANES{tag_pipe[TAG_DELAY-1]}} & fault_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_present <= '0;
      in_phase   <= '0;
      in_amp     <= '0;
      in_err     <= '0;
    end else begin
      in_valid   <= tag_pipe[TAG_DELAY-1];
      in_present <= lane_present;
      for (int lane = 0; lane < LANES; lane++) begin
        in_phase[lane] <= lane_present[lane] ? inn_phase[lane] : '0;
        in_amp[lane]   <= lane_present[lane] ? inn_amp[lane] : '0;
        in_err[lane]   <= lane_present[lane] ? inn_err[lane] : '0;
      end
    end
  end

  // ===== Combined sums =====

  // Absent lanes were registered as zero, so only the rail fault gates
  // the sums here, and the count is taken apart from them.
  logic [LANES-1:0]               used;
  logic [LANES-1:0][INN_W-1:0]    kept_phase;
  logic [LANES-1:0][INN_W-1:0]    kept_amp;
  logic [LANES-1:0][ERR_W-1:0]    kept_err;
  logic signed [SUM_W-1:0]        phase_total;
  logic signed [SUM_W-1:0]        amp_total;
  logic [ERR_SUM_W-1:0]           err_total;
  logic [2:0]                     count_total;

  assign used = in_present & fault_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      kept_phase[lane] = fault_mask[lane] ? in_phase[lane] : '0;
      kept_amp[lane]   = fault_mask[lane] ? in_amp[lane] : '0;
      kept_err[lane]   = fault_mask[lane] ? in_err[lane] : '0;
    end
  end

  assign phase_total = SUM_W'($signed(kept_phase[0])) + SUM_W'($signed(kept_phase[1]))
                       + SUM_W'($signed(kept_phase[2])) + SUM_W'($signed(kept_phase[3]));
  assign amp_total   = SUM_W'($signed(kept_amp[0])) + SUM_W'($signed(kept_amp[1]))
                       + SUM_W'($signed(kept_amp[2])) + SUM_W'($signed(kept_amp[3]));
  assign err_total   = ERR_SUM_W'(kept_err[0]) + ERR_SUM_W'(kept_err[1])
                       + ERR_SUM_W'(kept_err[2]) + ERR_SUM_W'(kept_err[3]);
  assign count_total = 3'(used[0]) + 3'(used[1]) + 3'(used[2]) + 3'(used[3]);

  // ===== Weights of the lane count =====

  // Gain measurement weight per lane count, round(2^24 / (20 N L))
  localparam int GAIN_WEIGHT_W = 17;

  function automatic int gain_weight(input int lanes);
    return ((1 << 25) + 20 * N * lanes) / (40 * N * lanes);
  endfunction

  localparam logic [GAIN_WEIGHT_W-1:0] WEIGHT_ONE   = GAIN_WEIGHT_W'(gain_weight(1));
  localparam logic [GAIN_WEIGHT_W-1:0] WEIGHT_TWO   = GAIN_WEIGHT_W'(gain_weight(2));
  localparam logic [GAIN_WEIGHT_W-1:0] WEIGHT_THREE = GAIN_WEIGHT_W'(gain_weight(3));
  localparam logic [GAIN_WEIGHT_W-1:0] WEIGHT_FOUR  = GAIN_WEIGHT_W'(gain_weight(4));

  // The scale and weight are chosen beside the sums, so the scaling stage
  // multiplies two registers. The scale is therefore the one in force when
  // the block is summed.
  logic [SCALE_W-1:0]           scale_next;
  logic [GAIN_WEIGHT_W-1:0]     weight_next;

  always_comb begin
    case (count_total)
      3'd1: begin
        scale_next  = phase_scale[0];
        weight_next = WEIGHT_ONE;
      end
      3'd2: begin
        scale_next  = phase_scale[1];
        weight_next = WEIGHT_TWO;
      end
      3'd3: begin
        scale_next  = phase_scale[2];
        weight_next = WEIGHT_THREE;
      end
      default: begin
        scale_next  = phase_scale[3];
        weight_next = WEIGHT_FOUR;
      end
    endcase
  end

  logic                           sum_valid_q;
  logic                           sum_present;
  logic [LANES-1:0]               sum_lanes;
  logic signed [SUM_W-1:0]        sum_phase;
  logic signed [SUM_W-1:0]        sum_amp;
  logic [SCALE_W-1:0]             sum_scale;
  logic [GAIN_WEIGHT_W-1:0]       sum_weight;

  // sum_count and sum_err go to the noise estimator alone, and sum_present
  // is a copy of the nonzero count for this module, to split the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_present <= 1'b0;
      sum_lanes   <= '0;
      sum_phase   <= '0;
      sum_amp     <= '0;
      sum_err     <= '0;
      sum_count   <= '0;
      sum_scale   <= '0;
      sum_weight  <= '0;
    end else begin
      sum_valid_q <= in_valid;
      sum_present <= (used != '0);
      sum_lanes   <= used;
      sum_phase   <= phase_total;
      sum_amp     <= amp_total;
      sum_err     <= err_total;
      sum_count   <= count_total;
      sum_scale   <= scale_next;
      sum_weight  <= weight_next;
    end
  end

  assign sum_valid    = sum_valid_q;
  assign sum_measured = sum_valid_q & (sum_count != 3'd0);

  // ===== Scaled innovation and gain measurement =====

  logic                                  measured;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [SUM_W+SCALE_W:0]         phase_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [SUM_W+GAIN_WEIGHT_W:0]   amp_product;
  logic signed [SUM_W+SCALE_W-16:0]      phase_shifted;
  logic signed [LANE_INN_W-1:0]          phase_limited;

  assign measured      = sum_valid_q & sum_present & ~rail_fault;
  assign phase_product = sum_phase * $signed({1'b0, sum_scale});
  assign amp_product   = sum_amp * $signed({1'b0, sum_weight});
  assign phase_shifted = phase_product[SUM_W+SCALE_W:16];

  localparam int SHIFTED_W = SUM_W + SCALE_W - 15;
  localparam logic signed [SHIFTED_W-1:0] INN_MAX = SHIFTED_W'((1 << (LANE_INN_W - 1)) - 1);
  localparam logic signed [SHIFTED_W-1:0] INN_MIN = -INN_MAX - 1;

  always_comb begin
    if (phase_shifted > INN_MAX) begin
      phase_limited = INN_MAX[LANE_INN_W-1:0];
    end else if (phase_shifted < INN_MIN) begin
      phase_limited = INN_MIN[LANE_INN_W-1:0];
    end else begin
      phase_limited = LANE_INN_W'(phase_shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid    <= 1'b0;
      scaled_measured <= 1'b0;
      scaled_lanes    <= '0;
      scaled_phase    <= '0;
      scaled_gain     <= '0;
    end else begin
      scaled_valid    <= sum_valid_q;
      scaled_measured <= measured;
      scaled_lanes    <= sum_lanes & fault_mask;
      scaled_phase    <= measured ? phase_limited : '0;
      scaled_gain     <= measured ? MEASURE_W'(amp_product >>> 16) : '0;
    end
  end

endmodule

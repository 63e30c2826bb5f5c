// ---------------------------------------------------------------------------
// cpr_noise_est.sv
// Smoothed noise variance per sample
// ---------------------------------------------------------------------------

module cpr_noise_est
  import cpr_pkg::*;
#(
  localparam int ERR_SUM_W = ERR_W + 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  sum_measured,
  input  logic [ERR_SUM_W-1:0]  sum_err,
  input  logic [2:0]            sum_count,

  input  logic                  rail_fault,
  input  logic                  update_hold,

  output logic [NOISE_W-1:0]    noise,
  output logic [2:0]            count_held
);

  // ===== Error power per sample =====

  // Weight per lane count, round(2^19 / (N L)), gives Q12.4 per sample
  localparam int WEIGHT_W = 17;

  function automatic int error_weight(input int lanes);
    return ((1 << 20) + N * lanes) / (2 * N * lanes);
  endfunction

  localparam logic [WEIGHT_W-1:0] WEIGHT_ONE   = WEIGHT_W'(error_weight(1));
  localparam logic [WEIGHT_W-1:0] WEIGHT_TWO   = WEIGHT_W'(error_weight(2));
  localparam logic [WEIGHT_W-1:0] WEIGHT_THREE = WEIGHT_W'(error_weight(3));
  localparam logic [WEIGHT_W-1:0] WEIGHT_FOUR  = WEIGHT_W'(error_weight(4));

  logic [WEIGHT_W-1:0]            weight;
  // verilator lint_off UNUSEDSIGNAL
  logic [ERR_SUM_W+WEIGHT_W-1:0]  product;
  // verilator lint_on UNUSEDSIGNAL
  logic [ERR_SUM_W+WEIGHT_W-17:0] per_sample;
  logic                           measured;

  always_comb begin
    case (sum_count[1:0])
      2'd1:    weight = WEIGHT_ONE;
      2'd2:    weight = WEIGHT_TWO;
      2'd3:    weight = WEIGHT_THREE;
      default: weight = WEIGHT_FOUR;
    endcase
  end

  assign measured   = sum_measured & ~rail_fault;
  assign product    = sum_err * weight;
  assign per_sample = product[ERR_SUM_W+WEIGHT_W-1:16];

  logic                 error_valid;
  logic [NOISE_W-1:0]   error;
  logic [2:0]           error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error       <= '0;
      error_count <= '0;
    end else begin
      error_valid <= measured;
      error_count <= sum_count;
      if (!measured) begin
        error <= '0;
      end else if (per_sample > (ERR_SUM_W+WEIGHT_W-16)'({NOISE_W{1'b1}})) begin
        error <= '1;
      end else begin
        error <= NOISE_W'(per_sample);
      end
    end
  end

  // ===== First-order smoothing =====

  // Time constant of 64 blocks
  localparam int SHIFT = 6;
  localparam int ACC_W = NOISE_W + SHIFT;

  logic [ACC_W-1:0] accumulator;
  logic [2:0]       count_latest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator  <= '0;
      count_latest <= 3'(LANES);
    end else if (error_valid && !rail_fault && !update_hold) begin
      accumulator  <= accumulator + ACC_W'(error) - ACC_W'(accumulator[ACC_W-1:SHIFT]);
      count_latest <= error_count;
    end
  end

  // ===== Output registers =====

  // The estimate leaves one cycle after the accumulator, so the accumulator
  // is not pulled towards the gain unit and the a posteriori outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise      <= '0;
      count_held <= 3'(LANES);
    end else begin
      noise      <= accumulator[ACC_W-1:SHIFT];
      count_held <= count_latest;
    end
  end

endmodule

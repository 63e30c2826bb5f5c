// ---------------------------------------------------------------------------
// cpr_lane_slicer.sv
// 16QAM decisions and per-sample innovation terms
// ---------------------------------------------------------------------------

module cpr_lane_slicer
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic [GAIN_W-1:0]         gain,
  input  logic signed [DEROT_W-1:0] derotated_i    [SAMPLES],
  input  logic signed [DEROT_W-1:0] derotated_q    [SAMPLES],
  input  logic                      ring_inner     [SAMPLES],
  input  logic                      ring_outer     [SAMPLES],
  output logic signed [DEROT_W+1:0] phase_term     [SAMPLES],
  output logic [DEROT_W+1:0]        amplitude_term [SAMPLES],
  output logic [2*DEROT_W-1:0]      power_term     [SAMPLES]
);

  localparam int LEVEL_W    = DEROT_W + 1;
  localparam int PRODUCT_W  = GAIN_W + 3;
  localparam int COMPONENTS = 2 * SAMPLES;

  localparam logic signed [PRODUCT_W-1:0] ROUNDING = 128;

  // ===== Thresholds and levels =====

  logic [DEROT_W-1:0]        upper_limit;
  logic signed [DEROT_W-1:0] lower_limit;
  logic signed [LEVEL_W-1:0] level [4];

  function automatic logic signed [LEVEL_W-1:0] scaled_level(
    input logic [GAIN_W-1:0] value,
    input logic signed [2:0] decision
  );
    logic signed [PRODUCT_W-1:0] product;
    product = signed'({1'b0, value}) * decision + ROUNDING;
    return LEVEL_W'(product >>> 8);
  endfunction

  // 256 x >= 2 g holds exactly when x >= ceil(g / 128), and 256 x < -2 g
  // exactly when x < -floor(g / 128).
  assign upper_limit = DEROT_W'(gain >> 7) + DEROT_W'(gain[6:0] != '0);
  assign lower_limit = -DEROT_W'(gain >> 7);

  // Levels are indexed by the sign and the outer flag of a decision.
  assign level[0] = scaled_level(gain, 3'sd1);
  assign level[1] = scaled_level(gain, 3'sd3);
  assign level[2] = scaled_level(gain, -3'sd1);
  assign level[3] = scaled_level(gain, -3'sd3);

  // ===== Decisions =====

  logic signed [DEROT_W-1:0] value [COMPONENTS];
  logic                      outer [COMPONENTS];
  logic signed [DEROT_W-1:0] error [COMPONENTS];

  // Component 2k is I and 2k + 1 is Q of sample k.
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    logic signed [DEROT_W-1:0] sample;
    logic                      below_zero;
    logic                      beyond_limit;

    assign sample       = (c % 2 == 0) ? derotated_i[c / 2] : derotated_q[c / 2];
    assign below_zero   = sample[DEROT_W-1];
    assign beyond_limit = below_zero ? sample < lower_limit
                                     : unsigned'(sample) >= upper_limit;

    // The error keeps to the 10-bit range of a sample, because an outer
    // level is at most 1.5 times the sample and an inner one at most 256.
    always_ff @(posedge clk) begin
      value[c] <= sample;
      outer[c] <= beyond_limit;
      error[c] <= DEROT_W'(LEVEL_W'(sample) - level[{below_zero, beyond_limit}]);
    end
  end

  // ===== Innovation terms =====

  for (genvar k = 0; k < SAMPLES; k++) begin : g_term
    localparam int I = 2 * k;
    localparam int Q = 2 * k + 1;

    logic signed [2:0]         decision_i;
    logic signed [2:0]         decision_q;
    logic signed [DEROT_W+1:0] quadrant_term;
    logic signed [DEROT_W+1:0] ring_term;

    assign decision_i = {value[I][DEROT_W-1], value[I][DEROT_W-1] ^ outer[I], 1'b1};
    assign decision_q = {value[Q][DEROT_W-1], value[Q][DEROT_W-1] ^ outer[Q], 1'b1};

    // The phase term takes only the inner and outer rings, whose points lie
    // on the diagonals, so it uses the signs of the components alone and
    // holds its slope well beyond the 16QAM decision range. Three times the
    // term stays within 12 bits, since |rI| + |rQ| is below 260.
    assign quadrant_term = (value[I][DEROT_W-1] ? -(DEROT_W+2)'(value[Q]) : (DEROT_W+2)'(value[Q]))
                         - (value[Q][DEROT_W-1] ? -(DEROT_W+2)'(value[I]) : (DEROT_W+2)'(value[I]));

    always_comb begin
      if (ring_inner[k])
        ring_term = quadrant_term;
      else if (ring_outer[k])
        ring_term = (quadrant_term <<< 1) + quadrant_term;
      else
        ring_term = '0;
    end

    // Each decision has the sign of its component, so the amplitude term is
    // never negative.
    always_ff @(posedge clk) begin
      phase_term[k]     <= ring_term;
      amplitude_term[k] <= value[I] * decision_i + value[Q] * decision_q;
      power_term[k]     <= error[I] * error[I] + error[Q] * error[Q];
    end
  end

endmodule

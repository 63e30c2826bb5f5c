// ---------------------------------------------------------------------------
// cpr_lane_ring.sv
// Ring class of each sample for the phase detector
// ---------------------------------------------------------------------------

module cpr_lane_ring
  import cpr_pkg::*;
(
  input  logic              clk,
  input  logic [GAIN_W-1:0] gain,
  input  logic [LANE_W-1:0] symbols,
  output logic              inner [SAMPLES],
  output logic              outer [SAMPLES]
);

  localparam int COMPONENT_W = SYM_W / 4;
  localparam int SQUARE_W    = 2 * COMPONENT_W;
  localparam int MAGNITUDE_W = SQUARE_W;
  localparam int GAIN_SQ_W   = 2 * GAIN_W;
  localparam int LIMIT_W     = GAIN_SQ_W + 4 - 16;

  localparam logic [GAIN_SQ_W+3:0] ROUND_UP = (GAIN_SQ_W+4)'(16'hFFFF);

  // ===== Ring limits =====

  // The gain arrives one cycle ahead of the symbols, so the limits of a
  // block are registered in the same cycle as its magnitudes.
  logic [GAIN_SQ_W-1:0] gain_square;
  logic [GAIN_SQ_W+3:0] inner_scaled;
  logic [GAIN_SQ_W+3:0] outer_scaled;
  logic [LIMIT_W-1:0]   inner_limit;
  logic [LIMIT_W-1:0]   outer_limit;

  assign inner_scaled = ((GAIN_SQ_W+4)'(gain_square) << 2) + ((GAIN_SQ_W+4)'(gain_square) << 1);
  assign outer_scaled = ((GAIN_SQ_W+4)'(gain_square) << 4) - ((GAIN_SQ_W+4)'(gain_square) << 1);

  always_ff @(posedge clk) begin
    gain_square <= gain * gain;
    inner_limit <= LIMIT_W'((inner_scaled + ROUND_UP) >> 16);
    outer_limit <= LIMIT_W'((outer_scaled + ROUND_UP) >> 16);
  end

  // ===== Magnitude and class =====

  // The magnitude is taken before derotation, because it does not depend
  // on the phase and the input symbols are waiting in registers anyway.
  for (genvar k = 0; k < SAMPLES; k++) begin : g_sample
    localparam int POSITION = k / 2;
    localparam int BASE     = SYM_W * POSITION + 2 * COMPONENT_W * (k % 2);

    logic signed [COMPONENT_W-1:0] y_i;
    logic signed [COMPONENT_W-1:0] y_q;
    logic signed [SQUARE_W-1:0]    square_i;
    logic signed [SQUARE_W-1:0]    square_q;
    logic [MAGNITUDE_W-1:0]        magnitude;
    logic                          inner_early;
    logic                          outer_early;

    assign y_i = symbols[BASE +: COMPONENT_W];
    assign y_q = symbols[BASE + COMPONENT_W +: COMPONENT_W];

    assign square_i = y_i * y_i;
    assign square_q = y_q * y_q;

    always_ff @(posedge clk) begin
      magnitude <= MAGNITUDE_W'(unsigned'(square_i)) + MAGNITUDE_W'(unsigned'(square_q));
    end

    always_ff @(posedge clk) begin
      inner_early <= LIMIT_W'(magnitude) < inner_limit;
      outer_early <= LIMIT_W'(magnitude) >= outer_limit;
      inner[k]    <= inner_early;
      outer[k]    <= outer_early;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// cpr_lane_derot.sv
// Derotation of both polarizations by each position's phase
// ---------------------------------------------------------------------------

module cpr_lane_derot
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic [LANE_W-1:0]         symbols,
  input  logic signed [TRIG_W-1:0]  sine        [N],
  input  logic signed [TRIG_W-1:0]  cosine      [N],
  output logic signed [DEROT_W-1:0] derotated_i [SAMPLES],
  output logic signed [DEROT_W-1:0] derotated_q [SAMPLES],
  output logic [LANE_W-1:0]         saturated
);

  localparam int COMPONENT_W = SYM_W / 4;
  localparam int SUM_W       = COMPONENT_W + TRIG_W + 1;

  localparam logic signed [SUM_W-1:0]   ROUNDING = 1 << (SUM_W - DEROT_W - 1);
  localparam logic signed [DEROT_W-1:0] HIGHEST  = 2**(COMPONENT_W-1) - 1;
  localparam logic signed [DEROT_W-1:0] LOWEST   = -(2**(COMPONENT_W-1));

  function automatic logic [COMPONENT_W-1:0] saturate(input logic signed [DEROT_W-1:0] value);
    if (value > HIGHEST)
      return COMPONENT_W'(HIGHEST);
    if (value < LOWEST)
      return COMPONENT_W'(LOWEST);
    return COMPONENT_W'(value);
  endfunction

  // Sample 2p is the X polarization of position p and sample 2p + 1 the Y.
  for (genvar k = 0; k < SAMPLES; k++) begin : g_sample
    localparam int POSITION = k / 2;
    localparam int BASE     = SYM_W * POSITION + 2 * COMPONENT_W * (k % 2);

    logic signed [COMPONENT_W-1:0] y_i;
    logic signed [COMPONENT_W-1:0] y_q;
    logic signed [SUM_W-1:0]       sum_i;
    logic signed [SUM_W-1:0]       sum_q;

    assign y_i = symbols[BASE +: COMPONENT_W];
    assign y_q = symbols[BASE + COMPONENT_W +: COMPONENT_W];

    assign sum_i = y_i * cosine[POSITION] + y_q * sine[POSITION] + ROUNDING;
    assign sum_q = y_q * cosine[POSITION] - y_i * sine[POSITION] + ROUNDING;

    always_ff @(posedge clk) begin
      derotated_i[k] <= DEROT_W'(sum_i >>> (SUM_W - DEROT_W));
      derotated_q[k] <= DEROT_W'(sum_q >>> (SUM_W - DEROT_W));
    end

    // Saturated copy for the delay line
    assign saturated[BASE +: COMPONENT_W]               = saturate(derotated_i[k]);
    assign saturated[BASE + COMPONENT_W +: COMPONENT_W] = saturate(derotated_q[k]);
  end

endmodule

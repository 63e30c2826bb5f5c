// ---------------------------------------------------------------------------
// cpr_lane_phase.sv
// Phase, sine and cosine of each symbol position
// ---------------------------------------------------------------------------

module cpr_lane_phase
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic [1:0]                lane_index,
  input  logic [PHASE_W-1:0]        phase,
  input  logic signed [STEP_W-1:0]  step,
  output logic signed [TRIG_W-1:0]  sine   [N],
  output logic signed [TRIG_W-1:0]  cosine [N]
);

  localparam int FRACTION_W  = 16;
  localparam int WIDE_W      = PHASE_W + FRACTION_W;
  localparam int ANGLE_W     = 10;
  localparam int OFFSET_W    = ANGLE_W - 2;
  localparam int MAGNITUDE_W = TRIG_W - 1;

  localparam logic [OFFSET_W:0] QUARTER = 1 << OFFSET_W;

  // round(255 sin(2 pi i / 1024)) for i = 0 to 256
  localparam logic [MAGNITUDE_W-1:0] QUARTER_SINE [2**OFFSET_W + 1] = '{
      0,   2,   3,   5,   6,   8,   9,  11,  13,  14,  16,  17,  19,  20,  22,  23,
     25,  27,  28,  30,  31,  33,  34,  36,  37,  39,  41,  42,  44,  45,  47,  48,
     50,  51,  53,  54,  56,  57,  59,  60,  62,  63,  65,  67,  68,  70,  71,  73,
     74,  76,  77,  79,  80,  81,  83,  84,  86,  87,  89,  90,  92,  93,  95,  96,
     98,  99, 100, 102, 103, 105, 106, 108, 109, 110, 112, 113, 115, 116, 117, 119,
    120, 122, 123, 124, 126, 127, 128, 130, 131, 132, 134, 135, 136, 138, 139, 140,
    142, 143, 144, 146, 147, 148, 149, 151, 152, 153, 154, 156, 157, 158, 159, 161,
    162, 163, 164, 165, 167, 168, 169, 170, 171, 172, 174, 175, 176, 177, 178, 179,
    180, 181, 183, 184, 185, 186, 187, 188, 189, 190, 191, 192, 193, 194, 195, 196,
    197, 198, 199, 200, 201, 202, 203, 204, 205, 206, 207, 208, 208, 209, 210, 211,
    212, 213, 214, 215, 215, 216, 217, 218, 219, 220, 220, 221, 222, 223, 223, 224,
    225, 226, 226, 227, 228, 228, 229, 230, 231, 231, 232, 232, 233, 234, 234, 235,
    236, 236, 237, 237, 238, 238, 239, 240, 240, 241, 241, 242, 242, 243, 243, 244,
    244, 244, 245, 245, 246, 246, 247, 247, 247, 248, 248, 248, 249, 249, 249, 250,
    250, 250, 251, 251, 251, 252, 252, 252, 252, 252, 253, 253, 253, 253, 253, 254,
    254, 254, 254, 254, 254, 254, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255,
    255
  };

  // ===== Phase of each position =====

  localparam int WEIGHT_W = 6;

  logic signed [WIDE_W-1:0] step_wide;
  logic [ANGLE_W-1:0]       angle [N];

  assign step_wide = WIDE_W'(step);

  // Every position is summed in units of 2**-16 and truncated once, which
  // equals the floored shift of theta plus omega s R exactly.
  for (genvar p = 0; p < N; p++) begin : g_position
    logic [WEIGHT_W-1:0] weight;
    logic [WIDE_W-1:0]   position_phase;

    assign weight         = WEIGHT_W'(lane_index) * WEIGHT_W'(N) + WEIGHT_W'(p);
    assign position_phase = {phase, FRACTION_W'(0)} + step_wide * WIDE_W'(weight);

    always_ff @(posedge clk)
      angle[p] <= ANGLE_W'(position_phase >> (WIDE_W - ANGLE_W));
  end

  // ===== Sine and cosine =====

  function automatic logic signed [TRIG_W-1:0] with_sign(
    input logic [MAGNITUDE_W-1:0] magnitude,
    input logic                   negative
  );
    logic signed [TRIG_W-1:0] value;
    value = TRIG_W'(magnitude);
    return negative ? -value : value;
  endfunction

  for (genvar p = 0; p < N; p++) begin : g_trig
    logic [1:0]             quadrant;
    logic [OFFSET_W:0]      offset;
    logic [MAGNITUDE_W-1:0] rising;
    logic [MAGNITUDE_W-1:0] falling;

    assign quadrant = angle[p][ANGLE_W-1 -: 2];
    assign offset   = {1'b0, angle[p][OFFSET_W-1:0]};
    assign rising   = QUARTER_SINE[offset];
    assign falling  = QUARTER_SINE[QUARTER - offset];

    always_ff @(posedge clk) begin
      sine[p]   <= with_sign(quadrant[0] ? falling : rising, quadrant[1]);
      cosine[p] <= with_sign(quadrant[0] ? rising : falling, quadrant[1] ^ quadrant[0]);
    end
  end

endmodule

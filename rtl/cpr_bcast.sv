// ---------------------------------------------------------------------------
// cpr_bcast.sv
// State broadcast to the lanes and equalizer
// ---------------------------------------------------------------------------

module cpr_bcast
  import cpr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PHASE_W-1:0]                   next_phase,
  input  logic [DRIFT_W-1:0]                   next_drift,

  input  logic [PHASE_W-1:0]                   state_phase,
  input  logic [DRIFT_W-1:0]                   state_drift,
  input  logic [GAIN_W-1:0]                    state_gain,
  input  logic                                 tag_rate,

  output logic [PHASE_W-1:0]                   eq_phase,
  output logic [DRIFT_W-1:0]                   eq_drift,

  output logic [LANES-1:0][PHASE_W-1:0]        st_phase,
  output logic [LANES-1:0][STEP_W-1:0]         st_step,
  output logic [LANES-1:0][GAIN_W-1:0]         st_gain
);

  localparam logic [GAIN_W-1:0] GAIN_RESET = 16'd8192;

  // ===== West feedback registers =====

  // These load the same next state as the state registers of the filter,
  // so eq_phase in a cycle is the phase of the block in the west input
  // registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_phase <= '0;
      eq_drift <= '0;
    end else begin
      eq_phase <= next_phase;
      eq_drift <= next_drift;
    end
  end

  // ===== Lane broadcast registers =====

  localparam logic signed [STEP_W-1:0] WEIGHT_FULL = STEP_W'(RECIP_FULL);
  localparam logic signed [STEP_W-1:0] WEIGHT_HALF = STEP_W'(RECIP_HALF);

  logic signed [STEP_W-1:0] drift_wide;
  logic signed [STEP_W-1:0] step_full;
  logic signed [STEP_W-1:0] step_half;
  logic [STEP_W-1:0]        next_step;

  // Rate of the block in the west registers
  assign drift_wide = STEP_W'(signed'(state_drift));
  assign step_full  = drift_wide * WEIGHT_FULL;
  assign step_half  = drift_wide * WEIGHT_HALF;
  assign next_step  = tag_rate ? step_half : step_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_phase <= '0;
      st_step  <= '0;
      st_gain  <= {LANES{GAIN_RESET}};
    end else begin
      st_phase <= {LANES{state_phase}};
      st_step  <= {LANES{next_step}};
      st_gain  <= {LANES{state_gain}};
    end
  end

endmodule

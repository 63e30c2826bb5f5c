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

  output logic [PHASE_W-1:0]                   eq_phase,
  output logic [DRIFT_W-1:0]                   eq_drift,

  output logic [LANES-1:0][PHASE_W-1:0]        st_phase,
  output logic [LANES-1:0][DRIFT_W-1:0]        st_drift,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_phase <= '0;
      st_drift <= '0;
      st_gain  <= {LANES{GAIN_RESET}};
    end else begin
      st_phase <= {LANES{state_phase}};
      st_drift <= {LANES{state_drift}};
      st_gain  <= {LANES{state_gain}};
    end
  end

endmodule

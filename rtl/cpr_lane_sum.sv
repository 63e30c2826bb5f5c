// ---------------------------------------------------------------------------
// cpr_lane_sum.sv
// Innovation sums over the lane's samples
// ---------------------------------------------------------------------------

module cpr_lane_sum
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      active,
  input  logic signed [DEROT_W+1:0] phase_term     [SAMPLES],
  input  logic [DEROT_W+1:0]        amplitude_term [SAMPLES],
  input  logic [2*DEROT_W-1:0]      power_term     [SAMPLES],
  output logic                      inn_valid,
  output logic [INN_W-1:0]          inn_phase,
  output logic [INN_W-1:0]          inn_amp,
  output logic [ERR_W-1:0]          inn_err
);

  localparam int GROUP           = 4;
  localparam int GROUPS          = (SAMPLES + GROUP - 1) / GROUP;
  localparam int PARTIAL_W       = DEROT_W + 4;
  localparam int ERROR_PARTIAL_W = 2 * DEROT_W + 2;

  // ===== First adder-tree stage =====

  logic signed [PARTIAL_W-1:0] phase_sum         [GROUPS];
  logic [PARTIAL_W-1:0]        amplitude_sum     [GROUPS];
  logic [ERROR_PARTIAL_W-1:0]  power_sum         [GROUPS];
  logic signed [PARTIAL_W-1:0] phase_partial     [GROUPS];
  logic [PARTIAL_W-1:0]        amplitude_partial [GROUPS];
  logic [ERROR_PARTIAL_W-1:0]  power_partial     [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      phase_sum[g]     = '0;
      amplitude_sum[g] = '0;
      power_sum[g]     = '0;
      for (int m = g * GROUP; m < (g + 1) * GROUP && m < SAMPLES; m++) begin
        phase_sum[g]     = phase_sum[g] + PARTIAL_W'(phase_term[m]);
        amplitude_sum[g] = amplitude_sum[g] + PARTIAL_W'(amplitude_term[m]);
        power_sum[g]     = power_sum[g] + ERROR_PARTIAL_W'(power_term[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_partial     <= phase_sum;
    amplitude_partial <= amplitude_sum;
    power_partial     <= power_sum;
  end

  // ===== Output registers =====

  logic [INN_W-1:0] phase_total;
  logic [INN_W-1:0] amplitude_total;
  logic [ERR_W-1:0] power_total;

  always_comb begin
    phase_total     = '0;
    amplitude_total = '0;
    power_total     = '0;
    for (int g = 0; g < GROUPS; g++) begin
      phase_total     = phase_total + INN_W'(phase_partial[g]);
      amplitude_total = amplitude_total + INN_W'(amplitude_partial[g]);
      power_total     = power_total + ERR_W'(power_partial[g]);
    end
  end

  // Sums of a block without symbols leave as zero, so the top never sees an
  // unknown value from an idle lane.
  always_ff @(posedge clk) begin
    inn_valid <= rst_n & active;
    inn_phase <= (rst_n && active) ? phase_total : '0;
    inn_amp   <= (rst_n && active) ? amplitude_total : '0;
    inn_err   <= (rst_n && active) ? power_total : '0;
  end

endmodule

// ---------------------------------------------------------------------------
// cpr_lane.sv
// Lane partition of the carrier tracker
// ---------------------------------------------------------------------------

module cpr_lane
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                lane_index,

  input  logic                      sym_valid,
  input  logic                      sym_rate,
  input  logic [LANE_W-1:0]         sym_data,

  input  logic [PHASE_W-1:0]        st_phase,
  input  logic signed [STEP_W-1:0]  st_step,
  input  logic [GAIN_W-1:0]         st_gain,

  input  logic                      ctl_dl_wbank,
  input  logic [DL_AW-1:0]          ctl_dl_waddr,
  input  logic                      ctl_dl_rbank,
  input  logic [DL_AW-1:0]          ctl_dl_raddr,
  input  logic                      ctl_dl_re,
  input  logic                      ctl_fifo_we,
  input  logic [FIFO_AW-1:0]        ctl_fifo_waddr,
  input  logic [FIFO_AW-1:0]        ctl_fifo_raddr,

  output logic                      inn_valid,
  output logic [INN_W-1:0]          inn_phase,
  output logic [INN_W-1:0]          inn_amp,
  output logic [ERR_W-1:0]          inn_err,

  output logic [LANE_W-1:0]         out_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                      scan_en,
  input  logic [LANE_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_CHAINS-1:0]    scan_out
);

  // ===== Input registers =====

  logic                      in_upper_lane;
  logic                      in_valid;
  logic                      in_half_rate;
  logic [LANE_W-1:0]         in_symbols;
  logic [GAIN_W-1:0]         in_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_half_rate <= 1'b0;
    end else begin
      in_valid     <= sym_valid;
      in_half_rate <= sym_rate;
    end
  end

  // The phase unit holds its own input registers for the broadcast phase
  // and step, because it adds the lane multiple ahead of them.
  always_ff @(posedge clk) begin
    in_upper_lane <= lane_index[1];
    in_symbols    <= sym_data;
    in_gain       <= st_gain;
  end

  // ===== Block alignment =====

  // Bit k is the block's flag in loop cycle c + k. It is set when the block
  // is valid and this lane carries symbols at the block's rate.
  logic [8:3]        block_active;
  logic [LANE_W-1:0] angle_symbols;
  logic [LANE_W-1:0] trig_symbols;
  logic [GAIN_W-1:0] angle_gain;
  logic [GAIN_W-1:0] trig_gain;
  logic [GAIN_W-1:0] derot_gain;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_active <= '0;
    else
      block_active <= {block_active[7:3], in_valid & (!in_half_rate | !in_upper_lane)};
  end

  always_ff @(posedge clk) begin
    angle_symbols <= in_symbols;
    trig_symbols  <= angle_symbols;
    angle_gain    <= in_gain;
    trig_gain     <= angle_gain;
    derot_gain    <= trig_gain;
  end

  // ===== Phase and derotation =====

  logic signed [TRIG_W-1:0]  sine        [N];
  logic signed [TRIG_W-1:0]  cosine      [N];
  logic signed [DEROT_W-1:0] derotated_i [SAMPLES];
  logic signed [DEROT_W-1:0] derotated_q [SAMPLES];
  logic [LANE_W-1:0]         derotated_word;

  cpr_lane_phase u_phase (
    .clk        (clk),
    .lane_index (lane_index),
    .phase      (st_phase),
    .step       (st_step),
    .sine       (sine),
    .cosine     (cosine)
  );

  cpr_lane_derot u_derot (
    .clk         (clk),
    .symbols     (trig_symbols),
    .sine        (sine),
    .cosine      (cosine),
    .derotated_i (derotated_i),
    .derotated_q (derotated_q),
    .saturated   (derotated_word)
  );

  // ===== Ring class =====

  logic ring_inner [SAMPLES];
  logic ring_outer [SAMPLES];

  cpr_lane_ring u_ring (
    .clk     (clk),
    .gain    (in_gain),
    .symbols (angle_symbols),
    .inner   (ring_inner),
    .outer   (ring_outer)
  );

  // ===== Slicer and sums =====

  logic signed [DEROT_W+1:0] phase_term     [SAMPLES];
  logic [DEROT_W+1:0]        amplitude_term [SAMPLES];
  logic [2*DEROT_W-1:0]      power_term     [SAMPLES];

  cpr_lane_slicer u_slicer (
    .clk            (clk),
    .gain           (derot_gain),
    .derotated_i    (derotated_i),
    .derotated_q    (derotated_q),
    .ring_inner     (ring_inner),
    .ring_outer     (ring_outer),
    .phase_term     (phase_term),
    .amplitude_term (amplitude_term),
    .power_term     (power_term)
  );

  cpr_lane_sum u_sum (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (block_active[8]),
    .phase_term     (phase_term),
    .amplitude_term (amplitude_term),
    .power_term     (power_term),
    .inn_valid      (inn_valid),
    .inn_phase      (inn_phase),
    .inn_amp        (inn_amp),
    .inn_err        (inn_err)
  );

  // ===== Delay line =====

  cpr_lane_delay u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_data     (derotated_word),
    .ctl_dl_wbank   (ctl_dl_wbank),
    .ctl_dl_waddr   (ctl_dl_waddr),
    .ctl_dl_rbank   (ctl_dl_rbank),
    .ctl_dl_raddr   (ctl_dl_raddr),
    .ctl_dl_re      (ctl_dl_re),
    .ctl_fifo_we    (ctl_fifo_we),
    .ctl_fifo_waddr (ctl_fifo_waddr),
    .ctl_fifo_raddr (ctl_fifo_raddr),
    .out_data       (out_data)
  );

  // ===== Scan =====

  // The chains are stitched after synthesis and replace this tie.
  assign scan_out = '0;

endmodule

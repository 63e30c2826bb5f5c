// ---------------------------------------------------------------------------
// cpr_top.sv
// Top level of the carrier phase and gain tracker
// ---------------------------------------------------------------------------

module cpr_top
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   eq_valid,
  input  logic [BLOCK_W-1:0]     eq_data,
  output logic [PHASE_W-1:0]     eq_phase,
  output logic [DRIFT_W-1:0]     eq_drift,

  output logic                   dm_valid,
  input  logic                   dm_ready,
  output logic [BLOCK_W-1:0]     dm_data,
  output logic [LANES-1:0]       dm_lanes,
  output logic [GAIN_W-1:0]      dm_gain,
  output logic [NOISE_W-1:0]     dm_noise_var,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,
  input  logic                   pwr_sw_good,
  output logic                   pwr_sw_iso,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_W-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_W-1:0]      scan_out
);

  localparam int INN_BITS   = 1 + 2 * INN_W + ERR_W;
  localparam int LANE_CHAIN = TOP_CHAINS + 1;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The synchronized core reset is a synchronous reset everywhere but at
  // the output stage's reset register, which it clears asynchronously.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic ring_sync_rst_n;
  logic ring_core_rst_n;

  cpr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cpr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  cpr_reset_sync u_ring_core_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  localparam int COEF_W     = 18;
  localparam int SCALE_W    = 24;
  localparam int MEASURE_W  = 18;
  localparam int ERR_SUM_W  = ERR_W + 2;

  logic                               rate_half;
  logic                               accept_enable;
  logic                               log_freeze;
  logic [SETTING_W-1:0]               q_phase;
  logic [SETTING_W-1:0]               q_drift;
  logic [SETTING_W-1:0]               q_gain;
  logic [SETTING_W-1:0]               r_floor;
  logic [SETTING_W-1:0]               p_init;
  logic [SETTING_W-1:0]               drift_init;
  logic                               rail_fault;
  logic                               update_hold;

  logic                               tag_valid;
  logic                               tag_rate;
  logic [LANES-1:0]                   sym_valid;
  logic [LANES-1:0]                   sym_rate;
  logic [LANES-1:0][LANE_W-1:0]       sym_data;

  cpr_in_stage u_in_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .accept_enable (accept_enable),
    .rate_half     (rate_half),
    .tag_valid     (tag_valid),
    .tag_rate      (tag_rate),
    .sym_valid     (sym_valid),
    .sym_rate      (sym_rate),
    .sym_data      (sym_data)
  );

  logic [PHASE_W-1:0]                 state_phase;
  logic [DRIFT_W-1:0]                 state_drift;
  logic [GAIN_W-1:0]                  state_gain;
  logic [PHASE_W-1:0]                 next_phase;
  logic [DRIFT_W-1:0]                 next_drift;
  logic [LANES-1:0][PHASE_W-1:0]      st_phase;
  logic [LANES-1:0][STEP_W-1:0]       st_step;
  logic [LANES-1:0][GAIN_W-1:0]       st_gain;

  cpr_bcast u_bcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .next_phase  (next_phase),
    .next_drift  (next_drift),
    .state_phase (state_phase),
    .state_drift (state_drift),
    .state_gain  (state_gain),
    .tag_rate    (tag_rate),
    .eq_phase    (eq_phase),
    .eq_drift    (eq_drift),
    .st_phase    (st_phase),
    .st_step     (st_step),
    .st_gain     (st_gain)
  );

  // Lane outputs after the clamps
  logic [LANES-1:0]                   lane_inn_valid;
  logic [LANES-1:0][INN_W-1:0]        lane_inn_phase;
  logic [LANES-1:0][INN_W-1:0]        lane_inn_amp;
  logic [LANES-1:0][ERR_W-1:0]        lane_inn_err;
  logic [BLOCK_W-1:0]                 lane_data;

  logic [LANES-1:0][SCALE_W-1:0]      phase_scale;
  // verilator lint_off UNUSEDSIGNAL
  logic                               sum_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic                               sum_measured;
  logic [ERR_SUM_W-1:0]               sum_err;
  logic [2:0]                         sum_count;
  logic                               scaled_valid;
  logic                               scaled_measured;
  logic [LANES-1:0]                   scaled_lanes;
  logic signed [POST_INN_W-1:0]       scaled_phase;
  logic signed [MEASURE_W-1:0]        scaled_gain;

  cpr_combiner u_combiner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tag_valid       (tag_valid),
    .inn_valid       (lane_inn_valid),
    .inn_phase       (lane_inn_phase),
    .inn_amp         (lane_inn_amp),
    .inn_err         (lane_inn_err),
    .rail_fault      (rail_fault),
    .phase_scale     (phase_scale),
    .sum_valid       (sum_valid),
    .sum_measured    (sum_measured),
    .sum_err         (sum_err),
    .sum_count       (sum_count),
    .scaled_valid    (scaled_valid),
    .scaled_measured (scaled_measured),
    .scaled_lanes    (scaled_lanes),
    .scaled_phase    (scaled_phase),
    .scaled_gain     (scaled_gain)
  );

  logic [NOISE_W-1:0]                 noise;
  logic [2:0]                         count_held;

  cpr_noise_est u_noise_est (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sum_measured (sum_measured),
    .sum_err      (sum_err),
    .sum_count    (sum_count),
    .rail_fault   (rail_fault),
    .update_hold  (update_hold),
    .noise        (noise),
    .count_held   (count_held)
  );

  logic signed [COEF_W-1:0]           coef_f0;
  logic signed [COEF_W-1:0]           coef_f1;
  logic signed [COEF_W-1:0]           coef_fg;
  logic signed [COEF_W-1:0]           coef_e0;
  logic signed [COEF_W-1:0]           coef_b0;
  logic signed [COEF_W-1:0]           coef_b1;
  logic signed [COEF_W-1:0]           coef_bg;

  cpr_ekf_gain u_ekf_gain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept_enable (accept_enable),
    .q_phase       (q_phase),
    .q_drift       (q_drift),
    .q_gain        (q_gain),
    .r_floor       (r_floor),
    .p_init        (p_init),
    .state_gain    (state_gain),
    .noise         (noise),
    .count_held    (count_held),
    .coef_f0       (coef_f0),
    .coef_f1       (coef_f1),
    .coef_fg       (coef_fg),
    .coef_e0       (coef_e0),
    .coef_b0       (coef_b0),
    .coef_b1       (coef_b1),
    .coef_bg       (coef_bg),
    .phase_scale   (phase_scale)
  );

  logic                               post_valid;
  logic [LANES-1:0]                   post_lanes;
  logic [PHASE_W-1:0]                 post_phase;
  logic [DRIFT_W-1:0]                 post_drift;
  logic [GAIN_W-1:0]                  post_gain;
  logic [NOISE_W-1:0]                 post_noise;
  logic signed [POST_INN_W-1:0]       post_inn_phase;
  logic signed [GAIN_W-1:0]           post_inn_gain;
  logic [GAIN_W-1:0]                  log_gain;
  logic [NOISE_W-1:0]                 log_noise;
  logic                               loop_busy;

  cpr_ekf_state u_ekf_state (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tag_valid       (tag_valid),
    .scaled_valid    (scaled_valid),
    .scaled_measured (scaled_measured),
    .scaled_lanes    (scaled_lanes),
    .scaled_phase    (scaled_phase),
    .scaled_gain     (scaled_gain),
    .noise           (noise),
    .drift_init      (drift_init),
    .rail_fault      (rail_fault),
    .update_hold     (update_hold),
    .coef_f0         (coef_f0),
    .coef_f1         (coef_f1),
    .coef_fg         (coef_fg),
    .coef_e0         (coef_e0),
    .coef_b0         (coef_b0),
    .coef_b1         (coef_b1),
    .coef_bg         (coef_bg),
    .state_phase     (state_phase),
    .state_drift     (state_drift),
    .state_gain      (state_gain),
    .next_phase      (next_phase),
    .next_drift      (next_drift),
    .post_valid      (post_valid),
    .post_lanes      (post_lanes),
    .post_phase      (post_phase),
    .post_drift      (post_drift),
    .post_gain       (post_gain),
    .post_noise      (post_noise),
    .post_inn_phase  (post_inn_phase),
    .post_inn_gain   (post_inn_gain),
    .log_gain        (log_gain),
    .log_noise       (log_noise),
    .loop_busy       (loop_busy)
  );

  // ===========================================================================
  // Ring node
  // ===========================================================================

  logic                   control_write;
  logic                   control_rate_half;
  logic                   sequencer_rate_half;
  logic                   sequencer_transfer;
  logic                   sequencer_transfer_done;
  logic [POWER_W-1:0]     power_state;
  logic                   drop_next;
  logic                   drop_sticky;
  logic                   fault_sticky;
  logic                   clear_fault;
  logic                   log_frozen;
  logic [LOG_ADDR_W-1:0]  log_address;
  logic                   trace_request;
  logic [TRACE_AW-1:0]    trace_address;
  logic                   trace_done;
  logic                   trace_error;
  logic [RING_DATA_W-1:0] trace_data;

  cpr_ring u_ring (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_sync_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .control_write           (control_write),
    .control_rate_half       (control_rate_half),
    .sequencer_rate_half     (sequencer_rate_half),
    .sequencer_transfer      (sequencer_transfer),
    .sequencer_transfer_done (sequencer_transfer_done),
    .power_state             (power_state),
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .ring_core_rst_n         (ring_core_rst_n),
    .rate_half               (rate_half),
    .accept_enable           (accept_enable),
    .log_freeze              (log_freeze),
    .q_phase                 (q_phase),
    .q_drift                 (q_drift),
    .q_gain                  (q_gain),
    .r_floor                 (r_floor),
    .p_init                  (p_init),
    .drift_init              (drift_init),
    .drop_next               (drop_next),
    .drop_sticky             (drop_sticky),
    .fault_sticky            (fault_sticky),
    .clear_fault             (clear_fault),
    .log_frozen              (log_frozen),
    .log_address             (log_address),
    .trace_request           (trace_request),
    .trace_address           (trace_address),
    .trace_done              (trace_done),
    .trace_error             (trace_error),
    .trace_data              (trace_data)
  );

  // ===========================================================================
  // Power control
  // ===========================================================================

  logic drain_busy;
  logic upper_open_next;
  logic rail_fault_next;
  logic upper_iso_n;
  logic upper_clock_enable;
  logic upper_rst_n;

  cpr_pwr_ctrl u_pwr_ctrl (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_sync_rst_n),
    .control_write           (control_write),
    .control_rate_half       (control_rate_half),
    .sequencer_rate_half     (sequencer_rate_half),
    .sequencer_transfer      (sequencer_transfer),
    .sequencer_transfer_done (sequencer_transfer_done),
    .power_state             (power_state),
    .pwr_sw_iso              (pwr_sw_iso),
    .pwr_sw_good             (pwr_sw_good),
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .ring_core_rst_n         (ring_core_rst_n),
    .test_mode               (test_mode),
    .drain_busy              (drain_busy),
    .clear_fault             (clear_fault),
    .upper_open_next         (upper_open_next),
    .rail_fault_next         (rail_fault_next),
    .upper_iso_n             (upper_iso_n),
    .upper_clock_enable      (upper_clock_enable),
    .upper_rst_n             (upper_rst_n),
    .rail_fault              (rail_fault),
    .update_hold             (update_hold),
    .fault_sticky            (fault_sticky)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic                     lane2_clk;
  logic                     lane3_clk;
  logic                     dl_wbank;
  logic [DL_AW-1:0]         dl_waddr;
  logic                     dl_rbank;
  logic [DL_AW-1:0]         dl_raddr;
  logic                     dl_re;
  logic                     fifo_we;
  logic [FIFO_AW-1:0]       fifo_waddr;
  logic [FIFO_AW-1:0]       fifo_raddr;
  logic [INN_BITS-1:0]      inn_raw      [LANES];
  logic [LANE_W-1:0]        data_raw     [LANES];
  logic [LANE_CHAINS-1:0]   scan_raw     [LANES];
  logic [LANE_CHAINS-1:0]   scan_clamped [LANES];

  // The write slot drives pins on the lanes' west edge, so it is kept here
  // in the west column rather than with the read slot in the output stage.
  // Both count every cycle and stay 12 apart: the write slot from the core
  // reset, the read slot from the output stage's reset a cycle later.
  logic [DL_AW:0] write_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      write_slot <= '0;
    else
      write_slot <= write_slot + 1'b1;
  end

  assign dl_wbank = write_slot[0];
  assign dl_waddr = write_slot[DL_AW:1];

  cpr_clock_gate u_lane2_clock_gate (
    .clk         (clk),
    .enable      (upper_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane2_clk)
  );

  cpr_clock_gate u_lane3_clock_gate (
    .clk         (clk),
    .enable      (upper_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane3_clk)
  );

  cpr_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_index     (2'd0),
    .sym_valid      (sym_valid[0]),
    .sym_rate       (sym_rate[0]),
    .sym_data       (sym_data[0]),
    .st_phase       (st_phase[0]),
    .st_step        (st_step[0]),
    .st_gain        (st_gain[0]),
    .ctl_dl_wbank   (dl_wbank),
    .ctl_dl_waddr   (dl_waddr),
    .ctl_dl_rbank   (dl_rbank),
    .ctl_dl_raddr   (dl_raddr),
    .ctl_dl_re      (dl_re),
    .ctl_fifo_we    (fifo_we),
    .ctl_fifo_waddr (fifo_waddr),
    .ctl_fifo_raddr (fifo_raddr),
    .inn_valid      (inn_raw[0][0]),
    .inn_phase      (inn_raw[0][INN_W:1]),
    .inn_amp        (inn_raw[0][2*INN_W:INN_W+1]),
    .inn_err        (inn_raw[0][INN_BITS-1:2*INN_W+1]),
    .out_data       (data_raw[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN+0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_raw[0])
  );

  cpr_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_index     (2'd1),
    .sym_valid      (sym_valid[1]),
    .sym_rate       (sym_rate[1]),
    .sym_data       (sym_data[1]),
    .st_phase       (st_phase[1]),
    .st_step        (st_step[1]),
    .st_gain        (st_gain[1]),
    .ctl_dl_wbank   (dl_wbank),
    .ctl_dl_waddr   (dl_waddr),
    .ctl_dl_rbank   (dl_rbank),
    .ctl_dl_raddr   (dl_raddr),
    .ctl_dl_re      (dl_re),
    .ctl_fifo_we    (fifo_we),
    .ctl_fifo_waddr (fifo_waddr),
    .ctl_fifo_raddr (fifo_raddr),
    .inn_valid      (inn_raw[1][0]),
    .inn_phase      (inn_raw[1][INN_W:1]),
    .inn_amp        (inn_raw[1][2*INN_W:INN_W+1]),
    .inn_err        (inn_raw[1][INN_BITS-1:2*INN_W+1]),
    .out_data       (data_raw[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN+1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_raw[1])
  );

  cpr_lane u_lane2 (
    .clk            (lane2_clk),
    .rst_n          (upper_rst_n),
    .lane_index     (2'd2),
    .sym_valid      (sym_valid[2]),
    .sym_rate       (sym_rate[2]),
    .sym_data       (sym_data[2]),
    .st_phase       (st_phase[2]),
    .st_step        (st_step[2]),
    .st_gain        (st_gain[2]),
    .ctl_dl_wbank   (dl_wbank),
    .ctl_dl_waddr   (dl_waddr),
    .ctl_dl_rbank   (dl_rbank),
    .ctl_dl_raddr   (dl_raddr),
    .ctl_dl_re      (dl_re),
    .ctl_fifo_we    (fifo_we),
    .ctl_fifo_waddr (fifo_waddr),
    .ctl_fifo_raddr (fifo_raddr),
    .inn_valid      (inn_raw[2][0]),
    .inn_phase      (inn_raw[2][INN_W:1]),
    .inn_amp        (inn_raw[2][2*INN_W:INN_W+1]),
    .inn_err        (inn_raw[2][INN_BITS-1:2*INN_W+1]),
    .out_data       (data_raw[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN+2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_raw[2])
  );

  cpr_lane u_lane3 (
    .clk            (lane3_clk),
    .rst_n          (upper_rst_n),
    .lane_index     (2'd3),
    .sym_valid      (sym_valid[3]),
    .sym_rate       (sym_rate[3]),
    .sym_data       (sym_data[3]),
    .st_phase       (st_phase[3]),
    .st_step        (st_step[3]),
    .st_gain        (st_gain[3]),
    .ctl_dl_wbank   (dl_wbank),
    .ctl_dl_waddr   (dl_waddr),
    .ctl_dl_rbank   (dl_rbank),
    .ctl_dl_raddr   (dl_raddr),
    .ctl_dl_re      (dl_re),
    .ctl_fifo_we    (fifo_we),
    .ctl_fifo_waddr (fifo_waddr),
    .ctl_fifo_raddr (fifo_raddr),
    .inn_valid      (inn_raw[3][0]),
    .inn_phase      (inn_raw[3][INN_W:1]),
    .inn_amp        (inn_raw[3][2*INN_W:INN_W+1]),
    .inn_err        (inn_raw[3][INN_BITS-1:2*INN_W+1]),
    .out_data       (data_raw[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN+3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_raw[3])
  );

  // ===========================================================================
  // Clamps
  // ===========================================================================

  logic [INN_BITS-1:0] lane_inn [LANES];
  logic                data_open;
  logic                data_iso_n;

  // The data clamps sit in the east strip and take their enable from a
  // register of the output stage, not from power control.
  assign data_iso_n = data_open | test_mode;

  for (genvar l = 0; l < 2; l++) begin : g_always_on
    assign lane_inn[l]                   = inn_raw[l];
    assign lane_data[l*LANE_W +: LANE_W] = data_raw[l];
    assign scan_clamped[l]               = scan_raw[l];
  end

  for (genvar l = 2; l < LANES; l++) begin : g_switched
    for (genvar b = 0; b < INN_BITS; b++) begin : g_inn_clamp
      cpr_iso_and u_clamp (
        .data_in  (inn_raw[l][b]),
        .iso_n    (upper_iso_n),
        .data_out (lane_inn[l][b])
      );
    end

    for (genvar b = 0; b < LANE_W; b++) begin : g_data_clamp
      cpr_iso_and u_clamp (
        .data_in  (data_raw[l][b]),
        .iso_n    (data_iso_n),
        .data_out (lane_data[l*LANE_W + b])
      );
    end

    for (genvar b = 0; b < LANE_CHAINS; b++) begin : g_scan_clamp
      cpr_iso_and u_clamp (
        .data_in  (scan_raw[l][b]),
        .iso_n    (upper_iso_n),
        .data_out (scan_clamped[l][b])
      );
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_ports
    assign lane_inn_valid[l] = lane_inn[l][0];
    assign lane_inn_phase[l] = lane_inn[l][INN_W:1];
    assign lane_inn_amp[l]   = lane_inn[l][2*INN_W:INN_W+1];
    assign lane_inn_err[l]   = lane_inn[l][INN_BITS-1:2*INN_W+1];
    assign scan_out[LANE_CHAIN+l*LANE_CHAINS +: LANE_CHAINS] = scan_clamped[l];
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[LANE_CHAIN-1:0] = '0;

  // ===========================================================================
  // Output flow
  // ===========================================================================

  logic block_rate;

  cpr_out_stage u_out_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_pin_n       (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tag_valid       (tag_valid),
    .tag_rate        (tag_rate),
    .lane_inn_valid  (lane_inn_valid),
    .lane_data       (lane_data),
    .post_gain       (post_gain),
    .post_noise      (post_noise),
    .loop_busy       (loop_busy),
    .upper_open_next (upper_open_next),
    .rail_fault_next (rail_fault_next),
    .data_open       (data_open),
    .ctl_dl_rbank    (dl_rbank),
    .ctl_dl_raddr    (dl_raddr),
    .ctl_dl_re       (dl_re),
    .ctl_fifo_we     (fifo_we),
    .ctl_fifo_waddr  (fifo_waddr),
    .ctl_fifo_raddr  (fifo_raddr),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_lanes        (dm_lanes),
    .dm_gain         (dm_gain),
    .dm_noise_var    (dm_noise_var),
    .block_rate      (block_rate),
    .drain_busy      (drain_busy),
    .drop_next       (drop_next)
  );

  // In every cycle after the first edge at which the core reset is
  // released, when the output stage has left its own reset as well, the
  // read slot runs exactly 12 behind the write slot.
  // At 13 the read would meet the write on one single-port bank in every
  // cycle, and the write would take the port (design review R4-2). The
  // check waits for a reset seen at a clock edge, since nothing is known
  // before. Test mode releases both slots together, and carries no traffic.
`ifndef SYNTHESIS
  localparam int SLOT_LAG = LAG + 3;

  logic           core_reset_seen;
  logic [DL_AW:0] slot_distance;

  // A checker's flag, known from the start, so it is no always_ff
  initial core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n)
      core_reset_seen <= 1'b1;
  end

  assign slot_distance = write_slot - {dl_raddr, dl_rbank};

  a_slot_distance : assert property (
    @(posedge clk) disable iff (!core_rst_n || !core_reset_seen || test_mode)
    $past(core_rst_n) |-> slot_distance == (DL_AW + 1)'(SLOT_LAG)
  ) else $error("delay-line read slot %0d behind the write slot, not %0d", slot_distance, SLOT_LAG);
`endif

  // ===========================================================================
  // History
  // ===========================================================================

  cpr_history u_history (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .post_valid     (post_valid),
    .post_lanes     (post_lanes),
    .post_phase     (post_phase),
    .post_drift     (post_drift),
    .post_gain      (log_gain),
    .post_noise     (log_noise),
    .post_inn_phase (post_inn_phase),
    .post_inn_gain  (post_inn_gain),
    .block_rate     (block_rate),
    .log_freeze     (log_freeze),
    .drop_sticky    (drop_sticky),
    .fault_sticky   (fault_sticky),
    .log_frozen     (log_frozen),
    .log_address    (log_address),
    .trace_request  (trace_request),
    .trace_address  (trace_address),
    .trace_done     (trace_done),
    .trace_error    (trace_error),
    .trace_data     (trace_data)
  );

endmodule

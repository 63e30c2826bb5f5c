// ---------------------------------------------------------------------------
// cpr_tb_test_mode.sv
// Reset values of cpr_top with test mode held
// ---------------------------------------------------------------------------

module cpr_tb_test_mode;

  import cpr_pkg::*;

  // ===== Interface figures =====
  localparam int  CORE_RESET_LOW  = 16;
  localparam int  RING_RESET_LOW  = 4;
  localparam int  LOAD_LIMIT_RING = 24;
  localparam real RING_PERIOD_NS  = 10.0;

  // ===== Bench sizes =====
  localparam int  RESET_SETTLE      = 2;
  localparam int  RESET_RING_CYCLES = 2 * RING_RESET_LOW;
  localparam int  CHECK_RING_CYCLES = LOAD_LIMIT_RING + 16;
  localparam int  MAX_REPORTED      = 20;
  localparam real WATCHDOG_NS       = 5000.0;

  // ===== Ports =====
  // Every input holds its value from time 0, ahead of any process. The
  // switched rail must be on during test, so pwr_sw_good is 1 throughout.
  logic                   clk            = 1'b0;
  logic                   rst_n          = 1'b0;
  logic                   eq_valid       = 1'b0;
  logic [BLOCK_W-1:0]     eq_data        = '0;
  logic [PHASE_W-1:0]     eq_phase;
  logic [DRIFT_W-1:0]     eq_drift;
  logic                   dm_valid;
  logic                   dm_ready       = 1'b1;
  logic [BLOCK_W-1:0]     dm_data;
  logic [LANES-1:0]       dm_lanes;
  logic [GAIN_W-1:0]      dm_gain;
  logic [NOISE_W-1:0]     dm_noise_var;
  logic                   ring_clk       = 1'b0;
  logic                   ring_rst_n     = 1'b0;
  logic                   ring_in_valid  = 1'b0;
  logic [RING_W-1:0]      ring_in_data   = '0;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   pwr_sw_good    = 1'b1;
  logic                   pwr_sw_iso;
  logic                   scan_en        = 1'b0;
  logic                   test_mode      = 1'b1;
  logic [SCAN_W-1:0]      scan_in        = '0;
  logic [SCAN_W-1:0]      scan_out;

  cpr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (eq_valid),
    .eq_data        (eq_data),
    .eq_phase       (eq_phase),
    .eq_drift       (eq_drift),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dm_lanes       (dm_lanes),
    .dm_gain        (dm_gain),
    .dm_noise_var   (dm_noise_var),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_sw_good    (pwr_sw_good),
    .pwr_sw_iso     (pwr_sw_iso),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===== Clocks =====
  real    clk_period_ns = 0.851;
  longint clk_high_ps   = 425;
  longint clk_low_ps    = 426;
  longint ring_half_ps  = 5000;

  initial begin : core_clock
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.851;
    period_ps   = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // The ring clock starts a fifth of a nanosecond late, clear of the first
  // edges of clk.
  initial begin : ring_clock
    ring_half_ps = $rtoi(RING_PERIOD_NS * 500.0 + 0.5);
    #200ps;
    forever begin
      #(ring_half_ps * 1ps) ring_clk = 1'b1;
      #(ring_half_ps * 1ps) ring_clk = 1'b0;
    end
  end

  // ===== Checks =====
  logic   clk_checks_on       = 1'b0;
  logic   ring_checks_on      = 1'b0;
  longint clk_cycle           = 0;
  longint ring_cycle          = 0;
  longint clk_checked         = 0;
  longint ring_checked        = 0;
  int     mismatches          = 0;
  int     released_mismatches = 0;
  string  first_mismatch      = "";
  string  phase_name          = "reset";

  function automatic void mismatch(input string reason);
    mismatches = mismatches + 1;
    if (rst_n)
      released_mismatches = released_mismatches + 1;
    if (mismatches == 1)
      first_mismatch = reason;
    if (mismatches <= MAX_REPORTED)
      $display("ERROR %0.3f ns, %s, clk cycle %0d: %s", $realtime, phase_name, clk_cycle, reason);
  endfunction

  function automatic logic [LANES-1:0] data_lanes(input logic [BLOCK_W-1:0] data);
    for (int l = 0; l < LANES; l++)
      data_lanes[l] = data[l*LANE_W +: LANE_W] !== '0;
  endfunction

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Outputs are read at the falling edge, half a period after they change.
  always @(negedge clk) begin
    if (clk_checks_on) begin
      clk_checked = clk_checked + 1;
      if (dm_valid !== 1'b0)
        mismatch($sformatf("dm_valid %b, reset value 0", dm_valid));
      if (dm_lanes !== '0)
        mismatch($sformatf("dm_lanes %b, reset value 0000", dm_lanes));
      if (dm_data !== '0)
        mismatch($sformatf("dm_data not 0 in lanes %b, reset value 0", data_lanes(dm_data)));
      if (eq_phase !== '0)
        mismatch($sformatf("eq_phase %h, reset value 00000", eq_phase));
      if (eq_drift !== '0)
        mismatch($sformatf("eq_drift %h, reset value 00000", eq_drift));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      ring_checked = ring_checked + 1;
      if (ring_out_valid !== 1'b0)
        mismatch($sformatf("ring_out_valid %b, reset value 0", ring_out_valid));
      if (pwr_sw_iso !== 1'b1)
        mismatch($sformatf("pwr_sw_iso %b, reset value 1", pwr_sw_iso));
    end
  end

  // ===== Sequence =====
  initial begin : stimulus
    #1ps;
    $display("test mode: clk %0.3f ns, ring_clk %0.3f ns", clk_period_ns, RING_PERIOD_NS);

    // Reset values from the first edges of each clock
    repeat (RESET_SETTLE) @(negedge clk);
    clk_checks_on = 1'b1;
    repeat (RESET_SETTLE) @(negedge ring_clk);
    ring_checks_on = 1'b1;

    // Both resets held past their minimum lengths. They are released at a
    // falling edge of clk just after one of ring_clk, which keeps the release
    // clear of the rising edges of both clocks.
    while (ring_cycle < RESET_RING_CYCLES || clk_cycle < 2 * CORE_RESET_LOW)
      @(negedge ring_clk);
    @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    phase_name = "released";
    $display("resets released after %0d clk and %0d ring_clk cycles", clk_cycle, ring_cycle);

    // Idle past the reload of the settings
    repeat (CHECK_RING_CYCLES) @(negedge ring_clk);
    @(posedge clk);
    clk_checks_on  = 1'b0;
    ring_checks_on = 1'b0;
    finish_bench();
  end

  task automatic finish_bench();
    $display("checked %0d clk and %0d ring_clk cycles", clk_checked, ring_checked);
    if (clk_checked < CHECK_RING_CYCLES || ring_checked < CHECK_RING_CYCLES)
      mismatch("too few cycles checked");
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches, %0d after the release, first: %s",
               mismatches, released_mismatches, first_mismatch);
      $error("reset values not held in test mode");
    end
    $finish;
  endtask

  // ===== Watchdog =====
  initial begin : watchdog
    #(WATCHDOG_NS * 1ns);
    mismatch($sformatf("watchdog expired at %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

endmodule

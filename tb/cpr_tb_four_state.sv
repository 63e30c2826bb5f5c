// ---------------------------------------------------------------------------
// cpr_tb_four_state.sv
// Four-state checks around the testbench
// ---------------------------------------------------------------------------

module cpr_tb_four_state;

  import cpr_pkg::*;

  // ===== Interface figures =====
  localparam int CORE_RESET_LOW = 16;
  localparam int RING_RESET_LOW = 4;
  localparam int KNOWN_AFTER    = 5;

  // ===== Bench sizes =====
  localparam int LANE2_CHAIN    = TOP_CHAINS + 1 + 2 * LANE_CHAINS;
  localparam int UPPER_CHAINS   = 2 * LANE_CHAINS;
  localparam int UPPER_LANES    = 2 * LANE_W;
  localparam int SHOWN_REPORTS  = 3;

  cpr_tb bench ();

  // ===== Run state =====
  logic   lanes_unknown;
  logic   clamps_open;
  logic   skip_core_reset;
  logic   skip_ring_reset;
  int     reports [string];
  longint core_edges;
  longint ring_edges;
  longint edges_since_dip;

  initial begin
    lanes_unknown = $test$plusargs("lanes_unknown");
    clamps_open = $test$plusargs("clamps_open");
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ring_reset = $test$plusargs("skip_ring_reset");
    core_edges = 0;
    ring_edges = 0;
    edges_since_dip = -1;

    // Bad inputs
    if (lanes_unknown) begin
      $display("note: lanes 2 and 3 drive unknown values with the rail up");
    end
    if (clamps_open) begin
      $display("note: test_mode holds the clamps of lanes 2 and 3 open");
      force bench.test_mode = 1'b1;
    end
    if (skip_core_reset) begin
      $display("note: rst_n is never asserted");
      force bench.rst_n = 1'b1;
    end
    if (skip_ring_reset) begin
      $display("note: ring_rst_n is never asserted");
      force bench.ring_rst_n = 1'b1;
    end
  end

  // Only the first few failures of each check reach the bench, which
  // prints a limited number of errors, so that one check failing in every
  // cycle cannot hide the others.
  function automatic void report(input string check, input string reason);
    if (!reports.exists(check)) begin
      reports[check] = 0;
    end
    reports[check] = reports[check] + 1;
    if (reports[check] <= SHOWN_REPORTS) begin
      bench.fail(reason);
    end
  endfunction

  // ===== Switched rail =====
  // The board holds pwr_sw_good at 0 whenever VDD_SW may be out of range,
  // so every output of u_lane2 and u_lane3 is forced to X while it is 0.
  // This covers the rail being off at half rate and a fall with the rail
  // up, which is a rail fault.
  task automatic lanes_unpowered();
    force bench.dut.u_lane2.inn_valid = 'x;
    force bench.dut.u_lane2.inn_phase = 'x;
    force bench.dut.u_lane2.inn_amp   = 'x;
    force bench.dut.u_lane2.inn_err   = 'x;
    force bench.dut.u_lane2.out_data  = 'x;
    force bench.dut.u_lane2.scan_out  = 'x;
    force bench.dut.u_lane3.inn_valid = 'x;
    force bench.dut.u_lane3.inn_phase = 'x;
    force bench.dut.u_lane3.inn_amp   = 'x;
    force bench.dut.u_lane3.inn_err   = 'x;
    force bench.dut.u_lane3.out_data  = 'x;
    force bench.dut.u_lane3.scan_out  = 'x;
  endtask

  task automatic lanes_powered();
    release bench.dut.u_lane2.inn_valid;
    release bench.dut.u_lane2.inn_phase;
    release bench.dut.u_lane2.inn_amp;
    release bench.dut.u_lane2.inn_err;
    release bench.dut.u_lane2.out_data;
    release bench.dut.u_lane2.scan_out;
    release bench.dut.u_lane3.inn_valid;
    release bench.dut.u_lane3.inn_phase;
    release bench.dut.u_lane3.inn_amp;
    release bench.dut.u_lane3.inn_err;
    release bench.dut.u_lane3.out_data;
    release bench.dut.u_lane3.scan_out;
  endtask

  initial begin : rail
    lanes_unpowered();
    forever begin
      @(bench.pwr_sw_good);
      if (bench.pwr_sw_good === 1'b1 && !lanes_unknown) begin
        lanes_powered();
      end else begin
        lanes_unpowered();
      end
    end
  end

  // Lanes 2 and 3 of dm_data may be unknown up to the fifth rising edge
  // of clk after a fall of pwr_sw_good with the rail up.
  always @(posedge bench.dip_active) begin
    edges_since_dip = 0;
  end

  // ===== Core outputs =====
  // Checks start once rst_n, asserted from power-up, has been low for its
  // minimum length. Samples are taken at the falling edge, as in the bench.
  always @(posedge bench.clk) begin
    core_edges <= core_edges + 1;
    if (edges_since_dip >= 0) begin
      edges_since_dip <= edges_since_dip + 1;
    end
  end

  always @(negedge bench.clk) begin
    if (core_edges >= CORE_RESET_LOW && !bench.finished) begin
      check_core(core_edges == CORE_RESET_LOW);
    end
  end

  function automatic void check_core(input logic first);
    logic [BLOCK_W-1:0] known;
    logic [BLOCK_W-1:0] absent;

    if ($isunknown({bench.dm_valid, bench.dm_lanes, bench.eq_phase, bench.eq_drift})) begin
      report("core known", $sformatf("core outputs unknown: dm_valid %b dm_lanes %b eq_phase %h eq_drift %h",
                                     bench.dm_valid, bench.dm_lanes, bench.eq_phase, bench.eq_drift));
      return;
    end

    if (first && (bench.dm_valid !== 1'b0 || bench.eq_phase !== '0 || bench.eq_drift !== '0)) begin
      report("core reset", $sformatf("core outputs not at reset values: dm_valid %b eq_phase %h eq_drift %h",
                                     bench.dm_valid, bench.eq_phase, bench.eq_drift));
    end

    // Demapper data
    known = '1;
    if (edges_since_dip >= 0 && edges_since_dip < KNOWN_AFTER) begin
      known[BLOCK_W-1 -: UPPER_LANES] = '0;
    end
    absent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bench.dm_lanes[lane]) begin
        absent[lane * LANE_W +: LANE_W] = '1;
      end
    end
    if ((bench.dm_data & absent & known) !== '0) begin
      report("absent lanes", $sformatf("dm_data not 0 in lanes absent from dm_lanes %b", bench.dm_lanes));
    end
    if (bench.dm_valid && $isunknown({bench.dm_data & known, bench.dm_gain, bench.dm_noise_var})) begin
      report("demapper data", "dm_data, dm_gain or dm_noise_var unknown with dm_valid");
    end

    // The clamps are closed whenever pwr_sw_iso is 1
    if (bench.pwr_sw_iso === 1'b1 && bench.scan_out[LANE2_CHAIN +: UPPER_CHAINS] !== '0) begin
      report("scan", $sformatf("scan_out of lanes 2 and 3 is %b with pwr_sw_iso at 1",
                               bench.scan_out[LANE2_CHAIN +: UPPER_CHAINS]));
    end
  endfunction

  // ===== Ring outputs =====
  always @(posedge bench.ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  always @(negedge bench.ring_clk) begin
    if (ring_edges >= RING_RESET_LOW && !bench.finished) begin
      check_ring(ring_edges == RING_RESET_LOW);
    end
  end

  function automatic void check_ring(input logic first);
    if ($isunknown({bench.ring_out_valid, bench.pwr_sw_iso})) begin
      report("ring known", $sformatf("ring outputs unknown: ring_out_valid %b pwr_sw_iso %b",
                                     bench.ring_out_valid, bench.pwr_sw_iso));
      return;
    end

    if (first && (bench.ring_out_valid !== 1'b0 || bench.pwr_sw_iso !== 1'b1)) begin
      report("ring reset", $sformatf("ring outputs not at reset values: ring_out_valid %b pwr_sw_iso %b",
                                     bench.ring_out_valid, bench.pwr_sw_iso));
    end

    if (bench.ring_out_valid && $isunknown(bench.ring_out_data)) begin
      report("ring data", "ring_out_data unknown with ring_out_valid");
    end
  endfunction

endmodule

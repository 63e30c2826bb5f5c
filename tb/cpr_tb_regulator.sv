// ---------------------------------------------------------------------------
// cpr_tb_regulator.sv
// Board regulator of the switched rail
// ---------------------------------------------------------------------------

module cpr_tb_regulator (
  input  logic        ring_clk,
  input  logic        pwr_sw_iso,
  input  logic [15:0] off_delay,
  input  logic [15:0] on_delay,
  input  logic        dip_request,
  input  logic        fall_request,
  input  logic [15:0] dip_length,
  output logic        pwr_sw_good,
  output logic        rail_on,
  output logic        dip_active,
  output longint      good_rise_period,
  output longint      iso_fall_period
);

  // ===== Rail state =====
  longint period;
  int     iso_count;
  int     ramp_count;
  int     level_count;
  int     dip_count;
  logic   iso_seen;
  logic   dip_seen;
  logic   good_level;
  logic   ring_dip;
  int     falls_started;
  int     falls_ended;
  int     fall_count;
  logic   falling;

  assign falling     = falls_started != falls_ended;
  assign pwr_sw_good = good_level & !falling;
  assign dip_active  = ring_dip | falling;

  // The rail starts off, as the ring reset value of pwr_sw_iso permits.
  initial begin
    period           = 0;
    iso_count        = 0;
    ramp_count       = 0;
    level_count      = 3;
    dip_count        = 0;
    iso_seen         = 1'b1;
    dip_seen         = 1'b0;
    good_level       = 1'b0;
    rail_on          = 1'b0;
    ring_dip         = 1'b0;
    falls_started    = 0;
    falls_ended      = 0;
    fall_count       = 0;
    good_rise_period = -1;
    iso_fall_period  = -1;
  end

  // Changes are made on the falling edge, away from the sampling edge.
  always @(negedge ring_clk) begin
    period <= period + 1;

    if (iso_seen && pwr_sw_iso === 1'b0) begin
      iso_fall_period <= period;
    end
    iso_seen <= (pwr_sw_iso !== 1'b0);

    // Turn-off, only while pwr_sw_iso is 1
    if (pwr_sw_iso === 1'b1) begin
      iso_count <= iso_count + 1;
    end else begin
      iso_count <= 0;
    end

    // Fault injection, a fall of pwr_sw_good with the rail still up
    if (dip_request && !dip_seen && !dip_active && good_level) begin
      ring_dip    <= 1'b1;
      dip_count   <= (dip_length < 3) ? 3 : int'(dip_length);
      good_level  <= 1'b0;
      level_count <= 0;
    end else if (ring_dip) begin
      if (dip_count > 1) begin
        dip_count <= dip_count - 1;
      end else begin
        ring_dip   <= 1'b0;
        good_level <= rail_on;
        if (rail_on) begin
          good_rise_period <= period;
        end
        level_count <= 0;
      end
    end else if (rail_on && pwr_sw_iso === 1'b1 && iso_count >= int'(off_delay)) begin
      if (good_level && level_count >= 3) begin
        good_level <= 1'b0;
        level_count <= 0;
      end else if (!good_level && level_count >= 1) begin
        rail_on <= 1'b0;
        ramp_count <= 0;
      end else begin
        level_count <= level_count + 1;
      end
    end else if (pwr_sw_iso === 1'b0 && !rail_on) begin
      if (ramp_count >= int'(on_delay)) begin
        rail_on <= 1'b1;
        level_count <= 0;
      end else begin
        ramp_count <= ramp_count + 1;
      end
    end else if (rail_on && !good_level && level_count >= 3) begin
      good_level <= 1'b1;
      good_rise_period <= period;
      level_count <= 0;
    end else begin
      level_count <= level_count + 1;
    end
    dip_seen <= dip_request;

    // End of a fall placed by the testbench
    if (falling) begin
      if (fall_count + 1 >= ((dip_length < 3) ? 3 : int'(dip_length))) begin
        falls_ended      <= falls_started;
        fall_count       <= 0;
        good_rise_period <= period;
      end else begin
        fall_count <= fall_count + 1;
      end
    end
  end

  // A fall requested with fall_request happens at once rather than on a
  // ring_clk edge, so the testbench can place it in a chosen clk cycle.
  // The board may change pwr_sw_good at any time.
  always @(posedge fall_request) begin
    if (pwr_sw_good === 1'b1 && rail_on) begin
      falls_started = falls_started + 1;
    end
  end

endmodule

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

  // The rail starts off, as the ring reset value of pwr_sw_iso permits.
  initial begin
    period           = 0;
    iso_count        = 0;
    ramp_count       = 0;
    level_count      = 3;
    dip_count        = 0;
    iso_seen         = 1'b1;
    dip_seen         = 1'b0;
    pwr_sw_good      = 1'b0;
    rail_on          = 1'b0;
    dip_active       = 1'b0;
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
    if (dip_request && !dip_seen && !dip_active && pwr_sw_good) begin
      dip_active  <= 1'b1;
      dip_count   <= (dip_length < 3) ? 3 : int'(dip_length);
      pwr_sw_good <= 1'b0;
      level_count <= 0;
    end else if (dip_active) begin
      if (dip_count > 1) begin
        dip_count <= dip_count - 1;
      end else begin
        dip_active  <= 1'b0;
        pwr_sw_good <= rail_on;
        if (rail_on) begin
          good_rise_period <= period;
        end
        level_count <= 0;
      end
    end else if (rail_on && pwr_sw_iso === 1'b1 && iso_count >= int'(off_delay)) begin
      if (pwr_sw_good && level_count >= 3) begin
        pwr_sw_good <= 1'b0;
        level_count <= 0;
      end else if (!pwr_sw_good && level_count >= 1) begin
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
    end else if (rail_on && !pwr_sw_good && level_count >= 3) begin
      pwr_sw_good <= 1'b1;
      good_rise_period <= period;
      level_count <= 0;
    end else begin
      level_count <= level_count + 1;
    end
    dip_seen <= dip_request;
  end

endmodule

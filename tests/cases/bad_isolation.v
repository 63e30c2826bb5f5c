// ---------------------------------------------------------------------------
// bad_isolation.v
// Hand-made netlist with unclamped switched-lane outputs
// ---------------------------------------------------------------------------

module cpr_top (clk, iso_n, data_out, flag_out);
  input clk;
  input iso_n;
  output data_out;
  output flag_out;
  wire lane_valid;
  wire lane_data;
  wire lane_flag;
  wire buffered;
  wire register_out;
  cpr_lane u_lane2 (
    .clk(clk),
    .inn_valid(lane_valid),
    .out_data({ lane_data }),
    .scan_out(lane_flag)
  );
  BUFx2_ASAP7_75t_R repair_buffer (
    .A(lane_data),
    .Y(buffered)
  );
  AND2x2_ASAP7_75t_R \g_switched[2].u_clamp.u_cell  (
    .A(buffered),
    .B(iso_n),
    .Y(data_out)
  );
  DFFHQNx1_ASAP7_75t_R latch_valid (
    .CLK(clk),
    .D(lane_valid),
    .QN(register_out)
  );
  assign flag_out = lane_flag;
endmodule

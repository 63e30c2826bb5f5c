// ---------------------------------------------------------------------------
// cpr_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ---------------------------------------------------------------------------

module cpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  // Scan controls the reset from its pin, so test mode bypasses the stages.
  // The select is a kit cell: built from gates, it gained a redundant term
  // through which the pin reached the core around the stages in mission
  // mode, where test_mode is 0.
  logic mission_mode;

  assign mission_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (mission_mode),
    .B2 (release_stages[1]),
    .Y  (rst_out_n)
  );

endmodule

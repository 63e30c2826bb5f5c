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
  assign rst_out_n = test_mode ? rst_in_n : release_stages[1];

endmodule

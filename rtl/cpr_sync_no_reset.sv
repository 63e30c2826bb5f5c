// ---------------------------------------------------------------------------
// cpr_sync_no_reset.sv
// Two-flop synchronizer without reset
// ---------------------------------------------------------------------------

// Status copies that must hold their source through a reset of their own
// domain take this form.
module cpr_sync_no_reset (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out    <= first_stage;
  end

endmodule

// ---------------------------------------------------------------------------
// cpr_sync.sv
// Two-flop synchronizers for one level signal
// ---------------------------------------------------------------------------

module cpr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule

// ===========================================================================
// Without reset
// ===========================================================================

// Status copies that must hold the source through a reset of their own
// domain take this form.
// verilator lint_off DECLFILENAME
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
// verilator lint_on DECLFILENAME

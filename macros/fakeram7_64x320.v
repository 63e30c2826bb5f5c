// ---------------------------------------------------------------------------
// fakeram7_64x320.v
// Behavioural model of the 64x320 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_64x320 (
  output reg  [319:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [319:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [319:0] memory [0:63];

  // A read in the same cycle as a write to its word returns the old data.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule

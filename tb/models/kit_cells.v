// ---------------------------------------------------------------------------
// kit_cells.v
// Simulation models of the kit cells in the RTL
// ---------------------------------------------------------------------------

// verilator lint_off DECLFILENAME
// verilator lint_off LATCH

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  // Transparent while the clock is low, so the enable cannot glitch GCLK.
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule

module AO22x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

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

  // Words written since power-up. The delay line reads a word only after
  // it has written it, so a read of any other word is an error of the
  // controls, whatever the read data then feeds. Reads are checked from
  // the sixteenth rising edge on, the least length of the core reset,
  // because the controls may hold their power-up state until the reset
  // has passed the top's reset registers. The plusarg
  // +sram_reads_unchecked turns the check off for runs that drive the
  // controls with other data, such as scan shift.
  localparam RESET_EDGES = 16;

  reg [63:0] written;
  integer    edges;
  reg        unchecked;

  initial begin
    written   = 64'b0;
    edges     = 0;
    unchecked = $test$plusargs("sram_reads_unchecked");
  end

  // A read in the same cycle as a write to its word returns the old data.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in]  <= wd_in;
        written[addr_in] <= 1'b1;
      end else if (!unchecked && edges >= RESET_EDGES && written[addr_in] === 1'b0) begin
        $error("fakeram7_64x320 %m: read of word %0d, never written", addr_in);
      end
      rd_out <= memory[addr_in];
    end
    if (edges < RESET_EDGES)
      edges <= edges + 1;
  end

endmodule

// ---------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of pseudo-random patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic [SCAN_W-1:0] scan_in;
  wire  [SCAN_W-1:0] scan_out;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // One maximal-length LFSR per chain, each from its own seed, so that two
  // crossed chains cannot match each other's pattern.
  logic pattern [CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = lfsr_step(state);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int    failed;
    int    start;
    string port_in;
    string port_out;
    logic  expected;
    logic  observed;

    clk     = 1'b0;
    scan_in = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end

    // Inputs change while the clock is low, and outputs are read just
    // before it falls, well clear of the rising edge.
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_IN[chain]] = pattern[chain][cycle];
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        start = cycle - CHAIN_FLOPS[chain] + 1;
        if (start < 0)
          continue;
        expected = pattern[chain][start] ^ CHAIN_INVERT[chain][0];
        observed = scan_out[CHAIN_OUT[chain]];
        compared[chain]++;
        if (observed !== expected) begin
          if ($isunknown(observed))
            unknown[chain]++;
          else
            mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
      end

      #(PERIOD_NS / 4) clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // ===========================================================================
    // Report
    // ===========================================================================

    failed = 0;
    $display("chain  scan in       scan out      region     flops  inversions  compared  wrong  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || unknown[chain] > 0 || compared[chain] <= CYCLES / 2)
        failed++;
      port_in  = $sformatf("scan_in[%0d]", CHAIN_IN[chain]);
      port_out = $sformatf("scan_out[%0d]", CHAIN_OUT[chain]);
      $display("%5d  %s%s%s%s%s%s%6d  %10d  %8d  %5d  %7d  %s",
               chain, port_in, spaces(14 - port_in.len()), port_out, spaces(14 - port_out.len()),
               CHAIN_REGION[chain], spaces(10 - CHAIN_REGION[chain].len()),
               CHAIN_FLOPS[chain], CHAIN_INVERSIONS[chain], compared[chain], mismatches[chain],
               unknown[chain], (mismatches[chain] > 0 || unknown[chain] > 0) ? "FAIL" : "pass");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad[chain] >= 0)
        $display("ERROR chain from scan_in[%0d] differs first in cycle %0d of %0d",
                 CHAIN_IN[chain], first_bad[chain], CYCLES);
    end

    if (failed > 0) begin
      $error("%0d of %0d chains failed the shift", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  function automatic string spaces(input int count);
    string text = "";
    for (int index = 0; index < count; index++)
      text = {text, " "};
    return text;
  endfunction

endmodule

// ---------------------------------------------------------------------------
// cpr_reset_bypass.sv
// Test-mode select of a reset, a kit cell behind a wrapper
// ---------------------------------------------------------------------------

module cpr_reset_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic release_n,
  output logic rst_out_n
);

  // In test mode the reset comes from the pin, else from the register that
  // releases it. The select is a kit cell, which the layout flow keeps by
  // its name (u_cell): built from gates, such a select gained a redundant
  // term through which the pin reached the registers in mission mode.
  logic mission_mode;

  assign mission_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (mission_mode),
    .B2 (release_n),
    .Y  (rst_out_n)
  );

endmodule

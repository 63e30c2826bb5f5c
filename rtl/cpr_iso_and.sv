// ---------------------------------------------------------------------------
// cpr_iso_and.sv
// Isolation clamp to 0 on a switched-lane output
// ---------------------------------------------------------------------------

module cpr_iso_and (
  input  logic data_in,
  input  logic iso_n,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (data_in),
    .B (iso_n),
    .Y (data_out)
  );

endmodule

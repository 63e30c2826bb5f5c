// ---------------------------------------------------------------------------
// cpr_sram_256x64.sv
// Single-port 256-word history SRAM wrapper
// ---------------------------------------------------------------------------

module cpr_sram_256x64
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write_enable,
  input  logic [HIST_AW-1:0] address,
  input  logic [HIST_W-1:0]  write_data,
  output logic [HIST_W-1:0]  read_data
);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule

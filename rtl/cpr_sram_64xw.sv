// ---------------------------------------------------------------------------
// cpr_sram_64xw.sv
// Single-port 64-word delay-line SRAM wrapper
// ---------------------------------------------------------------------------

module cpr_sram_64xw
  import cpr_pkg::*;
#(
  parameter int WIDTH = LANE_W
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write_enable,
  input  logic [DL_AW-1:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // The 256-bit macro is the kit's and the 320-bit one is generated from
  // it. Any other width must add its generated view here, or the read data
  // stays undriven.
  if (WIDTH == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end else if (WIDTH == 320) begin : g_macro
    fakeram7_64x320 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule

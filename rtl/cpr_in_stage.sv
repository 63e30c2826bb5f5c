// ---------------------------------------------------------------------------
// cpr_in_stage.sv
// West input registers and lane symbol fan-out
// ---------------------------------------------------------------------------

module cpr_in_stage
  import cpr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           eq_valid,
  input  logic [BLOCK_W-1:0]             eq_data,

  input  logic                           accept_enable,
  input  logic                           rate_half,

  output logic                           tag_valid,
  output logic                           tag_rate,

  output logic [LANES-1:0]               sym_valid,
  output logic [LANES-1:0]               sym_rate,
  output logic [LANES-1:0][LANE_W-1:0]   sym_data
);

  // ===== West input registers =====

  // Nothing stands in front of these registers, because the equalizer
  // leaves only about 270 ps of the cycle. accept_enable is registered
  // beside the block, so that a block is accepted and tagged by the
  // settings of its own port cycle.
  logic               west_valid;
  logic               west_accept;
  logic               west_rate;
  logic [BLOCK_W-1:0] west_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid  <= 1'b0;
      west_accept <= 1'b0;
      west_rate   <= 1'b0;
    end else begin
      west_valid  <= eq_valid;
      west_accept <= accept_enable;
      west_rate   <= rate_half;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= eq_data;
  end

  // ===== Block tag =====

  assign tag_valid = west_valid & west_accept;
  assign tag_rate  = west_rate;

  // ===== Lane fan-out =====

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= '0;
      sym_rate  <= '0;
    end else begin
      sym_valid <= {LANES{tag_valid}};
      sym_rate  <= {LANES{west_rate}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sym_data[lane] <= west_data[lane * LANE_W +: LANE_W];
    end
  end

endmodule

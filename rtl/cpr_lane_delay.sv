// ---------------------------------------------------------------------------
// cpr_lane_delay.sv
// Delay-line banks, output FIFO and output register
// ---------------------------------------------------------------------------

module cpr_lane_delay
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANE_W-1:0]  write_data,
  input  logic               ctl_dl_wbank,
  input  logic [DL_AW-1:0]   ctl_dl_waddr,
  input  logic               ctl_dl_rbank,
  input  logic [DL_AW-1:0]   ctl_dl_raddr,
  input  logic               ctl_dl_re,
  input  logic               ctl_fifo_we,
  input  logic [FIFO_AW-1:0] ctl_fifo_waddr,
  input  logic [FIFO_AW-1:0] ctl_fifo_raddr,
  output logic [LANE_W-1:0]  out_data
);

  localparam int WRITE_STAGES = 4;

  // ===== Write address alignment =====

  // The bank and word of a block follow it to the derotation stage. They are
  // reset so that the always-written bank never sees an unknown enable.
  logic             write_bank    [WRITE_STAGES];
  logic [DL_AW-1:0] write_address [WRITE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WRITE_STAGES; s++) begin
        write_bank[s]    <= 1'b0;
        write_address[s] <= '0;
      end
    end else begin
      write_bank[0]    <= ctl_dl_wbank;
      write_address[0] <= ctl_dl_waddr;
      for (int s = 1; s < WRITE_STAGES; s++) begin
        write_bank[s]    <= write_bank[s - 1];
        write_address[s] <= write_address[s - 1];
      end
    end
  end

  // ===== Read controls =====

  logic             read_enable;
  logic             read_bank;
  logic [DL_AW-1:0] read_address;
  logic             output_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable <= 1'b0;
    else
      read_enable <= ctl_dl_re;
  end

  always_ff @(posedge clk) begin
    read_bank    <= ctl_dl_rbank;
    read_address <= ctl_dl_raddr;
    output_bank  <= read_bank;
  end

  // ===== Banks =====

  // Both banks are single-port. The top keeps the write and the read on
  // opposite banks, and the write takes the port if they ever meet.
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [DL_AW-1:0]  bank_address [2];
  logic [LANE_W-1:0] bank_data    [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign bank_write[b]   = write_bank[WRITE_STAGES - 1] == 1'(b);
    assign bank_enable[b]  = bank_write[b] | (read_enable & (read_bank == 1'(b)));
    assign bank_address[b] = bank_write[b] ? write_address[WRITE_STAGES - 1] : read_address;
  end

  cpr_sram_64xw u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  cpr_sram_64xw u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  // ===== Output FIFO =====

  logic                 fifo_write;
  logic [FIFO_AW-1:0]   fifo_write_address;
  logic [FIFO_AW-1:0]   fifo_read_address;
  logic [LANE_W-1:0]    fifo [FIFO_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_write <= 1'b0;
    else
      fifo_write <= ctl_fifo_we;
  end

  always_ff @(posedge clk) begin
    fifo_write_address <= ctl_fifo_waddr;
    fifo_read_address  <= ctl_fifo_raddr;
  end

  always_ff @(posedge clk) begin
    if (fifo_write)
      fifo[fifo_write_address] <= output_bank ? bank_data[1] : bank_data[0];
  end

  always_ff @(posedge clk)
    out_data <= fifo[fifo_read_address];

endmodule

// ---------------------------------------------------------------------------
// cpr_history.sv
// State and innovation log with trace readout
// ---------------------------------------------------------------------------

module cpr_history
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   post_valid,
  input  logic [LANES-1:0]       post_lanes,
  input  logic [PHASE_W-1:0]     post_phase,
  input  logic [DRIFT_W-1:0]     post_drift,
  input  logic [GAIN_W-1:0]      post_gain,
  input  logic [NOISE_W-1:0]     post_noise,
  input  logic [POST_INN_W-1:0]  post_inn_phase,
  input  logic [GAIN_W-1:0]      post_inn_gain,
  input  logic                   block_rate,

  input  logic                   log_freeze,
  input  logic                   drop_sticky,
  input  logic                   fault_sticky,
  output logic                   log_frozen,
  output logic [LOG_ADDR_W-1:0]  log_address,

  input  logic                   trace_request,
  input  logic [TRACE_AW-1:0]    trace_address,
  output logic                   trace_done,
  output logic                   trace_error,
  output logic [RING_DATA_W-1:0] trace_data
);

  localparam int WORDS = HIST_W / RING_DATA_W;

  // ===========================================================================
  // Log pointer
  // ===========================================================================

  logic               frozen;
  logic               log_write;
  logic [HIST_AW-1:0] next_entry;
  logic               wrapped;

  assign frozen    = log_freeze | drop_sticky | fault_sticky;
  assign log_write = post_valid & !frozen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_entry <= '0;
      wrapped    <= 1'b0;
      log_frozen <= 1'b0;
    end else begin
      log_frozen <= frozen;
      if (log_write) begin
        next_entry <= next_entry + 1'b1;
        if (next_entry == '1)
          wrapped <= 1'b1;
      end
    end
  end

  assign log_address = {wrapped, next_entry - 1'b1};

  // ===========================================================================
  // SRAM inputs
  // ===========================================================================

  // Trace reads are served only while frozen, and logging writes only while
  // not, so the single port never sees both in one cycle.
  logic               trace_read;
  logic               sram_enable;
  logic               sram_write;
  logic [HIST_AW-1:0] sram_address;
  logic [HIST_W-1:0]  state_word;
  logic [HIST_W-1:0]  innovation_word;

  assign trace_read = trace_request & frozen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= log_write | trace_read;
      sram_write  <= log_write;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_read)
      sram_address <= trace_address[TRACE_AW-1:3];
    else
      sram_address <= next_entry;
    state_word      <= HIST_W'({block_rate, post_lanes, post_gain, post_drift, post_phase});
    innovation_word <= HIST_W'({post_noise, post_inn_gain, post_inn_phase});
  end

  logic [HIST_W-1:0] state_read;
  logic [HIST_W-1:0] innovation_read;

  cpr_sram_256x64 u_state_log (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (state_word),
    .read_data    (state_read)
  );

  cpr_sram_256x64 u_innovation_log (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (innovation_word),
    .read_data    (innovation_read)
  );

  // ===========================================================================
  // Trace readout
  // ===========================================================================

  logic                       read_pending;
  logic                       read_ready;
  logic                       read_memory;
  logic [$clog2(WORDS)-1:0]   read_word;
  logic [HIST_W-1:0]          read_entry;

  assign read_entry = read_memory ? innovation_read : state_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_ready   <= 1'b0;
      trace_done   <= 1'b0;
      trace_error  <= 1'b0;
      trace_data   <= '0;
      read_memory  <= 1'b0;
      read_word    <= '0;
    end else begin
      read_pending <= trace_read;
      read_ready   <= read_pending;
      trace_done   <= read_ready | (trace_request & !frozen);
      trace_error  <= trace_request & !frozen;
      if (trace_read) begin
        read_memory <= trace_address[2];
        read_word   <= trace_address[1:0];
      end
      if (read_ready)
        trace_data <= read_entry[read_word*RING_DATA_W +: RING_DATA_W];
    end
  end

endmodule

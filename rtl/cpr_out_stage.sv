// ---------------------------------------------------------------------------
// cpr_out_stage.sv
// Delay-line and FIFO control, port buffer and drops
// ---------------------------------------------------------------------------

module cpr_out_stage
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_pin_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   tag_valid,
  input  logic                   tag_rate,
  input  logic [LANES-1:0]       lane_inn_valid,
  input  logic [BLOCK_W-1:0]     lane_data,
  input  logic [GAIN_W-1:0]      post_gain,
  input  logic [NOISE_W-1:0]     post_noise,
  input  logic                   loop_busy,
  input  logic                   upper_open_next,
  input  logic                   rail_fault_next,
  output logic                   data_open,

  output logic                   ctl_dl_rbank,
  output logic [DL_AW-1:0]       ctl_dl_raddr,
  output logic                   ctl_dl_re,
  output logic                   ctl_fifo_we,
  output logic [FIFO_AW-1:0]     ctl_fifo_waddr,
  output logic [FIFO_AW-1:0]     ctl_fifo_raddr,

  output logic                   dm_valid,
  input  logic                   dm_ready,
  output logic [BLOCK_W-1:0]     dm_data,
  output logic [LANES-1:0]       dm_lanes,
  output logic [GAIN_W-1:0]      dm_gain,
  output logic [NOISE_W-1:0]     dm_noise_var,

  output logic                   block_rate,
  output logic                   drain_busy,
  output logic                   drop_next
);

  localparam int LANES_TAG   = 10;
  localparam int QUEUE_TAG   = 13;
  localparam int POST_TAG    = 15;
  localparam int READ_OFFSET = LAG + 3;
  localparam int READ_RESET  = READ_OFFSET - 1;
  localparam int SLOT_W      = DL_AW + 1;
  localparam int POINTER_W   = FIFO_AW + 1;

  // ===========================================================================
  // Stage reset
  // ===========================================================================

  // rst_n is the synchronized core reset from the west column. One register
  // here, cleared by it asynchronously, releases the stage's own reset one
  // clock after it, so that the registers below take their reset from the
  // east strip and not across the die. Its input is already synchronous to
  // clk, so it is no synchronizer, and it stays a kit flop with clear and
  // off the scan chains, as the synchronizers' stages do. drain_busy, which
  // the ring samples, stays on rst_n (specification, section 5.1.1).
  logic stage_release;
  logic stage_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_release <= 1'b0;
    else
      stage_release <= 1'b1;
  end

  // Test mode bypasses the register as it bypasses the reset synchronizers,
  // by a kit select behind a wrapper that the flow keeps (KEEP_CELLS), so
  // that scan drives the stage's reset from the pin. The select takes the
  // pin itself, which rst_n equals in test mode, so that no path from the
  // west column's synchronizer reaches the stage's registers through it
  // when the flow times test_mode free.
  cpr_reset_bypass u_reset_bypass (
    .test_mode (test_mode),
    .pin_rst_n (rst_pin_n),
    .release_n (stage_release),
    .rst_out_n (stage_rst_n)
  );

  // ===========================================================================
  // Power control copies
  // ===========================================================================

  // Same next values as the registers in power control, so every copy
  // holds the same value in every cycle. The data clamps take their own.
  logic upper_open;
  logic rail_fault;

  always_ff @(posedge clk) begin
    upper_open <= upper_open_next;
    rail_fault <= rail_fault_next;
    data_open  <= upper_open_next;
  end

  // ===========================================================================
  // Delay-line read slot
  // ===========================================================================

  // The read slot runs 12 behind the write slot of the top, because a lane
  // writes a block 4 cycles after its ports and reads 1 cycle after them.
  // The write slot leaves reset with rst_n and this one a cycle later, so
  // it starts one step further on, at -11, to stay 12 behind.
  logic [SLOT_W-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      read_slot <= SLOT_W'(-READ_RESET);
    else
      read_slot <= read_slot + 1'b1;
  end

  assign ctl_dl_rbank = read_slot[0];
  assign ctl_dl_raddr = read_slot[SLOT_W-1:1];

  // ===========================================================================
  // Block tags
  // ===========================================================================

  // Index k holds the tag of the block that is in loop cycle c + k.
  logic [QUEUE_TAG:1]  valid_tag;
  logic [POST_TAG:1]   rate_tag;
  logic [LANES-1:0]    lanes_tag [LANES_TAG:QUEUE_TAG];
  logic [LANES-1:0]    upper_mask;

  assign upper_mask = {{2{upper_open}}, 2'b11};

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      valid_tag <= '0;
      rate_tag  <= '0;
      ctl_dl_re <= 1'b0;
      for (int k = LANES_TAG; k <= QUEUE_TAG; k++)
        lanes_tag[k] <= '0;
    end else begin
      valid_tag <= {valid_tag[QUEUE_TAG-1:1], tag_valid};
      rate_tag  <= {rate_tag[POST_TAG-1:1], tag_rate};
      ctl_dl_re <= valid_tag[QUEUE_TAG-1];
      lanes_tag[LANES_TAG] <= lane_inn_valid & upper_mask;
      for (int k = LANES_TAG + 1; k <= QUEUE_TAG; k++)
        lanes_tag[k] <= lanes_tag[k - 1] & upper_mask;
    end
  end

  assign block_rate = rate_tag[POST_TAG];

  // ===========================================================================
  // FIFO pointers and drops
  // ===========================================================================

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] commit_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] occupancy;
  logic                 accept;
  logic                 block_write;
  logic                 block_drop;

  assign occupancy   = write_pointer - commit_pointer;
  assign block_drop  = valid_tag[QUEUE_TAG] & occupancy[FIFO_AW] & !accept;
  assign block_write = valid_tag[QUEUE_TAG] & !block_drop;

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      write_pointer  <= '0;
      ctl_fifo_we    <= 1'b0;
      ctl_fifo_waddr <= '0;
    end else begin
      ctl_fifo_we    <= block_write;
      ctl_fifo_waddr <= write_pointer[FIFO_AW-1:0];
      if (block_write)
        write_pointer <= write_pointer + 1'b1;
    end
  end

  // The drop counter is kept by the ring node in the west column. It
  // registers this tag once more, so the count changes with post_.
  logic [POST_TAG:QUEUE_TAG+1] write_tag;
  logic [FIFO_AW-1:0]          write_entry [QUEUE_TAG+1:POST_TAG];

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      drop_next <= 1'b0;
      write_tag <= '0;
    end else begin
      drop_next <= block_drop;
      write_tag <= {write_tag[POST_TAG-1:QUEUE_TAG+1], block_write};
    end
  end

  always_ff @(posedge clk) begin
    write_entry[QUEUE_TAG+1] <= write_pointer[FIFO_AW-1:0];
    for (int k = QUEUE_TAG + 2; k <= POST_TAG; k++)
      write_entry[k] <= write_entry[k - 1];
  end

  // ===========================================================================
  // Gain and variance queue
  // ===========================================================================

  logic [LANES-1:0]   queue_lanes [FIFO_DEPTH];
  logic [GAIN_W-1:0]  queue_gain  [FIFO_DEPTH];
  logic [NOISE_W-1:0] queue_noise [FIFO_DEPTH];

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      for (int e = 0; e < FIFO_DEPTH; e++)
        queue_lanes[e] <= '0;
    end else begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (block_write & (write_pointer[FIFO_AW-1:0] == FIFO_AW'(e)))
          queue_lanes[e] <= lanes_tag[QUEUE_TAG] & upper_mask;
        else
          queue_lanes[e] <= queue_lanes[e] & upper_mask;
      end
    end
  end

  // Gain and variance leave the EKF two cycles after the FIFO write is
  // decided. The earliest read of the entry comes two cycles after that.
  always_ff @(posedge clk) begin
    if (write_tag[POST_TAG]) begin
      queue_gain[write_entry[POST_TAG]]  <= post_gain;
      queue_noise[write_entry[POST_TAG]] <= post_noise;
    end
  end

  // ===========================================================================
  // FIFO reads
  // ===========================================================================

  // Reads run ahead of the commit pointer. A block that finds the skid entry
  // full is refused, and the reads behind it are cancelled and repeated, so
  // dm_ready never has to reach the lanes in the same cycle.
  logic                 read_valid_1;
  logic                 read_valid_2;
  logic                 read_valid_3;
  logic [FIFO_AW-1:0]   read_entry_2;
  logic [FIFO_AW-1:0]   read_entry_3;
  logic                 skid_valid;
  logic                 refuse;
  logic                 issue;

  assign accept = read_valid_3 & !skid_valid;
  assign refuse = read_valid_3 & skid_valid;
  assign issue  = (read_pointer != write_pointer) & !skid_valid & !refuse;

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      commit_pointer <= '0;
      read_pointer   <= '0;
      read_valid_1   <= 1'b0;
      read_valid_2   <= 1'b0;
      read_valid_3   <= 1'b0;
      ctl_fifo_raddr <= '0;
      read_entry_2   <= '0;
      read_entry_3   <= '0;
    end else begin
      if (accept)
        commit_pointer <= commit_pointer + 1'b1;
      if (refuse)
        read_pointer <= commit_pointer;
      else if (issue)
        read_pointer <= read_pointer + 1'b1;
      read_valid_1   <= issue;
      read_valid_2   <= read_valid_1 & !refuse;
      read_valid_3   <= read_valid_2 & !refuse;
      ctl_fifo_raddr <= read_pointer[FIFO_AW-1:0];
      read_entry_2   <= ctl_fifo_raddr;
      read_entry_3   <= read_entry_2;
    end
  end

  logic [LANES-1:0]   arrive_lanes;
  logic [GAIN_W-1:0]  arrive_gain;
  logic [NOISE_W-1:0] arrive_noise;

  assign arrive_lanes = queue_lanes[read_entry_3] & upper_mask;
  assign arrive_gain  = queue_gain[read_entry_3];
  assign arrive_noise = queue_noise[read_entry_3];

  // ===========================================================================
  // Port buffer
  // ===========================================================================

  logic                main_load;
  logic [LANES-1:0]    main_lanes;
  logic [LANES-1:0]    skid_lanes;
  logic [LANES-1:0]    fault_mask;
  logic [LANES:0]      main_clock;
  logic [LANES:0]      skid_clock;
  logic [BLOCK_W-1:0]  main_data;
  logic [BLOCK_W-1:0]  skid_data;
  logic [GAIN_W-1:0]   skid_gain;
  logic [NOISE_W-1:0]  skid_noise;

  assign main_load  = !dm_valid | dm_ready;
  assign fault_mask = {{2{!rail_fault}}, 2'b11};

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      dm_valid   <= 1'b0;
      skid_valid <= 1'b0;
      main_lanes <= '0;
      skid_lanes <= '0;
    end else begin
      if (main_load) begin
        dm_valid   <= skid_valid | accept;
        main_lanes <= (skid_valid ? skid_lanes : arrive_lanes) & fault_mask;
      end else begin
        main_lanes <= main_lanes & fault_mask;
      end
      skid_valid <= skid_valid ? !dm_ready : (accept & dm_valid & !dm_ready);
      if (!skid_valid)
        skid_lanes <= arrive_lanes & fault_mask;
      else
        skid_lanes <= skid_lanes & fault_mask;
    end
  end

  // The wide registers load through clock gates, one per lane and one for
  // gain and variance, so that dm_ready drives only a few gate enables.
  for (genvar g = 0; g <= LANES; g++) begin : g_gate
    cpr_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clock[g])
    );

    cpr_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (!skid_valid),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[g])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_buffer
    always_ff @(posedge skid_clock[l])
      skid_data[l*LANE_W +: LANE_W] <= lane_data[l*LANE_W +: LANE_W];

    always_ff @(posedge main_clock[l]) begin
      if (skid_valid)
        main_data[l*LANE_W +: LANE_W] <= skid_data[l*LANE_W +: LANE_W];
      else
        main_data[l*LANE_W +: LANE_W] <= lane_data[l*LANE_W +: LANE_W];
    end

    assign dm_data[l*LANE_W +: LANE_W] = main_data[l*LANE_W +: LANE_W] & {LANE_W{main_lanes[l]}};
  end

  always_ff @(posedge skid_clock[LANES]) begin
    skid_gain  <= arrive_gain;
    skid_noise <= arrive_noise;
  end

  always_ff @(posedge main_clock[LANES]) begin
    dm_gain      <= skid_valid ? skid_gain : arrive_gain;
    dm_noise_var <= skid_valid ? skid_noise : arrive_noise;
  end

  assign dm_lanes = main_lanes;

  // ===========================================================================
  // Drain status
  // ===========================================================================

  // The loop flag covers the blocks behind the west input registers only,
  // so a block in those registers counts here at either rate. The flag
  // stays on rst_n: on the stage reset it would fall one edge later, and
  // the power sequencer could leave its drain wait a ring cycle later.
  logic full_rate_in_flight;

  assign full_rate_in_flight = |(valid_tag & ~rate_tag[QUEUE_TAG:1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_busy <= 1'b1;
    else
      drain_busy <= tag_valid | loop_busy | full_rate_in_flight | (write_pointer != commit_pointer);
  end

  // Nothing is in flight in the cycle after a core reset, so the flag falls
  // at the first edge at which rst_n is 1 (design review R4-4).
`ifndef SYNTHESIS
  logic reset_at_edge;

  // A checker's flag, known from the start, so it is no always_ff
  initial reset_at_edge = 1'b0;

  always @(posedge clk)
    reset_at_edge <= !rst_n;

  a_drain_release : assert property (
    @(posedge clk) disable iff (test_mode)
    rst_n && reset_at_edge |=> !drain_busy
  ) else $error("drain_busy did not fall at the first edge after the core reset");
`endif

endmodule

// ---------------------------------------------------------------------------
// cpr_pwr_ctrl.sv
// Power sequencer and switched-lane controls
// ---------------------------------------------------------------------------

module cpr_pwr_ctrl
  import cpr_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               control_write,
  input  logic               control_rate_half,
  output logic               sequencer_rate_half,
  output logic               sequencer_transfer,
  input  logic               sequencer_transfer_done,
  output logic [POWER_W-1:0] power_state,
  output logic               pwr_sw_iso,
  input  logic               pwr_sw_good,

  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               ring_core_rst_n,
  input  logic               test_mode,
  input  logic               drain_busy,
  input  logic               clear_fault,
  output logic               upper_open_next,
  output logic               rail_fault_next,
  output logic               upper_iso_n,
  output logic               upper_clock_enable,
  output logic               upper_rst_n,
  output logic               rail_fault,
  output logic               update_hold,
  output logic               fault_sticky
);

  localparam int GOOD_WAIT   = 4096;
  localparam int SETTLE_WAIT = 3;
  localparam int WAIT_W      = $clog2(GOOD_WAIT);

  // ===========================================================================
  // Core status into ring_clk
  // ===========================================================================

  logic good_seen;
  logic fault_seen;
  logic busy_seen;

  // These copies take no reset, so that they hold the rail and the core's
  // state through a ring reset and POWER.good is true from the first
  // request that the node takes.
  cpr_sync_no_reset u_good_ring_sync (
    .clk      (ring_clk),
    .data_in  (pwr_sw_good),
    .data_out (good_seen)
  );

  cpr_sync_no_reset u_fault_ring_sync (
    .clk      (ring_clk),
    .data_in  (rail_fault),
    .data_out (fault_seen)
  );

  cpr_sync_no_reset u_busy_ring_sync (
    .clk      (ring_clk),
    .data_in  (drain_busy),
    .data_out (busy_seen)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [3:0] {
    STATE_FULL,
    STATE_HALF,
    STATE_FAULT,
    STATE_DOWN_TRANSFER,
    STATE_DOWN_SETTLE,
    STATE_DOWN_DRAIN,
    STATE_DOWN_CLAMP,
    STATE_DOWN_CLOCK,
    STATE_DOWN_RESET,
    STATE_DOWN_ISO,
    STATE_UP_ISO,
    STATE_UP_WAIT,
    STATE_UP_CLOCK,
    STATE_UP_RESET,
    STATE_UP_CLAMP,
    STATE_UP_TRANSFER
  } state_t;

  state_t                          state;
  logic                            start_pending;
  logic                            clamp_request;
  logic                            clock_request;
  logic                            release_request;
  logic [WAIT_W-1:0]               wait_count;
  logic                            transfer_outstanding;
  logic                            idle;
  logic                            ready;
  logic                            start;
  logic                            interrupt;

  // A sequence waits to start while the transfer of an interrupted one is
  // in flight, so that it never takes that completion as its own, and in
  // the fault state until the cleared latch is seen.
  assign idle  = (state == STATE_FULL) | (state == STATE_HALF) | (state == STATE_FAULT);
  assign ready = idle & !transfer_outstanding & !((state == STATE_FAULT) & fault_seen);
  assign start = ready & start_pending & (control_rate_half | (state != STATE_FULL));

  // A fault latched as the clamp request falls is seen two ring edges
  // later, so the steps that close the clamps also watch it.
  always_comb begin
    case (state)
      STATE_DOWN_TRANSFER,
      STATE_DOWN_SETTLE,
      STATE_DOWN_DRAIN,
      STATE_DOWN_CLAMP,
      STATE_DOWN_CLOCK,
      STATE_DOWN_RESET,
      STATE_DOWN_ISO,
      STATE_UP_TRANSFER: interrupt = fault_seen;
      default:           interrupt = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state                <= STATE_HALF;
      start_pending        <= 1'b0;
      pwr_sw_iso           <= 1'b1;
      clamp_request        <= 1'b0;
      clock_request        <= 1'b0;
      release_request      <= 1'b0;
      sequencer_rate_half  <= 1'b1;
      sequencer_transfer   <= 1'b0;
      transfer_outstanding <= 1'b0;
      wait_count           <= '0;
    end else begin
      sequencer_transfer   <= 1'b0;
      transfer_outstanding <= (transfer_outstanding & !sequencer_transfer_done) | sequencer_transfer;

      if (control_write)
        start_pending <= 1'b1;
      else if (ready & start_pending & !start)
        start_pending <= 1'b0;

      // Rail fault during a sequence
      // A write pending from before is dropped, and one applied at this
      // edge is kept, as at the entry from full rate.
      if (interrupt) begin
        state           <= STATE_FAULT;
        start_pending   <= control_write;
        clamp_request   <= 1'b0;
        clock_request   <= 1'b0;
        release_request <= 1'b0;
      end else begin
        case (state)

          // Idle
          STATE_FULL,
          STATE_HALF,
          STATE_FAULT: begin
            if (start) begin
              start_pending <= control_write;
              if (control_rate_half) begin
                state               <= STATE_DOWN_TRANSFER;
                sequencer_rate_half <= 1'b1;
                sequencer_transfer  <= 1'b1;
              end else begin
                state <= STATE_UP_ISO;
              end
            end else if ((state == STATE_FULL) & fault_seen) begin
              state           <= STATE_FAULT;
              clamp_request   <= 1'b0;
              clock_request   <= 1'b0;
              release_request <= 1'b0;
            end
          end

          // To half rate
          STATE_DOWN_TRANSFER: begin
            wait_count <= '0;
            if (sequencer_transfer_done)
              state <= STATE_DOWN_SETTLE;
          end
          STATE_DOWN_SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == WAIT_W'(SETTLE_WAIT - 1))
              state <= STATE_DOWN_DRAIN;
          end
          STATE_DOWN_DRAIN: begin
            if (!busy_seen)
              state <= STATE_DOWN_CLAMP;
          end
          STATE_DOWN_CLAMP: begin
            clamp_request <= 1'b0;
            state         <= STATE_DOWN_CLOCK;
          end
          STATE_DOWN_CLOCK: begin
            clock_request <= 1'b0;
            state         <= STATE_DOWN_RESET;
          end
          STATE_DOWN_RESET: begin
            release_request <= 1'b0;
            state           <= STATE_DOWN_ISO;
          end
          STATE_DOWN_ISO: begin
            pwr_sw_iso <= 1'b1;
            state      <= STATE_HALF;
          end

          // To full rate
          STATE_UP_ISO: begin
            pwr_sw_iso <= 1'b0;
            wait_count <= '0;
            state      <= STATE_UP_WAIT;
          end
          STATE_UP_WAIT: begin
            if (!good_seen)
              wait_count <= '0;
            else if (wait_count == WAIT_W'(GOOD_WAIT - 1))
              state <= STATE_UP_CLOCK;
            else
              wait_count <= wait_count + 1'b1;
          end
          STATE_UP_CLOCK: begin
            clock_request <= 1'b1;
            state         <= STATE_UP_RESET;
          end
          STATE_UP_RESET: begin
            release_request <= 1'b1;
            state           <= STATE_UP_CLAMP;
          end
          STATE_UP_CLAMP: begin
            wait_count <= '0;
            if (good_seen) begin
              clamp_request       <= 1'b1;
              sequencer_rate_half <= 1'b0;
              sequencer_transfer  <= 1'b1;
              state               <= STATE_UP_TRANSFER;
            end else begin
              clock_request   <= 1'b0;
              release_request <= 1'b0;
              state           <= STATE_UP_WAIT;
            end
          end
          default: begin
            if (sequencer_transfer_done)
              state <= STATE_FULL;
          end

        endcase
      end
    end
  end

  always_comb begin
    power_state    = '0;
    power_state[0] = pwr_sw_iso;
    power_state[1] = good_seen;
    power_state[2] = clamp_request;
    power_state[3] = clock_request;
    power_state[4] = release_request;
    power_state[5] = !idle | start_pending;
    power_state[6] = state == STATE_FAULT;
    power_state[7] = sequencer_rate_half;
  end

  // ===========================================================================
  // Ring requests into clk
  // ===========================================================================

  logic clamp_seen;
  logic clock_seen;
  logic release_seen;
  logic good_core;

  cpr_sync u_clamp_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (clamp_request),
    .data_out (clamp_seen)
  );

  cpr_sync u_clock_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (clock_request),
    .data_out (clock_seen)
  );

  cpr_sync u_release_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (release_request),
    .data_out (release_seen)
  );

  // The latch holds until the ring's copy of it is seen back in clk, so a
  // fault latched as the clamps close always reaches the sequencer.
  logic fault_ack;

  cpr_sync u_fault_ack_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (fault_seen),
    .data_out (fault_ack)
  );

  // The rail is watched in clk directly, because a path through the ring
  // would let unknown innovations reach the state before the clamps close.
  cpr_sync u_good_core_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (pwr_sw_good),
    .data_out (good_core)
  );

  // ===========================================================================
  // Lane controls and rail fault
  // ===========================================================================

  logic fault_start;
  logic upper_open;
  logic clamp_open;

  assign fault_start     = clamp_seen & !good_core & !rail_fault;
  assign rail_fault_next = ring_core_rst_n & ((clamp_seen & (rail_fault | !good_core)) |
                                               (rail_fault & !fault_ack));
  assign upper_open_next = ring_core_rst_n & clamp_seen & good_core & !rail_fault;
  assign update_hold     = upper_open & !good_core;
  assign upper_iso_n     = clamp_open | test_mode;

  // The latch ignores the core reset. It clears only once the ring has
  // withdrawn its clamp request and has seen the latch, so lanes return
  // through the full sequence.
  // The next values carry the ring reset, because the output stage keeps
  // its own copies of both registers in the east strip. The clamps of the
  // west column take a copy of the clamps-open register apart from the one
  // that the datapath masks use, to keep each net short.
  always_ff @(posedge clk) begin
    rail_fault <= rail_fault_next;
    upper_open <= upper_open_next;
    clamp_open <= upper_open_next;
  end

  always_ff @(posedge clk) begin
    if (!ring_core_rst_n)
      upper_clock_enable <= 1'b0;
    else
      upper_clock_enable <= clock_seen & !rail_fault & !fault_start;
  end

  always_ff @(posedge clk)
    upper_rst_n <= core_rst_n & release_seen & !rail_fault & !fault_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      fault_sticky <= 1'b0;
    else if (fault_start)
      fault_sticky <= 1'b1;
    else if (clear_fault)
      fault_sticky <= 1'b0;
  end

endmodule

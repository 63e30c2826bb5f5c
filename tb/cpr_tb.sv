// ---------------------------------------------------------------------------
// cpr_tb.sv
// Self-checking top-level testbench of cpr_top
// ---------------------------------------------------------------------------

module cpr_tb;

  import cpr_pkg::*;

  // ===== Case files =====
  localparam int STIM_DEPTH    = 4096;
  localparam int EXPECT_DEPTH  = 'hB000;
  localparam int SCHEDULE_BASE = 'h0000;
  localparam int STATE_BASE    = 'h2000;
  localparam int OUTPUT_BASE   = 'h6000;
  localparam int LOG_BASE      = 'hA000;
  localparam int FORMAT        = 2;

  localparam logic [7:0] OP_HEADER   = 8'h01;
  localparam logic [7:0] OP_SETTINGS = 8'h02;
  localparam logic [7:0] OP_SEGMENT  = 8'h03;
  localparam logic [7:0] OP_BLOCKS   = 8'h10;
  localparam logic [7:0] OP_IDLE     = 8'h11;
  localparam logic [7:0] OP_RATE     = 8'h20;
  localparam logic [7:0] OP_MARK     = 8'h30;
  localparam logic [7:0] OP_LOOSE    = 8'h31;
  localparam logic [7:0] OP_END      = 8'h3F;

  localparam int MARK_STEP         = 1;
  localparam int MARK_CORE_RESET   = 2;
  localparam int MARK_RING_RESET   = 3;
  localparam int MARK_RAIL_DIP     = 4;
  localparam int MARK_FREEZE       = 5;
  localparam int MARK_BOTH_RESET   = 6;
  localparam int MARK_STREAM_RESET = 7;
  localparam int MARK_PRESET       = 8;
  localparam int MARK_RING_KEEP    = 9;

  // ===== Interface figures =====
  localparam int CORE_RESET_LOW  = 16;
  localparam int RING_RESET_LOW  = 4;
  localparam int LOAD_LIMIT_RING = 24;
  localparam int ACCESS_LIMIT    = 32;
  localparam int UP_WAIT_RING    = 4096;
  localparam int FAULT_FOLLOW    = 6;
  localparam int FIFO_ENTRIES    = 8;
  localparam int KNOWN_AFTER     = 5;
  localparam int PRESET_LSB      = 16;
  localparam int PRESET_SHOWN    = 2;
  localparam int FIRST_TAKEN     = 3;

  localparam logic [15:0] POWER_HALF = 16'h0081;
  localparam logic [15:0] POWER_FULL = 16'h001E;

  // ===== Bench sizes =====
  localparam int SENT_DEPTH   = 8192;
  localparam int RING_DEPTH   = 256;
  localparam int EVENT_DEPTH  = 64;
  localparam int MAX_ERRORS   = 20;
  localparam int NO_RESPONSE  = 4;
  localparam int DRAIN_HELD   = 6;
  localparam int CLOSE_READS  = 12;

  // Falls before the clamps close, from the first offset to the last
  localparam int CLOSE_ROUNDS   = 4;
  localparam int CLOSE_FIRST_PS = 300;
  localparam int CLOSE_LAST_PS  = 1400;

  // ===== Ports =====
  logic                   clk;
  logic                   rst_n;
  logic                   eq_valid;
  logic [BLOCK_W-1:0]     eq_data;
  logic [PHASE_W-1:0]     eq_phase;
  logic [DRIFT_W-1:0]     eq_drift;
  logic                   dm_valid;
  logic                   dm_ready;
  logic [BLOCK_W-1:0]     dm_data;
  logic [LANES-1:0]       dm_lanes;
  logic [GAIN_W-1:0]      dm_gain;
  logic [NOISE_W-1:0]     dm_noise_var;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic [RING_W-1:0]      ring_in_data;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   pwr_sw_good;
  logic                   pwr_sw_iso;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_W-1:0]      scan_in;
  logic [SCAN_W-1:0]      scan_out;

  cpr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (eq_valid),
    .eq_data        (eq_data),
    .eq_phase       (eq_phase),
    .eq_drift       (eq_drift),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dm_lanes       (dm_lanes),
    .dm_gain        (dm_gain),
    .dm_noise_var   (dm_noise_var),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_sw_good    (pwr_sw_good),
    .pwr_sw_iso     (pwr_sw_iso),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===== Board regulator =====
  logic [15:0] rail_off_delay;
  logic [15:0] rail_on_delay;
  logic        dip_request;
  logic        fall_request;
  logic [15:0] dip_length;
  logic        rail_on;
  logic        dip_active;
  longint      good_rise_period;
  longint      iso_fall_period;

  cpr_tb_regulator regulator (
    .ring_clk         (ring_clk),
    .pwr_sw_iso       (pwr_sw_iso),
    .off_delay        (rail_off_delay),
    .on_delay         (rail_on_delay),
    .dip_request      (dip_request),
    .fall_request     (fall_request),
    .dip_length       (dip_length),
    .pwr_sw_good      (pwr_sw_good),
    .rail_on          (rail_on),
    .dip_active       (dip_active),
    .good_rise_period (good_rise_period),
    .iso_fall_period  (iso_fall_period)
  );

  // ===== Run state =====
  string  test_name;
  string  cases_dir;
  int     seed;
  int     errors;
  string  first_error;
  logic   finished;
  logic   clocks_running;
  real    clk_period_ns;
  int     clk_period_ps;
  int     ring_quarters;
  int     ring_shift;
  int     phase_period;
  int     kappa;
  longint watchdog_cycles;
  longint cycle;
  longint ring_period_count;
  logic   checks_on;

  logic [255:0]       expect_memory [0:EXPECT_DEPTH-1];
  logic [BLOCK_W-1:0] stim_memory   [0:STIM_DEPTH-1];
  int                 sine_table    [0:256];

  // ===== Blocks sent =====
  logic [BLOCK_W-1:0] sent_data      [0:SENT_DEPTH-1];
  logic               sent_half      [0:SENT_DEPTH-1];
  logic [PHASE_W-1:0] sent_phase     [0:SENT_DEPTH-1];
  logic [DRIFT_W-1:0] sent_drift     [0:SENT_DEPTH-1];
  longint             sent_cycle     [0:SENT_DEPTH-1];
  longint             sent_delivered [0:SENT_DEPTH-1];
  logic               sent_dropped   [0:SENT_DEPTH-1];
  int                 sent_stim      [0:SENT_DEPTH-1];
  logic               sent_exact     [0:SENT_DEPTH-1];
  logic               sent_early     [0:SENT_DEPTH-1];
  int                 stim_to_record [0:STIM_DEPTH-1];
  int                 stim_to_sent   [0:STIM_DEPTH-1];
  int                 sent_count;
  logic               entry_pending;
  int                 entry_index;
  logic               early_stream;
  int                 stream_first;
  longint             stream_release;

  // Port edges of a streamed reset
  logic               stream_edges_on;
  logic               stream_edges_last;
  logic               stream_reset_before;
  int                 stream_edges;
  int                 stream_reset_edges;
  int                 stream_idle_edges;
  logic               first_out_pending;
  longint             first_out_offset;
  logic [LANES-1:0]   first_out_lanes;

  // ===== Output checks =====
  logic   exact;
  logic   drops_allowed;
  int     out_pointer;
  int     out_end;
  int     drops_counted;
  int     loose_next;
  int     cleared_while_held;
  longint first_exact_delivery;
  int     window_symbols;
  longint window_start;
  longint window_end;
  int     minimum_latency;
  logic   watch_upper_lanes;
  logic   upper_lanes_gone;
  longint ring_reset_cycle;
  logic   expect_lanes_on;
  logic [LANES-1:0] expected_lanes;
  logic   no_output_expected;
  logic   zero_state_expected;
  longint fault_cycle;

  int                 port_transfers;
  longint             last_transfer_cycle;
  longint             last_transfer_ring;
  logic               held_valid;
  logic [BLOCK_W-1:0] held_data;
  logic [LANES-1:0]   held_lanes;
  logic [GAIN_W-1:0]  held_gain;
  logic [NOISE_W-1:0] held_noise;
  logic               ready_now;

  // ===== Schedule engine =====
  typedef enum logic [1:0] {ENGINE_STOP, ENGINE_RUN, ENGINE_PAUSE, ENGINE_ARMED} engine_state_t;

  engine_state_t engine_state;
  int            program_counter;
  logic [255:0]  pause_record;
  longint        engine_start_cycle;
  logic          op_active;
  int            op_left;
  int            op_next_stim;
  logic          op_half;
  logic          rate_pending;
  logic          rate_gap;
  logic          rate_busy;
  logic          segment_exact;
  int            state_pointer;
  int            state_left;
  longint        model_cycle;
  int            random_left;
  int            core_reset_left;
  logic          current_half;
  logic          log_freeze_bit;
  int            log_base;

  int     event_kind  [0:EVENT_DEPTH-1];
  int     event_value [0:EVENT_DEPTH-1];
  longint event_cycle [0:EVENT_DEPTH-1];
  int     events_written;
  int     events_read;
  int     handlers_running;

  // Drift preset
  logic [15:0]        drift_preset;
  logic               preset_watch;
  logic [DRIFT_W-1:0] preset_expected;
  longint             preset_seen;
  logic [15:0]        preset_mark_value;
  longint             preset_mark_lead;
  longint             preset_latency;
  logic [255:0]       settings_written;

  // Calibration and loop figure
  logic   watch_state;
  longint watch_from;
  longint watch_found;
  longint step_cycle;
  longint step_change_cycle;
  logic [PHASE_W-1:0] step_reference;

  // Demapper readiness
  typedef enum logic [1:0] {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          burst_low;
  int          burst_period;
  logic [31:0] random_state;

  // Ring master
  logic [RING_W-1:0] ring_tx_word   [0:RING_DEPTH-1];
  int                ring_tx_written;
  int                ring_tx_read;
  longint            ring_tx_period;
  longint            ring_tx_cycle;
  logic [RING_W-1:0] ring_rx_word   [0:RING_DEPTH-1];
  longint            ring_rx_period [0:RING_DEPTH-1];
  longint            ring_rx_cycle  [0:RING_DEPTH-1];
  int                ring_rx_written;
  int                ring_ticket_next;
  int                ring_ticket_serving;
  longint            ring_reset_start;
  int                outcomes [0:NO_RESPONSE];

  // ===== Errors and verdict =====
  function automatic void fail(input string reason);
    errors = errors + 1;
    if (errors == 1) begin
      first_error = reason;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // ===== Clocks =====
  // Both clocks come from one time base. The ring period is a whole number
  // of quarter core periods, so a core reset released on the same core
  // cycle modulo phase_period meets the ring clock at the same phase.
  function automatic longint edge_time_ps(input longint index, input longint quarters);
    return (index * quarters * clk_period_ps + 4) / 8;
  endfunction

  initial begin : core_clock
    longint index;
    longint now_ps;
    longint next_ps;
    clk = 1'b0;
    index = 0;
    now_ps = 0;
    wait (clocks_running);
    forever begin
      index = index + 1;
      next_ps = edge_time_ps(index, 4);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk = ~clk;
    end
  end

  // The ring clock is offset by a sixteenth of a core period, so its edges
  // never coincide with those of clk, and by the shift that the case gives.
  function automatic longint ring_edge_ps(input longint index);
    return clk_period_ps / 16 + edge_time_ps(ring_shift, 2) + edge_time_ps(index, ring_quarters);
  endfunction

  initial begin : ring_clock
    longint index;
    longint now_ps;
    longint next_ps;
    ring_clk = 1'b0;
    index = 0;
    now_ps = 0;
    wait (clocks_running);
    forever begin
      next_ps = ring_edge_ps(index);
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      ring_clk = (index % 2 == 0);
      index = index + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_bench();
    end
  end

  always @(posedge ring_clk) begin
    ring_period_count <= ring_period_count + 1;
  end

  function automatic longint ring_to_clk(input longint periods);
    return (periods * ring_quarters + 3) / 4;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // Edge ending a cycle
  task automatic edge_after(input longint target);
    do @(posedge clk); while (cycle < target);
  endtask

  task automatic wait_ring(input longint count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ===== Lane arithmetic =====
  function automatic int sine_of(input int angle);
    int quadrant;
    int index;
    int magnitude;
    quadrant = (angle >> 8) & 3;
    index = angle & 255;
    magnitude = (quadrant % 2 == 1) ? sine_table[256 - index] : sine_table[index];
    return (quadrant >= 2) ? -magnitude : magnitude;
  endfunction

  function automatic int saturate_byte(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic logic [BLOCK_W-1:0] derotate(input logic [BLOCK_W-1:0] data,
                                                  input logic [PHASE_W-1:0] theta,
                                                  input logic [DRIFT_W-1:0] omega,
                                                  input logic half);
    logic [BLOCK_W-1:0]        result;
    logic [PHASE_W-1:0]        phase;
    logic signed [DRIFT_W-1:0] drift_signed;
    longint drift_value;
    longint advance;
    int     count;
    int     recip;
    int     angle;
    int     sine;
    int     cosine;
    int     in_i;
    int     in_q;
    result = '0;
    drift_signed = omega;
    drift_value = longint'(drift_signed);
    count = half ? M_HALF : M_FULL;
    recip = half ? RECIP_HALF : RECIP_FULL;
    for (int s = 0; s < count; s++) begin
      advance = (drift_value * s * recip) >>> 16;
      phase = theta + advance[PHASE_W-1:0];
      angle = int'(phase[PHASE_W-1:PHASE_W-10]);
      sine = sine_of(angle);
      cosine = sine_of((angle + 256) & 1023);
      for (int pol = 0; pol < 2; pol++) begin
        in_i = int'($signed(data[SYM_W*s + 16*pol +: 8]));
        in_q = int'($signed(data[SYM_W*s + 16*pol + 8 +: 8]));
        result[SYM_W*s + 16*pol +: 8]     = 8'(saturate_byte((in_i * cosine + in_q * sine + 128) >>> 8));
        result[SYM_W*s + 16*pol + 8 +: 8] = 8'(saturate_byte((in_q * cosine - in_i * sine + 128) >>> 8));
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] lane_checksum(input logic [BLOCK_W-1:0] data, input int lane);
    logic [31:0] value;
    value = 32'h811C9DC5;
    for (int p = 0; p < N; p++) begin
      value = (value ^ data[(lane * N + p) * SYM_W +: SYM_W]) * 32'h01000193;
    end
    return value;
  endfunction

  function automatic logic [BLOCK_W-1:0] lane_mask(input logic [LANES-1:0] lanes);
    logic [BLOCK_W-1:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        mask[lane * LANE_W +: LANE_W] = '1;
      end
    end
    return mask;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [BLOCK_W-1:0] random_block(input logic [31:0] start);
    logic [BLOCK_W-1:0] value;
    logic [31:0] x;
    x = start | 32'h1;
    for (int s = 0; s < M_FULL; s++) begin
      x = next_random(x);
      value[s * SYM_W +: SYM_W] = x;
    end
    return value;
  endfunction

  function automatic logic [DRIFT_W-1:0] preset_units(input logic [15:0] value);
    return DRIFT_W'(int'($signed(value)) * PRESET_LSB);
  endfunction

  function automatic int field32(input logic [255:0] record, input int low);
    return int'(record[low +: 32]);
  endfunction

  // ===== Cycle process =====
  // Outputs are sampled and inputs driven at the falling edge of clk,
  // clear of the sampling edge in RTL and in zero-delay netlists alike.
  always @(negedge clk) begin
    if (clocks_running && !finished) begin
      count_stream_edge();
      if (engine_state == ENGINE_ARMED && cycle >= engine_start_cycle) begin
        engine_state = ENGINE_RUN;
        model_cycle = 0;
        if (early_stream) begin
          stop_early_stream();
          stream_edges_last = stream_edges_on;
        end
      end
      check_state();
      drive_ready();
      check_port();
      capture_entry();
      drive_core_reset();
      drive_input();
    end
  end

  // The edge before this fall of clk sampled eq_valid as it is now and rst_n
  // as it was at the previous fall. Counting here avoids a race with the
  // tasks that move rst_n on the rising edge, which the two simulators
  // order differently.
  function automatic void count_stream_edge();
    logic reset_sampled;
    reset_sampled = stream_reset_before;
    stream_reset_before = rst_n !== 1'b1;
    if (!stream_edges_on || (stream_edges == 0 && !reset_sampled)) begin
      return;
    end
    stream_edges = stream_edges + 1;
    if (reset_sampled) begin
      stream_reset_edges = stream_reset_edges + 1;
    end
    if (eq_valid !== 1'b1) begin
      stream_idle_edges = stream_idle_edges + 1;
    end
    if (stream_edges_last) begin
      stream_edges_on = 1'b0;
      stream_edges_last = 1'b0;
    end
  endfunction

  function automatic void check_state();
    if (!checks_on) begin
      return;
    end

    if ($isunknown(eq_phase) || $isunknown(eq_drift)) begin
      fail("eq_phase or eq_drift unknown");
    end

    // The reload after a core reset seeds the drift with the preset
    if (zero_state_expected
        && (eq_phase !== '0 || (eq_drift !== '0 && eq_drift !== preset_units(drift_preset)))) begin
      fail($sformatf("state after a core reset: phase %h drift %h", eq_phase, eq_drift));
    end

    if (watch_state && watch_found < 0 && cycle >= watch_from && (eq_phase !== '0 || eq_drift !== '0)) begin
      watch_found = cycle;
    end

    if (preset_watch && preset_seen < 0 && eq_drift === preset_expected) begin
      preset_seen = cycle;
    end

    if (step_cycle >= 0 && step_change_cycle < 0) begin
      if (cycle == step_cycle + 1) begin
        step_reference = eq_phase;
      end else if (cycle > step_cycle + 1 && eq_phase !== step_reference) begin
        step_change_cycle = cycle;
      end
    end
  endfunction

  // ===== Demapper port =====
  function automatic void drive_ready();
    random_state = next_random(random_state);
    case (ready_mode)
      READY_HIGH:   ready_now = 1'b1;
      READY_LOW:    ready_now = 1'b0;
      READY_RANDOM: ready_now = (random_state % 100) < ready_percent;
      default:      ready_now = (cycle % burst_period) >= burst_low;
    endcase
    dm_ready <= ready_now;
  endfunction

  function automatic void check_port();
    logic [BLOCK_W-1:0] lower_mask;
    logic               lanes_cleared;
    if (!checks_on) begin
      held_valid = 1'b0;
      return;
    end

    // Known values
    if ($isunknown(dm_valid) || $isunknown(dm_lanes)) begin
      fail("dm_valid or dm_lanes unknown");
      held_valid = 1'b0;
      return;
    end

    if (no_output_expected && dm_valid) begin
      fail("dm_valid high while no block may leave");
    end

    // Lanes 2 and 3 after a rail fault
    if (dm_valid && fault_cycle >= 0 && cycle >= fault_cycle + KNOWN_AFTER && dm_lanes[3:2] != 2'b00) begin
      fail($sformatf("dm_lanes %b in cycle %0d after the fall of pwr_sw_good in a rail fault",
                     dm_lanes, cycle - fault_cycle));
    end

    if (dm_valid && ($isunknown(dm_gain) || $isunknown(dm_noise_var))) begin
      fail("dm_gain or dm_noise_var unknown with dm_valid");
    end

    if (dm_valid && $isunknown(dm_data)
        && !(fault_cycle >= 0 && cycle < fault_cycle + KNOWN_AFTER && !$isunknown(dm_data[2*LANE_W-1:0]))) begin
      fail("dm_data unknown with dm_valid");
    end

    // Block held for dm_ready
    if (held_valid && !no_output_expected) begin
      lower_mask = lane_mask(4'b0011);
      lanes_cleared = fault_cycle >= 0 && dm_lanes == (held_lanes & 4'b0011)
                      && (dm_data & ~lower_mask) == '0;
      if (!dm_valid) begin
        fail("dm_valid fell before its block was transferred");
      end else if (dm_gain !== held_gain || dm_noise_var !== held_noise) begin
        fail("dm_gain or dm_noise_var changed while waiting for dm_ready");
      end else if ((dm_data & lower_mask) !== (held_data & lower_mask)) begin
        fail("dm_data changed while waiting for dm_ready");
      end else if ((dm_lanes !== held_lanes || dm_data !== held_data) && !lanes_cleared) begin
        fail($sformatf("dm_lanes %b or lanes 2 and 3 changed while waiting for dm_ready", dm_lanes));
      end else if (dm_lanes !== held_lanes) begin
        cleared_while_held = cleared_while_held + 1;
      end
    end

    // Transfer
    held_valid = dm_valid && !ready_now;
    held_data = dm_data;
    held_lanes = dm_lanes;
    held_gain = dm_gain;
    held_noise = dm_noise_var;
    if (dm_valid && ready_now) begin
      port_transfers = port_transfers + 1;
      last_transfer_cycle = cycle;
      last_transfer_ring = ring_period_count;
      receive_block();
    end
  endfunction

  function automatic void receive_block();
    int slot;
    int lanes_count;

    // Lane presence
    if ((dm_data & ~lane_mask(dm_lanes)) !== '0) begin
      fail($sformatf("dm_data not 0 in lanes absent from dm_lanes %b", dm_lanes));
    end

    if (watch_upper_lanes) begin
      if (dm_lanes[1:0] != 2'b11) begin
        fail($sformatf("dm_lanes %b: lanes 0 and 1 must stay present", dm_lanes));
      end
      if (dm_lanes[3:2] == 2'b00) begin
        upper_lanes_gone = 1'b1;
      end else if (upper_lanes_gone) begin
        fail($sformatf("lanes 2 and 3 present again (dm_lanes %b) without the return sequence", dm_lanes));
      end
    end

    if (expect_lanes_on && dm_lanes !== expected_lanes) begin
      fail($sformatf("dm_lanes %b, expected %b", dm_lanes, expected_lanes));
    end

    // Block identity and contents
    slot = identify_block();
    if (slot >= 0 && sent_early[slot]) begin
      fail($sformatf("block sent in cycle A-%0d, before the first accepting cycle A, left the port with dm_lanes %b",
                     engine_start_cycle - sent_cycle[slot], dm_lanes));
    end
    if (slot >= 0 && first_out_pending) begin
      first_out_pending = 1'b0;
      first_out_offset = sent_cycle[slot] - engine_start_cycle;
      first_out_lanes = dm_lanes;
    end
    // Lanes 2 and 3 after a ring reset alone
    if (slot >= 0 && ring_reset_cycle >= 0 && sent_cycle[slot] > ring_reset_cycle && dm_lanes[3:2] != 2'b00) begin
      fail($sformatf("block sent %0d cycles after ring_rst_n fell left with dm_lanes %b",
                     sent_cycle[slot] - ring_reset_cycle, dm_lanes));
    end
    if (slot >= 0) begin
      check_derotation(slot);
      if (exact && sent_exact[slot]) begin
        compare_model(slot);
      end
      sent_delivered[slot] = cycle;
      if (minimum_latency < 0 || cycle - sent_cycle[slot] < minimum_latency) begin
        minimum_latency = int'(cycle - sent_cycle[slot]);
      end
    end

    // Throughput window
    lanes_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_count = lanes_count + int'(dm_lanes[lane]);
    end
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      window_symbols = window_symbols + lanes_count * N;
    end
  endfunction

  // The block is found among those sent by the data of its lowest present
  // lane, derotated with the state that the block met. Blocks passed over
  // were dropped in an exact segment, or lost to a reset otherwise.
  function automatic int identify_block();
    logic [BLOCK_W-1:0] mask;
    logic [BLOCK_W-1:0] expected;
    int lowest;
    int limit;
    int slot;
    int found;
    lowest = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (dm_lanes[lane]) begin
        lowest = lane;
      end
    end
    mask = (lowest < 0) ? '0 : lane_mask(4'(1 << lowest));
    limit = (sent_count < loose_next + 64) ? sent_count : loose_next + 64;
    found = -1;
    for (int position = loose_next; position < limit && found < 0; position++) begin
      slot = position % SENT_DEPTH;
      expected = derotate(sent_data[slot], sent_phase[slot], sent_drift[slot], sent_half[slot]);
      if ((expected & mask) === (dm_data & mask)) begin
        found = position;
      end
    end
    if (found < 0) begin
      fail($sformatf("output block with dm_lanes %b is none of the blocks %0d to %0d sent",
                     dm_lanes, loose_next, limit - 1));
      if (loose_next < sent_count) begin
        check_derotation(loose_next % SENT_DEPTH);
      end
      return -1;
    end
    for (int position = loose_next; position < found; position++) begin
      slot = position % SENT_DEPTH;
      if (exact && sent_exact[slot]) begin
        check_drop(slot);
      end
    end
    loose_next = found + 1;
    return found % SENT_DEPTH;
  endfunction

  // Blocks past c+13 when the rail fault arrives keep lanes 2 and 3 in the
  // model, while the port clears them (Interface, section 8). Their lane
  // data is checked against the model only where dm_lanes still holds it.
  function automatic void compare_model(input int slot);
    logic [255:0]     record;
    logic [LANES-1:0] model_lanes;
    logic             lanes_match;
    int pointer;
    int carrier;
    pointer = stim_to_record[sent_stim[slot]];
    if (pointer < 0) begin
      fail($sformatf("stim block %0d left the port but the model has no output for it", sent_stim[slot]));
      return;
    end
    if (first_exact_delivery < 0) begin
      first_exact_delivery = cycle;
    end
    record = expect_memory[OUTPUT_BASE + pointer];
    model_lanes = record[35:32];
    lanes_match = dm_lanes === model_lanes;
    if (fault_cycle >= 0) begin
      lanes_match = dm_lanes === (model_lanes & 4'b0011)
                    || (lanes_match && cycle < fault_cycle + KNOWN_AFTER);
    end
    if (!lanes_match || dm_gain !== record[51:36] || dm_noise_var !== record[67:52]) begin
      fail($sformatf("output of stim block %0d: lanes %b gain %h noise %h, model lanes %b gain %h noise %h",
                     sent_stim[slot], dm_lanes, dm_gain, dm_noise_var, record[35:32], record[51:36], record[67:52]));
    end
    // Lane data
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_checksum(dm_data, lane) !== record[68 + 32 * lane +: 32]
          && (dm_lanes[lane] || fault_cycle < 0)) begin
        carrier = -1;
        for (int other = pointer - 12; other <= pointer + 12; other++) begin
          if (other >= 0 && carrier < 0
              && lane_checksum(dm_data, lane) === expect_memory[OUTPUT_BASE + other][68 + 32 * lane +: 32]) begin
            carrier = field32(expect_memory[OUTPUT_BASE + other], 0);
          end
        end
        fail($sformatf("output of stim block %0d: lane %0d differs from the model (it carries stim block %0d)",
                       sent_stim[slot], lane, carrier));
      end
    end
  endfunction

  // A block may be dropped only when it meets a full FIFO. It reaches the
  // FIFO five cycles before it could reach the port, and the blocks ahead
  // of it that are neither delivered nor dropped by then occupy the FIFO
  // and the port buffer. One cycle of slack covers the port registers.
  function automatic void check_drop(input int slot);
    int     waiting;
    int     other;
    longint arrival;
    arrival = sent_cycle[slot] + longint'(minimum_latency) - 5;
    waiting = 0;
    for (int back = 1; back <= 256; back++) begin
      other = (slot - back + SENT_DEPTH) % SENT_DEPTH;
      if (sent_exact[other] && sent_cycle[other] < sent_cycle[slot] && !sent_dropped[other]
          && (sent_delivered[other] < 0 || sent_delivered[other] >= arrival - 1)) begin
        waiting = waiting + 1;
      end
    end
    drops_counted = drops_counted + 1;
    sent_dropped[slot] = 1'b1;
    if (!drops_allowed) begin
      fail($sformatf("stim block %0d dropped where no drop may occur (%0d blocks ahead of it)",
                     sent_stim[slot], waiting));
    end else if (waiting < FIFO_ENTRIES) begin
      fail($sformatf("stim block %0d dropped with only %0d blocks ahead of it", sent_stim[slot], waiting));
    end
  endfunction

  function automatic void check_derotation(input int index);
    logic [BLOCK_W-1:0] expected;
    logic [BLOCK_W-1:0] mask;
    expected = derotate(sent_data[index], sent_phase[index], sent_drift[index], sent_half[index]);
    mask = lane_mask(dm_lanes);
    if (sent_half[index] && dm_lanes[3:2] != 2'b00) begin
      fail($sformatf("half-rate block delivered with dm_lanes %b", dm_lanes));
    end
    for (int s = 0; s < M_FULL; s++) begin
      if (mask[s * SYM_W] && expected[s * SYM_W +: SYM_W] !== dm_data[s * SYM_W +: SYM_W]) begin
        fail($sformatf("symbol %0d: dm_data %h, input derotated by phase %h drift %h gives %h",
                       s, dm_data[s * SYM_W +: SYM_W], sent_phase[index], sent_drift[index],
                       expected[s * SYM_W +: SYM_W]));
        return;
      end
    end
  endfunction

  // The block driven in the previous cycle is in the west input registers
  // now and is derotated with the state of this cycle.
  function automatic void capture_entry();
    if (entry_pending) begin
      sent_phase[entry_index] = eq_phase;
      sent_drift[entry_index] = eq_drift;
      entry_pending = 1'b0;
    end
  endfunction

  // ===== West port =====
  function automatic void send_block(input logic [BLOCK_W-1:0] data, input logic half, input int stim_index);
    int slot;
    slot = sent_count % SENT_DEPTH;
    sent_data[slot] = data;
    sent_half[slot] = half;
    sent_cycle[slot] = cycle;
    sent_delivered[slot] = -1;
    sent_dropped[slot] = 1'b0;
    sent_stim[slot] = stim_index;
    sent_exact[slot] = segment_exact && stim_index >= 0;
    sent_early[slot] = early_stream;
    if (stim_index >= 0) begin
      stim_to_sent[stim_index] = slot;
    end
    entry_pending = 1'b1;
    entry_index = slot;
    sent_count = sent_count + 1;
    eq_valid <= 1'b1;
    eq_data <= data;
  endfunction

  // The last blocks of the stream stay in the search window, so that one
  // the core should have ignored is still recognized.
  function automatic void stop_early_stream();
    random_left = 0;
    early_stream = 1'b0;
    if (loose_next < sent_count - 4) begin
      loose_next = sent_count - 4;
    end
  endfunction

  function automatic void post_event(input int kind, input int value);
    event_kind[events_written % EVENT_DEPTH] = kind;
    event_value[events_written % EVENT_DEPTH] = value;
    event_cycle[events_written % EVENT_DEPTH] = cycle;
    events_written = events_written + 1;
  endfunction

  // Core resets in mid-traffic are timed here, so that the blocks around
  // them fall in known cycles.
  function automatic void drive_core_reset();
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
        stream_release = cycle;
      end
    end
  endfunction

  // The fall is placed in this cycle, so the model knows the cycle in
  // which the synchronizer sees it.
  function automatic void start_rail_fault();
    ready_mode = READY_LOW;
    dip_length <= 16'd8;
    fall_request <= 1'b1;
    fault_cycle = cycle;
    watch_upper_lanes = 1'b1;
  endfunction

  function automatic void start_core_reset();
    rst_n <= 1'b0;
    core_reset_left = CORE_RESET_LOW;
    no_output_expected = 1'b1;
    zero_state_expected = 1'b1;
    exact = 1'b0;
    segment_exact = 1'b0;
  endfunction

  function automatic void drive_input();
    logic [255:0]       record;
    logic [BLOCK_W-1:0] data;
    logic [BLOCK_W-1:0] filler;
    logic               consumed;
    logic [7:0]         op;

    // Random blocks
    if (random_left != 0) begin
      random_state = next_random(random_state);
      send_block(random_block(random_state), current_half, -1);
      if (random_left > 0) begin
        random_left = random_left - 1;
      end
      return;
    end

    if (engine_state != ENGINE_RUN) begin
      eq_valid <= 1'b0;
      return;
    end

    // Schedule
    consumed = 1'b0;
    while (!consumed && engine_state == ENGINE_RUN) begin
      record = expect_memory[SCHEDULE_BASE + program_counter];
      op = record[7:0];
      if (op_active) begin
        if (op == OP_BLOCKS) begin
          data = stim_memory[op_next_stim];
          // Lanes 2 and 3 of a half-rate block carry noise, which the design must ignore.
          if (op_half) begin
            filler = random_block(32'(op_next_stim) ^ 32'h5EED_0000);
            data[BLOCK_W-1:BLOCK_W/2] = filler[BLOCK_W/2-1:0];
          end
          send_block(data, op_half, op_next_stim);
          op_next_stim = op_next_stim + 1;
        end else begin
          eq_valid <= 1'b0;
        end
        op_left = op_left - 1;
        consumed = 1'b1;
        if (op_left == 0) begin
          op_active = 1'b0;
          program_counter = program_counter + 1;
          if (op == OP_IDLE && rate_gap) begin
            rate_gap = 1'b0;
            if (rate_busy || rate_pending) begin
              fail("rate sequence outlasted its scheduled gap");
            end
          end
        end
      end else begin
        case (op)
          OP_BLOCKS, OP_IDLE: begin
            op_left = field32(record, op == OP_BLOCKS ? 40 : 8);
            op_next_stim = field32(record, 8);
            op_half = record[72];
            op_active = op_left > 0;
            if (op == OP_IDLE && rate_pending) begin
              rate_gap = 1'b1;
            end
            if (!op_active) begin
              program_counter = program_counter + 1;
            end
          end
          OP_RATE: begin
            rate_pending = 1'b1;
            post_event(OP_RATE, int'(record[8]));
            program_counter = program_counter + 1;
          end
          OP_MARK: begin
            if (record[15:8] == 8'(MARK_CORE_RESET) || record[15:8] == 8'(MARK_BOTH_RESET)
                || record[15:8] == 8'(MARK_STREAM_RESET)) begin
              start_core_reset();
            end
            if (record[15:8] == 8'(MARK_STREAM_RESET)) begin
              stream_first = sent_count;
            end
            if (record[15:8] == 8'(MARK_RAIL_DIP)) begin
              start_rail_fault();
            end
            if (record[15:8] == 8'(MARK_PRESET)) begin
              preset_mark_value = record[31:16];
              preset_mark_lead = longint'(field32(record, 32));
            end
            post_event(OP_MARK, int'(record[15:8]));
            program_counter = program_counter + 1;
          end
          OP_LOOSE: begin
            segment_exact = 1'b0;
            exact = 1'b0;
            program_counter = program_counter + 1;
          end
          default: begin
            pause_record = record;
            engine_state = ENGINE_PAUSE;
            eq_valid <= 1'b0;
          end
        endcase
      end
    end

    if (consumed) begin
      check_model_state();
      model_cycle = model_cycle + 1;
    end
  endfunction

  function automatic void check_model_state();
    logic [255:0] record;
    if (!segment_exact || !checks_on) begin
      return;
    end
    if (state_left <= 0) begin
      fail($sformatf("model state ran out at model cycle %0d", model_cycle));
      segment_exact = 1'b0;
      return;
    end
    record = expect_memory[STATE_BASE + state_pointer];
    if (eq_phase !== record[19:0] || eq_drift !== record[39:20]) begin
      fail($sformatf("model cycle %0d: eq_phase %h eq_drift %h, model %h %h",
                     model_cycle, eq_phase, eq_drift, record[19:0], record[39:20]));
    end
    state_left = state_left - 1;
    if (state_left == 0) begin
      state_pointer = state_pointer + 1;
      state_left = field32(expect_memory[STATE_BASE + state_pointer], 40);
    end
  endfunction

  // ===== Ring master =====
  always @(negedge ring_clk) begin
    if (clocks_running && !finished) begin
      if (checks_on && ring_rst_n !== 1'b1) begin
        if (ring_period_count >= ring_reset_start + 2 && ring_out_valid !== 1'b0) begin
          fail("ring_out_valid not 0 during the ring reset");
        end
      end else if (checks_on) begin
        if ($isunknown(ring_out_valid)) begin
          fail("ring_out_valid unknown");
        end else if (ring_out_valid) begin
          if ($isunknown(ring_out_data)) begin
            fail("ring_out_data unknown with ring_out_valid");
          end
          ring_rx_word[ring_rx_written % RING_DEPTH] = ring_out_data;
          ring_rx_period[ring_rx_written % RING_DEPTH] = ring_period_count;
          ring_rx_cycle[ring_rx_written % RING_DEPTH] = cycle;
          ring_rx_written = ring_rx_written + 1;
        end
      end

      if (ring_tx_read != ring_tx_written) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_word[ring_tx_read % RING_DEPTH];
        ring_tx_period = ring_period_count;
        ring_tx_cycle = cycle;
        ring_tx_read = ring_tx_read + 1;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= next_random(32'(ring_period_count) | 32'h1);
      end
    end
  end

  function automatic logic [RING_W-1:0] request_word(input int hop, input logic write,
                                                    input logic [7:0] address, input logic [15:0] data);
    return {4'(hop), 1'b0, write, 2'b00, address, data};
  endfunction

  task automatic ring_push(input logic [RING_W-1:0] word);
    ring_tx_word[ring_tx_written % RING_DEPTH] = word;
    ring_tx_written = ring_tx_written + 1;
  endtask

  // Several threads use the ring, and the master keeps one request
  // outstanding, so each access takes a ticket.
  task automatic ring_take();
    int ticket;
    ticket = ring_ticket_next;
    ring_ticket_next = ring_ticket_next + 1;
    while (ring_ticket_serving != ticket) @(posedge ring_clk);
  endtask

  task automatic ring_give();
    ring_ticket_serving = ring_ticket_serving + 1;
  endtask

  // One request and its response
  task automatic ring_exchange(input logic write, input logic [7:0] address, input logic [15:0] data,
                               output int status, output logic [15:0] read_data, output int latency,
                               output longint sent_cycle_out);
    logic [RING_W-1:0] answer;
    int     next;
    longint sent_period;
    logic   done;
    @(posedge ring_clk);
    next = ring_rx_written;
    ring_push(request_word(0, write, address, data));
    while (ring_tx_read != ring_tx_written) @(posedge ring_clk);
    sent_period = ring_tx_period;
    sent_cycle_out = ring_tx_cycle;
    status = NO_RESPONSE;
    read_data = '0;
    latency = -1;
    done = 1'b0;
    while (!done) begin
      @(posedge ring_clk);
      while (next != ring_rx_written && !done) begin
        answer = ring_rx_word[next % RING_DEPTH];
        if (answer[27] && answer[23:16] == address && answer[31:28] == 4'd0) begin
          status = int'(answer[25:24]);
          read_data = answer[15:0];
          latency = int'(ring_rx_period[next % RING_DEPTH] - sent_period);
          done = 1'b1;
          if (answer[26] != write) begin
            fail($sformatf("response %h does not keep the write bit of its request", answer));
          end
          if (status != int'(RING_OK) && read_data != 16'h0000) begin
            fail($sformatf("response with status %0d carries data %h", status, read_data));
          end
        end
        next = next + 1;
      end
      if (ring_period_count - sent_period > ACCESS_LIMIT + 4) begin
        done = 1'b1;
      end
    end
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output int status, output logic [15:0] read_data, output int latency);
    longint sent_at;
    ring_take();
    ring_exchange(write, address, data, status, read_data, latency, sent_at);
    ring_give();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int status;
    int latency;
    ring_access(1'b0, address, 16'h0000, status, value, latency);
    if (status != int'(RING_OK)) begin
      fail($sformatf("read of register %h answered with status %0d", address, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    int status;
    int latency;
    logic [15:0] echo;
    ring_access(1'b1, address, value, status, echo, latency);
    if (status != int'(RING_OK)) begin
      fail($sformatf("write of %h to register %h answered with status %0d", value, address, status));
    end else if (echo !== value) begin
      fail($sformatf("write of %h to register %h echoed %h", value, address, echo));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value,
                                 input logic [15:0] mask, input string what);
    logic [15:0] actual;
    ring_read(address, actual);
    if ((actual & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, actual, value, mask));
    end
  endtask

  // The reset values of release 1.2 are typed here and not taken from
  // cpr_pkg, so a wrong constant in the RTL fails the read.
  task automatic expect_reset_settings(input string what);
    expect_register(REG_ID,      16'hC9EA, 16'hFFFF, what);
    expect_register(REG_Q_PHASE, 16'h38D0, 16'hFFFF, what);
    expect_register(REG_Q_DRIFT, 16'h0001, 16'hFFFF, what);
    expect_register(REG_Q_GAIN,  16'h0004, 16'hFFFF, what);
    expect_register(REG_R_FLOOR, 16'h0010, 16'hFFFF, what);
    expect_register(REG_P_INIT,  16'h2000, 16'hFFFF, what);
  endtask

  task automatic wait_settings_loaded(input string what);
    logic [15:0] value;
    longint start;
    start = ring_period_count;
    value = '0;
    while (!value[STATUS_LOADED] && ring_period_count - start < LOAD_LIMIT_RING + 24) begin
      ring_read(REG_STATUS, value);
    end
    if (!value[STATUS_LOADED]) begin
      fail($sformatf("%s: STATUS.settings_loaded still 0 after %0d ring periods", what, ring_period_count - start));
    end
  endtask

  // ===== Power sequences =====
  task automatic sequence_to_half();
    logic [15:0] power;
    longint start;
    rate_busy = 1'b1;
    ring_write(REG_CONTROL, 16'h0001 | 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);
    rate_pending = 1'b0;
    start = ring_period_count;
    power = 16'h0020;
    while ((power[5] || !power[0]) && ring_period_count - start < 2000) begin
      ring_read(REG_POWER, power);
      if (power[0] && (power[2] || power[3] || power[4])) begin
        fail($sformatf("POWER %h: pwr_sw_iso high while lanes 2 and 3 are still active", power));
      end
      if (!power[0] && !power[5]) begin
        fail($sformatf("POWER %h: busy clear before the sequence to half rate raised pwr_sw_iso", power));
      end
    end
    if ((power & 16'hFFFD) !== POWER_HALF) begin
      fail($sformatf("POWER %h after the sequence to half rate", power));
    end
    current_half = 1'b1;
    rate_busy = 1'b0;
  endtask

  // The return lowers pwr_sw_iso first and opens the clamps only after
  // pwr_sw_good has been 1 for the whole wait. With a dip, pwr_sw_good
  // falls for a few ring periods halfway through the wait.
  task automatic sequence_to_full(input logic with_dip);
    logic [15:0] power;
    longint start;
    longint open_period;
    longint stable_from;
    logic   dipped;
    rate_busy = 1'b1;
    ring_write(REG_CONTROL, 16'h0000 | 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);
    rate_pending = 1'b0;
    start = ring_tx_period + 1;
    power = 16'h0020;
    open_period = -1;
    dipped = 1'b0;
    while ((power[5] || power[7] || !power[2]) && ring_period_count - start < 3 * UP_WAIT_RING) begin
      ring_read(REG_POWER, power);
      if ((!power[2] || power[7]) && !power[5]) begin
        fail($sformatf("POWER %h: busy clear before the return to full rate ended", power));
      end
      if (power[2] && open_period < 0) begin
        open_period = ring_period_count;
        stable_from = (good_rise_period > start) ? good_rise_period : start;
        if (good_rise_period < 0 || open_period - stable_from < UP_WAIT_RING) begin
          fail($sformatf("clamps open %0d ring periods after pwr_sw_good was last seen rising, wait is %0d",
                         open_period - stable_from, UP_WAIT_RING));
        end
      end
      if (with_dip && !dipped && pwr_sw_good === 1'b1 && good_rise_period >= 0
          && ring_period_count - good_rise_period > UP_WAIT_RING / 2) begin
        dip_length <= 16'd5;
        dip_request <= 1'b1;
        dipped = 1'b1;
      end
      if (dip_active) begin
        dip_request <= 1'b0;
      end
      if (open_period < 0 && (good_rise_period < 0 || ring_period_count - good_rise_period < UP_WAIT_RING - 24)) begin
        wait_ring(8);
      end
    end
    dip_request <= 1'b0;
    if (iso_fall_period < 0 || good_rise_period < iso_fall_period) begin
      fail("pwr_sw_good rose before pwr_sw_iso fell");
    end
    if (open_period < 0) begin
      fail($sformatf("clamps not open after the return to full rate (POWER %h)", power));
    end
    if (power !== POWER_FULL) begin
      fail($sformatf("POWER %h after the return to full rate", power));
    end
    current_half = 1'b0;
    rate_busy = 1'b0;
  endtask

  // ===== Segments =====
  // The gain interval of the EKF starts in the cycle in which the core
  // first accepts after a core reset, which no port shows. A first reset
  // with random blocks streaming finds that cycle from the first change of
  // eq_phase. A second reset, released on the same ring phase, meets the
  // same cycle, and the model's segment starts there.
  task automatic start_segment(input logic [255:0] record);
    longint release_first;
    longint release_second;
    longint accept_offset;
    logic   streamed;

    finish_segment_outputs();
    state_pointer = field32(record, 8);
    state_left = field32(expect_memory[STATE_BASE + state_pointer], 40);
    out_pointer = field32(record, 40);
    log_base = field32(record, 72);
    kappa = int'(record[119:104]);
    streamed = record[120];
    out_end = segment_out_end(program_counter + 1);
    exact = 1'b0;
    segment_exact = 1'b0;
    loose_next = sent_count;

    // First reset, random stream
    release_first = cycle + 40;
    release_first = release_first + (phase_period - release_first % phase_period) % phase_period;
    edge_after(release_first - CORE_RESET_LOW - 1);
    rst_n <= 1'b0;
    no_output_expected = 1'b1;
    edge_after(release_first - 1);
    rst_n <= 1'b1;
    random_left = -1;
    watch_found = -1;
    watch_from = release_first;
    watch_state = 1'b1;
    @(posedge clk);
    no_output_expected = 1'b0;
    zero_state_expected = 1'b0;
    while (watch_found < 0 && cycle < release_first + ring_to_clk(LOAD_LIMIT_RING) + 700) begin
      @(posedge clk);
    end
    random_left = 0;
    watch_state = 1'b0;
    if (watch_found < 0) begin
      fail("the state never changed after the core reset");
      accept_offset = 0;
    end else begin
      accept_offset = watch_found - kappa - release_first;
    end
    if (accept_offset < ring_to_clk(1) || accept_offset > ring_to_clk(LOAD_LIMIT_RING) + 2) begin
      fail($sformatf("core accepted %0d cycles after rst_n rose, limit %0d",
                     accept_offset, ring_to_clk(LOAD_LIMIT_RING)));
    end

    // Second reset, same ring phase
    // A streamed segment sends blocks through the reset up to the first
    // accepting cycle, none of which may leave the port.
    release_second = cycle + 60;
    release_second = release_second + (phase_period - (release_second - release_first) % phase_period) % phase_period;
    edge_after(release_second - CORE_RESET_LOW - 1);
    rst_n <= 1'b0;
    no_output_expected = 1'b1;
    if (streamed) begin
      early_stream = 1'b1;
      random_left = -1;
      stream_edges_on = 1'b1;
      first_out_pending = 1'b1;
    end
    edge_after(release_second - 1);
    rst_n <= 1'b1;
    @(posedge clk);
    zero_state_expected = 1'b1;
    no_output_expected = 1'b0;
    engine_start_cycle = release_second + accept_offset;
    exact = 1'b1;
    segment_exact = 1'b1;
    program_counter = program_counter + 1;
    engine_state = ENGINE_ARMED;
    edge_after(engine_start_cycle - 1);
    zero_state_expected = 1'b0;
  endtask

  function automatic int segment_out_end(input int from);
    logic [255:0] record;
    for (int pointer = from; pointer < STATE_BASE; pointer++) begin
      record = expect_memory[SCHEDULE_BASE + pointer];
      if (record[7:0] == OP_SEGMENT) begin
        return field32(record, 40);
      end
      if (record[7:0] == OP_END) begin
        return field32(expect_memory[SCHEDULE_BASE], 80);
      end
    end
    return 0;
  endfunction

  function automatic void finish_segment_outputs();
    int missing;
    int slot;
    missing = 0;
    if (exact && segment_exact) begin
      for (int pointer = out_pointer; pointer < out_end; pointer++) begin
        slot = stim_to_sent[field32(expect_memory[OUTPUT_BASE + pointer], 0)];
        if (sent_delivered[slot] < 0 && !sent_dropped[slot]) begin
          missing = missing + 1;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d blocks of the segment never left the port", missing));
    end
    out_pointer = out_end;
  endfunction

  // A record with bit 89 set leaves the registers at their reset values,
  // which the case generator has typed into the record for its model.
  task automatic configure(input logic [255:0] record);
    settings_written = record;
    if (!record[89]) begin
      ring_write(REG_Q_PHASE,    record[23:8]);
      ring_write(REG_Q_DRIFT,    record[39:24]);
      ring_write(REG_Q_GAIN,     record[55:40]);
      ring_write(REG_R_FLOOR,    record[71:56]);
      ring_write(REG_P_INIT,     record[87:72]);
      ring_write(REG_DRIFT_INIT, record[111:96]);
    end
    drift_preset = record[111:96];
    if (record[88] && !current_half) begin
      sequence_to_half();
    end else if (!record[88] && current_half) begin
      sequence_to_full(1'b0);
    end
  endtask

  task automatic run_schedule();
    program_counter = 1;
    engine_state = ENGINE_RUN;
    forever begin
      while (engine_state != ENGINE_PAUSE) @(posedge clk);
      case (pause_record[7:0])
        OP_SETTINGS: begin
          // A mark's handler may still be reading the registers after a
          // ring reset, so the writes wait for it.
          while (handlers_running != 0) @(posedge clk);
          configure(pause_record);
          program_counter = program_counter + 1;
          engine_state = ENGINE_RUN;
        end
        OP_SEGMENT: begin
          start_segment(pause_record);
        end
        OP_END: begin
          while (handlers_running != 0) @(posedge clk);
          finish_segment_outputs();
          engine_state = ENGINE_STOP;
          exact = 1'b0;
          segment_exact = 1'b0;
          loose_next = sent_count;
          return;
        end
        default: begin
          fail($sformatf("unknown schedule record %h", pause_record));
          engine_state = ENGINE_STOP;
          return;
        end
      endcase
    end
  endtask

  // Random blocks, then drain
  task automatic send_random(input int count);
    random_left = count;
    while (random_left != 0) @(posedge clk);
    wait_cycles(60);
  endtask

  // ===== Schedule events =====
  initial begin : dispatcher
    int kind;
    int value;
    longint at;
    wait (clocks_running);
    forever begin
      @(posedge clk);
      while (events_read != events_written) begin
        kind = event_kind[events_read % EVENT_DEPTH];
        value = event_value[events_read % EVENT_DEPTH];
        at = event_cycle[events_read % EVENT_DEPTH];
        events_read = events_read + 1;
        fork
          handle_event(kind, value, at);
        join_none
      end
    end
  end

  task automatic handle_event(input int kind, input int value, input longint at);
    handlers_running = handlers_running + 1;
    if (kind == int'(OP_RATE)) begin
      if (value != 0) begin
        sequence_to_half();
      end else begin
        sequence_to_full(test_name == "rate");
      end
    end else begin
      handle_mark(value, at);
    end
    handlers_running = handlers_running - 1;
  endtask

  task automatic handle_mark(input int value, input longint at);
    case (value)
      MARK_STEP:         mark_step(at);
      MARK_CORE_RESET:   mark_core_reset();
      MARK_RING_RESET:   mark_ring_reset();
      MARK_RAIL_DIP:     mark_rail_dip();
      MARK_FREEZE:       mark_freeze();
      MARK_BOTH_RESET:   mark_both_reset();
      MARK_STREAM_RESET: mark_stream_reset();
      MARK_PRESET:       mark_preset(at);
      MARK_RING_KEEP:    mark_ring_keep();
      default:           fail($sformatf("unknown mark %0d", value));
    endcase
  endtask

  // The step block is driven in cycle at and is held in the west input
  // registers in the next cycle, from which the loop is counted.
  task automatic mark_step(input longint at);
    step_change_cycle = -1;
    step_cycle = at + 1;
    wait_cycles(60);
    if (step_change_cycle < 0) begin
      fail("the phase step never reached eq_phase");
    end
  endtask

  // ===== Resets in mid-traffic =====
  task automatic mark_core_reset();
    int status;
    int latency;
    logic [15:0] value;
    while (core_reset_left > 0) @(posedge clk);

    // Access right after the release
    ring_access(1'b0, REG_DROPS, 16'h0000, status, value, latency);
    if (!(status == int'(RING_ERROR) || (status == int'(RING_OK) && value == 16'h0000))) begin
      fail($sformatf("DROPS read after a core reset: status %0d data %h", status, value));
    end
    wait_settings_loaded("core reset in mid-traffic");
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "core reset keeps the ring registers");
  endtask

  task automatic mark_ring_reset();
    int status;
    int latency;
    logic [15:0] value;
    expect_lanes_on = 1'b0;
    ring_take();
    @(posedge ring_clk);
    // Request during the reset
    ring_rst_n <= 1'b0;
    ring_reset_start = ring_period_count;
    // The watch starts with the reset, because the blocks that were in the
    // lanes when the clamps closed can all leave before the reads below end.
    ring_reset_cycle = cycle;
    watch_upper_lanes = 1'b1;
    ring_push(request_word(0, 1'b0, REG_ID, 16'h0000));
    wait_ring(RING_RESET_LOW);
    ring_rst_n <= 1'b1;
    ring_give();
    ring_access(1'b0, REG_ID, 16'h0000, status, value, latency);
    if (!(status == NO_RESPONSE || (status == int'(RING_OK) && value == 16'hC9EA))) begin
      fail($sformatf("ID read in the first cycle after the ring reset: status %0d data %h", status, value));
    end
    // Registers at reset values
    expect_reset_settings("ring reset");
    expect_register(REG_CONTROL, 16'h0001, 16'hFFFF, "ring reset");
    expect_register(REG_DRIFT_INIT, DRIFT_INIT_RESET, 16'hFFFF, "ring reset");
    expect_register(REG_TRACE_ADDR, 16'h0000, 16'hFFFF, "ring reset");
    expect_register(REG_POWER, POWER_HALF, 16'hFFFD, "ring reset");
    if (pwr_sw_iso !== 1'b1) begin
      fail("pwr_sw_iso not 1 after the ring reset");
    end
    current_half = 1'b1;
    log_freeze_bit = 1'b0;
    drift_preset = DRIFT_INIT_RESET;
  endtask

  task automatic mark_both_reset();
    ring_take();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_reset_start = ring_period_count;
    wait_ring(RING_RESET_LOW);
    ring_rst_n <= 1'b1;
    ring_give();
    while (core_reset_left > 0) @(posedge clk);
    if (!upper_lanes_gone) begin
      fail("no block left with lanes 2 and 3 absent after the ring reset");
    end
    watch_upper_lanes = 1'b0;
    upper_lanes_gone = 1'b0;
    ring_reset_cycle = -1;
    wait_settings_loaded("both resets");
    expect_register(REG_POWER, POWER_HALF, 16'hFFFD, "both resets");
    expect_register(REG_CONTROL, 16'h0001, 16'hFFFF, "both resets");
    expect_register(REG_DROPS, 16'h0000, 16'hFFFF, "both resets");
    expect_reset_settings("both resets");
  endtask

  // After a ring reset alone the core keeps the full rate, so the reload
  // after this reset changes it to the ring's half rate.
  task automatic mark_stream_reset();
    while (core_reset_left > 0) @(posedge clk);
    if (!upper_lanes_gone) begin
      fail("no block left with lanes 2 and 3 absent after the ring reset");
    end
    watch_upper_lanes = 1'b0;
    upper_lanes_gone = 1'b0;
    ring_reset_cycle = -1;
    @(posedge clk);
    no_output_expected = 1'b0;
    zero_state_expected = 1'b0;
    wait_settings_loaded("core reset in traffic");
    expect_register(REG_POWER, POWER_HALF, 16'hFFFD, "reload after a ring reset");
  endtask

  // ===== Rail fault =====
  task automatic mark_rail_dip();
    // Blocks wait at the port while the fault arrives
    wait_cycles(12);
    if (dip_active !== 1'b1) begin
      fail("pwr_sw_good did not fall for the rail fault");
    end
    fall_request <= 1'b0;
    ready_mode = READY_HIGH;
    wait_ring(FAULT_FOLLOW + 4);
    expect_register(REG_STATUS, 16'h0002, 16'h0002, "rail fault");
    expect_register(REG_POWER, 16'h0040, 16'h0045, "rail fault");
    if (pwr_sw_iso !== 1'b0) begin
      fail("pwr_sw_iso not 0 after the rail fault");
    end
  endtask

  // ===== History trace =====
  task automatic mark_freeze();
    int status;
    int latency;
    logic [15:0] value;
    logic [15:0] last;
    ring_write(REG_TRACE_ADDR, 16'h0018);
    ring_access(1'b0, REG_TRACE_DATA, 16'h0000, status, value, latency);
    if (status != int'(RING_ERROR)) begin
      fail($sformatf("trace read while logging answered with status %0d", status));
    end
    expect_register(REG_TRACE_ADDR, 16'h0018, 16'hFFFF, "trace read while logging");
    log_freeze_bit = 1'b1;
    ring_write(REG_CONTROL, 16'h0003);
    expect_register(REG_STATUS, 16'h0010, 16'h0010, "log freeze");
    ring_read(REG_LOG_ADDR, last);
    trace_check(last, 6);
  endtask

  // Last log entries against the model
  task automatic trace_check(input logic [15:0] last, input int entries);
    logic [15:0] value;
    logic [15:0] expected;
    int logged;
    int first;
    logged = field32(expect_memory[SCHEDULE_BASE], 112);
    first = int'(last[7:0]) - entries + 1;
    if (first < 0) begin
      first = 0;
    end
    ring_write(REG_TRACE_ADDR, 16'(first << 3));
    for (int k = first; k <= int'(last[7:0]); k++) begin
      for (int word = 0; word < 8; word++) begin
        ring_read(REG_TRACE_DATA, value);
        if (model_log_word(k, word, expected) && value !== expected) begin
          fail($sformatf("trace entry %0d word %0d reads %h, model %h", k, word, value, expected));
        end
      end
    end
    expect_register(REG_TRACE_ADDR, 16'((int'(last[7:0]) + 1) << 3), 16'hFFFF, "trace walk");
    if (logged == 0) begin
      $display("note: the model has no history log, so trace words were not compared");
    end
  endtask

  function automatic logic model_log_word(input int entry, input int word, output logic [15:0] value);
    logic [255:0] record;
    value = '0;
    if (log_base + entry >= field32(expect_memory[SCHEDULE_BASE], 112)) begin
      return 1'b0;
    end
    record = expect_memory[LOG_BASE + log_base + entry];
    value = record[16 * word +: 16];
    return 1'b1;
  endfunction

  // ===== Drift preset in traffic =====
  // Cycles from a DRIFT_INIT write on ring_in to the cycle in which the
  // core copy changes, found from eq_drift with the core idle
  task automatic measure_preset_latency();
    logic [15:0] value;
    logic [15:0] echo;
    int     status;
    int     latency;
    longint sent_at;
    value = 16'h0123;
    preset_expected = preset_units(value);
    preset_seen = -1;
    preset_watch = 1'b1;
    ring_take();
    ring_exchange(1'b1, REG_DRIFT_INIT, value, status, echo, latency, sent_at);
    ring_give();
    wait_cycles(4);
    preset_watch = 1'b0;
    if (status != int'(RING_OK) || preset_seen < 0) begin
      fail($sformatf("eq_drift never showed %h after DRIFT_INIT was written with %h (status %0d)",
                     preset_expected, value, status));
    end else begin
      preset_latency = preset_seen - PRESET_SHOWN - sent_at;
      $display("note: the core copy of DRIFT_INIT changes %0d cycles after the write is on ring_in",
               preset_latency);
    end
  endtask

  // The write goes on ring_in so that the core copy changes in the cycle
  // that the case gives, and the state check compares every cycle with
  // the model from there on.
  task automatic mark_preset(input longint at);
    logic [15:0] value;
    logic [15:0] echo;
    int     status;
    int     latency;
    longint change;
    longint send;
    longint sent_at;
    value = preset_mark_value;
    change = at + preset_mark_lead;
    send = change - preset_latency;
    if (preset_latency < 0) begin
      fail("DRIFT_INIT write in traffic without a measured latency");
      return;
    end
    ring_take();
    do @(negedge ring_clk); while (cycle < send - ring_to_clk(1));
    if (cycle != send - ring_to_clk(1)) begin
      fail($sformatf("no falling edge of ring_clk puts DRIFT_INIT on ring_in in cycle %0d for the preset of model cycle %0d",
                     send, change - engine_start_cycle));
    end
    ring_exchange(1'b1, REG_DRIFT_INIT, value, status, echo, latency, sent_at);
    ring_give();
    drift_preset = value;
    if (sent_at != send) begin
      fail($sformatf("DRIFT_INIT write on ring_in in cycle %0d, the preset of model cycle %0d needs cycle %0d",
                     sent_at, change - engine_start_cycle, send));
    end else if (status != int'(RING_OK) || echo !== value) begin
      fail($sformatf("write of %h to DRIFT_INIT in traffic answered with status %0d and %h", value, status, echo));
    end else begin
      $display("note: DRIFT_INIT %h sent in cycle %0d to change the core copy in model cycle %0d",
               value, sent_at, change - engine_start_cycle);
    end
  endtask

  // ===== Ring reset alone with the stream stopped =====
  function automatic void expect_state_kept(input logic [PHASE_W-1:0] phase, input logic [DRIFT_W-1:0] drift,
                                            input string what);
    if (eq_phase !== phase || eq_drift !== drift) begin
      fail($sformatf("%s: eq_phase %h eq_drift %h, before the ring reset %h %h",
                     what, eq_phase, eq_drift, phase, drift));
    end
  endfunction

  // The core keeps its settings and state, so the model segment goes on.
  // A write of one setting after the reset must load that setting alone.
  task automatic mark_ring_keep();
    logic [PHASE_W-1:0] phase_before;
    logic [DRIFT_W-1:0] drift_before;
    int sent_before;
    @(negedge clk);
    sent_before = sent_count;
    phase_before = eq_phase;
    drift_before = eq_drift;

    ring_take();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_reset_start = ring_period_count;
    wait_ring(RING_RESET_LOW);
    ring_rst_n <= 1'b1;
    wait_ring(4);
    ring_give();

    // Registers at reset values
    expect_reset_settings("ring reset alone");
    expect_register(REG_CONTROL, 16'h0001, 16'hFFFF, "ring reset alone");
    expect_register(REG_DRIFT_INIT, DRIFT_INIT_RESET, 16'hFFFF, "ring reset alone");
    expect_register(REG_POWER, POWER_HALF, 16'hFFFD, "ring reset alone");
    expect_register(REG_STATUS, 16'h0008, 16'h000C, "ring reset alone");
    log_freeze_bit = 1'b0;
    drift_preset = DRIFT_INIT_RESET;
    @(negedge clk);
    expect_state_kept(phase_before, drift_before, "after a ring reset alone");

    // Write of one setting
    ring_write(REG_P_INIT, settings_written[87:72]);
    wait_cycles(4);
    @(negedge clk);
    expect_state_kept(phase_before, drift_before, "after a P_INIT write that followed a ring reset alone");
    if (sent_count != sent_before) begin
      fail("blocks were sent before the checks of the ring reset ended");
    end
  endtask

  // ===== Rail fault during a power sequence =====
  task automatic wait_rail_off();
    longint start;
    start = ring_period_count;
    while ((rail_on !== 1'b0 || pwr_sw_good !== 1'b0) && ring_period_count - start < 200) begin
      @(posedge ring_clk);
    end
    if (rail_on !== 1'b0 || pwr_sw_good !== 1'b0) begin
      fail("the rail stayed on at half rate");
    end
  endtask

  task automatic wait_good_rise(output longint rise);
    if (pwr_sw_good === 1'b1) begin
      fail("pwr_sw_good already 1 when the return to full rate started");
    end
    @(posedge pwr_sw_good);
    rise = ring_period_count;
  endtask

  // Return to full rate that finds the ring_clk edge at which the clocks of
  // lanes 2 and 3 are requested on, counted from the rise of pwr_sw_good.
  // The clamps are requested open two edges after it (Interface, section
  // 7.2). POWER is read every second ring_clk period, and each response
  // shows the registers as the edge before its sampling edge left them.
  task automatic return_observed(output longint clock_offset);
    logic [RING_W-1:0] answer;
    logic [15:0] power;
    longint rise;
    longint shown;
    longint earliest;
    longint latest;
    int     next_rx;
    logic   clamps;
    logic   push;
    ring_write(REG_CONTROL, 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);
    wait_good_rise(rise);
    wait_ring(UP_WAIT_RING - 16);
    earliest = rise;
    latest = -1;
    clamps = 1'b0;
    push = 1'b1;
    ring_take();
    next_rx = ring_rx_written;
    while (!clamps && ring_period_count - rise < UP_WAIT_RING + 64) begin
      @(posedge ring_clk);
      while (next_rx != ring_rx_written) begin
        answer = ring_rx_word[next_rx % RING_DEPTH];
        shown = ring_rx_period[next_rx % RING_DEPTH] - 1;
        next_rx = next_rx + 1;
        if (!answer[27] || answer[23:16] != REG_POWER || answer[25:24] != RING_OK) begin
          fail($sformatf("response %h to a POWER read in the return", answer));
        end else if (!answer[3]) begin
          earliest = shown + 1;
        end else if (!answer[4]) begin
          earliest = shown;
          latest = shown;
        end else if (!answer[2]) begin
          earliest = shown - 1;
          latest = shown - 1;
        end else begin
          latest = (latest >= 0 && latest < shown - 2) ? latest : shown - 2;
          clamps = 1'b1;
        end
      end
      if (!clamps && push) begin
        ring_push(request_word(0, 1'b0, REG_POWER, 16'h0000));
      end
      push = !push;
    end
    ring_give();
    power = '0;
    while (power !== POWER_FULL && ring_period_count - rise < UP_WAIT_RING + 128) begin
      ring_read(REG_POWER, power);
    end
    if (power !== POWER_FULL) begin
      fail($sformatf("POWER %h after the return to full rate", power));
    end
    clock_offset = earliest - rise;
    if (latest < 0 || earliest != latest) begin
      fail($sformatf("the clock request of the return lies between ring_clk edges %0d and %0d after pwr_sw_good rose",
                     earliest - rise, latest - rise));
    end else begin
      $display("note: the return requests the clocks of lanes 2 and 3 at ring_clk edge %0d after pwr_sw_good rose",
               clock_offset);
    end
    current_half = 1'b0;
  endtask

  // Fall of pwr_sw_good now, at a falling edge of ring_clk
  function automatic void place_fall();
    dip_length <= 16'd8;
    fall_request <= 1'b1;
    fault_cycle = cycle;
    watch_upper_lanes = 1'b1;
  endfunction

  // The POWER read is sampled at the edge FAULT_FOLLOW + 1 after the fall,
  // so it shows the registers as the edge FAULT_FOLLOW left them.
  task automatic expect_fault_followed(input longint fall, input string what);
    logic [15:0] power;
    int     status;
    int     latency;
    longint sent_at;
    while (ring_period_count < fall + FAULT_FOLLOW - 1) @(negedge ring_clk);
    ring_exchange(1'b0, REG_POWER, 16'h0000, status, power, latency, sent_at);
    if (ring_tx_period != fall + FAULT_FOLLOW) begin
      fail($sformatf("%s: POWER read sent %0d ring periods after the fall, not %0d",
                     what, ring_tx_period - fall, FAULT_FOLLOW));
    end else if (status != int'(RING_OK) || (power & 16'h007D) !== 16'h0040) begin
      fail($sformatf("%s: POWER reads %h at ring_clk edge %0d after the fall, expected fault 1 with no clamp, clock, reset, busy or iso bit",
                     what, power, FAULT_FOLLOW + 1));
    end
    if (pwr_sw_iso !== 1'b0) begin
      fail($sformatf("%s: pwr_sw_iso %b after the ring side followed the fault", what, pwr_sw_iso));
    end
  endtask

  task automatic expect_fault_state(input string what);
    expect_register(REG_POWER, 16'h0040, 16'h007D, what);
    expect_register(REG_STATUS, 16'h0002, 16'h0002, what);
    if (pwr_sw_iso !== 1'b0) begin
      fail($sformatf("%s: pwr_sw_iso %b in the fault state", what, pwr_sw_iso));
    end
  endtask

  // Blocks wait in the FIFO for dm_ready, so the sequence to half rate
  // stays in its drain with the clamps open.
  task automatic hold_in_drain(input int blocks);
    logic [15:0] power;
    ready_mode = READY_LOW;
    send_random(blocks);
    if (dm_valid !== 1'b1) begin
      fail("no block waits at the port for the drain");
    end
    ring_write(REG_CONTROL, 16'h0001 | 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);
    wait_ring(24);
    ring_read(REG_POWER, power);
    if ((power & 16'h00FD) !== 16'h00BC) begin
      fail($sformatf("POWER %h: the sequence to half rate is not waiting in its drain with the clamps open", power));
    end
  endtask

  // pwr_sw_good falls in the drain. A second CONTROL write is pending
  // then, which the fault drops.
  task automatic fault_in_drain();
    longint fall;
    hold_in_drain(DRAIN_HELD);
    ring_write(REG_CONTROL, 16'h0001 | 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);

    ring_take();
    @(negedge ring_clk);
    fall = ring_period_count;
    place_fall();
    expect_fault_followed(fall, "fall of pwr_sw_good in down_drain");
    ring_give();
    fall_request <= 1'b0;

    // Drain ends
    ready_mode = READY_HIGH;
    wait_ring(40);
    if (!upper_lanes_gone) begin
      fail("no block left with lanes 2 and 3 absent after the rail fault in down_drain");
    end
    expect_fault_state("after the drain that a rail fault interrupted");
  endtask

  // The fall comes in the ring_clk cycle in which up_clamp requests the
  // clamps open, two edges after the clock request of the first return.
  task automatic fault_at_clamp(input longint clock_offset);
    longint rise;
    longint fall;
    ring_write(REG_CONTROL, 16'(log_freeze_bit) << CONTROL_LOG_FREEZE);
    wait_good_rise(rise);
    fall = rise + clock_offset + 1;
    ring_take();
    while (ring_period_count < fall) @(negedge ring_clk);
    if (ring_period_count != fall) begin
      fail($sformatf("the fall in up_clamp missed its ring_clk cycle by %0d", ring_period_count - fall));
    end
    place_fall();
    expect_fault_followed(fall, "fall of pwr_sw_good in up_clamp");
    ring_give();
    fall_request <= 1'b0;
    wait_ring(40);
    expect_fault_state("after a fall of pwr_sw_good in up_clamp");
  endtask

  // ===== Rail fault as the clamps close =====
  // dm_ready rises in a cycle of one ring_clk phase, so the clamps-open
  // request falls a fixed number of ring_clk edges after the last block
  // leaves. A round without a fall measures that lead.
  task automatic release_drain(output longint phase);
    longint start;
    int     first_transfer;
    do @(posedge clk); while ((cycle + 1) % phase_period != 0);
    ready_mode = READY_HIGH;
    start = cycle;
    first_transfer = port_transfers;
    do @(posedge clk); while (port_transfers - first_transfer < DRAIN_HELD && cycle - start < 64);
    if (port_transfers - first_transfer != DRAIN_HELD) begin
      fail($sformatf("%0d of the %0d blocks held for the drain left the port", port_transfers - first_transfer, DRAIN_HELD));
    end
    phase = last_transfer_cycle % phase_period;
  endtask

  function automatic longint ring_rise_ps(input longint count);
    return ring_edge_ps(2 * (count - 1));
  endfunction

  // POWER is read in every ring_clk period from the last transfer on. The
  // clamp, clock and reset requests fall at consecutive edges, and
  // pwr_sw_iso rises three edges after the clamps-open request.
  task automatic close_calibrate(output longint lead, output longint phase);
    logic [RING_W-1:0] answer;
    logic [15:0] power;
    longint shown;
    longint last_open;
    longint clamp_edge;
    longint iso_edge;
    int     first_rx;
    hold_in_drain(DRAIN_HELD);
    ring_take();
    release_drain(phase);
    @(posedge ring_clk);
    first_rx = ring_rx_written;
    for (int k = 0; k < CLOSE_READS; k++) begin
      ring_push(request_word(0, 1'b0, REG_POWER, 16'h0000));
    end
    wait_ring(CLOSE_READS + 4);
    ring_give();

    last_open = -1;
    clamp_edge = -1;
    iso_edge = -1;
    for (int k = first_rx; k < ring_rx_written; k++) begin
      answer = ring_rx_word[k % RING_DEPTH];
      shown = ring_rx_period[k % RING_DEPTH] - 1;
      power = answer[15:0];
      if (!answer[27] || answer[23:16] != REG_POWER || answer[25:24] != RING_OK) begin
        fail($sformatf("response %h to a POWER read as the clamps close", answer));
      end else begin
        if (power[0] && (power[2] || power[3] || power[4])) begin
          fail($sformatf("POWER %h: pwr_sw_iso high while lanes 2 and 3 are still active", power));
        end
        if (!power[0] && !power[5]) begin
          fail($sformatf("POWER %h: busy clear before the sequence to half rate raised pwr_sw_iso", power));
        end
        if (power[2]) begin
          last_open = shown;
        end else if (clamp_edge < 0) begin
          clamp_edge = shown;
          if (!power[3] || !power[4]) begin
            fail($sformatf("POWER %h: the clock or reset request fell with the clamps-open request", power));
          end
        end
        if (power[0] && iso_edge < 0) begin
          iso_edge = shown;
        end
      end
    end
    lead = clamp_edge - last_transfer_ring;
    if (last_open < 0 || clamp_edge < 0) begin
      fail("no POWER read after the last transfer showed the clamps-open request fall");
    end else if (clamp_edge != last_open + 1) begin
      fail($sformatf("the clamps-open request fell between ring_clk edges %0d and %0d after the last transfer",
                     last_open - last_transfer_ring, clamp_edge - last_transfer_ring));
    end else if (iso_edge != clamp_edge + 3) begin
      fail($sformatf("pwr_sw_iso rose %0d ring_clk edges after the clamps-open request fell, expected 3",
                     iso_edge - clamp_edge));
    end else begin
      $display("note: the clamps-open request falls at ring_clk edge %0d after the last block leaves", lead);
    end
    expect_register(REG_POWER, POWER_HALF, 16'hFFFD, "after the drain");
    current_half = 1'b1;
  endtask

  // pwr_sw_good falls offset_ps before the ring_clk edge at which the
  // clamps-open request falls, and the reads sampled at that edge and the
  // next show the request still set and then withdrawn.
  task automatic close_fault(input longint lead, input longint phase, input int offset_ps);
    logic [RING_W-1:0] answer;
    string  what;
    longint clamp_edge;
    longint got_phase;
    int     first_rx;
    what = $sformatf("fall of pwr_sw_good %0d ps before the clamps close", offset_ps);
    hold_in_drain(DRAIN_HELD);
    ring_take();
    release_drain(got_phase);
    clamp_edge = last_transfer_ring + lead;
    if (got_phase != phase || ring_period_count >= clamp_edge - 2) begin
      fail($sformatf("%s: last block left in cycle %0d of phase %0d, lead %0d, too late to place the fall",
                     what, last_transfer_cycle, got_phase, lead));
      ring_give();
      return;
    end
    while (ring_period_count < clamp_edge - 2) @(negedge ring_clk);
    @(posedge ring_clk);
    first_rx = ring_rx_written;
    ring_push(request_word(0, 1'b0, REG_POWER, 16'h0000));
    ring_push(request_word(0, 1'b0, REG_POWER, 16'h0000));
    #((ring_rise_ps(clamp_edge) - ring_rise_ps(clamp_edge - 1) - offset_ps) * 1ps);
    place_fall();
    expect_fault_followed(clamp_edge - 1, what);
    ring_give();
    fall_request <= 1'b0;

    // Request before and after the edge
    for (int k = first_rx; k < first_rx + 2; k++) begin
      answer = ring_rx_word[k % RING_DEPTH];
      if (k >= ring_rx_written || !answer[27] || answer[23:16] != REG_POWER
          || ring_rx_period[k % RING_DEPTH] - 1 != clamp_edge - 1 + (k - first_rx)
          || answer[2] != (k == first_rx) || !answer[3]) begin
        fail($sformatf("%s: POWER reads %h %s the ring_clk edge at which the clamps close, expected clamps_open %b",
                       what, answer[15:0], k == first_rx ? "before" : "after", k == first_rx));
      end
    end

    // Fault state, the sequence ended
    wait_ring(40);
    expect_register(REG_POWER, 16'h00C0, 16'h00FD, what);
    expect_register(REG_STATUS, 16'h0012, 16'h0012, what);
    if (pwr_sw_iso !== 1'b0) begin
      fail($sformatf("%s: pwr_sw_iso %b in the fault state", what, pwr_sw_iso));
    end
    current_half = 1'b1;
  endtask

  // Return from the fault state, after which blocks carry all four lanes
  task automatic close_recover();
    watch_upper_lanes = 1'b0;
    upper_lanes_gone = 1'b0;
    fault_cycle = -1;
    sequence_to_full(1'b0);
    ring_write(REG_STATUS, 16'h0002);
    expect_register(REG_STATUS, 16'h0000, 16'h0012, "STATUS after clearing the rail fault");
    expect_lanes_on = 1'b1;
    expected_lanes = 4'b1111;
    send_random(20);
    expect_lanes_on = 1'b0;
  endtask

  // ===== Ring node after a ring reset =====
  // Words sampled at the first two ring_clk edges after ring_rst_n rises
  // are dropped, and the third edge takes one. An ID read goes to the
  // second edge, a STATUS read to the third and a POWER read to the fourth.
  task automatic reads_after_ring_reset(input longint released, input logic [15:0] status_value,
                                        input logic [15:0] status_mask, input logic [15:0] power_value,
                                        input string what);
    logic [RING_W-1:0] answer;
    int first_rx;
    int status_answers;
    int power_answers;
    @(posedge ring_clk);
    first_rx = ring_rx_written;
    ring_push(request_word(0, 1'b0, REG_ID, 16'h0000));
    ring_push(request_word(0, 1'b0, REG_STATUS, 16'h0000));
    ring_push(request_word(0, 1'b0, REG_POWER, 16'h0000));
    wait_ring(8);
    if (ring_tx_period != released + FIRST_TAKEN) begin
      fail($sformatf("%s: STATUS read sampled at ring_clk edge %0d after the release, not %0d",
                     what, ring_tx_period - released, FIRST_TAKEN));
    end
    status_answers = 0;
    power_answers = 0;
    for (int k = first_rx; k < ring_rx_written; k++) begin
      answer = ring_rx_word[k % RING_DEPTH];
      if (!answer[27]) begin
        fail($sformatf("%s: word %h on ring_out after the ring reset", what, answer));
      end else if (answer[23:16] == REG_ID) begin
        fail($sformatf("%s: ID read sampled at ring_clk edge %0d after the release was answered with %h",
                       what, FIRST_TAKEN - 1, answer));
      end else if (answer[23:16] == REG_STATUS) begin
        status_answers = status_answers + 1;
        if (answer[25:24] != RING_OK || (answer[15:0] & status_mask) !== (status_value & status_mask)) begin
          fail($sformatf("%s: STATUS read at the first ring_clk edge that takes a word answered %h with status %0d, expected %h under mask %h",
                         what, answer[15:0], answer[25:24], status_value, status_mask));
        end
      end else if (answer[23:16] == REG_POWER) begin
        power_answers = power_answers + 1;
        if (answer[25:24] != RING_OK || answer[15:0] !== power_value) begin
          fail($sformatf("%s: POWER read at the second ring_clk edge that takes a word answered %h with status %0d, expected %h",
                         what, answer[15:0], answer[25:24], power_value));
        end
      end
    end
    if (status_answers != 1 || power_answers != 1) begin
      fail($sformatf("%s: %0d STATUS and %0d POWER responses after the ring reset, expected one each",
                     what, status_answers, power_answers));
    end
  endtask

  // Both resets released at a falling edge of clk, between two edges of
  // ring_clk. The reload cannot have loaded the core copy before the node
  // takes its first word, so STATUS.settings_loaded reads 0 there.
  task automatic power_up_together();
    longint released;
    while (ring_period_count < 2 * RING_RESET_LOW || cycle < CORE_RESET_LOW) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = ring_period_count;
    checks_on = 1'b1;
    zero_state_expected = 1'b1;
    no_output_expected = 1'b1;
    ring_take();
    reads_after_ring_reset(released, 16'h0000, 16'h001B, POWER_HALF, "power-up");
    ring_give();
    power_up_checks();
  endtask

  // A ring reset alone in traffic, released between two edges of
  // ring_clk, with the log frozen beforehand
  task automatic ring_reset_in_traffic();
    longint released;
    log_freeze_bit = 1'b1;
    ring_write(REG_CONTROL, 16'h0002);
    expect_register(REG_STATUS, 16'h0018, 16'h001F, "log frozen at full rate");
    expect_lanes_on = 1'b0;
    fork
      send_random(300);
      begin
        wait_cycles(40);
        ring_take();
        @(negedge ring_clk);
        ring_rst_n <= 1'b0;
        ring_reset_start = ring_period_count;
        ring_reset_cycle = cycle;
        watch_upper_lanes = 1'b1;
        wait_ring(RING_RESET_LOW);
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        released = ring_period_count;
        reads_after_ring_reset(released, 16'h0018, 16'h001F, POWER_HALF | 16'h0002, "ring reset in traffic");
        ring_give();
        expect_reset_settings("ring reset in traffic");
        expect_register(REG_CONTROL, 16'h0001, 16'hFFFF, "ring reset in traffic");
        log_freeze_bit = 1'b0;
      end
    join
    if (!upper_lanes_gone) begin
      fail("no block left with lanes 2 and 3 absent after the ring reset");
    end
  endtask

  // ===== Tests =====
  task automatic test_workload();
    fork
      run_schedule();
      begin
        while (first_exact_delivery < 0) @(posedge clk);
        window_start = first_exact_delivery + 64;
        window_end = window_start + 1800;
      end
    join
    if (window_start < 0 || last_cycle_delivered() < window_end) begin
      fail("the stream did not cover the steady window");
    end
    $display("FIGURE symbols_per_cycle %0.3f", real'(window_symbols) / real'(window_end - window_start));
    $display("FIGURE workload_start_ns %0.1f", real'(window_start) * clk_period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(window_end) * clk_period_ns);
  endtask

  function automatic longint last_cycle_delivered();
    longint latest;
    latest = -1;
    for (int i = 0; i < SENT_DEPTH; i++) begin
      if (sent_delivered[i] > latest) begin
        latest = sent_delivered[i];
      end
    end
    return latest;
  endfunction

  task automatic test_loop();
    measure_preset_latency();
    run_schedule();
    if (step_change_cycle >= 0) begin
      $display("FIGURE loop_latency_cycles %0d", step_change_cycle - step_cycle);
    end
  endtask

  task automatic test_half();
    expect_lanes_on = 1'b1;
    expected_lanes = 4'b0011;
    run_schedule();
    expect_register(REG_POWER, POWER_HALF, 16'hFFFF, "half rate, rail off");
    if (rail_on !== 1'b0) begin
      fail("the rail is still on at half rate");
    end
  endtask

  task automatic test_rate();
    run_schedule();
    expect_register(REG_POWER, POWER_FULL, 16'hFFFF, "after the rate changes");
    expect_register(REG_STATUS, 16'h0000, 16'h0012, "after the rail was switched off and on");
  endtask

  task automatic test_gaps();
    run_schedule();
    expect_register(REG_DROPS, 16'h0000, 16'hFFFF, "gaps");
    preset_in_traffic(-drift_preset);
    ring_reset_in_traffic();
  endtask

  // A preset written while blocks stream replaces the drift when its
  // transfer loads, so eq_drift shows it before the write is answered.
  task automatic preset_in_traffic(input logic [15:0] value);
    fork
      send_random(300);
      begin
        wait_cycles(100);
        preset_expected = preset_units(value);
        preset_seen = -1;
        preset_watch = 1'b1;
        ring_write(REG_DRIFT_INIT, value);
        wait_cycles(4);
        preset_watch = 1'b0;
        if (preset_seen < 0) begin
          fail($sformatf("eq_drift never showed %h after DRIFT_INIT was written with %h", preset_expected, value));
        end else if (preset_seen <= ring_tx_cycle) begin
          fail($sformatf("eq_drift showed %h before DRIFT_INIT was written", preset_expected));
        end else begin
          $display("note: eq_drift took the preset %h %0d cycles after the request", preset_expected,
                   preset_seen - ring_tx_cycle);
        end
      end
    join
  endtask

  task automatic test_reset();
    run_schedule();
    expect_register(REG_STATUS, 16'h0008, 16'h001F, "after the resets");
  endtask

  task automatic test_accept();
    int     delivered;
    longint first_sent;
    int     errors_before;
    expect_lanes_on = 1'b1;
    expected_lanes = 4'b1111;
    run_schedule();

    // Streamed reset of the segment
    errors_before = errors;
    if (stream_edges == 0 || stream_edges_on) begin
      fail("the streamed reset never reached its first accepting cycle");
    end else if (stream_idle_edges != 0 || stream_edges - stream_reset_edges < 2) begin
      fail($sformatf("eq_valid low at %0d of %0d edges from the fall of rst_n to cycle A, %0d of them after the release",
                     stream_idle_edges, stream_edges, stream_edges - stream_reset_edges));
    end
    if (first_out_pending) begin
      fail("no block left the port after the streamed reset");
    end else if (first_out_offset != 0 || first_out_lanes !== 4'b1111) begin
      fail($sformatf("first block out after the streamed reset was sent in cycle A%s%0d with dm_lanes %b, expected A and 1111",
                     first_out_offset < 0 ? "-" : "+", first_out_offset < 0 ? -first_out_offset : first_out_offset,
                     first_out_lanes));
    end
    if (errors == errors_before) begin
      $display("note: eq_valid high at all %0d edges from the fall of rst_n to cycle A, %0d of them after the release, and the block of A left first with dm_lanes %b",
               stream_edges, stream_edges - stream_reset_edges, first_out_lanes);
    end

    // Blocks of the core reset in traffic
    delivered = 0;
    first_sent = -1;
    for (int position = stream_first; position < sent_count; position++) begin
      if (sent_delivered[position % SENT_DEPTH] >= 0) begin
        delivered = delivered + 1;
        if (first_sent < 0) begin
          first_sent = sent_cycle[position % SENT_DEPTH];
        end
      end
    end
    if (stream_first < 0 || delivered == 0) begin
      fail("no block sent from the core reset in traffic on left the port");
    end else begin
      $display("note: %0d of %0d blocks sent from the core reset in traffic left the port, the first sent %0d cycles after rst_n rose",
               delivered, sent_count - stream_first, first_sent - stream_release);
    end
  endtask

  task automatic test_overflow();
    logic [15:0] value;
    drops_allowed = 1'b1;
    ready_mode = READY_BURSTS;
    burst_low = 5;
    burst_period = 40;
    fork
      run_schedule();
      begin
        // Backlog across the return
        while (!rate_pending) @(posedge clk);
        ready_mode = READY_LOW;
        while (rate_gap || rate_pending) @(posedge clk);
        wait_cycles(30);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait_cycles(500);
        ready_mode = READY_HIGH;
      end
    join
    ring_read(REG_DROPS, value);
    if (int'(value) != drops_counted) begin
      fail($sformatf("DROPS reads %0d, the port lost %0d blocks", value, drops_counted));
    end
    if (drops_counted == 0) begin
      fail("the overflow run dropped no block");
    end
    expect_register(REG_STATUS, 16'h0011, 16'h0011, "after drops");
    ring_write(REG_STATUS, 16'h0001);
    expect_register(REG_DROPS, 16'h0000, 16'hFFFF, "DROPS after clearing STATUS.drop");
    expect_register(REG_STATUS, 16'h0000, 16'h0011, "STATUS after clearing the drop");
    $display("note: %0d blocks dropped", drops_counted);
  endtask

  task automatic test_rail();
    longint clock_offset;
    longint close_lead;
    longint close_phase;
    run_schedule();
    if (cleared_while_held == 0) begin
      fail("no block was waiting at the port when the rail fault cleared lanes 2 and 3");
    end
    expect_register(REG_POWER, 16'h0000, 16'h0005, "clamps after the dip");
    if (!upper_lanes_gone) begin
      fail("no block left with lanes 2 and 3 absent after the rail fault");
    end
    send_random(100);
    expect_register(REG_POWER, 16'h0000, 16'h0004, "clamps before the return");

    // Return of lanes 2 and 3
    watch_upper_lanes = 1'b0;
    fault_cycle = -1;
    sequence_to_full(1'b0);
    ring_write(REG_STATUS, 16'h0003);
    expect_register(REG_STATUS, 16'h0000, 16'h0013, "STATUS after clearing the rail fault");
    wait_cycles(40);
    expect_lanes_on = 1'b1;
    expected_lanes = 4'b1111;
    send_random(100);
    expect_lanes_on = 1'b0;

    // Clamps closing after a drain, and a return observed edge by edge
    close_calibrate(close_lead, close_phase);
    wait_rail_off();
    return_observed(clock_offset);

    // Falls in down_drain and in up_clamp
    upper_lanes_gone = 1'b0;
    fault_in_drain();
    sequence_to_half();
    wait_rail_off();
    watch_upper_lanes = 1'b0;
    upper_lanes_gone = 1'b0;
    fault_cycle = -1;
    ring_write(REG_STATUS, 16'h0002);
    expect_register(REG_STATUS, 16'h0000, 16'h0002, "rail fault cleared");
    fault_at_clamp(clock_offset);

    // Falls just before the clamps close
    for (int round = 0; round < CLOSE_ROUNDS; round++) begin
      close_recover();
      close_fault(close_lead, close_phase,
                  CLOSE_FIRST_PS + round * (CLOSE_LAST_PS - CLOSE_FIRST_PS) / (CLOSE_ROUNDS - 1));
    end
    close_recover();
  endtask

  task automatic test_ring();
    run_schedule();
    ring_checks();
  endtask

  task automatic test_sweep();
    run_schedule();
    sweep_checks();
  endtask

  // ===== Register ring checks =====
  task automatic expect_status(input logic write, input logic [7:0] address, input logic [15:0] data,
                               input int status, input int latency_limit, input string what);
    int actual;
    int latency;
    logic [15:0] value;
    ring_access(write, address, data, actual, value, latency);
    if (actual != status) begin
      fail($sformatf("%s: register %h answered with status %0d, expected %0d", what, address, actual, status));
    end else if (latency > latency_limit) begin
      fail($sformatf("%s: register %h answered after %0d ring periods, limit %0d", what, address, latency, latency_limit));
    end
  endtask

  task automatic ring_checks();
    logic [7:0]  unmapped [0:6];
    logic [7:0]  read_only [0:4];
    logic [15:0] previous;
    int first_rx;

    expect_status(1'b0, REG_ID, 16'h0000, int'(RING_OK), 1, "ID");
    expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID");

    // Unmapped addresses
    unmapped = '{8'h03, 8'h09, 8'h0F, 8'h13, 8'h1F, 8'h22, 8'hFF};
    foreach (unmapped[i]) begin
      expect_status(1'b0, unmapped[i], 16'h0000, int'(RING_UNMAPPED), ACCESS_LIMIT, "unmapped read");
      expect_status(1'b1, unmapped[i], 16'hFFFF, int'(RING_UNMAPPED), ACCESS_LIMIT, "unmapped write");
    end

    // Read-only registers
    read_only = '{REG_ID, REG_POWER, REG_DROPS, REG_LOG_ADDR, REG_TRACE_DATA};
    foreach (read_only[i]) begin
      if (read_only[i] != REG_TRACE_DATA) begin
        ring_read(read_only[i], previous);
      end
      expect_status(1'b1, read_only[i], 16'h5A5A, int'(RING_ERROR), ACCESS_LIMIT, "write to a read-only register");
      if (read_only[i] != REG_TRACE_DATA) begin
        expect_register(read_only[i], previous, 16'hFFFF, "read-only register after a write");
      end
    end

    // Settings read back
    // Each setting gets its own value, none of them its reset value, so
    // a write that misses its register or lands in another one shows.
    ring_write(REG_Q_PHASE, 16'h1357);
    ring_write(REG_Q_DRIFT, 16'h2468);
    ring_write(REG_Q_GAIN, 16'h1234);
    ring_write(REG_R_FLOOR, 16'h369C);
    ring_write(REG_P_INIT, 16'h48AD);
    expect_register(REG_Q_PHASE, 16'h1357, 16'hFFFF, "Q_PHASE");
    expect_register(REG_Q_DRIFT, 16'h2468, 16'hFFFF, "Q_DRIFT");
    expect_register(REG_Q_GAIN, 16'h1234, 16'hFFFF, "Q_GAIN");
    expect_register(REG_R_FLOOR, 16'h369C, 16'hFFFF, "R_FLOOR");
    expect_register(REG_P_INIT, 16'h48AD, 16'hFFFF, "P_INIT");

    // Register widths
    ring_write(REG_TRACE_ADDR, 16'hFFFF);
    expect_register(REG_TRACE_ADDR, 16'h07FF, 16'hFFFF, "TRACE_ADDR field width");
    expect_register(REG_CONTROL, 16'h0003, 16'hFFFF, "CONTROL");
    ring_write(REG_STATUS, 16'h0000);
    expect_register(REG_STATUS, 16'h0018, 16'h001F, "STATUS after writing zeros");

    // Pass-through words
    ring_take();
    @(posedge ring_clk);
    first_rx = ring_rx_written;
    ring_push(request_word(3, 1'b0, REG_ID, 16'h1111));
    ring_push({4'd0, 1'b1, 1'b0, 2'b00, REG_ID, 16'h2222});
    ring_push({4'd5, 1'b1, 1'b1, 2'b01, 8'h44, 16'h3333});
    wait_ring(6);
    check_forwarded(first_rx, 0, request_word(2, 1'b0, REG_ID, 16'h1111));
    check_forwarded(first_rx, 1, {4'd0, 1'b1, 1'b0, 2'b00, REG_ID, 16'h2222});
    check_forwarded(first_rx, 2, {4'd5, 1'b1, 1'b1, 2'b01, 8'h44, 16'h3333});

    // Response behind forwarded words
    first_rx = ring_rx_written;
    ring_push(request_word(0, 1'b0, REG_DROPS, 16'h0000));
    for (int i = 0; i < 20; i++) begin
      ring_push(request_word(1, 1'b0, 8'(i), 16'(i)));
    end
    wait_ring(ACCESS_LIMIT + 28);
    check_busy_ring(first_rx);

    // Request while one is pending
    first_rx = ring_rx_written;
    ring_push(request_word(0, 1'b0, REG_LOG_ADDR, 16'h0000));
    ring_push(request_word(0, 1'b0, REG_ID, 16'h0000));
    wait_ring(ACCESS_LIMIT + 4);
    check_refused(first_rx);
    ring_give();

    // Logging resumed
    log_freeze_bit = 1'b0;
    ring_write(REG_CONTROL, 16'h0001);
    expect_register(REG_STATUS, 16'h0000, 16'h0010, "log unfrozen");
    ring_write(REG_TRACE_ADDR, 16'h0000);
    expect_status(1'b0, REG_TRACE_DATA, 16'h0000, int'(RING_ERROR), ACCESS_LIMIT, "trace read while logging");
    expect_register(REG_TRACE_ADDR, 16'h0000, 16'hFFFF, "TRACE_ADDR after a refused read");
  endtask

  task automatic check_forwarded(input int first_rx, input int position, input logic [RING_W-1:0] word);
    if (first_rx + position >= ring_rx_written) begin
      fail($sformatf("word %h was not forwarded", word));
    end else if (ring_rx_word[(first_rx + position) % RING_DEPTH] !== word) begin
      fail($sformatf("forwarded %h, expected %h", ring_rx_word[(first_rx + position) % RING_DEPTH], word));
    end
  endtask

  // Forwarded words and one response
  task automatic check_busy_ring(input int first_rx);
    int forwarded;
    int responses;
    logic [RING_W-1:0] word;
    forwarded = 0;
    responses = 0;
    for (int k = first_rx; k < ring_rx_written; k++) begin
      word = ring_rx_word[k % RING_DEPTH];
      if (word[27]) begin
        responses = responses + 1;
        if (word[23:16] != REG_DROPS || word[25:24] != RING_OK) begin
          fail($sformatf("unexpected response %h while forwarding", word));
        end
      end else begin
        if (word !== request_word(0, 1'b0, 8'(forwarded), 16'(forwarded))) begin
          fail($sformatf("forwarded word %0d is %h", forwarded, word));
        end
        if (forwarded > 0 && ring_rx_period[k % RING_DEPTH] != ring_rx_period[(k - 1) % RING_DEPTH] + 1
            && !ring_rx_word[(k - 1) % RING_DEPTH][27]) begin
          fail("forwarded words did not leave in consecutive cycles");
        end
        forwarded = forwarded + 1;
      end
    end
    if (forwarded != 20 || responses != 1) begin
      fail($sformatf("%0d words forwarded and %0d responses, expected 20 and 1", forwarded, responses));
    end
  endtask

  task automatic check_refused(input int first_rx);
    logic [RING_W-1:0] word;
    logic refused;
    logic answered;
    refused = 1'b0;
    answered = 1'b0;
    for (int k = first_rx; k < ring_rx_written; k++) begin
      word = ring_rx_word[k % RING_DEPTH];
      if (word[27] && word[23:16] == REG_ID) begin
        refused = word[25:24] == RING_ERROR && word[15:0] == 16'h0000 && !answered;
      end
      if (word[27] && word[23:16] == REG_LOG_ADDR) begin
        answered = word[25:24] == RING_OK;
      end
    end
    if (!refused || !answered) begin
      fail("a request during a pending core access was not refused at once, or the first was not answered");
    end
  endtask

  // ===== Reset sweeps =====
  task automatic sweep_checks();
    logic [15:0] reference;
    logic [15:0] value;
    int status;
    int span;

    // Trace reads, log frozen
    log_freeze_bit = 1'b1;
    ring_write(REG_CONTROL, 16'h0003);
    expect_register(REG_STATUS, 16'h0010, 16'h0010, "log frozen for the sweep");
    ring_write(REG_TRACE_ADDR, 16'h0028);
    ring_read(REG_TRACE_DATA, reference);
    if (model_log_word(5, 0, value) && reference !== value) begin
      fail($sformatf("trace entry 5 word 0 reads %h, model %h", reference, value));
    end
    measure_span(REG_TRACE_DATA, span);
    for (int offset = 0; offset <= span + 2; offset++) begin
      ring_write(REG_TRACE_ADDR, 16'h0028);
      swept_read(REG_TRACE_DATA, offset, 1'b1, 1'b0, status, value);
      if (status == int'(RING_OK)) begin
        if (value !== reference) begin
          fail($sformatf("trace read with rst_n at offset %0d: ok with %h, expected %h", offset, value, reference));
        end
        expect_register(REG_TRACE_ADDR, 16'h0029, 16'hFFFF, "TRACE_ADDR after a served read");
      end else if (status == int'(RING_ERROR)) begin
        expect_register(REG_TRACE_ADDR, 16'h0028, 16'hFFFF, "TRACE_ADDR after a refused read");
      end else begin
        fail($sformatf("trace read with rst_n at offset %0d: status %0d", offset, status));
      end
      wait_settings_loaded("trace sweep");
    end
    report_sweep("rst_n across a trace read", span);

    // LOG_ADDR reads, logging running
    log_freeze_bit = 1'b0;
    ring_write(REG_CONTROL, 16'h0001);
    measure_span(REG_LOG_ADDR, span);
    for (int offset = 0; offset <= span + 2; offset++) begin
      send_random(3);
      ring_read(REG_LOG_ADDR, reference);
      swept_read(REG_LOG_ADDR, offset, 1'b1, 1'b0, status, value);
      if (!(status == int'(RING_ERROR)
            || (status == int'(RING_OK) && (value === reference || value === 16'h00FF)))) begin
        fail($sformatf("LOG_ADDR read with rst_n at offset %0d: status %0d data %h, before %h",
                       offset, status, value, reference));
      end
      wait_settings_loaded("LOG_ADDR sweep");
    end
    report_sweep("rst_n across a LOG_ADDR read", span);

    // Ring reset, alone and with rst_n
    for (int both = 0; both < 2; both++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        send_random(3);
        ring_read(REG_LOG_ADDR, reference);
        swept_read(REG_LOG_ADDR, offset, both == 1, 1'b1, status, value);
        if (!(status == NO_RESPONSE || (status == int'(RING_ERROR) && both == 1)
              || (status == int'(RING_OK) && (value === reference || (both == 1 && value === 16'h00FF))))) begin
          fail($sformatf("LOG_ADDR read with %s at offset %0d: status %0d data %h, before %h",
                         both == 1 ? "both resets" : "ring_rst_n", offset, status, value, reference));
        end
        if (both == 1) begin
          wait_settings_loaded("reset sweep");
        end
        ring_read(REG_LOG_ADDR, value);
        if (both == 0 && value !== reference) begin
          fail($sformatf("LOG_ADDR reads %h after a ring reset, before %h", value, reference));
        end
        expect_reset_settings(both == 1 ? "both resets in the sweep" : "ring reset in the sweep");
      end
      report_sweep(both == 1 ? "both resets across a LOG_ADDR read" : "ring_rst_n across a LOG_ADDR read", span);
    end
  endtask

  // Transfer span in core cycles
  task automatic measure_span(input logic [7:0] address, output int span);
    int status;
    int latency;
    logic [15:0] value;
    longint sent_at;
    ring_take();
    ring_exchange(1'b0, address, 16'h0000, status, value, latency, sent_at);
    span = int'(ring_rx_cycle[(ring_rx_written - 1) % RING_DEPTH] - sent_at);
    ring_give();
    if (status != int'(RING_OK)) begin
      fail($sformatf("reference read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic swept_read(input logic [7:0] address, input int offset, input logic core, input logic ring,
                            output int status, output logic [15:0] value);
    int latency;
    longint sent_at;
    int waiting_from;
    ring_take();
    waiting_from = ring_tx_read;
    fork
      ring_exchange(1'b0, address, 16'h0000, status, value, latency, sent_at);
      begin
        while (ring_tx_read == waiting_from) @(posedge clk);
        edge_after(ring_tx_cycle + offset);
        if (core) begin
          rst_n <= 1'b0;
        end
        if (ring) begin
          ring_rst_n <= 1'b0;
          ring_reset_start = ring_period_count;
        end
        fork
          begin
            if (core) begin
              wait_cycles(CORE_RESET_LOW);
              rst_n <= 1'b1;
            end
          end
          begin
            if (ring) begin
              wait_ring(RING_RESET_LOW);
              ring_rst_n <= 1'b1;
            end
          end
        join
      end
    join
    wait_ring(4);
    ring_give();
    outcomes[status] = outcomes[status] + 1;
  endtask

  function automatic void report_sweep(input string what, input int span);
    $display("note: %s swept over %0d core cycles: %0d ok, %0d error, %0d without response",
             what, span + 3, outcomes[int'(RING_OK)], outcomes[int'(RING_ERROR)], outcomes[NO_RESPONSE]);
    for (int i = 0; i <= NO_RESPONSE; i++) begin
      outcomes[i] = 0;
    end
  endfunction

  // ===== Test-mode run =====
  localparam int     TEST_SETTLE        = 2;
  localparam int     TEST_RING_QUARTERS = 47;
  localparam int     TEST_RESET_RING    = 2 * RING_RESET_LOW;
  localparam int     TEST_CHECK_RING    = LOAD_LIMIT_RING + 16;
  localparam longint TEST_WATCHDOG      = 6000;

  // Set where declared, because the other runs never clear them and may
  // start from random register contents.
  logic   test_clk_checks   = 1'b0;
  logic   test_ring_checks  = 1'b0;
  longint test_clk_checked  = 0;
  longint test_ring_checked = 0;
  string  test_phase        = "in reset";

  function automatic logic [LANES-1:0] lanes_not_zero(input logic [BLOCK_W-1:0] data);
    for (int l = 0; l < LANES; l++) begin
      lanes_not_zero[l] = data[l*LANE_W +: LANE_W] !== '0;
    end
  endfunction

  function automatic void test_mismatch(input string reason);
    fail($sformatf("test mode, %s: %s", test_phase, reason));
  endfunction

  // Reset values at the falling edges
  always @(negedge clk) begin
    if (test_clk_checks) begin
      test_clk_checked = test_clk_checked + 1;
      if (dm_valid !== 1'b0) begin
        test_mismatch($sformatf("dm_valid %b, reset value 0", dm_valid));
      end
      if (dm_lanes !== '0) begin
        test_mismatch($sformatf("dm_lanes %b, reset value 0000", dm_lanes));
      end
      if (dm_data !== '0) begin
        test_mismatch($sformatf("dm_data not 0 in lanes %b, reset value 0", lanes_not_zero(dm_data)));
      end
      if (eq_phase !== '0) begin
        test_mismatch($sformatf("eq_phase %h, reset value 00000", eq_phase));
      end
      if (eq_drift !== '0) begin
        test_mismatch($sformatf("eq_drift %h, reset value 00000", eq_drift));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (test_ring_checks) begin
      test_ring_checked = test_ring_checked + 1;
      if (ring_out_valid !== 1'b0) begin
        test_mismatch($sformatf("ring_out_valid %b, reset value 0", ring_out_valid));
      end
      if (pwr_sw_iso !== 1'b1) begin
        test_mismatch($sformatf("pwr_sw_iso %b, reset value 1", pwr_sw_iso));
      end
    end
  end

  // test_mode rises at time 0, before either clock starts. VDD_SW must be
  // on during test, but the regulator keeps the rail off while pwr_sw_iso
  // is 1, so pwr_sw_good is forced to 1 for the whole run.
  task automatic test_test_mode();
    test_mode = 1'b1;
    force pwr_sw_good = 1'b1;
    ring_quarters = TEST_RING_QUARTERS;
    watchdog_cycles = TEST_WATCHDOG;
    $display("test %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period_ns, clk_period_ns * ring_quarters / 4.0);
    clocks_running = 1'b1;

    // Reset values from the second edge of each clock
    repeat (TEST_SETTLE) @(negedge clk);
    test_clk_checks = 1'b1;
    repeat (TEST_SETTLE) @(negedge ring_clk);
    test_ring_checks = 1'b1;

    // Both resets held past their minimum lengths and released together at
    // a falling edge of clk just after one of ring_clk, clear of the rising
    // edges of both clocks
    while (ring_period_count < TEST_RESET_RING || cycle < 2 * CORE_RESET_LOW) begin
      @(negedge ring_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_phase = "after the release";
    $display("note: resets released after %0d clk and %0d ring_clk cycles", cycle, ring_period_count);

    // Idle past the reload of the settings
    repeat (TEST_CHECK_RING) @(negedge ring_clk);
    @(posedge clk);
    test_clk_checks = 1'b0;
    test_ring_checks = 1'b0;
    $display("note: checked %0d clk and %0d ring_clk cycles", test_clk_checked, test_ring_checked);
    if (test_clk_checked < TEST_CHECK_RING || test_ring_checked < TEST_CHECK_RING) begin
      fail("too few cycles checked in test mode");
    end
    finish_bench();
  endtask

  // ===== Start-up =====
  task automatic load_case();
    logic [255:0] header;
    string expect_file;
    string stim_file;
    expect_file = {cases_dir, test_name, ".expect.hex"};
    stim_file = {cases_dir, test_name, ".stim.hex"};
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_memory[i] = '0;
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_memory[i] = '0;
      stim_to_sent[i] = 0;
      stim_to_record[i] = -1;
    end
    $readmemh(expect_file, expect_memory);
    $readmemh(stim_file, stim_memory);
    header = expect_memory[SCHEDULE_BASE];
    for (int pointer = 0; pointer < field32(header, 80); pointer++) begin
      stim_to_record[field32(expect_memory[OUTPUT_BASE + pointer], 0)] = pointer;
    end
    if (header[7:0] != OP_HEADER || header[15:8] != 8'(FORMAT)) begin
      fail($sformatf("%s is missing or of another format", expect_file));
      finish_bench();
    end
    ring_quarters = int'(header[175:160]);
    ring_shift = int'(header[159:144]);
    phase_period = ring_quarters;
    while (phase_period % 2 == 0) begin
      phase_period = phase_period / 2;
    end
  endtask

  task automatic initialise();
    errors = 0;
    first_error = "";
    finished = 1'b0;
    clocks_running = 1'b0;
    cycle = 0;
    ring_period_count = 0;
    ring_shift = 0;
    watchdog_cycles = 1000000;
    sent_count = 0;
    entry_pending = 1'b0;
    entry_index = 0;
    early_stream = 1'b0;
    stream_first = -1;
    stream_release = -1;
    stream_edges_on = 1'b0;
    stream_edges_last = 1'b0;
    stream_reset_before = 1'b0;
    stream_edges = 0;
    stream_reset_edges = 0;
    stream_idle_edges = 0;
    first_out_pending = 1'b0;
    first_out_offset = 0;
    first_out_lanes = '0;
    exact = 1'b0;
    drops_allowed = 1'b0;
    out_pointer = 0;
    out_end = 0;
    drops_counted = 0;
    loose_next = 0;
    cleared_while_held = 0;
    first_exact_delivery = -1;
    window_symbols = 0;
    window_start = -1;
    window_end = -1;
    minimum_latency = -1;
    watch_upper_lanes = 1'b0;
    upper_lanes_gone = 1'b0;
    ring_reset_cycle = -1;
    expect_lanes_on = 1'b0;
    expected_lanes = '0;
    no_output_expected = 1'b0;
    zero_state_expected = 1'b0;
    fault_cycle = -1;
    port_transfers = 0;
    last_transfer_cycle = -1;
    last_transfer_ring = -1;
    held_valid = 1'b0;
    held_data = '0;
    held_lanes = '0;
    held_gain = '0;
    held_noise = '0;
    ready_now = 1'b1;
    engine_state = ENGINE_STOP;
    program_counter = 0;
    pause_record = '0;
    engine_start_cycle = 0;
    op_active = 1'b0;
    op_left = 0;
    op_next_stim = 0;
    op_half = 1'b0;
    rate_pending = 1'b0;
    rate_gap = 1'b0;
    rate_busy = 1'b0;
    segment_exact = 1'b0;
    state_pointer = 0;
    state_left = 0;
    model_cycle = 0;
    random_left = 0;
    core_reset_left = 0;
    current_half = 1'b1;
    log_freeze_bit = 1'b0;
    log_base = 0;
    events_written = 0;
    events_read = 0;
    handlers_running = 0;
    drift_preset = DRIFT_INIT_RESET;
    preset_watch = 1'b0;
    preset_expected = '0;
    preset_seen = -1;
    preset_mark_value = '0;
    preset_mark_lead = 0;
    preset_latency = -1;
    settings_written = '0;
    watch_state = 1'b0;
    watch_from = 0;
    watch_found = -1;
    step_cycle = -1;
    step_change_cycle = -1;
    step_reference = '0;
    checks_on = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    burst_low = 0;
    burst_period = 1;
    random_state = 32'h1234_5678;
    ring_tx_written = 0;
    ring_tx_read = 0;
    ring_tx_period = 0;
    ring_tx_cycle = 0;
    ring_rx_written = 0;
    for (int i = 0; i <= NO_RESPONSE; i++) begin
      outcomes[i] = 0;
    end
    ring_ticket_next = 0;
    ring_ticket_serving = 0;
    ring_reset_start = 0;
    for (int i = 0; i < SENT_DEPTH; i++) begin
      sent_data[i] = '0;
      sent_half[i] = 1'b0;
      sent_phase[i] = '0;
      sent_drift[i] = '0;
      sent_cycle[i] = -1;
      sent_delivered[i] = -1;
      sent_dropped[i] = 1'b0;
      sent_stim[i] = -1;
      sent_exact[i] = 1'b0;
      sent_early[i] = 1'b0;
    end
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_tx_word[i] = '0;
      ring_rx_word[i] = '0;
      ring_rx_period[i] = 0;
      ring_rx_cycle[i] = 0;
    end
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_kind[i] = 0;
      event_value[i] = 0;
      event_cycle[i] = 0;
    end
    for (int i = 0; i <= 256; i++) begin
      sine_table[i] = $rtoi($floor(255.0 * $sin(2.0 * 3.141592653589793 * i / 1024.0) + 0.5));
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    eq_valid = 1'b0;
    eq_data = '0;
    dm_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rail_off_delay = 16'd40;
    rail_on_delay = 16'd30;
    dip_request = 1'b0;
    fall_request = 1'b0;
    dip_length = 16'd5;
  endtask

  // Power-up
  task automatic power_up();
    fork
      begin
        wait_cycles(CORE_RESET_LOW);
        rst_n <= 1'b1;
      end
      begin
        wait_ring(RING_RESET_LOW);
        ring_rst_n <= 1'b1;
      end
    join
    wait_cycles(2);
    checks_on = 1'b1;
    zero_state_expected = 1'b1;
    no_output_expected = 1'b1;

    // The ring node leaves reset through its synchronizer, and a word in
    // that time may be dropped, so the first access waits for it.
    wait_ring(4);
    power_up_checks();
  endtask

  task automatic power_up_checks();
    wait_settings_loaded("power-up");
    expect_reset_settings("power-up");
    expect_register(REG_POWER, POWER_HALF, 16'hFFFF, "power-up");
    expect_register(REG_CONTROL, 16'h0001, 16'hFFFF, "power-up");
    expect_register(REG_DROPS, 16'h0000, 16'hFFFF, "power-up");
    expect_register(REG_LOG_ADDR, 16'h00FF, 16'hFFFF, "power-up");
    expect_register(REG_DRIFT_INIT, DRIFT_INIT_RESET, 16'hFFFF, "power-up");
    expect_register(REG_STATUS, 16'h0008, 16'h001F, "power-up");
    zero_state_expected = 1'b0;
    no_output_expected = 1'b0;
  endtask

  initial begin : main
    initialise();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk_period_ns = 0.851;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.851;
    end
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    random_state = 32'h1234_5678 ^ 32'(seed);

    // The test-mode run reads no case file and ends here
    if (test_name == "test_mode") begin
      test_test_mode();
      disable main;
    end

    load_case();
    $display("test %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period_ns, clk_period_ns * ring_quarters / 4.0);
    clocks_running = 1'b1;
    if (test_name == "gaps") begin
      power_up_together();
    end else begin
      power_up();
    end

    case (test_name)
      "workload": test_workload();
      "loop":     test_loop();
      "half":     test_half();
      "rate":     test_rate();
      "gaps":     test_gaps();
      "reset":    test_reset();
      "sweep":    test_sweep();
      "overflow": test_overflow();
      "rail":     test_rail();
      "ring":     test_ring();
      "accept":   test_accept();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

// ---------------------------------------------------------------------------
// cpr_ring.sv
// Ring node, ring registers and transfers to the core
// ---------------------------------------------------------------------------

module cpr_ring
  import cpr_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  output logic                   control_write,
  output logic                   control_rate_half,
  input  logic                   sequencer_rate_half,
  input  logic                   sequencer_transfer,
  output logic                   sequencer_transfer_done,
  input  logic [POWER_W-1:0]     power_state,

  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   ring_core_rst_n,

  output logic                   rate_half,
  output logic                   accept_enable,
  output logic                   log_freeze,
  output logic [SETTING_W-1:0]   q_phase,
  output logic [SETTING_W-1:0]   q_drift,
  output logic [SETTING_W-1:0]   q_gain,
  output logic [SETTING_W-1:0]   r_floor,
  output logic [SETTING_W-1:0]   p_init,
  output logic [SETTING_W-1:0]   drift_init,

  input  logic                   drop_next,
  output logic                   drop_sticky,
  input  logic                   fault_sticky,
  output logic                   clear_fault,
  input  logic                   log_frozen,
  input  logic [LOG_ADDR_W-1:0]  log_address,

  output logic                   trace_request,
  output logic [TRACE_AW-1:0]    trace_address,
  input  logic                   trace_done,
  input  logic                   trace_error,
  input  logic [RING_DATA_W-1:0] trace_data
);

  // ===========================================================================
  // Transfer commands
  // ===========================================================================

  typedef enum logic [2:0] {
    COMMAND_SETTINGS,
    COMMAND_CLEAR,
    COMMAND_DROPS,
    COMMAND_LOG_ADDRESS,
    COMMAND_TRACE
  } command_t;

  // One flag per setting that a transfer can load
  typedef struct packed {
    logic log_freeze;
    logic q_phase;
    logic q_drift;
    logic q_gain;
    logic r_floor;
    logic p_init;
    logic drift_init;
  } settings_t;

  // ===========================================================================
  // Incoming word
  // ===========================================================================

  logic [3:0]             in_hop;
  logic                   in_response;
  logic                   in_write;
  logic [RING_ADDR_W-1:0] in_address;
  logic [RING_DATA_W-1:0] in_data;
  logic                   own_request;
  logic                   pass_word;
  logic [RING_W-1:0]      forward_word;

  assign in_hop      = ring_in_data[31:28];
  assign in_response = ring_in_data[27];
  assign in_write    = ring_in_data[26];
  assign in_address  = ring_in_data[23:16];
  assign in_data     = ring_in_data[15:0];

  assign own_request  = ring_in_valid & !in_response & (in_hop == 4'd0);
  assign pass_word    = ring_in_valid & !own_request;
  assign forward_word = in_response ? ring_in_data : {in_hop - 4'd1, ring_in_data[27:0]};

  // ===========================================================================
  // Address decode
  // ===========================================================================

  logic                   mapped;
  logic                   read_only;
  logic                   core_read;
  logic                   settings_write;
  logic                   status_write;
  logic [RING_DATA_W-1:0] local_data;

  logic [RING_DATA_W-1:0] control_register;
  logic [SETTING_W-1:0]   q_phase_register;
  logic [SETTING_W-1:0]   q_drift_register;
  logic [SETTING_W-1:0]   q_gain_register;
  logic [SETTING_W-1:0]   r_floor_register;
  logic [SETTING_W-1:0]   p_init_register;
  logic [SETTING_W-1:0]   drift_init_register;
  logic [TRACE_AW-1:0]    trace_address_register;
  logic [RING_DATA_W-1:0] status_register;

  always_comb begin
    mapped         = 1'b1;
    read_only      = 1'b0;
    core_read      = 1'b0;
    settings_write = 1'b0;
    status_write   = 1'b0;
    local_data     = '0;
    case (in_address)
      REG_ID: begin
        read_only  = 1'b1;
        local_data = ID_VALUE;
      end
      REG_CONTROL: begin
        settings_write = in_write;
        local_data     = control_register;
      end
      REG_POWER: begin
        read_only  = 1'b1;
        local_data = RING_DATA_W'(power_state);
      end
      REG_Q_PHASE: begin
        settings_write = in_write;
        local_data     = q_phase_register;
      end
      REG_Q_DRIFT: begin
        settings_write = in_write;
        local_data     = q_drift_register;
      end
      REG_Q_GAIN: begin
        settings_write = in_write;
        local_data     = q_gain_register;
      end
      REG_R_FLOOR: begin
        settings_write = in_write;
        local_data     = r_floor_register;
      end
      REG_P_INIT: begin
        settings_write = in_write;
        local_data     = p_init_register;
      end
      REG_DRIFT_INIT: begin
        settings_write = in_write;
        local_data     = drift_init_register;
      end
      REG_STATUS: begin
        status_write = in_write;
        local_data   = status_register;
      end
      REG_DROPS: begin
        read_only = 1'b1;
        core_read = !in_write;
      end
      REG_LOG_ADDR: begin
        read_only = 1'b1;
        core_read = !in_write;
      end
      REG_TRACE_ADDR: begin
        local_data = RING_DATA_W'(trace_address_register);
      end
      REG_TRACE_DATA: begin
        read_only = 1'b1;
        core_read = !in_write;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ===========================================================================
  // Request handling
  // ===========================================================================

  logic                   access_pending;
  logic                   core_access;
  logic                   write_error;
  logic [1:0]             local_status;
  logic [RING_DATA_W-1:0] local_response_data;
  logic [RING_W-1:0]      local_response;

  assign core_access = own_request & mapped & !access_pending &
                       (core_read | settings_write | status_write);
  assign write_error = in_write & read_only;

  always_comb begin
    local_status        = RING_OK;
    local_response_data = in_write ? in_data : local_data;
    if (!mapped) begin
      local_status        = RING_UNMAPPED;
      local_response_data = '0;
    end else if (access_pending | write_error) begin
      local_status        = RING_ERROR;
      local_response_data = '0;
    end
  end

  assign local_response = {in_hop, 1'b1, in_write, local_status, in_address, local_response_data};

  // A core access keeps its request word until the response leaves.
  logic                   access_write;
  logic [RING_ADDR_W-1:0] access_address;
  logic [RING_DATA_W-1:0] access_data;
  logic [3:0]             access_hop;
  command_t               access_command;
  logic                   command_waiting;
  logic                   write_waiting;
  logic                   response_sent;
  logic [RING_DATA_W-1:0] hold_data;
  logic                   hold_error;

  // ===========================================================================
  // Transfer channel, ring side
  // ===========================================================================

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_t;

  channel_t               channel;
  logic                   transfer_request;
  command_t               transfer_command;
  logic                   transfer_rate_update;
  logic                   transfer_rate_half;
  logic                   transfer_for_access;
  logic                   transfer_for_sequencer;
  settings_t              transfer_settings;
  logic                   sequencer_waiting;
  logic [RING_DATA_W-1:0] result_data;
  logic                   result_error;

  logic acknowledge;
  logic acknowledge_seen;
  logic core_reset_seen;
  logic loaded_seen;
  logic drop_seen;
  logic fault_seen;
  logic frozen_seen;

  logic      reload_needed;
  settings_t written_settings;
  settings_t applied_settings;
  logic      launch_settings;
  logic      launch_command;
  logic      transfer_complete;

  assign reload_needed     = !loaded_seen & !core_reset_seen;
  assign launch_settings   = (channel == CHANNEL_IDLE) &
                             (write_waiting | sequencer_waiting | reload_needed);
  assign launch_command    = (channel == CHANNEL_IDLE) & !launch_settings & command_waiting;
  assign transfer_complete = (channel == CHANNEL_RELEASE) & !acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      channel                <= CHANNEL_IDLE;
      transfer_request       <= 1'b0;
      transfer_command       <= COMMAND_SETTINGS;
      transfer_rate_update   <= 1'b0;
      transfer_rate_half     <= 1'b1;
      transfer_for_access    <= 1'b0;
      transfer_for_sequencer <= 1'b0;
      transfer_settings      <= '0;
      result_data            <= '0;
      result_error           <= 1'b0;
    end else begin
      case (channel)
        CHANNEL_IDLE: begin
          if (launch_settings) begin
            channel                <= CHANNEL_REQUEST;
            transfer_request       <= 1'b1;
            transfer_command       <= COMMAND_SETTINGS;
            transfer_rate_update   <= sequencer_waiting | reload_needed;
            transfer_rate_half     <= sequencer_rate_half;
            transfer_for_access    <= write_waiting;
            transfer_for_sequencer <= sequencer_waiting;
            transfer_settings      <= reload_needed ? '1 : (written_settings | applied_settings);
          end else if (launch_command) begin
            channel                <= CHANNEL_REQUEST;
            transfer_request       <= 1'b1;
            transfer_command       <= access_command;
            transfer_rate_update   <= 1'b0;
            transfer_for_access    <= 1'b1;
            transfer_for_sequencer <= 1'b0;
          end
        end
        CHANNEL_REQUEST: begin
          if (acknowledge_seen) begin
            channel          <= CHANNEL_RELEASE;
            transfer_request <= 1'b0;
            result_data      <= hold_data;
            result_error     <= hold_error;
          end
        end
        default: begin
          if (!acknowledge_seen)
            channel <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  assign sequencer_transfer_done = transfer_complete & transfer_for_sequencer;

  // ===========================================================================
  // Ring registers and waiting work
  // ===========================================================================

  // A write to a setting reaches its register when the transfer that carries
  // it starts, so the registers never change under a transfer in flight.
  logic apply_write;

  assign apply_write = launch_settings & write_waiting;

  always_comb begin
    applied_settings = '0;
    if (apply_write) begin
      case (access_address)
        REG_CONTROL:    applied_settings.log_freeze = 1'b1;
        REG_Q_PHASE:    applied_settings.q_phase    = 1'b1;
        REG_Q_DRIFT:    applied_settings.q_drift    = 1'b1;
        REG_Q_GAIN:     applied_settings.q_gain     = 1'b1;
        REG_R_FLOOR:    applied_settings.r_floor    = 1'b1;
        REG_P_INIT:     applied_settings.p_init     = 1'b1;
        REG_DRIFT_INIT: applied_settings.drift_init = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_register       <= RING_DATA_W'(1 << CONTROL_RATE_HALF);
      q_phase_register       <= Q_PHASE_RESET;
      q_drift_register       <= Q_DRIFT_RESET;
      q_gain_register        <= Q_GAIN_RESET;
      r_floor_register       <= R_FLOOR_RESET;
      p_init_register        <= P_INIT_RESET;
      drift_init_register    <= DRIFT_INIT_RESET;
      trace_address_register <= '0;
      written_settings       <= '0;
    end else begin
      written_settings <= written_settings | applied_settings;
      if (apply_write) begin
        case (access_address)
          REG_CONTROL:    control_register    <= access_data & RING_DATA_W'(3);
          REG_Q_PHASE:    q_phase_register    <= access_data;
          REG_Q_DRIFT:    q_drift_register    <= access_data;
          REG_Q_GAIN:     q_gain_register     <= access_data;
          REG_R_FLOOR:    r_floor_register    <= access_data;
          REG_P_INIT:     p_init_register     <= access_data;
          REG_DRIFT_INIT: drift_init_register <= access_data;
          default: ;
        endcase
      end
      if (own_request & mapped & !access_pending & in_write & (in_address == REG_TRACE_ADDR))
        trace_address_register <= in_data[TRACE_AW-1:0];
      else if (transfer_complete & (transfer_command == COMMAND_TRACE) & !result_error)
        trace_address_register <= trace_address_register + 1'b1;
    end
  end

  assign control_write     = apply_write & (access_address == REG_CONTROL);
  assign control_rate_half = control_register[CONTROL_RATE_HALF];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_pending    <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_data       <= '0;
      access_hop        <= '0;
      access_command    <= COMMAND_SETTINGS;
      command_waiting   <= 1'b0;
      write_waiting     <= 1'b0;
      sequencer_waiting <= 1'b0;
    end else begin
      if (core_access) begin
        access_pending <= 1'b1;
        access_write   <= in_write;
        access_address <= in_address;
        access_data    <= in_data;
        access_hop     <= in_hop;
        case (in_address)
          REG_STATUS:   access_command <= COMMAND_CLEAR;
          REG_DROPS:    access_command <= COMMAND_DROPS;
          REG_LOG_ADDR: access_command <= COMMAND_LOG_ADDRESS;
          default:      access_command <= COMMAND_TRACE;
        endcase
      end else if (response_sent) begin
        access_pending <= 1'b0;
      end

      write_waiting     <= (write_waiting & !launch_settings) | (core_access & settings_write);
      command_waiting   <= (command_waiting & !launch_command) | (core_access & !settings_write);
      sequencer_waiting <= (sequencer_waiting & !launch_settings) | sequencer_transfer;
    end
  end

  // ===========================================================================
  // Responses and ring output
  // ===========================================================================

  logic                   response_ready;
  logic [RING_W-1:0]      response_word;
  logic [1:0]             access_status;
  logic [RING_DATA_W-1:0] access_response_data;

  assign access_status        = result_error ? RING_ERROR : RING_OK;
  assign access_response_data = result_error ? '0 : (access_write ? access_data : result_data);
  assign response_sent        = response_ready & !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_ready <= 1'b0;
      response_word  <= '0;
    end else if (transfer_complete & transfer_for_access) begin
      response_ready <= 1'b1;
      response_word  <= {access_hop, 1'b1, access_write, access_status, access_address,
                         access_response_data};
    end else if (response_sent) begin
      response_ready <= 1'b0;
    end
  end

  // Pass-through words and answers to new requests take the output first.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (pass_word) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= forward_word;
    end else if (own_request & !core_access) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= local_response;
    end else if (response_sent) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_word;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Core status into ring_clk
  // ===========================================================================

  cpr_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // The status copies take no reset, so that they hold the core's state
  // through a ring reset and STATUS shows it from the first request that
  // the node takes. The loaded flag then never starts a reload after a
  // ring reset alone, which would carry the half rate of the reset
  // sequencer.
  cpr_sync_no_reset u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (!core_rst_n),
    .data_out (core_reset_seen)
  );

  cpr_sync_no_reset u_loaded_sync (
    .clk      (ring_clk),
    .data_in  (accept_enable),
    .data_out (loaded_seen)
  );

  cpr_sync_no_reset u_drop_sync (
    .clk      (ring_clk),
    .data_in  (drop_sticky),
    .data_out (drop_seen)
  );

  cpr_sync_no_reset u_fault_sync (
    .clk      (ring_clk),
    .data_in  (fault_sticky),
    .data_out (fault_seen)
  );

  cpr_sync_no_reset u_frozen_sync (
    .clk      (ring_clk),
    .data_in  (log_frozen),
    .data_out (frozen_seen)
  );

  always_comb begin
    status_register                    = '0;
    status_register[STATUS_DROP]       = drop_seen;
    status_register[STATUS_RAIL_FAULT] = fault_seen;
    status_register[STATUS_CORE_RESET] = core_reset_seen;
    status_register[STATUS_LOADED]     = loaded_seen;
    status_register[STATUS_LOG_FROZEN] = frozen_seen;
  end

  // ===========================================================================
  // Transfer channel, core side
  // ===========================================================================

  logic                   request_seen;
  logic                   core_active;
  logic                   core_start;
  logic                   reset_during;
  logic                   load_settings;
  logic                   clear_drop;
  logic [RING_DATA_W-1:0] drop_count;

  cpr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (ring_core_rst_n),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  assign core_start    = request_seen & !acknowledge & !core_active;
  assign load_settings = core_start & (transfer_command == COMMAND_SETTINGS);
  assign clear_drop    = core_start & (transfer_command == COMMAND_CLEAR) & access_data[STATUS_DROP];
  assign clear_fault   = core_start & (transfer_command == COMMAND_CLEAR) & access_data[STATUS_RAIL_FAULT];
  assign trace_request = core_start & (transfer_command == COMMAND_TRACE);
  assign trace_address = trace_address_register;

  // Only the ring reset or a falling request clears this side. A core reset
  // during an action ends it with the error flag instead.
  always_ff @(posedge clk) begin
    if (!ring_core_rst_n | !request_seen) begin
      acknowledge  <= 1'b0;
      core_active  <= 1'b0;
      reset_during <= 1'b0;
      hold_data    <= '0;
      hold_error   <= 1'b0;
    end else if (core_start) begin
      case (transfer_command)
        COMMAND_TRACE: begin
          core_active  <= 1'b1;
          reset_during <= !core_rst_n;
        end
        COMMAND_DROPS: begin
          acknowledge <= 1'b1;
          hold_data   <= drop_count;
          hold_error  <= !core_rst_n;
        end
        COMMAND_LOG_ADDRESS: begin
          acknowledge <= 1'b1;
          hold_data   <= RING_DATA_W'(log_address);
          hold_error  <= !core_rst_n;
        end
        default: begin
          acknowledge <= 1'b1;
          hold_error  <= !core_rst_n;
        end
      endcase
    end else if (core_active) begin
      reset_during <= reset_during | !core_rst_n;
      if (trace_done | reset_during | !core_rst_n) begin
        core_active <= 1'b0;
        acknowledge <= 1'b1;
        hold_data   <= trace_data;
        hold_error  <= trace_error | reset_during | !core_rst_n;
      end
    end
  end

  // ===========================================================================
  // Drop counter
  // ===========================================================================

  // The drop is recorded when the dropped block would have left the EKF, so
  // that it is the last block in the history log. A drop in the same cycle
  // as a clear is counted after the clear. The counter sits beside the ring
  // node and the history, and only the drop tag comes from the output stage.
  logic drop_recorded;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      drop_recorded <= 1'b0;
    else
      drop_recorded <= drop_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_sticky <= 1'b0;
      drop_count  <= '0;
    end else if (drop_recorded) begin
      drop_sticky <= 1'b1;
      if (clear_drop)
        drop_count <= RING_DATA_W'(1);
      else if (drop_count != '1)
        drop_count <= drop_count + 1'b1;
    end else if (clear_drop) begin
      drop_sticky <= 1'b0;
      drop_count  <= '0;
    end
  end

  // ===========================================================================
  // Settings copy
  // ===========================================================================

  // Only a transfer that carries the rate marks the copy loaded, so a plain
  // settings write after a core reset cannot leave the reset rate in use.
  // A transfer loads only the settings written since the ring reset, and
  // the reload after a core reset loads them all, so that a ring reset
  // alone leaves the core its settings and the tracked drift.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rate_half     <= 1'b1;
      accept_enable <= 1'b0;
      log_freeze    <= 1'b0;
      q_phase       <= Q_PHASE_RESET;
      q_drift       <= Q_DRIFT_RESET;
      q_gain        <= Q_GAIN_RESET;
      r_floor       <= R_FLOOR_RESET;
      p_init        <= P_INIT_RESET;
      drift_init    <= DRIFT_INIT_RESET;
    end else if (load_settings) begin
      if (transfer_rate_update) begin
        rate_half     <= transfer_rate_half;
        accept_enable <= 1'b1;
      end
      if (transfer_settings.log_freeze)
        log_freeze <= control_register[CONTROL_LOG_FREEZE];
      if (transfer_settings.q_phase)
        q_phase <= q_phase_register;
      if (transfer_settings.q_drift)
        q_drift <= q_drift_register;
      if (transfer_settings.q_gain)
        q_gain <= q_gain_register;
      if (transfer_settings.r_floor)
        r_floor <= r_floor_register;
      if (transfer_settings.p_init)
        p_init <= p_init_register;
      if (transfer_settings.drift_init)
        drift_init <= drift_init_register;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// cpr_pkg.sv
// Shared sizes, formats and ring register map
// ---------------------------------------------------------------------------

package cpr_pkg;

  // ===== Sizes =====
  localparam int N          = 10;           // symbol positions per lane
  localparam int LANES      = 4;
  localparam int SYM_W      = 32;           // XI, XQ, YI, YQ at 8 bits each
  localparam int LANE_W     = SYM_W * N;    // one lane's slice of a block
  localparam int BLOCK_W    = LANE_W * LANES;
  localparam int M_FULL     = 4 * N;
  localparam int M_HALF     = 2 * N;
  localparam int SAMPLES    = 2 * N;        // samples per lane per block

  // ===== State formats =====
  localparam int PHASE_W    = 20;           // binary angle, 2 pi = 2**20
  localparam int DRIFT_W    = 20;           // signed, phase units per block
  localparam int GAIN_W     = 16;           // unsigned Q8.8
  localparam int NOISE_W    = 16;

  // ===== Lane arithmetic =====
  localparam int TRIG_W     = 9;            // signed, full scale 255
  localparam int DEROT_W    = 10;           // derotated component before saturation
  localparam int INN_W      = 16;           // lane phase and amplitude sums
  localparam int ERR_W      = 24;           // lane error power sum

  // Position weight per rate, round(2**16 / M)
  localparam int RECIP_W    = 16;
  localparam int RECIP_FULL = ((1 << RECIP_W) + M_FULL / 2) / M_FULL;
  localparam int RECIP_HALF = ((1 << RECIP_W) + M_HALF / 2) / M_HALF;
  localparam int STEP_W     = DRIFT_W + 13;  // signed drift times weight

  // ===== Delay line and output =====
  localparam int DL_DEPTH   = 64;           // words per bank
  localparam int DL_AW      = $clog2(DL_DEPTH);
  localparam int LAG        = 9;            // delay-line lag L, odd
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_AW    = 3;

  // ===== History =====
  localparam int HIST_DEPTH = 256;
  localparam int HIST_AW    = $clog2(HIST_DEPTH);
  localparam int HIST_W     = 64;

  // ===== Scan =====
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_W      = TOP_CHAINS + 1 + LANES * LANE_CHAINS;

  // ===== Ring word =====
  localparam int RING_W     = 32;
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 16;

  // Ring status codes
  localparam logic [1:0] RING_OK        = 2'b00;
  localparam logic [1:0] RING_ERROR     = 2'b01;
  localparam logic [1:0] RING_UNMAPPED  = 2'b10;

  // Ring register addresses
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_POWER      = 8'h02;
  localparam logic [7:0] REG_Q_PHASE    = 8'h04;
  localparam logic [7:0] REG_Q_DRIFT    = 8'h05;
  localparam logic [7:0] REG_Q_GAIN     = 8'h06;
  localparam logic [7:0] REG_R_FLOOR    = 8'h07;
  localparam logic [7:0] REG_P_INIT     = 8'h08;
  localparam logic [7:0] REG_DRIFT_INIT = 8'h0A;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_DROPS      = 8'h11;
  localparam logic [7:0] REG_LOG_ADDR   = 8'h12;
  localparam logic [7:0] REG_TRACE_ADDR = 8'h20;
  localparam logic [7:0] REG_TRACE_DATA = 8'h21;

  localparam logic [15:0] ID_VALUE      = 16'hC9E0 | 16'(N);

  // Register fields
  localparam int CONTROL_RATE_HALF  = 0;
  localparam int CONTROL_LOG_FREEZE = 1;

  localparam int STATUS_DROP        = 0;
  localparam int STATUS_RAIL_FAULT  = 1;
  localparam int STATUS_CORE_RESET  = 2;
  localparam int STATUS_LOADED      = 3;
  localparam int STATUS_LOG_FROZEN  = 4;

  localparam int POWER_W            = 8;
  localparam int LOG_ADDR_W         = HIST_AW + 1;  // entry and wrapped flag
  localparam int TRACE_AW           = HIST_AW + 3;  // entry, memory, word
  localparam int POST_INN_W         = 18;           // logged phase innovation

  // Noise settings, reset to the closed-loop settings at 100 kHz linewidth
  localparam int SETTING_W              = 16;
  localparam logic [15:0] Q_PHASE_RESET = 16'h38D0;
  localparam logic [15:0] Q_DRIFT_RESET = 16'h0001;
  localparam logic [15:0] Q_GAIN_RESET  = 16'h0004;
  localparam logic [15:0] R_FLOOR_RESET = 16'h0010;
  localparam logic [15:0] P_INIT_RESET  = 16'h2000;

  // Drift preset, signed, 16 phase units per block for each LSB
  localparam logic [15:0] DRIFT_INIT_RESET = 16'h0000;

endpackage

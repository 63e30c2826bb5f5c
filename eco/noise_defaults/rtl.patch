--- a/rtl/cpr_pkg.sv
+++ b/rtl/cpr_pkg.sv
@@ -93,13 +93,13 @@
   localparam int TRACE_AW           = HIST_AW + 3;  // entry, memory, word
   localparam int POST_INN_W         = 18;           // logged phase innovation
 
-  // Noise settings, reset values provisional until the EKF scaling is fixed
+  // Noise settings, reset to the closed-loop settings at 100 kHz linewidth
   localparam int SETTING_W              = 16;
-  localparam logic [15:0] Q_PHASE_RESET = 16'h0040;
+  localparam logic [15:0] Q_PHASE_RESET = 16'h38D0;
   localparam logic [15:0] Q_DRIFT_RESET = 16'h0001;
-  localparam logic [15:0] Q_GAIN_RESET  = 16'h0010;
-  localparam logic [15:0] R_FLOOR_RESET = 16'h0100;
-  localparam logic [15:0] P_INIT_RESET  = 16'h1000;
+  localparam logic [15:0] Q_GAIN_RESET  = 16'h0004;
+  localparam logic [15:0] R_FLOOR_RESET = 16'h0010;
+  localparam logic [15:0] P_INIT_RESET  = 16'h2000;
 
   // Drift preset, signed, 16 phase units per block for each LSB
   localparam logic [15:0] DRIFT_INIT_RESET = 16'h0000;

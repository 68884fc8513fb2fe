diff -ru a/rtl/sgc_est.v b/rtl/sgc_est.v
--- a/rtl/sgc_est.v
+++ b/rtl/sgc_est.v
@@ -10,6 +10,7 @@
     input  wire        gen_frame_start,
     input  wire        ctrl_run,
     input  wire        ctrl_update,
+    input  wire        ctrl_keystone_lock,
     input  wire [2:0]  ctrl_alpha_shift,
     input  wire [10:0] in_width,
     input  wire [10:0] in_height,
@@ -128,6 +129,7 @@
         .clk          (gclk),
         .rst_n        (rst_n),
         .start        (start_fit),
+        .keystone_lock (ctrl_keystone_lock),
         .abort        (fit_abort),
         .param_t      (param_t),
         .param_r      (param_r),
diff -ru a/rtl/sgc_est_fit.v b/rtl/sgc_est_fit.v
--- a/rtl/sgc_est_fit.v
+++ b/rtl/sgc_est_fit.v
@@ -4,6 +4,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        start,
+    input  wire        keystone_lock,
     input  wire        abort,
     input  wire [15:0] param_t,
     input  wire [15:0] param_r,
@@ -121,6 +122,7 @@
     reg         [6:0] used_count;
     reg        [16:0] pivot;
     reg signed [17:0] held_operand;
+    reg               keystone_locked;
 
     // Multiplier issue and destination pipeline
     reg               issue;
@@ -649,6 +651,13 @@
     wire last_entry = window == 7'd63;
     wire advance    = state == FETCH && fetched_ready || state == WINDOW && window_end && window != 7'd64 && (last_entry || fetched_ready);
 
+    // Take the lock once a fit, since each iteration decides the hold again
+    always @(posedge clk) begin
+        if (start) begin
+            keystone_locked <= keystone_lock;
+        end
+    end
+
     // Main sequence
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -829,7 +838,7 @@
                             step <= 5'd0;
                             if (pivot_row == 2'd3) begin
                                 state         <= BACK;
-                                keystone_held <= keystone_low;
+                                keystone_held <= keystone_low | keystone_locked;
                             end else if (read_sum < 27'sd64) begin
                                 state    <= IDLE;
                                 busy     <= 1'b0;
diff -ru a/rtl/sgc_regs.v b/rtl/sgc_regs.v
--- a/rtl/sgc_regs.v
+++ b/rtl/sgc_regs.v
@@ -25,6 +25,7 @@
     output wire        control_valid,
     output wire        ctrl_run,
     output wire        ctrl_update,
+    output wire        ctrl_keystone_lock,
     output wire [1:0]  ctrl_passes,
     output wire [2:0]  ctrl_alpha_shift,
     output wire [10:0] in_width,
@@ -138,6 +139,7 @@
         .gen_frame_start  (gen_frame_start),
         .ctrl_run         (ctrl_run),
         .ctrl_update      (ctrl_update),
+        .ctrl_keystone_lock (ctrl_keystone_lock),
         .ctrl_passes      (ctrl_passes),
         .ctrl_alpha_shift (ctrl_alpha_shift),
         .in_width         (in_width),
diff -ru a/rtl/sgc_regs_ahb.v b/rtl/sgc_regs_ahb.v
--- a/rtl/sgc_regs_ahb.v
+++ b/rtl/sgc_regs_ahb.v
@@ -41,8 +41,8 @@
     localparam [1:0] TYPE_READ    = 2'd3;
 
     localparam [23:0] ID_UPPER        = 24'h534743;
-    localparam [7:0]  REVISION        = 8'h01;
-    localparam [31:0] CTRL_MASK       = 32'h00000733;
+    localparam [7:0]  REVISION        = 8'h02;
+    localparam [31:0] CTRL_MASK       = 32'h00000737;
     localparam [31:0] FRAME_SIZE_MASK = 32'h07FF07FF;
 
     localparam [9:0] INDEX_ID         = 10'd0;
@@ -66,6 +66,7 @@
 
     reg        ctrl_run;
     reg        ctrl_update;
+    reg        ctrl_keystone_lock;
     reg [1:0]  ctrl_passes;
     reg [2:0]  ctrl_alpha_shift;
     reg [10:0] frame_width;
@@ -84,7 +85,7 @@
 
     // Build the register images
     wire [31:0] id_image = {ID_UPPER, revision};
-    wire [31:0] ctrl_image = {21'd0, ctrl_alpha_shift, 2'd0, ctrl_passes, 2'd0, ctrl_update, ctrl_run};
+    wire [31:0] ctrl_image = {21'd0, ctrl_alpha_shift, 2'd0, ctrl_passes, 1'b0, ctrl_keystone_lock, ctrl_update, ctrl_run};
     wire [31:0] frame_size_image = {5'd0, frame_height, 5'd0, frame_width};
 
     // Byte lanes and burst type carry nothing for word registers
@@ -313,6 +314,7 @@
         if (!rst_n) begin
             ctrl_run         <= 1'b1;
             ctrl_update      <= 1'b1;
+            ctrl_keystone_lock <= 1'b0;
             ctrl_passes      <= 2'd0;
             ctrl_alpha_shift <= 3'd2;
             frame_width      <= 11'd1920;
@@ -330,6 +332,7 @@
             end else begin
                 ctrl_run         <= request_data[0];
                 ctrl_update      <= request_data[1];
+                ctrl_keystone_lock <= request_data[2];
                 ctrl_passes      <= request_data[5:4];
                 ctrl_alpha_shift <= request_data[10:8];
                 frame_width      <= request_data[42:32];
diff -ru a/rtl/sgc_regs_core.v b/rtl/sgc_regs_core.v
--- a/rtl/sgc_regs_core.v
+++ b/rtl/sgc_regs_core.v
@@ -19,6 +19,7 @@
 
     output reg         ctrl_run,
     output reg         ctrl_update,
+    output reg         ctrl_keystone_lock,
     output reg  [1:0]  ctrl_passes,
     output reg  [2:0]  ctrl_alpha_shift,
     output reg  [10:0] in_width,
@@ -166,6 +167,7 @@
         if (receive_control) begin
             ctrl_run        <= request_data[0];
             ctrl_update     <= request_data[1];
+            ctrl_keystone_lock <= request_data[2];
             ctrl_passes     <= request_data[5:4];
             received_width  <= request_data[42:32];
             received_height <= request_data[58:48];
diff -ru a/rtl/sgc_top.v b/rtl/sgc_top.v
--- a/rtl/sgc_top.v
+++ b/rtl/sgc_top.v
@@ -92,6 +92,7 @@
     wire         control_valid;
     wire         ctrl_run;
     wire         ctrl_update;
+    wire         ctrl_keystone_lock;
     wire [1:0]   ctrl_passes;
     wire [2:0]   ctrl_alpha_shift;
     wire [10:0]  in_width;
@@ -271,6 +272,7 @@
         .gen_frame_start  (gen_frame_start),
         .ctrl_run         (ctrl_run),
         .ctrl_update      (ctrl_update),
+        .ctrl_keystone_lock (ctrl_keystone_lock),
         .ctrl_alpha_shift (ctrl_alpha_shift),
         .in_width         (in_width),
         .in_height        (in_height),
@@ -323,6 +325,7 @@
         .control_valid     (control_valid),
         .ctrl_run          (ctrl_run),
         .ctrl_update       (ctrl_update),
+        .ctrl_keystone_lock (ctrl_keystone_lock),
         .ctrl_passes       (ctrl_passes),
         .ctrl_alpha_shift  (ctrl_alpha_shift),
         .in_width          (in_width),

--- a/rtl/bayeux_tce.v
+++ b/rtl/bayeux_tce.v
@@ -74,6 +74,7 @@
     wire [15:0] cfg_seed;
     wire [15:0] cfg_taps;
     wire [1:0]  cfg_ted_shift;
+    wire        cfg_ted_mute;
     wire [3:0]  cfg_fit_zone;
     wire [11:0] cfg_lp_base;
     wire [15:0] cfg_lp_gain;
@@ -252,6 +253,8 @@
     );
 
     // Carry the timing error east
+    // Mute only at the D inputs of the output registers. A metal change then adds one spare gate for
+    // each bit, and the latency and every other path stay as they are.
     reg        ted_mid1_valid;
     reg [11:0] ted_mid1_error;
     reg        ted_mid2_valid;
@@ -270,8 +273,8 @@
             ted_mid1_error <= err;
             ted_mid2_valid <= ted_mid1_valid;
             ted_mid2_error <= ted_mid1_error;
-            ted_valid <= ted_mid2_valid;
-            ted_error <= ted_mid2_error;
+            ted_valid <= ted_mid2_valid & ~cfg_ted_mute;
+            ted_error <= ted_mid2_error & {12{~cfg_ted_mute}};
         end
     end
 
@@ -438,6 +441,7 @@
         .cfg_seed          (cfg_seed),
         .cfg_taps          (cfg_taps),
         .cfg_ted_shift     (cfg_ted_shift),
+        .cfg_ted_mute      (cfg_ted_mute),
         .cfg_fit_zone      (cfg_fit_zone),
         .cfg_lp_base       (cfg_lp_base),
         .cfg_lp_gain       (cfg_lp_gain),
--- a/rtl/tce_ahb_regs.v
+++ b/rtl/tce_ahb_regs.v
@@ -28,6 +28,7 @@
     output reg [15:0] cfg_seed,
     output     [15:0] cfg_taps,
     output reg [1:0]  cfg_ted_shift,
+    output reg        cfg_ted_mute,
     output reg [3:0]  cfg_fit_zone,
     output reg [11:0] cfg_lp_base,
     output reg [15:0] cfg_lp_gain,
@@ -152,7 +153,7 @@
     // Take the version field from its tie cells
     wire [7:0]  version;
 
-    tce_version #(.VALUE(8'h02)) u_version (.version(version));
+    tce_version #(.VALUE(8'h03)) u_version (.version(version));
 
     // Read a fabric register
     reg  [31:0] fabric_value;
@@ -316,7 +317,7 @@
             6'h13: register_value = {19'd0, cfg_start};
             6'h14: register_value = {16'd0, cfg_seed};
             6'h15: register_value = {16'd0, cfg_taps};
-            6'h16: register_value = {30'd0, cfg_ted_shift};
+            6'h16: register_value = {29'd0, cfg_ted_mute, cfg_ted_shift};
             6'h17: register_value = {28'd0, cfg_fit_zone};
             6'h18: register_value = {20'd0, cfg_lp_base};
             6'h19: register_value = {16'd0, cfg_lp_gain};
@@ -423,6 +424,7 @@
             cfg_seed <= 16'hffff;
             taps_field <= 13'h0c00;
             cfg_ted_shift <= 2'd0;
+            cfg_ted_mute <= 1'b0;
             cfg_fit_zone <= 4'd0;
             cfg_lp_base <= 12'h800;
             cfg_lp_gain <= 16'd0;
@@ -438,7 +440,10 @@
                 6'h13: cfg_start <= cmd_data[12:0];
                 6'h14: cfg_seed <= cmd_data;
                 6'h15: taps_field <= cmd_data[15:3];
-                6'h16: cfg_ted_shift <= cmd_data[1:0];
+                6'h16: begin
+                    cfg_ted_shift <= cmd_data[1:0];
+                    cfg_ted_mute <= cmd_data[2];
+                end
                 6'h17: cfg_fit_zone <= cmd_data[3:0];
                 6'h18: cfg_lp_base <= cmd_data[11:0];
                 6'h19: cfg_lp_gain <= cmd_data;

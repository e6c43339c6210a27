diff -ruN a/formal/clip_counter_saturation.sv b/formal/clip_counter_saturation.sv
--- a/formal/clip_counter_saturation.sv	2026-12-23 09:18:49.613626355 +0000
+++ b/formal/clip_counter_saturation.sv	2026-12-23 09:18:49.847712001 +0000
@@ -15,6 +15,7 @@
   input logic [11:0] blue,
   input logic        frame_end,
   input logic        clip_all,
+  input logic        clip_pause,
   input logic        clipped,
   input logic        last_pixel,
   input logic        clear_status,
@@ -50,7 +51,7 @@
   always_ff @(posedge clk) begin
     started <= 1'b1;
     checked <= rst_n;
-    expected_clipped <= pixel_valid && (clip_all ? (red == 12'hfff && green == 12'hfff && blue == 12'hfff)
+    expected_clipped <= pixel_valid && !clip_pause && (clip_all ? (red == 12'hfff && green == 12'hfff && blue == 12'hfff)
                                                   : (red == 12'hfff || green == 12'hfff || blue == 12'hfff));
     expected_last <= pixel_valid && frame_end;
     if (!clear_n) begin
@@ -94,6 +95,7 @@
   .blue         (blue),
   .frame_end    (frame_end),
   .clip_all     (clip_all),
+  .clip_pause   (clip_pause),
   .clipped      (clipped),
   .last_pixel   (last_pixel),
   .clear_status (clear_status),

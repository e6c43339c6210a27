diff -ru a/rtl/clip_counter.sv b/rtl/clip_counter.sv
--- a/rtl/clip_counter.sv	2026-12-23 03:33:21.815361207 +0000
+++ b/rtl/clip_counter.sv	2026-12-23 03:33:22.065448550 +0000
@@ -13,6 +13,7 @@
   input  logic        frame_end,
   input  logic        frame_cut_short,
   input  logic        clip_all,
+  input  logic        clip_pause,
 
   input  logic        clear_status,
   input  logic [3:0]  frame_number,
@@ -40,7 +41,7 @@
       clipped <= 1'b0;
       last_pixel <= 1'b0;
     end else begin
-      clipped <= pixel_valid && (clip_all ? (red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)
+      clipped <= pixel_valid && !clip_pause && (clip_all ? (red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)
                                           : (red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE));
       last_pixel <= pixel_valid && frame_end;
     end
diff -ru a/rtl/debayer_engine.sv b/rtl/debayer_engine.sv
--- a/rtl/debayer_engine.sv	2026-12-23 03:33:21.815435496 +0000
+++ b/rtl/debayer_engine.sv	2026-12-23 03:33:22.065723737 +0000
@@ -58,6 +58,7 @@
   // Status and parameters
   logic        clear_status;
   logic        clip_all;
+  logic        clip_pause;
   logic [15:0] frame_count;
   logic [19:0] clip_count;
   logic [3:0]  clip_frame;
@@ -184,6 +185,7 @@
     .moire_shift     (moire_shift),
     .clear_status    (clear_status),
     .clip_all        (clip_all),
+    .clip_pause      (clip_pause),
     .frame_count     (frame_count),
     .line_error      (line_error),
     .frame_error     (frame_error),
@@ -209,6 +211,7 @@
     .frame_end    (next_frame_end),
     .frame_cut_short (frame_cut_short),
     .clip_all     (clip_all),
+    .clip_pause   (clip_pause),
     .clear_status (clear_status),
     .frame_number (frame_count[3:0]),
     .clip_count   (clip_count),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 03:33:21.815259135 +0000
+++ b/rtl/register_file.sv	2026-12-23 03:33:22.065066430 +0000
@@ -28,6 +28,7 @@
   output logic [2:0]  moire_shift,
   output logic        clear_status,
   output logic        clip_all,
+  output logic        clip_pause,
   input  logic [15:0] frame_count,
   input  logic        line_error,
   input  logic        frame_error,
@@ -52,13 +53,14 @@
 
   // Revision
   localparam logic [7:0] REVISION_MAJOR = 8'd3;
-  localparam logic [7:0] REVISION_MINOR = 8'd0;
+  localparam logic [7:0] REVISION_MINOR = 8'd1;
 
   // Reset values
   localparam logic [1:0]  BAYER_ORDER_RESET = 2'd0;
   localparam logic        MASK_ENABLE_RESET = 1'b1;
   localparam logic        CLEAR_STATUS_RESET = 1'b0;
   localparam logic        CLIP_ALL_RESET = 1'b0;
+  localparam logic        CLIP_PAUSE_RESET = 1'b0;
   localparam logic [7:0]  CORE0_RESET = 8'd2;
   localparam logic [7:0]  GAIN0_RESET = 8'd24;
   localparam logic [7:0]  CORE1_RESET = 8'd2;
@@ -104,6 +106,7 @@
   logic        staged_mask_enable;
   logic        staged_clear_status;
   logic        staged_clip_all;
+  logic        staged_clip_pause;
   logic [7:0]  staged_core0;
   logic [7:0]  staged_gain0;
   logic [7:0]  staged_core1;
@@ -116,6 +119,7 @@
   logic        hold_mask_enable;
   logic        hold_clear_status;
   logic        hold_clip_all;
+  logic        hold_clip_pause;
   logic [7:0]  hold_core0;
   logic [7:0]  hold_gain0;
   logic [7:0]  hold_core1;
@@ -157,7 +161,8 @@
   always_comb begin
     read_word = '0;
     case (word)
-      CONTROL_WORD: read_word[4:0] = {staged_clip_all, staged_clear_status, staged_mask_enable, staged_bayer_order};
+      CONTROL_WORD: read_word[5:0] = {staged_clip_pause, staged_clip_all, staged_clear_status, staged_mask_enable,
+                                      staged_bayer_order};
       FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};
       COARSE_BAND_WORD: read_word[15:0] = {staged_gain1, staged_core1};
       MOIRE_WORD: read_word[14:0] = {staged_moire_shift, staged_moire_threshold};
@@ -261,11 +266,13 @@
       staged_mask_enable <= apb_pwdata[2];
       staged_clear_status <= apb_pwdata[3];
       staged_clip_all <= apb_pwdata[4];
+      staged_clip_pause <= apb_pwdata[5];
     end else begin
       staged_bayer_order <= BAYER_ORDER_RESET;
       staged_mask_enable <= MASK_ENABLE_RESET;
       staged_clear_status <= CLEAR_STATUS_RESET;
       staged_clip_all <= CLIP_ALL_RESET;
+      staged_clip_pause <= CLIP_PAUSE_RESET;
     end
   end
 
@@ -311,6 +318,7 @@
       hold_mask_enable <= staged_mask_enable;
       hold_clear_status <= staged_clear_status;
       hold_clip_all <= staged_clip_all;
+      hold_clip_pause <= staged_clip_pause;
       hold_core0 <= staged_core0;
       hold_gain0 <= staged_gain0;
       hold_core1 <= staged_core1;
@@ -414,6 +422,14 @@
     end
   end
 
+  // Pause setting of the active bank
+  // The register has no reset pin. The active bank's clock also runs on every
+  // pixel clock while the pixel reset is asserted and on the first clock after
+  // it, when take is low, so it loads zero then, and the hold bit at each take.
+  always_ff @(posedge active_clk) begin
+    clip_pause <= take && hold_clip_pause;
+  end
+
   // Request a status copy whenever the last one has been answered
   // The copy holds STATUS and CLIP_COUNT, so a read of either is one whole
   // snapshot of the pixel domain.

diff -ru a/rtl/clip_counter.sv b/rtl/clip_counter.sv
--- a/rtl/clip_counter.sv	2026-12-22 23:11:09.842839229 +0000
+++ b/rtl/clip_counter.sv	2026-12-22 23:11:16.212360044 +0000
@@ -12,6 +12,7 @@
   input  logic [11:0] blue,
   input  logic        frame_end,
   input  logic        frame_cut_short,
+  input  logic        clip_all,
 
   input  logic        clear_status,
   input  logic [3:0]  frame_number,
@@ -31,14 +32,16 @@
   logic [19:0] frame_total;
 
   // Register the pixel's class beside the output registers
-  // A pixel clips when any of its colours is at full scale. These registers
-  // reset with the output registers, so they hold exactly what the ports show.
+  // A pixel clips when any of its colours is at full scale, or with clip_all
+  // set, when all three are. These registers reset with the output registers,
+  // so they hold exactly what the ports show.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clipped <= 1'b0;
       last_pixel <= 1'b0;
     end else begin
-      clipped <= pixel_valid && (red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE);
+      clipped <= pixel_valid && (clip_all ? (red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)
+                                          : (red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE));
       last_pixel <= pixel_valid && frame_end;
     end
   end
diff -ru a/rtl/debayer_engine.sv b/rtl/debayer_engine.sv
--- a/rtl/debayer_engine.sv	2026-12-22 23:11:09.842990625 +0000
+++ b/rtl/debayer_engine.sv	2026-12-22 23:11:16.212881032 +0000
@@ -57,6 +57,7 @@
 
   // Status and parameters
   logic        clear_status;
+  logic        clip_all;
   logic [15:0] frame_count;
   logic [19:0] clip_count;
   logic [3:0]  clip_frame;
@@ -182,6 +183,7 @@
     .moire_threshold (moire_threshold),
     .moire_shift     (moire_shift),
     .clear_status    (clear_status),
+    .clip_all        (clip_all),
     .frame_count     (frame_count),
     .line_error      (line_error),
     .frame_error     (frame_error),
@@ -206,6 +208,7 @@
     .blue         (next_blue),
     .frame_end    (next_frame_end),
     .frame_cut_short (frame_cut_short),
+    .clip_all     (clip_all),
     .clear_status (clear_status),
     .frame_number (frame_count[3:0]),
     .clip_count   (clip_count),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-22 23:11:09.843379811 +0000
+++ b/rtl/register_file.sv	2026-12-22 23:11:16.211981789 +0000
@@ -27,6 +27,7 @@
   output logic [11:0] moire_threshold,
   output logic [2:0]  moire_shift,
   output logic        clear_status,
+  output logic        clip_all,
   input  logic [15:0] frame_count,
   input  logic        line_error,
   input  logic        frame_error,
@@ -52,6 +53,7 @@
   localparam logic [1:0]  BAYER_ORDER_RESET = 2'd0;
   localparam logic        MASK_ENABLE_RESET = 1'b1;
   localparam logic        CLEAR_STATUS_RESET = 1'b0;
+  localparam logic        CLIP_ALL_RESET = 1'b0;
   localparam logic [7:0]  CORE0_RESET = 8'd2;
   localparam logic [7:0]  GAIN0_RESET = 8'd24;
   localparam logic [7:0]  CORE1_RESET = 8'd2;
@@ -93,6 +95,7 @@
   logic [1:0]  staged_bayer_order;
   logic        staged_mask_enable;
   logic        staged_clear_status;
+  logic        staged_clip_all;
   logic [7:0]  staged_core0;
   logic [7:0]  staged_gain0;
   logic [7:0]  staged_core1;
@@ -104,6 +107,7 @@
   logic [1:0]  hold_bayer_order;
   logic        hold_mask_enable;
   logic        hold_clear_status;
+  logic        hold_clip_all;
   logic [7:0]  hold_core0;
   logic [7:0]  hold_gain0;
   logic [7:0]  hold_core1;
@@ -144,7 +148,7 @@
   always_comb begin
     read_word = '0;
     case (word)
-      CONTROL_WORD: read_word[3:0] = {staged_clear_status, staged_mask_enable, staged_bayer_order};
+      CONTROL_WORD: read_word[4:0] = {staged_clip_all, staged_clear_status, staged_mask_enable, staged_bayer_order};
       FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};
       COARSE_BAND_WORD: read_word[15:0] = {staged_gain1, staged_core1};
       MOIRE_WORD: read_word[14:0] = {staged_moire_shift, staged_moire_threshold};
@@ -234,10 +238,12 @@
       staged_bayer_order <= apb_pwdata[1:0];
       staged_mask_enable <= apb_pwdata[2];
       staged_clear_status <= apb_pwdata[3];
+      staged_clip_all <= apb_pwdata[4];
     end else begin
       staged_bayer_order <= BAYER_ORDER_RESET;
       staged_mask_enable <= MASK_ENABLE_RESET;
       staged_clear_status <= CLEAR_STATUS_RESET;
+      staged_clip_all <= CLIP_ALL_RESET;
     end
   end
 
@@ -282,6 +288,7 @@
       hold_bayer_order <= staged_bayer_order;
       hold_mask_enable <= staged_mask_enable;
       hold_clear_status <= staged_clear_status;
+      hold_clip_all <= staged_clip_all;
       hold_core0 <= staged_core0;
       hold_gain0 <= staged_gain0;
       hold_core1 <= staged_core1;
@@ -383,6 +390,15 @@
     end
   end
 
+  // White-clip setting of the active bank
+  // The register has no reset pin. It is clocked with the rest of the active
+  // bank, whose clock also runs on every pixel clock while the pixel reset is
+  // asserted and on the first clock after it ends, when take is low, so it
+  // loads zero then, and the hold bank's bit at each take.
+  always_ff @(posedge active_clk) begin
+    clip_all <= take && hold_clip_all;
+  end
+
   // Request a status copy whenever the last one has been answered
   // The copy holds STATUS and CLIP_COUNT, so a read of either is one whole
   // snapshot of the pixel domain.

--- a/rtl/clip_counter.sv
+++ b/rtl/clip_counter.sv
@@ -0,0 +1,58 @@
+// Clipped-pixel count of each frame
+
+module clip_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // Output pixels, as the ports carry them
+  input  logic        pixel_valid,
+  input  logic [11:0] red,
+  input  logic [11:0] green,
+  input  logic [11:0] blue,
+  input  logic        frame_end,
+
+  input  logic        clear_status,
+  input  logic [3:0]  frame_number,
+
+  // Count and frame number of the last frame that ended
+  output logic [19:0] clip_count,
+  output logic [3:0]  clip_frame
+);
+
+  localparam logic [11:0] FULL_SCALE = 12'hfff;
+  localparam logic [19:0] COUNT_LIMIT = 20'hfffff;
+
+  logic        clipped;
+  logic        last_pixel;
+  logic [19:0] count;
+  logic [19:0] frame_total;
+
+  // A pixel clips when any of its colours is at full scale
+  assign clipped = pixel_valid
+                   && (red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE);
+  assign last_pixel = pixel_valid && frame_end;
+  assign frame_total = (clipped && count != COUNT_LIMIT) ? count + 20'd1 : count;
+
+  // Count through the frame, saturating, and capture the total with the
+  // frame's number as its last pixel leaves. A status clear empties the
+  // captured total; the running count is left alone, so that the frame in
+  // progress is counted whole.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+      clip_count <= '0;
+      clip_frame <= '0;
+    end else if (last_pixel) begin
+      count <= '0;
+      clip_count <= frame_total;
+      clip_frame <= frame_number;
+    end else begin
+      count <= frame_total;
+      if (clear_status) begin
+        clip_count <= '0;
+        clip_frame <= '0;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/debayer_engine.sv
+++ b/rtl/debayer_engine.sv
@@ -57,6 +57,8 @@
   // Status and parameters
   logic        clear_status;
   logic [15:0] frame_count;
+  logic [19:0] clip_count;
+  logic [3:0]  clip_frame;
   logic        line_error;
   logic        frame_error;
   logic        height_error;
@@ -164,9 +166,28 @@
     .line_error      (line_error),
     .frame_error     (frame_error),
     .height_error    (height_error),
+    .clip_count      (clip_count),
+    .clip_frame      (clip_frame),
     .scan_en         (scan_en)
   );
 
+  // Clipped pixels of the output, for exposure control
+  // The count takes the pipeline's clock, which runs whenever a pixel can
+  // leave, so that its registers hang on the output registers' own leaves.
+  clip_counter u_clip_counter (
+    .clk          (pipe_clk),
+    .rst_n        (pix_rst_n_sync),
+    .pixel_valid  (out_valid),
+    .red          (out_red),
+    .green        (out_green),
+    .blue         (out_blue),
+    .frame_end    (out_frame_end),
+    .clear_status (clear_status),
+    .frame_number (frame_count[3:0]),
+    .clip_count   (clip_count),
+    .clip_frame   (clip_frame)
+  );
+
   // Input framing
   frame_control u_frame_control (
     .clk              (pix_clk),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,6 +30,8 @@
   input  logic        line_error,
   input  logic        frame_error,
   input  logic        height_error,
+  input  logic [19:0] clip_count,
+  input  logic [3:0]  clip_frame,
 
   // Test
   input  logic        scan_en
@@ -42,6 +44,7 @@
   localparam logic [9:0] MOIRE_WORD = 10'd3;
   localparam logic [9:0] COMMIT_WORD = 10'd4;
   localparam logic [9:0] STATUS_WORD = 10'd5;
+  localparam logic [9:0] CLIP_WORD = 10'd6;
 
   // Reset values
   localparam logic [1:0]  BAYER_ORDER_RESET = 2'd0;
@@ -73,7 +76,7 @@
   logic        status_request;
   logic        status_primed;
   logic        status_ack_seen;
-  logic [18:0] status_copy;
+  logic [42:0] status_copy;
 
   // Staged bank
   logic        control_load;
@@ -114,7 +117,7 @@
   logic        active_clk;
   logic        status_request_seen;
   logic        status_ack;
-  logic [18:0] status_hold;
+  logic [42:0] status_hold;
 
   // Decode the access
   assign word = apb_paddr[11:2];
@@ -129,7 +132,8 @@
       COARSE_BAND_WORD,
       MOIRE_WORD: access_error = 1'b0;
       COMMIT_WORD: access_error = apb_pwrite && apb_pwdata[0] && pending;
-      STATUS_WORD: access_error = apb_pwrite;
+      STATUS_WORD,
+      CLIP_WORD: access_error = apb_pwrite;
       default: access_error = 1'b1;
     endcase
   end
@@ -142,7 +146,11 @@
       COARSE_BAND_WORD: read_word[15:0] = {staged_gain1, staged_core1};
       MOIRE_WORD: read_word[14:0] = {staged_moire_shift, staged_moire_threshold};
       COMMIT_WORD: read_word[0] = pending;
-      STATUS_WORD: read_word[18:0] = status_copy;
+      STATUS_WORD: read_word[18:0] = status_copy[18:0];
+      CLIP_WORD: begin
+        read_word[19:0] = status_copy[38:19];
+        read_word[27:24] = status_copy[42:39];
+      end
       default: read_word = '0;
     endcase
   end
@@ -372,6 +380,8 @@
   end
 
   // Request a status copy whenever the last one has been answered
+  // The copy holds STATUS and CLIP_COUNT, so a read of either is one whole
+  // snapshot of the pixel domain.
   // The request toggles, and every edge is answered. The first answer after
   // a reset is not copied, because the holding register may never have been
   // loaded since power-up.
@@ -416,7 +426,7 @@
   always_ff @(posedge pix_clk) begin
     status_ack <= status_request_seen;
     if (status_request_seen != status_ack) begin
-      status_hold <= {height_error, frame_error, line_error, frame_count};
+      status_hold <= {clip_frame, clip_count, height_error, frame_error, line_error, frame_count};
     end
   end
 

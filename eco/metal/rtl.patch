--- a/rtl/clip_counter.sv
+++ b/rtl/clip_counter.sv
@@ -10,13 +10,15 @@
   input  logic [11:0] green,
   input  logic [11:0] blue,
   input  logic        frame_end,
+  input  logic        frame_cut_short,
 
   input  logic        clear_status,
   input  logic [3:0]  frame_number,
 
   // Count and frame number of the last frame that ended
   output logic [19:0] clip_count,
-  output logic [3:0]  clip_frame
+  output logic [3:0]  clip_frame,
+  output logic        clip_partial
 );
 
   localparam logic [11:0] FULL_SCALE = 12'hfff;
@@ -55,4 +57,17 @@
     end
   end
 
+  // Capture the cut-short flag with the count
+  // The flag has no reset pin. The pipeline clock runs while the pixel reset
+  // is asserted, so the synchronized reset clears it as a data input.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_partial <= 1'b0;
+    end else if (last_pixel) begin
+      clip_partial <= frame_cut_short;
+    end else if (clear_status) begin
+      clip_partial <= 1'b0;
+    end
+  end
+
 endmodule
--- a/rtl/debayer_engine.sv
+++ b/rtl/debayer_engine.sv
@@ -59,6 +59,8 @@
   logic [15:0] frame_count;
   logic [19:0] clip_count;
   logic [3:0]  clip_frame;
+  logic        clip_partial;
+  logic        frame_cut_short;
   logic        line_error;
   logic        frame_error;
   logic        height_error;
@@ -168,6 +170,7 @@
     .height_error    (height_error),
     .clip_count      (clip_count),
     .clip_frame      (clip_frame),
+    .clip_partial    (clip_partial),
     .scan_en         (scan_en)
   );
 
@@ -182,10 +185,12 @@
     .green        (out_green),
     .blue         (out_blue),
     .frame_end    (out_frame_end),
+    .frame_cut_short (frame_cut_short),
     .clear_status (clear_status),
     .frame_number (frame_count[3:0]),
     .clip_count   (clip_count),
-    .clip_frame   (clip_frame)
+    .clip_frame   (clip_frame),
+    .clip_partial (clip_partial)
   );
 
   // Input framing
@@ -210,7 +215,8 @@
     .frame_count      (frame_count),
     .line_error       (line_error),
     .frame_error      (frame_error),
-    .height_error     (height_error)
+    .height_error     (height_error),
+    .frame_cut_short  (frame_cut_short)
   );
 
   // Front
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -27,7 +27,8 @@
   output logic [15:0] frame_count,
   output logic        line_error,
   output logic        frame_error,
-  output logic        height_error
+  output logic        height_error,
+  output logic        frame_cut_short
 );
 
   localparam int MIN_ROWS = 8;
@@ -78,6 +79,7 @@
   logic        line_event;
   logic        frame_event;
   logic        height_event;
+  logic        early_end_event;
 
   // Register the input port
   always_ff @(posedge clk or negedge rst_n) begin
@@ -225,6 +227,20 @@
                          && (next_line[1:0] != 2'd0 || next_line < 13'(MIN_ROWS)))
                         || (line_start && mode == MODE_FRAME && next_line == 13'(MAX_ROWS));
 
+  // Mark the open frame as cut short
+  // The flag has no reset. Each accepted frame start loads it, and it is read
+  // only as that frame's last pixel leaves.
+  assign early_end_event = (accept || mode == MODE_FRAME) && in_columns
+                           && port_valid && port_frame_end && !last_column;
+
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      frame_cut_short <= early_end_event || height_event;
+    end else if (early_end_event || height_event) begin
+      frame_cut_short <= 1'b1;
+    end
+  end
+
   // Count frames and keep the sticky flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -32,6 +32,7 @@
   input  logic        height_error,
   input  logic [19:0] clip_count,
   input  logic [3:0]  clip_frame,
+  input  logic        clip_partial,
 
   // Test
   input  logic        scan_en
@@ -77,6 +78,7 @@
   logic        status_primed;
   logic        status_ack_seen;
   logic [42:0] status_copy;
+  logic        clip_partial_copy;
 
   // Staged bank
   logic        control_load;
@@ -117,7 +119,7 @@
   logic        active_clk;
   logic        status_request_seen;
   logic        status_ack;
-  logic [42:0] status_hold;
+  logic [43:0] status_hold;
 
   // Decode the access
   assign word = apb_paddr[11:2];
@@ -150,6 +152,7 @@
       CLIP_WORD: begin
         read_word[19:0] = status_copy[38:19];
         read_word[27:24] = status_copy[42:39];
+        read_word[28] = clip_partial_copy;
       end
       default: read_word = '0;
     endcase
@@ -401,7 +404,19 @@
     if (!apb_rst_n) begin
       status_copy <= '0;
     end else if (status_turn && status_primed) begin
-      status_copy <= status_hold;
+      status_copy <= status_hold[42:0];
+    end
+  end
+
+  // Copy the cut-short flag
+  // The flag has no reset pin. It reads zero until the first copy after an
+  // APB reset, because it is cleared on every clock until the handshake is
+  // primed, and no access completes before that.
+  always_ff @(posedge apb_clk) begin
+    if (!status_primed) begin
+      clip_partial_copy <= 1'b0;
+    end else if (status_turn) begin
+      clip_partial_copy <= status_hold[43];
     end
   end
 
@@ -423,10 +438,12 @@
     .data_out (status_request_seen)
   );
 
+  // The captured cut-short flag clears a clock after a pixel reset asserts,
+  // while the count clears at once, so the flag is copied as zero in reset.
   always_ff @(posedge pix_clk) begin
     status_ack <= status_request_seen;
     if (status_request_seen != status_ack) begin
-      status_hold <= {clip_frame, clip_count, height_error, frame_error, line_error, frame_count};
+      status_hold <= {clip_partial && pix_rst_n, clip_frame, clip_count, height_error, frame_error, line_error, frame_count};
     end
   end
 

--- a/formal/register_file_sampling.sv
+++ b/formal/register_file_sampling.sv
@@ -19,7 +19,9 @@
   input  logic [15:0] frame_count,
   input  logic        line_error,
   input  logic        frame_error,
-  input  logic        height_error
+  input  logic        height_error,
+  input  logic [19:0] clip_count,
+  input  logic [3:0]  clip_frame
 );
 
   logic        apb_psel = 1'b0;
@@ -86,6 +88,8 @@
     .line_error      (line_error),
     .frame_error     (frame_error),
     .height_error    (height_error),
+    .clip_count      (clip_count),
+    .clip_frame      (clip_frame),
     .scan_en         (1'b0)
   );
 
@@ -116,6 +120,8 @@
     .line_error      (line_error),
     .frame_error     (frame_error),
     .height_error    (height_error),
+    .clip_count      (clip_count),
+    .clip_frame      (clip_frame),
     .scan_en         (1'b0)
   );
 

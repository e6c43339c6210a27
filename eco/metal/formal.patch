--- a/formal/register_file_sampling.sv
+++ b/formal/register_file_sampling.sv
@@ -21,7 +21,8 @@
   input  logic        frame_error,
   input  logic        height_error,
   input  logic [19:0] clip_count,
-  input  logic [3:0]  clip_frame
+  input  logic [3:0]  clip_frame,
+  input  logic        clip_partial
 );
 
   logic        apb_psel = 1'b0;
@@ -90,6 +91,7 @@
     .height_error    (height_error),
     .clip_count      (clip_count),
     .clip_frame      (clip_frame),
+    .clip_partial    (clip_partial),
     .scan_en         (1'b0)
   );
 
@@ -122,6 +124,7 @@
     .height_error    (height_error),
     .clip_count      (clip_count),
     .clip_frame      (clip_frame),
+    .clip_partial    (clip_partial),
     .scan_en         (1'b0)
   );
 

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,6 +23,11 @@
 ``cases/``               generated case: the stripes input under a second parameter set
 ``clip_*``               cases for CLIP_COUNT, written by ``model/make_cases.py`` with a
                          ``.clip.hex`` file of the model's count for each frame
+``clip_cut``             frames cut short by an early ``in_frame_end``, with a ``.cut.hex``
+                         file of each frame's framing and the model's ``clip_partial``
+``clip_framing.cut.hex`` framings of other heights, with the model's height and
+                         ``clip_partial``, for frames that the testbench sends as uniform
+                         fields
 ``models/``              simulation models of the memory macros and the clock gate cell
 ======================== ==============================================================
 
@@ -37,7 +42,8 @@
 
 ``+test=NAME`` selects the run, and ``+period_ns`` sets the pixel clock period
 (12.121 ns if it is left out). The APB clock runs at 20 ns. A run of the RTL
-takes between 0.3 and 5 seconds, and all thirteen together about 16 seconds.
+takes between 0.3 and 8 seconds, and the twelve sign-off runs together about
+25 seconds.
 
 Release 1.1 adds CLIP_COUNT. Its RTL and this testbench stand as patches in
 ``eco/clip``, which ``make clip-src`` applies to a copy in
@@ -52,6 +58,13 @@
       build/eco_clip/src/tb/debayer_engine_tb.sv
     build/tb/clip_obj/sim +test=clip
 
+Release 1.2 adds ``clip_partial`` at CLIP_COUNT[28]. Its patches stand in
+``eco/metal`` and are applied after those of ``eco/clip`` to a copy in
+``build/eco_metal/src``, which you run in the same way with the files of
+``designs/debayer_engine_metal.json``. The run ``clip_over_height`` sends
+frames of 4092 and 4096 rows. It takes about 100 seconds, so it is not among
+the sign-off runs, and you start it by hand.
+
 After a change to the reference model or to ``EDGE_DIRECTIONS``, write the
 alternate case again with ``python3 model/make_bench_cases.py``. The script also
 checks that the model reproduces ``stripes.out.hex``, that every mix of the two
@@ -98,12 +111,20 @@
               row counts
 clip          the ``clip_*`` cases against the model's counts and known frame numbers, and a read
               in mid-frame that must give the last frame's pair; a frame start in the flush,
-              which leaves both fields alone; ``clear_status``, with both fields zero after the
-              frame start and that frame counted whole; a pixel reset in mid-frame, with both
-              fields zero, the frame never captured and the next counted from zero; writes
-              with ``pslverr`` and no effect, address bits 1 and 0; an APB reset, after which
-              the access stretched to ``pready`` reads zero and later reads give zero, then the
-              pair; 16 frames with 16 reads across each frame end (below)
+              which leaves the fields alone, with early frame ends in its dropped lines; the
+              ``clip_cut`` frames against the model's flags, with reads in mid-frame after a
+              cut-short and after a whole frame; a frame start in the flush of a cut-short
+              frame; frames of H 10, 12, 4, 6 and 1 and one of 12 lines ended at row 7, from
+              ``clip_framing.cut.hex``, the whole one with frame ends that do not count; ``clear_status`` with the flag set, with the three
+              fields zero after the frame start and that frame counted whole; a pixel reset
+              alone with the flag set and a read in the first APB clock after it; a pixel
+              reset in mid-frame, with the fields zero, the frame never captured and the next
+              counted from zero; writes with ``pslverr`` and no effect, address bits 1 and 0;
+              an APB reset with the flag set, after which the access stretched to ``pready``
+              reads zero and later reads give zero, then the word; 16 frames with 16 reads
+              across each frame end (below)
+clip_over_    not a sign-off run: a whole frame of 4092 rows, whose count holds at 0xFFFFF, and
+height        one of 4096 rows cut short by its height
 ============= ==================================================================================
 
 Every run checks each output pixel against its reference, the output flags,
@@ -121,18 +142,25 @@
 interface, the testbench reads CLIP_COUNT and STATUS. ``clip_count`` must be
 the monitor's count, ``clip_frame`` the low four bits of ``frame_count``, and
 the unused bits zero. The frame number is taken from STATUS, because the next
-frame start is at least a line period away. These reads take the APB between
-two transfers of the run, which then waits for them. A reset between the
-frame end and the read skips the check, and the summary gives the number of
-frames checked and skipped.
-
-In ``clip``, the sweep sends the three ``clip_mixed`` frames in turn, each
-starting one pixel clock later than the minimum gap allows, and starts 16
-back-to-back reads about 14 APB clocks before the frame's last pixel, one APB
-clock later at each step. The capture therefore meets the status copy and the
-APB clock at varied phases. Each read must be the last frame's pair or the new
-frame's, old before new, and the new one from nine APB clocks plus four pixel
-clocks after the last pixel. The tags pass from 15 to 0 during the sweep.
+frame start is at least a line period away. ``clip_partial`` must be 1 when
+the frame was cut short as the testbench sent it: its first ``in_frame_end``
+with ``in_valid`` was not on the 512th pixel of a line, or its height is not a
+multiple of 4, under 8 or over 4092. Where the frame comes from ``clip_cut``
+or ``clip_framing.cut.hex``, the loader has checked this rule against the
+model's flag. These reads take the APB between two transfers of the run, which
+then waits for them. A reset between the frame end and the read skips the
+check. The summary gives the number of frames checked, how many of them were
+cut short, and the number skipped.
+
+In ``clip``, the sweep sends whole ``clip_mixed`` frames and cut-short
+``clip_cut`` frames in turn, so that each capture changes the count, the frame
+number and the flag. Each frame starts one pixel clock later than the minimum
+gap allows, and 16 back-to-back reads start about 14 APB clocks before the
+frame's last pixel, one APB clock later at each step. The capture therefore
+meets the status copy and the APB clock at varied phases. Each read must be
+the last frame's word or the new frame's, old before new, and the new one from
+nine APB clocks plus four pixel clocks after the last pixel. The tags pass
+from 15 to 0 during the sweep.
 
 Every run also checks that the pixel outputs hold while the engine is idle,
 because the pipeline clock gate stops the whole pipeline between frames
@@ -140,9 +168,11 @@
 eight clocks after a pixel reset, and from 512 plus 3808 clocks after a pixel
 with ``in_frame_end``, until the next pixel with ``in_frame_start``. A line
 without a frame start in that time is dropped, so it must leave the outputs
-alone. The check assumes that no run drives ``in_frame_end`` in the 32 clocks
-after a line, where it would be dropped and leave the frame open. Each run's
-summary gives the number of idle stretches and the clocks they held.
+alone. An ``in_frame_end`` in the 32 clocks after a line is dropped and leaves
+the frame open, so the check assumes that it comes less than seven line
+periods before the frame's own end, which starts the count again. Only
+``clip`` drives one, two lines before the end. Each run's summary gives the
+number of idle stretches and the clocks they held.
 
 Timing
 ------
@@ -179,6 +209,7 @@
   and 4 pixel clocks apart, except through the reset sweep.
 - ``clip_count`` holding at 0xFFFFF, which takes a frame of more than 2^20
   pixels. ``make clip-proofs`` proves it on the patched counter instead.
+- Frames over 4092 rows, except in ``clip_over_height``.
 - Whether ``clear_status`` also empties the running count. At the frame
   start that takes the clear, the last frame has been captured and no pixel
   of the new frame has left, so the two cannot be told apart at the ports.
@@ -326,3 +357,69 @@
 ``random`` caught. Its three survivors are the quad-sum address, the APB
 response sampling and the pyramid row count above, none of them in the new
 logic.
+
+Hand mutants of the cut-short flag
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``python3 eco/metal/hand_mutants.py`` builds each of the following changes to
+the copy in ``build/eco_metal/src`` and runs every sign-off run of the
+testbench on it, and ``clip_over_height`` as well for ``no_set_over_height``.
+With ``--design-first`` it first runs the unchanged copy, which must pass all
+thirteen. The last column gives the check that caught each mutant first in
+run ``clip``, and the other runs that fail.
+
+============================== ========================================== ===========================================
+mutant                         change                                     caught by
+============================== ========================================== ===========================================
+``no_set_on_early_end``        an early ``in_frame_end`` leaves the flag  frame-end check of ``clip_cut`` frame 0
+``no_set_on_height_error``     a height error leaves the flag             frame-end check of the frame of H 10; also
+                                                                          ``registers`` and ``input_errors``
+``no_set_over_height``         only the height test at the flush start    ``clip_over_height`` alone, at the frame of
+                               sets the flag                              4096 rows
+``set_outside_frame``          an early ``in_frame_end`` sets the flag    frame-end check of ``clip_mixed`` frame 2,
+                               in the flush and while idle                whose flush carries a dropped line's end
+``set_in_line_guard``          an ``in_frame_end`` in the 32 clocks       frame-end check of the frame of H 12 with
+                               after a line sets the flag                 an end after a line
+``set_on_frame_error``         every ``frame_error`` event sets the flag  frame-end check of ``clip_mixed`` frame 2;
+                                                                          also ``frame_edges``, ``input_errors`` and
+                                                                          ``registers``
+``set_on_last_column``         an ``in_frame_end`` on the 512th pixel     frame-end check, all 12 runs
+                               sets the flag
+``set_without_valid``          ``in_frame_end`` counts without            frame-end check of the frame of H 12 with
+                               ``in_valid``                               an end in a gap; also ``registers`` and
+                                                                          ``input_errors``
+``not_cleared_at_frame_start`` the flag is never loaded at a frame start  frame-end check of ``clip_cut`` frame 1;
+                                                                          also ``registers`` and ``input_errors``
+``loaded_at_dropped_start``    a frame start in the flush loads the flag  frame-end check of ``clip_cut`` frame 3
+``not_captured_at_last_pixel`` ``clip_partial`` follows the running flag  read in mid-frame of ``clip_cut`` frame 1
+``never_captured``             ``clip_partial`` stays 0                   frame-end check of ``clip_cut`` frame 0;
+                                                                          also ``registers`` and ``input_errors``
+``captured_one_clock_late``    the flag is captured one clock after the   sweep (steps 4, 9 and 11 of 16 read a
+                               count                                      mixed word)
+``clear_status_ignored``       ``clear_status`` leaves the flag           read after the frame start that takes the
+                                                                          clear
+``reset_ignored``              the pixel reset leaves the flag            read after the pixel reset alone; the read
+                                                                          in its first APB clock gets the copy taken
+                                                                          in reset, which is 0
+``reset_ignored_unmasked``     as ``reset_ignored``, and the holding      read in the first APB clock after the pixel
+                               register takes the flag in reset           reset alone
+``hold_takes_running_flag``    the holding register takes the running     read in mid-frame of ``clip_cut`` frame 1
+                               flag
+``copy_not_primed_cleared``    the copy is not cleared until the          access stretched to ``pready`` after the
+                               handshake is primed                        APB reset
+``copy_on_unprimed_turn``      the copy also loads at the first turn      access stretched to ``pready`` after the
+                               after an APB reset                         APB reset
+``copy_every_clock``           the copy loads on every clock once primed  reads after the APB reset; sweep (mixed
+                                                                          words)
+``copy_from_wrong_hold_bit``   the copy takes bit 42 of the holding       frame-end check of ``clip_mixed`` frame 2;
+                               register                                   also ``registers`` and ``input_errors``
+``wrong_read_bit``             the flag is read at bit 29                 frame-end check (unused bit 29); also
+                                                                          ``registers`` and ``input_errors``
+============================== ========================================== ===========================================
+
+Some checks of ``clip`` were not seen to fail on a mutant of the new logic:
+the STATUS flags after the frames of other heights and the STATUS read right
+after the pixel reset alone, which test the frame control, and the testbench's
+checks of itself. The check that the model's flags in the ``.cut.hex`` files
+agree with the testbench's rule failed, as it must, with one flag of
+``clip_cut.cut.hex`` and one of ``clip_framing.cut.hex`` inverted.
--- a/tb/debayer_tb_bench.sv
+++ b/tb/debayer_tb_bench.sv
@@ -22,6 +22,7 @@
     logic [15:0] load_pixels [MAX_CASE_PIXELS + 1];
     logic [39:0] load_outputs [MAX_CASE_OUTPUTS + 1];
     logic [23:0] load_clip [MAX_CASE_FRAMES + 1];
+    logic [15:0] load_framing [MAX_FRAMINGS * FRAMING_WORDS + 1];
 
     // Pixel input
     int unsigned last_pixel_cycle = 0;
@@ -54,8 +55,10 @@
     // Clipped pixels
     clip_capture_t clip_captures[$];
     int clip_running = 0;
+    int clip_last_count = 0;
     int clip_captured = 0;
     int clip_checked = 0;
+    int clip_partials = 0;
     int clip_skipped = 0;
     int clip_left = 0;
     bit clip_watch = 1'b1;
@@ -147,10 +150,55 @@
         end
       end
 
+      // Cases cut short come with each frame's framing and the model's clip_partial
+      if (name.substr(0, 7) == "clip_cut") begin
+        framing_t framings[$];
+        load_framings(name, framings, folder);
+        if (framings.size() != item.frames)
+          fail($sformatf("%s.cut.hex: %0d framings for %0d frames", name, framings.size(), item.frames));
+        item.framings = new[framings.size()];
+        foreach (framings[frame]) begin
+          item.framings[frame] = framings[frame];
+          if (framings[frame].height != item.height)
+            fail($sformatf("%s frame %0d: the framing gives H %0d, the case H %0d", name, frame, framings[frame].height,
+                           item.height));
+        end
+      end
+
       cases[name] = item;
       note($sformatf("loaded %s: %0d frame(s) of H %0d, %s", name, item.frames, item.height, set_text(item.set)));
     endfunction
 
+    // Load framings, each checked against the bench's own rule for the height and clip_partial
+    function automatic void load_framings(string name, ref framing_t framings[$], input string folder = "tests/cases");
+      int entries;
+      foreach (load_framing[i]) load_framing[i] = '1;
+      $readmemh({folder, "/", name, ".cut.hex"}, load_framing);
+      for (entries = 0; entries < MAX_FRAMINGS; entries++)
+        if (load_framing[entries * FRAMING_WORDS] === '1) break;
+      if (entries == 0 || load_framing[MAX_FRAMINGS * FRAMING_WORDS] !== '1)
+        fail($sformatf("%s.cut.hex: no framings, or more than %0d", name, MAX_FRAMINGS));
+      framings.delete();
+      for (int i = 0; i < entries; i++) begin
+        framing_t framing;
+        bit partial;
+        framing.rows = int'(load_framing[i * FRAMING_WORDS]);
+        framing.end_row = int'(load_framing[i * FRAMING_WORDS + 1]);
+        framing.end_column = int'(load_framing[i * FRAMING_WORDS + 2]);
+        framing.height = int'(load_framing[i * FRAMING_WORDS + 3]);
+        framing.partial = load_framing[i * FRAMING_WORDS + 4][0];
+        if (load_framing[i * FRAMING_WORDS + 4] > 1 || framing.end_row >= framing.rows ||
+            framing.end_column >= LINE_PIXELS || framing.rows == 0)
+          fail($sformatf("%s.cut.hex: framing %0d is malformed", name, i));
+        partial = cut_short(framing.end_row + 1, framing.end_column != LINE_PIXELS - 1);
+        if (framing.height != framing.end_row + 1 || framing.partial != partial)
+          fail($sformatf("%s framing %0d (%s): the model gives H %0d partial %0d, the bench H %0d partial %0d", name, i,
+                         framing_text(framing), framing.height, framing.partial, framing.end_row + 1, partial));
+        framings.push_back(framing);
+      end
+      note($sformatf("loaded %s.cut.hex: %0d framings", name, entries));
+    endfunction
+
     function automatic bench_case get_case(string name);
       if (!cases.exists(name)) begin
         fail($sformatf("case %s is not loaded", name));
@@ -238,7 +286,9 @@
     task automatic send_line(content_t content, int row, line_t line, expected_frame frame);
       for (int column = 0; column < line.length; column++) begin
         @(negedge vif.pix_clk);
-        if (column == 0 && frame != null) frame.row_start.push_back(vif.pix_cycle);
+        if (column == 0 && frame != null) begin
+          if (!frame.input_ended) frame.row_start.push_back(vif.pix_cycle);
+        end
         if (column == 0 && frame_start_due) begin
           frame_start_cycle = vif.pix_cycle;
           frame_start_due = 1'b0;
@@ -246,12 +296,17 @@
         end
         if (column >= line.hole_first && column <= line.hole_last) begin
           drive_idle();
+          if (line.hole_frame_end) vif.in_frame_end = 1'b1;
         end else begin
           vif.in_valid = 1'b1;
           vif.in_pixel = column < LINE_PIXELS ? content_pixel(content, row, column) : 12'($urandom);
           vif.in_frame_start = column == line.start_column;
           vif.in_line_end = column == line.end_column || column == line.extra_end_column;
-          vif.in_frame_end = line.frame_end && column == LINE_PIXELS - 1;
+          vif.in_frame_end = (line.frame_end && column == LINE_PIXELS - 1) || column == line.frame_end_column;
+          if (frame != null && vif.in_frame_end && column < LINE_PIXELS) begin
+            if (!frame.input_ended) frame.early_end = column != LINE_PIXELS - 1;
+            frame.input_ended = 1'b1;
+          end
         end
         if (column == LINE_PIXELS - 1) last_pixel_cycle = vif.pix_cycle;
       end
@@ -320,6 +375,16 @@
       send_frame(case_content(source, frame_index), standard_lines(source.height, blanking), frame, at_cycle);
     endtask
 
+    // Stream a frame of a case with the framing that comes with it
+    task automatic stream_framed(bench_case source, int frame_index, expected_frame frame,
+                                 int blanking = MIN_BLANKING, int unsigned at_cycle = 0);
+      framing_t framing = source.framings[frame_index];
+      expect_frame(frame);
+      note($sformatf("frame %s: input %s/%0d, %s, blanking %0d", frame.name, source.name, frame_index,
+                     framing_text(framing), blanking));
+      send_frame(case_content(source, frame_index), framing_lines(framing, blanking), frame, at_cycle);
+    endtask
+
     task automatic stream_case(bench_case source, int frame_index, int blanking = MIN_BLANKING);
       stream_frame(source, frame_index, case_frame(source, frame_index), blanking);
     endtask
@@ -533,6 +598,8 @@
       if (clipped(rgb) && clip_running < CLIP_LIMIT) clip_running++;
       if (!frame_end) return;
       capture.count = clip_running;
+      capture.partial = 1'b0;
+      if (current_frame != null) capture.partial = current_frame.partial();
       capture.cycle = vif.pix_cycle;
       capture.time_ns = $realtime;
       capture.pixel_resets = pixel_resets;
@@ -540,10 +607,12 @@
       capture.frame_starts = frame_starts;
       clip_captures.push_back(capture);
       clip_captured++;
+      clip_last_count = clip_running;
       clip_running = 0;
     endfunction
 
-    // After every frame, CLIP_COUNT must hold the frame's count and the frame number that STATUS gives.
+    // After every frame, CLIP_COUNT must hold the frame's count, the frame number that STATUS gives, and whether
+    // the frame was cut short as the bench sent it.
     // The read waits for the bound of the interface, 9 APB clocks and 4 pixel clocks after the last pixel.
     task automatic clip_monitor();
       clip_capture_t capture;
@@ -572,9 +641,11 @@
           continue;
         end
         clip_checked++;
-        if (data !== clip_word(capture.count, int'(status[3:0])))
-          fail($sformatf("CLIP_COUNT reads %s after the frame ending at cycle %0d, expected count %0d and frame %0d (STATUS %s)",
-                         clip_text(data), capture.cycle, capture.count, status[3:0], status_text(status)));
+        if (capture.partial) clip_partials++;
+        if (data !== clip_word(capture.count, int'(status[3:0]), capture.partial))
+          fail($sformatf("CLIP_COUNT reads %s after the frame ending at cycle %0d, expected count %0d, frame %0d and partial %0d (STATUS %s)",
+                         clip_text(data), capture.cycle, capture.count, status[3:0], capture.partial,
+                         status_text(status)));
       end
     endtask
 
@@ -820,11 +891,11 @@
     endtask
 
     // The capture is seen 9 APB clocks and 4 pixel clocks after the last pixel at most
-    task automatic clip_expect(int count, int frame, string what);
+    task automatic clip_expect(int count, int frame, bit partial, string what);
       pixel_clocks(4);
       apb_clocks(9);
-      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame),
-                 $sformatf("%s: expected %s", what, clip_text(clip_word(count, frame))));
+      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame, partial),
+                 $sformatf("%s: expected %s", what, clip_text(clip_word(count, frame, partial))));
     endtask
 
     task automatic wait_pready(int clocks);
--- a/tb/debayer_tb_pkg.sv
+++ b/tb/debayer_tb_pkg.sv
@@ -22,6 +22,8 @@
   localparam int MAX_CASE_PIXELS = 200 * LINE_PIXELS;
   localparam int MAX_CASE_OUTPUTS = 200 * OUT_PIXELS;
   localparam int MAX_CASE_FRAMES = 8;
+  localparam int MAX_FRAMINGS = 16;
+  localparam int FRAMING_WORDS = 5;
 
   // Register map
   localparam logic [11:0] ADDR_CONTROL = 12'h000;
@@ -52,6 +54,10 @@
   localparam logic [11:0] FULL_SCALE = 12'hFFF;
   localparam int CLIP_LIMIT = 20'hFFFFF;
 
+  // Frame heights that the interface accepts
+  localparam int MIN_ROWS = 8;
+  localparam int MAX_ROWS = 4092;
+
   // One parameter set as the registers hold it
   typedef struct packed {
     logic [1:0]  bayer_order;
@@ -116,21 +122,35 @@
                      pick(word[31:19] != 0, $sformatf(" upper 0x%0h", word[31:19]), ""));
   endfunction
 
-  function automatic logic [31:0] clip_word(int count, int frame);
-    return {4'd0, 4'(frame), 4'd0, 20'(count)};
+  function automatic logic [31:0] clip_word(int count, int frame, bit partial = 1'b0);
+    return {3'd0, partial, 4'(frame), 4'd0, 20'(count)};
   endfunction
 
   function automatic string clip_text(logic [31:0] word);
-    return $sformatf("count %0d frame %0d%s", word[19:0], word[27:24],
-                     pick(word[31:28] != 0 || word[23:20] != 0, $sformatf(" unused bits 0x%08h", word & 32'hF0F0_0000),
+    return $sformatf("count %0d frame %0d partial %0d%s", word[19:0], word[27:24], word[28],
+                     pick(word[31:29] != 0 || word[23:20] != 0, $sformatf(" unused bits 0x%08h", word & 32'hE0F0_0000),
                           ""));
   endfunction
 
+  // A frame is cut short by an in_frame_end off a line's last pixel, or by a height outside the rule
+  function automatic bit cut_short(int height, bit early_end);
+    return early_end || height % 4 != 0 || height < MIN_ROWS || height > MAX_ROWS;
+  endfunction
+
   // A pixel clips when any of its colours is at full scale
   function automatic bit clipped(logic [35:0] rgb);
     return rgb[35:24] === FULL_SCALE || rgb[23:12] === FULL_SCALE || rgb[11:0] === FULL_SCALE;
   endfunction
 
+  // How a frame is sent: lines, and the row and column of its first in_frame_end, with the model's height and flag
+  typedef struct {
+    int rows;
+    int end_row;
+    int end_column;
+    int height;
+    bit partial;
+  } framing_t;
+
   // Bayer layout: 0 red, 1 green, 2 blue
   function automatic int site_colour(int order, int row, int column);
     int site = (row % 2) * 2 + (column % 2);
@@ -176,6 +196,7 @@
     logic [11:0] pixels[];
     logic [35:0] expected[];
     int clip_counts[];
+    framing_t framings[];
 
     function automatic logic [11:0] pixel(int frame, int row, int column);
       return pixels[(frame * height + row) * LINE_PIXELS + column];
@@ -231,6 +252,8 @@
     int matched;
     bit finished;
     bit aborted;
+    bit input_ended;
+    bit early_end;
 
     function new(string name, int height);
       this.name = name;
@@ -240,6 +263,12 @@
       matched = -1;
       finished = 1'b0;
       aborted = 1'b0;
+      input_ended = 1'b0;
+      early_end = 1'b0;
+    endfunction
+
+    function automatic bit partial();
+      return cut_short(height, early_end);
     endfunction
 
     function automatic void add(reference_t entry);
@@ -284,6 +313,7 @@
   // A frame's clipped-pixel count as the monitor saw it leave
   typedef struct {
     int count;
+    bit partial;
     int unsigned cycle;
     realtime time_ns;
     int pixel_resets;
@@ -299,8 +329,10 @@
     int end_column;
     int extra_end_column;
     bit frame_end;
+    int frame_end_column;
     int hole_first;
     int hole_last;
+    bit hole_frame_end;
   } line_t;
 
   typedef line_t line_queue_t[$];
@@ -313,8 +345,10 @@
     line.end_column = LINE_PIXELS - 1;
     line.extra_end_column = -1;
     line.frame_end = 1'b0;
+    line.frame_end_column = -1;
     line.hole_first = -1;
     line.hole_last = -1;
+    line.hole_frame_end = 1'b0;
     return line;
   endfunction
 
@@ -327,6 +361,19 @@
     return lines;
   endfunction
 
+  function automatic line_queue_t framing_lines(framing_t framing, int blanking);
+    line_queue_t lines = standard_lines(framing.rows, blanking);
+    lines[framing.rows - 1].frame_end = 1'b0;
+    if (framing.end_column == LINE_PIXELS - 1) lines[framing.end_row].frame_end = 1'b1;
+    else lines[framing.end_row].frame_end_column = framing.end_column;
+    return lines;
+  endfunction
+
+  function automatic string framing_text(framing_t framing);
+    return $sformatf("%0d lines, in_frame_end at row %0d column %0d", framing.rows, framing.end_row,
+                     framing.end_column);
+  endfunction
+
   // Results of the run
   localparam int MAX_MESSAGES = 40;
   int failures = 0;
--- a/tb/debayer_tb_runs.sv
+++ b/tb/debayer_tb_runs.sv
@@ -20,7 +20,8 @@
         "workload", "bands", "mask", "random", "unity": return 2.0;
         "registers", "frame_edges", "pixel_reset", "apb_reset": return 3.0;
         "bands_unity": return 4.0;
-        "clip": return 6.0;
+        "clip": return 9.0;
+        "clip_over_height": return 70.0;
         default: return 5.0;
       endcase
     endfunction
@@ -50,6 +51,7 @@
         "unity": run_unity();
         "tall": run_tall();
         "clip": run_clip();
+        "clip_over_height": run_clip_over_height();
         default: fail($sformatf("no run is named %s", name));
       endcase
       wait_outputs();
@@ -59,8 +61,8 @@
       if (clip_checked + clip_skipped + clip_left != clip_captured || clip_captured != frames_checked)
         fail($sformatf("%0d frames checked, %0d CLIP_COUNT captures seen, %0d checked, %0d skipped, %0d left to the run",
                        frames_checked, clip_captured, clip_checked, clip_skipped, clip_left));
-      note($sformatf("run %s: CLIP_COUNT checked after %0d of %0d frames, %0d skipped across a reset, %0d left to the run",
-                     name, clip_checked, clip_captured, clip_skipped, clip_left));
+      note($sformatf("run %s: CLIP_COUNT checked after %0d of %0d frames (%0d cut short), %0d skipped across a reset, %0d left to the run",
+                     name, clip_checked, clip_captured, clip_partials, clip_skipped, clip_left));
       note($sformatf("run %s: outputs held over %0d idle stretches, %0d clocks in all", name, idle_stretches,
                      idle_clocks_held));
       note($sformatf("run %s: %0d frames and %0d pixels checked, longest latency %0d, longest line interval %0d",
@@ -818,17 +820,19 @@
     endtask
 
     // -------------------------------------------------------------------------
-    // clip: CLIP_COUNT on the clip cases, a dropped frame, clear_status, both resets, a write, and reads
-    // swept across the capture
+    // clip: CLIP_COUNT on the clip cases, frames cut short, dropped frames, clear_status, both resets, a write,
+    // and reads swept across the capture
 
     task automatic run_clip();
       string names[6] = '{"clip_none", "clip_all", "clip_red", "clip_green", "clip_blue", "clip_mixed"};
       bench_case clips[string];
-      bench_case mixed, white;
+      bench_case mixed, white, cut;
+      framing_t framings[$];
       int frame_number = 0;
       int count;
       param_set_t set;
       expected_frame frame;
+      line_queue_t lines;
       logic [31:0] data;
 
       foreach (names[i]) begin
@@ -837,6 +841,12 @@
         if (clips[names[i]] == null) return;
         if (clips[names[i]].set != reset_set()) fail($sformatf("%s case is not at the reset values", names[i]));
       end
+      load_case("clip_cut");
+      cut = get_case("clip_cut");
+      if (cut == null) return;
+      if (cut.set != reset_set()) fail("clip_cut case is not at the reset values");
+      load_framings("clip_framing", framings);
+      if (framings.size() < 6) return;
       mixed = clips["clip_mixed"];
       white = clips["clip_all"];
 
@@ -861,18 +871,22 @@
           end
           if (source == mixed && f == source.frames - 1) break;
           wait_outputs();
-          clip_expect(source.clip_counts[f], frame_number, $sformatf("after %s frame %0d", source.name, f));
+          clip_expect(source.clip_counts[f], frame_number, 1'b0, $sformatf("after %s frame %0d", source.name, f));
         end
       end
 
-      // A frame start in the flush is dropped with its frame, and the fields keep their values
+      // A frame start in the flush is dropped with its frame, and the fields keep their values. Its lines
+      // carry early frame ends, in the flush and after it, which must not mark the frame that flushes.
       note("clip: a white frame whose start falls in the flush of the last clip_mixed frame is dropped");
       count = mixed.clip_counts[2];
+      lines = standard_lines(8, MIN_BLANKING);
+      lines[1].frame_end_column = 200;
+      lines[5].frame_end_column = 300;
       fork
-        send_uniform("dropped", 4095, standard_lines(8, MIN_BLANKING), 1'b0, last_pixel_cycle + 1500);
+        send_uniform("dropped", 4095, lines, 1'b0, last_pixel_cycle + 1500);
         begin
           wait_frames_out();
-          clip_expect(count, frame_number, "after clip_mixed frame 2");
+          clip_expect(count, frame_number, 1'b0, "after clip_mixed frame 2");
         end
       join
       idle_clocks(8 * MIN_LINE_PERIOD);
@@ -880,8 +894,75 @@
       reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame_number), "a dropped frame leaves the fields alone");
       next_frame_cycle = vif.pix_cycle + 20;
 
-      // clear_status: both fields zero after the frame start that takes it, and that frame counted whole
-      note("clip: clear_status");
+      // Frames cut short by an early in_frame_end, with a whole one between, and reads while the next frame
+      // leaves: the flag holds until the next frame's last pixel
+      note("clip: frames cut short by an early in_frame_end, each against the model's clip_partial");
+      for (int f = 0; f < cut.frames; f++) begin
+        frame_number++;
+        if (f == 1 || f == 2) begin
+          fork
+            stream_framed(cut, f, case_frame(cut, f));
+            begin
+              wait_frame_start(frame_starts);
+              wait_cycle(frame_start_cycle + 10 * MIN_LINE_PERIOD);
+              reg_expect(ADDR_CLIP_COUNT, clip_word(cut.clip_counts[f - 1], frame_number - 1, cut.framings[f - 1].partial),
+                         "mid-frame, the last frame's flag holds after the next frame's end has arrived");
+            end
+          join
+        end else begin
+          stream_framed(cut, f, case_frame(cut, f));
+        end
+        if (f == cut.frames - 1) break;
+        wait_outputs();
+        clip_expect(cut.clip_counts[f], frame_number, cut.framings[f].partial, $sformatf("after clip_cut frame %0d", f));
+      end
+
+      // A frame start in the flush of a cut-short frame: that frame keeps its flag, and the dropped frame leaves it
+      note("clip: a frame start in the flush of a cut-short frame is dropped");
+      count = cut.clip_counts[cut.frames - 1];
+      fork
+        send_uniform("dropped_after_cut", 4095, standard_lines(8, MIN_BLANKING), 1'b0, last_pixel_cycle + 600);
+        begin
+          wait_frames_out();
+          clip_expect(count, frame_number, 1'b1, "after clip_cut frame 3");
+        end
+      join
+      idle_clocks(8 * MIN_LINE_PERIOD);
+      status_expect(frame_number, FLAGS_FRAME, "the dropped frame is not counted");
+      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame_number, 1'b1), "a dropped frame leaves the flag set");
+      next_frame_cycle = vif.pix_cycle + 20;
+
+      // Height errors and early ends in frames of other heights, white and checked for framing only where the
+      // height is in error; the count is the monitor's. The whole frame of H 12 has in_frame_end high in a gap
+      // of in_valid, and with a pixel in the clocks after a line, neither of which counts.
+      note("clip: frames of other heights, each against the model's clip_partial");
+      for (int i = 0; i < 6; i++) begin
+        framing_t framing = framings[i];
+        string name = $sformatf("framing%0d", i);
+        bit gap = !framing.partial && framing.end_row > 9;
+        lines = framing_lines(framing, MIN_BLANKING);
+        if (gap) begin
+          lines[5].hole_first = 200;
+          lines[5].hole_last = 203;
+          lines[5].hole_frame_end = 1'b1;
+          lines[9].length = LINE_PIXELS + 3;
+          lines[9].frame_end_column = LINE_PIXELS + 1;
+        end
+        if (cut_short(framing.height, 1'b0)) frame = new_frame(name, framing.height);
+        else frame = uniform_frame(name, framing.height, 4095);
+        expect_frame(frame);
+        note($sformatf("frame %s: uniform 4095, %s, H %0d%s", name, framing_text(framing), framing.height,
+                       pick(gap, ", in_frame_end without in_valid at row 5 columns 200 to 203 and after the line at row 9",
+                            "")));
+        send_frame(uniform_content(4095), lines, frame);
+        wait_outputs();
+        frame_number++;
+        clip_expect(clip_last_count, frame_number, framing.partial, $sformatf("after %s", name));
+      end
+      status_expect(frame_number, FLAGS_LINE | FLAGS_FRAME | FLAGS_HEIGHT, "frames of other heights");
+
+      // clear_status: the three fields zero after the frame start that takes it, and that frame counted whole
+      note("clip: clear_status with the flag set");
       set = reset_set();
       set.clear_status = 1'b1;
       commit_set(set, "with clear_status");
@@ -896,18 +977,35 @@
       join
       wait_outputs();
       frame_number = 0;
-      clip_expect(white.clip_counts[0], frame_number, "the frame that took clear_status is counted whole");
+      clip_expect(white.clip_counts[0], frame_number, 1'b0, "the frame that took clear_status is counted whole");
       commit_set(reset_set(), "without clear_status");
       stream_case(clips["clip_red"], 0);
       wait_outputs();
       frame_number++;
-      clip_expect(clips["clip_red"].clip_counts[0], frame_number, "a frame after the commit without clear_status");
+      clip_expect(clips["clip_red"].clip_counts[0], frame_number, 1'b0, "a frame after the commit without clear_status");
 
-      // Pixel reset in mid-frame: fields to zero, the cut-off frame never captured, the next frame from zero
-      note("clip: pixel reset while a white frame leaves");
+      // Pixel reset with the input idle and the flag set, longer than a copy's age, then a read whose access
+      // starts in the first APB clock after the release
+      note("clip: pixel reset alone with the flag set");
+      stream_framed(cut, 0, case_frame(cut, 0));
+      wait_outputs();
+      frame_number++;
+      clip_expect(cut.clip_counts[0], frame_number, 1'b1, "clip_cut frame 0 before the pixel reset");
+      idle_clocks(100);
+      clip_pixel_reset();
+      next_frame_cycle = vif.pix_cycle + 20;
+
+      // Pixel reset in mid-frame: fields to zero, the cut-off frame never captured, the next frame from zero.
+      // The frame cut off is itself cut short.
+      note("clip: pixel reset while a white frame cut short leaves");
       frame = case_frame(white, 0);
+      lines = standard_lines(8, MIN_BLANKING);
+      lines[7].frame_end = 1'b0;
+      lines[7].frame_end_column = 256;
+      expect_frame(frame);
+      note($sformatf("frame %s: input clip_all/0, in_frame_end at row 7 column 256", frame.name));
       fork
-        stream_frame(white, 0, frame);
+        send_frame(case_content(white, 0), lines, frame);
         begin
           wait_frame_start(frame_starts);
           wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
@@ -919,31 +1017,78 @@
       join
       if (frame.rows_done == 0 || frame.rows_done >= frame.height)
         fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
+      if (!frame.early_end) fail("bench: the frame cut off by the pixel reset was not cut short");
       status_settle();
       reg_expect(ADDR_CLIP_COUNT, 32'd0, "after the pixel reset");
       idle_clocks(MIN_FRAME_GAP);
       reg_expect(ADDR_CLIP_COUNT, 32'd0, "the frame cut off by the pixel reset is never captured");
       next_frame_cycle = vif.pix_cycle + 20;
-      stream_case(mixed, 1);
+      stream_framed(cut, 3, case_frame(cut, 3));
       wait_outputs();
       frame_number = 1;
-      clip_expect(mixed.clip_counts[1], frame_number, "the first frame after the pixel reset counts from zero");
+      clip_expect(cut.clip_counts[3], frame_number, 1'b1, "the first frame after the pixel reset counts from zero");
 
       // A write completes with pslverr and changes nothing; address bits 1 and 0 are ignored
       note("clip: writes to CLIP_COUNT");
-      data = clip_word(mixed.clip_counts[1], frame_number);
+      data = clip_word(cut.clip_counts[3], frame_number, 1'b1);
       reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF, 1'b1);
       reg_write(12'h019, 32'h0000_0000, 1'b1);
       reg_expect(ADDR_CLIP_COUNT, data, "after writes to CLIP_COUNT");
       reg_expect(12'h01B, data, "read at 0x01B");
-      status_expect(1, FLAGS_NONE, "after writes to CLIP_COUNT");
+      status_expect(1, FLAGS_FRAME, "after writes to CLIP_COUNT");
 
-      // APB reset: zero until the first copy, then the pair, and nothing else
-      note("clip: APB reset");
+      // APB reset: zero until the first copy, then the pair with its flag, and nothing else
+      note("clip: APB reset with the flag set");
       clip_apb_reset(data);
 
-      // Reads swept across the capture
-      clip_sweep(mixed, frame_number);
+      // Reads swept across the capture, whole and cut-short frames in turn
+      clip_sweep(mixed, cut, frame_number, data);
+    endtask
+
+    // clip_over_height: frames of 4092 and 4096 rows, too long for the sign-off runs
+    task automatic run_clip_over_height();
+      framing_t framings[$];
+      int frame_number = 0;
+      load_framings("clip_framing", framings);
+      foreach (framings[i]) begin
+        framing_t framing = framings[i];
+        string name = $sformatf("framing%0d", i);
+        expected_frame frame;
+        if (framing.height <= MAX_ROWS - 4) continue;
+        if (cut_short(framing.height, 1'b0)) frame = new_frame(name, framing.height);
+        else frame = uniform_frame(name, framing.height, 4095);
+        expect_frame(frame);
+        note($sformatf("frame %s: uniform 4095, %s, H %0d", name, framing_text(framing), framing.height));
+        send_frame(uniform_content(4095), framing_lines(framing, MIN_BLANKING), frame);
+        wait_outputs();
+        frame_number++;
+        clip_expect(clip_last_count, frame_number, framing.partial, $sformatf("after %s", name));
+      end
+      if (frame_number != 2) fail($sformatf("clip_framing.cut.hex holds %0d frames over 4088 rows, not 2", frame_number));
+      status_expect(2, FLAGS_HEIGHT, "a frame of 4092 rows and one of 4096");
+    endtask
+
+    // Reset the pixel domain alone for longer than a copy's age. A read that starts in the first APB clock
+    // after the release completes at once and reads zero, as do later reads.
+    task automatic clip_pixel_reset();
+      localparam int RESET_CLOCKS = 24;
+      logic [31:0] data;
+      logic error;
+      int waits;
+      if (RESET_CLOCKS * pix_period_ns < 9 * APB_PERIOD_NS + 4 * pix_period_ns)
+        fail("bench: the pixel reset is shorter than the age of a copy");
+      @(posedge vif.pix_clk);
+      #2.0 vif.pix_rst_n = 1'b0;
+      pixel_clocks(RESET_CLOCKS);
+      #2.0 vif.pix_rst_n = 1'b1;
+      apb_transfer(1'b0, ADDR_CLIP_COUNT, 32'd0, data, error, waits);
+      if (error !== 1'b0 || waits != 0)
+        fail($sformatf("the read of CLIP_COUNT after the pixel reset: pslverr %b, %0d wait states", error, waits));
+      if (data !== 32'd0)
+        fail($sformatf("CLIP_COUNT reads %s in the first APB clock after a pixel reset, not zero", clip_text(data)));
+      reg_expect(ADDR_STATUS, 32'd0, "right after the pixel reset");
+      status_settle();
+      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after the pixel reset");
     endtask
 
     // Reset the APB domain with a pair held, and read across the first copy
@@ -982,27 +1127,32 @@
 
     // Many reads around each frame end. Frame starts step by one pixel clock and the first read by one APB
     // clock, so the capture meets every phase of the status copy and of the APB clock. Each read must be
-    // the last frame's pair or the new one, in that order.
-    task automatic clip_sweep(bench_case mixed, int frame_number);
+    // the last frame's word or the new one, in that order. Whole clip_mixed frames and cut-short clip_cut
+    // frames take turns, so that each capture changes the count, the frame number and the flag.
+    task automatic clip_sweep(bench_case mixed, bench_case cut, int frame_number, logic [31:0] old_pair);
+      int cut_frames[3] = '{0, 2, 3};
       localparam int STEPS = 16;
       localparam int READS = 16;
       int straddled = 0;
       int earliest_new = 1000000;
       int latest_old = -1000000;
       int late_bound = int'((9 * APB_PERIOD_NS + 4 * pix_period_ns) * 10.0);
-      logic [31:0] old_pair = clip_word(mixed.clip_counts[1], frame_number);
       clip_watch = 1'b0;
       for (int step = 0; step < STEPS; step++) begin
-        int index = step % 3;
+        bit whole = step % 2 == 0;
+        int index = whole ? (step / 2) % 3 : cut_frames[(step / 2) % 3];
+        bench_case source = whole ? mixed : cut;
         logic [31:0] new_pair;
-        expected_frame frame = case_frame(mixed, index);
+        expected_frame frame = case_frame(source, index);
         int olds = 0;
         int news = 0;
         frame_number++;
-        new_pair = clip_word(mixed.clip_counts[index], frame_number);
-        if (new_pair == old_pair) fail("bench: two sweep frames in a row give the same pair");
+        new_pair = clip_word(source.clip_counts[index], frame_number, whole ? 1'b0 : cut.framings[index].partial);
+        if (new_pair[28] == old_pair[28] || new_pair[19:0] == old_pair[19:0])
+          fail("bench: two sweep frames in a row give the same count or flag");
         fork
-          stream_frame(mixed, index, frame, MIN_BLANKING, next_frame_cycle + step);
+          if (whole) stream_frame(mixed, index, frame, MIN_BLANKING, next_frame_cycle + step);
+          else stream_framed(cut, index, frame, MIN_BLANKING, next_frame_cycle + step);
           begin
             realtime end_time;
             while (!(current_frame == frame && out_row == frame.height - 1 && out_column > OUT_FIRST_COLUMN))

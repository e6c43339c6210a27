diff -ruN a/tb/debayer_tb_bench.sv b/tb/debayer_tb_bench.sv
--- a/tb/debayer_tb_bench.sv	2026-12-22 23:33:05.374827168 +0000
+++ b/tb/debayer_tb_bench.sv	2026-12-22 23:42:48.036530855 +0000
@@ -22,6 +22,7 @@
     logic [15:0] load_pixels [MAX_CASE_PIXELS + 1];
     logic [39:0] load_outputs [MAX_CASE_OUTPUTS + 1];
     logic [23:0] load_clip [MAX_CASE_FRAMES + 1];
+    logic [23:0] load_white [MAX_CASE_FRAMES + 1];
     logic [15:0] load_framing [MAX_FRAMINGS * FRAMING_WORDS + 1];
 
     // Pixel input
@@ -52,9 +53,12 @@
     bit apb_background = 1'b0;
     bit apb_background_waiting = 1'b0;
 
-    // Clipped pixels
+    // Clipped pixels, counted under both settings of clip_all
     clip_capture_t clip_captures[$];
+    expected_frame clip_frames[$];
+    int clip_setting = 0;
     int clip_running = 0;
+    int clip_running_all = 0;
     int clip_last_count = 0;
     int clip_captured = 0;
     int clip_checked = 0;
@@ -64,6 +68,7 @@
     bit clip_watch = 1'b1;
     int pixel_resets = 0;
     int apb_resets = 0;
+    realtime access_end = 0.0;
 
     function new(virtual debayer_tb_if vif, real pix_period_ns);
       this.vif = vif;
@@ -74,7 +79,7 @@
     // Test cases
 
     // Load a case, with a sentinel after the expected end of each file to catch a short or long file
-    function automatic void load_case(string name, string folder = "tests/cases", string input_folder = "",
+    function automatic void load_case(string name, string folder = CASE_FOLDER, string input_folder = "",
                                       string input_name = "");
       bench_case item = new();
       int pixels, outputs;
@@ -92,6 +97,7 @@
       item.set.bayer_order = load_config[2][1:0];
       item.set.mask_enable = load_config[3][0];
       item.set.clear_status = 1'b0;
+      item.set.clip_all = 1'b0;
       item.set.core0 = load_config[4][7:0];
       item.set.gain0 = load_config[5][7:0];
       item.set.core1 = load_config[6][7:0];
@@ -136,7 +142,7 @@
       end
 
       // The model's clipped-pixel counts must agree with the bench's count of the expected output
-      if (name.substr(0, 4) == "clip_") begin
+      if (name.substr(0, 4) == "clip_" || name.substr(0, 5) == "white_") begin
         foreach (load_clip[i]) load_clip[i] = '1;
         $readmemh({folder, "/", name, ".clip.hex"}, load_clip);
         if (load_clip[item.frames - 1] === '1 || load_clip[item.frames] !== '1)
@@ -150,6 +156,21 @@
         end
       end
 
+      // White-clip cases also give the model's count with clip_all at 1
+      if (name.substr(0, 5) == "white_") begin
+        foreach (load_white[i]) load_white[i] = '1;
+        $readmemh({folder, "/", name, ".white.hex"}, load_white);
+        if (load_white[item.frames - 1] === '1 || load_white[item.frames] !== '1)
+          fail($sformatf("%s.white.hex: expected %0d counts", name, item.frames));
+        item.white_counts = new[item.frames];
+        foreach (item.white_counts[frame]) begin
+          item.white_counts[frame] = int'(load_white[frame]);
+          if (item.white_counts[frame] != item.clip_count(frame, 1'b1))
+            fail($sformatf("%s frame %0d: the model counts %0d white pixels, the expected output holds %0d", name,
+                           frame, item.white_counts[frame], item.clip_count(frame, 1'b1)));
+        end
+      end
+
       // Cases cut short come with each frame's framing and the model's clip_partial
       if (name.substr(0, 7) == "clip_cut") begin
         framing_t framings[$];
@@ -170,7 +191,7 @@
     endfunction
 
     // Load framings, each checked against the bench's own rule for the height and clip_partial
-    function automatic void load_framings(string name, ref framing_t framings[$], input string folder = "tests/cases");
+    function automatic void load_framings(string name, ref framing_t framings[$], input string folder = CASE_FOLDER);
       int entries;
       foreach (load_framing[i]) load_framing[i] = '1;
       $readmemh({folder, "/", name, ".cut.hex"}, load_framing);
@@ -355,6 +376,7 @@
     endfunction
 
     function automatic void expect_frame(expected_frame frame);
+      if (frame.clip_all == CLIP_AS_FRAME) frame.clip_all = clip_setting;
       frame.mismatches = new[frame.references.size()];
       frame.first_mismatch = new[frame.references.size()];
       frame.latency_max = new[frame.height];
@@ -551,6 +573,7 @@
       if (vif.pix_rst_n !== 1'b1) begin
         if (vif.out_valid !== 1'b0) fail("out_valid is not low during the pixel reset");
         clip_running = 0;
+        clip_running_all = 0;
       end else if (vif.out_valid !== 1'b1) begin
         if (vif.out_valid !== 1'b0) fail($sformatf("out_valid is %b", vif.out_valid));
         if (vif.out_frame_start !== 1'b0 || vif.out_line_end !== 1'b0 || vif.out_frame_end !== 1'b0)
@@ -596,8 +619,10 @@
     function automatic void clip_step(logic [35:0] rgb, bit frame_end);
       clip_capture_t capture;
       if (clipped(rgb) && clip_running < CLIP_LIMIT) clip_running++;
+      if (clipped_all(rgb) && clip_running_all < CLIP_LIMIT) clip_running_all++;
       if (!frame_end) return;
       capture.count = clip_running;
+      capture.count_all = clip_running_all;
       capture.partial = 1'b0;
       if (current_frame != null) capture.partial = current_frame.partial();
       capture.cycle = vif.pix_cycle;
@@ -606,9 +631,12 @@
       capture.apb_resets = apb_resets;
       capture.frame_starts = frame_starts;
       clip_captures.push_back(capture);
+      clip_frames.push_back(current_frame);
       clip_captured++;
       clip_last_count = clip_running;
+      if (current_frame != null && current_frame.clip_all == 1) clip_last_count = clip_running_all;
       clip_running = 0;
+      clip_running_all = 0;
     endfunction
 
     // After every frame, CLIP_COUNT must hold the frame's count, the frame number that STATUS gives, and whether
@@ -616,14 +644,17 @@
     // The read waits for the bound of the interface, 9 APB clocks and 4 pixel clocks after the last pixel.
     task automatic clip_monitor();
       clip_capture_t capture;
+      expected_frame frame;
       logic [31:0] data, status;
       forever begin
         while (clip_captures.size() == 0) @(negedge vif.pix_clk);
         capture = clip_captures.pop_front();
+        frame = clip_frames.pop_front();
         pixel_clocks(4);
         apb_clocks(9);
         if (!clip_watch) begin
           clip_left++;
+          if (frame != null) frame.clip_done = 1'b1;
           continue;
         end
         while (vif.apb_presetn !== 1'b1 || vif.apb_pready !== 1'b1) @(negedge vif.apb_pclk);
@@ -638,17 +669,42 @@
           note($sformatf("CLIP_COUNT after the frame ending at cycle %0d not checked: a reset came before the read",
                          capture.cycle));
           clip_skipped++;
+          if (frame != null) frame.clip_done = 1'b1;
           continue;
         end
         clip_checked++;
         if (capture.partial) clip_partials++;
-        if (data !== clip_word(capture.count, int'(status[3:0]), capture.partial))
-          fail($sformatf("CLIP_COUNT reads %s after the frame ending at cycle %0d, expected count %0d, frame %0d and partial %0d (STATUS %s)",
-                         clip_text(data), capture.cycle, capture.count, status[3:0], capture.partial,
-                         status_text(status)));
+        clip_check(frame, capture, data, status);
       end
     endtask
 
+    // The count must be the one under the frame's setting of clip_all. Where either setting is allowed, it must be
+    // one of the two whole counts, so a frame counted partly under each is caught.
+    function automatic void clip_check(expected_frame frame, clip_capture_t capture, logic [31:0] data,
+                                       logic [31:0] status);
+      int setting = frame != null ? frame.clip_setting() : clip_setting;
+      logic [31:0] any_word = clip_word(capture.count, int'(status[3:0]), capture.partial);
+      logic [31:0] all_word = clip_word(capture.count_all, int'(status[3:0]), capture.partial);
+      string name = frame != null ? frame.name : "with no frame expected";
+      int seen = CLIP_EITHER;
+      if (data === any_word && data !== all_word) seen = 0;
+      if (data === all_word && data !== any_word) seen = 1;
+      if (setting == CLIP_EITHER) begin
+        if (data !== any_word && data !== all_word)
+          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, neither %s with clip_all 0 nor %s with clip_all 1, so the frame is not counted whole under one setting (STATUS %s)",
+                         clip_text(data), name, capture.cycle, clip_text(any_word), clip_text(all_word),
+                         status_text(status)));
+      end else if (data !== (setting == 1 ? all_word : any_word)) begin
+        fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, expected count %0d (clip_all %0d), frame %0d and partial %0d (STATUS %s)",
+                       clip_text(data), name, capture.cycle, setting == 1 ? capture.count_all : capture.count, setting,
+                       status[3:0], capture.partial, status_text(status)));
+      end
+      if (frame != null) begin
+        frame.clip_seen = seen;
+        frame.clip_done = 1'b1;
+      end
+    endfunction
+
     task automatic reset_counter();
       fork
         forever @(negedge vif.pix_rst_n) pixel_resets++;
@@ -776,6 +832,7 @@
       end
       read_data = vif.apb_prdata;
       error = vif.apb_pslverr;
+      access_end = $realtime + SAMPLE_LEAD_NS;
       @(negedge vif.apb_pclk);
       apb_idle();
       apb_busy = 1'b0;
diff -ruN a/tb/debayer_tb_pkg.sv b/tb/debayer_tb_pkg.sv
--- a/tb/debayer_tb_pkg.sv	2026-12-22 23:33:05.375031293 +0000
+++ b/tb/debayer_tb_pkg.sv	2026-12-22 23:43:06.197169411 +0000
@@ -17,7 +17,8 @@
   localparam int LATENCY_EXTRA_CLOCKS = 64;
   localparam int RESET_SETTLE_CLOCKS = 8;
 
-  // Case files
+  // Case files, read from the project root in the patched copy
+  localparam string CASE_FOLDER = "build/eco_metal/src/tests/cases";
   localparam int CONFIG_WORDS = 10;
   localparam int MAX_CASE_PIXELS = 200 * LINE_PIXELS;
   localparam int MAX_CASE_OUTPUTS = 200 * OUT_PIXELS;
@@ -34,7 +35,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h014;
   localparam logic [11:0] ADDR_CLIP_COUNT = 12'h018;
 
-  localparam logic [31:0] MASK_CONTROL = 32'h0000_000F;
+  localparam logic [31:0] MASK_CONTROL = 32'h0000_001F;
   localparam logic [31:0] MASK_BAND = 32'h0000_FFFF;
   localparam logic [31:0] MASK_MOIRE = 32'h0000_7FFF;
 
@@ -63,6 +64,7 @@
     logic [1:0]  bayer_order;
     logic        mask_enable;
     logic        clear_status;
+    logic        clip_all;
     logic [7:0]  core0;
     logic [7:0]  gain0;
     logic [7:0]  core1;
@@ -76,6 +78,7 @@
     set.bayer_order = 2'd0;
     set.mask_enable = 1'b1;
     set.clear_status = 1'b0;
+    set.clip_all = 1'b0;
     set.core0 = 8'd2;
     set.gain0 = 8'd24;
     set.core1 = 8'd2;
@@ -86,7 +89,7 @@
   endfunction
 
   function automatic logic [31:0] control_word(param_set_t set);
-    return {28'd0, set.clear_status, set.mask_enable, set.bayer_order};
+    return {27'd0, set.clip_all, set.clear_status, set.mask_enable, set.bayer_order};
   endfunction
 
   function automatic logic [31:0] fine_word(param_set_t set);
@@ -106,8 +109,8 @@
   endfunction
 
   function automatic string set_text(param_set_t set);
-    return $sformatf("order %0d mask %0d clear %0d core0 %0d gain0 %0d core1 %0d gain1 %0d threshold %0d shift %0d",
-                     set.bayer_order, set.mask_enable, set.clear_status, set.core0, set.gain0, set.core1,
+    return $sformatf("order %0d mask %0d clear %0d clip_all %0d core0 %0d gain0 %0d core1 %0d gain1 %0d threshold %0d shift %0d",
+                     set.bayer_order, set.mask_enable, set.clear_status, set.clip_all, set.core0, set.gain0, set.core1,
                      set.gain1, $signed(set.moire_threshold), set.moire_shift);
   endfunction
 
@@ -142,6 +145,15 @@
     return rgb[35:24] === FULL_SCALE || rgb[23:12] === FULL_SCALE || rgb[11:0] === FULL_SCALE;
   endfunction
 
+  // In the white-clip mode only a pixel with all three colours at full scale counts
+  function automatic bit clipped_all(logic [35:0] rgb);
+    return rgb[35:24] === FULL_SCALE && rgb[23:12] === FULL_SCALE && rgb[11:0] === FULL_SCALE;
+  endfunction
+
+  function automatic bit clipped_as(logic [35:0] rgb, bit clip_all);
+    return clip_all ? clipped_all(rgb) : clipped(rgb);
+  endfunction
+
   // How a frame is sent: lines, and the row and column of its first in_frame_end, with the model's height and flag
   typedef struct {
     int rows;
@@ -196,6 +208,7 @@
     logic [11:0] pixels[];
     logic [35:0] expected[];
     int clip_counts[];
+    int white_counts[];
     framing_t framings[];
 
     function automatic logic [11:0] pixel(int frame, int row, int column);
@@ -207,10 +220,10 @@
     endfunction
 
     // Clipped pixels of a frame's expected output
-    function automatic int clip_count(int frame);
+    function automatic int clip_count(int frame, bit clip_all = 1'b0);
       int count = 0;
       for (int i = frame * height * OUT_PIXELS; i < (frame + 1) * height * OUT_PIXELS; i++)
-        if (clipped(expected[i])) count++;
+        if (clipped_as(expected[i], clip_all)) count++;
       return count > CLIP_LIMIT ? CLIP_LIMIT : count;
     endfunction
   endclass
@@ -229,12 +242,17 @@
   // One reference for the output of a frame
   typedef enum {REFERENCE_CASE, REFERENCE_CONSTANT} reference_kind_t;
 
+  // A reference's clip_all is CLIP_AS_FRAME unless the reference stands for a set of its own
+  localparam int CLIP_EITHER = -1;
+  localparam int CLIP_AS_FRAME = -2;
+
   typedef struct {
     reference_kind_t kind;
     string label;
     bench_case source;
     int frame;
     logic [35:0] constant;
+    int clip_all;
   } reference_t;
 
   // What a frame must give at the output, and what it gave
@@ -254,6 +272,9 @@
     bit aborted;
     bit input_ended;
     bit early_end;
+    int clip_all;
+    int clip_seen;
+    bit clip_done;
 
     function new(string name, int height);
       this.name = name;
@@ -265,6 +286,15 @@
       aborted = 1'b0;
       input_ended = 1'b0;
       early_end = 1'b0;
+      clip_all = CLIP_AS_FRAME;
+      clip_seen = CLIP_EITHER;
+      clip_done = 1'b0;
+    endfunction
+
+    // The setting that the frame must be counted under: that of the reference it matched, else its own
+    function automatic int clip_setting();
+      if (matched >= 0 && references[matched].clip_all != CLIP_AS_FRAME) return references[matched].clip_all;
+      return clip_all;
     endfunction
 
     function automatic bit partial();
@@ -297,6 +327,7 @@
     entry.source = source;
     entry.frame = frame;
     entry.constant = '0;
+    entry.clip_all = CLIP_AS_FRAME;
     return entry;
   endfunction
 
@@ -307,12 +338,14 @@
     entry.source = null;
     entry.frame = 0;
     entry.constant = value;
+    entry.clip_all = CLIP_AS_FRAME;
     return entry;
   endfunction
 
   // A frame's clipped-pixel count as the monitor saw it leave
   typedef struct {
     int count;
+    int count_all;
     bit partial;
     int unsigned cycle;
     realtime time_ns;
diff -ruN a/tb/debayer_tb_runs.sv b/tb/debayer_tb_runs.sv
--- a/tb/debayer_tb_runs.sv	2026-12-22 23:33:05.375169263 +0000
+++ b/tb/debayer_tb_runs.sv	2026-12-23 00:15:25.864822598 +0000
@@ -19,8 +19,9 @@
       case (name)
         "workload", "bands", "mask", "random", "unity": return 2.0;
         "registers", "frame_edges", "pixel_reset", "apb_reset": return 3.0;
-        "bands_unity": return 4.0;
+        "bands_unity", "mask_random": return 4.0;
         "clip": return 9.0;
+        "clip_all_mode": return 5.0;
         "clip_over_height": return 70.0;
         default: return 5.0;
       endcase
@@ -48,6 +49,14 @@
         end
         "mask": run_mask();
         "random": run_random();
+        "mask_random": begin
+          run_mask();
+          wait_outputs();
+          idle_clocks(MIN_FRAME_GAP);
+          reset_both();
+          run_random();
+        end
+        "clip_all_mode": run_clip_all_mode();
         "unity": run_unity();
         "tall": run_tall();
         "clip": run_clip();
@@ -112,7 +121,7 @@
       expected_frame frame;
 
       load_case("stripes");
-      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
+      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
       stripes = get_case("stripes");
       alternate = get_case("stripes_alternate");
       if (stripes == null || alternate == null) return;
@@ -460,7 +469,7 @@
       logic [31:0] data;
 
       load_case("stripes");
-      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
+      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
       stripes = get_case("stripes");
       alternate = get_case("stripes_alternate");
       if (stripes == null || alternate == null) return;
@@ -552,7 +561,7 @@
       realtime release_time, ready_time;
 
       load_case("stripes");
-      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
+      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
       stripes = get_case("stripes");
       alternate = get_case("stripes_alternate");
       if (stripes == null || alternate == null) return;
@@ -638,7 +647,7 @@
       int unsigned start;
 
       load_case("stripes");
-      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
+      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
       stripes = get_case("stripes");
       alternate = get_case("stripes_alternate");
       if (stripes == null || alternate == null) return;
@@ -1194,6 +1203,379 @@
       if (straddled < STEPS / 2) fail($sformatf("only %0d of %0d sweep steps read both pairs", straddled, STEPS));
     endtask
 
+    // -------------------------------------------------------------------------
+    // clip_all_mode: the white-clip mode, CONTROL[4], through its three banks and both resets
+
+    bench_case white_mix, white_sets, white_alt;
+
+    // Name each check of this run as part/check, so that a log can be sorted by check
+    function automatic void white_fail(string check, string text);
+      fail($sformatf("clip_all %s: %s", check, text));
+    endfunction
+
+    task automatic control_expect(logic [31:0] expected, string check, string what);
+      logic [31:0] data;
+      reg_read(ADDR_CONTROL, data);
+      if (data !== expected)
+        white_fail(check, $sformatf("CONTROL reads 0x%08h, expected 0x%08h (%s)", data, expected, what));
+    endtask
+
+    task automatic white_reg_expect(logic [11:0] address, logic [31:0] expected, string check, string what);
+      logic [31:0] data;
+      reg_read(address, data);
+      if (data !== expected)
+        white_fail(check, $sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(address), data, expected,
+                                    what));
+    endtask
+
+    // A white-clip frame to be counted under one setting
+    function automatic expected_frame white_frame(string part, bench_case source, int index, int clip_all);
+      expected_frame frame = case_frame(source, index);
+      frame.name = $sformatf("clip_all %s/count %s/%0d", part, source.name, index);
+      frame.clip_all = clip_all;
+      return frame;
+    endfunction
+
+    task automatic white_stream(string part, bench_case source, int index, int clip_all);
+      stream_frame(source, index, white_frame(part, source, index, clip_all));
+    endtask
+
+    // A frame that may take either of two whole sets, each with its own clip_all
+    function automatic expected_frame either_frame(string name, bench_case sets[2], int clips[2], int active,
+                                                   int fresh);
+      expected_frame frame = case_frame(sets[active], 0, sets[fresh],
+                                        $sformatf("old set (%s, clip_all %0d)", sets[active].name, clips[active]),
+                                        $sformatf("new set (%s, clip_all %0d)", sets[fresh].name, clips[fresh]));
+      frame.name = name;
+      frame.references[0].clip_all = clips[active];
+      frame.references[1].clip_all = clips[fresh];
+      frame.clip_all = CLIP_EITHER;
+      return frame;
+    endfunction
+
+    function automatic string taken_text(expected_frame frame);
+      return $sformatf("the frame took the %s, CLIP_COUNT with clip_all %0d",
+                       frame.matched >= 0 ? frame.references[frame.matched].label : "neither set", frame.clip_seen);
+    endfunction
+
+    // Wait until the CLIP_COUNT monitor has judged a frame
+    task automatic wait_clip(expected_frame frame);
+      int waited = 0;
+      while (!frame.clip_done && waited < 2 * MIN_FRAME_GAP) begin
+        @(negedge vif.pix_clk);
+        waited++;
+      end
+      if (!frame.clip_done) fail($sformatf("bench: CLIP_COUNT of frame %s was never read", frame.name));
+    endtask
+
+    // Commit a CONTROL word between frames
+    task automatic commit_between(logic [31:0] control);
+      reg_write(ADDR_CONTROL, control);
+      commit();
+      apb_clocks(4);
+      pixel_clocks(8);
+    endtask
+
+    // Stream a frame, and write CONTROL and commit nine lines after its start, while its rows leave
+    task automatic white_commit_mid_frame(string part, bench_case source, int index, int clip_all,
+                                          logic [31:0] control);
+      expected_frame frame = white_frame(part, source, index, clip_all);
+      fork
+        stream_frame(source, index, frame);
+        begin
+          wait_frame_start(frame_starts);
+          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
+          if (frame.rows_done == 0 || frame.rows_done >= frame.height)
+            fail($sformatf("bench: %0d rows of %s left before the commit in mid-frame", frame.rows_done, frame.name));
+          note($sformatf("clip_all_mode: CONTROL 0x%08h and a commit while row %0d of %s leaves", control,
+                         frame.rows_done, frame.name));
+          reg_write(ADDR_CONTROL, control);
+          commit();
+        end
+      join
+    endtask
+
+    task automatic run_clip_all_mode();
+      logic [31:0] words[$] = '{32'h0000_0010, 32'h0000_001F, 32'hFFFF_FFEF, 32'hFFFF_FFF0, 32'h0000_0000,
+                                32'h0000_0014, 32'h0000_000B, 32'h0000_001B, 32'hFFFF_FF3F, 32'h0000_0020};
+      param_set_t set;
+      expected_frame frame;
+
+      load_case("white_mix");
+      load_case("white_sets");
+      load_case("white_sets_alt", CASE_FOLDER, CASE_FOLDER, "white_sets");
+      white_mix = get_case("white_mix");
+      white_sets = get_case("white_sets");
+      white_alt = get_case("white_sets_alt");
+      if (white_mix == null || white_sets == null || white_alt == null) return;
+      if (white_mix.set != reset_set() || white_sets.set != reset_set() || white_alt.set == reset_set())
+        fail("bench: white_mix and white_sets are not at the reset values, or white_sets_alt is");
+      for (int f = 0; f < white_mix.frames; f++)
+        if (white_mix.clip_counts[f] == white_mix.white_counts[f])
+          fail($sformatf("bench: white_mix frame %0d counts the same under both settings", f));
+
+      // Staged bit at once after every write, with bits 3 to 0 as written and the unused bits zero
+      note("clip_all_mode: CONTROL read back right after each write");
+      control_expect(RESET_CONTROL, "readback/reset_value", "after both resets");
+      foreach (words[i]) begin
+        reg_write(ADDR_CONTROL, words[i]);
+        control_expect(words[i] & MASK_CONTROL, "readback/after_write", $sformatf("right after writing 0x%08h", words[i]));
+      end
+      reg_write(12'h002, 32'h0000_0010);
+      control_expect(32'h0000_0010, "readback/address_bits", "written at 0x002");
+
+      note("clip_all_mode: writes elsewhere leave CONTROL[4], and CONTROL writes leave the other registers");
+      reg_write(ADDR_FINE_BAND, 32'hFFFF_FFEF);
+      reg_write(ADDR_COARSE_BAND, 32'hFFFF_FFEF);
+      reg_write(ADDR_MOIRE, 32'hFFFF_FFEF);
+      reg_write(ADDR_COMMIT, 32'hFFFF_FFEE);
+      reg_write(ADDR_STATUS, 32'hFFFF_FFEF, 1'b1);
+      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFEF, 1'b1);
+      reg_write(12'h01C, 32'hFFFF_FFEF, 1'b1);
+      control_expect(32'h0000_0010, "other_registers/control_kept", "after writes with bit 4 clear elsewhere");
+      reg_write(ADDR_CONTROL, 32'h0000_001F);
+      white_reg_expect(ADDR_FINE_BAND, 32'h0000_FFEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+      white_reg_expect(ADDR_COARSE_BAND, 32'h0000_FFEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+      white_reg_expect(ADDR_MOIRE, 32'h0000_7FEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+      reg_write(ADDR_CONTROL, 32'h0000_0007);
+      reg_write(ADDR_FINE_BAND, 32'h0000_0010);
+      reg_write(ADDR_COARSE_BAND, 32'h0000_0010);
+      reg_write(ADDR_MOIRE, 32'h0000_0010);
+      reg_write(ADDR_COMMIT, 32'h0000_0010);
+      reg_write(ADDR_STATUS, 32'h0000_0010, 1'b1);
+      reg_write(12'h020, 32'h0000_0010, 1'b1);
+      control_expect(32'h0000_0007, "other_registers/control_kept", "after writes with bit 4 set elsewhere");
+      reg_write(ADDR_CONTROL, 32'h0000_0000);
+      white_reg_expect(ADDR_FINE_BAND, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
+      white_reg_expect(ADDR_COARSE_BAND, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
+      white_reg_expect(ADDR_MOIRE, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
+      white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/no_commit", "writes with bit 0 clear");
+
+      // A commit carries the staged bit of its own time, and later writes read back at once
+      note("clip_all_mode: commit of clip_all 1 with no frames flowing, then CONTROL writes while it is pending");
+      set = reset_set();
+      set.clip_all = 1'b1;
+      program_set(set);
+      commit();
+      reg_write(ADDR_CONTROL, RESET_CONTROL);
+      control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
+      commit(1'b1);
+      control_expect(RESET_CONTROL, "readback_pending/at_once", "after a refused commit");
+      reg_write(ADDR_CONTROL, 32'h0000_0014);
+      control_expect(32'h0000_0014, "readback_pending/at_once", "right after a write while a commit is pending");
+      reg_write(ADDR_CONTROL, RESET_CONTROL);
+      control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
+      idle_clocks(2000);
+      white_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/waits", "the commit waits for a frame");
+      control_expect(RESET_CONTROL, "readback_pending/at_once", "with the commit still pending");
+
+      // Each frame of white_mix under each setting, with commits in mid-frame
+      note("clip_all_mode: white_mix frames under each setting, commits in mid-frame");
+      fork
+        white_commit_mid_frame("pending_commit", white_mix, 0, 1, RESET_CONTROL);
+        begin
+          wait_frame_start(frame_starts);
+          @(posedge vif.pix_clk);
+          control_expect(RESET_CONTROL, "readback_pending/after_take", "after the frame start that takes the commit");
+        end
+      join
+      white_commit_mid_frame("commit_mid_frame", white_mix, 0, 0, 32'h0000_0014);
+      white_commit_mid_frame("commit_mid_frame", white_mix, 1, 1, RESET_CONTROL);
+      white_stream("commit_mid_frame", white_mix, 1, 0);
+      wait_outputs();
+
+      // clip_all and clear_status in one commit, between frames
+      note("clip_all_mode: clip_all and clear_status in one commit, between frames");
+      commit_between(32'h0000_001C);
+      frame = white_frame("clear_status", white_mix, 2, 1);
+      fork
+        stream_frame(white_mix, 2, frame);
+        begin
+          wait_frame_start(frame_starts);
+          @(posedge vif.pix_clk);
+          status_settle();
+          white_reg_expect(ADDR_STATUS, 32'd0, "clear_status/start_status", "after the frame start that takes the clear");
+          white_reg_expect(ADDR_CLIP_COUNT, 32'd0, "clear_status/start_clip", "after the frame start that takes the clear");
+        end
+      join
+      wait_outputs();
+      wait_clip(frame);
+      white_reg_expect(ADDR_CLIP_COUNT, clip_word(white_mix.white_counts[2], 0), "clear_status/capture",
+                       "the frame that took the clear, counted with clip_all 1");
+
+      clip_reset_parts();
+      clip_commit_sweep();
+      clip_apb_reset_sweep();
+    endtask
+
+    // Each reset alone and both together, starting with clip_all 1 active
+    task automatic clip_reset_parts();
+      logic [31:0] data;
+      logic error;
+      int waits;
+      expected_frame frame;
+
+      // APB reset in mid-frame: the staged bit returns to 0, and the frame keeps the active bit
+      note("clip_all_mode: APB reset in mid-frame with clip_all 1 active and staged");
+      control_expect(32'h0000_001C, "apb_reset/staged_before", "before the APB reset");
+      frame = white_frame("apb_reset", white_mix, 0, 1);
+      fork
+        stream_frame(white_mix, 0, frame);
+        begin
+          wait_frame_start(frame_starts);
+          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
+          @(posedge vif.apb_pclk);
+          #3.0 vif.apb_presetn = 1'b0;
+          apb_clocks(4);
+          #2.0 vif.apb_presetn = 1'b1;
+          apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
+          if (error !== 1'b0 || data !== RESET_CONTROL)
+            white_fail("apb_reset/staged", $sformatf("the access stretched to pready reads CONTROL 0x%08h, pslverr %b",
+                                                     data, error));
+          control_expect(RESET_CONTROL, "apb_reset/staged", "after the APB reset");
+        end
+      join
+      wait_outputs();
+
+      // Pixel reset with the input idle: the active bit returns to 0 and the staged bit stays
+      note("clip_all_mode: pixel reset with clip_all 1 active and staged");
+      reg_write(ADDR_CONTROL, 32'h0000_0014);
+      idle_clocks(100);
+      pixel_reset_pulse(6.5 * pix_period_ns);
+      control_expect(32'h0000_0014, "pixel_reset/staged", "after the pixel reset");
+      white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_pixel_reset", "no commit pending");
+      next_frame_cycle = vif.pix_cycle + 20;
+      white_stream("pixel_reset", white_mix, 2, 0);
+      wait_outputs();
+
+      // Pixel reset with a commit of clip_all 1 pending: the hold bit stays and is taken at the next frame
+      note("clip_all_mode: pixel reset with a commit of clip_all 1 pending");
+      commit();
+      idle_clocks(100);
+      pixel_reset_pulse(6.5 * pix_period_ns);
+      white_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/pending_across_reset", "the commit stays pending");
+      control_expect(32'h0000_0014, "pixel_reset_pending/staged", "after the pixel reset");
+      next_frame_cycle = vif.pix_cycle + 20;
+      white_stream("pixel_reset_pending", white_mix, 1, 1);
+      wait_outputs();
+
+      // Both resets: the staged and the active bit return to 0
+      note("clip_all_mode: both resets with clip_all 1 active and staged");
+      idle_clocks(MIN_FRAME_GAP);
+      reset_both();
+      control_expect(RESET_CONTROL, "both_resets/staged", "after both resets");
+      white_stream("both_resets", white_mix, 0, 0);
+      wait_outputs();
+    endtask
+
+    // Commits that change clip_all and the rest of the set, ending from 150 ns before to 20 ns after a frame start
+    task automatic clip_commit_sweep();
+      real targets[5] = '{150.0, 60.0, 20.0, 5.0, -20.0};
+      real bound = 3 * APB_PERIOD_NS + 4 * pix_period_ns;
+      bench_case sets[2];
+      int clips[2] = '{0, 1};
+      int active = 0;
+      int taken = 0;
+      sets[0] = white_sets;
+      sets[1] = white_alt;
+      note("clip_all_mode: commits of the other set and clip_all close to a frame start");
+      foreach (targets[step]) begin
+        int fresh = 1 - active;
+        param_set_t set = sets[fresh].set;
+        expected_frame frame;
+        realtime edge_time, commit_end, lead;
+        int unsigned start;
+        logic [31:0] data;
+        set.clip_all = 1'(clips[fresh]);
+        program_set(set);
+        white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/before_step", "no commit pending before the step");
+        start = vif.pix_cycle + 400 > next_frame_cycle ? vif.pix_cycle + 400 : next_frame_cycle;
+        frame = either_frame($sformatf("clip_all commit_sweep/whole step %0d", step), sets, clips, active, fresh);
+
+        // Start the access so that it ends about targets[step] before the frame start's edge
+        fork
+          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
+          begin
+            at_pixel_edge(start + 1, 0.0);
+            edge_time = $realtime;
+          end
+          begin
+            at_pixel_edge(start + 1 - 40, 0.0);
+            #(40 * pix_period_ns - targets[step] - 2.0 * APB_PERIOD_NS);
+            commit();
+            commit_end = access_end;
+          end
+        join
+        lead = edge_time - commit_end;
+        wait_outputs();
+        wait_clip(frame);
+        note($sformatf("clip_all_mode: sweep step %0d, the commit ended %0.1f ns %s the frame start's edge, %s", step,
+                       lead < 0.0 ? -lead : lead, pick(lead < 0.0, "after", "before"), taken_text(frame)));
+        if (lead >= bound && frame.matched != 1)
+          white_fail("commit_timing/must_take",
+                     $sformatf("a commit that ended %0.1f ns before the frame start did not take effect at that frame", lead));
+        if (lead < 0.0 && frame.matched != 0)
+          white_fail("commit_timing/must_wait",
+                     $sformatf("a commit that ended %0.1f ns after the frame start took effect at that frame", -lead));
+
+        // A commit that its frame did not take stays pending for the next frame
+        reg_read(ADDR_COMMIT, data);
+        if (frame.matched == 1) begin
+          taken++;
+          if (data !== 32'd0) white_fail("commit_state/after_step", "COMMIT still pending after the frame that took it");
+        end else begin
+          if (data !== 32'd1) white_fail("commit_state/after_step", "a commit that its frame did not take is not pending");
+          white_stream("commit_sweep", sets[fresh], 0, clips[fresh]);
+          wait_outputs();
+        end
+        active = fresh;
+      end
+      note($sformatf("clip_all_mode: %0d of %0d commits took effect at the frame start they were close to", taken,
+                     $size(targets)));
+    endtask
+
+    // APB reset across a frame start with a commit pending: the frame takes one whole set, clip_all included.
+    // Every commit carries clip_all 1, so that a take of the hold bank after the reset has asserted shows it.
+    task automatic clip_apb_reset_sweep();
+      bench_case sets[2];
+      int clips[2] = '{0, 1};
+      int active = 1;
+      sets[0] = white_sets;
+      sets[1] = white_alt;
+      for (int offset = -1; offset <= 1; offset++) begin
+        int fresh = 1 - active;
+        param_set_t set = sets[fresh].set;
+        expected_frame frame;
+        int unsigned start;
+        clips[fresh] = 1;
+        note($sformatf("clip_all_mode: APB reset %0d pixel clocks from a frame start, %s with clip_all %0d pending",
+                       offset, sets[fresh].name, clips[fresh]));
+        set.clip_all = 1'(clips[fresh]);
+        program_set(set);
+        commit();
+        apb_clocks(20);
+        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
+        frame = either_frame($sformatf("clip_all apb_reset_sweep/whole offset %0d", offset), sets, clips, active, fresh);
+        fork
+          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
+          begin
+            at_pixel_edge(start + 1 + offset, 3.0);
+            apb_reset_pulse(57.0);
+            wait_pready(40);
+            white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_apb_reset", "the APB reset leaves no commit pending");
+            control_expect(RESET_CONTROL, "apb_reset_sweep/staged", "after the APB reset");
+          end
+        join
+        wait_outputs();
+        wait_clip(frame);
+        note($sformatf("clip_all_mode: APB reset at %0d, %s", offset, taken_text(frame)));
+        if (frame.matched == 1) active = fresh;
+        if (offset >= 0 && frame.matched != 1)
+          white_fail("commit_timing/kept_at_apb_reset",
+                     $sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
+      end
+    endtask
+
   endclass
 
 endpackage

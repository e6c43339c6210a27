diff -ruN a/tb/debayer_tb_bench.sv b/tb/debayer_tb_bench.sv
--- a/tb/debayer_tb_bench.sv	2026-12-23 07:55:00.567308599 +0000
+++ b/tb/debayer_tb_bench.sv	2026-12-23 07:55:54.379071808 +0000
@@ -98,6 +98,7 @@
       item.set.mask_enable = load_config[3][0];
       item.set.clear_status = 1'b0;
       item.set.clip_all = 1'b0;
+      item.set.clip_pause = 1'b0;
       item.set.core0 = load_config[4][7:0];
       item.set.gain0 = load_config[5][7:0];
       item.set.core1 = load_config[6][7:0];
@@ -635,6 +636,7 @@
       clip_captured++;
       clip_last_count = clip_running;
       if (current_frame != null && current_frame.clip_all == 1) clip_last_count = clip_running_all;
+      if (current_frame != null && current_frame.clip_pause == 1) clip_last_count = 0;
       clip_running = 0;
       clip_running_all = 0;
     endfunction
@@ -678,21 +680,30 @@
       end
     endtask
 
-    // The count must be the one under the frame's setting of clip_all. Where either setting is allowed, it must be
-    // one of the two whole counts, so a frame counted partly under each is caught.
+    // The count must be the one under the frame's setting of clip_all, or zero with clip_pause. Where either
+    // setting is allowed, it must be one of the whole counts, so a frame counted partly under each is caught.
     function automatic void clip_check(expected_frame frame, clip_capture_t capture, logic [31:0] data,
                                        logic [31:0] status);
       int setting = frame != null ? frame.clip_setting() : clip_setting;
+      int pause = frame != null ? frame.pause_setting() : 0;
       logic [31:0] any_word = clip_word(capture.count, int'(status[3:0]), capture.partial);
       logic [31:0] all_word = clip_word(capture.count_all, int'(status[3:0]), capture.partial);
+      logic [31:0] paused_word = clip_word(0, int'(status[3:0]), capture.partial);
       string name = frame != null ? frame.name : "with no frame expected";
       int seen = CLIP_EITHER;
-      if (data === any_word && data !== all_word) seen = 0;
-      if (data === all_word && data !== any_word) seen = 1;
-      if (setting == CLIP_EITHER) begin
-        if (data !== any_word && data !== all_word)
-          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, neither %s with clip_all 0 nor %s with clip_all 1, so the frame is not counted whole under one setting (STATUS %s)",
+      if (data === any_word && data !== all_word && data !== paused_word) seen = 0;
+      if (data === all_word && data !== any_word && data !== paused_word) seen = 1;
+      if (data === paused_word && data !== any_word && data !== all_word) seen = CLIP_PAUSED;
+      if (pause == 1) begin
+        if (data !== paused_word)
+          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, expected %s with clip_pause 1, where the frame leaves %0d clipped pixels (clip_all 0) and %0d (clip_all 1) (STATUS %s)",
+                         clip_text(data), name, capture.cycle, clip_text(paused_word), capture.count,
+                         capture.count_all, status_text(status)));
+      end else if (setting == CLIP_EITHER || pause == CLIP_EITHER) begin
+        if (data !== any_word && data !== all_word && (pause != CLIP_EITHER || data !== paused_word))
+          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, neither %s with clip_all 0 nor %s with clip_all 1%s, so the frame is not counted whole under one setting (STATUS %s)",
                          clip_text(data), name, capture.cycle, clip_text(any_word), clip_text(all_word),
+                         pick(pause == CLIP_EITHER, $sformatf(" nor %s with clip_pause 1", clip_text(paused_word)), ""),
                          status_text(status)));
       end else if (data !== (setting == 1 ? all_word : any_word)) begin
         fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, expected count %0d (clip_all %0d), frame %0d and partial %0d (STATUS %s)",
diff -ruN a/tb/debayer_tb_pkg.sv b/tb/debayer_tb_pkg.sv
--- a/tb/debayer_tb_pkg.sv	2026-12-23 07:55:00.567429293 +0000
+++ b/tb/debayer_tb_pkg.sv	2026-12-23 07:57:17.752457479 +0000
@@ -17,8 +17,8 @@
   localparam int LATENCY_EXTRA_CLOCKS = 64;
   localparam int RESET_SETTLE_CLOCKS = 8;
 
-  // Case files, read from the project root
-  localparam string CASE_FOLDER = "tests/cases";
+  // Case files, read from the project root in the patched copy
+  localparam string CASE_FOLDER = "build/eco_metal/src/tests/cases";
   localparam int CONFIG_WORDS = 10;
   localparam int MAX_CASE_PIXELS = 200 * LINE_PIXELS;
   localparam int MAX_CASE_OUTPUTS = 200 * OUT_PIXELS;
@@ -36,7 +36,7 @@
   localparam logic [11:0] ADDR_CLIP_COUNT = 12'h018;
   localparam logic [11:0] ADDR_REVISION = 12'h01C;
 
-  localparam logic [31:0] MASK_CONTROL = 32'h0000_001F;
+  localparam logic [31:0] MASK_CONTROL = 32'h0000_003F;
   localparam logic [31:0] MASK_BAND = 32'h0000_FFFF;
   localparam logic [31:0] MASK_MOIRE = 32'h0000_7FFF;
 
@@ -44,7 +44,7 @@
   localparam logic [31:0] RESET_FINE_BAND = 32'h0000_1802;
   localparam logic [31:0] RESET_COARSE_BAND = 32'h0000_1402;
   localparam logic [31:0] RESET_MOIRE = 32'h0000_4100;
-  localparam logic [31:0] RESET_REVISION = 32'h0000_0300;
+  localparam logic [31:0] RESET_REVISION = 32'h0000_0301;
 
   localparam int FLAG_LINE = 0;
   localparam int FLAG_FRAME = 1;
@@ -67,6 +67,7 @@
     logic        mask_enable;
     logic        clear_status;
     logic        clip_all;
+    logic        clip_pause;
     logic [7:0]  core0;
     logic [7:0]  gain0;
     logic [7:0]  core1;
@@ -81,6 +82,7 @@
     set.mask_enable = 1'b1;
     set.clear_status = 1'b0;
     set.clip_all = 1'b0;
+    set.clip_pause = 1'b0;
     set.core0 = 8'd2;
     set.gain0 = 8'd24;
     set.core1 = 8'd2;
@@ -91,7 +93,7 @@
   endfunction
 
   function automatic logic [31:0] control_word(param_set_t set);
-    return {27'd0, set.clip_all, set.clear_status, set.mask_enable, set.bayer_order};
+    return {26'd0, set.clip_pause, set.clip_all, set.clear_status, set.mask_enable, set.bayer_order};
   endfunction
 
   function automatic logic [31:0] fine_word(param_set_t set);
@@ -111,9 +113,9 @@
   endfunction
 
   function automatic string set_text(param_set_t set);
-    return $sformatf("order %0d mask %0d clear %0d clip_all %0d core0 %0d gain0 %0d core1 %0d gain1 %0d threshold %0d shift %0d",
-                     set.bayer_order, set.mask_enable, set.clear_status, set.clip_all, set.core0, set.gain0, set.core1,
-                     set.gain1, $signed(set.moire_threshold), set.moire_shift);
+    return $sformatf("order %0d mask %0d clear %0d clip_all %0d clip_pause %0d core0 %0d gain0 %0d core1 %0d gain1 %0d threshold %0d shift %0d",
+                     set.bayer_order, set.mask_enable, set.clear_status, set.clip_all, set.clip_pause, set.core0,
+                     set.gain0, set.core1, set.gain1, $signed(set.moire_threshold), set.moire_shift);
   endfunction
 
   // A conditional on strings, which some simulators pad to the longer literal
@@ -165,6 +167,17 @@
     bit partial;
   } framing_t;
 
+  // A frame of the clip pause schedule: the source frame, both modes and the model's count
+  localparam int SCHEDULE_WORDS = 4;
+  localparam int MAX_SCHEDULE = 16;
+
+  typedef struct {
+    int frame;
+    int clip_all;
+    int clip_pause;
+    int count;
+  } pause_step_t;
+
   // Bayer layout: 0 red, 1 green, 2 blue
   function automatic int site_colour(int order, int row, int column);
     int site = (row % 2) * 2 + (column % 2);
@@ -248,6 +261,9 @@
   localparam int CLIP_EITHER = -1;
   localparam int CLIP_AS_FRAME = -2;
 
+  // A paused frame's CLIP_COUNT is seen as this setting
+  localparam int CLIP_PAUSED = 2;
+
   typedef struct {
     reference_kind_t kind;
     string label;
@@ -255,6 +271,7 @@
     int frame;
     logic [35:0] constant;
     int clip_all;
+    int clip_pause;
   } reference_t;
 
   // What a frame must give at the output, and what it gave
@@ -275,6 +292,7 @@
     bit input_ended;
     bit early_end;
     int clip_all;
+    int clip_pause;
     int clip_seen;
     bit clip_done;
 
@@ -289,6 +307,7 @@
       input_ended = 1'b0;
       early_end = 1'b0;
       clip_all = CLIP_AS_FRAME;
+      clip_pause = 0;
       clip_seen = CLIP_EITHER;
       clip_done = 1'b0;
     endfunction
@@ -299,6 +318,11 @@
       return clip_all;
     endfunction
 
+    function automatic int pause_setting();
+      if (matched >= 0 && references[matched].clip_pause != CLIP_AS_FRAME) return references[matched].clip_pause;
+      return clip_pause;
+    endfunction
+
     function automatic bit partial();
       return cut_short(height, early_end);
     endfunction
@@ -330,6 +354,7 @@
     entry.frame = frame;
     entry.constant = '0;
     entry.clip_all = CLIP_AS_FRAME;
+    entry.clip_pause = CLIP_AS_FRAME;
     return entry;
   endfunction
 
@@ -341,6 +366,7 @@
     entry.frame = 0;
     entry.constant = value;
     entry.clip_all = CLIP_AS_FRAME;
+    entry.clip_pause = CLIP_AS_FRAME;
     return entry;
   endfunction
 
diff -ruN a/tb/debayer_tb_runs.sv b/tb/debayer_tb_runs.sv
--- a/tb/debayer_tb_runs.sv	2026-12-23 07:55:00.567486524 +0000
+++ b/tb/debayer_tb_runs.sv	2026-12-23 08:05:32.184859475 +0000
@@ -21,7 +21,8 @@
         "registers", "frame_edges", "pixel_reset", "apb_reset": return 3.0;
         "bands_unity", "mask_random": return 4.0;
         "clip": return 9.0;
-        "clip_all_mode": return 5.0;
+        "clip_all_mode", "clip_pause": return 5.0;
+        "clip_modes": return 9.0;
         "clip_over_height": return 70.0;
         default: return 5.0;
       endcase
@@ -57,6 +58,14 @@
           run_random();
         end
         "clip_all_mode": run_clip_all_mode();
+        "clip_pause": run_clip_pause();
+        "clip_modes": begin
+          run_clip_all_mode();
+          wait_outputs();
+          idle_clocks(MIN_FRAME_GAP);
+          reset_both();
+          run_clip_pause();
+        end
         "unity": run_unity();
         "tall": run_tall();
         "clip": run_clip();
@@ -1612,6 +1621,372 @@
                      $sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
       end
     endtask
+
+    // -------------------------------------------------------------------------
+    // clip_pause: CONTROL[5] through its three banks, with clip_all, and around each reset
+
+    logic [23:0] load_schedule [MAX_SCHEDULE * SCHEDULE_WORDS + 1];
+
+    // Checks of this part are named part/check too
+    function automatic void pause_fail(string check, string text);
+      fail($sformatf("clip_pause %s: %s", check, text));
+    endfunction
+
+    task automatic pause_control_expect(logic [31:0] expected, string check, string what);
+      logic [31:0] data;
+      reg_read(ADDR_CONTROL, data);
+      if (data !== expected)
+        pause_fail(check, $sformatf("CONTROL reads 0x%08h, expected 0x%08h (%s)", data, expected, what));
+    endtask
+
+    task automatic pause_reg_expect(logic [11:0] address, logic [31:0] expected, string check, string what);
+      logic [31:0] data;
+      reg_read(address, data);
+      if (data !== expected)
+        pause_fail(check, $sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(address), data, expected,
+                                    what));
+    endtask
+
+    function automatic logic [31:0] modes_word(int clip_all, int clip_pause);
+      param_set_t set = reset_set();
+      set.clip_all = 1'(clip_all);
+      set.clip_pause = 1'(clip_pause);
+      return control_word(set);
+    endfunction
+
+    // A frame to be counted under one setting of each mode
+    function automatic expected_frame pause_frame(string part, bench_case source, int index, int clip_all,
+                                                  int clip_pause);
+      expected_frame frame = case_frame(source, index);
+      frame.name = $sformatf("clip_pause %s/count %s/%0d", part, source.name, index);
+      frame.clip_all = clip_all;
+      frame.clip_pause = clip_pause;
+      return frame;
+    endfunction
+
+    task automatic pause_stream(string part, bench_case source, int index, int clip_all, int clip_pause);
+      stream_frame(source, index, pause_frame(part, source, index, clip_all, clip_pause));
+    endtask
+
+    // Stream a frame, and write CONTROL and commit nine lines after its start
+    task automatic pause_commit_mid_frame(expected_frame frame, bench_case source, int index, logic [31:0] control,
+                                          bit with_commit = 1'b1);
+      fork
+        stream_frame(source, index, frame);
+        begin
+          wait_frame_start(frame_starts);
+          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
+          if (frame.rows_done == 0 || frame.rows_done >= frame.height)
+            fail($sformatf("bench: %0d rows of %s left before the write in mid-frame", frame.rows_done, frame.name));
+          reg_write(ADDR_CONTROL, control);
+          if (with_commit) commit();
+        end
+      join
+    endtask
+
+    // The model's schedule, each frame checked against the bench's own count of the expected output
+    task automatic load_pause_schedule(bench_case source, ref pause_step_t steps[$]);
+      int entries;
+      foreach (load_schedule[i]) load_schedule[i] = '1;
+      $readmemh({CASE_FOLDER, "/pause_schedule.pause.hex"}, load_schedule);
+      for (entries = 0; entries < MAX_SCHEDULE; entries++)
+        if (load_schedule[entries * SCHEDULE_WORDS] === '1) break;
+      if (entries == 0 || load_schedule[MAX_SCHEDULE * SCHEDULE_WORDS] !== '1)
+        fail($sformatf("pause_schedule.pause.hex: no steps, or more than %0d", MAX_SCHEDULE));
+      steps.delete();
+      for (int i = 0; i < entries; i++) begin
+        pause_step_t step;
+        int own;
+        step.frame = int'(load_schedule[i * SCHEDULE_WORDS]);
+        step.clip_all = int'(load_schedule[i * SCHEDULE_WORDS + 1]);
+        step.clip_pause = int'(load_schedule[i * SCHEDULE_WORDS + 2]);
+        step.count = int'(load_schedule[i * SCHEDULE_WORDS + 3]);
+        if (step.frame >= source.frames || step.clip_all > 1 || step.clip_pause > 1) begin
+          fail($sformatf("pause_schedule.pause.hex: step %0d is malformed", i));
+          continue;
+        end
+        own = step.clip_pause == 1 ? 0 : source.clip_count(step.frame, 1'(step.clip_all));
+        if (step.count != own)
+          fail($sformatf("pause_schedule step %0d: the model counts %0d, the expected output of %s/%0d gives %0d with clip_all %0d clip_pause %0d",
+                         i, step.count, source.name, step.frame, own, step.clip_all, step.clip_pause));
+        steps.push_back(step);
+      end
+      note($sformatf("loaded pause_schedule.pause.hex: %0d steps", entries));
+    endtask
+
+    task automatic run_clip_pause();
+      logic [31:0] words[$] = '{32'h0000_0020, 32'h0000_003F, 32'hFFFF_FFDF, 32'hFFFF_FFE0, 32'h0000_0000,
+                                32'h0000_0024, 32'h0000_0030, 32'h0000_001B, 32'hFFFF_FF7F, 32'h0000_0040};
+      pause_step_t steps[$];
+      logic [31:0] data, status;
+      expected_frame frame;
+      framing_t framing;
+      line_queue_t lines;
+
+      if (!cases.exists("white_mix")) load_case("white_mix");
+      if (!cases.exists("white_sets")) load_case("white_sets");
+      if (!cases.exists("white_sets_alt")) load_case("white_sets_alt", CASE_FOLDER, CASE_FOLDER, "white_sets");
+      white_mix = get_case("white_mix");
+      white_sets = get_case("white_sets");
+      white_alt = get_case("white_sets_alt");
+      if (white_mix == null || white_sets == null || white_alt == null) return;
+      load_pause_schedule(white_mix, steps);
+
+      // Staged bit at once after every write, with the unused bits zero
+      note("clip_pause: CONTROL read back right after each write");
+      pause_control_expect(RESET_CONTROL, "readback/reset_value", "after both resets");
+      foreach (words[i]) begin
+        reg_write(ADDR_CONTROL, words[i]);
+        pause_control_expect(words[i] & MASK_CONTROL, "readback/after_write",
+                             $sformatf("right after writing 0x%08h", words[i]));
+      end
+      reg_write(12'h001, 32'h0000_0020);
+      pause_control_expect(32'h0000_0020, "readback/address_bits", "written at 0x001");
+
+      note("clip_pause: writes elsewhere leave CONTROL[5], and CONTROL writes leave the other registers");
+      reg_write(ADDR_CONTROL, 32'h0000_0000);
+      reg_write(ADDR_FINE_BAND, 32'h0000_0020);
+      reg_write(ADDR_COARSE_BAND, 32'h0000_0020);
+      reg_write(ADDR_MOIRE, 32'h0000_0020);
+      reg_write(ADDR_COMMIT, 32'h0000_0020);
+      reg_write(ADDR_STATUS, 32'h0000_0020, 1'b1);
+      reg_write(ADDR_CLIP_COUNT, 32'h0000_0020, 1'b1);
+      reg_write(ADDR_REVISION, 32'h0000_0020, 1'b1);
+      reg_write(12'h024, 32'h0000_0020, 1'b1);
+      pause_control_expect(32'h0000_0000, "other_registers/control_kept", "after writes with bit 5 set elsewhere");
+      reg_write(ADDR_CONTROL, 32'h0000_001F);
+      pause_reg_expect(ADDR_FINE_BAND, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+      pause_reg_expect(ADDR_COARSE_BAND, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+      pause_reg_expect(ADDR_MOIRE, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");
+
+      // Bit 5 of the other registers is now clear while the staged bit is set, and set while it is clear
+      reg_write(ADDR_CONTROL, 32'h0000_0020);
+      reg_write(ADDR_FINE_BAND, 32'hFFFF_FFDF);
+      reg_write(ADDR_COARSE_BAND, 32'hFFFF_FFDF);
+      reg_write(ADDR_MOIRE, 32'hFFFF_FFDF);
+      reg_write(ADDR_COMMIT, 32'hFFFF_FFDE);
+      reg_write(12'h024, 32'hFFFF_FFDF, 1'b1);
+      pause_control_expect(32'h0000_0020, "other_registers/control_kept", "after writes with bit 5 clear elsewhere");
+      reg_write(ADDR_CONTROL, 32'h0000_003F);
+      pause_reg_expect(ADDR_FINE_BAND, 32'h0000_FFDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
+      pause_reg_expect(ADDR_COARSE_BAND, 32'h0000_FFDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
+      pause_reg_expect(ADDR_MOIRE, 32'h0000_7FDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
+      reg_write(ADDR_CONTROL, 32'h0000_0000);
+      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/no_commit", "writes with bit 0 clear");
+      program_set(reset_set());
+
+      // The model's schedule: each frame's settings are written and committed in mid-frame of the frame before
+      note("clip_pause: the schedule of pause and clip_all, each change committed in mid-frame");
+      if (steps.size() > 0) commit_between(modes_word(steps[0].clip_all, steps[0].clip_pause));
+      foreach (steps[i]) begin
+        logic [31:0] next = i + 1 < steps.size() ? modes_word(steps[i + 1].clip_all, steps[i + 1].clip_pause)
+                                                 : RESET_CONTROL;
+        frame = pause_frame("schedule", white_mix, steps[i].frame, steps[i].clip_all, steps[i].clip_pause);
+        frame.name = $sformatf("%s step %0d", frame.name, i);
+        note($sformatf("clip_pause: step %0d, clip_all %0d clip_pause %0d, then CONTROL 0x%02h in mid-frame%s", i,
+                       steps[i].clip_all, steps[i].clip_pause, next, pick(i + 1 < steps.size(), " with a commit", "")));
+        pause_commit_mid_frame(frame, white_mix, steps[i].frame, next, i + 1 < steps.size());
+        wait_outputs();
+        wait_clip(frame);
+        reg_read(ADDR_STATUS, status);
+        pause_reg_expect(ADDR_CLIP_COUNT, clip_word(steps[i].count, int'(status[3:0])), "schedule/model_count",
+                         $sformatf("the model's count of step %0d", i));
+      end
+      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_schedule", "every commit of the schedule taken");
+
+      // A commit pending with no frames flowing carries its own staged bit, and later writes wait for a commit
+      note("clip_pause: commit of clip_pause 1 with no frames flowing, then CONTROL writes while it is pending");
+      reg_write(ADDR_CONTROL, modes_word(0, 1));
+      commit();
+      reg_write(ADDR_CONTROL, RESET_CONTROL);
+      pause_control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
+      commit(1'b1);
+      reg_write(ADDR_CONTROL, modes_word(1, 1));
+      pause_control_expect(modes_word(1, 1), "readback_pending/at_once", "right after a write while a commit is pending");
+      reg_write(ADDR_CONTROL, RESET_CONTROL);
+      idle_clocks(1000);
+      pause_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/waits", "the commit waits for a frame");
+      fork
+        pause_stream("pending_commit", white_mix, 0, 0, 1);
+        begin
+          wait_frame_start(frame_starts);
+          @(posedge vif.pix_clk);
+          pause_control_expect(RESET_CONTROL, "readback_pending/after_take", "after the frame start that takes the commit");
+        end
+      join
+      wait_outputs();
+      pause_stream("staged_only", white_mix, 2, 0, 1);
+      wait_outputs();
+
+      // A paused frame cut short is captured with its flag
+      note("clip_pause: a paused frame cut short by an early in_frame_end");
+      framing.rows = 8;
+      framing.end_row = 7;
+      framing.end_column = 300;
+      framing.height = 8;
+      framing.partial = 1'b1;
+      frame = new_frame("clip_pause cut_short/count white_mix/0", 8);
+      frame.clip_pause = 1;
+      expect_frame(frame);
+      note($sformatf("frame %s: input white_mix/0, %s, framing only", frame.name, framing_text(framing)));
+      send_frame(case_content(white_mix, 0), framing_lines(framing, MIN_BLANKING), frame);
+      wait_outputs();
+      wait_clip(frame);
+      reg_read(ADDR_STATUS, status);
+      pause_reg_expect(ADDR_CLIP_COUNT, clip_word(0, int'(status[3:0]), 1'b1), "cut_short/capture",
+                       "a paused frame cut short");
+
+      // Resume: a commit of the staged 0 counts again from the next frame
+      commit_between(RESET_CONTROL);
+      pause_stream("resume", white_mix, 0, 0, 0);
+      wait_outputs();
+      pause_reset_parts();
+      pause_apb_reset_sweep();
+    endtask
+
+    // Each reset alone and both together, with clip_pause 1 active
+    task automatic pause_reset_parts();
+      logic [31:0] data;
+      logic error;
+      int waits;
+      expected_frame frame;
+
+      // APB reset in mid-frame: the staged bit returns to 0, and the active bit stays until a commit
+      note("clip_pause: APB reset in mid-frame with clip_pause 1 active and staged");
+      commit_between(modes_word(1, 1));
+      pause_stream("apb_reset_before", white_mix, 2, 1, 1);
+      wait_outputs();
+      pause_control_expect(modes_word(1, 1), "apb_reset/staged_before", "before the APB reset");
+      frame = pause_frame("apb_reset", white_mix, 0, 1, 1);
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
+            pause_fail("apb_reset/staged", $sformatf("the access stretched to pready reads CONTROL 0x%08h, pslverr %b",
+                                                     data, error));
+          pause_control_expect(RESET_CONTROL, "apb_reset/staged", "after the APB reset");
+          revision_expect("apb_reset/after", "after an APB reset with clip_pause 1 active");
+        end
+      join
+      wait_outputs();
+      pause_stream("apb_reset_held", white_mix, 2, 1, 1);
+      wait_outputs();
+
+      // Pixel reset with the input idle: the active bit returns to 0 and the staged bit stays
+      note("clip_pause: pixel reset with clip_pause 1 active and staged");
+      commit_between(modes_word(0, 1));
+      pause_stream("pixel_reset_before", white_mix, 2, 0, 1);
+      wait_outputs();
+      idle_clocks(100);
+      pixel_reset_pulse(16 * pix_period_ns);
+      pause_control_expect(modes_word(0, 1), "pixel_reset/staged", "after the pixel reset");
+      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_pixel_reset", "no commit pending");
+      next_frame_cycle = vif.pix_cycle + 20;
+      pause_stream("pixel_reset", white_mix, 2, 0, 0);
+      wait_outputs();
+
+      // Pixel reset in mid-frame with clip_pause 1 active: the frame is cut off and the next one counts
+      note("clip_pause: pixel reset in mid-frame with clip_pause 1 active");
+      commit_between(modes_word(0, 1));
+      pause_stream("pixel_reset_mid_before", white_mix, 0, 0, 1);
+      wait_outputs();
+      frame = pause_frame("pixel_reset_mid_cut", white_mix, 2, 0, 1);
+      fork
+        stream_frame(white_mix, 2, frame);
+        begin
+          wait_frame_start(frame_starts);
+          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
+          @(posedge vif.pix_clk);
+          #2.3;
+          abort_expected("pixel reset");
+          pixel_reset_pulse(6.5 * pix_period_ns);
+        end
+      join
+      if (frame.rows_done == 0 || frame.rows_done >= frame.height)
+        fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
+      idle_clocks(MIN_FRAME_GAP);
+      next_frame_cycle = vif.pix_cycle + 20;
+      pause_stream("pixel_reset_mid_frame", white_mix, 0, 0, 0);
+      wait_outputs();
+
+      // Pixel reset with a commit of clip_pause 1 pending: the hold bit stays and is taken at the next frame
+      note("clip_pause: pixel reset with a commit of clip_pause 1 pending");
+      commit();
+      idle_clocks(100);
+      pixel_reset_pulse(6.5 * pix_period_ns);
+      pause_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/pending_across_reset", "the commit stays pending");
+      pause_control_expect(modes_word(0, 1), "pixel_reset_pending/staged", "after the pixel reset");
+      next_frame_cycle = vif.pix_cycle + 20;
+      pause_stream("pixel_reset_pending", white_mix, 2, 0, 1);
+      wait_outputs();
+
+      // Both resets: the staged and the active bit return to 0
+      note("clip_pause: both resets with clip_pause 1 active and staged");
+      idle_clocks(MIN_FRAME_GAP);
+      reset_both();
+      pause_control_expect(RESET_CONTROL, "both_resets/staged", "after both resets");
+      pause_stream("both_resets", white_mix, 0, 0, 0);
+      wait_outputs();
+    endtask
+
+    // APB reset across a frame start with a commit of clip_pause 1 pending: the frame takes one whole set, the
+    // pause included, since the hold bit has no reset
+    task automatic pause_apb_reset_sweep();
+      bench_case sets[2];
+      int clips[2] = '{0, 1};
+      int pauses[2] = '{0, 0};
+      int active = 0;
+      sets[0] = white_sets;
+      sets[1] = white_alt;
+      note("clip_pause: the reset set active, then APB resets close to frame starts");
+      stream_frame(white_sets, 0, pause_frame("apb_reset_sweep", white_sets, 0, 0, 0));
+      wait_outputs();
+      for (int offset = -1; offset <= 1; offset++) begin
+        int fresh = 1 - active;
+        param_set_t set = sets[fresh].set;
+        expected_frame frame;
+        int unsigned start;
+        pauses[fresh] = 1;
+        note($sformatf("clip_pause: APB reset %0d pixel clocks from a frame start, %s with clip_all %0d clip_pause 1 pending",
+                       offset, sets[fresh].name, clips[fresh]));
+        set.clip_all = 1'(clips[fresh]);
+        set.clip_pause = 1'b1;
+        program_set(set);
+        commit();
+        apb_clocks(20);
+        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
+        frame = either_frame($sformatf("clip_pause apb_reset_sweep/whole offset %0d", offset), sets, clips, active,
+                             fresh);
+        frame.references[0].clip_pause = pauses[active];
+        frame.references[1].clip_pause = pauses[fresh];
+        frame.clip_pause = CLIP_EITHER;
+        fork
+          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
+          begin
+            at_pixel_edge(start + 1 + offset, 3.0);
+            apb_reset_pulse(57.0);
+            wait_pready(40);
+            pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_apb_reset", "the APB reset leaves no commit pending");
+            pause_control_expect(RESET_CONTROL, "apb_reset_sweep/staged", "after the APB reset");
+          end
+        join
+        wait_outputs();
+        wait_clip(frame);
+        note($sformatf("clip_pause: APB reset at %0d, the frame took the %s, CLIP_COUNT seen as %0d", offset,
+                       frame.matched >= 0 ? frame.references[frame.matched].label : "neither set", frame.clip_seen));
+        if (frame.matched == 1) active = fresh;
+        if (offset >= 0 && frame.matched != 1)
+          pause_fail("commit_timing/kept_at_apb_reset",
+                     $sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
+      end
+    endtask
 
   endclass
 

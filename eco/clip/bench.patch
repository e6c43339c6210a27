--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,6 +21,8 @@
 ``bench.f``              file list for a simulation of the RTL with the memory models
 ``make_bench_cases.py``  writes ``cases/stripes_alternate.*`` with the reference model
 ``cases/``               generated case: the stripes input under a second parameter set
+``clip_*``               cases for CLIP_COUNT, written by ``model/make_cases.py`` with a
+                         ``.clip.hex`` file of the model's count for each frame
 ``models/``              simulation models of the memory macros and the clock gate cell
 ======================== ==============================================================
 
@@ -35,7 +37,20 @@
 
 ``+test=NAME`` selects the run, and ``+period_ns`` sets the pixel clock period
 (12.121 ns if it is left out). The APB clock runs at 20 ns. A run of the RTL
-takes between 0.3 and 3 seconds, and all eleven together 9 to 11 seconds.
+takes between 0.3 and 5 seconds, and all thirteen together about 16 seconds.
+
+Release 1.1 adds CLIP_COUNT. Its RTL and this testbench stand as patches in
+``eco/clip``, which ``make clip-src`` applies to a copy in
+``build/eco_clip/src``. To run the copy, take the RTL files from
+``designs/debayer_engine_clip.json`` and the bench files from the copy::
+
+    make clip-src
+    verilator --binary --timing -j 2 --top-module debayer_engine_tb -Mdir build/tb/clip_obj -o sim \
+      $(python3 -c 'import json; print(" ".join(json.load(open("designs/debayer_engine_clip.json"))["files"]))') \
+      tb/models/*.v build/eco_clip/src/tb/debayer_tb_if.sv build/eco_clip/src/tb/debayer_tb_pkg.sv \
+      build/eco_clip/src/tb/debayer_tb_bench.sv build/eco_clip/src/tb/debayer_tb_runs.sv \
+      build/eco_clip/src/tb/debayer_engine_tb.sv
+    build/tb/clip_obj/sim +test=clip
 
 After a change to the reference model or to ``EDGE_DIRECTIONS``, write the
 alternate case again with ``python3 model/make_bench_cases.py``. The script also
@@ -53,7 +68,8 @@
               at exactly the minimum gap; prints ``FIGURE line_clocks`` and ``FIGURE
               latency_clocks``
 registers     reset values, read back of every field, unused bits, address bits 1 and 0,
-              ``pslverr`` on unmapped addresses, on a write to STATUS and on a second commit;
+              ``pslverr`` on unmapped addresses, on a write to STATUS or CLIP_COUNT and on a
+              second commit;
               a commit with no frames flowing, later writes, and the held set at the next frame
               (R9); the time ``pending`` takes to clear; frame count, sticky flags and their age;
               ``clear_status``
@@ -72,12 +88,22 @@
 reset_sweep   each reset from two pixel clocks before to three after a frame start with a commit
               pending: the frame takes one whole set, old or new (R3); pixel resets across status
               captures: every STATUS read is the old copy or zero
-bands         the ``step`` and ``ramp`` cases under a forced mask (R1)
+bands_unity   the ``step`` and ``ramp`` cases under a forced mask (R1), then a reset of both
+              domains and the ``unity`` case at two blanking lengths. Sign-off allows twelve
+              runs, so the two share one; ``+test=bands`` and ``+test=unity`` still run each
+              alone
 mask          the ``stripes`` case with the mask lit, at two blanking lengths (R8)
 random        the ``random`` case, the second frame with blanking from 32 to 81 clocks
-unity         the ``unity`` case at two blanking lengths
 tall          the ``tall`` case, a frame of 200 rows, whose height sets the upper bits of the
               row counts
+clip          the ``clip_*`` cases against the model's counts and known frame numbers, and a read
+              in mid-frame that must give the last frame's pair; a frame start in the flush,
+              which leaves both fields alone; ``clear_status``, with both fields zero after the
+              frame start and that frame counted whole; a pixel reset in mid-frame, with both
+              fields zero, the frame never captured and the next counted from zero; writes
+              with ``pslverr`` and no effect, address bits 1 and 0; an APB reset, after which
+              the access stretched to ``pready`` reads zero and later reads give zero, then the
+              pair; 16 frames with 16 reads across each frame end (below)
 ============= ==================================================================================
 
 Every run checks each output pixel against its reference, the output flags,
@@ -89,6 +115,25 @@
 clocks behind input row r+6, and that the six flush rows follow at 544 clocks a
 line.
 
+Every run also checks CLIP_COUNT after every frame. The monitor counts the
+output pixels with a colour at 4095 and notes the count at the pixel with
+``out_frame_end``. Nine APB clocks and four pixel clocks later, the bound of the
+interface, the testbench reads CLIP_COUNT and STATUS. ``clip_count`` must be
+the monitor's count, ``clip_frame`` the low four bits of ``frame_count``, and
+the unused bits zero. The frame number is taken from STATUS, because the next
+frame start is at least a line period away. These reads take the APB between
+two transfers of the run, which then waits for them. A reset between the
+frame end and the read skips the check, and the summary gives the number of
+frames checked and skipped.
+
+In ``clip``, the sweep sends the three ``clip_mixed`` frames in turn, each
+starting one pixel clock later than the minimum gap allows, and starts 16
+back-to-back reads about 14 APB clocks before the frame's last pixel, one APB
+clock later at each step. The capture therefore meets the status copy and the
+APB clock at varied phases. Each read must be the last frame's pair or the new
+frame's, old before new, and the new one from nine APB clocks plus four pixel
+clocks after the last pixel. The tags pass from 15 to 0 during the sweep.
+
 Every run also checks that the pixel outputs hold while the engine is idle,
 because the pipeline clock gate stops the whole pipeline between frames
 (specification, section Clocks and resets). The engine counts as idle from
@@ -132,6 +177,11 @@
 - ``scan_out``, which the scan shift check simulates on the netlist instead.
 - The order of a commit and a frame start that fall less than 3 APB clocks
   and 4 pixel clocks apart, except through the reset sweep.
+- ``clip_count`` holding at 0xFFFFF, which takes a frame of more than 2^20
+  pixels. ``make clip-proofs`` proves it on the patched counter instead.
+- Whether ``clear_status`` also empties the running count. At the frame
+  start that takes the clear, the last frame has been captured and no pixel
+  of the new frame has left, so the two cannot be told apart at the ports.
 
 Named events are not used, because a wait on an event that was triggered
 earlier can return at once in Verilator. Class methods are declared
@@ -225,3 +275,54 @@
 last line is ``N passed, N failed``. It passes only when both proofs and the
 cover pass, the pyramid alone and the every-clock comparison fail, and the
 bench passes on the mapped design and fails on the mapped mutant.
+
+Hand mutants of the clipped-pixel count
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``make clip-hand-mutants`` builds each of the following changes to the patched
+copy and runs every run of the testbench on it. Its log names the runs that
+fail and their first miss. The last column gives the check that caught each
+mutant first in run ``clip``, and the other runs that fail.
+
+============================ ========================================== ===========================================
+mutant                       change                                     caught by
+============================ ========================================== ===========================================
+``no_saturation``            the count wraps at 2^20                    no run; ``make clip-proofs`` fails on it
+``last_pixel_left_out``      the capture takes the count without the    frame-end check (3840 read 3839); also
+                             last pixel                                 ``input_errors`` and ``random``
+``one_colour_only``          only red at 4095 counts                    frame-end check; 8 of 13 runs
+``counts_without_valid``     pixels count without ``out_valid``         frame-end check; 9 of 13 runs
+``count_not_captured``       ``clip_count`` follows the running count   frame-end check (reads 0); 10 of 13 runs
+``running_count_not_reset``  the pixel reset leaves the running count   first frame after the pixel reset; also
+                                                                        ``pixel_reset``
+``fields_not_reset``         the pixel reset leaves both fields         read after the pixel reset
+``clear_not_clearing``       ``clear_status`` leaves both fields        read after the frame start that takes the
+                                                                        clear
+``clear_count_only``         ``clear_status`` leaves ``clip_frame``     read after the frame start that takes the
+                                                                        clear
+``tag_wrong_bits``           ``clip_frame`` from ``frame_count[4:1]``   frame-end check in all 13 runs
+``tag_every_clock``          ``clip_frame`` follows ``frame_count``     read in mid-frame
+``count_one_clock_late``     the status copy takes the count one pixel  sweep (one of 16 steps read a mixed pair)
+                             clock after the capture
+``tag_from_older_copy``      ``clip_frame`` read from the copy before   APB reset read, and sweep (mixed pairs in
+                             the last                                   most steps)
+``pslverr_missing_on_write`` a write to CLIP_COUNT completes without    write check; also ``registers``
+                             ``pslverr``
+``wrong_address``            CLIP_COUNT decoded at 0x01C                ``pslverr`` on every read, in all 13 runs
+``tag_bits_shifted``         ``clip_frame`` read at bits 23:20          unused bits and frame-end check, all 13 runs
+``copy_not_reset``           the APB reset leaves the status copy       access stretched to ``pready`` reads the
+                                                                        old pair
+============================ ========================================== ===========================================
+
+Two checks of ``clip`` were not seen to fail on a mutant of the new logic. A
+dropped frame leaves no trace at the counter, so the check that the fields
+hold across it tests the frame control. The check that the model's counts in
+``clip_*.clip.hex`` agree with the expected output failed, as it must, with
+one count of ``clip_mixed.clip.hex`` raised by one.
+
+Sign-off's draw on the patched copy caught 28 of 30 mutants over all modules
+(bar 26) and 19 of 20 in control logic (bar 14). It placed one mutant in
+``clip_counter`` (a bit of ``clip_frame`` inverted on a clear), which
+``random`` caught. Its three survivors are the quad-sum address, the APB
+response sampling and the pyramid row count above, none of them in the new
+logic.
--- a/tb/debayer_tb_bench.sv
+++ b/tb/debayer_tb_bench.sv
@@ -21,6 +21,7 @@
     logic [15:0] load_config [CONFIG_WORDS + 1];
     logic [15:0] load_pixels [MAX_CASE_PIXELS + 1];
     logic [39:0] load_outputs [MAX_CASE_OUTPUTS + 1];
+    logic [23:0] load_clip [MAX_CASE_FRAMES + 1];
 
     // Pixel input
     int unsigned last_pixel_cycle = 0;
@@ -47,6 +48,19 @@
 
     // APB
     bit apb_busy = 1'b0;
+    bit apb_background = 1'b0;
+    bit apb_background_waiting = 1'b0;
+
+    // Clipped pixels
+    clip_capture_t clip_captures[$];
+    int clip_running = 0;
+    int clip_captured = 0;
+    int clip_checked = 0;
+    int clip_skipped = 0;
+    int clip_left = 0;
+    bit clip_watch = 1'b1;
+    int pixel_resets = 0;
+    int apb_resets = 0;
 
     function new(virtual debayer_tb_if vif, real pix_period_ns);
       this.vif = vif;
@@ -118,6 +132,21 @@
         item.expected[i] = load_outputs[i][35:0];
       end
 
+      // The model's clipped-pixel counts must agree with the bench's count of the expected output
+      if (name.substr(0, 4) == "clip_") begin
+        foreach (load_clip[i]) load_clip[i] = '1;
+        $readmemh({folder, "/", name, ".clip.hex"}, load_clip);
+        if (load_clip[item.frames - 1] === '1 || load_clip[item.frames] !== '1)
+          fail($sformatf("%s.clip.hex: expected %0d counts", name, item.frames));
+        item.clip_counts = new[item.frames];
+        foreach (item.clip_counts[frame]) begin
+          item.clip_counts[frame] = int'(load_clip[frame]);
+          if (item.clip_counts[frame] != item.clip_count(frame))
+            fail($sformatf("%s frame %0d: the model counts %0d clipped pixels, the expected output holds %0d", name,
+                           frame, item.clip_counts[frame], item.clip_count(frame)));
+        end
+      end
+
       cases[name] = item;
       note($sformatf("loaded %s: %0d frame(s) of H %0d, %s", name, item.frames, item.height, set_text(item.set)));
     endfunction
@@ -335,6 +364,11 @@
       expected_queue.delete();
     endtask
 
+    // Wait, without driving, until every expected frame has left
+    task automatic wait_frames_out();
+      while (current_frame != null || expected_queue.size() > 0) @(negedge vif.pix_clk);
+    endtask
+
     // -------------------------------------------------------------------------
     // Pixel output, sampled at the falling edge of pix_clk
 
@@ -451,6 +485,7 @@
     function automatic void monitor_step();
       if (vif.pix_rst_n !== 1'b1) begin
         if (vif.out_valid !== 1'b0) fail("out_valid is not low during the pixel reset");
+        clip_running = 0;
       end else if (vif.out_valid !== 1'b1) begin
         if (vif.out_valid !== 1'b0) fail($sformatf("out_valid is %b", vif.out_valid));
         if (vif.out_frame_start !== 1'b0 || vif.out_line_end !== 1'b0 || vif.out_frame_end !== 1'b0)
@@ -475,6 +510,7 @@
             out_column = OUT_FIRST_COLUMN;
           end
         end
+        clip_step({vif.out_red, vif.out_green, vif.out_blue}, vif.out_frame_end === 1'b1);
         if (current_frame != null) begin
           check_pixel({vif.out_red, vif.out_green, vif.out_blue});
           out_column++;
@@ -491,6 +527,64 @@
       end
     endfunction
 
+    // Count the clipped pixels of each frame as they leave, and note the count at the frame's last pixel
+    function automatic void clip_step(logic [35:0] rgb, bit frame_end);
+      clip_capture_t capture;
+      if (clipped(rgb) && clip_running < CLIP_LIMIT) clip_running++;
+      if (!frame_end) return;
+      capture.count = clip_running;
+      capture.cycle = vif.pix_cycle;
+      capture.time_ns = $realtime;
+      capture.pixel_resets = pixel_resets;
+      capture.apb_resets = apb_resets;
+      capture.frame_starts = frame_starts;
+      clip_captures.push_back(capture);
+      clip_captured++;
+      clip_running = 0;
+    endfunction
+
+    // After every frame, CLIP_COUNT must hold the frame's count and the frame number that STATUS gives.
+    // The read waits for the bound of the interface, 9 APB clocks and 4 pixel clocks after the last pixel.
+    task automatic clip_monitor();
+      clip_capture_t capture;
+      logic [31:0] data, status;
+      forever begin
+        while (clip_captures.size() == 0) @(negedge vif.pix_clk);
+        capture = clip_captures.pop_front();
+        pixel_clocks(4);
+        apb_clocks(9);
+        if (!clip_watch) begin
+          clip_left++;
+          continue;
+        end
+        while (vif.apb_presetn !== 1'b1 || vif.apb_pready !== 1'b1) @(negedge vif.apb_pclk);
+        clip_background_read(ADDR_CLIP_COUNT, data);
+        clip_background_read(ADDR_STATUS, status);
+        if (frame_starts != capture.frame_starts) begin
+          fail($sformatf("bench: CLIP_COUNT after the frame ending at cycle %0d was read after the next frame start",
+                         capture.cycle));
+          continue;
+        end
+        if (pixel_resets != capture.pixel_resets || apb_resets != capture.apb_resets) begin
+          note($sformatf("CLIP_COUNT after the frame ending at cycle %0d not checked: a reset came before the read",
+                         capture.cycle));
+          clip_skipped++;
+          continue;
+        end
+        clip_checked++;
+        if (data !== clip_word(capture.count, int'(status[3:0])))
+          fail($sformatf("CLIP_COUNT reads %s after the frame ending at cycle %0d, expected count %0d and frame %0d (STATUS %s)",
+                         clip_text(data), capture.cycle, capture.count, status[3:0], status_text(status)));
+      end
+    endtask
+
+    task automatic reset_counter();
+      fork
+        forever @(negedge vif.pix_rst_n) pixel_resets++;
+        forever @(negedge vif.apb_presetn) apb_resets++;
+      join_none
+    endtask
+
     // Outputs are launched by the rising edge, so they are judged at the falling edge
     task automatic monitor();
       forever begin
@@ -580,9 +674,15 @@
     endtask
 
     task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
-                                output logic [31:0] read_data, output logic error, output int waits);
-      if (apb_busy) fail("bench: two APB transfers at once");
+                                output logic [31:0] read_data, output logic error, output int waits,
+                                input bit background = 1'b0);
+      // The CLIP_COUNT monitor takes the bus between two of the run's transfers, and the run waits for it
+      if (!background && apb_busy && !apb_background) fail("bench: two APB transfers at once");
+      if (background) apb_background_waiting = 1'b1;
+      while (apb_busy || (!background && apb_background_waiting)) @(negedge vif.apb_pclk);
       apb_busy = 1'b1;
+      apb_background = background;
+      if (background) apb_background_waiting = 1'b0;
       @(negedge vif.apb_pclk);
       vif.apb_psel = 1'b1;
       vif.apb_penable = 1'b0;
@@ -608,6 +708,14 @@
       @(negedge vif.apb_pclk);
       apb_idle();
       apb_busy = 1'b0;
+      apb_background = 1'b0;
+    endtask
+
+    task automatic clip_background_read(input logic [11:0] address, output logic [31:0] data);
+      logic error;
+      int waits;
+      apb_transfer(1'b0, address, 32'd0, data, error, waits, 1'b1);
+      if (error !== 1'b0) fail($sformatf("read of 0x%03h by the CLIP_COUNT monitor: pslverr %b", address, error));
     endtask
 
     function automatic string register_name(logic [11:0] address);
@@ -618,6 +726,7 @@
         ADDR_MOIRE: return "MOIRE";
         ADDR_COMMIT: return "COMMIT";
         ADDR_STATUS: return "STATUS";
+        ADDR_CLIP_COUNT: return "CLIP_COUNT";
         default: return $sformatf("0x%03h", address);
       endcase
     endfunction
@@ -710,6 +819,14 @@
         fail($sformatf("STATUS reads %s, expected frame count %0d (%s)", status_text(data), count, what));
     endtask
 
+    // The capture is seen 9 APB clocks and 4 pixel clocks after the last pixel at most
+    task automatic clip_expect(int count, int frame, string what);
+      pixel_clocks(4);
+      apb_clocks(9);
+      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame),
+                 $sformatf("%s: expected %s", what, clip_text(clip_word(count, frame))));
+    endtask
+
     task automatic wait_pready(int clocks);
       for (int i = 0; i < clocks; i++) begin
         @(negedge vif.apb_pclk);
@@ -739,7 +856,14 @@
         monitor();
         apb_reset_monitor();
         idle_monitor();
+        clip_monitor();
       join_none
+      reset_counter();
+      reset_both();
+    endtask
+
+    // Reset both domains together, at the start of a run and between the parts of a run
+    task automatic reset_both();
       #1.0;
       vif.pix_rst_n = 1'b0;
       vif.apb_presetn = 1'b0;
--- a/tb/debayer_tb_pkg.sv
+++ b/tb/debayer_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int CONFIG_WORDS = 10;
   localparam int MAX_CASE_PIXELS = 200 * LINE_PIXELS;
   localparam int MAX_CASE_OUTPUTS = 200 * OUT_PIXELS;
+  localparam int MAX_CASE_FRAMES = 8;
 
   // Register map
   localparam logic [11:0] ADDR_CONTROL = 12'h000;
@@ -29,6 +30,7 @@
   localparam logic [11:0] ADDR_MOIRE = 12'h00C;
   localparam logic [11:0] ADDR_COMMIT = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h014;
+  localparam logic [11:0] ADDR_CLIP_COUNT = 12'h018;
 
   localparam logic [31:0] MASK_CONTROL = 32'h0000_000F;
   localparam logic [31:0] MASK_BAND = 32'h0000_FFFF;
@@ -47,6 +49,9 @@
   localparam logic [2:0] FLAGS_FRAME = 3'b010;
   localparam logic [2:0] FLAGS_HEIGHT = 3'b100;
 
+  localparam logic [11:0] FULL_SCALE = 12'hFFF;
+  localparam int CLIP_LIMIT = 20'hFFFFF;
+
   // One parameter set as the registers hold it
   typedef struct packed {
     logic [1:0]  bayer_order;
@@ -111,6 +116,21 @@
                      pick(word[31:19] != 0, $sformatf(" upper 0x%0h", word[31:19]), ""));
   endfunction
 
+  function automatic logic [31:0] clip_word(int count, int frame);
+    return {4'd0, 4'(frame), 4'd0, 20'(count)};
+  endfunction
+
+  function automatic string clip_text(logic [31:0] word);
+    return $sformatf("count %0d frame %0d%s", word[19:0], word[27:24],
+                     pick(word[31:28] != 0 || word[23:20] != 0, $sformatf(" unused bits 0x%08h", word & 32'hF0F0_0000),
+                          ""));
+  endfunction
+
+  // A pixel clips when any of its colours is at full scale
+  function automatic bit clipped(logic [35:0] rgb);
+    return rgb[35:24] === FULL_SCALE || rgb[23:12] === FULL_SCALE || rgb[11:0] === FULL_SCALE;
+  endfunction
+
   // Bayer layout: 0 red, 1 green, 2 blue
   function automatic int site_colour(int order, int row, int column);
     int site = (row % 2) * 2 + (column % 2);
@@ -155,6 +175,7 @@
     param_set_t set;
     logic [11:0] pixels[];
     logic [35:0] expected[];
+    int clip_counts[];
 
     function automatic logic [11:0] pixel(int frame, int row, int column);
       return pixels[(frame * height + row) * LINE_PIXELS + column];
@@ -163,6 +184,14 @@
     function automatic logic [35:0] output_pixel(int frame, int row, int column);
       return expected[(frame * height + row) * OUT_PIXELS + column - OUT_FIRST_COLUMN];
     endfunction
+
+    // Clipped pixels of a frame's expected output
+    function automatic int clip_count(int frame);
+      int count = 0;
+      for (int i = frame * height * OUT_PIXELS; i < (frame + 1) * height * OUT_PIXELS; i++)
+        if (clipped(expected[i])) count++;
+      return count > CLIP_LIMIT ? CLIP_LIMIT : count;
+    endfunction
   endclass
 
   // Input content of a frame
@@ -252,6 +281,16 @@
     return entry;
   endfunction
 
+  // A frame's clipped-pixel count as the monitor saw it leave
+  typedef struct {
+    int count;
+    int unsigned cycle;
+    realtime time_ns;
+    int pixel_resets;
+    int apb_resets;
+    int unsigned frame_starts;
+  } clip_capture_t;
+
   // One input line, as the bench drives it
   typedef struct {
     int length;
--- a/tb/debayer_tb_runs.sv
+++ b/tb/debayer_tb_runs.sv
@@ -19,6 +19,8 @@
       case (name)
         "workload", "bands", "mask", "random", "unity": return 2.0;
         "registers", "frame_edges", "pixel_reset", "apb_reset": return 3.0;
+        "bands_unity": return 4.0;
+        "clip": return 6.0;
         default: return 5.0;
       endcase
     endfunction
@@ -36,16 +38,29 @@
         "apb_reset": run_apb_reset();
         "reset_sweep": run_reset_sweep();
         "bands": run_bands();
+        "bands_unity": begin
+          run_bands();
+          wait_outputs();
+          idle_clocks(MIN_FRAME_GAP);
+          reset_both();
+          run_unity();
+        end
         "mask": run_mask();
         "random": run_random();
         "unity": run_unity();
         "tall": run_tall();
+        "clip": run_clip();
         default: fail($sformatf("no run is named %s", name));
       endcase
       wait_outputs();
       idle_clocks(MIN_FRAME_GAP);
       if (unexpected_pixels != 0) fail($sformatf("%0d output pixels came with no frame expected", unexpected_pixels));
       if (idle_stretches == 0) fail("no idle stretch was checked");
+      if (clip_checked + clip_skipped + clip_left != clip_captured || clip_captured != frames_checked)
+        fail($sformatf("%0d frames checked, %0d CLIP_COUNT captures seen, %0d checked, %0d skipped, %0d left to the run",
+                       frames_checked, clip_captured, clip_checked, clip_skipped, clip_left));
+      note($sformatf("run %s: CLIP_COUNT checked after %0d of %0d frames, %0d skipped across a reset, %0d left to the run",
+                     name, clip_checked, clip_captured, clip_skipped, clip_left));
       note($sformatf("run %s: outputs held over %0d idle stretches, %0d clocks in all", name, idle_stretches,
                      idle_clocks_held));
       note($sformatf("run %s: %0d frames and %0d pixels checked, longest latency %0d, longest line interval %0d",
@@ -84,7 +99,7 @@
 
     task automatic run_registers();
       bench_case stripes, alternate;
-      logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204, 12'h404,
+      logic [11:0] unmapped[$] = '{12'h01C, 12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204, 12'h404,
                                    12'h800, 12'h814, 12'hFFC};
       logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
       logic [11:0] staged[4] = '{ADDR_CONTROL, ADDR_FINE_BAND, ADDR_COARSE_BAND, ADDR_MOIRE};
@@ -107,6 +122,7 @@
       reg_expect(ADDR_MOIRE, RESET_MOIRE, "reset value");
       reg_expect(ADDR_COMMIT, 32'd0, "reset value");
       reg_expect(ADDR_STATUS, 32'd0, "reset value");
+      reg_expect(ADDR_CLIP_COUNT, 32'd0, "reset value");
 
       note("registers: write and read back, unused bits read zero");
       foreach (patterns[p])
@@ -129,6 +145,7 @@
       reg_expect(12'h00B, 32'h0000_1357, "read at 0x00B");
       reg_expect(12'h013, 32'd0, "COMMIT read at 0x013");
       reg_expect(12'h015, 32'd0, "STATUS read at 0x015");
+      reg_expect(12'h01A, 32'd0, "CLIP_COUNT read at 0x01A");
 
       note("registers: unmapped addresses and STATUS writes complete with pslverr and have no effect");
       foreach (unmapped[i]) begin
@@ -137,11 +154,14 @@
       end
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
       reg_write(ADDR_STATUS, 32'h0000_0000, 1'b1);
+      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF, 1'b1);
+      reg_write(12'h01B, 32'h0F0F_FFFF, 1'b1);
       reg_expect(ADDR_CONTROL, 32'h0000_0003, "after unmapped writes");
       reg_expect(ADDR_FINE_BAND, 32'h0000_2468, "after unmapped writes");
       reg_expect(ADDR_COARSE_BAND, 32'h0000_1357, "after unmapped writes");
       reg_expect(ADDR_MOIRE, 32'h0000_6ACE, "after unmapped writes");
       reg_expect(ADDR_STATUS, 32'd0, "after STATUS writes");
+      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after CLIP_COUNT writes");
       reg_expect(ADDR_COMMIT, 32'd0, "after unmapped writes");
       reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
       reg_expect(ADDR_COMMIT, 32'd0, "a write with bit 0 clear is no commit");
@@ -797,6 +817,233 @@
       status_expect(2, FLAGS_NONE, "two frames");
     endtask
 
+    // -------------------------------------------------------------------------
+    // clip: CLIP_COUNT on the clip cases, a dropped frame, clear_status, both resets, a write, and reads
+    // swept across the capture
+
+    task automatic run_clip();
+      string names[6] = '{"clip_none", "clip_all", "clip_red", "clip_green", "clip_blue", "clip_mixed"};
+      bench_case clips[string];
+      bench_case mixed, white;
+      int frame_number = 0;
+      int count;
+      param_set_t set;
+      expected_frame frame;
+      logic [31:0] data;
+
+      foreach (names[i]) begin
+        load_case(names[i]);
+        clips[names[i]] = get_case(names[i]);
+        if (clips[names[i]] == null) return;
+        if (clips[names[i]].set != reset_set()) fail($sformatf("%s case is not at the reset values", names[i]));
+      end
+      mixed = clips["clip_mixed"];
+      white = clips["clip_all"];
+
+      // Every case, its count from the model and its frame number
+      note("clip: the clip cases, each frame against the model's count");
+      foreach (names[i]) begin
+        bench_case source = clips[names[i]];
+        for (int f = 0; f < source.frames; f++) begin
+          frame_number++;
+          if (names[i] == "clip_mixed" && f == 1) begin
+            fork
+              stream_case(source, f);
+              begin
+                wait_frame_start(frame_starts);
+                wait_cycle(frame_start_cycle + 10 * MIN_LINE_PERIOD);
+                reg_expect(ADDR_CLIP_COUNT, clip_word(source.clip_counts[0], frame_number - 1),
+                           "mid-frame, the last frame's pair holds while the next frame's pixels leave");
+              end
+            join
+          end else begin
+            stream_case(source, f);
+          end
+          if (source == mixed && f == source.frames - 1) break;
+          wait_outputs();
+          clip_expect(source.clip_counts[f], frame_number, $sformatf("after %s frame %0d", source.name, f));
+        end
+      end
+
+      // A frame start in the flush is dropped with its frame, and the fields keep their values
+      note("clip: a white frame whose start falls in the flush of the last clip_mixed frame is dropped");
+      count = mixed.clip_counts[2];
+      fork
+        send_uniform("dropped", 4095, standard_lines(8, MIN_BLANKING), 1'b0, last_pixel_cycle + 1500);
+        begin
+          wait_frames_out();
+          clip_expect(count, frame_number, "after clip_mixed frame 2");
+        end
+      join
+      idle_clocks(8 * MIN_LINE_PERIOD);
+      status_expect(frame_number, FLAGS_FRAME, "the dropped frame is not counted");
+      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame_number), "a dropped frame leaves the fields alone");
+      next_frame_cycle = vif.pix_cycle + 20;
+
+      // clear_status: both fields zero after the frame start that takes it, and that frame counted whole
+      note("clip: clear_status");
+      set = reset_set();
+      set.clear_status = 1'b1;
+      commit_set(set, "with clear_status");
+      fork
+        stream_case(white, 0);
+        begin
+          wait_frame_start(frame_starts);
+          @(posedge vif.pix_clk);
+          status_expect(0, FLAGS_NONE, "the frame start that takes clear_status");
+          reg_expect(ADDR_CLIP_COUNT, 32'd0, "cleared at the frame start that takes clear_status");
+        end
+      join
+      wait_outputs();
+      frame_number = 0;
+      clip_expect(white.clip_counts[0], frame_number, "the frame that took clear_status is counted whole");
+      commit_set(reset_set(), "without clear_status");
+      stream_case(clips["clip_red"], 0);
+      wait_outputs();
+      frame_number++;
+      clip_expect(clips["clip_red"].clip_counts[0], frame_number, "a frame after the commit without clear_status");
+
+      // Pixel reset in mid-frame: fields to zero, the cut-off frame never captured, the next frame from zero
+      note("clip: pixel reset while a white frame leaves");
+      frame = case_frame(white, 0);
+      fork
+        stream_frame(white, 0, frame);
+        begin
+          wait_frame_start(frame_starts);
+          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
+          @(posedge vif.pix_clk);
+          #2.3;
+          abort_expected("pixel reset");
+          pixel_reset_pulse(5.5 * pix_period_ns);
+        end
+      join
+      if (frame.rows_done == 0 || frame.rows_done >= frame.height)
+        fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
+      status_settle();
+      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after the pixel reset");
+      idle_clocks(MIN_FRAME_GAP);
+      reg_expect(ADDR_CLIP_COUNT, 32'd0, "the frame cut off by the pixel reset is never captured");
+      next_frame_cycle = vif.pix_cycle + 20;
+      stream_case(mixed, 1);
+      wait_outputs();
+      frame_number = 1;
+      clip_expect(mixed.clip_counts[1], frame_number, "the first frame after the pixel reset counts from zero");
+
+      // A write completes with pslverr and changes nothing; address bits 1 and 0 are ignored
+      note("clip: writes to CLIP_COUNT");
+      data = clip_word(mixed.clip_counts[1], frame_number);
+      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF, 1'b1);
+      reg_write(12'h019, 32'h0000_0000, 1'b1);
+      reg_expect(ADDR_CLIP_COUNT, data, "after writes to CLIP_COUNT");
+      reg_expect(12'h01B, data, "read at 0x01B");
+      status_expect(1, FLAGS_NONE, "after writes to CLIP_COUNT");
+
+      // APB reset: zero until the first copy, then the pair, and nothing else
+      note("clip: APB reset");
+      clip_apb_reset(data);
+
+      // Reads swept across the capture
+      clip_sweep(mixed, frame_number);
+    endtask
+
+    // Reset the APB domain with a pair held, and read across the first copy
+    task automatic clip_apb_reset(logic [31:0] pair);
+      logic [31:0] data;
+      logic error;
+      int waits;
+      int zeros = 0;
+      int pairs = 0;
+      realtime ready_time;
+      @(posedge vif.apb_pclk);
+      #3.0 vif.apb_presetn = 1'b0;
+      apb_clocks(4);
+      #2.0 vif.apb_presetn = 1'b1;
+      apb_transfer(1'b0, ADDR_CLIP_COUNT, 32'd0, data, error, waits);
+      ready_time = $realtime;
+      if (error !== 1'b0) fail("the read of CLIP_COUNT across the APB reset completed with pslverr");
+      if (data !== 32'd0) fail($sformatf("CLIP_COUNT reads %s as pready rises after the APB reset, not zero",
+                                         clip_text(data)));
+      for (int i = 0; i < 12; i++) begin
+        reg_read(ADDR_CLIP_COUNT, data);
+        if (data === 32'd0) begin
+          zeros++;
+          if (pairs != 0) fail("CLIP_COUNT reads zero again after its first copy");
+        end else if (data === pair) begin
+          pairs++;
+        end else begin
+          fail($sformatf("CLIP_COUNT reads %s after the APB reset, neither zero nor %s", clip_text(data),
+                         clip_text(pair)));
+        end
+      end
+      note($sformatf("clip: after the APB reset, %0d reads of zero, then %0d of the pair", zeros + 1, pairs));
+      if (pairs == 0) fail("CLIP_COUNT never took its first copy after the APB reset");
+      reg_expect(ADDR_CLIP_COUNT, pair, "after the APB reset");
+    endtask
+
+    // Many reads around each frame end. Frame starts step by one pixel clock and the first read by one APB
+    // clock, so the capture meets every phase of the status copy and of the APB clock. Each read must be
+    // the last frame's pair or the new one, in that order.
+    task automatic clip_sweep(bench_case mixed, int frame_number);
+      localparam int STEPS = 16;
+      localparam int READS = 16;
+      int straddled = 0;
+      int earliest_new = 1000000;
+      int latest_old = -1000000;
+      int late_bound = int'((9 * APB_PERIOD_NS + 4 * pix_period_ns) * 10.0);
+      logic [31:0] old_pair = clip_word(mixed.clip_counts[1], frame_number);
+      clip_watch = 1'b0;
+      for (int step = 0; step < STEPS; step++) begin
+        int index = step % 3;
+        logic [31:0] new_pair;
+        expected_frame frame = case_frame(mixed, index);
+        int olds = 0;
+        int news = 0;
+        frame_number++;
+        new_pair = clip_word(mixed.clip_counts[index], frame_number);
+        if (new_pair == old_pair) fail("bench: two sweep frames in a row give the same pair");
+        fork
+          stream_frame(mixed, index, frame, MIN_BLANKING, next_frame_cycle + step);
+          begin
+            realtime end_time;
+            while (!(current_frame == frame && out_row == frame.height - 1 && out_column > OUT_FIRST_COLUMN))
+              @(negedge vif.pix_clk);
+            end_time = $realtime + (OUT_PIXELS - 1) * pix_period_ns;
+            pixel_clocks(OUT_PIXELS - 1 - 24);
+            apb_clocks(step % 3);
+            for (int i = 0; i < READS; i++) begin
+              logic [31:0] data;
+              int after;
+              reg_read(ADDR_CLIP_COUNT, data);
+              after = int'(($realtime - APB_PERIOD_NS / 2.0 - end_time) * 10.0);
+              if (data === old_pair) begin
+                olds++;
+                if (news != 0) fail($sformatf("sweep step %0d: CLIP_COUNT went back to %s after %s", step,
+                                              clip_text(old_pair), clip_text(new_pair)));
+                if (after > latest_old) latest_old = after;
+                if (after > late_bound)
+                  fail($sformatf("sweep step %0d: CLIP_COUNT still reads %s %0.1f ns after the frame's last pixel",
+                                 step, clip_text(old_pair), after / 10.0));
+              end else if (data === new_pair) begin
+                news++;
+                if (after < earliest_new) earliest_new = after;
+              end else begin
+                fail($sformatf("sweep step %0d: CLIP_COUNT reads %s, neither the last frame's %s nor the new %s",
+                               step, clip_text(data), clip_text(old_pair), clip_text(new_pair)));
+              end
+            end
+          end
+        join
+        wait_outputs();
+        if (olds != 0 && news != 0) straddled++;
+        if (news == 0) fail($sformatf("sweep step %0d: the new pair %s was never read", step, clip_text(new_pair)));
+        old_pair = new_pair;
+      end
+      clip_watch = 1'b1;
+      note($sformatf("clip: sweep of %0d frames, %0d straddled by the reads; old pair read up to %0.1f ns after the last pixel, new pair from %0.1f ns",
+                     STEPS, straddled, latest_old / 10.0, earliest_new / 10.0));
+      if (straddled < STEPS / 2) fail($sformatf("only %0d of %0d sweep steps read both pairs", straddled, STEPS));
+    endtask
+
   endclass
 
 endpackage

// Debayer engine testbench: drivers, monitor and register access

package debayer_tb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import debayer_tb_pkg::*;

  localparam real SAMPLE_LEAD_NS = 1.0;
  localparam int APB_TIMEOUT_CLOCKS = 2000;

  class debayer_bench;

    virtual debayer_tb_if vif;
    real pix_period_ns;

    // Test cases
    bench_case cases[string];
    logic [15:0] load_config [CONFIG_WORDS + 1];
    logic [15:0] load_pixels [MAX_CASE_PIXELS + 1];
    logic [39:0] load_outputs [MAX_CASE_OUTPUTS + 1];
    logic [23:0] load_clip [MAX_CASE_FRAMES + 1];
    logic [23:0] load_white [MAX_CASE_FRAMES + 1];
    logic [15:0] load_framing [MAX_FRAMINGS * FRAMING_WORDS + 1];

    // Pixel input
    int unsigned last_pixel_cycle = 0;
    int unsigned next_frame_cycle = 0;
    int unsigned frame_start_cycle = 0;
    bit frame_start_due = 1'b0;
    int unsigned frame_starts = 0;

    // Pixel output
    expected_frame expected_queue[$];
    expected_frame current_frame = null;
    bit monitor_on = 1'b0;
    int out_row = 0;
    int out_column = OUT_FIRST_COLUMN;
    int unexpected_pixels = 0;
    int frames_checked = 0;
    int pixels_checked = 0;
    int run_line_clocks = -1;
    int run_latency = -1;
    int row_offset = 0;
    bit row_offset_known = 1'b0;
    int idle_stretches = 0;
    int idle_clocks_held = 0;

    // APB
    bit apb_busy = 1'b0;
    bit apb_background = 1'b0;
    bit apb_background_waiting = 1'b0;

    // Clipped pixels, counted under both settings of clip_all
    clip_capture_t clip_captures[$];
    expected_frame clip_frames[$];
    int clip_setting = 0;
    int clip_running = 0;
    int clip_running_all = 0;
    int clip_last_count = 0;
    int clip_captured = 0;
    int clip_checked = 0;
    int clip_partials = 0;
    int clip_skipped = 0;
    int clip_left = 0;
    bit clip_watch = 1'b1;
    int pixel_resets = 0;
    int unsigned reset_edges = FLAG_CLEAR_EDGE;
    int flag_window_samples = 0;
    int apb_resets = 0;
    realtime access_end = 0.0;

    function new(virtual debayer_tb_if vif, real pix_period_ns);
      this.vif = vif;
      this.pix_period_ns = pix_period_ns;
    endfunction

    // -------------------------------------------------------------------------
    // Test cases

    // Load a case, with a sentinel after the expected end of each file to catch a short or long file
    function automatic void load_case(string name, string folder = CASE_FOLDER, string input_folder = "",
                                      string input_name = "");
      bench_case item = new();
      int pixels, outputs;
      if (input_folder == "") input_folder = folder;
      if (input_name == "") input_name = name;
      item.name = name;

      foreach (load_config[i]) load_config[i] = '1;
      $readmemh({folder, "/", name, ".cfg.hex"}, load_config);
      for (int i = 0; i < CONFIG_WORDS; i++)
        if (load_config[i] > 16'hFFF) fail($sformatf("%s.cfg.hex: word %0d missing", name, i));
      if (load_config[CONFIG_WORDS] !== '1) fail($sformatf("%s.cfg.hex: more than %0d words", name, CONFIG_WORDS));
      item.height = int'(load_config[0]);
      item.frames = int'(load_config[1]);
      item.set.bayer_order = load_config[2][1:0];
      item.set.mask_enable = load_config[3][0];
      item.set.clear_status = 1'b0;
      item.set.clip_all = 1'b0;
      item.set.clip_pause = 1'b0;
      item.set.core0 = load_config[4][7:0];
      item.set.gain0 = load_config[5][7:0];
      item.set.core1 = load_config[6][7:0];
      item.set.gain1 = load_config[7][7:0];
      item.set.moire_threshold = load_config[8][11:0];
      item.set.moire_shift = load_config[9][2:0];
      if (load_config[2] > 3 || load_config[3] > 1 || load_config[4] > 255 || load_config[5] > 255 ||
          load_config[6] > 255 || load_config[7] > 255 || load_config[9] > 7)
        fail($sformatf("%s.cfg.hex: a register field is out of range", name));

      pixels = item.frames * item.height * LINE_PIXELS;
      outputs = item.frames * item.height * OUT_PIXELS;
      if (item.height < 4 || pixels > MAX_CASE_PIXELS || pixels <= 0) begin
        fail($sformatf("%s: %0d frames of H %0d do not fit the bench", name, item.frames, item.height));
        return;
      end

      foreach (load_pixels[i]) load_pixels[i] = '1;
      $readmemh({input_folder, "/", input_name, ".in.hex"}, load_pixels);
      if (load_pixels[pixels - 1] === '1 || load_pixels[pixels] !== '1)
        fail($sformatf("%s.in.hex: expected %0d pixels", input_name, pixels));
      item.pixels = new[pixels];
      foreach (item.pixels[i]) begin
        if (load_pixels[i] > 16'hFFF) begin
          fail($sformatf("%s.in.hex: line %0d is not a 12-bit pixel", input_name, i + 2));
          break;
        end
        item.pixels[i] = load_pixels[i][11:0];
      end

      foreach (load_outputs[i]) load_outputs[i] = '1;
      $readmemh({folder, "/", name, ".out.hex"}, load_outputs);
      if (load_outputs[outputs - 1] === '1 || load_outputs[outputs] !== '1)
        fail($sformatf("%s.out.hex: expected %0d pixels", name, outputs));
      item.expected = new[outputs];
      foreach (item.expected[i]) begin
        if (load_outputs[i] > 40'hF_FFFF_FFFF) begin
          fail($sformatf("%s.out.hex: line %0d is not a 36-bit pixel", name, i + 2));
          break;
        end
        item.expected[i] = load_outputs[i][35:0];
      end

      // The model's clipped-pixel counts must agree with the bench's count of the expected output
      if (name.substr(0, 4) == "clip_" || name.substr(0, 5) == "white_") begin
        foreach (load_clip[i]) load_clip[i] = '1;
        $readmemh({folder, "/", name, ".clip.hex"}, load_clip);
        if (load_clip[item.frames - 1] === '1 || load_clip[item.frames] !== '1)
          fail($sformatf("%s.clip.hex: expected %0d counts", name, item.frames));
        item.clip_counts = new[item.frames];
        foreach (item.clip_counts[frame]) begin
          item.clip_counts[frame] = int'(load_clip[frame]);
          if (item.clip_counts[frame] != item.clip_count(frame))
            fail($sformatf("%s frame %0d: the model counts %0d clipped pixels, the expected output holds %0d", name,
                           frame, item.clip_counts[frame], item.clip_count(frame)));
        end
      end

      // White-clip cases also give the model's count with clip_all at 1
      if (name.substr(0, 5) == "white_") begin
        foreach (load_white[i]) load_white[i] = '1;
        $readmemh({folder, "/", name, ".white.hex"}, load_white);
        if (load_white[item.frames - 1] === '1 || load_white[item.frames] !== '1)
          fail($sformatf("%s.white.hex: expected %0d counts", name, item.frames));
        item.white_counts = new[item.frames];
        foreach (item.white_counts[frame]) begin
          item.white_counts[frame] = int'(load_white[frame]);
          if (item.white_counts[frame] != item.clip_count(frame, 1'b1))
            fail($sformatf("%s frame %0d: the model counts %0d white pixels, the expected output holds %0d", name,
                           frame, item.white_counts[frame], item.clip_count(frame, 1'b1)));
        end
      end

      // Cases cut short come with each frame's framing and the model's clip_partial
      if (name.substr(0, 7) == "clip_cut") begin
        framing_t framings[$];
        load_framings(name, framings, folder);
        if (framings.size() != item.frames)
          fail($sformatf("%s.cut.hex: %0d framings for %0d frames", name, framings.size(), item.frames));
        item.framings = new[framings.size()];
        foreach (framings[frame]) begin
          item.framings[frame] = framings[frame];
          if (framings[frame].height != item.height)
            fail($sformatf("%s frame %0d: the framing gives H %0d, the case H %0d", name, frame, framings[frame].height,
                           item.height));
        end
      end

      cases[name] = item;
      note($sformatf("loaded %s: %0d frame(s) of H %0d, %s", name, item.frames, item.height, set_text(item.set)));
    endfunction

    // Load framings, each checked against the bench's own rule for the height and clip_partial
    function automatic void load_framings(string name, ref framing_t framings[$], input string folder = CASE_FOLDER);
      int entries;
      foreach (load_framing[i]) load_framing[i] = '1;
      $readmemh({folder, "/", name, ".cut.hex"}, load_framing);
      for (entries = 0; entries < MAX_FRAMINGS; entries++)
        if (load_framing[entries * FRAMING_WORDS] === '1) break;
      if (entries == 0 || load_framing[MAX_FRAMINGS * FRAMING_WORDS] !== '1)
        fail($sformatf("%s.cut.hex: no framings, or more than %0d", name, MAX_FRAMINGS));
      framings.delete();
      for (int i = 0; i < entries; i++) begin
        framing_t framing;
        bit partial;
        framing.rows = int'(load_framing[i * FRAMING_WORDS]);
        framing.end_row = int'(load_framing[i * FRAMING_WORDS + 1]);
        framing.end_column = int'(load_framing[i * FRAMING_WORDS + 2]);
        framing.height = int'(load_framing[i * FRAMING_WORDS + 3]);
        framing.partial = load_framing[i * FRAMING_WORDS + 4][0];
        if (load_framing[i * FRAMING_WORDS + 4] > 1 || framing.end_row >= framing.rows ||
            framing.end_column >= LINE_PIXELS || framing.rows == 0)
          fail($sformatf("%s.cut.hex: framing %0d is malformed", name, i));
        partial = cut_short(framing.end_row + 1, framing.end_column != LINE_PIXELS - 1);
        if (framing.height != framing.end_row + 1 || framing.partial != partial)
          fail($sformatf("%s framing %0d (%s): the model gives H %0d partial %0d, the bench H %0d partial %0d", name, i,
                         framing_text(framing), framing.height, framing.partial, framing.end_row + 1, partial));
        framings.push_back(framing);
      end
      note($sformatf("loaded %s.cut.hex: %0d framings", name, entries));
    endfunction

    function automatic bench_case get_case(string name);
      if (!cases.exists(name)) begin
        fail($sformatf("case %s is not loaded", name));
        return null;
      end
      return cases[name];
    endfunction

    function automatic content_t case_content(bench_case source, int frame);
      content_t content;
      content.kind = CONTENT_CASE;
      content.source = source;
      content.frame = frame;
      content.value = 0;
      content.order = 0;
      return content;
    endfunction

    function automatic content_t uniform_content(int value);
      content_t content;
      content.kind = CONTENT_UNIFORM;
      content.source = null;
      content.frame = 0;
      content.value = value;
      content.order = 0;
      return content;
    endfunction

    function automatic logic [11:0] content_pixel(content_t content, int row, int column);
      case (content.kind)
        CONTENT_CASE: return content.source.pixel(content.frame, row, column);
        CONTENT_UNIFORM: return 12'(content.value);
        default: return flat_sample(content.order, row, column, 3000, 1000, 500);
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Pixel input, driven at the falling edge of pix_clk

    function automatic void drive_idle();
      vif.in_valid = 1'b0;
      vif.in_pixel = 12'($urandom);
      {vif.in_frame_start, vif.in_line_end, vif.in_frame_end} = 3'($urandom);
    endfunction

    task automatic idle_clocks(int count);
      repeat (count) begin
        @(negedge vif.pix_clk);
        drive_idle();
      end
    endtask

    // Number of the next falling edge: the counter moves on at the rising edge
    function automatic int unsigned next_falling_edge();
      return vif.pix_clk ? vif.pix_cycle : vif.pix_cycle + 1;
    endfunction

    // Idle so that the next clock driven is the given cycle
    task automatic idle_until(int unsigned cycle);
      while (next_falling_edge() < cycle) idle_clocks(1);
    endtask

    // Wait for a frame start after the given count. A counter is used because a named event can stay
    // triggered in some simulators, so that a late wait on it returns at once.
    task automatic wait_frame_start(int unsigned seen);
      while (frame_starts == seen) @(negedge vif.pix_clk);
    endtask

    // Wait, without driving, until the given cycle
    task automatic wait_cycle(int unsigned cycle);
      while (vif.pix_cycle < cycle) @(negedge vif.pix_clk);
    endtask

    // Wait for the given rising edge of pix_clk, plus a delay
    task automatic at_pixel_edge(int unsigned edge_number, real delay_ns);
      while (vif.pix_cycle + 1 < edge_number) @(negedge vif.pix_clk);
      @(posedge vif.pix_clk);
      #(delay_ns);
    endtask

    task automatic pixel_clocks(int count);
      repeat (count) @(posedge vif.pix_clk);
    endtask

    task automatic send_line(content_t content, int row, line_t line, expected_frame frame);
      for (int column = 0; column < line.length; column++) begin
        @(negedge vif.pix_clk);
        if (column == 0 && frame != null) begin
          if (!frame.input_ended) frame.row_start.push_back(vif.pix_cycle);
        end
        if (column == 0 && frame_start_due) begin
          frame_start_cycle = vif.pix_cycle;
          frame_start_due = 1'b0;
          frame_starts++;
        end
        if (column >= line.hole_first && column <= line.hole_last) begin
          drive_idle();
          if (line.hole_frame_end) vif.in_frame_end = 1'b1;
        end else begin
          vif.in_valid = 1'b1;
          vif.in_pixel = column < LINE_PIXELS ? content_pixel(content, row, column) : 12'($urandom);
          vif.in_frame_start = column == line.start_column;
          vif.in_line_end = column == line.end_column || column == line.extra_end_column;
          vif.in_frame_end = (line.frame_end && column == LINE_PIXELS - 1) || column == line.frame_end_column;
          if (frame != null && vif.in_frame_end && column < LINE_PIXELS) begin
            if (!frame.input_ended) frame.early_end = column != LINE_PIXELS - 1;
            frame.input_ended = 1'b1;
          end
        end
        if (column == LINE_PIXELS - 1) last_pixel_cycle = vif.pix_cycle;
      end
      idle_clocks(line.blanking);
    endtask

    // Send a frame's lines. The first pixel goes at cycle at_cycle, or at the minimum gap after the last frame.
    task automatic send_frame(content_t content, line_queue_t lines, expected_frame frame, int unsigned at_cycle = 0,
                              int first_row = 0);
      int unsigned start = at_cycle != 0 ? at_cycle : next_frame_cycle;
      idle_until(start);
      frame_start_due = 1'b1;
      for (int row = 0; row < lines.size(); row++) send_line(content, first_row + row, lines[row], frame);
      if (frame_start_cycle != start && at_cycle != 0)
        fail($sformatf("bench: frame started at cycle %0d, not at %0d", frame_start_cycle, start));
      next_frame_cycle = last_pixel_cycle + MIN_FRAME_GAP;
    endtask

    // -------------------------------------------------------------------------
    // Expected frames

    function automatic expected_frame new_frame(string name, int height);
      expected_frame frame = new(name, height);
      return frame;
    endfunction

    // A frame checked against a model case, or against either of two cases
    function automatic expected_frame case_frame(bench_case source, int frame_index, bench_case other = null,
                                                 string label = "", string other_label = "");
      expected_frame frame = new_frame($sformatf("%s/%0d", source.name, frame_index), source.height);
      frame.add(case_reference(source, frame_index));
      if (label != "") frame.references[0].label = label;
      if (other != null) begin
        frame.add(case_reference(other, frame_index));
        if (other_label != "") frame.references[1].label = other_label;
        frame.any_reference = 1'b1;
      end
      return frame;
    endfunction

    // A uniform field comes out unchanged under every parameter set
    function automatic expected_frame uniform_frame(string name, int height, int value);
      expected_frame frame = new_frame(name, height);
      frame.add(constant_reference($sformatf("uniform %0d", value), {12'(value), 12'(value), 12'(value)}));
      return frame;
    endfunction

    function automatic void expect_frame(expected_frame frame);
      if (frame.clip_all == CLIP_AS_FRAME) frame.clip_all = clip_setting;
      frame.mismatches = new[frame.references.size()];
      frame.first_mismatch = new[frame.references.size()];
      frame.latency_max = new[frame.height];
      foreach (frame.latency_max[i]) frame.latency_max[i] = -1;
      expected_queue.push_back(frame);
    endfunction

    // Stream a frame of a case's input with standard lines
    task automatic stream_frame(bench_case source, int frame_index, expected_frame frame,
                                int blanking = MIN_BLANKING, int unsigned at_cycle = 0);
      string name = "-";
      if (frame != null) begin
        expect_frame(frame);
        name = frame.name;
      end
      note($sformatf("frame %s: input %s/%0d, H %0d, blanking %0d%s", name, source.name, frame_index, source.height,
                     blanking, pick(frame != null, "", ", no output expected")));
      send_frame(case_content(source, frame_index), standard_lines(source.height, blanking), frame, at_cycle);
    endtask

    // Stream a frame of a case with the framing that comes with it
    task automatic stream_framed(bench_case source, int frame_index, expected_frame frame,
                                 int blanking = MIN_BLANKING, int unsigned at_cycle = 0);
      framing_t framing = source.framings[frame_index];
      expect_frame(frame);
      note($sformatf("frame %s: input %s/%0d, %s, blanking %0d", frame.name, source.name, frame_index,
                     framing_text(framing), blanking));
      send_frame(case_content(source, frame_index), framing_lines(framing, blanking), frame, at_cycle);
    endtask

    task automatic stream_case(bench_case source, int frame_index, int blanking = MIN_BLANKING);
      stream_frame(source, frame_index, case_frame(source, frame_index), blanking);
    endtask

    task automatic send_uniform(string name, int value, line_queue_t lines, bit expected = 1'b1,
                                int unsigned at_cycle = 0);
      expected_frame frame = null;
      if (expected) begin
        frame = uniform_frame(name, lines.size(), value);
        expect_frame(frame);
      end
      note($sformatf("frame %s: uniform %0d, %0d lines%s", name, value, lines.size(),
                     pick(expected, "", ", no output expected")));
      send_frame(uniform_content(value), lines, frame, at_cycle);
    endtask

    // Drop the frames in flight, before a pixel reset
    function automatic void abort_expected(string reason);
      if (current_frame != null) begin
        current_frame.aborted = 1'b1;
        note($sformatf("frame %s cut off after %0d rows: %s", current_frame.name, current_frame.rows_done, reason));
        finish_frame(current_frame);
        current_frame = null;
      end
      foreach (expected_queue[i])
        note($sformatf("frame %s dropped before its output: %s", expected_queue[i].name, reason));
      expected_queue.delete();
    endfunction

    // Wait until every expected frame has left
    task automatic wait_outputs(int clocks = 20 * MIN_FRAME_GAP);
      int waited = 0;
      while ((current_frame != null || expected_queue.size() > 0) && waited < clocks) begin
        idle_clocks(1);
        waited++;
      end
      if (current_frame != null)
        fail($sformatf("frame %s stopped after %0d of %0d rows, column %0d", current_frame.name,
                       current_frame.rows_done, current_frame.height, out_column));
      foreach (expected_queue[i]) fail($sformatf("frame %s gave no output", expected_queue[i].name));
      current_frame = null;
      expected_queue.delete();
    endtask

    // Wait, without driving, until every expected frame has left
    task automatic wait_frames_out();
      while (current_frame != null || expected_queue.size() > 0) @(negedge vif.pix_clk);
    endtask

    // -------------------------------------------------------------------------
    // Pixel output, sampled at the falling edge of pix_clk

    function automatic void finish_frame(expected_frame frame);
      int inputs = frame.row_start.size();
      int bound = LATENCY_LINES * frame.line_period() + LATENCY_EXTRA_CLOCKS;
      int line_clocks = -1;
      int latency = -1;
      string outcome = "framing only";
      frame.finished = 1'b1;

      // Values against the references
      if (frame.references.size() > 0) begin
        foreach (frame.references[i])
          if (frame.mismatches[i] == 0 && frame.matched < 0) frame.matched = i;
        if (!frame.any_reference) begin
          foreach (frame.references[i]) if (frame.mismatches[i] != 0) frame.matched = -1;
        end else if (frame.matched < 0) begin
          string detail = "";
          foreach (frame.references[i])
            detail = {detail, $sformatf("; %s: %0d pixels differ, first %s", frame.references[i].label,
                                        frame.mismatches[i], frame.first_mismatch[i])};
          fail($sformatf("frame %s matches none of its references, so it is wrong or a mix%s", frame.name, detail));
        end
        if (frame.matched < 0) outcome = "MISMATCHED";
        else if (frame.any_reference || frame.references.size() == 1)
          outcome = $sformatf("matches %s", frame.references[frame.matched].label);
        else outcome = $sformatf("matches %0d references", frame.references.size());
      end

      // Latency bound on every output pixel, from this frame's own line period
      for (int row = 0; row < frame.rows_done; row++) begin
        if (frame.latency_max[row] > bound)
          fail($sformatf("frame %s row %0d: latency %0d clocks, over 6 line periods of %0d plus %0d (%0d)",
                         frame.name, row, frame.latency_max[row], frame.line_period(), LATENCY_EXTRA_CLOCKS, bound));
        if (frame.latency_max[row] > latency) latency = frame.latency_max[row];
      end

      // Row r leaves a fixed number of clocks behind input row r+6, or behind the flush line that stands for it
      for (int row = 0; row < frame.rows_done && row + LATENCY_LINES < inputs; row++) begin
        int offset = int'(frame.output_row_start[row] - frame.row_start[row + LATENCY_LINES]) - OUT_FIRST_COLUMN;
        if (!row_offset_known) begin
          row_offset = offset;
          row_offset_known = 1'b1;
          note($sformatf("output row r leaves %0d clocks behind the same column of input row r+6", row_offset));
        end else if (offset != row_offset) begin
          fail($sformatf("frame %s row %0d leaves %0d clocks behind input row %0d, not the fixed %0d", frame.name, row,
                         offset, row + LATENCY_LINES, row_offset));
        end
      end
      if (row_offset_known)
        for (int row = inputs - LATENCY_LINES; row < frame.rows_done; row++) begin
          int unsigned due;
          if (row < 0) continue;
          due = frame.row_start[inputs - 1] + MIN_LINE_PERIOD * (row + LATENCY_LINES + 1 - inputs) + row_offset +
                OUT_FIRST_COLUMN;
          if (frame.output_row_start[row] != due)
            fail($sformatf("frame %s row %0d starts at cycle %0d, not %0d (flush line %0d, 544 clocks a line)",
                           frame.name, row, frame.output_row_start[row], due, row + LATENCY_LINES));
        end

      // Output line interval within the frame
      for (int row = 1; row < frame.rows_done; row++)
        if (int'(frame.output_row_start[row] - frame.output_row_start[row - 1]) > line_clocks)
          line_clocks = int'(frame.output_row_start[row] - frame.output_row_start[row - 1]);

      if (!frame.aborted) begin
        frames_checked++;
        if (line_clocks > run_line_clocks) run_line_clocks = line_clocks;
        if (latency > run_latency) run_latency = latency;
      end
      note($sformatf("frame %s: %0d of %0d rows, %s, latency %0d, line clocks %0d", frame.name, frame.rows_done,
                     frame.height, outcome, latency, line_clocks));
    endfunction

    function automatic void check_pixel(logic [35:0] rgb);
      expected_frame frame = current_frame;
      bit first = out_row == 0 && out_column == OUT_FIRST_COLUMN;
      bit last_column = out_column == OUT_LAST_COLUMN;
      bit last_row = out_row == frame.height - 1;
      int latency;

      // Flags
      if (vif.out_frame_start !== first || vif.out_line_end !== last_column ||
          vif.out_frame_end !== (last_column && last_row))
        fail($sformatf("frame %s row %0d column %0d: flags start %b line_end %b frame_end %b, expected %b %b %b",
                       frame.name, out_row, out_column, vif.out_frame_start, vif.out_line_end, vif.out_frame_end,
                       first, last_column, last_column && last_row));

      // Values
      foreach (frame.references[i]) begin
        logic [35:0] expected = frame.reference_pixel(i, out_row, out_column);
        if (rgb !== expected) begin
          string text = $sformatf("row %0d column %0d: %s, expected %s", out_row, out_column, rgb_text(rgb),
                                  rgb_text(expected));
          if (frame.mismatches[i] == 0) frame.first_mismatch[i] = text;
          frame.mismatches[i]++;
          if (!frame.any_reference && frame.mismatches[i] <= 5)
            fail($sformatf("frame %s against %s, %s", frame.name, frame.references[i].label, text));
        end
      end
      pixels_checked++;

      // Timing
      if (out_column == OUT_FIRST_COLUMN) frame.output_row_start.push_back(vif.pix_cycle);
      if (out_row >= frame.row_start.size()) begin
        fail($sformatf("frame %s row %0d leaves before its input row arrived", frame.name, out_row));
      end else begin
        latency = int'(vif.pix_cycle - (frame.row_start[out_row] + out_column));
        if (latency > frame.latency_max[out_row]) frame.latency_max[out_row] = latency;
      end
    endfunction

    // The flags may take any value until the second rising edge after pix_rst_n falls, and are low from
    // there while the reset is asserted
    function automatic void monitor_step();
      logic [3:0] flags = {vif.out_valid, vif.out_frame_start, vif.out_line_end, vif.out_frame_end};
      if (reset_edges < FLAG_CLEAR_EDGE) begin
        flag_window_samples++;
        clip_running = 0;
        clip_running_all = 0;
      end else if (vif.pix_rst_n !== 1'b1) begin
        if (flags !== 4'b0000)
          fail($sformatf("flags in_reset/low: valid, start, line_end, frame_end %b at edge %0d or later after pix_rst_n fell",
                         flags, FLAG_CLEAR_EDGE));
        clip_running = 0;
        clip_running_all = 0;
      end else if (vif.out_valid !== 1'b1) begin
        if (vif.out_valid !== 1'b0) fail($sformatf("out_valid is %b", vif.out_valid));
        if (vif.out_frame_start !== 1'b0 || vif.out_line_end !== 1'b0 || vif.out_frame_end !== 1'b0)
          fail("an out_* flag is high without out_valid");
        if (current_frame != null && out_column != OUT_FIRST_COLUMN) begin
          fail($sformatf("frame %s row %0d breaks off at column %0d: out_valid fell", current_frame.name, out_row,
                         out_column));
          current_frame.aborted = 1'b1;
          finish_frame(current_frame);
          current_frame = null;
        end
      end else begin
        if (current_frame == null) begin
          if (expected_queue.size() == 0) begin
            unexpected_pixels++;
            if (unexpected_pixels <= 3 || unexpected_pixels % OUT_PIXELS == 0)
              fail($sformatf("output pixel %s with no frame expected (%0d such pixels)",
                             rgb_text({vif.out_red, vif.out_green, vif.out_blue}), unexpected_pixels));
          end else begin
            current_frame = expected_queue.pop_front();
            out_row = 0;
            out_column = OUT_FIRST_COLUMN;
          end
        end
        clip_step({vif.out_red, vif.out_green, vif.out_blue}, vif.out_frame_end === 1'b1);
        if (current_frame != null) begin
          check_pixel({vif.out_red, vif.out_green, vif.out_blue});
          out_column++;
          if (out_column > OUT_LAST_COLUMN) begin
            out_column = OUT_FIRST_COLUMN;
            out_row++;
            current_frame.rows_done++;
            if (out_row == current_frame.height) begin
              finish_frame(current_frame);
              current_frame = null;
            end
          end
        end
      end
    endfunction

    // Count the clipped pixels of each frame as they leave, and note the count at the frame's last pixel
    function automatic void clip_step(logic [35:0] rgb, bit frame_end);
      clip_capture_t capture;
      if (clipped(rgb) && clip_running < CLIP_LIMIT) clip_running++;
      if (clipped_all(rgb) && clip_running_all < CLIP_LIMIT) clip_running_all++;
      if (!frame_end) return;
      capture.count = clip_running;
      capture.count_all = clip_running_all;
      capture.partial = 1'b0;
      if (current_frame != null) capture.partial = current_frame.partial();
      capture.cycle = vif.pix_cycle;
      capture.time_ns = $realtime;
      capture.pixel_resets = pixel_resets;
      capture.apb_resets = apb_resets;
      capture.frame_starts = frame_starts;
      clip_captures.push_back(capture);
      clip_frames.push_back(current_frame);
      clip_captured++;
      clip_last_count = clip_running;
      if (current_frame != null && current_frame.clip_all == 1) clip_last_count = clip_running_all;
      if (current_frame != null && current_frame.clip_pause == 1) clip_last_count = 0;
      clip_running = 0;
      clip_running_all = 0;
    endfunction

    // After every frame, CLIP_COUNT must hold the frame's count, the frame number that STATUS gives, and whether
    // the frame was cut short as the bench sent it.
    // The read waits for the bound of the interface, 9 APB clocks and 4 pixel clocks after the last pixel.
    task automatic clip_monitor();
      clip_capture_t capture;
      expected_frame frame;
      logic [31:0] data, status;
      forever begin
        while (clip_captures.size() == 0) @(negedge vif.pix_clk);
        capture = clip_captures.pop_front();
        frame = clip_frames.pop_front();
        pixel_clocks(4);
        apb_clocks(9);
        if (!clip_watch) begin
          clip_left++;
          if (frame != null) frame.clip_done = 1'b1;
          continue;
        end
        while (vif.apb_presetn !== 1'b1 || vif.apb_pready !== 1'b1) @(negedge vif.apb_pclk);
        clip_background_read(ADDR_CLIP_COUNT, data);
        clip_background_read(ADDR_STATUS, status);
        if (frame_starts != capture.frame_starts) begin
          fail($sformatf("bench: CLIP_COUNT after the frame ending at cycle %0d was read after the next frame start",
                         capture.cycle));
          continue;
        end
        if (pixel_resets != capture.pixel_resets || apb_resets != capture.apb_resets) begin
          note($sformatf("CLIP_COUNT after the frame ending at cycle %0d not checked: a reset came before the read",
                         capture.cycle));
          clip_skipped++;
          if (frame != null) frame.clip_done = 1'b1;
          continue;
        end
        clip_checked++;
        if (capture.partial) clip_partials++;
        clip_check(frame, capture, data, status);
      end
    endtask

    // The count must be the one under the frame's setting of clip_all, or zero with clip_pause. Where either
    // setting is allowed, it must be one of the whole counts, so a frame counted partly under each is caught.
    function automatic void clip_check(expected_frame frame, clip_capture_t capture, logic [31:0] data,
                                       logic [31:0] status);
      int setting = frame != null ? frame.clip_setting() : clip_setting;
      int pause = frame != null ? frame.pause_setting() : 0;
      logic [31:0] any_word = clip_word(capture.count, int'(status[3:0]), capture.partial);
      logic [31:0] all_word = clip_word(capture.count_all, int'(status[3:0]), capture.partial);
      logic [31:0] paused_word = clip_word(0, int'(status[3:0]), capture.partial);
      string name = frame != null ? frame.name : "with no frame expected";
      int seen = CLIP_EITHER;
      if (data === any_word && data !== all_word && data !== paused_word) seen = 0;
      if (data === all_word && data !== any_word && data !== paused_word) seen = 1;
      if (data === paused_word && data !== any_word && data !== all_word) seen = CLIP_PAUSED;
      if (pause == 1) begin
        if (data !== paused_word)
          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, expected %s with clip_pause 1, where the frame leaves %0d clipped pixels (clip_all 0) and %0d (clip_all 1) (STATUS %s)",
                         clip_text(data), name, capture.cycle, clip_text(paused_word), capture.count,
                         capture.count_all, status_text(status)));
      end else if (setting == CLIP_EITHER || pause == CLIP_EITHER) begin
        if (data !== any_word && data !== all_word && (pause != CLIP_EITHER || data !== paused_word))
          fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, neither %s with clip_all 0 nor %s with clip_all 1%s, so the frame is not counted whole under one setting (STATUS %s)",
                         clip_text(data), name, capture.cycle, clip_text(any_word), clip_text(all_word),
                         pick(pause == CLIP_EITHER, $sformatf(" nor %s with clip_pause 1", clip_text(paused_word)), ""),
                         status_text(status)));
      end else if (data !== (setting == 1 ? all_word : any_word)) begin
        fail($sformatf("CLIP_COUNT reads %s after frame %s ending at cycle %0d, expected count %0d (clip_all %0d), frame %0d and partial %0d (STATUS %s)",
                       clip_text(data), name, capture.cycle, setting == 1 ? capture.count_all : capture.count, setting,
                       status[3:0], capture.partial, status_text(status)));
      end
      if (frame != null) begin
        frame.clip_seen = seen;
        frame.clip_done = 1'b1;
      end
    endfunction

    task automatic reset_counter();
      fork
        forever @(negedge vif.pix_rst_n) begin
          pixel_resets++;
          reset_edges = 0;
        end
        forever @(posedge vif.pix_clk) if (reset_edges < FLAG_CLEAR_EDGE) reset_edges++;
        forever @(negedge vif.apb_presetn) apb_resets++;
      join_none
    endtask

    // Outputs are launched by the rising edge, so they are judged at the falling edge
    task automatic monitor();
      forever begin
        @(negedge vif.pix_clk);
        if (monitor_on) monitor_step();
      end
    endtask

    // The pipeline clock is stopped while the engine is idle, so every pixel output must hold. The engine
    // is idle from RESET_SETTLE_CLOCKS after a pixel reset, and from one line and the minimum frame gap
    // after a pixel with in_frame_end, until the next pixel with in_frame_start. Lines without a frame
    // start are dropped while idle and must leave the outputs alone.
    task automatic idle_monitor();
      int settle = -1;
      int held_clocks = 0;
      bit in_reset = 1'b0;
      bit holding = 1'b0;
      logic [41:0] held;
      logic [41:0] seen;
      forever begin
        // Follow the inputs, which change only at the falling edge
        @(posedge vif.pix_clk);
        if (vif.pix_rst_n !== 1'b1) begin
          in_reset = 1'b1;
          holding = 1'b0;
          settle = -1;
          continue;
        end
        if (in_reset) begin
          in_reset = 1'b0;
          settle = RESET_SETTLE_CLOCKS;
        end
        if (vif.in_valid === 1'b1 && vif.in_frame_start === 1'b1) begin
          holding = 1'b0;
          settle = -1;
        end else if (vif.in_valid === 1'b1 && vif.in_frame_end === 1'b1 && !holding) begin
          if (settle < LINE_PIXELS + MIN_FRAME_GAP) settle = LINE_PIXELS + MIN_FRAME_GAP;
        end
        if (settle > 0) settle--;

        // Compare the outputs with those of the first idle clock
        @(negedge vif.pix_clk);
        seen = {vif.out_valid, vif.out_frame_start, vif.out_line_end, vif.out_frame_end, vif.out_red, vif.out_green,
                vif.out_blue};
        if (!monitor_on) continue;
        if (settle == 0) begin
          settle = -1;
          holding = 1'b1;
          held = seen;
          held_clocks = 0;
          idle_stretches++;
        end else if (holding) begin
          held_clocks++;
          idle_clocks_held++;
          if (seen !== held) begin
            fail($sformatf("outputs changed after %0d idle clocks: valid %b flags %b%b%b %s, held valid %b flags %b%b%b %s",
                           held_clocks, seen[41], seen[40], seen[39], seen[38], rgb_text(seen[35:0]), held[41], held[40],
                           held[39], held[38], rgb_text(held[35:0])));
            holding = 1'b0;
          end
        end
      end
    endtask

    // No port accepts a transfer while its domain is in reset
    task automatic apb_reset_monitor();
      forever begin
        @(negedge vif.apb_pclk);
        if (monitor_on && vif.apb_presetn === 1'b0 && vif.apb_pready !== 1'b0)
          fail("apb_pready is not low during the APB reset");
      end
    endtask

    // -------------------------------------------------------------------------
    // APB, driven at the falling edge of apb_pclk and sampled just before the rising edge

    function automatic void apb_idle();
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'($urandom);
      vif.apb_paddr = 12'($urandom);
      vif.apb_pwdata = $urandom;
    endfunction

    task automatic apb_clocks(int count);
      repeat (count) @(posedge vif.apb_pclk);
    endtask

    // The clock generator reads the period at each edge, so the high half after this edge keeps the old one
    task automatic set_apb_period(real period_ns);
      while (apb_busy) @(negedge vif.apb_pclk);
      @(posedge vif.apb_pclk);
      vif.apb_period_ns = period_ns;
      apb_clocks(2);
      note($sformatf("apb_pclk period %0.3f ns", period_ns));
    endtask

    // Stretch one low half of apb_pclk so that a rising edge comes exactly at the given time, at least two
    // periods ahead. The bus is held meanwhile, because a transfer samples half a period after the falling edge.
    task automatic apb_align(realtime edge_time);
      real period = vif.apb_period_ns;
      real stretch;
      while (apb_busy || apb_background_waiting) @(negedge vif.apb_pclk);
      apb_busy = 1'b1;
      @(posedge vif.apb_pclk);
      if (edge_time - $realtime < 2.0 * period)
        fail($sformatf("bench: an APB edge at %0.3f ns is too close to align to", edge_time));
      stretch = edge_time - $realtime - period * $floor((edge_time - $realtime) / period);
      #1.0 vif.apb_period_ns = period + 2.0 * stretch;
      @(negedge vif.apb_pclk);
      #1.0 vif.apb_period_ns = period;
      apb_busy = 1'b0;
    endtask

    // Read COMMIT back to back, one read every two APB clocks, until the time limit has passed or the given
    // number of reads have returned zero
    task automatic commit_poll(realtime stop_time, int zeros_wanted, ref commit_reads_t reads);
      int zeros = 0;
      while (apb_busy || apb_background_waiting) @(negedge vif.apb_pclk);
      apb_busy = 1'b1;
      @(negedge vif.apb_pclk);
      while ($realtime < stop_time && zeros < zeros_wanted) begin
        commit_read_t entry;
        entry.start = $realtime;
        vif.apb_psel = 1'b1;
        vif.apb_penable = 1'b0;
        vif.apb_pwrite = 1'b0;
        vif.apb_paddr = ADDR_COMMIT;
        vif.apb_pwdata = $urandom;
        @(negedge vif.apb_pclk);
        vif.apb_penable = 1'b1;
        #(vif.apb_period_ns / 2.0 - SAMPLE_LEAD_NS);
        entry.edge_time = $realtime + SAMPLE_LEAD_NS;
        entry.data = vif.apb_prdata;
        if (vif.apb_pready !== 1'b1 || vif.apb_pslverr !== 1'b0) begin
          fail($sformatf("COMMIT read back to back: pready %b pslverr %b", vif.apb_pready, vif.apb_pslverr));
          break;
        end
        if (entry.data !== 32'd0 && entry.data !== 32'd1) fail($sformatf("COMMIT reads 0x%08h", entry.data));
        reads.push_back(entry);
        if (entry.data === 32'd0) zeros++;
        @(negedge vif.apb_pclk);
      end
      apb_idle();
      apb_busy = 1'b0;
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error, output int waits,
                                input bit background = 1'b0);
      // The CLIP_COUNT monitor takes the bus between two of the run's transfers, and the run waits for it
      if (!background && apb_busy && !apb_background) fail("bench: two APB transfers at once");
      if (background) apb_background_waiting = 1'b1;
      while (apb_busy || (!background && apb_background_waiting)) @(negedge vif.apb_pclk);
      apb_busy = 1'b1;
      apb_background = background;
      if (background) apb_background_waiting = 1'b0;
      @(negedge vif.apb_pclk);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? data : $urandom;
      @(negedge vif.apb_pclk);
      vif.apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(vif.apb_period_ns / 2.0 - SAMPLE_LEAD_NS);
        if (vif.apb_pready === 1'b1) break;
        waits++;
        if (waits > APB_TIMEOUT_CLOCKS) begin
          fail($sformatf("APB %s of 0x%03h: pready stayed low for %0d clocks", pick(write, "write", "read"), address,
                         waits));
          break;
        end
        @(negedge vif.apb_pclk);
      end
      read_data = vif.apb_prdata;
      error = vif.apb_pslverr;
      access_end = $realtime + SAMPLE_LEAD_NS;
      @(negedge vif.apb_pclk);
      apb_idle();
      apb_busy = 1'b0;
      apb_background = 1'b0;
    endtask

    task automatic clip_background_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      int waits;
      apb_transfer(1'b0, address, 32'd0, data, error, waits, 1'b1);
      if (error !== 1'b0) fail($sformatf("read of 0x%03h by the CLIP_COUNT monitor: pslverr %b", address, error));
    endtask

    function automatic string register_name(logic [11:0] address);
      case (address & 12'hFFC)
        ADDR_CONTROL: return "CONTROL";
        ADDR_FINE_BAND: return "FINE_BAND";
        ADDR_COARSE_BAND: return "COARSE_BAND";
        ADDR_MOIRE: return "MOIRE";
        ADDR_COMMIT: return "COMMIT";
        ADDR_STATUS: return "STATUS";
        ADDR_CLIP_COUNT: return "CLIP_COUNT";
        ADDR_REVISION: return "REVISION";
        default: return $sformatf("0x%03h", address);
      endcase
    endfunction

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                             input bit allow_wait = 1'b0);
      logic [31:0] read_data;
      logic error;
      int waits;
      apb_transfer(1'b1, address, data, read_data, error, waits);
      if (error !== expect_error)
        fail($sformatf("write 0x%08h to %s: pslverr %b, expected %b", data, register_name(address), error,
                       expect_error));
      if (waits != 0 && !allow_wait) fail($sformatf("write to %s took %0d wait states", register_name(address), waits));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                            input bit allow_wait = 1'b0);
      logic error;
      int waits;
      apb_transfer(1'b0, address, 32'd0, data, error, waits);
      if (error !== expect_error)
        fail($sformatf("read of %s: pslverr %b, expected %b", register_name(address), error, expect_error));
      if (waits != 0 && !allow_wait) fail($sformatf("read of %s took %0d wait states", register_name(address), waits));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "",
                              input bit allow_wait = 1'b0);
      logic [31:0] data;
      reg_read(address, data, 1'b0, allow_wait);
      if (data !== expected)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", register_name(address), data, expected,
                       pick(what != "", {" (", what, ")"}, "")));
    endtask

    // REVISION checks are named part/check, as those of clip_all_mode
    task automatic revision_expect(string check, string what, logic [11:0] address = ADDR_REVISION,
                                   bit allow_wait = 1'b0);
      logic [31:0] data;
      logic error;
      int waits;
      apb_transfer(1'b0, address, 32'd0, data, error, waits);
      if (data !== RESET_REVISION || error !== 1'b0 || (waits != 0 && !allow_wait))
        fail($sformatf("revision %s: REVISION read at 0x%03h gives 0x%08h, pslverr %b after %0d wait states, expected 0x%08h (%s)",
                       check, address, data, error, waits, RESET_REVISION, what));
    endtask

    task automatic revision_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      logic error;
      int waits;
      apb_transfer(1'b1, address, data, read_data, error, waits);
      if (error !== 1'b1 || waits != 0)
        fail($sformatf("revision write/pslverr: write 0x%08h to REVISION at 0x%03h gives pslverr %b after %0d wait states",
                       data, address, error, waits));
    endtask

    task automatic program_set(param_set_t set);
      reg_write(ADDR_CONTROL, control_word(set));
      reg_write(ADDR_FINE_BAND, fine_word(set));
      reg_write(ADDR_COARSE_BAND, coarse_word(set));
      reg_write(ADDR_MOIRE, moire_word(set));
      reg_expect(ADDR_CONTROL, control_word(set), "staged");
      reg_expect(ADDR_FINE_BAND, fine_word(set), "staged");
      reg_expect(ADDR_COARSE_BAND, coarse_word(set), "staged");
      reg_expect(ADDR_MOIRE, moire_word(set), "staged");
    endtask

    task automatic commit(bit expect_error = 1'b0);
      reg_write(ADDR_COMMIT, 32'd1, expect_error);
    endtask

    // Program a set and commit it, leaving time for the commit to reach the next frame start
    task automatic commit_set(param_set_t set, string label);
      note($sformatf("commit %s: %s", label, set_text(set)));
      program_set(set);
      commit();
      apb_clocks(4);
      pixel_clocks(8);
    endtask

    task automatic wait_not_pending(int limit = 4000);
      logic [31:0] data;
      for (int i = 0; i < limit; i++) begin
        reg_read(ADDR_COMMIT, data);
        if (data === 32'd0) return;
        if (data !== 32'd1) begin
          fail($sformatf("COMMIT reads 0x%08h", data));
          return;
        end
      end
      fail($sformatf("COMMIT still pending after %0d reads", limit));
    endtask

    // STATUS is at most 8 APB clocks and 6 pixel clocks old
    task automatic status_settle();
      pixel_clocks(6);
      apb_clocks(8);
    endtask

    task automatic status_expect(int count, logic [2:0] flags, string what);
      status_settle();
      reg_expect(ADDR_STATUS, status_word(count, flags),
                 $sformatf("%s: expected %s", what, status_text(status_word(count, flags))));
    endtask

    task automatic count_expect(int count, string what);
      logic [31:0] data;
      status_settle();
      reg_read(ADDR_STATUS, data);
      if (data[15:0] !== 16'(count))
        fail($sformatf("STATUS reads %s, expected frame count %0d (%s)", status_text(data), count, what));
    endtask

    // The capture is seen 9 APB clocks and 4 pixel clocks after the last pixel at most
    task automatic clip_expect(int count, int frame, bit partial, string what);
      pixel_clocks(4);
      apb_clocks(9);
      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame, partial),
                 $sformatf("%s: expected %s", what, clip_text(clip_word(count, frame, partial))));
    endtask

    task automatic wait_pready(int clocks);
      for (int i = 0; i < clocks; i++) begin
        @(negedge vif.apb_pclk);
        if (vif.apb_pready === 1'b1) return;
      end
      fail($sformatf("apb_pready still low %0d APB clocks after the reset", clocks));
    endtask

    // -------------------------------------------------------------------------
    // Resets

    task automatic pixel_reset_pulse(real width_ns);
      vif.pix_rst_n = 1'b0;
      #(width_ns) vif.pix_rst_n = 1'b1;
    endtask

    task automatic apb_reset_pulse(real width_ns);
      vif.apb_presetn = 1'b0;
      #(width_ns) vif.apb_presetn = 1'b1;
    endtask

    // Both resets at the start; outputs are judged only once the reset has acted
    task automatic reset_all();
      drive_idle();
      apb_idle();
      fork
        monitor();
        apb_reset_monitor();
        idle_monitor();
        clip_monitor();
      join_none
      reset_counter();
      reset_both();
    endtask

    // Reset both domains together, at the start of a run and between the parts of a run
    task automatic reset_both();
      #1.0;
      vif.pix_rst_n = 1'b0;
      vif.apb_presetn = 1'b0;
      #1.0;
      monitor_on = 1'b1;
      pixel_clocks(10);
      #3.1 vif.pix_rst_n = 1'b1;
      apb_clocks(2);
      #4.7 vif.apb_presetn = 1'b1;
      wait_pready(200);
      idle_clocks(16);
      next_frame_cycle = vif.pix_cycle + 8;
    endtask

  endclass

endpackage

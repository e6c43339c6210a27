// Debayer engine testbench runs

package debayer_tb_runs_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import debayer_tb_pkg::*;
  import debayer_tb_bench_pkg::*;

  class debayer_runs extends debayer_bench;

    function new(virtual debayer_tb_if vif, real pix_period_ns);
      super.new(vif, pix_period_ns);
    endfunction

    // Simulated time allowed for each run
    static function real watchdog_ms(string name);
      case (name)
        "workload", "bands", "mask", "random", "unity": return 2.0;
        "registers", "frame_edges", "pixel_reset", "apb_reset": return 3.0;
        "reset_sweep": return 25.0;
        "bands_unity", "mask_random": return 4.0;
        "clip": return 9.0;
        "clip_all_mode", "clip_pause": return 5.0;
        "clip_modes": return 9.0;
        "clip_over_height": return 70.0;
        default: return 5.0;
      endcase
    endfunction

    task automatic run(string name);
      run_name = name;
      note($sformatf("run %s, pix_clk %0.3f ns, apb_pclk %0.1f ns", name, pix_period_ns, vif.apb_period_ns));
      reset_all();
      case (name)
        "workload": run_workload();
        "registers": run_registers();
        "frame_edges": run_frame_edges();
        "input_errors": run_input_errors();
        "pixel_reset": run_pixel_reset();
        "apb_reset": run_apb_reset();
        "reset_sweep": run_reset_sweep();
        "bands": run_bands();
        "bands_unity": begin
          run_bands();
          wait_outputs();
          idle_clocks(MIN_FRAME_GAP);
          reset_both();
          run_unity();
        end
        "mask": run_mask();
        "random": run_random();
        "mask_random": begin
          run_mask();
          wait_outputs();
          idle_clocks(MIN_FRAME_GAP);
          reset_both();
          run_random();
        end
        "clip_all_mode": run_clip_all_mode();
        "clip_pause": run_clip_pause();
        "clip_modes": begin
          run_clip_all_mode();
          wait_outputs();
          idle_clocks(MIN_FRAME_GAP);
          reset_both();
          run_clip_pause();
        end
        "unity": run_unity();
        "tall": run_tall();
        "clip": run_clip();
        "clip_over_height": run_clip_over_height();
        default: fail($sformatf("no run is named %s", name));
      endcase
      wait_outputs();
      idle_clocks(MIN_FRAME_GAP);
      if (unexpected_pixels != 0) fail($sformatf("%0d output pixels came with no frame expected", unexpected_pixels));
      if (idle_stretches == 0) fail("no idle stretch was checked");
      if (clip_checked + clip_skipped + clip_left != clip_captured || clip_captured != frames_checked)
        fail($sformatf("%0d frames checked, %0d CLIP_COUNT captures seen, %0d checked, %0d skipped, %0d left to the run",
                       frames_checked, clip_captured, clip_checked, clip_skipped, clip_left));
      note($sformatf("run %s: CLIP_COUNT checked after %0d of %0d frames (%0d cut short), %0d skipped across a reset, %0d left to the run",
                     name, clip_checked, clip_captured, clip_partials, clip_skipped, clip_left));
      note($sformatf("run %s: outputs held over %0d idle stretches, %0d clocks in all", name, idle_stretches,
                     idle_clocks_held));
      note($sformatf("run %s: %0d frames and %0d pixels checked, longest latency %0d, longest line interval %0d",
                     name, frames_checked, pixels_checked, run_latency, run_line_clocks));
      run_complete = 1'b1;
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // workload: two frames at the minimum gap, lines back to back

    task automatic run_workload();
      bench_case workload;
      int unsigned first_end;
      load_case("workload");
      workload = get_case("workload");
      if (workload == null) return;
      if (workload.set != reset_set()) fail("workload case is not at the reset values");
      stream_case(workload, 0);
      first_end = last_pixel_cycle;
      stream_case(workload, 1);
      if (frame_start_cycle - first_end != MIN_FRAME_GAP)
        fail($sformatf("bench: second frame started %0d clocks after the first, not %0d", frame_start_cycle - first_end,
                       MIN_FRAME_GAP));
      wait_outputs();
      if (frames_checked == 2 && run_line_clocks > 0 && run_latency > 0) begin
        $display("FIGURE line_clocks %0d", run_line_clocks);
        $display("FIGURE latency_clocks %0d", run_latency);
      end else begin
        fail($sformatf("workload measured %0d of 2 frames, so it gives no figures", frames_checked));
      end
    endtask

    // -------------------------------------------------------------------------
    // registers: reset values, access rules, commits (R9) and STATUS

    task automatic run_registers();
      bench_case stripes, alternate;
      logic [11:0] unmapped[$] = '{12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204, 12'h404,
                                   12'h800, 12'h814, 12'hFFC};
      logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      logic [11:0] staged[4] = '{ADDR_CONTROL, ADDR_FINE_BAND, ADDR_COARSE_BAND, ADDR_MOIRE};
      logic [31:0] masks[4] = '{MASK_CONTROL, MASK_BAND, MASK_BAND, MASK_MOIRE};
      logic [11:0] others[6] = '{ADDR_CONTROL, ADDR_FINE_BAND, ADDR_COARSE_BAND, ADDR_MOIRE, ADDR_COMMIT, ADDR_STATUS};
      logic [31:0] earlier[6];
      logic [31:0] data;
      param_set_t set;
      line_queue_t lines;
      expected_frame frame;

      load_case("stripes");
      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
      stripes = get_case("stripes");
      alternate = get_case("stripes_alternate");
      if (stripes == null || alternate == null) return;

      note("registers: reset values");
      reg_expect(ADDR_CONTROL, RESET_CONTROL, "reset value");
      reg_expect(ADDR_FINE_BAND, RESET_FINE_BAND, "reset value");
      reg_expect(ADDR_COARSE_BAND, RESET_COARSE_BAND, "reset value");
      reg_expect(ADDR_MOIRE, RESET_MOIRE, "reset value");
      reg_expect(ADDR_COMMIT, 32'd0, "reset value");
      reg_expect(ADDR_STATUS, 32'd0, "reset value");
      reg_expect(ADDR_CLIP_COUNT, 32'd0, "reset value");
      revision_expect("reset/value", "after both resets");

      note("registers: write and read back, unused bits read zero");
      foreach (patterns[p])
        for (int r = 0; r < 4; r++) begin
          reg_write(staged[r], patterns[p]);
          reg_expect(staged[r], patterns[p] & masks[r], $sformatf("after writing 0x%08h", patterns[p]));
        end
      reg_write(ADDR_CONTROL, 32'h0000_0003);
      reg_write(ADDR_FINE_BAND, 32'h0000_ABCD);
      reg_write(ADDR_COARSE_BAND, 32'h0000_1357);
      reg_write(ADDR_MOIRE, 32'h0000_6ACE);
      reg_expect(ADDR_CONTROL, 32'h0000_0003, "distinct values");
      reg_expect(ADDR_FINE_BAND, 32'h0000_ABCD, "distinct values");
      reg_expect(ADDR_COARSE_BAND, 32'h0000_1357, "distinct values");
      reg_expect(ADDR_MOIRE, 32'h0000_6ACE, "distinct values");

      note("registers: address bits 1 and 0 are ignored");
      reg_write(12'h006, 32'h0000_2468);
      reg_expect(ADDR_FINE_BAND, 32'h0000_2468, "written at 0x006");
      reg_expect(12'h00B, 32'h0000_1357, "read at 0x00B");
      reg_expect(12'h013, 32'd0, "COMMIT read at 0x013");
      reg_expect(12'h015, 32'd0, "STATUS read at 0x015");
      reg_expect(12'h01A, 32'd0, "CLIP_COUNT read at 0x01A");
      revision_expect("address/bits", "read at 0x01D", 12'h01D);
      revision_expect("address/bits", "read at 0x01F", 12'h01F);

      note("registers: unmapped addresses and STATUS writes complete with pslverr and have no effect");
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, 1'b1);
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
      reg_write(ADDR_STATUS, 32'h0000_0000, 1'b1);
      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF, 1'b1);
      reg_write(12'h01B, 32'h0F0F_FFFF, 1'b1);

      // Writes to REVISION, with data that would commit or load a staged register if the decode slipped
      note("registers: writes to REVISION complete with pslverr and have no effect");
      foreach (others[i]) reg_read(others[i], earlier[i]);
      revision_write(ADDR_REVISION, 32'hFFFF_FFFF);
      revision_write(ADDR_REVISION, 32'h0000_0000);
      revision_write(12'h01E, 32'h0000_0301);
      revision_write(12'h01F, 32'h0000_FFFF);
      revision_expect("write/no_effect", "after writes to REVISION");
      foreach (others[i]) begin
        reg_read(others[i], data);
        if (data !== earlier[i])
          fail($sformatf("revision write/no_effect: %s reads 0x%08h after writes to REVISION, 0x%08h before",
                         register_name(others[i]), data, earlier[i]));
      end
      reg_expect(ADDR_CONTROL, 32'h0000_0003, "after unmapped writes");
      reg_expect(ADDR_FINE_BAND, 32'h0000_2468, "after unmapped writes");
      reg_expect(ADDR_COARSE_BAND, 32'h0000_1357, "after unmapped writes");
      reg_expect(ADDR_MOIRE, 32'h0000_6ACE, "after unmapped writes");
      reg_expect(ADDR_STATUS, 32'd0, "after STATUS writes");
      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after CLIP_COUNT writes");
      reg_expect(ADDR_COMMIT, 32'd0, "after unmapped writes");
      reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
      reg_expect(ADDR_COMMIT, 32'd0, "a write with bit 0 clear is no commit");

      // A commit with no frames flowing, more writes, and the held set at the next frame start (R9)
      note("registers: commit with no frames flowing, then more staged writes");
      program_set(alternate.set);
      commit();
      reg_expect(ADDR_COMMIT, 32'd1, "pending after the commit");
      program_set(reset_set());
      commit(1'b1);
      reg_write(ADDR_COMMIT, 32'd0);
      reg_expect(ADDR_COMMIT, 32'd1, "still pending after a refused commit");
      idle_clocks(4000);
      reg_expect(ADDR_COMMIT, 32'd1, "still pending with no frames");
      reg_expect(ADDR_CONTROL, control_word(reset_set()), "staged writes while pending");
      note("registers: the held set, not the later writes, must drive the next frame");
      fork
        stream_frame(stripes, 0, case_frame(alternate, 0));
        pending_measure("registers: the held set's frame start");
      join
      wait_outputs();
      status_expect(1, FLAGS_NONE, "after one frame");
      commit();
      pixel_clocks(8);
      note("registers: the writes made while pending go with the next commit");
      fork
        stream_case(stripes, 0);
        pending_measure("registers: the next commit's frame start");
      join
      wait_outputs();
      status_expect(2, FLAGS_NONE, "after two frames");

      // Frame count, sticky flags and their age
      note("registers: STATUS frame count and sticky flags");
      lines = standard_lines(8, MIN_BLANKING);
      lines[2].hole_first = 40;
      lines[2].hole_last = 40;
      lines[3].start_column = 100;
      fork
        send_uniform("errors", 1200, lines);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          status_expect(3, FLAGS_NONE, "just after the frame start");
          wait_cycle(frame_start_cycle + 3 * MIN_LINE_PERIOD);
          status_expect(3, FLAGS_LINE, "after a short line");
          wait_cycle(frame_start_cycle + 4 * MIN_LINE_PERIOD);
          status_expect(3, FLAGS_LINE | FLAGS_FRAME, "after a frame start off the first pixel");
        end
      join
      wait_outputs();
      reg_write(ADDR_STATUS, 32'd0, 1'b1);
      status_expect(3, FLAGS_LINE | FLAGS_FRAME, "a write to STATUS has no effect");

      note("registers: clear_status acts once for each commit that carries it");
      set = reset_set();
      set.clear_status = 1'b1;
      commit_set(set, "with clear_status");
      reg_expect(ADDR_CONTROL, control_word(set), "clear_status reads back");
      lines = standard_lines(8, MIN_BLANKING);
      lines[4].hole_first = 300;
      lines[4].hole_last = 310;
      fork
        send_uniform("cleared", 1300, lines);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          status_expect(0, FLAGS_NONE, "the frame start that takes clear_status is not counted");
        end
      join
      wait_outputs();
      status_expect(0, FLAGS_LINE, "an error after the clear");
      send_uniform("uncleared", 1400, standard_lines(8, MIN_BLANKING));
      wait_outputs();
      status_expect(1, FLAGS_LINE, "no clear without a new commit");
      set.clear_status = 1'b0;
      commit_set(set, "without clear_status");
      frame = new_frame("height10", 10);
      expect_frame(frame);
      note("frame height10: uniform 1500, 10 lines, framing only");
      send_frame(uniform_content(1500), standard_lines(10, MIN_BLANKING), frame);
      wait_outputs();
      status_expect(2, FLAGS_LINE | FLAGS_HEIGHT, "a commit without clear_status, then a frame of H 10");
      set.clear_status = 1'b1;
      commit_set(set, "with clear_status again");
      send_uniform("cleared_again", 1600, standard_lines(8, MIN_BLANKING));
      wait_outputs();
      status_expect(0, FLAGS_NONE, "a second commit with clear_status");
    endtask

    // -------------------------------------------------------------------------
    // frame_edges: flat fields in every order (R4), frame starts at and inside the minimum gap (R2)

    task automatic run_frame_edges();
      bench_case flats[4];
      logic [35:0] flat = flat_output(3000, 1000, 500);
      expected_frame frames[4];
      line_queue_t lines = standard_lines(8, MIN_BLANKING);
      param_set_t set;

      if (flat != {12'd3004, 12'd993, 12'd502}) fail($sformatf("bench: the flat colour gives %s", rgb_text(flat)));
      for (int order = 0; order < 4; order++) begin
        int wrong = 0;
        load_case($sformatf("flat%0d", order));
        flats[order] = get_case($sformatf("flat%0d", order));
        if (flats[order] == null) return;
        set = flats[order].set;
        if (int'(set.bayer_order) != order || set.mask_enable || set.core0 != 0 || set.gain0 != 16 || set.core1 != 0 ||
            set.gain1 != 16 || flats[order].height != 8)
          fail($sformatf("flat%0d case is not H 8 at unity gains with order %0d", order, order));
        for (int row = 0; row < flats[order].height; row++)
          for (int column = 0; column < LINE_PIXELS; column++)
            if (flats[order].pixel(0, row, column) != flat_sample(order, row, column, 3000, 1000, 500)) wrong++;
        if (wrong != 0)
          fail($sformatf("flat%0d input is not a flat field of R 3000, G 1000, B 500 (%0d pixels)", order, wrong));
      end

      // Every row against the known colour, the mirrored first and last two rows included
      for (int order = 0; order < 4; order++) begin
        frames[order] = new_frame($sformatf("flat%0d", order), 8);
        frames[order].add(constant_reference("3004 993 502", flat));
        frames[order].add(case_reference(flats[order], 0));
      end

      commit_set(flats[0].set, "flat0");
      fork
        stream_frame(flats[0], 0, frames[0]);
        begin
          wait_not_pending();
          commit_set(flats[1].set, "flat1");
        end
      join

      note("frame_edges: flat1 exactly 3808 clocks after the last pixel");
      fork
        stream_frame(flats[1], 0, frames[1], MIN_BLANKING, last_pixel_cycle + MIN_FRAME_GAP);
        begin
          wait_not_pending();
          commit_set(flats[2].set, "flat2");
        end
      join

      note("frame_edges: a frame start 33 clocks after the last pixel, in the flush");
      fork
        send_uniform("early", 2000, lines, 1'b0, last_pixel_cycle + MIN_BLANKING + 1);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          status_expect(2, FLAGS_FRAME, "the early frame start is not counted and sets frame_error");
          reg_expect(ADDR_COMMIT, 32'd1, "the dropped frame start leaves the commit pending");
        end
      join
      fork
        stream_frame(flats[2], 0, frames[2]);
        begin
          wait_not_pending();
          commit_set(flats[3].set, "flat3");
        end
      join

      note("frame_edges: a frame start 1500 clocks after the last pixel, in the flush");
      send_uniform("early_in_flush", 2100, lines, 1'b0, last_pixel_cycle + 1500);
      reg_expect(ADDR_COMMIT, 32'd1, "the second dropped frame start leaves the commit pending");
      stream_frame(flats[3], 0, frames[3]);
      wait_outputs();
      status_expect(4, FLAGS_FRAME, "four frames taken, two dropped");
    endtask

    // -------------------------------------------------------------------------
    // input_errors: every input error, each followed by an exact frame

    task automatic run_input_errors();
      bench_case random_case;
      param_set_t set;
      line_queue_t lines;
      line_queue_t tail;
      expected_frame frame;

      load_case("random");
      random_case = get_case("random");
      if (random_case == null) return;
      set = random_case.set;
      set.clear_status = 1'b1;
      commit_set(set, "random, with clear_status");
      stream_case(random_case, 0);
      wait_outputs();
      status_expect(0, FLAGS_NONE, "a clean frame after clear_status");

      note("input_errors: a line with no frame open");
      lines.delete();
      lines.push_back(plain_line(MIN_BLANKING));
      send_uniform("outside", 900, lines, 1'b0, vif.pix_cycle + 100);
      status_expect(0, FLAGS_FRAME, "a line outside a frame");
      next_frame_cycle = last_pixel_cycle + MIN_BLANKING + 1;

      note("input_errors: short lines, pixels missing inside and at the end of a line");
      commit_set(set, "clear_status");
      lines = standard_lines(8, MIN_BLANKING);
      lines[3].hole_first = 100;
      lines[3].hole_last = 103;
      lines[5].hole_first = LINE_PIXELS - 1;
      lines[5].hole_last = LINE_PIXELS - 1;
      send_uniform("short_lines", 1000, lines);
      wait_outputs();
      status_expect(0, FLAGS_LINE, "short lines");

      note("input_errors: a long line, three pixels past the 512th");
      commit_set(set, "clear_status");
      lines = standard_lines(8, MIN_BLANKING);
      lines[2].length = LINE_PIXELS + 3;
      lines[2].end_column = LINE_PIXELS + 2;
      send_uniform("long_line", 1500, lines);
      wait_outputs();
      status_expect(0, FLAGS_LINE, "a long line");

      note("input_errors: in_line_end on the 300th pixel");
      commit_set(set, "clear_status");
      lines = standard_lines(8, MIN_BLANKING);
      lines[4].extra_end_column = 299;
      lines[6].end_column = 299;
      send_uniform("misplaced_line_end", 2000, lines);
      wait_outputs();
      status_expect(0, FLAGS_LINE, "a misplaced in_line_end");

      note("input_errors: in_frame_start on column 200 inside a frame");
      commit_set(set, "clear_status");
      lines = standard_lines(8, MIN_BLANKING);
      lines[3].start_column = 200;
      send_uniform("start_off_first_pixel", 2500, lines);
      wait_outputs();
      status_expect(0, FLAGS_FRAME, "in_frame_start off a line's first pixel");

      note("input_errors: in_frame_end missing, then a frame start in the open frame");
      commit_set(set, "clear_status");
      lines = standard_lines(8, MIN_BLANKING);
      lines[7].frame_end = 1'b0;
      tail = standard_lines(8, MIN_BLANKING);
      frame = uniform_frame("joined", 16, 3000);
      expect_frame(frame);
      send_frame(uniform_content(3000), lines, frame);
      send_frame(uniform_content(3000), tail, frame, last_pixel_cycle + MIN_BLANKING + 1);
      wait_outputs();
      status_expect(0, FLAGS_FRAME, "a frame start in an open frame is ignored and not counted");

      note("input_errors: a clean frame, then a frame whose start is not on the first pixel");
      commit_set(set, "clear_status");
      stream_case(random_case, 1);
      wait_outputs();
      status_expect(0, FLAGS_NONE, "a clean frame");
      lines = standard_lines(8, MIN_BLANKING);
      lines[0].start_column = 5;
      send_uniform("start_on_sixth_pixel", 3500, lines, 1'b0);
      status_expect(0, FLAGS_FRAME, "a frame start on the sixth pixel with no frame open drops the frame");

      note("input_errors: heights 10 and 4, framing only");
      commit_set(set, "clear_status");
      frame = new_frame("height10", 10);
      expect_frame(frame);
      send_frame(uniform_content(700), standard_lines(10, MIN_BLANKING), frame);
      wait_outputs();
      status_expect(0, FLAGS_HEIGHT, "H 10");
      frame = new_frame("height4", 4);
      expect_frame(frame);
      send_frame(uniform_content(800), standard_lines(4, MIN_BLANKING), frame);
      wait_outputs();
      status_expect(1, FLAGS_HEIGHT, "H 4");

      note("input_errors: the next good frame");
      stream_case(random_case, 0);
      wait_outputs();
      status_expect(2, FLAGS_HEIGHT, "a clean frame keeps the sticky flag");
    endtask

    // -------------------------------------------------------------------------
    // pixel_reset: the pixel domain reset alone

    task automatic run_pixel_reset();
      bench_case stripes, alternate;
      expected_frame frame;
      line_queue_t lines = standard_lines(8, MIN_BLANKING);
      line_queue_t outside;
      logic [31:0] data;
      string only_phase;

      load_case("stripes");
      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
      stripes = get_case("stripes");
      alternate = get_case("stripes_alternate");
      if (stripes == null || alternate == null) return;

      // Resets alone while pixels and flags leave and lines go in, at three places of the output and in the
      // blanking. They come first, so that a fault of the flags fails their named checks before it fails
      // the frames of the later parts.
      // +flag_phase=NAME keeps that place alone
      if (!$value$plusargs("flag_phase=%s", only_phase)) only_phase = "";
      if (only_phase inside {"", "frame_start"})
        flag_reset_at("frame_start", stripes, case_frame(stripes, 0), FLAG_BIT_START, 1, 0);
      if (only_phase inside {"", "line_end"})
        flag_reset_at("line_end", stripes, case_frame(stripes, 0), FLAG_BIT_LINE_END, 3, 0);
      if (only_phase inside {"", "mid_row"})
        flag_reset_at("mid_row", stripes, case_frame(stripes, 0), FLAG_BIT_VALID, 4 * OUT_PIXELS + 240, 0);
      if (only_phase inside {"", "after_line_end"})
        flag_reset_at("after_line_end", stripes, case_frame(stripes, 0), FLAG_BIT_LINE_END, 5, 1);

      commit_set(alternate.set, "alternate");
      stream_frame(stripes, 0, case_frame(alternate, 0));

      // Reset while rows leave, with APB traffic going on
      note("pixel_reset: reset in mid-frame, while rows leave");
      frame = case_frame(alternate, 0);
      fork
        stream_frame(stripes, 0, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
          @(posedge vif.pix_clk);
          #2.3;
          abort_expected("pixel reset");
          vif.pix_rst_n = 1'b0;
          fork
            #(7.5 * pix_period_ns) vif.pix_rst_n = 1'b1;
            begin
              reg_write(ADDR_FINE_BAND, 32'h0000_3355);
              reg_expect(ADDR_FINE_BAND, 32'h0000_3355, "written during the pixel reset");
            end
          join
        end
      join
      if (frame.rows_done == 0 || frame.rows_done >= frame.height)
        fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
      count_expect(0, "the pixel reset clears the frame count, and the rest of the frame is not counted");
      reg_expect(ADDR_FINE_BAND, 32'h0000_3355, "APB kept its staged value");
      reg_expect(ADDR_COMMIT, 32'd0, "no commit pending");
      note("pixel_reset: the next frame runs on the reset values");
      stream_case(stripes, 0);
      wait_outputs();
      count_expect(1, "one frame after the reset");

      // A reset with the input idle clears the count and the sticky flags
      note("pixel_reset: a line outside a frame, then a reset with the input idle");
      outside.push_back(plain_line(MIN_BLANKING));
      send_uniform("outside", 900, outside, 1'b0, vif.pix_cycle + 100);
      status_settle();
      reg_read(ADDR_STATUS, data);
      if (data[15:0] !== 16'd1 || data[17] !== 1'b1)
        fail($sformatf("STATUS reads %s after a frame and a line outside a frame, expected count 1 and frame_error",
                       status_text(data)));
      idle_clocks(100);
      pixel_reset_pulse(5.5 * pix_period_ns);
      status_expect(0, FLAGS_NONE, "the pixel reset clears the frame count and the sticky flags");

      // A frame start on the first or second edge after the release is dropped with its frame
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        note($sformatf("pixel_reset: frame start on edge %0d after the release", edge_number));
        idle_clocks(100);
        @(posedge vif.pix_clk);
        #2.0 vif.pix_rst_n = 1'b0;
        pixel_clocks(3);
        #2.0 vif.pix_rst_n = 1'b1;
        send_uniform($sformatf("edge%0d", edge_number), 1800, lines, 1'b0, vif.pix_cycle + edge_number - 1);
        count_expect(0, "a frame start dropped after the pixel reset is not counted");
      end

      // A pending commit survives the reset, and a frame start on the fourth edge is taken
      note("pixel_reset: commit pending across a reset, frame start on the fourth edge");
      commit_set(alternate.set, "alternate");
      reg_expect(ADDR_COMMIT, 32'd1, "pending before the reset");
      idle_clocks(100);
      @(posedge vif.pix_clk);
      #2.0 vif.pix_rst_n = 1'b0;
      reg_expect(ADDR_COMMIT, 32'd1, "still pending during the pixel reset");
      @(posedge vif.pix_clk);
      #2.0 vif.pix_rst_n = 1'b1;
      stream_frame(stripes, 0, case_frame(alternate, 0), MIN_BLANKING, vif.pix_cycle + 3);
      wait_outputs();
      reg_expect(ADDR_COMMIT, 32'd0, "taken after the reset");
      status_expect(1, FLAGS_NONE, "the frame on the fourth edge is counted");
    endtask

    // -------------------------------------------------------------------------
    // The out_* flags in a pixel reset alone, each check named flags PHASE/CHECK

    bit flag_quiet = 1'b0;

    function automatic logic [3:0] flag_bits();
      return {vif.out_valid, vif.out_frame_start, vif.out_line_end, vif.out_frame_end};
    endfunction

    // Wait for the falling edge at which a flag is high for the given time
    task automatic wait_flag_high(int index, int occurrence);
      int seen = 0;
      while (seen < occurrence) begin
        @(negedge vif.pix_clk);
        if (flag_bits()[index] === 1'b1) seen++;
      end
    endtask

    // Assert the reset now and hold it over a number of rising edges, judging the flags after each
    task automatic flag_reset_pulse(string phase, int hold_edges);
      int edge_number = 0;
      logic [3:0] flags = flag_bits();
      abort_expected($sformatf("pixel reset at %s", phase));
      vif.pix_rst_n = 1'b0;
      note($sformatf("flags %s: pix_rst_n falls with valid, start, line_end, frame_end %b", phase, flags));
      repeat (hold_edges) begin
        @(posedge vif.pix_clk);
        edge_number++;
        @(negedge vif.pix_clk);
        flags = flag_bits();
        if (edge_number < FLAG_CLEAR_EDGE)
          note($sformatf("flags %s: %b after edge %0d of the reset, any value allowed", phase, flags, edge_number));
        else if (flags !== 4'b0000)
          fail($sformatf("flags %s/low_in_reset: valid, start, line_end, frame_end %b after edge %0d of the reset",
                         phase, flags, edge_number));
      end

      // Release in the low phase, and look at the first clock after it
      #1.7 vif.pix_rst_n = 1'b1;
      @(posedge vif.pix_clk);
      @(negedge vif.pix_clk);
      flags = flag_bits();
      if (flags !== 4'b0000)
        fail($sformatf("flags %s/first_clock: valid, start, line_end, frame_end %b in the first clock after the reset",
                       phase, flags));
    endtask

    // Require every flag low from the release until the next frame goes in
    task automatic flags_quiet(string phase);
      int clocks = 0;
      while (flag_quiet) begin
        @(negedge vif.pix_clk);
        if (flag_bits() !== 4'b0000) begin
          fail($sformatf("flags %s/after_reset: valid, start, line_end, frame_end %b %0d clocks after the reset, before the next frame",
                         phase, flag_bits(), clocks));
          break;
        end
        clocks++;
      end
      note($sformatf("flags %s: low over %0d clocks after the reset", phase, clocks));
    endtask

    // A frame cut by a pixel reset at the given output flag, then the next frame whole
    task automatic flag_reset_at(string phase, bench_case source, expected_frame cut, int index, int occurrence,
                                 int extra_clocks);
      expected_frame next = case_frame(source, 0);
      logic [31:0] data;
      cut.name = $sformatf("flags %s/cut %s", phase, cut.name);
      next.name = $sformatf("flags %s/next_frame %s", phase, next.name);
      note($sformatf("flags: pixel reset alone at %s, with lines going in", phase));
      fork
        stream_frame(source, 0, cut);
        begin
          wait_flag_high(index, occurrence);
          repeat (extra_clocks) @(negedge vif.pix_clk);
          #1.3;
          if (extra_clocks == 0 && flag_bits()[index] !== 1'b1)
            fail($sformatf("bench: the flag of %s is not high as the reset falls", phase));
          flag_reset_pulse(phase, 6);
          flag_quiet = 1'b1;
          fork
            flags_quiet(phase);
          join_none
        end
      join
      if (cut.rows_done >= cut.height)
        fail($sformatf("bench: %s had every row out before the reset", cut.name));
      reg_read(ADDR_STATUS, data);
      if (data[15:0] !== 16'd0)
        fail($sformatf("flags %s/dropped: STATUS reads %s after the reset and the rest of the cut frame, expected count 0",
                       phase, status_text(data)));
      idle_clocks(MIN_FRAME_GAP);
      flag_quiet = 1'b0;
      stream_frame(source, 0, next);
      wait_outputs();
      if (!next.finished || next.aborted || next.rows_done != next.height || next.matched < 0)
        fail($sformatf("flags %s/next_frame: %0d of %0d rows, %s", phase, next.rows_done, next.height,
                       next.matched < 0 ? "not matching its reference" : "matching"));
      count_expect(1, $sformatf("flags %s/next_frame: the frame after the reset is counted", phase));
    endtask

    // -------------------------------------------------------------------------
    // apb_reset: the APB domain reset alone

    task automatic run_apb_reset();
      bench_case stripes, alternate;
      param_set_t other;
      logic [31:0] data;
      logic error;
      int waits;
      realtime release_time, ready_time;

      load_case("stripes");
      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
      stripes = get_case("stripes");
      alternate = get_case("stripes_alternate");
      if (stripes == null || alternate == null) return;

      commit_set(alternate.set, "alternate");
      stream_frame(stripes, 0, case_frame(alternate, 0));
      other = reset_set();
      other.core0 = 8'd77;
      other.gain1 = 8'd3;
      program_set(other);

      // Reset in mid-frame, then an access that starts in the first clock after the release
      note("apb_reset: reset in mid-frame, pixels go on with the active set");
      fork
        stream_frame(stripes, 0, case_frame(alternate, 0));
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 7 * MIN_LINE_PERIOD + 100);
          @(posedge vif.apb_pclk);
          #3.0 vif.apb_presetn = 1'b0;
          apb_clocks(5);
          #2.0 vif.apb_presetn = 1'b1;
          release_time = $realtime;
          ready_time = 0.0;
          fork
            apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
            begin
              do @(negedge vif.apb_pclk); while (vif.apb_pready !== 1'b1 && $realtime < release_time + 2000.0);
              ready_time = $realtime - vif.apb_period_ns / 2.0;
            end
          join
          note($sformatf("apb_reset: the access after the release took %0d wait states, pready rose %0.1f ns after it",
                         waits, ready_time - release_time));
          if (waits < 1) fail("the access in the first clock after the APB reset was not stretched");
          if (ready_time - release_time > 10 * vif.apb_period_ns + 4 * pix_period_ns)
            handshake_fail("apb_reset/ready", $sformatf("apb_pready rose %0.1f ns after the release, later than 10 APB and 4 pixel clocks allow",
                                                        ready_time - release_time));
          if (error !== 1'b0) fail("the stretched access completed with pslverr");
          if (data !== RESET_CONTROL) fail($sformatf("the stretched read of CONTROL gave 0x%08h", data));
          reg_expect(ADDR_CONTROL, RESET_CONTROL, "reset value after the APB reset");
          reg_expect(ADDR_FINE_BAND, RESET_FINE_BAND, "reset value after the APB reset");
          reg_expect(ADDR_COARSE_BAND, RESET_COARSE_BAND, "reset value after the APB reset");
          reg_expect(ADDR_MOIRE, RESET_MOIRE, "reset value after the APB reset");
          reg_expect(ADDR_COMMIT, 32'd0, "no commit after the APB reset");
          status_expect(2, FLAGS_NONE, "STATUS after the APB reset");
        end
      join
      wait_outputs();

      note("apb_reset: a pending commit is dropped by the reset");
      program_set(other);
      commit();
      reg_expect(ADDR_COMMIT, 32'd1, "pending before the reset");
      apb_clocks(20);
      @(posedge vif.apb_pclk);
      #4.0;
      apb_reset_pulse(3 * vif.apb_period_ns + 5.0);
      wait_pready(40);
      reg_expect(ADDR_COMMIT, 32'd0, "the reset drops the commit");
      reg_expect(ADDR_FINE_BAND, RESET_FINE_BAND, "reset value after the APB reset");
      stream_frame(stripes, 0, case_frame(alternate, 0));
      wait_outputs();
      status_expect(3, FLAGS_NONE, "three frames");

      note("apb_reset: commits work after the reset");
      commit_set(reset_set(), "reset values");
      stream_case(stripes, 0);
      wait_outputs();
      reg_expect(ADDR_COMMIT, 32'd0, "taken");
      status_expect(4, FLAGS_NONE, "four frames");

      // APB resets while the pixel domain is in reset, first with pix_clk running and then with it stopped
      note("apb_reset: APB resets during a pixel reset");
      idle_clocks(100);
      @(posedge vif.pix_clk);
      #2.0 vif.pix_rst_n = 1'b0;
      pixel_clocks(4);
      apb_reset_in_pixel_reset("pix_clk running");
      @(negedge vif.pix_clk);
      vif.pix_clk_running = 1'b0;
      apb_reset_in_pixel_reset("pix_clk stopped");
      vif.pix_clk_running = 1'b1;
      pixel_clocks(4);
      #2.0 vif.pix_rst_n = 1'b1;
      next_frame_cycle = vif.pix_cycle + 20;
      commit_set(alternate.set, "alternate");
      stream_frame(stripes, 0, case_frame(alternate, 0));
      wait_outputs();
      reg_expect(ADDR_COMMIT, 32'd0, "taken after both resets");
      status_expect(1, FLAGS_NONE, "one frame after the pixel reset");
    endtask

    // While the pixel domain is in reset, apb_pready rises at most 8 APB clocks after the release
    task automatic apb_reset_in_pixel_reset(string clock);
      realtime release_time, ready_time;
      @(posedge vif.apb_pclk);
      #3.0 vif.apb_presetn = 1'b0;
      apb_clocks(3);
      #2.0 vif.apb_presetn = 1'b1;
      release_time = $realtime;
      do @(negedge vif.apb_pclk); while (vif.apb_pready !== 1'b1 && $realtime < release_time + 100 * vif.apb_period_ns);
      ready_time = $realtime - vif.apb_period_ns / 2.0;
      note($sformatf("apb_reset: in a pixel reset with %s, pready rose %0.1f ns after the APB reset's release", clock,
                     ready_time - release_time));
      if (vif.apb_pready !== 1'b1 || ready_time - release_time > 8 * vif.apb_period_ns)
        handshake_fail("apb_reset/ready_in_pixel_reset",
                       $sformatf("with %s, apb_pready %b %0.1f ns after the release, later than 8 APB clocks allow", clock,
                                 vif.apb_pready, ready_time - release_time));
      reg_expect(ADDR_CONTROL, RESET_CONTROL, $sformatf("after an APB reset in a pixel reset, %s", clock));
      reg_expect(ADDR_COMMIT, 32'd0, $sformatf("after an APB reset in a pixel reset, %s", clock));
    endtask

    // -------------------------------------------------------------------------
    // reset_sweep: each reset across a frame start with a commit pending, and across status captures (R3)

    task automatic run_reset_sweep();
      bench_case stripes, alternate;
      bench_case sets[2];
      int active = 0;
      int count = 0;
      expected_frame frame;
      line_queue_t lines;
      int unsigned start;

      load_case("stripes");
      load_case("stripes_alternate", CASE_FOLDER, CASE_FOLDER, "stripes");
      stripes = get_case("stripes");
      alternate = get_case("stripes_alternate");
      if (stripes == null || alternate == null) return;
      sets[0] = stripes;
      sets[1] = alternate;

      // APB reset: the frame takes one whole set, and the new one once the frame start's edge has passed
      for (int offset = -2; offset <= 3; offset++) begin
        int fresh = 1 - active;
        note($sformatf("reset_sweep: APB reset %0d pixel clocks from a frame start, %s pending", offset,
                       sets[fresh].name));
        program_set(sets[fresh].set);
        commit();
        apb_clocks(20);
        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
        frame = case_frame(sets[active], 0, sets[fresh], $sformatf("old set (%s)", sets[active].name),
                           $sformatf("new set (%s)", sets[fresh].name));
        fork
          stream_frame(stripes, 0, frame, MIN_BLANKING, start);
          begin
            at_pixel_edge(start + 1 + offset, 3.0);
            apb_reset_pulse(57.0);
            wait_pready(40);
            reg_expect(ADDR_COMMIT, 32'd0, "the APB reset leaves no commit pending");
            reg_expect(ADDR_CONTROL, RESET_CONTROL, "reset value after the APB reset");
            reg_expect(ADDR_MOIRE, RESET_MOIRE, "reset value after the APB reset");
            status_expect(count + 1, FLAGS_NONE, "STATUS after an APB reset across a frame start");
          end
        join
        wait_outputs();
        count++;
        if (frame.matched >= 0) begin
          note($sformatf("reset_sweep: APB reset at %0d took the %s", offset, frame.references[frame.matched].label));
          if (frame.matched == 1) active = fresh;
          if (offset >= 0 && frame.matched != 1)
            fail($sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
        end
      end

      // Pixel reset: the frame is lost, and the next frame takes one whole set
      lines = standard_lines(3, MIN_BLANKING);
      lines[2].frame_end = 1'b0;
      for (int offset = -2; offset <= 3; offset++) begin
        note($sformatf("reset_sweep: pixel reset %0d pixel clocks from a frame start, %s pending", offset,
                       alternate.name));
        program_set(alternate.set);
        commit();
        apb_clocks(20);
        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
        fork
          send_frame(case_content(stripes, 0), lines, null, start);
          begin
            at_pixel_edge(start + 1 + offset, 3.0);
            pixel_reset_pulse(4 * pix_period_ns);
          end
        join
        next_frame_cycle = last_pixel_cycle + MIN_LINE_PERIOD;
        frame = case_frame(stripes, 0, alternate, "reset values", "committed set");
        stream_frame(stripes, 0, frame);
        wait_outputs();
        reg_expect(ADDR_COMMIT, 32'd0, "no commit pending after the frame");
        count_expect(1, "one frame counted after the pixel reset");
        if (frame.matched >= 0)
          note($sformatf("reset_sweep: pixel reset at %0d, the next frame took the %s", offset,
                         frame.references[frame.matched].label));
      end

      // Pixel reset across status captures: every read is the old copy or the reset one, whole
      pixel_reset_pulse(3 * pix_period_ns);
      next_frame_cycle = vif.pix_cycle + 20;
      lines = standard_lines(2, MIN_BLANKING);
      lines[1].frame_end = 1'b0;
      lines[1].hole_first = 50;
      lines[1].hole_last = 50;
      for (int step = 0; step < 12; step++) begin
        logic [31:0] old_status = status_word(1, FLAGS_LINE);
        int seen_reset = 0;
        note($sformatf("reset_sweep: pixel reset across status captures, step %0d", step));
        send_frame(uniform_content(1000), lines, null, vif.pix_cycle + 20);
        status_expect(1, FLAGS_LINE, "an open frame with a short line");
        fork
          begin
            idle_clocks(20 + step);
            #(0.37 * step);
            pixel_reset_pulse(3 * pix_period_ns);
          end
          for (int i = 0; i < 24; i++) begin
            logic [31:0] data;
            reg_read(ADDR_STATUS, data);
            if (data === 32'd0) seen_reset++;
            else if (data !== old_status)
              fail($sformatf("STATUS reads 0x%08h (%s) across a pixel reset, neither %s nor zero", data,
                             status_text(data), status_text(old_status)));
          end
        join
        if (seen_reset == 0) fail("STATUS never read zero after the pixel reset");
        status_expect(0, FLAGS_NONE, "after the pixel reset");
      end

      load_case("white_sets");
      load_case("white_sets_alt", CASE_FOLDER, CASE_FOLDER, "white_sets");
      handshake_sweep(get_case("white_sets"), get_case("white_sets_alt"));
    endtask

    // -------------------------------------------------------------------------
    // Pixel resets across the commit handshake (section Resets), each check named handshake part/check

    // Every trial puts an APB rising edge this long before the edge that takes the frame start, so that up to
    // the reset the handshake runs exactly as in the reference without one
    localparam real HANDSHAKE_LEAD_NS = 4.1;

    typedef struct {
      int unsigned start;
      realtime take_time;
      realtime apb_edge;
      int cut_columns;
      realtime fall_time;
      realtime rise_time;
      realtime keep_bound;
      int unsigned next_start;
      realtime next_take_time;
      realtime clear_bound;
      bit release_bound;
    } handshake_plan_t;

    bench_case handshake_reset_case, handshake_set_case;
    int handshake_first_zero;
    realtime handshake_keep_offset;
    int handshake_kept;
    int handshake_lost;
    real handshake_after_take;
    real handshake_after_release;
    real handshake_margin;
    real handshake_latest_kept;
    real handshake_earliest_lost;

    function automatic void handshake_fail(string check, string text);
      fail($sformatf("handshake %s: %s", check, text));
    endfunction

    // Read COMMIT back to back from the edge that takes the next frame start
    task automatic pending_measure(string where);
      commit_reads_t reads;
      realtime take_time;
      wait_frame_start(frame_starts);
      @(posedge vif.pix_clk);
      take_time = $realtime;
      commit_poll(take_time + 4 * pix_period_ns + 12 * vif.apb_period_ns, 1000, reads);
      pending_bound_check(reads, take_time, where);
    endtask

    // pending clears 2 to 4 pixel clocks plus 5 to 10 APB clocks after the frame start (section Parameter sets)
    function automatic void pending_bound_check(commit_reads_t reads, realtime take_time, string where);
      real period = vif.apb_period_ns;
      realtime earliest = take_time + 2 * pix_period_ns + 5 * period;
      realtime latest = take_time + 4 * pix_period_ns + 10 * period;
      bit late_read = 1'b0;
      int first_zero = -1;
      foreach (reads[i]) begin
        if (reads[i].data === 32'd0 && first_zero < 0) first_zero = i;
        if (reads[i].data === 32'd0 && reads[i].edge_time - SAMPLE_LEAD_NS < earliest)
          handshake_fail("pending/early", $sformatf("%s: COMMIT read zero %0.1f ns after the frame start, before 2 pixel and 5 APB clocks (%0.1f ns)",
                                                    where, reads[i].edge_time - take_time, earliest - take_time));
        if (reads[i].data !== 32'd0 && reads[i].start >= latest)
          handshake_fail("pending/late", $sformatf("%s: a read of COMMIT that started %0.1f ns after the frame start returned %0d, after 4 pixel and 10 APB clocks (%0.1f ns)",
                                                   where, reads[i].start - take_time, reads[i].data, latest - take_time));
        if (reads[i].start >= latest) late_read = 1'b1;
      end
      if (!late_read) fail($sformatf("bench: %s: no read of COMMIT started after the bound", where));
      if (first_zero > 0)
        note($sformatf("%s: COMMIT read 1 up to %0.1f ns and zero from %0.1f ns after the frame start, %0.2f and %0.2f APB clocks",
                       where, reads[first_zero - 1].edge_time - take_time, reads[first_zero].edge_time - take_time,
                       (reads[first_zero - 1].edge_time - take_time) / period,
                       (reads[first_zero].edge_time - take_time) / period));
    endfunction

    // Edges of a trial, counted from a known edge. The frame start leaves time to align the APB clock, and the
    // frame after the reset comes on the first edge that the interface allows, or with early set on the fourth
    // edge after the release.
    task automatic handshake_plan(real offset, real width, bit early, output handshake_plan_t plan);
      real period = vif.apb_period_ns;
      int lead = int'($ceil(3.0 * period / pix_period_ns)) + 4;
      int unsigned known, release_edge, next_edge;
      realtime known_time;
      @(negedge vif.pix_clk);
      known = vif.pix_cycle + 2;
      at_pixel_edge(known, 0.0);
      known_time = $realtime;
      plan.start = known + lead > next_frame_cycle ? known + lead : next_frame_cycle;
      plan.take_time = known_time + (plan.start + 1 - known) * pix_period_ns;
      plan.apb_edge = plan.take_time - HANDSHAKE_LEAD_NS;
      plan.fall_time = plan.take_time + offset;
      plan.rise_time = plan.fall_time + width;
      plan.cut_columns = int'($floor(offset / pix_period_ns)) + 1;
      if (plan.cut_columns < 1) plan.cut_columns = 1;
      plan.keep_bound = plan.fall_time + 7 * period + 4 * pix_period_ns;
      release_edge = known + int'($floor((plan.rise_time - known_time) / pix_period_ns)) + 1;
      next_edge = release_edge + 3;
      if (!early)
        while (known_time + (next_edge - known) * pix_period_ns < plan.keep_bound) next_edge++;
      else if (known_time + (next_edge - known) * pix_period_ns >= plan.keep_bound)
        fail("bench: the early frame start is not before 7 APB and 4 pixel clocks after the fall");
      plan.next_start = next_edge - 1;
      plan.next_take_time = known_time + (next_edge - known) * pix_period_ns;
      plan.clear_bound = plan.next_take_time + 10 * period + 4 * pix_period_ns;
      plan.release_bound = plan.rise_time + 13 * period + 10 * pix_period_ns > plan.clear_bound;
      if (plan.release_bound) plan.clear_bound = plan.rise_time + 13 * period + 10 * pix_period_ns;
    endtask

    // A frame start that takes the commit, and no reset until long after pending has cleared. The reads of
    // COMMIT complete at APB edges of one parity, counted from the aligned edge.
    task automatic handshake_reference(int parity, output int first_zero, output int last_one);
      real period = vif.apb_period_ns;
      handshake_plan_t plan;
      commit_reads_t reads;
      line_queue_t line = standard_lines(1, 0);
      line[0].frame_end = 1'b0;
      first_zero = 1000;
      last_one = -1000;
      commit();
      apb_clocks(3);
      pixel_clocks(4);
      handshake_plan(0.0, 0.0, 1'b0, plan);
      fork
        send_frame(case_content(handshake_reset_case, 0), line, null, plan.start);
        begin
          apb_align(plan.apb_edge);
          #(plan.apb_edge + (parity - 0.75) * period - $realtime);
          commit_poll(plan.take_time + 12 * period + 6 * pix_period_ns, 1000, reads);
        end
      join
      pending_bound_check(reads, plan.take_time, $sformatf("handshake reference, parity %0d", parity));
      foreach (reads[i]) begin
        int edge_number = int'($floor((reads[i].edge_time - plan.apb_edge) / period + 0.5));
        if (reads[i].data === 32'd0 && edge_number < first_zero) first_zero = edge_number;
        if (reads[i].data === 32'd1 && edge_number > last_one) last_one = edge_number;
      end
      if (last_one > first_zero)
        handshake_fail("clear/stays", $sformatf("in the reference, COMMIT read 1 at APB edge %0d after zero at edge %0d",
                                                last_one, first_zero));
      idle_clocks(20);
      pixel_reset_pulse(5 * pix_period_ns);
      next_frame_cycle = vif.pix_cycle + 20;
    endtask

    // One trial: a commit, the frame start that takes it, a pixel reset at the offset after that frame start's
    // edge, a read of COMMIT 3 APB clocks after the fall, the frame after the reset and a later one
    task automatic handshake_trial(real offset, real width, bit early);
      real period = vif.apb_period_ns;
      handshake_plan_t plan;
      commit_reads_t reads;
      line_queue_t cut = standard_lines(1, 0);
      expected_frame after, later;
      logic [31:0] after_status, later_status, later_commit;
      int unsigned starts = frame_starts;
      string where;
      bit must_keep, read_kept, taken_after, taken_later;
      int first_zero = -1;
      int last_one = -1;

      commit();
      apb_clocks(3);
      pixel_clocks(4);
      handshake_plan(offset, width, early, plan);
      where = $sformatf("apb_pclk %0.3f ns, reset %0.1f ns after the frame start's edge for %0.1f ns%s", period, offset,
                        width, pick(early, ", early frame start", ""));
      cut[0].frame_end = 1'b0;
      cut[0].length = plan.cut_columns;
      after = case_frame(handshake_reset_case, 0, handshake_set_case, "reset values", "committed set");
      after.name = $sformatf("handshake %s offset %0.1f", pick(early, "early/whole", "take/whole"), offset);
      later = case_frame(handshake_reset_case, 0, handshake_set_case, "reset values", "committed set");
      later.name = $sformatf("handshake later/whole offset %0.1f", offset);
      must_keep = plan.fall_time < handshake_keep_offset + plan.take_time;

      fork
        begin
          send_frame(case_content(handshake_reset_case, 0), cut, null, plan.start);
          stream_frame(handshake_reset_case, 0, after, MIN_BLANKING, plan.next_start);
          stream_frame(handshake_reset_case, 0, later);
        end
        begin
          apb_align(plan.apb_edge);
          #(plan.fall_time - $realtime);
          pixel_reset_pulse(width);
        end
        begin
          #(plan.fall_time + 3 * period - $realtime);
          commit_poll(plan.clear_bound + 2 * period, 1000, reads);
          status_settle();
          reg_read(ADDR_STATUS, after_status);
          while (frame_starts < starts + 3) @(negedge vif.pix_clk);
          @(posedge vif.pix_clk);
          #(10 * period + 4 * pix_period_ns);
          reg_read(ADDR_COMMIT, later_commit);
          status_settle();
          reg_read(ADDR_STATUS, later_status);
        end
      join
      wait_outputs();
      wait_clip(later);

      // The read that starts 3 APB clocks after the fall tells whether the commit survives the reset
      if (reads.size() == 0 || reads[0].start < plan.fall_time + 3 * period) begin
        fail($sformatf("bench: %s: no read of COMMIT started 3 APB clocks after the fall", where));
        return;
      end
      read_kept = reads[0].data === 32'd1;
      if (read_kept) begin
        handshake_kept++;
        if (!early && offset > handshake_latest_kept) handshake_latest_kept = offset;
      end else begin
        handshake_lost++;
        if (!early && offset < handshake_earliest_lost) handshake_earliest_lost = offset;
      end
      if (must_keep && !read_kept)
        handshake_fail("reset_read/pending", $sformatf("%s: COMMIT reads %0d %0.1f ns after the fall, though the reset fell more than 3 APB clocks before pending clears",
                                                       where, reads[0].data, reads[0].start - plan.fall_time));

      // The first frame start that the interface allows takes the set that the read promised
      taken_after = after.matched == 1;
      taken_later = later.matched == 1;
      if (must_keep && !early && after.matched == 0)
        handshake_fail("take/kept", $sformatf("%s: the frame after the reset took the reset values, though the reset fell more than 3 APB clocks before pending clears",
                                              where));
      if (after.matched >= 0 && (early ? taken_after && !read_kept : taken_after != read_kept))
        handshake_fail("take/frame", $sformatf("%s: COMMIT read %0d, and the frame after the reset took the %s", where,
                                               reads[0].data, after.references[after.matched].label));
      if (later.matched >= 0 && taken_later != read_kept)
        handshake_fail("later/frame", $sformatf("%s: COMMIT read %0d, and the later frame took the %s", where,
                                                reads[0].data, later.references[later.matched].label));

      // clear_status of the set acts at the frame start that takes it, and only there
      if (after_status[15:0] !== (taken_after ? 16'd0 : 16'd1))
        handshake_fail("take/count", $sformatf("%s: STATUS reads %s after the frame start after the reset, which took the %s",
                                               where, status_text(after_status), pick(taken_after, "committed set", "reset values")));
      // An early frame start may take the set, and the later one may take it again
      if (later_status[15:0] !== (taken_after ? 16'd1 : taken_later ? 16'd0 : 16'd2) &&
          !(early && taken_after && later_status[15:0] === 16'd0))
        handshake_fail("later/count", $sformatf("%s: STATUS reads %s after the later frame start (frames took the %s, then the %s)",
                                                where, status_text(later_status), pick(taken_after, "committed set", "reset values"),
                                                pick(taken_later, "committed set", "reset values")));
      if (later_commit !== 32'd0)
        handshake_fail("later/pending", $sformatf("%s: COMMIT reads 0x%08h 10 APB and 4 pixel clocks after the later frame start",
                                                  where, later_commit));

      // pending clears once, within the bound after the frame start that takes the set, and not before it
      foreach (reads[i]) begin
        if (reads[i].data === 32'd0 && first_zero < 0) begin
          first_zero = i;
          if (read_kept && (early ? !taken_after : reads[i].edge_time - SAMPLE_LEAD_NS < plan.next_take_time))
            handshake_fail(pick(early, "early/pending", "clear/early"),
                           $sformatf("%s: COMMIT reads zero %0.1f ns after the fall, before a frame start has taken the set",
                                     where, reads[i].start - plan.fall_time));
        end
        if (reads[i].data !== 32'd0) begin
          last_one = i;
          if (first_zero >= 0)
            handshake_fail("clear/stays", $sformatf("%s: COMMIT reads 1 again %0.1f ns after the fall", where,
                                                    reads[i].start - plan.fall_time));
          if (reads[i].start >= plan.clear_bound && !early)
            handshake_fail("clear/bound", $sformatf("%s: a read of COMMIT that started %0.1f ns after the frame start after the reset returned 1, later than the bound at %0.1f ns",
                                                    where, reads[i].start - plan.next_take_time,
                                                    plan.clear_bound - plan.next_take_time));
        end
      end
      if (last_one >= 0 && taken_after && !early) begin
        real after_take = (reads[last_one].edge_time - plan.next_take_time) / period;
        real after_release = (reads[last_one].edge_time - plan.rise_time) / period;
        real margin = plan.clear_bound - reads[last_one].start;
        if (!plan.release_bound && after_take > handshake_after_take) handshake_after_take = after_take;
        if (plan.release_bound && after_release > handshake_after_release) handshake_after_release = after_release;
        if (margin < handshake_margin) handshake_margin = margin;
      end
      note($sformatf("handshake: %s: COMMIT read %0d %0.1f ns after the fall; the frame after the reset took the %s, the later frame the %s; pending read 1 until %0.1f ns after the frame start after the reset%s",
                     where, reads[0].data, reads[0].start - plan.fall_time,
                     after.matched >= 0 ? after.references[after.matched].label : "neither set",
                     later.matched >= 0 ? later.references[later.matched].label : "neither set",
                     last_one >= 0 ? reads[last_one].edge_time - plan.next_take_time : 0.0,
                     pick(must_keep, ", must be kept", "")));
      next_frame_cycle = next_frame_cycle > vif.pix_cycle + 20 ? next_frame_cycle : vif.pix_cycle + 20;
    endtask

    // The sweep at one APB period, from before the take until after pending would clear. Resets fall on each
    // APB clock of the handshake, short and long in turn, and on both sides of the last offset that must keep
    // the commit.
    task automatic handshake_period(real period, real example = 0.0);
      real short_reset = 12 * pix_period_ns;
      real long_reset = 16 * period + 3.3;
      real offsets[$] = '{-0.6 * pix_period_ns, 0.4 * pix_period_ns, 2.4 * pix_period_ns};
      real widths[$];
      int first_zero[2], last_one[2], repeat_zero, repeat_one;
      int latest_one;
      param_set_t set = handshake_set_case.set;
      set.clear_status = 1'b1;
      set_apb_period(period);
      program_set(set);

      // References at both parities give the first APB edge at which COMMIT reads zero
      for (int parity = 0; parity < 2; parity++) handshake_reference(parity, first_zero[parity], last_one[parity]);
      handshake_first_zero = first_zero[0] < first_zero[1] ? first_zero[0] : first_zero[1];
      latest_one = last_one[0] > last_one[1] ? last_one[0] : last_one[1];
      if (latest_one + 1 != handshake_first_zero)
        handshake_fail("reference/repeat", $sformatf("the references disagree: COMMIT read 1 up to edges %0d and %0d, zero from %0d and %0d",
                                                     last_one[0], last_one[1], first_zero[0], first_zero[1]));
      handshake_keep_offset = (handshake_first_zero - 4) * period - HANDSHAKE_LEAD_NS - SAMPLE_LEAD_NS;
      note($sformatf("handshake: apb_pclk %0.3f ns, without a reset COMMIT reads zero from APB edge %0d after the frame start's edge, so a reset before %0.1f ns must keep the commit",
                     period, handshake_first_zero, handshake_keep_offset));

      // Offsets after the frame start's edge
      for (int k = 1; k < handshake_first_zero - 4; k++) offsets.push_back(k * period + 0.4 * pix_period_ns);
      foreach (offsets[i]) widths.push_back(i % 2 == 0 ? short_reset : long_reset);
      if (example != 0.0) begin
        offsets.push_back(example);
        widths.push_back(short_reset);
      end
      offsets.push_back(handshake_keep_offset - 0.6 * pix_period_ns);
      widths.push_back(short_reset);
      offsets.push_back(handshake_keep_offset - 0.6 * pix_period_ns);
      widths.push_back(long_reset);
      offsets.push_back(handshake_keep_offset + 0.4 * pix_period_ns);
      widths.push_back(short_reset);
      offsets.push_back(handshake_keep_offset + 1.5 * period);
      widths.push_back(long_reset);
      offsets.push_back(handshake_first_zero * period + 0.4 * pix_period_ns);
      widths.push_back(short_reset);
      handshake_latest_kept = -1.0e9;
      handshake_earliest_lost = 1.0e9;
      handshake_kept = 0;
      handshake_lost = 0;
      handshake_after_take = 0.0;
      handshake_after_release = 0.0;
      handshake_margin = 1.0e9;
      foreach (offsets[i]) handshake_trial(offsets[i], widths[i], 1'b0);
      note($sformatf("handshake: apb_pclk %0.3f ns, %0d resets kept the commit and %0d lost it. The latest that kept it fell %0.1f ns after the frame start's edge, the earliest that lost it %0.1f ns",
                     period, handshake_kept, handshake_lost, handshake_latest_kept, handshake_earliest_lost));
      note($sformatf("handshake: apb_pclk %0.3f ns, after a reset COMMIT read 1 at most %0.2f APB clocks after the frame start that took the set where that bound holds, %0.2f after the release where that bound holds, and the last read of 1 started %0.1f ns before its bound",
                     period, handshake_after_take, handshake_after_release, handshake_margin));

      // The reference again, to show that the alignment repeats the handshake
      handshake_reference(0, repeat_zero, repeat_one);
      if (repeat_zero != first_zero[0] || repeat_one != last_one[0])
        handshake_fail("reference/repeat", $sformatf("the reference gave edges %0d and %0d, then %0d and %0d", last_one[0],
                                                     first_zero[0], repeat_one, repeat_zero));
    endtask

    // A short pixel reset with a commit pending, a frame start on the fourth edge after it that takes the
    // commit, and an APB reset just before the next APB edge. That edge is the first at which the APB domain
    // samples the acknowledge and the reset's mark, while it waits to restore.
    task automatic handshake_apb_reset_after_take();
      real period = vif.apb_period_ns;
      expected_frame first, next;
      int unsigned known, start;
      realtime apb_edge, release_time, ready_time;
      logic [31:0] data;
      int lead = int'($ceil(3.0 * period / pix_period_ns)) + 4;
      note("handshake: APB reset right after a frame start that takes a commit kept through a pixel reset");
      commit();
      apb_clocks(3);
      pixel_clocks(4);
      @(negedge vif.pix_clk);
      known = vif.pix_cycle + 2 + lead > next_frame_cycle ? vif.pix_cycle + 2 + lead : next_frame_cycle;
      start = known + 6;
      first = case_frame(handshake_reset_case, 0, handshake_set_case, "reset values", "committed set");
      first.name = "handshake apb_reset/whole";
      next = case_frame(handshake_reset_case, 0, handshake_set_case, "reset values", "committed set");
      next.name = "handshake apb_reset/next_whole";
      fork
        begin
          stream_frame(handshake_reset_case, 0, first, MIN_BLANKING, start);
          stream_frame(handshake_reset_case, 0, next);
        end
        begin
          at_pixel_edge(known - lead, 0.0);
          apb_edge = $realtime + lead * pix_period_ns - 2.0;
          apb_align(apb_edge);
          #(apb_edge + 10.0 - $realtime);
          pixel_reset_pulse(3 * pix_period_ns);
          #(apb_edge + period - 20.0 - $realtime);
          apb_reset_pulse(12.0);
          release_time = $realtime;
          do @(negedge vif.apb_pclk); while (vif.apb_pready !== 1'b1 && $realtime < release_time + 40 * period);
          ready_time = $realtime - period / 2.0;
          note($sformatf("handshake: pready rose %0.1f ns (%0.2f APB clocks) after the APB reset's release", ready_time - release_time,
                         (ready_time - release_time) / period));
          if (vif.apb_pready !== 1'b1 || ready_time - release_time > 10 * period + 4 * pix_period_ns)
            handshake_fail("apb_reset/ready", $sformatf("apb_pready %b %0.1f ns after the APB reset's release, later than 10 APB and 4 pixel clocks allow",
                                                        vif.apb_pready, ready_time - release_time));
          reg_read(ADDR_COMMIT, data, 1'b0, 1'b1);
          if (data !== 32'd0) handshake_fail("apb_reset/dropped", $sformatf("COMMIT reads 0x%08h after the APB reset", data));
          reg_read(ADDR_CONTROL, data, 1'b0, 1'b1);
          if (data !== RESET_CONTROL)
            handshake_fail("apb_reset/dropped", $sformatf("CONTROL reads 0x%08h after the APB reset", data));
        end
      join
      wait_outputs();
      wait_clip(next);
      note($sformatf("handshake: the frame start on the fourth edge took the %s, the next frame the %s",
                     first.matched >= 0 ? first.references[first.matched].label : "neither set",
                     next.matched >= 0 ? next.references[next.matched].label : "neither set"));
      if (first.matched >= 0 && next.matched >= 0 && next.matched != first.matched)
        handshake_fail("apb_reset/kept", "the frame after the APB reset took another set, though the APB reset dropped the commit");
      next_frame_cycle = next_frame_cycle > vif.pix_cycle + 20 ? next_frame_cycle : vif.pix_cycle + 20;
    endtask

    task automatic handshake_sweep(bench_case reset_case, bench_case set_case);
      if (reset_case == null || set_case == null) return;
      if (reset_case.set != reset_set() || set_case.set == reset_set())
        fail($sformatf("bench: %s is not at the reset values, or %s is", reset_case.name, set_case.name));
      handshake_reset_case = reset_case;
      handshake_set_case = set_case;
      reset_both();
      handshake_period(400.0);
      handshake_trial(0.4 * pix_period_ns, 12 * pix_period_ns, 1'b1);
      handshake_trial(2 * 400.0 + 3.7, 12 * pix_period_ns, 1'b1);
      handshake_apb_reset_after_take();
      handshake_period(20.0);
      handshake_period(36.364, 7.5 * pix_period_ns);
      set_apb_period(20.0);
    endtask

    // -------------------------------------------------------------------------
    // bands: a horizontal step and a vertical ramp under a forced mask (R1)

    task automatic run_bands();
      bench_case step, ramp;
      load_case("step");
      load_case("ramp");
      step = get_case("step");
      ramp = get_case("ramp");
      if (step == null || ramp == null) return;
      if (step.set != ramp.set) fail("step and ramp cases differ in their registers");
      commit_set(step.set, "forced mask");
      stream_case(step, 0);
      stream_case(ramp, 0, 40);
      wait_outputs();
      status_expect(2, FLAGS_NONE, "two frames");
    endtask

    // -------------------------------------------------------------------------
    // mask: stripes and checkers with the mask lit (R8)

    task automatic run_mask();
      bench_case stripes;
      load_case("stripes");
      stripes = get_case("stripes");
      if (stripes == null) return;
      if (stripes.set != reset_set()) fail("stripes case is not at the reset values");
      stream_case(stripes, 0);
      stream_case(stripes, 0, 64);
      wait_outputs();
      status_expect(2, FLAGS_NONE, "two frames");
    endtask

    // -------------------------------------------------------------------------
    // random: random pixels and registers, the second frame with ragged blanking

    task automatic run_random();
      bench_case random_case;
      expected_frame frame;
      line_queue_t lines;
      load_case("random");
      random_case = get_case("random");
      if (random_case == null) return;
      commit_set(random_case.set, "random");
      stream_case(random_case, 0);
      frame = case_frame(random_case, 1);
      expect_frame(frame);
      lines = standard_lines(random_case.height, MIN_BLANKING);
      foreach (lines[i]) lines[i].blanking = MIN_BLANKING + (i * 29 + 7) % 50;
      note("frame random/1: blanking from 32 to 81 clocks, 5000 clocks after the last frame");
      send_frame(case_content(random_case, 1), lines, frame, last_pixel_cycle + 5000);
      wait_outputs();
      status_expect(2, FLAGS_NONE, "two frames");
    endtask

    // -------------------------------------------------------------------------
    // tall: a frame of 200 rows, whose height sets the upper bits of the row counts
    task automatic run_tall();
      bench_case tall;
      load_case("tall");
      tall = get_case("tall");
      if (tall == null) return;
      commit_set(tall.set, "tall");
      stream_case(tall, 0);
    endtask

    // unity: unity gains with the mask off

    task automatic run_unity();
      bench_case unity;
      load_case("unity");
      unity = get_case("unity");
      if (unity == null) return;
      commit_set(unity.set, "unity");
      stream_case(unity, 0);
      stream_case(unity, 0, 100);
      wait_outputs();
      status_expect(2, FLAGS_NONE, "two frames");
    endtask

    // -------------------------------------------------------------------------
    // clip: CLIP_COUNT on the clip cases, frames cut short, dropped frames, clear_status, both resets, a write,
    // and reads swept across the capture

    task automatic run_clip();
      string names[6] = '{"clip_none", "clip_all", "clip_red", "clip_green", "clip_blue", "clip_mixed"};
      bench_case clips[string];
      bench_case mixed, white, cut;
      framing_t framings[$];
      int frame_number = 0;
      int count;
      param_set_t set;
      expected_frame frame;
      line_queue_t lines;
      logic [31:0] data;

      foreach (names[i]) begin
        load_case(names[i]);
        clips[names[i]] = get_case(names[i]);
        if (clips[names[i]] == null) return;
        if (clips[names[i]].set != reset_set()) fail($sformatf("%s case is not at the reset values", names[i]));
      end
      load_case("clip_cut");
      cut = get_case("clip_cut");
      if (cut == null) return;
      if (cut.set != reset_set()) fail("clip_cut case is not at the reset values");
      load_framings("clip_framing", framings);
      if (framings.size() < 6) return;
      mixed = clips["clip_mixed"];
      white = clips["clip_all"];

      // Every case, its count from the model and its frame number
      note("clip: the clip cases, each frame against the model's count");
      foreach (names[i]) begin
        bench_case source = clips[names[i]];
        for (int f = 0; f < source.frames; f++) begin
          frame_number++;
          if (names[i] == "clip_mixed" && f == 1) begin
            fork
              stream_case(source, f);
              begin
                wait_frame_start(frame_starts);
                wait_cycle(frame_start_cycle + 10 * MIN_LINE_PERIOD);
                reg_expect(ADDR_CLIP_COUNT, clip_word(source.clip_counts[0], frame_number - 1),
                           "mid-frame, the last frame's pair holds while the next frame's pixels leave");
              end
            join
          end else begin
            stream_case(source, f);
          end
          if (source == mixed && f == source.frames - 1) break;
          wait_outputs();
          clip_expect(source.clip_counts[f], frame_number, 1'b0, $sformatf("after %s frame %0d", source.name, f));
        end
      end

      // A frame start in the flush is dropped with its frame, and the fields keep their values. Its lines
      // carry early frame ends, in the flush and after it, which must not mark the frame that flushes.
      note("clip: a white frame whose start falls in the flush of the last clip_mixed frame is dropped");
      count = mixed.clip_counts[2];
      lines = standard_lines(8, MIN_BLANKING);
      lines[1].frame_end_column = 200;
      lines[5].frame_end_column = 300;
      fork
        send_uniform("dropped", 4095, lines, 1'b0, last_pixel_cycle + 1500);
        begin
          wait_frames_out();
          clip_expect(count, frame_number, 1'b0, "after clip_mixed frame 2");
        end
      join
      idle_clocks(8 * MIN_LINE_PERIOD);
      status_expect(frame_number, FLAGS_FRAME, "the dropped frame is not counted");
      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame_number), "a dropped frame leaves the fields alone");
      next_frame_cycle = vif.pix_cycle + 20;

      // Frames cut short by an early in_frame_end, with a whole one between, and reads while the next frame
      // leaves: the flag holds until the next frame's last pixel
      note("clip: frames cut short by an early in_frame_end, each against the model's clip_partial");
      for (int f = 0; f < cut.frames; f++) begin
        frame_number++;
        if (f == 1 || f == 2) begin
          fork
            stream_framed(cut, f, case_frame(cut, f));
            begin
              wait_frame_start(frame_starts);
              wait_cycle(frame_start_cycle + 10 * MIN_LINE_PERIOD);
              reg_expect(ADDR_CLIP_COUNT, clip_word(cut.clip_counts[f - 1], frame_number - 1, cut.framings[f - 1].partial),
                         "mid-frame, the last frame's flag holds after the next frame's end has arrived");
            end
          join
        end else begin
          stream_framed(cut, f, case_frame(cut, f));
        end
        if (f == cut.frames - 1) break;
        wait_outputs();
        clip_expect(cut.clip_counts[f], frame_number, cut.framings[f].partial, $sformatf("after clip_cut frame %0d", f));
      end

      // A frame start in the flush of a cut-short frame: that frame keeps its flag, and the dropped frame leaves it
      note("clip: a frame start in the flush of a cut-short frame is dropped");
      count = cut.clip_counts[cut.frames - 1];
      fork
        send_uniform("dropped_after_cut", 4095, standard_lines(8, MIN_BLANKING), 1'b0, last_pixel_cycle + 600);
        begin
          wait_frames_out();
          clip_expect(count, frame_number, 1'b1, "after clip_cut frame 3");
        end
      join
      idle_clocks(8 * MIN_LINE_PERIOD);
      status_expect(frame_number, FLAGS_FRAME, "the dropped frame is not counted");
      reg_expect(ADDR_CLIP_COUNT, clip_word(count, frame_number, 1'b1), "a dropped frame leaves the flag set");
      next_frame_cycle = vif.pix_cycle + 20;

      // Height errors and early ends in frames of other heights, white and checked for framing only where the
      // height is in error; the count is the monitor's. The whole frame of H 12 has in_frame_end high in a gap
      // of in_valid, and with a pixel in the clocks after a line, neither of which counts.
      note("clip: frames of other heights, each against the model's clip_partial");
      for (int i = 0; i < 6; i++) begin
        framing_t framing = framings[i];
        string name = $sformatf("framing%0d", i);
        bit gap = !framing.partial && framing.end_row > 9;
        lines = framing_lines(framing, MIN_BLANKING);
        if (gap) begin
          lines[5].hole_first = 200;
          lines[5].hole_last = 203;
          lines[5].hole_frame_end = 1'b1;
          lines[9].length = LINE_PIXELS + 3;
          lines[9].frame_end_column = LINE_PIXELS + 1;
        end
        if (cut_short(framing.height, 1'b0)) frame = new_frame(name, framing.height);
        else frame = uniform_frame(name, framing.height, 4095);
        expect_frame(frame);
        note($sformatf("frame %s: uniform 4095, %s, H %0d%s", name, framing_text(framing), framing.height,
                       pick(gap, ", in_frame_end without in_valid at row 5 columns 200 to 203 and after the line at row 9",
                            "")));
        send_frame(uniform_content(4095), lines, frame);
        wait_outputs();
        frame_number++;
        clip_expect(clip_last_count, frame_number, framing.partial, $sformatf("after %s", name));
      end
      status_expect(frame_number, FLAGS_LINE | FLAGS_FRAME | FLAGS_HEIGHT, "frames of other heights");

      // clear_status: the three fields zero after the frame start that takes it, and that frame counted whole
      note("clip: clear_status with the flag set");
      set = reset_set();
      set.clear_status = 1'b1;
      commit_set(set, "with clear_status");
      fork
        stream_case(white, 0);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          status_expect(0, FLAGS_NONE, "the frame start that takes clear_status");
          reg_expect(ADDR_CLIP_COUNT, 32'd0, "cleared at the frame start that takes clear_status");
        end
      join
      wait_outputs();
      frame_number = 0;
      clip_expect(white.clip_counts[0], frame_number, 1'b0, "the frame that took clear_status is counted whole");
      commit_set(reset_set(), "without clear_status");
      stream_case(clips["clip_red"], 0);
      wait_outputs();
      frame_number++;
      clip_expect(clips["clip_red"].clip_counts[0], frame_number, 1'b0, "a frame after the commit without clear_status");

      // Pixel reset with the input idle and the flag set, longer than a copy's age, then a read whose access
      // starts in the first APB clock after the release
      note("clip: pixel reset alone with the flag set");
      stream_framed(cut, 0, case_frame(cut, 0));
      wait_outputs();
      frame_number++;
      clip_expect(cut.clip_counts[0], frame_number, 1'b1, "clip_cut frame 0 before the pixel reset");
      idle_clocks(100);
      clip_pixel_reset();
      next_frame_cycle = vif.pix_cycle + 20;

      // Pixel reset in mid-frame: fields to zero, the cut-off frame never captured, the next frame from zero.
      // The frame cut off is itself cut short.
      note("clip: pixel reset while a white frame cut short leaves");
      frame = case_frame(white, 0);
      lines = standard_lines(8, MIN_BLANKING);
      lines[7].frame_end = 1'b0;
      lines[7].frame_end_column = 256;
      expect_frame(frame);
      note($sformatf("frame %s: input clip_all/0, in_frame_end at row 7 column 256", frame.name));
      fork
        send_frame(case_content(white, 0), lines, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
          @(posedge vif.pix_clk);
          #2.3;
          abort_expected("pixel reset");
          pixel_reset_pulse(5.5 * pix_period_ns);
        end
      join
      if (frame.rows_done == 0 || frame.rows_done >= frame.height)
        fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
      if (!frame.early_end) fail("bench: the frame cut off by the pixel reset was not cut short");
      status_settle();
      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after the pixel reset");
      idle_clocks(MIN_FRAME_GAP);
      reg_expect(ADDR_CLIP_COUNT, 32'd0, "the frame cut off by the pixel reset is never captured");
      next_frame_cycle = vif.pix_cycle + 20;
      stream_framed(cut, 3, case_frame(cut, 3));
      wait_outputs();
      frame_number = 1;
      clip_expect(cut.clip_counts[3], frame_number, 1'b1, "the first frame after the pixel reset counts from zero");

      // A write completes with pslverr and changes nothing; address bits 1 and 0 are ignored
      note("clip: writes to CLIP_COUNT");
      data = clip_word(cut.clip_counts[3], frame_number, 1'b1);
      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF, 1'b1);
      reg_write(12'h019, 32'h0000_0000, 1'b1);
      reg_expect(ADDR_CLIP_COUNT, data, "after writes to CLIP_COUNT");
      reg_expect(12'h01B, data, "read at 0x01B");
      status_expect(1, FLAGS_FRAME, "after writes to CLIP_COUNT");

      // APB reset: zero until the first copy, then the pair with its flag, and nothing else
      note("clip: APB reset with the flag set");
      clip_apb_reset(data);

      // Reads swept across the capture, whole and cut-short frames in turn
      clip_sweep(mixed, cut, frame_number, data);
    endtask

    // clip_over_height: frames of 4092 and 4096 rows, too long for the sign-off runs
    task automatic run_clip_over_height();
      framing_t framings[$];
      int frame_number = 0;
      load_framings("clip_framing", framings);
      foreach (framings[i]) begin
        framing_t framing = framings[i];
        string name = $sformatf("framing%0d", i);
        expected_frame frame;
        if (framing.height <= MAX_ROWS - 4) continue;
        if (cut_short(framing.height, 1'b0)) frame = new_frame(name, framing.height);
        else frame = uniform_frame(name, framing.height, 4095);
        expect_frame(frame);
        note($sformatf("frame %s: uniform 4095, %s, H %0d", name, framing_text(framing), framing.height));
        send_frame(uniform_content(4095), framing_lines(framing, MIN_BLANKING), frame);
        wait_outputs();
        frame_number++;
        clip_expect(clip_last_count, frame_number, framing.partial, $sformatf("after %s", name));
      end
      if (frame_number != 2) fail($sformatf("clip_framing.cut.hex holds %0d frames over 4088 rows, not 2", frame_number));
      status_expect(2, FLAGS_HEIGHT, "a frame of 4092 rows and one of 4096");
    endtask

    // Reset the pixel domain alone for longer than a copy's age. A read that starts in the first APB clock
    // after the release completes at once and reads zero, as do later reads.
    task automatic clip_pixel_reset();
      localparam int RESET_CLOCKS = 24;
      logic [31:0] data;
      logic error;
      int waits;
      if (RESET_CLOCKS * pix_period_ns < 9 * vif.apb_period_ns + 4 * pix_period_ns)
        fail("bench: the pixel reset is shorter than the age of a copy");
      @(posedge vif.pix_clk);
      #2.0 vif.pix_rst_n = 1'b0;
      pixel_clocks(RESET_CLOCKS);
      #2.0 vif.pix_rst_n = 1'b1;
      apb_transfer(1'b0, ADDR_CLIP_COUNT, 32'd0, data, error, waits);
      if (error !== 1'b0 || waits != 0)
        fail($sformatf("the read of CLIP_COUNT after the pixel reset: pslverr %b, %0d wait states", error, waits));
      if (data !== 32'd0)
        fail($sformatf("CLIP_COUNT reads %s in the first APB clock after a pixel reset, not zero", clip_text(data)));
      reg_expect(ADDR_STATUS, 32'd0, "right after the pixel reset");
      status_settle();
      reg_expect(ADDR_CLIP_COUNT, 32'd0, "after the pixel reset");
    endtask

    // Reset the APB domain with a pair held, and read across the first copy
    task automatic clip_apb_reset(logic [31:0] pair);
      logic [31:0] data;
      logic error;
      int waits;
      int zeros = 0;
      int pairs = 0;
      realtime ready_time;
      @(posedge vif.apb_pclk);
      #3.0 vif.apb_presetn = 1'b0;
      apb_clocks(4);
      #2.0 vif.apb_presetn = 1'b1;
      apb_transfer(1'b0, ADDR_CLIP_COUNT, 32'd0, data, error, waits);
      ready_time = $realtime;
      if (error !== 1'b0) fail("the read of CLIP_COUNT across the APB reset completed with pslverr");
      if (data !== 32'd0) fail($sformatf("CLIP_COUNT reads %s as pready rises after the APB reset, not zero",
                                         clip_text(data)));
      for (int i = 0; i < 12; i++) begin
        reg_read(ADDR_CLIP_COUNT, data);
        if (data === 32'd0) begin
          zeros++;
          if (pairs != 0) fail("CLIP_COUNT reads zero again after its first copy");
        end else if (data === pair) begin
          pairs++;
        end else begin
          fail($sformatf("CLIP_COUNT reads %s after the APB reset, neither zero nor %s", clip_text(data),
                         clip_text(pair)));
        end
      end
      note($sformatf("clip: after the APB reset, %0d reads of zero, then %0d of the pair", zeros + 1, pairs));
      if (pairs == 0) fail("CLIP_COUNT never took its first copy after the APB reset");
      reg_expect(ADDR_CLIP_COUNT, pair, "after the APB reset");
    endtask

    // Many reads around each frame end. Frame starts step by one pixel clock and the first read by one APB
    // clock, so the capture meets every phase of the status copy and of the APB clock. Each read must be
    // the last frame's word or the new one, in that order. Whole clip_mixed frames and cut-short clip_cut
    // frames take turns, so that each capture changes the count, the frame number and the flag.
    task automatic clip_sweep(bench_case mixed, bench_case cut, int frame_number, logic [31:0] old_pair);
      int cut_frames[3] = '{0, 2, 3};
      localparam int STEPS = 16;
      localparam int READS = 16;
      int straddled = 0;
      int earliest_new = 1000000;
      int latest_old = -1000000;
      int late_bound = int'((9 * vif.apb_period_ns + 4 * pix_period_ns) * 10.0);
      clip_watch = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        bit whole = step % 2 == 0;
        int index = whole ? (step / 2) % 3 : cut_frames[(step / 2) % 3];
        bench_case source = whole ? mixed : cut;
        logic [31:0] new_pair;
        expected_frame frame = case_frame(source, index);
        int olds = 0;
        int news = 0;
        frame_number++;
        new_pair = clip_word(source.clip_counts[index], frame_number, whole ? 1'b0 : cut.framings[index].partial);
        if (new_pair[28] == old_pair[28] || new_pair[19:0] == old_pair[19:0])
          fail("bench: two sweep frames in a row give the same count or flag");
        fork
          if (whole) stream_frame(mixed, index, frame, MIN_BLANKING, next_frame_cycle + step);
          else stream_framed(cut, index, frame, MIN_BLANKING, next_frame_cycle + step);
          begin
            realtime end_time;
            while (!(current_frame == frame && out_row == frame.height - 1 && out_column > OUT_FIRST_COLUMN))
              @(negedge vif.pix_clk);
            end_time = $realtime + (OUT_PIXELS - 1) * pix_period_ns;
            pixel_clocks(OUT_PIXELS - 1 - 24);
            apb_clocks(step % 3);
            for (int i = 0; i < READS; i++) begin
              logic [31:0] data;
              int after;
              reg_read(ADDR_CLIP_COUNT, data);
              after = int'(($realtime - vif.apb_period_ns / 2.0 - end_time) * 10.0);
              if (data === old_pair) begin
                olds++;
                if (news != 0) fail($sformatf("sweep step %0d: CLIP_COUNT went back to %s after %s", step,
                                              clip_text(old_pair), clip_text(new_pair)));
                if (after > latest_old) latest_old = after;
                if (after > late_bound)
                  fail($sformatf("sweep step %0d: CLIP_COUNT still reads %s %0.1f ns after the frame's last pixel",
                                 step, clip_text(old_pair), after / 10.0));
              end else if (data === new_pair) begin
                news++;
                if (after < earliest_new) earliest_new = after;
              end else begin
                fail($sformatf("sweep step %0d: CLIP_COUNT reads %s, neither the last frame's %s nor the new %s",
                               step, clip_text(data), clip_text(old_pair), clip_text(new_pair)));
              end
            end
          end
        join
        wait_outputs();
        if (olds != 0 && news != 0) straddled++;
        if (news == 0) fail($sformatf("sweep step %0d: the new pair %s was never read", step, clip_text(new_pair)));
        old_pair = new_pair;
      end
      clip_watch = 1'b1;
      note($sformatf("clip: sweep of %0d frames, %0d straddled by the reads; old pair read up to %0.1f ns after the last pixel, new pair from %0.1f ns",
                     STEPS, straddled, latest_old / 10.0, earliest_new / 10.0));
      if (straddled < STEPS / 2) fail($sformatf("only %0d of %0d sweep steps read both pairs", straddled, STEPS));
    endtask

    // -------------------------------------------------------------------------
    // clip_all_mode: the white-clip mode, CONTROL[4], through its three banks and both resets

    bench_case white_mix, white_sets, white_alt;

    // Name each check of this run as part/check, so that a log can be sorted by check
    function automatic void white_fail(string check, string text);
      fail($sformatf("clip_all %s: %s", check, text));
    endfunction

    task automatic control_expect(logic [31:0] expected, string check, string what);
      logic [31:0] data;
      reg_read(ADDR_CONTROL, data);
      if (data !== expected)
        white_fail(check, $sformatf("CONTROL reads 0x%08h, expected 0x%08h (%s)", data, expected, what));
    endtask

    task automatic white_reg_expect(logic [11:0] address, logic [31:0] expected, string check, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        white_fail(check, $sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(address), data, expected,
                                    what));
    endtask

    // A white-clip frame to be counted under one setting
    function automatic expected_frame white_frame(string part, bench_case source, int index, int clip_all);
      expected_frame frame = case_frame(source, index);
      frame.name = $sformatf("clip_all %s/count %s/%0d", part, source.name, index);
      frame.clip_all = clip_all;
      return frame;
    endfunction

    task automatic white_stream(string part, bench_case source, int index, int clip_all);
      stream_frame(source, index, white_frame(part, source, index, clip_all));
    endtask

    // A frame that may take either of two whole sets, each with its own clip_all
    function automatic expected_frame either_frame(string name, bench_case sets[2], int clips[2], int active,
                                                   int fresh);
      expected_frame frame = case_frame(sets[active], 0, sets[fresh],
                                        $sformatf("old set (%s, clip_all %0d)", sets[active].name, clips[active]),
                                        $sformatf("new set (%s, clip_all %0d)", sets[fresh].name, clips[fresh]));
      frame.name = name;
      frame.references[0].clip_all = clips[active];
      frame.references[1].clip_all = clips[fresh];
      frame.clip_all = CLIP_EITHER;
      return frame;
    endfunction

    function automatic string taken_text(expected_frame frame);
      return $sformatf("the frame took the %s, CLIP_COUNT with clip_all %0d",
                       frame.matched >= 0 ? frame.references[frame.matched].label : "neither set", frame.clip_seen);
    endfunction

    // Wait until the CLIP_COUNT monitor has judged a frame
    task automatic wait_clip(expected_frame frame);
      int waited = 0;
      while (!frame.clip_done && waited < 2 * MIN_FRAME_GAP) begin
        @(negedge vif.pix_clk);
        waited++;
      end
      if (!frame.clip_done) fail($sformatf("bench: CLIP_COUNT of frame %s was never read", frame.name));
    endtask

    // Commit a CONTROL word between frames
    task automatic commit_between(logic [31:0] control);
      reg_write(ADDR_CONTROL, control);
      commit();
      apb_clocks(4);
      pixel_clocks(8);
    endtask

    // Stream a frame, and write CONTROL and commit nine lines after its start, while its rows leave
    task automatic white_commit_mid_frame(string part, bench_case source, int index, int clip_all,
                                          logic [31:0] control);
      expected_frame frame = white_frame(part, source, index, clip_all);
      fork
        stream_frame(source, index, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
          if (frame.rows_done == 0 || frame.rows_done >= frame.height)
            fail($sformatf("bench: %0d rows of %s left before the commit in mid-frame", frame.rows_done, frame.name));
          note($sformatf("clip_all_mode: CONTROL 0x%08h and a commit while row %0d of %s leaves", control,
                         frame.rows_done, frame.name));
          reg_write(ADDR_CONTROL, control);
          commit();
        end
      join
    endtask

    task automatic run_clip_all_mode();
      logic [31:0] words[$] = '{32'h0000_0010, 32'h0000_001F, 32'hFFFF_FFEF, 32'hFFFF_FFF0, 32'h0000_0000,
                                32'h0000_0014, 32'h0000_000B, 32'h0000_001B, 32'hFFFF_FF3F, 32'h0000_0020};
      param_set_t set;
      expected_frame frame;

      load_case("white_mix");
      load_case("white_sets");
      load_case("white_sets_alt", CASE_FOLDER, CASE_FOLDER, "white_sets");
      white_mix = get_case("white_mix");
      white_sets = get_case("white_sets");
      white_alt = get_case("white_sets_alt");
      if (white_mix == null || white_sets == null || white_alt == null) return;
      if (white_mix.set != reset_set() || white_sets.set != reset_set() || white_alt.set == reset_set())
        fail("bench: white_mix and white_sets are not at the reset values, or white_sets_alt is");
      for (int f = 0; f < white_mix.frames; f++)
        if (white_mix.clip_counts[f] == white_mix.white_counts[f])
          fail($sformatf("bench: white_mix frame %0d counts the same under both settings", f));

      // Staged bit at once after every write, with bits 3 to 0 as written and the unused bits zero
      note("clip_all_mode: CONTROL read back right after each write");
      control_expect(RESET_CONTROL, "readback/reset_value", "after both resets");
      foreach (words[i]) begin
        reg_write(ADDR_CONTROL, words[i]);
        control_expect(words[i] & MASK_CONTROL, "readback/after_write", $sformatf("right after writing 0x%08h", words[i]));
      end
      reg_write(12'h002, 32'h0000_0010);
      control_expect(32'h0000_0010, "readback/address_bits", "written at 0x002");

      note("clip_all_mode: writes elsewhere leave CONTROL[4], and CONTROL writes leave the other registers");
      reg_write(ADDR_FINE_BAND, 32'hFFFF_FFEF);
      reg_write(ADDR_COARSE_BAND, 32'hFFFF_FFEF);
      reg_write(ADDR_MOIRE, 32'hFFFF_FFEF);
      reg_write(ADDR_COMMIT, 32'hFFFF_FFEE);
      reg_write(ADDR_STATUS, 32'hFFFF_FFEF, 1'b1);
      reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFEF, 1'b1);
      reg_write(12'h01C, 32'hFFFF_FFEF, 1'b1);
      control_expect(32'h0000_0010, "other_registers/control_kept", "after writes with bit 4 clear elsewhere");
      reg_write(ADDR_CONTROL, 32'h0000_001F);
      white_reg_expect(ADDR_FINE_BAND, 32'h0000_FFEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
      white_reg_expect(ADDR_COARSE_BAND, 32'h0000_FFEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
      white_reg_expect(ADDR_MOIRE, 32'h0000_7FEF, "other_registers/others_kept", "after a CONTROL write of 0x1F");
      reg_write(ADDR_CONTROL, 32'h0000_0007);
      reg_write(ADDR_FINE_BAND, 32'h0000_0010);
      reg_write(ADDR_COARSE_BAND, 32'h0000_0010);
      reg_write(ADDR_MOIRE, 32'h0000_0010);
      reg_write(ADDR_COMMIT, 32'h0000_0010);
      reg_write(ADDR_STATUS, 32'h0000_0010, 1'b1);
      reg_write(12'h020, 32'h0000_0010, 1'b1);
      control_expect(32'h0000_0007, "other_registers/control_kept", "after writes with bit 4 set elsewhere");
      reg_write(ADDR_CONTROL, 32'h0000_0000);
      white_reg_expect(ADDR_FINE_BAND, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
      white_reg_expect(ADDR_COARSE_BAND, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
      white_reg_expect(ADDR_MOIRE, 32'h0000_0010, "other_registers/others_kept", "after a CONTROL write of 0");
      white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/no_commit", "writes with bit 0 clear");

      // A commit carries the staged bit of its own time, and later writes read back at once
      note("clip_all_mode: commit of clip_all 1 with no frames flowing, then CONTROL writes while it is pending");
      set = reset_set();
      set.clip_all = 1'b1;
      program_set(set);
      commit();
      reg_write(ADDR_CONTROL, RESET_CONTROL);
      control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
      commit(1'b1);
      control_expect(RESET_CONTROL, "readback_pending/at_once", "after a refused commit");
      reg_write(ADDR_CONTROL, 32'h0000_0014);
      control_expect(32'h0000_0014, "readback_pending/at_once", "right after a write while a commit is pending");
      reg_write(ADDR_CONTROL, RESET_CONTROL);
      control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
      idle_clocks(2000);
      white_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/waits", "the commit waits for a frame");
      revision_expect("pending/read", "with a commit pending");
      control_expect(RESET_CONTROL, "readback_pending/at_once", "with the commit still pending");

      // Each frame of white_mix under each setting, with commits in mid-frame
      note("clip_all_mode: white_mix frames under each setting, commits in mid-frame");
      fork
        white_commit_mid_frame("pending_commit", white_mix, 0, 1, RESET_CONTROL);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          control_expect(RESET_CONTROL, "readback_pending/after_take", "after the frame start that takes the commit");
        end
      join
      white_commit_mid_frame("commit_mid_frame", white_mix, 0, 0, 32'h0000_0014);
      white_commit_mid_frame("commit_mid_frame", white_mix, 1, 1, RESET_CONTROL);
      white_stream("commit_mid_frame", white_mix, 1, 0);
      wait_outputs();

      // clip_all and clear_status in one commit, between frames
      note("clip_all_mode: clip_all and clear_status in one commit, between frames");
      commit_between(32'h0000_001C);
      frame = white_frame("clear_status", white_mix, 2, 1);
      fork
        stream_frame(white_mix, 2, frame);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          status_settle();
          white_reg_expect(ADDR_STATUS, 32'd0, "clear_status/start_status", "after the frame start that takes the clear");
          white_reg_expect(ADDR_CLIP_COUNT, 32'd0, "clear_status/start_clip", "after the frame start that takes the clear");
        end
      join
      wait_outputs();
      wait_clip(frame);
      white_reg_expect(ADDR_CLIP_COUNT, clip_word(white_mix.white_counts[2], 0), "clear_status/capture",
                       "the frame that took the clear, counted with clip_all 1");

      clip_reset_parts();
      clip_commit_sweep();
      clip_apb_reset_sweep();
    endtask

    // Each reset alone and both together, starting with clip_all 1 active
    task automatic clip_reset_parts();
      logic [31:0] data;
      logic error;
      int waits;
      expected_frame frame;

      // APB reset in mid-frame: the staged bit returns to 0, and the frame keeps the active bit
      note("clip_all_mode: APB reset in mid-frame with clip_all 1 active and staged");
      control_expect(32'h0000_001C, "apb_reset/staged_before", "before the APB reset");
      frame = white_frame("apb_reset", white_mix, 0, 1);
      fork
        stream_frame(white_mix, 0, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 3 * MIN_LINE_PERIOD);
          reg_write(ADDR_CONTROL, RESET_CONTROL);
          control_expect(RESET_CONTROL, "readback_taken/at_once", "right after a write of 0 with 1 active");
          revision_expect("mid_frame/read", "while a frame runs");
          reg_write(ADDR_CONTROL, 32'h0000_001C);
          control_expect(32'h0000_001C, "readback_taken/at_once", "right after a write of 1 back");
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
          @(posedge vif.apb_pclk);
          #3.0 vif.apb_presetn = 1'b0;
          apb_clocks(4);
          #2.0 vif.apb_presetn = 1'b1;
          apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
          if (error !== 1'b0 || data !== RESET_CONTROL)
            white_fail("apb_reset/staged", $sformatf("the access stretched to pready reads CONTROL 0x%08h, pslverr %b",
                                                     data, error));
          control_expect(RESET_CONTROL, "apb_reset/staged", "after the APB reset");
          revision_expect("apb_reset/after", "after an APB reset in mid-frame");
        end
      join
      wait_outputs();

      // Pixel reset with the input idle: the active bit returns to 0 and the staged bit stays
      note("clip_all_mode: pixel reset with clip_all 1 active and staged");
      reg_write(ADDR_CONTROL, 32'h0000_0014);
      idle_clocks(100);
      fork
        pixel_reset_pulse(16 * pix_period_ns);
        begin
          #1.0;
          revision_expect("pixel_reset/during", "while the pixel reset is asserted");
          if (vif.pix_rst_n !== 1'b0) fail("bench: the REVISION read outlasted the pixel reset");
        end
      join
      control_expect(32'h0000_0014, "pixel_reset/staged", "after the pixel reset");
      revision_expect("pixel_reset/after", "after the pixel reset");
      white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_pixel_reset", "no commit pending");
      next_frame_cycle = vif.pix_cycle + 20;
      white_stream("pixel_reset", white_mix, 2, 0);
      wait_outputs();

      // Pixel reset with a commit of clip_all 1 pending: the hold bit stays and is taken at the next frame
      note("clip_all_mode: pixel reset with a commit of clip_all 1 pending");
      commit();
      idle_clocks(100);
      pixel_reset_pulse(6.5 * pix_period_ns);
      white_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/pending_across_reset", "the commit stays pending");
      control_expect(32'h0000_0014, "pixel_reset_pending/staged", "after the pixel reset");
      next_frame_cycle = vif.pix_cycle + 20;
      white_stream("pixel_reset_pending", white_mix, 1, 1);
      wait_outputs();

      // Both resets: the staged and the active bit return to 0
      note("clip_all_mode: both resets with clip_all 1 active and staged");
      idle_clocks(MIN_FRAME_GAP);
      reset_both();
      control_expect(RESET_CONTROL, "both_resets/staged", "after both resets");
      white_stream("both_resets", white_mix, 0, 0);
      wait_outputs();
    endtask

    // Commits that change clip_all and the rest of the set, ending from 150 ns before to 20 ns after a frame start
    task automatic clip_commit_sweep();
      real targets[5] = '{150.0, 60.0, 20.0, 5.0, -20.0};
      real bound = 3 * vif.apb_period_ns + 4 * pix_period_ns;
      bench_case sets[2];
      int clips[2] = '{0, 1};
      int active = 0;
      int taken = 0;
      sets[0] = white_sets;
      sets[1] = white_alt;
      note("clip_all_mode: commits of the other set and clip_all close to a frame start");
      foreach (targets[step]) begin
        int fresh = 1 - active;
        param_set_t set = sets[fresh].set;
        expected_frame frame;
        realtime edge_time, commit_end, lead;
        int unsigned start;
        logic [31:0] data;
        set.clip_all = 1'(clips[fresh]);
        program_set(set);
        white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/before_step", "no commit pending before the step");
        start = vif.pix_cycle + 400 > next_frame_cycle ? vif.pix_cycle + 400 : next_frame_cycle;
        frame = either_frame($sformatf("clip_all commit_sweep/whole step %0d", step), sets, clips, active, fresh);

        // Start the access so that it ends about targets[step] before the frame start's edge
        fork
          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
          begin
            at_pixel_edge(start + 1, 0.0);
            edge_time = $realtime;
          end
          begin
            at_pixel_edge(start + 1 - 40, 0.0);
            #(40 * pix_period_ns - targets[step] - 2.0 * vif.apb_period_ns);
            commit();
            commit_end = access_end;
          end
        join
        lead = edge_time - commit_end;
        wait_outputs();
        wait_clip(frame);
        note($sformatf("clip_all_mode: sweep step %0d, the commit ended %0.1f ns %s the frame start's edge, %s", step,
                       lead < 0.0 ? -lead : lead, pick(lead < 0.0, "after", "before"), taken_text(frame)));
        if (lead >= bound && frame.matched != 1)
          white_fail("commit_timing/must_take",
                     $sformatf("a commit that ended %0.1f ns before the frame start did not take effect at that frame", lead));
        if (lead < 0.0 && frame.matched != 0)
          white_fail("commit_timing/must_wait",
                     $sformatf("a commit that ended %0.1f ns after the frame start took effect at that frame", -lead));

        // A commit that its frame did not take stays pending for the next frame
        reg_read(ADDR_COMMIT, data);
        if (frame.matched == 1) begin
          taken++;
          if (data !== 32'd0) white_fail("commit_state/after_step", "COMMIT still pending after the frame that took it");
        end else begin
          if (data !== 32'd1) white_fail("commit_state/after_step", "a commit that its frame did not take is not pending");
          white_stream("commit_sweep", sets[fresh], 0, clips[fresh]);
          wait_outputs();
        end
        active = fresh;
      end
      note($sformatf("clip_all_mode: %0d of %0d commits took effect at the frame start they were close to", taken,
                     $size(targets)));
    endtask

    // APB reset across a frame start with a commit pending: the frame takes one whole set, clip_all included.
    // Every commit carries clip_all 1, so that a take of the hold bank after the reset has asserted shows it.
    task automatic clip_apb_reset_sweep();
      bench_case sets[2];
      int clips[2] = '{0, 1};
      int active = 1;
      sets[0] = white_sets;
      sets[1] = white_alt;
      for (int offset = -1; offset <= 1; offset++) begin
        int fresh = 1 - active;
        param_set_t set = sets[fresh].set;
        expected_frame frame;
        int unsigned start;
        clips[fresh] = 1;
        note($sformatf("clip_all_mode: APB reset %0d pixel clocks from a frame start, %s with clip_all %0d pending",
                       offset, sets[fresh].name, clips[fresh]));
        set.clip_all = 1'(clips[fresh]);
        program_set(set);
        commit();
        apb_clocks(20);
        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
        frame = either_frame($sformatf("clip_all apb_reset_sweep/whole offset %0d", offset), sets, clips, active, fresh);
        fork
          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
          begin
            at_pixel_edge(start + 1 + offset, 3.0);
            apb_reset_pulse(57.0);
            revision_expect("apb_reset/first_access", "in the access stretched to pready", ADDR_REVISION, 1'b1);
            wait_pready(40);
            white_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_apb_reset", "the APB reset leaves no commit pending");
            control_expect(RESET_CONTROL, "apb_reset_sweep/staged", "after the APB reset");
          end
        join
        wait_outputs();
        wait_clip(frame);
        note($sformatf("clip_all_mode: APB reset at %0d, %s", offset, taken_text(frame)));
        if (frame.matched == 1) active = fresh;
        if (offset >= 0 && frame.matched != 1)
          white_fail("commit_timing/kept_at_apb_reset",
                     $sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
      end
    endtask

    // -------------------------------------------------------------------------
    // clip_pause: CONTROL[5] through its three banks, with clip_all, and around each reset

    logic [23:0] load_schedule [MAX_SCHEDULE * SCHEDULE_WORDS + 1];

    // Checks of this part are named part/check too
    function automatic void pause_fail(string check, string text);
      fail($sformatf("clip_pause %s: %s", check, text));
    endfunction

    task automatic pause_control_expect(logic [31:0] expected, string check, string what);
      logic [31:0] data;
      reg_read(ADDR_CONTROL, data);
      if (data !== expected)
        pause_fail(check, $sformatf("CONTROL reads 0x%08h, expected 0x%08h (%s)", data, expected, what));
    endtask

    task automatic pause_reg_expect(logic [11:0] address, logic [31:0] expected, string check, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        pause_fail(check, $sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(address), data, expected,
                                    what));
    endtask

    function automatic logic [31:0] modes_word(int clip_all, int clip_pause);
      param_set_t set = reset_set();
      set.clip_all = 1'(clip_all);
      set.clip_pause = 1'(clip_pause);
      return control_word(set);
    endfunction

    // A frame to be counted under one setting of each mode
    function automatic expected_frame pause_frame(string part, bench_case source, int index, int clip_all,
                                                  int clip_pause);
      expected_frame frame = case_frame(source, index);
      frame.name = $sformatf("clip_pause %s/count %s/%0d", part, source.name, index);
      frame.clip_all = clip_all;
      frame.clip_pause = clip_pause;
      return frame;
    endfunction

    task automatic pause_stream(string part, bench_case source, int index, int clip_all, int clip_pause);
      stream_frame(source, index, pause_frame(part, source, index, clip_all, clip_pause));
    endtask

    // Stream a frame, and write CONTROL and commit nine lines after its start
    task automatic pause_commit_mid_frame(expected_frame frame, bench_case source, int index, logic [31:0] control,
                                          bit with_commit = 1'b1);
      fork
        stream_frame(source, index, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
          if (frame.rows_done == 0 || frame.rows_done >= frame.height)
            fail($sformatf("bench: %0d rows of %s left before the write in mid-frame", frame.rows_done, frame.name));
          reg_write(ADDR_CONTROL, control);
          if (with_commit) commit();
        end
      join
    endtask

    // The model's schedule, each frame checked against the bench's own count of the expected output
    task automatic load_pause_schedule(bench_case source, ref pause_step_t steps[$]);
      int entries;
      foreach (load_schedule[i]) load_schedule[i] = '1;
      $readmemh({CASE_FOLDER, "/pause_schedule.pause.hex"}, load_schedule);
      for (entries = 0; entries < MAX_SCHEDULE; entries++)
        if (load_schedule[entries * SCHEDULE_WORDS] === '1) break;
      if (entries == 0 || load_schedule[MAX_SCHEDULE * SCHEDULE_WORDS] !== '1)
        fail($sformatf("pause_schedule.pause.hex: no steps, or more than %0d", MAX_SCHEDULE));
      steps.delete();
      for (int i = 0; i < entries; i++) begin
        pause_step_t step;
        int own;
        step.frame = int'(load_schedule[i * SCHEDULE_WORDS]);
        step.clip_all = int'(load_schedule[i * SCHEDULE_WORDS + 1]);
        step.clip_pause = int'(load_schedule[i * SCHEDULE_WORDS + 2]);
        step.count = int'(load_schedule[i * SCHEDULE_WORDS + 3]);
        if (step.frame >= source.frames || step.clip_all > 1 || step.clip_pause > 1) begin
          fail($sformatf("pause_schedule.pause.hex: step %0d is malformed", i));
          continue;
        end
        own = step.clip_pause == 1 ? 0 : source.clip_count(step.frame, 1'(step.clip_all));
        if (step.count != own)
          fail($sformatf("pause_schedule step %0d: the model counts %0d, the expected output of %s/%0d gives %0d with clip_all %0d clip_pause %0d",
                         i, step.count, source.name, step.frame, own, step.clip_all, step.clip_pause));
        steps.push_back(step);
      end
      note($sformatf("loaded pause_schedule.pause.hex: %0d steps", entries));
    endtask

    task automatic run_clip_pause();
      logic [31:0] words[$] = '{32'h0000_0020, 32'h0000_003F, 32'hFFFF_FFDF, 32'hFFFF_FFE0, 32'h0000_0000,
                                32'h0000_0024, 32'h0000_0030, 32'h0000_001B, 32'hFFFF_FF7F, 32'h0000_0040};
      pause_step_t steps[$];
      logic [31:0] data, status;
      expected_frame frame;
      framing_t framing;
      line_queue_t lines;

      if (!cases.exists("white_mix")) load_case("white_mix");
      if (!cases.exists("white_sets")) load_case("white_sets");
      if (!cases.exists("white_sets_alt")) load_case("white_sets_alt", CASE_FOLDER, CASE_FOLDER, "white_sets");
      white_mix = get_case("white_mix");
      white_sets = get_case("white_sets");
      white_alt = get_case("white_sets_alt");
      if (white_mix == null || white_sets == null || white_alt == null) return;
      load_pause_schedule(white_mix, steps);

      // Staged bit at once after every write, with the unused bits zero
      note("clip_pause: CONTROL read back right after each write");
      pause_control_expect(RESET_CONTROL, "readback/reset_value", "after both resets");
      foreach (words[i]) begin
        reg_write(ADDR_CONTROL, words[i]);
        pause_control_expect(words[i] & MASK_CONTROL, "readback/after_write",
                             $sformatf("right after writing 0x%08h", words[i]));
      end
      reg_write(12'h001, 32'h0000_0020);
      pause_control_expect(32'h0000_0020, "readback/address_bits", "written at 0x001");

      note("clip_pause: writes elsewhere leave CONTROL[5], and CONTROL writes leave the other registers");
      reg_write(ADDR_CONTROL, 32'h0000_0000);
      reg_write(ADDR_FINE_BAND, 32'h0000_0020);
      reg_write(ADDR_COARSE_BAND, 32'h0000_0020);
      reg_write(ADDR_MOIRE, 32'h0000_0020);
      reg_write(ADDR_COMMIT, 32'h0000_0020);
      reg_write(ADDR_STATUS, 32'h0000_0020, 1'b1);
      reg_write(ADDR_CLIP_COUNT, 32'h0000_0020, 1'b1);
      reg_write(ADDR_REVISION, 32'h0000_0020, 1'b1);
      reg_write(12'h024, 32'h0000_0020, 1'b1);
      pause_control_expect(32'h0000_0000, "other_registers/control_kept", "after writes with bit 5 set elsewhere");
      reg_write(ADDR_CONTROL, 32'h0000_001F);
      pause_reg_expect(ADDR_FINE_BAND, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");
      pause_reg_expect(ADDR_COARSE_BAND, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");
      pause_reg_expect(ADDR_MOIRE, 32'h0000_0020, "other_registers/others_kept", "after a CONTROL write of 0x1F");

      // Bit 5 of the other registers is now clear while the staged bit is set, and set while it is clear
      reg_write(ADDR_CONTROL, 32'h0000_0020);
      reg_write(ADDR_FINE_BAND, 32'hFFFF_FFDF);
      reg_write(ADDR_COARSE_BAND, 32'hFFFF_FFDF);
      reg_write(ADDR_MOIRE, 32'hFFFF_FFDF);
      reg_write(ADDR_COMMIT, 32'hFFFF_FFDE);
      reg_write(12'h024, 32'hFFFF_FFDF, 1'b1);
      pause_control_expect(32'h0000_0020, "other_registers/control_kept", "after writes with bit 5 clear elsewhere");
      reg_write(ADDR_CONTROL, 32'h0000_003F);
      pause_reg_expect(ADDR_FINE_BAND, 32'h0000_FFDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
      pause_reg_expect(ADDR_COARSE_BAND, 32'h0000_FFDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
      pause_reg_expect(ADDR_MOIRE, 32'h0000_7FDF, "other_registers/others_kept", "after a CONTROL write of 0x3F");
      reg_write(ADDR_CONTROL, 32'h0000_0000);
      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/no_commit", "writes with bit 0 clear");
      program_set(reset_set());

      // The model's schedule: each frame's settings are written and committed in mid-frame of the frame before
      note("clip_pause: the schedule of pause and clip_all, each change committed in mid-frame");
      if (steps.size() > 0) commit_between(modes_word(steps[0].clip_all, steps[0].clip_pause));
      foreach (steps[i]) begin
        logic [31:0] next = i + 1 < steps.size() ? modes_word(steps[i + 1].clip_all, steps[i + 1].clip_pause)
                                                 : RESET_CONTROL;
        frame = pause_frame("schedule", white_mix, steps[i].frame, steps[i].clip_all, steps[i].clip_pause);
        frame.name = $sformatf("%s step %0d", frame.name, i);
        note($sformatf("clip_pause: step %0d, clip_all %0d clip_pause %0d, then CONTROL 0x%02h in mid-frame%s", i,
                       steps[i].clip_all, steps[i].clip_pause, next, pick(i + 1 < steps.size(), " with a commit", "")));
        pause_commit_mid_frame(frame, white_mix, steps[i].frame, next, i + 1 < steps.size());
        wait_outputs();
        wait_clip(frame);
        reg_read(ADDR_STATUS, status);
        pause_reg_expect(ADDR_CLIP_COUNT, clip_word(steps[i].count, int'(status[3:0])), "schedule/model_count",
                         $sformatf("the model's count of step %0d", i));
      end
      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_schedule", "every commit of the schedule taken");

      // A commit pending with no frames flowing carries its own staged bit, and later writes wait for a commit
      note("clip_pause: commit of clip_pause 1 with no frames flowing, then CONTROL writes while it is pending");
      reg_write(ADDR_CONTROL, modes_word(0, 1));
      commit();
      reg_write(ADDR_CONTROL, RESET_CONTROL);
      pause_control_expect(RESET_CONTROL, "readback_pending/at_once", "right after a write while a commit is pending");
      commit(1'b1);
      reg_write(ADDR_CONTROL, modes_word(1, 1));
      pause_control_expect(modes_word(1, 1), "readback_pending/at_once", "right after a write while a commit is pending");
      reg_write(ADDR_CONTROL, RESET_CONTROL);
      idle_clocks(1000);
      pause_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/waits", "the commit waits for a frame");
      fork
        pause_stream("pending_commit", white_mix, 0, 0, 1);
        begin
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          pause_control_expect(RESET_CONTROL, "readback_pending/after_take", "after the frame start that takes the commit");
        end
      join
      wait_outputs();
      pause_stream("staged_only", white_mix, 2, 0, 1);
      wait_outputs();

      // A paused frame cut short is captured with its flag
      note("clip_pause: a paused frame cut short by an early in_frame_end");
      framing.rows = 8;
      framing.end_row = 7;
      framing.end_column = 300;
      framing.height = 8;
      framing.partial = 1'b1;
      frame = new_frame("clip_pause cut_short/count white_mix/0", 8);
      frame.clip_pause = 1;
      expect_frame(frame);
      note($sformatf("frame %s: input white_mix/0, %s, framing only", frame.name, framing_text(framing)));
      send_frame(case_content(white_mix, 0), framing_lines(framing, MIN_BLANKING), frame);
      wait_outputs();
      wait_clip(frame);
      reg_read(ADDR_STATUS, status);
      pause_reg_expect(ADDR_CLIP_COUNT, clip_word(0, int'(status[3:0]), 1'b1), "cut_short/capture",
                       "a paused frame cut short");

      // Resume: a commit of the staged 0 counts again from the next frame
      commit_between(RESET_CONTROL);
      pause_stream("resume", white_mix, 0, 0, 0);
      wait_outputs();
      pause_reset_parts();
      pause_apb_reset_sweep();
    endtask

    // Each reset alone and both together, with clip_pause 1 active
    task automatic pause_reset_parts();
      logic [31:0] data;
      logic error;
      int waits;
      expected_frame frame;

      // APB reset in mid-frame: the staged bit returns to 0, and the active bit stays until a commit
      note("clip_pause: APB reset in mid-frame with clip_pause 1 active and staged");
      commit_between(modes_word(1, 1));
      pause_stream("apb_reset_before", white_mix, 2, 1, 1);
      wait_outputs();
      pause_control_expect(modes_word(1, 1), "apb_reset/staged_before", "before the APB reset");
      frame = pause_frame("apb_reset", white_mix, 0, 1, 1);
      fork
        stream_frame(white_mix, 0, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD);
          @(posedge vif.apb_pclk);
          #3.0 vif.apb_presetn = 1'b0;
          apb_clocks(4);
          #2.0 vif.apb_presetn = 1'b1;
          apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
          if (error !== 1'b0 || data !== RESET_CONTROL)
            pause_fail("apb_reset/staged", $sformatf("the access stretched to pready reads CONTROL 0x%08h, pslverr %b",
                                                     data, error));
          pause_control_expect(RESET_CONTROL, "apb_reset/staged", "after the APB reset");
          revision_expect("apb_reset/after", "after an APB reset with clip_pause 1 active");
        end
      join
      wait_outputs();
      pause_stream("apb_reset_held", white_mix, 2, 1, 1);
      wait_outputs();

      // Pixel reset with the input idle: the active bit returns to 0 and the staged bit stays
      note("clip_pause: pixel reset with clip_pause 1 active and staged");
      commit_between(modes_word(0, 1));
      pause_stream("pixel_reset_before", white_mix, 2, 0, 1);
      wait_outputs();
      idle_clocks(100);
      pixel_reset_pulse(16 * pix_period_ns);
      pause_control_expect(modes_word(0, 1), "pixel_reset/staged", "after the pixel reset");
      pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_pixel_reset", "no commit pending");
      next_frame_cycle = vif.pix_cycle + 20;
      pause_stream("pixel_reset", white_mix, 2, 0, 0);
      wait_outputs();

      // Pixel reset in mid-frame with clip_pause 1 active: the frame is cut off and the next one counts
      note("clip_pause: pixel reset in mid-frame with clip_pause 1 active");
      commit_between(modes_word(0, 1));
      pause_stream("pixel_reset_mid_before", white_mix, 0, 0, 1);
      wait_outputs();
      frame = pause_frame("pixel_reset_mid_cut", white_mix, 2, 0, 1);
      fork
        stream_frame(white_mix, 2, frame);
        begin
          wait_frame_start(frame_starts);
          wait_cycle(frame_start_cycle + 9 * MIN_LINE_PERIOD + 200);
          @(posedge vif.pix_clk);
          #2.3;
          abort_expected("pixel reset");
          pixel_reset_pulse(6.5 * pix_period_ns);
        end
      join
      if (frame.rows_done == 0 || frame.rows_done >= frame.height)
        fail($sformatf("%0d rows left before the pixel reset, so it did not fall in the output", frame.rows_done));
      idle_clocks(MIN_FRAME_GAP);
      next_frame_cycle = vif.pix_cycle + 20;
      pause_stream("pixel_reset_mid_frame", white_mix, 0, 0, 0);
      wait_outputs();

      // Pixel reset with a commit of clip_pause 1 pending: the hold bit stays and is taken at the next frame
      note("clip_pause: pixel reset with a commit of clip_pause 1 pending");
      commit();
      idle_clocks(100);
      pixel_reset_pulse(6.5 * pix_period_ns);
      pause_reg_expect(ADDR_COMMIT, 32'd1, "commit_state/pending_across_reset", "the commit stays pending");
      pause_control_expect(modes_word(0, 1), "pixel_reset_pending/staged", "after the pixel reset");
      next_frame_cycle = vif.pix_cycle + 20;
      pause_stream("pixel_reset_pending", white_mix, 2, 0, 1);
      wait_outputs();

      // Both resets: the staged and the active bit return to 0
      note("clip_pause: both resets with clip_pause 1 active and staged");
      idle_clocks(MIN_FRAME_GAP);
      reset_both();
      pause_control_expect(RESET_CONTROL, "both_resets/staged", "after both resets");
      pause_stream("both_resets", white_mix, 0, 0, 0);
      wait_outputs();
    endtask

    // APB reset across a frame start with a commit of clip_pause 1 pending: the frame takes one whole set, the
    // pause included, since the hold bit has no reset
    task automatic pause_apb_reset_sweep();
      bench_case sets[2];
      int clips[2] = '{0, 1};
      int pauses[2] = '{0, 0};
      int active = 0;
      sets[0] = white_sets;
      sets[1] = white_alt;
      note("clip_pause: the reset set active, then APB resets close to frame starts");
      stream_frame(white_sets, 0, pause_frame("apb_reset_sweep", white_sets, 0, 0, 0));
      wait_outputs();
      for (int offset = -1; offset <= 1; offset++) begin
        int fresh = 1 - active;
        param_set_t set = sets[fresh].set;
        expected_frame frame;
        int unsigned start;
        pauses[fresh] = 1;
        note($sformatf("clip_pause: APB reset %0d pixel clocks from a frame start, %s with clip_all %0d clip_pause 1 pending",
                       offset, sets[fresh].name, clips[fresh]));
        set.clip_all = 1'(clips[fresh]);
        set.clip_pause = 1'b1;
        program_set(set);
        commit();
        apb_clocks(20);
        start = vif.pix_cycle + 200 > next_frame_cycle ? vif.pix_cycle + 200 : next_frame_cycle;
        frame = either_frame($sformatf("clip_pause apb_reset_sweep/whole offset %0d", offset), sets, clips, active,
                             fresh);
        frame.references[0].clip_pause = pauses[active];
        frame.references[1].clip_pause = pauses[fresh];
        frame.clip_pause = CLIP_EITHER;
        fork
          stream_frame(white_sets, 0, frame, MIN_BLANKING, start);
          begin
            at_pixel_edge(start + 1 + offset, 3.0);
            apb_reset_pulse(57.0);
            wait_pready(40);
            pause_reg_expect(ADDR_COMMIT, 32'd0, "commit_state/after_apb_reset", "the APB reset leaves no commit pending");
            pause_control_expect(RESET_CONTROL, "apb_reset_sweep/staged", "after the APB reset");
          end
        join
        wait_outputs();
        wait_clip(frame);
        note($sformatf("clip_pause: APB reset at %0d, the frame took the %s, CLIP_COUNT seen as %0d", offset,
                       frame.matched >= 0 ? frame.references[frame.matched].label : "neither set", frame.clip_seen));
        if (frame.matched == 1) active = fresh;
        if (offset >= 0 && frame.matched != 1)
          pause_fail("commit_timing/kept_at_apb_reset",
                     $sformatf("an APB reset %0d clocks after the frame start's edge undid the commit it took", offset));
      end
    endtask

  endclass

endpackage

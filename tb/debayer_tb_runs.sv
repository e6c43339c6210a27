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
        default: return 5.0;
      endcase
    endfunction

    task automatic run(string name);
      run_name = name;
      note($sformatf("run %s, pix_clk %0.3f ns, apb_pclk %0.1f ns", name, pix_period_ns, APB_PERIOD_NS));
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
        "mask": run_mask();
        "random": run_random();
        "unity": run_unity();
        "tall": run_tall();
        default: fail($sformatf("no run is named %s", name));
      endcase
      wait_outputs();
      idle_clocks(MIN_FRAME_GAP);
      if (unexpected_pixels != 0) fail($sformatf("%0d output pixels came with no frame expected", unexpected_pixels));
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
      logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204, 12'h404,
                                   12'h800, 12'h814, 12'hFFC};
      logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      logic [11:0] staged[4] = '{ADDR_CONTROL, ADDR_FINE_BAND, ADDR_COARSE_BAND, ADDR_MOIRE};
      logic [31:0] masks[4] = '{MASK_CONTROL, MASK_BAND, MASK_BAND, MASK_MOIRE};
      logic [31:0] data;
      param_set_t set;
      line_queue_t lines;
      expected_frame frame;

      load_case("stripes");
      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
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

      note("registers: unmapped addresses and STATUS writes complete with pslverr and have no effect");
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, 1'b1);
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
      reg_write(ADDR_STATUS, 32'h0000_0000, 1'b1);
      reg_expect(ADDR_CONTROL, 32'h0000_0003, "after unmapped writes");
      reg_expect(ADDR_FINE_BAND, 32'h0000_2468, "after unmapped writes");
      reg_expect(ADDR_COARSE_BAND, 32'h0000_1357, "after unmapped writes");
      reg_expect(ADDR_MOIRE, 32'h0000_6ACE, "after unmapped writes");
      reg_expect(ADDR_STATUS, 32'd0, "after STATUS writes");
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
        begin
          int unsigned edge_cycle;
          wait_frame_start(frame_starts);
          @(posedge vif.pix_clk);
          edge_cycle = vif.apb_cycle;
          // The interface allows 4 pixel clocks and 8 APB clocks, within 11 APB clocks
          apb_clocks(11);
          reg_read(ADDR_COMMIT, data);
          if (data !== 32'd0) begin
            fail($sformatf("COMMIT reads 0x%08h when its read starts eleven APB clocks after the frame start", data));
            while (data !== 32'd0 && vif.apb_cycle < edge_cycle + 100) reg_read(ADDR_COMMIT, data);
            note($sformatf("registers: pending read zero %0d APB clocks after the frame start's edge",
                           vif.apb_cycle - edge_cycle));
          end
        end
      join
      wait_outputs();
      status_expect(1, FLAGS_NONE, "after one frame");
      commit();
      pixel_clocks(8);
      note("registers: the writes made while pending go with the next commit");
      stream_case(stripes, 0);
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

      load_case("stripes");
      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
      stripes = get_case("stripes");
      alternate = get_case("stripes_alternate");
      if (stripes == null || alternate == null) return;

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
    // apb_reset: the APB domain reset alone

    task automatic run_apb_reset();
      bench_case stripes, alternate;
      param_set_t other;
      logic [31:0] data;
      logic error;
      int waits;
      realtime release_time, ready_time;

      load_case("stripes");
      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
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
              ready_time = $realtime - APB_PERIOD_NS / 2.0;
            end
          join
          note($sformatf("apb_reset: the access after the release took %0d wait states, pready rose %0.1f ns after it",
                         waits, ready_time - release_time));
          if (waits < 1) fail("the access in the first clock after the APB reset was not stretched");
          if (ready_time - release_time > 8 * APB_PERIOD_NS + 4 * pix_period_ns + APB_PERIOD_NS)
            fail($sformatf("apb_pready rose %0.1f ns after the release, later than 8 APB and 4 pixel clocks allow",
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
      apb_reset_pulse(3 * APB_PERIOD_NS + 5.0);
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
      load_case("stripes_alternate", "tests/cases", "tests/cases", "stripes");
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

  endclass

endpackage

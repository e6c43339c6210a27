// Debayer engine testbench package

package debayer_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Stripe and line timing
  localparam int LINE_PIXELS = 512;
  localparam int OUT_FIRST_COLUMN = 16;
  localparam int OUT_LAST_COLUMN = 495;
  localparam int OUT_PIXELS = 480;
  localparam int MIN_BLANKING = 32;
  localparam int MIN_LINE_PERIOD = LINE_PIXELS + MIN_BLANKING;
  localparam int MIN_FRAME_GAP = 7 * MIN_LINE_PERIOD;
  localparam int LATENCY_LINES = 6;
  localparam int LATENCY_EXTRA_CLOCKS = 64;
  localparam int RESET_SETTLE_CLOCKS = 8;

  // Rising edge of pix_clk after pix_rst_n falls from which the out_* flags must be low
  localparam int FLAG_CLEAR_EDGE = 2;
  localparam int FLAG_BIT_VALID = 3;
  localparam int FLAG_BIT_START = 2;
  localparam int FLAG_BIT_LINE_END = 1;

  // Case files, read from the project root
  localparam string CASE_FOLDER = "tests/cases";
  localparam int CONFIG_WORDS = 10;
  localparam int MAX_CASE_PIXELS = 200 * LINE_PIXELS;
  localparam int MAX_CASE_OUTPUTS = 200 * OUT_PIXELS;
  localparam int MAX_CASE_FRAMES = 8;
  localparam int MAX_FRAMINGS = 16;
  localparam int FRAMING_WORDS = 5;

  // Register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_FINE_BAND = 12'h004;
  localparam logic [11:0] ADDR_COARSE_BAND = 12'h008;
  localparam logic [11:0] ADDR_MOIRE = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CLIP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_REVISION = 12'h01C;

  localparam logic [31:0] MASK_CONTROL = 32'h0000_003F;
  localparam logic [31:0] MASK_BAND = 32'h0000_FFFF;
  localparam logic [31:0] MASK_MOIRE = 32'h0000_7FFF;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0004;
  localparam logic [31:0] RESET_FINE_BAND = 32'h0000_1802;
  localparam logic [31:0] RESET_COARSE_BAND = 32'h0000_1402;
  localparam logic [31:0] RESET_MOIRE = 32'h0000_4100;
  localparam logic [31:0] RESET_REVISION = 32'h0000_0500;

  localparam int FLAG_LINE = 0;
  localparam int FLAG_FRAME = 1;
  localparam int FLAG_HEIGHT = 2;
  localparam logic [2:0] FLAGS_NONE = 3'b000;
  localparam logic [2:0] FLAGS_LINE = 3'b001;
  localparam logic [2:0] FLAGS_FRAME = 3'b010;
  localparam logic [2:0] FLAGS_HEIGHT = 3'b100;

  localparam logic [11:0] FULL_SCALE = 12'hFFF;
  localparam int CLIP_LIMIT = 20'hFFFFF;

  // Frame heights that the interface accepts
  localparam int MIN_ROWS = 8;
  localparam int MAX_ROWS = 4092;

  // One parameter set as the registers hold it
  typedef struct packed {
    logic [1:0]  bayer_order;
    logic        mask_enable;
    logic        clear_status;
    logic        clip_all;
    logic        clip_pause;
    logic [7:0]  core0;
    logic [7:0]  gain0;
    logic [7:0]  core1;
    logic [7:0]  gain1;
    logic [11:0] moire_threshold;
    logic [2:0]  moire_shift;
  } param_set_t;

  function automatic param_set_t reset_set();
    param_set_t set;
    set.bayer_order = 2'd0;
    set.mask_enable = 1'b1;
    set.clear_status = 1'b0;
    set.clip_all = 1'b0;
    set.clip_pause = 1'b0;
    set.core0 = 8'd2;
    set.gain0 = 8'd24;
    set.core1 = 8'd2;
    set.gain1 = 8'd20;
    set.moire_threshold = 12'd256;
    set.moire_shift = 3'd4;
    return set;
  endfunction

  function automatic logic [31:0] control_word(param_set_t set);
    return {26'd0, set.clip_pause, set.clip_all, set.clear_status, set.mask_enable, set.bayer_order};
  endfunction

  function automatic logic [31:0] fine_word(param_set_t set);
    return {16'd0, set.gain0, set.core0};
  endfunction

  function automatic logic [31:0] coarse_word(param_set_t set);
    return {16'd0, set.gain1, set.core1};
  endfunction

  function automatic logic [31:0] moire_word(param_set_t set);
    return {17'd0, set.moire_shift, set.moire_threshold};
  endfunction

  function automatic logic [31:0] status_word(int count, logic [2:0] flags);
    return {13'd0, flags, 16'(count)};
  endfunction

  function automatic string set_text(param_set_t set);
    return $sformatf("order %0d mask %0d clear %0d clip_all %0d clip_pause %0d core0 %0d gain0 %0d core1 %0d gain1 %0d threshold %0d shift %0d",
                     set.bayer_order, set.mask_enable, set.clear_status, set.clip_all, set.clip_pause, set.core0,
                     set.gain0, set.core1, set.gain1, $signed(set.moire_threshold), set.moire_shift);
  endfunction

  // A conditional on strings, which some simulators pad to the longer literal
  function automatic string pick(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic string status_text(logic [31:0] word);
    return $sformatf("count %0d line %0d frame %0d height %0d%s", word[15:0], word[16], word[17], word[18],
                     pick(word[31:19] != 0, $sformatf(" upper 0x%0h", word[31:19]), ""));
  endfunction

  function automatic logic [31:0] clip_word(int count, int frame, bit partial = 1'b0);
    return {3'd0, partial, 4'(frame), 4'd0, 20'(count)};
  endfunction

  function automatic string clip_text(logic [31:0] word);
    return $sformatf("count %0d frame %0d partial %0d%s", word[19:0], word[27:24], word[28],
                     pick(word[31:29] != 0 || word[23:20] != 0, $sformatf(" unused bits 0x%08h", word & 32'hE0F0_0000),
                          ""));
  endfunction

  // A frame is cut short by an in_frame_end off a line's last pixel, or by a height outside the rule
  function automatic bit cut_short(int height, bit early_end);
    return early_end || height % 4 != 0 || height < MIN_ROWS || height > MAX_ROWS;
  endfunction

  // A pixel clips when any of its colours is at full scale
  function automatic bit clipped(logic [35:0] rgb);
    return rgb[35:24] === FULL_SCALE || rgb[23:12] === FULL_SCALE || rgb[11:0] === FULL_SCALE;
  endfunction

  // In the white-clip mode only a pixel with all three colours at full scale counts
  function automatic bit clipped_all(logic [35:0] rgb);
    return rgb[35:24] === FULL_SCALE && rgb[23:12] === FULL_SCALE && rgb[11:0] === FULL_SCALE;
  endfunction

  function automatic bit clipped_as(logic [35:0] rgb, bit clip_all);
    return clip_all ? clipped_all(rgb) : clipped(rgb);
  endfunction

  // How a frame is sent: lines, and the row and column of its first in_frame_end, with the model's height and flag
  typedef struct {
    int rows;
    int end_row;
    int end_column;
    int height;
    bit partial;
  } framing_t;

  // A frame of the clip pause schedule: the source frame, both modes and the model's count
  localparam int SCHEDULE_WORDS = 4;
  localparam int MAX_SCHEDULE = 16;

  typedef struct {
    int frame;
    int clip_all;
    int clip_pause;
    int count;
  } pause_step_t;

  // Bayer layout: 0 red, 1 green, 2 blue
  function automatic int site_colour(int order, int row, int column);
    int site = (row % 2) * 2 + (column % 2);
    case (order)
      0: return site == 0 ? 0 : site == 3 ? 2 : 1;
      1: return site == 1 ? 0 : site == 2 ? 2 : 1;
      2: return site == 2 ? 0 : site == 1 ? 2 : 1;
      default: return site == 3 ? 0 : site == 0 ? 2 : 1;
    endcase
  endfunction

  function automatic logic [11:0] flat_sample(int order, int row, int column, int red, int green, int blue);
    int colour = site_colour(order, row, column);
    return 12'(colour == 0 ? red : colour == 2 ? blue : green);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // Flat colour through Y, Cb, Cr and back; the detail bands of a flat field are zero
  function automatic logic [35:0] flat_output(int red, int green, int blue);
    int luma, cb, cr, out_red, out_green, out_blue;
    luma = (54 * red + 183 * green + 19 * blue + 128) >>> 8;
    cb = clamp((138 * (blue - luma) + 512) >>> 10, -512, 511);
    cr = clamp((163 * (red - luma) + 512) >>> 10, -512, 511);
    out_red = clamp(luma + ((1613 * cr + 128) >>> 8), 0, 4095);
    out_green = clamp(luma - ((479 * cr + 192 * cb + 128) >>> 8), 0, 4095);
    out_blue = clamp(luma + ((1900 * cb + 128) >>> 8), 0, 4095);
    return {12'(out_red), 12'(out_green), 12'(out_blue)};
  endfunction

  function automatic string rgb_text(logic [35:0] rgb);
    return $sformatf("(%0d %0d %0d)", rgb[35:24], rgb[23:12], rgb[11:0]);
  endfunction

  // A test case from the reference model
  class bench_case;
    string name;
    int height;
    int frames;
    param_set_t set;
    logic [11:0] pixels[];
    logic [35:0] expected[];
    int clip_counts[];
    int white_counts[];
    framing_t framings[];

    function automatic logic [11:0] pixel(int frame, int row, int column);
      return pixels[(frame * height + row) * LINE_PIXELS + column];
    endfunction

    function automatic logic [35:0] output_pixel(int frame, int row, int column);
      return expected[(frame * height + row) * OUT_PIXELS + column - OUT_FIRST_COLUMN];
    endfunction

    // Clipped pixels of a frame's expected output
    function automatic int clip_count(int frame, bit clip_all = 1'b0);
      int count = 0;
      for (int i = frame * height * OUT_PIXELS; i < (frame + 1) * height * OUT_PIXELS; i++)
        if (clipped_as(expected[i], clip_all)) count++;
      return count > CLIP_LIMIT ? CLIP_LIMIT : count;
    endfunction
  endclass

  // Input content of a frame
  typedef enum {CONTENT_CASE, CONTENT_UNIFORM, CONTENT_FLAT} content_kind_t;

  typedef struct {
    content_kind_t kind;
    bench_case source;
    int frame;
    int value;
    int order;
  } content_t;

  // One reference for the output of a frame
  typedef enum {REFERENCE_CASE, REFERENCE_CONSTANT} reference_kind_t;

  // A reference's clip_all is CLIP_AS_FRAME unless the reference stands for a set of its own
  localparam int CLIP_EITHER = -1;
  localparam int CLIP_AS_FRAME = -2;

  // A paused frame's CLIP_COUNT is seen as this setting
  localparam int CLIP_PAUSED = 2;

  typedef struct {
    reference_kind_t kind;
    string label;
    bench_case source;
    int frame;
    logic [35:0] constant;
    int clip_all;
    int clip_pause;
  } reference_t;

  // What a frame must give at the output, and what it gave
  class expected_frame;
    string name;
    int height;
    bit any_reference;
    reference_t references[$];
    int unsigned row_start[$];
    int unsigned output_row_start[$];
    int mismatches[];
    string first_mismatch[];
    int latency_max[];
    int rows_done;
    int matched;
    bit finished;
    bit aborted;
    bit input_ended;
    bit early_end;
    int clip_all;
    int clip_pause;
    int clip_seen;
    bit clip_done;

    function new(string name, int height);
      this.name = name;
      this.height = height;
      any_reference = 1'b0;
      rows_done = 0;
      matched = -1;
      finished = 1'b0;
      aborted = 1'b0;
      input_ended = 1'b0;
      early_end = 1'b0;
      clip_all = CLIP_AS_FRAME;
      clip_pause = 0;
      clip_seen = CLIP_EITHER;
      clip_done = 1'b0;
    endfunction

    // The setting that the frame must be counted under: that of the reference it matched, else its own
    function automatic int clip_setting();
      if (matched >= 0 && references[matched].clip_all != CLIP_AS_FRAME) return references[matched].clip_all;
      return clip_all;
    endfunction

    function automatic int pause_setting();
      if (matched >= 0 && references[matched].clip_pause != CLIP_AS_FRAME) return references[matched].clip_pause;
      return clip_pause;
    endfunction

    function automatic bit partial();
      return cut_short(height, early_end);
    endfunction

    function automatic void add(reference_t entry);
      references.push_back(entry);
    endfunction

    function automatic logic [35:0] reference_pixel(int index, int row, int column);
      reference_t entry = references[index];
      if (entry.kind == REFERENCE_CONSTANT) return entry.constant;
      return entry.source.output_pixel(entry.frame, row, column);
    endfunction

    // Longest interval between the first pixels of consecutive input lines
    function automatic int line_period();
      int period = MIN_LINE_PERIOD;
      for (int row = 1; row < row_start.size(); row++)
        if (int'(row_start[row] - row_start[row - 1]) > period) period = int'(row_start[row] - row_start[row - 1]);
      return period;
    endfunction
  endclass

  function automatic reference_t case_reference(bench_case source, int frame);
    reference_t entry;
    entry.kind = REFERENCE_CASE;
    entry.label = $sformatf("%s frame %0d", source.name, frame);
    entry.source = source;
    entry.frame = frame;
    entry.constant = '0;
    entry.clip_all = CLIP_AS_FRAME;
    entry.clip_pause = CLIP_AS_FRAME;
    return entry;
  endfunction

  function automatic reference_t constant_reference(string label, logic [35:0] value);
    reference_t entry;
    entry.kind = REFERENCE_CONSTANT;
    entry.label = label;
    entry.source = null;
    entry.frame = 0;
    entry.constant = value;
    entry.clip_all = CLIP_AS_FRAME;
    entry.clip_pause = CLIP_AS_FRAME;
    return entry;
  endfunction

  // A frame's clipped-pixel count as the monitor saw it leave
  typedef struct {
    int count;
    int count_all;
    bit partial;
    int unsigned cycle;
    realtime time_ns;
    int pixel_resets;
    int apb_resets;
    int unsigned frame_starts;
  } clip_capture_t;

  // A read of COMMIT: when its setup phase started, the edge that completed it, and what it returned
  typedef struct {
    realtime start;
    realtime edge_time;
    logic [31:0] data;
  } commit_read_t;

  typedef commit_read_t commit_reads_t[$];

  // One input line, as the bench drives it
  typedef struct {
    int length;
    int blanking;
    int start_column;
    int end_column;
    int extra_end_column;
    bit frame_end;
    int frame_end_column;
    int hole_first;
    int hole_last;
    bit hole_frame_end;
  } line_t;

  typedef line_t line_queue_t[$];

  function automatic line_t plain_line(int blanking);
    line_t line;
    line.length = LINE_PIXELS;
    line.blanking = blanking;
    line.start_column = -1;
    line.end_column = LINE_PIXELS - 1;
    line.extra_end_column = -1;
    line.frame_end = 1'b0;
    line.frame_end_column = -1;
    line.hole_first = -1;
    line.hole_last = -1;
    line.hole_frame_end = 1'b0;
    return line;
  endfunction

  // Lines of a frame: frame start on the first pixel, frame end on the last
  function automatic line_queue_t standard_lines(int height, int blanking);
    line_queue_t lines;
    for (int row = 0; row < height; row++) lines.push_back(plain_line(blanking));
    lines[0].start_column = 0;
    lines[height - 1].frame_end = 1'b1;
    return lines;
  endfunction

  function automatic line_queue_t framing_lines(framing_t framing, int blanking);
    line_queue_t lines = standard_lines(framing.rows, blanking);
    lines[framing.rows - 1].frame_end = 1'b0;
    if (framing.end_column == LINE_PIXELS - 1) lines[framing.end_row].frame_end = 1'b1;
    else lines[framing.end_row].frame_end_column = framing.end_column;
    return lines;
  endfunction

  function automatic string framing_text(framing_t framing);
    return $sformatf("%0d lines, in_frame_end at row %0d column %0d", framing.rows, framing.end_row,
                     framing.end_column);
  endfunction

  // Results of the run
  localparam int MAX_MESSAGES = 40;
  int failures = 0;
  string messages[$];
  string run_name = "";
  bit run_complete = 1'b0;

  function automatic string stamp();
    return $sformatf("[%11.1f ns]", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%s %s", stamp(), text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (messages.size() < MAX_MESSAGES) messages.push_back($sformatf("%s %s", stamp(), text));
    $display("%s MISS %s", stamp(), text);
  endfunction

  // End the run: BENCH PASS only when every check ran and passed
  task automatic finish_run();
    string first = "run not complete";
    if (failures == 0 && run_complete) begin
      $display("%s run %s: every check passed", stamp(), run_name);
      $display("BENCH PASS");
    end else begin
      if (messages.size() > 0) first = messages[0];
      $display("%s run %s: %0d checks failed%s", stamp(), run_name, failures, pick(run_complete, "", ", run not complete"));
      $display("BENCH FAIL %s: %s", run_name, first);
      foreach (messages[i]) $error("%s", messages[i]);
    end
    $finish;
  endtask

endpackage

// Status copy at a skewed pixel reset

`timescale 1ns / 1ps

module status_reset_skew_tb;

  localparam real PIX_HALF_PERIOD_NS = 6.0605;
  localparam real APB_HALF_PERIOD_NS = 10.0;
  localparam real SKEW_NS = 1.0;
  localparam int GROUPS = 3;
  localparam int ROWS = 10;
  localparam int LINE_PIXELS = 512;
  localparam int BLANK_CLOCKS = 32;
  localparam int RESET_CLOCKS = 24;
  localparam int FRAME_TIMEOUT_CLOCKS = 20000;
  localparam int COPY_TIMEOUT_CLOCKS = 200;

`ifdef CLIP_PARTIAL
  localparam int HOLD_BITS = 44;
`else
  localparam int HOLD_BITS = 43;
`endif

  logic pix_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic        in_valid = 1'b0;
  logic [11:0] in_pixel = 12'd0;
  logic        in_frame_start = 1'b0;
  logic        in_line_end = 1'b0;
  logic        in_frame_end = 1'b0;

  wire        out_valid;
  wire [11:0] out_red;
  wire [11:0] out_green;
  wire [11:0] out_blue;
  wire        out_frame_start;
  wire        out_line_end;
  wire        out_frame_end;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [3:0]  scan_out;

  debayer_engine dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .in_valid        (in_valid),
    .in_pixel        (in_pixel),
    .in_frame_start  (in_frame_start),
    .in_line_end     (in_line_end),
    .in_frame_end    (in_frame_end),
    .out_valid       (out_valid),
    .out_red         (out_red),
    .out_green       (out_green),
    .out_blue        (out_blue),
    .out_frame_start (out_frame_start),
    .out_line_end    (out_line_end),
    .out_frame_end   (out_frame_end),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #(PIX_HALF_PERIOD_NS) pix_clk = ~pix_clk;

  initial begin
    #3.7;
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_PERIOD_NS) apb_pclk = 1'b0;
      #(APB_HALF_PERIOD_NS);
    end
  end

  // Status as the pixel side holds it and as a read returns it
  wire [HOLD_BITS-1:0] hold = dut.u_register_file.status_hold[HOLD_BITS-1:0];
`ifdef CLIP_PARTIAL
  wire [HOLD_BITS-1:0] copy = {dut.u_register_file.clip_partial_copy, dut.u_register_file.status_copy};
`else
  wire [HOLD_BITS-1:0] copy = dut.u_register_file.status_copy;
`endif
  wire load_next = dut.u_register_file.status_request_seen != dut.u_register_file.status_ack;

  logic [HOLD_BITS-1:0] snapshot;
  logic                 watching = 1'b0;
  logic                 zero_seen;
  int                   mixes = 0;
  int                   scenario_mixes;
  int                   faults = 0;

  function automatic string fields(logic [HOLD_BITS-1:0] value);
    logic [31:0] clip_word;
    clip_word = {4'd0, 3'd0, (HOLD_BITS > 43) ? value[HOLD_BITS-1] : 1'b0, value[42:39], 4'd0, value[38:19]};
    return $sformatf("STATUS 0x%08h, CLIP_COUNT 0x%08h", {13'd0, value[18:0]}, clip_word);
  endfunction

  // Every value held or copied must be the old snapshot or zero
  task automatic judge(string where, logic [HOLD_BITS-1:0] value);
    if (value !== snapshot && value !== '0) begin
      if (scenario_mixes == 0) begin
        $display("status_reset_skew_tb: %0.3f ns: mixed %s: %s, was %s", $realtime, where, fields(value),
                 fields(snapshot));
      end
      scenario_mixes++;
      mixes++;
    end
    if (value === '0) zero_seen = 1'b1;
  endtask

  always @(negedge pix_clk) if (watching) judge("holding register", hold);
  always @(negedge apb_pclk) if (watching) judge("copy", copy);

  // Drive one frame of full-scale pixels, with a height that sets height_error and cuts the frame short
  task automatic send_frame();
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < LINE_PIXELS; column++) begin
        @(negedge pix_clk);
        in_valid = 1'b1;
        in_pixel = 12'hfff;
        in_frame_start = row == 0 && column == 0;
        in_line_end = column == LINE_PIXELS - 1;
        in_frame_end = row == ROWS - 1 && column == LINE_PIXELS - 1;
      end
      @(negedge pix_clk);
      in_valid = 1'b0;
      in_frame_start = 1'b0;
      in_line_end = 1'b0;
      in_frame_end = 1'b0;
      repeat (BLANK_CLOCKS - 1) @(negedge pix_clk);
    end
  endtask

  task automatic fault(string text);
    $display("status_reset_skew_tb: FAIL: %s", text);
    faults++;
  endtask

  // Bring the status to known, nonzero values: run a frame and wait for its capture to be copied
  task automatic fill_status();
    int clocks = 0;
    send_frame();
    while (!(out_valid && out_frame_end) && clocks < FRAME_TIMEOUT_CLOCKS) begin
      @(posedge pix_clk);
      clocks++;
    end
    if (clocks >= FRAME_TIMEOUT_CLOCKS) fault("no out_frame_end after the frame");
    repeat (COPY_TIMEOUT_CLOCKS) @(posedge pix_clk);
    snapshot = copy;
    if (snapshot[15:0] == 0 || snapshot[18] !== 1'b1 || snapshot[38:19] == 0 || snapshot[42:39] == 0
        || $isunknown(snapshot) || hold !== snapshot) begin
      fault($sformatf("status before the reset is not whole and nonzero in every field: copy %s, hold %s",
                      fields(snapshot), fields(hold)));
    end
  endtask

  // Each counter group's reset net, held released until its own arrival time
  task automatic hold_group(int group);
    case (group)
      0: force dut.u_frame_control.rst_n = 1'b1;
      1: force dut.u_clip_counter.rst_n = 1'b1;
      2: force dut.u_register_file.pix_rst_n = 1'b1;
    endcase
  endtask

  task automatic release_group(int group);
    case (group)
      0: release dut.u_frame_control.rst_n;
      1: release dut.u_clip_counter.rst_n;
      2: release dut.u_register_file.pix_rst_n;
    endcase
  endtask

  function automatic string group_name(int group);
    case (group)
      0: return "frame control";
      1: return "clip counter";
      2: return "register file";
    endcase
    return "?";
  endfunction

  // Assert the pixel reset SKEW_NS before a holding register load, and let the groups of late_groups
  // see it SKEW_NS after that edge
  task automatic skewed_reset(int late_groups);
    logic ack_before;
    string late = "";
    int clocks = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (late_groups[group]) late = {late, (late == "") ? "" : ", ", group_name(group)};
    end
    if (late == "") late = "none";
    scenario_mixes = 0;
    zero_seen = 1'b0;
    for (int group = 0; group < GROUPS; group++) hold_group(group);

    // Find a clock that loads the holding register
    @(negedge pix_clk);
    while (!load_next && clocks < COPY_TIMEOUT_CLOCKS) begin
      @(negedge pix_clk);
      clocks++;
    end
    if (!load_next) fault("no holding register load to aim at");
    ack_before = dut.u_register_file.status_ack;
    watching = 1'b1;

    // Reach the early nets before the edge and the late ones after it
    #(PIX_HALF_PERIOD_NS - SKEW_NS);
    pix_rst_n = 1'b0;
    for (int group = 0; group < GROUPS; group++) if (!late_groups[group]) release_group(group);
    #(2.0 * SKEW_NS);
    for (int group = 0; group < GROUPS; group++) if (late_groups[group]) release_group(group);
    if (dut.u_register_file.status_ack === ack_before) fault("the holding register did not load on the aimed edge");

    // Hold the reset, release it, and watch the copies that follow
    repeat (RESET_CLOCKS) @(posedge pix_clk);
    #2.3 pix_rst_n = 1'b1;
    repeat (COPY_TIMEOUT_CLOCKS) @(posedge pix_clk);
    watching = 1'b0;
    if (!zero_seen) fault($sformatf("late %s: no zero copy after the reset", late));
    if (copy !== '0) fault($sformatf("late %s: read after the reset is %s, not zero", late, fields(copy)));
    $display("status_reset_skew_tb: late nets %s: %0d mixed values", late, scenario_mixes);
    repeat (8) @(posedge pix_clk);
  endtask

  initial begin
    repeat (4) @(posedge pix_clk);
    #1.1 apb_presetn = 1'b1;
    #2.2 pix_rst_n = 1'b1;
    repeat (8) @(posedge pix_clk);
    $display("status_reset_skew_tb: %0d groups of reset nets, skew %0.1f ns either side of the load edge", GROUPS,
             SKEW_NS);

    // Every split of the groups into early and late nets
    for (int late_groups = 0; late_groups < (1 << GROUPS); late_groups++) begin
      fill_status();
      skewed_reset(late_groups);
    end

    if (faults != 0) begin
      $display("status_reset_skew_tb: FAIL, %0d harness faults, %0d mixed values", faults, mixes);
    end else if (mixes != 0) begin
      $display("status_reset_skew_tb: FAIL, %0d mixed values of STATUS and CLIP_COUNT", mixes);
    end else begin
      $display("status_reset_skew_tb: PASS, every held and copied value old or zero in %0d splits", 1 << GROUPS);
    end
    $finish;
  end

endmodule

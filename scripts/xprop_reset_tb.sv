// Reset X-propagation testbench

`timescale 1ns / 1ps

// Synthesis flattens the register file, keeping its flop names as escaped names
`ifdef XPROP_NETLIST
`define ACTIVE_CLIP_ALL dut.\u_register_file.clip_all
`else
`define ACTIVE_CLIP_ALL dut.u_register_file.clip_all
`endif

// From revision 4.0 the three clip_pause registers are in the register file under their own names
`ifdef BASE_CLIP_PAUSE
`ifdef XPROP_NETLIST
`define ACTIVE_CLIP_PAUSE dut.\u_register_file.clip_pause
`define STAGED_CLIP_PAUSE dut.\u_register_file.staged_clip_pause
`define HOLD_CLIP_PAUSE dut.\u_register_file.hold_clip_pause
`else
`define ACTIVE_CLIP_PAUSE dut.u_register_file.clip_pause
`define STAGED_CLIP_PAUSE dut.u_register_file.staged_clip_pause
`define HOLD_CLIP_PAUSE dut.u_register_file.hold_clip_pause
`endif
`endif

// The check script gives the revision that the design reads, and on revision 3.1 and later the
// active clip_pause bit: a register of the RTL, or the spare flop that a metal fix made it from.
// From revision 4.0 it also gives the staged and hold bits.
`ifndef EXPECTED_REVISION
`define EXPECTED_REVISION 32'hxxxxxxxx
`define NO_EXPECTED_REVISION
`endif

module xprop_reset_tb;

  localparam real PIX_HALF_PERIOD_NS = 6.0605;
  localparam real APB_HALF_PERIOD_NS = 10.0;
  localparam real APB_FIRST_EDGE_NS = 7.3;
  localparam int RESET_CLOCKS = 8;
  localparam int SETTLE_CLOCKS = 8;
  localparam int CHECK_CLOCKS = 64;
  localparam int ALONE_RESET_CLOCKS = 6;
  localparam int READY_TIMEOUT_CLOCKS = 64;
  localparam int LINE_PIXELS = 512;
  localparam int COMMIT_LEAD_CLOCKS = 6;
  localparam int TAKE_TIMEOUT_READS = 16;
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CLIP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_REVISION = 12'h01C;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0004;
  localparam logic [31:0] CONTROL_PAUSE = CONTROL_RESET | 32'h0000_0020;
  localparam logic [31:0] REVISION_WORD = `EXPECTED_REVISION;

  logic pix_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic checking = 1'b0;
  int unknown_samples = 0;
  int samples = 0;
  int reads = 0;
  int unknown_reads = 0;
  int wrong_reads = 0;
  int active_looks = 0;
  int unknown_active = 0;
  int pause_looks = 0;
  int pause_set_looks = 0;
  int unknown_pause = 0;
  int wrong_pause = 0;
  int copy_looks = 0;
  int unknown_copies = 0;
  int wrong_copies = 0;
  int hold_loaded = 0;
  bit staged_restored = 1'b0;
  int flag_looks = 0;
  int unknown_flags = 0;
  int wrong_flags = 0;
  int writes = 0;
  int failed_writes = 0;
  int takes = 0;
  int missed_takes = 0;
  logic [31:0] control_expected = CONTROL_RESET;
  logic pause_expected = 1'b0;
  logic [31:0] last_read;

  // APB master, driven at the falling edge
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;

  // Pixel input, driven at the falling edge
  logic in_valid = 1'b0;
  logic in_frame_start = 1'b0;
  logic in_line_end = 1'b0;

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

  // Functional mode with every input known
  debayer_engine dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .in_valid        (in_valid),
    .in_pixel        (12'd0),
    .in_frame_start  (in_frame_start),
    .in_line_end     (in_line_end),
    .in_frame_end    (1'b0),
    .out_valid       (out_valid),
    .out_red         (out_red),
    .out_green       (out_green),
    .out_blue        (out_blue),
    .out_frame_start (out_frame_start),
    .out_line_end    (out_line_end),
    .out_frame_end   (out_frame_end),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Asynchronous clocks at their functional periods
  always #(PIX_HALF_PERIOD_NS) pix_clk = ~pix_clk;

  initial begin
    #(APB_FIRST_EDGE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_PERIOD_NS) apb_pclk = 1'b0;
      #(APB_HALF_PERIOD_NS);
    end
  end

  // Count unknown samples of each output
  int unknown_count [string];
  real first_unknown [string];

  task automatic sample(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("xprop_reset_tb: %0.1f ns: %s is %0b", $realtime, name, value);
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge pix_clk) begin
    if (checking) begin
      sample("out_valid", {31'd0, out_valid});
      sample("out_frame_start", {31'd0, out_frame_start});
      sample("out_line_end", {31'd0, out_line_end});
      sample("out_frame_end", {31'd0, out_frame_end});
      sample("scan_out", {28'd0, scan_out});
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      sample("apb_pready", {31'd0, apb_pready});
      sample("apb_pslverr", {31'd0, apb_pslverr});
      sample("apb_prdata", apb_prdata);
    end
  end

  // Read a register and require every bit of the response known. The access starts at the next falling
  // edge, so one called as a reset ends has its setup phase in the first clock after it.
  task automatic apb_read(logic [11:0] address, string when);
    int waits = 0;
    logic [31:0] data;
    logic error;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (apb_pready !== 1'b0 || waits > READY_TIMEOUT_CLOCKS) break;
    end
    data = apb_prdata;
    error = apb_pslverr;
    last_read = data;
    reads++;
    if (apb_pready === 1'b1 && apb_presetn === 1'b1) staged_restored = 1'b1;
    if (apb_pready !== 1'b1 || $isunknown(data) || $isunknown(error)) begin
      unknown_reads++;
      $display("xprop_reset_tb: %0.1f ns: FAIL read of 0x%03h %s: pready %b after %0d waits, prdata %b, pslverr %b",
               $realtime, address, when, apb_pready, waits, data, error);
    end else if (address == ADDR_CONTROL && data !== control_expected || address == ADDR_REVISION && data !== REVISION_WORD) begin
      wrong_reads++;
      $display("xprop_reset_tb: %0.1f ns: FAIL read of 0x%03h %s: prdata %h, expected %h", $realtime, address, when,
               data, address == ADDR_CONTROL ? control_expected : REVISION_WORD);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: read of 0x%03h %s: prdata %h, pslverr %b, %0d waits", $realtime, address,
               when, data, error, waits);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;
  endtask

  // Write a register, requiring a known response with no error
  task automatic apb_write(logic [11:0] address, logic [31:0] data, string when);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (apb_pready !== 1'b0 || waits > READY_TIMEOUT_CLOCKS) break;
    end
    writes++;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      failed_writes++;
      $display("xprop_reset_tb: %0.1f ns: FAIL write of %h to 0x%03h %s: pready %b after %0d waits, pslverr %b",
               $realtime, data, address, when, apb_pready, waits, apb_pslverr);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: wrote %h to 0x%03h %s", $realtime, data, address, when);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
  endtask

  // Send one whole line of zero pixels that opens a frame
  task automatic send_frame_start();
    @(negedge pix_clk);
    $display("xprop_reset_tb: %0.1f ns: frame start", $realtime);
    for (int column = 0; column < LINE_PIXELS; column++) begin
      in_valid = 1'b1;
      in_frame_start = column == 0;
      in_line_end = column == LINE_PIXELS - 1;
      @(negedge pix_clk);
    end
    in_valid = 1'b0;
    in_frame_start = 1'b0;
    in_line_end = 1'b0;
  endtask

  task automatic read_registers(string when);
    apb_read(ADDR_CLIP_COUNT, when);
    apb_read(ADDR_STATUS, when);
    apb_read(ADDR_CONTROL, when);
    apb_read(ADDR_REVISION, when);
  endtask

  // Look at the active clip_all and clip_pause bits, which reach no port while no frame flows
  task automatic look_clip_all(string when);
    logic value;
    value = `ACTIVE_CLIP_ALL;
    active_looks++;
    if ($isunknown(value)) begin
      unknown_active++;
      $display("xprop_reset_tb: %0.1f ns: FAIL active clip_all %s is %b", $realtime, when, value);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: active clip_all %s is %b", $realtime, when, value);
    end
  endtask

  task automatic look_clip_pause(string when);
`ifdef ACTIVE_CLIP_PAUSE
    logic value;
    value = `ACTIVE_CLIP_PAUSE;
    pause_looks++;
    if (pause_expected) pause_set_looks++;
    if ($isunknown(value)) begin
      unknown_pause++;
      $display("xprop_reset_tb: %0.1f ns: FAIL active clip_pause %s is %b", $realtime, when, value);
    end else if (value !== pause_expected) begin
      wrong_pause++;
      $display("xprop_reset_tb: %0.1f ns: FAIL active clip_pause %s is %b, expected %b", $realtime, when, value,
               pause_expected);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: active clip_pause %s is %b", $realtime, when, value);
    end
`endif
  endtask

  // Look at the staged and hold clip_pause bits. The staged bit is loaded at the APB domain's restore, so
  // it is judged once a read has completed after the last APB reset, and the hold bit has no reset, so it is
  // judged once a commit has loaded it.
  task automatic look_copy(string name, logic value, logic expected, string when);
    copy_looks++;
    if ($isunknown(value)) begin
      unknown_copies++;
      $display("xprop_reset_tb: %0.1f ns: FAIL %s clip_pause %s is %b", $realtime, name, when, value);
    end else if (value !== expected) begin
      wrong_copies++;
      $display("xprop_reset_tb: %0.1f ns: FAIL %s clip_pause %s is %b, expected %b", $realtime, name, when, value,
               expected);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: %s clip_pause %s is %b", $realtime, name, when, value);
    end
  endtask

  task automatic look_copies(string when);
`ifdef STAGED_CLIP_PAUSE
    if (staged_restored) look_copy("staged", `STAGED_CLIP_PAUSE, control_expected[5], when);
    else $display("xprop_reset_tb: %0.1f ns: not checked: staged clip_pause %s, before the restore, is %b", $realtime,
                  when, `STAGED_CLIP_PAUSE);
    if (hold_loaded != 0) look_copy("hold", `HOLD_CLIP_PAUSE, 1'b1, when);
    else $display("xprop_reset_tb: %0.1f ns: not checked: hold clip_pause %s, before any commit, is %b", $realtime,
                  when, `HOLD_CLIP_PAUSE);
`endif
  endtask

  // Look at the four flags, which must be known and low while no frame leaves
  task automatic look_flags(string when);
    logic [3:0] flags = {out_valid, out_frame_start, out_line_end, out_frame_end};
    flag_looks++;
    if ($isunknown(flags)) begin
      unknown_flags++;
      $display("xprop_reset_tb: %0.1f ns: FAIL flags %s are %b (valid, start, line_end, frame_end)", $realtime,
               when, flags);
    end else if (flags !== 4'b0000) begin
      wrong_flags++;
      $display("xprop_reset_tb: %0.1f ns: FAIL flags %s are %b, expected low", $realtime, when, flags);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: flags %s are %b", $realtime, when, flags);
    end
  endtask

  task automatic look_active(string when);
    look_clip_all(when);
    look_clip_pause(when);
    look_copies(when);
  endtask

  // The flags may take any value until the second rising edge of pix_clk after pix_rst_n falls
  task automatic look_flags_in_reset(string when);
    $display("xprop_reset_tb: %0.1f ns: not checked: flags at the first pixel clock %s are %b", $realtime, when,
             {out_valid, out_frame_start, out_line_end, out_frame_end});
    @(posedge pix_clk) #1.0 look_flags({"at the second pixel clock ", when});
  endtask

  // Set the clip pause through a write, a commit and the take at a frame start
  task automatic set_clip_pause(string when);
    int polls = 0;
    apb_write(ADDR_CONTROL, CONTROL_PAUSE, when);
    control_expected = CONTROL_PAUSE;
    apb_write(ADDR_COMMIT, 32'd1, when);
    apb_read(ADDR_COMMIT, {"with the commit pending ", when});
    if (last_read !== 32'd1) begin
      failed_writes++;
      $display("xprop_reset_tb: %0.1f ns: FAIL commit %s reads %h, expected pending", $realtime, when, last_read);
    end

    // Start the frame well after the commit, so that this frame start takes it
    repeat (COMMIT_LEAD_CLOCKS) @(posedge apb_pclk);

    // Poll for the handshake's return to idle, which follows the take, while the line goes in
    fork
      send_frame_start();
      do begin
        apb_read(ADDR_COMMIT, {"waiting for the take ", when});
        polls++;
      end while (last_read !== 32'd0 && polls < TAKE_TIMEOUT_READS);
    join
    takes++;
    if (last_read !== 32'd0) begin
      missed_takes++;
      $display("xprop_reset_tb: %0.1f ns: FAIL no take %s: commit still reads %h after %0d reads", $realtime, when,
               last_read, polls);
    end else begin
      $display("xprop_reset_tb: %0.1f ns: take %s seen after %0d reads", $realtime, when, polls);
    end
    pause_expected = 1'b1;
    hold_loaded++;
    look_active({"after the take ", when});
  endtask

  // Assert both resets, release them apart, read at once, wait, then watch the outputs
  initial begin
    repeat (3) @(posedge apb_pclk);
    #3.1;
    pix_rst_n = 1'b0;
    apb_presetn = 1'b0;
    staged_restored = 1'b0;
    $display("xprop_reset_tb: %0.1f ns: both resets asserted", $realtime);
    #1.0 look_clip_all("in both resets");

    // Look at clip_pause only after a pixel clock in the reset, because it has no reset pin and
    // loads zero at that clock
`ifdef ACTIVE_CLIP_PAUSE
    $display("xprop_reset_tb: %0.1f ns: not checked: active clip_pause in both resets, before a pixel clock, is %b",
             $realtime, `ACTIVE_CLIP_PAUSE);
`endif
    @(posedge pix_clk) #1.0 look_active("at the first pixel clock in both resets");
    look_flags_in_reset("in both resets");
    repeat (RESET_CLOCKS) @(posedge apb_pclk);
    #4.7 pix_rst_n = 1'b1;
    $display("xprop_reset_tb: %0.1f ns: pix_rst_n released", $realtime);
    @(posedge pix_clk) #1.0 look_active("at the first pixel clock after the pixel reset");
    look_flags("at the first pixel clock after the pixel reset");
    repeat (3) @(posedge apb_pclk);
    #2.9 apb_presetn = 1'b1;
    $display("xprop_reset_tb: %0.1f ns: apb_presetn released", $realtime);
    look_active("right after both resets");
    look_flags("right after both resets");
    read_registers("in the first clock after both resets");
    repeat (SETTLE_CLOCKS) @(posedge apb_pclk);
    checking = 1'b1;
    $display("xprop_reset_tb: %0.1f ns: checking %0d APB clocks", $realtime, CHECK_CLOCKS);
    repeat (CHECK_CLOCKS) @(posedge apb_pclk);
    read_registers("after both resets");
    look_active("after both resets");
    look_flags("after both resets");

    // Set the clip pause, so that the pixel reset has a set bit to clear
`ifdef ACTIVE_CLIP_PAUSE
    set_clip_pause("before the pixel reset alone");
`endif

    // Pixel reset alone, with both clocks running
    @(posedge pix_clk);
    #2.3 pix_rst_n = 1'b0;
    $display("xprop_reset_tb: %0.1f ns: pix_rst_n asserted alone", $realtime);
    #1.0 look_clip_all("in the pixel reset alone");

    // Look at a set clip_pause only after the first pixel clock in the reset, which loads it zero
`ifdef ACTIVE_CLIP_PAUSE
    $display("xprop_reset_tb: %0.1f ns: not checked: active clip_pause in the pixel reset alone, before a pixel clock, is %b",
             $realtime, `ACTIVE_CLIP_PAUSE);
    pause_expected = 1'b0;
    @(posedge pix_clk) #1.0 look_active("at the first pixel clock in the pixel reset alone");
    look_flags_in_reset("in the pixel reset alone");
`else
    @(posedge pix_clk);
    look_flags_in_reset("in the pixel reset alone");
`endif
    repeat (ALONE_RESET_CLOCKS) @(posedge apb_pclk);
    #4.7 pix_rst_n = 1'b1;
    $display("xprop_reset_tb: %0.1f ns: pix_rst_n released", $realtime);
    @(posedge pix_clk) #1.0 look_active("at the first pixel clock after the pixel reset alone");
    look_flags("at the first pixel clock after the pixel reset alone");
    read_registers("in the first clock after the pixel reset");
    repeat (SETTLE_CLOCKS) @(posedge apb_pclk);
    read_registers("after the pixel reset");
    look_active("after the pixel reset alone");
    look_flags("after the pixel reset alone");

    // Set it again, for the APB reset to keep
`ifdef ACTIVE_CLIP_PAUSE
    set_clip_pause("before the APB reset alone");
`endif

    // APB reset alone
    @(posedge apb_pclk);
    #3.0 apb_presetn = 1'b0;
    staged_restored = 1'b0;
    $display("xprop_reset_tb: %0.1f ns: apb_presetn asserted alone", $realtime);
    control_expected = CONTROL_RESET;
    #1.0 look_active("in the APB reset alone");
    look_flags("in the APB reset alone");
    repeat (ALONE_RESET_CLOCKS) @(posedge apb_pclk);
    #2.9 apb_presetn = 1'b1;
    $display("xprop_reset_tb: %0.1f ns: apb_presetn released", $realtime);
    look_active("right after the APB reset alone");
    read_registers("in the first clock after the APB reset");
    repeat (SETTLE_CLOCKS) @(posedge apb_pclk);
    read_registers("after the APB reset");
    look_active("after the APB reset alone");
    look_flags("after the APB reset alone");
    checking = 1'b0;

    $display("xprop_reset_tb: out_valid %b, out_frame_start %b, out_line_end %b, out_frame_end %b",
             out_valid, out_frame_start, out_line_end, out_frame_end);
    $display("xprop_reset_tb: apb_pready %b, apb_pslverr %b, apb_prdata %h, scan_out %b",
             apb_pready, apb_pslverr, apb_prdata, scan_out);
    $display("xprop_reset_tb: not checked: out_red %h, out_green %h, out_blue %h", out_red, out_green, out_blue);
    foreach (unknown_count[name]) begin
      $display("xprop_reset_tb: %s unknown in %0d samples from %0.1f ns", name, unknown_count[name], first_unknown[name]);
    end
`ifndef ACTIVE_CLIP_PAUSE
    $display("xprop_reset_tb: no active clip_pause bit in this design");
`endif
`ifdef NO_EXPECTED_REVISION
    $error("xprop_reset_tb: FAIL, no EXPECTED_REVISION given, so REVISION reads were not checked");
`else
    if (unknown_samples != 0 || unknown_reads != 0 || wrong_reads != 0 || unknown_active != 0 || unknown_pause != 0 ||
        wrong_pause != 0 || unknown_copies != 0 || wrong_copies != 0 || unknown_flags != 0 || wrong_flags != 0 ||
        failed_writes != 0 || missed_takes != 0) begin
      $error("xprop_reset_tb: FAIL, %0d of %0d samples unknown, %0d of %0d reads with unknown bits, %0d with a wrong CONTROL or REVISION value, active clip_all unknown in %0d of %0d looks, active clip_pause unknown in %0d and wrong in %0d of %0d looks, staged and hold clip_pause unknown in %0d and wrong in %0d of %0d looks, flags unknown in %0d and high in %0d of %0d looks, %0d of %0d writes and commits failed, %0d of %0d takes not seen",
             unknown_samples, samples, unknown_reads, reads, wrong_reads, unknown_active, active_looks, unknown_pause,
             wrong_pause, pause_looks, unknown_copies, wrong_copies, copy_looks, unknown_flags, wrong_flags,
             flag_looks, failed_writes, writes, missed_takes, takes);
    end else if (pause_looks != 0) begin
      $display("xprop_reset_tb: PASS, %0d samples known, %0d reads known, CONTROL and REVISION %h as expected, active clip_all known in %0d looks, active clip_pause as expected in %0d looks (1 in %0d), staged and hold clip_pause as expected in %0d looks, flags known and low in %0d looks, %0d writes and %0d takes",
               samples, reads, REVISION_WORD, active_looks, pause_looks, pause_set_looks, copy_looks, flag_looks,
               writes, takes);
    end else begin
      $display("xprop_reset_tb: PASS, %0d samples known, %0d reads known, CONTROL %h and REVISION %h as expected, active clip_all known in %0d looks",
               samples, reads, CONTROL_RESET, REVISION_WORD, active_looks);
    end
`endif
    $finish;
  end

endmodule

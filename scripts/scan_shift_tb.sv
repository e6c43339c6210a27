// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam real SAMPLE_LEAD_NS = 5.0;
  localparam real SAMPLE_LAG_NS = 1.0;
  localparam int RESET_CLOCKS = 4;
  localparam int FIRST_PIXEL = 12;
  localparam int LINE_PIXELS = 512;
  localparam int LINE_CLOCKS = 544;
  localparam int FRAME_LINES = 8;
  localparam int FRAME_END = FIRST_PIXEL + (FRAME_LINES - 1) * LINE_CLOCKS + LINE_PIXELS - 1;

  logic clock = 1'b0;
  logic [3:0] scan_in = '0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       pix_rst_n = 1'b1;
  logic       apb_presetn = 1'b1;
  logic        in_valid = 1'b0;
  logic [11:0] in_pixel = '0;
  logic        in_frame_start = 1'b0;
  logic        in_line_end = 1'b0;
  logic        in_frame_end = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [3:0] scan_out;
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
  wire  [3:0] chain_end;

  // Both clocks in phase; shift mode first, then functional use
  debayer_engine dut (
    .pix_clk         (clock),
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
    .apb_pclk        (clock),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain ends at the inputs of the scan_out gates, written by the check script
  `include "chain_ends.svh"

  always #(HALF_PERIOD_NS) clock = ~clock;

  // Step a xorshift generator, one per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Catch any scan_out that rises in functional use, between samples too
  bit functional = 1'b0;
  int raised = 0;
  always @(scan_out) begin
    if (functional && scan_out !== 4'b0000) begin
      raised++;
      if (raised <= 5) $display("scan_shift_tb: scan_out is %b at %0.1f ns with scan_en low", scan_out, $realtime);
    end
  end

  initial begin
    int cycles;
    int functional_cycles;
    int seed;
    string trace_name;
    string functional_name;
    int trace;
    logic [31:0] state [4];
    logic [31:0] stimulus;
    logic [3:0] early;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb: needs +cycles=N and +trace=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("functional=%d", functional_cycles)) functional_cycles = 0;
    if (functional_cycles > 0 && !$value$plusargs("functional_trace=%s", functional_name)) begin
      $fatal(1, "scan_shift_tb: +functional=N needs +functional_trace=FILE");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "scan_shift_tb: cannot write %s", trace_name);
    for (int chain = 0; chain < 4; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed + chain + 1);
    end
    stimulus = 32'h6a09e667 * (seed + 5);
    $display("scan_shift_tb: shifting %0d clocks", cycles);

    // Drive a new bit while the clock is low, sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 4; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #(HALF_PERIOD_NS - SAMPLE_LEAD_NS);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      @(negedge clock);
      if (cycle % 500 == 499) $display("scan_shift_tb: %0d clocks shifted", cycle + 1);
    end
    $fclose(trace);
    $display("scan_shift_tb: done");

    // Leave shift mode with the shifted state, pulse both resets, then send one frame of eight lines
    // and APB traffic with scan_in still random. The frame's end toggles the chain end that sits in
    // the frame control. The frame starts well after the reset synchronizers release. scan_out is sampled just after each rising edge and just before
    // the next one.
    if (functional_cycles > 0) begin
      trace = $fopen(functional_name, "w");
      if (trace == 0) $fatal(1, "scan_shift_tb: cannot write %s", functional_name);
      $display("scan_shift_tb: functional use for %0d clocks", functional_cycles);
      scan_en = 1'b0;
      test_mode = 1'b0;
      functional = 1'b1;
      for (int cycle = 0; cycle < functional_cycles; cycle++) begin
        automatic int position = (cycle - FIRST_PIXEL) % LINE_CLOCKS;

        // Drive the inputs while the clock is low
        for (int chain = 0; chain < 4; chain++) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = state[chain][0];
        end
        stimulus = next_state(stimulus);
        pix_rst_n = cycle >= RESET_CLOCKS;
        apb_presetn = cycle >= RESET_CLOCKS;
        in_valid = cycle >= FIRST_PIXEL && cycle <= FRAME_END && position < LINE_PIXELS;
        in_pixel = stimulus[11:0];
        in_frame_start = cycle == FIRST_PIXEL;
        in_line_end = cycle >= FIRST_PIXEL && cycle <= FRAME_END && position == LINE_PIXELS - 1;
        in_frame_end = cycle == FRAME_END;
        case (cycle % 4)
          0: begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = stimulus[12];
            apb_paddr = {7'd0, 3'(stimulus[15:13] % 6), 2'b00};
            apb_pwdata = {16'd0, stimulus[31:16]};
          end
          1: apb_penable = 1'b1;
          default: begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        endcase

        // Sample after the rising edge and before the next one
        @(posedge clock);
        #(SAMPLE_LAG_NS);
        early = scan_out;
        #(2.0 * HALF_PERIOD_NS - SAMPLE_LAG_NS - SAMPLE_LEAD_NS);
        $fdisplay(trace, "%0d %b %b %b", cycle, early, scan_out, chain_end);
        @(negedge clock);
        if (cycle % 1000 == 999) $display("scan_shift_tb: %0d functional clocks", cycle + 1);
      end
      functional = 1'b0;
      $fclose(trace);
      $display("scan_shift_tb: functional done, scan_out rose %0d times", raised);
    end
    $finish;
  end

endmodule

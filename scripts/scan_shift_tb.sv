// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam real SAMPLE_LEAD_NS = 5.0;

  logic clock = 1'b0;
  logic [3:0] scan_in = '0;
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

  // Both clocks in phase, shift mode, resets inactive
  debayer_engine dut (
    .pix_clk         (clock),
    .pix_rst_n       (1'b1),
    .in_valid        (1'b0),
    .in_pixel        (12'd0),
    .in_frame_start  (1'b0),
    .in_line_end     (1'b0),
    .in_frame_end    (1'b0),
    .out_valid       (out_valid),
    .out_red         (out_red),
    .out_green       (out_green),
    .out_blue        (out_blue),
    .out_frame_start (out_frame_start),
    .out_line_end    (out_line_end),
    .out_frame_end   (out_frame_end),
    .apb_pclk        (clock),
    .apb_presetn     (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(HALF_PERIOD_NS) clock = ~clock;

  // Step a xorshift generator, one per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int cycles;
    int seed;
    string trace_name;
    int trace;
    logic [31:0] state [4];

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb: needs +cycles=N and +trace=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "scan_shift_tb: cannot write %s", trace_name);
    for (int chain = 0; chain < 4; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed + chain + 1);
    end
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
    $finish;
  end

endmodule

// Debayer engine testbench signals

interface debayer_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  int unsigned pix_cycle = 0;
  int unsigned apb_cycle = 0;

  // The clock generators read these every half period
  real apb_period_ns = 20.0;
  bit pix_clk_running = 1'b1;

  // Pixel input
  logic        in_valid = 1'b0;
  logic [11:0] in_pixel = '0;
  logic        in_frame_start = 1'b0;
  logic        in_line_end = 1'b0;
  logic        in_frame_end = 1'b0;

  // Pixel output
  logic        out_valid;
  logic [11:0] out_red;
  logic [11:0] out_green;
  logic [11:0] out_blue;
  logic        out_frame_start;
  logic        out_line_end;
  logic        out_frame_end;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Count rising edges; cycle n is the clock that follows edge n
  always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;
  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

endinterface

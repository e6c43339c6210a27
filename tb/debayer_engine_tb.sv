// Debayer engine testbench

`timescale 1ns / 1ps

module debayer_engine_tb;

  import debayer_tb_pkg::*;
  import debayer_tb_bench_pkg::*;
  import debayer_tb_runs_pkg::*;

  localparam int MAX_FAILURES = 200;

  debayer_tb_if bus ();

  logic [3:0] scan_out;

  // Inputs as the design sees them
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

  // Pass the bench's inputs on half a nanosecond after each falling edge, from this module. A
  // two-state simulator of a gate netlist may evaluate the logic behind the ports only at clock
  // edges and on changes that it schedules itself, so the inputs never change on an edge and
  // always change from a process of the top module.
  always @(negedge bus.pix_clk) begin
    #0.5;
    in_valid <= bus.in_valid;
    in_pixel <= bus.in_pixel;
    in_frame_start <= bus.in_frame_start;
    in_line_end <= bus.in_line_end;
    in_frame_end <= bus.in_frame_end;
  end

  always @(negedge bus.apb_pclk) begin
    #0.5;
    apb_psel <= bus.apb_psel;
    apb_penable <= bus.apb_penable;
    apb_pwrite <= bus.apb_pwrite;
    apb_paddr <= bus.apb_paddr;
    apb_pwdata <= bus.apb_pwdata;
  end

  debayer_engine dut (
    .pix_clk         (bus.pix_clk),
    .pix_rst_n       (bus.pix_rst_n),
    .in_valid        (in_valid),
    .in_pixel        (in_pixel),
    .in_frame_start  (in_frame_start),
    .in_line_end     (in_line_end),
    .in_frame_end    (in_frame_end),
    .out_valid       (bus.out_valid),
    .out_red         (bus.out_red),
    .out_green       (bus.out_green),
    .out_blue        (bus.out_blue),
    .out_frame_start (bus.out_frame_start),
    .out_line_end    (bus.out_line_end),
    .out_frame_end   (bus.out_frame_end),
    .apb_pclk        (bus.apb_pclk),
    .apb_presetn     (bus.apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (bus.apb_prdata),
    .apb_pready      (bus.apb_pready),
    .apb_pslverr     (bus.apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  // Pixel clock: the two halves are rounded so that the period is exact to the picosecond. A run can stop it
  // low, and its edges keep their times when it runs again.
  real pix_period_ns;
  initial begin
    int period_ps, high_ps;
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 12.121;
    period_ps = int'(pix_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) bus.pix_clk = bus.pix_clk_running;
      #(high_ps / 1000.0) bus.pix_clk = 1'b0;
    end
  end

  // APB clock, 20 ns unless a run sets another period, at an odd offset from the pixel clock
  initial begin
    #(7.3);
    forever begin
      bus.apb_pclk = 1'b1;
      #(bus.apb_period_ns / 2.0) bus.apb_pclk = 1'b0;
      #(bus.apb_period_ns / 2.0);
    end
  end

  // Run selected by +test=NAME
  string test_name;
  real watchdog_ms;
  initial begin
    debayer_runs runs;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.121;
    watchdog_ms = debayer_runs::watchdog_ms(test_name);
    runs = new(bus, period_ns);
    runs.run(test_name);
  end

  // Watchdog
  initial begin
    #0.5;
    #(watchdog_ms * 1.0e6);
    fail($sformatf("watchdog: run %s did not finish within %0.1f ms of simulated time", test_name, watchdog_ms));
    finish_run();
  end

  // Stop early on a flood of failures
  always @(negedge bus.pix_clk)
    if (failures > MAX_FAILURES) begin
      note("too many failures, stopping");
      finish_run();
    end

endmodule

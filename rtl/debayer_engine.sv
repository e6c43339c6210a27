// Debayer engine top level

module debayer_engine
  import debayer_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_pixel,
  input  logic        in_frame_start,
  input  logic        in_line_end,
  input  logic        in_frame_end,

  output logic        out_valid,
  output logic [11:0] out_red,
  output logic [11:0] out_green,
  output logic [11:0] out_blue,
  output logic        out_frame_start,
  output logic        out_line_end,
  output logic        out_frame_end,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic pix_rst_n_sync;
  logic pix_clear_n;
  logic apb_rst_n_sync;
  logic pipe_clk;
  logic pipe_clock_enable;
  logic pipe_reset_clock;

  // Stream from the frame control
  logic        stream_active;
  logic [12:0] stream_line;
  logic [8:0]  stream_column;
  logic        stream_real;
  logic [11:0] stream_pixel;
  logic [12:0] frame_rows;
  logic        frame_rows_known;
  logic        frame_taken;
  logic        pipeline_busy;

  // Status and parameters
  logic        clear_status;
  logic        clip_all;
  logic        clip_pause;
  logic [15:0] frame_count;
  logic [19:0] clip_count;
  logic [3:0]  clip_frame;
  logic        clip_partial;
  logic        frame_cut_short;
  logic        line_error;
  logic        frame_error;
  logic        height_error;
  logic [1:0]  bayer_order;
  logic        mask_enable;
  logic [7:0]  core0;
  logic [7:0]  gain0;
  logic [7:0]  core1;
  logic [7:0]  gain1;
  logic [11:0] moire_threshold;
  logic [2:0]  moire_shift;

  // Window, demosaic and detector
  logic [4:0][4:0][11:0] window;
  logic                  red_row;
  logic                  red_column;
  logic [14:0]           gradient_min;
  logic [14:0]           gradient_max;
  logic [11:0]           red;
  logic [11:0]           green;
  logic [11:0]           blue;
  logic [3:0]            mask;

  // Front bus
  logic              front_active;
  logic [12:0]       front_line;
  logic [8:0]        front_column;
  logic [12:0]       front_rows;
  logic              front_rows_known;
  logic              front_data_valid;
  logic [11:0]       front_y;
  logic signed [9:0] front_cb;
  logic signed [9:0] front_cr;
  logic [3:0]        front_mask;

  // Back
  logic [12:0]        half_row_sum;
  logic signed [15:0] detail_first;
  logic signed [15:0] detail_second;
  logic [11:0]        delayed_y;
  logic signed [9:0]  delayed_cb;
  logic signed [9:0]  delayed_cr;
  logic [3:0]         delayed_mask;
  logic               next_valid;
  logic [11:0]        next_red;
  logic [11:0]        next_green;
  logic [11:0]        next_blue;
  logic               next_frame_end;

  // Resets
  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n_sync)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // Clear the status fields on one clock edge
  // The frame count, the sticky flags and the clip count clear synchronously
  // from this copy, and the STATUS holding register copies zero while it is
  // low. Buffered reset nets reach them at different times, so a copy taken
  // as an asynchronous reset asserts could mix old and cleared bits. The flop
  // samples the reset's asynchronous assertion, and the rest of the clock
  // period resolves a metastable sample before any register uses it.
  always_ff @(posedge pix_clk) begin
    pix_clear_n <= pix_rst_n_sync;
  end

  // Stop the pipeline between frames. The clock also runs while the pixel
  // reset is asserted and for a cycle after it, so that the flag outputs,
  // which have no reset, load zero, and a two-state simulation that starts in
  // reset still resets every stage; a flop keeps the reset off the gate's
  // enable path.
  always_ff @(posedge pix_clk or negedge pix_rst_n_sync) begin
    if (!pix_rst_n_sync) begin
      pipe_reset_clock <= 1'b1;
    end else begin
      pipe_reset_clock <= 1'b0;
    end
  end

  assign pipe_clock_enable = pipeline_busy | pipe_reset_clock;

  clock_gate u_pipe_clock_gate (
    .clk         (pix_clk),
    .enable      (pipe_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Registers
  register_file u_register_file (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_n_sync),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n_sync),
    .pix_clear_n     (pix_clear_n),
    .frame_taken     (frame_taken),
    .bayer_order     (bayer_order),
    .mask_enable     (mask_enable),
    .core0           (core0),
    .gain0           (gain0),
    .core1           (core1),
    .gain1           (gain1),
    .moire_threshold (moire_threshold),
    .moire_shift     (moire_shift),
    .clear_status    (clear_status),
    .clip_all        (clip_all),
    .clip_pause      (clip_pause),
    .frame_count     (frame_count),
    .line_error      (line_error),
    .frame_error     (frame_error),
    .height_error    (height_error),
    .clip_count      (clip_count),
    .clip_frame      (clip_frame),
    .clip_partial    (clip_partial),
    .scan_en         (scan_en)
  );

  // Clipped pixels of the output, for exposure control
  // The count takes the pipeline's clock, which runs whenever a pixel can
  // leave and while the pixel reset is asserted. It registers the output
  // pixel on its own, so that the output registers drive only the ports.
  clip_counter u_clip_counter (
    .clk          (pipe_clk),
    .rst_n        (pix_rst_n_sync),
    .clear_n      (pix_clear_n),
    .pixel_valid  (next_valid),
    .red          (next_red),
    .green        (next_green),
    .blue         (next_blue),
    .frame_end    (next_frame_end),
    .frame_cut_short (frame_cut_short),
    .clip_all     (clip_all),
    .clip_pause   (clip_pause),
    .clear_status (clear_status),
    .frame_number (frame_count[3:0]),
    .clip_count   (clip_count),
    .clip_frame   (clip_frame),
    .clip_partial (clip_partial)
  );

  // Input framing
  frame_control u_frame_control (
    .clk              (pix_clk),
    .rst_n            (pix_rst_n_sync),
    .clear_n          (pix_clear_n),
    .in_valid         (in_valid),
    .in_pixel         (in_pixel),
    .in_frame_start   (in_frame_start),
    .in_line_end      (in_line_end),
    .in_frame_end     (in_frame_end),
    .stream_active    (stream_active),
    .stream_line      (stream_line),
    .stream_column    (stream_column),
    .stream_real      (stream_real),
    .stream_pixel     (stream_pixel),
    .frame_rows       (frame_rows),
    .frame_rows_known (frame_rows_known),
    .frame_taken      (frame_taken),
    .pipeline_busy    (pipeline_busy),
    .clear_status     (clear_status),
    .frame_count      (frame_count),
    .line_error       (line_error),
    .frame_error      (frame_error),
    .height_error     (height_error),
    .frame_cut_short  (frame_cut_short)
  );

  // Front
  line_window u_line_window (
    .clk              (pipe_clk),
    .rst_n            (pix_rst_n_sync),
    .stream_active    (stream_active),
    .stream_line      (stream_line),
    .stream_column    (stream_column),
    .stream_real      (stream_real),
    .stream_pixel     (stream_pixel),
    .frame_rows       (frame_rows),
    .frame_rows_known (frame_rows_known),
    .bayer_order      (bayer_order),
    .window           (window),
    .red_row          (red_row),
    .red_column       (red_column),
    .mask             (mask),
    .front_active     (front_active),
    .front_line       (front_line),
    .front_column     (front_column),
    .front_rows       (front_rows),
    .front_rows_known (front_rows_known),
    .front_data_valid (front_data_valid),
    .front_mask       (front_mask)
  );

  demosaic u_demosaic (
    .clk          (pipe_clk),
    .rst_n        (pix_rst_n_sync),
    .window       (window),
    .red_row      (red_row),
    .red_column   (red_column),
    .gradient_min (gradient_min),
    .gradient_max (gradient_max),
    .red          (red),
    .green        (green),
    .blue         (blue)
  );

  moire_detector u_moire_detector (
    .clk             (pipe_clk),
    .rst_n           (pix_rst_n_sync),
    .window          ({window[3][3:1], window[2][3:1], window[1][3:1]}),
    .gradient_min    (gradient_min),
    .gradient_max    (gradient_max),
    .moire_threshold (moire_threshold),
    .moire_shift     (moire_shift),
    .mask            (mask)
  );

  color_convert u_color_convert (
    .clk   (pipe_clk),
    .rst_n (pix_rst_n_sync),
    .red   (red),
    .green (green),
    .blue  (blue),
    .y     (front_y),
    .cb    (front_cb),
    .cr    (front_cr)
  );

  // Back
  luma_pyramid u_luma_pyramid (
    .clk              (pipe_clk),
    .free_clk         (pix_clk),
    .pipe_enable      (pipe_clock_enable),
    .rst_n            (pix_rst_n_sync),
    .scan_en          (scan_en),
    .front_active     (front_active),
    .front_line       (front_line),
    .front_column     (front_column),
    .front_rows       (front_rows),
    .front_rows_known (front_rows_known),
    .front_data_valid (front_data_valid),
    .front_y          (front_y),
    .half_row_sum     (half_row_sum),
    .detail_first     (detail_first),
    .detail_second    (detail_second)
  );

  channel_delay u_channel_delay (
    .clk              (pipe_clk),
    .rst_n            (pix_rst_n_sync),
    .front_active     (front_active),
    .front_line       (front_line),
    .front_column     (front_column),
    .front_data_valid (front_data_valid),
    .front_y          (front_y),
    .front_cb         (front_cb),
    .front_cr         (front_cr),
    .front_mask       (front_mask),
    .delayed_y        (delayed_y),
    .delayed_cb       (delayed_cb),
    .delayed_cr       (delayed_cr),
    .delayed_mask     (delayed_mask)
  );

  reconstruction u_reconstruction (
    .clk              (pipe_clk),
    .free_clk         (pix_clk),
    .pipe_enable      (pipe_clock_enable),
    .rst_n            (pix_rst_n_sync),
    .scan_en          (scan_en),
    .front_active     (front_active),
    .front_line       (front_line),
    .front_column     (front_column),
    .front_rows       (front_rows),
    .front_rows_known (front_rows_known),
    .mask_enable      (mask_enable),
    .core0            (core0),
    .gain0            (gain0),
    .core1            (core1),
    .gain1            (gain1),
    .half_row_sum     (half_row_sum),
    .detail_first     (detail_first),
    .detail_second    (detail_second),
    .delayed_y        (delayed_y),
    .delayed_cb       (delayed_cb),
    .delayed_cr       (delayed_cr),
    .delayed_mask     (delayed_mask),
    .out_valid        (out_valid),
    .out_red          (out_red),
    .out_green        (out_green),
    .out_blue         (out_blue),
    .out_frame_start  (out_frame_start),
    .out_line_end     (out_line_end),
    .out_frame_end    (out_frame_end),
    .next_valid       (next_valid),
    .next_red         (next_red),
    .next_green       (next_green),
    .next_blue        (next_blue),
    .next_frame_end   (next_frame_end)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule

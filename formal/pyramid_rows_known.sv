// Pyramid row count proof

// Surviving mutant: the pyramid takes front_rows_known on every clock but a line's first, where the
// design takes it only there. frame_rows_known is read by bottom_line alone, so the mutant changes
// no output while its bottom_line equals the design's. The checker models the mutant's two registers
// beside the design and proves them equal by induction. The lemmas before the last one place the
// line stream, the front bus and the pyramid's line clock at the frame control's counters.
module pyramid_rows_known_check
  import debayer_pkg::*;
#(
  parameter bit LEMMAS = 1'b1
) (
  input logic        pipe_clk,
  input logic        rst_n,

  input logic [1:0]  mode,
  input logic        input_running,
  input logic [9:0]  input_position,
  input logic [9:0]  flush_position,
  input logic [2:0]  flush_line,
  input logic        stream_active,
  input logic [12:0] stream_line,
  input logic [12:0] stream_rows,
  input logic        stream_rows_known,
  input logic        pipeline_busy,

  input logic [15:0] active_delay,
  input logic        front_active,
  input logic [8:0]  front_column,
  input logic [12:0] front_line,
  input logic [12:0] front_rows,
  input logic        front_rows_known,

  input logic [9:0]  line_clock,
  input logic [12:0] line_number,
  input logic [12:0] frame_rows,
  input logic        frame_rows_known,
  input logic        bottom_line
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FRAME = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam int FRONT_START = 18;

  logic        line_start;
  logic        mutant_rows_known;
  logic        mutant_bottom_line;
  logic        line_live;
  logic [9:0]  position;
  logic [12:0] rows_ahead;

  assign line_start = front_active && front_column == 9'd0;

  // Model the mutant's two registers
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_rows_known <= 1'b0;
      mutant_bottom_line <= 1'b0;
    end else begin
      if (!line_start) begin
        mutant_rows_known <= front_rows_known;
      end
      if (line_clock == 10'd1) begin
        mutant_bottom_line <= mutant_rows_known && (line_number == frame_rows + 13'd5);
      end
    end
  end

  // Place the stream in its line: input lines in a frame, flush lines 0 to 5 in the flush
  always_comb begin
    line_live = 1'b0;
    position = '0;
    if (mode == FRAME) begin
      line_live = input_running;
      position = input_position;
    end else if (mode == FLUSH) begin
      line_live = flush_line < 3'(OUTPUT_ROW_LAG);
      position = flush_position;
    end
  end

  // Rows of the flush line that the stream carries, past the frame's height
  always_comb begin
    if (flush_line == 3'd0) begin
      rows_ahead = 13'd0;
    end else if (flush_line >= 3'(OUTPUT_ROW_LAG)) begin
      rows_ahead = 13'(OUTPUT_ROW_LAG - 1);
    end else if (flush_position == 10'd0) begin
      rows_ahead = 13'(flush_line - 3'd1);
    end else begin
      rows_ahead = 13'(flush_line);
    end
  end

  always_comb begin
    if (LEMMAS) begin
      // Counters in range
      assert (mode != 2'd3);
      assert (flush_line <= 3'(OUTPUT_ROW_LAG));
      assert (flush_position < 10'(LINE_CLOCKS));
      assert (mode != FLUSH || flush_line < 3'(OUTPUT_ROW_LAG) || flush_position <= 10'(LINE_PIXELS - 2));
      assert (input_position < 10'(LINE_CLOCKS));
      assert (input_running || input_position == 10'd0);

      // Frame control
      assert (pipeline_busy == (mode == FRAME
                                || (mode == FLUSH && (flush_line < 3'(OUTPUT_ROW_LAG) || flush_position <= 10'd96))));
      assert (stream_active == (line_live && position >= 10'd1 && position <= 10'(LINE_PIXELS)));
      assert (stream_rows_known == (mode == FLUSH && !(flush_line == 3'd0 && flush_position == 10'd0)
                                    && (flush_line < 3'(OUTPUT_ROW_LAG) || flush_position <= 10'd95)));
      if (stream_rows_known) begin
        assert (stream_line == stream_rows + rows_ahead);
      end

      // Front bus
      for (int stage = 0; stage < 16; stage++) begin
        assert (active_delay[stage] == (line_live && position >= 10'(stage + 2)
                                        && position <= 10'(stage + 1 + LINE_PIXELS)));
      end
      assert (front_active == (line_live && position >= 10'(FRONT_START)
                               && position <= 10'(FRONT_START + LINE_PIXELS - 1)));
      assert (front_column == (front_active ? 9'(position - 10'(FRONT_START)) : 9'd0));
      if (front_active) begin
        assert (front_line == stream_line);
        assert (front_rows == stream_rows);
      end
      assert (front_rows_known == (mode == FLUSH
                                   && ((flush_line == 3'd0 && flush_position >= 10'(FRONT_START))
                                       || (flush_line >= 3'd1 && flush_line < 3'(OUTPUT_ROW_LAG))
                                       || (flush_line == 3'(OUTPUT_ROW_LAG) && flush_position <= 10'd96))));

      // Pyramid line clock and the registers taken at the line's first clock
      assert (line_clock != 10'd0);
      assert ((line_clock == 10'd1) == (front_active && front_column == 9'd1));
      if (line_clock == 10'd1) begin
        assert (line_number == front_line);
        assert (frame_rows == front_rows);
        assert (frame_rows_known == front_rows_known);
      end
      if (line_clock == 10'd1 || line_start) begin
        assert (mutant_rows_known == (front_rows_known && !(mode == FLUSH && flush_line == 3'd0)));
      end
    end

    // The mutant's bottom_line
    assert (mutant_bottom_line == bottom_line);
  end

  // Reach the pyramid's first line clock, so that the lemmas are seen to hold on a moving front bus
  always_comb begin
    if (LEMMAS) begin
      cover (line_clock == 10'd1 && mode == FRAME);
    end
  end

endmodule

// With PYRAMID_ALONE the pyramid stands alone with a free front bus and no lemmas. The mutant then
// differs at the pyramid's own ports, which the proof script must see fail.
`ifdef PYRAMID_ALONE
bind luma_pyramid pyramid_rows_known_check #(.LEMMAS(1'b0)) u_rows_known_check (
  .pipe_clk          (clk),
  .rst_n             (rst_n),
  .mode              (2'd0),
  .input_running     (1'b0),
  .input_position    (10'd0),
  .flush_position    (10'd0),
  .flush_line        (3'd0),
  .stream_active     (1'b0),
  .stream_line       (13'd0),
  .stream_rows       (13'd0),
  .stream_rows_known (1'b0),
  .pipeline_busy     (1'b0),
  .active_delay      (16'd0),
  .front_active      (front_active),
  .front_column      (front_column),
  .front_line        (front_line),
  .front_rows        (front_rows),
  .front_rows_known  (front_rows_known),
  .line_clock        (line_clock),
  .line_number       (line_number),
  .frame_rows        (frame_rows),
  .frame_rows_known  (frame_rows_known),
  .bottom_line       (bottom_line)
);
`else
bind debayer_engine pyramid_rows_known_check u_rows_known_check (
  .pipe_clk          (pipe_clk),
  .rst_n             (pix_rst_n_sync),
  .mode              (u_frame_control.mode),
  .input_running     (u_frame_control.input_running),
  .input_position    (u_frame_control.input_position),
  .flush_position    (u_frame_control.flush_position),
  .flush_line        (u_frame_control.flush_line),
  .stream_active     (u_frame_control.stream_active),
  .stream_line       (u_frame_control.stream_line),
  .stream_rows       (u_frame_control.frame_rows),
  .stream_rows_known (u_frame_control.frame_rows_known),
  .pipeline_busy     (u_frame_control.pipeline_busy),
  .active_delay      (u_line_window.active_delay),
  .front_active      (u_line_window.front_active),
  .front_column      (u_line_window.front_column),
  .front_line        (u_line_window.front_line),
  .front_rows        (u_line_window.front_rows),
  .front_rows_known  (u_line_window.front_rows_known),
  .line_clock        (u_luma_pyramid.line_clock),
  .line_number       (u_luma_pyramid.line_number),
  .frame_rows        (u_luma_pyramid.frame_rows),
  .frame_rows_known  (u_luma_pyramid.frame_rows_known),
  .bottom_line       (u_luma_pyramid.bottom_line)
);
`endif

// Engine in functional use, from a pixel reset: scan and test mode off, every other input free
module pyramid_rows_known_top (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_pixel,
  input  logic        in_frame_start,
  input  logic        in_line_end,
  input  logic        in_frame_end,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata
);

  logic powered = 1'b0;

  // Hold the pixel reset until the first clock edge
  always_ff @(posedge pix_clk) begin
    powered <= 1'b1;
  end

  debayer_engine dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n && powered),
    .in_valid        (in_valid),
    .in_pixel        (in_pixel),
    .in_frame_start  (in_frame_start),
    .in_line_end     (in_line_end),
    .in_frame_end    (in_frame_end),
    .out_valid       (),
    .out_red         (),
    .out_green       (),
    .out_blue        (),
    .out_frame_start (),
    .out_line_end    (),
    .out_frame_end   (),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        ()
  );

endmodule

// Frame and line control

module frame_control
  import debayer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  input  logic        in_valid,
  input  logic [11:0] in_pixel,
  input  logic        in_frame_start,
  input  logic        in_line_end,
  input  logic        in_frame_end,

  output logic        stream_active,
  output logic [12:0] stream_line,
  output logic [8:0]  stream_column,
  output logic        stream_real,
  output logic [11:0] stream_pixel,
  output logic [12:0] frame_rows,
  output logic        frame_rows_known,

  output logic        frame_taken,
  output logic        pipeline_busy,

  input  logic        clear_status,
  output logic [15:0] frame_count,
  output logic        line_error,
  output logic        frame_error,
  output logic        height_error,
  output logic        frame_cut_short
);

  localparam int MIN_ROWS = 8;
  localparam int MAX_ROWS = 4092;
  localparam int DRAIN_CLOCKS = 128;

  // A frame start is taken again exactly OUTPUT_ROW_LAG + 1 line periods
  // after the last pixel, which is column LINE_PIXELS - 1 of the line after
  // the last flush line.
  localparam int TAIL_LINE = OUTPUT_ROW_LAG;
  localparam int TAIL_LAST_POSITION = LINE_PIXELS - 2;

  // The pipeline clock runs DRAIN_CLOCKS past the last flush column, which
  // is BLANK_CLOCKS before the tail line starts.
  localparam int BUSY_END_POSITION = DRAIN_CLOCKS - BLANK_CLOCKS;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FRAME,
    MODE_FLUSH
  } mode_t;

  logic        port_valid;
  logic [11:0] port_pixel;
  logic        port_frame_start;
  logic        port_line_end;
  logic        port_frame_end;

  mode_t       mode;
  logic        input_running;
  logic [9:0]  input_position;
  logic [9:0]  flush_position;
  logic [2:0]  flush_line;
  logic        frame_ending;

  logic        flushing;
  logic        line_start;
  logic [9:0]  position;
  logic        in_columns;
  logic        in_guard;
  logic        last_column;
  logic        input_end;
  logic        accept;
  logic        flush_start;
  logic        flush_line_start;
  logic        tail_end;
  logic [12:0] next_line;
  logic        line_event;
  logic        frame_event;
  logic        height_event;
  logic        early_end_event;

  // Register the input port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_frame_start <= 1'b0;
      port_line_end <= 1'b0;
      port_frame_end <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_frame_start <= in_frame_start;
      port_line_end <= in_line_end;
      port_frame_end <= in_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    port_pixel <= in_pixel;
  end

  // Place the input clock within its line period
  assign line_start = !input_running && port_valid;
  assign position = input_running ? input_position : 10'd0;
  assign in_columns = line_start || (input_running && input_position < 10'(LINE_PIXELS));
  assign in_guard = input_running && input_position >= 10'(LINE_PIXELS);
  assign last_column = in_columns && position == 10'(LINE_PIXELS - 1);
  assign input_end = input_running && input_position == 10'(LINE_CLOCKS - 1);

  // Frame the input lines, also while the flush runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_running <= 1'b0;
      input_position <= '0;
    end else if (line_start) begin
      input_running <= 1'b1;
      input_position <= 10'd1;
    end else if (input_end) begin
      input_running <= 1'b0;
      input_position <= '0;
    end else if (input_running) begin
      input_position <= input_position + 10'd1;
    end
  end

  // Step the frame and its flush. A frame end on any pixel of a line ends
  // the frame with that line, so that a line that lost its alignment does
  // not merge the frame with the next one.
  assign flushing = mode == MODE_FLUSH;
  assign accept = line_start && port_frame_start && mode == MODE_IDLE;
  assign flush_start = flushing && flush_position == 10'd0 && flush_line == 3'd0;
  assign flush_line_start = flushing && flush_position == 10'd0
                            && flush_line < 3'(OUTPUT_ROW_LAG);
  assign tail_end = flushing && flush_line == 3'(TAIL_LINE)
                    && flush_position == 10'(TAIL_LAST_POSITION);
  assign next_line = stream_line + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      frame_ending <= 1'b0;
      flush_position <= '0;
      flush_line <= '0;
    end else begin
      if (line_start) begin
        frame_ending <= (accept || mode == MODE_FRAME) && port_frame_end;
      end else if (mode == MODE_FRAME && in_columns && port_valid && port_frame_end) begin
        frame_ending <= 1'b1;
      end

      if (accept) begin
        mode <= MODE_FRAME;
      end else if (mode == MODE_FRAME && input_end && frame_ending) begin
        mode <= MODE_FLUSH;
        flush_position <= '0;
        flush_line <= '0;
      end else if (tail_end) begin
        mode <= MODE_IDLE;
      end else if (flushing && flush_position == 10'(LINE_CLOCKS - 1)) begin
        flush_position <= '0;
        flush_line <= flush_line + 3'd1;
      end else if (flushing) begin
        flush_position <= flush_position + 10'd1;
      end
    end
  end

  // Drive the line stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_line <= '0;
      stream_column <= '0;
      stream_real <= 1'b0;
      frame_rows_known <= 1'b0;
    end else begin
      if (flushing) begin
        stream_active <= flush_position < 10'(LINE_PIXELS) && flush_line < 3'(OUTPUT_ROW_LAG);
        stream_column <= flush_position[8:0];
      end else begin
        stream_active <= in_columns && (mode == MODE_FRAME || accept);
        stream_column <= position[8:0];
      end

      if (accept) begin
        stream_line <= '0;
        stream_real <= 1'b1;
      end else if (line_start && mode == MODE_FRAME) begin
        stream_line <= next_line;
      end else if (flush_line_start) begin
        stream_line <= next_line;
        stream_real <= 1'b0;
      end

      // Drop the row count one clock before the pipeline clock stops, so
      // that the front bus does not hold it while idle.
      if (flush_start) begin
        frame_rows_known <= 1'b1;
      end else if (flushing && flush_line == 3'(TAIL_LINE)
                   && flush_position == 10'(BUSY_END_POSITION - 1)) begin
        frame_rows_known <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      stream_pixel <= port_pixel;
    end
    if (flush_start) begin
      frame_rows <= next_line;
    end
  end

  // Classify input errors
  assign line_event = (input_running && input_position < 10'(LINE_PIXELS) && !port_valid)
                      || (in_columns && port_valid && port_line_end != last_column)
                      || (in_guard && port_valid);

  assign frame_event = (line_start && mode != MODE_FRAME && !accept)
                       || (line_start && mode == MODE_FRAME && port_frame_start)
                       || (port_valid && port_frame_start && !line_start)
                       || (port_valid && port_frame_end && !last_column);

  assign height_event = (flush_start
                         && (next_line[1:0] != 2'd0 || next_line < 13'(MIN_ROWS)))
                        || (line_start && mode == MODE_FRAME && next_line == 13'(MAX_ROWS));

  // Mark the open frame as cut short
  // The flag has no reset. Each accepted frame start loads it, and it is read
  // only as that frame's last pixel leaves.
  assign early_end_event = (accept || mode == MODE_FRAME) && in_columns
                           && port_valid && port_frame_end && !last_column;

  always_ff @(posedge clk) begin
    if (accept) begin
      frame_cut_short <= early_end_event || height_event;
    end else if (early_end_event || height_event) begin
      frame_cut_short <= 1'b1;
    end
  end

  // Mark taken frames and the busy pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
      pipeline_busy <= 1'b0;
    end else begin
      frame_taken <= accept;

      if (accept) begin
        pipeline_busy <= 1'b1;
      end else if (flushing && flush_line == 3'(TAIL_LINE)
                   && flush_position == 10'(BUSY_END_POSITION)) begin
        pipeline_busy <= 1'b0;
      end
    end
  end

  // Count frames and keep the sticky flags
  // They clear on the clock edge of clear_n, not on the reset net, so that a
  // STATUS copy never catches them half cleared. No event reaches them before
  // clear_n rises, because the input port is registered behind the reset.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      frame_count <= '0;
      line_error <= 1'b0;
      frame_error <= 1'b0;
      height_error <= 1'b0;
    end else begin
      if (clear_status) begin
        frame_count <= '0;
      end else if (accept) begin
        frame_count <= frame_count + 16'd1;
      end

      line_error <= line_event || (line_error && !clear_status);
      frame_error <= frame_event || (frame_error && !clear_status);
      height_error <= height_event || (height_error && !clear_status);
    end
  end

endmodule

// Bayer line memories and 5x5 window

module line_window
  import debayer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  stream_active,
  input  logic [12:0]           stream_line,
  input  logic [8:0]            stream_column,
  input  logic                  stream_real,
  input  logic [11:0]           stream_pixel,
  input  logic [12:0]           frame_rows,
  input  logic                  frame_rows_known,
  input  logic [1:0]            bayer_order,

  output logic [4:0][4:0][11:0] window,
  output logic                  red_row,
  output logic                  red_column,

  input  logic [3:0]            mask,

  output logic                  front_active,
  output logic [12:0]           front_line,
  output logic [8:0]            front_column,
  output logic [12:0]           front_rows,
  output logic                  front_rows_known,
  output logic                  front_data_valid,
  output logic [3:0]            front_mask
);

  // Clocks behind the stream at which the read data, the window center, the
  // detector's mask and the front bus appear. MASK_DELAY and FRONT_DELAY
  // must match the stages of demosaic, moire_detector and color_convert.
  localparam int READ_DELAY = 2;
  localparam int CENTER_DELAY = READ_DELAY + 3;
  localparam int MASK_DELAY = CENTER_DELAY + 8;
  localparam int FRONT_DELAY = CENTER_DELAY + 7 + 5;
  localparam int OLDEST_COLUMN_DELAY = CENTER_DELAY + 2;

  logic [1:0]  line_slot;
  logic        line_top_first;
  logic        line_top_second;
  logic        line_bottom_first;
  logic        line_bottom_second;
  logic        line_writes;
  logic        line_center_valid;

  logic [FRONT_DELAY-2:0] active_delay;
  logic [CENTER_DELAY-2:0] parity_delay;
  logic [1:0][11:0] pixel_delay;

  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic [3:0][15:0] slot_word;
  logic [15:0] oldest_row;
  logic [11:0] second_row;
  logic [11:0] center_row;
  logic [11:0] newest_row;
  logic [11:0] incoming;
  logic [4:0][11:0] entry;

  logic [MASK_DELAY-OLDEST_COLUMN_DELAY-1:0][11:0] write_pixel_delay;
  logic [1:0]  write_enable;
  logic [8:0]  write_column;
  logic [15:0] write_slot;

  logic [FRONT_DELAY-READ_DELAY-1:0][3:0] mask_delay;

  // Decode the line, stable for its whole period
  always_ff @(posedge clk) begin
    line_slot <= stream_line[1:0];
    line_top_first <= stream_line == 13'd2;
    line_top_second <= stream_line == 13'd3;
    line_bottom_first <= !stream_real && stream_line == frame_rows;
    line_bottom_second <= !stream_real && stream_line == frame_rows + 13'd1;
    line_writes <= stream_real
                   || (stream_line == frame_rows)
                   || (stream_line == frame_rows + 13'd1);
    line_center_valid <= stream_line >= 13'd2
                         && (stream_real
                             || (stream_line == frame_rows)
                             || (stream_line == frame_rows + 13'd1));
    red_row <= stream_line[0] == bayer_order[1];
  end

  // Track columns through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[FRONT_DELAY-3:0], stream_active};
    end
  end

  always_ff @(posedge clk) begin
    parity_delay <= {parity_delay[CENTER_DELAY-3:0], stream_column[0]};
    red_column <= parity_delay[CENTER_DELAY-2] == bayer_order[0];
    pixel_delay <= {pixel_delay[0], stream_pixel};
  end

  // Read all four slots of the column
  sram_512x32 u_bayer_ram0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_mask    (line_slot[0] ? 4'b1100 : 4'b0011),
    .write_address (write_column),
    .write_data    ({write_slot, write_slot}),
    .read_enable   (stream_active),
    .read_address  (stream_column),
    .read_data     (read_word0)
  );

  sram_512x32 u_bayer_ram1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_mask    (line_slot[0] ? 4'b1100 : 4'b0011),
    .write_address (write_column),
    .write_data    ({write_slot, write_slot}),
    .read_enable   (stream_active),
    .read_address  (stream_column),
    .read_data     (read_word1)
  );

  // Order the slots from row n-4 to row n-1
  assign slot_word = {read_word1, read_word0};
  assign oldest_row = slot_word[line_slot];
  assign second_row = slot_word[line_slot + 2'd1][11:0];
  assign center_row = slot_word[line_slot + 2'd2][11:0];
  assign newest_row = slot_word[line_slot + 2'd3][11:0];

  // Take rows H and H+1 from the slots of rows H-2 and H-3
  always_comb begin
    if (line_bottom_first) begin
      incoming = center_row;
    end else if (line_bottom_second) begin
      incoming = oldest_row[11:0];
    end else begin
      incoming = pixel_delay[1];
    end
  end

  // Mirror rows -2 and -1 from rows 2 and 1
  always_comb begin
    if (line_top_first) begin
      entry[0] = incoming;
      entry[1] = newest_row;
    end else if (line_top_second) begin
      entry[0] = center_row;
      entry[1] = second_row;
    end else begin
      entry[0] = oldest_row[11:0];
      entry[1] = second_row;
    end
    entry[2] = center_row;
    entry[3] = newest_row;
    entry[4] = incoming;
  end

  // Shift the window by one column
  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      window[row][4] <= entry[row];
      for (int column = 0; column < 4; column++) begin
        window[row][column] <= window[row][column+1];
      end
    end
  end

  // Write the incoming row with the mask of row n-2
  always_ff @(posedge clk) begin
    write_pixel_delay <= {write_pixel_delay[MASK_DELAY-OLDEST_COLUMN_DELAY-2:0], window[4][0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_column <= '0;
    end else begin
      write_enable[0] <= active_delay[MASK_DELAY-2] && line_writes && !line_slot[1];
      write_enable[1] <= active_delay[MASK_DELAY-2] && line_writes && line_slot[1];
      write_column <= active_delay[MASK_DELAY-1] ? write_column + 9'd1 : 9'd0;
    end
  end

  assign write_slot = {line_center_valid ? mask : 4'd0,
                       write_pixel_delay[MASK_DELAY-OLDEST_COLUMN_DELAY-1]};

  // Carry the mask of row n-6 to the front bus
  always_ff @(posedge clk) begin
    mask_delay <= {mask_delay[FRONT_DELAY-READ_DELAY-2:0], oldest_row[15:12]};
  end

  assign front_mask = mask_delay[FRONT_DELAY-READ_DELAY-1];

  // Rebuild the line and column on the front bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_column <= '0;
      front_data_valid <= 1'b0;
      front_rows_known <= 1'b0;
    end else begin
      front_active <= active_delay[FRONT_DELAY-2];
      front_column <= front_active ? front_column + 9'd1 : 9'd0;
      front_data_valid <= active_delay[FRONT_DELAY-2]
                          && (front_active ? front_data_valid : line_center_valid);
      front_rows_known <= frame_rows_known
                          && (front_rows_known || (active_delay[FRONT_DELAY-2] && !front_active));
    end
  end

  always_ff @(posedge clk) begin
    if (!front_active) begin
      front_line <= stream_line;
      front_rows <= frame_rows;
    end
  end

endmodule

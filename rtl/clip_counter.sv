// Clipped-pixel count of each frame

module clip_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  // Output pixels as they enter the output registers
  input  logic        pixel_valid,
  input  logic [11:0] red,
  input  logic [11:0] green,
  input  logic [11:0] blue,
  input  logic        frame_end,
  input  logic        frame_cut_short,
  input  logic        clip_all,
  input  logic        clip_pause,

  input  logic        clear_status,
  input  logic [3:0]  frame_number,

  // Count and frame number of the last frame that ended
  output logic [19:0] clip_count,
  output logic [3:0]  clip_frame,
  output logic        clip_partial
);

  localparam logic [11:0] FULL_SCALE = 12'hfff;
  localparam logic [19:0] COUNT_LIMIT = 20'hfffff;

  logic        clipped;
  logic        last_pixel;
  logic [19:0] count;
  logic [19:0] frame_total;

  // Register the pixel's class beside the output registers
  // A pixel clips when any of its colours is at full scale, or with clip_all
  // set, when all three are. They take the same values as the output
  // registers, and the counts clear from clear_n, so they hold what the ports
  // show.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
      last_pixel <= 1'b0;
    end else begin
      clipped <= pixel_valid && !clip_pause && (clip_all ? (red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)
                                          : (red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE));
      last_pixel <= pixel_valid && frame_end;
    end
  end

  assign frame_total = (clipped && count != COUNT_LIMIT) ? count + 20'd1 : count;

  // Count through the frame, saturating, and capture the total with the
  // frame's number as its last pixel leaves. A status clear empties the
  // captured fields; the running count is left alone, so that the frame in
  // progress is counted whole.
  // The fields clear on the clock edge of clear_n, not on the reset net, so
  // that a STATUS copy never catches them half cleared. The pipeline clock
  // runs while the pixel reset is asserted.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      count <= '0;
      clip_count <= '0;
      clip_frame <= '0;
      clip_partial <= 1'b0;
    end else if (last_pixel) begin
      count <= '0;
      clip_count <= frame_total;
      clip_frame <= frame_number;
      clip_partial <= frame_cut_short;
    end else begin
      count <= frame_total;
      if (clear_status) begin
        clip_count <= '0;
        clip_frame <= '0;
        clip_partial <= 1'b0;
      end
    end
  end

endmodule

// Clipped-pixel count saturation proof

// The checker counts the clipped pixels of the frame in progress on its own, in a wider register that
// holds at 2^21 - 1, and proves that the counter equals that count held at 0xFFFFF. It also proves the
// pixel's class one clock after the inputs, the capture at the frame's last pixel, the clears, and that
// the fields hold between captures, under either setting of the white-clip mode. A frame of more than 2^20 pixels is too long for any run of the
// bench, so the proof starts from any count with the checker's own count equal to it.
module clip_counter_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear_n,
  input logic        pixel_valid,
  input logic [11:0] red,
  input logic [11:0] green,
  input logic [11:0] blue,
  input logic        frame_end,
  input logic        clip_all,
  input logic        clip_pause,
  input logic        clipped,
  input logic        last_pixel,
  input logic        clear_status,
  input logic [3:0]  frame_number,
  input logic [19:0] count,
  input logic [19:0] clip_count,
  input logic [3:0]  clip_frame
);

  localparam logic [19:0] LIMIT = 20'hFFFFF;

  logic [20:0] total;
  logic [20:0] total_with_pixel;
  logic        started = 1'b0;
  logic        checked = 1'b0;
  logic        expected_clipped;
  logic        expected_last;
  logic [19:0] expected_count;
  logic [3:0]  expected_frame;

  assign total_with_pixel = (clipped && total != '1) ? total + 21'd1 : total;

  // Count the frame's clipped pixels, up to 2^21 - 1
  always_ff @(posedge clk) begin
    if (!clear_n || last_pixel) begin
      total <= '0;
    end else begin
      total <= total_with_pixel;
    end
  end

  // Note what the next clock must show
  always_ff @(posedge clk) begin
    started <= 1'b1;
    checked <= rst_n;
    expected_clipped <= pixel_valid && !clip_pause && (clip_all ? (red == 12'hfff && green == 12'hfff && blue == 12'hfff)
                                                  : (red == 12'hfff || green == 12'hfff || blue == 12'hfff));
    expected_last <= pixel_valid && frame_end;
    if (!clear_n) begin
      expected_count <= '0;
      expected_frame <= '0;
    end else if (last_pixel) begin
      expected_count <= total_with_pixel > {1'b0, LIMIT} ? LIMIT : total_with_pixel[19:0];
      expected_frame <= frame_number;
    end else if (clear_status) begin
      expected_count <= '0;
      expected_frame <= '0;
    end else begin
      expected_count <= clip_count;
      expected_frame <= clip_frame;
    end
  end

  always_comb begin
    // Start from any count
    if (!started) assume (total == {1'b0, count});

    if (started) begin
      assert (count == (total > {1'b0, LIMIT} ? LIMIT : total[19:0]));
      assert (clip_count == expected_count && clip_frame == expected_frame);
    end

    // Class of the pixel, while out of reset
    if (checked && rst_n) assert (clipped == expected_clipped && last_pixel == expected_last);
    if (!rst_n) assert (!clipped && !last_pixel);
  end

endmodule

bind clip_counter clip_counter_check u_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .clear_n      (clear_n),
  .pixel_valid  (pixel_valid),
  .red          (red),
  .green        (green),
  .blue         (blue),
  .frame_end    (frame_end),
  .clip_all     (clip_all),
  .clip_pause   (clip_pause),
  .clipped      (clipped),
  .last_pixel   (last_pixel),
  .clear_status (clear_status),
  .frame_number (frame_number),
  .count        (count),
  .clip_count   (clip_count),
  .clip_frame   (clip_frame)
);

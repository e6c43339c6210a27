// Luma reconstruction and RGB output

module reconstruction
  import debayer_pkg::*;
(
  input  logic               clk,
  input  logic               free_clk,
  input  logic               pipe_enable,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               front_active,
  input  logic [12:0]        front_line,
  input  logic [8:0]         front_column,
  input  logic [12:0]        front_rows,
  input  logic               front_rows_known,
  input  logic               mask_enable,
  input  logic [7:0]         core0,
  input  logic [7:0]         gain0,
  input  logic [7:0]         core1,
  input  logic [7:0]         gain1,
  input  logic [12:0]        half_row_sum,
  input  logic signed [15:0] detail_first,
  input  logic signed [15:0] detail_second,
  input  logic [11:0]        delayed_y,
  input  logic signed [9:0]  delayed_cb,
  input  logic signed [9:0]  delayed_cr,
  input  logic [3:0]         delayed_mask,
  output logic               out_valid,
  output logic [11:0]        out_red,
  output logic [11:0]        out_green,
  output logic [11:0]        out_blue,
  output logic               out_frame_start,
  output logic               out_line_end,
  output logic               out_frame_end,
  output logic               next_valid,
  output logic [11:0]        next_red,
  output logic [11:0]        next_green,
  output logic [11:0]        next_blue,
  output logic               next_frame_end
);

  localparam logic [9:0] IDLE_CLOCK = 10'h3FF;

  // Clocks from a bus column to its output register's load
  localparam int OUTPUT_LOAD = 27;
  localparam int FIRST_LOAD = OUTPUT_FIRST_COLUMN + OUTPUT_LOAD;
  localparam int LAST_LOAD = OUTPUT_LAST_COLUMN + OUTPUT_LOAD;

  logic               line_start;
  logic [9:0]         line_clock;
  logic [12:0]        line_number;
  logic [12:0]        frame_rows;
  logic               frame_rows_known;
  logic               bottom_line;
  logic               output_line;
  logic               first_row;

  logic signed [15:0] detail_operand;
  logic signed [16:0] detail_low;
  logic signed [16:0] detail_high;
  logic signed [15:0] detail_cored;
  logic signed [20:0] detail_product_low;
  logic signed [20:0] detail_product_high;
  logic signed [23:0] detail_product;
  logic signed [19:0] detail_scaled;
  logic signed [19:0] detail_scaled_previous;

  logic               even_enable;
  logic               even_clock;
  logic               odd_enable;
  logic               odd_clock;
  logic signed [16:0] detail_sum;
  logic signed [20:0] scaled_sum;
  logic signed [18:0] coarse_sum [3];

  logic [12:0]        half_row_sum_previous;
  logic [13:0]        expanded_luma;
  logic signed [20:0] scaled_sum_previous;
  logic signed [21:0] expanded_detail;
  logic signed [18:0] coarse_sum_previous;
  logic signed [19:0] base;

  logic signed [15:0] fine_band;
  logic signed [16:0] fine_low;
  logic signed [16:0] fine_high;
  logic signed [15:0] fine_cored;
  logic signed [20:0] fine_product_low;
  logic signed [20:0] fine_product_high;
  logic signed [23:0] fine_product;
  logic signed [21:0] fine_scaled;

  logic [3:0]         mask_value;
  logic [3:0]         weight_now;
  logic [3:0]         weight_previous;
  logic               unmasked_now;
  logic               unmasked_previous;
  logic signed [23:0] fine_part_low;
  logic signed [23:0] fine_part_high;
  logic signed [25:0] fine_attenuated;
  logic signed [21:0] fine_term;
  logic signed [23:0] detail_part_low;
  logic signed [23:0] detail_part_high;
  logic signed [25:0] detail_attenuated;
  logic signed [21:0] detail_term;

  logic signed [22:0] partial_total;
  logic signed [23:0] total;
  logic signed [19:0] total_luma;
  logic [11:0]        luma;

  logic signed [14:0] red_upper;
  logic signed [14:0] red_lower;
  logic signed [19:0] green_red;
  logic signed [11:0] green_blue;
  logic signed [13:0] blue_upper;
  logic signed [12:0] blue_lower;
  logic signed [20:0] red_sum;
  logic signed [20:0] green_sum;
  logic signed [20:0] blue_sum;
  logic signed [12:0] red_term;
  logic signed [12:0] green_term;
  logic signed [12:0] blue_term;
  logic signed [13:0] red_value;
  logic signed [13:0] green_value;
  logic signed [13:0] blue_value;

  function automatic logic in_span(logic [9:0] clock, logic [9:0] first, logic [9:0] last);
    return (clock >= first) && (clock <= last);
  endfunction

  // Multiply a band by two bits of the mask weight
  function automatic logic signed [23:0] weight_part(logic signed [21:0] band, logic [1:0] weight);
    return (weight[0] ? 24'(band) : 24'sd0) + (weight[1] ? 24'(band) <<< 1 : 24'sd0);
  endfunction

  function automatic logic [11:0] clamp_code(logic signed [13:0] value);
    if (value < 0) begin
      return 12'd0;
    end
    if (value > 14'sd4095) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  // Count clocks from each line's first column
  assign line_start = front_active && (front_column == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clock <= IDLE_CLOCK;
    end else if (line_start) begin
      line_clock <= 10'd1;
    end else if (line_clock != IDLE_CLOCK) begin
      line_clock <= line_clock + 10'd1;
    end
  end

  // Hold the line's output row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 13'd0;
      frame_rows <= 13'd0;
      frame_rows_known <= 1'b0;
      bottom_line <= 1'b0;
    end else begin
      if (line_start) begin
        line_number <= front_line;
        frame_rows <= front_rows;
        frame_rows_known <= front_rows_known;
      end
      if (line_clock == 10'd1) begin
        bottom_line <= frame_rows_known && (line_number == frame_rows + 13'd5);
      end
    end
  end

  assign output_line = line_number >= 13'(OUTPUT_ROW_LAG);
  assign first_row = line_number == 13'(OUTPUT_ROW_LAG);

  // Core and scale both detail rows on alternate clocks
  assign detail_operand = line_clock[0] ? detail_second : detail_first;
  assign detail_low = 17'(detail_operand) - $signed({7'd0, core1, 2'b00});
  assign detail_high = 17'(detail_operand) + $signed({7'd0, core1, 2'b00});

  always_ff @(posedge clk) begin
    if (!detail_low[16]) begin
      detail_cored <= detail_low[15:0];
    end else if (detail_high[16]) begin
      detail_cored <= detail_high[15:0];
    end else begin
      detail_cored <= 16'sd0;
    end
    detail_product_low <= 21'(detail_cored) * $signed({17'd0, gain1[3:0]});
    detail_product_high <= 21'(detail_cored) * $signed({17'd0, gain1[7:4]});
    detail_product <= 24'(detail_product_low) + (24'(detail_product_high) <<< 4);
    detail_scaled_previous <= detail_scaled;
  end

  assign detail_scaled = 20'(detail_product >>> 4);

  // Form the output row's vertical sums at half resolution
  assign even_enable = output_line && !line_clock[0] && in_span(line_clock, 10'd16, 10'd530);
  assign odd_enable = output_line && line_clock[0] && in_span(line_clock, 10'd17, 10'd531);

  // Gate the free-running clock with the pipeline enable folded in, as in the pyramid
  clock_gate u_even_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  clock_gate u_odd_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    detail_sum <= 17'(detail_first) + 17'(detail_second);
    scaled_sum <= 21'(detail_scaled_previous) + 21'(detail_scaled);
  end

  // Rebuild the coarse band as 4*Y1 - L1, with the output's rounding folded in
  always_ff @(posedge odd_clock) begin
    coarse_sum[0] <= $signed({4'd0, half_row_sum, 2'b00}) - 19'(detail_sum) + 19'sd4;
    coarse_sum[1] <= coarse_sum[0];
    coarse_sum[2] <= coarse_sum[1];
  end

  // Expand each band along the row: an even column doubles its half column, an odd one adds the
  // next. The bands arrive at offsets of opposite parity, so their even columns do too.
  always_ff @(posedge clk) begin
    half_row_sum_previous <= half_row_sum;
    scaled_sum_previous <= scaled_sum;
    coarse_sum_previous <= coarse_sum[2];

    if (line_clock[0]) begin
      expanded_luma <= {half_row_sum, 1'b0};
      base <= 20'(coarse_sum[2]) <<< 1;
    end else begin
      expanded_luma <= 14'(half_row_sum) + 14'(half_row_sum_previous);
      base <= 20'(coarse_sum[2]) + 20'(coarse_sum_previous);
    end

    if (!line_clock[0]) begin
      expanded_detail <= 22'(scaled_sum) <<< 1;
    end else begin
      expanded_detail <= 22'(scaled_sum) + 22'(scaled_sum_previous);
    end
  end

  // Core and scale the fine band, kept in quarters of its unit since L0 is a multiple of 4
  assign fine_low = 17'(fine_band) - $signed({7'd0, core0, 2'b00});
  assign fine_high = 17'(fine_band) + $signed({7'd0, core0, 2'b00});

  always_ff @(posedge clk) begin
    fine_band <= $signed({2'b00, delayed_y, 2'b00}) - $signed({2'b00, expanded_luma});
    if (!fine_low[16]) begin
      fine_cored <= fine_low[15:0];
    end else if (fine_high[16]) begin
      fine_cored <= fine_high[15:0];
    end else begin
      fine_cored <= 16'sd0;
    end
    fine_product_low <= 21'(fine_cored) * $signed({17'd0, gain0[3:0]});
    fine_product_high <= 21'(fine_cored) * $signed({17'd0, gain0[7:4]});
    fine_product <= 24'(fine_product_low) + (24'(fine_product_high) <<< 4);
  end

  assign fine_scaled = 22'(fine_product >>> 2);

  // Attenuate both detail bands by the weight 16 - m, whose fifth bit stands alone
  assign mask_value = mask_enable ? delayed_mask : 4'd0;

  always_ff @(posedge clk) begin
    weight_now <= 4'd0 - mask_value;
    unmasked_now <= mask_value == 4'd0;
    weight_previous <= weight_now;
    unmasked_previous <= unmasked_now;
    fine_part_low <= weight_part(fine_scaled, weight_now[1:0]);
    fine_part_high <= unmasked_now ? 24'(fine_scaled) <<< 2
                                   : weight_part(fine_scaled, weight_now[3:2]);
    fine_term <= 22'(fine_attenuated >>> 4);
    detail_part_low <= weight_part(expanded_detail, weight_previous[1:0]);
    detail_part_high <= unmasked_previous ? 24'(expanded_detail) <<< 2
                                          : weight_part(expanded_detail, weight_previous[3:2]);
    detail_term <= 22'(detail_attenuated >>> 4);
  end

  assign fine_attenuated = 26'(fine_part_low) + (26'(fine_part_high) <<< 2);
  assign detail_attenuated = 26'(detail_part_low) + (26'(detail_part_high) <<< 2);

  // Add the bands coarse to fine and clamp
  assign total_luma = 20'(total >>> 4);

  always_ff @(posedge clk) begin
    partial_total <= 23'(base) + 23'(fine_term);
    total <= 24'(partial_total) + 24'(detail_term);
    if (total_luma < 0) begin
      luma <= 12'd0;
    end else if (total_luma > 20'sd4095) begin
      luma <= 12'd4095;
    end else begin
      luma <= total_luma[11:0];
    end
  end

  // Convert the chroma to color offsets in two stages: 1613 = 25*64 + 13, 1900 = 15*128 - 5*4
  always_ff @(posedge clk) begin
    red_upper <= (15'(delayed_cr) <<< 4) + (15'(delayed_cr) <<< 3) + 15'(delayed_cr);
    red_lower <= (15'(delayed_cr) <<< 3) + (15'(delayed_cr) <<< 2) + 15'(delayed_cr);
    green_red <= (20'(delayed_cr) <<< 9) - (20'(delayed_cr) <<< 5) - 20'(delayed_cr);
    green_blue <= (12'(delayed_cb) <<< 1) + 12'(delayed_cb);
    blue_upper <= (14'(delayed_cb) <<< 4) - 14'(delayed_cb);
    blue_lower <= (13'(delayed_cb) <<< 2) + 13'(delayed_cb);
    red_term <= 13'(red_sum >>> 8);
    green_term <= 13'(green_sum >>> 8);
    blue_term <= 13'(blue_sum >>> 8);
  end

  assign red_sum = (21'(red_upper) <<< 6) + 21'(red_lower) + 21'sd128;
  assign green_sum = 21'(green_red) + (21'(green_blue) <<< 6) + 21'sd128;
  assign blue_sum = (21'(blue_upper) <<< 7) - (21'(blue_lower) <<< 2) + 21'sd128;

  // Register the output pixel and its flags
  assign red_value = $signed({2'b00, luma}) + 14'(red_term);
  assign green_value = $signed({2'b00, luma}) - 14'(green_term);
  assign blue_value = $signed({2'b00, luma}) + 14'(blue_term);

  // The clip counter registers the next values on its own, so that each output register drives only
  // its port
  assign next_red = clamp_code(red_value);
  assign next_green = clamp_code(green_value);
  assign next_blue = clamp_code(blue_value);
  assign next_valid = output_line && in_span(line_clock, 10'(FIRST_LOAD), 10'(LAST_LOAD));
  assign next_frame_end = bottom_line && (line_clock == 10'(LAST_LOAD));

  always_ff @(posedge clk) begin
    out_red <= next_red;
    out_green <= next_green;
    out_blue <= next_blue;
  end

  // Flags without a reset
  // A flop with an asynchronous reset is too slow from its clock to the port
  // at ss. The flag terms come from line_clock, line_number and bottom_line,
  // whose reset values make every term zero, and the pipeline's clock runs
  // while the pixel reset is asserted, so the flags load zero in the reset.
  always_ff @(posedge clk) begin
    out_valid <= next_valid;
    out_frame_start <= first_row && (line_clock == 10'(FIRST_LOAD));
    out_line_end <= output_line && (line_clock == 10'(LAST_LOAD));
    out_frame_end <= next_frame_end;
  end

endmodule

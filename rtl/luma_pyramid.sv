// Luma pyramid

module luma_pyramid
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
  input  logic               front_data_valid,
  input  logic [11:0]        front_y,
  output logic [12:0]        half_row_sum,
  output logic signed [15:0] detail_first,
  output logic signed [15:0] detail_second
);

  localparam logic [9:0] IDLE_CLOCK = 10'h3FF;

  logic               line_start;
  logic [9:0]         line_clock;
  logic [12:0]        line_number;
  logic [12:0]        frame_rows;
  logic               frame_rows_known;
  logic               data_line;
  logic               bottom_line;

  logic               reduce_line;
  logic               quarter_line;
  logic               output_line;
  logic               first_reduce;
  logic               first_quarter;
  logic               quarter_slot;
  logic               odd_half_row;
  logic [1:0]         output_phase;

  logic [11:0]        luma_delay [3];
  logic               luma_read_enable;
  logic [8:0]         luma_read_address;
  logic [31:0]        luma_read_data;
  logic               luma_write_enable;
  logic [8:0]         luma_write_address;
  logic [31:0]        luma_write_data;

  logic               reduce_enable;
  logic               reduce_clock;
  logic [13:0]        column_sum;
  logic [13:0]        column_sum_previous;
  logic [15:0]        partial_sum;
  logic [11:0]        half_luma;

  logic               half_read;
  logic               quarter_read;
  logic               pyramid_read_enable;
  logic [8:0]         pyramid_read_address;
  logic [31:0]        pyramid_read_data;
  logic [11:0]        stored_even;
  logic [11:0]        stored_odd;
  logic               half_write;
  logic               quarter_write;
  logic               pyramid_write_enable;
  logic [8:0]         pyramid_write_address;
  logic [31:0]        pyramid_write_data;

  logic               half_enable;
  logic               half_clock;
  logic [13:0]        half_column_sum;
  logic [13:0]        half_column_sum_previous;
  logic [15:0]        quarter_partial_sum;
  logic [11:0]        even_half_delay [3];
  logic [11:0]        new_half_delay [3];
  logic signed [14:0] even_difference;
  logic signed [15:0] odd_difference;
  logic signed [14:0] even_detail;
  logic signed [15:0] odd_detail;
  logic signed [15:0] even_band;

  logic               previous_enable;
  logic               previous_clock;
  logic [11:0]        quarter_previous;
  logic               quarter_enable;
  logic               quarter_clock;
  logic [11:0]        quarter_luma;
  logic               coarse_enable;
  logic               coarse_clock;
  logic [11:0]        quarter_predecessor;
  logic [11:0]        coarse_even;
  logic signed [14:0] coarse_odd;

  logic               row_sum_enable;
  logic               row_sum_clock;
  logic               output_enable;
  logic               output_clock;
  logic [11:0]        row_first;
  logic [11:0]        row_second;
  logic [12:0]        row_sum;
  logic [12:0]        row_sum_delay [5];

  logic               detail_read_enable;
  logic [7:0]         detail_read_address;
  logic [31:0]        detail_read_data;
  logic signed [15:0] stored_lower;
  logic signed [15:0] stored_upper;
  logic               detail_write_enable;
  logic [7:0]         detail_write_address;

  function automatic logic in_span(logic [9:0] clock, logic [9:0] first, logic [9:0] last);
    return (clock >= first) && (clock <= last);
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

  // Hold the line's place in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 13'd0;
      frame_rows <= 13'd0;
      frame_rows_known <= 1'b0;
      data_line <= 1'b0;
      bottom_line <= 1'b0;
    end else begin
      if (line_start) begin
        line_number <= front_line;
        frame_rows <= front_rows;
        frame_rows_known <= front_rows_known;
        data_line <= front_data_valid;
      end
      if (line_clock == 10'd1) begin
        bottom_line <= frame_rows_known && (line_number == frame_rows + 13'd5);
      end
    end
  end

  assign reduce_line = data_line && line_number[0];
  assign quarter_line = data_line && (line_number[1:0] == 2'b01);
  assign output_line = line_number >= 13'(OUTPUT_ROW_LAG);
  assign first_reduce = line_number == 13'd3;
  assign first_quarter = line_number == 13'd5;
  assign quarter_slot = ~line_number[2];
  assign odd_half_row = line_number[1:0] == 2'b01;

  // Number the output row's place in its group of four, r mod 4 with r = n - 6
  assign output_phase = line_number[1:0] + 2'd2;

  // Read the two stored luma rows at the bus column
  always_ff @(posedge clk) begin
    luma_delay[0] <= front_y;
    luma_delay[1] <= luma_delay[0];
    luma_delay[2] <= luma_delay[1];
    luma_read_address <= front_column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_read_enable <= 1'b0;
      luma_write_enable <= 1'b0;
    end else begin
      luma_read_enable <= front_active && front_data_valid;
      luma_write_enable <= data_line && in_span(line_clock, 10'd3, 10'd514);
    end
  end

  // Write the new row into its slot and keep the other
  always_ff @(posedge clk) begin
    luma_write_address <= 9'(line_clock - 10'd3);
    if (line_number[0]) begin
      luma_write_data <= {8'd0, luma_delay[2], luma_read_data[11:0]};
    end else begin
      luma_write_data <= {8'd0, luma_read_data[23:12], luma_delay[2]};
    end
  end

  sram_512x32 u_luma_ram (
    .clk           (clk),
    .write_enable  (luma_write_enable),
    .write_mask    (4'hF),
    .write_address (luma_write_address),
    .write_data    (luma_write_data),
    .read_enable   (luma_read_enable),
    .read_address  (luma_read_address),
    .read_data     (luma_read_data)
  );

  // Reduce luma to half resolution
  assign reduce_enable = reduce_line && in_span(line_clock, 10'd3, 10'd515);

  // The band gates take the free-running clock with the pipeline enable folded in. Behind the
  // pipeline gate their registers would sit a whole clock tree deeper than the rest.
  clock_gate u_reduce_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && reduce_enable),
    .test_enable (scan_en),
    .gated_clk   (reduce_clock)
  );

  always_ff @(posedge reduce_clock) begin
    column_sum <= 14'(first_reduce ? luma_delay[2] : luma_read_data[23:12])
                + {1'b0, luma_read_data[11:0], 1'b0}
                + 14'(luma_delay[2]);
    column_sum_previous <= column_sum;
    partial_sum <= 16'(column_sum_previous) + {1'b0, column_sum, 1'b0} + 16'd8;
    half_luma <= 12'((partial_sum + 16'(column_sum)) >> 4);
  end

  // Share the pyramid read port between half and quarter rows
  assign half_read = (reduce_line || output_line) && line_clock[0] && in_span(line_clock, 10'd3, 10'd513);
  assign quarter_read = quarter_line && (line_clock[1:0] == 2'b10) && in_span(line_clock, 10'd6, 10'd514);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pyramid_read_enable <= 1'b0;
    end else begin
      pyramid_read_enable <= half_read || quarter_read;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_read) begin
      pyramid_read_address <= {2'b10, 7'((line_clock - 10'd6) >> 2)};
    end else begin
      pyramid_read_address <= {1'b0, 8'((line_clock - 10'd3) >> 1)};
    end
  end

  assign stored_even = pyramid_read_data[11:0];
  assign stored_odd = pyramid_read_data[23:12];

  // Merge the new row into its word, half rows on odd clocks and quarter rows on even ones
  assign half_write = reduce_line && !line_clock[0] && in_span(line_clock, 10'd6, 10'd516);
  assign quarter_write = quarter_line && (line_clock[1:0] == 2'b11) && in_span(line_clock, 10'd11, 10'd519);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pyramid_write_enable <= 1'b0;
    end else begin
      pyramid_write_enable <= half_write || quarter_write;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_write) begin
      pyramid_write_address <= {2'b10, 7'((line_clock - 10'd11) >> 2)};
      if (quarter_slot) begin
        pyramid_write_data <= {8'd0, quarter_luma, quarter_previous};
      end else begin
        pyramid_write_data <= {8'd0, quarter_previous, quarter_luma};
      end
    end else begin
      pyramid_write_address <= {1'b0, 8'((line_clock - 10'd6) >> 1)};
      if (odd_half_row) begin
        pyramid_write_data <= {8'd0, half_luma, stored_even};
      end else begin
        pyramid_write_data <= {8'd0, stored_odd, half_luma};
      end
    end
  end

  sram_512x32 u_pyramid_ram (
    .clk           (clk),
    .write_enable  (pyramid_write_enable),
    .write_mask    (4'hF),
    .write_address (pyramid_write_address),
    .write_data    (pyramid_write_data),
    .read_enable   (pyramid_read_enable),
    .read_address  (pyramid_read_address),
    .read_data     (pyramid_read_data)
  );

  // Reduce the half rows and form the detail pair
  assign half_enable = quarter_line && !line_clock[0] && in_span(line_clock, 10'd6, 10'd524);

  clock_gate u_half_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_column_sum <= 14'(first_quarter ? half_luma : stored_odd)
                     + {1'b0, stored_even, 1'b0}
                     + 14'(half_luma);
    half_column_sum_previous <= half_column_sum;
    quarter_partial_sum <= 16'(half_column_sum_previous) + {1'b0, half_column_sum, 1'b0} + 16'd8;

    even_half_delay[0] <= stored_even;
    new_half_delay[0] <= half_luma;
    for (int stage = 1; stage < 3; stage++) begin
      even_half_delay[stage] <= even_half_delay[stage - 1];
      new_half_delay[stage] <= new_half_delay[stage - 1];
    end

    // Subtract U twice, two clocks apart: the same quarter column serves an even half column, the
    // next one joins for an odd half column. The even half row's band is always even, so it is
    // kept halved.
    even_difference <= $signed({2'b00, even_half_delay[2], 1'b0}) - $signed({3'b000, coarse_even});
    odd_difference <= $signed({2'b00, new_half_delay[2], 2'b00}) - 16'(coarse_odd);
    even_detail <= even_difference - $signed({3'b000, coarse_even});
    odd_detail <= odd_difference - 16'(coarse_odd);
  end

  // Take the older quarter row from the other slot
  assign previous_enable = quarter_line && (line_clock[1:0] == 2'b01) && in_span(line_clock, 10'd9, 10'd517);

  clock_gate u_previous_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && previous_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    quarter_previous <= quarter_slot ? stored_even : stored_odd;
  end

  // Reduce to quarter resolution
  assign quarter_enable = quarter_line && (line_clock[1:0] == 2'b10) && in_span(line_clock, 10'd10, 10'd518);

  clock_gate u_quarter_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && quarter_enable),
    .test_enable (scan_en),
    .gated_clk   (quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    quarter_luma <= 12'((quarter_partial_sum + 16'(half_column_sum)) >> 4);
  end

  // Predict the odd half row from the two newest quarter rows; the even one's U, halved, is Y2
  assign coarse_enable = quarter_line && (line_clock[1:0] == 2'b11) && in_span(line_clock, 10'd11, 10'd519);
  assign quarter_predecessor = first_quarter ? quarter_luma : quarter_previous;

  clock_gate u_coarse_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && coarse_enable),
    .test_enable (scan_en),
    .gated_clk   (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse_even <= quarter_luma;
    coarse_odd <= $signed(15'(quarter_luma)) + $signed({2'b00, quarter_luma, 1'b0})
                - $signed(15'(quarter_predecessor));
  end

  // Read the stored detail pair ahead of its overwrite
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_read_enable <= 1'b0;
      detail_write_enable <= 1'b0;
    end else begin
      detail_read_enable <= output_line && !line_clock[0] && in_span(line_clock, 10'd12, 10'd522);
      detail_write_enable <= quarter_line && !line_clock[0] && in_span(line_clock, 10'd14, 10'd524);
    end
  end

  always_ff @(posedge clk) begin
    detail_read_address <= 8'((line_clock - 10'd12) >> 1);
    detail_write_address <= 8'((line_clock - 10'd14) >> 1);
  end

  sram_256x32 u_detail_ram (
    .clk           (clk),
    .write_enable  (detail_write_enable),
    .write_mask    (4'hF),
    .write_address (detail_write_address),
    .write_data    ({odd_detail, even_band}),
    .read_enable   (detail_read_enable),
    .read_address  (detail_read_address),
    .read_data     (detail_read_data)
  );

  assign even_band = {even_detail, 1'b0};
  assign stored_lower = detail_read_data[15:0];
  assign stored_upper = detail_read_data[31:16];

  // Sum the output row's half rows
  assign row_sum_enable = output_line && !line_clock[0] && in_span(line_clock, 10'd6, 10'd516);
  assign row_first = (output_phase == 2'd2) ? stored_odd : stored_even;
  assign row_second = (output_phase == 2'd0) ? stored_even : stored_odd;

  clock_gate u_row_sum_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && row_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (row_sum_clock)
  );

  always_ff @(posedge row_sum_clock) begin
    row_sum <= 13'(row_first) + 13'(row_second);
  end

  // Delay the row sum and pick the output row's detail rows
  assign output_enable = output_line && line_clock[0] && in_span(line_clock, 10'd7, 10'd525);

  clock_gate u_output_gate (
    .clk         (free_clk),
    .enable      (pipe_enable && output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    row_sum_delay[0] <= row_sum;
    for (int stage = 1; stage < 5; stage++) begin
      row_sum_delay[stage] <= row_sum_delay[stage - 1];
    end

    if (output_phase[1]) begin
      detail_first <= stored_upper;
    end else begin
      detail_first <= stored_lower;
    end

    // Take the newest pair straight from its write register, or its mirror at the frame's bottom
    case (output_phase)
      2'd3:    detail_second <= bottom_line ? stored_lower : even_band;
      2'd0:    detail_second <= stored_lower;
      default: detail_second <= stored_upper;
    endcase
  end

  assign half_row_sum = row_sum_delay[4];

endmodule

// Edge-directed demosaic

module demosaic
  import debayer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4:0][4:0][11:0] window,
  input  logic                  red_row,
  input  logic                  red_column,

  output logic [14:0]           gradient_min,
  output logic [14:0]           gradient_max,

  output logic [11:0]           red,
  output logic [11:0]           green,
  output logic [11:0]           blue
);

  localparam int DIRECTIONS = EDGE_DIRECTIONS;
  localparam int SAME_DIRECTIONS = DIRECTIONS < 4 ? DIRECTIONS : 4;
  localparam int COMPARISONS = DIRECTIONS * (DIRECTIONS - 1) / 2;

  // Same-color pairs of directions 0 to 3 and quad-sum pairs of 4 to 7, as
  // (row, column) of each end
  localparam int SAME_PAIRS [4][5][4] = '{
    '{'{0, -2, 0, 0}, '{0, 0, 0, 2}, '{0, -1, 0, 1}, '{-1, -1, -1, 1}, '{1, -1, 1, 1}},
    '{'{-2, 0, 0, 0}, '{0, 0, 2, 0}, '{-1, 0, 1, 0}, '{-1, -1, 1, -1}, '{-1, 1, 1, 1}},
    '{'{2, -2, 0, 0}, '{0, 0, -2, 2}, '{1, -1, -1, 1}, '{2, 0, 0, 2}, '{0, -2, -2, 0}},
    '{'{-2, -2, 0, 0}, '{0, 0, 2, 2}, '{-1, -1, 1, 1}, '{-2, 0, 0, 2}, '{0, -2, 2, 0}}
  };

  localparam int QUAD_PAIRS [4][5][4] = '{
    '{'{-1, -2, -2, 0}, '{0, -2, -1, 0}, '{1, -2, 0, 0}, '{0, -1, -1, 1}, '{1, -1, 0, 1}},
    '{'{0, -2, -2, -1}, '{1, -2, -1, -1}, '{0, -1, -2, 0}, '{1, -1, -1, 0}, '{1, 0, -1, 1}},
    '{'{-2, -2, 0, -1}, '{-1, -2, 1, -1}, '{-2, -1, 0, 0}, '{-1, -1, 1, 0}, '{-2, 0, 0, 1}},
    '{'{-2, -2, -1, 0}, '{-1, -2, 0, 0}, '{0, -2, 1, 0}, '{-2, -1, -1, 1}, '{-1, -1, 0, 1}}
  };

  // Green estimator of each direction
  localparam logic [1:0] HORIZONTAL = 2'd0;
  localparam logic [1:0] VERTICAL = 2'd1;
  localparam logic [1:0] AVERAGE = 2'd2;
  localparam logic [1:0] ESTIMATOR [8] = '{
    HORIZONTAL, VERTICAL, AVERAGE, AVERAGE, HORIZONTAL, VERTICAL, VERTICAL, HORIZONTAL
  };

  function automatic logic [11:0] clamp_code(input logic signed [17:0] value);
    if (value < 0) begin
      return 12'd0;
    end else if (value > 18'sd4095) begin
      return 12'd4095;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [11:0] distance_of(input logic [11:0] first, input logic [11:0] second);
    return first > second ? first - second : second - first;
  endfunction

  function automatic logic [13:0] quad_distance_of(input logic [13:0] first, input logic [13:0] second);
    return first > second ? first - second : second - first;
  endfunction

  logic [11:0] sample [-2:2][-2:2];

  for (genvar row = -2; row <= 2; row++) begin : g_row
    for (genvar column = -2; column <= 2; column++) begin : g_column
      assign sample[row][column] = window[row+2][column+2];
    end
  end

  // Sum the gradient of each direction in four stages
  logic [DIRECTIONS-1:0][14:0] gradient;

  for (genvar direction = 0; direction < SAME_DIRECTIONS; direction++) begin : g_same
    logic [4:0][11:0] distance;
    logic [12:0] first_pair;
    logic [12:0] second_pair;
    logic [11:0] last_distance;
    logic [13:0] four_distances;
    logic [11:0] fifth_distance;
    logic [14:0] value;

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < 5; pair++) begin
        distance[pair] <= distance_of(sample[SAME_PAIRS[direction][pair][0]][SAME_PAIRS[direction][pair][1]],
                                      sample[SAME_PAIRS[direction][pair][2]][SAME_PAIRS[direction][pair][3]]);
      end
      first_pair <= 13'(distance[0]) + 13'(distance[1]);
      second_pair <= 13'(distance[2]) + 13'(distance[3]);
      last_distance <= distance[4];
      four_distances <= 14'(first_pair) + 14'(second_pair);
      fifth_distance <= last_distance;
      value <= 15'(four_distances) + 15'(fifth_distance);
    end

    assign gradient[direction] = value;
  end

  if (DIRECTIONS > 4) begin : g_quads
    logic [13:0] quad [-2:1][-2:1];

    always_ff @(posedge clk) begin
      for (int row = -2; row <= 1; row++) begin
        for (int column = -2; column <= 1; column++) begin
          quad[row][column] <= 14'(sample[row][column]) + 14'(sample[row][column+1])
                               + 14'(sample[row+1][column]) + 14'(sample[row+1][column+1]);
        end
      end
    end

    for (genvar direction = 4; direction < DIRECTIONS; direction++) begin : g_direction
      logic [4:0][13:0] distance;
      logic [14:0] first_pair;
      logic [14:0] second_pair;
      logic [13:0] last_distance;
      logic [14:0] value;

      always_ff @(posedge clk) begin
        for (int pair = 0; pair < 5; pair++) begin
          distance[pair] <= quad_distance_of(quad[QUAD_PAIRS[direction-4][pair][0]][QUAD_PAIRS[direction-4][pair][1]],
                                             quad[QUAD_PAIRS[direction-4][pair][2]][QUAD_PAIRS[direction-4][pair][3]]);
        end
        first_pair <= 15'(distance[0]) + 15'(distance[1]);
        second_pair <= 15'(distance[2]) + 15'(distance[3]);
        last_distance <= distance[4];
        value <= 15'((17'(first_pair) + 17'(second_pair) + 17'(last_distance)) >> 2);
      end

      assign gradient[direction] = value;
    end
  end

  // Compare every pair of gradients
  logic [DIRECTIONS-1:0][14:0] gradient_held;
  logic [COMPARISONS-1:0] not_above;

  always_ff @(posedge clk) begin
    gradient_held <= gradient;
    for (int high = 1; high < DIRECTIONS; high++) begin
      for (int low = 0; low < high; low++) begin
        not_above[high*(high-1)/2+low] <= gradient[low] <= gradient[high];
      end
    end
  end

  // Pick the lowest and highest, the lower direction on a tie
  logic [DIRECTIONS-1:0] lowest;
  logic [DIRECTIONS-1:0] highest;
  logic [SAME_DIRECTIONS-1:0] same_lowest;
  logic [SAME_DIRECTIONS-1:0] same_highest;
  logic [14:0] lowest_value;
  logic [14:0] highest_value;
  logic [2:0] estimator_hot;

  always_comb begin
    lowest = '1;
    highest = '1;
    for (int high = 1; high < DIRECTIONS; high++) begin
      for (int low = 0; low < high; low++) begin
        if (not_above[high*(high-1)/2+low]) begin
          lowest[high] = 1'b0;
          highest[low] = 1'b0;
        end else begin
          lowest[low] = 1'b0;
          highest[high] = 1'b0;
        end
      end
    end

    // The detector ranks the same-color directions alone
    same_lowest = '1;
    same_highest = '1;
    for (int high = 1; high < SAME_DIRECTIONS; high++) begin
      for (int low = 0; low < high; low++) begin
        if (not_above[high*(high-1)/2+low]) begin
          same_lowest[high] = 1'b0;
          same_highest[low] = 1'b0;
        end else begin
          same_lowest[low] = 1'b0;
          same_highest[high] = 1'b0;
        end
      end
    end

    lowest_value = '0;
    highest_value = '0;
    estimator_hot = '0;
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      estimator_hot[ESTIMATOR[direction]] = estimator_hot[ESTIMATOR[direction]] | lowest[direction];
    end
    for (int direction = 0; direction < SAME_DIRECTIONS; direction++) begin
      lowest_value = lowest_value | (same_lowest[direction] ? gradient_held[direction] : 15'd0);
      highest_value = highest_value | (same_highest[direction] ? gradient_held[direction] : 15'd0);
    end
  end

  // Estimate green and the color differences beside the gradients
  logic [11:0] center [1:6];
  logic [1:0] site [1:6];

  logic [12:0] horizontal_inner;
  logic [12:0] horizontal_outer;
  logic [12:0] vertical_inner;
  logic [12:0] vertical_outer;
  logic [12:0] diagonal_top;
  logic [12:0] diagonal_bottom;
  logic [12:0] ring_north;
  logic [12:0] ring_south;
  logic [12:0] ring_west;
  logic [12:0] ring_east;

  logic [13:0] horizontal_sum;
  logic [13:0] vertical_sum;
  logic [12:0] horizontal_outer_held;
  logic [12:0] vertical_outer_held;
  logic [13:0] neighbours;
  logic [13:0] outer_neighbours;
  logic [13:0] diagonal;
  logic [13:0] ring_vertical;
  logic [13:0] ring_horizontal;
  logic signed [15:0] horizontal_edge;
  logic signed [15:0] vertical_edge;

  logic signed [15:0] horizontal_raw;
  logic signed [15:0] vertical_raw;
  logic signed [15:0] average_part;
  logic [14:0] diagonal_center;
  logic [14:0] ring;
  logic signed [15:0] diagonal_cross;
  logic signed [15:0] horizontal_edge_held;
  logic signed [15:0] vertical_edge_held;

  logic [11:0] green_horizontal;
  logic [11:0] green_vertical;
  logic signed [16:0] average_raw;
  logic signed [12:0] horizontal_difference;
  logic signed [12:0] vertical_difference;
  logic signed [12:0] diagonal_difference;

  logic [11:0] green_horizontal_held;
  logic [11:0] green_vertical_held;
  logic [11:0] green_average;
  logic signed [12:0] red_difference;
  logic signed [12:0] blue_difference;

  logic [11:0] green_center;
  logic signed [12:0] red_difference_held;
  logic signed [12:0] blue_difference_held;

  logic signed [16:0] horizontal_full;
  logic signed [16:0] vertical_full;
  logic signed [17:0] diagonal_full;

  // Carry the center sample and the site
  always_ff @(posedge clk) begin
    center[1] <= sample[0][0];
    site[1] <= {red_row, red_column};
    for (int stage = 2; stage <= 6; stage++) begin
      center[stage] <= center[stage-1];
      site[stage] <= site[stage-1];
    end
  end

  // Sum the neighbours in pairs
  always_ff @(posedge clk) begin
    horizontal_inner <= 13'(sample[0][-1]) + 13'(sample[0][1]);
    horizontal_outer <= 13'(sample[0][-2]) + 13'(sample[0][2]);
    vertical_inner <= 13'(sample[-1][0]) + 13'(sample[1][0]);
    vertical_outer <= 13'(sample[-2][0]) + 13'(sample[2][0]);
    diagonal_top <= 13'(sample[-1][-1]) + 13'(sample[-1][1]);
    diagonal_bottom <= 13'(sample[1][-1]) + 13'(sample[1][1]);
    ring_north <= 13'(sample[-2][-1]) + 13'(sample[-2][1]);
    ring_south <= 13'(sample[2][-1]) + 13'(sample[2][1]);
    ring_west <= 13'(sample[-1][-2]) + 13'(sample[1][-2]);
    ring_east <= 13'(sample[-1][2]) + 13'(sample[1][2]);
  end

  // Form the partial sums
  always_ff @(posedge clk) begin
    horizontal_sum <= 14'(horizontal_inner) + 14'(center[1]);
    vertical_sum <= 14'(vertical_inner) + 14'(center[1]);
    horizontal_outer_held <= horizontal_outer;
    vertical_outer_held <= vertical_outer;
    neighbours <= 14'(horizontal_inner) + 14'(vertical_inner);
    outer_neighbours <= 14'(horizontal_outer) + 14'(vertical_outer);
    diagonal <= 14'(diagonal_top) + 14'(diagonal_bottom);
    ring_vertical <= 14'(ring_north) + 14'(ring_south);
    ring_horizontal <= 14'(ring_west) + 14'(ring_east);
    horizontal_edge <= 16'sd4 * $signed({3'b0, horizontal_inner}) - $signed({3'b0, horizontal_outer});
    vertical_edge <= 16'sd4 * $signed({3'b0, vertical_inner}) - $signed({3'b0, vertical_outer});
  end

  // Combine them into the estimator and difference numerators
  always_ff @(posedge clk) begin
    horizontal_raw <= 16'sd2 * $signed({2'b0, horizontal_sum}) - $signed({3'b0, horizontal_outer_held});
    vertical_raw <= 16'sd2 * $signed({2'b0, vertical_sum}) - $signed({3'b0, vertical_outer_held});
    average_part <= 16'sd2 * $signed({2'b0, neighbours}) - $signed({2'b0, outer_neighbours});
    diagonal_center <= 15'(diagonal) + 15'({center[2], 1'b0});
    ring <= 15'(ring_vertical) + 15'(ring_horizontal);
    diagonal_cross <= 16'sd2 * $signed({2'b0, diagonal}) - $signed({2'b0, neighbours});
    horizontal_edge_held <= horizontal_edge;
    vertical_edge_held <= vertical_edge;
  end

  assign horizontal_full = 17'(horizontal_edge_held) - $signed({2'b0, diagonal_center});
  assign vertical_full = 17'(vertical_edge_held) - $signed({2'b0, diagonal_center});
  assign diagonal_full = 18'sd2 * 18'(diagonal_cross) - $signed({3'b0, ring});

  // Clamp the directional estimates and scale the differences
  always_ff @(posedge clk) begin
    green_horizontal <= clamp_code(18'(horizontal_raw >>> 2));
    green_vertical <= clamp_code(18'(vertical_raw >>> 2));
    average_raw <= 17'(average_part) + $signed({3'b0, center[3], 2'b0});
    horizontal_difference <= 13'(horizontal_full >>> 3);
    vertical_difference <= 13'(vertical_full >>> 3);
    diagonal_difference <= 13'(diagonal_full >>> 4);
  end

  // Choose the differences for the site
  always_ff @(posedge clk) begin
    green_horizontal_held <= green_horizontal;
    green_vertical_held <= green_vertical;
    green_average <= clamp_code(18'(average_raw >>> 3));
    case (site[4])
      2'b11: begin
        red_difference <= 13'sd0;
        blue_difference <= diagonal_difference;
      end
      2'b00: begin
        red_difference <= diagonal_difference;
        blue_difference <= 13'sd0;
      end
      2'b10: begin
        red_difference <= horizontal_difference;
        blue_difference <= vertical_difference;
      end
      default: begin
        red_difference <= vertical_difference;
        blue_difference <= horizontal_difference;
      end
    endcase
  end

  // Take green along the direction of the lowest gradient. With two
  // directions the average estimator never applies, so its branch folds away.
  always_ff @(posedge clk) begin
    gradient_min <= lowest_value;
    gradient_max <= highest_value;
    red_difference_held <= red_difference;
    blue_difference_held <= blue_difference;
    if (site[5][1] != site[5][0]) begin
      green_center <= center[5];
    end else if (estimator_hot[HORIZONTAL]) begin
      green_center <= green_horizontal_held;
    end else if (estimator_hot[VERTICAL] || DIRECTIONS < 3) begin
      green_center <= green_vertical_held;
    end else begin
      green_center <= green_average;
    end
  end

  // Add the color differences
  always_ff @(posedge clk) begin
    green <= green_center;
    red <= site[6] == 2'b11
           ? center[6]
           : clamp_code(18'($signed({1'b0, green_center})) + 18'(red_difference_held));
    blue <= site[6] == 2'b00
            ? center[6]
            : clamp_code(18'($signed({1'b0, green_center})) + 18'(blue_difference_held));
  end

endmodule

// RGB to YCbCr conversion

module color_convert (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [11:0]       red,
  input  logic [11:0]       green,
  input  logic [11:0]       blue,

  output logic [11:0]       y,
  output logic signed [9:0] cb,
  output logic signed [9:0] cr
);

  logic [17:0] red_product;
  logic [19:0] green_product;
  logic [16:0] blue_product;
  logic [11:0] red_held [1:2];
  logic [11:0] blue_held [1:2];
  logic [11:0] luma [2:4];
  logic signed [12:0] blue_minus_luma;
  logic signed [12:0] red_minus_luma;
  logic signed [20:0] blue_scaled;
  logic signed [20:0] red_scaled;
  logic signed [11:0] blue_rounded;
  logic signed [11:0] red_rounded;

  function automatic logic signed [9:0] clamp_chroma(input logic signed [11:0] value);
    if (value < -12'sd512) begin
      return 10'sh200;
    end else if (value > 12'sd511) begin
      return 10'sd511;
    end else begin
      return value[9:0];
    end
  endfunction

  // Weight the channels
  always_ff @(posedge clk) begin
    red_product <= 18'd54 * 18'(red);
    green_product <= 20'd183 * 20'(green);
    blue_product <= 17'd19 * 17'(blue);
    red_held[1] <= red;
    blue_held[1] <= blue;
  end

  // Sum and round to luma
  always_ff @(posedge clk) begin
    luma[2] <= 12'((21'(red_product) + 21'(green_product) + 21'(blue_product) + 21'd128) >> 8);
    red_held[2] <= red_held[1];
    blue_held[2] <= blue_held[1];
  end

  // Take the color differences
  always_ff @(posedge clk) begin
    blue_minus_luma <= $signed({1'b0, blue_held[2]}) - $signed({1'b0, luma[2]});
    red_minus_luma <= $signed({1'b0, red_held[2]}) - $signed({1'b0, luma[2]});
    luma[3] <= luma[2];
  end

  // Scale them
  always_ff @(posedge clk) begin
    blue_scaled <= 21'sd138 * 21'(blue_minus_luma);
    red_scaled <= 21'sd163 * 21'(red_minus_luma);
    luma[4] <= luma[3];
  end

  // Round and clamp
  assign blue_rounded = 12'((blue_scaled + 21'sd512) >>> 10);
  assign red_rounded = 12'((red_scaled + 21'sd512) >>> 10);

  always_ff @(posedge clk) begin
    y <= luma[4];
    cb <= clamp_chroma(blue_rounded);
    cr <= clamp_chroma(red_rounded);
  end

endmodule

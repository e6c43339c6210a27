// Moire detector

module moire_detector (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0][2:0][11:0] window,
  input  logic [14:0]           gradient_min,
  input  logic [14:0]           gradient_max,
  input  logic [11:0]           moire_threshold,
  input  logic [2:0]            moire_shift,

  output logic [3:0]            mask
);

  logic signed [12:0] step [-1:1][0:1];
  logic [3:0][13:0] quad_pair;
  logic [14:0] upper_energy;
  logic [14:0] lower_energy;
  logic [13:0] energy_quarter;
  logic signed [15:0] energy_term;
  logic signed [15:0] energy_term_held;
  logic signed [16:0] excess;
  logic signed [16:0] shifted;

  function automatic logic [13:0] magnitude_of(input logic signed [14:0] value);
    return value < 0 ? 14'(-value) : 14'(value);
  endfunction

  // Take horizontal steps in the three center rows
  always_ff @(posedge clk) begin
    for (int row = -1; row <= 1; row++) begin
      for (int column = 0; column <= 1; column++) begin
        step[row][column] <= $signed({1'b0, window[row+1][column+1]})
                             - $signed({1'b0, window[row+1][column]});
      end
    end
  end

  // Add the modulations of neighbouring quads, which cancel in a flat field.
  // A quad's modulation is the difference between the horizontal steps of
  // its two rows, so each pair reduces to a few steps.
  always_ff @(posedge clk) begin
    quad_pair[0] <= magnitude_of(15'(step[0][0]) - 15'(step[-1][0]) + 15'(step[0][1]) - 15'(step[-1][1]));
    quad_pair[1] <= magnitude_of(15'(step[1][0]) - 15'(step[0][0]) + 15'(step[1][1]) - 15'(step[0][1]));
    quad_pair[2] <= magnitude_of(15'(step[1][0]) - 15'(step[-1][0]));
    quad_pair[3] <= magnitude_of(15'(step[1][1]) - 15'(step[-1][1]));
  end

  // Sum the chroma energy
  always_ff @(posedge clk) begin
    upper_energy <= 15'(quad_pair[0]) + 15'(quad_pair[1]);
    lower_energy <= 15'(quad_pair[2]) + 15'(quad_pair[3]);
    energy_quarter <= 14'((16'(upper_energy) + 16'(lower_energy)) >> 2);
  end

  // Subtract the threshold and wait for the gradients
  always_ff @(posedge clk) begin
    energy_term <= $signed({2'b0, energy_quarter}) - 16'($signed(moire_threshold));
    energy_term_held <= energy_term;
  end

  // Score against the gradient spread and scale into the mask
  always_ff @(posedge clk) begin
    excess <= 17'(energy_term_held) + $signed({1'b0, gradient_min, 1'b0})
              - $signed({2'b0, gradient_max});
  end

  assign shifted = excess >>> moire_shift;

  always_ff @(posedge clk) begin
    if (shifted < 0) begin
      mask <= 4'd0;
    end else if (shifted > 17'sd15) begin
      mask <= 4'd15;
    end else begin
      mask <= shifted[3:0];
    end
  end

endmodule

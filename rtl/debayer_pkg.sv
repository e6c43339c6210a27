// Debayer engine package

package debayer_pkg;

  // Sizing parameter: edge directions of the demosaic and moire detector
  localparam int EDGE_DIRECTIONS = 8;

  // Stripe geometry
  localparam int LINE_PIXELS = 512;
  localparam int BLANK_CLOCKS = 32;
  localparam int LINE_CLOCKS = LINE_PIXELS + BLANK_CLOCKS;
  localparam int OUTPUT_FIRST_COLUMN = 16;
  localparam int OUTPUT_LAST_COLUMN = 495;

  // Line schedule
  localparam int WINDOW_ROW_LAG = 2;
  localparam int OUTPUT_ROW_LAG = 6;

endpackage

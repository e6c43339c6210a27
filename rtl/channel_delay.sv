// Four-line delay of luma, chroma and mask

module channel_delay
  import debayer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              front_active,
  input  logic [12:0]       front_line,
  input  logic [8:0]        front_column,
  input  logic              front_data_valid,
  input  logic [11:0]       front_y,
  input  logic signed [9:0] front_cb,
  input  logic signed [9:0] front_cr,
  input  logic [3:0]        front_mask,
  output logic [11:0]       delayed_y,
  output logic signed [9:0] delayed_cb,
  output logic signed [9:0] delayed_cr,
  output logic [3:0]        delayed_mask
);

  localparam logic [9:0] IDLE_CLOCK = 10'h3FF;

  // Clocks from the bus to the reconstruction's use of each field
  localparam int LUMA_DELAY = 18;
  localparam int MASK_DELAY = 21;
  localparam int CHROMA_DELAY = 25;

  // The first delay stage holds the word read three clocks after the bus
  localparam int LUMA_STAGES = LUMA_DELAY - 3;
  localparam int CHROMA_STAGES = CHROMA_DELAY - 3;

  logic              line_start;
  logic [9:0]        line_clock;
  logic              data_line;
  logic [1:0]        line_memory;
  logic [1:0]        bus_memory;
  logic              bus_output_line;

  logic [31:0]       bus_word [2];
  logic [3:0]        read_enable;
  logic [8:0]        read_address;
  logic [31:0]       read_data [4];
  logic [31:0]       selected_word;
  logic [3:0]        write_enable;
  logic [8:0]        write_address;
  logic [31:0]       write_data;

  logic [11:0]       luma_delay [LUMA_STAGES];
  logic [19:0]       chroma_delay [CHROMA_STAGES];
  logic [3:0]        mask_delay [MASK_DELAY];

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

  // Keep row r in memory r mod 4, written in line r+2 and read in line r+6
  assign bus_memory = front_line[1:0] + 2'd2;
  assign bus_output_line = front_line >= 13'(OUTPUT_ROW_LAG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_line <= 1'b0;
      line_memory <= 2'd0;
    end else if (line_start) begin
      data_line <= front_data_valid;
      line_memory <= bus_memory;
    end
  end

  // Read the old row at the bus column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      write_enable <= 4'd0;
    end else begin
      for (int memory = 0; memory < 4; memory++) begin
        read_enable[memory] <= front_active && bus_output_line && (bus_memory == 2'(memory));
        write_enable[memory] <= data_line && (line_memory == 2'(memory)) && (line_clock >= 10'd2)
                              && (line_clock <= 10'd513);
      end
    end
  end

  // Write the new row two clocks after the read
  always_ff @(posedge clk) begin
    read_address <= front_column;
    bus_word[0] <= {front_cr, front_cb, front_y};
    bus_word[1] <= bus_word[0];
    write_address <= 9'(line_clock - 10'd2);
    write_data <= bus_word[1];
  end

  sram_512x32 u_delay_ram0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_mask    (4'hF),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  sram_512x32 u_delay_ram1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_mask    (4'hF),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  sram_512x32 u_delay_ram2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_mask    (4'hF),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2])
  );

  sram_512x32 u_delay_ram3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_mask    (4'hF),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3])
  );

  // Delay the read row to the reconstruction
  assign selected_word = read_data[line_memory];

  always_ff @(posedge clk) begin
    luma_delay[0] <= selected_word[11:0];
    chroma_delay[0] <= selected_word[31:12];
    mask_delay[0] <= front_mask;
    for (int stage = 1; stage < LUMA_STAGES; stage++) begin
      luma_delay[stage] <= luma_delay[stage - 1];
    end
    for (int stage = 1; stage < CHROMA_STAGES; stage++) begin
      chroma_delay[stage] <= chroma_delay[stage - 1];
    end
    for (int stage = 1; stage < MASK_DELAY; stage++) begin
      mask_delay[stage] <= mask_delay[stage - 1];
    end
  end

  assign delayed_y = luma_delay[LUMA_STAGES - 1];
  assign delayed_cb = chroma_delay[CHROMA_STAGES - 1][9:0];
  assign delayed_cr = chroma_delay[CHROMA_STAGES - 1][19:10];
  assign delayed_mask = mask_delay[MASK_DELAY - 1];

endmodule

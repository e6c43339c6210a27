// Output flags in a pixel reset

// The flag registers have no reset. Every clock edge with the pipeline's reset asserted must load
// all four with zero, from the reset values of the registers that their terms come from.
module flag_reset_check (
  input logic clk,
  input logic rst_n,
  input logic out_valid,
  input logic out_frame_start,
  input logic out_line_end,
  input logic out_frame_end
);

  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  always_comb begin
    if (reset_edge) begin
      assert (!out_valid && !out_frame_start && !out_line_end && !out_frame_end);
    end
  end

endmodule

bind reconstruction flag_reset_check u_flag_reset_check (.*);

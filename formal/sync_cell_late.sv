// Two-stage synchronizer with a late capture

// Model of sync_cell for the handshake proofs. A change of the input may be taken one clock late, as a
// first stage that goes metastable and settles to the old value would take it. The choice is free on
// every clock, but a change is never held back twice.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic held;
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      held <= 1'b0;
      data_out <= 1'b0;
    end else begin
      if (data_in != first_stage && late && !held) begin
        held <= 1'b1;
      end else begin
        first_stage <= data_in;
        held <= 1'b0;
      end
      data_out <= first_stage;
    end
  end

endmodule

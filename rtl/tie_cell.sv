// Tie cell

// Synthesis takes the kit's cell of this name in place of this text, which
// gives the simulators its outputs.
module sky130_fd_sc_hd__conb_1 (
  output logic HI,
  output logic LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule

module SDFHx1_ASAP7_75t_R (
  QN,
  D,
  SE,
  SI,
  CLK
);

  output QN;
  input D;
  input SE;
  input SI;
  input CLK;

  // the output moves 20 ps after the edge, so a register whose clock passes more
  // zero-delay buffers still takes the old value
  reg state = 1'b0;

  always @(posedge CLK) begin
    state <= #0.02 SE ? SI : D;
  end

  assign QN = ~state;

endmodule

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

  // No initial value: a flop that no reset reaches starts unknown in Icarus and at a random value
  // in Verilator. The output moves 20 ps after the edge, so a flop whose clock passes more zero-delay
  // buffers still takes the old value.
  reg state;

  always @(posedge CLK) begin
    state <= #0.02 SE ? SI : D;
  end

  assign QN = ~state;

endmodule

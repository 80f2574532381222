// The kit's integrated clock gate in the global step of the invariant proofs
// Its latch holds the enable of the low phase, which is the value just before the rising edge,
// and in the step model that is the enable of the step of the edge.

module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  assign GCLK = CLK & (ENA | SE);
endmodule

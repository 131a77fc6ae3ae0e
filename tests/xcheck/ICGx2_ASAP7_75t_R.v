module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  // latch open while the clock is low, starting unknown like every other state
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

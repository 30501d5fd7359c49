// The enable is taken while the clock is low and held while it is high, so a
// change of GATE or SCE never cuts a pulse short.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

// bond pad
module bondpad_70x70 (pad);
  inout pad;
endmodule

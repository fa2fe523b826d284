// Models of the kit's gating cells, which Yosys leaves out when it reads the cells from Liberty.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enabled;

  always @*
    if (!CLK) enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enabled;

  always @*
    if (!CLK) enabled = GATE;

  assign GCLK = CLK & enabled;

endmodule

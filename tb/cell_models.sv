// Plain models of the two kit cells in the RTL, for the bench's own build. Sign-off models cells the same way from
// Liberty; the kit's Verilog models order the clock root against its loads differently in zero-delay simulation.

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

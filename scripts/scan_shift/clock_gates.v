// -----------------------------------------------------------------------------
// clock_gates.v
// Clock gate cell models for the scan simulation
// -----------------------------------------------------------------------------
// Yosys builds no model from these cells' state tables. The enable latch is
// open while CLK is low, as in the kit's own model.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// -----------------------------------------------------------------------------
// models.sv
// Clock gate cell model for Verilator
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

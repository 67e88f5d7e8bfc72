// -----------------------------------------------------------------------------
// nse_tile_ctrl.sv
// Tile input registers, stage flags and readout
// -----------------------------------------------------------------------------
module nse_tile_ctrl
  import nse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic                    op_valid,
  input  logic                    op_first,
  input  logic                    op_last,
  input  logic [OP_W-1:0]         op_data,
  input  logic [COEF_W*LANES-1:0] coef_data,
  input  logic [1:0]              rd_sel,
  input  logic [OP_W*LANES-1:0]   lane_result,
  output logic [OP_W-1:0]         operand,
  output logic [COEF_W*LANES-1:0] coef,
  output logic                    first,
  output logic                    multiply_enable,
  output logic                    product_enable,
  output logic                    accumulate_enable,
  output logic                    result_enable,
  output logic [OP_W-1:0]         rd_data
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic flag_clk;
  logic input_clk;
  logic input_enable;

  assign input_enable = op_valid & ~stall;

  nse_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  nse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // ---------------------------------------------------------------------------
  // I4: operand and coefficient registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge input_clk) begin
    operand <= op_data;
    coef    <= coef_data;
  end

  // ---------------------------------------------------------------------------
  // I4 to I7: valid, first and last flags
  // ---------------------------------------------------------------------------
  logic valid_i4;
  logic valid_i5;
  logic valid_i6;
  logic valid_i7;
  logic first_i4;
  logic first_i5;
  logic first_i6;
  logic last_i4;
  logic last_i5;
  logic last_i6;
  logic last_i7;

  // Flags load on every edge that is not stalled, which empties each stage
  // after the last column of a pass.
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_i4 <= 1'b0;
      valid_i5 <= 1'b0;
      valid_i6 <= 1'b0;
      valid_i7 <= 1'b0;
      first_i4 <= 1'b0;
      first_i5 <= 1'b0;
      first_i6 <= 1'b0;
      last_i4  <= 1'b0;
      last_i5  <= 1'b0;
      last_i6  <= 1'b0;
      last_i7  <= 1'b0;
    end else begin
      valid_i4 <= op_valid;
      valid_i5 <= valid_i4;
      valid_i6 <= valid_i5;
      valid_i7 <= valid_i6;
      first_i4 <= op_first;
      first_i5 <= first_i4;
      first_i6 <= first_i5;
      last_i4  <= op_last;
      last_i5  <= last_i4;
      last_i6  <= last_i5;
      last_i7  <= last_i6;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane gate enables
  // ---------------------------------------------------------------------------
  assign first             = first_i6;
  assign multiply_enable   = valid_i4 & ~stall;
  assign product_enable    = valid_i5 & ~stall;
  assign accumulate_enable = valid_i6 & ~stall;
  assign result_enable     = valid_i7 & last_i7 & ~stall;

  // ---------------------------------------------------------------------------
  // Readout multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    rd_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_sel == 2'(lane)) begin
        rd_data = lane_result[OP_W*lane +: OP_W];
      end
    end
  end

endmodule

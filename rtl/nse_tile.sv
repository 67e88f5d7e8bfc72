// -----------------------------------------------------------------------------
// nse_tile.sv
// Solver tile of MAC lanes
// -----------------------------------------------------------------------------
module nse_tile
  import nse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_valid,
  input  logic                    op_first,
  input  logic                    op_last,
  input  logic [OP_W-1:0]         op_data,
  input  logic [COEF_W*LANES-1:0] coef_data,
  input  logic                    stall,
  input  logic [1:0]              rd_sel,
  output logic [OP_W-1:0]         rd_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // The scan chains are stitched by the flow, which connects these inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset retiming
  // ---------------------------------------------------------------------------
  logic tile_rst_n;

  nse_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic [OP_W-1:0]         operand;
  logic [COEF_W*LANES-1:0] coef;
  logic                    first;
  logic                    multiply_enable;
  logic                    product_enable;
  logic                    accumulate_enable;
  logic                    result_enable;
  logic [OP_W*LANES-1:0]   lane_result;

  nse_tile_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .scan_en           (scan_en),
    .stall             (stall),
    .op_valid          (op_valid),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_data           (op_data),
    .coef_data         (coef_data),
    .rd_sel            (rd_sel),
    .lane_result       (lane_result),
    .operand           (operand),
    .coef              (coef),
    .first             (first),
    .multiply_enable   (multiply_enable),
    .product_enable    (product_enable),
    .accumulate_enable (accumulate_enable),
    .result_enable     (result_enable),
    .rd_data           (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nse_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .multiply_enable   (multiply_enable),
      .product_enable    (product_enable),
      .accumulate_enable (accumulate_enable),
      .result_enable     (result_enable),
      .first             (first),
      .coef              (coef[COEF_W*lane +: COEF_W]),
      .operand           (operand),
      .result            (lane_result[OP_W*lane +: OP_W])
    );
  end

endmodule

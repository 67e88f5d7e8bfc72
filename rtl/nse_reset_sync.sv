// -----------------------------------------------------------------------------
// nse_reset_sync.sv
// Reset release synchronizer with test bypass
// -----------------------------------------------------------------------------
module nse_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // Release chain
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  // In test mode the tree follows the pin, because shifted scan data in these
  // flops would otherwise reset the logic behind them.
  assign rst_n_out = test_mode ? rst_n_in : stage_q[STAGES-1];

endmodule

// -----------------------------------------------------------------------------
// step_monitor.sv
// Step tick, result and history write times
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module step_monitor (
  input wire       clk,
  input wire       step_tick,
  input wire       res_valid,
  input wire       res_ready,
  input wire       res_last,
  input wire [1:0] hist_a_men,
  input wire [1:0] hist_a_wen,
  input wire       apb_hist_write
);

  int steps_done = 0;
  int ticks      = 0;

  // Tick rises on the bench's falling clock edge
  always @(posedge step_tick) begin
    ticks++;
    $display("WINDOW tick %0d %.3f", ticks, $realtime);
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      $display("WINDOW result %0d %.3f %0d", steps_done + 1, $realtime, res_last);
      if (res_last === 1'b1) begin
        steps_done++;
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (hist_a_men[m] === 1'b1 && hist_a_wen[m] === 1'b1) begin
        $display("WINDOW history_write %0d %.3f %0d %0d", ticks, $realtime, m, apb_hist_write === 1'b1);
      end
    end
  end

  always @(posedge clk) begin
    $display("WINDOW clock %.3f", $realtime);
  end

endmodule

bind lisbon_nse step_monitor u_step_monitor (
  .clk            (clk),
  .step_tick      (step_tick),
  .res_valid      (res_valid),
  .res_ready      (res_ready),
  .res_last       (res_data[31]),
  .hist_a_men     (hist_a_men),
  .hist_a_wen     (hist_a_wen),
  .apb_hist_write (hist_wr_req)
);

// -----------------------------------------------------------------------------
// idle_tb.sv
// Idle point of the final netlist for activity
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module idle_tb #(
  parameter real CLK_PERIOD    = 7.14,
  parameter real PCLK_PERIOD   = 20.0,
  parameter int  RESET_CYCLES  = 20,
  parameter int  SETTLE_CYCLES = 100,
  parameter int  WINDOW_CYCLES = 2000
);

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ===========================================================================
  // Design
  // ===========================================================================
  // No APB access is made, so CONTROL.RUN keeps its reset value of 0
  wire [31:0] res_data;
  wire [31:0] prdata;
  wire [15:0] scan_out;
  wire        src_ready;
  wire        res_valid;
  wire        pready;
  wire        pslverr;

  lisbon_nse dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .src_valid (1'b0),
    .src_data  (32'h0),
    .src_ready (src_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b1),
    .step_tick (1'b0),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (16'h0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'h0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Reset, settling and window
  // ===========================================================================
  // The window opens at a falling clk edge, so it holds exactly WINDOW_CYCLES
  // rising edges. The dump starts there, and the run goes on for 1 ns after
  // the window closes so that the closing edge is in the dump.
  int  window_edges = 0;
  int  window_pclk  = 0;
  bit  in_window    = 0;
  real opened;

  always @(posedge clk) if (in_window) window_edges++;
  always @(posedge pclk) if (in_window) window_pclk++;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("IDLE reset released at %.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(negedge clk);
    $dumpfile("idle.vcd");
    $dumpvars(0, dut);
    opened    = $realtime;
    in_window = 1;
    $display("IDLE window opens at %.3f ns", opened);

    repeat (WINDOW_CYCLES) @(negedge clk);
    in_window = 0;
    $display("IDLE window closes at %.3f ns", $realtime);
    $display("IDLE window %.3f ns, clk edges %0d, pclk edges %0d", $realtime - opened, window_edges,
             window_pclk);
    if (src_ready || res_valid || pslverr) begin
      $display("IDLE ERROR the design left idle: src_ready %b, res_valid %b, pslverr %b", src_ready,
               res_valid, pslverr);
    end
    #1 $finish;
  end

endmodule

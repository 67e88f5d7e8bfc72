// -----------------------------------------------------------------------------
// nse_bcast_stage.sv
// Wing channel repeater for issue and memory requests
// -----------------------------------------------------------------------------
module nse_bcast_stage
  import nse_pkg::*;
#(
  parameter int FEEDERS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n_in,
  input  logic                   test_mode,
  input  logic                   scan_en,
  output logic                   rst_n_out,
  input  logic                   stall_next,

  // Issue from the hub
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [COEF_ADDR_W-1:0] in_addr,
  input  logic [OP_W-1:0]        in_op,

  // Issue to the feeders (I1)
  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_last,
  output logic [COEF_ADDR_W-1:0] out_addr,
  output logic [OP_W-1:0]        out_op,

  // Memory request from the hub
  input  logic                   mem_req_in,
  input  logic                   mem_write_in,
  input  logic [3:0]             mem_target_in,
  input  logic [COEF_ADDR_W-1:0] mem_addr_in,
  input  logic                   mem_half_in,
  input  logic [31:0]            mem_wdata_in,

  // Memory request to the feeders
  output logic                   mem_req_out,
  output logic                   mem_write_out,
  output logic [3:0]             mem_target_out,
  output logic [COEF_ADDR_W-1:0] mem_addr_out,
  output logic                   mem_half_out,
  output logic [31:0]            mem_wdata_out,

  // Responses from the feeders and to the hub
  input  logic [FEEDERS-1:0]     mem_done_in,
  input  logic [FEEDERS-1:0]     mem_error_in,
  input  logic [31:0]            mem_rdata_in [FEEDERS],
  output logic                   mem_done_out,
  output logic                   mem_error_out,
  output logic [31:0]            mem_rdata_out
);

  // ---------------------------------------------------------------------------
  // Reset retiming
  // ---------------------------------------------------------------------------
  nse_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // ---------------------------------------------------------------------------
  // Stall copy and I1 registers
  // ---------------------------------------------------------------------------
  logic stall_copy;
  logic issue_clk;

  always_ff @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (!stall_copy) begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last  <= in_last;
    end
  end

  nse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (in_valid & ~stall_copy),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    out_addr <= in_addr;
    out_op   <= in_op;
  end

  // ---------------------------------------------------------------------------
  // Memory request
  // ---------------------------------------------------------------------------
  logic request_clk;

  always_ff @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      mem_req_out <= 1'b0;
    end else begin
      mem_req_out <= mem_req_in;
    end
  end

  nse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (mem_req_in),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mem_write_out  <= mem_write_in;
    mem_target_out <= mem_target_in;
    mem_addr_out   <= mem_addr_in;
    mem_half_out   <= mem_half_in;
    mem_wdata_out  <= mem_wdata_in;
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // Only one feeder answers, and an error is only raised with its done. Read
  // data is valid with mem_done_out only.
  logic        response_clk;
  logic [31:0] rdata_merged;

  always_comb begin
    rdata_merged = '0;
    for (int f = 0; f < FEEDERS; f++) begin
      rdata_merged = rdata_merged | ({32{mem_done_in[f]}} & mem_rdata_in[f]);
    end
  end

  always_ff @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      mem_done_out  <= 1'b0;
      mem_error_out <= 1'b0;
    end else begin
      mem_done_out  <= |mem_done_in;
      mem_error_out <= |mem_error_in;
    end
  end

  nse_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|mem_done_in),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    mem_rdata_out <= rdata_merged;
  end

endmodule

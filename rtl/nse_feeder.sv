// -----------------------------------------------------------------------------
// nse_feeder.sv
// Coefficient SRAM control and tile site registers
// -----------------------------------------------------------------------------
module nse_feeder
  import nse_pkg::*;
#(
  parameter int TILE_ID = 0
) (
  input  logic                    clk,
  input  logic                    rst_n_in,
  input  logic                    test_mode,
  input  logic                    scan_en,
  output logic                    tile_rst_n,
  input  logic                    stall_next,

  // Issue from the broadcast stage (I1)
  input  logic                    issue_valid,
  input  logic                    issue_first,
  input  logic                    issue_last,
  input  logic [COEF_ADDR_W-1:0]  issue_addr,
  input  logic [OP_W-1:0]         issue_op,

  // Coefficient SRAM
  output logic                    ram_men,
  output logic                    ram_wen,
  output logic                    ram_ren,
  output logic [COEF_ADDR_W-1:0]  ram_addr,
  output logic [COEF_WORD_W-1:0]  ram_din,
  output logic [COEF_WORD_W-1:0]  ram_bm,
  input  logic [COEF_WORD_W-1:0]  ram_dout,

  // Tile
  output logic                    op_valid,
  output logic                    op_first,
  output logic                    op_last,
  output logic [OP_W-1:0]         op_data,
  output logic [COEF_W*LANES-1:0] coef_data,
  output logic                    stall,
  output logic [1:0]              rd_sel,
  input  logic [OP_W-1:0]         rd_data,

  // Memory request and response
  input  logic                    mem_req,
  input  logic                    mem_write,
  input  logic [3:0]              mem_target,
  input  logic [COEF_ADDR_W-1:0]  mem_addr,
  input  logic                    mem_half,
  input  logic [31:0]             mem_wdata,
  output logic                    mem_done,
  output logic                    mem_error,
  output logic [31:0]             mem_rdata,

  // Readout site
  input  logic [1:0]              rd_lane,
  input  logic                    rd_capture,
  input  logic                    shift,
  input  logic [OP_W-1:0]         chain_in,
  output logic [OP_W-1:0]         chain_out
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
    .rst_n_out (tile_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Stall copy
  // ---------------------------------------------------------------------------
  // This flop also drives the tile's stall pin, so it is clocked like the tile.
  logic stall_copy;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  assign stall = stall_copy;

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------
  // An access waits for a bubble at I1 with the copy clear. The cycles it
  // waits with the copy set are counted, and the 256th cancels it.
  logic       request;
  logic       access_pending;
  logic [7:0] wait_count;
  logic       grant;
  logic       cancel;
  logic       read_wait;
  logic       wait_clk;

  assign request = mem_req & (mem_target == 4'(TILE_ID));
  assign grant   = access_pending & ~issue_valid & ~stall_copy;
  assign cancel  = access_pending & stall_copy & (wait_count == 8'd255);

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      access_pending <= 1'b0;
    end else if (request) begin
      access_pending <= 1'b1;
    end else if (grant || cancel) begin
      access_pending <= 1'b0;
    end
  end

  // A grant needs stall_copy low, so it never meets a counting edge.
  // A gate whose registers have a reset stays open while the reset is low, so
  // that a simulation starting in reset gives them an edge to reset on.
  nse_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (request | (access_pending & stall_copy & ~cancel) | ~tile_rst_n),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      wait_count <= '0;
    end else if (request) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // A write is done at the edge that performs it, a read one edge later, when
  // DOUT holds its word.
  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      read_wait <= 1'b0;
      mem_done  <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      read_wait <= grant & ~mem_write;
      mem_done  <= (grant & mem_write) | read_wait | cancel;
      mem_error <= cancel;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM control
  // ---------------------------------------------------------------------------
  // A_MEN stays low while the copy is set, so that the column on DOUT
  // survives the stall.
  logic issue_read;

  assign issue_read = issue_valid & ~stall_copy;
  assign ram_men    = issue_read | grant;
  assign ram_wen    = grant & mem_write;
  assign ram_ren    = ~ram_wen;
  assign ram_addr   = issue_valid ? issue_addr : mem_addr;
  assign ram_din    = {mem_wdata, mem_wdata};
  assign ram_bm     = {{32{mem_half}}, {32{~mem_half}}};

  // ---------------------------------------------------------------------------
  // Read-back register
  // ---------------------------------------------------------------------------
  logic                   readback_clk;
  logic [COEF_WORD_W-1:0] readback;

  nse_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback <= ram_dout;
  end

  assign mem_rdata = mem_half ? readback[63:32] : readback[31:0];

  // ---------------------------------------------------------------------------
  // I2: operand delay
  // ---------------------------------------------------------------------------
  logic            i2_valid;
  logic            i2_first;
  logic            i2_last;
  logic [OP_W-1:0] i2_op;
  logic            i2_clk;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      i2_valid <= 1'b0;
      i2_first <= 1'b0;
      i2_last  <= 1'b0;
    end else if (!stall_copy) begin
      i2_valid <= issue_valid;
      i2_first <= issue_first;
      i2_last  <= issue_last;
    end
  end

  nse_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_op <= issue_op;
  end

  // ---------------------------------------------------------------------------
  // I3: DOUT capture and operand delay
  // ---------------------------------------------------------------------------
  logic i3_clk;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last  <= 1'b0;
    end else if (!stall_copy) begin
      op_valid <= i2_valid;
      op_first <= i2_first;
      op_last  <= i2_last;
    end
  end

  nse_clock_gate u_i3_gate (
    .clk         (clk),
    .enable      (i2_valid & ~stall_copy),
    .test_enable (scan_en),
    .gated_clk   (i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    op_data   <= i2_op;
    coef_data <= ram_dout[COEF_W*LANES-1:0];
  end

  // ---------------------------------------------------------------------------
  // Readout site
  // ---------------------------------------------------------------------------
  logic capture_q;
  logic shift_q;
  logic chain_clk;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      rd_sel    <= '0;
      capture_q <= 1'b0;
      shift_q   <= 1'b0;
    end else begin
      rd_sel    <= rd_lane;
      capture_q <= rd_capture;
      shift_q   <= shift;
    end
  end

  nse_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (capture_q | shift_q),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_out <= capture_q ? rd_data : chain_in;
  end

endmodule

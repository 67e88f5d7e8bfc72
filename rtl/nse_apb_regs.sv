// -----------------------------------------------------------------------------
// nse_apb_regs.sv
// APB register block across pclk and clk
// -----------------------------------------------------------------------------
module nse_apb_regs
  import nse_pkg::*;
(
  // APB on pclk
  input  logic               pclk,
  input  logic               presetn,
  input  logic [15:0]        paddr,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,

  // Solver clock
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  // Control and tables
  output logic               run,
  output pass_entry_t        pass_shadow [PASSES],
  output line_entry_t        line_shadow [ENDS],

  // Solver status
  input  logic               running,
  input  logic               clearing,
  input  logic               framing_error_set,
  input  logic               tick_overflow_set,
  input  logic               overrun_event,
  input  logic [2:0]         pending,
  input  logic [15:0]        step_count,
  input  logic               step_done,
  input  logic [15:0]        step_cycles,
  input  logic               run_clear,

  // Memory window
  output logic               mem_req,
  output logic               mem_write,
  output logic [3:0]         mem_target,
  output logic [7:0]         mem_addr,
  output logic               mem_half,
  output logic [31:0]        mem_wdata,
  input  logic               mem_done,
  input  logic               mem_error,
  input  logic [31:0]        mem_rdata
);

  logic        preset_n;
  logic        req;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  // pclk reset release
  nse_reset_sync #(
    .STAGES (2)
  ) u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n)
  );

  // pclk side
  nse_apb_slave u_slave (
    .pclk      (pclk),
    .preset_n  (preset_n),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .clk_rst_n (rst_n),
    .req       (req),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_write (req_write),
    .ack       (ack),
    .rsp_rdata (rsp_rdata),
    .rsp_error (rsp_error)
  );

  // clk side
  nse_reg_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .preset_n          (preset_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .ack               (ack),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
    .run               (run),
    .pass_shadow       (pass_shadow),
    .line_shadow       (line_shadow),
    .running           (running),
    .clearing          (clearing),
    .framing_error_set (framing_error_set),
    .tick_overflow_set (tick_overflow_set),
    .overrun_event     (overrun_event),
    .pending           (pending),
    .step_count        (step_count),
    .step_done         (step_done),
    .step_cycles       (step_cycles),
    .run_clear         (run_clear),
    .mem_req           (mem_req),
    .mem_write         (mem_write),
    .mem_target        (mem_target),
    .mem_addr          (mem_addr),
    .mem_half          (mem_half),
    .mem_wdata         (mem_wdata),
    .mem_done          (mem_done),
    .mem_error         (mem_error),
    .mem_rdata         (mem_rdata)
  );

endmodule

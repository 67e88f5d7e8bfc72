// -----------------------------------------------------------------------------
// nse_reg_bank.sv
// Solver registers, tables and memory window on clk
// -----------------------------------------------------------------------------
module nse_reg_bank
  import nse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               preset_n,
  input  logic               scan_en,

  // Handshake from pclk
  input  logic               req,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  input  logic               req_write,
  output logic               ack,
  output logic [31:0]        rsp_rdata,
  output logic               rsp_error,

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

  // Register words (byte address / 4)
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_STATUS  = 5'd2;
  localparam logic [4:0] WORD_OVERRUN = 5'd3;
  localparam logic [4:0] WORD_STEP    = 5'd4;
  localparam logic [4:0] WORD_CYCLES  = 5'd5;
  localparam logic [4:0] WORD_MAX     = 5'd6;

  logic              req_seen;
  logic              req_copied;
  logic [13:2]       request_addr;
  logic [31:0]       request_wdata;
  logic              request_write;
  logic              pclk_active;
  logic              mem_busy;
  logic              drop;
  logic              take;
  logic              finish;

  logic [4:0]        decoded_word;
  logic              decoded_reg_space;
  logic              decoded_coef_space;
  logic              decoded_hist_space;
  logic              coef_space;
  logic              hist_space;
  logic              mem_space;
  logic              sel_control;
  logic              sel_status;
  logic              sel_overrun;
  logic              sel_step;
  logic              sel_cycles;
  logic              sel_max;
  logic              sel_pass;
  logic              sel_line;
  logic [1:0]        pass_index;
  logic [2:0]        line_index;

  pass_entry_t       pass_wdata;
  line_entry_t       line_wdata;
  logic [ENDS-1:0]   line_blocks_pass;
  logic              pass_refused;
  logic              line_refused;
  logic              reg_error;
  logic [31:0]       reg_rdata;
  logic              reg_commit;

  pass_entry_t [PASSES-1:0] pass_table;
  line_entry_t [ENDS-1:0]   line_table;

  logic              framing_error;
  logic              tick_overflow;
  logic [7:0]        overrun;
  logic [15:0]       last_cycles;
  logic [15:0]       max_cycles;
  logic              run_start;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  nse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The pclk reset view resets to 1 (out of reset). This is safe because req
  // is low while pclk is in reset, and the view settles two edges later.
  nse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_preset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (preset_n),
    .q     (pclk_active)
  );

  // The request fields and their address decode are copied into clk
  // registers beside the bank while the synchronized req is high, and the
  // request is taken from the copy one edge later. The long wires from the
  // APB slave and the decode then lie on the crossing, which the request
  // registers hold still, and only the table logic and the read multiplexer
  // run between clk flops.
  logic request_clk;

  nse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_seen),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= req_addr[13:2];
    request_wdata <= req_wdata;
    request_write <= req_write;
    coef_space    <= decoded_coef_space;
    hist_space    <= decoded_hist_space;
    sel_control   <= decoded_reg_space & (decoded_word == WORD_CONTROL);
    sel_status    <= decoded_reg_space & (decoded_word == WORD_STATUS);
    sel_overrun   <= decoded_reg_space & (decoded_word == WORD_OVERRUN);
    sel_step      <= decoded_reg_space & (decoded_word == WORD_STEP);
    sel_cycles    <= decoded_reg_space & (decoded_word == WORD_CYCLES);
    sel_max       <= decoded_reg_space & (decoded_word == WORD_MAX);
    sel_pass      <= decoded_reg_space & (decoded_word[4:2] == 3'b010);
    sel_line      <= decoded_reg_space & (decoded_word[4:3] == 2'b10);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_copied <= 1'b0;
    end else begin
      req_copied <= req_seen;
    end
  end

  // Acknowledge
  assign take   = req_copied & ~ack & ~mem_busy & pclk_active;
  assign finish = (take & ~mem_space) | (mem_busy & mem_done & ~drop & pclk_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      if (~pclk_active | ~req_seen) begin
        ack <= 1'b0;
      end else if (finish) begin
        ack <= 1'b1;
      end
    end
  end

  // Response data
  logic response_clk;

  nse_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (take & ~mem_space) begin
      rsp_rdata <= reg_error ? '0 : reg_rdata;
      rsp_error <= reg_error;
    end else begin
      rsp_rdata <= mem_error ? '0 : mem_rdata;
      rsp_error <= mem_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory window
  // ---------------------------------------------------------------------------

  // A memory access already issued is always waited for, also across presetn,
  // so that its late mem_done cannot be taken for the next request. The answer
  // is then dropped instead of acknowledged. These three flags stay on the free
  // clock, because drop must set while the window fields hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req  <= 1'b0;
      mem_busy <= 1'b0;
      drop     <= 1'b0;
    end else begin
      mem_req <= take & mem_space;

      if (take & mem_space) begin
        mem_busy <= 1'b1;
      end else if (mem_done) begin
        mem_busy <= 1'b0;
      end

      if (mem_busy & mem_done) begin
        drop <= 1'b0;
      end else if (mem_busy & ~pclk_active) begin
        drop <= 1'b1;
      end
    end
  end

  // Request fields, held until mem_done
  logic window_clk;

  nse_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take & mem_space),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    mem_write  <= request_write;
    mem_target <= coef_space ? {1'b0, request_addr[13:11]} : {3'b100, request_addr[10]};
    mem_addr   <= coef_space ? request_addr[10:3] : request_addr[9:2];
    mem_half   <= coef_space & request_addr[2];
    mem_wdata  <= request_wdata;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign decoded_word       = req_addr[6:2];
  assign decoded_reg_space  = (req_addr[15:7] == '0) & (req_addr[1:0] == 2'b00);
  assign decoded_coef_space = (req_addr[15:14] == 2'b01) & (32'(req_addr[13:11]) < TILES) & (req_addr[1:0] == 2'b00);
  assign decoded_hist_space = (req_addr[15:11] == 5'b10000) & (req_addr[1:0] == 2'b00);

  assign mem_space  = coef_space | hist_space;
  assign pass_index = request_addr[3:2];
  assign line_index = request_addr[4:2];

  // ---------------------------------------------------------------------------
  // Write refusals
  // ---------------------------------------------------------------------------

  assign pass_wdata = pass_entry_t'(request_wdata[$bits(pass_entry_t)-1:0]);
  assign line_wdata = line_entry_t'(request_wdata[$bits(line_entry_t)-1:0]);

  // Enabled lines with delay 63 in the addressed pass
  for (genvar e = 0; e < ENDS; e++) begin : g_line_check
    assign line_blocks_pass[e] = line_table[e].enable
                               & (line_table[e].pass == pass_index)
                               & (line_table[e].delay == 6'd63);
  end

  // Slow phases (EVEN, ODD) have bit 1 set
  assign pass_refused = pass_wdata.phase[1] & (|line_blocks_pass);
  assign line_refused = line_wdata.enable
                      & ((line_wdata.delay == 6'd0)
                      | ((line_wdata.delay == 6'd63) & pass_table[line_wdata.pass].phase[1]));

  // ---------------------------------------------------------------------------
  // Register read and error
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (sel_control) begin
      reg_rdata[0] = run;
    end else if (sel_status) begin
      reg_rdata[0]   = running;
      reg_rdata[1]   = clearing;
      reg_rdata[2]   = framing_error;
      reg_rdata[3]   = tick_overflow;
      reg_rdata[6:4] = pending;
    end else if (sel_overrun) begin
      reg_rdata[7:0] = overrun;
    end else if (sel_step) begin
      reg_rdata[15:0] = step_count;
    end else if (sel_cycles) begin
      reg_rdata[15:0] = last_cycles;
    end else if (sel_max) begin
      reg_rdata[15:0] = max_cycles;
    end else if (sel_pass) begin
      reg_rdata[$bits(pass_entry_t)-1:0] = pass_table[pass_index];
      reg_error = request_write & pass_refused;
    end else if (sel_line) begin
      reg_rdata[$bits(line_entry_t)-1:0] = line_table[line_index];
      reg_error = request_write & line_refused;
    end else begin
      reg_error = 1'b1;
    end
  end

  assign reg_commit = take & ~mem_space & request_write & ~reg_error;

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  // A hardware stop wins over a CONTROL write in the same cycle, and every
  // status event wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      framing_error <= 1'b0;
      tick_overflow <= 1'b0;
    end else begin
      if (run_clear) begin
        run <= 1'b0;
      end else if (reg_commit & sel_control) begin
        run <= request_wdata[0];
      end

      if (framing_error_set) begin
        framing_error <= 1'b1;
      end else if (reg_commit & sel_status & request_wdata[2]) begin
        framing_error <= 1'b0;
      end

      if (tick_overflow_set) begin
        tick_overflow <= 1'b1;
      end else if (reg_commit & sel_status & request_wdata[3]) begin
        tick_overflow <= 1'b0;
      end
    end
  end

  // Overrun counter
  logic overrun_clk;

  // A gate whose registers have a reset stays open while the reset is low, so
  // that a simulation starting in reset gives them an edge to reset on.
  nse_clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      ((reg_commit & sel_overrun) | (overrun_event & (overrun != 8'hFF)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (reg_commit & sel_overrun) begin
      overrun <= {7'd0, overrun_event};
    end else begin
      overrun <= overrun + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Step timing
  // ---------------------------------------------------------------------------

  assign run_start = reg_commit & sel_control & request_wdata[0] & ~run;

  logic last_clk;
  logic max_clk;

  nse_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (step_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycles <= '0;
    end else begin
      last_cycles <= step_cycles;
    end
  end

  // A completing step wins over a clear of the largest step time.
  nse_clock_gate u_max_gate (
    .clk         (clk),
    .enable      ((step_done & (step_cycles > max_cycles)) | run_start | (reg_commit & sel_max) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_cycles <= '0;
    end else if (step_done) begin
      max_cycles <= step_cycles;
    end else begin
      max_cycles <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow tables
  // ---------------------------------------------------------------------------

  // One gate per table entry
  for (genvar p = 0; p < PASSES; p++) begin : g_pass_entry
    logic entry_clk;

    nse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((reg_commit & sel_pass & (pass_index == 2'(p))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_table[p] <= '0;
      end else begin
        pass_table[p] <= pass_wdata;
      end
    end
  end

  for (genvar e = 0; e < ENDS; e++) begin : g_line_entry
    logic entry_clk;

    nse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((reg_commit & sel_line & (line_index == 3'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_table[e] <= '0;
      end else begin
        line_table[e] <= line_wdata;
      end
    end
  end

  for (genvar p = 0; p < PASSES; p++) begin : g_pass_out
    assign pass_shadow[p] = pass_table[p];
  end

  for (genvar e = 0; e < ENDS; e++) begin : g_line_out
    assign line_shadow[e] = line_table[e];
  end

endmodule

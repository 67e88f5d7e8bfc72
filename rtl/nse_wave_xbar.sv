// -----------------------------------------------------------------------------
// nse_wave_xbar.sv
// Wave update and history ring writes
// -----------------------------------------------------------------------------
module nse_wave_xbar
  import nse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // The history wrappers disable the macros in test mode themselves.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        word_valid,
  input  logic [1:0]                  word_pass,
  input  logic [4:0]                  word_node,
  input  logic [OP_W-1:0]             word_data,
  input  logic [5:0]                  word_step,
  input  line_entry_t                 line_active [ENDS],
  input  logic                        end_slow [ENDS],
  input  logic [OP_W-1:0]             wave [ENDS],
  input  logic                        clear_start,
  output logic                        clear_busy,
  output logic                        xbar_idle,
  input  logic                        hist_wr_req,
  input  logic                        hist_wr_sel,
  input  logic [HIST_ADDR_W-1:0]      hist_wr_addr,
  input  logic [HIST_WORD_W-1:0]      hist_wr_data,
  output logic                        hist_wr_done,
  input  logic                        fetch_next,
  input  logic [HIST_ADDR_W-1:0]      fetch_next_addr,
  output logic [1:0]                  a_men,
  output logic [1:0]                  a_wen,
  output logic [1:0][HIST_ADDR_W-1:0] a_addr,
  output logic [1:0][HIST_WORD_W-1:0] a_din
);

  localparam int                WAVE_W   = OP_W;
  localparam int                WIDE_W   = OP_W + 2;
  localparam logic [WAVE_W-1:0] WAVE_MAX = {1'b0, {(WAVE_W-1){1'b1}}};
  localparam logic [WAVE_W-1:0] WAVE_MIN = {1'b1, {(WAVE_W-1){1'b0}}};

  // ---------------------------------------------------------------------------
  // Word capture
  // ---------------------------------------------------------------------------
  logic              captured_valid;
  logic [1:0]        captured_pass;
  logic [4:0]        captured_node;
  logic [5:0]        captured_step;
  logic [WAVE_W-1:0] captured_voltage;
  logic              word_clk;

  nse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    captured_pass    <= word_pass;
    captured_node    <= word_node;
    captured_step    <= word_step;
    captured_voltage <= word_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= word_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring clear
  // ---------------------------------------------------------------------------
  // The count runs one past the last word, so that clear_busy stays up until
  // the last zero word has left the port registers.
  logic       clear_active;
  logic [8:0] clear_count;
  logic       clear_issue;
  logic       clear_clk;

  assign clear_issue = clear_active & ~clear_count[8];
  assign clear_busy  = clear_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (!clear_issue) begin
      clear_active <= 1'b0;
    end
  end

  // A gate whose registers have a reset stays open while the reset is low, so
  // that a simulation starting in reset gives them an edge to reset on.
  nse_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_start | clear_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clear_start) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Wave update and pending writes, one entry per line end
  // ---------------------------------------------------------------------------
  logic [ENDS-1:0]                  pending;
  logic [ENDS-1:0]                  pending_macro;
  logic [ENDS-1:0][HIST_ADDR_W-1:0] pending_addr;
  logic [ENDS-1:0][WAVE_W-1:0]      pending_wave;
  logic [ENDS-1:0]                  granted;

  for (genvar e = 0; e < ENDS; e++) begin : g_end
    line_entry_t       line;
    logic              match;
    logic [WIDE_W-1:0] doubled;
    logic [WIDE_W-1:0] incoming;
    logic [WIDE_W-1:0] difference;
    logic [2:0]        top_bits;
    logic              overflow;
    logic [WAVE_W-1:0] limit;
    logic [WAVE_W-1:0] outgoing;
    logic              end_clk;
    logic [2:0]        far_end;
    logic [WAVE_W-1:0] held_wave;
    logic [1:0]        writes_left;
    logic [5:0]        slot;
    logic              slot_clk;

    assign line  = line_active[e];
    assign match = captured_valid & line.enable & (line.pass == captured_pass) & (line.node == captured_node);

    // b = 2v - a is exact in 26 bits before saturation
    assign doubled    = {captured_voltage[WAVE_W-1], captured_voltage, 1'b0};
    assign incoming   = {{2{wave[e][WAVE_W-1]}}, wave[e]};
    assign difference = doubled - incoming;

    assign top_bits = difference[WIDE_W-1:WAVE_W-1];
    assign overflow = (top_bits != 3'b000) & (top_bits != 3'b111);
    assign limit    = difference[WIDE_W-1] ? WAVE_MIN : WAVE_MAX;
    assign outgoing = overflow ? limit : difference[WAVE_W-1:0];

    nse_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (match),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      far_end   <= line.far_end;
      held_wave <= outgoing;
    end

    assign pending_macro[e] = far_end[2];
    assign pending_addr[e]  = {far_end[1:0], slot};
    assign pending_wave[e]  = held_wave;

    // A slow end writes slot s + d and then s + d + 1
    nse_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (match | granted[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        writes_left <= '0;
      end else if (match) begin
        writes_left <= end_slow[e] ? 2'd2 : 2'd1;
      end else begin
        writes_left <= writes_left - 2'd1;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (match) begin
        slot <= captured_step + line.delay;
      end else if (granted[e]) begin
        slot <= slot + 6'd1;
      end
    end

    assign pending[e] = writes_left != 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Port A arbitration per macro
  // ---------------------------------------------------------------------------
  // Priority: clear, then the line ends in ascending order, then APB. An APB
  // write also waits while a word is in capture, so that every solver write
  // whose word has reached the crossbar goes to the macro first. A write
  // granted in one cycle is made at the next edge, so it also waits while
  // the prefetch reads its word at that edge: the prefetch reads the old
  // word whole and the APB value stands.
  logic                        apb_pending;
  logic                        apb_sel;
  logic [HIST_ADDR_W-1:0]      apb_addr;
  logic [1:0][ENDS-1:0]        request;
  logic [1:0][ENDS-1:0]        grant;
  logic [1:0]                  solver_go;
  logic [1:0]                  apb_go;
  logic [1:0]                  write_go;
  logic [1:0][HIST_ADDR_W-1:0] solver_addr;
  logic [1:0][WAVE_W-1:0]      solver_wave;
  logic                        write_hold;
  logic                        apb_clk;

  assign write_hold = fetch_next & (fetch_next_addr == apb_addr);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                           port_clk;
    logic [HIST_ADDR_W-1:0]         port_addr;
    logic [HIST_WORD_W-1:0]         port_din;
    logic [ENDS-1:0]                in_macro;
    logic [ENDS:0][HIST_ADDR_W-1:0] addr_select;
    logic [ENDS:0][WAVE_W-1:0]      wave_select;

    assign in_macro     = (m == 0) ? ~pending_macro : pending_macro;
    assign request[m]   = pending & in_macro & {ENDS{~clear_active}};
    assign grant[m]     = request[m] & (~request[m] + 1'b1);
    assign solver_go[m] = |request[m];
    assign apb_go[m]    = apb_pending & (apb_sel == 1'(m)) & ~clear_active & ~captured_valid & ~solver_go[m]
                        & ~write_hold;
    assign write_go[m]  = clear_issue | solver_go[m] | apb_go[m];

    // One-hot grant, so the selection is an AND-OR tree
    assign addr_select[0] = '0;
    assign wave_select[0] = '0;

    for (genvar e = 0; e < ENDS; e++) begin : g_select
      assign addr_select[e+1] = addr_select[e] | ({HIST_ADDR_W{grant[m][e]}} & pending_addr[e]);
      assign wave_select[e+1] = wave_select[e] | ({WAVE_W{grant[m][e]}} & pending_wave[e]);
    end

    assign solver_addr[m] = addr_select[ENDS];
    assign solver_wave[m] = wave_select[ENDS];

    nse_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (write_go[m]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (clear_issue) begin
        port_addr <= clear_count[HIST_ADDR_W-1:0];
        port_din  <= '0;
      end else if (solver_go[m]) begin
        port_addr <= solver_addr[m];
        port_din  <= {{(HIST_WORD_W-WAVE_W){solver_wave[m][WAVE_W-1]}}, solver_wave[m]};
      end else begin
        port_addr <= apb_addr;
        port_din  <= hist_wr_data;
      end
    end

    assign a_addr[m] = port_addr;
    assign a_din[m]  = port_din;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_men[m] <= 1'b0;
      end else begin
        a_men[m] <= write_go[m];
      end
    end
  end

  assign a_wen   = a_men;
  assign granted = grant[0] | grant[1];

  // ---------------------------------------------------------------------------
  // APB history writes
  // ---------------------------------------------------------------------------
  // hist_wr_data is held by the register bank until hist_wr_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
    end else if (hist_wr_req) begin
      apb_pending <= 1'b1;
    end else if (|apb_go) begin
      apb_pending <= 1'b0;
    end
  end

  nse_clock_gate u_apb_gate (
    .clk         (clk),
    .enable      (hist_wr_req),
    .test_enable (scan_en),
    .gated_clk   (apb_clk)
  );

  always_ff @(posedge apb_clk) begin
    apb_sel  <= hist_wr_sel;
    apb_addr <= hist_wr_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wr_done <= 1'b0;
    end else begin
      hist_wr_done <= |apb_go;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign xbar_idle = ~captured_valid & ~(|pending) & ~(|a_men) & ~clear_active;

endmodule

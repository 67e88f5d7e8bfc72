// -----------------------------------------------------------------------------
// lisbon_nse.sv
// Network solver top level
// -----------------------------------------------------------------------------
module lisbon_nse
  import nse_pkg::*;
(
  // Solver clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Source stream
  input  logic        src_valid,
  input  logic [31:0] src_data,
  output logic        src_ready,

  // Result stream
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  // Step tick
  input  logic        step_tick,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 12 to 15 of the top are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int STAGES = 4;

  // Broadcast stage of each tile site: 0 NW, 1 SW, 2 NE, 3 SE
  function automatic int stage_of(input int tile);
    case (tile)
      0:       return 0;
      1:       return 1;
      2:       return 0;
      3:       return 3;
      4:       return 2;
      default: return 3;
    endcase
  endfunction

  // Tile sites fed by a stage, in response slot order
  function automatic int stage_tile(input int stage, input int slot);
    case (stage)
      0:       return slot == 0 ? 0 : 2;
      1:       return 1;
      2:       return 4;
      default: return slot == 0 ? 3 : 5;
    endcase
  endfunction

  function automatic int stage_feeders(input int stage);
    return (stage == 0 || stage == 3) ? 2 : 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Hub reset
  // ---------------------------------------------------------------------------
  logic hub_rst_n;

  nse_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hub_rst_n)
  );

  // ---------------------------------------------------------------------------
  // APB register block
  // ---------------------------------------------------------------------------
  logic                   run;
  pass_entry_t            pass_shadow [PASSES];
  line_entry_t            line_shadow [ENDS];
  logic                   running;
  logic                   clearing;
  logic                   framing_error_set;
  logic                   tick_overflow_set;
  logic                   overrun_event;
  logic [2:0]             pending;
  logic [15:0]            step_count;
  logic                   step_done;
  logic [15:0]            step_cycles;
  logic                   run_clear;
  logic                   mem_req;
  logic                   mem_write;
  logic [3:0]             mem_target;
  logic [COEF_ADDR_W-1:0] mem_addr;
  logic                   mem_half;
  logic [31:0]            mem_wdata;
  logic                   mem_done;
  logic                   mem_error;
  logic [31:0]            mem_rdata;

  nse_apb_regs u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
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

  // ---------------------------------------------------------------------------
  // Step sequencer
  // ---------------------------------------------------------------------------
  logic                   stall_next;
  logic                   i0_valid;
  logic                   i0_first;
  logic                   i0_last;
  logic [COEF_ADDR_W-1:0] i0_addr;
  logic                   i0_load;
  logic                   i0_use_wave;
  logic [2:0]             i0_wave_end;
  logic [OP_W-1:0]        i0_operand;
  logic [4:0]             fifo_count;
  logic                   head_valid;
  logic                   head_mark;
  logic                   align_req;
  logic                   prefetch_start;
  logic [5:0]             prefetch_slot;
  logic                   prefetch_done;
  line_entry_t            line_active [ENDS];
  logic                   end_slow [ENDS];
  logic [5:0]             step_num;
  logic                   pass_done;
  logic [1:0]             done_pass;
  logic                   done_step_last;
  logic                   undrained;
  logic                   collector_idle;
  logic                   clear_start;
  logic                   clear_busy;
  logic                   xbar_idle;
  logic                   result_last;

  // The step's last word is taken at the result port
  assign result_last = res_valid & res_ready & res_data[31];

  nse_sequencer u_seq (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .scan_en           (scan_en),
    .step_tick         (step_tick),
    .run               (run),
    .pass_shadow       (pass_shadow),
    .line_shadow       (line_shadow),
    .run_clear         (run_clear),
    .running           (running),
    .clearing          (clearing),
    .tick_overflow_set (tick_overflow_set),
    .overrun_event     (overrun_event),
    .pending           (pending),
    .step_count        (step_count),
    .step_done         (step_done),
    .step_cycles       (step_cycles),
    .stall_next        (stall_next),
    .i0_valid          (i0_valid),
    .i0_first          (i0_first),
    .i0_last           (i0_last),
    .i0_addr           (i0_addr),
    .i0_load           (i0_load),
    .i0_use_wave       (i0_use_wave),
    .i0_wave_end       (i0_wave_end),
    .fifo_count        (fifo_count),
    .head_valid        (head_valid),
    .head_mark         (head_mark),
    .align_req         (align_req),
    .prefetch_start    (prefetch_start),
    .prefetch_slot     (prefetch_slot),
    .prefetch_done     (prefetch_done),
    .line_active       (line_active),
    .end_slow          (end_slow),
    .step_num          (step_num),
    .pass_done         (pass_done),
    .done_pass         (done_pass),
    .done_step_last    (done_step_last),
    .undrained         (undrained),
    .collector_idle    (collector_idle),
    .result_last       (result_last),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .xbar_idle         (xbar_idle)
  );

  // ---------------------------------------------------------------------------
  // Injection assembler
  // ---------------------------------------------------------------------------
  logic [OP_W-1:0]                  wave [ENDS];
  logic                             hist_rd_req;
  logic                             hist_rd_done;
  logic [HIST_WORD_W-1:0]           hist_rd_data;
  logic [1:0]                       hist_b_men;
  logic [1:0]                       hist_b_ren;
  logic [1:0][HIST_ADDR_W-1:0]      hist_b_addr;
  logic [1:0][HIST_WORD_W-1:0]      hist_b_dout;
  logic [1:0]                       hist_write_hit;
  logic                             fetch_next;
  logic [HIST_ADDR_W-1:0]           fetch_next_addr;

  // running never overlaps clearing, so it is the accept condition
  nse_assembler u_asm (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .scan_en           (scan_en),
    .src_valid         (src_valid),
    .src_data          (src_data),
    .src_ready         (src_ready),
    .accept            (running),
    .i0_load           (i0_load),
    .i0_use_wave       (i0_use_wave),
    .i0_wave_end       (i0_wave_end),
    .i0_operand        (i0_operand),
    .fifo_count        (fifo_count),
    .head_valid        (head_valid),
    .head_mark         (head_mark),
    .align_req         (align_req),
    .framing_error_set (framing_error_set),
    .prefetch_start    (prefetch_start),
    .prefetch_slot     (prefetch_slot),
    .prefetch_done     (prefetch_done),
    .wave              (wave),
    .hist_rd_req       (hist_rd_req),
    .hist_rd_sel       (mem_target[0]),
    .hist_rd_addr      (mem_addr),
    .hist_rd_done      (hist_rd_done),
    .hist_rd_data      (hist_rd_data),
    .b_men             (hist_b_men),
    .b_ren             (hist_b_ren),
    .b_addr            (hist_b_addr),
    .b_dout            (hist_b_dout),
    .write_hit         (hist_write_hit),
    .fetch_next        (fetch_next),
    .fetch_next_addr   (fetch_next_addr)
  );

  // ---------------------------------------------------------------------------
  // Memory request routing
  // ---------------------------------------------------------------------------
  // Targets 0 to 5 go to every broadcast stage, targets 8 and 9 to the
  // history ports (reads on B, writes on A).
  logic                   coef_req;
  logic                   hist_wr_req;
  logic                   hist_wr_done;
  logic [STAGES-1:0]      stage_done;
  logic [STAGES-1:0]      stage_error;
  logic [31:0]            stage_rdata [STAGES];
  logic [31:0]            stage_rdata_merged;

  assign coef_req    = mem_req & ~mem_target[3];
  assign hist_rd_req = mem_req & ~mem_write & mem_target[3];
  assign hist_wr_req = mem_req & mem_write & mem_target[3];

  always_comb begin
    stage_rdata_merged = '0;
    for (int b = 0; b < STAGES; b++) begin
      stage_rdata_merged = stage_rdata_merged | ({32{stage_done[b]}} & stage_rdata[b]);
    end
  end

  assign mem_done  = (|stage_done) | hist_rd_done | hist_wr_done;
  assign mem_error = |stage_error;
  assign mem_rdata = stage_rdata_merged | ({32{hist_rd_done}} & hist_rd_data);

  // ---------------------------------------------------------------------------
  // Broadcast stages
  // ---------------------------------------------------------------------------
  logic                   stage_rst_n   [STAGES];
  logic                   stage_valid   [STAGES];
  logic                   stage_first   [STAGES];
  logic                   stage_last    [STAGES];
  logic [COEF_ADDR_W-1:0] stage_addr    [STAGES];
  logic [OP_W-1:0]        stage_op      [STAGES];
  logic                   stage_req     [STAGES];
  logic                   stage_write   [STAGES];
  logic [3:0]             stage_target  [STAGES];
  logic [COEF_ADDR_W-1:0] stage_mem_addr[STAGES];
  logic                   stage_half    [STAGES];
  logic [31:0]            stage_wdata   [STAGES];

  logic                   feed_done     [TILES];
  logic                   feed_error    [TILES];
  logic [31:0]            feed_rdata    [TILES];

  for (genvar b = 0; b < STAGES; b++) begin : g_bcast
    localparam int FEEDERS = stage_feeders(b);

    logic [FEEDERS-1:0] done_in;
    logic [FEEDERS-1:0] error_in;
    logic [31:0]        rdata_in [FEEDERS];

    for (genvar f = 0; f < FEEDERS; f++) begin : g_slot
      assign done_in[f]  = feed_done[stage_tile(b, f)];
      assign error_in[f] = feed_error[stage_tile(b, f)];
      assign rdata_in[f] = feed_rdata[stage_tile(b, f)];
    end

    nse_bcast_stage #(
      .FEEDERS (FEEDERS)
    ) u_bcast (
      .clk            (clk),
      .rst_n_in       (hub_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .rst_n_out      (stage_rst_n[b]),
      .stall_next     (stall_next),
      .in_valid       (i0_valid),
      .in_first       (i0_first),
      .in_last        (i0_last),
      .in_addr        (i0_addr),
      .in_op          (i0_operand),
      .out_valid      (stage_valid[b]),
      .out_first      (stage_first[b]),
      .out_last       (stage_last[b]),
      .out_addr       (stage_addr[b]),
      .out_op         (stage_op[b]),
      .mem_req_in     (coef_req),
      .mem_write_in   (mem_write),
      .mem_target_in  (mem_target),
      .mem_addr_in    (mem_addr),
      .mem_half_in    (mem_half),
      .mem_wdata_in   (mem_wdata),
      .mem_req_out    (stage_req[b]),
      .mem_write_out  (stage_write[b]),
      .mem_target_out (stage_target[b]),
      .mem_addr_out   (stage_mem_addr[b]),
      .mem_half_out   (stage_half[b]),
      .mem_wdata_out  (stage_wdata[b]),
      .mem_done_in    (done_in),
      .mem_error_in   (error_in),
      .mem_rdata_in   (rdata_in),
      .mem_done_out   (stage_done[b]),
      .mem_error_out  (stage_error[b]),
      .mem_rdata_out  (stage_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Tile sites: feeder, coefficient macro and tile
  // ---------------------------------------------------------------------------
  logic [1:0]                  rd_lane;
  logic                        rd_capture;
  logic                        shift_west;
  logic                        shift_east;
  logic [OP_W-1:0]             chain      [TILES];

  logic                        tile_rst_n [TILES];
  logic                        ram_men    [TILES];
  logic                        ram_wen    [TILES];
  logic                        ram_ren    [TILES];
  logic [COEF_ADDR_W-1:0]      ram_addr   [TILES];
  logic [COEF_WORD_W-1:0]      ram_din    [TILES];
  logic [COEF_WORD_W-1:0]      ram_bm     [TILES];
  logic [COEF_WORD_W-1:0]      ram_dout   [TILES];
  logic                        op_valid   [TILES];
  logic                        op_first   [TILES];
  logic                        op_last    [TILES];
  logic [OP_W-1:0]             op_data    [TILES];
  logic [COEF_W*LANES-1:0]     coef_data  [TILES];
  logic                        tile_stall [TILES];
  logic [1:0]                  rd_sel     [TILES];
  logic [OP_W-1:0]             rd_data    [TILES];

  // Readout chains run west 0 -> 1 -> 2 -> hub and east 5 -> 4 -> 3 -> hub
  for (genvar t = 0; t < TILES; t++) begin : g_feed
    localparam int STAGE = stage_of(t);
    localparam bit WEST  = t < TILES / 2;

    logic [OP_W-1:0] chain_in;

    if (t == 0 || t == TILES - 1) begin : g_chain_end
      assign chain_in = '0;
    end else if (WEST) begin : g_chain_west
      assign chain_in = chain[t - 1];
    end else begin : g_chain_east
      assign chain_in = chain[t + 1];
    end

    nse_feeder #(
      .TILE_ID (t)
    ) u_feed (
      .clk         (clk),
      .rst_n_in    (stage_rst_n[STAGE]),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .tile_rst_n  (tile_rst_n[t]),
      .stall_next  (stall_next),
      .issue_valid (stage_valid[STAGE]),
      .issue_first (stage_first[STAGE]),
      .issue_last  (stage_last[STAGE]),
      .issue_addr  (stage_addr[STAGE]),
      .issue_op    (stage_op[STAGE]),
      .ram_men     (ram_men[t]),
      .ram_wen     (ram_wen[t]),
      .ram_ren     (ram_ren[t]),
      .ram_addr    (ram_addr[t]),
      .ram_din     (ram_din[t]),
      .ram_bm      (ram_bm[t]),
      .ram_dout    (ram_dout[t]),
      .op_valid    (op_valid[t]),
      .op_first    (op_first[t]),
      .op_last     (op_last[t]),
      .op_data     (op_data[t]),
      .coef_data   (coef_data[t]),
      .stall       (tile_stall[t]),
      .rd_sel      (rd_sel[t]),
      .rd_data     (rd_data[t]),
      .mem_req     (stage_req[STAGE]),
      .mem_write   (stage_write[STAGE]),
      .mem_target  (stage_target[STAGE]),
      .mem_addr    (stage_mem_addr[STAGE]),
      .mem_half    (stage_half[STAGE]),
      .mem_wdata   (stage_wdata[STAGE]),
      .mem_done    (feed_done[t]),
      .mem_error   (feed_error[t]),
      .mem_rdata   (feed_rdata[t]),
      .rd_lane     (rd_lane),
      .rd_capture  (rd_capture),
      .shift       (WEST ? shift_west : shift_east),
      .chain_in    (chain_in),
      .chain_out   (chain[t])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : g_coef
    nse_coef_ram u_coef (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (ram_men[t]),
      .wen       (ram_wen[t]),
      .ren       (ram_ren[t]),
      .addr      (ram_addr[t]),
      .din       (ram_din[t]),
      .bm        (ram_bm[t]),
      .dout      (ram_dout[t])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    nse_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n[t]),
      .op_valid  (op_valid[t]),
      .op_first  (op_first[t]),
      .op_last   (op_last[t]),
      .op_data   (op_data[t]),
      .coef_data (coef_data[t]),
      .stall     (tile_stall[t]),
      .rd_sel    (rd_sel[t]),
      .rd_data   (rd_data[t]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[2*t +: 2]),
      .scan_out  (scan_out[2*t +: 2])
    );
  end

  assign scan_out[15:2*TILES] = '0;

  // ---------------------------------------------------------------------------
  // Result collector
  // ---------------------------------------------------------------------------
  logic            word_valid;
  logic [1:0]      word_pass;
  logic [4:0]      word_node;
  logic [OP_W-1:0] word_data;
  logic [5:0]      word_step;

  nse_collector u_collector (
    .clk            (clk),
    .rst_n          (hub_rst_n),
    .scan_en        (scan_en),
    .pass_done      (pass_done),
    .done_pass      (done_pass),
    .done_step_last (done_step_last),
    .step_num       (step_num),
    .undrained      (undrained),
    .collector_idle (collector_idle),
    .rd_lane        (rd_lane),
    .rd_capture     (rd_capture),
    .shift_west     (shift_west),
    .shift_east     (shift_east),
    .chain_west     (chain[TILES / 2 - 1]),
    .chain_east     (chain[TILES / 2]),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .word_valid     (word_valid),
    .word_pass      (word_pass),
    .word_node      (word_node),
    .word_data      (word_data),
    .word_step      (word_step)
  );

  // ---------------------------------------------------------------------------
  // Wave crossbar
  // ---------------------------------------------------------------------------
  logic [1:0]                  hist_a_men;
  logic [1:0]                  hist_a_wen;
  logic [1:0][HIST_ADDR_W-1:0] hist_a_addr;
  logic [1:0][HIST_WORD_W-1:0] hist_a_din;

  nse_wave_xbar u_xbar (
    .clk          (clk),
    .rst_n        (hub_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word_pass    (word_pass),
    .word_node    (word_node),
    .word_data    (word_data),
    .word_step    (word_step),
    .line_active  (line_active),
    .end_slow     (end_slow),
    .wave         (wave),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .xbar_idle    (xbar_idle),
    .hist_wr_req  (hist_wr_req),
    .hist_wr_sel  (mem_target[0]),
    .hist_wr_addr (mem_addr),
    .hist_wr_data (mem_wdata),
    .hist_wr_done (hist_wr_done),
    .fetch_next      (fetch_next),
    .fetch_next_addr (fetch_next_addr),
    .a_men        (hist_a_men),
    .a_wen        (hist_a_wen),
    .a_addr       (hist_a_addr),
    .a_din        (hist_a_din)
  );

  // ---------------------------------------------------------------------------
  // History macros
  // ---------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_hist
    nse_hist_ram u_hist (
      .clk       (clk),
      .test_mode (test_mode),
      .a_men     (hist_a_men[m]),
      .a_wen     (hist_a_wen[m]),
      .a_addr    (hist_a_addr[m]),
      .a_din     (hist_a_din[m]),
      .b_men     (hist_b_men[m]),
      .b_ren     (hist_b_ren[m]),
      .b_addr    (hist_b_addr[m]),
      .b_dout    (hist_b_dout[m]),
      .write_hit (hist_write_hit[m])
    );
  end

endmodule

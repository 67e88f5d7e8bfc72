// -----------------------------------------------------------------------------
// nse_sequencer.sv
// Step control, column issue and stall decision
// -----------------------------------------------------------------------------
module nse_sequencer
  import nse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Step tick and control
  input  logic                   step_tick,
  input  logic                   run,
  input  pass_entry_t            pass_shadow [PASSES],
  input  line_entry_t            line_shadow [ENDS],
  output logic                   run_clear,
  output logic                   running,
  output logic                   clearing,
  output logic                   tick_overflow_set,
  output logic                   overrun_event,
  output logic [2:0]             pending,
  output logic [15:0]            step_count,
  output logic                   step_done,
  output logic [15:0]            step_cycles,

  // Stall to every copy
  output logic                   stall_next,

  // I0 issue register
  output logic                   i0_valid,
  output logic                   i0_first,
  output logic                   i0_last,
  output logic [COEF_ADDR_W-1:0] i0_addr,
  output logic                   i0_load,
  output logic                   i0_use_wave,
  output logic [2:0]             i0_wave_end,

  // Assembler
  input  logic [4:0]             fifo_count,
  input  logic                   head_valid,
  input  logic                   head_mark,
  output logic                   align_req,
  output logic                   prefetch_start,
  output logic [5:0]             prefetch_slot,
  input  logic                   prefetch_done,

  // Active tables
  output line_entry_t            line_active [ENDS],
  output logic                   end_slow [ENDS],
  output logic [5:0]             step_num,

  // Collector
  output logic                   pass_done,
  output logic [1:0]             done_pass,
  output logic                   done_step_last,
  input  logic                   undrained,
  input  logic                   collector_idle,

  // Result port
  input  logic                   result_last,

  // Crossbar
  output logic                   clear_start,
  input  logic                   clear_busy,
  input  logic                   xbar_idle
);

  // Column descriptor of the lookahead registers
  typedef struct packed {
    logic                   source;
    logic [2:0]             wave_end;
    logic [COEF_ADDR_W-1:0] addr;
    logic                   first;
    logic                   last;
    logic [1:0]             pass;
    logic                   step_last;
  } column_t;

  function automatic logic [2:0] lowest_end(input logic [ENDS-1:0] mask);
    logic [2:0] index;
    index = '0;
    for (int e = ENDS - 1; e >= 0; e--) begin
      if (mask[e]) begin
        index = 3'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest_pass(input logic [PASSES-1:0] mask);
    logic [1:0] index;
    index = '0;
    for (int p = PASSES - 1; p >= 0; p--) begin
      if (mask[p]) begin
        index = 2'(p);
      end
    end
    return index;
  endfunction

  typedef enum logic [1:0] {
    RUN_STOPPED  = 2'd0,
    RUN_CLEARING = 2'd1,
    RUN_ACTIVE   = 2'd2
  } run_state_t;

  typedef enum logic [1:0] {
    STEP_IDLE  = 2'd0,
    STEP_PREP  = 2'd1,
    STEP_ISSUE = 2'd2
  } step_state_t;

  run_state_t  run_state;
  step_state_t step_state;
  logic        step_idle;
  logic        step_start;
  logic        stall_copy;

  assign step_idle = step_state == STEP_IDLE;

  // ---------------------------------------------------------------------------
  // Step tick
  // ---------------------------------------------------------------------------
  logic tick_pin_q;
  logic tick_prev_q;
  logic tick;
  logic tick_counted;
  logic overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pin_q  <= 1'b0;
      tick_prev_q <= 1'b0;
    end else begin
      tick_pin_q  <= step_tick;
      tick_prev_q <= tick_pin_q;
    end
  end

  assign tick         = tick_pin_q & ~tick_prev_q;
  assign tick_counted = tick & (run_state == RUN_ACTIVE);
  assign overflow     = tick_counted & (pending == 3'd7);

  assign tick_overflow_set = overflow;
  assign run_clear         = overflow;
  assign overrun_event     = tick_counted & ~step_idle;

  // ---------------------------------------------------------------------------
  // Run control and ring clear
  // ---------------------------------------------------------------------------
  logic run_q;
  logic restart_q;
  logic clear_start_q;
  logic clear_go;

  // A restart waits for a step that is still completing after RUN fell.
  assign clear_go = (run_state == RUN_STOPPED) & restart_q & run & step_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else if (!run) begin
      restart_q <= 1'b0;
    end else if (!run_q) begin
      restart_q <= 1'b1;
    end else if (clear_go) begin
      restart_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start_q <= 1'b0;
    end else begin
      clear_start_q <= clear_go;
    end
  end

  // clear_busy rises in the cycle after clear_start, so it is looked at only
  // once the start pulse is over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RUN_STOPPED;
    end else begin
      case (run_state)
        RUN_STOPPED: begin
          if (clear_go) begin
            run_state <= RUN_CLEARING;
          end
        end
        RUN_CLEARING: begin
          if (!clear_start_q && !clear_busy && run) begin
            run_state <= RUN_ACTIVE;
          end else if (!clear_start_q && !clear_busy) begin
            run_state <= RUN_STOPPED;
          end
        end
        RUN_ACTIVE: begin
          if (!run || overflow) begin
            run_state <= RUN_STOPPED;
          end
        end
        default: begin
          run_state <= RUN_STOPPED;
        end
      endcase
    end
  end

  assign clear_start = clear_start_q;
  assign clearing    = run_state == RUN_CLEARING;
  assign running     = (run_state == RUN_ACTIVE) | ~step_idle;

  // ---------------------------------------------------------------------------
  // Pending ticks and step counter
  // ---------------------------------------------------------------------------
  assign step_start = step_idle & (run_state == RUN_ACTIVE) & (pending != 3'd0) & ~overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear_go) begin
      pending <= '0;
    end else begin
      pending <= pending + {2'b00, tick_counted & ~overflow} - {2'b00, step_start};
    end
  end

  logic count_clk;
  logic num_clk;

  // A gate whose registers have a reset stays open while the reset is low, so
  // that a simulation starting in reset gives them an edge to reset on.
  nse_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear_go | step_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (clear_go) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 16'd1;
    end
  end

  nse_clock_gate u_num_gate (
    .clk         (clk),
    .enable      (step_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (num_clk)
  );

  always_ff @(posedge num_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_num <= '0;
    end else begin
      step_num <= step_count[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Active tables
  // ---------------------------------------------------------------------------
  logic [COEF_ADDR_W-1:0]       pass_base    [PASSES];
  logic [7:0]                   pass_sources [PASSES];
  logic [PASSES-1:0][ENDS-1:0]  wave_mask;
  logic [PASSES-1:0]            pass_run;
  logic                         has_sources;
  logic [PASSES-1:0][ENDS-1:0]  wave_mask_next;
  logic [PASSES-1:0]            pass_run_next;
  logic [PASSES-1:0]            pass_sourced;
  logic [PASSES-1:0]            pass_slow;
  logic                         table_clk;

  nse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (step_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Pass selection uses the parity of the step that starts
  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    pass_entry_t            entry;
    logic                   phase_hit;
    logic [COEF_ADDR_W-1:0] base_q;
    logic [7:0]             sources_q;

    assign entry = pass_shadow[p];

    always_comb begin
      case (entry.phase)
        PHASE_EVERY: phase_hit = 1'b1;
        PHASE_EVEN:  phase_hit = ~step_count[0];
        PHASE_ODD:   phase_hit = step_count[0];
        default:     phase_hit = 1'b0;
      endcase
    end

    assign pass_sourced[p]  = entry.sources != 8'd0;
    assign pass_run_next[p] = phase_hit & (pass_sourced[p] | (wave_mask_next[p] != '0));
    assign pass_slow[p]     = entry.phase[1];

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q    <= '0;
        sources_q <= '0;
      end else begin
        base_q    <= entry.base;
        sources_q <= entry.sources;
      end
    end

    assign pass_base[p]    = base_q;
    assign pass_sources[p] = sources_q;
  end

  // A line end is slow when its pass runs on alternate steps
  for (genvar e = 0; e < ENDS; e++) begin : g_end
    line_entry_t line;
    line_entry_t line_q;
    logic        slow_q;

    assign line = line_shadow[e];

    for (genvar p = 0; p < PASSES; p++) begin : g_match
      assign wave_mask_next[p][e] = line.enable & (line.pass == 2'(p));
    end

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_q <= '0;
        slow_q <= 1'b0;
      end else begin
        line_q <= line;
        slow_q <= pass_slow[line.pass];
      end
    end

    assign line_active[e] = line_q;
    assign end_slow[e]    = slow_q;
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_mask   <= '0;
      pass_run    <= '0;
      has_sources <= 1'b0;
    end else begin
      wave_mask   <= wave_mask_next;
      pass_run    <= pass_run_next;
      has_sources <= |(pass_run_next & pass_sourced);
    end
  end

  // ---------------------------------------------------------------------------
  // Column generator
  // ---------------------------------------------------------------------------
  // Produces the columns of the step in issue order, one per cycle, for the
  // lookahead registers. Sources come first, then the waves of the enabled
  // line ends of the pass in ascending order.
  logic                   gen_valid;
  logic [1:0]             gen_pass;
  logic [PASSES-1:0]      gen_passes;
  logic [COEF_ADDR_W-1:0] gen_addr;
  logic [7:0]             gen_sources;
  logic [ENDS-1:0]        gen_waves;
  logic                   gen_first;
  logic                   gen_init;
  logic                   gen_take;
  logic                   gen_source;
  logic                   gen_last;
  logic                   gen_new_pass;
  logic [PASSES-1:0]      gen_pass_mask;
  logic [1:0]             gen_pass_index;
  column_t                gen_column;
  logic                   gen_clk;

  assign gen_init       = prefetch_start;
  assign gen_source     = gen_sources != 8'd0;
  assign gen_last       = gen_source ? ((gen_sources == 8'd1) & (gen_waves == '0))
                                     : ((gen_waves & (gen_waves - ENDS'(1))) == '0);
  assign gen_new_pass   = gen_init | gen_last;
  assign gen_pass_mask  = gen_init ? pass_run : gen_passes;
  assign gen_pass_index = lowest_pass(gen_pass_mask);

  assign gen_column.source    = gen_source;
  assign gen_column.wave_end  = lowest_end(gen_waves);
  assign gen_column.addr      = gen_addr;
  assign gen_column.first     = gen_first;
  assign gen_column.last      = gen_last;
  assign gen_column.pass      = gen_pass;
  assign gen_column.step_last = gen_last & (gen_passes == '0);

  nse_clock_gate u_gen_gate (
    .clk         (clk),
    .enable      (gen_init | gen_take),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
    end else if (gen_init || (gen_take && gen_last)) begin
      gen_valid <= gen_pass_mask != '0;
    end
  end

  always_ff @(posedge gen_clk) begin
    if (gen_new_pass) begin
      gen_pass    <= gen_pass_index;
      gen_passes  <= gen_pass_mask & ~(PASSES'(1) << gen_pass_index);
      gen_addr    <= pass_base[gen_pass_index];
      gen_sources <= pass_sources[gen_pass_index];
      gen_waves   <= wave_mask[gen_pass_index];
      gen_first   <= 1'b1;
    end else begin
      gen_addr    <= gen_addr + COEF_ADDR_W'(1);
      gen_first   <= 1'b0;
      if (gen_source) begin
        gen_sources <= gen_sources - 8'd1;
      end else begin
        gen_waves   <= gen_waves & (gen_waves - ENDS'(1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookahead registers
  // ---------------------------------------------------------------------------
  // Column A is the one I0 loads at the next unstalled edge and column B the
  // one after it. Both are full before issue begins, so the source rule can
  // read them from flops.
  logic    col_a_valid;
  logic    col_b_valid;
  column_t col_a;
  column_t col_b;
  logic    issue_on;
  logic    take;
  logic    a_from_b;
  logic    a_load;
  logic    b_load;
  logic    col_a_clk;
  logic    col_b_clk;

  assign issue_on = step_state == STEP_ISSUE;
  assign take     = col_a_valid & issue_on & ~stall_copy;
  assign a_from_b = take & col_b_valid;
  assign a_load   = take | ~col_a_valid;
  assign b_load   = take | ~col_b_valid;
  assign gen_take = gen_valid & b_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_a_valid <= 1'b0;
      col_b_valid <= 1'b0;
    end else begin
      if (a_load) begin
        col_a_valid <= a_from_b | gen_valid;
      end
      if (b_load) begin
        col_b_valid <= gen_valid & (take ? col_b_valid : col_a_valid);
      end
    end
  end

  nse_clock_gate u_col_a_gate (
    .clk         (clk),
    .enable      (a_load & (a_from_b | gen_valid)),
    .test_enable (scan_en),
    .gated_clk   (col_a_clk)
  );

  nse_clock_gate u_col_b_gate (
    .clk         (clk),
    .enable      (b_load & gen_valid),
    .test_enable (scan_en),
    .gated_clk   (col_b_clk)
  );

  always_ff @(posedge col_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_a <= '0;
    end else begin
      col_a <= a_from_b ? col_b : gen_column;
    end
  end

  always_ff @(posedge col_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_b <= '0;
    end else begin
      col_b <= gen_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Step state
  // ---------------------------------------------------------------------------
  logic prefetch_start_q;
  logic prefetch_seen;
  logic last_word_taken;
  logic prep_done;
  logic step_complete;
  logic shadow_empty;

  // A step without passes sends no result word
  assign prep_done     = (prefetch_seen | prefetch_done)
                       & (~has_sources | (head_valid & head_mark))
                       & (~gen_valid | col_b_valid);
  assign step_complete = issue_on & ~col_a_valid & ~i0_valid & shadow_empty & collector_idle & xbar_idle
                       & (last_word_taken | (pass_run == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_state <= STEP_IDLE;
    end else begin
      case (step_state)
        STEP_IDLE: begin
          if (step_start) begin
            step_state <= STEP_PREP;
          end
        end
        STEP_PREP: begin
          if (prep_done) begin
            step_state <= STEP_ISSUE;
          end
        end
        STEP_ISSUE: begin
          if (step_complete) begin
            step_state <= STEP_IDLE;
          end
        end
        default: begin
          step_state <= STEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_start_q <= 1'b0;
      prefetch_seen    <= 1'b0;
    end else begin
      prefetch_start_q <= step_start;
      if (step_start) begin
        prefetch_seen <= 1'b0;
      end else if (prefetch_done) begin
        prefetch_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word_taken <= 1'b0;
    end else if (step_start) begin
      last_word_taken <= 1'b0;
    end else if (result_last) begin
      last_word_taken <= 1'b1;
    end
  end

  // Framing alignment runs while the waves are fetched
  assign prefetch_start = prefetch_start_q;
  assign prefetch_slot  = step_num;
  assign align_req      = (step_state == STEP_PREP) & has_sources;

  // ---------------------------------------------------------------------------
  // Step cycles
  // ---------------------------------------------------------------------------
  // Counts the edges from the start edge. A step is seen complete in the cycle
  // after its completion edge, where the count is the step's length.
  logic [15:0] cycle_count;
  logic        cycle_clk;
  logic        length_clk;

  nse_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (step_start | (~step_idle & (cycle_count != 16'hFFFF)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (step_start) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_done <= 1'b0;
    end else begin
      step_done <= step_complete;
    end
  end

  nse_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (step_complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cycles <= '0;
    end else begin
      step_cycles <= cycle_count;
    end
  end

  // ---------------------------------------------------------------------------
  // I0 issue register
  // ---------------------------------------------------------------------------
  logic [1:0] i0_pass;
  logic       i0_step_last;
  logic       i0_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
      i0_first <= 1'b0;
      i0_last  <= 1'b0;
    end else if (!stall_copy) begin
      i0_valid <= col_a_valid & issue_on;
      i0_first <= col_a.first;
      i0_last  <= col_a.last;
    end
  end

  nse_clock_gate u_i0_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (i0_clk)
  );

  always_ff @(posedge i0_clk) begin
    i0_addr      <= col_a.addr;
    i0_pass      <= col_a.pass;
    i0_step_last <= col_a.step_last;
  end

  assign i0_load     = take;
  assign i0_use_wave = ~col_a.source;
  assign i0_wave_end = col_a.wave_end;

  // ---------------------------------------------------------------------------
  // Hub stall copy and shadow pipeline I1 to I8
  // ---------------------------------------------------------------------------
  logic [8:1] shadow_valid;
  logic [7:1] shadow_last;
  logic [7:1] shadow_step_last;
  logic [1:0] shadow_pass [7:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  // shadow_last marks a valid last column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid     <= '0;
      shadow_last      <= '0;
      shadow_step_last <= '0;
      for (int k = 1; k <= 7; k++) begin
        shadow_pass[k] <= '0;
      end
    end else if (!stall_copy) begin
      shadow_valid     <= {shadow_valid[7:1], i0_valid};
      shadow_last      <= {shadow_last[6:1], i0_valid & i0_last};
      shadow_step_last <= {shadow_step_last[6:1], i0_step_last};
      shadow_pass[1]   <= i0_pass;
      for (int k = 2; k <= 7; k++) begin
        shadow_pass[k] <= shadow_pass[k-1];
      end
    end
  end

  assign shadow_empty   = shadow_valid == '0;
  assign pass_done      = shadow_last[7] & ~stall_copy;
  assign done_pass      = shadow_pass[7];
  assign done_step_last = shadow_step_last[7];

  // ---------------------------------------------------------------------------
  // Stall decision
  // ---------------------------------------------------------------------------
  // The copies hold the load at edge t+2. The source rule looks at the column
  // that I0 loads then (A if the copy is set now, else B), less the word that
  // A takes at edge t+1. The result rule does the same for the column that
  // loads I8 at edge t+2 (I7 if the copy is set, else I6), counting a last
  // column that loads I8 at edge t+1 as undrained. The I6 term is dropped
  // while the copy is set, because last columns held at I6 and I7 would
  // otherwise keep each other stalled for ever.
  logic a_source;
  logic b_source;
  logic count_zero;
  logic count_one;
  logic stall_source;
  logic stall_result;

  assign a_source   = col_a_valid & col_a.source & issue_on;
  assign b_source   = col_b_valid & col_b.source & issue_on;
  assign count_zero = fifo_count == 5'd0;
  assign count_one  = fifo_count[4:1] == 4'd0;

  assign stall_source = stall_copy ? (a_source & count_zero)
                                   : (b_source & (a_source ? count_one : count_zero));
  assign stall_result = stall_copy ? (shadow_last[7] & undrained)
                                   : (shadow_last[6] & (undrained | shadow_last[7]));
  assign stall_next   = stall_source | stall_result;

endmodule

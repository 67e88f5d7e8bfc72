--- a/tb/lisbon_nse_tb.sv
+++ b/tb/lisbon_nse_tb.sv
@@ -31,6 +31,7 @@
 
   // Timing
   localparam logic [31:0] ID_BASE       = 32'h4E53_0000;
+  localparam logic [31:0] ID_REVISION   = 32'h0000_0100;
   localparam int          TICK_TO_START = 2;
   localparam int          STEP_PERIOD   = 140;
   localparam real         PCLK_PERIOD   = 20.0;
@@ -175,6 +176,10 @@
   endfunction
 
   task automatic finish_run();
+    if (history_sram_counts::longest_read_wait > 2) begin
+      fail($sformatf("port B read a history word after %0d consecutive port A writes of it",
+                     history_sram_counts::longest_read_wait));
+    end
     if (fail_repeats > 3) begin
       $display("ERROR [%s] the message above came %0d times in all", test_name, fail_repeats);
     end
@@ -898,10 +903,10 @@
   task automatic check_id();
     logic [31:0] id;
     read_value(REG_ID, id);
-    if (id[31:16] != ID_BASE[31:16] || id[15:0] < 3 || id[15:0] > 4) begin
-      fail($sformatf("ID reads 0x%08h, expected 0x4E530000 + LANES", id));
+    if (id[31:8] != (ID_BASE[31:8] | ID_REVISION[31:8]) || id[7:0] < 3 || id[7:0] > 4) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x4E530100 + LANES", id));
     end else begin
-      lanes = int'(id[15:0]);
+      lanes = int'(id[7:0]);
       nodes = 6 * lanes;
     end
   endtask
@@ -2493,7 +2498,7 @@
     random_start();
     apb_random = 1'b0;
     pulse_presetn();
-    first_cycle_read(REG_ID, ID_BASE + 32'd4, 1'b1, "ID after presetn from a random start");
+    first_cycle_read(REG_ID, ID_BASE + ID_REVISION + 32'd4, 1'b1, "ID after presetn from a random start");
     clocks(urange(5, 40));
     pulse_rst_n();
     quiet_inputs();
@@ -2520,7 +2525,7 @@
       end else begin
         note($sformatf("write during rst_n: pslverr after %0d wait cycles", waits));
       end
-      read_check(REG_ID, ID_BASE + 32'(lanes), "ID during rst_n");
+      read_check(REG_ID, ID_BASE + ID_REVISION + 32'(lanes), "ID during rst_n");
       wait (rst_n);
       clocks(20);
       read_when_up_check(REG_CONTROL, 32'h0, "CONTROL after a write during rst_n");
@@ -2599,7 +2604,7 @@
     random_start();
     pulse_both(0.0);
     quiet_inputs();
-    first_cycle_read(REG_ID, ID_BASE + 32'd4, 1'b1, "ID after both resets from a random start");
+    first_cycle_read(REG_ID, ID_BASE + ID_REVISION + 32'd4, 1'b1, "ID after both resets from a random start");
     check_id();
     clocks(20);
     check_cleared("after the first resets");
@@ -2611,6 +2616,364 @@
   endtask
 
   // ===========================================================================
+  // Test: collisions on the history macros
+  // ===========================================================================
+
+  // Aim of the APB requests in clk cycles: a write at a prefetch read from
+  // the tick, a read at a crossbar write from the result word of its line end
+  // and a read at the ring clear from the release of the result port. Each
+  // is swept over AIM_SPREAD cycles either side of its aim.
+  localparam int PREFETCH_AIM = -4;
+  localparam int CROSSBAR_AIM = -5;
+  localparam int CLEAR_AIM    = 23;
+  localparam int AIM_SPREAD   = 3;
+
+  longint      res_cyc [$];
+  int          last_writer [0:511];
+  int          aimed_reads    = 0;
+  int          aimed_writes   = 0;
+  int          reads_old      = 0;
+  int          reads_new      = 0;
+  real         setup_phase    = 0.0;
+  int          phase_tries [0:3];
+  int          phase_holds [0:3];
+
+  // Phase of each APB setup edge after the rising edge of clk
+  always @(posedge psel) begin
+    setup_phase = $realtime - 1.3 - clk_period / 2.0;
+    setup_phase = setup_phase - clk_period * $floor(setup_phase / clk_period);
+  end
+
+  function automatic void phase_count(input bit held);
+    int bin;
+    bin = int'($floor(setup_phase * 4.0 / clk_period));
+    if (bin > 3) begin
+      bin = 3;
+    end
+    phase_tries[bin]++;
+    phase_holds[bin] += held;
+  endfunction
+
+  always @(posedge clk) begin
+    if (clk_checks && !inputs_random && res_valid === 1'b1 && res_ready) begin
+      res_cyc.push_back(cyc + 1);
+    end
+  end
+
+  // The SRAM model judges the macros once a reset has acted, not from a random start
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen = 1'b1;
+    end
+  end
+
+  always @(posedge rst_n) begin
+    if (reset_seen) begin
+      history_sram_counts::armed = 1'b1;
+    end
+  end
+
+  // Last step of the case that writes each history word, -1 for none
+  task automatic find_last_writers();
+    for (int i = 0; i < 512; i++) begin
+      last_writer[i] = -1;
+    end
+    for (int s = 0; s < n_steps; s++) begin
+      for (int e = 0; e < 8; e++) begin
+        int p;
+        p = int'(line_cfg[e][6:5]);
+        if (line_cfg[e][7] && pass_active(p, s)) begin
+          for (int extra = 0; extra < (pass_cfg[p][17] ? 2 : 1); extra++) begin
+            last_writer[int'(line_cfg[e][10:8]) * 64 + (s + int'(line_cfg[e][16:11]) + extra) % 64] = s;
+          end
+        end
+      end
+    end
+  endtask
+
+  // Position of line end e's result word among the words of step s, or -1
+  function automatic int end_position(input int step, input int e);
+    for (int k = 0; k < step_res_count[step]; k++) begin
+      logic [31:0] word;
+      word = res_mem[step_res_first[step] + k];
+      if (word[28:24] == line_cfg[e][4:0] && word[30:29] == line_cfg[e][6:5]) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Ring r's wave takes part in step s
+  function automatic bit ring_used(input int ring, input int step);
+    return line_cfg[ring][7] && pass_active(int'(line_cfg[ring][6:5]), step);
+  endfunction
+
+  function automatic int sweep(input int index);
+    return index % (2 * AIM_SPREAD + 1) - AIM_SPREAD;
+  endfunction
+
+  task automatic wait_cycle(input longint target);
+    while (cyc + 1 < target) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // Tick sampled at edge target
+  task automatic tick_at(input longint target);
+    wait_cycle(target - 1);
+    send_tick();
+  endtask
+
+  // APB write at the prefetch of step s to a ring that the step does not use
+  // and that no later step of the case writes or reads, so that the value stands
+  task automatic prefetch_write(input int step, input int round, input longint tick);
+    int rings [$];
+    for (int ring = 0; ring < 8; ring++) begin
+      int index;
+      index = ring * 64 + step % 64;
+      if (!ring_used(ring, step) && last_writer[index] < step && step + 64 >= n_steps) begin
+        rings.push_back(ring);
+      end
+    end
+    if (rings.size() > 0) begin
+      int          ring;
+      int          index;
+      int          offset;
+      int          held_before;
+      logic [31:0] value;
+      ring   = rings[(step / 2 + round) % rings.size()];
+      index  = ring * 64 + step % 64;
+      offset = sweep(step + 3 * round);
+      value  = rand32();
+      if (cyc + 1 <= tick + PREFETCH_AIM + ring % 4 + offset) begin
+        wait_cycle(tick + PREFETCH_AIM + ring % 4 + offset);
+        held_before = history_sram_counts::held_writes;
+        write_ok(hist_addr(index), value);
+        hist_written[index] = value;
+        aimed_writes++;
+        phase_count(history_sram_counts::held_writes != held_before);
+      end
+    end
+  endtask
+
+  // APB read aimed at a crossbar write of step s, timed from the result word
+  // of its line end two steps earlier. The word is read before or after the
+  // write, so it holds the old value (0 after the clear) or the new one.
+  task automatic crossbar_read(input int step, input int round, input int base);
+    int words [$];
+    int ends [$];
+    int extras [$];
+    if (step < 2) begin
+      return;
+    end
+    for (int e = 0; e < 8; e++) begin
+      int p;
+      p = int'(line_cfg[e][6:5]);
+      if (line_cfg[e][7] && pass_active(p, step) && end_position(step - 2, e) >= 0) begin
+        for (int extra = 0; extra < (pass_cfg[p][17] ? 2 : 1); extra++) begin
+          int index;
+          index = int'(line_cfg[e][10:8]) * 64 + (step + int'(line_cfg[e][16:11]) + extra) % 64;
+          if (writer_step[index] == step && !hist_written.exists(index)) begin
+            words.push_back(index);
+            ends.push_back(e);
+            extras.push_back(extra);
+          end
+        end
+      end
+    end
+    if (words.size() > 0) begin
+      int          pick;
+      int          offset;
+      longint      delivery;
+      longint      target;
+      int          held_before;
+      logic [31:0] data;
+      pick     = (step / 2 + round) % words.size();
+      offset   = sweep(step / 2 + 5 * round);
+      delivery = res_cyc[base + step_res_first[step - 2] + end_position(step - 2, ends[pick])] -
+                 tick_cyc[step - 2];
+      target   = tick_cyc[step] + delivery + CROSSBAR_AIM + extras[pick] + offset;
+      if (cyc + 1 <= target) begin
+        wait_cycle(target);
+        held_before = history_sram_counts::held_reads;
+        read_value(hist_addr(words[pick]), data);
+        aimed_reads++;
+        phase_count(history_sram_counts::held_reads != held_before);
+        if (data === hist_mem[words[pick]]) begin
+          reads_new++;
+        end else if (data === 32'h0) begin
+          reads_old++;
+        end else begin
+          fail($sformatf("HIST word %0d read against the write of line end %0d in step %0d is 0x%08h, expected 0 or 0x%08h",
+                         words[pick], ends[pick], step, data, hist_mem[words[pick]]));
+        end
+      end
+    end
+  endtask
+
+  task automatic collide_steps(input int round);
+    int base;
+    base = res_cyc.size();
+    start_run();
+    queue_steps(0, n_steps);
+    for (int s = 0; s < n_steps; s++) begin
+      longint tick;
+      while (step_done_cyc.size() < s) begin
+        @(negedge clk);
+      end
+
+      // Room for a write aimed before the tick
+      tick = cyc + 1 + TICK_GAP + 24;
+      fork
+        tick_at(tick);
+      join_none
+      prefetch_write(s, round, tick);
+      crossbar_read(s, round, base);
+    end
+    wait_results(n_steps * 3000 + 4000);
+    case_end(n_steps, 32'h0, 1'b1);
+    stop_run();
+  endtask
+
+  // Outgoing wave 2v - a, saturated to 24 bits and sign-extended
+  function automatic logic [31:0] wave_word(input logic signed [23:0] voltage,
+                                            input logic signed [23:0] incoming);
+    longint difference;
+    difference = 2 * longint'(voltage) - longint'(incoming);
+    if (difference > 64'sd8388607) begin
+      difference = 64'sd8388607;
+    end else if (difference < -64'sd8388608) begin
+      difference = -64'sd8388608;
+    end
+    return 32'(difference);
+  endfunction
+
+  // Step 2 of the crossbar case makes its last write to word 0 of HIST0
+  // (line end 7 moved to delay 61), and with RUN cleared and set again while
+  // it runs, the ring clear follows. A read aimed there returns the pattern
+  // written before the step, the step's wave or 0.
+  task automatic clear_after_step(input int attempts);
+    logic [31:0] pattern;
+    logic [31:0] wave;
+    logic [31:0] line_seven;
+    int          position;
+    int          seen_pattern;
+    int          seen_wave;
+    int          seen_zero;
+    load_case("crossbar");
+    for (int e = 0; e < 8; e++) begin
+      write_ok(REG_LINE + 16'(4 * e), 32'h0);
+    end
+    load_config();
+    line_seven = (line_cfg[7] & ~32'h0001_F800) | (32'd61 << 11);
+    position   = end_position(2, 7);
+    if (position < 0 || writer_step[7 * 64 + 2] != 1 || line_cfg[7][10:8] != 3'd0 || !pass_cfg[1][17]) begin
+      fail("the crossbar case no longer gives the step and word of the clear test");
+      return;
+    end
+    wave = wave_word(res_mem[step_res_first[2] + position][23:0], hist_mem[7 * 64 + 2][23:0]);
+    seen_pattern = 0;
+    seen_wave    = 0;
+    seen_zero    = 0;
+    for (int attempt = 0; attempt < attempts; attempt++) begin
+      int          offset;
+      longint      resume;
+      logic [31:0] data;
+      offset = sweep(attempt);
+      start_run();
+      queue_steps(0, 3);
+      send_tick();
+      while (step_done_cyc.size() < 1) begin
+        @(negedge clk);
+      end
+      clocks(TICK_GAP);
+      send_tick();
+      pattern = 32'h3C00_0000 | 32'(attempt);
+      write_ok(REG_LINE + 16'h1C, line_seven);
+      write_ok(hist_addr(0), pattern);
+      while (step_done_cyc.size() < 2) begin
+        @(negedge clk);
+      end
+      clocks(TICK_GAP);
+      bp_force_low = 1'b1;
+      send_tick();
+      clocks(step_cols[2] + 40);
+      write_ok(REG_CONTROL, 32'h0);
+      write_ok(REG_CONTROL, 32'h1);
+
+      // The release follows a pclk edge, so each sweep is shifted by a clk
+      // period to meet pclk in another phase
+      clocks(1 + attempt / (2 * AIM_SPREAD + 1));
+      bp_force_low = 1'b0;
+      resume = cyc + 1;
+      wait_cycle(resume + CLEAR_AIM + offset);
+      read_value(hist_addr(0), data);
+      if (data === pattern) begin
+        seen_pattern++;
+      end else if (data === wave) begin
+        seen_wave++;
+      end else if (data === 32'h0) begin
+        seen_zero++;
+      end else begin
+        fail($sformatf("HIST0 word 0 read at the ring clear is 0x%08h, expected 0x%08h, 0x%08h or 0", data,
+                       pattern, wave));
+      end
+      wait_results(4000);
+      wait_running();
+      read_check(REG_STEP, 32'h0, "STEP after the ring clear that followed the step");
+      write_ok(REG_LINE + 16'h1C, line_cfg[7]);
+      read_check(hist_addr(0), 32'h0, "HIST0 word 0 after the ring clear");
+      stop_run();
+    end
+    note($sformatf("%0d reads at the ring clear: %0d pattern, %0d wave, %0d zero", attempts, seen_pattern,
+                   seen_wave, seen_zero));
+
+    // The case as a whole after the last clear
+    start_run();
+    queue_steps(0, n_steps);
+    play_case(TICK_GAP, 32'h0, 1'b1);
+  endtask
+
+  task automatic t_collide();
+    for (int bin = 0; bin < 4; bin++) begin
+      phase_tries[bin] = 0;
+      phase_holds[bin] = 0;
+    end
+    wait_results(20000);
+    load_case("lines");
+    find_last_writers();
+    bring_up();
+    src_stream.delete();
+    src_pos = 0;
+    load_config();
+    for (int round = 0; round < 2; round++) begin
+      collide_steps(round);
+    end
+    clear_after_step(3 * (2 * AIM_SPREAD + 1));
+    note($sformatf("%0d reads aimed at crossbar writes (%0d old, %0d new), %0d writes aimed at the prefetch",
+                   aimed_reads, reads_old, reads_new, aimed_writes));
+    for (int bin = 0; bin < 4; bin++) begin
+      note($sformatf("setup edge in quarter %0d of the clk period: %0d aimed accesses, %0d held", bin,
+                     phase_tries[bin], phase_holds[bin]));
+    end
+    note($sformatf("HOLDS reads %0d (longest %0d cycles, %0d of two), writes %0d",
+                   history_sram_counts::held_reads, history_sram_counts::longest_read_wait,
+                   history_sram_counts::double_read_holds, history_sram_counts::held_writes));
+    if (history_sram_counts::instances != 2) begin
+      fail($sformatf("%0d history macros are simulated by the project's SRAM model, expected 2",
+                     history_sram_counts::instances));
+    end
+    if (history_sram_counts::held_reads == 0) begin
+      fail("no APB history read was held by a port A write");
+    end
+    if (history_sram_counts::held_writes == 0) begin
+      fail("no APB history write was held by the prefetch");
+    end
+  endtask
+
+  // ===========================================================================
   // Test selection and watchdog
   // ===========================================================================
 
@@ -2654,6 +3017,9 @@
         fail($sformatf("unknown test %s", test_name));
       end
     endcase
+    if ($test$plusargs("collide")) begin
+      t_collide();
+    end
     finish_run();
   end
 
--- /dev/null
+++ b/tb/history_sram_model.sv
@@ -0,0 +1,181 @@
+// -----------------------------------------------------------------------------
+// history_sram_model.sv
+// Two-port history SRAM model with port checks
+// -----------------------------------------------------------------------------
+
+// =============================================================================
+// Counts shared with the testbench
+// =============================================================================
+package history_sram_counts;
+  bit          armed             = 1'b0;
+  int unsigned instances         = 0;
+  int unsigned held_reads        = 0;
+  int unsigned held_writes       = 0;
+  int unsigned double_read_holds = 0;
+  int unsigned longest_read_wait = 0;
+endpackage
+
+// =============================================================================
+// RM_IHPSG13_2P_256x32_c2_bm_bist
+// =============================================================================
+// A_DLY, B_DLY and the BIST pins are tied off by the design and not modelled.
+module RM_IHPSG13_2P_256x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM,
+  input  logic        B_CLK,
+  input  logic        B_MEN,
+  input  logic        B_WEN,
+  input  logic        B_REN,
+  input  logic [7:0]  B_ADDR,
+  input  logic [31:0] B_DIN,
+  input  logic        B_DLY,
+  output logic [31:0] B_DOUT,
+  input  logic [31:0] B_BM,
+  input  logic        B_BIST_CLK,
+  input  logic        B_BIST_EN,
+  input  logic        B_BIST_MEN,
+  input  logic        B_BIST_WEN,
+  input  logic        B_BIST_REN,
+  input  logic [7:0]  B_BIST_ADDR,
+  input  logic [31:0] B_BIST_DIN,
+  input  logic [31:0] B_BIST_BM
+);
+
+  logic [31:0] memory [0:255];
+
+  // Pins at the latest rising edge of each port
+  real         a_time    = -1.0;
+  logic        a_write   = 1'b0;
+  logic [7:0]  a_address = '0;
+  real         b_time    = -2.0;
+  logic        b_read    = 1'b0;
+  logic [7:0]  b_address = '0;
+
+  initial begin
+    history_sram_counts::instances++;
+  end
+
+  // ===========================================================================
+  // Ports
+  // ===========================================================================
+
+  // The array is written after the edge, so a read of the word that the
+  // other port writes at the same edge returns the old word.
+  always @(posedge A_CLK) begin
+    logic [31:0] merged;
+    merged    = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
+    a_time    = $realtime;
+    a_write   = A_MEN & A_WEN;
+    a_address = A_ADDR;
+    if (A_MEN) begin
+      if (A_WEN) begin
+        memory[A_ADDR] <= merged;
+      end
+      if (A_REN) begin
+        A_DOUT <= A_WEN ? merged : memory[A_ADDR];
+      end
+    end
+  end
+
+  always @(posedge B_CLK) begin
+    logic [31:0] merged;
+    merged    = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
+    b_time    = $realtime;
+    b_read    = B_MEN & B_REN;
+    b_address = B_ADDR;
+    if (B_MEN) begin
+      if (B_WEN) begin
+        memory[B_ADDR] <= merged;
+      end
+      if (B_REN) begin
+        B_DOUT <= B_WEN ? merged : memory[B_ADDR];
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Checks and hold counts
+  // ===========================================================================
+
+  // The last three edges, index 0 the newest. The request registers load the
+  // APB address one edge ahead of the pending flag, so a read whose word port
+  // B showed, disabled, at the edge before a port A write of it was pending
+  // at the write. A wait counts the consecutive edges of such writes.
+  logic [2:0]      wrote;
+  logic [2:0][7:0] write_word;
+  logic [2:0]      read;
+  logic [2:0][7:0] read_word;
+  logic [2:0][1:0] wait_length;
+
+  initial begin
+    wrote       = '0;
+    write_word  = '0;
+    read        = '0;
+    read_word   = '0;
+    wait_length = '0;
+  end
+
+  // Judged half a period after the edge, once both ports have sampled it
+  always @(negedge A_CLK) begin
+    logic same_edge;
+    logic burst_before;
+    logic burst_after;
+    same_edge   = b_time == a_time;
+    wrote       = {wrote[1:0], a_write};
+    write_word  = {write_word[1:0], a_address};
+    read        = {read[1:0], same_edge & b_read};
+    read_word   = {read_word[1:0], b_address};
+    wait_length = {wait_length[1:0], 2'd0};
+    if (wrote[0] && !read[0] && !read[1] && write_word[0] == read_word[0] && read_word[1] == read_word[0]) begin
+      if (wait_length[1] != 2'd0) begin
+        wait_length[0] = wait_length[1] == 2'd3 ? 2'd3 : wait_length[1] + 2'd1;
+      end else begin
+        wait_length[0] = 2'd1;
+      end
+    end
+
+    // A prefetch reads rings 0 to 3 of one slot on consecutive edges
+    burst_before = read[2] && read_word[2] + 8'd64 == read_word[1];
+    burst_after  = read[0] && read_word[0] == read_word[1] + 8'd64;
+
+    if (history_sram_counts::armed) begin
+
+      // The requirement
+      if (wrote[0] && read[0] && write_word[0] == read_word[0]) begin
+        $error("%m: port A writes and port B reads word %0d at the edge at %.3f ns", write_word[0], a_time);
+      end
+
+      // A read of the word one edge after port A wrote it, outside a prefetch
+      if (wait_length[2] != 2'd0 && read[1] && read_word[1] == read_word[2] && !burst_after) begin
+        history_sram_counts::held_reads++;
+        if (wait_length[2] == 2'd2) begin
+          history_sram_counts::double_read_holds++;
+        end
+        if (wait_length[2] > history_sram_counts::longest_read_wait) begin
+          history_sram_counts::longest_read_wait = wait_length[2];
+        end
+      end
+
+      // A write of the word one edge after the prefetch read it
+      if (wrote[0] && read[1] && write_word[0] == read_word[1] && (burst_before || burst_after)) begin
+        history_sram_counts::held_writes++;
+      end
+    end
+  end
+
+endmodule

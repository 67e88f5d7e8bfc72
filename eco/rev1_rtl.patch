--- a/rtl/lisbon_nse.sv
+++ b/rtl/lisbon_nse.sv
@@ -242,6 +242,9 @@
   logic [1:0]                       hist_b_ren;
   logic [1:0][HIST_ADDR_W-1:0]      hist_b_addr;
   logic [1:0][HIST_WORD_W-1:0]      hist_b_dout;
+  logic [1:0]                       hist_write_hit;
+  logic                             fetch_next;
+  logic [HIST_ADDR_W-1:0]           fetch_next_addr;
 
   // running never overlaps clearing, so it is the accept condition
   nse_assembler u_asm (
@@ -273,7 +276,10 @@
     .b_men             (hist_b_men),
     .b_ren             (hist_b_ren),
     .b_addr            (hist_b_addr),
-    .b_dout            (hist_b_dout)
+    .b_dout            (hist_b_dout),
+    .write_hit         (hist_write_hit),
+    .fetch_next        (fetch_next),
+    .fetch_next_addr   (fetch_next_addr)
   );
 
   // ---------------------------------------------------------------------------
@@ -563,6 +569,8 @@
     .hist_wr_addr (mem_addr),
     .hist_wr_data (mem_wdata),
     .hist_wr_done (hist_wr_done),
+    .fetch_next      (fetch_next),
+    .fetch_next_addr (fetch_next_addr),
     .a_men        (hist_a_men),
     .a_wen        (hist_a_wen),
     .a_addr       (hist_a_addr),
@@ -583,7 +591,8 @@
       .b_men     (hist_b_men[m]),
       .b_ren     (hist_b_ren[m]),
       .b_addr    (hist_b_addr[m]),
-      .b_dout    (hist_b_dout[m])
+      .b_dout    (hist_b_dout[m]),
+      .write_hit (hist_write_hit[m])
     );
   end
 
--- a/rtl/nse_apb_slave.sv
+++ b/rtl/nse_apb_slave.sv
@@ -25,7 +25,10 @@
   input  logic        rsp_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E53_0000 + 32'(LANES);
+  // ID: 0x4E53, the revision in bits 15:8 (0 up to release 1.1, 1 from
+  // release 1.2) and LANES in bits 7:0
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4E53_0000 | {16'd0, REVISION, 8'd0} | 32'(LANES);
 
   logic clk_active;
   logic ack_seen;
--- a/rtl/nse_assembler.sv
+++ b/rtl/nse_assembler.sv
@@ -48,6 +48,11 @@
   output logic [1:0]                  b_men,
   output logic [1:0]                  b_ren,
   output logic [1:0][HIST_ADDR_W-1:0] b_addr,
+  // Port A write hits at port B's address, and port B's read in the next
+  // cycle for the crossbar's APB writes
+  input  logic [1:0]                  write_hit,
+  output logic                        fetch_next,
+  output logic [HIST_ADDR_W-1:0]      fetch_next_addr,
   input  logic [1:0][HIST_WORD_W-1:0] b_dout
 );
 
@@ -129,13 +134,24 @@
   // Port B reads
   // ---------------------------------------------------------------------------
   // A prefetch reads word (ring % 4) * 64 + slot of both macros in four
-  // cycles. An APB read takes port B only while no prefetch is reading.
+  // cycles. An APB read takes port B only while no prefetch is reading and
+  // while port A of its macro does not write the word in the same cycle,
+  // so that it returns the word as written. The hold gates apb_go itself:
+  // the port B enables, the clear of the pending read and the read
+  // tracking wait together.
   logic       fetch_active;
   logic [1:0] fetch_ring;
   logic       apb_pending;
   logic       apb_go;
+  logic       read_hold;
 
-  assign apb_go = apb_pending & ~fetch_active;
+  assign read_hold = write_hit[hist_rd_sel];
+  assign apb_go    = apb_pending & ~fetch_active & ~read_hold;
+
+  // The prefetch's read in the next cycle. The slot is the current one:
+  // it changes only at a step start, which no prefetch cycle meets.
+  assign fetch_next      = prefetch_start | (fetch_active & (fetch_ring != 2'd3));
+  assign fetch_next_addr = {prefetch_start ? 2'd0 : fetch_ring + 2'd1, prefetch_slot};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/nse_hist_ram.sv
+++ b/rtl/nse_hist_ram.sv
@@ -12,7 +12,8 @@
   input  logic        b_men,
   input  logic        b_ren,
   input  logic [7:0]  b_addr,
-  output logic [31:0] b_dout
+  output logic [31:0] b_dout,
+  output logic        write_hit
 );
 
   logic macro_a_men;
@@ -23,6 +24,11 @@
   assign macro_a_men = a_men & ~test_mode;
   assign macro_b_men = b_men & ~test_mode;
 
+  // Port A writes the word at port B's address at the coming edge. Port A's
+  // inputs are registers, so the hit is known in the cycle that ends with
+  // the write, early enough to hold a port B read in that cycle.
+  assign write_hit = a_men & a_wen & (a_addr == b_addr);
+
   // Port A only writes whole words and port B only reads
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
--- a/rtl/nse_wave_xbar.sv
+++ b/rtl/nse_wave_xbar.sv
@@ -28,6 +28,8 @@
   input  logic [HIST_ADDR_W-1:0]      hist_wr_addr,
   input  logic [HIST_WORD_W-1:0]      hist_wr_data,
   output logic                        hist_wr_done,
+  input  logic                        fetch_next,
+  input  logic [HIST_ADDR_W-1:0]      fetch_next_addr,
   output logic [1:0]                  a_men,
   output logic [1:0]                  a_wen,
   output logic [1:0][HIST_ADDR_W-1:0] a_addr,
@@ -178,7 +180,10 @@
   // ---------------------------------------------------------------------------
   // Priority: clear, then the line ends in ascending order, then APB. An APB
   // write also waits while a word is in capture, so that every solver write
-  // whose word has reached the crossbar goes to the macro first.
+  // whose word has reached the crossbar goes to the macro first. A write
+  // granted in one cycle is made at the next edge, so it also waits while
+  // the prefetch reads its word at that edge: the prefetch reads the old
+  // word whole and the APB value stands.
   logic                        apb_pending;
   logic                        apb_sel;
   logic [HIST_ADDR_W-1:0]      apb_addr;
@@ -189,6 +194,9 @@
   logic [1:0]                  write_go;
   logic [1:0][HIST_ADDR_W-1:0] solver_addr;
   logic [1:0][WAVE_W-1:0]      solver_wave;
+  logic                        write_hold;
+
+  assign write_hold = fetch_next & (fetch_next_addr == apb_addr);
 
   for (genvar m = 0; m < 2; m++) begin : g_macro
     logic                           port_clk;
@@ -202,7 +210,8 @@
     assign request[m]   = pending & in_macro & {ENDS{~clear_active}};
     assign grant[m]     = request[m] & (~request[m] + 1'b1);
     assign solver_go[m] = |request[m];
-    assign apb_go[m]    = apb_pending & (apb_sel == 1'(m)) & ~clear_active & ~captured_valid & ~solver_go[m];
+    assign apb_go[m]    = apb_pending & (apb_sel == 1'(m)) & ~clear_active & ~captured_valid & ~solver_go[m]
+                        & ~write_hold;
     assign write_go[m]  = clear_issue | solver_go[m] | apb_go[m];
 
     // One-hot grant, so the selection is an AND-OR tree

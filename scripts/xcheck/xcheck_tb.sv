// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of the top's control outputs
// -----------------------------------------------------------------------------
`timescale 1ns / 10ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 7.14;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real RESET_NS     = 100.0;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  RUN_CYCLES   = 400;
  localparam int  APB_TIMEOUT  = 400;
  localparam int  SHOWN_ERRORS = 20;

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS  = 16'h0008;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b1;
  logic        src_valid = 1'b0;
  logic [31:0] src_data  = '0;
  wire         src_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        step_tick = 1'b0;
  logic [15:0] paddr     = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata    = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  lisbon_nse dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .src_valid (src_valid),
    .src_data  (src_data),
    .src_ready (src_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .step_tick (step_tick),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The two clocks start at unrelated phases, as in the bench
  initial begin
    #1.3;
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    #4.1;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================
  string phase    = "start";
  bit    checking = 1'b0;
  int    errors   = 0;
  int    samples  = 0;
  int    cycle    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_bits(input string name, input logic [15:0] value, input bit bus, input string clock);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= SHOWN_ERRORS) begin
        if (bus) begin
          $display("XCHECK ERROR %0t, %s, clk cycle %0d, falling %s: %s is %b", $realtime, phase, cycle, clock,
                   name, value);
        end else begin
          $display("XCHECK ERROR %0t, %s, clk cycle %0d, falling %s: %s is %b", $realtime, phase, cycle, clock,
                   name, value[0]);
        end
      end
    end
  endtask

  task automatic check_outputs(input string clock);
    if (checking) begin
      samples++;
      check_bits("src_ready", {15'd0, src_ready}, 1'b0, clock);
      check_bits("res_valid", {15'd0, res_valid}, 1'b0, clock);
      check_bits("pready", {15'd0, pready}, 1'b0, clock);
      check_bits("pslverr", {15'd0, pslverr}, 1'b0, clock);
      check_bits("scan_out", scan_out, 1'b1, clock);
    end
  endtask

  // Every control output is sampled once in each cycle of either clock
  always @(negedge clk) begin
    check_outputs("clk");
  end

  always @(negedge pclk) begin
    check_outputs("pclk");
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  // Inputs change at the falling edge of pclk. An access that sees no pready
  // in APB_TIMEOUT cycles fails, so that an unknown pready cannot hang the run.
  task automatic apb_xfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int    waits;
    string kind;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    rdata = prdata;
    error = pslverr === 1'b1;
    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end
    if (waits >= APB_TIMEOUT) begin
      errors++;
      $display("XCHECK ERROR %0t, %s: APB %s of 0x%04h saw no pready in %0d pclk cycles", $realtime, phase, kind,
               address, APB_TIMEOUT);
    end else begin
      $display("XCHECK NOTE APB %s of 0x%04h done after %0d waits: prdata %h pslverr %b", kind, address, waits,
               rdata, error);
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  logic [31:0] rdata;
  bit          error;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Both resets asserted together once the clocks run, from an unknown state
    #10.0;
    phase   = "reset";
    rst_n   = 1'b0;
    presetn = 1'b0;
    #PCLK_PERIOD;
    checking = 1'b1;
    #(RESET_NS - PCLK_PERIOD);

    // Each reset released at a falling edge of its own clock
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    // Access on the pclk side alone, then two through the handshake into clk.
    // Setting RUN starts the ring clear, so the history macros are written.
    phase = "APB accesses";
    apb_xfer(1'b0, REG_ID, '0, rdata, error);
    apb_xfer(1'b0, REG_STATUS, '0, rdata, error);
    apb_xfer(1'b1, REG_CONTROL, 32'h1, rdata, error);
    phase = "running after APB";
    repeat (RUN_CYCLES) @(posedge clk);
    apb_xfer(1'b0, REG_STATUS, '0, rdata, error);
    repeat (20) @(posedge clk);

    if (errors > SHOWN_ERRORS) begin
      $display("XCHECK ERROR %0d errors in all, the first %0d shown", errors, SHOWN_ERRORS);
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d samples of 20 control bits, %0d clk cycles", samples, cycle);
    end else begin
      $display("XCHECK FAIL %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a random pattern through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

// chains.svh is written by run_scan_shift.py from the netlist: CHAINS,
// CHAIN_LENGTH, CHAIN_INVERTED and CYCLES
`include "chains.svh"

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The wrapper holds scan_en, test_mode and the resets' release levels
  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always begin
    #(PERIOD / 2.0) clock = ~clock;
  end

  // ===========================================================================
  // Pattern and check
  // ===========================================================================
  // At each falling edge scan_out must show the bit that was put on scan_in
  // CHAIN_LENGTH cycles earlier.
  bit          sent     [CHAINS][CYCLES];
  bit          received [CHAINS][CYCLES];
  int          errors   [CHAINS];
  int unsigned state    [CHAINS];
  int          failed;

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // The lag at which scan_out best follows scan_in, to report a wrong length
  function automatic int best_lag(input int chain);
    int best;
    int best_hits;
    best      = -1;
    best_hits = 0;
    for (int lag = 1; lag < CYCLES - 32; lag++) begin
      int hits;
      hits = 0;
      for (int cycle = lag; cycle < CYCLES; cycle++) begin
        if ((received[chain][cycle] ^ CHAIN_INVERTED[chain]) == sent[chain][cycle - lag]) begin
          hits++;
        end
      end
      if (hits == CYCLES - lag && hits > best_hits) begin
        best      = lag;
        best_hits = hits;
      end
    end
    return best;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]  = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0001_0DCD);
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain] &&
            (scan_out[chain] ^ CHAIN_INVERTED[chain]) != sent[chain][cycle - CHAIN_LENGTH[chain]]) begin
          errors[chain]++;
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out as shifted in", chain, CHAIN_LENGTH[chain],
                 CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        int lag;
        failed++;
        lag = best_lag(chain);
        if (lag < 0) begin
          $display("SCAN ERROR chain %0d: %0d of %0d bits wrong after %0d flops, and scan_out follows scan_in at no lag",
                   chain, errors[chain], CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
        end else begin
          $display("SCAN ERROR chain %0d: %0d of %0d bits wrong after %0d flops, and scan_out follows scan_in %0d cycles late",
                   chain, errors[chain], CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain], lag);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// ==========================================================================
// scan_shift_tb.sv  shift mode testbench for every scan chain
// ==========================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.vh"

  // Every chain is checked over this many bits after it has filled.
  localparam integer CHECKED = 256;
  localparam integer CYCLES  = LONGEST + CHECKED;
  localparam real    PERIOD  = 10.0;

  reg                clk = 1'b0;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = '0;
  wire [CHAINS-1:0]  scan_out;

  `include "scan_dut.vh"

  always #(PERIOD / 2) clk = ~clk;

  // ========================================================================
  // Pattern
  // ========================================================================

  // Alternating runs of 1 to 12 equal bits, drawn for each chain on its
  // own, so that a swapped or shorted pair of chains is seen too.
  reg [CHAINS-1:0] applied [0:CYCLES];
  integer          run_left [0:CHAINS-1];
  integer          seed;

  initial begin : draw
    integer cycle;
    integer chain;
    reg [CHAINS-1:0] value;
    seed = 32'h5ca1ab1e;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    value = '0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      run_left[chain] = 0;
      value[chain] = chain % 2;
    end
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (run_left[chain] == 0) begin
          value[chain] = ~value[chain];
          run_left[chain] = 1 + {$random(seed)} % 12;
        end
        run_left[chain] = run_left[chain] - 1;
      end
      applied[cycle] = value;
    end
  end

  // ========================================================================
  // Shift and compare
  // ========================================================================

  // scan_in changes and scan_out is sampled at the falling edge. The sample
  // taken before rising edge t holds the bit applied before edge t - length.
  integer first_known [0:CHAINS-1];
  integer errors      [0:CHAINS-1];
  integer unknown     [0:CHAINS-1];
  integer checked     [0:CHAINS-1];

  initial begin : shift
    integer cycle;
    integer chain;
    integer length;
    integer failed;
    reg     expected;
    reg     seen;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known[chain] = -1;
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end

    scan_in = applied[0];
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        seen = scan_out[chain];
        if (first_known[chain] < 0 && seen !== 1'bx && seen !== 1'bz)
          first_known[chain] = cycle;
        if (cycle >= length && checked[chain] < CYCLES - length) begin
          expected = applied[cycle - length][chain] ^ PARITIES[chain];
          checked[chain] = checked[chain] + 1;
          if (seen === 1'bx || seen === 1'bz) begin
            if (unknown[chain] == 0)
              $display("chain %0d: scan_out unknown (%b) at shift %0d", chain, seen, cycle);
            unknown[chain] = unknown[chain] + 1;
          end else if (seen !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: scan_out %b, expected %b at shift %0d", chain, seen, expected, cycle);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      scan_in = applied[cycle];
    end

    // ======================================================================
    // Report
    // ======================================================================

    // Every flop starts unknown, so the first known bit at scan_out marks
    // the length that the simulation measured on its own.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = LENGTHS[32*chain +: 32];
      $display("chain %0d: traced %0d flops, parity %0d, first known bit at shift %0d, %0d bits checked, %0d wrong, %0d unknown",
               chain, length, PARITIES[chain], first_known[chain], checked[chain], errors[chain], unknown[chain]);
      if (first_known[chain] != length || errors[chain] != 0 || unknown[chain] != 0 || checked[chain] < CHECKED)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

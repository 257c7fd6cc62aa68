// Shifts a random pattern through every scan chain of a netlist and checks when it comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS AND CLOCKS
  // DESIGN, CHAINS, CLOCKS, LENGTH, INVERTS, CLOCK and MAX_LENGTH, counted
  // from the netlist
  `include "chains.svh"

  localparam int WINDOW = 256;
  localparam int CYCLES = MAX_LENGTH + WINDOW;

  // Clocks get unlike periods, so a chain shifted by the wrong one fails.
  localparam realtime HALF_PERIOD [2] = '{5.0ns, 7.0ns};

  logic [CLOCKS-1:0] clocks = '0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial forever #(HALF_PERIOD[clock]) clocks[clock] = ~clocks[clock];
  end

  // PATTERN
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int done = 0;

  initial begin
    int unsigned state;
    if (!$value$plusargs("seed=%d", state))
      state = 1;
    state = state * 32'h9e3779b9 | 1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[31];
      end
  end

  // SHIFT
  // A few capture cycles come first, so the scan enable is not a constant
  // that the compiler folds into the netlist. Each chain is then read and
  // driven at the falling edge of its own clock, half a period away from the
  // edge that shifts it.
  initial begin
    repeat (4) @(negedge clocks[0]);
    scan_en = 1'b1;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (scan_en);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clocks[CLOCK[chain]]);
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      done++;
    end
  end

  // CHECK
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      count += int'(seen[chain][cycle] != (sent[chain][cycle - delay] ^ invert));
    return count;
  endfunction

  function automatic string diagnose(int chain);
    int ones = 0;
    for (int delay = 1; delay <= CYCLES - WINDOW / 4; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (mismatches(chain, delay, bit'(invert)) == 0)
          return $sformatf("the pattern came out %0sinverted after %0d shifts", invert ? "" : "not ", delay);
    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)
      ones += int'(seen[chain][cycle]);
    if (ones == 0 || ones == CYCLES - LENGTH[chain])
      return $sformatf("scan_out[%0d] stayed at %0d", chain, ones != 0);
    return $sformatf("%0d of %0d bits differ and no other shift count fits", mismatches(chain, LENGTH[chain], INVERTS[chain]),
                     CYCLES - LENGTH[chain]);
  endfunction

  initial begin
    int failed = 0;
    wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches(chain, LENGTH[chain], INVERTS[chain]) == 0) begin
        $display("chain %0d: PASS, %0d bits came out %0sinverted after %0d shifts on clock %0d", chain, CYCLES - LENGTH[chain],
                 INVERTS[chain] ? "" : "not ", LENGTH[chain], CLOCK[chain]);
      end else begin
        $display("chain %0d: FAIL, expected the pattern %0sinverted after %0d shifts, but %s", chain,
                 INVERTS[chain] ? "" : "not ", LENGTH[chain], diagnose(chain));
        failed++;
      end
    if (failed != 0) begin
      $display("SCAN FAIL %s: %0d of %0d chains", DESIGN, failed, CHAINS);
      $fatal(1, "shift check failed");
    end
    $display("SCAN PASS %s: %0d chains", DESIGN, CHAINS);
    $finish;
  end

  // Every chain is done after CYCLES periods of the slowest clock.
  initial begin
    #((CYCLES + 8) * 2 * HALF_PERIOD[1]);
    $display("SCAN FAIL %s: the shift did not finish", DESIGN);
    $fatal(1, "shift timed out");
  end

endmodule

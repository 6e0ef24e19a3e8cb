// ===========================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // Chain table and design instance, written by the chain tracer
  logic scan_clock;
  `include "chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int  SEARCH      = 32;

  // ------------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------------

  logic [SHIFT_CYCLES-1:0] pattern  [CHAIN_COUNT];
  logic [SHIFT_CYCLES-1:0] observed [CHAIN_COUNT];

  // Own generator, so that every simulator shifts the same bits
  logic [63:0] state;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40];
  endfunction

  // ------------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge, half a
  // period from the capturing edge. The sample taken before the input of
  // cycle n is applied shows the bit that entered L cycles earlier.
  task automatic shift();
    scan_clock = 1'b0;
    scan_in    = '0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2) scan_clock = 1'b1;
      #(SCAN_PERIOD / 2) scan_clock = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay, bit inverts, output int first);
    int count = 0;
    first = -1;
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverts)) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string output_seen(int chain, int from);
    int ones = 0, zeros = 0, unknown = 0;
    for (int cycle = from; cycle < SHIFT_CYCLES; cycle++) begin
      case (observed[chain][cycle])
        1'b1:    ones++;
        1'b0:    zeros++;
        default: unknown++;
      endcase
    end
    if (unknown == SHIFT_CYCLES - from) return "output unknown throughout";
    if (ones == 0 && unknown == 0) return "output stuck at 0";
    if (zeros == 0 && unknown == 0) return "output stuck at 1";
    return $sformatf("output %0d ones, %0d zeros, %0d unknown", ones, zeros, unknown);
  endfunction

  // A failed chain is searched for the delay and polarity that it does
  // shift with, which tells a short or long chain from a broken one.
  function automatic string shift_found(int chain, int length);
    int first;
    for (int offset = 1; offset <= SEARCH; offset++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int delay = length + sign * offset;
          if (delay > 0 && delay < SHIFT_CYCLES / 2
              && mismatches(chain, delay, polarity[0], first) == 0) begin
            return $sformatf("it shifts as a chain of %0d flops, %0sinverting",
                             delay, polarity ? "" : "not ");
          end
        end
      end
    end
    if (mismatches(chain, length, !CHAIN_INVERTS[chain], first) == 0) begin
      return "it shifts with the opposite polarity";
    end
    return $sformatf("no length within %0d flops of the traced one fits", SEARCH);
  endfunction

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  initial begin
    int failed;
    int seed;
    int first;
    int count;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = next_bit();
      end
    end

    shift();
    $display("SCAN %0d chains, %0d shift cycles at %0.1f ns, seed %0d",
             CHAIN_COUNT, SHIFT_CYCLES, SCAN_PERIOD, seed);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        $display("chain %0d: FAIL in the trace (%0s), %0s", chain, CHAIN_NOTE[chain],
                 output_seen(chain, 0));
        failed++;
        continue;
      end
      count = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], first);
      if (count == 0) begin
        $display("chain %0d: PASS, %0d flops, %0sinverting, %0d bits compared", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "" : "not ",
                 SHIFT_CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d: FAIL, %0d of %0d bits differ from cycle %0d on, %0s; %0s", chain,
                 count, SHIFT_CYCLES - CHAIN_LENGTH[chain], first,
                 output_seen(chain, CHAIN_LENGTH[chain]), shift_found(chain, CHAIN_LENGTH[chain]));
        failed++;
      end
    end

    for (int index = 0; index < TRACE_FAILURES; index++) begin
      $display("trace: FAIL, %0s", TRACE_FAILURE[index]);
    end

    if (failed == 0 && TRACE_FAILURES == 0) begin
      $display("SCAN PASS, %0d chains", CHAIN_COUNT);
    end else begin
      $error("scan shift failed");
      $display("SCAN FAIL, %0d of %0d chains, %0d trace failures", failed, CHAIN_COUNT,
               TRACE_FAILURES);
    end
    $finish;
  end

endmodule

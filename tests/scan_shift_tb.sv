// Scan shift simulation

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int RESET_CYCLES = 4;
  localparam int PATTERN_MARGIN = 64;

`include "mls_bench_ports.svh"

  // options
  realtime period;
  int unsigned max_length;
  int unsigned scan_flops;
  int unsigned seed;

  // results
  int chain_length [CHAINS];
  logic inverted [CHAINS];
  logic [15:0] sent [$];
  int errors;
  int unknown_samples;
  logic unknown_probe;
  logic four_state;

  // Drive scan_in, sample scan_out and give one scan_clk pulse
  //
  // scan_in changes just after the falling edge, half a period away from the rising edge, as a
  // tester drives it. The sample is taken a quarter period later, so it shows the state after the
  // last rising edge.
  task automatic shift(input logic [15:0] value, output logic [15:0] observed);
    scan_in = value;
    sent.push_back(value);
    #(period / 4);
    observed = scan_out;
    #(period / 4);
    scan_clk = 1'b1;
    #(period / 2);
    scan_clk = 1'b0;
  endtask

  // Step a 32-bit xorshift generator, the same in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("scan-shift: ERROR %s", message);
  endtask

  initial begin
    logic [15:0] observed;
    logic [15:0] settled;
    logic [15:0] done;
    int step;
    int first_pattern;
    int longest;
    int total;
    int checked;
    int pattern_length;
    logic [31:0] random_state;
    string unknown_note;

    // read the options
    if (!$value$plusargs("period_ns=%f", period)) period = 10.0;
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    errors = 0;
    unknown_samples = 0;

    // A two-state simulator turns X into 0 or 1, so its unknown checks prove nothing
    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);
    $display("scan-shift: scan_clk %0.1f ns, chains up to %0d flops, %0d scan flops, seed %0d",
      period, max_length, scan_flops, seed);

    // hold the functional inputs
    hold_inputs(1'b0, 1'b0);
    cclk = 1'b0;
    lclk_a = 1'b0;
    lclk_b = 1'b0;
    scan_clk = 1'b0;

    // Enter SHIFT and apply the block reset
    //
    // Every clock pulses through the reset, so that the block reset lasts its minimum of three
    // cclk and three lclk_a cycles. The functional clocks then stop, since scan_clk reaches
    // every scan flop through the test multiplexers.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    crst_n = 1'b0;
    lrst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      #(period / 2);
      cclk = 1'b1;
      lclk_a = 1'b1;
      lclk_b = 1'b1;
      scan_clk = 1'b1;
      #(period / 2);
      cclk = 1'b0;
      lclk_a = 1'b0;
      lclk_b = 1'b0;
      scan_clk = 1'b0;
    end
    crst_n = 1'b1;
    lrst_n = 1'b1;
    $display("scan-shift: block reset applied for %0d cycles, SHIFT mode set", RESET_CYCLES);
    $fflush();

    // flush zeros through every chain
    for (step = 0; step < max_length; step++) begin
      shift('0, observed);
    end
    sent.delete();
    $display("scan-shift: %0d zeros shifted in at %0t", max_length, $realtime);
    $fflush();

    // Shift ones until each output turns
    //
    // Each stage inverts, so after the zeros a chain of L flops shows L mod 2, and the first one
    // reaches its output L edges after it enters.
    shift('1, settled);
    done = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      inverted[chain] = settled[chain];
    end
    for (step = 1; step <= max_length && done != '1; step++) begin
      shift('1, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!done[chain] && observed[chain] !== settled[chain]) begin
          done[chain] = 1'b1;
          chain_length[chain] = step;
        end
      end
    end

    // judge the lengths and the inversion of each chain
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        fail($sformatf("chain %0d: scan_out[%0d] stayed %b for %0d ones", chain, chain, settled[chain], max_length));
      end else if ($isunknown(settled[chain])) begin
        fail($sformatf("chain %0d: scan_out[%0d] is %b after the flush", chain, chain, settled[chain]));
      end else if (inverted[chain] !== 1'(chain_length[chain] % 2)) begin
        fail($sformatf("chain %0d: %0d flops but the output shows %b after zeros", chain, chain_length[chain], settled[chain]));
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      total += chain_length[chain];
      $display("scan-shift: chain %2d length %4d, output %b after the zeros", chain, chain_length[chain],
        inverted[chain]);
    end
    if (scan_flops != 0 && total != scan_flops) begin
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
    end

    // Shift a random pattern longer than the longest chain, then shift it out
    //
    // Each observed bit is the bit sent length steps earlier, inverted when the length is odd.
    // The ones just sent are part of the history, so checking starts at once. The pattern runs
    // whenever every output turned, so that a wrong count is also shown bit by bit.
    pattern_length = longest + PATTERN_MARGIN;
    random_state = seed == 0 ? 32'h1 : seed;
    first_pattern = sent.size();
    checked = 0;
    if (done == '1) begin
      $display("scan-shift: shifting %0d random bits into every chain, then %0d more", pattern_length, longest);
      $fflush();
      for (step = 0; step < pattern_length + longest; step++) begin
        random_state = next_random(random_state);
        shift(random_state[31:16], observed);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic [15:0] earlier;
          logic expected;
          earlier = sent[first_pattern + step - chain_length[chain]];
          expected = earlier[chain] ^ inverted[chain];
          if ($isunknown(observed[chain])) begin
            unknown_samples++;
            fail($sformatf("chain %0d: scan_out[%0d] is %b at step %0d", chain, chain, observed[chain], step));
          end else if (observed[chain] !== expected) begin
            fail($sformatf("chain %0d: scan_out[%0d] is %b at step %0d, expected %b", chain, chain,
              observed[chain], step, expected));
          end
          checked++;
        end
      end

      // confirm the outputs are known with the chains full
      if ($isunknown(scan_out)) begin
        unknown_samples++;
        fail($sformatf("scan_out is %b with the chains full", scan_out));
      end
    end

    unknown_note = four_state ? "scan_out never unknown" : "unknown values not modelled by this simulator";
    if (errors == 0) begin
      $display("scan-shift PASS: %0d chains, %0d flops, lengths up to %0d, %0d bits checked, %s",
        CHAINS, total, longest, checked, unknown_note);
    end else begin
      $display("scan-shift FAIL: %0d errors, %0d unknown samples, %0d bits checked", errors, unknown_samples, checked);
    end
    $finish;
  end

endmodule

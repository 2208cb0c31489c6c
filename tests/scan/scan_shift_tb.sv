`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;

  logic clk_scan = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk_scan(clk_scan),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `SCAN_CONNECTIONS
  );

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
  endfunction

  initial begin
    logic [31:0] state [SCAN_CHAINS];
    bit sent [SCAN_CHAINS][$];
    int first_bad [SCAN_CHAINS];
    logic seen [SCAN_CHAINS];
    int longest;
    int shortest;
    int cycles;
    int failed;

    longest = SCAN_LENGTH[0];
    shortest = SCAN_LENGTH[0];
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h1ace_0001 + 32'h9e37_79b9 * chain;
      first_bad[chain] = -1;
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      if (SCAN_LENGTH[chain] < shortest) shortest = SCAN_LENGTH[chain];
    end
    cycles = longest + EXTRA;

    // after t edges the last flop holds the bit sent at cycle t - length
    for (int t = 0; t <= cycles; t++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (t >= SCAN_LENGTH[chain] && first_bad[chain] < 0) begin
          logic expected;
          expected = sent[chain][t - SCAN_LENGTH[chain]] ^ SCAN_PARITY[chain];
          if (scan_out[chain] !== expected) begin
            first_bad[chain] = t;
            seen[chain] = scan_out[chain];
          end
        end
      end
      if (t == cycles) break;

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain].push_back(state[chain][31]);
        scan_in[chain] = state[chain][31];
      end
      #(PERIOD / 2) clk_scan = 1'b1;
      #(PERIOD / 2) clk_scan = 1'b0;
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (first_bad[chain] >= 0) begin
        $display("SCAN FAIL chain %0d cycle %0d: length %0d, parity %0d, expected %b, saw %b", chain,
                 first_bad[chain], SCAN_LENGTH[chain], SCAN_PARITY[chain],
                 sent[chain][first_bad[chain] - SCAN_LENGTH[chain]] ^ SCAN_PARITY[chain], seen[chain]);
      end
    end
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) failed += first_bad[chain] >= 0;
    if (failed) begin
      $display("SCAN FAIL %0d of %0d chains", failed, SCAN_CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains of %0d to %0d bits, %0d cycles", SCAN_CHAINS, shortest, longest, cycles);
    end
    $finish;
  end

endmodule

// Scan shift flush

`timescale 1ns/1ps

module scan_tb;

`include "scan_chains.svh"

  localparam int EXTRA_BITS = 64;
  localparam int REPORTED_MISMATCHES = 5;

  // Hold scan_enable high and both resets released for the whole run. In shift
  // every scan flop takes SI whatever its reset, and the only flops with an
  // asynchronous reset, the top's reset synchronizer stages, are on no chain.
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   ring_rst_n = 1'b1;
  logic                   scan_enable = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  logic [31:0] drive_state [SCAN_CHAINS];
  logic [31:0] check_state [SCAN_CHAINS];
  int          driven [SCAN_CHAINS];
  int          checked [SCAN_CHAINS];
  int          mismatches [SCAN_CHAINS];
  int          unknowns [SCAN_CHAINS];
  int          first_mismatch [SCAN_CHAINS];

`include "scan_dut.svh"

  // Shift clocks at 100 MHz, ring_clk 3.7 ns after clk
  always #5 clk = ~clk;

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // Pattern: 64 bits of 0011, 64 of 0101, then a 32-bit LFSR
  function automatic logic [31:0] next_state(input int index, input logic [31:0] state);
    if (index < 128) begin
      next_state = state;
    end else begin
      next_state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
  endfunction

  function automatic logic pattern_bit(input int index, input logic [31:0] state);
    if (index < 64) begin
      pattern_bit = ((index >> 1) & 1) != 0;
    end else if (index < 128) begin
      pattern_bit = (index & 1) != 0;
    end else begin
      pattern_bit = state[0];
    end
  endfunction

  function automatic int pattern_length(input int chain);
    pattern_length = chain_length(chain) + EXTRA_BITS;
  endfunction

  // Drive the next pattern bit of a chain
  task automatic drive_bit(input int chain);
    drive_state[chain] = next_state(driven[chain], drive_state[chain]);
    scan_in[chain] = pattern_bit(driven[chain], drive_state[chain]);
    driven[chain] = driven[chain] + 1;
  endtask

  // Compare a scan output with the bit driven one chain length earlier
  task automatic check_bit(input int chain);
    logic expected;
    logic seen;
    check_state[chain] = next_state(checked[chain], check_state[chain]);
    expected = pattern_bit(checked[chain], check_state[chain]) ^ chain_inverts(chain);
    seen = scan_out[chain];
    if (seen !== expected) begin
      if ($isunknown(seen)) begin
        unknowns[chain] = unknowns[chain] + 1;
      end
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = checked[chain];
      end
      if (mismatches[chain] < REPORTED_MISMATCHES) begin
        $display("scan: chain %0d bit %0d: expected %b, seen %b at %0t", chain, checked[chain],
                 expected, seen, $time);
      end
      mismatches[chain] = mismatches[chain] + 1;
    end
    checked[chain] = checked[chain] + 1;
  endtask

  // Shift every chain of one clock until its whole pattern has come out
  task automatic shift_domain(input logic ring);
    int edges;
    int total;
    int step;
    logic busy;
    total = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_on_ring_clock(chain) == ring) begin
        if (chain_length(chain) + pattern_length(chain) - 1 > total) begin
          total = chain_length(chain) + pattern_length(chain) - 1;
        end
        drive_bit(chain);
      end
    end
    step = total / 10 > 0 ? total / 10 : 1;
    edges = 0;
    busy = total > 0;
    while (busy) begin
      if (ring) begin
        @(posedge ring_clk);
      end else begin
        @(posedge clk);
      end
      #5;
      edges = edges + 1;
      busy = 1'b0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (chain_on_ring_clock(chain) == ring) begin
          if (driven[chain] >= chain_length(chain) && checked[chain] < pattern_length(chain)) begin
            check_bit(chain);
          end
          drive_bit(chain);
          if (checked[chain] < pattern_length(chain)) begin
            busy = 1'b1;
          end
        end
      end
      if ((edges % step == 0 || !busy) && ring) begin
        $display("scan: ring_clk edge %0d of %0d", edges, total);
      end else if (edges % step == 0 || !busy) begin
        $display("scan: clk edge %0d of %0d", edges, total);
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    #((2 * longest + EXTRA_BITS + 100) * 10.0);
    $display("SCAN FLUSH FAIL: the flush did not finish in time");
    $fatal(1, "scan flush timed out");
  end

  initial begin
    int failed;
    int total_checked;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      drive_state[chain] = 32'h1d872b41 ^ (chain * 32'h9e3779b9) | 32'h1;
      check_state[chain] = drive_state[chain];
      driven[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      $display("scan: chain %0d on %0s, %0d flops, %0s, %0d pattern bits", chain,
               chain_on_ring_clock(chain) ? "ring_clk" : "clk", chain_length(chain),
               chain_inverts(chain) ? "inverting" : "not inverting", pattern_length(chain));
    end

    // Shift both clocks' chains at once
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain
    failed = 0;
    total_checked = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      total_checked = total_checked + checked[chain];
      if (mismatches[chain] == 0 && checked[chain] == pattern_length(chain)) begin
        $display("scan: chain %0d PASS, %0d bits checked", chain, checked[chain]);
      end else begin
        failed = failed + 1;
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 chain, mismatches[chain], checked[chain], unknowns[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d bits checked", SCAN_CHAINS, total_checked);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains failed", failed, SCAN_CHAINS);
      $fatal(1, "scan flush failed");
    end
  end

endmodule

// Reset testbench of arc_bank
`timescale 1ns/1ps

module arc_bank_reset_tb;

  // The top holds a bank in reset for at least the 32 stretched cycles and its two
  // registers, so the bank gets the shortest reset it can see.
  localparam int CORE_RESET_CYCLES = 34;
  localparam int RING_RESET_CYCLES = 2;

  // Checks run at every falling clk edge from the end of the reset for 1,100
  // cycles, which covers the first scrub (1,024 cycles after the reset) and four
  // age ticks of the in-flight table, the only activity without traffic. The
  // scrub reads tags and a watermark that were never written, which the memory
  // models return as unknown. That read data is not checked, since it is
  // data, but the valid bits and the valid-bit clears that the scrub commits are.
  localparam int CHECK_CYCLES = 1100;

  // In reset the control outputs are checked from edge f + 3, f being the first
  // clk edge after rst_n falls, as at the ports of the top.
  localparam int IN_RESET_CHECK_FROM = 4;
  localparam int RING_CHECK_FROM = 1;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         request_valid = 1'bx;
  logic [44:0]  request_data = 'x;
  logic         request_credit;
  logic         insert_valid = 1'bx;
  logic [100:0] insert_data = 'x;
  logic         insert_credit;
  logic         ack_valid = 1'bx;
  logic [30:0]  ack_data = 'x;
  logic         answer_valid;
  logic         answer_replay;
  logic [100:0] answer_data;
  logic         answer_credit = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [39:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         scan_enable = 1'b0;
  logic [4:0]   scan_in = 'x;
  logic [4:0]   scan_out;
  int           cycle = 0;
  int           ring_cycle = 0;
  bit           window_started = 0;

  arc_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_credit (request_credit),
    .insert_valid   (insert_valid),
    .insert_data    (insert_data),
    .insert_credit  (insert_credit),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .answer_valid   (answer_valid),
    .answer_replay  (answer_replay),
    .answer_data    (answer_data),
    .answer_credit  (answer_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "checks.svh"
  `include "reset_monitor.svh"

  // Clocks, ring_clk out of phase with clk
  always #0.5 clk = !clk;

  initial begin
    #3.2;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  always @(posedge ring_clk)
    ring_cycle++;

  // Check the ring outputs until the window starts
  // The bank's ring reset is registered in the top, so the first ring_clk edge
  // in reset already clears the ring outputs.
  initial begin
    repeat (RING_CHECK_FROM) @(posedge ring_clk);
    @(negedge ring_clk);
    while (!window_started) begin
      check_in_reset(RESET_RING_OUTPUTS, ring_cycle);
      @(negedge ring_clk);
    end
  end

  // Release the ring reset
  // The top's node holds its frame valid low until the edge that releases this
  // node, so ring_in_valid is known from that edge on.
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    $display("reset-sim: ring reset released at %0.1f ns", $realtime);
  end

  // Run the core reset and check
  // Data inputs stay unknown for the whole run. The bank takes its valid inputs
  // and the answer credit from the first edge after its registered reset is
  // released (edge k + 1), where the top's launch registers, reset with it, hold
  // them low, so the testbench drives them low from there.
  initial begin
    $display("reset-sim: arc_bank, core reset for %0d cycles, ring reset for %0d ring_clk cycles, inputs unknown", CORE_RESET_CYCLES, RING_RESET_CYCLES);

    while (cycle < CORE_RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (cycle >= IN_RESET_CHECK_FROM)
        check_in_reset(RESET_CORE_OUTPUTS, cycle);
    end
    rst_n = 1'b1;
    $display("reset-sim: core reset released after edge %0d", cycle);

    window_started = 1;
    for (int step = 0; step < CHECK_CYCLES; step++) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_after_reset(cycle);
      if (step == 0) begin
        request_valid = 1'b0;
        insert_valid = 1'b0;
        ack_valid = 1'b0;
        answer_credit = 1'b0;
      end
    end

    report_reset("arc_bank");
  end

endmodule

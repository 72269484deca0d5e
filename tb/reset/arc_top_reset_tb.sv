// Reset testbench of arc_top
`timescale 1ns/1ps

module arc_top_reset_tb;

  // Both resets are released between clock edges, since the top synchronizes them.
  localparam realtime CORE_RELEASE_NS = 20.3;
  localparam realtime RING_RELEASE_NS = 27.9;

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
  localparam int RING_CHECK_FROM = 3;
  localparam int LAST_READY_EDGE = 40;
  localparam int LAST_IGNORED_ACK_EDGE = 32;
  localparam int LAST_IGNORED_FRAME_EDGE = 2;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         request_valid = 1'bx;
  logic         request_ready;
  logic [47:0]  request_data = 'x;
  logic         verdict_valid;
  logic         verdict_ready = 1'bx;
  logic [47:0]  verdict_data;
  logic         insert_valid = 1'bx;
  logic         insert_ready;
  logic [103:0] insert_data = 'x;
  logic         replay_valid;
  logic         replay_ready = 1'bx;
  logic [103:0] replay_data;
  logic         ack_valid = 1'bx;
  logic [33:0]  ack_data = 'x;
  logic         ring_in_valid = 1'bx;
  logic [39:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         scan_enable = 1'b0;
  logic [5:0]   scan_in = 'x;
  logic [5:0]   scan_out;
  int           cycle = 0;
  int           ring_cycle = 0;
  bit           window_started = 0;
  int           release_edge = -1;
  int           ready_edge = -1;

  arc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_data   (verdict_data),
    .insert_valid   (insert_valid),
    .insert_ready   (insert_ready),
    .insert_data    (insert_data),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_data    (replay_data),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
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
  // The ring outputs are low from the third ring_clk edge after ring_rst_n falls.
  initial begin
    repeat (RING_CHECK_FROM) @(posedge ring_clk);
    @(negedge ring_clk);
    while (!window_started) begin
      check_in_reset(RESET_RING_OUTPUTS, ring_cycle);
      @(negedge ring_clk);
    end
  end

  // Assert both resets at power-up and release them apart
  initial begin
    #(CORE_RELEASE_NS);
    rst_n = 1'b1;
    #(RING_RELEASE_NS - CORE_RELEASE_NS);
    ring_rst_n = 1'b1;
  end

  // Stop offering ring frames where they may be taken
  // Frames are ignored up to edge k + 2 of ring_clk, k being the first edge that
  // samples ring_rst_n high, so ring_in_valid is unknown until then.
  initial begin
    wait (ring_rst_n === 1'b1);
    @(posedge ring_clk);
    repeat (LAST_IGNORED_FRAME_EDGE) @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    $display("reset-sim: ring reset released at %0.1f ns, ring_in_valid low from %0.1f ns", RING_RELEASE_NS, $realtime);
  end

  // Run the core reset and check
  // Data inputs and both output readies stay unknown for the whole run. A
  // request or insert valid matters only once its ready is high, and an
  // acknowledgment before edge k + 33 is ignored, so each valid is driven low
  // only from there.
  initial begin
    $display("reset-sim: arc_top, core reset released at %0.1f ns, ring reset at %0.1f ns, inputs unknown", CORE_RELEASE_NS, RING_RELEASE_NS);

    while (ready_edge < 0) begin
      @(posedge clk);
      cycle++;
      if (rst_n === 1'b1 && release_edge < 0) begin
        release_edge = cycle;
        $display("reset-sim: core reset released, edge k = %0d samples it", release_edge);
      end
      @(negedge clk);
      if (release_edge >= 0 && cycle == release_edge + LAST_IGNORED_ACK_EDGE)
        ack_valid = 1'b0;
      if (request_ready === 1'b1) begin
        ready_edge = cycle + 1;
        $display("reset-sim: request_ready high for edge T = %0d, k + %0d", ready_edge, ready_edge - release_edge);
      end else begin
        if (cycle >= IN_RESET_CHECK_FROM)
          check_in_reset(RESET_CORE_OUTPUTS, cycle);
        if (release_edge >= 0 && cycle >= release_edge + LAST_READY_EDGE)
          abort_reset("arc_top", $sformatf("request_ready not high by edge k + %0d", LAST_READY_EDGE));
      end
    end

    window_started = 1;
    for (int step = 0; step < CHECK_CYCLES; step++) begin
      if (step > 0) begin
        @(posedge clk);
        cycle++;
        @(negedge clk);
      end
      check_after_reset(cycle);
      if (request_valid === 1'bx && request_ready === 1'b1)
        request_valid = 1'b0;
      if (insert_valid === 1'bx && insert_ready === 1'b1)
        insert_valid = 1'b0;
    end

    report_reset("arc_top");
  end

endmodule

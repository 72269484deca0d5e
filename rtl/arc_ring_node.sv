// Register ring node

module arc_ring_node
  import arc_pkg::*;
#(
  parameter int COUNTER_COUNT = 5,
  parameter int TOP = 0
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [39:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [39:0]              ring_out_data,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [COUNTER_COUNT-1:0] counter_increment,
  output logic [10:0]              scrub_interval
);

  localparam logic [3:0] LAST_COUNTER_ADDRESS = 4'(2 + COUNTER_COUNT - 1);

  // Ring side
  logic        frame_valid;
  logic [39:0] frame_data;
  logic [39:0] frame_next;
  logic        frame_load;
  logic        frame_clk;
  logic        held;
  logic        issued;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic [1:0]  settle_count;
  logic        handshake_idle;
  logic        request_start;
  logic [2:0]  read_select;
  logic        core_reset_sync_n;
  logic        core_reset;
  logic [31:0] register_value;
  logic [31:0] register0_value;
  logic        state_lost_value;

  // Clock side
  logic        request_sync;
  logic        acknowledge_toggle;
  logic        capture;
  logic        holding_clk;
  logic [31:0] holding;
  logic [31:0] holding_next;
  logic [31:0] counter_value [COUNTER_COUNT];

  // Incoming frame fields
  logic        in_write;
  logic [3:0]  in_target;
  logic [2:0]  in_address;
  logic [31:0] in_data;
  logic        in_here;
  logic        in_counter;
  logic        in_counter_wait;

  assign in_write = ring_in_data[RING_WRITE_BIT];
  assign in_target = ring_in_data[RING_TARGET_LSB +: RING_TARGET_WIDTH];
  assign in_address = ring_in_data[RING_ADDRESS_LSB +: RING_ADDRESS_WIDTH];
  assign in_data = ring_in_data[RING_DATA_WIDTH-1:0];
  assign in_here = ring_in_valid && in_target == 4'd0;
  assign in_counter = in_address >= RING_ADDRESS_FIRST_COUNTER && {1'b0, in_address} <= LAST_COUNTER_ADDRESS;
  assign in_counter_wait = in_here && !in_write && in_counter && !core_reset && !held;

  // Synchronize the core reset into the ring domain
  arc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  assign core_reset = !core_reset_sync_n;

  // Select the addressed register
  // Counter addresses read 0 here, which is the answer while the core is in reset.
  always_comb begin
    register_value = '0;
    case (in_address)
      RING_ADDRESS_CONTROL: register_value = register0_value;
      RING_ADDRESS_STATUS: register_value = {30'd0, core_reset, state_lost_value};
      default: register_value = '0;
    endcase
  end

  // Build the outgoing frame
  always_comb begin
    frame_next = frame_data;
    frame_load = 1'b0;
    if (!ring_rst_n) begin
      frame_next = '0;
      frame_load = 1'b1;
    end else if (held) begin
      if (core_reset) begin
        frame_next[RING_DATA_WIDTH-1:0] = '0;
        frame_load = 1'b1;
      end else if (issued && handshake_idle) begin
        frame_next[RING_DATA_WIDTH-1:0] = holding;
        frame_load = 1'b1;
      end
    end else if (ring_in_valid) begin
      frame_load = 1'b1;
      frame_next[RING_WRITE_BIT] = in_write;
      frame_next[RING_ADDRESS_LSB +: RING_ADDRESS_WIDTH] = in_address;
      if (in_here) begin
        frame_next[RING_TARGET_LSB +: RING_TARGET_WIDTH] = RING_TARGET_DONE;
      end else begin
        frame_next[RING_TARGET_LSB +: RING_TARGET_WIDTH] = in_target - 4'd1;
      end
      if (in_here && !in_write) begin
        frame_next[RING_DATA_WIDTH-1:0] = register_value;
      end else begin
        frame_next[RING_DATA_WIDTH-1:0] = in_data;
      end
    end
  end

  // Hold the frame register
  arc_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_data <= frame_next;
  end

  // Send a frame unless it waits for a counter
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_valid <= 1'b0;
      held <= 1'b0;
    end else if (held) begin
      frame_valid <= core_reset || (issued && handshake_idle);
      held <= !(core_reset || (issued && handshake_idle));
    end else begin
      frame_valid <= ring_in_valid && !in_counter_wait;
      held <= in_counter_wait;
    end
  end

  // Request a counter copy from the clock domain
  // A ring reset clears the request toggle while an old acknowledgment may still
  // be on its way back, so the node waits four cycles after the reset before it
  // starts a request. The clock side follows the toggle in every state.
  assign handshake_idle = request_toggle == acknowledge_sync && settle_count == 2'd0;
  assign request_start = held && !issued && handshake_idle && !core_reset;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      issued <= 1'b0;
      settle_count <= 2'd3;
    end else begin
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      if (request_start) begin
        request_toggle <= !request_toggle;
        issued <= 1'b1;
      end else if (held && (core_reset || handshake_idle)) begin
        issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_start) begin
      read_select <= frame_data[RING_ADDRESS_LSB +: RING_ADDRESS_WIDTH];
    end
  end

  arc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // Answer the request in the clock domain
  arc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign capture = request_sync != acknowledge_toggle;

  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_sync;
  end

  // Copy the addressed counter, held until the next request
  always_comb begin
    holding_next = '0;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if ({1'b0, read_select} == 4'(2 + i)) begin
        holding_next = counter_value[i];
      end
    end
  end

  arc_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= holding_next;
  end

  // Check that the word changes only at a capture
  // The ring side loads it into the frame after the acknowledge has crossed,
  // with no relation to clk, so a change at any other edge reaches the frame.
  // The check waits until the node has left its ring reset and its settle
  // count has run out, because a netlist simulation starts the clock gate's
  // latch at a random state.
  holding_stable: assert property (@(posedge clk) disable iff (!ring_rst_n || settle_count != 2'd0)
    $changed(holding) |-> $past(capture))
    else $error("ring node: holding word changed without a capture");

  // Count events
  for (genvar i = 0; i < COUNTER_COUNT; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_increment[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // Node registers
  if (TOP != 0) begin : g_top_registers
    assign register0_value = RING_IDENTIFICATION;
    assign state_lost_value = 1'b0;
    assign scrub_interval = '0;
  end else begin : g_bank_registers
    logic [10:0] control;
    logic        state_lost;
    logic        register_write;

    assign register_write = ring_rst_n && in_here && in_write && !held;

    // Keep the scrub interval
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        control <= SCRUB_INTERVAL_DEFAULT;
      end else if (register_write && in_address == RING_ADDRESS_CONTROL) begin
        control <= in_data[SCRUB_INTERVAL_WIDTH-1:0];
      end
    end

    // Mark lost state until software clears it
    // The ring reset leaves this bit alone, so only the core reset sets it.
    always_ff @(posedge ring_clk) begin
      if (core_reset) begin
        state_lost <= 1'b1;
      end else if (register_write && in_address == RING_ADDRESS_STATUS && in_data[0]) begin
        state_lost <= 1'b0;
      end
    end

    // Pass the static interval to the core clock
    arc_sync #(
      .WIDTH (SCRUB_INTERVAL_WIDTH)
    ) u_scrub_interval_sync (
      .clk (clk),
      .d   (control),
      .q   (scrub_interval)
    );

    assign register0_value = {21'd0, control};
    assign state_lost_value = state_lost;
  end

  assign ring_out_valid = frame_valid;
  assign ring_out_data = frame_data;

endmodule

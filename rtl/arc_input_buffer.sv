// Port input buffer

module arc_input_buffer #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             accept;
  logic             head_free;
  logic             head_open;
  logic             head_clk;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             spare_load;
  logic             spare_open;
  logic             spare_clk;
  logic [WIDTH-1:0] spare_data;

  // Take a word while the spare entry is free
  // The ready output is registered, so a word that arrives while the head is
  // stuck goes to the spare entry.
  assign accept = in_valid && in_ready;
  assign head_free = !head_valid || head_pop;
  assign spare_load = accept && !head_free;

  // Open the data clocks without in_valid
  // The port's valid counts from the registers' mean clock arrival, later
  // than the clock gates' own clock, so the gates open whenever a word could
  // be taken: the head while it is free and a word is waiting or may arrive,
  // the spare while it is ready and the head is held. A word loaded when none
  // is taken is never valid, since head_valid and spare_valid follow only the
  // words taken.
  assign head_open = head_free && (spare_valid || in_ready);
  assign spare_open = in_ready && !head_free;

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !head_free;
    end else begin
      spare_valid_next = spare_load;
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // Hold the head word
  arc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_data <= spare_data;
    end else begin
      head_data <= in_data;
    end
  end

  // Hold the spare word
  arc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule

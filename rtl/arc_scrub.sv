// Scrub timer and set counter

module arc_scrub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] interval,
  output logic        due,
  output logic [7:0]  set
);

  logic [10:0] elapsed;
  logic [10:0] last_elapsed;

  // Take an interval of 1 as 2
  // A scrub due in every cycle would hold the top issue priority for ever and starve inserts and lookups, so the shortest gap leaves every other slot free.
  assign last_elapsed = (interval == 11'd1) ? 11'd1 : interval - 11'd1;

  // Count cycles between scrubs, zero interval disables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
      due <= 1'b0;
    end else if (interval == '0) begin
      elapsed <= '0;
      due <= 1'b0;
    end else if (elapsed >= last_elapsed) begin
      elapsed <= '0;
      due <= 1'b1;
    end else begin
      elapsed <= elapsed + 11'd1;
      due <= 1'b0;
    end
  end

  // Step to the next set after each scrub
  // A due scrub has the highest issue priority, so it always issues in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set <= '0;
    end else if (due) begin
      set <= set + 8'd1;
    end
  end

endmodule

// Round-robin arbiter

module arc_round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  localparam int INDEX_WIDTH = $clog2(COUNT);

  logic [INDEX_WIDTH-1:0] pointer;
  logic [INDEX_WIDTH-1:0] winner;
  logic [COUNT-1:0]       eligible;
  logic [COUNT-1:0]       masked;

  // Prefer requests at or above the pointer, then wrap
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      eligible[i] = INDEX_WIDTH'(i) >= pointer;
    end
    masked = request & eligible;
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  // Encode the winner
  always_comb begin
    winner = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (grant[i]) begin
        winner = INDEX_WIDTH'(i);
      end
    end
  end

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance) begin
      if (winner == INDEX_WIDTH'(COUNT - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= winner + 1'b1;
      end
    end
  end

endmodule

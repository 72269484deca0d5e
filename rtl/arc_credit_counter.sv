// Credit counter

module arc_credit_counter #(
  parameter int CREDITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_WIDTH'(CREDITS);
    end else if (take && !give) begin
      count <= count - 1'b1;
    end else if (give && !take) begin
      count <= count + 1'b1;
    end
  end

  assign available = count != '0;

endmodule

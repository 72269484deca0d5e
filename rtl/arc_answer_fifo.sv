// Bank answer FIFO

module arc_answer_fifo #(
  parameter int WIDTH = 102,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [WIDTH-1:0]         entry [DEPTH];

  // Advance the pointers
  // The bank sends an answer only against a credit, so the FIFO never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store the entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_pointer == POINTER_WIDTH'(i)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  assign read_valid = count != '0;
  assign read_data = entry[read_pointer];

endmodule

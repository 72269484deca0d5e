// Bank input FIFO

module arc_bank_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [DEPTH-1:0]         storage_clk;
  logic [DEPTH-1:0]         read_select;
  logic [WIDTH-1:0]         stored_head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic [COUNT_WIDTH-1:0]   occupancy_next;
  logic                     empty;
  logic                     store;

  // Pass the pushed word straight to the head when the FIFO is empty
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : stored_head;
  assign store = push && !(empty && pop);

  // Read the head with a one-hot pointer
  // The head feeds the issue multiplexer and the early in-flight search, so its select comes straight from flip-flops.
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head = stored_head | (read_select[entry] ? storage[entry] : '0);
    end
  end

  // Store words, one gated row each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (store && write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (storage_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge storage_clk[entry]) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // Move pointers and count
  // The empty flag is kept in its own flip-flop, because it selects the head for the issue multiplexer.
  assign occupancy_next = occupancy + COUNT_WIDTH'(store) - COUNT_WIDTH'(pop && !empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_pointer <= '0;
      occupancy <= '0;
      empty <= 1'b1;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupancy <= occupancy_next;
      empty <= (occupancy_next == '0);
    end
  end

endmodule

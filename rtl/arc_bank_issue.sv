// Bank issue arbiter

module arc_bank_issue
  import arc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         request_head_valid,
  input  logic [44:0]  request_head_data,
  output logic         request_pop,
  output logic         request_credit,

  input  logic         insert_head_valid,
  input  logic [100:0] insert_head_data,
  output logic         insert_pop,
  output logic         insert_credit,

  input  logic         scrub_due,
  input  logic [7:0]   scrub_set,

  input  logic         answer_credit_return,

  output logic         issue_load,
  output logic [6:0]   next_source,
  output logic [23:0]  next_psn,

  output logic         issue_lookup,
  output logic         issue_close,
  output logic         issue_insert,
  output logic         issue_scrub,
  output logic [6:0]   issue_source,
  output logic [23:0]  issue_psn,
  output logic [69:0]  issue_payload,
  output logic [6:0]   issue_valid_source,
  output logic         issue_valid_parity,
  output logic [6:0]   issue_fence_source,
  output logic [127:0] issue_fence_select
);

  logic [3:0]  answer_credits;
  logic        answer_credit_available;
  logic        take_request;
  logic        request_is_close;
  logic        issue_clk;
  logic [69:0] next_payload;
  logic        valid_read_clk;
  logic        fence_read_clk;

  // Pick scrub, then insert, then lookup with an answer credit
  // A credit returned in this cycle can be used at once.
  assign answer_credit_available = (answer_credits != '0) || answer_credit_return;
  assign insert_pop = !scrub_due && insert_head_valid;
  assign take_request = !scrub_due && !insert_head_valid && request_head_valid && answer_credit_available;
  assign request_pop = take_request;
  assign request_is_close = (request_head_data[BANK_REQUEST_OPCODE_LSB +: 2] == OPCODE_CLOSE);
  assign issue_load = scrub_due || insert_pop || take_request;

  // Count answer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_credits <= 4'(ANSWER_CREDITS);
    end else begin
      answer_credits <= answer_credits - 4'(take_request) + 4'(answer_credit_return);
    end
  end

  // Return input credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit <= 1'b0;
      insert_credit <= 1'b0;
    end else begin
      request_credit <= take_request;
      insert_credit <= insert_pop;
    end
  end

  // Register the issued operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_lookup <= 1'b0;
      issue_close <= 1'b0;
      issue_insert <= 1'b0;
      issue_scrub <= 1'b0;
    end else begin
      issue_lookup <= take_request && !request_is_close;
      issue_close <= take_request && request_is_close;
      issue_insert <= insert_pop;
      issue_scrub <= scrub_due;
    end
  end

  // Select the issued fields
  always_comb begin
    if (scrub_due) begin
      next_source = scrub_set[7:1];
      next_psn = {23'd0, scrub_set[0]};
    end else if (insert_head_valid) begin
      next_source = insert_head_data[BANK_INSERT_SOURCE_LSB +: 7];
      next_psn = insert_head_data[BANK_INSERT_PSN_LSB +: 24];
    end else begin
      next_source = request_head_data[BANK_REQUEST_SOURCE_LSB +: 7];
      next_psn = request_head_data[BANK_REQUEST_PSN_LSB +: 24];
    end
  end

  // Share the payload: status and result of an insert, context of a lookup
  assign next_payload = insert_head_valid ? insert_head_data[BANK_INSERT_STATUS_LSB +: 70] : {58'd0, request_head_data[BANK_REQUEST_CONTEXT_LSB +: 12]};

  arc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (!rst_n || issue_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_source <= next_source;
    issue_psn <= next_psn;
    issue_payload <= next_payload;
  end

  // Duplicate the set for the valid and fence reads
  // Their read multiplexers load it far more than the in-flight search and the memories, which are on the insert path.
  // Each copy has its own clock gate, so synthesis keeps the copies apart.
  arc_clock_gate u_valid_read_gate (
    .clk         (clk),
    .enable      (!rst_n || issue_load),
    .test_enable (test_enable),
    .gated_clk   (valid_read_clk)
  );

  always_ff @(posedge valid_read_clk) begin
    issue_valid_source <= next_source;
    issue_valid_parity <= next_psn[0];
  end

  arc_clock_gate u_fence_read_gate (
    .clk         (clk),
    .enable      (!rst_n || issue_load),
    .test_enable (test_enable),
    .gated_clk   (fence_read_clk)
  );

  // Decode the fence row ahead of issue
  // The 128 row selects of the fence read come straight from flip-flops, so the 25-bit read multiplexer needs no select buffer tree.
  always_ff @(posedge fence_read_clk) begin
    issue_fence_source <= next_source;
    issue_fence_select <= 128'd1 << next_source;
  end

endmodule

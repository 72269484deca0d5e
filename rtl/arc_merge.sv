// Verdict and replay merge

module arc_merge
  import arc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_enable,
  input  logic [BANK_COUNT-1:0]                        head_valid,
  input  logic [BANK_COUNT-1:0]                        head_replay,
  input  logic [BANK_COUNT-1:0][BANK_ANSWER_WIDTH-1:0] head_data,
  output logic [BANK_COUNT-1:0]                        pop,
  output logic                                         verdict_valid,
  input  logic                                         verdict_ready,
  output logic [VERDICT_WIDTH-1:0]                     verdict_data,
  output logic                                         replay_valid,
  input  logic                                         replay_ready,
  output logic [REPLAY_WIDTH-1:0]                      replay_data
);

  logic [BANK_COUNT-1:0]         verdict_request;
  logic [BANK_COUNT-1:0]         verdict_grant;
  logic                          verdict_open;
  logic                          verdict_move;
  logic                          verdict_clk;
  logic [BANK_VERDICT_WIDTH-1:0] verdict_selected;
  logic [BANK_INDEX_WIDTH-1:0]   verdict_bank;
  logic [BANK_COUNT-1:0]         replay_request;
  logic [BANK_COUNT-1:0]         replay_grant;
  logic                          replay_open;
  logic                          replay_move;
  logic                          replay_clk;
  logic [BANK_ANSWER_WIDTH-1:0]  replay_selected;
  logic [BANK_INDEX_WIDTH-1:0]   replay_bank;

  // Find the candidates of each output
  // A replay waits while the verdict register holds a verdict of its own bank,
  // so it never reaches the port ahead of that verdict.
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      verdict_request[b] = head_valid[b] && !head_replay[b];
      replay_request[b] = head_valid[b] && head_replay[b]
                          && !(verdict_valid && verdict_data[BANK_INDEX_WIDTH-1:0] == BANK_INDEX_WIDTH'(b));
    end
  end

  arc_round_robin #(
    .COUNT (BANK_COUNT)
  ) u_verdict_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (verdict_request),
    .advance (verdict_move),
    .grant   (verdict_grant)
  );

  arc_round_robin #(
    .COUNT (BANK_COUNT)
  ) u_replay_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replay_request),
    .advance (replay_move),
    .grant   (replay_grant)
  );

  assign verdict_open = !verdict_valid || verdict_ready;
  assign replay_open = !replay_valid || replay_ready;
  assign verdict_move = verdict_open && verdict_request != '0;
  assign replay_move = replay_open && replay_request != '0;

  // Release the winning heads
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      pop[b] = (verdict_open && verdict_grant[b]) || (replay_open && replay_grant[b]);
    end
  end

  // Select the winning words
  always_comb begin
    logic [BANK_ANSWER_WIDTH-1:0] word;
    verdict_selected = '0;
    replay_selected = '0;
    verdict_bank = '0;
    replay_bank = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      word = head_data[b];
      verdict_selected = verdict_selected | ({BANK_VERDICT_WIDTH{verdict_grant[b]}} & word[BANK_VERDICT_WIDTH-1:0]);
      replay_selected = replay_selected | ({BANK_ANSWER_WIDTH{replay_grant[b]}} & word);
      verdict_bank = verdict_bank | ({BANK_INDEX_WIDTH{verdict_grant[b]}} & BANK_INDEX_WIDTH'(b));
      replay_bank = replay_bank | ({BANK_INDEX_WIDTH{replay_grant[b]}} & BANK_INDEX_WIDTH'(b));
    end
  end

  // Load the output valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (verdict_open) begin
        verdict_valid <= verdict_request != '0;
      end
      if (replay_open) begin
        replay_valid <= replay_request != '0;
      end
    end
  end

  // Load the verdict word and restore source[2:0]
  arc_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (verdict_move || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_data <= {verdict_selected, verdict_bank};
  end

  // Load the replay word and restore source[2:0]
  arc_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_move || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_data <= {replay_selected, replay_bank};
  end

endmodule

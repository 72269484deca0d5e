// Per-source fence table

module arc_fence_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [6:0]  read_source,
  input  logic [127:0] read_select,
  input  logic        snapshot_capture,
  output logic        snapshot_fence_valid,
  output logic [23:0] snapshot_fence_psn,

  input  logic        commit_valid,
  input  logic [6:0]  commit_source,
  input  logic [23:0] commit_psn,
  input  logic        commit_fence_set,
  input  logic        commit_fence_clear
);

  logic [127:0] fence_valid;
  logic [23:0]  fence_psn [128];
  logic [127:0] row_clk;
  logic         commit_write;
  logic         pending_write;
  logic         snapshot_clk;
  logic         read_valid;
  logic [23:0]  read_psn;

  assign commit_write = commit_valid && (commit_fence_set || commit_fence_clear);

  // Write rows
  // A cleared row also takes the PSN, which nothing reads while the row is not valid.
  for (genvar source = 0; source < 128; source++) begin : g_row
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (commit_write && commit_source == 7'(source))),
      .test_enable (test_enable),
      .gated_clk   (row_clk[source])
    );

    logic        valid;
    logic [23:0] psn;

    always_ff @(posedge row_clk[source]) begin
      valid <= rst_n && commit_fence_set;
      psn <= commit_psn;
    end

    assign fence_valid[source] = valid;
    assign fence_psn[source] = psn;
  end

  // Read the fence of the issued operation with the decoded row select
  always_comb begin
    read_valid = 1'b0;
    read_psn = '0;
    for (int source = 0; source < 128; source++) begin
      read_valid = read_valid | (read_select[source] & fence_valid[source]);
      read_psn = read_psn | (read_select[source] ? fence_psn[source] : 24'd0);
    end
  end

  // Merge the commit that lands at the same edge
  assign pending_write = commit_write && (commit_source == read_source);

  arc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || snapshot_capture),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_fence_valid <= pending_write ? commit_fence_set : read_valid;
    snapshot_fence_psn <= pending_write ? commit_psn : read_psn;
  end

endmodule

// Valid and watermark-valid bits

module arc_valid_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic [6:0] read_source,
  input  logic       read_parity,
  input  logic       snapshot_capture,
  output logic [3:0] snapshot_valid,
  output logic       snapshot_watermark_valid,

  input  logic       insert_request,
  input  logic       insert_hit,
  input  logic [6:0] insert_source,
  input  logic       insert_parity,
  input  logic [3:0] insert_ways,

  input  logic       ack_write,
  input  logic [6:0] ack_source,

  input  logic       commit_valid,
  input  logic [6:0] commit_source,
  input  logic       commit_parity,
  input  logic [3:0] commit_clear,
  input  logic       commit_close
);

  // One row a source: ways of the even set, ways of the odd set
  logic [7:0]   valid_bits [128];
  logic [127:0] watermark_valid;
  logic [127:0] row_clk;
  logic         written_valid;
  logic [6:0]   written_source;
  logic         written_parity;
  logic [3:0]   written_ways;
  logic         written_clk;
  logic [7:0]   insert_bits;
  logic [7:0]   commit_bits;
  logic [7:0]   read_row;
  logic         pending_insert;
  logic [3:0]   pending_set;
  logic         pending_commit;
  logic [3:0]   pending_clear;
  logic         snapshot_clk;

  // Hold the way of an insert for one cycle
  // Its valid bit lands one edge after the insert searched the in-flight table, so the search does not reach every row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= insert_hit;
    end
  end

  arc_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (!rst_n || insert_request),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_source <= insert_source;
    written_parity <= insert_parity;
    written_ways <= insert_ways;
  end

  // Decode the way bits of an insert and a commit
  assign insert_bits = written_parity ? {written_ways, 4'd0} : {4'd0, written_ways};

  assign commit_bits = commit_close ? 8'hff : (commit_parity ? {commit_clear, 4'd0} : {4'd0, commit_clear});

  // Write rows
  // Commits land one edge after way selection, so a same-edge acknowledgment is newer than a close.
  for (genvar source = 0; source < 128; source++) begin : g_row
    logic insert_row;
    logic commit_row;
    logic ack_row;

    assign insert_row = written_valid && (written_source == 7'(source));
    assign commit_row = commit_valid && (commit_source == 7'(source));
    assign ack_row = ack_write && (ack_source == 7'(source));

    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || insert_row || commit_row || ack_row),
      .test_enable (test_enable),
      .gated_clk   (row_clk[source])
    );

    logic [7:0] way_valid;
    logic       source_watermark_valid;

    always_ff @(posedge row_clk[source]) begin
      if (!rst_n) begin
        way_valid <= '0;
        source_watermark_valid <= 1'b0;
      end else begin
        way_valid <= (insert_row ? insert_bits : 8'd0) | (way_valid & ~(commit_row ? commit_bits : 8'd0));
        source_watermark_valid <= ack_row || (source_watermark_valid && !(commit_row && commit_close));
      end
    end

    assign valid_bits[source] = way_valid;
    assign watermark_valid[source] = source_watermark_valid;
  end

  // Read the set of the issued operation, merged with the insert and the commit that land at the same edge
  assign read_row = valid_bits[read_source];
  assign pending_insert = written_valid && (written_source == read_source) && (written_parity == read_parity);
  assign pending_set = pending_insert ? written_ways : 4'd0;
  assign pending_commit = commit_valid && (commit_source == read_source);
  assign pending_clear = pending_commit ? (read_parity ? commit_bits[7:4] : commit_bits[3:0]) : 4'd0;

  arc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || snapshot_capture),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_valid <= pending_set | ((read_parity ? read_row[7:4] : read_row[3:0]) & ~pending_clear);
    snapshot_watermark_valid <= watermark_valid[read_source] && !(pending_commit && commit_close);
  end

endmodule

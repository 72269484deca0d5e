// Way selection and commit

module arc_way_select
  import arc_pkg::*;
#(
  parameter int ENTRY_WIDTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        issue_lookup,
  input  logic        issue_close,
  input  logic        issue_scrub,
  input  logic [6:0]  issue_source,
  input  logic [23:0] issue_psn,
  input  logic [11:0] issue_context,

  input  logic [3:0]  snapshot_valid,
  input  logic        snapshot_watermark_valid,
  input  logic        snapshot_fence_valid,
  input  logic [23:0] snapshot_fence_psn,
  input  logic        snapshot_match,
  input  logic        snapshot_source_match,
  input  logic [3:0]  snapshot_held_ways,
  input  logic                   entry_available,
  input  logic [ENTRY_WIDTH-1:0] free_entry_index,

  input  logic [33:0] tag_data [4],
  input  logic [63:0] result_data [4],
  input  logic [23:0] watermark_data,

  input  logic        ack_in_valid,
  input  logic [6:0]  ack_in_source,
  input  logic [23:0] ack_in_psn,

  output logic        commit_valid,
  output logic [6:0]  commit_source,
  output logic        commit_parity,
  output logic [23:0] commit_psn,
  output logic        commit_reserve,
  output logic [1:0]  commit_way,
  output logic [ENTRY_WIDTH-1:0] commit_entry,
  output logic [3:0]  commit_clear,
  output logic        commit_close,
  output logic        commit_fence_set,
  output logic        commit_fence_clear,

  output logic        answer_pending,
  output logic        answer_pending_replay,
  output logic [1:0]  answer_pending_kind,
  output logic [6:0]  answer_pending_source,
  output logic [23:0] answer_pending_psn,
  output logic [11:0] answer_pending_context,
  output logic [5:0]  answer_pending_status,
  output logic [63:0] answer_pending_result,

  output logic        hit_pulse,
  output logic        miss_pulse,
  output logic        allocation_fail_pulse
);

  // Serial order modulo 2^24: a at or below b
  // Bit 23 of b - a is b[23] ^ a[23] ^ (b[22:0] < a[22:0]), and the comparison is a balanced tree.
  function automatic logic at_or_below(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      less[bit_index] = a[bit_index] && !b[bit_index];
      equal[bit_index] = (a[bit_index] == b[bit_index]);
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        less[node] = less[2 * node + 1] || (equal[2 * node + 1] && less[2 * node]);
        equal[node] = equal[2 * node + 1] && equal[2 * node];
      end
    end
    return !(b[23] ^ a[23] ^ less[0]);
  endfunction

  logic        op_lookup;
  logic        op_close;
  logic        op_scrub;
  logic [6:0]  op_source;
  logic [23:0] op_psn;
  logic [11:0] op_context;
  logic        op_clk;

  logic        ahead_same_source;
  logic        ahead_same_parity;
  logic        ahead_same_psn;
  logic        ahead_same_set;
  logic        close_ahead;
  logic        fence_write_ahead;
  logic [3:0]  valid_effective;
  logic [3:0]  held_effective;
  logic        in_progress;
  logic        source_busy;
  logic        fence_valid_effective;
  logic [23:0] fence_psn_effective;

  logic        ack_in_hit;
  logic        ack_written_hit;
  logic [23:0] ack_written_psn;
  logic        ack_written_clk;
  logic        read_watermark_valid;
  logic [23:0] read_watermark;

  logic [3:0]  tag_match;
  logic [3:0]  acked;
  logic [3:0]  hit;
  logic [3:0]  free_way;
  logic        stale;
  logic        fence_covered;
  logic        fence_active;
  logic        fence_equal;
  logic        fenced;
  logic        way_available;
  logic [1:0]  way_index;

  logic        replay;
  logic        stale_verdict;
  logic        execute;
  logic        allocation_fail;
  logic        close_execute;
  logic        answered_in_progress;
  logic        fence_set;
  logic        fence_release;
  logic        commit_fence_release;
  logic        commit_fence_equal;
  logic        answer_pending_stale;
  logic        answer_pending_in_progress;
  logic [5:0]  hit_status;
  logic [63:0] hit_result;
  logic        commit_clk;
  logic        answer_clk;

  // Register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_lookup <= 1'b0;
      op_close <= 1'b0;
      op_scrub <= 1'b0;
    end else begin
      op_lookup <= issue_lookup;
      op_close <= issue_close;
      op_scrub <= issue_scrub;
    end
  end

  arc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (!rst_n || issue_lookup || issue_close || issue_scrub),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_source <= issue_source;
    op_psn <= issue_psn;
    op_context <= issue_context;
  end

  // Compare with the operation ahead one cycle early
  // The operation now in way selection is the commit of the next cycle, so its source and PSN are compared with the issued ones and registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_same_source <= 1'b0;
    end else begin
      ahead_same_source <= (op_lookup || op_close || op_scrub) && (op_source == issue_source);
    end
  end

  always_ff @(posedge op_clk) begin
    ahead_same_parity <= (op_psn[0] == issue_psn[0]);
    ahead_same_psn <= (op_psn == issue_psn);
  end

  // Apply the commit of the operation ahead
  assign ahead_same_set = ahead_same_source && ahead_same_parity;
  assign close_ahead = ahead_same_source && commit_close;
  assign fence_write_ahead = ahead_same_source && (commit_fence_set || commit_fence_clear);
  assign valid_effective = snapshot_valid & ~(ahead_same_set ? commit_clear : 4'd0) & ~{4{close_ahead}};
  assign held_effective = snapshot_held_ways | ((ahead_same_set && commit_reserve) ? (4'd1 << commit_way) : 4'd0);
  assign in_progress = snapshot_match || (ahead_same_source && commit_reserve && ahead_same_psn);
  assign source_busy = snapshot_source_match || (ahead_same_source && commit_reserve);
  assign fence_valid_effective = fence_write_ahead ? commit_fence_set : snapshot_fence_valid;
  assign fence_psn_effective = (ahead_same_source && commit_fence_set) ? commit_psn : snapshot_fence_psn;

  // Keep the acknowledgment written at the watermark read edge, matched with the issued source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_written_hit <= 1'b0;
    end else begin
      ack_written_hit <= ack_in_valid && (ack_in_source == issue_source);
    end
  end

  arc_clock_gate u_ack_written_gate (
    .clk         (clk),
    .enable      (!rst_n || ack_in_valid),
    .test_enable (test_enable),
    .gated_clk   (ack_written_clk)
  );

  always_ff @(posedge ack_written_clk) begin
    ack_written_psn <= ack_in_psn;
  end

  // Bypass acknowledgments newer than the watermark read
  // The one in the input register is newer than a close ahead, the one written at the read edge is older.
  // Each comparison is made against both, and the match of the input register selects late.
  assign ack_in_hit = ack_in_valid && (ack_in_source == op_source);
  assign read_watermark_valid = !close_ahead && (ack_written_hit || snapshot_watermark_valid);
  assign read_watermark = ack_written_hit ? ack_written_psn : watermark_data;

  // Compare ways
  // A way whose tag matches holds this PSN, so it is acknowledged exactly when the lookup is stale.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_match[way] = (tag_data[way][TAG_PSN_WIDTH-1:0] == op_psn[23:1]);
      if (ack_in_hit) begin
        acked[way] = valid_effective[way] && at_or_below({tag_data[way][TAG_PSN_WIDTH-1:0], op_psn[0]}, ack_in_psn);
      end else begin
        acked[way] = valid_effective[way] && read_watermark_valid && at_or_below({tag_data[way][TAG_PSN_WIDTH-1:0], op_psn[0]}, read_watermark);
      end
      hit[way] = valid_effective[way] && tag_match[way] && !stale;
      free_way[way] = (!valid_effective[way] || acked[way]) && !held_effective[way];
    end
  end

  always_comb begin
    if (ack_in_hit) begin
      stale = at_or_below(op_psn, ack_in_psn);
      fence_covered = at_or_below(fence_psn_effective, ack_in_psn);
    end else begin
      stale = read_watermark_valid && at_or_below(op_psn, read_watermark);
      fence_covered = read_watermark_valid && at_or_below(fence_psn_effective, read_watermark);
    end
  end

  assign fence_active = fence_valid_effective && !fence_covered;
  assign fence_equal = (fence_psn_effective == op_psn);
  assign fenced = fence_active && !fence_equal && at_or_below(fence_psn_effective, op_psn);

  // Pick the lowest free way
  always_comb begin
    way_index = '0;
    for (int way = 3; way >= 0; way--) begin
      if (free_way[way]) begin
        way_index = 2'(way);
      end
    end
  end

  assign way_available = (free_way != '0);

  // Decide the verdict
  assign replay = op_lookup && !in_progress && (hit != '0);
  assign stale_verdict = op_lookup && !in_progress && (hit == '0) && stale;
  assign execute = op_lookup && !in_progress && (hit == '0) && !stale && !fenced && way_available && entry_available;
  assign allocation_fail = op_lookup && !in_progress && (hit == '0) && !stale && !fenced && !(way_available && entry_available);
  assign close_execute = op_close && !source_busy;
  assign answered_in_progress = op_lookup && (in_progress || (hit != '0));

  // Update the fence
  // A lookup after an active fence is fenced before it can fail allocation, so a failing PSN is never after the fence and always moves it back to this PSN.
  // A fence at or below the watermark is cleared when seen, so that it cannot come back after the watermark moves half the PSN space on.
  // The clear of the fence PSN by an EXECUTE is completed from the commit register, to keep the verdict off this path.
  assign fence_set = allocation_fail;
  assign fence_release = close_execute || (fence_valid_effective && (op_lookup || op_scrub) && fence_covered);
  assign commit_fence_clear = commit_fence_release || (commit_reserve && commit_fence_equal);

  // Register the commit, which the tables take at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= op_lookup || op_close || op_scrub;
    end
  end

  arc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (!rst_n || op_lookup || op_close || op_scrub),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_source <= op_source;
    commit_parity <= op_psn[0];
    commit_psn <= op_psn;
    commit_reserve <= execute;
    commit_way <= way_index;
    commit_entry <= free_entry_index;
    commit_clear <= (op_lookup || op_scrub) ? acked : 4'd0;
    commit_close <= close_execute;
    commit_fence_set <= fence_set;
    commit_fence_release <= fence_release;
    commit_fence_equal <= fence_valid_effective && fence_equal;
  end

  // Select the data of the hit way
  // At most one valid way holds a given PSN, so the tag match alone selects it.
  always_comb begin
    hit_status = '0;
    hit_result = '0;
    for (int way = 0; way < 4; way++) begin
      if (valid_effective[way] && tag_match[way]) begin
        hit_status = hit_status | tag_data[way][TAG_STATUS_LSB +: 6];
        hit_result = hit_result | result_data[way];
      end
    end
  end

  // Register the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else begin
      answer_pending <= op_lookup || op_close;
    end
  end

  arc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (!rst_n || op_lookup || op_close),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_pending_replay <= replay;
    answer_pending_stale <= stale_verdict;
    answer_pending_in_progress <= answered_in_progress;
    answer_pending_source <= op_source;
    answer_pending_psn <= op_psn;
    answer_pending_context <= op_context;
    answer_pending_status <= hit_status;
    answer_pending_result <= hit_result;
  end

  // Encode the kind after the register
  // The EXECUTE of a lookup or close is already in the commit register, so the late verdict feeds one flip-flop less.
  always_comb begin
    if (commit_reserve || commit_close) begin
      answer_pending_kind = KIND_EXECUTE;
    end else if (answer_pending_stale) begin
      answer_pending_kind = KIND_STALE;
    end else if (answer_pending_in_progress) begin
      answer_pending_kind = KIND_IN_PROGRESS;
    end else begin
      answer_pending_kind = KIND_RETRY;
    end
  end

  // Count from the commit and answer registers
  assign hit_pulse = answer_pending && answer_pending_replay;
  assign miss_pulse = commit_valid && commit_reserve;
  assign allocation_fail_pulse = commit_valid && commit_fence_set;

endmodule

// In-flight table

module arc_inflight_table #(
  parameter int DEPTH = 16,
  localparam int ENTRY_WIDTH = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [6:0]  next_source,
  input  logic [23:0] next_psn,
  input  logic        search_capture,
  input  logic [6:0]  search_source,
  input  logic [23:0] search_psn,
  input  logic        snapshot_capture,
  output logic        snapshot_match,
  output logic        snapshot_source_match,
  output logic [3:0]  snapshot_held_ways,

  input  logic        insert_search,
  output logic        insert_hit,
  output logic [3:0]  insert_ways,
  output logic        dropped_insert_pulse,

  output logic                   entry_available,
  output logic [ENTRY_WIDTH-1:0] free_entry_index,

  input  logic                   commit_valid,
  input  logic                   commit_reserve,
  input  logic [ENTRY_WIDTH-1:0] commit_entry,
  input  logic [6:0]             commit_source,
  input  logic [23:0]            commit_psn,
  input  logic [1:0]             commit_way,

  output logic        overdue_pulse
);

  localparam logic [3:0] LAST_AGE = 4'd15;
  localparam int SEARCH_SIZE = 1 << ENTRY_WIDTH;

  logic [DEPTH-1:0] entry_valid;
  logic [6:0]       entry_source [DEPTH];
  logic [23:0]      entry_psn [DEPTH];
  logic [3:0]       entry_way [DEPTH];
  logic [DEPTH-1:0] entry_expired;
  logic [DEPTH-1:0] entry_free_next;
  logic [DEPTH-1:0] payload_clk;
  logic [DEPTH-1:0] state_clk;

  logic [DEPTH-1:0] next_source_equal;
  logic [DEPTH-1:0] next_low_equal;
  logic [DEPTH-1:0] next_high_equal;
  logic             allocated_source_equal;
  logic             allocated_low_equal;
  logic             allocated_high_equal;
  logic [DEPTH-1:0] search_source_equal;
  logic [DEPTH-1:0] search_low_equal;
  logic [DEPTH-1:0] search_high_equal;
  logic             search_clk;
  logic [ENTRY_WIDTH-1:0] first_free_index;
  logic                   first_free_valid;
  logic [ENTRY_WIDTH-1:0] second_free_index;
  logic                   second_free_valid;
  logic [ENTRY_WIDTH-1:0] first_free_index_next;
  logic                   first_free_valid_next;
  logic [ENTRY_WIDTH-1:0] second_free_index_next;
  logic                   second_free_valid_next;
  logic             first_free_taken;
  logic                   search_one [SEARCH_SIZE];
  logic                   search_two [SEARCH_SIZE];
  logic [ENTRY_WIDTH-1:0] search_first [SEARCH_SIZE];
  logic [ENTRY_WIDTH-1:0] search_second [SEARCH_SIZE];

  logic [DEPTH-1:0] source_equal;
  logic [DEPTH-1:0] psn_equal;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] set_equal;
  logic [3:0]       held_ways;
  logic             pending_reserve;
  logic             pending_source_equal;
  logic             pending_match;
  logic             pending_set_equal;
  logic [DEPTH-1:0] pending_entry;
  logic [DEPTH-1:0] release_entry;
  logic [DEPTH-1:0] count_select;
  logic [DEPTH-1:0] count_select_next;
  logic [DEPTH-1:0] expired_at_or_below;
  logic [DEPTH-1:0] entry_expired_next;
  logic [7:0]       age_prescaler;
  logic             age_tick;
  logic             snapshot_clk;

  // Compare every entry with the operation about to issue
  // The search runs a cycle ahead of the issue register, so the entry that the commit register writes at the issue edge is compared with the commit instead of its old contents.
  // The PSN halves are registered apart to keep the comparison short.
  assign allocated_source_equal = (commit_source == next_source);
  assign allocated_low_equal = (commit_psn[11:0] == next_psn[11:0]);
  assign allocated_high_equal = (commit_psn[23:12] == next_psn[23:12]);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pending_entry[entry]) begin
        next_source_equal[entry] = allocated_source_equal;
        next_low_equal[entry] = allocated_low_equal;
        next_high_equal[entry] = allocated_high_equal;
      end else begin
        next_source_equal[entry] = (entry_source[entry] == next_source);
        next_low_equal[entry] = (entry_psn[entry][11:0] == next_psn[11:0]);
        next_high_equal[entry] = (entry_psn[entry][23:12] == next_psn[23:12]);
      end
    end
  end

  arc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (!rst_n || search_capture),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_source_equal <= next_source_equal;
    search_low_equal <= next_low_equal;
    search_high_equal <= next_high_equal;
  end

  // Qualify the comparisons with the entries valid now
  // An entry released at the issue edge is no longer valid here, so the early search needs no other correction.
  always_comb begin
    held_ways = '0;
    insert_ways = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      source_equal[entry] = entry_valid[entry] && search_source_equal[entry];
      psn_equal[entry] = search_low_equal[entry] && search_high_equal[entry];
      match[entry] = source_equal[entry] && psn_equal[entry];
      set_equal[entry] = source_equal[entry] && (entry_psn[entry][0] == search_psn[0]);
      held_ways = held_ways | (set_equal[entry] ? entry_way[entry] : 4'd0);
      insert_ways = insert_ways | ((match[entry] && insert_search) ? entry_way[entry] : 4'd0);
    end
  end

  // Complete the entry of an insert
  assign insert_hit = insert_search && (match != '0);
  assign release_entry = insert_search ? match : '0;

  // Register the lookup snapshot
  arc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || snapshot_capture),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  // Merge the reservation that is written at the same edge
  assign pending_reserve = commit_valid && commit_reserve;
  assign pending_source_equal = pending_reserve && (commit_source == search_source);
  assign pending_match = pending_source_equal && (commit_psn == search_psn);
  assign pending_set_equal = pending_source_equal && (commit_psn[0] == search_psn[0]);

  always_ff @(posedge snapshot_clk) begin
    snapshot_match <= (match != '0) || pending_match;
    snapshot_source_match <= (source_equal != '0) || pending_source_equal;
    snapshot_held_ways <= held_ways | (pending_set_equal ? (4'd1 << commit_way) : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_insert_pulse <= 1'b0;
    end else begin
      dropped_insert_pulse <= insert_search && (match == '0);
    end
  end

  // Find the two lowest free entries of the next cycle
  // An expired entry stays taken until it is counted, even when its late insert has released it.
  assign pending_entry = pending_reserve ? (DEPTH'(1) << commit_entry) : '0;

  // Merge pairs of groups in a tree: the lower group gives the first entry, and the second if it has two.
  always_comb begin
    for (int slot = 0; slot < SEARCH_SIZE; slot++) begin
      search_one[slot] = (slot < DEPTH) && entry_free_next[slot];
      search_two[slot] = 1'b0;
      search_first[slot] = ENTRY_WIDTH'(slot);
      search_second[slot] = ENTRY_WIDTH'(slot);
    end
    for (int width = 1; width < SEARCH_SIZE; width = width * 2) begin
      for (int low = 0; low < SEARCH_SIZE; low = low + 2 * width) begin
        search_second[low] = search_two[low] ? search_second[low] : (search_one[low] ? search_first[low + width] : search_second[low + width]);
        search_two[low] = search_two[low] || search_two[low + width] || (search_one[low] && search_one[low + width]);
        search_first[low] = search_one[low] ? search_first[low] : search_first[low + width];
        search_one[low] = search_one[low] || search_one[low + width];
      end
    end
    first_free_valid_next = search_one[0];
    first_free_index_next = search_first[0];
    second_free_valid_next = search_two[0];
    second_free_index_next = search_second[0];
  end

  always_ff @(posedge clk) begin
    first_free_valid <= first_free_valid_next;
    first_free_index <= first_free_index_next;
    second_free_valid <= second_free_valid_next;
    second_free_index <= second_free_index_next;
  end

  // Pick the lowest free entry for the operation in way selection
  // The operation ahead may have reserved the lowest one, which its commit register writes only at the next edge.
  assign first_free_taken = pending_reserve && (commit_entry == first_free_index);
  assign entry_available = first_free_taken ? second_free_valid : first_free_valid;
  assign free_entry_index = first_free_taken ? second_free_index : first_free_index;

  // Divide the clock for entry ages
  // The tick is registered a cycle ahead, so it reaches every entry from a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_prescaler <= '0;
      age_tick <= 1'b0;
    end else begin
      age_prescaler <= age_prescaler + 8'd1;
      age_tick <= (age_prescaler == 8'hfe);
    end
  end

  // Count one expired entry a cycle, the lowest first
  // The choice is made from the next expired state and registered, so that the free-entry search does not wait for it.
  always_comb begin
    expired_at_or_below = entry_expired_next;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      expired_at_or_below = expired_at_or_below | (expired_at_or_below << span);
    end
    count_select_next = entry_expired_next & ~(expired_at_or_below << 1);
  end

  always_ff @(posedge clk) begin
    count_select <= count_select_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overdue_pulse <= 1'b0;
    end else begin
      overdue_pulse <= (entry_expired != '0);
    end
  end

  // Write reservations from the commit register, one gated row for the fields and one for the state
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        valid;
    logic [6:0]  source;
    logic [23:0] psn;
    logic [3:0]  way;
    logic [3:0]  age;
    logic        expired;
    logic        overdue;
    logic        allocated;
    logic        valid_next;
    logic        expired_next;

    assign allocated = pending_entry[entry];

    arc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (!rst_n || allocated),
      .test_enable (test_enable),
      .gated_clk   (payload_clk[entry])
    );

    always_ff @(posedge payload_clk[entry]) begin
      source <= commit_source;
      psn <= commit_psn;
      way <= 4'd1 << commit_way;
    end

    arc_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (!rst_n || allocated || release_entry[entry] || age_tick || count_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (state_clk[entry])
    );

    // Compute the next valid and expired state, which the free-entry search also takes
    always_comb begin
      valid_next = valid;
      expired_next = expired;
      if (!rst_n) begin
        valid_next = 1'b0;
        expired_next = 1'b0;
      end else if (allocated) begin
        valid_next = 1'b1;
        expired_next = 1'b0;
      end else begin
        if (release_entry[entry]) begin
          valid_next = 1'b0;
        end
        if (count_select[entry]) begin
          expired_next = 1'b0;
        end
        if (age_tick && valid && !expired && !overdue && age == LAST_AGE) begin
          expired_next = 1'b1;
        end
      end
    end

    assign entry_free_next[entry] = !valid_next && !expired_next;
    assign entry_expired_next[entry] = expired_next;

    always_ff @(posedge state_clk[entry]) begin
      valid <= valid_next;
      expired <= expired_next;
      if (rst_n && allocated) begin
        age <= '0;
        overdue <= 1'b0;
      end else if (rst_n) begin
        if (count_select[entry]) begin
          overdue <= 1'b1;
        end
        if (age_tick && valid && !expired && !overdue && age != LAST_AGE) begin
          age <= age + 4'd1;
        end
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_source[entry] = source;
    assign entry_psn[entry] = psn;
    assign entry_way[entry] = way;
    assign entry_expired[entry] = expired;
  end

endmodule

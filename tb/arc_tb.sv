// Result cache testbench
`timescale 1ns/1ps

module arc_tb;
  import arc_tb_pkg::*;
  import arc_reference::*;

  // Bench timing
  localparam real RING_HALF_PERIOD_NS = 5.015;
  localparam real RING_PHASE_NS = 0.37;
  localparam int RESET_GRACE = 4;
  localparam int RESET_END_EARLIEST = 34;
  localparam int RESET_END_LATEST = 40;
  localparam int RING_FIRST_EDGE = 6;
  localparam int RING_RESET_QUIET = 3;
  localparam int RING_RETURN_EARLIEST = 9;
  localparam int RING_RETURN_LATEST = 32;
  localparam int RING_TIMEOUT = 400;
  localparam int INSERT_WAIT_LIMIT = 24;
  localparam int FLOWS = 128;
  localparam int ATOMIC_CYCLES = 64;
  localparam int ACK_DELAY = 96;
  localparam int RATE_BANK = 0;
  localparam int RATE_WARM_UP = 3000;
  localparam int RATE_WINDOW = 15000;

  // Clocks and resets
  real  period_ns;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  // The ring reset starts high and falls in power_up, before the first ring_clk
  // edge: the interface counts the ring's quiet edges from that fall, and the
  // top's synchronizer asserts on it. Low from time 0, it gave the simulated
  // synchronizer no edge, and the quiet check then depended on the flops'
  // random start values (gate-level run of the final bank, seed 3).
  logic ring_rst_n = 1;

  // Design ports
  logic         request_valid = 0;
  logic         request_ready;
  logic [47:0]  request_data = '0;
  logic         verdict_valid;
  logic         verdict_ready = 0;
  logic [47:0]  verdict_data;
  logic         insert_valid = 0;
  logic         insert_ready;
  logic [103:0] insert_data = '0;
  logic         replay_valid;
  logic         replay_ready = 0;
  logic [103:0] replay_data;
  logic         ack_valid = 0;
  logic [33:0]  ack_data = '0;
  logic         ring_in_valid = 0;
  logic [39:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         scan_enable = 0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  arc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_data   (verdict_data),
    .insert_valid   (insert_valid),
    .insert_ready   (insert_ready),
    .insert_data    (insert_data),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_data    (replay_data),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Generate the clocks; ring_clk is slightly off 10 ns so that its phase to clk drifts
  // Its first rising edge, at 0.37 ns, comes after power_up's ring reset
  // (0.1 ns) and before clk's first (period_ns / 2), so that the top's
  // registered ring reset reaches every bank's ring node before any clk edge:
  // those registers have no reset and start at a random state in a netlist
  // simulation, which left the ring node's holding-word assertion enabled at
  // the top's gate-level runs' first clk edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PERIOD_NS);
    end
  end

  // Bench state
  reference_model model;
  string  test_name;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  int     bench_errors = 0;
  int     messages_left = 40;

  typedef struct packed {
    request_word_t word;
    longint        not_before;
  } request_item_t;

  typedef struct packed {
    insert_word_t word;
    longint       not_before;
  } insert_item_t;

  typedef struct packed {
    ack_word_t word;
    longint    not_before;
  } ack_item_t;

  typedef struct packed {
    bit          valid;
    bit          replay;
    int          kind;
    logic [9:0]  source;
    logic [23:0] psn;
    logic [5:0]  status;
    logic [63:0] result;
    longint      transferred;
    longint      appeared;
    longint      accepted;
  } answer_record_t;

  request_item_t request_queue[$];
  insert_item_t  insert_queue[$];
  ack_item_t     ack_queue[$];
  answer_record_t answer_of_context[4096];

  // Open contexts of each bank, released by DR-13
  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    logic [11:0] context_id;
    int          order;
    int          kind;
  } open_context_t;

  open_context_t open_contexts[BANKS][$];
  logic [11:0]   next_context = 0;

  // Port behaviour
  int     verdict_ready_permille = 1000;
  int     replay_ready_permille = 1000;
  bit     readies_held_low = 0;
  bit     atomic_unit_on = 1;
  bit     withhold_source_valid = 0;
  logic [9:0]  withhold_source;
  logic [23:0] withhold_psn;
  insert_word_t withheld_insert;
  bit     withheld_insert_valid = 0;

  // Reset tracking
  bit     core_up = 0;
  int     reset_grace = RESET_GRACE + 2;
  bit     grace_from_traffic = 0;
  longint core_up_cycle = -1;
  longint first_request_after_reset = -1;
  int     release_edges = 0;
  bit     held_ack_valid = 0;
  ack_word_t held_ack;

  // Acknowledgment rule state of the bench's own port
  bit          ack_rule_valid[SOURCES];
  logic [23:0] ack_rule_psn[SOURCES];

  // Answer port tracking
  bit          verdict_holding = 0;
  bit          replay_holding = 0;
  logic [47:0] verdict_previous;
  logic [103:0] replay_previous;
  match_t      verdict_match;
  match_t      replay_match;
  int          insert_waiting = 0;
  int          insert_wait_worst = 0;
  int          insert_stalls = 0;

  // Statistics
  longint requests_accepted = 0;
  longint inserts_accepted = 0;
  longint acks_accepted = 0;
  longint top_requests = 0;
  longint top_inserts = 0;
  longint top_acks = 0;
  int     top_acks_slack = 0;
  int     latency_worst = 0;
  int     latency_best = 1000;
  longint kind_count[5] = '{default: 0};

  // Workload flows: one transport connection per source
  bit          workload_on = 0;
  int          flow_source[FLOWS];
  int          flow_of_source[SOURCES];
  logic [23:0] flow_base[FLOWS];
  logic [23:0] flow_next[FLOWS];
  logic [23:0] flow_acked[FLOWS];
  longint      flow_done_at[FLOWS][256];
  logic [23:0] flow_done_psn[FLOWS][256];
  int          ack_cursor = 0;
  int          duplicate_percent = 8;
  int          flow_window = 10;

  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    longint      due;
  } retransmit_t;

  retransmit_t retransmit_queue[$];

  // Bank rate stimulus
  bit     rate_on = 0;
  longint rate_window_start = -1;
  longint rate_window_end = -1;
  longint rate_executes = 0;
  longint rate_retries = 0;

  // Report a failure
  function automatic void fail(string text);
    bench_errors++;
    if (messages_left > 0) begin
      messages_left--;
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  // Requests, inserts and acknowledgments from the tests
  function automatic logic [11:0] request(logic [9:0] source, logic [23:0] psn, logic [1:0] opcode = OP_FETCH_ADD,
                                          longint not_before = 0);
    request_item_t item;
    logic [11:0] context_id;
    context_id = next_context;
    next_context = next_context + 12'd1;
    answer_of_context[context_id] = '0;
    item.word.source = source;
    item.word.psn = psn;
    item.word.opcode = opcode;
    item.word.context_id = context_id;
    item.not_before = not_before;
    request_queue.push_back(item);
    return context_id;
  endfunction

  function automatic void send_insert(logic [9:0] source, logic [23:0] psn, logic [5:0] status, logic [63:0] result,
                                 longint not_before = 0);
    insert_item_t item;
    int place;
    item.word.source = source;
    item.word.psn = psn;
    item.word.status = status;
    item.word.result = result;
    item.not_before = not_before;
    place = insert_queue.size();
    while (place > (insert_valid ? 1 : 0) && insert_queue[place - 1].not_before > not_before)
      place--;
    insert_queue.insert(place, item);
  endfunction

  function automatic void acknowledge(logic [9:0] source, logic [23:0] psn, longint not_before = 0);
    ack_item_t item;
    item.word.source = source;
    item.word.psn = psn;
    item.not_before = not_before;
    ack_queue.push_back(item);
  endfunction

  // Queue a request or an acknowledgment in the order of its time, for schedules built out of order
  function automatic logic [11:0] request_sorted(logic [9:0] source, logic [23:0] psn, logic [1:0] opcode, longint not_before);
    request_item_t item;
    int place;
    void'(request(source, psn, opcode, not_before));
    item = request_queue.pop_back();
    place = request_queue.size();
    while (place > (request_valid ? 1 : 0) && request_queue[place - 1].not_before > not_before)
      place--;
    request_queue.insert(place, item);
    return item.word.context_id;
  endfunction

  function automatic void acknowledge_sorted(logic [9:0] source, logic [23:0] psn, longint not_before);
    ack_item_t item;
    int place;
    item.word.source = source;
    item.word.psn = psn;
    item.not_before = not_before;
    place = ack_queue.size();
    while (place > (ack_valid ? 1 : 0) && ack_queue[place - 1].not_before > not_before)
      place--;
    ack_queue.insert(place, item);
  endfunction

  function automatic logic [63:0] random_result();
    return {$urandom(), $urandom()};
  endfunction

  // Atomic unit: one insert for every EXECUTE, 64 cycles after the verdict is taken
  function automatic void atomic_unit(verdict_word_t verdict);
    if (!atomic_unit_on)
      return;
    if (withhold_source_valid && verdict.source == withhold_source && verdict.psn == withhold_psn) begin
      withheld_insert.source = verdict.source;
      withheld_insert.psn = verdict.psn;
      withheld_insert.status = 6'(1 + $urandom_range(62));
      withheld_insert.result = random_result();
      withheld_insert_valid = 1;
      return;
    end
    send_insert(verdict.source, verdict.psn, 6'($urandom_range(63)), random_result(), cycle + ATOMIC_CYCLES);
  endfunction

  // Transport side of the workload
  function automatic void flow_completed(logic [9:0] source, logic [23:0] psn);
    int f;
    logic [23:0] offset;
    f = flow_of_source[source];
    if (f < 0)
      return;
    offset = psn - flow_acked[f];
    if (offset == 0 || offset >= 24'd256 || after(psn, flow_next[f] - 24'd1))
      return;
    if (flow_done_psn[f][psn[7:0]] == psn && flow_done_at[f][psn[7:0]] >= 0)
      return;
    flow_done_psn[f][psn[7:0]] = psn;
    flow_done_at[f][psn[7:0]] = cycle;
  endfunction

  function automatic void flows_start();
    int used[SOURCES];
    for (int s = 0; s < SOURCES; s++) begin
      flow_of_source[s] = -1;
      used[s] = 0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      int s;
      do
        s = int'($urandom_range(SOURCES - 1));
      while (used[s]);
      used[s] = 1;
      flow_source[f] = s;
      flow_of_source[s] = f;
      // Start a quarter of the flows just short of the PSN wrap
      if (f % 4 == 0)
        flow_base[f] = 24'hFFFFFF - 24'($urandom_range(40));
      else
        flow_base[f] = 24'($urandom());
      flow_next[f] = flow_base[f];
      flow_acked[f] = flow_base[f] - 24'd1;
      for (int k = 0; k < 256; k++) begin
        flow_done_at[f][k] = -1;
        flow_done_psn[f][k] = '0;
      end
    end
    retransmit_queue.delete();
  endfunction

  function automatic void workload_request();
    int f;
    logic [23:0] psn;
    logic [11:0] context_id;
    request_item_t item;

    // Retransmit a refused PSN first
    if (retransmit_queue.size() > 0 && retransmit_queue[0].due <= cycle) begin
      retransmit_t again;
      again = retransmit_queue.pop_front();
      void'(request(again.source, again.psn));
      return;
    end

    // Send a duplicate now and then, or when no flow has room in its window
    f = int'($urandom_range(FLOWS - 1));
    if (int'($urandom_range(99)) >= duplicate_percent)
      for (int tries = 0; tries < 16; tries++) begin
        if (flow_next[f] - flow_acked[f] <= 24'(flow_window))
          break;
        f = int'($urandom_range(FLOWS - 1));
      end
    if (flow_next[f] - flow_acked[f] > 24'(flow_window) || int'($urandom_range(99)) < duplicate_percent) begin
      logic [23:0] sent;
      int back;
      sent = flow_next[f] - flow_base[f];
      if (sent == 0) begin
        f = 0;
        while (f < FLOWS - 1 && flow_next[f] == flow_base[f])
          f++;
        sent = flow_next[f] - flow_base[f];
      end
      // Repeat a recent PSN mostly, an older one now and then
      back = 1 + int'($urandom_range(($urandom_range(9) < 7) ? 3 : 15));
      if (24'(back) > sent)
        back = int'(sent);
      if (back > 0) begin
        void'(request(10'(flow_source[f]), flow_next[f] - 24'(back)));
        return;
      end
    end

    // Otherwise a new atomic
    psn = flow_next[f];
    flow_next[f] = flow_next[f] + 24'd1;
    flow_done_at[f][psn[7:0]] = -1;
    flow_done_psn[f][psn[7:0]] = psn;
    void'(request(10'(flow_source[f]), psn, 2'($urandom_range(2))));
  endfunction

  // Acknowledge a flow once its oldest PSNs have completed for a while
  function automatic void workload_ack();
    for (int n = 0; n < 8; n++) begin
      int f;
      logic [23:0] point;
      bit moved;
      f = ack_cursor;
      ack_cursor = (ack_cursor + 1) % FLOWS;
      point = flow_acked[f];
      moved = 0;
      while (point + 24'd1 != flow_next[f]) begin
        logic [23:0] candidate;
        candidate = point + 24'd1;
        if (!(flow_done_psn[f][candidate[7:0]] == candidate && flow_done_at[f][candidate[7:0]] >= 0 &&
              flow_done_at[f][candidate[7:0]] + ACK_DELAY <= cycle))
          break;
        point = candidate;
        moved = 1;
      end
      if (moved) begin
        flow_acked[f] = point;
        acknowledge(10'(flow_source[f]), point);
        return;
      end
    end
  endfunction

  // Flush the bench after a core reset; the transport resets its connections with it
  function automatic void bench_reset();
    while (request_queue.size() > (request_valid ? 1 : 0))
      void'(request_queue.pop_back());
    while (insert_queue.size() > (insert_valid ? 1 : 0))
      void'(insert_queue.pop_back());
    ack_queue.delete();
    retransmit_queue.delete();
    for (int b = 0; b < BANKS; b++)
      open_contexts[b].delete();
    for (int s = 0; s < SOURCES; s++)
      ack_rule_valid[s] = 0;
    if (workload_on)
      flows_start();
    model.reset(cycle);
    top_requests = 0;
    top_inserts = 0;
    top_acks = 0;
    top_acks_slack = 1;
    verdict_holding = 0;
    replay_holding = 0;
  endfunction

  // Answers at the verdict and replay ports
  function automatic void record_answer(match_t found, bit replay, logic [103:0] data);
    answer_record_t record;
    int latency;
    if (!found.found)
      return;
    latency = int'(cycle - found.accepted);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency < latency_best)
      latency_best = latency;
    kind_count[found.kind]++;
    foreach (open_contexts[found.bank][k])
      if (open_contexts[found.bank][k].order == found.order)
        open_contexts[found.bank][k].kind = found.kind;
    record.valid = 1;
    record.replay = replay;
    record.kind = found.kind;
    record.source = data[9:0];
    record.psn = data[33:10];
    record.status = data[39:34];
    record.result = data[103:40];
    record.transferred = found.accepted;
    record.appeared = cycle;
    record.accepted = -1;
    answer_of_context[found.context_id] = record;
  endfunction

  // Release a context when its answer is transferred, and hold answers to the order of their bank
  function automatic void release_context(match_t found, bit replay, logic [103:0] data);
    int bank;
    int index;
    if (!found.found)
      return;
    bank = found.bank;
    index = -1;
    foreach (open_contexts[bank][k]) begin
      if (replay ? (open_contexts[bank][k].source == data[9:0] && open_contexts[bank][k].psn == data[33:10])
                 : (open_contexts[bank][k].order == found.order)) begin
        index = k;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("%s of source %0d psn %06h transferred with no open context", replay ? "replay" : "verdict", data[9:0],
                     data[33:10]));
      return;
    end
    if (open_contexts[bank][index].order != found.order)
      fail($sformatf("replay of source %0d psn %06h releases context %03h of an earlier request, not %03h of its own", data[9:0],
                     data[33:10], open_contexts[bank][index].context_id, found.context_id));
    for (int k = 0; k < index; k++)
      if (replay || open_contexts[bank][k].kind != REPLAY)
        fail($sformatf("%s of source %0d psn %06h transferred before the %s of an earlier request of bank %0d (source %0d psn %06h)",
                       replay ? "replay" : "verdict", data[9:0], data[33:10], kind_name(open_contexts[bank][k].kind), bank,
                       open_contexts[bank][k].source, open_contexts[bank][k].psn));
    open_contexts[bank].delete(index);
  endfunction

  function automatic void verdict_taken(logic [47:0] data);
    verdict_word_t verdict;
    verdict = data;
    release_context(verdict_match, 0, {56'd0, data});
    if (verdict_match.found)
      answer_of_context[verdict_match.context_id].accepted = cycle;
    case (int'(verdict.kind))
      EXECUTE: begin
        if (verdict_match.found && verdict_match.opcode == OP_CLOSE)
          ack_rule_valid[verdict.source] = 0;
        else
          atomic_unit(verdict);
      end
      RETRY: begin
        if (workload_on && flow_of_source[verdict.source] >= 0) begin
          retransmit_t again;
          again.source = verdict.source;
          again.psn = verdict.psn;
          again.due = cycle + 16 + longint'($urandom_range(31));
          retransmit_queue.push_back(again);
        end
      end
      default: ;
    endcase
    if (rate_on)
      rate_verdict(verdict);
  endfunction

  // Answer a verdict of the bank rate test as the transport does
  function automatic void rate_verdict(verdict_word_t verdict);
    bit counted;
    counted = cycle >= rate_window_start && cycle < rate_window_end;
    if (verdict_match.found && answer_of_context[verdict_match.context_id].appeared != cycle)
      fail($sformatf("verdict of source %0d psn %06h was taken after the edge at which it was first offered", verdict.source,
                     verdict.psn));
    case (int'(verdict.kind))
      EXECUTE: begin
        void'(request_sorted(verdict.source, verdict.psn + 24'd1, OP_FETCH_ADD, cycle + ATOMIC_CYCLES + 1));
        acknowledge_sorted(verdict.source, verdict.psn, cycle + ATOMIC_CYCLES + 2);
        if (counted)
          rate_executes++;
      end
      RETRY: begin
        void'(request_sorted(verdict.source, verdict.psn, OP_FETCH_ADD, cycle + 1));
        if (counted)
          rate_retries++;
      end
      default: ;
    endcase
  endfunction

  function automatic void replay_taken(logic [103:0] data);
    release_context(replay_match, 1, data);
    if (replay_match.found)
      answer_of_context[replay_match.context_id].accepted = cycle;
    flow_completed(data[9:0], data[33:10]);
  endfunction

  function automatic void check_answers();
    bit verdict_new;
    bit replay_new;
    bit replay_first;

    // Held outputs keep their data limit taken
    if (verdict_holding && !verdict_valid)
      fail("verdict_valid fell before the verdict was taken");
    if (verdict_holding && verdict_valid && verdict_data != verdict_previous)
      fail($sformatf("verdict_data changed from %012h to %012h before it was taken", verdict_previous, verdict_data));
    if (replay_holding && !replay_valid)
      fail("replay_valid fell before the replay was taken");
    if (replay_holding && replay_valid && replay_data != replay_previous)
      fail("replay_data changed before the replay was taken");
    verdict_new = verdict_valid && !verdict_holding;
    replay_new = replay_valid && !replay_holding;

    // Match new answers in the order of their bank
    replay_first = 0;
    if (verdict_new && replay_new && verdict_data[2:0] == replay_data[2:0])
      replay_first = !model.fits_head(0, {56'd0, verdict_data}, cycle) && model.fits_head(1, replay_data, cycle);
    if (replay_new && replay_first) begin
      replay_match = model.answer(1, replay_data, cycle);
      record_answer(replay_match, 1, replay_data);
    end
    if (verdict_new) begin
      verdict_match = model.answer(0, {56'd0, verdict_data}, cycle);
      record_answer(verdict_match, 0, {56'd0, verdict_data});
    end
    if (replay_new && !replay_first) begin
      replay_match = model.answer(1, replay_data, cycle);
      record_answer(replay_match, 1, replay_data);
    end

    // A replay never leaves ahead of an earlier verdict of its bank that is not yet taken
    if (replay_new && replay_match.found && verdict_valid && verdict_match.found && verdict_match.bank == replay_match.bank &&
        verdict_match.order < replay_match.order)
      fail($sformatf("replay of source %0d psn %06h left while an earlier verdict of bank %0d (source %0d psn %06h) was not taken",
                     replay_data[9:0], replay_data[33:10], replay_match.bank, verdict_data[9:0], verdict_data[33:10]));

    // Taken answers
    if (verdict_valid && verdict_ready)
      verdict_taken(verdict_data);
    if (replay_valid && replay_ready)
      replay_taken(replay_data);
    verdict_holding = verdict_valid && !verdict_ready;
    replay_holding = replay_valid && !replay_ready;
    verdict_previous = verdict_data;
    replay_previous = replay_data;
  endfunction

  // One clock edge at every port
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles; oldest open request: %s", test_name, watchdog_cycles,
                     model.oldest_open()));
      finish_run();
    end

    // Track the core reset as the ports see it
    if (!rst_n && reset_grace == 0 && core_up) begin
      core_up = 0;
      reset_grace = RESET_GRACE;
      grace_from_traffic = 1;
    end
    if (!rst_n && !core_up && reset_grace == 0 && release_edges > 0)
      reset_grace = RESET_GRACE;
    if (reset_grace > 0) begin
      reset_grace--;
      if (reset_grace == 0) begin
        bench_reset();
        grace_from_traffic = 0;
      end
    end
    if (!rst_n)
      release_edges = 0;
    else if (!core_up) begin
      release_edges++;
      if (request_ready && reset_grace == 0) begin
        core_up = 1;
        core_up_cycle = cycle;
        first_request_after_reset = -1;
        $display("arc_tb: core reset ended at cycle %0d, %0d cycles after the first edge that sampled rst_n high", cycle,
                 release_edges - 1);
        if (release_edges - 1 < RESET_END_EARLIEST || release_edges - 1 > RESET_END_LATEST)
          fail($sformatf("request_ready rose %0d cycles after the first edge that sampled rst_n high, expected %0d to %0d",
                         release_edges - 1, RESET_END_EARLIEST, RESET_END_LATEST));
        if (!insert_ready)
          fail("insert_ready did not rise with request_ready at the end of the core reset");
      end
    end
    if (!core_up && reset_grace == 0) begin
      if (request_ready)
        fail("request_ready high during the core reset");
      if (insert_ready)
        fail("insert_ready high during the core reset");
      if (verdict_valid)
        fail("verdict_valid high during the core reset");
      if (replay_valid)
        fail("replay_valid high during the core reset");
    end

    // Requests
    if (request_valid && request_ready) begin
      request_item_t item;
      open_context_t open;
      item = request_queue.pop_front();
      open.source = item.word.source;
      open.psn = item.word.psn;
      open.context_id = item.word.context_id;
      open.kind = -1;
      open.order = model.request_accepted(item.word, cycle);
      open_contexts[bank_of(item.word.source)].push_back(open);
      if (first_request_after_reset < 0)
        first_request_after_reset = cycle;
      requests_accepted++;
      top_requests++;
    end

    // Inserts
    if (insert_valid && insert_ready) begin
      insert_item_t item;
      item = insert_queue.pop_front();
      model.insert_accepted(item.word, cycle);
      flow_completed(item.word.source, item.word.psn);
      inserts_accepted++;
      top_inserts++;
    end
    if (insert_valid && !insert_ready && core_up) begin
      insert_waiting++;
      insert_stalls++;
    end
    else
      insert_waiting = 0;
    if (insert_waiting > insert_wait_worst)
      insert_wait_worst = insert_waiting;

    // Acknowledgments: a source's acknowledged PSN only advances
    if (ack_valid) begin
      ack_word_t ack;
      ack = ack_data;
      if (held_ack_valid) begin
        if (core_up)
          held_ack_valid = 0;
      end
      else if (ack_queue.size() > 0)
        void'(ack_queue.pop_front());
      if (core_up) begin
        assert (!ack_rule_valid[ack.source] || at_or_below(ack_rule_psn[ack.source], ack.psn))
          else $error("acknowledgment of source %0d moved back from %06h to %06h", ack.source, ack_rule_psn[ack.source], ack.psn);
        ack_rule_valid[ack.source] = 1;
        ack_rule_psn[ack.source] = ack.psn;
        model.ack_accepted(ack, cycle);
        acks_accepted++;
        top_acks++;
      end
    end

    // Answers
    if (core_up || grace_from_traffic)
      check_answers();

    // Workload stimulus
    if (workload_on && core_up) begin
      if (request_queue.size() < 2)
        workload_request();
      if (ack_queue.size() == 0)
        workload_ack();
    end

    // Drive the next cycle
    if (!(request_valid && !request_ready)) begin
      if (request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1) begin
        request_valid <= 1;
        request_data <= request_queue[0].word;
      end
      else
        request_valid <= 0;
    end
    if (!(insert_valid && !insert_ready)) begin
      if (insert_queue.size() > 0 && insert_queue[0].not_before <= cycle + 1) begin
        insert_valid <= 1;
        insert_data <= insert_queue[0].word;
      end
      else
        insert_valid <= 0;
    end
    if (held_ack_valid) begin
      ack_valid <= 1;
      ack_data <= held_ack;
    end
    else if (ack_queue.size() > 0 && ack_queue[0].not_before <= cycle + 1) begin
      ack_valid <= 1;
      ack_data <= ack_queue[0].word;
    end
    else
      ack_valid <= 0;
    verdict_ready <= !readies_held_low && int'($urandom_range(999)) < verdict_ready_permille;
    replay_ready <= !readies_held_low && int'($urandom_range(999)) < replay_ready_permille;
  end

  // Register ring: one frame at a time
  bit          ring_go = 0;
  bit          ring_stray = 0;
  ring_frame_t ring_stray_frame = '{write: 1'b0, target: 4'd0, address: 3'(TOP_IDENTIFICATION), data: 32'd0};
  bit          ring_busy = 0;
  bit          ring_done = 0;
  bit          ring_lost = 0;
  ring_frame_t ring_sent;
  ring_frame_t ring_back;
  int          ring_wait = 0;
  int          ring_round_trip = 0;

  int ring_reset_edges = 0;
  bit ring_started = 0;
  longint ring_cycle = 0;
  longint ring_sent_cycle = -1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= RING_RESET_QUIET && ring_out_valid)
        fail("ring_out_valid high during the ring reset");
      if (ring_reset_edges >= RING_RESET_QUIET && ring_busy) begin
        ring_busy = 0;
        ring_lost = 1;
        ring_done = 1;
      end
    end
    else begin
      ring_reset_edges = 0;
      ring_started = 1;
    end
    if (ring_out_valid && ring_busy && (ring_wait < RING_RETURN_EARLIEST || ring_wait > RING_RETURN_LATEST))
      fail($sformatf("ring frame %010h returned after %0d ring_clk cycles, expected %0d to %0d", ring_sent, ring_wait,
                     RING_RETURN_EARLIEST, RING_RETURN_LATEST));
    if (ring_out_valid) begin
      if (!ring_busy) begin
        if (ring_started)
          fail($sformatf("ring returned frame %010h that was not sent", ring_out_data));
      end
      else begin
        ring_back = ring_out_data;
        ring_round_trip = ring_wait;
        ring_busy = 0;
        ring_done = 1;
      end
    end
    else if (ring_busy) begin
      ring_wait++;
      if (ring_wait > RING_TIMEOUT) begin
        fail($sformatf("ring frame %010h did not return within %0d ring cycles", ring_sent, RING_TIMEOUT));
        ring_busy = 0;
        ring_lost = 1;
        ring_done = 1;
      end
    end
    if (ring_stray) begin
      ring_stray = 0;
      ring_in_valid <= 1;
      ring_in_data <= ring_stray_frame;
    end
    else if (ring_go) begin
      assert (!ring_busy)
        else $error("a second frame entered the ring before the first returned");
      ring_go = 0;
      ring_busy = 1;
      ring_wait = 0;
      ring_sent_cycle = ring_cycle;
      ring_in_valid <= 1;
      ring_in_data <= ring_sent;
    end
    else
      ring_in_valid <= 0;
  end

  task automatic ring_access(bit write, int target, int address, logic [31:0] data, output logic [31:0] value);
    ring_sent.write = write;
    ring_sent.target = 4'(target);
    ring_sent.address = 3'(address);
    ring_sent.data = data;
    ring_done = 0;
    ring_lost = 0;
    ring_go = 1;
    while (!ring_done)
      @(negedge ring_clk);
    ring_done = 0;
    value = ring_back.data;
    if (ring_lost) begin
      value = 32'hDEADBEEF;
      return;
    end
    if (ring_back.write != ring_sent.write || ring_back.address != ring_sent.address ||
        ring_back.target != returned_target(ring_sent.target))
      fail($sformatf("ring frame %010h came back as %010h", ring_sent, ring_back));
    if ((write || target > 8) && ring_back.data != ring_sent.data)
      fail($sformatf("ring frame %010h came back with data %08h", ring_sent, ring_back.data));
    // A frame that reads no counter is held by no node (Interface, section Register ring)
    if (!ring_reads_counter(ring_sent.write, ring_sent.target, ring_sent.address) &&
        ring_round_trip != RING_RETURN_EARLIEST)
      fail($sformatf("ring frame %010h reads no counter and returned after %0d ring_clk cycles, expected exactly %0d",
                     ring_sent, ring_round_trip, RING_RETURN_EARLIEST));
  endtask

  task automatic ring_read(int target, int address, output logic [31:0] value);
    ring_access(0, target, address, 32'd0, value);
  endtask

  task automatic ring_write(int target, int address, logic [31:0] data);
    logic [31:0] value;
    ring_access(1, target, address, data, value);
  endtask

  task automatic ring_expect(int target, int address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(target, address, value);
    if (value !== expected)
      fail($sformatf("ring read of %s (node %0d register %0d) gave %08h, expected %08h", what, target, address, value, expected));
  endtask

  // Read a bank counter and hold it to the model's bounds at the start and end of the read
  task automatic check_bank_counter(int bank, int address, string what);
    logic [31:0] value;
    longint low;
    longint high;
    longint ignored;
    model.settle(cycle);
    model.counter_bounds(bank, address, cycle, low, ignored);
    ring_read(ring_target_of_bank(bank), address, value);
    model.settle(cycle);
    model.counter_bounds(bank, address, cycle, ignored, high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("bank %0d %s counter reads %0d, expected %0d to %0d", bank, what, value, low, high));
  endtask

  task automatic check_top_counter(int address, string what);
    logic [31:0] value;
    longint low;
    longint high;
    low = (address == TOP_REQUESTS) ? top_requests : (address == TOP_INSERTS) ? top_inserts : top_acks;
    ring_read(0, address, value);
    high = (address == TOP_REQUESTS) ? top_requests : (address == TOP_INSERTS) ? top_inserts : top_acks + top_acks_slack;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("top %s counter reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic check_bank_counters(int bank);
    check_bank_counter(bank, BANK_HITS, "hit");
    check_bank_counter(bank, BANK_MISSES, "miss");
    check_bank_counter(bank, BANK_ALLOCATION_FAILS, "allocation-fail");
    check_bank_counter(bank, BANK_DROPPED_INSERTS, "dropped-insert");
    check_bank_counter(bank, BANK_OVERDUE, "overdue");
  endtask

  task automatic check_top_counters();
    check_top_counter(TOP_REQUESTS, "request");
    check_top_counter(TOP_INSERTS, "insert");
    check_top_counter(TOP_ACKNOWLEDGMENTS, "acknowledgment");
  endtask

  task automatic check_all_counters();
    for (int b = 0; b < BANKS; b++)
      check_bank_counters(b);
    check_top_counters();
  endtask

  task automatic set_scrub_all(int interval);
    for (int b = 0; b < BANKS; b++) begin
      ring_write(ring_target_of_bank(b), BANK_CONTROL, 32'(interval));
      model.set_scrub(b, interval, cycle);
    end
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_quiet(int limit = 3000);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || insert_queue.size() > 0 || ack_queue.size() > 0 || model.open_requests() > 0 ||
           verdict_valid || replay_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("still busy after %0d cycles: %0d open requests (oldest %s), %0d queued requests, %0d queued inserts",
                       limit, model.open_requests(), model.oldest_open(), request_queue.size(), insert_queue.size()));
        return;
      end
      @(negedge clk);
    end
    wait_cycles(24);
    model.settle(cycle);
  endtask

  task automatic expect_answer(logic [11:0] context_id, int kind, string what);
    longint start;
    start = cycle;
    while (!answer_of_context[context_id].valid) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: no answer", what));
        return;
      end
      @(negedge clk);
    end
    if (answer_of_context[context_id].kind != kind)
      fail($sformatf("%s: answered %s, expected %s", what, kind_name(answer_of_context[context_id].kind), kind_name(kind)));
  endtask

  task automatic expect_replay(logic [11:0] context_id, logic [5:0] status, logic [63:0] result, string what);
    expect_answer(context_id, REPLAY, what);
    if (answer_of_context[context_id].kind == REPLAY &&
        (answer_of_context[context_id].status != status || answer_of_context[context_id].result != result))
      fail($sformatf("%s: replay carries status %02h result %016h, inserted %02h %016h", what, answer_of_context[context_id].status,
                     answer_of_context[context_id].result, status, result));
  endtask

  // Execute one atomic and return its insert, so that its result is known
  task automatic execute_and_insert(logic [9:0] source, logic [23:0] psn, output logic [5:0] status, output logic [63:0] result);
    logic [11:0] context_id;
    atomic_unit_on = 0;
    context_id = request(source, psn);
    expect_answer(context_id, EXECUTE, $sformatf("first request of source %0d psn %06h", source, psn));
    status = 6'($urandom_range(63));
    result = random_result();
    send_insert(source, psn, status, result);
    wait_quiet();
  endtask

  // Power-up reset of both domains
  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    #(40.0);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1;
    repeat (RING_FIRST_EDGE)
      @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    while (!core_up)
      @(negedge clk);
    wait_cycles(8);
  endtask

  // Sustained workload
  task automatic stop_workload();
    workload_on = 0;
    retransmit_queue.delete();
  endtask

  task automatic run_workload(int cycles);
    flows_start();
    workload_on = 1;
    wait_cycles(cycles);
    stop_workload();
  endtask

  task automatic test_workload();
    longint start;
    longint accepted_start;
    longint answers;
    real rate;
    $display("workload: one request a cycle over %0d flows, 64-cycle atomic unit, verdict_ready 99.5%% and replay_ready 90%% high",
             FLOWS);
    verdict_ready_permille = 995;
    replay_ready_permille = 900;
    watchdog_cycles = 16000;
    flows_start();
    workload_on = 1;
    wait_cycles(200);
    start = cycle;
    accepted_start = requests_accepted;
    fork
      begin
        wait_cycles(3000);
      end
      begin
        // Read counters of a few banks while traffic runs
        for (int b = 0; b < 3; b++) begin
          check_bank_counter(b, BANK_HITS, "hit");
          check_bank_counter(b, BANK_MISSES, "miss");
          check_top_counter(TOP_REQUESTS, "request");
        end
      end
    join
    rate = real'(requests_accepted - accepted_start) / real'(cycle - start);
    stop_workload();
    $display("workload: %0d requests accepted in %0d cycles", requests_accepted - accepted_start, cycle - start);
    wait_quiet();
    $display("workload: drained, checking counters");
    check_all_counters();
    answers = kind_count[EXECUTE] + kind_count[RETRY] + kind_count[IN_PROGRESS] + kind_count[STALE] + kind_count[REPLAY];
    $display("workload: EXECUTE %0d RETRY %0d IN_PROGRESS %0d STALE %0d REPLAY %0d", kind_count[EXECUTE], kind_count[RETRY],
             kind_count[IN_PROGRESS], kind_count[STALE], kind_count[REPLAY]);
    $display("FIGURE request_rate %0.4f", rate);
    $display("FIGURE retry_rate %0.4f", answers > 0 ? real'(kind_count[RETRY]) / real'(answers) : 0.0);
    if (rate < 0.99)
      fail($sformatf("request rate %0.4f is below the specification's 0.99", rate));
    if (kind_count[EXECUTE] == 0 || kind_count[REPLAY] == 0 || kind_count[IN_PROGRESS] == 0 || kind_count[STALE] == 0)
      fail("workload did not produce every kind of answer");
  endtask

  // Sustained rate of new atomics in one bank
  task automatic test_bank_rate();
    longint start;
    real rate;
    real required;
    required = real'(INFLIGHT_DEPTH) / real'(ATOMIC_CYCLES);
    $display("bank_rate: %0d sources of bank %0d with one fetch-add in flight each", INFLIGHT_DEPTH, RATE_BANK);
    $display("bank_rate: EXECUTE taken at t, insert at t + %0d, next PSN at t + %0d, acknowledgment at t + %0d", ATOMIC_CYCLES,
             ATOMIC_CYCLES + 1, ATOMIC_CYCLES + 2);
    watchdog_cycles = RATE_WARM_UP + RATE_WINDOW + 4000;
    start = cycle;
    rate_window_start = start + RATE_WARM_UP;
    rate_window_end = rate_window_start + RATE_WINDOW;
    insert_stalls = 0;
    rate_on = 1;

    // Spread the first atomics over one round trip
    for (int k = 0; k < INFLIGHT_DEPTH; k++)
      void'(request_sorted(10'(8 * k + RATE_BANK), 24'(4096 * k + 7), OP_FETCH_ADD, start + 1 + 2 * k));

    // Run the warm-up and the counted window
    while (cycle < rate_window_end) begin
      wait_cycles((rate_window_end - cycle < 3000) ? int'(rate_window_end - cycle) : 3000);
      $display("bank_rate: cycle %0d, %0d EXECUTE, %0d RETRY, %0d counted in the window", cycle - start, kind_count[EXECUTE],
               kind_count[RETRY], rate_executes);
    end
    rate_on = 0;
    wait_quiet();
    check_bank_counters(RATE_BANK);

    // Report the rate against depth/64
    rate = real'(rate_executes) / real'(RATE_WINDOW);
    $display("bank_rate: %0d new atomics and %0d RETRY in %0d cycles after %0d cycles of warm-up", rate_executes, rate_retries,
             RATE_WINDOW, RATE_WARM_UP);
    $display("bank_rate: EXECUTE %0d RETRY %0d IN_PROGRESS %0d STALE %0d REPLAY %0d", kind_count[EXECUTE], kind_count[RETRY],
             kind_count[IN_PROGRESS], kind_count[STALE], kind_count[REPLAY]);
    $display("bank_rate: insert_ready low in %0d cycles with an insert offered", insert_stalls);
    $display("FIGURE bank_rate %0.4f", rate);
    $display("bank_rate: bank %0d takes %0.4f new atomics a cycle with a %0d-cycle round trip, against depth/%0d = %0.4f",
             RATE_BANK, rate, ATOMIC_CYCLES, ATOMIC_CYCLES, required);
    if (rate_executes == 0)
      fail("no new atomic executed in the counted window");
  endtask

  // Uncontended latency of every answer kind in every bank
  task automatic test_latency();
    $display("latency: isolated requests to every bank");
    model.strict = 1;
    set_scrub_all(0);
    for (int b = 0; b < BANKS; b++) begin
      logic [9:0] source;
      logic [23:0] psn;
      logic [5:0] status;
      logic [63:0] result;
      logic [11:0] context_id;
      source = 10'(8 * (3 + 11 * b) + b);
      psn = 24'(1000 + 16 * b);
      execute_and_insert(source, psn, status, result);
      context_id = request(source, psn);
      expect_replay(context_id, status, result, "duplicate after the insert");
      wait_quiet();
      acknowledge(source, psn);
      wait_cycles(4);
      context_id = request(source, psn);
      expect_answer(context_id, STALE, "duplicate after the acknowledgment");
      wait_quiet();
      context_id = request(source, psn + 24'd1);
      expect_answer(context_id, EXECUTE, "next PSN");
      wait_quiet();
    end
    $display("latency: best %0d, worst %0d cycles", latency_best, latency_worst);
    $display("FIGURE lookup_latency %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("lookup latency %0d exceeds the specification's %0d cycles", latency_worst, LATENCY_LIMIT));
    if (latency_best != ANSWER_LATENCY || latency_worst != ANSWER_LATENCY)
      fail($sformatf("uncontended latency ranges from %0d to %0d, the specification gives %0d", latency_best, latency_worst,
                     ANSWER_LATENCY));
  endtask

  // Pipeline hazards, with exact timing, in every bank at once
  task automatic test_hazards();
    logic [11:0] contexts[BANKS][5];
    logic [5:0]  statuses[BANKS][4];
    logic [63:0] results[BANKS][4];
    longint start;
    $display("hazards: back-to-back duplicates");
    model.strict = 1;
    set_scrub_all(0);
    atomic_unit_on = 0;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 3; k++)
        contexts[b][k] = request(10'(8 * 4 + b), 24'h000100);
    for (int b = 0; b < BANKS; b++) begin
      expect_answer(contexts[b][0], EXECUTE, $sformatf("bank %0d: first of three back-to-back requests", b));
      expect_answer(contexts[b][1], IN_PROGRESS, $sformatf("bank %0d: second of three back-to-back requests", b));
      expect_answer(contexts[b][2], IN_PROGRESS, $sformatf("bank %0d: third of three back-to-back requests", b));
      send_insert(10'(8 * 4 + b), 24'h000100, 6'(b), random_result());
    end
    wait_quiet();

    $display("hazards: misses to one set back to back");
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 5; k++)
        contexts[b][k] = request(10'(8 * 10 + b), 24'h000200 + 24'(2 * k));
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 4; k++)
        expect_answer(contexts[b][k], EXECUTE, $sformatf("bank %0d: miss %0d to one set", b, k));
      expect_answer(contexts[b][4], RETRY, $sformatf("bank %0d: fifth miss to a full set", b));
      for (int k = 0; k < 4; k++) begin
        statuses[b][k] = 6'($urandom_range(63));
        results[b][k] = random_result();
        send_insert(10'(8 * 10 + b), 24'h000200 + 24'(2 * k), statuses[b][k], results[b][k]);
      end
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 4; k++)
        contexts[b][k] = request(10'(8 * 10 + b), 24'h000200 + 24'(2 * k));
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 4; k++)
        expect_replay(contexts[b][k], statuses[b][k], results[b][k], $sformatf("bank %0d: replay of way %0d of one set", b, k));
    wait_quiet();

    // Requests of the banks go two cycles apart, each with its own insert or acknowledgment d cycles later
    free_entry_pairs();

    $display("hazards: an insert meeting its duplicate");
    for (int d = -3; d <= 3; d++) begin
      logic [9:0] source;
      // Store (b + d) mod 4 results first, so that the racing insert fills each way in some bank
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < (b + d + 4) % 4; k++)
          void'(request(10'(8 * (16 + d + 3) + b), 24'h000310 + 24'(2 * k)));
      wait_quiet();
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < (b + d + 4) % 4; k++)
          send_insert(10'(8 * (16 + d + 3) + b), 24'h000310 + 24'(2 * k), 6'(k), 64'(k));
      wait_quiet();
      for (int b = 0; b < BANKS; b++)
        contexts[b][0] = request(10'(8 * (16 + d + 3) + b), 24'h000300);
      for (int b = 0; b < BANKS; b++)
        expect_answer(contexts[b][0], EXECUTE, "request before the insert race");
      wait_quiet();
      start = cycle + 12;
      for (int b = 0; b < BANKS; b++) begin
        source = 10'(8 * (16 + d + 3) + b);
        statuses[b][0] = 6'($urandom_range(63));
        results[b][0] = random_result();
        contexts[b][1] = request(source, 24'h000300, OP_FETCH_ADD, start + 2 * b);
        send_insert(source, 24'h000300, statuses[b][0], results[b][0], start + 2 * b + d);
      end
      wait_quiet();
      for (int b = 0; b < BANKS; b++) begin
        if (d <= 0)
          expect_replay(contexts[b][1], statuses[b][0], results[b][0], $sformatf("bank %0d: duplicate with its insert %0d cycles apart", b, d));
        else
          expect_answer(contexts[b][1], IN_PROGRESS, $sformatf("bank %0d: duplicate with its insert %0d cycles after it", b, d));
        contexts[b][2] = request(10'(8 * (16 + d + 3) + b), 24'h000300);
      end
      for (int b = 0; b < BANKS; b++)
        expect_replay(contexts[b][2], statuses[b][0], results[b][0], "duplicate after the race");
      wait_quiet();
    end

    $display("hazards: an acknowledgment meeting a lookup");
    for (int d = -2; d <= 5; d++) begin
      logic [9:0] source;
      for (int b = 0; b < BANKS; b++)
        contexts[b][0] = request(10'(8 * (32 + d + 2) + b), 24'h000400);
      for (int b = 0; b < BANKS; b++) begin
        expect_answer(contexts[b][0], EXECUTE, "request before the acknowledgment race");
        statuses[b][0] = 6'($urandom_range(63));
        results[b][0] = random_result();
        send_insert(10'(8 * (32 + d + 2) + b), 24'h000400, statuses[b][0], results[b][0]);
      end
      wait_quiet();

      // A stored PSN, then a new one
      start = cycle + 12;
      for (int b = 0; b < BANKS; b++) begin
        source = 10'(8 * (32 + d + 2) + b);
        contexts[b][1] = request(source, 24'h000400, OP_FETCH_ADD, start + 2 * b);
        acknowledge(source, 24'h000400, start + 2 * b + d);
      end
      wait_quiet();
      atomic_unit_on = 1;
      start = cycle + 12;
      for (int b = 0; b < BANKS; b++) begin
        source = 10'(8 * (32 + d + 2) + b);
        contexts[b][2] = request(source, 24'h000402, OP_FETCH_ADD, start + 2 * b);
        acknowledge(source, 24'h000402, start + 2 * b + d);
      end
      wait_quiet();
      atomic_unit_on = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (d <= 2) begin
          expect_answer(contexts[b][1], STALE, $sformatf("bank %0d: duplicate with the acknowledgment %0d cycles after it", b, d));
          expect_answer(contexts[b][2], STALE, $sformatf("bank %0d: new PSN with its acknowledgment %0d cycles after it", b, d));
        end
        else begin
          expect_replay(contexts[b][1], statuses[b][0], results[b][0],
                        $sformatf("bank %0d: duplicate with the acknowledgment %0d cycles after it", b, d));
          expect_answer(contexts[b][2], EXECUTE, $sformatf("bank %0d: new PSN with its acknowledgment %0d cycles after it", b, d));
        end
      end
    end
  endtask

  // Leave exactly two free entries, i and i + 1, in every in-flight table, for each i, so that they lie on either side of
  // each node of the free-entry search in turn, and take both with back-to-back misses. Entry k holds PSNs FFFFF7,
  // FFFFF9 and FFFFFB in turn (entries 0 and 31 the first two), so that every PSN bit of every entry is 1 at least once
  // while an insert must match it.
  task automatic free_entry_pairs();
    logic [9:0]  holder_source[BANKS][INFLIGHT_DEPTH];
    logic [23:0] holder_psn[BANKS][INFLIGHT_DEPTH];
    logic [11:0] contexts[BANKS][2];
    longint start;
    $display("hazards: two free entries on either side of each node of the free-entry search");
    atomic_unit_on = 0;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < INFLIGHT_DEPTH; k++) begin
        holder_source[b][k] = 10'(8 * (64 + k) + b);
        holder_psn[b][k] = 24'hFFFFF7;
        void'(request(holder_source[b][k], holder_psn[b][k]));
      end
    wait_quiet();
    for (int i = 0; i < INFLIGHT_DEPTH - 1; i++) begin
      start = cycle + 8;
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 2; k++) begin
          send_insert(holder_source[b][i + k], holder_psn[b][i + k], 6'(i + k), 64'(i + k), start + 2 * b + k);
          holder_psn[b][i + k] = holder_psn[b][i + k] + 24'd2;
          contexts[b][k] = request_sorted(holder_source[b][i + k], holder_psn[b][i + k], OP_FETCH_ADD, start + 2 * b + k + 4);
        end
      wait_quiet();
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 2; k++)
          expect_answer(contexts[b][k], EXECUTE, $sformatf("bank %0d: miss %0d of two into the free entries %0d and %0d", b, k, i, i + 1));
    end
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < INFLIGHT_DEPTH; k++)
        send_insert(holder_source[b][k], holder_psn[b][k], 6'(k), 64'(k));
    wait_quiet();
  endtask

  // DR-1: a full, acknowledged set is scrubbed before the watermark leaves it half the space behind
  task automatic test_wrap_scrub();
    logic [9:0] source;
    logic [9:0] neighbour;
    logic [23:0] base;
    logic [5:0] status;
    logic [63:0] result;
    logic [5:0] kept_status;
    logic [63:0] kept_result;
    logic [11:0] context_id;
    logic [11:0] contexts[4];
    longint acked_at;
    $display("wrap_scrub: fill and acknowledge a set");
    model.strict = 1;
    watchdog_cycles = 12000;
    source = 10'd421;
    neighbour = 10'd429;
    base = 24'h0000F0;
    set_scrub_all(3);
    ring_expect(ring_target_of_bank(5), BANK_CONTROL, 32'd3, "scrub interval");
    insert_burst();
    for (int k = 0; k < 4; k++)
      execute_and_insert(source, base + 24'(2 * k), status, result);
    execute_and_insert(neighbour, 24'h000777, kept_status, kept_result);
    acknowledge(source, base + 24'd7);
    wait_quiet();

    $display("wrap_scrub: move the watermark half the PSN space on");
    acknowledge(source, base + 24'h400000);
    wait_quiet();
    acked_at = cycle;
    while (cycle < acked_at + 257 * 3 + 120)
      @(negedge clk);
    acknowledge(source, base + 24'h7FFFFF);
    wait_cycles(8);
    acknowledge(source, base + 24'hC00000);
    wait_cycles(8);
    acknowledge(source, base - 24'd1);
    wait_quiet();

    // An unacknowledged way survives the scrub
    context_id = request(neighbour, 24'h000777);
    expect_replay(context_id, kept_status, kept_result, "unacknowledged entry after a scrub sweep");

    $display("wrap_scrub: the set allocates, and an old tag executes");
    atomic_unit_on = 1;
    for (int k = 0; k < 4; k++)
      contexts[k] = request(source, base + 24'(2 * k));
    for (int k = 0; k < 4; k++)
      expect_answer(contexts[k], EXECUTE, $sformatf("PSN %06h equal to an old tag", base + 24'(2 * k)));
    wait_quiet();
    late_insert_sweep();
    scrub_shortest_interval();
    set_scrub_all(SCRUB_DEFAULT);
  endtask

  // M-2: an insert that lands already acknowledged is removed by the next sweep, before the watermark leaves it half the
  // PSN space behind. The watermark moves in steps below 2^22, one sweep apart.
  task automatic late_insert_sweep();
    logic [9:0] source;
    logic [23:0] psn;
    logic [11:0] context_id;
    int sweep;
    $display("wrap_scrub: a late insert of an acknowledged PSN, then a sweep at the shortest interval");
    source = 10'd485;
    psn = 24'h000100;
    sweep = 257 * 2;
    ring_write(ring_target_of_bank(5), BANK_CONTROL, 32'd2);
    model.set_scrub(5, 2, cycle);
    atomic_unit_on = 0;
    context_id = request(source, psn);
    expect_answer(context_id, EXECUTE, "atomic whose insert comes after its acknowledgment");
    acknowledge(source, psn + 24'h3FFFFF);
    wait_quiet();
    send_insert(source, psn, 6'h2A, 64'h0000_5A5A_0000_0485);
    wait_quiet();
    wait_cycles(sweep);

    // Move the watermark past half the PSN space from the stored PSN
    acknowledge(source, psn + 24'h7FFFFE);
    wait_cycles(sweep);
    acknowledge(source, psn + 24'hBFFFFD);
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, psn);
    expect_answer(context_id, EXECUTE, "PSN of the late insert once the watermark is half the space past it");
    wait_quiet();
  endtask

  // Bursts of inserts into one bank while the scrub takes one issue slot in 2, 3 and 4, so that insert_ready falls after
  // runs of one, two and three taken inserts. Every insert completes an entry, so a lost insert shows as a missing replay
  // and a repeated one as a dropped insert.
  task automatic insert_burst();
    int intervals[3] = '{1, 3, 4};
    logic [11:0] contexts[INFLIGHT_DEPTH];
    logic [5:0]  statuses[INFLIGHT_DEPTH];
    logic [63:0] results[INFLIGHT_DEPTH];
    logic [23:0] psn;
    atomic_unit_on = 0;
    foreach (intervals[i]) begin
      $display("wrap_scrub: a burst of %0d inserts into one bank, scrub interval %0d", INFLIGHT_DEPTH, intervals[i]);
      psn = 24'h000500 + 24'(2 * i);
      for (int k = 0; k < INFLIGHT_DEPTH; k++)
        contexts[k] = request(10'(8 * (80 + k) + 5), psn);
      for (int k = 0; k < INFLIGHT_DEPTH; k++)
        expect_answer(contexts[k], EXECUTE, "atomic before the insert burst");
      wait_quiet();

      // Offer every insert back to back
      ring_write(ring_target_of_bank(5), BANK_CONTROL, 32'(intervals[i]));
      model.set_scrub(5, intervals[i], cycle);
      insert_stalls = 0;
      for (int k = 0; k < INFLIGHT_DEPTH; k++) begin
        statuses[k] = 6'($urandom_range(63));
        results[k] = random_result();
        send_insert(10'(8 * (80 + k) + 5), psn, statuses[k], results[k]);
      end
      wait_quiet();
      $display("wrap_scrub: insert_ready low in %0d cycles of the burst", insert_stalls);
      if (insert_stalls == 0)
        fail("insert_ready stayed high through an insert burst into one bank");

      // Replay every stored result, and count no dropped insert
      ring_write(ring_target_of_bank(5), BANK_CONTROL, 32'd3);
      model.set_scrub(5, 3, cycle);
      for (int k = 0; k < INFLIGHT_DEPTH; k++)
        contexts[k] = request(10'(8 * (80 + k) + 5), psn);
      for (int k = 0; k < INFLIGHT_DEPTH; k++)
        expect_replay(contexts[k], statuses[k], results[k], $sformatf("stored result %0d after the insert burst", k));
      wait_quiet();
      check_bank_counter(5, BANK_DROPPED_INSERTS, "dropped-insert");
    end
  endtask

  // Back-to-back lookups into each bank at the shortest scrub interval, which the hardware takes as 2, so that the
  // scrub leaves every other issue slot to the lookups and their answers leave two cycles apart
  task automatic scrub_shortest_interval();
    localparam int RUN = 12;
    logic [11:0] contexts[RUN];
    $display("wrap_scrub: %0d back-to-back lookups into each bank, scrub interval 1", RUN);
    set_scrub_all(1);
    atomic_unit_on = 1;
    for (int b = 0; b < BANKS; b++) begin
      longint span;
      for (int k = 0; k < RUN; k++)
        contexts[k] = request(10'(8 * (112 + k) + b), 24'h000A00);
      for (int k = 0; k < RUN; k++)
        expect_answer(contexts[k], EXECUTE, $sformatf("bank %0d: lookup %0d with the scrub interval at 1", b, k));
      wait_quiet();
      span = answer_of_context[contexts[RUN - 1]].appeared - answer_of_context[contexts[0]].appeared;
      if (span != 2 * (RUN - 1))
        fail($sformatf("bank %0d: %0d lookups answered over %0d cycles with the scrub interval at 1, expected %0d", b, RUN, span,
                       2 * (RUN - 1)));
    end
  endtask

  // DR-2: outputs stalled for 1,000 cycles under full traffic
  task automatic test_stall();
    longint inserts_before;
    longint stall_end;
    $display("stall: traffic, then verdict_ready and replay_ready low for 1000 cycles");
    watchdog_cycles = 12000;
    flows_start();
    workload_on = 1;
    wait_cycles(300);
    readies_held_low = 1;
    wait_cycles(2);
    inserts_before = inserts_accepted;
    insert_wait_worst = 0;
    stall_end = cycle + 1000;
    while (cycle < stall_end) begin
      @(negedge clk);
      if (verdict_ready || replay_ready)
        fail("ready high during the stall");
    end
    $display("stall: %0d inserts taken during the stall, longest insert wait %0d cycles", inserts_accepted - inserts_before,
             insert_wait_worst);
    if (inserts_accepted - inserts_before < 10)
      fail($sformatf("only %0d inserts were taken while the outputs stalled", inserts_accepted - inserts_before));
    if (insert_wait_worst > INSERT_WAIT_LIMIT)
      fail($sformatf("an insert waited %0d cycles while the outputs stalled", insert_wait_worst));
    readies_held_low = 0;
    wait_cycles(300);
    stop_workload();
    wait_quiet();
    check_bank_counter(0, BANK_MISSES, "miss");
    check_bank_counter(7, BANK_HITS, "hit");
  endtask

  // DR-3: acknowledgments by one, across the wrap and by a large step
  task automatic test_ack_rule();
    logic [9:0] source;
    logic [5:0] status;
    logic [63:0] result;
    logic [11:0] context_id;
    $display("ack_rule: acknowledgments that advance by one");
    model.strict = 1;
    set_scrub_all(0);
    source = 10'd300;
    execute_and_insert(source, 24'hFFF000, status, result);
    acknowledge(source, 24'hFFF000);
    wait_quiet();
    context_id = request(source, 24'hFFF000);
    expect_answer(context_id, STALE, "PSN at the watermark");
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, 24'hFFF001);
    expect_answer(context_id, EXECUTE, "PSN one above the watermark");
    wait_quiet();
    acknowledge(source, 24'hFFF001);
    wait_quiet();
    context_id = request(source, 24'hFFF001);
    expect_answer(context_id, STALE, "PSN at the watermark after a step of one");
    wait_quiet();

    $display("ack_rule: across the wrap");
    execute_and_insert(source, 24'hFFFFFC, status, result);
    acknowledge(source, 24'hFFFFF8);
    wait_quiet();
    context_id = request(source, 24'hFFFFFC);
    expect_replay(context_id, status, result, "unacknowledged entry just below the wrap");
    wait_quiet();
    acknowledge(source, 24'h000004);
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, 24'hFFFFFC);
    expect_answer(context_id, STALE, "entry acknowledged across the wrap");
    context_id = request(source, 24'h000004);
    expect_answer(context_id, STALE, "PSN at the watermark after the wrap");
    context_id = request(source, 24'h000005);
    expect_answer(context_id, EXECUTE, "PSN above the watermark after the wrap");
    wait_quiet();
    acknowledge(source, 24'h000005);
    acknowledge(source, 24'h000005);
    wait_quiet();
    context_id = request(source, 24'h000005);
    expect_answer(context_id, STALE, "PSN after a repeated acknowledgment");
    wait_quiet();

    $display("ack_rule: large steps");
    acknowledge(source, 24'h7FFFF5);
    wait_quiet();
    context_id = request(source, 24'h7FFFF5);
    expect_answer(context_id, STALE, "PSN at the watermark after a large step");
    context_id = request(source, 24'hFFFFF6);
    expect_answer(context_id, STALE, "PSN half the space below the watermark");
    context_id = request(source, 24'h7FFFF6);
    expect_answer(context_id, EXECUTE, "PSN above the watermark after a large step");
    wait_quiet();

    // Acknowledge the stored PSN and let a lookup clear it, since the scrub is off
    acknowledge(source, 24'h7FFFF6);
    wait_quiet();
    context_id = request(source, 24'h7FFFF6);
    expect_answer(context_id, STALE, "stored PSN after its acknowledgment");
    wait_quiet();
    acknowledge(source, 24'hFFFFE5);
    wait_cycles(6);
    acknowledge(source, 24'h3FFFE5);
    wait_quiet();
    context_id = request(source, 24'h3FFFE5);
    expect_answer(context_id, STALE, "PSN at the watermark after a large step across the wrap");
    context_id = request(source, 24'hFFFFF0);
    expect_answer(context_id, STALE, "PSN below the watermark across the wrap");
    context_id = request(source, 24'h3FFFE6);
    expect_answer(context_id, EXECUTE, "PSN above the watermark after a large step across the wrap");
    wait_quiet();
    fence_approach();
    stale_every_bit();
  endtask

  // Compare a PSN with a watermark that first differs from it at bit i, for every i and both ways round, with the
  // watermark read from the memory (acknowledgment taken at r - 4) and taken from the bank input register (at r + 2)
  task automatic stale_every_bit();
    longint start;
    $display("ack_rule: a PSN just after and just at or below the watermark, for every bit, in every bank");
    atomic_unit_on = 0;
    for (int phase = 0; phase < 4; phase++) begin
      logic [23:0] base;
      int ack_offset;
      base = (phase < 2) ? 24'h000000 : 24'h800000;
      ack_offset = (phase < 2) ? 2 : -4;
      start = cycle + 12;
      for (int i = 0; i < 23; i++)
        for (int b = 0; b < BANKS; b++) begin
          logic [9:0] source;
          longint t;
          source = 10'(8 * (96 + i) + b);
          t = start + 8 * i + b;
          // Phases 0 and 2: the PSN is just after the watermark and executes; phases 1 and 3: it is STALE
          if (phase % 2 == 0) begin
            void'(request_sorted(source, base + (24'd1 << i), OP_FETCH_ADD, t + 4));
            acknowledge_sorted(source, base, t + 4 + ack_offset);
          end
          else begin
            void'(request_sorted(source, base, OP_FETCH_ADD, t + 4));
            acknowledge_sorted(source, base + (24'd1 << i), t + 4 + ack_offset);
          end
        end
      wait_quiet();
      if (phase % 2 == 0) begin
        for (int i = 0; i < 23; i++)
          for (int b = 0; b < BANKS; b++)
            send_insert(10'(8 * (96 + i) + b), base + (24'd1 << i), 6'(i), 64'(i));
        wait_quiet();
      end
    end
  endtask

  // Move the watermark up to a fence one bit at a time: W = F - 2^j differs from the fence PSN F first at bit j, so the
  // fence stays active until the acknowledgment of F itself. One source of each bank reads the watermark from the
  // memory, the other takes the acknowledgment in the bank input register during its way selection (taken at r + 2).
  task automatic fence_approach();
    logic [23:0] fence[BANKS];
    logic [11:0] read_path[BANKS];
    logic [11:0] bypass_path[BANKS];
    longint start;
    $display("ack_rule: the watermark approaches a fence one bit at a time, in every bank");
    atomic_unit_on = 1;
    for (int b = 0; b < BANKS; b++) begin
      fence[b] = (b % 2 == 1) ? 24'hFFFFFF : 24'h7FFFFF;
      for (int path = 0; path < 2; path++)
        for (int k = 4; k >= 1; k--)
          void'(request(10'(8 * (60 + path) + b), fence[b] - 24'(2 * k)));
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      read_path[b] = request(10'(8 * 60 + b), fence[b]);
      bypass_path[b] = request(10'(8 * 61 + b), fence[b]);
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      expect_answer(read_path[b], RETRY, $sformatf("bank %0d: PSN for a full set sets the fence", b));
      expect_answer(bypass_path[b], RETRY, $sformatf("bank %0d: PSN for a full set sets the fence", b));
    end

    // The last step acknowledges the fence PSN itself, which clears the fence
    for (int j = 22; j >= -1; j--) begin
      logic [23:0] watermark[BANKS];
      for (int b = 0; b < BANKS; b++) begin
        watermark[b] = (j < 0) ? fence[b] : fence[b] - (24'd1 << j);
        acknowledge(10'(8 * 60 + b), watermark[b]);
      end
      start = cycle + 16;
      for (int b = 0; b < BANKS; b++) begin
        bypass_path[b] = request(10'(8 * 61 + b), fence[b] + 24'd1, OP_FETCH_ADD, start + 2 * b);
        acknowledge(10'(8 * 61 + b), watermark[b], start + 2 * b + 2);
      end
      for (int b = 0; b < BANKS; b++)
        read_path[b] = request(10'(8 * 60 + b), fence[b] + 24'd1, OP_FETCH_ADD, start + 40 + 2 * b);
      wait_quiet();
      for (int b = 0; b < BANKS; b++) begin
        expect_answer(read_path[b], (j < 0) ? EXECUTE : RETRY,
                      $sformatf("bank %0d: PSN after a fence, watermark %06h", b, watermark[b]));
        expect_answer(bypass_path[b], (j < 0) ? EXECUTE : RETRY,
                      $sformatf("bank %0d: PSN after a fence, acknowledgment %06h taken at r + 2", b, watermark[b]));
      end
    end
  endtask

  // A withheld insert: the entry turns overdue but is never completed by the bank
  // Reserve every other entry of every bank with back-to-back misses, and hold it until its insert is sent
  task automatic hold_every_entry(logic [23:0] psn, int withheld_bank);
    atomic_unit_on = 0;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < INFLIGHT_DEPTH - (b == withheld_bank ? 1 : 0); k++)
        void'(request(10'(8 * (40 + k) + b), psn));
    wait_quiet();
  endtask

  task automatic complete_every_entry(logic [23:0] psn, int withheld_bank);
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < INFLIGHT_DEPTH - (b == withheld_bank ? 1 : 0); k++)
        send_insert(10'(8 * (40 + k) + b), psn, 6'(k), {psn, 8'(b), 32'(k)});
  endtask

  task automatic test_withheld_insert();
    logic [9:0] source;
    logic [23:0] psn;
    logic [11:0] context_id;
    longint executed_at;
    longint first_life_at;
    longint second_life_at;
    int bank;
    $display("withheld_insert: execute and withhold the insert");
    model.strict = 1;
    watchdog_cycles = 16000;
    source = 10'd150;
    psn = 24'h00ABCD;
    bank = bank_of(source);
    withhold_source_valid = 1;
    withhold_source = source;
    withhold_psn = psn;
    context_id = request(source, psn);
    expect_answer(context_id, EXECUTE, "withheld atomic");
    executed_at = cycle;
    wait_quiet();

    // An age that a reservation fails to clear would carry over into the second life and turn the entry overdue early
    $display("withheld_insert: every other entry of every bank held for 2,100 cycles, then completed");
    hold_every_entry(24'h002000, bank);
    first_life_at = cycle;
    while (cycle < first_life_at + 2100)
      @(negedge clk);
    complete_every_entry(24'h002000, bank);
    wait_quiet();
    check_bank_counter(bank, BANK_OVERDUE, "overdue");
    context_id = request(source, psn);
    expect_answer(context_id, IN_PROGRESS, "duplicate of a young withheld atomic");
    wait_quiet();

    $display("withheld_insert: every entry of every bank held past the overdue age");
    hold_every_entry(24'h002002, bank);
    second_life_at = cycle;
    while (cycle < second_life_at + 3000)
      @(negedge clk);
    for (int b = 0; b < BANKS; b++)
      check_bank_counter(b, BANK_OVERDUE, "overdue");
    while (cycle < second_life_at + OVERDUE_LATEST + 200)
      @(negedge clk);

    $display("withheld_insert: overdue, duplicates still in progress");
    check_bank_counter(bank, BANK_OVERDUE, "overdue");
    for (int b = 0; b < BANKS; b++)
      ring_expect(ring_target_of_bank(b), BANK_OVERDUE, 32'(INFLIGHT_DEPTH), "overdue counter after the age limit");
    context_id = request(source, psn);
    expect_answer(context_id, IN_PROGRESS, "duplicate of an overdue atomic");
    wait_quiet();

    $display("withheld_insert: the late inserts complete the entries");
    if (!withheld_insert_valid)
      fail("atomic unit did not hold the insert back");
    send_insert(withheld_insert.source, withheld_insert.psn, withheld_insert.status, withheld_insert.result);
    complete_every_entry(24'h002002, bank);
    wait_quiet();
    context_id = request(source, psn);
    expect_replay(context_id, withheld_insert.status, withheld_insert.result, "duplicate after the late insert");
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      ring_expect(ring_target_of_bank(b), BANK_DROPPED_INSERTS, 32'd0, "dropped-insert counter after the late inserts");
      ring_expect(ring_target_of_bank(b), BANK_OVERDUE, 32'(INFLIGHT_DEPTH), "overdue counter after completion");
    end

    $display("withheld_insert: an insert that matches nothing is dropped");
    send_insert(source, psn + 24'd2, 6'h3F, 64'hFFFF0000FFFF0000);
    send_insert(source, psn, 6'h3E, 64'h1111222233334444);
    wait_quiet();
    ring_expect(ring_target_of_bank(bank), BANK_DROPPED_INSERTS, 32'd2, "dropped-insert counter");
    atomic_unit_on = 1;
    context_id = request(source, psn + 24'd2);
    expect_answer(context_id, EXECUTE, "PSN of a dropped insert");
    context_id = request(source, psn);
    expect_replay(context_id, withheld_insert.status, withheld_insert.result, "entry after a second insert of its PSN");
    wait_quiet();
    withhold_source_valid = 0;
    check_bank_counters(bank);
    check_top_counters();
  endtask

  // RETRY on a full set and a full in-flight table, and the fence behind it
  task automatic test_retry_full();
    logic [9:0] source;
    logic [9:0] other;
    logic [23:0] base;
    logic [5:0] status;
    logic [63:0] result;
    logic [11:0] context_id;
    logic [11:0] refused;
    logic [11:0] behind;
    logic [11:0] fenced[3];
    logic [11:0] contexts[INFLIGHT_DEPTH];
    int bank;
    watchdog_cycles = 34000;
    $display("retry_full: RETRY on a full set");
    model.strict = 1;
    set_scrub_all(0);
    source = 10'd203;
    bank = bank_of(source);
    base = 24'h001000;
    for (int k = 0; k < 4; k++)
      execute_and_insert(source, base + 24'(2 * k), status, result);
    execute_and_insert(source, base + 24'd1, status, result);
    refused = request(source, base + 24'd8);
    behind = request(source, base + 24'd9);
    expect_answer(refused, RETRY, "PSN for a full set");
    expect_answer(behind, RETRY, "next PSN already in the pipeline behind a refused one");
    wait_quiet();
    ring_expect(ring_target_of_bank(bank), BANK_ALLOCATION_FAILS, 32'd1, "allocation-fail counter after a full set");

    $display("retry_full: the fence holds later PSNs until the refused one executes");
    context_id = request(source, base + 24'd9);
    expect_answer(context_id, RETRY, "later PSN behind a fence with a free way");
    context_id = request(source, base + 24'd3);
    expect_answer(context_id, EXECUTE, "PSN before the fence PSN");
    send_insert(source, base + 24'd3, 6'h07, 64'd3);
    acknowledge(source, base + 24'd1);
    wait_quiet();
    context_id = request(source, base);
    expect_answer(context_id, STALE, "acknowledged PSN behind a fence");
    context_id = request(source, base + 24'd6);
    expect_answer(context_id, REPLAY, "stored PSN behind a fence");
    context_id = request(source, base + 24'd9);
    expect_answer(context_id, RETRY, "later PSN behind a fence after an acknowledgment");
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, base + 24'd8);
    behind = request(source, base + 24'd9);
    expect_answer(context_id, EXECUTE, "refused PSN once a way is free");
    expect_answer(behind, EXECUTE, "later PSN right behind the refused one");
    wait_quiet();
    ring_expect(ring_target_of_bank(bank), BANK_ALLOCATION_FAILS, 32'd1, "allocation-fail counter after fenced RETRYs");

    $display("retry_full: RETRY on a full in-flight table");
    atomic_unit_on = 0;
    for (int k = 0; k < INFLIGHT_DEPTH; k++)
      contexts[k] = request(10'(8 * (40 + k) + bank), 24'h002000);
    for (int k = 0; k < INFLIGHT_DEPTH; k++)
      expect_answer(contexts[k], EXECUTE, $sformatf("atomic %0d filling the in-flight table", k));
    other = 10'(8 * 90 + bank);
    refused = request(other, 24'h003000);
    fenced[0] = request(other, 24'h003001);
    fenced[1] = request(other, 24'h003002);
    expect_answer(refused, RETRY, "atomic for a full in-flight table");
    expect_answer(fenced[0], RETRY, "next PSN behind a full in-flight table");
    expect_answer(fenced[1], RETRY, "second PSN behind a full in-flight table");
    wait_quiet();
    ring_expect(ring_target_of_bank(bank), BANK_ALLOCATION_FAILS, 32'd2, "allocation-fail counter after a full table");
    for (int k = 0; k < INFLIGHT_DEPTH; k++)
      send_insert(10'(8 * (40 + k) + bank), 24'h002000, 6'(k), 64'(k));
    wait_quiet();
    fenced[2] = request(other, 24'h003001);
    expect_answer(fenced[2], RETRY, "later PSN while the refused one has not executed");
    atomic_unit_on = 1;
    context_id = request(other, 24'h003000);
    expect_answer(context_id, EXECUTE, "refused atomic after inserts freed the table");
    context_id = request(other, 24'h003001);
    expect_answer(context_id, EXECUTE, "later PSN after the refused one executed");
    wait_quiet();
    ring_expect(ring_target_of_bank(bank), BANK_ALLOCATION_FAILS, 32'd2, "allocation-fail counter at the end");
    check_bank_counters(bank);
    check_top_counters();
    for (int round = 0; round < 3; round++)
      fence_every_source(round);
    fence_moves_back(bank);
  endtask

  // M-1: PSN n+1 of a source is refused ahead of n, so the fence must move back to n and let n execute first
  task automatic fence_moves_back(int bank);
    logic [9:0] source;
    logic [23:0] psn;
    logic [11:0] contexts[INFLIGHT_DEPTH + 1];
    logic [11:0] earlier;
    logic [11:0] later;
    $display("retry_full: PSN n+1 refused ahead of n on a full in-flight table");
    model.strict = 1;
    atomic_unit_on = 0;
    source = 10'(8 * 100 + bank);
    psn = 24'h006000;

    // Offer one atomic more than the table holds, since the rounds may leave an entry held
    for (int k = 0; k <= INFLIGHT_DEPTH; k++)
      contexts[k] = request(10'(8 * (64 + k) + bank), 24'h005001);
    wait_quiet();
    expect_answer(contexts[INFLIGHT_DEPTH], RETRY, "atomic beyond the in-flight table");
    later = request(source, psn + 24'd1);
    expect_answer(later, RETRY, "PSN n+1 for a full in-flight table");
    earlier = request(source, psn);
    expect_answer(earlier, RETRY, "PSN n after n+1 was refused");
    wait_quiet();

    // Free the table, then n+1 stays fenced until n executes
    for (int k = 0; k <= INFLIGHT_DEPTH; k++)
      if (answer_of_context[contexts[k]].kind == EXECUTE)
        send_insert(10'(8 * (64 + k) + bank), 24'h005001, 6'(k), 64'(k));
    wait_quiet();
    later = request(source, psn + 24'd1);
    expect_answer(later, RETRY, "PSN n+1 behind the fence moved back to n");
    atomic_unit_on = 1;
    earlier = request(source, psn);
    expect_answer(earlier, EXECUTE, "PSN n once the table is free");
    later = request(source, psn + 24'd1);
    expect_answer(later, EXECUTE, "PSN n+1 after n executed");
    wait_quiet();
  endtask

  // Fill every in-flight table, refuse one PSN of every other source, then let each refused PSN through
  logic [23:0] fence_psn[SOURCES];

  // Fill rows, refused rows and PSNs of each round: every fence row is refused at least once with its first PSN and once
  // with its complement, so that every fence bit is seen at 0 and at 1, and every row fills the in-flight tables once
  function automatic int fill_row_first(int round);
    case (round)
      0: return 96;
      1: return 0;
      default: return 32;
    endcase
  endfunction

  function automatic bit refused_in_round(int round, int h);
    case (round)
      0: return h < 96;
      1: return h >= 32;
      default: return h < 32 || h >= 96;
    endcase
  endfunction

  function automatic logic [23:0] refused_psn(int round, int source);
    int h;
    h = source / 8;
    if (round == 1 || (round == 2 && h < 32))
      return ~fence_psn[source];
    return fence_psn[source];
  endfunction

  // The acknowledged row of each round takes a STALE lookup while its bank's table is full
  localparam logic [23:0] STALE_WATERMARK = 24'h7F0000;

  function automatic bit stale_row(int h);
    return h == 127 || h == 31 || h == 63;
  endfunction

  function automatic logic [23:0] fill_psn(int round, int source);
    if (stale_row(source / 8))
      return STALE_WATERMARK + 24'h000200;
    return 24'h00A000 + 24'(round) * 24'h001000;
  endfunction

  task automatic fence_every_source(int round);
    int first;
    first = fill_row_first(round);
    $display("retry_full: round %0d, a fence in every refused source, with every in-flight table full", round);
    model.strict = 0;
    atomic_unit_on = 0;
    if (round == 0)
      for (int source = 0; source < SOURCES; source++)
        fence_psn[source] = stale_row(source / 8) ? 24'h7FF800 + 24'(source % 8) : 24'($urandom());

    // Acknowledge the row that takes the STALE lookup, behind every PSN that it is sent
    for (int b = 0; b < BANKS; b++)
      acknowledge(10'(8 * (first + INFLIGHT_DEPTH - 1) + b), STALE_WATERMARK);
    wait_quiet();

    // Fill each table with back-to-back misses, so that each entry is reserved right behind the one below it
    for (int b = 0; b < BANKS; b++)
      for (int h = first; h < first + INFLIGHT_DEPTH; h++)
        void'(request(10'(8 * h + b), fill_psn(round, 8 * h + b)));
    wait_quiet();

    // A STALE lookup finds no free entry, and must not count as an allocation fail
    for (int b = 0; b < BANKS; b++)
      void'(request(10'(8 * (first + INFLIGHT_DEPTH - 1) + b), STALE_WATERMARK - 24'h000010));
    for (int h = 0; h < 128; h++)
      for (int b = 0; b < BANKS; b++)
        if (refused_in_round(round, h)) begin
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b)));
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b) + 24'd1));
        end
    wait_quiet(6000);

    // Fenced RETRYs are not counted, so every bank has one allocation fail for each refused source
    for (int b = 0; b < BANKS; b++)
      check_bank_counter(b, BANK_ALLOCATION_FAILS, "allocation-fail");

    $display("retry_full: free the tables, then each refused PSN executes ahead of the next");
    for (int h = first; h < first + INFLIGHT_DEPTH; h++)
      for (int b = 0; b < BANKS; b++)
        send_insert(10'(8 * h + b), fill_psn(round, 8 * h + b), 6'(h), {32'(h), 32'(b)});
    wait_quiet();
    atomic_unit_on = 1;
    for (int h = 0; h < 128; h++)
      for (int b = 0; b < BANKS; b++)
        if (refused_in_round(round, h)) begin
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b) + 24'd1));
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b)));
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b) + 24'd1));
        end
    wait_quiet(8000);

    $display("retry_full: replay every stored result");
    for (int h = 0; h < 128; h++)
      for (int b = 0; b < BANKS; b++)
        if (refused_in_round(round, h))
          void'(request(10'(8 * h + b), refused_psn(round, 8 * h + b)));
    wait_quiet(6000);
    $display("retry_full: EXECUTE %0d RETRY %0d IN_PROGRESS %0d STALE %0d REPLAY %0d", kind_count[EXECUTE], kind_count[RETRY],
             kind_count[IN_PROGRESS], kind_count[STALE], kind_count[REPLAY]);
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    logic [9:0] source;
    logic [11:0] context_id;
    logic [11:0] first;
    watchdog_cycles = 20000;
    reset_across_read(5);

    $display("core_reset: traffic, then rst_n low while a counter read waits in bank 7's node");
    flows_start();
    workload_on = 1;
    wait_cycles(400);
    read_waiting_at_reset(7);
    wait_cycles(RESET_GRACE + 8);
    stop_workload();

    $display("core_reset: every counter reads 0 during the reset");
    for (int b = 0; b < BANKS; b++) begin
      for (int address = BANK_HITS; address <= BANK_OVERDUE; address++)
        ring_expect(ring_target_of_bank(b), address, 32'd0, $sformatf("bank %0d counter during the core reset", b));
      ring_expect(ring_target_of_bank(b), BANK_STATUS, 32'd3, $sformatf("bank %0d status during the core reset", b));
    end
    for (int address = TOP_REQUESTS; address <= TOP_ACKNOWLEDGMENTS; address++)
      ring_expect(0, address, 32'd0, "top counter during the core reset");
    ring_expect(0, TOP_STATUS, 32'd2, "top status during the core reset");
    ring_write(ring_target_of_bank(6), BANK_STATUS, 32'd1);
    ring_expect(ring_target_of_bank(6), BANK_STATUS, 32'd3, "bank 6 status after a write of 1 during the core reset");
    ring_expect(0, TOP_IDENTIFICATION, TOP_IDENTIFIER, "identification during the core reset");

    // Offer an acknowledgment that the reset must ignore
    acknowledge(10'd55, 24'h000100);
    while (ack_queue.size() > 0)
      @(negedge clk);

    // Offer a transfer at every port for the first cycle after the reset
    source = 10'd77;
    first = request(10'd66, 24'h000010);
    send_insert(10'd91, 24'h000020, 6'h2A, 64'hA5A5A5A5A5A5A5A5);
    held_ack = '{psn: 24'h000030, source: source};
    held_ack_valid = 1;
    wait_cycles(20);
    $display("core_reset: release");
    @(negedge clk);
    rst_n = 1;
    while (!core_up)
      @(negedge clk);
    wait_quiet();
    expect_answer(first, EXECUTE, "request offered during the reset");
    if (first_request_after_reset != core_up_cycle)
      fail($sformatf("first request after the core reset was taken at cycle %0d, request_ready rose at %0d",
                     first_request_after_reset, core_up_cycle));
    context_id = request(source, 24'h000030);
    expect_answer(context_id, STALE, "PSN acknowledged in the first cycle after the reset");
    context_id = request(10'd55, 24'h000100);
    expect_answer(context_id, EXECUTE, "PSN of an acknowledgment offered during the reset");
    wait_quiet();
    check_bank_counter(bank_of(10'd91), BANK_DROPPED_INSERTS, "dropped-insert");
    check_top_counters();

    // Clear state_lost everywhere, so that the short pulse must set it again
    $display("core_reset: state_lost in every bank");
    ring_expect(ring_target_of_bank(4), BANK_STATUS, 32'd1, "bank 4 status after the core reset");
    for (int b = 0; b < BANKS; b++)
      ring_write(ring_target_of_bank(b), BANK_STATUS, 32'd1);
    for (int b = 0; b < BANKS; b++)
      ring_expect(ring_target_of_bank(b), BANK_STATUS, 32'd0, $sformatf("bank %0d status after clearing state_lost", b));

    $display("core_reset: a 3 ns pulse between ring_clk edges");
    @(posedge ring_clk);
    #(2.0);
    rst_n = 0;
    #(3.0);
    rst_n = 1;
    while (core_up || reset_grace > 0)
      @(negedge clk);
    while (!core_up)
      @(negedge clk);
    for (int b = 0; b < BANKS; b++)
      ring_expect(ring_target_of_bank(b), BANK_STATUS, 32'd1, $sformatf("bank %0d status after a short core reset", b));

    $display("core_reset: traffic after the reset");
    run_workload(400);
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      check_bank_counter(b, BANK_HITS, "hit");
      check_bank_counter(b, BANK_MISSES, "miss");
    end
    check_top_counters();
  endtask

  // DR-10: start a read of a bank's miss counter and drop rst_n half a ring cycle before the bank's node takes the frame.
  // The node's synchronized core reset then arrives while the read waits for its handshake with clk, and the read must
  // return 0 or the count before the reset.
  task automatic read_waiting_at_reset(int bank);
    logic [31:0] value;
    longint low;
    longint high;
    longint ignored;
    longint arrival;
    model.settle(cycle);
    model.counter_bounds(bank, BANK_MISSES, cycle, low, ignored);
    fork
      ring_read(ring_target_of_bank(bank), BANK_MISSES, value);
      begin
        while (!ring_busy)
          @(negedge ring_clk);
        arrival = ring_sent_cycle + 1 + longint'(ring_target_of_bank(bank));
        while (ring_cycle < arrival - 1)
          @(negedge ring_clk);
        rst_n = 0;
        model.settle(cycle);
        model.counter_bounds(bank, BANK_MISSES, cycle, ignored, high);
      end
    join
    $display("core_reset: the read of bank %0d's miss counter returned %0d after %0d ring cycles (count before the reset %0d to %0d)",
             bank, value, ring_wait, low, high);
    if (value != 0 && (longint'(value) < low || longint'(value) > high))
      fail($sformatf("bank %0d miss counter read waiting at the core reset gave %0d, expected 0 or %0d to %0d", bank, value,
                     low, high));
  endtask

  // Drop rst_n while a read of a bank's hit counter waits in its node for the handshake with clk, 1.5 to 3.5 ring cycles
  // after the node takes the frame. The clk side copies the counter about 1.3 cycles after that edge and the node sends
  // the frame on about 4 cycles after it, so the falls land between the copy and the send. The read must return 0 or
  // the count before the reset.
  task automatic reset_across_read(int bank);
    logic [11:0] contexts[8];
    logic [31:0] value;
    longint low;
    longint high;
    longint arrival;
    realtime taken_at;
    realtime fell_at;
    bit fell_in_flight;
    for (int half_cycles = 3; half_cycles <= 7; half_cycles++) begin
      int replays;
      logic [23:0] psn;
      replays = half_cycles - 1;
      psn = 24'h000100 + 24'(half_cycles);

      // Store results and replay them
      $display("core_reset: %0d replays in bank %0d, then rst_n falls %0.1f ring cycles into a read of its hit counter",
               replays, bank, real'(half_cycles) / 2.0);
      atomic_unit_on = 1;
      for (int k = 0; k < replays; k++)
        contexts[k] = request(10'(8 * (40 + k) + bank), psn);
      for (int k = 0; k < replays; k++)
        expect_answer(contexts[k], EXECUTE, $sformatf("bank %0d: atomic %0d before the counter read", bank, k));
      wait_quiet();
      for (int k = 0; k < replays; k++)
        contexts[k] = request(10'(8 * (40 + k) + bank), psn);
      for (int k = 0; k < replays; k++)
        expect_answer(contexts[k], REPLAY, $sformatf("bank %0d: duplicate %0d before the counter read", bank, k));
      wait_quiet();
      model.counter_bounds(bank, BANK_HITS, cycle, low, high);
      if (low == 0)
        fail($sformatf("bank %0d: no hits counted before the counter read", bank));

      // Read the counter and drop rst_n at the offset
      fork
        ring_read(ring_target_of_bank(bank), BANK_HITS, value);
        begin
          while (!ring_busy)
            @(negedge ring_clk);
          arrival = ring_sent_cycle + 1 + longint'(ring_target_of_bank(bank));
          while (ring_cycle < arrival)
            @(negedge ring_clk);
          taken_at = $realtime - RING_HALF_PERIOD_NS;
          #(RING_HALF_PERIOD_NS * real'(half_cycles - 1));
          @(negedge clk);
          fell_in_flight = ring_busy;
          fell_at = $realtime;
          rst_n = 0;
        end
      join

      // Check the value at the port
      $display("core_reset: rst_n fell %0.2f ns after the node took the read, which returned %0d after %0d ring cycles (count %0d)",
               fell_at - taken_at, value, ring_wait, low);
      if (!fell_in_flight)
        fail($sformatf("bank %0d: rst_n fell after the hit counter read had returned", bank));
      if (value != 0 && (longint'(value) < low || longint'(value) > high))
        fail($sformatf("bank %0d hit counter read across the core reset gave %0d, expected 0 or %0d to %0d", bank, value, low,
                       high));

      // Release the core reset
      wait_cycles(RESET_GRACE + 8);
      @(negedge clk);
      rst_n = 1;
      while (!core_up)
        @(negedge clk);
      wait_cycles(8);
    end
  endtask

  // Ring reset alone, in mid-traffic
  task automatic test_ring_reset();
    logic [31:0] value;
    longint accepted_before;
    $display("ring_reset: configure the banks");
    for (int b = 0; b < BANKS; b++)
      ring_write(ring_target_of_bank(b), BANK_CONTROL, 32'(100 + 7 * b));
    for (int b = 0; b < BANKS; b++) begin
      ring_expect(ring_target_of_bank(b), BANK_CONTROL, 32'(100 + 7 * b), "scrub interval written");
      model.set_scrub(b, 100 + 7 * b, cycle);
    end
    for (int b = 0; b < BANKS; b++)
      ring_expect(ring_target_of_bank(b), BANK_STATUS, 32'd1, "state_lost after power-up");
    flows_start();
    workload_on = 1;
    wait_cycles(200);

    $display("ring_reset: ring_rst_n low under traffic");
    accepted_before = requests_accepted;
    @(posedge ring_clk);
    #(1.0);
    // Start a read, and drop the ring reset on it while it is in the ring
    ring_sent = '{write: 1'b0, target: 4'd8, address: 3'(BANK_HITS), data: 32'd0};
    ring_done = 0;
    ring_lost = 0;
    ring_go = 1;
    repeat (3)
      @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 0;

    // Offer a frame at the third edge of the reset, which must drop it too
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_stray = 1;
    repeat (3)
      @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1;
    if (!ring_done || !ring_lost)
      fail("a frame in the ring came back through the ring reset");
    ring_done = 0;
    model.ring_reset(cycle);

    // Send a frame in the first ring cycle after the reset
    repeat (RING_FIRST_EDGE - 2)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_expect(0, TOP_IDENTIFICATION, TOP_IDENTIFIER, "identification in the first cycle after the ring reset");
    if (requests_accepted - accepted_before < 40)
      fail($sformatf("only %0d requests were taken during the ring reset", requests_accepted - accepted_before));

    $display("ring_reset: configuration back to its default, state_lost kept");
    for (int b = 0; b < BANKS; b++) begin
      ring_expect(ring_target_of_bank(b), BANK_CONTROL, 32'(SCRUB_DEFAULT), "scrub interval after the ring reset");
      ring_expect(ring_target_of_bank(b), BANK_STATUS, 32'd1, "state_lost after the ring reset");
    end
    ring_write(ring_target_of_bank(3), BANK_STATUS, 32'd1);
    ring_expect(ring_target_of_bank(3), BANK_STATUS, 32'd0, "state_lost after a write of 1");
    ring_expect(ring_target_of_bank(2), BANK_STATUS, 32'd1, "state_lost of another bank");

    // The addresses past each node's last counter read 0 and hold no frame, so
    // ring_access sees each of them back in exactly 9 cycles
    $display("ring_reset: the addresses past the last counter read 0 in the 9-cycle round trip");
    for (int b = 0; b < BANKS; b++)
      for (int address = BANK_OVERDUE + 1; address < 8; address++)
        ring_expect(ring_target_of_bank(b), address, 32'd0, $sformatf("bank %0d register %0d", b, address));
    for (int address = TOP_ACKNOWLEDGMENTS + 1; address < 8; address++)
      ring_expect(0, address, 32'd0, $sformatf("top register %0d", address));
    ring_access(0, 12, 5, 32'h12345678, value);
    ring_reset_edges_exact();
    stop_workload();
    wait_quiet();
    check_bank_counters(3);
    check_top_counters();
  endtask

  // Drop a frame that reaches the last node at the second edge of a ring reset, and ignore a frame offered two edges
  // after the release
  task automatic ring_reset_edges_exact();
    $display("ring_reset: a frame at the last node as the reset falls, and a frame two edges after the release");
    ring_write(ring_target_of_bank(6), BANK_CONTROL, 32'd200);
    ring_expect(ring_target_of_bank(6), BANK_CONTROL, 32'd200, "scrub interval written before the second ring reset");
    model.set_scrub(6, 200, cycle);

    // Send a frame that no node answers, so that it passes every node without waiting
    @(negedge ring_clk);
    ring_sent = '{write: 1'b0, target: 4'd12, address: 3'd2, data: 32'h0BADF00D};
    ring_done = 0;
    ring_lost = 0;
    ring_go = 1;

    // Drop the reset after edge e0 + 6, where e0 is the edge at which the top node takes the frame
    @(posedge ring_clk);
    @(posedge ring_clk);
    repeat (6)
      @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 0;
    repeat (5)
      @(posedge ring_clk);
    if (!ring_done || !ring_lost)
      fail("a frame that reached the last node at the second edge of the ring reset came back");
    ring_done = 0;

    // Release, and offer a write at edge k + 2, which the reset must still ignore
    #(1.0);
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_stray_frame = '{write: 1'b1, target: 4'(ring_target_of_bank(6)), address: 3'(BANK_CONTROL), data: 32'd291};
    ring_stray = 1;
    model.ring_reset(cycle);

    // Send a frame at k + 5, which must be taken
    repeat (3)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_expect(0, TOP_IDENTIFICATION, TOP_IDENTIFIER, "identification at k + 5 after the second ring reset");
    for (int b = 0; b < BANKS; b++)
      ring_expect(ring_target_of_bank(b), BANK_CONTROL, 32'(SCRUB_DEFAULT), "scrub interval after the second ring reset");
  endtask

  // CLOSE with and without outstanding inserts
  task automatic test_close();
    logic [9:0] source;
    logic [5:0] status;
    logic [63:0] result;
    logic [11:0] context_id;
    logic [11:0] close;
    $display("close: a source with stored results and an acknowledgment");
    model.strict = 1;
    set_scrub_all(0);
    source = 10'd514;
    execute_and_insert(source, 24'h000500, status, result);
    execute_and_insert(source, 24'h000501, status, result);
    execute_and_insert(source, 24'h000502, status, result);
    acknowledge(source, 24'h000501);
    wait_quiet();
    context_id = request(source, 24'h000500);
    expect_answer(context_id, STALE, "acknowledged PSN before the close");
    context_id = request(source, 24'h000502);
    expect_replay(context_id, status, result, "stored PSN before the close");
    wait_quiet();
    close = request(source, 24'h000503, OP_CLOSE);
    expect_answer(close, EXECUTE, "close with nothing outstanding");
    wait_quiet();

    $display("close: the source starts afresh");
    atomic_unit_on = 1;
    context_id = request(source, 24'h000500);
    expect_answer(context_id, EXECUTE, "acknowledged PSN after the close");
    context_id = request(source, 24'h000502);
    expect_answer(context_id, EXECUTE, "stored PSN after the close");
    context_id = request(source, 24'h000010);
    expect_answer(context_id, EXECUTE, "lower PSN after the close");
    wait_quiet();
    acknowledge(source, 24'h000010);
    wait_quiet();
    context_id = request(source, 24'h000010);
    expect_answer(context_id, STALE, "PSN at the first acknowledgment after the close");
    wait_quiet();

    $display("close: a source with an outstanding insert");
    atomic_unit_on = 0;
    context_id = request(source, 24'h000020);
    expect_answer(context_id, EXECUTE, "atomic before the close");
    close = request(source, 24'h000021, OP_CLOSE);
    expect_answer(close, RETRY, "close while an insert is outstanding");
    wait_quiet();
    send_insert(source, 24'h000020, 6'h05, 64'h55);
    wait_quiet();
    close = request(source, 24'h000021, OP_CLOSE);
    expect_answer(close, EXECUTE, "close after its insert arrived");
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, 24'h000020);
    expect_answer(context_id, EXECUTE, "PSN stored before the close");
    wait_quiet();

    // A duplicate that matches an in-flight entry right after a close must not bring back the last insert of the bank
    $display("close: a duplicate in progress after a close, in every bank");
    atomic_unit_on = 0;
    for (int b = 0; b < BANKS; b++)
      void'(request(10'(8 * 72 + b), 24'h000800));
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      send_insert(10'(8 * 72 + b), 24'h000800, 6'h11, 64'h0800 + 64'(b));
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      void'(request(10'(8 * 72 + b), 24'h000801, OP_CLOSE));
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      void'(request(10'(8 * 73 + b), 24'h000900));
    wait_quiet();
    begin
      logic [11:0] duplicates[BANKS];
      logic [11:0] closed[BANKS];
      for (int b = 0; b < BANKS; b++)
        duplicates[b] = request(10'(8 * 73 + b), 24'h000900);
      wait_quiet();
      atomic_unit_on = 1;
      for (int b = 0; b < BANKS; b++)
        closed[b] = request(10'(8 * 72 + b), 24'h000800);
      for (int b = 0; b < BANKS; b++) begin
        expect_answer(duplicates[b], IN_PROGRESS, $sformatf("bank %0d: duplicate of an atomic in flight after a close", b));
        expect_answer(closed[b], EXECUTE, $sformatf("bank %0d: PSN stored before the close, after a duplicate in progress", b));
      end
    end
    for (int b = 0; b < BANKS; b++)
      send_insert(10'(8 * 73 + b), 24'h000900, 6'h12, 64'h0900 + 64'(b));
    wait_quiet();

    $display("close: a close clears the fence");
    source = 10'd522;
    for (int k = 0; k < 4; k++)
      execute_and_insert(source, 24'h000040 + 24'(2 * k), status, result);
    context_id = request(source, 24'h000048);
    expect_answer(context_id, RETRY, "PSN for a full set before the close");
    context_id = request(source, 24'h000049);
    expect_answer(context_id, RETRY, "PSN behind the fence before the close");
    wait_quiet();
    close = request(source, 24'h000049, OP_CLOSE);
    expect_answer(close, EXECUTE, "close of a fenced source");
    wait_quiet();
    atomic_unit_on = 1;
    context_id = request(source, 24'h000049);
    expect_answer(context_id, EXECUTE, "PSN after a close cleared the fence");
    context_id = request(source, 24'h000040);
    expect_answer(context_id, EXECUTE, "stored PSN after the close");
    wait_quiet();

    close_every_source();

    // Lookups right behind a close see it through the bypass of the operation ahead
    $display("close: lookups right behind a close, in every bank");
    for (int b = 0; b < BANKS; b++) begin
      source = 10'(8 * 70 + b);
      execute_and_insert(source, 24'h000700, status, result);
      execute_and_insert(source, 24'h000702, status, result);
      execute_and_insert(source, 24'h000703, status, result);
      acknowledge(source, 24'h000701);
    end
    wait_quiet();
    atomic_unit_on = 1;
    for (int b = 0; b < BANKS; b++) begin
      logic [11:0] behind[4];
      source = 10'(8 * 70 + b);
      close = request(source, 24'h000704, OP_CLOSE);
      behind[0] = request(source, 24'h000700);
      behind[1] = request(source, 24'h000702);
      behind[2] = request(source, 24'h000703);
      behind[3] = request(source, 24'h000701);
      expect_answer(close, EXECUTE, $sformatf("bank %0d: close of a source with stored results", b));
      expect_answer(behind[0], EXECUTE, $sformatf("bank %0d: acknowledged PSN right behind a close", b));
      expect_answer(behind[1], EXECUTE, $sformatf("bank %0d: stored PSN two behind a close", b));
      expect_answer(behind[2], EXECUTE, $sformatf("bank %0d: stored PSN of the other parity behind a close", b));
      expect_answer(behind[3], EXECUTE, $sformatf("bank %0d: acknowledged PSN of the other parity behind a close", b));
      wait_quiet();
    end

    // The lookup two behind a close reads the tables as the close writes them
    $display("close: an acknowledged PSN two behind a close, in every bank");
    for (int b = 0; b < BANKS; b++) begin
      source = 10'(8 * 71 + b);
      void'(request(source, 24'h000710));
      void'(request(source, 24'h000712));
      void'(request(source, 24'h000713));
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      acknowledge(10'(8 * 71 + b), 24'h000711);
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      logic [11:0] behind[4];
      source = 10'(8 * 71 + b);
      close = request(source, 24'h000714, OP_CLOSE);
      behind[0] = request(source, 24'h000712);
      behind[1] = request(source, 24'h000710);
      behind[2] = request(source, 24'h000713);
      behind[3] = request(source, 24'h000711);
      expect_answer(close, EXECUTE, $sformatf("bank %0d: close of a source with an acknowledgment", b));
      expect_answer(behind[0], EXECUTE, $sformatf("bank %0d: stored PSN right behind a close", b));
      expect_answer(behind[1], EXECUTE, $sformatf("bank %0d: acknowledged PSN two behind a close", b));
      expect_answer(behind[2], EXECUTE, $sformatf("bank %0d: stored PSN of the other parity three behind a close", b));
      expect_answer(behind[3], EXECUTE, $sformatf("bank %0d: acknowledged PSN of the other parity four behind a close", b));
      wait_quiet();
    end
    close_every_row();
  endtask

  // Every row of the valid and watermark-valid bits, one row after the other, in every bank at once. Each step below is
  // the last of its kind in the bank until the check that follows it. In bank b, row r starts at T = start + 68 r + 5 b:
  //   T       CLOSE, so that the set is empty
  //   T + 4   miss on P, which reserves way 0 of the even set
  //   T + 16  insert of P, the last insert of the bank until T + 54
  //   T + 20  CLOSE, the last commit of the bank until the lookup at T + 38
  //   T + 34  acknowledgment of W = P - 2, the last acknowledgment of the bank
  //   T + 38  lookup of W: STALE
  //   T + 42  CLOSE, which must clear the watermark-valid bit
  //   T + 54  insert of W of the row before, into way 0 of an even set of the bank
  //   T + 58  lookup of W: EXECUTE
  //   T + 60  lookup of P: EXECUTE, since the closes removed P and no later insert may bring it back
  task automatic close_every_row();
    longint start;
    $display("close: every row closed behind its own insert and acknowledgment, in every bank");
    watchdog_cycles = 32000;
    model.strict = 1;
    atomic_unit_on = 0;
    start = cycle + 20;
    for (int h = 0; h <= 128; h++)
      for (int b = 0; b < BANKS; b++) begin
        longint t;
        logic [9:0] source;
        logic [9:0] previous;
        logic [23:0] psn;
        t = start + 68 * h + 5 * b;
        source = 10'(8 * h + b);
        previous = 10'(8 * (h - 1) + b);
        psn = 24'h300000 + 24'(4 * h);
        if (h < 128) begin
          void'(request_sorted(source, psn + 24'd1, OP_CLOSE, t));
          void'(request_sorted(source, psn, OP_FETCH_ADD, t + 4));
          send_insert(source, psn, 6'h2C, {40'h5EED00, 24'(source)}, t + 16);
          void'(request_sorted(source, psn + 24'd1, OP_CLOSE, t + 20));
          acknowledge_sorted(source, psn - 24'd2, t + 34);
          void'(request_sorted(source, psn - 24'd2, OP_FETCH_ADD, t + 38));
          void'(request_sorted(source, psn + 24'd1, OP_CLOSE, t + 42));
        end
        if (h > 0) begin
          send_insert(previous, psn - 24'd6, 6'h2D, {40'h5EED01, 24'(previous)}, t + 54);
          send_insert(previous, psn - 24'd4, 6'h2E, {40'h5EED02, 24'(previous)}, t + 55);
        end
        if (h < 128) begin
          void'(request_sorted(source, psn - 24'd2, OP_FETCH_ADD, t + 58));
          void'(request_sorted(source, psn, OP_FETCH_ADD, t + 60));
        end
      end
    wait_quiet(10000);
  endtask

  // Watermark-valid bit and valid bits of every source through an acknowledgment and a close
  task automatic close_every_source();
    $display("close: every source acknowledged, closed and restarted");
    model.strict = 0;
    atomic_unit_on = 1;

    // Acknowledge one source of each bank, so that a stray write of another row's watermark-valid bit would show
    for (int b = 0; b < BANKS; b++)
      acknowledge(10'(8 * 127 + b), 24'h000010);
    wait_quiet();
    for (int h = 0; h < 127; h++)
      for (int b = 0; b < BANKS; b++)
        void'(request(10'(8 * h + b), 24'hFFFFF0));
    wait_quiet(6000);
    for (int h = 0; h < 127; h++)
      for (int b = 0; b < BANKS; b++)
        acknowledge(10'(8 * h + b), 24'hFFFFF0);
    wait_quiet(2000);
    for (int h = 0; h < 127; h++)
      for (int b = 0; b < BANKS; b++) begin
        void'(request(10'(8 * h + b), 24'hFFFFF0));
        void'(request(10'(8 * h + b), 24'h000001, OP_CLOSE));
        void'(request(10'(8 * h + b), 24'hFFFFF0));
      end
    wait_quiet(8000);

    // Read the state again well after the close, past the bypass of the operation ahead
    for (int h = 0; h < 127; h++)
      for (int b = 0; b < BANKS; b++)
        void'(request(10'(8 * h + b), 24'hFFFFF0));
    wait_quiet(4000);
    model.strict = 1;
  endtask

  // A replay never overtakes an earlier verdict of its bank
  task automatic test_order();
    logic [9:0] source;
    logic [23:0] psn;
    logic [11:0] original;
    logic [11:0] early;
    logic [11:0] late;
    logic [11:0] other;
    logic [5:0] status;
    logic [63:0] result;
    longint taken;
    $display("order: a duplicate in progress, then its replay, with verdict_ready low");
    model.strict = 1;
    set_scrub_all(0);
    atomic_unit_on = 0;
    source = 10'd258;
    psn = 24'h000900;
    original = request(source, psn);
    expect_answer(original, EXECUTE, "original request");
    wait_quiet();
    verdict_ready_permille = 0;
    early = request(source, psn);
    wait_cycles(ANSWER_LATENCY + 4);
    status = 6'h21;
    result = random_result();
    send_insert(source, psn, status, result);
    wait_cycles(6);
    late = request(source, psn);
    other = request(10'd259, 24'h000901);
    wait_cycles(60);
    if (!answer_of_context[early].valid || answer_of_context[early].kind != IN_PROGRESS)
      fail("duplicate before the insert was not answered IN_PROGRESS");
    if (answer_of_context[late].valid)
      fail("replay left while an earlier verdict of its bank was not taken");

    $display("order: release verdict_ready");
    verdict_ready_permille = 1000;
    expect_replay(late, status, result, "duplicate after the insert");
    if (answer_of_context[late].valid && answer_of_context[early].accepted >= answer_of_context[late].appeared)
      fail("replay appeared before the earlier verdict was taken");
    expect_answer(other, EXECUTE, "request of the next bank");
    wait_quiet();

    $display("order: replays queue behind verdicts with both readies toggling");
    model.strict = 0;
    verdict_ready_permille = 300;
    replay_ready_permille = 300;
    atomic_unit_on = 1;
    flows_start();
    duplicate_percent = 40;
    workload_on = 1;
    wait_cycles(800);
    workload_on = 0;
    wait_quiet();
  endtask

  // Core reset of a few cycles with no traffic
  task automatic core_reset_pulse();
    rst_n = 0;
    wait_cycles(RESET_GRACE + 8);
    @(negedge clk);
    rst_n = 1;
    while (!core_up)
      @(negedge clk);
    wait_cycles(8);
  endtask

  // Check that two answers that reach the merge together leave in the order of the arbiter. The loser's lookup is taken
  // first and delayed by one insert, so it would leave first if the two did not meet.
  task automatic expect_first(logic [11:0] winner, logic [11:0] loser, string what);
    longint first;
    longint second;
    first = answer_of_context[winner].appeared;
    second = answer_of_context[loser].appeared;
    if (second < first)
      fail($sformatf("%s: the expected winner appeared at cycle %0d, after the other bank's answer at %0d", what, first, second));
    else if (second != first + 1)
      fail($sformatf("%s: the expected winner appeared at cycle %0d and the other bank's answer at %0d, not in the next cycle",
                     what, first, second));
  endtask

  // Take a lookup of one bank at start, delayed by an insert of its bank taken with it, and a lookup of another bank a
  // cycle later, so that their answers reach the merge in the same cycle
  task automatic meet_at_merge(logic [9:0] delayed_source, logic [9:0] insert_source, logic [23:0] insert_psn,
                               logic [9:0] later_source, logic [23:0] psn, output logic [11:0] delayed,
                               output logic [11:0] later);
    longint start;
    start = cycle + 12;
    delayed = request_sorted(delayed_source, psn, OP_FETCH_ADD, start);
    send_insert(insert_source, insert_psn, 6'h15, {40'h0, insert_psn}, start);
    later = request_sorted(later_source, psn, OP_FETCH_ADD, start + 1);
    wait_quiet();
  endtask

  // Both arbiters start at bank 0 after the core reset and then move past each winner. Before the reset a verdict and a
  // replay of bank 3 leave last, so an arbiter that kept its pointer would prefer bank 5 in the first contention, and one
  // that stayed at bank 0 would prefer bank 0 in the second.
  task automatic first_contention_after_reset();
    logic [9:0]  source0;
    logic [9:0]  other0;
    logic [9:0]  source3;
    logic [9:0]  source5;
    logic [9:0]  source7;
    logic [9:0]  late0;
    logic [9:0]  late5;
    logic [5:0]  status;
    logic [63:0] result;
    logic [11:0] context_id;
    logic [11:0] delayed;
    logic [11:0] later;
    logic [9:0]  stored_source[4];
    logic [5:0]  stored_status[4];
    logic [63:0] stored_result[4];
    $display("merge: a verdict and a replay of bank 3 leave last before a core reset");
    model.strict = 1;
    verdict_ready_permille = 1000;
    replay_ready_permille = 1000;
    set_scrub_all(0);
    core_reset_pulse();
    atomic_unit_on = 0;
    source0 = 10'(8 * 20 + 0);
    other0 = 10'(8 * 22 + 0);
    source3 = 10'(8 * 20 + 3);
    source5 = 10'(8 * 20 + 5);
    source7 = 10'(8 * 20 + 7);
    late0 = 10'(8 * 21 + 0);
    late5 = 10'(8 * 21 + 5);

    // Execute atomics of banks 5 and 0 whose inserts arrive only after the reset
    context_id = request(late5, 24'h000C00);
    expect_answer(context_id, EXECUTE, "atomic of bank 5 whose insert arrives after the core reset");
    context_id = request(late0, 24'h000C00);
    expect_answer(context_id, EXECUTE, "atomic of bank 0 whose insert arrives after the core reset");
    wait_quiet();
    execute_and_insert(source3, 24'h000C00, status, result);
    context_id = request(source3, 24'h000C00);
    expect_replay(context_id, status, result, "replay of bank 3 before the core reset");
    wait_quiet();
    core_reset_pulse();

    $display("merge: the first verdicts after the core reset, banks 5 and 0, then banks 0 and 7");
    meet_at_merge(source5, late5, 24'h000C00, source0, 24'h000C10, delayed, later);
    expect_answer(delayed, EXECUTE, "first lookup of bank 5 after the core reset, behind a late insert");
    expect_answer(later, EXECUTE, "first lookup of bank 0 after the core reset");
    expect_first(later, delayed, "first verdict contention after the core reset, bank 0 against bank 5");
    meet_at_merge(other0, late0, 24'h000C00, source7, 24'h000C10, delayed, later);
    expect_answer(delayed, EXECUTE, "lookup of bank 0 behind a late insert");
    expect_answer(later, EXECUTE, "first lookup of bank 7 after the core reset");
    expect_first(later, delayed, "second verdict contention, bank 7 against bank 0 with the pointer past bank 5");

    // Store the four results, and execute the atomics whose inserts delay the replays
    stored_source = '{source5, source0, other0, source7};
    for (int k = 0; k < 4; k++) begin
      stored_status[k] = 6'($urandom_range(63));
      stored_result[k] = random_result();
      send_insert(stored_source[k], 24'h000C10, stored_status[k], stored_result[k]);
    end
    context_id = request(late5, 24'h000C20);
    expect_answer(context_id, EXECUTE, "atomic of bank 5 whose insert delays a replay");
    context_id = request(late0, 24'h000C20);
    expect_answer(context_id, EXECUTE, "atomic of bank 0 whose insert delays a replay");
    wait_quiet();

    $display("merge: the first replays after the core reset, banks 5 and 0, then banks 0 and 7");
    meet_at_merge(source5, late5, 24'h000C20, source0, 24'h000C10, delayed, later);
    expect_replay(delayed, stored_status[0], stored_result[0], "first replay of bank 5 after the core reset, behind an insert");
    expect_replay(later, stored_status[1], stored_result[1], "first replay of bank 0 after the core reset");
    expect_first(later, delayed, "first replay contention after the core reset, bank 0 against bank 5");
    meet_at_merge(other0, late0, 24'h000C20, source7, 24'h000C10, delayed, later);
    expect_replay(delayed, stored_status[2], stored_result[2], "replay of bank 0 behind an insert");
    expect_replay(later, stored_status[3], stored_result[3], "first replay of bank 7 after the core reset");
    expect_first(later, delayed, "second replay contention, bank 7 against bank 0 with the pointer past bank 5");
    check_bank_counter(0, BANK_DROPPED_INSERTS, "dropped-insert");
    check_bank_counter(5, BANK_DROPPED_INSERTS, "dropped-insert");
  endtask

  // One bank sends one answer a cycle whatever its mix of verdicts and replays: 8 new atomics, 8 duplicates, then 8
  // pairs of a new atomic and a duplicate, at one request a cycle. A replay right behind a verdict of its bank moves at
  // the edge that takes that verdict, so every answer keeps the uncontended latency.
  task automatic one_bank_stream();
    localparam int RUN = 8;
    logic [11:0] contexts[4 * RUN];
    logic [5:0]  statuses[2 * RUN];
    logic [63:0] results[2 * RUN];
    bit          replayed[4 * RUN];
    int          stored[4 * RUN];
    int          next_new;
    int          next_stored;
    longint      start;
    $display("merge: %0d verdicts, %0d replays and %0d alternating answers of bank 2 at one request a cycle", RUN, RUN,
             2 * RUN);
    atomic_unit_on = 0;

    // Store the results to replay
    for (int k = 0; k < 2 * RUN; k++)
      void'(request(10'(8 * (24 + k) + 2), 24'h000D00));
    wait_quiet();
    for (int k = 0; k < 2 * RUN; k++) begin
      statuses[k] = 6'($urandom_range(63));
      results[k] = random_result();
      send_insert(10'(8 * (24 + k) + 2), 24'h000D00, statuses[k], results[k]);
    end
    wait_quiet();

    // Send the stream back to back
    start = cycle + 12;
    next_new = 0;
    next_stored = 0;
    for (int k = 0; k < 4 * RUN; k++) begin
      replayed[k] = (k >= RUN && k < 2 * RUN) || (k >= 2 * RUN && k % 2 == 1);
      if (replayed[k]) begin
        stored[k] = next_stored++;
        contexts[k] = request_sorted(10'(8 * (24 + stored[k]) + 2), 24'h000D00, OP_FETCH_ADD, start + k);
      end
      else
        contexts[k] = request_sorted(10'(8 * (40 + next_new++) + 2), 24'h000D00, OP_FETCH_ADD, start + k);
    end
    wait_quiet();
    for (int k = 0; k < 4 * RUN; k++) begin
      int latency;
      string kind;
      kind = replayed[k] ? "replay" : "verdict";
      if (replayed[k])
        expect_replay(contexts[k], statuses[stored[k]], results[stored[k]], $sformatf("answer %0d of bank 2's stream", k));
      else
        expect_answer(contexts[k], EXECUTE, $sformatf("answer %0d of bank 2's stream", k));
      latency = int'(answer_of_context[contexts[k]].appeared - answer_of_context[contexts[k]].transferred);
      if (latency != ANSWER_LATENCY)
        fail($sformatf("%s %0d of bank 2's stream appeared %0d cycles after its request, expected %0d", kind, k, latency,
                       ANSWER_LATENCY));
    end
    for (int k = 0; k < next_new; k++)
      send_insert(10'(8 * (40 + k) + 2), 24'h000D00, 6'(k), 64'(k));
    wait_quiet();
  endtask

  // Check that the transfers of one output serve the banks in turn, each the first bank after the one before that still
  // has an answer waiting
  function automatic void check_turns(logic [11:0] contexts[$], string what);
    logic [11:0] sorted[$];
    int remaining[BANKS];
    sorted = contexts;
    sorted.sort() with (answer_of_context[item].accepted);
    for (int b = 0; b < BANKS; b++)
      remaining[b] = 0;
    foreach (sorted[k])
      remaining[bank_of(answer_of_context[sorted[k]].source)]++;
    foreach (sorted[k]) begin
      int bank;
      bank = bank_of(answer_of_context[sorted[k]].source);
      if (k > 0) begin
        int previous;
        int expected;
        previous = bank_of(answer_of_context[sorted[k - 1]].source);
        expected = (previous + 1) % BANKS;
        while (remaining[expected] == 0)
          expected = (expected + 1) % BANKS;
        if (answer_of_context[sorted[k]].accepted != answer_of_context[sorted[k - 1]].accepted + 1)
          fail($sformatf("%s %0d was taken at cycle %0d, %0d cycles after the one before, while answers were waiting", what, k,
                         answer_of_context[sorted[k]].accepted,
                         answer_of_context[sorted[k]].accepted - answer_of_context[sorted[k - 1]].accepted));
        if (bank != expected)
          fail($sformatf("%s %0d came from bank %0d after bank %0d, expected bank %0d", what, k, bank, previous, expected));
      end
      remaining[bank]--;
    end
  endfunction

  // Eight banks at once. With both outputs stalled, banks 0 to 3 queue verdicts and banks 4 to 7 replays. Once both
  // readies rise, the merge moves one verdict and one replay at every edge, and each arbiter serves its banks in turn.
  task automatic eight_banks_release();
    localparam int EACH = 6;
    logic [11:0] verdicts[$];
    logic [11:0] replays[$];
    logic [5:0]  statuses[BANKS][EACH];
    logic [63:0] results[BANKS][EACH];
    $display("merge: %0d verdicts of banks 0 to 3 and %0d replays of banks 4 to 7 released at once", 4 * EACH, 4 * EACH);
    atomic_unit_on = 0;
    for (int b = 4; b < BANKS; b++)
      for (int k = 0; k < EACH; k++)
        void'(request(10'(8 * (60 + k) + b), 24'h000E00));
    wait_quiet();
    for (int b = 4; b < BANKS; b++)
      for (int k = 0; k < EACH; k++) begin
        statuses[b][k] = 6'($urandom_range(63));
        results[b][k] = random_result();
        send_insert(10'(8 * (60 + k) + b), 24'h000E00, statuses[b][k], results[b][k]);
      end
    wait_quiet();

    // Queue every answer behind the stalled outputs
    verdict_ready_permille = 0;
    replay_ready_permille = 0;
    wait_cycles(2);
    for (int k = 0; k < EACH; k++)
      for (int b = 0; b < BANKS; b++) begin
        if (b < 4)
          verdicts.push_back(request(10'(8 * (60 + k) + b), 24'h000E00));
        else
          replays.push_back(request(10'(8 * (60 + k) + b), 24'h000E00));
      end
    while (request_queue.size() > 0)
      @(negedge clk);
    wait_cycles(60);
    verdict_ready_permille = 1000;
    replay_ready_permille = 1000;
    wait_quiet();
    foreach (verdicts[k])
      expect_answer(verdicts[k], EXECUTE, $sformatf("new atomic %0d of banks 0 to 3 behind the stalled outputs", k));
    for (int k = 0; k < EACH; k++)
      for (int b = 4; b < BANKS; b++)
        expect_replay(replays[4 * k + b - 4], statuses[b][k], results[b][k],
                      $sformatf("bank %0d: duplicate %0d behind the stalled outputs", b, k));
    check_turns(verdicts, "verdict");
    check_turns(replays, "replay");
    verdicts.sort() with (answer_of_context[item].accepted);
    replays.sort() with (answer_of_context[item].accepted);
    if (answer_of_context[verdicts[0]].accepted != answer_of_context[replays[0]].accepted)
      fail($sformatf("the first verdict was taken at cycle %0d and the first replay at %0d after both readies rose together",
                     answer_of_context[verdicts[0]].accepted, answer_of_context[replays[0]].accepted));
    for (int k = 0; k < EACH; k++)
      for (int b = 0; b < 4; b++)
        send_insert(10'(8 * (60 + k) + b), 24'h000E00, 6'(k), 64'(b));
    wait_quiet();
  endtask

  // Answers of several banks at the merge
  task automatic test_merge();
    first_contention_after_reset();
    one_bank_stream();
    eight_banks_release();
  endtask

  // End of the run
  task automatic finish_run();
    if (model.open_requests() > 0)
      fail($sformatf("%0d requests were never answered (oldest: %s)", model.open_requests(), model.oldest_open()));
    $display("arc_tb: %0d requests, %0d inserts, %0d acknowledgments, %0d cycles", requests_accepted, inserts_accepted,
             acks_accepted, cycle);
    if (bench_errors + model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench errors, %0d reference errors", bench_errors, model.errors);
    $finish;
  endtask

  // Test order
  initial begin
    model = new();
    for (int s = 0; s < SOURCES; s++) begin
      ack_rule_valid[s] = 0;
      flow_of_source[s] = -1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #(0.1);
    $display("arc_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hazards": test_hazards();
      "wrap_scrub": test_wrap_scrub();
      "stall": test_stall();
      "ack_rule": test_ack_rule();
      "withheld_insert": test_withheld_insert();
      "retry_full": test_retry_full();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "close": test_close();
      "order": begin
        test_order();
        test_merge();
      end
      "bank_rate": test_bank_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule

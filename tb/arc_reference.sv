// Reference model of the result cache
`timescale 1ns/1ps

package arc_reference;
  import arc_tb_pkg::*;

  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    logic [1:0]  opcode;
    logic [11:0] context_id;
    longint      accepted;
    int          order;
  } lookup_t;

  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    logic [5:0]  status;
    logic [63:0] result;
    longint      accepted;
    longint      issue;
  } insert_t;

  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    longint      accepted;
  } ack_t;

  // A valid way; acked_since is -1 limit the committed watermark covers it
  typedef struct packed {
    logic [23:0] psn;
    logic [5:0]  status;
    logic [63:0] result;
    longint      acked_since;
  } entry_t;

  typedef struct packed {
    logic [9:0]  source;
    logic [23:0] psn;
    longint      created_earliest;
    longint      created_latest;
  } inflight_t;

  typedef struct packed {
    bit          valid;
    logic [23:0] psn;
  } fence_t;

  typedef struct packed {
    int          kind;
    logic [5:0]  status;
    logic [63:0] result;
    fence_t      fence;
    bit          allocation_fail;
    int          insert_prefix;
    int          ack_prefix;
  } outcome_t;

  // What the bench learns about a matched answer
  typedef struct packed {
    bit          found;
    int          bank;
    int          order;
    int          kind;
    logic [1:0]  opcode;
    logic [11:0] context_id;
    longint      accepted;
  } match_t;

  class reference_model;
    int depth = INFLIGHT_DEPTH;
    bit strict = 0;
    int insert_margin = 24;
    int errors = 0;
    int messages_left = 40;

    // Committed state: every later lookup of the bank sees it
    bit          wm_valid[SOURCES];
    logic [23:0] wm[SOURCES];
    fence_t      fences[SOURCES][$];
    entry_t      live[SETS][$];
    logic [23:0] reserved[SETS][$];
    inflight_t   inflight[BANKS][$];

    // Accepted at the ports and not yet committed
    lookup_t pending[BANKS][$];
    insert_t inserts[BANKS][$];
    ack_t    acks[BANKS][$];
    int      next_order[BANKS];

    // Issue slots of the uncontended pipeline: inserts ahead of lookups, one operation a cycle
    longint  insert_issue_last[BANKS];
    longint  insert_issues[BANKS][$];
    longint  lookup_issue_last[BANKS];

    // Counters (allocation fails, dropped inserts and overdue entries as ranges)
    longint hits[BANKS];
    longint misses[BANKS];
    longint fails_low[BANKS];
    longint fails_high[BANKS];
    longint dropped[BANKS];
    longint overdue_low[BANKS];
    longint overdue_high[BANKS];
    int     scrub_interval[BANKS];
    longint scrub_since[BANKS];

    // Statistics of the answers
    longint answer_count[5];

    function new();
      for (int b = 0; b < BANKS; b++) begin
        scrub_interval[b] = SCRUB_DEFAULT;
        scrub_since[b] = 0;
      end
      for (int k = 0; k < 5; k++)
        answer_count[k] = 0;
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (messages_left > 0) begin
        messages_left--;
        $display("ERROR: reference: %s", text);
      end
    endfunction

    // Core reset: the block forgets everything but its configuration
    function void reset(longint now);
      fence_t clear;
      clear = '0;
      for (int s = 0; s < SOURCES; s++) begin
        wm_valid[s] = 0;
        wm[s] = '0;
        fences[s].delete();
        fences[s].push_back(clear);
      end
      for (int set = 0; set < SETS; set++) begin
        live[set].delete();
        reserved[set].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        inflight[b].delete();
        pending[b].delete();
        insert_issues[b].delete();
        insert_issue_last[b] = -1;
        lookup_issue_last[b] = -1;
        inserts[b].delete();
        acks[b].delete();
        next_order[b] = 0;
        hits[b] = 0;
        misses[b] = 0;
        fails_low[b] = 0;
        fails_high[b] = 0;
        dropped[b] = 0;
        overdue_low[b] = 0;
        overdue_high[b] = 0;
        scrub_since[b] = now;
      end
    endfunction

    function void ring_reset(longint now);
      for (int b = 0; b < BANKS; b++)
        set_scrub(b, SCRUB_DEFAULT, now);
    endfunction

    function void set_scrub(int bank, int interval, longint now);
      scrub_interval[bank] = interval;
      scrub_since[bank] = now;
    endfunction

    // Port events
    function int request_accepted(request_word_t word, longint now);
      lookup_t request;
      int bank;
      bank = bank_of(word.source);
      request.source = word.source;
      request.psn = word.psn;
      request.opcode = word.opcode;
      request.context_id = word.context_id;
      request.accepted = now;
      request.order = next_order[bank]++;
      pending[bank].push_back(request);
      return request.order;
    endfunction

    function void insert_accepted(insert_word_t word, longint now);
      insert_t insert;
      insert.source = word.source;
      insert.psn = word.psn;
      insert.status = word.status;
      insert.result = word.result;
      insert.accepted = now;
      insert.issue = now + 3;
      if (insert.issue <= insert_issue_last[bank_of(word.source)])
        insert.issue = insert_issue_last[bank_of(word.source)] + 1;
      insert_issue_last[bank_of(word.source)] = insert.issue;
      insert_issues[bank_of(word.source)].push_back(insert.issue);
      inserts[bank_of(word.source)].push_back(insert);
    endfunction

    function void ack_accepted(ack_word_t word, longint now);
      ack_t ack;
      ack.source = word.source;
      ack.psn = word.psn;
      ack.accepted = now;
      acks[bank_of(word.source)].push_back(ack);
    endfunction

    // Scrub has swept a set since the given time, with an interval of 1 taken as 2
    function bit scrubbed_since(int bank, longint since, longint now);
      longint start;
      longint interval;
      if (scrub_interval[bank] == 0)
        return 0;
      interval = (scrub_interval[bank] == 1) ? 2 : longint'(scrub_interval[bank]);
      start = since > scrub_since[bank] ? since : scrub_since[bank];
      return now >= start + 257 * interval + 64;
    endfunction

    // Apply an acknowledgment to the committed state
    function void apply_ack(ack_t ack, longint now);
      int s;
      s = int'(ack.source);
      wm_valid[s] = 1;
      wm[s] = ack.psn;
      for (int parity = 0; parity < 2; parity++) begin
        int set;
        set = 2 * s + parity;
        for (int k = live[set].size() - 1; k >= 0; k--) begin
          if (at_or_below(live[set][k].psn, ack.psn)) begin
            if (live[set][k].acked_since < 0)
              live[set][k].acked_since = now;
          end
          else if (live[set][k].acked_since >= 0) begin
            // An acknowledged entry that the watermark has left behind by half the space
            if (scrubbed_since(bank_of(ack.source), live[set][k].acked_since, now))
              live[set].delete(k);
            else
              fail($sformatf("source %0d psn %06h: acknowledged entry not yet scrubbed when the watermark moved to %06h (bench must wait)",
                             s, live[set][k].psn, ack.psn));
          end
        end
      end
    endfunction

    // Count an entry's age when it completes or when a counter is read
    function void age_bounds(inflight_t entry, longint end_earliest, longint end_latest, output bit surely, output bit maybe);
      surely = end_earliest - entry.created_latest > OVERDUE_LATEST + 8;
      maybe = end_latest - entry.created_earliest >= OVERDUE_EARLIEST - 8;
    endfunction

    // Apply an insert to the committed state
    function void apply_insert(insert_t insert, longint now);
      int bank;
      int set;
      entry_t entry;
      bank = bank_of(insert.source);
      set = set_of(insert.source, insert.psn);
      foreach (inflight[bank][k]) begin
        if (inflight[bank][k].source == insert.source && inflight[bank][k].psn == insert.psn) begin
          bit surely;
          bit maybe;
          age_bounds(inflight[bank][k], insert.accepted + 3, insert.accepted + 3 + insert_margin, surely, maybe);
          overdue_low[bank] += surely;
          overdue_high[bank] += maybe;
          inflight[bank].delete(k);
          foreach (reserved[set][r]) begin
            if (reserved[set][r] == insert.psn) begin
              reserved[set].delete(r);
              break;
            end
          end
          entry.psn = insert.psn;
          entry.status = insert.status;
          entry.result = insert.result;
          entry.acked_since = (wm_valid[insert.source] && at_or_below(insert.psn, wm[insert.source])) ? now : -1;
          live[set].push_back(entry);
          return;
        end
      end
      dropped[bank]++;
    endfunction

    function void commit_acks(int bank, longint limit, longint now);
      while (acks[bank].size() > 0 && acks[bank][0].accepted <= limit)
        apply_ack(acks[bank].pop_front(), now);
    endfunction

    function void commit_inserts(int bank, longint limit, longint now);
      while (inserts[bank].size() > 0 && inserts[bank][0].accepted <= limit)
        apply_insert(inserts[bank].pop_front(), now);
    endfunction

    // Commit what every lookup still to come must see
    function void settle(longint now);
      for (int b = 0; b < BANKS; b++) begin
        longint insert_limit;
        longint ack_limit;
        insert_limit = now - (strict ? 3 : insert_margin);
        ack_limit = now;
        if (pending[b].size() > 0) begin
          if (pending[b][0].accepted - (strict ? 1 : insert_margin) < insert_limit)
            insert_limit = pending[b][0].accepted - (strict ? 1 : insert_margin);
          if (pending[b][0].accepted + 2 < ack_limit)
            ack_limit = pending[b][0].accepted + 2;
        end
        commit_acks(b, ack_limit, now);
        commit_inserts(b, insert_limit, now);
      end
    endfunction

    // Treat a fence at or below the watermark as clear
    function void prune_fences(int s);
      fence_t kept[$];
      foreach (fences[s][h]) begin
        fence_t f;
        bit seen;
        f = fences[s][h];
        if (f.valid && wm_valid[s] && at_or_below(f.psn, wm[s]))
          f = '0;
        seen = 0;
        foreach (kept[k])
          if (kept[k] == f)
            seen = 1;
        if (!seen)
          kept.push_back(f);
      end
      fences[s] = kept;
    endfunction

    // Verdict of one lookup in one ordering of the racing events
    function outcome_t decide(lookup_t request, bit wm_v, logic [23:0] wm_psn, entry_t world_live[$], int world_reserved,
                              int world_count, bit in_flight, bit source_busy, fence_t fence);
      outcome_t outcome;
      fence_t cleared;
      fence_t kept;
      bit fence_on;
      int live_count;
      int free_ways;
      cleared = '0;
      outcome = '0;
      fence_on = fence.valid && !(wm_v && at_or_below(fence.psn, wm_psn));
      kept = fence_on ? fence : cleared;
      outcome.fence = kept;

      // Close of a source
      if (request.opcode == OP_CLOSE) begin
        if (source_busy)
          outcome.kind = RETRY;
        else begin
          outcome.kind = EXECUTE;
          outcome.fence = cleared;
        end
        return outcome;
      end

      // Duplicate of an executing atomic
      if (in_flight) begin
        outcome.kind = IN_PROGRESS;
        return outcome;
      end

      // Stored result
      foreach (world_live[k]) begin
        if (world_live[k].psn == request.psn && !(wm_v && at_or_below(world_live[k].psn, wm_psn))) begin
          outcome.kind = REPLAY;
          outcome.status = world_live[k].status;
          outcome.result = world_live[k].result;
          return outcome;
        end
      end

      // Acknowledged already
      if (wm_v && at_or_below(request.psn, wm_psn)) begin
        outcome.kind = STALE;
        return outcome;
      end

      // Behind a refused PSN of the same source
      if (fence_on && after(request.psn, fence.psn)) begin
        outcome.kind = RETRY;
        return outcome;
      end

      // Allocation
      live_count = 0;
      foreach (world_live[k])
        if (!(wm_v && at_or_below(world_live[k].psn, wm_psn)))
          live_count++;
      free_ways = WAYS - live_count - world_reserved;
      if (free_ways < 0)
        fail($sformatf("source %0d set holds %0d entries", request.source, live_count + world_reserved));
      if (free_ways > 0 && world_count < depth) begin
        outcome.kind = EXECUTE;
        if (fence_on && fence.psn == request.psn)
          outcome.fence = cleared;
        return outcome;
      end
      outcome.kind = RETRY;
      outcome.allocation_fail = 1;
      if (!fence_on || after(fence.psn, request.psn)) begin
        outcome.fence.valid = 1;
        outcome.fence.psn = request.psn;
      end
      return outcome;
    endfunction

    // Issue edge of a lookup in the uncontended pipeline
    function longint issue_slot(lookup_t request);
      int bank;
      longint issue;
      bit taken;
      bank = bank_of(request.source);
      issue = request.accepted + 3;
      if (issue <= lookup_issue_last[bank])
        issue = lookup_issue_last[bank] + 1;
      do begin
        taken = 0;
        foreach (insert_issues[bank][k])
          if (insert_issues[bank][k] == issue)
            taken = 1;
        if (taken)
          issue++;
      end while (taken);
      return issue;
    endfunction

    // Every verdict the specification allows for a lookup, over the orderings still open
    function void evaluate(lookup_t request, longint now, ref outcome_t outcomes[$], ref int window_inserts);
      int bank;
      int s;
      int set;
      ack_t window_acks[$];
      bank = bank_of(request.source);
      s = int'(request.source);
      set = set_of(request.source, request.psn);
      outcomes.delete();

      // Commit what the lookup surely sees
      if (strict) begin
        longint issue;
        issue = issue_slot(request);
        commit_acks(bank, issue - 1, now);
        while (inserts[bank].size() > 0 && inserts[bank][0].issue < issue)
          apply_insert(inserts[bank].pop_front(), now);
      end
      else begin
        commit_acks(bank, request.accepted + 2, now);
        commit_inserts(bank, request.accepted - insert_margin, now);
      end
      prune_fences(s);

      // Collect the racing events
      window_inserts = 0;
      if (!strict) begin
        foreach (acks[bank][k])
          if (acks[bank][k].source == request.source && acks[bank][k].accepted <= now)
            window_acks.push_back(acks[bank][k]);
        foreach (inserts[bank][k])
          if (inserts[bank][k].accepted <= now)
            window_inserts++;
      end

      for (int j = 0; j <= window_acks.size(); j++) begin
        bit wm_v;
        logic [23:0] wm_psn;
        entry_t world_live[$];
        int world_reserved;
        int world_count;
        bit done[$];
        wm_v = wm_valid[s];
        wm_psn = wm[s];
        if (j > 0) begin
          wm_v = 1;
          wm_psn = window_acks[j - 1].psn;
        end
        world_live = live[set];
        world_reserved = reserved[set].size();
        world_count = inflight[bank].size();
        foreach (inflight[bank][k])
          done.push_back(0);
        for (int i = 0; i <= window_inserts; i++) begin
          bit in_flight;
          bit source_busy;
          if (i > 0) begin
            insert_t insert;
            insert = inserts[bank][i - 1];
            foreach (inflight[bank][k]) begin
              if (!done[k] && inflight[bank][k].source == insert.source && inflight[bank][k].psn == insert.psn) begin
                done[k] = 1;
                world_count--;
                if (set_of(insert.source, insert.psn) == set) begin
                  entry_t entry;
                  entry.psn = insert.psn;
                  entry.status = insert.status;
                  entry.result = insert.result;
                  entry.acked_since = -1;
                  world_reserved--;
                  world_live.push_back(entry);
                end
                break;
              end
            end
          end
          in_flight = 0;
          source_busy = 0;
          foreach (inflight[bank][k]) begin
            if (!done[k] && inflight[bank][k].source == request.source) begin
              source_busy = 1;
              if (inflight[bank][k].psn == request.psn)
                in_flight = 1;
            end
          end
          foreach (fences[s][h]) begin
            outcome_t outcome;
            outcome = decide(request, wm_v, wm_psn, world_live, world_reserved, world_count, in_flight, source_busy, fences[s][h]);
            outcome.insert_prefix = i;
            outcome.ack_prefix = j;
            outcomes.push_back(outcome);
          end
        end
      end
    endfunction

    function string legal_text(outcome_t outcomes[$]);
      string text;
      bit listed[5];
      text = "";
      foreach (outcomes[k]) begin
        if (!listed[outcomes[k].kind]) begin
          listed[outcomes[k].kind] = 1;
          text = {text, (text == "") ? "" : " or ", kind_name(outcomes[k].kind)};
        end
      end
      return text;
    endfunction

    // Whether an answer fits the oldest open lookup of its bank
    function bit fits_head(bit is_replay, logic [103:0] data, longint now);
      int bank;
      lookup_t head;
      outcome_t outcomes[$];
      int window_inserts;
      bank = bank_of(data[9:0]);
      if (pending[bank].size() == 0)
        return 0;
      head = pending[bank][0];
      if (head.source != data[9:0] || head.psn != data[33:10])
        return 0;
      if (!is_replay && head.context_id != data[47:36])
        return 0;
      evaluate(head, now, outcomes, window_inserts);
      foreach (outcomes[k])
        if (observed_fits(outcomes[k], is_replay, data))
          return 1;
      return 0;
    endfunction

    function bit observed_fits(outcome_t outcome, bit is_replay, logic [103:0] data);
      if (is_replay)
        return outcome.kind == REPLAY && outcome.status == data[39:34] && outcome.result == data[103:40];
      return outcome.kind == int'(data[35:34]);
    endfunction

    // An answer appeared at the verdict or replay port
    function match_t answer(bit is_replay, logic [103:0] data, longint now);
      match_t found;
      int bank;
      int index;
      lookup_t request;
      outcome_t outcomes[$];
      outcome_t consistent[$];
      int window_inserts;
      int observed_kind;
      int insert_prefix;
      int ack_prefix;
      int s;
      int set;
      string what;
      found = '0;
      bank = bank_of(data[9:0]);
      observed_kind = is_replay ? REPLAY : int'(data[35:34]);
      what = $sformatf("%s source %0d psn %06h%s", kind_name(observed_kind), data[9:0], data[33:10],
                       is_replay ? $sformatf(" status %02h result %016h", data[39:34], data[103:40]) : $sformatf(" context %03h", data[47:36]));

      // Match the oldest open lookup of the bank
      index = -1;
      foreach (pending[bank][k]) begin
        if (pending[bank][k].source == data[9:0] && pending[bank][k].psn == data[33:10] &&
            (is_replay || pending[bank][k].context_id == data[47:36])) begin
          index = k;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("cycle %0d: %s answers no open request", now, what));
        return found;
      end
      if (index > 0)
        fail($sformatf("cycle %0d: %s overtakes %0d earlier requests of bank %0d (oldest: source %0d psn %06h accepted at %0d)",
                       now, what, index, bank, pending[bank][0].source, pending[bank][0].psn, pending[bank][0].accepted));
      request = pending[bank][index];
      pending[bank].delete(index);
      found.found = 1;
      found.bank = bank;
      found.order = request.order;
      found.kind = observed_kind;
      found.opcode = request.opcode;
      found.context_id = request.context_id;
      found.accepted = request.accepted;
      answer_count[observed_kind]++;
      s = int'(request.source);
      set = set_of(request.source, request.psn);

      // Check against the legal verdicts
      evaluate(request, now, outcomes, window_inserts);
      foreach (outcomes[k])
        if (observed_fits(outcomes[k], is_replay, data))
          consistent.push_back(outcomes[k]);
      if (consistent.size() == 0) begin
        outcome_t assumed;
        string expected;
        expected = legal_text(outcomes);
        if (is_replay)
          foreach (outcomes[k])
            if (outcomes[k].kind == REPLAY)
              expected = $sformatf("%s (REPLAY status %02h result %016h)", expected, outcomes[k].status, outcomes[k].result);
        fail($sformatf("cycle %0d: %s (accepted at %0d, opcode %0d) is not legal; expected %s", now, what, request.accepted,
                       request.opcode, expected));
        assumed = outcomes[0];
        assumed.kind = observed_kind;
        assumed.allocation_fail = (observed_kind == RETRY);
        consistent.push_back(assumed);
      end

      // Commit the racing events that this answer proves seen
      insert_prefix = consistent[0].insert_prefix;
      ack_prefix = consistent[0].ack_prefix;
      foreach (consistent[k]) begin
        if (consistent[k].insert_prefix < insert_prefix)
          insert_prefix = consistent[k].insert_prefix;
        if (consistent[k].ack_prefix < ack_prefix)
          ack_prefix = consistent[k].ack_prefix;
      end
      repeat (insert_prefix)
        apply_insert(inserts[bank].pop_front(), now);
      for (int k = 0; k < acks[bank].size() && ack_prefix > 0; ) begin
        if (acks[bank][k].source == request.source) begin
          apply_ack(acks[bank][k], now);
          acks[bank].delete(k);
          ack_prefix--;
        end
        else
          k++;
      end

      // Keep the issue schedule of the uncontended pipeline
      lookup_issue_last[bank] = issue_slot(request);
      while (insert_issues[bank].size() > 0 && insert_issues[bank][0] < lookup_issue_last[bank] - 64)
        void'(insert_issues[bank].pop_front());

      // Apply the lookup's own effect
      case (observed_kind)
        EXECUTE: begin
          if (request.opcode == OP_CLOSE) begin
            foreach (acks[bank][k])
              if (acks[bank][k].source == request.source)
                fail($sformatf("cycle %0d: bench sent an acknowledgment of source %0d while its close was in flight", now, s));
            live[2 * s].delete();
            live[2 * s + 1].delete();
            wm_valid[s] = 0;
          end
          else begin
            inflight_t entry;
            entry.source = request.source;
            entry.psn = request.psn;
            entry.created_earliest = request.accepted + 5;
            entry.created_latest = now - 4;
            inflight[bank].push_back(entry);
            reserved[set].push_back(request.psn);
            misses[bank]++;
          end
        end
        REPLAY:
          hits[bank]++;
        RETRY: begin
          bit all;
          bit any;
          all = 1;
          any = 0;
          foreach (consistent[k]) begin
            all &= consistent[k].allocation_fail;
            any |= consistent[k].allocation_fail;
          end
          fails_low[bank] += all;
          fails_high[bank] += any;
        end
        default: ;
      endcase
      fences[s].delete();
      foreach (consistent[k]) begin
        bit seen;
        seen = 0;
        foreach (fences[s][h])
          if (fences[s][h] == consistent[k].fence)
            seen = 1;
        if (!seen)
          fences[s].push_back(consistent[k].fence);
      end

      // Way selection clears every way that it finds acknowledged
      if (request.opcode != OP_CLOSE)
        for (int k = live[set].size() - 1; k >= 0; k--)
          if (wm_valid[s] && at_or_below(live[set][k].psn, wm[s]))
            live[set].delete(k);
      return found;
    endfunction

    function int open_requests();
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++)
        count += pending[b].size();
      return count;
    endfunction

    function int open_requests_of(int bank);
      return pending[bank].size();
    endfunction

    function string oldest_open();
      for (int b = 0; b < BANKS; b++)
        if (pending[b].size() > 0)
          return $sformatf("bank %0d source %0d psn %06h accepted at %0d", b, pending[b][0].source, pending[b][0].psn,
                           pending[b][0].accepted);
      return "none";
    endfunction

    // Bounds of a bank counter between two instants
    function void counter_bounds(int bank, int address, longint now, output longint low, output longint high);
      int open;
      open = pending[bank].size();
      case (address)
        BANK_HITS: begin
          low = hits[bank];
          high = hits[bank] + open;
        end
        BANK_MISSES: begin
          low = misses[bank];
          high = misses[bank] + open;
        end
        BANK_ALLOCATION_FAILS: begin
          low = fails_low[bank];
          high = fails_high[bank] + open;
        end
        BANK_DROPPED_INSERTS: begin
          low = dropped[bank];
          high = dropped[bank] + inserts[bank].size();
        end
        BANK_OVERDUE: begin
          low = overdue_low[bank];
          high = overdue_high[bank];
          foreach (inflight[bank][k]) begin
            bit surely;
            bit maybe;
            age_bounds(inflight[bank][k], now, now, surely, maybe);
            low += surely;
            high += maybe;
          end
        end
        default: begin
          low = 0;
          high = 0;
        end
      endcase
    endfunction

  endclass

endpackage

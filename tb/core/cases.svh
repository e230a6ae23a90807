  // SHARED STEPS
  localparam int STREAM_FRAMES = 12;     // per lane
  localparam int SWEEP = 16;             // write offsets per variant, four packet periods or more

  // A negedge wait that ends in the given cycle, so the next request lands in the cycle after it.
  task automatic wait_until(longint target);
    while (cyc < target) @(negedge clk);
  endtask

  function automatic longint retire_cycle_of(int number, logic [47:0] dst);
    foreach (retires[i])
      if (int'(retires[i].dec.tuple.ip_src) == number && retires[i].dec.tuple.eth_dst == dst) return retires[i].cycle;
    return -1;
  endfunction

  function automatic longint arrival_cycle_of(int number, logic [47:0] dst);
    foreach (arrivals[i])
      if (int'(arrivals[i].tuple.ip_src) == number && arrivals[i].tuple.eth_dst == dst) return arrivals[i].cycle;
    return -1;
  endfunction

  task automatic read_counter(int table_id, int index, output counter_value_t value);
    counter_op(table_id, index, 1'b0, 1'b0, value);
  endtask

  // Polls COMMIT_STATUS until busy falls. Returns the polls as request cycle, answer cycle and busy.
  longint poll_request[$], poll_answer[$];
  bit     poll_busy[$];
  logic [3:0] poll_error[$];

  task automatic poll_until_idle(int limit = 4000);
    logic busy;
    logic [3:0] error;
    int accepted;
    poll_request = {};
    poll_answer = {};
    poll_busy = {};
    poll_error = {};
    do begin
      commit_status(busy, error, accepted);
      poll_request.push_back(last_req_cycle);
      poll_answer.push_back(last_ack_cycle);
      poll_busy.push_back(busy);
      poll_error.push_back(error);
    end while (busy && poll_request.size() < limit);
    expect_true(!busy, "COMMIT_STATUS.busy never fell");
  endtask

  // CASE 1: VALID SLOT OVERWRITTEN WITH ANOTHER KEY, AND DELETE THEN WRITE
  int boundary_old[int], boundary_miss[int];
  bit check_drain_cycle = 1'b0;
  logic [47:0] colliding_cache[int];
  longint drain_lengths[$];
  int drain_decided = 0;

  task automatic replace_trial(int cand, bit delete_first, int offset);
    logic [KEY_W-1:0] key_a, key_b;
    logic [47:0] src_b;
    int slot;
    longint ack, ack_delete, ack_write, write_cycle, clear_cycle;
    bit refused;
    longint search_of[int];
    bit paired;
    counter_value_t old_before, new_before, old_after, new_after;
    int old_count = 0, new_count = 0, post_hits = 0;

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    set_profile(3, output_to(3));
    key_a = flow_key(DST_A, SRC_A);
    slot = candidate(key_a, cand);
    if (!colliding_cache.exists(slot)) colliding_cache[slot] = colliding_source(DST_B, SRC_A, slot);
    src_b = colliding_cache[slot];
    expect_true(src_b != '0, "no colliding key found");
    key_b = flow_key(DST_B, src_b);
    exact_write(0, slot, key_a, instruction(1, 11), ack, refused);
    expect_true(!refused, "old entry refused");
    read_counter(0, 11, old_before);
    read_counter(0, 13, new_before);

    // Stage the new entry first, so that only COMMIT writes meet the stream.
    write_wide(REG_STAGE_KEY0, key_b);
    stage_instruction(instruction(3, 13));
    clear_records();
    wait_cycles(2);
    stream(DST_A, SRC_A, STREAM_FRAMES, 0);
    wait_cycles(40 + offset);
    if (delete_first) begin
      commit(COMMIT_EXACT_DELETE, 0, slot, ack_delete, refused);
      write_parity_seen[since_reset(last_req_cycle) % 2]++;
      expect_true(!refused, "delete refused");
      commit(COMMIT_EXACT_WRITE, 0, slot, ack_write, refused);
      expect_true(!refused, "write after delete refused");
      clear_cycle = ack_delete;
    end else begin
      commit(COMMIT_EXACT_WRITE, 0, slot, ack_write, refused);
      write_parity_seen[since_reset(last_req_cycle) % 2]++;
      expect_true(!refused, "overwrite refused");
      clear_cycle = ack_write;

      // A commit while the drain runs must be refused as busy.
      reg_write32(REG_COMMIT, commit_word(COMMIT_PROFILE, 0, 5));
      begin
        longint busy_req = last_req_cycle, busy_ack = last_ack_cycle;
        bit busy_refused = last_error;
        poll_until_idle();
        write_cycle = -1;
        foreach (key_writes[i])
          if (key_writes[i].table_id == 0 && key_writes[i].cycle > ack_write && write_cycle < 0)
            write_cycle = key_writes[i].cycle;
        expect_true(write_cycle > 0, "new key never written");
        if (write_cycle > 0 && busy_ack < write_cycle) begin
          expect_true(busy_refused, "commit during the drain not refused");
          expect_true(poll_error[0] == COMMIT_ERR_BUSY,
                      $sformatf("commit during the drain gave error %0d", poll_error[0]));
        end
        foreach (poll_request[i]) begin
          if (poll_answer[i] < write_cycle)
            expect_true(poll_busy[i], $sformatf("busy low at %0d before the new key was written at %0d",
                                                poll_answer[i], write_cycle));
          if (poll_request[i] > write_cycle)
            expect_true(!poll_busy[i], $sformatf("busy high at %0d after the write at %0d",
                                                 poll_request[i], write_cycle));
        end
      end
    end
    wait_quiet();

    // Drain timing: the write lands two cycles after the decision of the last context that arrived before the
    // clear has been taken, and two cycles after the clear at the earliest.
    if (!delete_first && write_cycle > 0) begin
      longint last_retire = clear_cycle;
      foreach (arrivals[i])
        if (arrivals[i].cycle < clear_cycle) begin
          longint r = retire_cycle_of(int'(arrivals[i].tuple.ip_src), arrivals[i].tuple.eth_dst);
          if (r > last_retire) last_retire = r;
        end
      begin
        string text = "";
        for (int cut = -4; cut <= 1; cut++) begin
          longint latest = -1;
          foreach (arrivals[i])
            if (arrivals[i].cycle <= clear_cycle + cut) begin
              longint r = retire_cycle_of(int'(arrivals[i].tuple.ip_src), arrivals[i].tuple.eth_dst);
              if (r > latest) latest = r;
            end
          text = {text, $sformatf(" %0d:%0d", cut, write_cycle - latest)};
        end
        if (debug) $display("drain: write minus last retire, by arrival cut-off:%0s", text);
      end
      if (check_drain_cycle) expect_true(write_cycle == last_retire + 2,
                  $sformatf("new key written at +%0d, last context of the drain retired at +%0d",
                            write_cycle - clear_cycle, last_retire - clear_cycle));
      if (last_retire > clear_cycle) drain_decided++;
      expect_true(write_cycle - clear_cycle < 200, $sformatf("drain took %0d cycles", write_cycle - clear_cycle));
      drain_lengths.push_back(write_cycle - clear_cycle);
    end else if (delete_first) begin
      bit seen = 1'b0;
      foreach (key_writes[i]) if (key_writes[i].cycle == ack_write) seen = 1'b1;
      expect_true(seen, "write into the freed slot did not land in its reg_ack cycle");
    end

    // Per-packet outcomes of the old key
    pair_lookups(key_a, DST_A, SRC_A, search_of, paired);
    foreach (retires[i]) begin
      decision_t dec = retires[i].dec;
      if (is_flow(dec.tuple, DST_A, SRC_A)) begin
        int number = int'(dec.tuple.ip_src);
        outcome_e outcome = exact_outcome(dec, 1, 3);
        expect_true(outcome != OUT_NEW, $sformatf("packet %0d of the old key took the new key's instruction", number));
        expect_true(outcome != OUT_OTHER, $sformatf("packet %0d: verdict %0d port %0d", number, dec.verdict,
                                                    dec.actions.out_port));
        if (outcome == OUT_OLD) old_count++;
        if (paired && search_of.exists(number)) begin
          // Candidates 0 and 2 are read at T, 1 and 3 at T+1, and a read sees the clear of its own cycle.
          longint read_cycle = search_of[number] + ((cand == 1 || cand == 3) ? 1 : 0);
          int d = int'(read_cycle - clear_cycle);
          window_seen[int'(search_of[number] - clear_cycle)]++;
          if (read_cycle < clear_cycle)
            expect_true(outcome == OUT_OLD, $sformatf("packet %0d read the slot at %0d before the clear, outcome %0d",
                                                      number, d, outcome));
          else
            expect_true(outcome == OUT_MISS, $sformatf("packet %0d read the slot at +%0d, outcome %0d",
                                                       number, d, outcome));
          if (d >= -2 && d <= 1) begin
            if (outcome == OUT_OLD) boundary_old[d]++;
            else boundary_miss[d]++;
          end
        end
      end
    end

    // New key works, old key is gone
    clear_records();
    offer(0, make_frame(DST_B, src_b, 8'd17, 32'd1000, 32'h0A00_0001));
    offer(1, make_frame(DST_B, src_b, 8'd17, 32'd1001, 32'h0A00_0001));
    offer(2, make_frame(DST_A, SRC_A, 8'd17, 32'd2000, 32'h0A00_0001));
    wait_quiet();
    foreach (retires[i]) begin
      outcome_e outcome = exact_outcome(retires[i].dec, 1, 3);
      if (retires[i].dec.tuple.eth_dst == DST_B) begin
        expect_true(outcome == OUT_NEW, $sformatf("new key after the commit: outcome %0d", outcome));
        post_hits++;
      end else begin
        expect_true(outcome == OUT_MISS, $sformatf("old key after the commit: outcome %0d", outcome));
      end
    end
    expect_true(post_hits == 2, "new-key packets lost");

    // Counts stay with each entry's own counter index
    read_counter(0, 11, old_after);
    read_counter(0, 13, new_after);
    expect_true(old_after.packets - old_before.packets == 40'(old_count),
                $sformatf("old counter moved by %0d for %0d old-instruction packets",
                          old_after.packets - old_before.packets, old_count));
    expect_true(new_after.packets - new_before.packets == 40'(post_hits),
                $sformatf("new counter moved by %0d for %0d hits", new_after.packets - new_before.packets, post_hits));
  endtask

  task automatic case_replace();
    string text;
    for (int cand = 0; cand < 4; cand++) begin
      window_seen.delete();
      write_parity_seen = '{0, 0};
      for (int offset = 0; offset < SWEEP; offset++) replace_trial(cand, 1'b0, offset);
      report_window($sformatf("overwrite, slot is candidate %0d (search minus reg_ack)", cand), -10, 6, -6);
    end
    for (int cand = 0; cand < 4; cand += 3) begin
      window_seen.delete();
      write_parity_seen = '{0, 0};
      for (int offset = 0; offset < SWEEP; offset++) replace_trial(cand, 1'b1, offset);
      report_window($sformatf("delete then write, slot is candidate %0d (search minus delete reg_ack)", cand), -10, 6,
                    -6);
    end
    begin
      longint low = 1000000, high = 0;
      foreach (drain_lengths[i]) begin
        if (drain_lengths[i] < low) low = drain_lengths[i];
        if (drain_lengths[i] > high) high = drain_lengths[i];
      end
      $display("drain from clear to new key: %0d to %0d cycles over %0d overwrites", low, high, drain_lengths.size());
    end
    text = "";
    for (int d = -2; d <= 1; d++)
      text = {text, $sformatf(" %0d: old %0d miss %0d,", d, boundary_old.exists(d) ? boundary_old[d] : 0,
                              boundary_miss.exists(d) ? boundary_miss[d] : 0)};
    $display("slot read against the clear (read cycle minus reg_ack):%0s", text);
  endtask

  // The documented cycle of the new key's write, on its own so that the outcome checks above report apart from it.
  task automatic case_drain_cycle();
    check_drain_cycle = 1'b1;
    for (int offset = 0; offset < SWEEP; offset++) replace_trial(0, 1'b0, offset);
    $display("drain: %0d of %0d new-key writes set by a decision after the clear", drain_decided, SWEEP);
    expect_true(drain_decided > 0, "no drain waited for a decision");
  endtask

  // CASE 2: INSTRUCTION-ONLY REPLACEMENT
  task automatic in_place_trial(int cand, int offset);
    logic [KEY_W-1:0] key_a;
    int slot;
    longint ack;
    bit refused, paired, new_seen;
    longint search_of[int];
    counter_value_t old_before, new_before, old_after, new_after;
    int old_count = 0, new_count = 0;

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    set_profile(2, output_to(2));
    key_a = flow_key(DST_A, SRC_A);
    slot = candidate(key_a, cand);
    exact_write(0, slot, key_a, instruction(1, 11), ack, refused);
    expect_true(!refused, "entry refused");
    read_counter(0, 11, old_before);
    read_counter(0, 12, new_before);
    stage_instruction(instruction(2, 12));
    clear_records();
    wait_cycles(2);
    stream(DST_A, SRC_A, STREAM_FRAMES, 0);
    wait_cycles(40 + offset);
    commit(COMMIT_EXACT_WRITE, 0, slot, ack, refused);
    write_parity_seen[since_reset(last_req_cycle) % 2]++;
    expect_true(!refused, "instruction replacement refused");
    wait_quiet();

    pair_lookups(key_a, DST_A, SRC_A, search_of, paired);
    new_seen = 1'b0;
    foreach (arrivals[a]) begin
      int number = int'(arrivals[a].tuple.ip_src);
      foreach (retires[i])
        if (int'(retires[i].dec.tuple.ip_src) == number) begin
          outcome_e outcome = exact_outcome(retires[i].dec, 1, 2);
          expect_true(outcome == OUT_OLD || outcome == OUT_NEW,
                      $sformatf("packet %0d of the live flow: outcome %0d", number, outcome));
          if (outcome == OUT_OLD) begin
            old_count++;
            expect_true(!new_seen, $sformatf("packet %0d took the old instruction after a newer one", number));
          end
          if (outcome == OUT_NEW) begin
            new_count++;
            new_seen = 1'b1;
          end
          if (paired && search_of.exists(number)) begin
            int d = int'(search_of[number] + 7 - ack);
            window_seen[int'(search_of[number] - ack)]++;
            expect_true((d >= 0) == (outcome == OUT_NEW),
                        $sformatf("packet %0d read its instruction at %0d from reg_ack, outcome %0d", number, d,
                                  outcome));
          end
        end
    end
    read_counter(0, 11, old_after);
    read_counter(0, 12, new_after);
    expect_true(old_after.packets - old_before.packets == 40'(old_count), "old counter index miscounted");
    expect_true(new_after.packets - new_before.packets == 40'(new_count), "new counter index miscounted");
  endtask

  task automatic case_in_place();
    for (int cand = 0; cand < 4; cand += 3) begin
      window_seen.delete();
      write_parity_seen = '{0, 0};
      for (int offset = 0; offset < SWEEP; offset++) in_place_trial(cand, offset);
      report_window($sformatf("instruction replacement, slot is candidate %0d (search minus reg_ack)", cand), -12, 0, -6);
    end
  endtask

  // CASE 3: WILDCARD RULE REPLACED UNDER TRAFFIC, AND THE RULE INTERVAL
  localparam int RULE = 5;
  int seq_bit;                           // ip_src position in a profile-1 key

  function automatic logic [KEY_W-1:0] proto_key(logic [7:0] proto, l4_kind_e kind);
    tuple_t t = '0;
    t.ip_proto = proto;
    t.l4_kind = kind;
    return key_select(2'd1, t);
  endfunction

  function automatic void find_seq_bit();
    tuple_t t = '0;
    logic [KEY_W-1:0] key;
    t.ip_src = 32'hFFFF_FFFF;
    key = key_select(2'd1, t);
    seq_bit = 0;
    while (!key[seq_bit]) seq_bit++;
  endfunction

  task automatic mixed_stream(int count);
    for (int n = 0; n < count; n++)
      for (int l = 0; l < FLOW_LANES; l++)
        offer(l, make_frame(DST_A, SRC_A, ((n + l) % 2) ? 8'd6 : 8'd17, 32'(n * FLOW_LANES + l), 32'h0A00_0001));
  endtask

  task automatic rule_setup(output longint first_req);
    longint ack;
    bit refused;
    core_reset();
    set_table(0, 1, '1);
    set_profile(1, output_to(1));
    set_profile(4, output_to(4));
    rule_stage(0, proto_key(8'd6, L4_TCP), proto_key(8'hFF, L4_ICMP), instruction(1, 0));
    commit(COMMIT_RULE_WRITE, 0, RULE, ack, refused);
    first_req = last_req_cycle;
    expect_true(!refused, "first rule refused");
    rule_stage(0, proto_key(8'd17, L4_UDP), proto_key(8'hFF, L4_ICMP), instruction(4, 0));
  endtask

  task automatic rule_trial(int offset);
    longint first_req, ack;
    bit refused;
    longint search_of[int];
    int hit_numbers[$];
    longint hit_cycles[$];
    update_t rule_updates[$];

    rule_setup(first_req);
    wait_until(first_req + RULE_WRITE_INTERVAL + 20);
    clear_records();
    mixed_stream(STREAM_FRAMES);
    wait_cycles(40 + offset);
    commit(COMMIT_RULE_WRITE, 0, RULE, ack, refused);
    write_parity_seen[since_reset(last_req_cycle) % 2]++;
    expect_true(!refused, "replacement rule refused");
    expect_true(ack == last_req_cycle + 2, $sformatf("rule write answered %0d cycles after COMMIT", ack - last_req_cycle));
    wait_quiet();

    foreach (searches[i]) search_of[int'(searches[i].key[seq_bit +: 32])] = searches[i].cycle;
    foreach (retires[i]) begin
      decision_t dec = retires[i].dec;
      int number = int'(dec.tuple.ip_src);
      bit tcp = dec.tuple.ip_proto == 8'd6;
      bit host = dec.verdict == VERDICT_FORWARD && dec.actions.output_valid && dec.actions.out_port == PORT_HOST;
      bit port1 = dec.verdict == VERDICT_FORWARD && dec.actions.output_valid && dec.actions.out_port == 3'd1;
      if (tcp) expect_true(!host, $sformatf("TCP packet %0d sent to the host", number));
      if (!search_of.exists(number)) begin
        fail($sformatf("no search for packet %0d", number));
        continue;
      end
      begin
        longint t = search_of[number];
        int d = int'(t - ack);
        window_seen[d]++;
        if (tcp && t <= ack) expect_true(port1, $sformatf("TCP packet %0d searched at %0d: verdict %0d port %0d",
                                                          number, d, dec.verdict, dec.actions.out_port));
        if (tcp && t > ack) expect_true(dec.verdict == VERDICT_MISS, $sformatf("TCP packet %0d searched at +%0d not a miss",
                                                                               number, d));
        if (!tcp && t <= ack) expect_true(dec.verdict == VERDICT_MISS, $sformatf("UDP packet %0d searched at %0d hit", number, d));
        if (!tcp && t > ack) expect_true(host, $sformatf("UDP packet %0d searched at +%0d: verdict %0d port %0d",
                                                         number, d, dec.verdict, dec.actions.out_port));
        if (port1 || host) begin
          hit_numbers.push_back(number);
          hit_cycles.push_back(t);
        end
      end
    end

    // Rule counter updates follow the hits in lookup order. Old-rule updates are handed off by reg_ack + 13.
    foreach (updates[i]) if (updates[i].count.is_rule && updates[i].count.index == RULE) rule_updates.push_back(updates[i]);
    expect_true(rule_updates.size() == hit_numbers.size(),
                $sformatf("%0d rule updates for %0d hits", rule_updates.size(), hit_numbers.size()));
    if (rule_updates.size() == hit_numbers.size()) begin
      int order[$];
      for (int i = 0; i < hit_cycles.size(); i++) order.push_back(i);
      order.sort() with (hit_cycles[item]);
      foreach (order[k]) begin
        longint offered = rule_updates[k].cycle;
        longint handed = since_reset(offered) % 2 == 0 ? offered : offered + 1;
        expect_true(offered == hit_cycles[order[k]] + 12,
                    $sformatf("rule update offered %0d cycles after its search", offered - hit_cycles[order[k]]));
        if (hit_cycles[order[k]] <= ack)
          expect_true(handed <= ack + 13, $sformatf("old-rule update handed off at reg_ack + %0d", handed - ack));
      end
    end
    foreach (host_frames[i])
      if (host_frames[i].size() > 27)
        expect_true(host_frames[i][27] != 8'd6, "packet-in frame carries a TCP packet");
  endtask

  // Two rule writes with the given gap between their COMMIT writes
  task automatic interval_trial(int gap, int shift);
    longint first_req, ack;
    bit refused;
    logic busy;
    logic [3:0] error;
    int accepted_before, accepted_after;
    rule_setup(first_req);
    commit_status(busy, error, accepted_before);
    wait_cycles(shift);
    wait_until(first_req + gap - 1);
    commit(COMMIT_RULE_WRITE, 0, RULE, ack, refused);
    expect_true(last_req_cycle == first_req + gap, $sformatf("second write placed at gap %0d", last_req_cycle - first_req));
    write_parity_seen[since_reset(last_req_cycle) % 2]++;
    commit_status(busy, error, accepted_after);
    clear_records();
    offer(0, make_frame(DST_A, SRC_A, 8'd6, 32'd7000, 32'h0A00_0001));
    offer(1, make_frame(DST_A, SRC_A, 8'd17, 32'd7001, 32'h0A00_0001));
    wait_quiet();
    if (gap < RULE_WRITE_INTERVAL) begin
      expect_true(refused, $sformatf("rule write %0d cycles after the last not refused", gap));
      expect_true(error == COMMIT_ERR_BUSY, $sformatf("early rule write gave error %0d", error));
      expect_true(accepted_after == accepted_before, "early rule write counted as accepted");
    end else begin
      expect_true(!refused, $sformatf("rule write %0d cycles after the last refused (error %0d)", gap, error));
      expect_true(accepted_after == accepted_before + 1, "rule write at the interval not counted");
    end
    foreach (retires[i]) begin
      decision_t dec = retires[i].dec;
      bit tcp = dec.tuple.ip_proto == 8'd6;
      bit old_rule = gap < RULE_WRITE_INTERVAL;
      if (tcp) expect_true(old_rule ? dec.verdict == VERDICT_FORWARD && dec.actions.out_port == 3'd1
                                    : dec.verdict == VERDICT_MISS, $sformatf("TCP after gap %0d: verdict %0d", gap, dec.verdict));
      else expect_true(old_rule ? dec.verdict == VERDICT_MISS
                                : dec.verdict == VERDICT_FORWARD && dec.actions.out_port == PORT_HOST,
                       $sformatf("UDP after gap %0d: verdict %0d", gap, dec.verdict));
    end
  endtask

  task automatic case_rule();
    find_seq_bit();
    window_seen.delete();
    write_parity_seen = '{0, 0};
    for (int offset = 0; offset < SWEEP; offset++) rule_trial(offset);
    report_window("rule replacement (search minus reg_ack)", -6, 6);
    write_parity_seen = '{0, 0};
    for (int shift = 0; shift < 2; shift++) begin
      interval_trial(RULE_WRITE_INTERVAL - 1, shift);
      interval_trial(RULE_WRITE_INTERVAL, shift);
    end
    expect_true(write_parity_seen[0] > 0 && write_parity_seen[1] > 0, "interval writes in one phase only");
  endtask

  // CASE 4: GOTO REFUSALS
  task automatic goto_commit(bit rule, int table_id, int goto_table, bit expect_refused, string name);
    longint ack;
    bit refused;
    logic busy;
    logic [3:0] error;
    int accepted_first, accepted_next;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);
    commit_status(busy, error, accepted_first);
    if (rule) begin
      rule_stage(table_id, '0, '0, instruction(1, 0, 1'b1, goto_table));
      commit(COMMIT_RULE_WRITE, 0, 10 + table_id, ack, refused);
    end else begin
      exact_write(table_id, candidate(key, 0), key, instruction(1, 0, 1'b1, goto_table), ack, refused);
    end
    commit_status(busy, error, accepted_next);
    if (expect_refused) begin
      expect_true(refused, $sformatf("%0s: COMMIT write not refused", name));
      expect_true(error == COMMIT_ERR_GOTO, $sformatf("%0s: error %0d, not ERR_GOTO", name, error));
      expect_true(accepted_next == accepted_first, $sformatf("%0s: counted as accepted", name));
    end else begin
      expect_true(!refused && error == COMMIT_OK && accepted_next == accepted_first + 1, $sformatf("%0s: refused (error %0d)", name, error));
    end
  endtask

  task automatic case_goto();
    core_reset();
    for (int t = 0; t < NUM_TABLES; t++) set_table(t, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    goto_commit(1'b0, 0, 0, 1'b1, "exact, table 0 to itself");
    goto_commit(1'b0, 1, 0, 1'b1, "exact, table 1 to table 0");
    goto_commit(1'b0, 2, 1, 1'b1, "exact, table 2 to table 1");
    goto_commit(1'b0, 3, 3, 1'b1, "exact, table 3 to itself");
    goto_commit(1'b0, 3, 0, 1'b1, "exact, table 3 to table 0");
    goto_commit(1'b1, 0, 0, 1'b1, "rule, table 0 to itself");
    goto_commit(1'b1, 2, 1, 1'b1, "rule, table 2 to table 1");
    goto_commit(1'b1, 3, 3, 1'b1, "rule, table 3 to itself");

    // Nothing of the refused entries may be seen by a packet
    clear_records();
    offer(0, make_frame(DST_A, SRC_A, 8'd17, 32'd1, 32'h0A00_0001));
    wait_quiet();
    expect_true(retires.size() == 1 && retires[0].dec.verdict == VERDICT_MISS && retires[0].dec.last_table == 2'd0,
                "a refused goto entry was hit");

    goto_commit(1'b0, 0, 2, 1'b0, "exact, table 0 to table 2");
    goto_commit(1'b0, 2, 3, 1'b0, "exact, table 2 to table 3");
    clear_records();
    offer(0, make_frame(DST_A, SRC_A, 8'd17, 32'd2, 32'h0A00_0001));
    wait_quiet();
    expect_true(retires.size() == 1 && retires[0].dec.verdict == VERDICT_MISS && retires[0].dec.last_table == 2'd3,
                $sformatf("chain 0, 2, 3 ended in table %0d", retires.size() ? retires[0].dec.last_table : 0));
  endtask

  // CASE 5: COUNTERS
  // Reference for one entry: operations apply in hand-off order. An update offered in cycle t is handed off in the
  // first cycle from t on with phase 0, and a host operation in the first phase-0 cycle after its COUNT_SELECT
  // write with no update offered in that cycle or the one before.
  function automatic bit offered_in(longint c);
    foreach (updates[i]) if (updates[i].cycle == c) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint host_handoff(longint select_cycle);
    longint p = select_cycle + 1;
    while (since_reset(p) % 2 != 0 || offered_in(p) || offered_in(p - 1)) p++;
    return p;
  endfunction

  function automatic longint update_handoff(longint offered);
    return since_reset(offered) % 2 == 0 ? offered : offered + 1;
  endfunction

  function automatic counter_value_t apply_updates(counter_value_t start, int table_id, int index, longint from_cycle,
                                                   longint to_cycle);
    counter_value_t value = start;
    foreach (updates[i]) begin
      longint h = update_handoff(updates[i].cycle);
      if (!updates[i].count.is_rule && int'(updates[i].count.table_id) == table_id &&
          int'(updates[i].count.index) == index && h > from_cycle && h < to_cycle) begin
        value.packets += 40'd1;
        value.bytes += 48'(updates[i].count.bytes);
        value.last_hit = 32'(since_reset(updates[i].cycle) >> 10);
      end
    end
    return value;
  endfunction

  task automatic compare_counter(string name, counter_value_t seen, counter_value_t want);
    expect_true(seen.packets == want.packets && seen.bytes == want.bytes && seen.last_hit == want.last_hit,
                $sformatf("%0s: read %0d packets %0d bytes last %0d, expected %0d, %0d, %0d", name, seen.packets,
                          seen.bytes, seen.last_hit, want.packets, want.bytes, want.last_hit));
  endtask

  function automatic void spacing(int table_id, int index, ref int histogram[int]);
    longint last = -1;
    foreach (updates[i])
      if (!updates[i].count.is_rule && int'(updates[i].count.table_id) == table_id &&
          int'(updates[i].count.index) == index) begin
        if (last >= 0) histogram[int'(updates[i].cycle - last)]++;
        last = updates[i].cycle;
      end
  endfunction

  localparam logic [47:0] SRC_A2 = 48'h02_00_00_00_0B_02;

  task automatic short_flood(int count, bit two_flows);
    for (int n = 0; n < count; n++)
      for (int l = 0; l < FLOW_LANES; l++)
        offer(l, make_short(DST_A, (two_flows && (n + l) % 2) ? SRC_A2 : SRC_A));
  endtask

  // Same entry 2 and 4 cycles apart: two flows share counter index 20.
  task automatic spacing_trial();
    longint ack;
    bit refused;
    counter_value_t base, final_value;
    longint base_p, final_p;
    int histogram[int];
    int gaps_short = 0;
    string text = "";
    logic [KEY_W-1:0] key1 = flow_key(DST_A, SRC_A, 16'h88B5), key2 = flow_key(DST_A, SRC_A2, 16'h88B5);

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key1, 0), key1, instruction(1, 20), ack, refused);
    exact_write(0, candidate(key2, 2), key2, instruction(1, 20), ack, refused);
    clear_records();
    read_counter(0, 20, base);
    base_p = host_handoff(select_req_cycle);
    short_flood(40, 1'b1);
    wait_quiet();
    read_counter(0, 20, final_value);
    final_p = host_handoff(select_req_cycle);
    compare_counter("two flows on one counter", final_value, apply_updates(base, 0, 20, base_p, final_p));
    begin
      int hits = 0;
      foreach (retires[i]) if (retires[i].dec.verdict == VERDICT_FORWARD) hits++;
      expect_true(final_value.packets - base.packets == 40'(hits),
                  $sformatf("%0d hits, counter moved by %0d", hits, final_value.packets - base.packets));
    end
    spacing(0, 20, histogram);
    foreach (histogram[g]) begin
      if (g < 2) gaps_short++;
      if (g <= 8) text = {text, $sformatf(" %0d:%0d", g, histogram[g])};
    end
    $display("same-entry update spacing (cycles:count):%0s", text);
    expect_true(gaps_short == 0, "two updates less than 2 cycles apart");
    expect_true(histogram.exists(2) && histogram.exists(4), "updates 2 and 4 cycles apart not both produced");
  endtask

  // Table 0 and table 1 at the same index, back to back
  task automatic tables_trial();
    longint ack;
    bit refused;
    counter_value_t base0, base1, final0, final1;
    longint p0, p1, q0, q1;
    int adjacent = 0;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A, 16'h88B5);

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_table(1, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key, 0), key, instruction(0, 30, 1'b1, 1), ack, refused);
    exact_write(1, candidate(key, 1), key, instruction(1, 30), ack, refused);
    clear_records();
    read_counter(0, 30, base0);
    p0 = host_handoff(select_req_cycle);
    read_counter(1, 30, base1);
    p1 = host_handoff(select_req_cycle);
    short_flood(40, 1'b0);
    wait_quiet();
    read_counter(0, 30, final0);
    q0 = host_handoff(select_req_cycle);
    read_counter(1, 30, final1);
    q1 = host_handoff(select_req_cycle);
    compare_counter("table 0 index 30", final0, apply_updates(base0, 0, 30, p0, q0));
    compare_counter("table 1 index 30", final1, apply_updates(base1, 1, 30, p1, q1));
    for (int i = 1; i < updates.size(); i++)
      if (updates[i].cycle - updates[i - 1].cycle == 2 && updates[i].count.index == 30 &&
          updates[i - 1].count.index == 30 && updates[i].count.table_id != updates[i - 1].count.table_id)
        adjacent++;
    $display("table 0 and table 1 updates of index 30 two cycles apart: %0d pairs", adjacent);
    expect_true(adjacent > 0, "no back-to-back updates of table 0 and table 1 at one index");
  endtask

  // Clear right after an update, swept over the update period and both phases
  int clear_distance[int];

  task automatic clear_trial(int offset);
    longint ack;
    bit refused;
    counter_value_t base, cleared, final_value;
    longint base_p, clear_p, final_p, last_update, clear_request;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key, 0), key, instruction(1, 40), ack, refused);
    clear_records();
    read_counter(0, 40, base);
    base_p = host_handoff(select_req_cycle);
    stream(DST_A, SRC_A, 10, 0, 1);
    wait_cycles(60 + offset);
    counter_op(0, 40, 1'b0, 1'b1, cleared);
    clear_request = select_req_cycle;
    clear_p = host_handoff(clear_request);
    write_parity_seen[since_reset(clear_request) % 2]++;
    wait_quiet();
    read_counter(0, 40, final_value);
    final_p = host_handoff(select_req_cycle);
    compare_counter("snapshot of the clear", cleared, apply_updates(base, 0, 40, base_p, clear_p));
    compare_counter("count after the clear", final_value, apply_updates('{0, 0, 0}, 0, 40, clear_p, final_p));
    expect_true(cleared.packets + final_value.packets - base.packets == 40'(updates.size()),
                "a count was lost or counted twice across the clear");
    last_update = -1;
    foreach (updates[i]) if (updates[i].cycle <= clear_request) last_update = updates[i].cycle;
    if (last_update >= 0) clear_distance[int'(clear_request - last_update)]++;
  endtask

  // Carry between the LO and HI reads, preloaded through the counter memory
  localparam logic [39:0] PRELOAD_PACKETS = 40'hFF_FFFF_FFFE;
  localparam logic [47:0] PRELOAD_BYTES   = 48'h0000_FFFF_FF9C;

  task automatic carry_trial();
    longint ack;
    bit refused;
    counter_value_t loaded, carried;
    logic [31:0] packets_low, packets_high, bytes_low, bytes_high;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);
    logic [39:0] packets_start = {8'd0, PRELOAD_PACKETS[31:0]};

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key, 0), key, instruction(1, 50), ack, refused);
    dut.stats.g_table[0].u_counters.mem[50] = {32'h0000_1234, PRELOAD_BYTES, packets_start};
    read_counter(0, 50, loaded);
    expect_true(loaded.packets == packets_start && loaded.bytes == PRELOAD_BYTES && loaded.last_hit == 32'h1234,
                "preloaded counter reads back wrong, memory layout differs");

    // Snapshot, LO words, traffic that carries, then HI words of the same snapshot
    reg_write32(REG_COUNT_SELECT, select_word(0, 50, 1'b0, 1'b0));
    do reg_read32(REG_COUNT_STATUS, packets_low); while (!packets_low[0]);
    reg_read32(REG_COUNT_PKT_LO, packets_low);
    reg_read32(REG_COUNT_BYTE_LO, bytes_low);
    clear_records();
    stream(DST_A, SRC_A, 1, 0);
    wait_quiet();
    expect_true(updates.size() == 4, $sformatf("%0d updates for 4 frames", updates.size()));
    reg_read32(REG_COUNT_PKT_HI, packets_high);
    reg_read32(REG_COUNT_BYTE_HI, bytes_high);
    expect_true({packets_high[7:0], packets_low} == packets_start,
                $sformatf("packet count read as %010h across a carry", {packets_high[7:0], packets_low}));
    expect_true({bytes_high[15:0], bytes_low} == PRELOAD_BYTES,
                $sformatf("byte count read as %012h across a carry", {bytes_high[15:0], bytes_low}));
    read_counter(0, 50, carried);
    expect_true(carried.packets == packets_start + 40'd4 && carried.packets[32],
                $sformatf("packet count after the carry %010h", carried.packets));
    expect_true(carried.bytes == PRELOAD_BYTES + 48'd240 && carried.bytes[32],
                $sformatf("byte count after the carry %012h", carried.bytes));
  endtask

  // Host operation while the loop offers updates as fast as it can
  task automatic saturated_trial(int offset, ref longint waits[$], ref real fill[$]);
    longint ack;
    bit refused;
    counter_value_t base, seen;
    longint base_p, p;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A, 16'h88B5);
    int slots = 0, busy_slots = 0;

    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_table(1, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key, 0), key, instruction(0, 60, 1'b1, 1), ack, refused);
    exact_write(1, candidate(key, 1), key, instruction(1, 61), ack, refused);
    clear_records();
    read_counter(0, 60, base);
    base_p = host_handoff(select_req_cycle);
    short_flood(60, 1'b0);
    wait_cycles(80 + offset);
    read_counter(0, 60, seen);
    p = host_handoff(select_req_cycle);
    waits.push_back(select_wait);
    for (longint c = select_req_cycle + 1; c <= p; c++)
      if (since_reset(c) % 2 == 0) begin
        slots++;
        if (offered_in(c) || offered_in(c - 1)) busy_slots++;
      end
    fill.push_back(slots > 0 ? real'(busy_slots) / slots : 0.0);
    compare_counter("snapshot under full load", seen, apply_updates(base, 0, 60, base_p, p));
    wait_quiet();
  endtask

  task automatic case_counters();
    longint waits[$];
    real fill[$];
    string text = "";
    spacing_trial();
    tables_trial();
    write_parity_seen = '{0, 0};
    for (int offset = 0; offset < 32; offset++) clear_trial(offset);
    foreach (clear_distance[d]) if (d <= 8) text = {text, $sformatf(" %0d:%0d", d, clear_distance[d])};
    $display("clear against the last update (cycles after it:trials):%0s", text);
    for (int d = 0; d <= 6; d++)
      expect_true(clear_distance.exists(d), $sformatf("no clear %0d cycles after an update", d));
    expect_true(write_parity_seen[0] > 0 && write_parity_seen[1] > 0, "clears in one phase only");
    carry_trial();
    for (int offset = 0; offset < 24; offset++) saturated_trial(offset, waits, fill);
    text = "";
    foreach (waits[i]) text = {text, $sformatf(" %0d (%0.0f%%)", waits[i], 100.0 * fill[i])};
    $display("FIGURE snapshot wait under full load, cycles from COUNT_SELECT to done (hand-off slots taken):%0s", text);
  endtask

  // CASE 6: FIRST CYCLE AFTER A CORE RESET
  task automatic case_first_cycle();
    logic [31:0] data;
    longint ack;
    bit refused;
    counter_value_t kept, seen;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);

    // ID in the first cycle
    core_reset();
    reg_access(1'b0, REG_ID, 32'd0, data, 1'b1);
    expect_true(since_reset(last_req_cycle) == 0, "ID read not in the first cycle");
    expect_true(!last_error && data == ID_VALUE, $sformatf("ID read in the first cycle gave %08h", data));

    core_reset();
    reg_access(1'b0, REG_CYCLE_LO, 32'd0, data, 1'b1);
    expect_true(!last_error && data == 32'd0, $sformatf("CYCLE_LO read in the first cycle gave %0d", data));

    // COMMIT and frames in the first cycle. The staging registers hold their reset values, so the commit writes
    // key zero into slot 0, which is a candidate of key zero.
    core_reset();
    for (int l = 0; l < FLOW_LANES; l++) offer(l, make_frame(DST_A, SRC_A, 8'd17, 32'(l), 32'h0A00_0001));
    reg_access(1'b1, REG_COMMIT, commit_word(COMMIT_EXACT_WRITE, 0, 0), data, 1'b1);
    ack = last_ack_cycle;
    expect_true(!last_error, "COMMIT in the first cycle refused");
    $display("COMMIT in the first cycle answered in cycle %0d after reset", since_reset(ack) + 1);
    expect_true(since_reset(ack) + 1 >= 19, $sformatf("COMMIT answered in cycle %0d, before the valid bits were cleared",
                                                      since_reset(ack) + 1));
    wait_quiet();
    expect_true(arrivals.size() == FLOW_LANES, $sformatf("%0d of 4 first-cycle frames reached the loop", arrivals.size()));
    foreach (arrivals[i])
      expect_true(since_reset(arrivals[i].cycle) + 1 >= 18,
                  $sformatf("packet taken in cycle %0d after reset", since_reset(arrivals[i].cycle) + 1));
    foreach (retires[i]) begin
      expect_true(retires[i].dec.verdict == VERDICT_MISS || retires[i].dec.verdict == VERDICT_FORWARD,
                  $sformatf("first-cycle frame: verdict %0d", retires[i].dec.verdict));
      if (searches.size() == retires.size() && searches[i].key == '0) begin
        if (searches[i].cycle >= ack) expect_true(retires[i].dec.verdict == VERDICT_FORWARD, "zero key missed the new entry");
        if (searches[i].cycle + 1 < ack) expect_true(retires[i].dec.verdict == VERDICT_MISS, "zero key hit before the write");
      end else if (searches.size() == retires.size()) begin
        expect_true(retires[i].dec.verdict == VERDICT_MISS, "first-cycle frame hit an empty table");
      end
    end
    expect_true(searches.size() == retires.size(), "lookups and decisions differ in number");

    // COUNT_SELECT in the first cycle sees the value kept through the reset
    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key, 0), key, instruction(1, 70), ack, refused);
    stream(DST_A, SRC_A, 1, 0);
    wait_quiet();
    read_counter(0, 70, kept);
    expect_true(kept.packets > 0, "no count before the reset");
    core_reset();
    reg_access(1'b1, REG_COUNT_SELECT, select_word(0, 70, 1'b0, 1'b0), data, 1'b1);
    expect_true(!last_error, "COUNT_SELECT in the first cycle refused");
    do reg_read32(REG_COUNT_STATUS, data); while (!data[0] && since_reset(cyc) < 2000);
    expect_true(data[0], "first-cycle snapshot never done");
    reg_read32(REG_COUNT_PKT_LO, data);
    seen.packets = {8'd0, data};
    reg_read32(REG_COUNT_BYTE_LO, data);
    seen.bytes = {16'd0, data};
    expect_true(seen.packets == kept.packets && seen.bytes == kept.bytes,
                $sformatf("first-cycle snapshot %0d packets %0d bytes, before reset %0d, %0d", seen.packets,
                          seen.bytes, kept.packets, kept.bytes));
  endtask

  // CASE 7: CHECKSUM EDITS AND CONTRADICTORY HEADERS
  localparam logic [15:0] OLD_L4_DST = 16'h162E;    // make_frame's destination port
  localparam logic [15:0] NEW_L4_DST = 16'h162F;

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // RFC 1624 update, with the UDP rules of RFC 768 for zero
  function automatic logic [15:0] expected_sum(logic [15:0] old, bit udp);
    logic [15:0] sum = ~ones_add(ones_add(~old, ~OLD_L4_DST), NEW_L4_DST);
    if (udp && old == 16'd0) return 16'd0;
    if (udp && sum == 16'd0) return 16'hFFFF;
    return sum;
  endfunction

  function automatic frame_t with_bytes(frame_t frame, int offset, logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
    return frame;
  endfunction

  task automatic case_edits();
    longint ack;
    bit refused;
    action_set_t actions = output_to(1);
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);
    logic [15:0] udp_sums[$] = '{16'h0001, 16'h0000, 16'h1234, 16'hFFFF};
    logic [15:0] tcp_sums[$] = '{16'h0001, 16'h1234};
    frame_t bad_version, bad_l4;

    // Set-field of the L4 destination port on one flow
    actions = with_field(actions, FIELD_L4_DST, 48'(NEW_L4_DST));
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, actions);
    exact_write(0, candidate(key, 0), key, instruction(1, 5), ack, refused);
    expect_true(!refused, "flow entry refused");

    clear_records();
    foreach (udp_sums[i]) offer(0, with_bytes(make_frame(DST_A, SRC_A, 8'd17, 32'(i), 32'h0A00_0001), 40, udp_sums[i]));
    foreach (tcp_sums[i]) offer(0, with_bytes(make_frame(DST_A, SRC_A, 8'd6, 32'(10 + i), 32'h0A00_0001), 50, tcp_sums[i]));
    wait_quiet();
    for (int waited = 0; waited < 2000 && tx_sent[1].size() < udp_sums.size() + tcp_sums.size(); waited++)
      @(negedge clk);
    expect_true(tx_sent[1].size() == udp_sums.size() + tcp_sums.size(),
                $sformatf("%0d edited frames sent on port 1", tx_sent[1].size()));
    foreach (tx_sent[1][i]) begin
      frame_t f = tx_sent[1][i];
      bit udp = i < udp_sums.size();
      int at = udp ? 40 : 50;
      logic [15:0] old = udp ? udp_sums[i] : tcp_sums[i - udp_sums.size()];
      logic [15:0] seen = {f[at], f[at + 1]};
      expect_true({f[36], f[37]} == NEW_L4_DST, $sformatf("frame %0d: port %04h not set", i, {f[36], f[37]}));
      expect_true(seen == expected_sum(old, udp), $sformatf("%0s checksum %04h became %04h, expected %04h",
                                                            udp ? "UDP" : "TCP", old, seen, expected_sum(old, udp)));
    end
    expect_true(expected_sum(16'h0001, 1'b1) == 16'hFFFF && expected_sum(16'h0001, 1'b0) == 16'h0000,
                "the frame set does not reach a zero result");

    // A contradictory header keeps only in_port, however far the parse went.
    bad_version = make_frame(DST_A, SRC_A, 8'd17, 32'd20, 32'h0A00_0001);
    bad_version[14] = 8'h55;
    bad_l4 = with_bytes(make_frame(DST_A, SRC_A, 8'd17, 32'd21, 32'h0A00_0001), 16, 16'd24);
    clear_records();
    offer(2, bad_version);
    offer(3, bad_l4);
    wait_quiet();
    expect_true(retires.size() == 2, $sformatf("%0d decisions for two contradictory headers", retires.size()));
    foreach (retires[i]) begin
      tuple_t kept = '0;
      kept.in_port = retires[i].dec.tuple.in_port;
      expect_true(retires[i].dec.verdict == VERDICT_PARSE, $sformatf("contradictory header: verdict %0d",
                                                                     retires[i].dec.verdict));
      expect_true(retires[i].dec.tuple == kept && kept.in_port inside {3'd2, 3'd3},
                  $sformatf("contradictory header on port %0d kept more than in_port", kept.in_port));
    end
  endtask

  // CASE 8: LOOKUP PATH IN THE DECISION AND THE PACKET RECORD
  localparam logic [47:0] DST_C = 48'h02_00_00_00_0A_03;

  task automatic path_trial(frame_t frame, int lane, verdict_e verdict, logic [7:0] path, string name);
    clear_records();
    offer(lane, frame);
    wait_quiet();
    wait_cycles(200);
    expect_true(retires.size() == 1, $sformatf("%0s: %0d decisions", name, retires.size()));
    expect_true(packet_records.size() == 1, $sformatf("%0s: %0d packet records", name, packet_records.size()));
    if (retires.size() == 1) begin
      expect_true(retires[0].dec.verdict == verdict, $sformatf("%0s: verdict %0d", name, retires[0].dec.verdict));
      expect_true(retires[0].dec.path == path, $sformatf("%0s: decision path %02h, expected %02h", name,
                                                          retires[0].dec.path, path));
    end
    if (packet_records.size() == 1)
      expect_true(packet_records[0][31:24] == path, $sformatf("%0s: record path %02h, expected %02h", name,
                                                              packet_records[0][31:24], path));
  endtask

  task automatic case_path();
    longint ack;
    bit refused;
    frame_t bad;
    logic [KEY_W-1:0] key_a = flow_key(DST_A, SRC_A);
    logic [KEY_W-1:0] key_c = flow_key(DST_C, SRC_A);

    // Table 0 exact to table 2, table 2 rule to table 3, table 3 empty
    for (int t = 0; t < NUM_TABLES; t++) set_table(t, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
    exact_write(0, candidate(key_a, 0), key_a, instruction(1, 1, 1'b1, 2), ack, refused);
    expect_true(!refused, "exact goto entry refused");
    exact_write(0, candidate(key_c, 0), key_c, instruction(1, 2), ack, refused);
    expect_true(!refused, "exact entry refused");
    rule_stage(2, '0, '0, instruction(1, 0, 1'b1, 3));
    commit(COMMIT_RULE_WRITE, 0, 7, ack, refused);
    expect_true(!refused, "table 2 rule refused");

    path_trial(make_frame(DST_A, SRC_A, 8'd17, 32'd1, 32'h0A00_0001), 0, VERDICT_MISS,
               {PATH_MISS, PATH_RULE, PATH_NONE, PATH_EXACT}, "exact, rule, miss");
    path_trial(make_frame(DST_B, SRC_A, 8'd17, 32'd2, 32'h0A00_0001), 1, VERDICT_MISS,
               {PATH_NONE, PATH_NONE, PATH_NONE, PATH_MISS}, "table 0 miss");
    path_trial(make_frame(DST_C, SRC_A, 8'd17, 32'd3, 32'h0A00_0001), 2, VERDICT_FORWARD,
               {PATH_NONE, PATH_NONE, PATH_NONE, PATH_EXACT}, "table 0 exact hit, sent");
    bad = make_frame(DST_A, SRC_A, 8'd17, 32'd4, 32'h0A00_0001);
    bad[14] = 8'h55;
    path_trial(bad, 3, VERDICT_PARSE, 8'h00, "contradictory header");
  endtask

  // CASE 9: RULE COUNTERS
  // Packets and last hit of a rule counter sit in one SRAM and its bytes in distributed RAM, so every check below
  // compares all three fields of the entry.
  localparam int HIGH_RULE = NUM_RULES - 1;
  localparam int LOW_RULE  = 6;
  localparam int STAMP_EDGE = 2048;      // core cycle at which the last-hit stamp steps from 1 to 2

  function automatic logic [KEY_W-1:0] type_key(logic [15:0] eth_type, logic [47:0] src = '0);
    tuple_t t = '0;
    t.eth_type = eth_type;
    t.eth_src = src;
    return key_select(2'd0, t);
  endfunction

  function automatic counter_value_t apply_rule_updates(counter_value_t start, int rule, longint from_cycle,
                                                        longint to_cycle);
    counter_value_t value = start;
    foreach (updates[i]) begin
      longint h = update_handoff(updates[i].cycle);
      if (updates[i].count.is_rule && int'(updates[i].count.index) == rule && h > from_cycle && h < to_cycle) begin
        value.packets += 40'd1;
        value.bytes += 48'(updates[i].count.bytes);
        value.last_hit = 32'(since_reset(updates[i].cycle) >> 10);
      end
    end
    return value;
  endfunction

  task automatic rule_op(int rule, bit clear, output counter_value_t value);
    counter_op(0, rule, 1'b1, clear, value);
  endtask

  task automatic write_rule(int rule, logic [KEY_W-1:0] value, logic [KEY_W-1:0] care, output longint request);
    longint ack;
    bit refused;
    rule_stage(0, value, care, instruction(1, 0));
    commit(COMMIT_RULE_WRITE, 0, rule, ack, refused);
    request = last_req_cycle;
    expect_true(!refused, $sformatf("rule %0d refused", rule));
  endtask

  task automatic rule_table_setup();
    core_reset();
    set_table(0, 0, MASK_NO_PORT);
    set_profile(1, output_to(1));
  endtask

  // Two flows on four lanes. Frame lengths step through 16 to 24 bytes, so a lost or extra byte update shows.
  function automatic frame_t sized_short(logic [47:0] src, int length);
    frame_t f = make_short(DST_A, src);
    while (f.size() < length) f.push_back(8'h5A);
    return f;
  endfunction

  task automatic rule_flood(int count, ref longint frame_bytes);
    frame_bytes = 0;
    for (int n = 0; n < count; n++)
      for (int l = 0; l < FLOW_LANES; l++) begin
        int length = 16 + (n * FLOW_LANES + l) % 9;
        offer(l, sized_short((n + l) % 2 ? SRC_A2 : SRC_A, length));
        frame_bytes += length;
      end
  endtask

  function automatic void rule_spacing(int rule, ref int histogram[int]);
    longint last = -1;
    foreach (updates[i])
      if (updates[i].count.is_rule && int'(updates[i].count.index) == rule) begin
        if (last >= 0) histogram[int'(updates[i].cycle - last)]++;
        last = updates[i].cycle;
      end
  endfunction

  // One rule hit by two flows, updates 2 and 4 cycles apart, with a snapshot in the middle of the stream
  task automatic rule_spacing_trial(int rule);
    longint request, frame_bytes;
    counter_value_t base, middle, final_value;
    longint base_p, middle_p, final_p;
    int histogram[int];
    int gaps_short = 0, hits = 0;
    string text = "";
    counter_value_t others[NUM_RULES];

    rule_table_setup();
    write_rule(rule, type_key(16'h88B5), type_key(16'hFFFF), request);
    for (int r = 0; r < NUM_RULES; r++) if (r != rule) rule_op(r, 1'b0, others[r]);
    clear_records();
    rule_op(rule, 1'b0, base);
    base_p = host_handoff(select_req_cycle);
    rule_flood(40, frame_bytes);
    wait_cycles(120);
    rule_op(rule, 1'b0, middle);
    middle_p = host_handoff(select_req_cycle);
    wait_quiet();
    rule_op(rule, 1'b0, final_value);
    final_p = host_handoff(select_req_cycle);

    // An index that aliases in either rule memory moves another entry.
    for (int r = 0; r < NUM_RULES; r++)
      if (r != rule) begin
        counter_value_t again;
        rule_op(r, 1'b0, again);
        compare_counter($sformatf("rule %0d while only rule %0d was hit", r, rule), again, others[r]);
      end

    compare_counter($sformatf("rule %0d snapshot under traffic", rule), middle,
                    apply_rule_updates(base, rule, base_p, middle_p));
    compare_counter($sformatf("rule %0d after the stream", rule), final_value,
                    apply_rule_updates(base, rule, base_p, final_p));
    expect_true(middle.packets > base.packets && middle.packets < final_value.packets,
                $sformatf("rule %0d: snapshot under traffic did not fall inside the stream", rule));
    foreach (retires[i]) if (retires[i].dec.verdict == VERDICT_FORWARD) hits++;
    expect_true(hits == frames_offered, $sformatf("rule %0d: %0d of %0d frames hit", rule, hits, frames_offered));
    expect_true(final_value.packets - base.packets == 40'(hits),
                $sformatf("rule %0d: %0d hits, counter moved by %0d", rule, hits, final_value.packets - base.packets));
    expect_true(final_value.bytes - base.bytes == 48'(frame_bytes),
                $sformatf("rule %0d: %0d bytes offered, counter moved by %0d", rule, frame_bytes,
                          final_value.bytes - base.bytes));

    rule_spacing(rule, histogram);
    foreach (histogram[g]) begin
      if (g < 2) gaps_short++;
      if (g <= 8) text = {text, $sformatf(" %0d:%0d", g, histogram[g])};
    end
    $display("rule %0d update spacing (cycles:count):%0s", rule, text);
    expect_true(gaps_short == 0, $sformatf("rule %0d: two updates less than 2 cycles apart", rule));
    expect_true(histogram.exists(2) && histogram.exists(4),
                $sformatf("rule %0d: updates 2 and 4 cycles apart not both produced", rule));
  endtask

  // Clear of rule 71 swept over the update period of one lane and both phases
  int rule_clear_distance[int];

  task automatic rule_clear_trial(int offset);
    longint request, clear_request, last_update;
    counter_value_t base, cleared, final_value;
    longint base_p, clear_p, final_p;

    rule_table_setup();
    write_rule(HIGH_RULE, type_key(16'h0800), type_key(16'hFFFF), request);
    clear_records();
    rule_op(HIGH_RULE, 1'b0, base);
    base_p = host_handoff(select_req_cycle);
    for (int n = 0; n < 10; n++) offer(0, make_frame(DST_A, SRC_A, 8'd17, 32'(n), 32'h0A00_0001, 60 + 4 * (n % 3)));
    wait_cycles(60 + offset);
    rule_op(HIGH_RULE, 1'b1, cleared);
    clear_request = select_req_cycle;
    clear_p = host_handoff(clear_request);
    write_parity_seen[since_reset(clear_request) % 2]++;
    wait_quiet();
    rule_op(HIGH_RULE, 1'b0, final_value);
    final_p = host_handoff(select_req_cycle);

    compare_counter("rule 71 snapshot of the clear", cleared, apply_rule_updates(base, HIGH_RULE, base_p, clear_p));
    compare_counter("rule 71 after the clear", final_value, apply_rule_updates('{0, 0, 0}, HIGH_RULE, clear_p, final_p));
    expect_true(updates.size() == 10, $sformatf("%0d rule updates for 10 frames", updates.size()));
    expect_true(cleared.packets + final_value.packets - base.packets == 40'(updates.size()),
                "rule 71: a count was lost or counted twice across the clear");
    last_update = -1;
    foreach (updates[i]) if (updates[i].cycle <= clear_request) last_update = updates[i].cycle;
    if (last_update >= 0) rule_clear_distance[int'(clear_request - last_update)]++;
  endtask

  // Carry of rule 71 between the LO and HI reads, preloaded in both rule counter memories
  task automatic rule_carry_trial();
    longint request;
    counter_value_t loaded, carried;
    logic [31:0] packets_low, packets_high, bytes_low, bytes_high;
    logic [39:0] packets_start = {8'd0, PRELOAD_PACKETS[31:0]};

    rule_table_setup();
    write_rule(HIGH_RULE, type_key(16'h0800), type_key(16'hFFFF), request);
    dut.stats.u_rule_counters.mem[HIGH_RULE] = {32'h0000_4321, packets_start};
    dut.stats.rule_bytes[HIGH_RULE] = PRELOAD_BYTES;
    rule_op(HIGH_RULE, 1'b0, loaded);
    expect_true(loaded.packets == packets_start && loaded.bytes == PRELOAD_BYTES && loaded.last_hit == 32'h4321,
                "preloaded rule counter reads back wrong, memory layout differs");

    reg_write32(REG_COUNT_SELECT, select_word(0, HIGH_RULE, 1'b1, 1'b0));
    do reg_read32(REG_COUNT_STATUS, packets_low); while (!packets_low[0]);
    reg_read32(REG_COUNT_PKT_LO, packets_low);
    reg_read32(REG_COUNT_BYTE_LO, bytes_low);
    clear_records();
    stream(DST_A, SRC_A, 1, 0);
    wait_quiet();
    expect_true(updates.size() == 4, $sformatf("%0d rule updates for 4 frames", updates.size()));
    reg_read32(REG_COUNT_PKT_HI, packets_high);
    reg_read32(REG_COUNT_BYTE_HI, bytes_high);
    expect_true({packets_high[7:0], packets_low} == packets_start,
                $sformatf("rule packet count read as %010h across a carry", {packets_high[7:0], packets_low}));
    expect_true({bytes_high[15:0], bytes_low} == PRELOAD_BYTES,
                $sformatf("rule byte count read as %012h across a carry", {bytes_high[15:0], bytes_low}));
    rule_op(HIGH_RULE, 1'b0, carried);
    expect_true(carried.packets == packets_start + 40'd4 && carried.packets[32],
                $sformatf("rule packet count after the carry %010h", carried.packets));
    expect_true(carried.bytes == PRELOAD_BYTES + 48'd240 && carried.bytes[32],
                $sformatf("rule byte count after the carry %012h", carried.bytes));
  endtask

  // Core reset of a few cycles while updates of rules 6 and 71 are in the counter pipeline
  int reset_phase_seen[2];
  int reset_write_at_first = 0;          // an update written in the first reset cycle, which it keeps
  int reset_stage_held = 0;              // phase-0 first reset cycle with an update due at the next edge
  int reset_updates_lost = 0;
  int reset_stamp_seen[2];               // entries whose last kept update has stamp 1, stamp 2

  // Checks one entry read after the reset. Its packet count says how many of the rule's updates it holds, and
  // its bytes and last hit must belong to exactly those updates.
  task automatic check_kept_entry(int rule, counter_value_t base, counter_value_t seen, longint epoch,
                                  longint first_reset);
    update_t mine[$];
    longint prefix_bytes[$];
    int held, kept = 0, byte_match = -1;
    counter_value_t want = base;

    foreach (updates[i])
      if (updates[i].count.is_rule && int'(updates[i].count.index) == rule) mine.push_back(updates[i]);
    prefix_bytes.push_back(0);
    foreach (mine[i]) prefix_bytes.push_back(prefix_bytes[i] + longint'(mine[i].count.bytes));

    held = int'(seen.packets - base.packets);
    foreach (prefix_bytes[k]) if (longint'(seen.bytes - base.bytes) == prefix_bytes[k]) byte_match = k;
    if (held < 0 || held > mine.size()) begin
      fail($sformatf("rule %0d after reset: %0d packets counted of %0d updates", rule, held, mine.size()));
    end else begin
      longint stamp = held == 0 ? longint'(base.last_hit) : (mine[held - 1].cycle - epoch) >> 10;
      if (byte_match < 0) fail($sformatf("rule %0d torn across reset: %0d packets and bytes of no run of its updates",
                                         rule, held));
      else expect_true(byte_match == held, $sformatf("rule %0d torn across reset: %0d packets but bytes of %0d updates",
                                                     rule, held, byte_match));
      expect_true(seen.last_hit == 32'(stamp), $sformatf("rule %0d torn across reset: %0d packets, last hit %0d, expected %0d",
                                                        rule, held, seen.last_hit, stamp));
    end

    // Kept are the updates whose write cycle is at or before the first reset cycle.
    foreach (mine[i]) begin
      longint offered = mine[i].cycle;
      longint written = ((offered - epoch) % 2 == 0 ? offered : offered + 1) + 5;
      if (written <= first_reset) begin
        kept++;
        want.packets += 40'd1;
        want.bytes += 48'(mine[i].count.bytes);
        want.last_hit = 32'((offered - epoch) >> 10);
      end else begin
        reset_updates_lost++;
      end
      if (written == first_reset) reset_write_at_first++;
      if (written == first_reset + 1 && (first_reset - epoch) % 2 == 0) reset_stage_held++;
    end
    compare_counter($sformatf("rule %0d after a reset at %0d", rule, first_reset - epoch), seen, want);
    if (kept > 0) reset_stamp_seen[want.last_hit == 32'd2]++;
  endtask

  task automatic rule_reset_trial(int offset, int length);
    longint first_request, request, frame_bytes, epoch, first_reset;
    counter_value_t base_high, base_low, seen_high, seen_low;
    int late = 0;

    rule_table_setup();
    write_rule(LOW_RULE, type_key(16'h88B5, SRC_A2), type_key(16'hFFFF, '1), first_request);
    wait_until(first_request + RULE_WRITE_INTERVAL);
    write_rule(HIGH_RULE, type_key(16'h88B5), type_key(16'hFFFF), request);
    rule_op(HIGH_RULE, 1'b0, base_high);
    rule_op(LOW_RULE, 1'b0, base_low);

    // The stream reaches full rate before the reset, and the stamp steps among the last updates before it.
    epoch = release_cycle;
    expect_true(cyc < epoch + STAMP_EDGE - 100, "rule setup ran past the start of the stream");
    wait_until(epoch + STAMP_EDGE - 100);
    clear_records();
    rule_flood(30, frame_bytes);
    first_reset = epoch + STAMP_EDGE - 4 + offset;
    wait_until(first_reset);
    expect_true(cyc == first_reset, $sformatf("reset placed %0d cycles late", cyc - first_reset));
    rst_n <= 1'b0;
    for (int l = 0; l < NUM_PORTS; l++) begin
      lane_frames[l] = {};
      lane_word[l] = 0;
    end
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    release_cycle = cyc;
    reset_phase_seen[(first_reset - epoch) % 2]++;

    wait_cycles(40);
    rule_op(HIGH_RULE, 1'b0, seen_high);
    rule_op(LOW_RULE, 1'b0, seen_low);
    foreach (updates[i]) if (updates[i].cycle >= first_reset + length) late++;
    expect_true(late == 0, $sformatf("%0d counter updates after the reset", late));
    check_kept_entry(HIGH_RULE, base_high, seen_high, epoch, first_reset);
    check_kept_entry(LOW_RULE, base_low, seen_low, epoch, first_reset);
  endtask

  task automatic case_rule_counters();
    string text = "";

    rule_spacing_trial(HIGH_RULE);
    rule_spacing_trial(LOW_RULE);

    write_parity_seen = '{0, 0};
    for (int offset = 0; offset < 32; offset++) rule_clear_trial(offset);
    foreach (rule_clear_distance[d]) if (d <= 8) text = {text, $sformatf(" %0d:%0d", d, rule_clear_distance[d])};
    $display("rule 71 clear against the last update (cycles after it:trials):%0s", text);
    for (int d = 0; d <= 6; d++)
      expect_true(rule_clear_distance.exists(d), $sformatf("no clear of rule 71 %0d cycles after an update", d));
    expect_true(write_parity_seen[0] > 0 && write_parity_seen[1] > 0, "rule clears in one phase only");

    rule_carry_trial();

    reset_phase_seen = '{0, 0};
    reset_stamp_seen = '{0, 0};
    for (int length = 1; length <= 3; length++)
      for (int offset = 0; offset < 16; offset++) rule_reset_trial(offset, length);
    text = $sformatf("first reset cycle in phase 0 %0d, phase 1 %0d, lengths 1 to 3, ", reset_phase_seen[0],
                     reset_phase_seen[1]);
    text = {text, $sformatf("%0d updates written in the first reset cycle, %0d held in stage 2 by a phase-0 reset, ",
                            reset_write_at_first, reset_stage_held)};
    text = {text, $sformatf("%0d lost, last kept stamp 1 in %0d entries and 2 in %0d", reset_updates_lost,
                            reset_stamp_seen[0], reset_stamp_seen[1])};
    $display("rule counter reset against rule updates: %0s", text);
    expect_true(reset_phase_seen[0] > 0 && reset_phase_seen[1] > 0, "rule counter resets in one phase only");
    expect_true(reset_write_at_first > 0, "no rule update written in a first reset cycle");
    expect_true(reset_stage_held > 0, "no rule update held in stage 2 by a phase-0 reset");
    expect_true(reset_updates_lost > 0, "no rule update lost to a reset");
    expect_true(reset_stamp_seen[0] > 0 && reset_stamp_seen[1] > 0, "last hit after a reset never stepped");
  endtask

  // CASE 10: NINE PROFILE STAGING WORDS
  // Words 5 to 8 sit behind COMMIT and COMMIT_STATUS, so a staging write that reached COMMIT would count a commit,
  // leave an error or a commit record. The profile is then applied to a lookup, with fields from both groups.
  function automatic logic [15:0] rfc1624(logic [15:0] checksum, logic [15:0] terms[$]);
    logic [15:0] sum = ~checksum;
    foreach (terms[i]) sum = ones_add(sum, terms[i]);
    return ~sum;
  endfunction

  function automatic void address_terms(ref logic [15:0] terms[$], input logic [31:0] old, input logic [31:0] value);
    terms.push_back(~old[31:16]);
    terms.push_back(~old[15:0]);
    terms.push_back(value[31:16]);
    terms.push_back(value[15:0]);
  endfunction

  task automatic staging_status(string step, int accepted_before, int records_before);
    logic busy;
    logic [3:0] error;
    int accepted;
    commit_status(busy, error, accepted);
    expect_true(accepted == accepted_before && error == 4'd0 && !busy && commit_records == records_before,
                $sformatf("%0s: %0d commits accepted, error %0d, busy %b, %0d commit records, before %0d and %0d",
                          step, accepted, error, busy, commit_records, accepted_before, records_before));
  endtask

  task automatic stage_and_read(logic [PROFILE_W-1:0] profile, int accepted_before, int records_before, string what);
    logic [31:0] value;
    for (int w = 0; w < PROFILE_WORDS; w++) begin
      reg_write32(profile_stage_address(w), profile[32 * w +: 32]);
      expect_true(!last_error, $sformatf("%0s: staging word %0d refused", what, w));
      staging_status($sformatf("%0s, staging word %0d at %04h", what, w, profile_stage_address(w)), accepted_before,
                     records_before);
    end
    for (int w = 0; w < PROFILE_WORDS; w++) begin
      reg_read32(profile_stage_address(w), value);
      expect_true(value == profile[32 * w +: 32], $sformatf("%0s: staging word %0d at %04h reads %08h, written %08h",
                                                            what, w, profile_stage_address(w), value,
                                                            profile[32 * w +: 32]));
    end
  endtask

  task automatic case_staging();
    longint ack;
    bit refused;
    logic busy;
    logic [3:0] error;
    int accepted, records;
    logic [KEY_W-1:0] key = flow_key(DST_A, SRC_A);
    logic [PROFILE_W-1:0] pattern, profile;
    action_set_t actions = output_to(2);
    frame_t sent[$];
    bit words_differ = 1'b1;

    set_table(0, 0, MASK_NO_PORT);
    exact_write(0, candidate(key, 0), key, instruction(1, 5), ack, refused);
    expect_true(!refused, "flow entry refused");
    for (int waited = 0; waited < 200 && commit_records == 0; waited++) @(negedge clk);
    expect_true(commit_records == 1, $sformatf("%0d commit records for the flow entry", commit_records));
    commit_status(busy, error, accepted);
    records = commit_records;

    // distinct patterns in all nine words, read back after the last
    for (int w = 0; w < PROFILE_WORDS; w++) pattern[32 * w +: 32] = 32'hC3A5_0F00 + 32'h1111_0101 * 32'(w);
    stage_and_read(pattern, accepted, records, "pattern");

    // ETH_DST and DSCP in words 2 to 4, ETH_SRC, IP_SRC, IP_DST and the ports in words 4 to 8. The tag and label
    // slots hold values without their valid bits, which must not reach the frame.
    actions.dec_nw_ttl = 1'b1;
    actions.set_dscp = 1'b1;
    actions.ip_dscp = 6'h2B;
    actions = with_field(actions, FIELD_ETH_DST, 48'h0A_1B_2C_3D_4E_5F);
    actions = with_field(actions, FIELD_ETH_SRC, 48'h02_11_22_33_44_55);
    actions = with_field(actions, FIELD_IP_SRC, 48'hC0A8_0A01);
    actions = with_field(actions, FIELD_IP_DST, 48'h0A0B_0C0D);
    actions = with_field(actions, FIELD_L4_SRC, 48'hBEEF);
    actions = with_field(actions, FIELD_L4_DST, 48'h1F90);
    actions.values.vlan_vid = 12'hABC;
    actions.values.vlan_pcp = 3'd5;
    actions.values.mpls_label = 20'h12345;
    actions.values.mpls_tc = 3'd6;
    profile = profile_word(actions);
    for (int w = 0; w < PROFILE_WORDS; w++)
      for (int v = 0; v < w; v++)
        if (profile[32 * w +: 32] == profile[32 * v +: 32]) words_differ = 1'b0;
    expect_true(words_differ, "two profile words are equal, so a crossed word would not show");
    stage_and_read(profile, accepted, records, "profile");

    commit(COMMIT_PROFILE, 0, 1, ack, refused);
    expect_true(!refused, "profile commit refused");
    begin
      int after;
      commit_status(busy, error, after);
      expect_true(after == accepted + 1 && error == 4'd0,
                  $sformatf("profile commit: %0d commits accepted, %0d before, error %0d", after, accepted, error));
    end

    // one UDP and one TCP frame of the flow, each with a checksum to update
    clear_records();
    sent.push_back(with_bytes(make_frame(DST_A, SRC_A, 8'd17, 32'h0A00_0063, 32'h0A00_0001), 40, 16'h1234));
    sent.push_back(with_bytes(make_frame(DST_A, SRC_A, 8'd6, 32'h0A00_0064, 32'h0A00_0001), 50, 16'h1234));
    foreach (sent[i]) offer(0, sent[i]);
    wait_quiet();
    for (int waited = 0; waited < 2000 && tx_sent[2].size() < sent.size(); waited++) @(negedge clk);
    expect_true(tx_sent[2].size() == sent.size(), $sformatf("%0d of %0d frames sent on port 2", tx_sent[2].size(),
                                                           sent.size()));
    foreach (tx_sent[2][i]) begin
      frame_t expected = sent[i];
      frame_t seen = tx_sent[2][i];
      bit tcp = expected[23] == 8'd6;
      int l4_checksum = tcp ? 50 : 40;
      logic [15:0] ip_terms[$], l4_terms[$];
      logic [15:0] checksum;
      string wrong = "";

      ip_terms = '{~{expected[22], expected[23]}, {8'(expected[22] - 8'd1), expected[23]},
                   ~{8'h00, expected[15]}, {8'h00, actions.ip_dscp, expected[15][1:0]}};
      address_terms(ip_terms, {expected[26], expected[27], expected[28], expected[29]}, actions.values.ip_src);
      address_terms(ip_terms, {expected[30], expected[31], expected[32], expected[33]}, actions.values.ip_dst);
      address_terms(l4_terms, {expected[26], expected[27], expected[28], expected[29]}, actions.values.ip_src);
      address_terms(l4_terms, {expected[30], expected[31], expected[32], expected[33]}, actions.values.ip_dst);
      l4_terms.push_back(~{expected[34], expected[35]});
      l4_terms.push_back(actions.values.l4_src);
      l4_terms.push_back(~{expected[36], expected[37]});
      l4_terms.push_back(actions.values.l4_dst);

      for (int b = 0; b < 6; b++) expected[b] = actions.values.eth_dst[47 - 8 * b -: 8];
      for (int b = 0; b < 6; b++) expected[6 + b] = actions.values.eth_src[47 - 8 * b -: 8];
      expected[15] = {actions.ip_dscp, expected[15][1:0]};
      expected[22] = expected[22] - 8'd1;
      checksum = rfc1624({expected[24], expected[25]}, ip_terms);
      expected = with_bytes(expected, 24, checksum);
      for (int b = 0; b < 4; b++) expected[26 + b] = actions.values.ip_src[31 - 8 * b -: 8];
      for (int b = 0; b < 4; b++) expected[30 + b] = actions.values.ip_dst[31 - 8 * b -: 8];
      expected = with_bytes(with_bytes(expected, 34, actions.values.l4_src), 36, actions.values.l4_dst);
      checksum = rfc1624({expected[l4_checksum], expected[l4_checksum + 1]}, l4_terms);
      if (!tcp && checksum == 16'd0) checksum = 16'hFFFF;
      expected = with_bytes(expected, l4_checksum, checksum);

      for (int b = 0; b < expected.size() && b < seen.size(); b++)
        if (expected[b] != seen[b] && wrong.len() < 120) wrong = {wrong, $sformatf(" byte %0d %02h for %02h", b,
                                                                                      seen[b], expected[b])};
      expect_true(seen.size() == expected.size() && wrong == "",
                  $sformatf("%0s frame of %0d bytes for %0d:%0s", tcp ? "TCP" : "UDP", seen.size(), expected.size(),
                            wrong));
    end
  endtask

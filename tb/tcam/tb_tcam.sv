// TCAM wrapper against a behavioral TCAM over random overlapping rule sets.
module tb_tcam;
  import ofp_pkg::*;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BASE_KEYS = 6;
  localparam int MAX_ERRORS = 20;
  localparam int TAIL_FIRST = 64;                        // first of the lowest-priority rules
  localparam int TAIL_RULES = NUM_RULES - TAIL_FIRST;
  localparam int SWEEP_CYCLES = 2 * (2 ** FRAG_W) + 2;   // mapped build's column rewrite
  localparam int QUARTERS = 4;

  // RUN OPTIONS
  longint unsigned seed = 1;
  int unsigned rule_writes = 200;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  issue_phase = 1'b0;
  logic                  search_valid = 1'b0;
  logic [TCAM_KEY_W-1:0] search_key = '0;
  logic                  match_valid;
  logic                  match_hit;
  logic [RULE_W-1:0]     match_rule;
  logic                  write_valid = 1'b0;
  logic                  write_enable = 1'b0;
  logic [RULE_W-1:0]     write_rule = '0;
  logic [TCAM_KEY_W-1:0] write_value = '0;
  logic [TCAM_KEY_W-1:0] write_care = '0;
  logic                  write_ready;

  ofp_tcam dut (
    .clk, .rst_n, .issue_phase, .search_valid, .search_key,
    .match_valid, .match_hit, .match_rule,
    .write_valid, .write_enable, .write_rule, .write_value, .write_care, .write_ready);

  always #10 clk = ~clk;

  // BEHAVIORAL TCAM
  logic [TCAM_KEY_W-1:0] rule_value [NUM_RULES];
  logic [TCAM_KEY_W-1:0] rule_care  [NUM_RULES];
  logic                  rule_valid [NUM_RULES];

  // The swap arguments stand one rule in for the stored one, to ask what the other side of a write would give.
  function automatic int model_search(input logic [TCAM_KEY_W-1:0] key, input int swap_rule,
                                      input logic swap_valid, input logic [TCAM_KEY_W-1:0] swap_value,
                                      input logic [TCAM_KEY_W-1:0] swap_care,
                                      output int match_count, output int tail_count);
    int first = -1;
    logic valid;
    logic [TCAM_KEY_W-1:0] value, care;
    match_count = 0;
    tail_count = 0;
    for (int r = 0; r < NUM_RULES; r++) begin
      valid = rule_valid[r];
      value = rule_value[r];
      care  = rule_care[r];
      if (r == swap_rule) begin
        valid = swap_valid;
        value = swap_value;
        care  = swap_care;
      end
      if (valid && ((key ^ value) & care) == '0) begin
        if (first < 0) first = r;
        match_count++;
        if (r >= TAIL_FIRST) tail_count++;
      end
    end
    return first;
  endfunction

  // EXPECTED RESULTS, indexed by the cycle the result is due
  localparam int DEPTH = 16;
  logic exp_valid [DEPTH];
  logic exp_hit   [DEPTH];
  int   exp_rule  [DEPTH];
  logic exp_care  [DEPTH];

  // STIMULUS STATE
  tb_random              rng;
  logic [TCAM_KEY_W-1:0] base_key [BASE_KEYS];
  int unsigned           cycle = 0;
  int unsigned           last_write = 0;
  int unsigned           next_write = 0;
  int unsigned           writes_done = 0;
  int unsigned           reset_until = 0;
  bit                    wait_ready = 1'b0;

  // last rule write, kept for the searches that race it
  int                    race_rule = -1;
  int unsigned           race_cycle = 0;
  logic [TCAM_KEY_W-1:0] race_new_value, race_new_care, race_old_value, race_old_care;
  logic                  race_old_valid = 1'b0;
  logic                  race_new_valid = 1'b0;

  int unsigned errors = 0;
  int unsigned checked = 0, hits = 0, multi_hits = 0, race_searches = 0, race_flips = 0;
  int unsigned deletes = 0, overwrites = 0, resets = 0;
  int unsigned hits_by_rule [NUM_RULES];

  // rules 64 to 71: results and searches whose result the write decides
  int unsigned tail_writes = 0, tail_deletes = 0;
  int unsigned tail_wins = 0, tail_losses = 0, tail_group_losses = 0;
  int unsigned tail_flips_same = 0, tail_flips_next = 0, tail_flips_after = 0;
  int unsigned tail_flips_sweep [QUARTERS];

  // RULE AND KEY SHAPES
  function automatic logic [TCAM_KEY_W-1:0] random_wide();
    logic [TCAM_KEY_W-1:0] value;
    for (int w = 0; w < 5; w++) value[w*32 +: 32] = rng.word();
    return value;
  endfunction

  function automatic logic [TCAM_KEY_W-1:0] sparse_bits(input int unsigned percent);
    logic [TCAM_KEY_W-1:0] value = '0;
    for (int b = 0; b < TCAM_KEY_W; b++) value[b] = rng.chance(percent);
    return value;
  endfunction

  function automatic logic [TCAM_KEY_W-1:0] prefix_care(input int unsigned length);
    logic [TCAM_KEY_W-1:0] care = '0;
    for (int b = 0; b < KEY_W; b++) care[KEY_W-1-b] = b < length;
    return care;
  endfunction

  function automatic int unsigned tail_rule();
    return TAIL_FIRST + rng.below(TAIL_RULES);
  endfunction

  function automatic void make_rule(input int index, output logic [TCAM_KEY_W-1:0] value,
                                    output logic [TCAM_KEY_W-1:0] care);
    logic [TCAM_KEY_W-1:0] base = base_key[rng.below(BASE_KEYS)];
    logic [TCAM_KEY_W-1:0] tag_care = {2'b11, {KEY_W{1'b0}}};
    int unsigned parent = rng.below(NUM_RULES);
    int unsigned shape = rng.below(100);

    // Wide rules mostly sit in the tail, as table-miss entries do, so that the rules above them still win.
    if (shape >= 60 && shape < 74 && index < TAIL_FIRST && rng.chance(95)) shape = rng.below(60);

    // A tail rule is often nested around a lower rule, which then wins for the keys of both. Lower rules nest
    // around tail rules too.
    if (index >= TAIL_FIRST) begin
      parent = rng.chance(40) ? tail_rule() : rng.below(TAIL_FIRST);
      if (rng.chance(50)) shape = rng.range(25, 44);
    end else if (rng.chance(30)) begin
      parent = tail_rule();
    end

    if (shape < 25)
      care = prefix_care(rng.range(1, KEY_W)) | tag_care;
    else if (shape < 45 && rule_valid[parent]) begin
      // nested under or over an existing rule
      care = rule_care[parent];
      if (rng.chance(50)) care &= ~sparse_bits(rng.range(5, 40));
      else                care |= sparse_bits(rng.range(1, 10));
      base = rule_value[parent];
    end else if (shape < 60)
      care = sparse_bits(rng.range(2, 60)) | tag_care;
    else if (shape < 70)
      care = tag_care;
    else if (shape < 74)
      care = '0;
    else if (shape < 82)
      care = '1;
    else
      care = prefix_care(rng.range(8, KEY_W)) | sparse_bits(5) | tag_care;

    if (rng.chance(15)) care[TCAM_KEY_W-1 -: 2] = 2'(rng.below(4));

    // Don't-care bits get noise so that the wrapper must ignore them.
    value = (base & care) | (random_wide() & ~care);
    if (rng.chance(10)) value ^= care & sparse_bits(2);
  endfunction

  function automatic logic [TCAM_KEY_W-1:0] key_near(input logic [TCAM_KEY_W-1:0] value,
                                                     input logic [TCAM_KEY_W-1:0] care);
    logic [TCAM_KEY_W-1:0] key = (value & care) | (random_wide() & ~care);
    if (rng.chance(10)) key ^= sparse_bits(1);
    return key;
  endfunction

  // Result of a search on the other side of the last write: the new rule in the write's own cycle, which has not
  // reached the model yet, and the old rule from the next cycle on.
  function automatic int race_other(input logic [TCAM_KEY_W-1:0] key);
    int match_count, tail_count;
    if (cycle == race_cycle)
      return model_search(key, race_rule, race_new_valid, race_new_value, race_new_care, match_count, tail_count);
    return model_search(key, race_rule, race_old_valid, race_old_value, race_old_care, match_count, tail_count);
  endfunction

  function automatic logic [TCAM_KEY_W-1:0] race_key();
    if (race_old_valid && (!race_new_valid || rng.chance(50))) return key_near(race_old_value, race_old_care);
    return key_near(race_new_valid ? race_new_value : race_old_value, race_new_valid ? race_new_care : race_old_care);
  endfunction

  function automatic logic [TCAM_KEY_W-1:0] pick_key(input bit racing);
    int unsigned pick = rng.below(100);
    int unsigned r = rng.below(NUM_RULES);
    int match_count, tail_count;
    if (racing && (race_old_valid || race_new_valid)) begin
      logic [TCAM_KEY_W-1:0] key;
      race_searches++;
      key = race_key();
      // Half of the racing keys, and every one in the write's cycle and the next, are chosen among a few so that
      // the old and the new rule give different results.
      if (cycle - race_cycle <= 1 || rng.chance(50))
        for (int attempt = 0; attempt < 12; attempt++) begin
          if (model_search(key, -1, 1'b0, '0, '0, match_count, tail_count) != race_other(key)) break;
          key = race_key();
        end
      return key;
    end
    if (pick < 45 && rule_valid[r]) return key_near(rule_value[r], rule_care[r]);
    if (pick < 85) begin
      logic [TCAM_KEY_W-1:0] key = base_key[rng.below(BASE_KEYS)];
      key ^= sparse_bits(rng.range(0, 4));
      if (rng.chance(20)) key[TCAM_KEY_W-1 -: 2] = 2'(rng.below(4));
      return key;
    end
    return random_wide();
  endfunction

  // RULE WRITES
  // A write is planned before the search of its cycle, so that the search can aim at it, and reaches the model
  // after that search, which must still see the old rule.
  logic [TCAM_KEY_W-1:0] plan_value, plan_care;
  logic                  plan_enable;

  task automatic plan_write();
    int unsigned kind = rng.below(100);
    int unsigned place = rng.below(100);
    int r;

    if (!write_ready) begin
      $display("ERROR cycle %0d: write_ready low %0d cycles after the last rule write", cycle,
               cycle - last_write);
      errors++;
    end

    r = int'(rng.below(NUM_RULES));
    if (writes_done < NUM_RULES) begin
      r = int'(writes_done);
      kind = rng.below(80);
    end else if (place < 35) begin
      r = int'(tail_rule());
    end else if (place < 55) begin
      // prefer a low index, so that the new rule wins over many others
      r = int'(rng.below(8));
    end

    race_rule = r;
    race_cycle = cycle;
    race_old_valid = rule_valid[r];
    race_old_value = rule_value[r];
    race_old_care  = rule_care[r];

    plan_enable = kind < 80;
    if (plan_enable) begin
      make_rule(r, plan_value, plan_care);
      race_new_valid = 1'b1;
      race_new_value = plan_value;
      race_new_care  = plan_care;
    end else begin
      plan_value = random_wide();
      plan_care  = random_wide();
      race_new_valid = 1'b0;
      race_new_value = '0;
      race_new_care  = '0;
    end
  endtask

  task automatic apply_write();
    write_valid  <= 1'b1;
    write_enable <= plan_enable;
    write_rule   <= RULE_W'(race_rule);
    write_value  <= plan_value;
    write_care   <= plan_care;

    if (race_rule >= TAIL_FIRST) begin
      if (plan_enable) tail_writes++;
      else             tail_deletes++;
    end
    if (!plan_enable) deletes++;
    else if (rule_valid[race_rule]) overwrites++;
    rule_valid[race_rule] = plan_enable;
    if (plan_enable) begin
      rule_value[race_rule] = plan_value;
      rule_care[race_rule]  = plan_care;
    end

    writes_done++;
    last_write = cycle;
    next_write = cycle + RULE_WRITE_INTERVAL + (rng.chance(30) ? 0 : rng.below(64));
  endtask

  function automatic void count_race(input int first, input logic [TCAM_KEY_W-1:0] key);
    int unsigned distance = cycle - race_cycle;
    if (race_other(key) == first) return;
    race_flips++;
    if (race_rule < TAIL_FIRST) return;
    if (distance == 0)                 tail_flips_same++;
    else if (distance == 1)            tail_flips_next++;
    else if (distance < SWEEP_CYCLES)  tail_flips_sweep[distance * QUARTERS / SWEEP_CYCLES]++;
    else                               tail_flips_after++;
  endfunction

  // CYCLE LOOP
  always @(posedge clk) begin
    int slot_now, slot_due, first, match_count, tail_count;
    bit racing, write_now;
    logic [TCAM_KEY_W-1:0] key;

    // check the outputs of the cycle that just ended
    slot_now = int'(cycle % DEPTH);
    if (cycle > 0) begin
      int previous;
      previous = int'((cycle - 1) % DEPTH);
      if (!exp_care[previous]) begin
        if (match_valid !== exp_valid[previous] ||
            (exp_valid[previous] && match_hit !== exp_hit[previous]) ||
            (exp_valid[previous] && exp_hit[previous] && int'(match_rule) != exp_rule[previous])) begin
          errors++;
          if (errors <= MAX_ERRORS)
            $display("ERROR cycle %0d: got valid %b hit %b rule %0d, expected valid %b hit %b rule %0d",
                     cycle - 1, match_valid, match_hit, match_rule, exp_valid[previous],
                     exp_hit[previous], exp_rule[previous]);
        end else if (exp_valid[previous]) checked++;
      end
      exp_care[previous] = 1'b1;
      exp_valid[previous] = 1'b0;
    end

    // drive the next cycle
    issue_phase <= ~issue_phase;
    search_valid <= 1'b0;
    write_valid <= 1'b0;
    write_enable <= rng.chance(50);
    write_rule <= RULE_W'(rng.below(NUM_RULES));
    write_value <= random_wide();
    write_care <= random_wide();

    if (cycle < reset_until) begin
      rst_n <= 1'b0;
      for (int r = 0; r < NUM_RULES; r++) rule_valid[r] = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        exp_care[d] = 1'b1;
        exp_valid[d] = 1'b0;
      end
      race_rule = -1;
      wait_ready = 1'b1;
    end else begin
      rst_n <= 1'b1;
      exp_care[slot_now] = 1'b0;
      slot_due = int'((cycle + TCAM_LATENCY) % DEPTH);
      exp_care[slot_due] = 1'b0;

      write_now = 1'b0;
      if (wait_ready) begin
        if (write_ready) begin
          wait_ready = 1'b0;
          next_write = cycle + rng.below(16);
        end else if (cycle - reset_until > RULE_WRITE_INTERVAL) begin
          $display("ERROR cycle %0d: write_ready still low after reset", cycle);
          errors++;
          wait_ready = 1'b0;
        end
      end else if (cycle >= next_write && writes_done < rule_writes) begin
        write_now = 1'b1;
        plan_write();
      end

      // search, evaluated before this cycle's write
      if (!issue_phase && (rng.chance(90) || race_rule >= 0 && cycle - race_cycle <= 1)) begin
        racing = race_rule >= 0 && cycle - race_cycle < 48 && rng.chance(70) ||
                 race_rule >= 0 && rng.chance(20) ||
                 race_rule >= 0 && cycle - race_cycle <= 1 ||
                 cycle + 3 >= next_write && next_write > 0 && rng.chance(50);
        key = pick_key(racing);
        first = model_search(key, -1, 1'b0, '0, '0, match_count, tail_count);
        search_valid <= 1'b1;
        search_key <= key;
        exp_valid[slot_due] = 1'b1;
        exp_hit[slot_due] = first >= 0;
        exp_rule[slot_due] = first;
        if (first >= 0) begin
          hits++;
          hits_by_rule[first]++;
          if (match_count > 1) multi_hits++;
        end
        if (first >= TAIL_FIRST) begin
          tail_wins++;
          if (tail_count > 1) tail_group_losses++;
        end else if (tail_count > 0) begin
          tail_losses++;
        end
        if (race_rule >= 0) count_race(first, key);
      end else begin
        search_key <= random_wide();
      end

      if (write_now) begin
        apply_write();
        if (rng.chance(2)) begin
          reset_until = cycle + rng.range(1, 40) + TCAM_LATENCY + 2;
          resets++;
        end
      end
    end

    cycle++;
  end

  // RUN CONTROL
  initial begin
    int unsigned limit, rules_hit, tail_rules_hit;
    bit          tail_short;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("writes=%d", rule_writes)) rule_writes = 200;
    if (NUM_RULES <= TAIL_FIRST) $fatal(1, "tb_tcam expects more than %0d rules", TAIL_FIRST);
    rng = new(seed);
    for (int k = 0; k < BASE_KEYS; k++) base_key[k] = random_wide();
    for (int r = 0; r < NUM_RULES; r++) begin
      rule_valid[r] = 1'b0;
      rule_value[r] = '0;
      rule_care[r] = '0;
      hits_by_rule[r] = 0;
    end
    for (int q = 0; q < QUARTERS; q++) tail_flips_sweep[q] = 0;
    for (int d = 0; d < DEPTH; d++) begin
      exp_care[d] = 1'b1;
      exp_valid[d] = 1'b0;
    end
    reset_until = 8;
    wait_ready = 1'b1;

    limit = (rule_writes + 4) * (RULE_WRITE_INTERVAL + 64) * 2;
    while (writes_done < rule_writes && cycle < limit) @(posedge clk);
    repeat (RULE_WRITE_INTERVAL + 16) @(posedge clk);

    if (writes_done < rule_writes) begin
      $display("ERROR time-out after %0d of %0d rule writes", writes_done, rule_writes);
      errors++;
    end
    if (checked == 0 || hits == 0) begin
      $display("ERROR no search result was checked");
      errors++;
    end

    rules_hit = 0;
    tail_rules_hit = 0;
    for (int r = 0; r < NUM_RULES; r++)
      if (hits_by_rule[r] != 0) begin
        rules_hit++;
        if (r >= TAIL_FIRST) tail_rules_hit++;
      end

    $display("seed %0d: %0d cycles, %0d writes (%0d overwrites, %0d deletes), %0d resets", seed,
             cycle, writes_done, overwrites, deletes, resets);
    $display("seed %0d: %0d results checked, %0d hits, %0d with several matching rules, %0d racing searches, %0d results decided by the last write",
             seed, checked, hits, multi_hits, race_searches, race_flips);
    $display("seed %0d: %0d of %0d rules won a search", seed, rules_hit, NUM_RULES);
    $display("seed %0d: rules %0d to %0d: %0d writes, %0d deletes, %0d searches won (%0d of %0d rules), %0d lost to rules below %0d, %0d won over another of them",
             seed, TAIL_FIRST, NUM_RULES - 1, tail_writes, tail_deletes, tail_wins, tail_rules_hit, TAIL_RULES,
             tail_losses, TAIL_FIRST, tail_group_losses);
    $display("seed %0d: rules %0d to %0d: results decided by their write: %0d in its cycle, %0d in the next, %0d %0d %0d %0d in the quarters of the sweep, %0d after it",
             seed, TAIL_FIRST, NUM_RULES - 1, tail_flips_same, tail_flips_next, tail_flips_sweep[0],
             tail_flips_sweep[1], tail_flips_sweep[2], tail_flips_sweep[3], tail_flips_after);

    // The run must have shown rules 64 to 71 winning, losing and racing, or it proves nothing about them.
    tail_short = tail_wins == 0 || tail_losses == 0 || tail_group_losses == 0 ||
                 tail_flips_same == 0 || tail_flips_next == 0;
    for (int q = 0; q < QUARTERS; q++) if (tail_flips_sweep[q] == 0) tail_short = 1'b1;
    if (tail_short) begin
      $display("ERROR rules %0d to %0d were not seen to win, lose and race in every case", TAIL_FIRST,
               NUM_RULES - 1);
      errors++;
    end

    if (errors == 0) $display("PASS tcam seed %0d", seed);
    else             $display("FAIL tcam seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule

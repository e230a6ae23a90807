// Table-chain loop: packet contexts, the lookup pipeline, action merge and in-order retire.
module ofp_chain
  import ofp_pkg::*;
  import ofp_hash_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [47:0]        cycle,

  input  logic               pkt_valid,
  output logic               pkt_ready,
  input  packet_meta_t       pkt_meta,
  input  tuple_t             pkt_tuple,

  output logic               dec_valid,
  input  logic               dec_ready,
  output decision_t          dec,

  output logic               count_valid,
  output count_t             count,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_error,

  output logic               commit_valid,
  output logic [31:0]        commit_info
);

  localparam int CTX_W           = $clog2(NUM_CONTEXTS);
  localparam int STEPS           = 9;
  localparam int SEARCH_TO_INSTR = 7;    // cycles from the TCAM search to both instruction reads

  // ISSUE PHASE
  // A lookup occupies one issue slot of two cycles per pipeline step. Its TCAM search and first key read fall in a
  // cycle with phase 1, and every step register advances at the end of a cycle with phase 0.
  logic phase;

  always_ff @(posedge clk)
    if (!rst_n) phase <= 1'b0;
    else        phase <= ~phase;

  // WRITER
  logic [NUM_TABLES-1:0][1:0]       table_profile;
  logic [NUM_TABLES-1:0][KEY_W-1:0] table_mask;
  logic [NUM_TABLES-1:0]            lookup_seen, match_seen;
  logic                             init_done;
  logic                             probe_req, probe_grant, probe_done;
  logic [TABLE_W-1:0]               probe_table;
  logic [SLOT_W-1:0]                probe_slot;
  logic [KEY_W-1:0]                 probe_key;
  logic [1:0]                       probe_equal;
  logic [31:0]                      probe_word;
  logic [NUM_TABLES-1:0][1:0]       key_we, valid_we;
  logic [8:0]                       key_waddr;
  logic [KEY_W-1:0]                 key_wdata;
  logic [3:0]                       valid_waddr;
  logic [31:0]                      valid_wdata;
  logic [NUM_TABLES-1:0]            instr_we;
  logic [SLOT_W-1:0]                instr_waddr;
  logic [INSTR_W-1:0]               instr_wdata;
  logic                             tcam_write_valid, tcam_write_enable, tcam_write_ready;
  logic [RULE_W-1:0]                tcam_write_rule;
  logic [TCAM_KEY_W-1:0]            tcam_write_value, tcam_write_care;
  logic                             rule_we;
  logic [RULE_W-1:0]                rule_waddr;
  logic [INSTR_W:0]                 rule_wdata;
  logic                             profile_we;
  logic [PROFILE_IDX_W-1:0]         profile_waddr;
  logic [PROFILE_W-1:0]             profile_wdata;
  logic [CTX_W:0]                   head, tail;
  logic [CTX_W:0]                   taken;           // decisions taken by retire


  // CONTEXTS
  // Contexts form a ring in arrival order, so retiring at the head keeps decisions in order.
  typedef struct packed {
    packet_meta_t meta;
    tuple_t       tuple;
  } packet_t;

  packet_t                              packet_store [NUM_CONTEXTS];
  action_set_t                          action_store [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0]              ctx_wait, ctx_done, ctx_lookup, ctx_miss_entry;
  logic [NUM_CONTEXTS-1:0][TABLE_W-1:0] ctx_table;
  logic [NUM_CONTEXTS*NUM_TABLES*2-1:0]          ctx_path;       // two bits per context and table
  verdict_e                             ctx_verdict [NUM_CONTEXTS];

  logic full, arrive, direct_out;

  assign full       = head[CTX_W] != tail[CTX_W] && head[CTX_W-1:0] == tail[CTX_W-1:0];
  assign pkt_ready  = init_done && !full;
  assign arrive     = pkt_valid && pkt_ready;
  assign direct_out = !pkt_meta.out_port[2];

  always_ff @(posedge clk)
    if (arrive) packet_store[tail[CTX_W-1:0]] <= {pkt_meta, pkt_tuple};

  // ISSUE SELECT
  // The writer's slot probe takes the issue slot first, then the oldest waiting context.
  logic [NUM_CONTEXTS-1:0]   wait_rotated;
  logic [CTX_W-1:0]          pick_offset, pick_ctx;
  logic                      pick_any;

  always_comb begin
    wait_rotated = NUM_CONTEXTS'({ctx_wait, ctx_wait} >> head[CTX_W-1:0]);
    pick_any     = |ctx_wait;
    pick_offset  = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--)
      if (wait_rotated[i]) pick_offset = CTX_W'(i);
    pick_ctx = head[CTX_W-1:0] + pick_offset;
  end

  assign probe_grant = !phase && probe_req;

  // LOOKUP STEPS
  typedef struct packed {
    logic                   valid;
    logic                   probe;
    logic [CTX_W-1:0]       ctx;
    logic [TABLE_W-1:0]     table_id;
    logic [LEN_W-1:0]       length;
    logic [3:0][HASH_W-1:0] hash;        // candidate slots inside their banks
    logic [3:0]             candidate_hit;
    logic                   rule_hit;
    logic [RULE_W-1:0]      rule;
    logic                   exact_hit;
    logic [INSTR_W:0]       rule_word;   // table-miss flag, instruction
    instr_t                 instr;
  } lookup_t;

  // Step k holds a lookup with search cycle T during cycles T+2k-2 and T+2k-1.
  lookup_t [STEPS-1:0]    step;
  packet_t                issue_packet;
  logic [KEY_W-1:0]       key_a, key_b, key_c;
  logic [3:0][HASH_W-1:0] hash_now;
  logic [3:0]             candidate_hit_now;
  // Yosys would put the 72 rule words into two EBRs without the attribute.
  (* ram_style = "distributed" *) logic [INSTR_W:0] rule_mem [NUM_RULES];
  instr_t                 instr_now, instr_r;
  logic [SLOT_W-1:0]      hit_slot;

  // Each bank gives one word a cycle, so these streams carry candidates 0 and 2, then 1 and 3 a cycle later.
  logic [1:0][8:0]        read_addr, valid_addr;
  logic [NUM_TABLES-1:0]  read_en;
  logic [TABLE_W-1:0]     read_table, valid_table, valid_table_d, compare_table;
  logic                   read_probe, valid_probe;
  logic [1:0]             valid_bit, valid_bit_d, valid_bit_d2, equal_now, equal_r, valid_r;
  logic [1:0][8:0]        chunk_equal;
  logic [1:0][31:0]       valid_word;
  logic                   search_valid;

  logic [NUM_TABLES-1:0][1:0][KEY_W-1:0] table_key;
  logic [NUM_TABLES-1:0][1:0][31:0]      table_valid_word;
  logic [1:0][KEY_W-1:0]                 compare_key;
  logic [NUM_TABLES-1:0][INSTR_W-1:0]    table_instr;
  logic [SLOT_W-1:0]                     instr_addr;
  logic [NUM_TABLES-1:0]                 instr_en;
  logic [PROFILE_W-1:0]                  profile_ram_rdata, profile_data;
  logic                                  tcam_match_valid, tcam_match_hit;
  logic [RULE_W-1:0]                     tcam_match_rule;

  ofp_chain_writer #(.RULE_INSTR_DELAY(SEARCH_TO_INSTR)) writer (
    .clk, .rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .table_profile, .table_mask, .lookup_seen, .match_seen,
    .init_done,
    .probe_req, .probe_grant, .probe_table, .probe_slot, .probe_key,
    .probe_done, .probe_hash(step[3].hash), .probe_equal, .probe_word,
    .retire_ptr(taken), .arrive_ptr(tail),
    .key_we, .key_waddr, .key_wdata,
    .valid_we, .valid_waddr, .valid_wdata,
    .instr_we, .instr_waddr, .instr_wdata,
    .tcam_write_valid, .tcam_write_enable, .tcam_write_rule, .tcam_write_value, .tcam_write_care,
    .rule_we, .rule_waddr, .rule_wdata,
    .profile_we, .profile_waddr, .profile_wdata,
    .commit_valid, .commit_info
  );

  assign issue_packet = packet_store[step[0].ctx];

  assign hash_now[0] = h3_hash(key_a, H3_MATRIX_0);
  assign hash_now[1] = h3_hash(key_a, H3_MATRIX_1);
  assign hash_now[2] = h3_hash(key_a, H3_MATRIX_2);
  assign hash_now[3] = h3_hash(key_a, H3_MATRIX_3);

  // Key select in the cycle after the issue select, hashes in the cycle before the search
  always_ff @(posedge clk)
    if (phase) begin
      key_a <= step[0].probe ? probe_key :
               key_select(table_profile[step[0].table_id], issue_packet.tuple) & table_mask[step[0].table_id];
      key_b <= key_a;
      key_c <= key_b;
    end

  // Key banks and valid bits
  always_ff @(posedge clk) begin
    if (!phase) begin
      read_addr[0] <= step[0].probe && !probe_slot[9] ? probe_slot[8:0] : hash_now[0];
      read_addr[1] <= step[0].probe &&  probe_slot[9] ? probe_slot[8:0] : hash_now[2];
      read_en      <= step[0].valid ? NUM_TABLES'(1) << step[0].table_id : '0;
      read_table   <= step[0].table_id;
      read_probe   <= step[0].valid && step[0].probe;
    end else begin
      read_addr[0] <= step[1].hash[1];
      read_addr[1] <= step[1].hash[3];
    end
    search_valid <= rst_n && !phase && step[0].valid && !step[0].probe;

    valid_addr    <= read_addr;
    valid_table   <= read_table;
    valid_probe   <= read_probe;
    valid_table_d <= valid_table;
    compare_table <= valid_table_d;
    valid_bit[0] <= valid_word[0][valid_addr[0][4:0]];
    valid_bit[1] <= valid_word[1][valid_addr[1][4:0]];
    for (int chunk = 0; chunk < 9; chunk++) begin
      chunk_equal[0][chunk] <= compare_key[0][16*chunk +: 16] == key_c[16*chunk +: 16];
      chunk_equal[1][chunk] <= compare_key[1][16*chunk +: 16] == key_c[16*chunk +: 16];
    end
    valid_bit_d  <= valid_bit;
    valid_bit_d2 <= valid_bit_d;
    equal_r      <= equal_now;
    valid_r      <= valid_bit_d2;
    if (!phase && valid_probe) probe_word <= valid_word[probe_slot[9]];
  end

  assign compare_key = table_key[compare_table];
  assign valid_word  = table_valid_word[valid_table];
  assign equal_now   = {&chunk_equal[1], &chunk_equal[0]};

  assign candidate_hit_now = {equal_now[1] & valid_bit_d2[1], equal_r[1] & valid_r[1],
                              equal_now[0] & valid_bit_d2[0], equal_r[0] & valid_r[0]};

  assign probe_done  = !phase && step[3].valid && step[3].probe;
  assign probe_equal = equal_r;

  // Exact hit over wildcard hit, then the instruction reads
  always_comb begin
    hit_slot = {1'b1, step[4].hash[3]};
    if (step[4].candidate_hit[2]) hit_slot = {1'b1, step[4].hash[2]};
    if (step[4].candidate_hit[1]) hit_slot = {1'b0, step[4].hash[1]};
    if (step[4].candidate_hit[0]) hit_slot = {1'b0, step[4].hash[0]};
  end

  always_ff @(posedge clk) begin
    if (phase) instr_addr <= hit_slot;
    instr_en <= phase && step[4].valid ? NUM_TABLES'(1) << step[4].table_id : '0;
  end

  always_ff @(posedge clk)
    if (rule_we) rule_mem[rule_waddr] <= rule_wdata;

  assign instr_now = step[6].exact_hit ? table_instr[step[6].table_id] : step[6].rule_word[INSTR_W-1:0];

  always_ff @(posedge clk)
    if (phase) instr_r <= instr_now;

  // Step registers
  always_ff @(posedge clk)
    if (!rst_n) begin
      step <= '0;
    end else if (!phase) begin
      step[0] <= '0;
      if (probe_req) begin
        step[0].valid    <= 1'b1;
        step[0].probe    <= 1'b1;
        step[0].table_id <= probe_table;
      end else if (pick_any) begin
        step[0].valid    <= 1'b1;
        step[0].ctx      <= pick_ctx;
        step[0].table_id <= ctx_table[pick_ctx];
      end

      step[1]        <= step[0];
      step[1].length <= issue_packet.meta.length;
      step[1].hash   <= hash_now;

      step[2] <= step[1];
      step[3] <= step[2];

      step[4]          <= step[3];
      step[4].valid    <= step[3].valid && !step[3].probe;
      step[4].candidate_hit <= candidate_hit_now;
      step[4].rule_hit <= tcam_match_valid && tcam_match_hit;
      step[4].rule     <= tcam_match_rule;

      step[5]           <= step[4];
      step[5].exact_hit <= |step[4].candidate_hit;
      step[5].rule_word <= rule_mem[step[4].rule];

      step[6] <= step[5];

      step[7]       <= step[6];
      step[7].instr <= instr_r;

      step[8] <= step[7];
    end

  // COUNTS
  // One update per hit, offered in the phase-1 cycle after the instruction is known. ofp_stats moves it to the
  // divided clock itself.
  logic step6_hit;

  assign step6_hit = step[6].exact_hit || step[6].rule_hit;

  always_ff @(posedge clk)
    if (!rst_n) begin
      count_valid <= 1'b0;
      count       <= '0;
    end else begin
      count_valid <= !phase && step[6].valid && step6_hit;
      if (!phase) begin
        count.is_rule  <= !step[6].exact_hit;
        count.table_id <= step[6].table_id;
        count.index    <= step[6].exact_hit ? instr_r.counter : SLOT_W'(step[6].rule);
        count.bytes    <= step[6].length;
      end
    end

  always_comb
    for (int t = 0; t < NUM_TABLES; t++) begin
      lookup_seen[t] = !phase && step[6].valid && step[6].table_id == TABLE_W'(t);
      match_seen[t]  = lookup_seen[t] && step6_hit;
    end

  // ACTION MERGE AND NEXT TABLE
  logic        merge_hit, merge_continue;
  action_set_t merge_base, merge_set;
  verdict_e    merge_verdict;

  always_comb begin
    merge_hit  = step[8].exact_hit || step[8].rule_hit;
    merge_base = step[8].table_id == '0 || (merge_hit && step[8].instr.clear_actions) ?
                 '0 : action_store[step[8].ctx];
    merge_set  = merge_hit && step[8].instr.write_actions ?
                 merge_actions(merge_base, profile_actions(profile_data)) : merge_base;

    merge_continue = 1'b0;
    merge_verdict  = VERDICT_FORWARD;
    if (!merge_hit)                                         merge_verdict = VERDICT_MISS;
    else if (step[8].instr.goto_valid &&
             step[8].instr.goto_table > step[8].table_id)   merge_continue = 1'b1;
    else if (step[8].instr.goto_valid)                      merge_verdict = VERDICT_GOTO;
  end

  always_ff @(posedge clk)
    if (phase && step[8].valid) action_store[step[8].ctx] <= merge_set;

  // CONTEXT STATE
  logic retire;

  assign retire = ctx_done[head[CTX_W-1:0]] && (!dec_valid || dec_ready);

  always_ff @(posedge clk)
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      ctx_wait       <= '0;
      ctx_done       <= '0;
      ctx_lookup     <= '0;
      ctx_miss_entry <= '0;
      ctx_table      <= '0;
      ctx_path       <= '0;
      for (int i = 0; i < NUM_CONTEXTS; i++) ctx_verdict[i] <= VERDICT_FORWARD;
    end else begin
      if (arrive) begin
        ctx_wait[tail[CTX_W-1:0]]       <= !direct_out && !pkt_meta.bad;
        ctx_done[tail[CTX_W-1:0]]       <= direct_out || pkt_meta.bad;
        ctx_lookup[tail[CTX_W-1:0]]     <= !direct_out && !pkt_meta.bad;
        ctx_miss_entry[tail[CTX_W-1:0]] <= 1'b0;
        ctx_table[tail[CTX_W-1:0]]      <= '0;
        ctx_path[tail[CTX_W-1:0]*NUM_TABLES*2 +: NUM_TABLES*2] <= '0;
        ctx_verdict[tail[CTX_W-1:0]]    <= verdict_e'(direct_out ? VERDICT_FORWARD : VERDICT_PARSE);
        tail                            <= tail + 1'b1;
      end

      if (!phase && !probe_req && pick_any) ctx_wait[pick_ctx] <= 1'b0;

      if (phase && step[8].valid) begin
        ctx_wait[step[8].ctx]       <= merge_continue;
        ctx_done[step[8].ctx]       <= !merge_continue;
        ctx_verdict[step[8].ctx]    <= merge_verdict;
        ctx_miss_entry[step[8].ctx] <= merge_hit && !step[8].exact_hit && step[8].rule_word[INSTR_W];
        ctx_path[{step[8].ctx, step[8].table_id, 1'b0} +: 2] <= step[8].exact_hit ? PATH_EXACT :
                                                           merge_hit         ? PATH_RULE  : PATH_MISS;
        if (merge_continue) ctx_table[step[8].ctx] <= step[8].instr.goto_table;
      end

      if (retire) begin
        ctx_done[head[CTX_W-1:0]] <= 1'b0;
        head                      <= head + 1'b1;
      end
    end

  // RETIRE
  packet_t     retire_packet;
  action_set_t retire_actions;

  always_comb begin
    retire_packet  = packet_store[head[CTX_W-1:0]];
    retire_actions = '0;
    if (ctx_lookup[head[CTX_W-1:0]]) begin
      retire_actions = action_store[head[CTX_W-1:0]];
    end else if (ctx_verdict[head[CTX_W-1:0]] == VERDICT_FORWARD) begin
      retire_actions.output_valid = 1'b1;
      retire_actions.out_port     = retire_packet.meta.out_port;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)                      taken <= '0;
    else if (dec_valid && dec_ready) taken <= taken + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (!dec_valid || dec_ready) begin
      dec_valid <= retire;
      if (retire) begin
        dec.meta       <= retire_packet.meta;
        dec.tuple      <= retire_packet.tuple;
        dec.actions    <= retire_actions;
        dec.verdict    <= ctx_verdict[head[CTX_W-1:0]];
        dec.last_table <= ctx_table[head[CTX_W-1:0]];
        dec.miss_entry <= ctx_miss_entry[head[CTX_W-1:0]];
        dec.path       <= ctx_path[head[CTX_W-1:0]*NUM_TABLES*2 +: NUM_TABLES*2];
      end
    end

  // TABLES
  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table
    ofp_chain_table exact (
      .clk,
      .key_re(read_en[t]), .key_raddr(read_addr), .key_rdata(table_key[t]),
      .key_we(key_we[t]), .key_waddr, .key_wdata,
      .valid_raddr({valid_addr[1][8:5], valid_addr[0][8:5]}), .valid_rword(table_valid_word[t]),
      .valid_we(valid_we[t]), .valid_waddr, .valid_wdata,
      .instr_re(instr_en[t]), .instr_raddr(instr_addr), .instr_rdata(table_instr[t]),
      .instr_we(instr_we[t]), .instr_waddr, .instr_wdata
    );
  end

  ofp_tcam tcam (
    .clk, .rst_n,
    .issue_phase(phase),
    .search_valid, .search_key({read_table, key_a}),
    .match_valid(tcam_match_valid), .match_hit(tcam_match_hit), .match_rule(tcam_match_rule),
    .write_valid(tcam_write_valid), .write_enable(tcam_write_enable), .write_rule(tcam_write_rule),
    .write_value(tcam_write_value), .write_care(tcam_write_care), .write_ready(tcam_write_ready)
  );

  // ACTION PROFILES
  ofp_sram_1r1w #(.WIDTH(PROFILE_W), .DEPTH(NUM_PROFILES)) profile_ram (
    .clk,
    .we(profile_we), .waddr(profile_waddr), .wdata(profile_wdata),
    .re(!phase && step[6].valid), .raddr(instr_r.profile), .rdata(profile_ram_rdata)
  );

  always_ff @(posedge clk) profile_data <= profile_ram_rdata;

  // Rule writes are paced by the writer's own interval, the same in both builds, never by the TCAM's ready.
  logic unused;
  assign unused = ^{cycle, tcam_write_ready};

endmodule

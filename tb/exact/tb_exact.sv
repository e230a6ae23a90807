// Boundary stimulus and per-cycle boundary trace of ofp_core, identical for both builds.
module tb_exact;
  import ofp_pkg::*;
  import ofp_hash_pkg::*;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  `include "tb_actions.svh"

  localparam int POOL = 16;
  localparam int PRIMARY = 12;           // pool entries 12 to 15 share a slot with 0 to 3
  localparam int FIFO_WORDS = 1024;      // 4 KB TX FIFO
  localparam int ACK_LIMIT = 4000;
  localparam int MAX_FRAME_BYTES = MAX_RX_FRAME;
  localparam int TAIL_FIRST = 64;        // first of the lowest-priority rules
  localparam int TAIL_RULES = NUM_RULES - TAIL_FIRST;
  localparam int RACE_WINDOW = 64;       // cycles around a rule commit in which a hit on the rule races it
  localparam int MARK_AT = 40;           // marker offset from the IPv4 header, behind a 20-byte TCP header
  localparam logic [31:0] MARK = 32'hC0DE_7051;

  // RUN OPTIONS
  longint unsigned seed = 1;
  int unsigned run_cycles = 60000;
  int trace_file = 0;

  // CORE BOUNDARY
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [NUM_PORTS-1:0]        rx_valid = '0;
  logic [NUM_PORTS-1:0]        rx_ready;
  logic [NUM_PORTS-1:0][31:0]  rx_data = '0;
  logic [NUM_PORTS-1:0]        rx_last = '0;
  logic [NUM_PORTS-1:0][1:0]   rx_bytes = '0;
  logic [NUM_PORTS-1:0]        tx_valid;
  logic [NUM_PORTS-1:0]        tx_ready = '0;
  logic [NUM_PORTS-1:0][31:0]  tx_data;
  logic [NUM_PORTS-1:0]        tx_last;
  logic [NUM_PORTS-1:0][1:0]   tx_bytes;
  logic [NUM_PORTS-1:0][10:0]  tx_space = '0;
  logic                        po_valid = 1'b0;
  logic                        po_ready;
  logic [31:0]                 po_data = '0;
  logic                        po_last = 1'b0;
  logic [1:0]                  po_bytes = '0;
  logic                        pi_valid;
  logic                        pi_ready = 1'b0;
  logic [31:0]                 pi_data;
  logic                        pi_last;
  logic [1:0]                  pi_bytes;
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        reg_error;
  logic                        trace_valid;
  logic [TRACE_W-1:0]          trace_data;
  logic [NUM_PORTS-1:0]        link_up = '1;
  logic [NUM_PORTS-1:0]        pause_rx = '0;
  logic [NUM_PORTS-1:0]        pause_tx = '0;
  logic                        soft_reset_req;

  ofp_core dut (.*);

  always #10 clk = ~clk;

  tb_random rng;

  typedef byte unsigned frame_t [$];

  // KEY POOLS
  logic [47:0] dst_pool [POOL];
  logic [47:0] src_pool [POOL];
  logic [31:0] ip_pool  [POOL];
  logic [15:0] l4_pool  [POOL];
  logic [1:0]  table_profile [NUM_TABLES];
  logic [KEY_W-1:0] table_mask [NUM_TABLES];

  function automatic tuple_t field_tuple(input int table_id, input int entry);
    tuple_t t = '0;
    case (table_id)
      0: t.eth_dst = dst_pool[entry];
      1: t.ip_dst  = ip_pool[entry];
      2: t.l4_dst  = l4_pool[entry];
      default: t.eth_src = src_pool[entry];
    endcase
    return t;
  endfunction

  function automatic logic [KEY_W-1:0] pool_key(input int table_id, input int entry);
    return key_select(table_profile[table_id], field_tuple(table_id, entry)) & table_mask[table_id];
  endfunction

  function automatic logic [SLOT_W-1:0] candidate(input logic [KEY_W-1:0] key, input int which);
    case (which)
      0: return {1'b0, h3_hash(key, H3_MATRIX_0)};
      1: return {1'b0, h3_hash(key, H3_MATRIX_1)};
      2: return {1'b1, h3_hash(key, H3_MATRIX_2)};
      default: return {1'b1, h3_hash(key, H3_MATRIX_3)};
    endcase
  endfunction

  function automatic bit shares_slot(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b,
                                     output logic [SLOT_W-1:0] slot);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        if (candidate(a, i) == candidate(b, j)) begin
          slot = candidate(a, i);
          return 1'b1;
        end
    slot = '0;
    return 1'b0;
  endfunction

  logic [SLOT_W-1:0] shared_slot [POOL];

  // The colliders are searched for so that a write into a valid slot with another key happens.
  task automatic make_pools();
    tuple_t ones = '0;
    for (int e = 0; e < POOL; e++) begin
      dst_pool[e] = {rng.word()[15:0] & 16'hFEFF, rng.word()};
      src_pool[e] = {rng.word()[15:0] & 16'hFEFF, rng.word()};
      ip_pool[e]  = rng.word();
      l4_pool[e]  = rng.word()[15:0];
    end
    table_profile[0] = 2'd0;
    table_profile[1] = 2'd3;
    table_profile[2] = 2'd1;
    table_profile[3] = 2'd0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      ones = '0;
      case (t)
        0: ones.eth_dst = '1;
        1: ones.ip_dst  = '1;
        2: ones.l4_dst  = '1;
        default: ones.eth_src = '1;
      endcase
      table_mask[t] = key_select(table_profile[t], ones);
    end
    for (int e = PRIMARY; e < POOL; e++) begin
      int tries = 0;
      logic [SLOT_W-1:0] slot;
      do begin
        dst_pool[e] = {rng.word()[15:0] & 16'hFEFF, rng.word()};
        tries++;
      end while (!shares_slot(pool_key(0, e - PRIMARY), pool_key(0, e), slot) && tries < 100000);
      shared_slot[e - PRIMARY] = slot;
      shared_slot[e] = slot;
    end
  endtask

  // FRAME GENERATOR

  // Marked frames as sent, up to the marker, by marker serial
  typedef struct {
    frame_t bytes;
    int     l3;
    int     tags;
    int     labels;
  } sent_t;

  sent_t        sent_frames [int unsigned];
  logic [31:0]  frame_serial = 0;
  longint       last_mark = -1;          // serial of the frame just made, -1 unmarked

  function automatic void put16(ref frame_t f, input logic [15:0] value);
    f.push_back(value[15:8]);
    f.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref frame_t f, input logic [31:0] value);
    put16(f, value[31:16]);
    put16(f, value[15:0]);
  endfunction

  function automatic frame_t make_frame();
    frame_t f;
    int unsigned length, tags, labels, l3, total;
    logic [47:0] dst = dst_pool[rng.chance(35) ? 0 : rng.below(POOL)];
    logic [47:0] src = src_pool[rng.below(POOL)];
    int unsigned kind = rng.below(100);
    logic [15:0] checksum_sum;
    logic [31:0] sum;
    int mark_at = -1;

    if (rng.chance(5)) dst = {rng.word()[15:0], rng.word()};
    length = rng.chance(70) ? rng.range(MIN_FRAME, 128) :
             rng.chance(80) ? rng.range(129, 600) : rng.range(601, MAX_FRAME_BYTES);

    for (int b = 0; b < 6; b++) f.push_back(dst[47 - 8*b -: 8]);
    for (int b = 0; b < 6; b++) f.push_back(src[47 - 8*b -: 8]);

    tags = rng.chance(70) ? 0 : rng.range(1, rng.chance(10) ? 3 : 2);
    for (int v = 0; v < tags; v++) begin
      put16(f, v == 0 && rng.chance(30) ? 16'h88A8 : 16'h8100);
      put16(f, rng.word()[15:0]);
    end

    if (kind < 15) begin
      labels = rng.range(1, rng.chance(10) ? 4 : 3);
      put16(f, 16'h8847);
      for (int l = 0; l < labels; l++)
        put32(f, {rng.word()[19:0], 3'(rng.below(8)), l == labels - 1 ? 1'b1 : 1'b0,
                  8'(rng.chance(20) ? rng.below(3) : 64)});
    end

    if (kind < 10 || kind >= 25) begin
      if (kind >= 25) put16(f, 16'h0800);
      l3 = f.size();
      total = length - l3;
      if (rng.chance(3)) total = total + rng.range(1, 40);
      f.push_back(rng.chance(2) ? 8'h55 : 8'h45);
      f.push_back(8'(rng.below(256)));
      put16(f, 16'(total));
      put16(f, rng.word()[15:0]);
      put16(f, rng.chance(5) ? 16'h2000 : rng.chance(3) ? 16'h0010 : 16'h4000);
      f.push_back(8'(rng.chance(25) ? rng.below(3) : rng.range(3, 255)));
      f.push_back(rng.chance(45) ? 8'd17 : rng.chance(70) ? 8'd6 : rng.chance(60) ? 8'd1 : 8'd47);
      put16(f, 16'h0000);
      put32(f, src_pool[rng.below(POOL)][31:0]);
      put32(f, rng.chance(90) ? ip_pool[rng.below(POOL)] : rng.word());

      sum = 0;
      for (int b = 0; b < 20; b += 2) sum += {16'd0, f[l3 + b], f[l3 + b + 1]};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      checksum_sum = ~sum[15:0];
      f[l3 + 10] = checksum_sum[15:8];
      f[l3 + 11] = checksum_sum[7:0];

      put16(f, rng.word()[15:0]);
      put16(f, rng.chance(85) ? l4_pool[rng.below(POOL)] : rng.word()[15:0]);
      if (length >= l3 + MARK_AT + 8) mark_at = int'(l3);
    end else if (kind >= 15) begin
      put16(f, rng.chance(50) ? 16'h88B5 : rng.word()[15:0]);
    end

    while (f.size() < length) f.push_back(8'(rng.below(256)));
    while (f.size() > MAX_FRAME_BYTES) void'(f.pop_back());

    // a UDP checksum of zero in some marked frames, which an L4 update must keep
    if (mark_at >= 0 && f[mark_at + 9] == 8'd17 && rng.chance(15)) begin
      f[mark_at + 26] = 8'h00;
      f[mark_at + 27] = 8'h00;
    end

    // The marker lies past every field that an action edits, so the frame can be found again at egress.
    last_mark = -1;
    if (mark_at >= 0 && mark_at + MARK_AT + 8 <= f.size()) begin
      sent_t sent;
      for (int b = 0; b < 4; b++) begin
        f[mark_at + MARK_AT + b] = MARK[31 - 8*b -: 8];
        f[mark_at + MARK_AT + 4 + b] = frame_serial[31 - 8*b -: 8];
      end
      for (int b = 0; b < mark_at + MARK_AT; b++) sent.bytes.push_back(f[b]);
      sent.l3 = mark_at;
      sent.tags = int'(tags);
      sent.labels = int'(labels);
      sent_frames[frame_serial] = sent;
      last_mark = longint'(frame_serial);
      frame_serial++;
    end
    return f;
  endfunction

  // LANE DRIVERS, four ports and packet-out
  frame_t lane_frame [NUM_PORTS+1];
  int     lane_word  [NUM_PORTS+1];
  int     lane_gap   [NUM_PORTS+1];
  bit     lane_busy  [NUM_PORTS+1];
  int unsigned lane_idle_percent [NUM_PORTS+1];
  longint lane_serial [NUM_PORTS+1];     // marker serial of the lane's frame, -1 unmarked

  function automatic logic [31:0] frame_word(input int lane, input int index);
    logic [31:0] value = '0;
    for (int b = 0; b < 4; b++)
      if (4*index + b < lane_frame[lane].size()) value[31 - 8*b -: 8] = lane_frame[lane][4*index + b];
    return value;
  endfunction

  function automatic int frame_words(input int lane);
    return (lane_frame[lane].size() + 3) / 4;
  endfunction

  // TX FIFO MODELS
  int tx_level [NUM_PORTS];
  int tx_partial [NUM_PORTS];
  int space_history [NUM_PORTS][3];

  // Cycles inside a frame in which the lane offers no word, and the longest run of them
  bit tx_in_frame [NUM_PORTS];
  int tx_gap_run [NUM_PORTS];
  int tx_gap_longest = 0;
  longint tx_gap_cycles = 0;
  longint tx_frame_cycles = 0;

  // RESET CONTROL
  int unsigned cycle = 0;
  int unsigned reset_left = 16;
  int unsigned next_hard_reset = 0;
  int unsigned core_resets = 0, soft_resets = 0;
  bit          after_reset = 1'b0;

  // ACTIVITY, to show that the run exercised the core
  int unsigned words_in = 0, frames_in = 0, frames_out = 0, packet_ins = 0, acks = 0, errors_seen = 0;
  int unsigned traces = 0, errors = 0, reset_accepts = 0;

  // RULES 64 TO 71
  // Hits are taken from the counter update that a wildcard hit offers, so they are the lookups that the rule decided.
  int unsigned tail_hits = 0, tail_race_hits = 0, tail_writes = 0, tail_deletes = 0;
  int unsigned tail_hits_by_rule [TAIL_RULES];
  int          tail_miss_table [TAIL_RULES];    // table of the table-miss rule last planned there, or -1
  longint      tail_last_hit [TAIL_RULES];
  longint      tail_last_commit [TAIL_RULES];
  longint      last_rule_accept = -1;

  // REFUSED RULE NUMBERS
  int unsigned refused_index = 0, refused_busy = 0, accepts_after_refusal = 0, refused_counter = 0;
  int unsigned base_accepted = 0, base_epoch = 0;
  bit          base_valid = 1'b0, accept_due = 1'b0;
  int          refuse_watch = 0;       // -1 until the refused commit's answer, then the cycles left after it

  // TOS EDITS SEEN AT EGRESS
  localparam int EGRESS_MAX = 2048;
  byte unsigned egress_bytes [NUM_PORTS+1][EGRESS_MAX];
  int           egress_size [NUM_PORTS+1];
  int unsigned marked_out = 0, tos_edits = 0, dscp_only = 0, ecn_only = 0, dscp_and_ecn = 0;
  int unsigned tos_with_ttl = 0, tos_with_address = 0;
  int unsigned tos_decisions = 0, tos_decisions_chained = 0;

  // PROFILE WRITES RACING LOOKUPS
  longint      profile_write_at [int];
  longint      profile_read_at [int];
  int unsigned profile_races = 0;

  // HOST OPERATIONS
  // OP_BASE, OP_REFUSE, OP_STATUS and OP_ACCEPT check a refused rule number, below.
  typedef enum int {OP_WRITE, OP_READ, OP_POLL, OP_IDLE, OP_RULE_GAP, OP_BASE, OP_REFUSE, OP_STATUS,
                    OP_ACCEPT} op_kind_e;
  typedef struct {
    op_kind_e    kind;
    logic [15:0] addr;
    logic [31:0] data;
  } op_t;

  op_t host_ops [$];
  bit  host_waiting = 1'b0;
  int  host_wait_cycles = 0;
  int  host_idle = 0;
  int  poll_tries = 0;
  op_t host_current;

  task automatic push_write(input logic [15:0] addr, input logic [31:0] data);
    host_ops.push_back('{OP_WRITE, addr, data});
  endtask

  task automatic push_read(input logic [15:0] addr);
    host_ops.push_back('{OP_READ, addr, 32'd0});
  endtask

  task automatic stage_words(input logic [15:0] base, input logic [KEY_W-1:0] value,
                             input logic [31:0] fifth_extra);
    for (int w = 0; w < 4; w++) push_write(base + 16'(4*w), value[32*w +: 32]);
    push_write(base + 16'd16, {16'd0, value[143:128]} | fifth_extra);
  endtask

  function automatic logic [31:0] commit_word(input commit_op_e op, input int table_id, input int index);
    return {14'd0, 10'(index), 2'd0, 2'(table_id), 1'b0, op};
  endfunction

  function automatic instr_t random_instr(input int table_id);
    instr_t instr = '0;
    instr.write_actions = rng.chance(85);
    instr.clear_actions = rng.chance(10);
    instr.profile = 9'(rng.below(24));
    instr.counter = 10'(rng.chance(60) ? rng.below(24) : rng.below(TABLE_SLOTS));
    if (table_id < NUM_TABLES - 1 && rng.chance(60)) begin
      instr.goto_valid = 1'b1;
      instr.goto_table = 2'(rng.range(table_id + 1, NUM_TABLES - 1));
    end else if (rng.chance(4)) begin
      instr.goto_valid = 1'b1;
      instr.goto_table = 2'(rng.below(NUM_TABLES));
    end
    if (rng.chance(3)) instr.reserved = 12'(rng.below(4096));
    return instr;
  endfunction

  int hot_profile = 0;                  // profile of the entry that a third of the traffic hits

  task automatic plan_exact_write();
    int table_id = int'(rng.below(NUM_TABLES));
    int entry = int'(rng.below(POOL));
    logic [KEY_W-1:0] key;
    int slot;
    instr_t instr;
    if (rng.chance(40)) table_id = 0;
    // The hot entry is rewritten in place often, so that commits meet lookups of the same word.
    if (rng.chance(35)) begin
      table_id = 0;
      entry = 0;
    end
    instr = random_instr(table_id);
    if (table_id == 0 && entry == 0) hot_profile = int'(instr.profile);
    key = pool_key(table_id, entry);
    slot = int'(candidate(key, entry == 0 && table_id == 0 ? 0 : int'(rng.below(4))));
    if (table_id == 0 && (entry >= PRIMARY || entry < POOL - PRIMARY) && rng.chance(60))
      slot = int'(shared_slot[entry]);
    if (rng.chance(5)) slot = int'(rng.below(TABLE_SLOTS));
    stage_words(REG_STAGE_KEY0, key, 32'd0);
    push_write(REG_STAGE_INSTR_LO, instr[31:0]);
    push_write(REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
    push_write(REG_COMMIT, commit_word(COMMIT_EXACT_WRITE, table_id, slot));
    push_read(REG_COMMIT_STATUS);
  endtask

  function automatic int tail_rule();
    return TAIL_FIRST + int'(rng.below(TAIL_RULES));
  endfunction

  // Half of the commits to rules 64 to 71 go to the one hit last, so that they meet lookups that hit it.
  function automatic int hot_tail_rule();
    int hot = -1;
    for (int t = 0; t < TAIL_RULES; t++)
      if (tail_last_hit[t] >= 0 && (hot < 0 || tail_last_hit[t] > tail_last_hit[hot])) hot = t;
    return hot < 0 || rng.chance(50) ? tail_rule() : TAIL_FIRST + hot;
  endfunction

  // Table-miss rules sit mostly among rules 64 to 71, so that those are hit by every lookup that misses above them.
  // A rewrite of a table-miss rule there often keeps its table and shape, so that lookups hit it on both sides.
  task automatic plan_rule_write(input int index, input op_kind_e commit_kind = OP_WRITE);
    int table_id = int'(rng.below(NUM_TABLES));
    int entry = int'(rng.below(POOL));
    logic [KEY_W-1:0] value;
    logic [KEY_W-1:0] care;
    instr_t instr;
    int unsigned shape = rng.below(100);
    logic [KEY_W-1:0] noise;
    bit keep_miss = index >= TAIL_FIRST && index < NUM_RULES && tail_miss_table[index - TAIL_FIRST] >= 0 &&
                    rng.chance(60);
    if (keep_miss) table_id = tail_miss_table[index - TAIL_FIRST];
    value = pool_key(table_id, entry);
    care = table_mask[table_id];
    instr = random_instr(table_id);
    if (keep_miss || rng.chance(index >= TAIL_FIRST ? 45 : 4)) care = '0;
    if (index >= TAIL_FIRST && index < NUM_RULES) tail_miss_table[index - TAIL_FIRST] = care == '0 ? table_id : -1;
    else if (shape < 50) begin
      for (int b = 0; b < KEY_W; b++) if (rng.chance(15)) care[b] = 1'b0;
    end else if (shape < 62) care = care | (rng.chance(50) ? {KEY_W{1'b1}} : '0);
    for (int w = 0; w < 4; w++) noise[32*w +: 32] = rng.word();
    noise[143:128] = rng.word()[15:0];
    value = value | (noise & ~care);
    instr.counter = '0;
    if (commit_kind == OP_ACCEPT && instr.goto_valid && int'(instr.goto_table) <= table_id) instr.goto_valid = 1'b0;
    stage_words(REG_STAGE_KEY0, value, 32'd0);
    stage_words(REG_STAGE_MASK0, care, {14'd0, 2'(table_id), 16'd0});
    push_write(REG_STAGE_INSTR_LO, instr[31:0]);
    push_write(REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
    host_ops.push_back('{commit_kind, REG_COMMIT, commit_word(COMMIT_RULE_WRITE, table_id, index)});
    push_read(REG_COMMIT_STATUS);
  endtask

  // A rule number of 72 or more must be refused and change nothing. The refusal is checked once the rule-write
  // interval has passed, so that the answer must be COMMIT_ERR_INDEX, and a rule write right after it must be
  // accepted, because the refused one must not have started the interval.
  task automatic plan_refused_rule();
    int index = rng.chance(50) ? int'(rng.range(NUM_RULES, 127)) : int'(rng.range(128, TABLE_SLOTS - 1));
    commit_op_e op = rng.chance(70) ? COMMIT_RULE_WRITE : COMMIT_RULE_DELETE;
    logic [KEY_W-1:0] care = '0;
    stage_words(REG_STAGE_MASK0, care, {14'd0, 2'(rng.below(NUM_TABLES)), 16'd0});
    host_ops.push_back('{OP_RULE_GAP, 16'd0, 32'd0});
    host_ops.push_back('{OP_BASE, REG_COMMIT_STATUS, 32'd0});
    host_ops.push_back('{OP_REFUSE, REG_COMMIT, commit_word(op, int'(rng.below(NUM_TABLES)), index)});
    host_ops.push_back('{OP_STATUS, REG_COMMIT_STATUS, 32'd0});
    plan_rule_write(hot_tail_rule(), OP_ACCEPT);
  endtask

  function automatic action_set_t random_actions();
    action_set_t a = '0;
    a.output_valid = rng.chance(88);
    a.out_port = 3'(rng.chance(80) ? rng.below(4) : rng.chance(70) ? 4 : rng.range(5, 7));
    a.drop = rng.chance(4);
    a.pop_vlan = rng.chance(12);
    a.push_vlan = rng.chance(12);
    a.pop_mpls = rng.chance(8);
    a.pop_mpls_type = rng.chance(70) ? 16'h0800 : rng.word()[15:0];
    a.push_mpls = rng.chance(8);
    a.dec_mpls_ttl = rng.chance(8);
    a.dec_nw_ttl = rng.chance(25);

    // Every slot holds a value, valid or not. A profile sets each type in about a fifth of the cases, a few set
    // all ten, and the address and port values sometimes equal those of the frames.
    a.values.eth_dst = {rng.word()[15:0], rng.word()};
    a.values.eth_src = {rng.word()[15:0], rng.word()};
    a.values.vlan_vid = 12'(rng.word());
    a.values.vlan_pcp = 3'(rng.below(8));
    a.values.mpls_label = 20'(rng.word());
    a.values.mpls_tc = 3'(rng.below(8));
    a.values.ip_src = rng.chance(30) ? src_pool[rng.below(POOL)][31:0] : rng.word();
    a.values.ip_dst = rng.chance(30) ? ip_pool[rng.below(POOL)] : rng.word();
    a.values.l4_src = rng.word()[15:0];
    a.values.l4_dst = rng.chance(30) ? l4_pool[rng.below(POOL)] : rng.word()[15:0];
    if (rng.chance(6)) a.field_valid = '1;
    else for (int t = 0; t < NUM_FIELDS; t++) a.field_valid[t] = rng.chance(20);
    a.set_dscp = rng.chance(35);
    a.ip_dscp = 6'(rng.below(64));
    a.set_ecn = rng.chance(35);
    a.ip_ecn = 2'(rng.below(4));
    return a;
  endfunction

  task automatic plan_profile(input int index);
    logic [PROFILE_W-1:0] profile = profile_word(random_actions());
    for (int w = 0; w < PROFILE_WORDS; w++) push_write(profile_stage_address(w), profile[32*w +: 32]);
    push_write(REG_COMMIT, commit_word(COMMIT_PROFILE, 0, index));
    push_read(REG_COMMIT_STATUS);
  endtask

  task automatic plan_counter_read();
    logic [31:0] select = '0;
    select[9:0] = 10'(rng.chance(70) ? rng.below(24) : rng.below(TABLE_SLOTS));
    select[13:12] = 2'(rng.below(NUM_TABLES));
    select[16] = rng.chance(30);
    if (select[16]) select[9:0] = 10'(rng.below(NUM_RULES));
    select[20] = rng.chance(25);
    if (select[16] && rng.chance(8)) begin
      // A rule counter of 72 or more does not exist, and its select is refused.
      select[9:0] = 10'(rng.range(NUM_RULES, TABLE_SLOTS - 1));
      host_ops.push_back('{OP_REFUSE, REG_COUNT_SELECT, select});
      return;
    end
    push_write(REG_COUNT_SELECT, select);
    host_ops.push_back('{OP_POLL, REG_COUNT_STATUS, 32'd0});
    for (int w = 0; w < 5; w++) push_read(REG_COUNT_PKT_LO + 16'(4*w));
  endtask

  task automatic plan_setup();
    push_read(REG_ID);
    for (int t = 0; t < NUM_TABLES; t++) begin
      logic [15:0] base = REG_TABLE_BASE + 16'(t * 32);
      push_write(base + REG_TABLE_PROFILE, {30'd0, table_profile[t]});
      for (int w = 0; w < 4; w++) push_write(base + REG_TABLE_MASK0 + 16'(4*w), table_mask[t][32*w +: 32]);
      push_write(base + REG_TABLE_MASK0 + 16'd16, {16'd0, table_mask[t][143:128]});
    end
    for (int p = 0; p < 24; p++) plan_profile(p);
    for (int r = 0; r < 6; r++) plan_exact_write();
    plan_rule_write(tail_rule());
  endtask

  int unsigned last_rule_commit = 0;
  int unsigned soft_resets_planned = 0;

  task automatic plan_batch();
    int unsigned pick = rng.below(1000);
    if (pick < 330) plan_exact_write();
    else if (pick < 400) begin
      push_write(REG_COMMIT, commit_word(COMMIT_EXACT_DELETE, int'(rng.below(NUM_TABLES)),
                                          int'(rng.below(TABLE_SLOTS))));
      push_read(REG_COMMIT_STATUS);
    end else if (pick < 560) begin
      if (cycle - last_rule_commit > RULE_WRITE_INTERVAL || rng.chance(10)) begin
        plan_rule_write(rng.chance(40) ? hot_tail_rule() : int'(rng.below(TAIL_FIRST)));
        last_rule_commit = cycle;
      end else plan_counter_read();
    end else if (pick < 590) begin
      push_write(REG_COMMIT, commit_word(COMMIT_RULE_DELETE, 0,
                                          rng.chance(50) ? hot_tail_rule() : int'(rng.below(NUM_RULES))));
      push_read(REG_COMMIT_STATUS);
    end else if (pick < 596) begin
      plan_refused_rule();
      last_rule_commit = cycle;
    end else if (pick < 660) plan_profile(rng.chance(40) ? hot_profile : int'(rng.below(24)));
    else if (pick < 820) plan_counter_read();
    else if (pick < 880) begin
      for (int t = 0; t < NUM_TABLES; t++)
        for (int w = 0; w < 4; w++) push_read(REG_TABLE_COUNT_BASE + 16'(16*t + 4*w));
    end else if (pick < 920) begin
      for (int v = 0; v < 8; v++) push_read(REG_DROP_BASE + 16'(4*v));
      for (int q = 0; q < 5; q++)
        for (int w = 0; w < 4; w++) push_read(REG_QUEUE_BASE + 16'(16*q + 4*w));
    end else if (pick < 950) begin
      push_read(REG_CYCLE_LO);
      push_read(REG_CYCLE_HI);
      push_read(REG_STATUS);
    end else if (pick < 965) begin
      push_write(REG_QUEUE_BASE + 16'(16 * rng.below(5)), 32'(rng.range(2, 40)));
    end else if (pick < 975) begin
      push_read(16'(rng.below(65536)) & 16'hFFFC);
      push_write(REG_COMMIT, {29'd0, 3'(rng.range(5, 7))});
      push_read(REG_COMMIT_STATUS);
    end else if (pick < 978 && soft_resets_planned < 2) begin
      push_write(REG_CONTROL, 32'd1);
      soft_resets_planned++;
    end else begin
      host_ops.push_back('{OP_IDLE, 16'd0, 32'(rng.range(50, 600))});
    end
  endtask

  // The packet-out header goes ahead of the frame in a queue of its own, and the lane takes the whole frame at
  // once. Verilator 5.046 kept only the last byte when push_front wrote the element of an array of queues.
  task automatic start_frame(input int lane);
    frame_t frame = make_frame();
    lane_serial[lane] = last_mark;
    if (lane == NUM_PORTS) begin
      logic [31:0] header = '0;
      header[2:0] = rng.chance(60) ? PORT_TABLE : 3'(rng.below(4));
      frame = {header[31:24], header[23:16], header[15:8], header[7:0], frame};
    end
    lane_frame[lane] = frame;
    lane_word[lane] = 0;
    lane_busy[lane] = 1'b1;
  endtask

  function automatic int unsigned reset_epoch();
    return core_resets + soft_resets;
  endfunction

  // DECISIONS OF MARKED FRAMES
  // The decisions of one lane leave the chain in the order in which the lane's frames were taken, so each lane
  // keeps the marker serials of its frames in flight, -1 for an unmarked frame. A core reset drops them all.
  // Each lane has a ring, because Verilator 5.046 let the elements of an array of queues share one queue when they
  // were written in a loop.
  localparam int RING = 256;
  longint      in_flight [NUM_PORTS+1][RING];
  int          flight_head [NUM_PORTS+1];
  int          flight_tail [NUM_PORTS+1];
  decision_t   marked_decision [int unsigned];
  int unsigned unpaired = 0, packet_outs = 0, packet_out_decisions = 0;

  task automatic push_flight(input int lane, input longint serial);
    if (flight_tail[lane] - flight_head[lane] == RING) begin
      $display("ERROR cycle %0d: more than %0d frames of lane %0d in flight", cycle - 1, RING, lane);
      errors++;
      return;
    end
    in_flight[lane][flight_tail[lane] % RING] = serial;
    flight_tail[lane]++;
  endtask

  function automatic logic [31:0] sent32(input sent_t sent, input int at);
    return {sent.bytes[at], sent.bytes[at+1], sent.bytes[at+2], sent.bytes[at+3]};
  endfunction

  task automatic note_decision(input decision_t d);
    int lane = int'(d.meta.in_port);
    longint serial;
    if (lane > NUM_PORTS || flight_head[lane] == flight_tail[lane]) begin
      if (unpaired++ < 5) $display("ERROR cycle %0d: decision of lane %0d without a frame in flight", cycle - 1, lane);
      errors++;
      return;
    end
    serial = in_flight[lane][flight_head[lane] % RING];
    flight_head[lane]++;
    if (lane == NUM_PORTS) packet_out_decisions++;
    if (serial < 0) return;

    // The tuple must be that of the frame, or the pairing is off.
    if (!d.meta.bad && (int'(d.tuple.vlan_count) != sent_frames[serial].tags ||
        int'(d.tuple.mpls_count) != sent_frames[serial].labels ||
        (d.tuple.ipv4_valid && (d.tuple.ip_src != sent32(sent_frames[serial], sent_frames[serial].l3 + 12) ||
                                d.tuple.ip_dst != sent32(sent_frames[serial], sent_frames[serial].l3 + 16))))) begin
      $display("ERROR cycle %0d: decision of lane %0d with tags %0d labels %0d IPv4 %b %h %h for frame %0d",
               cycle - 1, lane, d.tuple.vlan_count, d.tuple.mpls_count, d.tuple.ipv4_valid, d.tuple.ip_src,
               d.tuple.ip_dst, serial);
      errors++;
    end
    marked_decision[serial] = d;
  endtask

  // SET-FIELDS SEEN AT EGRESS
  int unsigned fields_applied [NUM_FIELDS];
  int unsigned fields_by_count [NUM_FIELDS+1];
  int unsigned joined_ip = 0, joined_l4 = 0, zero_udp_kept = 0, icmp_kept = 0, popped_other = 0;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // RFC 1624: HC' = ~(~HC + ~m + m'), with every term of the frame in one sum
  function automatic logic [15:0] rfc1624(input logic [15:0] checksum, input logic [15:0] terms [$]);
    logic [15:0] sum = ~checksum;
    foreach (terms[i]) sum = ones_add(sum, terms[i]);
    return ~sum;
  endfunction

  function automatic void put_bytes(ref frame_t f, input int at, input logic [31:0] value, input int count);
    for (int b = 0; b < count; b++) f[at + b] = value[8*count - 1 - 8*b -: 8];
  endfunction

  // The IPv4 header and the 20 bytes behind it as they must leave, from the sent frame and the action set.
  // ip_terms and l4_terms count the terms of each checksum update.
  function automatic frame_t expected_l3(input sent_t sent, input decision_t d, output int ip_terms_used,
                                         output int l4_terms_used, output logic [NUM_FIELDS-1:0] applied);
    action_set_t a = d.actions;
    frame_t f;
    int l3 = sent.l3;
    int l4 = l3 + 20;
    int at = l4 + (d.tuple.l4_kind == L4_TCP ? 16 : 6);
    logic [15:0] ip_terms [$], l4_terms [$];
    logic [7:0] tos;
    bit l4_edit = d.tuple.l4_kind == L4_TCP || d.tuple.l4_kind == L4_UDP;
    logic [15:0] checksum;
    for (int b = 0; b < 40; b++) f.push_back(sent.bytes[l3 + b]);
    applied = '0;
    ip_terms_used = 0;
    l4_terms_used = 0;
    if (!d.tuple.ipv4_valid) return f;

    if (a.dec_nw_ttl) begin
      ip_terms.push_back(~{f[8], f[9]});
      f[8] = f[8] - 8'd1;
      ip_terms.push_back({f[8], f[9]});
    end
    if (a.set_dscp || a.set_ecn) begin
      tos = {a.set_dscp ? a.ip_dscp : f[1][7:2], a.set_ecn ? a.ip_ecn : f[1][1:0]};
      ip_terms.push_back(~{8'h00, f[1]});
      ip_terms.push_back({8'h00, tos});
      f[1] = tos;
    end
    for (int t = FIELD_IP_SRC; t <= FIELD_IP_DST; t++)
      if (a.field_valid[t]) begin
        int place = t == FIELD_IP_SRC ? 12 : 16;
        logic [31:0] old = {f[place], f[place+1], f[place+2], f[place+3]};
        logic [31:0] value = 32'(field_value(a, field_e'(t)));
        logic [15:0] terms [4] = '{~old[31:16], ~old[15:0], value[31:16], value[15:0]};
        foreach (terms[i]) begin
          ip_terms.push_back(terms[i]);
          if (l4_edit) l4_terms.push_back(terms[i]);
        end
        put_bytes(f, place, value, 4);
        applied[t] = 1'b1;
      end
    if (ip_terms.size() > 0) put_bytes(f, 10, 32'(rfc1624({f[10], f[11]}, ip_terms)), 2);

    if (l4_edit) begin
      for (int t = FIELD_L4_SRC; t <= FIELD_L4_DST; t++)
        if (a.field_valid[t]) begin
          int place = t == FIELD_L4_SRC ? 20 : 22;
          l4_terms.push_back(~{f[place], f[place+1]});
          l4_terms.push_back(16'(field_value(a, field_e'(t))));
          put_bytes(f, place, 32'(field_value(a, field_e'(t))), 2);
          applied[t] = 1'b1;
        end
      checksum = {f[at - l3], f[at - l3 + 1]};
      if (l4_terms.size() > 0 && !(d.tuple.l4_kind == L4_UDP && checksum == 16'd0)) begin
        checksum = rfc1624(checksum, l4_terms);
        if (d.tuple.l4_kind == L4_UDP && checksum == 16'd0) checksum = 16'hFFFF;
        put_bytes(f, at - l3, 32'(checksum), 2);
      end
    end
    ip_terms_used = ip_terms.size();
    l4_terms_used = l4_terms.size();
    return f;
  endfunction

  // A marked frame must leave on the port of its action set, with its header where the pops and pushes put it,
  // every set-field applied to a header that it carries, and the IPv4 header and the 20 bytes behind it equal to
  // the sent ones but for the TOS, TTL, address, port and checksum edits that the action set makes. The IPv4 edits
  // follow the header that the parser found, also after an MPLS pop of the bottom label to another EtherType.
  task automatic check_egress_frame(input int lane);
    int size = egress_size[lane];
    int base = lane == NUM_PORTS ? 4 : 0;
    logic [31:0] serial;
    bit found = 1'b0;
    int at = 0;
    sent_t sent;
    decision_t d;
    action_set_t a;
    int vlan_left, mpls_left, label_at, ip_terms_used, l4_terms_used, count = 0;
    logic [NUM_FIELDS-1:0] applied;
    frame_t expected;
    string wrong = "";
    applied = '0;
    for (int i = MARK_AT; i + 8 <= size && !found; i++)
      if ({egress_bytes[lane][i], egress_bytes[lane][i+1], egress_bytes[lane][i+2], egress_bytes[lane][i+3]} == MARK) begin
        serial = {egress_bytes[lane][i+4], egress_bytes[lane][i+5], egress_bytes[lane][i+6], egress_bytes[lane][i+7]};
        if (sent_frames.exists(serial)) begin
          found = 1'b1;
          at = i - MARK_AT;
        end
      end
    if (!found) return;
    marked_out++;
    sent = sent_frames[serial];
    if (!marked_decision.exists(serial)) begin
      $display("ERROR cycle %0d: lane %0d frame %0d left without a decision", cycle - 1, lane, serial);
      errors++;
      return;
    end
    d = marked_decision[serial];
    a = d.actions;
    sent_frames.delete(serial);
    marked_decision.delete(serial);

    // port and header place
    vlan_left = sent.tags - (a.pop_vlan && sent.tags > 0 ? 1 : 0);
    vlan_left += a.push_vlan && vlan_left < 2 ? 1 : 0;
    mpls_left = sent.labels - (a.pop_mpls && sent.labels > 0 ? 1 : 0);
    mpls_left += a.push_mpls && mpls_left < 3 ? 1 : 0;
    label_at = base + 14 + 4 * vlan_left;
    if (d.verdict != VERDICT_FORWARD || !a.output_valid || lane != (a.out_port == PORT_HOST ? NUM_PORTS : int'(a.out_port)) ||
        at != label_at + 4 * mpls_left) begin
      $display("ERROR cycle %0d: lane %0d frame %0d with verdict %0d, output %b to %0d, IPv4 at %0d for %0d", cycle - 1,
               lane, serial, d.verdict, a.output_valid, a.out_port, at, label_at + 4 * mpls_left);
      errors++;
      return;
    end

    // Ethernet, the outer tag and the top label
    for (int t = FIELD_ETH_DST; t <= FIELD_ETH_SRC; t++) begin
      int place = t == FIELD_ETH_DST ? 0 : 6;
      logic [47:0] value = a.field_valid[t] ? field_value(a, field_e'(t)) : '0;
      for (int b = 0; b < 6; b++) begin
        logic [7:0] want = a.field_valid[t] ? value[47 - 8*b -: 8] : sent.bytes[place + b];
        if (egress_bytes[lane][base + place + b] != want)
          wrong = {wrong, $sformatf(" byte %0d %02h for %02h", place + b, egress_bytes[lane][base + place + b], want)};
      end
      if (a.field_valid[t]) applied[t] = 1'b1;
    end
    if (vlan_left > 0) begin
      logic [15:0] tci = {egress_bytes[lane][base + 14], egress_bytes[lane][base + 15]};
      if (a.field_valid[FIELD_VLAN_VID] && tci[11:0] != a.values.vlan_vid)
        wrong = {wrong, $sformatf(" VID %03h for %03h", tci[11:0], a.values.vlan_vid)};
      if (a.field_valid[FIELD_VLAN_PCP] && tci[15:13] != a.values.vlan_pcp)
        wrong = {wrong, $sformatf(" PCP %0d for %0d", tci[15:13], a.values.vlan_pcp)};
      applied[FIELD_VLAN_VID] = a.field_valid[FIELD_VLAN_VID];
      applied[FIELD_VLAN_PCP] = a.field_valid[FIELD_VLAN_PCP];
    end
    if (mpls_left > 0) begin
      logic [31:0] label = {egress_bytes[lane][label_at], egress_bytes[lane][label_at + 1],
                            egress_bytes[lane][label_at + 2], egress_bytes[lane][label_at + 3]};
      if (a.field_valid[FIELD_MPLS_LABEL] && label[31:12] != a.values.mpls_label)
        wrong = {wrong, $sformatf(" label %05h for %05h", label[31:12], a.values.mpls_label)};
      if (a.field_valid[FIELD_MPLS_TC] && label[11:9] != a.values.mpls_tc)
        wrong = {wrong, $sformatf(" TC %0d for %0d", label[11:9], a.values.mpls_tc)};
      applied[FIELD_MPLS_LABEL] = a.field_valid[FIELD_MPLS_LABEL];
      applied[FIELD_MPLS_TC] = a.field_valid[FIELD_MPLS_TC];
    end

    // IPv4 header and L4
    begin
      logic [NUM_FIELDS-1:0] l3_applied;
      if (a.pop_mpls && sent.labels == 1 && a.pop_mpls_type != 16'h0800) popped_other++;
      expected = expected_l3(sent, d, ip_terms_used, l4_terms_used, l3_applied);
      applied |= l3_applied;
      for (int b = 0; b < 40; b++)
        if (egress_bytes[lane][at + b] != expected[b])
          wrong = {wrong, $sformatf(" IPv4 byte %0d %02h for %02h", b, egress_bytes[lane][at + b], expected[b])};
      if (ip_terms_used > 2 && (l3_applied[FIELD_IP_SRC] || l3_applied[FIELD_IP_DST]) &&
          (a.dec_nw_ttl || a.set_dscp || a.set_ecn)) joined_ip++;
      if ((l3_applied[FIELD_IP_SRC] || l3_applied[FIELD_IP_DST]) && (l3_applied[FIELD_L4_SRC] || l3_applied[FIELD_L4_DST]))
        joined_l4++;
      if (d.tuple.l4_kind == L4_UDP && l4_terms_used > 0 && {sent.bytes[sent.l3 + 26], sent.bytes[sent.l3 + 27]} == 16'd0)
        zero_udp_kept++;
      if (d.tuple.l4_kind == L4_ICMP && (l3_applied[FIELD_IP_SRC] || l3_applied[FIELD_IP_DST])) icmp_kept++;
    end
    if (wrong != "") begin
      $display("ERROR cycle %0d: lane %0d frame %0d, action set %h:%0s", cycle - 1, lane, serial, a, wrong);
      errors++;
    end

    for (int t = 0; t < NUM_FIELDS; t++)
      if (applied[t]) begin
        fields_applied[t]++;
        count++;
      end
    fields_by_count[count]++;

    // TOS edits as seen, kept from the release 2 counts
    if (egress_bytes[lane][at + 1] != sent.bytes[sent.l3 + 1]) begin
      tos_edits++;
      if (egress_bytes[lane][at + 1][7:2] == sent.bytes[sent.l3 + 1][7:2])      ecn_only++;
      else if (egress_bytes[lane][at + 1][1:0] == sent.bytes[sent.l3 + 1][1:0]) dscp_only++;
      else                                                                      dscp_and_ecn++;
      if (egress_bytes[lane][at + 8] != sent.bytes[sent.l3 + 8]) tos_with_ttl++;
      if (applied[FIELD_IP_SRC] || applied[FIELD_IP_DST]) tos_with_address++;
    end
  endtask

  task automatic note_commit_answer();
    logic [2:0] op = host_current.data[2:0];
    int index = int'(host_current.data[17:8]);
    case (host_current.kind)
      OP_BASE: begin
        base_accepted = reg_rdata[31:16];
        base_epoch = reset_epoch();
        base_valid = 1'b1;
      end
      OP_REFUSE: begin
        if (host_current.addr == REG_COMMIT) refuse_watch = 3;
        else                                 refused_counter++;
        if (!reg_error) begin
          $display("ERROR cycle %0d: write %h to %h naming a rule of %0d or more was accepted", cycle - 1,
                   host_current.data, host_current.addr, NUM_RULES);
          errors++;
        end
      end
      OP_STATUS: begin
        accept_due = 1'b0;
        if (base_valid && base_epoch == reset_epoch()) begin
          if (reg_rdata[31:16] != 16'(base_accepted)) begin
            $display("ERROR cycle %0d: a refused rule number moved the accepted commits from %0d to %0d",
                     cycle - 1, base_accepted, reg_rdata[31:16]);
            errors++;
          end
          if (reg_rdata[7:4] == COMMIT_ERR_INDEX) begin
            refused_index++;
            accept_due = 1'b1;
          end else if (reg_rdata[7:4] == COMMIT_ERR_BUSY) begin
            refused_busy++;
          end else begin
            $display("ERROR cycle %0d: a rule number of %0d or more gave COMMIT_STATUS %h", cycle - 1, NUM_RULES,
                     reg_rdata);
            errors++;
          end
        end
        base_valid = 1'b0;
      end
      OP_ACCEPT: begin
        if (accept_due && base_epoch == reset_epoch()) begin
          accepts_after_refusal++;
          if (reg_error) begin
            $display("ERROR cycle %0d: rule write %h refused right after a refused rule number", cycle - 1,
                     host_current.data);
            errors++;
          end
        end
        accept_due = 1'b0;
      end
      default: ;
    endcase

    if ((host_current.kind == OP_WRITE || host_current.kind == OP_ACCEPT) && host_current.addr == REG_COMMIT &&
        !reg_error && (op == COMMIT_RULE_WRITE || op == COMMIT_RULE_DELETE)) begin
      last_rule_accept = cycle - 1;
      if (index >= TAIL_FIRST && index < NUM_RULES) begin
        if (op == COMMIT_RULE_WRITE) tail_writes++;
        else                         tail_deletes++;
        if (tail_last_hit[index - TAIL_FIRST] >= 0 && cycle - 1 - tail_last_hit[index - TAIL_FIRST] < RACE_WINDOW)
          tail_race_hits++;
        tail_last_commit[index - TAIL_FIRST] = cycle - 1;
      end
    end
  endtask

  // CYCLE LOOP
  always @(posedge clk) begin
    // trace of the cycle that just ended
    if (cycle > 0 && trace_file != 0)
      $fwrite(trace_file, "%0d %b %b %h %b %h %h %b %b %h %b %h %b %h %b %b %h %b\n", cycle - 1,
              rst_n, rx_ready, tx_valid, tx_last, tx_bytes, tx_data, po_ready, pi_valid, pi_data,
              pi_last, pi_bytes, reg_ack, reg_rdata, reg_error, trace_valid, trace_data, soft_reset_req);

    // No port may accept a transfer while the core is in reset.
    if (cycle > 0 && !rst_n && (rx_ready != '0 || po_ready)) begin
      if (reset_accepts < 5)
        $display("reset gate violation, cycle %0d: rx_ready %b po_ready %b while rst_n is low", cycle - 1,
                 rx_ready, po_ready);
      reset_accepts++;
    end

    // observe the cycle that just ended
    if (rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rx_valid[p] && rx_ready[p]) begin
          words_in++;
          if (lane_word[p] == 0) push_flight(p, lane_serial[p]);
          lane_word[p]++;
          if (rx_last[p]) begin
            frames_in++;
            lane_busy[p] = 1'b0;
            lane_gap[p] = int'(rng.below(rng.chance(50) ? 4 : 200));
          end
        end
        if (tx_in_frame[p]) begin
          tx_frame_cycles++;
          if (!tx_valid[p]) begin
            tx_gap_cycles++;
            tx_gap_run[p]++;
            if (tx_gap_run[p] > tx_gap_longest) tx_gap_longest = tx_gap_run[p];
          end else begin
            tx_gap_run[p] = 0;
          end
        end
        if (tx_valid[p] && tx_ready[p]) begin
          tx_level[p]++;
          tx_partial[p]++;
          tx_in_frame[p] = !tx_last[p];
          tx_gap_run[p] = 0;
          if (tx_level[p] > FIFO_WORDS) begin
            $display("ERROR cycle %0d: port %0d wrote a word into a full TX FIFO", cycle - 1, p);
            errors++;
          end
          if (tx_last[p]) begin
            frames_out++;
            tx_partial[p] = 0;
          end
        end
      end
      if (po_valid && po_ready) begin
        if (lane_word[NUM_PORTS] == 0) push_flight(NUM_PORTS, lane_serial[NUM_PORTS]);
        lane_word[NUM_PORTS]++;
        if (po_last) begin
          packet_outs++;
          lane_busy[NUM_PORTS] = 1'b0;
          lane_gap[NUM_PORTS] = int'(rng.range(20, 2000));
        end
      end
      if (pi_valid && pi_ready && pi_last) packet_ins++;
      if (trace_valid) traces++;

      // egress frames, packet-in on the last lane
      for (int lane = 0; lane <= NUM_PORTS; lane++) begin
        bit take, last;
        logic [31:0] data;
        logic [1:0] bytes;
        take = lane < NUM_PORTS ? tx_valid[lane] && tx_ready[lane] : pi_valid && pi_ready;
        data = lane < NUM_PORTS ? tx_data[lane] : pi_data;
        last = lane < NUM_PORTS ? tx_last[lane] : pi_last;
        bytes = lane < NUM_PORTS ? tx_bytes[lane] : pi_bytes;
        if (take) begin
          for (int b = 0; b < (last && bytes != 0 ? int'(bytes) : 4); b++)
            if (egress_size[lane] < EGRESS_MAX) begin
              egress_bytes[lane][egress_size[lane]] = data[31 - 8*b -: 8];
              egress_size[lane]++;
            end
          if (last) begin
            check_egress_frame(lane);
            egress_size[lane] = 0;
          end
        end
      end

      // hits on rules 64 to 71, and whether a commit of the same rule was near
      if (dut.count_valid && dut.count.is_rule && int'(dut.count.index) >= TAIL_FIRST) begin
        int tail;
        tail = int'(dut.count.index) - TAIL_FIRST;
        tail_hits++;
        tail_hits_by_rule[tail]++;
        tail_last_hit[tail] = cycle - 1;
        if (tail_last_commit[tail] >= 0 && cycle - 1 - tail_last_commit[tail] < RACE_WINDOW) tail_race_hits++;
      end

      if (dut.dec_valid && dut.dec_ready) note_decision(dut.dec);
      if (dut.dec_valid && dut.dec_ready && (dut.dec.actions.set_dscp || dut.dec.actions.set_ecn)) begin
        int tables_hit;
        tables_hit = 0;
        for (int t = 0; t < NUM_TABLES; t++)
          if (dut.dec.path[t] == PATH_EXACT || dut.dec.path[t] == PATH_RULE) tables_hit++;
        tos_decisions++;
        if (tables_hit > 1) tos_decisions_chained++;
      end

      // profile reads near a write of the same profile, on either side
      if (dut.chain.profile_we) begin
        if (profile_read_at.exists(int'(dut.chain.profile_waddr)) &&
            cycle - 1 - profile_read_at[int'(dut.chain.profile_waddr)] < RACE_WINDOW) profile_races++;
        profile_write_at[int'(dut.chain.profile_waddr)] = cycle - 1;
      end
      if (dut.chain.profile_ram.re) begin
        if (profile_write_at.exists(int'(dut.chain.profile_ram.raddr)) &&
            cycle - 1 - profile_write_at[int'(dut.chain.profile_ram.raddr)] < RACE_WINDOW) profile_races++;
        profile_read_at[int'(dut.chain.profile_ram.raddr)] = cycle - 1;
      end

      // A refused commit must leave the TCAM and the commit records alone.
      if (refuse_watch != 0 && dut.chain.tcam.write_valid) begin
        $display("ERROR cycle %0d: TCAM write %0d during a refused rule commit", cycle - 1, dut.chain.tcam.write_rule);
        errors++;
      end
      if (refuse_watch > 0) refuse_watch--;
      if (trace_valid && trace_data[255:252] == TRACE_COMMIT &&
          (trace_data[130:128] == COMMIT_RULE_WRITE || trace_data[130:128] == COMMIT_RULE_DELETE) &&
          int'(trace_data[145:136]) >= NUM_RULES) begin
        $display("ERROR cycle %0d: commit record for rule %0d", cycle - 1, trace_data[145:136]);
        errors++;
      end
      if (reg_ack) begin
        acks++;
        if (reg_error) errors_seen++;
        if (host_waiting) note_commit_answer();
        if (!host_waiting) begin
          $display("ERROR cycle %0d: reg_ack without a request", cycle - 1);
          errors++;
        end else if (host_current.kind == OP_POLL && !reg_rdata[0] && poll_tries < 200) begin
          poll_tries++;
          host_ops.push_front(host_current);
        end
        host_waiting = 1'b0;
      end
    end

    // reset sequencing; a soft reset request is served like the board's reset block would
    if (rst_n && soft_reset_req && reset_left == 0) begin
      reset_left = rng.range(2, 12);
      soft_resets++;
    end
    if (rst_n && cycle == next_hard_reset) begin
      reset_left = rng.range(1, 20);
      core_resets++;
    end
    if (next_hard_reset <= cycle) next_hard_reset = cycle + rng.range(run_cycles / 4, run_cycles / 2);

    // drive the next cycle
    reg_req <= 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= 1'b0;
      rx_valid <= '0;
      po_valid <= 1'b0;
      host_waiting = 1'b0;
      for (int lane = 0; lane <= NUM_PORTS; lane++) begin
        lane_word[lane] = 0;
        egress_size[lane] = 0;
        flight_head[lane] = flight_tail[lane];
      end
      refuse_watch = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        tx_level[p] -= tx_partial[p];
        tx_partial[p] = 0;
        tx_in_frame[p] = 1'b0;
        tx_gap_run[p] = 0;
      end
      after_reset = 1'b1;
    end else begin
      rst_n <= 1'b1;

      // ingress lanes
      for (int lane = 0; lane <= NUM_PORTS; lane++) begin
        bit offer;
        if (!lane_busy[lane]) begin
          if (lane_gap[lane] > 0) lane_gap[lane]--;
          else start_frame(lane);
        end
        offer = lane_busy[lane] && !rng.chance(lane_idle_percent[lane]);
        if (lane < NUM_PORTS) begin
          rx_valid[lane] <= offer;
          rx_data[lane] <= frame_word(lane, lane_word[lane]);
          rx_last[lane] <= lane_word[lane] == frame_words(lane) - 1;
          rx_bytes[lane] <= 2'(lane_frame[lane].size() % 4);
        end else begin
          po_valid <= offer;
          po_data <= frame_word(lane, lane_word[lane]);
          po_last <= lane_word[lane] == frame_words(lane) - 1;
          po_bytes <= 2'(lane_frame[lane].size() % 4);
        end
      end

      // host register bus
      if (after_reset) host_idle = 0;
      if (!host_waiting && host_idle > 0) host_idle--;
      else if (!host_waiting) begin
        if (host_ops.size() == 0) plan_batch();
        host_current = host_ops.pop_front();
        if (after_reset) begin
          // An access in the first cycle after reset
          host_ops.push_front(host_current);
          host_current = '{OP_READ, REG_ID, 32'd0};
        end
        if (host_current.kind == OP_IDLE) host_idle = int'(host_current.data);
        else if (host_current.kind == OP_RULE_GAP) begin
          // a few cycles beyond the interval, and past any exact overwrite's drain
          host_idle = 64;
          if (last_rule_accept >= 0 && last_rule_accept + RULE_WRITE_INTERVAL + 8 > cycle)
            host_idle = int'(last_rule_accept + RULE_WRITE_INTERVAL + 8 - cycle);
        end else begin
          if (host_current.kind != OP_POLL) poll_tries = 0;
          if (host_current.kind == OP_REFUSE && host_current.addr == REG_COMMIT) refuse_watch = -1;
          reg_req <= 1'b1;
          reg_write <= host_current.kind inside {OP_WRITE, OP_REFUSE, OP_ACCEPT};
          reg_addr <= host_current.addr;
          reg_wdata <= host_current.data;
          host_waiting = 1'b1;
          host_wait_cycles = 0;
        end
      end else if (++host_wait_cycles > ACK_LIMIT) begin
        $display("ERROR cycle %0d: no reg_ack for %h within %0d cycles", cycle, host_current.addr, ACK_LIMIT);
        errors++;
        host_waiting = 1'b0;
      end
      after_reset = 1'b0;
    end

    // TX bridges: stalls, drain at about line rate, PAUSE and link
    for (int p = 0; p < NUM_PORTS; p++) begin
      int truth, reported;
      if (!link_up[p]) tx_level[p] -= tx_level[p] > tx_partial[p] ? 1 : 0;
      else if (!pause_rx[p] && tx_level[p] > tx_partial[p] && rng.chance(62)) tx_level[p]--;
      truth = FIFO_WORDS - tx_level[p];
      space_history[p][2] = space_history[p][1];
      space_history[p][1] = space_history[p][0];
      space_history[p][0] = truth;
      reported = truth;
      for (int h = 1; h < 3; h++) if (space_history[p][h] < reported) reported = space_history[p][h];
      tx_space[p] <= 11'(reported);
      tx_ready[p] <= !rng.chance(p == 3 ? 30 : 8);
      if (rng.chance(1) && rng.chance(5)) pause_rx[p] <= ~pause_rx[p];
      if (rng.chance(1) && rng.chance(3)) pause_tx[p] <= ~pause_tx[p];
      if (link_up[p] ? rng.chance(1) && rng.chance(1) && rng.chance(50) : rng.chance(1))
        link_up[p] <= ~link_up[p];
    end
    pi_ready <= !rng.chance(20);

    cycle++;
  end

  // RUN CONTROL
  initial begin
    string trace_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 60000;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("ERROR cannot open %s", trace_name);
        $finish;
      end
    end
    rng = new(seed);
    make_pools();
    for (int lane = 0; lane <= NUM_PORTS; lane++) begin
      lane_busy[lane] = 1'b0;
      lane_gap[lane] = int'(rng.below(100));
      lane_word[lane] = 0;
      lane_idle_percent[lane] = rng.below(30);
      lane_serial[lane] = -1;
      flight_head[lane] = 0;
      flight_tail[lane] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_level[p] = 0;
      tx_partial[p] = 0;
      tx_in_frame[p] = 1'b0;
      tx_gap_run[p] = 0;
      for (int h = 0; h < 3; h++) space_history[p][h] = FIFO_WORDS;
    end
    for (int lane = 0; lane <= NUM_PORTS; lane++) egress_size[lane] = 0;
    for (int t = 0; t < TAIL_RULES; t++) begin
      tail_hits_by_rule[t] = 0;
      tail_last_hit[t] = -1;
      tail_last_commit[t] = -1;
      tail_miss_table[t] = -1;
    end
    next_hard_reset = run_cycles / 3 + rng.below(run_cycles / 3);
    plan_setup();

    while (cycle < run_cycles) @(posedge clk);
    @(posedge clk);
    if (trace_file != 0) $fclose(trace_file);

    $display("seed %0d: %0d cycles, %0d ingress frames (%0d words), %0d egress frames, %0d packet-in frames",
             seed, cycle, frames_in, words_in, frames_out, packet_ins);
    $display("seed %0d: %0d register accesses (%0d with error), %0d trace records, %0d core resets, %0d soft resets",
             seed, acks, errors_seen, traces, core_resets, soft_resets);
    $display("seed %0d: %0d packet-out frames taken, %0d decisions of the packet-out lane", seed, packet_outs,
             packet_out_decisions);
    $display("FIGURE seed %0d: egress lanes offered no word in %0d of %0d cycles inside frames, at most %0d in a row",
             seed, tx_gap_cycles, tx_frame_cycles, tx_gap_longest);
    begin
      int unsigned tail_rules_hit = 0;
      for (int t = 0; t < TAIL_RULES; t++) if (tail_hits_by_rule[t] != 0) tail_rules_hit++;
      $display("seed %0d: rules %0d to %0d: %0d writes and %0d deletes accepted, %0d hits (%0d of %0d rules), %0d hits within %0d cycles of a commit of their rule",
               seed, TAIL_FIRST, NUM_RULES - 1, tail_writes, tail_deletes, tail_hits, tail_rules_hit, TAIL_RULES,
               tail_race_hits, RACE_WINDOW);
    end
    $display("seed %0d: rule numbers of %0d or more: %0d refused with COMMIT_ERR_INDEX, %0d with COMMIT_ERR_BUSY, %0d rule writes accepted right after, %0d counter selects refused",
             seed, NUM_RULES, refused_index, refused_busy, accepts_after_refusal, refused_counter);
    $display("seed %0d: %0d decisions set DSCP or ECN, %0d of them after hits in two tables or more",
             seed, tos_decisions, tos_decisions_chained);
    $display("seed %0d: %0d marked IPv4 frames left, %0d with a TOS edit (%0d DSCP only, %0d ECN only, %0d both), %0d of these with a TTL decrement, %0d with an address set",
             seed, marked_out, tos_edits, dscp_only, ecn_only, dscp_and_ecn, tos_with_ttl, tos_with_address);
    if (frames_in == 0 || frames_out == 0 || acks == 0 || packet_out_decisions == 0) begin
      $display("ERROR the run moved no traffic, no register access or no packet-out frame to a decision");
      errors++;
    end
    if (tail_hits == 0 || tail_race_hits == 0) begin
      $display("ERROR no lookup was decided by rules %0d to %0d, or none near their commits", TAIL_FIRST,
               NUM_RULES - 1);
      errors++;
    end
    if (refused_index == 0 || accepts_after_refusal == 0) begin
      $display("ERROR no rule number of %0d or more was seen refused with COMMIT_ERR_INDEX", NUM_RULES);
      errors++;
    end
    if (tos_edits == 0 || dscp_only == 0 || ecn_only == 0 || dscp_and_ecn == 0) begin
      $display("ERROR no frame, or no frame of each kind, left with a TOS edit");
      errors++;
    end
    begin
      string text = "";
      int unsigned several = 0;
      for (int t = 0; t < NUM_FIELDS; t++) text = {text, $sformatf(" %0s %0d", field_name(t), fields_applied[t])};
      $display("seed %0d: set-fields applied on marked frames that left:%0s", seed, text);
      text = "";
      for (int c = 0; c <= NUM_FIELDS; c++) text = {text, $sformatf(" %0d:%0d", c, fields_by_count[c])};
      $display("seed %0d: marked frames by set-fields applied (count:frames):%0s", seed, text);
      $display("seed %0d: %0d IPv4 updates joining an address with TTL or TOS, %0d L4 updates joining an address and a port, %0d zero UDP checksums kept, %0d ICMP frames with an address set, %0d frames with the bottom label popped to another EtherType",
               seed, joined_ip, joined_l4, zero_udp_kept, icmp_kept, popped_other);
      $display("seed %0d: %0d profile reads within %0d cycles of a write of the same profile", seed, profile_races,
               RACE_WINDOW);
      for (int c = 4; c <= NUM_FIELDS; c++) several += fields_by_count[c];
      for (int t = 0; t < NUM_FIELDS; t++)
        if (fields_applied[t] == 0) begin
          $display("ERROR no marked frame left with a set-field of %0s applied", field_name(t));
          errors++;
        end
      if (several == 0 || joined_ip == 0 || joined_l4 == 0) begin
        $display("ERROR no marked frame left with four set-fields or more, or none with a joined checksum update");
        errors++;
      end
      if (profile_races == 0) begin
        $display("ERROR no lookup read a profile near a write of it");
        errors++;
      end
    end
    if (reset_accepts == 0) $display("PASS reset gate seed %0d", seed);
    else $display("FAIL reset gate seed %0d: ready in %0d reset cycles", seed, reset_accepts);
    if (errors == 0) $display("PASS exact seed %0d", seed);
    else             $display("FAIL exact seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule

module tb_core;
  import ofp_pkg::*;
  import ofp_hash_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int ACK_LIMIT    = 3000;
  localparam int FLOW_LANES   = 4;

  // CORE BOUNDARY
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [NUM_PORTS-1:0]        rx_valid = '0;
  logic [NUM_PORTS-1:0]        rx_ready;
  logic [NUM_PORTS-1:0][31:0]  rx_data = '0;
  logic [NUM_PORTS-1:0]        rx_last = '0;
  logic [NUM_PORTS-1:0][1:0]   rx_bytes = '0;
  logic [NUM_PORTS-1:0]        tx_valid;
  logic [NUM_PORTS-1:0]        tx_ready = '1;
  logic [NUM_PORTS-1:0][31:0]  tx_data;
  logic [NUM_PORTS-1:0]        tx_last;
  logic [NUM_PORTS-1:0][1:0]   tx_bytes;
  logic [NUM_PORTS-1:0][10:0]  tx_space = {NUM_PORTS{11'd1023}};
  logic                        po_valid = 1'b0;
  logic                        po_ready;
  logic [31:0]                 po_data = '0;
  logic                        po_last = 1'b0;
  logic [1:0]                  po_bytes = '0;
  logic                        pi_valid;
  logic                        pi_ready = 1'b1;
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

  // CYCLE COUNT
  // A monitor at a rising edge sees cyc of the cycle that ends there. Drivers change inputs at the falling edge.
  longint cyc = 0;
  longint release_cycle = 0;

  always @(posedge clk) cyc <= cyc + 1;

  function automatic longint since_reset(longint c);
    return c - release_cycle;
  endfunction

  // RESULTS
  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0s", text);
  endtask

  task automatic expect_true(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endtask

  // RECORDS OF ONE TRIAL
  typedef struct {
    longint    cycle;
    logic [TCAM_KEY_W-1:0] key;
  } search_t;

  typedef struct {
    longint    cycle;
    tuple_t    tuple;
    packet_meta_t meta;
  } arrival_t;

  typedef struct {
    longint    cycle;
    decision_t dec;
  } retire_t;

  typedef struct {
    longint    cycle;
    count_t    count;
  } update_t;

  typedef struct {
    longint    cycle;
    int        table_id;
  } table_write_t;

  search_t      searches[$];
  arrival_t     arrivals[$];
  retire_t      retires[$];
  update_t      updates[$];
  table_write_t key_writes[$];
  logic [7:0]   host_frames[$][$];
  logic [7:0]   host_frame[$];
  int           tx_frames[NUM_PORTS];

  logic [TRACE_W-1:0] packet_records[$];
  int commit_records = 0;

  always @(posedge clk) begin
    if (trace_valid && trace_data[255:252] == TRACE_PACKET) packet_records.push_back(trace_data);
    if (trace_valid && trace_data[255:252] == TRACE_COMMIT) commit_records++;
    if (dut.chain.tcam.search_valid) searches.push_back('{cyc, dut.chain.tcam.search_key});
    if (dut.pkt_valid && dut.pkt_ready) arrivals.push_back('{cyc, dut.pkt_tuple, dut.pkt_meta});
    if (dut.dec_valid && dut.dec_ready) retires.push_back('{cyc, dut.dec});
    if (dut.count_valid) updates.push_back('{cyc, dut.count});
    for (int t = 0; t < NUM_TABLES; t++)
      if (key_write_seen(t)) key_writes.push_back('{cyc, t});
    for (int p = 0; p < NUM_PORTS; p++)
      if (tx_valid[p] && tx_ready[p] && tx_last[p]) tx_frames[p]++;
    if (pi_valid && pi_ready) begin
      for (int b = 0; b < 4; b++)
        if (!pi_last || pi_bytes == 2'd0 || b < int'(pi_bytes)) host_frame.push_back(pi_data[31 - 8 * b -: 8]);
      if (pi_last) begin
        host_frames.push_back(host_frame);
        host_frame = {};
      end
    end
  end

  bit debug = 1'b0;
  initial debug = $test$plusargs("debug");
  always @(posedge clk)
    if (debug && since_reset(cyc) < 80)
      $display("cycle %0d rst_n %b rx_valid %b rx_ready %b pkt %b%b dec %b%b q0 %0d w0 %0d last %b data %h", since_reset(cyc), rst_n, rx_valid,
               rx_ready, dut.pkt_valid, dut.pkt_ready, dut.dec_valid, dut.dec_ready, lane_frames[0].size(), lane_word[0], rx_last, rx_data[0]);

  function automatic bit key_write_seen(int t);
    case (t)
      0: return |dut.chain.g_table[0].exact.key_we;
      1: return |dut.chain.g_table[1].exact.key_we;
      2: return |dut.chain.g_table[2].exact.key_we;
      default: return |dut.chain.g_table[3].exact.key_we;
    endcase
  endfunction

  task automatic clear_records();
    searches = {};
    arrivals = {};
    retires = {};
    updates = {};
    key_writes = {};
    host_frames = {};
    host_frame = {};
    packet_records = {};
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_sent[p] = {};
      tx_partial[p] = {};
    end
    for (int p = 0; p < NUM_PORTS; p++) tx_frames[p] = 0;
    frames_offered = 0;
    foreach (lane_frames[l]) frames_offered += lane_frames[l].size();
  endtask

  // INGRESS LANES
  typedef logic [7:0] frame_t[$];

  frame_t lane_frames[NUM_PORTS][$];
  int     lane_word[NUM_PORTS];
  int     frames_offered = 0;

  always @(posedge clk)
    for (int l = 0; l < NUM_PORTS; l++)
      if (rx_valid[l] && rx_ready[l]) begin
        if (rx_last[l]) begin
          void'(lane_frames[l].pop_front());
          lane_word[l] = 0;
        end else begin
          lane_word[l]++;
        end
      end

  // The lane inputs settle 1 ns after the falling edge, so a frame can be offered in the first cycle after reset.
  always @(negedge clk) begin
    #1;
    for (int l = 0; l < NUM_PORTS; l++) begin
      if (rst_n && lane_frames[l].size() > 0) begin
        automatic int words = (lane_frames[l][0].size() + 3) / 4;
        automatic logic [31:0] word = '0;
        for (int b = 0; b < 4; b++)
          if (4 * lane_word[l] + b < lane_frames[l][0].size())
            word[31 - 8 * b -: 8] = lane_frames[l][0][4 * lane_word[l] + b];
        rx_valid[l] <= 1'b1;
        rx_data[l]  <= word;
        rx_last[l]  <= lane_word[l] == words - 1;
        rx_bytes[l] <= 2'(lane_frames[l][0].size() % 4);
      end else begin
        rx_valid[l] <= 1'b0;
        rx_last[l]  <= 1'b0;
      end
    end
  end

  task automatic offer(int lane, frame_t frame);
    lane_frames[lane].push_back(frame);
    frames_offered++;
  endtask

  function automatic bit lanes_empty();
    for (int l = 0; l < NUM_PORTS; l++)
      if (lane_frames[l].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // FRAMES
  // Every flow frame is IPv4 over Ethernet. The packet's sequence number rides in ip_src, which none of the exact
  // keys uses, so each decision can be tied to its frame.
  function automatic frame_t make_frame(logic [47:0] dst, logic [47:0] src, logic [7:0] proto, logic [31:0] ip_src,
                                        logic [31:0] ip_dst, int length = 60);
    frame_t f;
    int l4_bytes = proto == 8'd6 ? 20 : 8;
    int total = 20 + l4_bytes;
    for (int i = 0; i < 6; i++) f.push_back(dst[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) f.push_back(src[47 - 8 * i -: 8]);
    f.push_back(8'h08); f.push_back(8'h00);
    f.push_back(8'h45); f.push_back(8'h00); f.push_back(8'(total >> 8)); f.push_back(8'(total));
    f.push_back(8'h00); f.push_back(8'h01); f.push_back(8'h00); f.push_back(8'h00);
    f.push_back(8'd64); f.push_back(proto); f.push_back(8'h00); f.push_back(8'h00);
    for (int i = 0; i < 4; i++) f.push_back(ip_src[31 - 8 * i -: 8]);
    for (int i = 0; i < 4; i++) f.push_back(ip_dst[31 - 8 * i -: 8]);
    f.push_back(8'h04); f.push_back(8'hD2); f.push_back(8'h16); f.push_back(8'h2E);
    if (proto == 8'd6) begin
      for (int i = 0; i < 8; i++) f.push_back(8'h00);
      f.push_back(8'h50); f.push_back(8'h10); f.push_back(8'h10); f.push_back(8'h00);
      for (int i = 0; i < 4; i++) f.push_back(8'h00);
    end else begin
      f.push_back(8'(l4_bytes >> 8)); f.push_back(8'(l4_bytes)); f.push_back(8'h00); f.push_back(8'h00);
    end
    while (f.size() < length) f.push_back(8'hA5);
    return f;
  endfunction

  // A bare Ethernet frame of 16 bytes takes one staging cycle, so four lanes of them offer more packets than the
  // loop can issue.
  function automatic frame_t make_short(logic [47:0] dst, logic [47:0] src);
    frame_t f;
    for (int i = 0; i < 6; i++) f.push_back(dst[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) f.push_back(src[47 - 8 * i -: 8]);
    f.push_back(8'h88); f.push_back(8'hB5); f.push_back(8'h00); f.push_back(8'h00);
    return f;
  endfunction

  // EGRESS FRAMES
  frame_t tx_sent[NUM_PORTS][$];
  frame_t tx_partial[NUM_PORTS];

  always @(posedge clk)
    for (int p = 0; p < NUM_PORTS; p++)
      if (tx_valid[p] && tx_ready[p]) begin
        for (int b = 0; b < 4; b++)
          if (!tx_last[p] || tx_bytes[p] == 2'd0 || b < int'(tx_bytes[p]))
            tx_partial[p].push_back(tx_data[p][31 - 8 * b -: 8]);
        if (tx_last[p]) begin
          tx_sent[p].push_back(tx_partial[p]);
          tx_partial[p] = {};
        end
      end

  // REGISTER BUS
  int          ack_count = 0;
  longint      ack_cycle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  always @(posedge clk)
    if (reg_ack) begin
      ack_cycle <= cyc;
      ack_rdata <= reg_rdata;
      ack_error <= reg_error;
      ack_count <= ack_count + 1;
    end

  longint      last_req_cycle;
  longint      last_ack_cycle;
  logic        last_error;

  // Issues one request at the next falling edge and waits for its answer.
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                            input bit now = 1'b0);
    int prior;
    int waited = 0;
    if (!now) @(negedge clk);
    prior = ack_count;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    last_req_cycle = cyc;
    @(negedge clk);
    reg_req <= 1'b0;
    while (ack_count == prior && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ack_count == prior) begin
      fail($sformatf("no reg_ack for address %04h", address));
      rdata = 'x;
      last_error = 1'b1;
      return;
    end
    expect_true(ack_count == prior + 1, $sformatf("more than one reg_ack for address %04h", address));
    rdata = ack_rdata;
    last_ack_cycle = ack_cycle;
    last_error = ack_error;
  endtask

  task automatic reg_write32(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic write_wide(logic [15:0] base, logic [143:0] value, logic [31:0] top_extra = 32'd0);
    for (int w = 0; w < 4; w++) reg_write32(base + 16'(4 * w), value[32 * w +: 32]);
    reg_write32(base + 16'd16, top_extra | {16'd0, value[143:128]});
  endtask

  task automatic stage_instruction(instr_t instr);
    reg_write32(REG_STAGE_INSTR_LO, instr[31:0]);
    reg_write32(REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
  endtask

  function automatic logic [31:0] commit_word(commit_op_e op, int table_id, int index);
    return {14'd0, 10'(index), 2'd0, 2'(table_id), 1'b0, op};
  endfunction

  // Writes COMMIT and returns the reg_ack cycle and the refusal flag.
  task automatic commit(commit_op_e op, int table_id, int index, output longint ack, output bit refused);
    reg_write32(REG_COMMIT, commit_word(op, table_id, index));
    ack = last_ack_cycle;
    refused = last_error;
  endtask

  task automatic commit_status(output logic busy, output logic [3:0] error, output int accepted);
    logic [31:0] value;
    reg_read32(REG_COMMIT_STATUS, value);
    busy = value[0];
    error = value[7:4];
    accepted = value[31:16];
  endtask

  `include "tb_actions.svh"

  task automatic stage_profile(logic [PROFILE_W-1:0] profile);
    for (int w = 0; w < PROFILE_WORDS; w++) reg_write32(profile_stage_address(w), profile[32 * w +: 32]);
  endtask

  task automatic set_profile(int index, action_set_t actions);
    longint ack;
    bit refused;
    stage_profile(profile_word(actions));
    commit(COMMIT_PROFILE, 0, index, ack, refused);
    expect_true(!refused, $sformatf("profile %0d refused", index));
  endtask

  task automatic set_table(int table_id, int profile, logic [KEY_W-1:0] mask);
    logic [15:0] base = REG_TABLE_BASE + 16'(table_id * 32);
    reg_write32(base + REG_TABLE_PROFILE, 32'(profile));
    for (int w = 0; w < 4; w++) reg_write32(base + REG_TABLE_MASK0 + 16'(4 * w), mask[32 * w +: 32]);
    reg_write32(base + REG_TABLE_MASK0 + 16'd16, {16'd0, mask[143:128]});
  endtask

  task automatic exact_write(int table_id, int slot, logic [KEY_W-1:0] key, instr_t instr,
                             output longint ack, output bit refused);
    write_wide(REG_STAGE_KEY0, key);
    stage_instruction(instr);
    commit(COMMIT_EXACT_WRITE, table_id, slot, ack, refused);
  endtask

  task automatic rule_stage(int table_id, logic [KEY_W-1:0] value, logic [KEY_W-1:0] care, instr_t instr);
    write_wide(REG_STAGE_KEY0, value);
    write_wide(REG_STAGE_MASK0, care, {14'd0, 2'(table_id), 16'd0});
    stage_instruction(instr);
  endtask

  // COUNTER SNAPSHOTS
  typedef struct {
    logic [39:0] packets;
    logic [47:0] bytes;
    logic [31:0] last_hit;
  } counter_value_t;

  longint select_req_cycle;
  longint select_wait;

  function automatic logic [31:0] select_word(int table_id, int index, bit rule, bit clear);
    return {11'd0, clear, 3'd0, rule, 2'd0, 2'(table_id), 2'd0, 10'(index)};
  endfunction

  // Starts an operation, polls until done and reads all fields.
  task automatic counter_op(int table_id, int index, bit rule, bit clear, output counter_value_t value);
    logic [31:0] word, low, high;
    int polls = 0;
    reg_write32(REG_COUNT_SELECT, select_word(table_id, index, rule, clear));
    select_req_cycle = last_req_cycle;
    expect_true(!last_error, "COUNT_SELECT refused");
    do begin
      reg_read32(REG_COUNT_STATUS, word);
      polls++;
    end while (!word[0] && polls < 20000);
    select_wait = last_ack_cycle - select_req_cycle;
    expect_true(word[0] == 1'b1, "counter snapshot never done");
    reg_read32(REG_COUNT_PKT_LO, low);
    reg_read32(REG_COUNT_PKT_HI, high);
    value.packets = {high[7:0], low};
    reg_read32(REG_COUNT_BYTE_LO, low);
    reg_read32(REG_COUNT_BYTE_HI, high);
    value.bytes = {high[15:0], low};
    reg_read32(REG_COUNT_LAST_HIT, value.last_hit);
  endtask

  // TRIALS
  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    for (int l = 0; l < NUM_PORTS; l++) begin
      lane_frames[l] = {};
      lane_word[l] = 0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    release_cycle = cyc;
    clear_records();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every offered frame has left the lanes and has a decision.
  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while ((!lanes_empty() || retires.size() < arrivals.size() || arrivals.size() < frames_offered)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    expect_true(lanes_empty() && retires.size() == arrivals.size() && arrivals.size() == frames_offered,
                $sformatf("traffic did not drain: %0d arrivals, %0d decisions", arrivals.size(), retires.size()));
    wait_cycles(40);
  endtask

  function automatic action_set_t output_to(int port);
    action_set_t actions = '0;
    actions.output_valid = 1'b1;
    actions.out_port = 3'(port);
    return actions;
  endfunction

  function automatic instr_t instruction(int profile, int counter, bit goto_valid = 1'b0, int goto_table = 0);
    instr_t instr = '0;
    instr.write_actions = 1'b1;
    instr.profile = 9'(profile);
    instr.counter = 10'(counter);
    instr.goto_valid = goto_valid;
    instr.goto_table = 2'(goto_table);
    return instr;
  endfunction

  // FLOWS AND KEYS
  // Table masks leave in_port out of the key, so one flow can arrive on all four lanes.
  localparam logic [KEY_W-1:0] MASK_NO_PORT = {3'b000, {141{1'b1}}};

  function automatic tuple_t flow_tuple(logic [47:0] dst, logic [47:0] src);
    tuple_t t = '0;
    t.eth_dst = dst;
    t.eth_src = src;
    t.eth_type = 16'h0800;
    return t;
  endfunction

  function automatic logic [KEY_W-1:0] flow_key(logic [47:0] dst, logic [47:0] src, logic [15:0] eth_type = 16'h0800);
    tuple_t t = flow_tuple(dst, src);
    t.eth_type = eth_type;
    return key_select(2'd0, t) & MASK_NO_PORT;
  endfunction

  function automatic int candidate(logic [KEY_W-1:0] key, int number);
    case (number)
      0: return int'(h3_hash(key, H3_MATRIX_0));
      1: return int'(h3_hash(key, H3_MATRIX_1));
      2: return 512 + int'(h3_hash(key, H3_MATRIX_2));
      default: return 512 + int'(h3_hash(key, H3_MATRIX_3));
    endcase
  endfunction

  // Finds a source address whose key has the given slot among its candidates.
  function automatic logic [47:0] colliding_source(logic [47:0] dst, logic [47:0] start, int slot,
                                                   logic [15:0] eth_type = 16'h0800);
    for (int i = 1; i < 200000; i++) begin
      logic [47:0] src = start + 48'(i);
      logic [KEY_W-1:0] key = flow_key(dst, src, eth_type);
      for (int c = 0; c < 4; c++)
        if (candidate(key, c) == slot) return src;
    end
    return '0;
  endfunction

  localparam logic [47:0] DST_A = 48'h02_00_00_00_0A_01;
  localparam logic [47:0] SRC_A = 48'h02_00_00_00_0B_01;
  localparam logic [47:0] DST_B = 48'h02_00_00_00_0A_02;

  function automatic bit is_flow(tuple_t t, logic [47:0] dst, logic [47:0] src);
    return t.eth_dst == dst && t.eth_src == src;
  endfunction

  // Sends count frames of one flow on each lane, back to back, numbered from first.
  task automatic stream(logic [47:0] dst, logic [47:0] src, int count, int first, int lanes = FLOW_LANES);
    for (int n = 0; n < count; n++)
      for (int l = 0; l < lanes; l++)
        offer(l, make_frame(dst, src, 8'd17, 32'(first + n * lanes + l), 32'h0A00_0001));
  endtask

  // Pairs the flow's lookups in table 0 with its packets. Table-0 lookups issue in arrival order and the writer's
  // probe raises no search, so the k-th search with the flow's key belongs to the k-th arrival of the flow.
  task automatic pair_lookups(logic [KEY_W-1:0] key, logic [47:0] dst, logic [47:0] src,
                              output longint search_of[int], output bit ok);
    longint cycles[$];
    int numbers[$];
    foreach (searches[i])
      if (searches[i].key == {2'd0, key}) cycles.push_back(searches[i].cycle);
    foreach (arrivals[i])
      if (is_flow(arrivals[i].tuple, dst, src)) numbers.push_back(int'(arrivals[i].tuple.ip_src));
    ok = cycles.size() == numbers.size();
    expect_true(ok, $sformatf("%0d lookups for %0d packets of the flow", cycles.size(), numbers.size()));
    search_of.delete();
    if (ok) foreach (numbers[i]) search_of[numbers[i]] = cycles[i];
  endtask

  // OUTCOME OF ONE PACKET
  typedef enum {OUT_OLD, OUT_NEW, OUT_MISS, OUT_OTHER} outcome_e;

  function automatic outcome_e exact_outcome(decision_t dec, int old_port, int new_port);
    if (dec.verdict == VERDICT_MISS) return OUT_MISS;
    if (dec.verdict != VERDICT_FORWARD || !dec.actions.output_valid) return OUT_OTHER;
    if (int'(dec.actions.out_port) == old_port) return OUT_OLD;
    if (int'(dec.actions.out_port) == new_port) return OUT_NEW;
    return OUT_OTHER;
  endfunction

  // Coverage of a window of offsets, both parities of the COMMIT write.
  int window_seen[int];
  int write_parity_seen[2];

  // The writer's probe owns the issue slot whose search cycle would be reg_ack - 6, so no lookup can sit there.
  task automatic report_window(string name, int low, int high, int probe_slot = -1000);
    string seen = "";
    int missing = 0;
    bit parity_seen[2] = '{1'b0, 1'b0};
    foreach (window_seen[d]) parity_seen[((d % 2) + 2) % 2] = 1'b1;
    for (int d = low; d <= high; d++) begin
      if (window_seen.exists(d)) seen = {seen, $sformatf(" %0d", d)};
      else if (parity_seen[((d % 2) + 2) % 2] && d != probe_slot) missing++;
    end
    $display("%0s: offsets seen%0s, COMMIT writes in phase 0: %0d, phase 1: %0d", name, seen,
             write_parity_seen[0], write_parity_seen[1]);
    expect_true(missing == 0, $sformatf("%0s: %0d reachable offsets in [%0d, %0d] never hit", name, missing, low, high));
    expect_true(!window_seen.exists(probe_slot), $sformatf("%0s: a lookup took the probe's issue slot", name));
    expect_true(write_parity_seen[0] > 0 && write_parity_seen[1] > 0, $sformatf("%0s: one write phase never used", name));
  endtask

  `include "cases.svh"

  // MAIN
  // Each case runs from its own process, which keeps the generated coroutines small enough to compile quickly.
  string case_name = "none";

  task automatic finish_case();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("PASS core %0s", case_name);
    else $display("FAIL core %0s", case_name);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    for (int l = 0; l < NUM_PORTS; l++) lane_word[l] = 0;
    if (!(case_name inside {"replace", "drain_cycle", "in_place", "rule", "goto", "counters", "first_cycle",
                             "edits", "path", "rule_counters", "staging"})) begin
      fail($sformatf("unknown case %0s", case_name));
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "replace") begin
      core_reset();
      case_replace();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "drain_cycle") begin
      core_reset();
      case_drain_cycle();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "in_place") begin
      core_reset();
      case_in_place();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "rule") begin
      core_reset();
      case_rule();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "goto") begin
      core_reset();
      case_goto();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "counters") begin
      core_reset();
      case_counters();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "first_cycle") begin
      core_reset();
      case_first_cycle();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "edits") begin
      core_reset();
      case_edits();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "path") begin
      core_reset();
      case_path();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "rule_counters") begin
      core_reset();
      case_rule_counters();
      finish_case();
    end
  end

  initial begin
    #1;
    if (case_name == "staging") begin
      core_reset();
      case_staging();
      finish_case();
    end
  end

endmodule

// Board testbench at line rate: link loss, resets, PAUSE, RX FIFO wrap, link speed, rates and trace capture.
module tb_stress;
  import ofp_pkg::*;
  import ofp_hash_pkg::*;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] STATUS_1000 = 4'b1101;   // full duplex, 1000 Mb/s, link
  localparam logic [3:0] STATUS_100  = 4'b1011;   // full duplex, 100 Mb/s, link
  localparam logic [3:0] STATUS_DOWN = 4'b0000;
  localparam int ACK_LIMIT = 20000;
  localparam real RXC_NS = 8.0;

  // Frame kinds
  localparam byte unsigned KIND_PLAIN  = 8'h5A;
  localparam byte unsigned KIND_PREFIX = 8'h5B;   // bytes [P, P+4) hold the FCS of bytes [0, P)

  // Frame layout: Ethernet, the tags and labels of the case, IPv4 without options, UDP or TCP, then the frame's
  // own fields (in_port, kind, sequence, length, prefix)
  localparam int OWN_BYTES = 10;

  // Port counter offsets in the board block
  localparam logic [15:0] PORT_BASE        = 16'h0900;
  localparam logic [15:0] PORT_STATUS      = 16'h00;
  localparam logic [15:0] RX_FRAMES        = 16'h04;
  localparam logic [15:0] RX_OVERFLOW      = 16'h08;
  localparam logic [15:0] RX_FCS_ERRORS    = 16'h0C;
  localparam logic [15:0] RX_LENGTH_ERRORS = 16'h10;
  localparam logic [15:0] RX_PAUSE         = 16'h14;
  localparam logic [15:0] TX_FRAMES        = 16'h18;
  localparam logic [15:0] TX_PAUSE         = 16'h1C;
  localparam logic [15:0] TX_LINK_DISCARDS = 16'h20;
  localparam logic [15:0] TRACE_CONTROL    = 16'h0A00;
  localparam logic [15:0] TRACE_STATUS     = 16'h0A04;
  localparam logic [15:0] TRACE_LOST       = 16'h0A08;

  // RUN OPTIONS
  string test_name;
  longint unsigned seed = 1;
  int scale = 1;                       // frame counts of the long versions
  string out_dir = "build/stress";

  tb_random rng;
  int unsigned errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 60) $display("ERROR %0.0f ns: %s", $realtime, text);
  endfunction

  // USB PINS
  // The bridge chip model takes over CLKOUT, RXF# and TXE# in case reset_usb and the rate cases.
  logic                       idle_clkout = 1'b0;
  logic                       idle_rxf_n = 1'b1, idle_txe_n = 1'b1;
  bit                         chip_on = 1'b0;
  wire                        chip_clkout, chip_rxf_n, chip_txe_n;
  wire                        usb_clkout = chip_on ? chip_clkout : idle_clkout;
  wire                        usb_rxf_n = chip_on ? chip_rxf_n : idle_rxf_n;
  wire                        usb_txe_n = chip_on ? chip_txe_n : idle_txe_n;
  tri   [7:0]                 usb_data;
  wire                        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  `include "tb_board.svh"

  // The SDRAM controller issues commands in its first cycles after configuration, before the board reset
  // reaches its domain. The model's clock is held until that reset is seen, except in case sdram_power_up.
  bit   sdram_model_on = 1'b0;
  wire  sdram_clk_model = sdram_clk && sdram_model_on;

  always @(posedge clk_sdram) if (dut.rst_sdram === 1'b1 || test_name == "sdram_power_up") sdram_model_on <= 1'b1;

  ofp_sdram_model #(.FATAL(1'b0)) sdram (
    .clk(sdram_clk_model), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  // USB CLOCK, without drift
  initial begin
    real next;
    next = 3.0;
    forever begin
      #(next - $realtime);
      idle_clkout = ~idle_clkout;
      next += 8.333;
    end
  end

  // REGISTER BACKDOOR
  // Forced on the host master's side of the board register block, so that
  // core registers pass through unchanged and the port counters answer too.
  logic        bd_req = 1'b0, bd_write = 1'b0;
  logic [15:0] bd_addr = '0;
  logic [31:0] bd_wdata = '0;
  bit          bus_busy = 1'b0;
  int unsigned accesses = 0;

  initial begin
    force dut.host_reg_req = bd_req;
    force dut.host_reg_write = bd_write;
    force dut.host_reg_addr = bd_addr;
    force dut.host_reg_wdata = bd_wdata;
  end

  logic        po_valid = 1'b0, po_last = 1'b0;
  logic [31:0] po_data = '0;
  logic [1:0]  po_bytes = '0;

  initial begin
    force dut.host_po_valid = po_valid;
    force dut.host_po_data = po_data;
    force dut.host_po_last = po_last;
    force dut.host_po_bytes = po_bytes;
  end

  wire core_rst_n = dut.core.rst_n;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit failed);
    int waited = 0;
    while (bus_busy) @(negedge clk_core);
    bus_busy = 1'b1;
    do @(negedge clk_core); while (!core_rst_n);
    bd_req = 1'b1;
    bd_write = write;
    bd_addr = addr;
    bd_wdata = data;
    failed = 1'b1;
    rdata = '0;
    forever begin
      @(negedge clk_core);
      bd_req = 1'b0;
      if (dut.host_reg_ack) begin
        rdata = dut.host_reg_rdata;
        failed = dut.host_reg_error;
        break;
      end
      if (++waited > ACK_LIMIT) begin
        error($sformatf("no reg_ack for %s %h", write ? "write" : "read", addr));
        break;
      end
    end
    accesses++;
    bus_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit failed;
    reg_access(1'b1, addr, data, unused, failed);
    if (failed) error($sformatf("register write %h refused", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit failed;
    reg_access(1'b0, addr, 32'd0, data, failed);
    if (failed) error($sformatf("register read %h refused", addr));
  endtask

  function automatic logic [15:0] port_reg(input int port, input logic [15:0] offset);
    return PORT_BASE + 16'(64 * port) + offset;
  endfunction

  `include "tb_actions.svh"

  // Retire's worst cycles per decision since reset, which ofp_retire keeps for simulation
  `define RETIRE_WORST_CYCLES dut.core.egress.retire.worst_decision_cycles

  // FRAME SHAPES AND CHAIN ACTIONS
  // The plain frames of every case are untagged UDP. The rate cases of set-fields, label swaps and tag swaps add
  // tags, labels or TCP and the actions below, and keep the frame's length, so its own fields stay in place.
  typedef enum {EDITS_PLAIN, EDITS_FIELDS, EDITS_SWAP, EDITS_TAGS} edits_e;
  edits_e edits = EDITS_PLAIN;
  int  frame_tags = 0;
  int  frame_labels = 0;
  bit  frame_tcp = 1'b0;

  function automatic int ip_at();
    return 14 + 4 * frame_tags + 4 * frame_labels;
  endfunction

  function automatic int own_at();
    return ip_at() + 20 + (frame_tcp ? 20 : 8);
  endfunction

  // TABLES
  // Every table keys on in_port alone, so one exact entry per input port
  // and table makes a chain. Entries sit in the first free candidate slot.
  // Each entry writes its own profile: table 0 decrements the IPv4 TTL and
  // sets ECN, every table sets DSCP, and the last one outputs. The frame
  // leaves with the DSCP of the last table, so a short or wrong chain shows.
  int  route [NUM_PORTS + 1];          // port 4 is packet-out
  int  chain_tables = 2;
  int  rule_port = -1;                 // this port's chain meets rule 71 in table 1
  localparam int CHAIN_RULE = 71;
  bit  slot_used [NUM_TABLES][TABLE_SLOTS];

  function automatic logic [5:0] chain_dscp(input int port, input int table_id);
    return 6'(1 + 13 * port + 5 * table_id);
  endfunction

  function automatic logic [1:0] chain_ecn(input int port);
    return 2'(port + 1);
  endfunction

  function automatic int profile_index(input int port, input int table_id);
    return 1 + NUM_PORTS * table_id + port;
  endfunction

  // A set-field value that differs by port and table, and names its type from 12 bits up, so a value from the wrong
  // port or table, or a wide one from the wrong slot, shows in the frame.
  function automatic logic [47:0] chain_value(input int port, input int table_id, input int field);
    logic [7:0] tag = 8'(16 * port + 4 * table_id + 1);
    case (field_e'(field))
      FIELD_VLAN_PCP, FIELD_MPLS_TC: return 48'(2 * port + table_id + 1);
      FIELD_VLAN_VID:                return 48'({4'(field), tag});
      FIELD_L4_SRC, FIELD_L4_DST:    return 48'({8'(16 * field + 7), tag});
      FIELD_MPLS_LABEL:              return 48'({12'(16 * field + 7), tag});
      FIELD_IP_SRC, FIELD_IP_DST:    return 48'({8'd10, 8'(field), 8'd99, tag});
      default:                       return {8'h02, 8'(field), 24'h5A_C3_96, tag};
    endcase
  endfunction

  // The actions of one table in a port's chain. With set-fields, table 0 sets every type and table t > 0 the types
  // with t = (type + port) modulo the chain length, so a later table replaces only its own types, and over the four
  // ports every type is both replaced by a later table and kept through the tables that do not set it.
  function automatic action_set_t table_actions(input int port, input int table_id);
    action_set_t a = '0;
    a.set_dscp = 1'b1;
    a.ip_dscp = chain_dscp(port, table_id);
    if (table_id == 0) begin
      a.dec_nw_ttl = 1'b1;
      a.set_ecn = 1'b1;
      a.ip_ecn = chain_ecn(port);
    end
    if (table_id == chain_tables - 1) begin
      a.output_valid = 1'b1;
      a.out_port = 3'(route[port]);
    end
    case (edits)
      EDITS_FIELDS: begin
        if (table_id == 0) a.dec_mpls_ttl = 1'b1;
        for (int f = 0; f < NUM_FIELDS; f++)
          if (table_id == 0 || (f + port) % chain_tables == table_id)
            a = with_field(a, field_e'(f), chain_value(port, table_id, f));
      end
      EDITS_SWAP: begin
        if (table_id == 0) begin
          a.pop_mpls = 1'b1;
          a.pop_mpls_type = 16'h0800;
          a.push_mpls = 1'b1;
          a.dec_mpls_ttl = 1'b1;
        end else a = with_field(a, FIELD_MPLS_LABEL, chain_value(port, table_id, FIELD_MPLS_LABEL));
      end
      EDITS_TAGS: begin
        if (table_id == 0) begin
          a.pop_vlan = 1'b1;
          a.push_vlan = 1'b1;
        end else a = with_field(a, FIELD_VLAN_VID, chain_value(port, table_id, FIELD_VLAN_VID));
      end
      default: ;
    endcase
    return a;
  endfunction

  // The action set at the end of a port's chain: flags accumulate, and each slot holds the value of the last
  // table that set it.
  function automatic action_set_t chain_actions(input int port);
    action_set_t set = '0, add;
    for (int t = 0; t < chain_tables; t++) begin
      add = table_actions(port, t);
      if (add.output_valid) {set.output_valid, set.out_port} = {1'b1, add.out_port};
      if (add.pop_mpls) {set.pop_mpls, set.pop_mpls_type} = {1'b1, add.pop_mpls_type};
      set.pop_vlan |= add.pop_vlan;
      set.push_vlan |= add.push_vlan;
      set.push_mpls |= add.push_mpls;
      set.dec_mpls_ttl |= add.dec_mpls_ttl;
      set.dec_nw_ttl |= add.dec_nw_ttl;
      if (add.set_dscp) {set.set_dscp, set.ip_dscp} = {1'b1, add.ip_dscp};
      if (add.set_ecn) {set.set_ecn, set.ip_ecn} = {1'b1, add.ip_ecn};
      for (int f = 0; f < NUM_FIELDS; f++)
        if (add.field_valid[f]) set = with_field(set, field_e'(f), field_value(add, field_e'(f)));
    end
    return set;
  endfunction

  function automatic logic [KEY_W-1:0] port_key(input int port);
    logic [KEY_W-1:0] key = '0;
    key[KEY_W-1 -: 3] = 3'(port);
    return key;
  endfunction

  function automatic int free_slot(input int table_id, input logic [KEY_W-1:0] key);
    int candidate [4];
    candidate[0] = int'(h3_hash(key, H3_MATRIX_0));
    candidate[1] = int'(h3_hash(key, H3_MATRIX_1));
    candidate[2] = BANK_SLOTS + int'(h3_hash(key, H3_MATRIX_2));
    candidate[3] = BANK_SLOTS + int'(h3_hash(key, H3_MATRIX_3));
    foreach (candidate[c]) if (!slot_used[table_id][candidate[c]]) return candidate[c];
    return -1;
  endfunction

  task automatic commit(input commit_op_e op, input int table_id, input int index);
    logic [31:0] status;
    reg_write(REG_COMMIT, {14'd0, 10'(index), 2'd0, 2'(table_id), 1'b0, op});
    do reg_read(REG_COMMIT_STATUS, status); while (status[0]);
    if (status[7:4] != 4'd0) error($sformatf("commit %s table %0d index %0d refused with %0d", op.name(),
                                             table_id, index, status[7:4]));
  endtask

  task automatic write_staged(input logic [15:0] base, input logic [KEY_W-1:0] value);
    for (int w = 0; w < 4; w++) reg_write(base + 16'(4 * w), value[32 * w +: 32]);
    reg_write(base + 16'd16, {16'd0, value[143:128]});
  endtask

  task automatic write_profile(input action_set_t actions);
    logic [PROFILE_W-1:0] profile = profile_word(actions);
    for (int w = 0; w < PROFILE_WORDS; w++) reg_write(profile_stage_address(w), profile[32 * w +: 32]);
  endtask

  // The lowest-priority rule stands in for an exact entry, keyed and tagged alike.
  task automatic chain_rule(input int port, input int table_id);
    logic [KEY_W-1:0] care = '0;
    instr_t instr = '0;
    care[KEY_W-1 -: 3] = 3'b111;
    instr.write_actions = 1'b1;
    instr.profile = PROFILE_IDX_W'(profile_index(port, table_id));
    if (table_id < chain_tables - 1) begin
      instr.goto_valid = 1'b1;
      instr.goto_table = 2'(table_id + 1);
    end
    write_staged(REG_STAGE_KEY0, port_key(port));
    for (int w = 0; w < 4; w++) reg_write(REG_STAGE_MASK0 + 16'(4 * w), care[32 * w +: 32]);
    reg_write(REG_STAGE_MASK0 + 16'd16, {14'd0, 2'(table_id), care[143:128]});
    reg_write(REG_STAGE_INSTR_LO, instr[31:0]);
    reg_write(REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
    commit(COMMIT_RULE_WRITE, table_id, CHAIN_RULE);
  endtask

  task automatic setup_tables(input int tables);
    logic [KEY_W-1:0] mask = '0;
    chain_tables = tables;
    mask[KEY_W-1 -: 3] = 3'b111;
    foreach (slot_used[t, i]) slot_used[t][i] = 1'b0;

    // key profiles and masks
    for (int t = 0; t < NUM_TABLES; t++) begin
      logic [15:0] base = REG_TABLE_BASE + 16'(32 * t);
      reg_write(base + REG_TABLE_PROFILE, 32'd0);
      for (int w = 0; w < 4; w++) reg_write(base + REG_TABLE_MASK0 + 16'(4 * w), mask[32 * w +: 32]);
      reg_write(base + REG_TABLE_MASK0 + 16'd16, {16'd0, mask[143:128]});
    end

    // action profiles, one per input port and table
    for (int p = 0; p < NUM_PORTS; p++)
      for (int t = 0; t < tables; t++) begin
        write_profile(table_actions(p, t));
        commit(COMMIT_PROFILE, 0, profile_index(p, t));
      end

    // one chain per input port
    for (int p = 0; p < NUM_PORTS; p++)
      for (int t = 0; t < tables; t++) begin
        instr_t instr = '0;
        int slot = free_slot(t, port_key(p));
        if (p == rule_port && t == 1) begin
          chain_rule(p, t);
          continue;
        end
        if (slot < 0) begin
          error($sformatf("no free slot for port %0d in table %0d", p, t));
          continue;
        end
        slot_used[t][slot] = 1'b1;
        instr.counter = SLOT_W'(p);
        instr.write_actions = 1'b1;
        instr.profile = PROFILE_IDX_W'(profile_index(p, t));
        if (t < tables - 1) begin
          instr.goto_valid = 1'b1;
          instr.goto_table = 2'(t + 1);
        end
        write_staged(REG_STAGE_KEY0, port_key(p));
        reg_write(REG_STAGE_INSTR_LO, instr[31:0]);
        reg_write(REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
        commit(COMMIT_EXACT_WRITE, t, slot);
      end
  endtask

  // FRAMES
  // A data frame is IPv4 and UDP with both checksums right. It carries its
  // input port, sequence number, length and kind behind the UDP header, and
  // the rest of it follows from those, so the checker can rebuild it.
  function automatic byte unsigned next_byte(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[23:16];
  endfunction

  function automatic logic [15:0] ones_sum(input logic [15:0] sum, input logic [15:0] term);
    logic [16:0] total = {1'b0, sum} + {1'b0, term};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  // The IPv4 header checksum from scratch, as the sender computes it
  function automatic logic [15:0] ip_checksum(input bytes_t data, input int ip);
    logic [15:0] sum = '0;
    for (int i = ip; i < ip + 20; i += 2)
      if (i != ip + 10) sum = ones_sum(sum, {data[i], data[i + 1]});
    return ~sum;
  endfunction

  // The UDP or TCP checksum from scratch, over the pseudo-header and the rest of the frame
  function automatic logic [15:0] l4_checksum(input bytes_t data, input int ip, input bit tcp);
    logic [15:0] sum = '0;
    int l4 = ip + 20;
    int at = l4 + (tcp ? 16 : 6);
    for (int i = ip + 12; i < ip + 20; i += 2) sum = ones_sum(sum, {data[i], data[i + 1]});
    sum = ones_sum(sum, tcp ? 16'd6 : 16'd17);
    sum = ones_sum(sum, 16'(data.size() - l4));
    for (int i = l4; i < data.size(); i += 2)
      if (i != at) sum = ones_sum(sum, {data[i], i + 1 < data.size() ? data[i + 1] : 8'h00});
    return ~sum == 16'h0000 && !tcp ? 16'hFFFF : ~sum;
  endfunction

  function automatic void push_half(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put_half(ref bytes_t data, input int at, input logic [15:0] value);
    data[at] = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void make_frame(input int port, input int seq, input int length, input byte unsigned kind,
                                     input int prefix, ref bytes_t data);
    logic [31:0] state, fcs;
    logic [15:0] checksum;
    int ip = ip_at();
    int l4 = ip + 20;
    data.delete();
    state = 32'h9E37_79B9 ^ (32'(seq) * 32'd2654435761) ^ (32'(port) << 28);

    // Ethernet
    for (int i = 0; i < 5; i++) data.push_back(i == 0 ? 8'h02 : 8'h00);
    data.push_back(8'hAA);
    for (int i = 0; i < 5; i++) data.push_back(i == 0 ? 8'h02 : 8'h00);
    data.push_back(8'(port));

    // tags and labels with their fields drawn per frame, outer TPID 0x88A8 over two tags
    for (int t = 0; t < frame_tags; t++) begin
      push_half(data, t == 0 && frame_tags == 2 ? 16'h88A8 : 16'h8100);
      data.push_back(next_byte(state));
      data.push_back(next_byte(state));
    end
    if (frame_labels > 0) push_half(data, 16'h8847);
    for (int l = 0; l < frame_labels; l++) begin
      data.push_back(next_byte(state));
      data.push_back(next_byte(state));
      data.push_back({next_byte(state) & 8'hFE} | 8'(l == frame_labels - 1));
      data.push_back(8'(16 + next_byte(state) % 240));
    end
    if (frame_labels == 0) push_half(data, 16'h0800);

    // IPv4, with a TOS and a TTL from 16 to 255 that change frame by frame
    data.push_back(8'h45);
    data.push_back(next_byte(state));
    push_half(data, 16'(length - ip));
    push_half(data, 16'(seq));
    push_half(data, 16'h4000);
    data.push_back(8'(16 + next_byte(state) % 240));
    data.push_back(frame_tcp ? 8'd6 : 8'd17);
    push_half(data, 16'h0000);
    data = {data, 8'd10, 8'(port), 8'(seq >> 16), 8'd1, 8'd10, 8'd200, next_byte(state), 8'd2};
    put_half(data, ip + 10, ip_checksum(data, ip));

    // UDP, or TCP with a data offset of 5
    push_half(data, 16'(49152 + port));
    push_half(data, 16'd5001);
    if (frame_tcp) begin
      for (int b = 0; b < 8; b++) data.push_back(next_byte(state));
      push_half(data, 16'h5018);
      push_half(data, 16'hFFFF);
      push_half(data, 16'h0000);
      push_half(data, 16'h0000);
    end else begin
      push_half(data, 16'(length - l4));
      push_half(data, 16'h0000);
    end

    // own fields, then noise
    data.push_back(8'(port));
    data.push_back(kind);
    for (int b = 3; b >= 0; b--) data.push_back(8'(seq >> (8 * b)));
    push_half(data, 16'(length));
    push_half(data, 16'(prefix));
    while (data.size() < length) data.push_back(next_byte(state));

    // A prefix frame keeps a UDP checksum of zero, because its inner FCS covers the checksum field.
    if (kind == KIND_PREFIX) begin
      fcs = crc32(data, prefix);
      for (int b = 0; b < 4; b++) data[prefix + b] = fcs[8 * b +: 8];
    end else put_half(data, l4 + (frame_tcp ? 16 : 6), l4_checksum(data, ip, frame_tcp));
  endfunction

  // The action set of a port's chain on a frame from that port, in the order of OpenFlow Switch Specification
  // 1.3, section 5.10: pops, pushes and TTL decrements, then every set-field. The checksums are computed from
  // scratch, so the RTL's incremental updates must equal them. A packet-out frame leaves as it came.
  function automatic void chain_edits(input int in_port, ref bytes_t data);
    action_set_t a;
    int tags = frame_tags, labels = frame_labels, ip, label_at;
    if (in_port >= NUM_PORTS) return;
    a = chain_actions(in_port);

    if (a.pop_vlan && tags > 0) begin
      repeat (4) data.delete(12);
      tags--;
    end
    if (a.pop_mpls && labels > 0) begin
      label_at = 14 + 4 * tags;
      if (data[label_at + 2][0]) put_half(data, label_at - 2, a.pop_mpls_type);
      repeat (4) data.delete(label_at);
      labels--;
    end
    if (a.push_mpls && labels < 3) begin
      logic [31:0] label;
      label_at = 14 + 4 * tags;
      label = {20'd0, 3'd0, labels == 0, labels > 0 ? data[label_at + 3] : data[label_at + 8]};
      put_half(data, label_at - 2, 16'h8847);
      for (int b = 0; b < 4; b++) data.insert(label_at + b, label[31 - 8 * b -: 8]);
      labels++;
    end
    if (a.push_vlan && tags < 2) begin
      logic [15:0] tci = tags > 0 ? {data[14] & 8'hEF, data[15]} : 16'd0;
      data.insert(12, 8'h81);
      data.insert(13, 8'h00);
      data.insert(14, tci[15:8]);
      data.insert(15, tci[7:0]);
      tags++;
    end
    label_at = 14 + 4 * tags;
    ip = label_at + 4 * labels;
    if (a.dec_mpls_ttl && labels > 0) data[label_at + 3] = data[label_at + 3] - 8'd1;
    if (a.dec_nw_ttl) data[ip + 8] = data[ip + 8] - 8'd1;

    for (int f = 0; f < NUM_FIELDS; f++) begin
      logic [47:0] value = field_value(a, field_e'(f));
      if (!a.field_valid[f]) continue;
      case (field_e'(f))
        FIELD_ETH_DST, FIELD_ETH_SRC:
          for (int b = 0; b < 6; b++) data[6 * f + b] = value[47 - 8 * b -: 8];
        FIELD_VLAN_VID: if (tags > 0) put_half(data, 14, {data[14][7:4], value[11:0]});
        FIELD_VLAN_PCP: if (tags > 0) data[14] = {value[2:0], data[14][4:0]};
        FIELD_MPLS_LABEL: if (labels > 0) begin
          put_half(data, label_at, value[19:4]);
          data[label_at + 2] = {value[3:0], data[label_at + 2][3:0]};
        end
        FIELD_MPLS_TC: if (labels > 0) data[label_at + 2] = {data[label_at + 2][7:4], value[2:0], data[label_at + 2][0]};
        FIELD_IP_SRC, FIELD_IP_DST: begin
          put_half(data, ip + 4 * f - 12, value[31:16]);
          put_half(data, ip + 4 * f - 10, value[15:0]);
        end
        default: put_half(data, ip + 20 + 2 * (f - FIELD_L4_SRC), value[15:0]);
      endcase
    end
    if (a.set_dscp || a.set_ecn)
      data[ip + 1] = {a.set_dscp ? a.ip_dscp : data[ip + 1][7:2], a.set_ecn ? a.ip_ecn : data[ip + 1][1:0]};

    put_half(data, ip + 10, ip_checksum(data, ip));
    if (a.field_valid[FIELD_IP_SRC] || a.field_valid[FIELD_IP_DST] || a.field_valid[FIELD_L4_SRC] ||
        a.field_valid[FIELD_L4_DST])
      put_half(data, ip + 20 + (frame_tcp ? 16 : 6), l4_checksum(data, ip, frame_tcp));
    while (data.size() < MIN_FRAME) data.push_back(8'h00);
  endfunction

  function automatic void pause_frame(input int port, input logic [15:0] quanta, ref bytes_t data);
    data.delete();
    data = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h0F, 8'(port),
             8'h88, 8'h08, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    while (data.size() < 60) data.push_back(8'h00);
  endfunction

  // PHY MODELS, RECEIVE SIDE
  // Each PHY sends on its own drifting RXC, frame after frame at line rate
  // while its generator runs, and obeys the board's PAUSE frames when told.
  real time_zero = -1.0;
  bit  generate_on [NUM_PORTS];
  int  frame_length [NUM_PORTS];       // core bytes, 0 picks one at random
  int  length_low = 60, length_high = 1534;
  bit  wrap_lengths = 1'b0;            // aim frame ends at the RX FIFO wrap
  int  frame_limit [NUM_PORTS];        // frames to send, 0 for no limit
  bit  hold [NUM_PORTS];               // PHY sends idle only, link up or not
  int  first_frame [NUM_PORTS];        // 1 waits for the RX reset, 2 for its end, then a frame starts
  longint first_frames [$];
  int  next_seq [NUM_PORTS];
  bit  obey_pause [NUM_PORTS];
  real pause_until [NUM_PORTS];
  logic [3:0] inband [NUM_PORTS];
  bit  clock_stopped [NUM_PORTS];
  int  cut_mode [NUM_PORTS];           // 1 stop RXC, 2 in-band link loss, mid-frame
  int  cut_byte [NUM_PORTS];           // wire byte of the cut, preamble included
  int  prefix_at [NUM_PORTS];          // next frame is a prefix frame with its inner FCS here
  int  pause_requests [NUM_PORTS];     // partner PAUSE frames waiting to be sent
  logic [15:0] pause_quanta [NUM_PORTS];
  int  frames_sent [NUM_PORTS];
  int  frames_cut [NUM_PORTS];
  int  pauses_sent [NUM_PORTS];
  real first_sent [NUM_PORTS], last_sent [NUM_PORTS];

  // sent frames by port and sequence number: 1 whole, 2 cut on the wire
  byte unsigned sent_state [longint];
  bit may_miss [longint];
  real sent_time [longint];
  bit stop_after_end [NUM_PORTS];
  int offered_file = 0;
  int sdram_errors_at_reset = 0;
  bit verbose = 1'b0;

  function automatic longint frame_key(input int port, input int seq);
    return (longint'(port) << 32) | longint'(seq);
  endfunction

  function automatic int pick_length(input int port);
    int length, used, words, to_wrap;
    if (frame_length[port] > 0) return frame_length[port];
    length = int'(rng.range(length_low, length_high));
    if (wrap_lengths) begin
      // The next commit lands 0 to 3 words either side of the wrap, seen from
      // the commit pointer and the words of this frame.
      used = int'(dut.port[0].bridge.rx_fifo.wr_commit_ptr);
      case (port)
        1: used = int'(dut.port[1].bridge.rx_fifo.wr_commit_ptr);
        2: used = int'(dut.port[2].bridge.rx_fifo.wr_commit_ptr);
        3: used = int'(dut.port[3].bridge.rx_fifo.wr_commit_ptr);
        default: ;
      endcase
      to_wrap = 2048 - (used % 2048);
      words = to_wrap + int'(rng.range(0, 6)) - 3;
      if (words * 4 >= 63 && words * 4 <= 1534 && rng.chance(70)) length = words * 4 - int'(rng.below(4));
    end
    return length;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : phy
    bytes_t wire_bytes;
    bytes_t data;
    int     gap = 12;
    int     wire_index = 0;
    int     wire_seq = -1;

    initial begin
      real next, half;
      byte unsigned value;
      bit active;
      #2;
      half = scaled(RXC_NS / 2.0, rx_ppm[p]);
      next = 2.0 + 0.37 * real'(p + 1);
      forever begin
        // next frame, PAUSE first
        if (first_frame[p] == 1 && dut.port[p].bridge.rst_rx) first_frame[p] = 2;
        if (first_frame[p] == 2 && !clock_stopped[p] && !dut.port[p].bridge.rst_rx) begin
          gap = 0;
          wire_bytes.delete();
          hold[p] = 1'b0;
        end
        if (wire_bytes.size() == 0 && gap == 0 && !clock_stopped[p] && inband[p] == STATUS_1000) begin
          bit data_frame;
          data_frame = 1'b0;
          if (pause_requests[p] > 0) begin
            pause_frame(p, pause_quanta[p], data);
            pause_requests[p]--;
            pauses_sent[p]++;
            partner_pause_from[p] = $realtime + 84.0 * RXC_NS;
            partner_pause_to[p] = partner_pause_from[p] + 512.0 * real'(pause_quanta[p]);
            wire_seq = -1;
          end else if (generate_on[p] && !hold[p] && (!obey_pause[p] || $realtime >= pause_until[p]) &&
                       (frame_limit[p] == 0 || next_seq[p] < frame_limit[p])) begin
            int length;
            length = pick_length(p);
            if (prefix_at[p] > 0) begin
              make_frame(p, next_seq[p], length, KIND_PREFIX, prefix_at[p], data);
              prefix_at[p] = 0;
            end else make_frame(p, next_seq[p], length, KIND_PLAIN, 0, data);
            wire_seq = next_seq[p]++;
            data_frame = 1'b1;
            if (first_frame[p] == 2) begin
              first_frames.push_back(frame_key(p, wire_seq));
              first_frame[p] = 0;
            end
          end
          if (data.size() > 0) begin
            logic [31:0] fcs;
            fcs = crc32(data, data.size());
            for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
            wire_bytes.push_back(8'hD5);
            foreach (data[i]) wire_bytes.push_back(data[i]);
            for (int b = 0; b < 4; b++) wire_bytes.push_back(fcs[8 * b +: 8]);
            wire_index = 0;
            if (verbose && p == 0 && next_seq[p] < 30) $display("port 0 frame %0d at %0.1f ns", wire_seq, $realtime);
            if (data_frame) begin
              sent_state[frame_key(p, wire_seq)] = 1;
              sent_time[frame_key(p, wire_seq)] = $realtime;
              if (first_sent[p] < 0.0) first_sent[p] = $realtime;
              last_sent[p] = $realtime;
              if (offered_file != 0)
                $fwrite(offered_file, "frame %0d %0d %s\n", longint'($realtime - time_zero), p, hex(data));
            end
            data.delete();
          end
        end

        // a cut ends the frame on the wire
        if (cut_mode[p] != 0 && wire_bytes.size() > 0 && wire_index == cut_byte[p]) begin
          if (wire_seq >= 0) begin
            sent_state[frame_key(p, wire_seq)] = 2;
            frames_cut[p]++;
          end
          wire_bytes.delete();
          gap = 12;
          if (cut_mode[p] == 1) clock_stopped[p] = 1'b1;
          else inband[p] = STATUS_DOWN;
          cut_mode[p] = 0;
        end

        active = wire_bytes.size() > 0 && !clock_stopped[p];
        if (active) begin
          value = wire_bytes.pop_front();
          wire_index++;
          if (wire_bytes.size() == 0) begin
            gap = 12;
            if (wire_seq >= 0) frames_sent[p]++;
            if (cut_mode[p] == 1 && cut_byte[p] == wire_index) begin
              stop_after_end[p] = 1'b1;
              may_miss[frame_key(p, wire_seq)] = 1'b1;
            end
          end
        end else if (gap > 0 && !clock_stopped[p]) gap--;

        // data changes on the PHY's clock, RXC follows 2 ns later
        if (stop_after_end[p]) begin
          // RXC stops once the last FCS byte has been clocked, before any idle
          #(next - $realtime);
          phy_rx_ctl[p] = 1'b1;
          phy_rxd[p] = value[3:0];
          #(next + 2.0 - $realtime);
          phy_rxc[p] = 1'b1;
          next += half;
          #(next - $realtime);
          phy_rxd[p] = value[7:4];
          #(next + 2.0 - $realtime);
          phy_rxc[p] = 1'b0;
          next += half;
          clock_stopped[p] = 1'b1;
          stop_after_end[p] = 1'b0;
          cut_mode[p] = 0;
        end else if (clock_stopped[p]) begin
          next += 2.0 * half;
          #(next - $realtime);
        end else begin
          #(next - $realtime);
          phy_rx_ctl[p] = active;
          phy_rxd[p] = active ? value[3:0] : inband[p];
          #(next + 2.0 - $realtime);
          phy_rxc[p] = 1'b1;
          next += half;
          #(next - $realtime);
          phy_rx_ctl[p] = active;
          phy_rxd[p] = active ? value[7:4] : inband[p];
          #(next + 2.0 - $realtime);
          phy_rxc[p] = 1'b0;
          next += half;
        end
      end
    end
  end

  function automatic string hex(input bytes_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // PHY MODELS, TRANSMIT SIDE
  // Every frame from the board is checked on the wire. Data frames are
  // rebuilt from their header and must match byte for byte.
  int  data_frames_seen [NUM_PORTS];
  int  pause_frames_seen [NUM_PORTS];
  int  last_seq [NUM_PORTS][NUM_PORTS];  // by output, then input port
  int  stream_frames [NUM_PORTS][NUM_PORTS];
  real first_seen [NUM_PORTS], last_seen [NUM_PORTS];
  int  seen_after [NUM_PORTS];           // frames seen on the port since the mark below
  real partner_pause_from [NUM_PORTS], partner_pause_to [NUM_PORTS];
  int  pause_violations [NUM_PORTS];
  bit  received [longint];
  real pause_response_ns = 1500.0;
  real tx_cut_from = -1.0, tx_cut_to = -1.0;
  int  cut_on_wire [NUM_PORTS];       // one frame in flight and the crossing to clk_tx

  for (genvar p = 0; p < NUM_PORTS; p++) begin : monitor
    logic   en_rise;
    logic [3:0] low_nibble;
    bytes_t line_bytes;
    bit     in_frame = 1'b0;
    real    frame_start;

    always @(posedge phy_txc[p]) begin
      en_rise = phy_tx_ctl[p];
      low_nibble = phy_txd[p];
    end

    always @(negedge phy_txc[p]) begin
      if (time_zero >= 0.0 && en_rise !== phy_tx_ctl[p]) error($sformatf("port %0d: TX_ER or unknown TX_CTL", p));
      if (en_rise === 1'b1) begin
        if (!in_frame) frame_start = $realtime;
        line_bytes.push_back({phy_txd[p], low_nibble});
        in_frame = 1'b1;
      end else if (in_frame) begin
        in_frame = 1'b0;
        transmit_done(p, frame_start, line_bytes);
        line_bytes.delete();
      end
    end
  end

  task automatic transmit_done(input int port, input real start, input bytes_t line_bytes);
    bytes_t data, expected;
    logic [31:0] fcs;
    int in_port, seq, length, prefix, own;
    bit whole;

    // A TX reset cuts the frame on the wire, which then fails its FCS.
    whole = line_bytes.size() >= 8 + 64 && line_bytes.size() <= 8 + MAX_TX_FRAME + 4;
    if (whole) begin
      for (int i = 8; i < line_bytes.size() - 4; i++) data.push_back(line_bytes[i]);
      fcs = crc32(data, data.size());
      for (int b = 0; b < 4; b++) if (line_bytes[line_bytes.size() - 4 + b] != fcs[8 * b +: 8]) whole = 1'b0;
    end
    if (!whole && start >= tx_cut_from && start <= tx_cut_to) begin
      cut_on_wire[port]++;
      $display("port %0d: frame of %0d wire bytes cut by the TX reset", port, line_bytes.size());
      return;
    end
    if (!frame_on_wire(port, line_bytes, data)) return;

    // PAUSE from the board, which the partner obeys when told to
    if ({data[0], data[1], data[2], data[3], data[4], data[5]} == 48'h0180_C200_0001 &&
        {data[12], data[13]} == 16'h8808 && {data[14], data[15]} == 16'h0001) begin
      pause_frames_seen[port]++;
      pause_until[port] = $realtime + 512.0 * real'({data[16], data[17]});
      return;
    end

    // a data frame may not start while the partner's PAUSE holds the port
    if (start > partner_pause_from[port] + pause_response_ns && start < partner_pause_to[port]) begin
      pause_violations[port]++;
      error($sformatf("port %0d: data frame started %0.0f ns into the partner's PAUSE", port,
                      start - partner_pause_from[port]));
    end

    // Every case keeps the frame's length, so its own fields are where they were sent.
    own = own_at();
    if (data.size() < own + OWN_BYTES || data[own] > NUM_PORTS || !(data[own + 1] inside {KIND_PLAIN, KIND_PREFIX})) begin
      error($sformatf("port %0d: frame of %0d bytes that no PHY sent", port, data.size()));
      return;
    end
    in_port = data[own];
    seq = {data[own + 2], data[own + 3], data[own + 4], data[own + 5]};
    length = {data[own + 6], data[own + 7]};
    prefix = {data[own + 8], data[own + 9]};
    make_frame(in_port, seq, length, data[own + 1], prefix, expected);
    chain_edits(in_port, expected);
    if (data.size() != expected.size() || data != expected) begin
      string wrong = "";
      int shown = 0;
      for (int i = 0; i < data.size() && i < expected.size() && shown < 6; i++)
        if (data[i] != expected[i]) begin
          wrong = {wrong, $sformatf(", byte %0d %02x for %02x", i, data[i], expected[i])};
          shown++;
        end
      error($sformatf("port %0d: corrupt frame %0d of port %0d, %0d bytes for %0d%s", port, seq, in_port,
                      data.size(), expected.size(), wrong));
      return;
    end
    if (route[in_port] != port) error($sformatf("port %0d: frame %0d of port %0d belongs on port %0d", port, seq,
                                                in_port, route[in_port]));
    if (!sent_state.exists(frame_key(in_port, seq)))
      error($sformatf("port %0d: frame %0d of port %0d was never sent", port, seq, in_port));
    else if (sent_state[frame_key(in_port, seq)] == 2)
      error($sformatf("port %0d: frame %0d of port %0d was cut on the wire but left whole", port, seq, in_port));
    if (received.exists(frame_key(in_port, seq)))
      error($sformatf("port %0d: frame %0d of port %0d twice", port, seq, in_port));
    else if (seq <= last_seq[port][in_port])
      error($sformatf("port %0d: frame %0d of port %0d after frame %0d", port, seq, in_port,
                      last_seq[port][in_port]));
    received[frame_key(in_port, seq)] = 1'b1;
    if (in_port < NUM_PORTS) port_frames_seen++;
    last_seq[port][in_port] = seq;
    stream_frames[port][in_port]++;
    data_frames_seen[port]++;
    seen_after[port]++;
    if (first_seen[port] < 0.0) first_seen[port] = $realtime;
    last_seen[port] = $realtime;
  endtask

  // Partner PAUSE: a PAUSE frame of QUANTA from the PHY. The PHY opens the
  // window in which the board may not start a data frame on that port.
  task automatic partner_pause(input int port, input logic [15:0] quanta);
    pause_quanta[port] = quanta;
    pause_requests[port]++;
  endtask

  // ACCOUNTING
  // Every whole frame a PHY sent must leave its route exactly once, unless
  // the case allows it to be missing. Missing frames are counted per output.
  int missing_to [NUM_PORTS];
  int missing_from [NUM_PORTS + 1];
  int excused_missing = 0;
  int excused_to [NUM_PORTS];
  real loss_from [$], loss_to [$];       // whole frames sent in these windows may be lost

  task automatic count_missing();
    foreach (missing_to[q]) missing_to[q] = 0;
    foreach (missing_from[q]) missing_from[q] = 0;
    excused_missing = 0;
    foreach (excused_to[q]) excused_to[q] = 0;
    foreach (sent_state[key]) begin
      int port = int'(key >> 32);
      bit excused = 1'b0;
      foreach (loss_from[w]) if (sent_time[key] >= loss_from[w] && sent_time[key] <= loss_to[w]) excused = 1'b1;
      if (sent_state[key] == 1 && !received.exists(key) && excused) begin
        excused_missing++;
        excused_to[route[port]]++;
      end else if (sent_state[key] == 1 && !received.exists(key) && !may_miss.exists(key)) begin
        if (verbose) $display("missing: frame %0d of port %0d, sent at %0.0f ns", int'(key[31:0]), port,
                              sent_time[key] - time_zero);
        missing_to[route[port]]++;
        missing_from[port]++;
      end
    end
  endtask

  // Stops the generators and waits until no frame has left for a while.
  task automatic drain(input real quiet_ns = 20000.0);
    int earlier;
    foreach (generate_on[p]) generate_on[p] = 1'b0;
    do begin
      earlier = data_frames_seen[0] + data_frames_seen[1] + data_frames_seen[2] + data_frames_seen[3];
      #(quiet_ns);
    end while (earlier != data_frames_seen[0] + data_frames_seen[1] + data_frames_seen[2] + data_frames_seen[3]);
  endtask

  // PORT COUNTERS
  logic [31:0] counters [NUM_PORTS][9];

  task automatic read_counters();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < 9; c++) reg_read(port_reg(p, 16'(4 * c)), counters[p][c]);
  endtask

  function automatic int counter(input int port, input logic [15:0] offset);
    return int'(counters[port][offset / 4]);
  endfunction

  // The counters every case can check: the TX counters against the frames
  // seen on the wire, RX_FRAMES against the whole frames sent, overflow none.
  task automatic check_counters(input bit expect_overflow = 1'b0);
    read_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("port %0d: rx %0d overflow %0d fcs %0d length %0d pause %0d, tx %0d pause %0d discards %0d", p,
               counter(p, RX_FRAMES), counter(p, RX_OVERFLOW), counter(p, RX_FCS_ERRORS),
               counter(p, RX_LENGTH_ERRORS), counter(p, RX_PAUSE), counter(p, TX_FRAMES), counter(p, TX_PAUSE),
               counter(p, TX_LINK_DISCARDS));
      if (counter(p, TX_FRAMES) != data_frames_seen[p])
        error($sformatf("port %0d: TX_FRAMES %0d, %0d data frames on the wire", p, counter(p, TX_FRAMES),
                        data_frames_seen[p]));
      if (counter(p, TX_PAUSE) != pause_frames_seen[p])
        error($sformatf("port %0d: TX_PAUSE %0d, %0d PAUSE frames on the wire", p, counter(p, TX_PAUSE),
                        pause_frames_seen[p]));
      if (counter(p, RX_PAUSE) != pauses_sent[p])
        error($sformatf("port %0d: RX_PAUSE %0d, the partner sent %0d", p, counter(p, RX_PAUSE), pauses_sent[p]));
      if (!expect_overflow && counter(p, RX_OVERFLOW) != 0)
        error($sformatf("port %0d: RX_OVERFLOW %0d", p, counter(p, RX_OVERFLOW)));
    end
  endtask

  // The flow counter of table 0 counts every frame of the port that reached the core.
  task automatic counter_snapshot(input logic [31:0] select, output logic [31:0] packets);
    logic [31:0] status;
    int polls = 0;
    reg_write(REG_COUNT_SELECT, select);
    do begin
      reg_read(REG_COUNT_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) error("counter snapshot never done");
    reg_read(REG_COUNT_PKT_LO, packets);
  endtask

  task automatic check_flow_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] packets;
      counter_snapshot({20'd0, 2'd0, 10'(p)}, packets);
      if (int'(packets) != counter(p, RX_FRAMES) - counter(p, RX_OVERFLOW))
        error($sformatf("port %0d: table 0 counts %0d packets, the port passed %0d", p, packets,
                        counter(p, RX_FRAMES) - counter(p, RX_OVERFLOW)));
    end
  endtask

  task automatic check_rule_counter(input int rule, input int frames);
    logic [31:0] packets;
    counter_snapshot({15'd0, 1'b1, 6'd0, 10'(rule)}, packets);
    $display("rule %0d: %0d packets", rule, packets);
    if (int'(packets) != frames) error($sformatf("rule %0d counts %0d packets for %0d frames", rule, packets, frames));
  endtask

  // PACKET RECORDS
  // Every record of a frame from an input port that reached a queue must show
  // an exact hit in each table of the chain and none beyond, and the chain's
  // actions. Records are taken at the core's output, ahead of the store.
  int records_checked = 0;
  int port_frames_seen = 0;

  function automatic void check_record(input logic [TRACE_W-1:0] record);
    int in_port = int'(record[245:243]);
    logic [2:0] verdict = record[251:249];
    logic [7:0] path = '0;
    action_set_t a;
    if (in_port >= NUM_PORTS || !(verdict inside {VERDICT_FORWARD, VERDICT_QUEUE})) return;
    a = chain_actions(in_port);
    for (int t = 0; t < chain_tables; t++) path[2 * t +: 2] = in_port == rule_port && t == 1 ? PATH_RULE : PATH_EXACT;
    records_checked++;
    if (record[31:24] != path || record[242:241] != 2'(chain_tables - 1))
      error($sformatf("record of frame %0d of port %0d: path %b, last table %0d, for %0d tables", record[159:144],
                      in_port, record[31:24], record[242:241], chain_tables));
    if (record[63:59] != {1'b1, 3'(route[in_port]), 1'b0} ||
        record[58:53] != {a.pop_vlan, a.push_vlan, a.pop_mpls, a.push_mpls, a.dec_mpls_ttl, a.dec_nw_ttl} ||
        record_fields(record) != a.field_valid)
      error($sformatf("record of frame %0d of port %0d: output %b port %0d drop %b, edits %b, set-fields %b",
                      record[159:144], in_port, record[63], record[62:60], record[59], record[58:53],
                      record_fields(record)));
    if (record[47:40] != {1'b1, a.ip_dscp, 1'b1} || record[140:139] != a.ip_ecn)
      error($sformatf("record of frame %0d of port %0d: DSCP %b %0d, ECN %b %0d", record[159:144], in_port,
                      record[47], record[46:41], record[40], record[140:139]));
  endfunction

  always @(posedge clk_core)
    if (time_zero >= 0.0 && dut.trace_valid && dut.trace_data[255:252] == TRACE_PACKET) check_record(dut.trace_data);

  // Lookups and matches of every table against the frames that reached the core
  task automatic check_table_counters(input int frames);
    for (int t = 0; t < NUM_TABLES; t++) begin
      logic [31:0] lookups, hits, high;
      int expected = t < chain_tables ? frames : 0;
      reg_read(REG_TABLE_COUNT_BASE + 16'(16 * t), lookups);
      reg_read(REG_TABLE_COUNT_BASE + 16'(16 * t + 4), high);
      reg_read(REG_TABLE_COUNT_BASE + 16'(16 * t + 8), hits);
      $display("table %0d: %0d lookups, %0d matches", t, lookups, hits);
      if (lookups != 32'(expected) || hits != 32'(expected) || high != 0)
        error($sformatf("table %0d: %0d lookups and %0d matches, %0d expected in a chain of %0d", t, lookups,
                        hits, expected, chain_tables));
    end
  endtask

  // HANDSHAKE ASSERTIONS
  // No lane moves a word while the logic on either side of it is in reset.
  always @(posedge clk_core) begin
    if (time_zero >= 0.0) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.rx_valid[p] && dut.rx_ready[p] && (dut.rst_core || dut.sys_core))
          error($sformatf("port %0d: RX lane word taken in core reset", p));
        if (dut.tx_valid[p] && dut.tx_ready[p] && (dut.rst_core || dut.sys_core))
          error($sformatf("port %0d: TX lane word taken in core reset", p));
      end
      if (dut.host_po_valid && dut.host_po_ready && dut.rst_core) error("packet-out word taken in core reset");
      if (dut.host_pi_valid && dut.host_pi_ready && dut.rst_core) error("packet-in word taken in core reset");
      if (dut.core_reg_ack && dut.rst_core) error("register answer in core reset");
    end
  end

  // SETUP
  task automatic start_board();
    #500;
    btn_reset_n = 1'b1;
    wait (core_rst_n === 1'b1);
    @(posedge clk_core);
    time_zero = $realtime;
    sdram_errors_at_reset = sdram.errors;
    while (dut.link_up !== 4'hF && $realtime - time_zero < 200000.0) #(100);
    if (dut.link_up !== 4'hF) error($sformatf("links not up after reset: %b", dut.link_up));
  endtask

  task automatic wait_link(input int port, input real limit_ns = 100000.0);
    real start = $realtime;
    while (dut.link_up[port] !== 1'b1 && $realtime - start < limit_ns) @(negedge clk_core);
    if (dut.link_up[port] !== 1'b1) error($sformatf("port %0d did not rejoin within %0.0f ns", port, limit_ns));
  endtask

  task automatic all_ports(input int length);
    for (int p = 0; p < NUM_PORTS; p++) begin
      frame_length[p] = length;
      generate_on[p] = 1'b1;
    end
  endtask

  `include "stress_cases.svh"

  // RUN CONTROL
  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "link_loss";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scale=%d", scale)) scale = 1;
    if (!$value$plusargs("out=%s", out_dir)) out_dir = "build/stress";
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    osc_ppm = real'(int'(rng.below(2001)) - 1000) / 10.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_ppm[p] = real'(int'(rng.below(2001)) - 1000) / 10.0;
      route[p] = (p + 1) % NUM_PORTS;
      cut_on_wire[p] = 0;
      inband[p] = STATUS_1000;
      obey_pause[p] = 1'b1;
      pause_until[p] = 0.0;
      partner_pause_from[p] = 0.0;
      partner_pause_to[p] = 0.0;
      first_sent[p] = -1.0;
      first_seen[p] = -1.0;
      for (int q = 0; q < NUM_PORTS; q++) last_seq[p][q] = -1;
    end
    route[NUM_PORTS] = 0;
    $display("seed %0d: oscillator %0.1f ppm, RXC %0.1f %0.1f %0.1f %0.1f ppm", seed, osc_ppm, rx_ppm[0],
             rx_ppm[1], rx_ppm[2], rx_ppm[3]);

    start_board();
    run_test();

    if (port_frames_seen > records_checked)
      error($sformatf("%0d frames from the ports left, %0d packet records checked", port_frames_seen,
                      records_checked));
    $display("%0d packet records checked, %0d frames from the ports left", records_checked, port_frames_seen);
    if (sdram.errors != sdram_errors_at_reset)
      error($sformatf("SDRAM model reported %0d errors", sdram.errors - sdram_errors_at_reset));
    if (sdram_errors_at_reset != 0)
      $display("SDRAM model: %0d errors before the board reset had ended", sdram_errors_at_reset);
    $display("%0d register accesses, %0d SDRAM commands", accesses, sdram.commands);
    if (errors == 0) $display("PASS stress %s seed %0d", test_name, seed);
    else $display("FAIL stress %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20000.0;
    #(limit_us * 1000.0);
    $display("ERROR time-out after %0.0f us", limit_us);
    $display("FAIL stress time-out");
    $finish;
  end

endmodule

// Types, sizes and register map shared by every unit of the slice.
package ofp_pkg;

  // SIZES
  localparam int NUM_PORTS    = 4;
  localparam int PORT_W       = 3;
  localparam logic [2:0] PORT_HOST  = 3'd4;   // packet-in queue, packet-out source
  localparam logic [2:0] PORT_TABLE = 3'd7;   // packet-out through table 0

  localparam int NUM_TABLES   = 4;
  localparam int TABLE_W      = 2;
  localparam int KEY_W        = 144;
  localparam int TCAM_KEY_W   = KEY_W + TABLE_W;
  localparam int NUM_RULES    = 72;
  localparam int RULE_BITS    = 72;           // rule columns per slice word
  localparam int RULE_W       = $clog2(NUM_RULES);
  localparam int NUM_SLICES   = 17;
  localparam int FRAG_W       = 9;
  localparam int BANK_SLOTS   = 512;
  localparam int TABLE_SLOTS  = 1024;
  localparam int SLOT_W       = 10;
  localparam int INSTR_W      = 36;
  localparam int PROFILE_W    = 288;
  localparam int NUM_PROFILES = 512;
  localparam int PROFILE_IDX_W = 9;
  localparam int NUM_CONTEXTS = 8;

  // LATENCIES AT THE WRAPPER PORTS, the same in both builds
  localparam int SRAM_LATENCY = 2;            // address in cycle t, data in cycle t+2
  localparam int TCAM_LATENCY = 5;            // search in cycle t, match in cycle t+5
  localparam int RULE_WRITE_INTERVAL = 1088;  // cycles between accepted rule writes

  localparam int LEN_W        = 11;           // frame bytes without FCS, 60 to 1542
  localparam int MIN_FRAME    = 60;
  localparam int MAX_RX_FRAME = 1534;
  localparam int MAX_TX_FRAME = 1542;
  localparam int HEADER_BYTES = 128;

  localparam int BUF_WORDS    = 2048;         // 128-bit words
  localparam int CELL_WORDS   = 16;
  localparam int NUM_CELLS    = 128;
  localparam int CELL_W       = 7;

  localparam int TRACE_W      = 256;

  // MATCH TUPLE
  typedef enum logic [1:0] {
    L4_NONE = 2'd0,
    L4_TCP  = 2'd1,
    L4_UDP  = 2'd2,
    L4_ICMP = 2'd3
  } l4_kind_e;

  typedef struct packed {
    logic [2:0]  in_port;
    logic [47:0] eth_dst;
    logic [47:0] eth_src;
    logic [1:0]  vlan_count;
    logic [11:0] vlan_vid;         // outer tag
    logic [2:0]  vlan_pcp;
    logic [11:0] vlan_inner_vid;
    logic [15:0] eth_type;         // after the tags
    logic [1:0]  mpls_count;
    logic [19:0] mpls_label;       // top of stack
    logic [2:0]  mpls_tc;
    logic        mpls_bos;
    logic [7:0]  mpls_ttl;
    logic        ipv4_valid;
    logic [5:0]  ip_dscp;
    logic [1:0]  ip_ecn;
    logic [7:0]  ip_ttl;
    logic [7:0]  ip_proto;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic        ip_frag;          // MF set or offset not zero
    l4_kind_e    l4_kind;
    logic [15:0] l4_src;           // ICMP type in [7:0]
    logic [15:0] l4_dst;           // ICMP code in [7:0]
  } tuple_t;

  // Byte offsets from the start of the frame. Zero means absent where the
  // layer cannot start at zero.
  typedef struct packed {
    logic [6:0]  type_off;         // final EtherType, 12, 16 or 20
    logic [6:0]  mpls_off;         // first label
    logic [6:0]  l3_off;
    logic [6:0]  l4_off;
  } offsets_t;

  typedef struct packed {
    logic [CELL_W-1:0] head_cell;  // first buffer cell
    logic [LEN_W-1:0]  length;
    logic [2:0]        inner_pcp;  // PCP of the second tag, zero without one
    logic [7:0]        second_ttl; // TTL of the second label, zero without one
    logic [2:0]        in_port;
    logic [2:0]        out_port;   // packet-out target, PORT_TABLE for ingress
    logic              bad;        // contradictory header
    offsets_t          offsets;
  } packet_meta_t;

  // KEY PROFILES
  // Every profile leaves some tuple fields out.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_W-1:0] key_select(input logic [1:0] profile, input tuple_t t);
    case (profile)
      2'd0: key_select = {t.in_port, t.vlan_count, t.vlan_vid, t.vlan_pcp, t.eth_dst, t.eth_src,
                          t.eth_type, 12'd0};
      2'd1: key_select = {t.in_port, t.vlan_vid, t.eth_type, t.ip_src, t.ip_dst, t.ip_proto,
                          t.l4_kind, t.l4_src, t.l4_dst, t.ip_dscp, t.ip_frag};
      2'd2: key_select = {t.in_port, t.mpls_count, t.mpls_label, t.mpls_tc, t.mpls_bos, t.eth_dst,
                          t.eth_type, t.ip_dst, 19'd0};
      default: key_select = {t.in_port, t.ipv4_valid, t.vlan_vid, t.eth_type, t.ip_dst, t.ip_src,
                             t.ip_proto, t.ip_dscp, t.ip_ecn, t.l4_dst, 16'd0};
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // INSTRUCTION WORD
  typedef struct packed {
    logic                     goto_valid;
    logic [TABLE_W-1:0]       goto_table;
    logic                     clear_actions;
    logic                     write_actions;
    logic [PROFILE_IDX_W-1:0] profile;
    logic [SLOT_W-1:0]        counter;    // exact entries only
    logic [11:0]              reserved;
  } instr_t;

  // ACTION PROFILE AND ACTION SET
  typedef enum logic [3:0] {
    FIELD_ETH_DST    = 4'd0,
    FIELD_ETH_SRC    = 4'd1,
    FIELD_VLAN_VID   = 4'd2,
    FIELD_VLAN_PCP   = 4'd3,
    FIELD_MPLS_LABEL = 4'd4,
    FIELD_MPLS_TC    = 4'd5,
    FIELD_IP_SRC     = 4'd6,
    FIELD_IP_DST     = 4'd7,
    FIELD_L4_SRC     = 4'd8,
    FIELD_L4_DST     = 4'd9
  } field_e;

  localparam int NUM_FIELDS = 10;

  // One slot per set-field type, valid in field_valid[field_e]
  typedef struct packed {
    logic [15:0] l4_dst;
    logic [15:0] l4_src;
    logic [31:0] ip_dst;
    logic [31:0] ip_src;
    logic [47:0] eth_src;
    logic [47:0] eth_dst;
    logic [2:0]  mpls_tc;
    logic [19:0] mpls_label;
    logic [2:0]  vlan_pcp;
    logic [11:0] vlan_vid;
  } field_values_t;               // 230 bits

  typedef struct packed {
    field_values_t   values;
    logic            set_dscp;    // own slot, beside the set-field slots
    logic [5:0]      ip_dscp;
    logic            set_ecn;
    logic [1:0]      ip_ecn;
    logic [NUM_FIELDS-1:0] field_valid;
    logic            dec_nw_ttl;
    logic            dec_mpls_ttl;
    logic            push_mpls;
    logic [15:0]     pop_mpls_type;
    logic            pop_mpls;
    logic            push_vlan;
    logic            pop_vlan;
    logic            drop;
    logic [2:0]      out_port;
    logic            output_valid;
  } action_set_t;                 // 277 bits

  localparam int ACTION_SET_W = $bits(action_set_t);

  // Profile bits [26:0] and [89:80] keep their release 2 places, and the slots fill the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic action_set_t profile_actions(input logic [PROFILE_W-1:0] p);
    action_set_t a;
    a.output_valid         = p[0];
    a.out_port             = p[3:1];
    a.drop                 = p[4];
    a.pop_vlan             = p[5];
    a.push_vlan            = p[6];
    a.pop_mpls             = p[7];
    a.pop_mpls_type        = p[23:8];
    a.push_mpls            = p[24];
    a.dec_mpls_ttl         = p[25];
    a.dec_nw_ttl           = p[26];
    a.field_valid          = p[36:27];
    a.values.vlan_vid      = p[48:37];
    a.values.vlan_pcp      = p[51:49];
    a.values.mpls_label    = p[71:52];
    a.values.mpls_tc       = p[74:72];
    a.ip_ecn               = p[81:80];
    a.set_ecn              = p[82];
    a.ip_dscp              = p[88:83];
    a.set_dscp             = p[89];
    a.values.eth_dst       = p[137:90];
    a.values.eth_src       = p[185:138];
    a.values.ip_src        = p[217:186];
    a.values.ip_dst        = p[249:218];
    a.values.l4_src        = p[265:250];
    a.values.l4_dst        = p[281:266];
    return a;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // OpenFlow Switch Specification 1.3, section 5.10: a later set-field replaces only its own type.
  function automatic action_set_t merge_actions(input action_set_t set, input action_set_t add);
    action_set_t r;
    r = set;
    if (add.output_valid) begin
      r.output_valid = 1'b1;
      r.out_port = add.out_port;
    end
    if (add.drop) r.drop = 1'b1;
    if (add.pop_vlan) r.pop_vlan = 1'b1;
    if (add.push_vlan) r.push_vlan = 1'b1;
    if (add.pop_mpls) begin
      r.pop_mpls = 1'b1;
      r.pop_mpls_type = add.pop_mpls_type;
    end
    if (add.push_mpls) r.push_mpls = 1'b1;
    if (add.dec_mpls_ttl) r.dec_mpls_ttl = 1'b1;
    if (add.dec_nw_ttl) r.dec_nw_ttl = 1'b1;
    r.field_valid = set.field_valid | add.field_valid;
    if (add.field_valid[FIELD_ETH_DST])    r.values.eth_dst    = add.values.eth_dst;
    if (add.field_valid[FIELD_ETH_SRC])    r.values.eth_src    = add.values.eth_src;
    if (add.field_valid[FIELD_VLAN_VID])   r.values.vlan_vid   = add.values.vlan_vid;
    if (add.field_valid[FIELD_VLAN_PCP])   r.values.vlan_pcp   = add.values.vlan_pcp;
    if (add.field_valid[FIELD_MPLS_LABEL]) r.values.mpls_label = add.values.mpls_label;
    if (add.field_valid[FIELD_MPLS_TC])    r.values.mpls_tc    = add.values.mpls_tc;
    if (add.field_valid[FIELD_IP_SRC])     r.values.ip_src     = add.values.ip_src;
    if (add.field_valid[FIELD_IP_DST])     r.values.ip_dst     = add.values.ip_dst;
    if (add.field_valid[FIELD_L4_SRC])     r.values.l4_src     = add.values.l4_src;
    if (add.field_valid[FIELD_L4_DST])     r.values.l4_dst     = add.values.l4_dst;
    if (add.set_dscp) begin
      r.set_dscp = 1'b1;
      r.ip_dscp = add.ip_dscp;
    end
    if (add.set_ecn) begin
      r.set_ecn = 1'b1;
      r.ip_ecn = add.ip_ecn;
    end
    return r;
  endfunction

  // DECISIONS
  typedef enum logic [2:0] {
    VERDICT_FORWARD  = 3'd0,
    VERDICT_PARSE    = 3'd1,      // contradictory header
    VERDICT_MISS     = 3'd2,      // no exact or wildcard hit
    VERDICT_GOTO     = 3'd3,      // goto not to a higher table
    VERDICT_DROP     = 3'd4,      // drop action or no output
    VERDICT_TTL      = 3'd5,      // TTL expired
    VERDICT_QUEUE    = 3'd6,      // output queue over its share
    VERDICT_HOST     = 3'd7       // packet-in quota full
  } verdict_e;

  // Lookup path, two bits per table with table 0 lowest
  localparam logic [1:0] PATH_NONE  = 2'd0;   // not looked up
  localparam logic [1:0] PATH_EXACT = 2'd1;
  localparam logic [1:0] PATH_RULE  = 2'd2;
  localparam logic [1:0] PATH_MISS  = 2'd3;

  typedef struct packed {
    packet_meta_t meta;
    tuple_t       tuple;
    action_set_t  actions;
    verdict_e     verdict;
    logic [1:0]   last_table;
    logic         miss_entry;     // last hit was a rule with no care bit in the key
    logic [NUM_TABLES-1:0][1:0] path;
  } decision_t;

  // COUNTER UPDATES
  typedef struct packed {
    logic              is_rule;   // index is a rule number
    logic [1:0]        table_id;
    logic [SLOT_W-1:0] index;     // counter index, or rule number
    logic [LEN_W-1:0]  bytes;
  } count_t;

  // EGRESS DESCRIPTOR
  // Written by ofp_retire into three rows of the descriptor RAM, bits [143:0] in row 0, and read back by
  // ofp_egress_lane. The lane places each field value by the offsets below.
  typedef struct packed {
    logic             valid;
    logic             udp;         // zero stays zero, a zero result is sent as 0xFFFF
    logic [5:0]       half;        // input halfword index of the checksum
    logic [15:0]      delta;       // one's complement sum of ~m and m' terms
  } csum_t;

  typedef struct packed {
    logic [5:0]       spare;
    logic             eth_src_valid;
    logic [47:0]      eth_src;
    logic             eth_dst_valid;
    logic [47:0]      eth_dst;
    logic             l4_dst_valid;
    logic [15:0]      l4_dst;      // input halfword l4_half + 1
    logic             l4_src_valid;
    logic [15:0]      l4_src;      // input halfword l4_half
    logic             ip_dst_valid;
    logic [31:0]      ip_dst;      // input halfwords l3_half + 8, + 9
    logic             ip_src_valid;
    logic [31:0]      ip_src;      // input halfwords l3_half + 6, + 7
    logic [5:0]       l4_half;     // L4 offset / 2
    csum_t            l4_csum;
    csum_t            ip_csum;
    logic             ttl_valid;
    logic [7:0]       ip_ttl;      // high byte of input halfword l3_half + 4
    logic             tos_valid;
    logic [7:0]       tos;         // low byte of input halfword l3_half
    logic [4:0]       l3_half;     // IPv4 offset / 2
    logic             etype_valid;
    logic [15:0]      etype;       // input halfword mpls_half - 1
    logic [31:0]      mpls_mask;   // bits of the top label kept in the frame that mpls_label replaces
    logic [31:0]      mpls_label;  // inserted label, or the new bits of the label kept
    logic [15:0]      vlan_mask;   // bits of the outer tag's TCI kept in the frame that vlan_tci replaces
    logic [15:0]      vlan_tci;    // inserted tag's TCI, TPID 0x8100, or the new bits of the tag kept
    logic [1:0]       reason;
    logic [2:0]       in_port;
    logic [1:0]       table_id;
    logic [LEN_W-1:0] total;       // edited length, padded
    logic [4:0]       mpls_half;   // input halfword of the byte after the EtherType
    logic             ins_vlan;
    logic             del_vlan;
    logic             ins_mpls;
    logic             del_mpls;
    logic [LEN_W-1:0] length;      // bytes as received
  } descriptor_t;

  localparam int DESCRIPTOR_W = $bits(descriptor_t);   // 432, three rows of 144

  // REGISTER MAP, byte addresses of 32-bit registers
  localparam logic [15:0] REG_ID           = 16'h0000;   // reads ID_VALUE
  localparam logic [15:0] REG_CONTROL      = 16'h0004;   // bit 0 soft reset
  localparam logic [15:0] REG_STATUS       = 16'h0008;   // link [3:0], paused [7:4], xoff [11:8]
  localparam logic [15:0] REG_CYCLE_LO     = 16'h0010;   // read latches CYCLE_HI
  localparam logic [15:0] REG_CYCLE_HI     = 16'h0014;
  localparam logic [31:0] ID_VALUE         = 32'h0F50_0003;

  localparam logic [15:0] REG_TABLE_BASE   = 16'h0100;   // + table * 0x20
  localparam logic [15:0] REG_TABLE_PROFILE = 16'h0000;  // key profile [1:0]
  localparam logic [15:0] REG_TABLE_MASK0  = 16'h0004;   // key mask, five words, low word first

  localparam logic [15:0] REG_STAGE_KEY0   = 16'h0200;   // five words, bits [143:128] in the fifth
  localparam logic [15:0] REG_STAGE_MASK0  = 16'h0214;   // wildcard care mask, five words, tag in the fifth [17:16]
  localparam logic [15:0] REG_STAGE_INSTR_LO = 16'h0228;
  localparam logic [15:0] REG_STAGE_INSTR_HI = 16'h022C; // instruction [35:32]
  localparam logic [15:0] REG_STAGE_PROFILE0 = 16'h0230; // profile words 0 to 4
  localparam logic [15:0] REG_COMMIT       = 16'h0244;
  localparam logic [15:0] REG_COMMIT_STATUS = 16'h0248;
  localparam logic [15:0] REG_STAGE_PROFILE5 = 16'h024C; // profile words 5 to 8, bits [287:160]
  localparam int PROFILE_WORDS = 9;

  typedef enum logic [2:0] {
    COMMIT_EXACT_WRITE  = 3'd0,   // key, instruction, valid
    COMMIT_EXACT_DELETE = 3'd1,
    COMMIT_RULE_WRITE   = 3'd2,   // value (key), care mask, instruction, tag in mask word 4
    COMMIT_RULE_DELETE  = 3'd3,
    COMMIT_PROFILE      = 3'd4
  } commit_op_e;

  // COMMIT: op [2:0], table [5:4], index [17:8] (slot, rule or profile)
  // COMMIT_STATUS: busy [0], error [7:4], commits accepted [31:16]
  typedef enum logic [3:0] {
    COMMIT_OK        = 4'd0,
    COMMIT_ERR_BUSY  = 4'd1,
    COMMIT_ERR_GOTO  = 4'd2,
    COMMIT_ERR_INDEX = 4'd3,
    COMMIT_ERR_OP    = 4'd4
  } commit_error_e;

  localparam logic [15:0] REG_COUNT_SELECT = 16'h0300;   // write starts a snapshot
  localparam logic [15:0] REG_COUNT_STATUS = 16'h0304;   // done [0]
  localparam logic [15:0] REG_COUNT_PKT_LO = 16'h0308;
  localparam logic [15:0] REG_COUNT_PKT_HI = 16'h030C;
  localparam logic [15:0] REG_COUNT_BYTE_LO = 16'h0310;
  localparam logic [15:0] REG_COUNT_BYTE_HI = 16'h0314;
  localparam logic [15:0] REG_COUNT_LAST_HIT = 16'h0318;
  // COUNT_SELECT: index [9:0], table [13:12], wildcard [16], clear [20]

  localparam logic [15:0] REG_TABLE_COUNT_BASE = 16'h0400; // + table * 0x10
  // LOOKUP_LO, LOOKUP_HI, MATCH_LO, MATCH_HI, each LO read latches its HI

  localparam logic [15:0] REG_DROP_BASE    = 16'h0500;   // + verdict * 4, 32-bit drop counts
  localparam logic [15:0] REG_QUEUE_BASE   = 16'h0600;   // + queue * 0x10
  // QUOTA (cells), DEPTH (cells, read only), DROPS, FRAMES

  // TRACE RECORD KINDS
  typedef enum logic [3:0] {
    TRACE_PACKET    = 4'd1,
    TRACE_COMMIT    = 4'd2,
    TRACE_CONFIG    = 4'd3,
    TRACE_PACKET_OUT = 4'd4,
    TRACE_PACKET_IN = 4'd5,
    TRACE_LINK      = 4'd6,
    TRACE_GAP       = 4'd15
  } trace_kind_e;

endpackage

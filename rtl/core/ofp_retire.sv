// Retire: executes each decision's action set and queues the frame's descriptor.
module ofp_retire
  import ofp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dec_valid,
  output logic                 dec_ready,
  input  decision_t            dec,

  input  logic [4:0][7:0]      quota,
  input  logic [4:0][7:0]      depth,

  output logic                 desc_we,
  output logic [8:0]           desc_waddr,
  output logic [143:0]         desc_wdata,

  output logic                 enq_valid,
  output logic [2:0]           enq_queue,
  output logic [CELL_W-1:0]    enq_cell,
  output logic [3:0]           enq_cells,

  output logic                 drop_valid,
  input  logic                 drop_ready,
  output logic [CELL_W-1:0]    drop_cell,
  output logic [3:0]           drop_cells,

  output logic                 verdict_valid,
  output verdict_e             verdict,
  output logic                 queue_full      // verdict is QUEUE or HOST for enq_queue
);

  function automatic logic [17:0] sum4(input logic [3:0][15:0] terms);
    sum4 = 18'(terms[0]) + 18'(terms[1]) + 18'(terms[2]) + 18'(terms[3]);
  endfunction

  // A sum of up to twelve halfwords folded into a one's complement delta
  function automatic logic [15:0] fold(input logic [19:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    fold = once[15:0] + {15'd0, once[16]};
  endfunction

  // STAGE A STATE
  typedef enum logic [2:0] {A_IDLE, A_PLAN, A_EXEC, A_SUM, A_FOLD} a_state_e;
  a_state_e a_state;

  action_set_t   act;
  field_values_t set;
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t d;                                // the lookup path is for the trace only
  tuple_t tup;                                 // only the fields that edits need are read
  offsets_t ofs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign act = d.actions;
  assign set = act.values;
  assign tup = d.tuple;
  assign ofs = d.meta.offsets;

  // plan
  logic       del_vlan, del_mpls, ins_vlan, ins_mpls;
  logic [1:0] vlan_left, mpls_left;            // tags and labels after the pops
  logic       etype_write;
  logic [15:0] etype_value;

  // execution
  logic        ttl_expired;
  logic [15:0] new_tci, tci_mask;
  logic [31:0] new_label, label_mask;
  logic        ttl_valid, tos_valid;
  logic [7:0]  ip_ttl_next, tos;
  logic        ip_src_valid, ip_dst_valid, l4_src_valid, l4_dst_valid;
  logic        ip_csum_valid, l4_csum_valid, l4_udp;
  logic [5:0]  ip_csum_half, l4_csum_half;
  logic [17:0] src_sum, dst_sum, header_sum, port_sum;   // four terms each

  logic [19:0] ip_sum, l4_sum;

  // STAGE B STATE
  typedef enum logic [2:0] {B_IDLE, B_ADMIT, B_ROW1, B_ROW2, B_DROP} b_state_e;
  b_state_e b_state;

  descriptor_t plan_desc;
  verdict_e    plan_verdict;
  logic [2:0]  plan_queue;
  logic [CELL_W-1:0] plan_cell;
  logic [3:0]  plan_cells;

  logic plan_take;
  assign plan_take = (a_state == A_FOLD) && (b_state == B_IDLE);
  assign dec_ready = (a_state == A_IDLE);

  // PLAN
  logic       p_del_vlan, p_del_mpls, p_ins_vlan, p_ins_mpls, p_etype_write;
  logic [1:0] p_vlan_left, p_mpls_left;
  logic [15:0] p_etype_value;

  always_comb begin
    p_del_vlan  = act.pop_vlan && tup.vlan_count != 2'd0;
    p_vlan_left = tup.vlan_count - {1'b0, p_del_vlan};
    p_del_mpls  = act.pop_mpls && tup.mpls_count != 2'd0;
    p_mpls_left = tup.mpls_count - {1'b0, p_del_mpls};
    p_ins_mpls  = act.push_mpls && p_mpls_left != 2'd3;
    p_ins_vlan  = act.push_vlan && p_vlan_left != 2'd2;
    p_etype_write = p_ins_mpls || (p_del_mpls && tup.mpls_bos);
    p_etype_value = p_ins_mpls ? 16'h8847 : act.pop_mpls_type;
  end

  // EXECUTION
  logic [7:0]  x_top_ttl, x_label_ttl, x_mpls_ttl;
  logic        x_mpls_dec, x_ip_dec, x_expired;
  logic        x_set_vid, x_set_pcp, x_set_label, x_set_tc;
  logic [15:0] x_tci, x_tci_mask;
  logic [31:0] x_label, x_label_mask;
  logic        x_l4_present, x_ip_src, x_ip_dst, x_l4_src, x_l4_dst, x_tos_edit;
  logic [7:0]  x_old_tos, x_new_tos;
  logic [3:0][15:0] x_src_terms, x_dst_terms, x_header_terms, x_port_terms;

  always_comb begin
    x_top_ttl   = del_mpls ? d.meta.second_ttl : tup.mpls_ttl;
    x_label_ttl = (mpls_left != 2'd0) ? x_top_ttl : (tup.ipv4_valid ? tup.ip_ttl : 8'd64);
    x_mpls_ttl  = ins_mpls ? x_label_ttl : x_top_ttl;
    x_mpls_dec  = act.dec_mpls_ttl && (ins_mpls || mpls_left != 2'd0);
    x_ip_dec    = act.dec_nw_ttl && tup.ipv4_valid;
    x_expired   = (x_mpls_dec && x_mpls_ttl <= 8'd1) || (x_ip_dec && tup.ip_ttl <= 8'd1);

    // Outer tag. A pushed tag takes VID and PCP into its TCI, and a tag kept in the frame through the mask.
    x_set_vid  = act.field_valid[FIELD_VLAN_VID];
    x_set_pcp  = act.field_valid[FIELD_VLAN_PCP];
    x_tci      = '0;
    x_tci_mask = '0;
    if (ins_vlan) begin
      if (vlan_left != 2'd0) x_tci = del_vlan ? {d.meta.inner_pcp, 1'b0, tup.vlan_inner_vid}
                                              : {tup.vlan_pcp, 1'b0, tup.vlan_vid};
      if (x_set_pcp) x_tci[15:13] = set.vlan_pcp;
      if (x_set_vid) x_tci[11:0]  = set.vlan_vid;
    end else if (vlan_left != 2'd0) begin
      x_tci_mask = {{3{x_set_pcp}}, 1'b0, {12{x_set_vid}}};
      x_tci      = {set.vlan_pcp, 1'b0, set.vlan_vid} & x_tci_mask;
    end

    // Top label, the same way, with the MPLS TTL decrement of a kept label in its mask
    x_set_label  = act.field_valid[FIELD_MPLS_LABEL];
    x_set_tc     = act.field_valid[FIELD_MPLS_TC];
    x_label      = '0;
    x_label_mask = '0;
    if (ins_mpls) begin
      x_label = {20'd0, 3'd0, mpls_left == 2'd0, x_mpls_dec ? x_label_ttl - 8'd1 : x_label_ttl};
      if (x_set_label) x_label[31:12] = set.mpls_label;
      if (x_set_tc)    x_label[11:9]  = set.mpls_tc;
    end else if (mpls_left != 2'd0) begin
      x_label_mask = {{20{x_set_label}}, {3{x_set_tc}}, 1'b0, {8{x_mpls_dec}}};
      x_label      = {set.mpls_label, set.mpls_tc, 1'b0, x_top_ttl - 8'd1} & x_label_mask;
    end

    // IPv4 and L4 fields
    x_l4_present = tup.l4_kind == L4_TCP || tup.l4_kind == L4_UDP;
    x_ip_src     = act.field_valid[FIELD_IP_SRC] && tup.ipv4_valid;
    x_ip_dst     = act.field_valid[FIELD_IP_DST] && tup.ipv4_valid;
    x_l4_src     = act.field_valid[FIELD_L4_SRC] && x_l4_present;
    x_l4_dst     = act.field_valid[FIELD_L4_DST] && x_l4_present;
    x_tos_edit   = (act.set_dscp || act.set_ecn) && tup.ipv4_valid;
    x_old_tos    = {tup.ip_dscp, tup.ip_ecn};
    x_new_tos    = {act.set_dscp ? act.ip_dscp : tup.ip_dscp, act.set_ecn ? act.ip_ecn : tup.ip_ecn};

    // Checksum terms. The pseudo-header shares the address terms, so the L4 sum reuses them. The TOS terms leave
    // out the version and IHL byte, which cancels in the one's complement sum.
    x_src_terms    = '0;
    x_dst_terms    = '0;
    x_header_terms = '0;
    x_port_terms   = '0;
    if (x_ip_src) x_src_terms = {~tup.ip_src[31:16], ~tup.ip_src[15:0], set.ip_src[31:16], set.ip_src[15:0]};
    if (x_ip_dst) x_dst_terms = {~tup.ip_dst[31:16], ~tup.ip_dst[15:0], set.ip_dst[31:16], set.ip_dst[15:0]};
    if (x_ip_dec) begin
      x_header_terms[0] = ~{tup.ip_ttl, tup.ip_proto};
      x_header_terms[1] = {tup.ip_ttl - 8'd1, tup.ip_proto};
    end
    if (x_tos_edit) begin
      x_header_terms[2] = ~{8'h00, x_old_tos};
      x_header_terms[3] = {8'h00, x_new_tos};
    end
    if (x_l4_src) begin
      x_port_terms[0] = ~tup.l4_src;
      x_port_terms[1] = set.l4_src;
    end
    if (x_l4_dst) begin
      x_port_terms[2] = ~tup.l4_dst;
      x_port_terms[3] = set.l4_dst;
    end
  end

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_state <= A_IDLE;
    end else begin
      unique case (a_state)
        A_IDLE: if (dec_valid) a_state <= A_PLAN;
        A_PLAN: a_state <= A_EXEC;
        A_EXEC: a_state <= A_SUM;
        A_SUM:  a_state <= A_FOLD;
        A_FOLD: if (plan_take) a_state <= A_IDLE;
        default: a_state <= A_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (a_state == A_IDLE && dec_valid) d <= dec;

    if (a_state == A_PLAN) begin
      del_vlan    <= p_del_vlan;
      del_mpls    <= p_del_mpls;
      ins_vlan    <= p_ins_vlan;
      ins_mpls    <= p_ins_mpls;
      vlan_left   <= p_vlan_left;
      mpls_left   <= p_mpls_left;
      etype_write <= p_etype_write;
      etype_value <= p_etype_value;
    end

    if (a_state == A_EXEC) begin
      ttl_expired   <= x_expired;
      new_tci       <= x_tci;
      tci_mask      <= x_tci_mask;
      new_label     <= x_label;
      label_mask    <= x_label_mask;
      ttl_valid     <= x_ip_dec;
      ip_ttl_next   <= tup.ip_ttl - 8'd1;
      tos_valid     <= x_tos_edit;
      tos           <= x_new_tos;
      ip_src_valid  <= x_ip_src;
      ip_dst_valid  <= x_ip_dst;
      l4_src_valid  <= x_l4_src;
      l4_dst_valid  <= x_l4_dst;
      ip_csum_valid <= x_ip_src || x_ip_dst || x_ip_dec || x_tos_edit;
      ip_csum_half  <= ofs.l3_off[6:1] + 6'd5;
      l4_csum_valid <= x_l4_present && (x_ip_src || x_ip_dst || x_l4_src || x_l4_dst);
      l4_udp        <= tup.l4_kind == L4_UDP;
      l4_csum_half  <= ofs.l4_off[6:1] + ((tup.l4_kind == L4_UDP) ? 6'd3 : 6'd8);
      src_sum       <= sum4(x_src_terms);
      dst_sum       <= sum4(x_dst_terms);
      header_sum    <= sum4(x_header_terms);
      port_sum      <= sum4(x_port_terms);
    end

    if (a_state == A_SUM) begin
      ip_sum <= 20'(src_sum) + 20'(dst_sum) + 20'(header_sum);
      l4_sum <= 20'(src_sum) + 20'(dst_sum) + 20'(port_sum);
    end
  end

  // FOLD AND VERDICT
  descriptor_t f_desc;
  verdict_e    f_verdict;
  logic [3:0]  f_cells;
  logic [LEN_W-1:0] f_grown;

  always_comb begin
    f_desc = '0;
    f_desc.length        = d.meta.length;
    f_desc.ins_vlan      = ins_vlan;
    f_desc.del_vlan      = del_vlan;
    f_desc.ins_mpls      = ins_mpls;
    f_desc.del_mpls      = del_mpls;
    f_desc.mpls_half     = 5'(ofs.type_off[6:1] + 6'd1);
    f_desc.table_id      = d.last_table;
    f_desc.in_port       = d.meta.in_port;
    f_desc.reason        = d.miss_entry ? 2'd0 : 2'd1;
    f_desc.vlan_tci      = new_tci;
    f_desc.vlan_mask     = tci_mask;
    f_desc.mpls_label    = new_label;
    f_desc.mpls_mask     = label_mask;
    f_desc.etype_valid   = etype_write;
    f_desc.etype         = etype_value;
    f_desc.l3_half       = ofs.l3_off[5:1];
    f_desc.tos_valid     = tos_valid;
    f_desc.tos           = tos;
    f_desc.ttl_valid     = ttl_valid;
    f_desc.ip_ttl        = ip_ttl_next;
    f_desc.ip_csum.valid = ip_csum_valid;
    f_desc.ip_csum.udp   = 1'b0;
    f_desc.ip_csum.half  = ip_csum_half;
    f_desc.ip_csum.delta = fold(ip_sum);
    f_desc.l4_csum.valid = l4_csum_valid;
    f_desc.l4_csum.udp   = l4_udp;
    f_desc.l4_csum.half  = l4_csum_half;
    f_desc.l4_csum.delta = fold(l4_sum);
    f_desc.l4_half       = ofs.l4_off[6:1];
    f_desc.ip_src_valid  = ip_src_valid;
    f_desc.ip_src        = set.ip_src;
    f_desc.ip_dst_valid  = ip_dst_valid;
    f_desc.ip_dst        = set.ip_dst;
    f_desc.l4_src_valid  = l4_src_valid;
    f_desc.l4_src        = set.l4_src;
    f_desc.l4_dst_valid  = l4_dst_valid;
    f_desc.l4_dst        = set.l4_dst;
    f_desc.eth_dst_valid = act.field_valid[FIELD_ETH_DST];
    f_desc.eth_dst       = set.eth_dst;
    f_desc.eth_src_valid = act.field_valid[FIELD_ETH_SRC];
    f_desc.eth_src       = set.eth_src;

    if (d.verdict != VERDICT_FORWARD) f_verdict = d.verdict;
    else if (ttl_expired) f_verdict = VERDICT_TTL;
    else if (!act.output_valid || act.drop || act.out_port > PORT_HOST) f_verdict = VERDICT_DROP;
    else f_verdict = VERDICT_FORWARD;

    f_cells = 4'(({1'b0, d.meta.length} + 12'd255) >> 8);
    f_grown = d.meta.length + {8'd0, ins_vlan, 2'b00} + {8'd0, ins_mpls, 2'b00}
            - {8'd0, del_vlan, 2'b00} - {8'd0, del_mpls, 2'b00};
    f_desc.total = (f_grown < LEN_W'(MIN_FRAME)) ? LEN_W'(MIN_FRAME) : f_grown;
  end

  // STAGE B
  logic [8:0] b_need;
  logic       b_over;
  logic [DESCRIPTOR_W-1:0] plan_bits;

  assign plan_bits = plan_desc;
  assign b_need = {1'b0, depth[plan_queue]} + {5'd0, plan_cells};
  assign b_over = b_need > {1'b0, quota[plan_queue]};

  always_ff @(posedge clk) begin
    if (plan_take) begin
      plan_desc    <= f_desc;
      plan_verdict <= f_verdict;
      plan_queue   <= (f_verdict == VERDICT_FORWARD) ? act.out_port : 3'd0;
      plan_cell    <= d.meta.head_cell;
      plan_cells   <= f_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_state <= B_IDLE;
    end else begin
      unique case (b_state)
        B_IDLE:  if (plan_take) b_state <= B_ADMIT;
        B_ADMIT: if (plan_verdict == VERDICT_FORWARD && !b_over) b_state <= B_ROW1;
                 else b_state <= B_DROP;
        B_ROW1:  b_state <= B_ROW2;
        B_ROW2:  b_state <= B_IDLE;
        B_DROP:  if (drop_ready) b_state <= B_IDLE;
        default: b_state <= B_IDLE;
      endcase
    end
  end

  // Row 0 is written during admission whatever the outcome, because a dropped frame's head cell is in no queue.
  always_comb begin
    desc_we    = 1'b0;
    desc_waddr = {plan_cell, 2'd0};
    desc_wdata = plan_bits[143:0];
    unique case (b_state)
      B_ADMIT: desc_we = 1'b1;
      B_ROW1: begin
        desc_we    = 1'b1;
        desc_waddr = {plan_cell, 2'd1};
        desc_wdata = plan_bits[287:144];
      end
      B_ROW2: begin
        desc_we    = 1'b1;
        desc_waddr = {plan_cell, 2'd2};
        desc_wdata = plan_bits[431:288];
      end
      default: ;
    endcase
  end

  assign enq_valid  = (b_state == B_ROW2);
  assign enq_queue  = plan_queue;
  assign enq_cell   = plan_cell;
  assign enq_cells  = plan_cells;
  assign drop_valid = (b_state == B_DROP);
  assign drop_cell  = plan_cell;
  assign drop_cells = plan_cells;

  assign verdict_valid = (b_state == B_ADMIT);
  assign queue_full    = plan_verdict == VERDICT_FORWARD && b_over;
  always_comb begin
    verdict = plan_verdict;
    if (queue_full && plan_queue == PORT_HOST) verdict = VERDICT_HOST;
    else if (queue_full) verdict = VERDICT_QUEUE;
  end

  // DECISION CYCLES
  // A decision's own cycles run from the cycle that takes it to the one that hands it to stage B. Cycles in which
  // stage A waits behind a drop that the packet buffer holds off are not counted, and neither are idle cycles with
  // no decision offered. The bound of 8 keeps retire ahead of four ports of 64-byte frames (8.4 cycles each).
`ifndef SYNTHESIS
  localparam int DECISION_LIMIT = 8;

  int decision_cycles;                         // own cycles before this one
  int worst_decision_cycles;                   // largest seen since reset, for the testbenches
  logic held_off;

  assign held_off = a_state == A_FOLD && b_state == B_DROP && !drop_ready;

  always @(posedge clk)
    if (!rst_n) begin
      decision_cycles       <= 0;
      worst_decision_cycles <= 0;
    end else begin
      if (dec_valid && dec_ready) decision_cycles <= 1;
      else if (a_state != A_IDLE && !held_off) decision_cycles <= decision_cycles + 1;

      if (plan_take) begin
        if (decision_cycles + 1 > worst_decision_cycles) worst_decision_cycles <= decision_cycles + 1;
        assert (decision_cycles + 1 <= DECISION_LIMIT)
          else $error("ofp_retire: decision of head cell %0d took %0d cycles of its own, over %0d",
                      d.meta.head_cell, decision_cycles + 1, DECISION_LIMIT);
      end
    end
`endif

endmodule

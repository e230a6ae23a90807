// Retire: executes each decision's action set and queues the frame's descriptor.
module ofp_retire
  import ofp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dec_valid,
  output logic                 dec_ready,
  input  decision_t            dec,

  // buffer word 1, for tag and label fields the tuple does not carry
  output logic                 rd_req,
  output logic [10:0]          rd_addr,
  input  logic                 rd_grant,
  input  logic                 rd_valid,
  input  logic [127:0]         rd_data,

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

  // PATCH BUILDER
  // The field is given left-aligned and must end inside input word off[6:2].
  function automatic patch_t word_patch(input logic [6:0] off, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] m;
    m = mask >> {off[1:0], 3'b000};
    word_patch.word  = off[6:2];
    word_patch.mask  = m;
    word_patch.value = (value >> {off[1:0], 3'b000}) & m;
  endfunction

  // STAGE A STATE
  typedef enum logic [2:0] {A_IDLE, A_PLAN, A_READ, A_WAIT, A_EXEC, A_SUM, A_FOLD} a_state_e;
  a_state_e a_state;

  action_set_t act;
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t d;                                // the lookup path is for the trace only
  tuple_t tup;                                 // only the fields that edits need are read
  offsets_t ofs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign act = d.actions;
  assign tup = d.tuple;
  assign ofs = d.meta.offsets;

  // plan
  logic       del_vlan, del_mpls, ins_vlan, ins_mpls;
  logic [1:0] vlan_left, mpls_left;            // tags and labels after the pops
  logic       etype_write;
  logic [15:0] etype_value;

  // word 1
  logic [2:0] inner_pcp;
  logic [7:0] second_ttl;
  logic [3:0] second_ttl_byte;                 // byte within word 1

  assign second_ttl_byte = 4'(ofs.type_off - 7'd7);

  // execution
  logic        ttl_expired;
  logic [15:0] new_tci;
  logic [31:0] new_label;
  patch_t [3:0] patches;
  logic [7:0][15:0] ip_terms;
  logic [3:0][15:0] l4_terms;
  logic        ip_csum_valid, l4_csum_valid, l4_udp;
  logic [5:0]  ip_csum_half, l4_csum_half;
  logic        tos_valid;
  logic [7:0]  tos;
  logic [4:0]  tos_half;

  logic [18:0] ip_sum;                         // eight terms of 16 bits
  logic [17:0] l4_sum;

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
  logic       p_need_word;

  // Word 1 holds the inner tag's PCP and the second label's TTL. It is read only when a push copies
  // them or a TTL decrement reaches the second label after a pop.
  always_comb begin
    p_del_vlan  = act.pop_vlan && tup.vlan_count != 2'd0;
    p_vlan_left = tup.vlan_count - {1'b0, p_del_vlan};
    p_del_mpls  = act.pop_mpls && tup.mpls_count != 2'd0;
    p_mpls_left = tup.mpls_count - {1'b0, p_del_mpls};
    p_ins_mpls  = act.push_mpls && p_mpls_left != 2'd3;
    p_ins_vlan  = act.push_vlan && p_vlan_left != 2'd2;
    p_etype_write = p_ins_mpls || (p_del_mpls && tup.mpls_bos);
    p_etype_value = p_ins_mpls ? 16'h8847 : act.pop_mpls_type;
    p_need_word   = (p_del_vlan && tup.vlan_count == 2'd2 && p_ins_vlan)
                 || (p_del_mpls && tup.mpls_count >= 2'd2 && (act.push_mpls || act.dec_mpls_ttl));
  end

  // EXECUTION
  logic [7:0]  x_top_ttl, x_label_ttl, x_mpls_ttl;
  logic [6:0]  x_tag_off, x_label_off;
  logic        x_mpls_dec, x_ip_dec, x_expired;
  logic [15:0] x_tci;
  logic [31:0] x_label;
  patch_t [3:0] x_patch;
  logic [7:0][15:0] x_ip_terms;
  logic [3:0][15:0] x_l4_terms;
  logic        x_l4_present, x_ip_set, x_l4_set;
  logic [63:0] x_field_value, x_field_mask, x_shifted_value, x_shifted_mask;
  logic [6:0]  x_field_off;
  logic        x_field_patch;
  logic [7:0]  x_ip_ttl_next;
  logic [15:0] x_old_port, x_new_port;
  logic        x_tos_edit;
  logic [7:0]  x_old_tos, x_new_tos;

  always_comb begin
    x_top_ttl   = del_mpls ? second_ttl : tup.mpls_ttl;
    x_label_ttl = (mpls_left != 2'd0) ? x_top_ttl : (tup.ipv4_valid ? tup.ip_ttl : 8'd64);
    x_tag_off   = del_vlan ? 7'd16 : 7'd12;
    x_label_off = ofs.type_off + (del_mpls ? 7'd6 : 7'd2);
    x_tci       = 16'd0;
    if (vlan_left != 2'd0) x_tci = del_vlan ? {inner_pcp, 1'b0, tup.vlan_inner_vid}
                                            : {tup.vlan_pcp, 1'b0, tup.vlan_vid};
    x_label     = {20'd0, 3'd0, mpls_left == 2'd0, x_label_ttl};
    x_patch     = '0;
    x_ip_terms  = '0;
    x_l4_terms  = '0;
    x_expired   = 1'b0;

    // EtherType, or the TTL of a label already in the frame
    if (etype_write)
      x_patch[0] = word_patch(ofs.type_off, {etype_value, 16'd0}, 32'hffff_0000);

    x_mpls_ttl = ins_mpls ? x_label_ttl : x_top_ttl;
    x_mpls_dec = act.dec_mpls_ttl && (ins_mpls || mpls_left != 2'd0);
    if (x_mpls_dec) begin
      if (x_mpls_ttl <= 8'd1) x_expired = 1'b1;
      else if (ins_mpls) x_label[7:0] = x_mpls_ttl - 8'd1;
      else x_patch[0] = word_patch(x_label_off + 7'd3, {x_mpls_ttl - 8'd1, 24'd0}, 32'hff00_0000);
    end

    // IPv4 TTL
    x_ip_dec = act.dec_nw_ttl && tup.ipv4_valid;
    x_ip_ttl_next = tup.ip_ttl - 8'd1;
    if (x_ip_dec) begin
      if (tup.ip_ttl <= 8'd1) x_expired = 1'b1;
      else begin
        x_patch[3] = word_patch(ofs.l3_off + 7'd8, {x_ip_ttl_next, 24'd0}, 32'hff00_0000);
        x_ip_terms[0] = ~{tup.ip_ttl, tup.ip_proto};
        x_ip_terms[1] = {x_ip_ttl_next, tup.ip_proto};
      end
    end

    // DSCP and ECN
    // The TOS terms leave out the version and IHL byte, which cancels in the one's complement sum.
    x_tos_edit = (act.set_dscp || act.set_ecn) && tup.ipv4_valid;
    x_old_tos  = {tup.ip_dscp, tup.ip_ecn};
    x_new_tos  = {act.set_dscp ? act.ip_dscp : tup.ip_dscp, act.set_ecn ? act.ip_ecn : tup.ip_ecn};
    if (x_tos_edit) begin
      x_ip_terms[6] = ~{8'h00, x_old_tos};
      x_ip_terms[7] = {8'h00, x_new_tos};
    end

    // set-field
    x_l4_present  = tup.l4_kind == L4_TCP || tup.l4_kind == L4_UDP;
    x_field_patch = 1'b0;
    x_field_off   = 7'd0;
    x_field_value = '0;
    x_field_mask  = '0;
    x_ip_set      = 1'b0;
    x_l4_set      = 1'b0;
    x_old_port    = tup.l4_src;
    x_new_port    = act.field_value[15:0];
    if (act.set_field) begin
      unique case (act.field_id)
        FIELD_ETH_DST, FIELD_ETH_SRC: begin
          x_field_patch = 1'b1;
          x_field_off   = (act.field_id == FIELD_ETH_DST) ? 7'd0 : 7'd6;
          x_field_value = {act.field_value, 16'd0};
          x_field_mask  = {48'hffff_ffff_ffff, 16'd0};
        end
        FIELD_VLAN_VID, FIELD_VLAN_PCP: begin
          if (ins_vlan) begin
            if (act.field_id == FIELD_VLAN_VID) x_tci[11:0] = act.field_value[11:0];
            else x_tci[15:13] = act.field_value[2:0];
          end else if (vlan_left != 2'd0) begin
            x_field_patch = 1'b1;
            x_field_off   = x_tag_off + 7'd2;
            if (act.field_id == FIELD_VLAN_VID) begin
              x_field_value = {4'd0, act.field_value[11:0], 48'd0};
              x_field_mask  = {16'h0fff, 48'd0};
            end else begin
              x_field_value = {act.field_value[2:0], 13'd0, 48'd0};
              x_field_mask  = {16'he000, 48'd0};
            end
          end
        end
        FIELD_MPLS_LABEL, FIELD_MPLS_TC: begin
          if (ins_mpls) begin
            if (act.field_id == FIELD_MPLS_LABEL) x_label[31:12] = act.field_value[19:0];
            else x_label[11:9] = act.field_value[2:0];
          end else if (mpls_left != 2'd0) begin
            x_field_patch = 1'b1;
            x_field_off   = x_label_off;
            if (act.field_id == FIELD_MPLS_LABEL) begin
              x_field_value = {act.field_value[19:0], 44'd0};
              x_field_mask  = {20'hfffff, 44'd0};
            end else begin
              x_field_value = {20'd0, act.field_value[2:0], 41'd0};
              x_field_mask  = {20'd0, 3'b111, 41'd0};
            end
          end
        end
        FIELD_IP_SRC, FIELD_IP_DST: begin
          if (tup.ipv4_valid) begin
            x_field_patch = 1'b1;
            x_ip_set      = 1'b1;
            x_field_off   = ofs.l3_off + ((act.field_id == FIELD_IP_SRC) ? 7'd12 : 7'd16);
            x_field_value = {act.field_value[31:0], 32'd0};
            x_field_mask  = {32'hffff_ffff, 32'd0};
            if (act.field_id == FIELD_IP_SRC) begin
              x_ip_terms[2] = ~tup.ip_src[31:16];
              x_ip_terms[3] = ~tup.ip_src[15:0];
            end else begin
              x_ip_terms[2] = ~tup.ip_dst[31:16];
              x_ip_terms[3] = ~tup.ip_dst[15:0];
            end
            x_ip_terms[4] = act.field_value[31:16];
            x_ip_terms[5] = act.field_value[15:0];
            if (x_l4_present) x_l4_terms = x_ip_terms[5:2];
          end
        end
        FIELD_L4_SRC, FIELD_L4_DST: begin
          if (x_l4_present) begin
            x_field_patch = 1'b1;
            x_l4_set      = 1'b1;
            x_field_off   = ofs.l4_off + ((act.field_id == FIELD_L4_SRC) ? 7'd0 : 7'd2);
            x_field_value = {act.field_value[15:0], 48'd0};
            x_field_mask  = {16'hffff, 48'd0};
            if (act.field_id == FIELD_L4_DST) x_old_port = tup.l4_dst;
            x_l4_terms[0] = ~x_old_port;
            x_l4_terms[1] = x_new_port;
          end
        end
        default: ;
      endcase
    end
    // A field of up to six bytes spans at most two input words.
    x_shifted_value = x_field_value >> {x_field_off[1:0], 3'b000};
    x_shifted_mask  = x_field_mask >> {x_field_off[1:0], 3'b000};
    if (x_field_patch) begin
      x_patch[1].word  = x_field_off[6:2];
      x_patch[1].mask  = x_shifted_mask[63:32];
      x_patch[1].value = x_shifted_value[63:32] & x_shifted_mask[63:32];
      x_patch[2].word  = x_field_off[6:2] + 5'd1;
      x_patch[2].mask  = x_shifted_mask[31:0];
      x_patch[2].value = x_shifted_value[31:0] & x_shifted_mask[31:0];
    end
  end

  // READ PORT
  assign rd_req  = (a_state == A_READ);
  assign rd_addr = {d.meta.head_cell, 4'd1};

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_state <= A_IDLE;
    end else begin
      unique case (a_state)
        A_IDLE: if (dec_valid) a_state <= A_PLAN;
        A_PLAN: if (p_need_word) a_state <= A_READ;
                else a_state <= A_EXEC;
        A_READ: if (rd_grant) a_state <= A_WAIT;
        A_WAIT: if (rd_valid) a_state <= A_EXEC;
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
      inner_pcp   <= 3'd0;
      second_ttl  <= 8'd0;
    end

    if (a_state == A_WAIT && rd_valid) begin
      inner_pcp  <= rd_data[111:109];
      second_ttl <= rd_data[8 * (15 - second_ttl_byte) +: 8];
    end

    if (a_state == A_EXEC) begin
      ttl_expired   <= x_expired;
      new_tci       <= x_tci;
      new_label     <= x_label;
      patches       <= x_patch;
      ip_terms      <= x_ip_terms;
      l4_terms      <= x_l4_terms;
      ip_csum_valid <= x_ip_set || (x_ip_dec && !x_expired) || x_tos_edit;
      ip_csum_half  <= ofs.l3_off[6:1] + 6'd5;
      l4_csum_valid <= (x_ip_set || x_l4_set) && x_l4_present;
      l4_udp        <= tup.l4_kind == L4_UDP;
      l4_csum_half  <= ofs.l4_off[6:1] + ((tup.l4_kind == L4_UDP) ? 6'd3 : 6'd8);
      tos_valid     <= x_tos_edit;
      tos           <= x_new_tos;
      tos_half      <= ofs.l3_off[5:1];
    end

    if (a_state == A_SUM) begin
      ip_sum <= 19'(ip_terms[0]) + 19'(ip_terms[1]) + 19'(ip_terms[2]) + 19'(ip_terms[3])
              + 19'(ip_terms[4]) + 19'(ip_terms[5]) + 19'(ip_terms[6]) + 19'(ip_terms[7]);
      l4_sum <= 18'(l4_terms[0]) + 18'(l4_terms[1]) + 18'(l4_terms[2]) + 18'(l4_terms[3]);
    end
  end

  // FOLD AND VERDICT
  logic [16:0] f_ip_once, f_l4_once;
  logic [15:0] f_ip_delta, f_l4_delta;
  descriptor_t f_desc;
  verdict_e    f_verdict;
  logic [3:0]  f_cells;
  logic [LEN_W-1:0] f_grown, f_total;

  always_comb begin
    f_ip_once  = {1'b0, ip_sum[15:0]} + {14'd0, ip_sum[18:16]};
    f_ip_delta = f_ip_once[15:0] + {15'd0, f_ip_once[16]};
    f_l4_once  = {1'b0, l4_sum[15:0]} + {15'd0, l4_sum[17:16]};
    f_l4_delta = f_l4_once[15:0] + {15'd0, f_l4_once[16]};

    f_desc = '0;
    f_desc.length     = d.meta.length;
    f_desc.ins_vlan   = ins_vlan;
    f_desc.del_vlan   = del_vlan;
    f_desc.ins_mpls   = ins_mpls;
    f_desc.del_mpls   = del_mpls;
    f_desc.mpls_half  = 5'(ofs.type_off[6:1] + 6'd1);
    f_desc.mpls_label = new_label;
    f_desc.vlan_tci   = new_tci;
    f_desc.table_id   = d.last_table;
    f_desc.in_port    = d.meta.in_port;
    f_desc.reason     = d.miss_entry ? 2'd0 : 2'd1;
    f_desc.ip_csum.valid     = ip_csum_valid;
    f_desc.ip_csum.udp       = 1'b0;
    f_desc.ip_csum.half      = ip_csum_half;
    f_desc.ip_csum.delta     = f_ip_delta;
    f_desc.l4_csum.valid     = l4_csum_valid;
    f_desc.l4_csum.udp       = l4_udp;
    f_desc.l4_csum.half      = l4_csum_half;
    f_desc.l4_csum.delta     = f_l4_delta;
    f_desc.patch      = patches;
    f_desc.tos_valid  = tos_valid;
    f_desc.tos        = tos;
    f_desc.tos_half   = tos_half;

    if (d.verdict != VERDICT_FORWARD) f_verdict = d.verdict;
    else if (ttl_expired) f_verdict = VERDICT_TTL;
    else if (!act.output_valid || act.drop || act.out_port > PORT_HOST) f_verdict = VERDICT_DROP;
    else f_verdict = VERDICT_FORWARD;

    f_cells = 4'(({1'b0, d.meta.length} + 12'd255) >> 8);
    f_grown = d.meta.length + {8'd0, ins_vlan, 2'b00} + {8'd0, ins_mpls, 2'b00}
            - {8'd0, del_vlan, 2'b00} - {8'd0, del_mpls, 2'b00};
    f_total = (f_grown < LEN_W'(MIN_FRAME)) ? LEN_W'(MIN_FRAME) : f_grown;
    f_desc.total    = f_total;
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

endmodule

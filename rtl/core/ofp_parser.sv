// Header parser, from staged header words to the match tuple and packet metadata.
module ofp_parser
  import ofp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,          // a header read begins
  output logic                room,           // a header may begin

  input  logic                hdr_valid,
  input  logic [2:0]          hdr_word,
  input  logic                hdr_last,
  input  logic [127:0]        hdr_data,
  input  logic [CELL_W-1:0]   hdr_head,
  input  logic [LEN_W-1:0]    hdr_length,
  input  logic [2:0]          hdr_in_port,
  input  logic [2:0]          hdr_out_port,

  output logic                pkt_valid,
  input  logic                pkt_ready,
  output packet_meta_t        pkt_meta,
  output tuple_t              pkt_tuple
);

  localparam int HDR_BITS = HEADER_BYTES * 8;
  localparam int L4_WORDS = 16;                // L4 header at words 5 to 20 after byte 14

  // HEADER REGISTER
  // Word 0 clears the rest, so bytes past a short frame read as zero. The
  // register is read only in the cycle after its last word, so the next
  // header may start loading in that same cycle.
  logic [HDR_BITS-1:0]  header;
  logic                 loaded;
  logic [CELL_W-1:0]    load_head;
  logic [LEN_W-1:0]     load_length;
  logic [2:0]           load_in_port;
  logic [2:0]           load_out_port;

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      if (hdr_word == 3'd0) header <= {hdr_data, {(HDR_BITS - 128){1'b0}}};
      else                  header[HDR_BITS - 1 - 128 * hdr_word -: 128] <= hdr_data;
    end
    if (hdr_valid && hdr_last) begin
      load_head     <= hdr_head;
      load_length   <= hdr_length;
      load_in_port  <= hdr_in_port;
      load_out_port <= hdr_out_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) loaded <= 1'b0;
    else        loaded <= hdr_valid && hdr_last;
  end

  // STAGE 1: L2, tags, labels and the IPv4 header
  // Every layer after the Ethernet addresses starts at byte 14 + 4j, so
  // the header is cut into 32-bit words from byte 14 on.
  logic [23:0][31:0]    words;
  logic [15:0]          type12;
  logic                 tag12, tag16, tag20;
  logic [1:0]           vlan_count;
  logic [15:0]          eth_type;
  logic                 is_mpls, is_ip;
  logic [2:0][31:0]     label;
  logic [1:0]           mpls_count;
  logic                 mpls_open;           // three labels and no bottom of stack
  logic [2:0]           l3_word;
  logic                 ipv4_follows;
  logic [4:0][31:0]     ip_header;

  always_comb begin
    for (int j = 0; j < 24; j++) words[j] = header[HDR_BITS - 1 - 8 * (14 + 4 * j) -: 32];
    type12 = header[HDR_BITS - 1 - 96 -: 16];

    tag12 = type12 == 16'h8100 || type12 == 16'h88A8;
    tag16 = words[0][15:0] == 16'h8100 || words[0][15:0] == 16'h88A8;
    tag20 = words[1][15:0] == 16'h8100 || words[1][15:0] == 16'h88A8;

    vlan_count = !tag12 ? 2'd0 : !tag16 ? 2'd1 : 2'd2;
    case (vlan_count)
      2'd0:    eth_type = type12;
      2'd1:    eth_type = words[0][15:0];
      default: eth_type = words[1][15:0];
    endcase

    is_mpls = eth_type == 16'h8847 || eth_type == 16'h8848;
    is_ip   = eth_type == 16'h0800;

    for (int k = 0; k < 3; k++) label[k] = words[32'(vlan_count) + k];
    mpls_count = label[0][8] ? 2'd1 : label[1][8] ? 2'd2 : label[2][8] ? 2'd3 : 2'd3;
    mpls_open  = !label[0][8] && !label[1][8] && !label[2][8];

    l3_word = is_mpls ? 3'(vlan_count) + 3'(mpls_count) : 3'(vlan_count);
    for (int k = 0; k < 5; k++) ip_header[k] = words[32'(l3_word) + k];
    ipv4_follows = is_ip || (is_mpls && !mpls_open && ip_header[0][31:28] == 4'd4);
  end

  logic [L4_WORDS-1:0][3:0]  tcp_offsets;
  for (genvar k = 0; k < L4_WORDS; k++) begin : g_offset
    assign tcp_offsets[k] = words[8 + k][31:28];
  end

  logic                 s1_valid;
  packet_meta_t         s1_meta;
  logic [47:0]          s1_eth_dst, s1_eth_src;
  logic [1:0]           s1_vlan_count;
  logic [11:0]          s1_vlan_vid;
  logic [2:0]           s1_vlan_pcp;
  logic [11:0]          s1_inner_vid;
  logic [15:0]          s1_eth_type;
  logic                 s1_mpls;
  logic [1:0]           s1_mpls_count;
  logic [31:0]          s1_label;
  logic                 s1_ipv4;
  logic [2:0]           s1_l3_word;
  logic [27:0]          s1_ip_word0;         // IHL, DSCP, ECN, total length
  logic [13:0]          s1_ip_frag;          // MF and fragment offset
  logic [15:0]          s1_ip_ttl_proto;
  logic [31:0]          s1_ip_src, s1_ip_dst;
  logic                 s1_bad;
  logic [L4_WORDS-1:0][31:0] s1_l4_word;
  logic [L4_WORDS-1:0][3:0]  s1_l4_offset;   // TCP data offset, three words on

  always_ff @(posedge clk) begin
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= loaded;
  end

  always_ff @(posedge clk) begin
    s1_meta.head_cell <= load_head;
    s1_meta.length    <= load_length;
    s1_meta.in_port   <= load_in_port;
    s1_meta.out_port  <= load_out_port;
    s1_meta.bad       <= 1'b0;
    s1_meta.offsets   <= '0;

    // Retire needs these for a push or an MPLS TTL decrement after a pop, and never reads the buffer
    s1_meta.inner_pcp  <= vlan_count == 2'd2 ? words[1][31:29] : 3'd0;
    s1_meta.second_ttl <= is_mpls && !label[0][8] ? label[1][7:0] : 8'd0;

    s1_eth_dst      <= header[HDR_BITS - 1 -: 48];
    s1_eth_src      <= header[HDR_BITS - 49 -: 48];
    s1_vlan_count   <= vlan_count;
    s1_vlan_vid     <= words[0][27:16];
    s1_vlan_pcp     <= words[0][31:29];
    s1_inner_vid    <= words[1][27:16];
    s1_eth_type     <= eth_type;
    s1_mpls         <= is_mpls;
    s1_mpls_count   <= mpls_count;
    s1_label        <= label[0];
    s1_ipv4         <= ipv4_follows;
    s1_l3_word      <= l3_word;
    s1_ip_word0     <= ip_header[0][27:0];
    s1_ip_frag      <= ip_header[1][13:0];
    s1_ip_ttl_proto <= ip_header[2][31:16];
    s1_ip_src       <= ip_header[3];
    s1_ip_dst       <= ip_header[4];
    s1_bad          <= (tag12 && tag16 && tag20)
                       || (is_mpls && mpls_open)
                       || (is_ip && ip_header[0][31:28] != 4'd4);
    for (int k = 0; k < L4_WORDS; k++) s1_l4_word[k] <= words[5 + k];
    s1_l4_offset    <= tcp_offsets;
  end

  // STAGE 2: IPv4 checks and the L4 header
  logic [3:0]           ihl;
  logic [15:0]          total_length;
  logic [5:0]           ihl_bytes;
  logic [6:0]           l3_off;
  logic [4:0]           l4_word;
  logic [3:0]           l4_select;
  logic [31:0]          l4_first;
  logic [3:0]           tcp_offset;
  logic                 fragment;
  logic                 later_fragment;
  logic [7:0]           proto;
  logic [4:0]           l4_need;
  logic                 l4_known;
  logic                 bad_ip;
  logic                 bad_l4;
  tuple_t               tuple;
  packet_meta_t         meta;

  always_comb begin
    ihl          = s1_ip_word0[27:24];
    total_length = s1_ip_word0[15:0];
    ihl_bytes    = {ihl, 2'b00};
    l3_off       = 7'd14 + {2'b00, s1_l3_word, 2'b00};
    l4_word      = 5'(s1_l3_word) + 5'(ihl);
    l4_select    = 4'(l4_word - 5'd5);
    l4_first     = s1_l4_word[l4_select];
    tcp_offset   = s1_l4_offset[l4_select];
    proto        = s1_ip_ttl_proto[7:0];
    later_fragment = s1_ip_frag[12:0] != 13'd0;
    fragment     = s1_ip_frag[13] || later_fragment;

    case (proto)
      8'd6:    l4_need = 5'd20;
      8'd17:   l4_need = 5'd8;
      8'd1:    l4_need = 5'd4;
      default: l4_need = 5'd0;
    endcase
    l4_known = s1_ipv4 && !later_fragment && l4_need != 5'd0;

    bad_ip = s1_ipv4 && (ihl < 4'd5
                         || total_length < 16'(ihl_bytes)
                         || 17'(l3_off) + 17'(total_length) > 17'(s1_meta.length));
    bad_l4 = l4_known && (16'(ihl_bytes) + 16'(l4_need) > total_length
                          || (proto == 8'd6 && tcp_offset < 4'd5));

    tuple = '0;
    tuple.in_port    = s1_meta.in_port;
    tuple.eth_dst    = s1_eth_dst;
    tuple.eth_src    = s1_eth_src;
    tuple.vlan_count = s1_vlan_count;
    if (s1_vlan_count != 2'd0) begin
      tuple.vlan_vid = s1_vlan_vid;
      tuple.vlan_pcp = s1_vlan_pcp;
    end
    if (s1_vlan_count == 2'd2) tuple.vlan_inner_vid = s1_inner_vid;
    tuple.eth_type = s1_eth_type;
    if (s1_mpls) begin
      tuple.mpls_count = s1_mpls_count;
      tuple.mpls_label = s1_label[31:12];
      tuple.mpls_tc    = s1_label[11:9];
      tuple.mpls_bos   = s1_label[8];
      tuple.mpls_ttl   = s1_label[7:0];
    end
    if (s1_ipv4) begin
      tuple.ipv4_valid = 1'b1;
      tuple.ip_dscp    = s1_ip_word0[23:18];
      tuple.ip_ecn     = s1_ip_word0[17:16];
      tuple.ip_ttl     = s1_ip_ttl_proto[15:8];
      tuple.ip_proto   = proto;
      tuple.ip_src     = s1_ip_src;
      tuple.ip_dst     = s1_ip_dst;
      tuple.ip_frag    = fragment;
    end
    if (l4_known) begin
      case (proto)
        8'd6:    tuple.l4_kind = L4_TCP;
        8'd17:   tuple.l4_kind = L4_UDP;
        default: tuple.l4_kind = L4_ICMP;
      endcase
      if (proto == 8'd1) begin
        tuple.l4_src = {8'd0, l4_first[31:24]};
        tuple.l4_dst = {8'd0, l4_first[23:16]};
      end else begin
        tuple.l4_src = l4_first[31:16];
        tuple.l4_dst = l4_first[15:0];
      end
    end

    meta = s1_meta;
    meta.bad = s1_bad || bad_ip || bad_l4;
    meta.offsets.type_off = 7'd12 + {3'd0, s1_vlan_count, 2'b00};
    if (s1_mpls)  meta.offsets.mpls_off = meta.offsets.type_off + 7'd2;
    if (s1_ipv4)  meta.offsets.l3_off   = l3_off;
    if (l4_known) meta.offsets.l4_off   = 7'd14 + {l4_word, 2'b00};
  end

  logic                 s2_valid;
  tuple_t               s2_tuple;
  packet_meta_t         s2_meta;
  tuple_t               kept_tuple;
  packet_meta_t         kept_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) s2_valid <= 1'b0;
    else        s2_valid <= s1_valid;
    s2_tuple <= tuple;
    s2_meta  <= meta;
  end

  // A contradictory header keeps only in_port, so that the tuple of a
  // dropped frame never depends on how far the parse went.
  always_comb begin
    kept_tuple = s2_tuple;
    kept_meta  = s2_meta;
    if (s2_meta.bad) begin
      kept_tuple = '0;
      kept_tuple.in_port   = s2_tuple.in_port;
      kept_meta.offsets    = '0;
      kept_meta.inner_pcp  = '0;
      kept_meta.second_ttl = '0;
    end
  end

  // OUTPUT QUEUE
  // The reader starts a header only while the queue and the output register
  // can take every header already started, so the pipeline never stalls.
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);
  localparam int ROOM    = QUEUE_DEPTH + 1;

  typedef struct packed {
    packet_meta_t meta;
    tuple_t       tuple;
  } parsed_t;

  parsed_t              queue [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]   queue_wptr;
  logic [QUEUE_W-1:0]   queue_rptr;
  logic [QUEUE_W:0]     queue_count;
  logic                 queue_pop;
  logic                 pkt_pop;
  logic [$clog2(ROOM):0] started;

  assign pkt_pop   = pkt_valid && pkt_ready;
  assign queue_pop = queue_count != '0 && (!pkt_valid || pkt_ready);
  assign room      = started != ($clog2(ROOM) + 1)'(ROOM);

  always_ff @(posedge clk) begin
    if (s2_valid) queue[queue_wptr] <= {kept_meta, kept_tuple};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wptr  <= '0;
      queue_rptr  <= '0;
      queue_count <= '0;
      started     <= '0;
      pkt_valid   <= 1'b0;
      pkt_meta    <= '0;
      pkt_tuple   <= '0;
    end else begin
      if (s2_valid)  queue_wptr <= queue_wptr + 1'b1;
      if (queue_pop) queue_rptr <= queue_rptr + 1'b1;
      queue_count <= queue_count + (QUEUE_W + 1)'(s2_valid) - (QUEUE_W + 1)'(queue_pop);
      started     <= started + ($clog2(ROOM) + 1)'(start) - ($clog2(ROOM) + 1)'(pkt_pop);

      if (queue_pop) begin
        pkt_valid <= 1'b1;
        {pkt_meta, pkt_tuple} <= queue[queue_rptr];
      end else if (pkt_pop) begin
        pkt_valid <= 1'b0;
      end
    end
  end

endmodule

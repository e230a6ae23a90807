// Egress lane: streams one frame at a time from the buffer and applies its descriptor's edits.
module ofp_egress_lane
  import ofp_pkg::*;
#(
  parameter bit HOST = 1'b0           // packet-in lane, header word first and no space check
) (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic                 idle,
  input  logic                 load_start,
  input  logic [CELL_W-1:0]    load_cell,
  input  logic                 load_valid,
  input  logic [1:0]           load_row,
  input  logic [143:0]         load_data,

  output logic                 rd_req,
  output logic [10:0]          rd_addr,
  input  logic                 rd_grant,
  input  logic                 rd_valid,
  input  logic [127:0]         rd_data,
  input  logic                 next_valid,
  input  logic [CELL_W-1:0]    next_cell,

  output logic                 free_req,
  output logic [CELL_W-1:0]    free_cell,
  input  logic                 free_ack,
  output logic                 frame_left,    // last cell taken back, the frame leaves its queue
  output logic [3:0]           frame_cells,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [31:0]          out_data,
  output logic                 out_last,
  output logic [1:0]           out_bytes,
  input  logic [10:0]          out_space,
  output logic                 start
);

  // A UDP checksum of zero means none, so it stays zero, and a computed zero is sent as 0xFFFF (RFC 768).
  function automatic logic [15:0] csum_update(input logic [15:0] old, input logic [15:0] delta,
                                              input logic udp);
    logic [16:0] sum;
    logic [15:0] folded;
    sum    = {1'b0, ~old} + {1'b0, delta};
    folded = sum[15:0] + {15'd0, sum[16]};
    if (udp && old == 16'd0)        csum_update = 16'd0;
    else if (udp && folded == '1)   csum_update = 16'hffff;
    else                            csum_update = ~folded;
  endfunction

  typedef enum logic [2:0] {S_IDLE, S_LOAD, S_PREP, S_WAIT, S_SEND} state_e;
  state_e state;

  logic [DESCRIPTOR_W-1:0] desc_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t  desc;                      // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  assign desc = desc_bits;

  // FRAME LENGTHS
  logic [3:0] cells;
  logic [8:0] in_last, out_last_word;

  always_ff @(posedge clk)
    if (state == S_PREP) begin
      cells         <= 4'(({1'b0, desc.length} + 12'd255) >> 8);
      in_last       <= 9'((desc.length - 11'd1) >> 2);
      out_last_word <= 9'((desc.total - 11'd1) >> 2);
    end

  // FRAME GEOMETRY
  // Output halfword j comes from input halfword j minus the shift of its region, or from an inserted word.
  // Regions in output halfwords: [0,6) unshifted, [6,tag_end) new tag, [tag_end,label_start) first shift,
  // [label_start,label_end) new label, then the second shift.
  logic [4:0]  tag_end, label_start, label_end;
  logic [2:0]  first_src, second_src;    // window slot of the shifted regions

  always_ff @(posedge clk) begin
    logic signed [2:0] first_shift, second_shift;
    if (state == S_PREP) begin
      first_shift  = 3'(signed'({1'b0, desc.ins_vlan}) - signed'({1'b0, desc.del_vlan}));
      second_shift = first_shift + 3'(signed'({1'b0, desc.ins_mpls}) - signed'({1'b0, desc.del_mpls}));
      tag_end     <= 5'd6 + {3'd0, desc.ins_vlan, 1'b0};
      label_start <= 5'(desc.mpls_half + 5'(first_shift <<< 1));
      label_end   <= 5'(desc.mpls_half + 5'(first_shift <<< 1) + {3'd0, desc.ins_mpls, 1'b0});
      first_src   <= 3'(3'sd2 - first_shift);
      second_src  <= 3'(3'sd2 - second_shift);
    end
  end

  // BUFFER READS
  // At most two buffer words are held or in flight. A cell is returned once its last word is granted,
  // and a grant that would return a second cell waits until the first is taken.
  logic [6:0]        reads_left;
  logic [1:0]        reserved;
  logic [CELL_W-1:0] cell_after;
  logic              reading, frame_pop;
  logic [1:0]        fifo_count;
  logic              last_read, cell_end;

  assign reading   = (state == S_WAIT || state == S_SEND) && reads_left != 7'd0;
  assign last_read = reads_left == 7'd1;
  assign cell_end  = rd_addr[3:0] == 4'hf;
  assign rd_req    = reading && reserved != 2'd2 && !(free_req && (last_read || cell_end));

  logic free_last;

  assign frame_left = free_ack && free_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_req   <= 1'b0;
      free_last  <= 1'b0;
      reads_left <= 7'd0;
      reserved   <= 2'd0;
    end else begin
      if (free_ack) free_req <= 1'b0;
      if (state == S_PREP) reads_left <= 7'((desc.length + 11'd15) >> 4);
      if (rd_grant) begin
        reads_left <= reads_left - 7'd1;
        if (last_read || cell_end) begin
          free_req  <= 1'b1;
          free_last <= last_read;
          free_cell <= rd_addr[10:4];
        end
      end
      reserved <= reserved + {1'b0, rd_grant} - {1'b0, frame_pop};
    end
    if (rd_grant && last_read) frame_cells <= cells;
    if (load_start) rd_addr <= {load_cell, 4'd0};
    else if (rd_grant) rd_addr <= cell_end ? {cell_after, 4'd0} : rd_addr + 11'd1;
    if (next_valid) cell_after <= next_cell;
  end

  // WORD FIFO
  logic [1:0][127:0] fifo;
  logic              fifo_wr, fifo_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr    <= 1'b0;
      fifo_rd    <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (rd_valid) fifo_wr <= !fifo_wr;
      if (frame_pop) fifo_rd <= !fifo_rd;
      fifo_count <= fifo_count + {1'b0, rd_valid} - {1'b0, frame_pop};
    end
    if (rd_valid) fifo[fifo_wr] <= rd_data;
  end

  // FIELD VALUES
  // Every new field value is placed into its input word ahead of the window, which then only updates the two
  // checksums. The overlay of the next input word is registered a word ahead, so the input word pays one AND-OR.
  logic [8:0]  ahead_index;                // input word after in_index
  logic [31:0] overlay_mask, overlay_value;
  logic [31:0] ahead_mask, ahead_value;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [5:0]  j;                      // input halfword
      logic [5:0]  from_l3, from_l4, from_label;
      logic        mac_valid;
      logic [15:0] mac, m, v;
      j          = {ahead_index[4:0], 1'(h)};
      from_l3    = j - {1'b0, desc.l3_half};
      from_l4    = j - desc.l4_half;
      from_label = j - {1'b0, desc.mpls_half};
      m = '0;
      v = '0;

      // MAC addresses
      mac_valid = 1'b0;
      mac       = '0;
      unique case (j)
        6'd0: {mac_valid, mac} = {desc.eth_dst_valid, desc.eth_dst[47:32]};
        6'd1: {mac_valid, mac} = {desc.eth_dst_valid, desc.eth_dst[31:16]};
        6'd2: {mac_valid, mac} = {desc.eth_dst_valid, desc.eth_dst[15:0]};
        6'd3: {mac_valid, mac} = {desc.eth_src_valid, desc.eth_src[47:32]};
        6'd4: {mac_valid, mac} = {desc.eth_src_valid, desc.eth_src[31:16]};
        6'd5: {mac_valid, mac} = {desc.eth_src_valid, desc.eth_src[15:0]};
        default: ;
      endcase
      if (mac_valid) begin
        m |= 16'hffff;
        v |= mac;
      end

      // outer tag kept, at byte 12 or at byte 16 after a pop
      if (j == (desc.del_vlan ? 6'd9 : 6'd7)) begin
        m |= desc.vlan_mask;
        v |= desc.vlan_tci & desc.vlan_mask;
      end

      // EtherType, and the top label kept, four bytes later after a pop
      if (desc.etype_valid && from_label == 6'h3f) begin
        m |= 16'hffff;
        v |= desc.etype;
      end
      if (from_label[5:1] == {4'd0, desc.del_mpls}) begin
        m |= from_label[0] ? desc.mpls_mask[15:0] : desc.mpls_mask[31:16];
        v |= (from_label[0] ? desc.mpls_label[15:0] : desc.mpls_label[31:16])
           & (from_label[0] ? desc.mpls_mask[15:0] : desc.mpls_mask[31:16]);
      end

      // IPv4 header
      if (desc.tos_valid && from_l3 == 6'd0) begin
        m |= 16'h00ff;
        v |= {8'h00, desc.tos};
      end
      if (desc.ttl_valid && from_l3 == 6'd4) begin
        m |= 16'hff00;
        v |= {desc.ip_ttl, 8'h00};
      end
      if (desc.ip_src_valid && from_l3[5:1] == 5'd3) begin
        m |= 16'hffff;
        v |= from_l3[0] ? desc.ip_src[15:0] : desc.ip_src[31:16];
      end
      if (desc.ip_dst_valid && from_l3[5:1] == 5'd4) begin
        m |= 16'hffff;
        v |= from_l3[0] ? desc.ip_dst[15:0] : desc.ip_dst[31:16];
      end

      // TCP or UDP ports
      if (desc.l4_src_valid && from_l4 == 6'd0) begin
        m |= 16'hffff;
        v |= desc.l4_src;
      end
      if (desc.l4_dst_valid && from_l4 == 6'd1) begin
        m |= 16'hffff;
        v |= desc.l4_dst;
      end

      if (ahead_index[8:5] != 4'd0) begin
        m = '0;
        v = '0;
      end
      ahead_mask[16 * (1 - h) +: 16]  = m;
      ahead_value[16 * (1 - h) +: 16] = v;
    end
  end

  // INPUT WORDS
  logic [8:0]  in_index;
  logic        in_beyond, in_ready;
  logic [31:0] in_word;

  assign in_beyond = in_index > in_last;
  assign in_ready  = in_beyond || fifo_count != 2'd0;

  always_comb begin
    logic [3:0]   keep;
    logic [127:0] head_word;
    head_word = fifo_rd ? fifo[1] : fifo[0];
    in_word = head_word[{~in_index[1:0], 5'd0} +: 32];
    in_word = (in_word & ~overlay_mask) | overlay_value;
    keep = 4'b1111;
    if (in_index == in_last && desc.length[1:0] != 2'd0)
      keep = 4'b1111 << (3'd4 - {1'b0, desc.length[1:0]});
    for (int b = 0; b < 4; b++)
      if (!keep[b]) in_word[8 * b +: 8] = 8'd0;
    if (in_beyond) in_word = 32'd0;
  end

  // WINDOW
  // window[2] holds input word k while output word k is formed, so shifts of up to two words either way
  // are in reach. raw holds the next word with its fields placed, before its checksum update.
  logic [4:0][31:0] window;
  logic [31:0]      raw;
  logic [2:0]       fill;
  logic [8:0]       out_index;
  logic             header_done;
  logic             out_free, step, emit, send_header;
  logic [31:0]      fixed;

  assign out_free    = !out_valid || out_ready;
  assign send_header = HOST && state == S_SEND && !header_done && out_free;
  assign emit        = state == S_SEND && fill == 3'd4 && in_ready && out_free && (header_done || !HOST);
  assign step        = emit || ((state == S_WAIT || state == S_SEND) && fill != 3'd4 && in_ready);
  assign frame_pop   = step && !in_beyond && (in_index[1:0] == 2'd3 || in_index == in_last);

  // The IPv4 and L4 checksum fields never share a word, so one update unit serves both. Which one, and in which
  // half, is decided when the word enters raw.
  logic        ip_at, l4_at;
  logic        sum_here, sum_low, sum_udp;
  logic [15:0] sum_delta;

  assign ip_at = in_index[8:5] == 4'd0 && desc.ip_csum.valid && desc.ip_csum.half[5:1] == in_index[4:0];
  assign l4_at = in_index[8:5] == 4'd0 && desc.l4_csum.valid && desc.l4_csum.half[5:1] == in_index[4:0];

  always_comb begin
    logic [15:0] new_sum;
    new_sum = csum_update(sum_low ? raw[15:0] : raw[31:16], sum_delta, sum_udp);
    fixed = raw;
    if (sum_here) begin
      if (sum_low) fixed[15:0] = new_sum;
      else fixed[31:16] = new_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PREP) begin
      window        <= '0;
      raw           <= '0;
      sum_here      <= 1'b0;
      in_index      <= 9'd0;
      ahead_index   <= 9'd1;
      overlay_mask  <= ahead_mask;
      overlay_value <= ahead_value;
      fill          <= 3'd0;
    end else if (step) begin
      window        <= {fixed, window[4:1]};
      raw           <= in_word;
      sum_here      <= ip_at || l4_at;
      sum_low       <= ip_at ? desc.ip_csum.half[0] : desc.l4_csum.half[0];
      sum_delta     <= ip_at ? desc.ip_csum.delta : desc.l4_csum.delta;
      sum_udp       <= !ip_at && desc.l4_csum.udp;
      in_index      <= in_index + 9'd1;
      ahead_index   <= ahead_index + 9'd1;
      overlay_mask  <= ahead_mask;
      overlay_value <= ahead_value;
      if (!emit) fill <= fill + 3'd1;
    end
    if (state == S_LOAD) ahead_index <= 9'd0;
  end

  // OUTPUT WORD
  typedef enum logic [1:0] {FROM_WINDOW, FROM_TAG, FROM_LABEL} source_e;
  logic [31:0] composed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [4:0]  j;
      logic [2:0]  slot;
      source_e     source;
      logic [31:0] w;
      logic [15:0] half;
      j = {out_index[3:0], 1'(h)};
      slot = second_src;
      source = FROM_WINDOW;
      if (out_index[8:4] == 5'd0) begin
        if (j < 5'd6) slot = 3'd2;
        else if (j < tag_end) source = FROM_TAG;
        else if (j < label_start) slot = first_src;
        else if (j < label_end) source = FROM_LABEL;
      end
      w = window[slot];
      unique case (source)
        FROM_TAG:   half = j[0] ? desc.vlan_tci : 16'h8100;
        FROM_LABEL: half = (j == label_start) ? desc.mpls_label[31:16] : desc.mpls_label[15:0];
        default:    half = (h == 0) ? w[31:16] : w[15:0];
      endcase
      composed[16 * (1 - h) +: 16] = half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 32'd0;
      out_last  <= 1'b0;
      out_bytes <= 2'd0;
    end else begin
      if (out_ready) out_valid <= 1'b0;
      if (send_header || emit) out_valid <= 1'b1;
      if (send_header) begin
        out_data  <= {5'd0, desc.total, 6'd0, desc.table_id, 1'b0, desc.in_port, 2'd0, desc.reason};
        out_last  <= 1'b0;
        out_bytes <= 2'd0;
      end else if (emit) begin
        out_data  <= composed;
        out_last  <= out_index == out_last_word;
        out_bytes <= (out_index == out_last_word) ? desc.total[1:0] : 2'd0;
      end
    end
  end

  // CONTROL
  logic space_ok;
  assign space_ok = HOST || ({2'd0, out_last_word} < out_space);
  assign start    = state == S_WAIT && !out_valid && space_ok;
  assign idle     = state == S_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      unique case (state)
        S_IDLE: if (load_start) state <= S_LOAD;
        S_LOAD: if (load_valid && load_row == 2'd2) state <= S_PREP;
        S_PREP: state <= S_WAIT;
        S_WAIT: if (start) state <= S_SEND;
        S_SEND: if (emit && out_index == out_last_word) state <= S_IDLE;
        default: state <= S_IDLE;
      endcase
    end
    if (load_valid)
      unique case (load_row)
        2'd0: desc_bits[143:0] <= load_data;
        2'd1: desc_bits[287:144] <= load_data;
        default: desc_bits[431:288] <= load_data;
      endcase
    if (state == S_PREP) begin
      out_index   <= 9'd0;
      header_done <= 1'b0;
    end else begin
      if (emit) out_index <= out_index + 9'd1;
      if (send_header) header_done <= 1'b1;
    end
  end

endmodule

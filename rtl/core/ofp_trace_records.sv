// Trace record writer: one 32-byte record per packet and per boundary event, at most one a cycle.
module ofp_trace_records
  import ofp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [47:0]           cycle,

  // DECISIONS
  input  logic                  dec_valid,
  input  logic                  dec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t             dec,             // the chain's verdict is left out, retire gives the final one
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]           dec_wait,        // cycles from the frame's first lane word to dec_take
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  verdict_valid,   // retire admit, one pulse per decision in decision order
  input  verdict_e              verdict,         // final verdict with verdict_valid
  input  logic [4:0]            start_valid,     // egress lane q started a frame

  // TABLES AND REGISTERS
  input  logic                  commit_valid,
  input  logic [31:0]           commit_info,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,

  // HOST LANES
  input  logic                  po_valid,
  input  logic                  po_ready,
  input  logic [31:0]           po_data,
  input  logic                  po_last,
  input  logic [1:0]            po_bytes,
  input  logic                  pi_valid,
  input  logic                  pi_ready,
  input  logic [31:0]           pi_data,
  input  logic                  pi_last,

  // PORT STATUS
  input  logic [NUM_PORTS-1:0]  link_up,
  input  logic [NUM_PORTS-1:0]  pause_rx,
  input  logic [NUM_PORTS-1:0]  pause_tx,

  output logic                  trace_valid,
  output logic [TRACE_W-1:0]    trace_data
);

  // RECORD LAYOUT
  typedef struct packed {
    logic [3:0]       kind;
    logic [11:0]      info;
    logic [47:0]      stamp;
    logic [4:0][31:0] payload;       // payload[4] is word 3, the serial number goes in front of it
  } record_t;

  // Fields of a packet record that wait in the pending store until egress start
  typedef struct packed {
    logic [15:0]           port_seq;
    logic [LEN_W-1:0]      length;
    logic [2:0]            in_port;
    logic [31:0]           decided;       // decision cycle, low bits
    logic [22:0]           waited;        // first lane word to decision
    logic [31:0]           digest;
    logic [5:0]            edits;         // pop_vlan .. dec_nw_ttl
    logic [NUM_FIELDS-1:0] field_valid;
    logic                  set_dscp;
    logic [5:0]            ip_dscp;
    logic                  set_ecn;
    logic [1:0]            ip_ecn;
  } pending_t;                            // 143 bits, block RAM

  localparam int PENDING_W = $bits(pending_t);

  typedef struct packed {
    logic [7:0]  path;                    // two bits per table
    logic [1:0]  last_table;
    logic        miss_entry;
  } lookup_t;                             // 11 bits, LUT RAM

  localparam int LOOKUP_W = $bits(lookup_t);

  typedef struct packed {
    pending_t          fields;
    lookup_t           lookup;
    logic [CELL_W-1:0] head_cell;
    logic [2:0]        out_port;
    logic              output_valid;
    logic              drop;
  } decided_t;

  typedef struct packed {
    logic [3:0]       kind;
    logic [47:0]      stamp;
    logic [2:0][31:0] words;         // words 3, 4, 5
  } event_t;

  localparam int EVENT_W = $bits(event_t);

  // TUPLE DIGEST
  // Ten 32-bit slices of the zero-padded tuple, slice k rotated left by k, XORed.
  function automatic logic [31:0] tuple_digest(input tuple_t t);
    logic [319:0] bits;
    logic [31:0]  slice, sum;
    bits = 320'(t);
    sum = '0;
    for (int k = 0; k < 10; k++) begin
      slice = bits[32*k +: 32];
      sum ^= (k == 0) ? slice : ((slice << k) | (slice >> (32 - k)));
    end
    return sum;
  endfunction

  // The ten set-field valid bits fill the bits that release 2 left spare, so they lie in four places.
  function automatic record_t packet_record(input pending_t f, input lookup_t l, input verdict_e v,
                                            input logic [2:0] queue,
                                            input logic [47:0] stamp, input logic output_valid,
                                            input logic [2:0] out_port, input logic drop,
                                            input logic [CELL_W-1:0] head);
    record_t r;
    r.kind       = TRACE_PACKET;
    r.info       = {v, queue, f.in_port, l.last_table, l.miss_entry};
    r.stamp      = stamp;
    r.payload[4] = {f.port_seq, f.field_valid[FIELD_L4_SRC], f.field_valid[FIELD_IP_DST],
                    f.field_valid[FIELD_IP_SRC], f.ip_ecn, f.length};
    r.payload[3] = stamp[31:0] - f.decided;
    r.payload[2] = f.digest;
    r.payload[1] = {output_valid, out_port, drop, f.edits, f.field_valid[FIELD_MPLS_LABEL:FIELD_ETH_DST],
                    f.set_dscp, f.ip_dscp, f.set_ecn, f.field_valid[FIELD_MPLS_TC], head};
    r.payload[0] = {l.path, f.field_valid[FIELD_L4_DST], f.waited};
    return r;
  endfunction

  // LOSS ACCOUNTING
  // Under the rates of the core nothing is lost here. A loss is still counted and reported in a gap record.
  logic        lose;
  logic [31:0] lost_count;
  logic [47:0] lost_stamp;

  // DECISION CAPTURE
  logic             dec_take;
  logic [4:0][15:0] port_count;
  decided_t         dec_entry;

  assign dec_take = dec_valid && dec_ready;

  always_comb begin
    dec_entry.fields.port_seq   = port_count[dec.meta.in_port > 3'd4 ? 3'd4 : dec.meta.in_port];
    dec_entry.fields.length     = dec.meta.length;
    dec_entry.fields.in_port    = dec.meta.in_port;
    dec_entry.fields.decided    = cycle[31:0];
    dec_entry.fields.waited     = dec_wait[22:0];
    dec_entry.fields.digest     = tuple_digest(dec.tuple);
    dec_entry.fields.edits      = {dec.actions.pop_vlan, dec.actions.push_vlan, dec.actions.pop_mpls,
                                   dec.actions.push_mpls, dec.actions.dec_mpls_ttl, dec.actions.dec_nw_ttl};
    dec_entry.fields.field_valid = dec.actions.field_valid;
    dec_entry.fields.set_dscp   = dec.actions.set_dscp;
    dec_entry.fields.ip_dscp    = dec.actions.ip_dscp;
    dec_entry.fields.set_ecn    = dec.actions.set_ecn;
    dec_entry.fields.ip_ecn     = dec.actions.ip_ecn;
    dec_entry.lookup.path       = dec.path;
    dec_entry.lookup.last_table = dec.last_table;
    dec_entry.lookup.miss_entry = dec.miss_entry;
    dec_entry.head_cell         = dec.meta.head_cell;
    dec_entry.out_port          = dec.actions.out_port;
    dec_entry.output_valid      = dec.actions.output_valid;
    dec_entry.drop              = dec.actions.drop;
  end

  // Retire holds at most two decisions between the handshake and the verdict.
  decided_t [3:0] decided_fifo;
  logic [1:0]     decided_rd, decided_wr;
  logic [2:0]     decided_count;
  decided_t       decided_head;
  logic           decided_lost;

  assign decided_head = decided_fifo[decided_rd];
  assign decided_lost = (dec_take && decided_count == 3'd4 && !verdict_valid) ||
                        (verdict_valid && decided_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_rd    <= '0;
      decided_wr    <= '0;
      decided_count <= '0;
      port_count    <= '0;
    end else begin
      if (dec_take) port_count[dec.meta.in_port > 3'd4 ? 3'd4 : dec.meta.in_port] <=
                        port_count[dec.meta.in_port > 3'd4 ? 3'd4 : dec.meta.in_port] + 16'd1;
      if (dec_take && !(decided_count == 3'd4 && !verdict_valid)) begin
        decided_fifo[decided_wr] <= dec_entry;
        decided_wr <= decided_wr + 2'd1;
      end
      if (verdict_valid && decided_count != 3'd0) decided_rd <= decided_rd + 2'd1;
      decided_count <= decided_count
                       + 3'(dec_take && !(decided_count == 3'd4 && !verdict_valid))
                       - 3'(verdict_valid && decided_count != 3'd0);
    end
  end

  // VERDICT
  logic       forward, dropped;
  logic [2:0] verdict_queue;

  assign forward       = verdict_valid && decided_count != 3'd0 && verdict == VERDICT_FORWARD;
  assign dropped       = verdict_valid && decided_count != 3'd0 && verdict != VERDICT_FORWARD;
  assign verdict_queue = decided_head.out_port;

  // PENDING STORE
  // Forwarded packets wait here, indexed by head cell, and each queue keeps their order in a list of cells.
  // A head cell is reused only after its frame has started and its cells have come back, long after the
  // walker below has read the entry.
  logic                  pend_re;
  logic [CELL_W-1:0]     pend_raddr;
  pending_t              pend_rdata;

  ofp_sram_1r1w #(.WIDTH(PENDING_W), .DEPTH(NUM_CELLS)) pending (
    .clk,
    .we(forward), .waddr(decided_head.head_cell), .wdata(decided_head.fields),
    .re(pend_re), .raddr(pend_raddr), .rdata(pend_rdata));

  // The lookup fields sit beside the store in LUT RAM, because 154 bits would take a fifth EBR. A cell is never
  // written and walked in the same cycle, so the read needs no bypass.
  (* ram_style = "distributed" *) logic [LOOKUP_W-1:0] pend_lookup [NUM_CELLS];
  lookup_t [SRAM_LATENCY-1:0]    pend_lookup_d;

  always_ff @(posedge clk) begin
    if (forward) pend_lookup[decided_head.head_cell] <= decided_head.lookup;
    pend_lookup_d <= {pend_lookup_d[SRAM_LATENCY-2:0], pend_lookup[pend_raddr]};
  end

  logic [CELL_W-1:0]             next_cell [NUM_CELLS];
  logic [4:0][CELL_W-1:0]        list_head, list_tail;
  logic [4:0][CELL_W:0]          listed;
  logic [4:0]                    start_pending;
  logic [4:0][47:0]              start_stamp;

  // WALKER
  logic       drop_hold;
  logic       walk;
  logic [2:0] walk_queue;
  logic [4:0] walk_ready;

  always_comb begin
    for (int q = 0; q < 5; q++) walk_ready[q] = start_pending[q] && listed[q] != '0;
    walk = 1'b0;
    walk_queue = '0;
    if (!drop_hold)
      for (int q = 4; q >= 0; q--)
        if (walk_ready[q]) begin
          walk = 1'b1;
          walk_queue = 3'(q);
        end
  end

  assign pend_re    = walk;
  assign pend_raddr = list_head[walk_queue];

  logic [4:0] start_lost, start_orphan;

  always_comb
    for (int q = 0; q < 5; q++) begin
      start_lost[q]   = start_valid[q] && start_pending[q] && !(walk && walk_queue == 3'(q));
      start_orphan[q] = start_pending[q] && listed[q] == '0;
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed        <= '0;
      start_pending <= '0;
    end else begin
      for (int q = 0; q < 5; q++) begin
        logic push, pop;
        push = forward && verdict_queue == 3'(q);
        pop  = walk && walk_queue == 3'(q);
        if (push) begin
          list_tail[q] <= decided_head.head_cell;
          if (listed[q] == '0 || (pop && listed[q] == (CELL_W+1)'(1))) list_head[q] <= decided_head.head_cell;
        end
        if (pop && !(listed[q] == (CELL_W+1)'(1))) list_head[q] <= next_cell[list_head[q]];
        listed[q] <= listed[q] + (CELL_W+1)'(push) - (CELL_W+1)'(pop);

        if (start_valid[q]) begin
          start_pending[q] <= 1'b1;
          start_stamp[q]   <= cycle;
        end else if (pop || start_orphan[q]) begin
          start_pending[q] <= 1'b0;
        end
      end
    end
    if (forward && listed[verdict_queue] != '0) next_cell[list_tail[verdict_queue]] <= decided_head.head_cell;
  end

  // WALK BOUND
  // A lane starts its next frame no sooner than 20 cycles after the last, and a head cell comes back to the
  // pending store much later, so a start left unpaired for WALK_LIMIT cycles means the walker has fallen behind.
`ifndef SYNTHESIS
  localparam int WALK_LIMIT = 12;

  int walk_wait [5];

  always @(posedge clk)
    for (int q = 0; q < 5; q++)
      if (!rst_n || !start_pending[q]) begin
        walk_wait[q] <= 0;
      end else begin
        walk_wait[q] <= walk_wait[q] + 1;
        assert (walk_wait[q] < WALK_LIMIT)
          else $error("ofp_trace_records: start of queue %0d unpaired for %0d cycles", q, walk_wait[q] + 1);
      end
`endif

  // Pipeline to the pending store's read latency
  logic [SRAM_LATENCY-1:0]       walk_valid;
  logic [SRAM_LATENCY-1:0][2:0]  walk_queue_d;
  logic [SRAM_LATENCY-1:0][47:0] walk_stamp_d;
  logic [SRAM_LATENCY-1:0][CELL_W-1:0] walk_cell_d;
  record_t                       start_record;

  always_ff @(posedge clk) begin
    if (!rst_n) walk_valid <= '0;
    else        walk_valid <= {walk_valid[SRAM_LATENCY-2:0], walk};
    walk_queue_d <= {walk_queue_d[SRAM_LATENCY-2:0], walk_queue};
    walk_stamp_d <= {walk_stamp_d[SRAM_LATENCY-2:0], start_stamp[walk_queue]};
    walk_cell_d  <= {walk_cell_d[SRAM_LATENCY-2:0], list_head[walk_queue]};
  end

  assign start_record = packet_record(pend_rdata, pend_lookup_d[SRAM_LATENCY-1], VERDICT_FORWARD,
                                      walk_queue_d[SRAM_LATENCY-1],
                                      walk_stamp_d[SRAM_LATENCY-1], 1'b1, walk_queue_d[SRAM_LATENCY-1], 1'b0,
                                      walk_cell_d[SRAM_LATENCY-1]);

  // DROP RECORD
  record_t drop_record;
  logic    drop_taken, drop_lost;

  assign drop_lost = dropped && drop_hold && !drop_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_hold <= 1'b0;
    end else if (dropped && !drop_lost) begin
      drop_hold   <= 1'b1;
      drop_record <= packet_record(decided_head.fields, decided_head.lookup, verdict,
                                   (verdict == VERDICT_QUEUE || verdict == VERDICT_HOST) ? verdict_queue : 3'd7,
                                   cycle, decided_head.output_valid, decided_head.out_port, decided_head.drop,
                                   decided_head.head_cell);
    end else if (drop_taken) begin
      drop_hold <= 1'b0;
    end
  end

  // PACKET-OUT ARRIVAL
  logic        po_take, po_in_frame, po_offered;
  logic [47:0] po_offer_stamp;
  logic [31:0] po_header;
  logic [8:0]  po_words;
  logic [15:0] po_bubbles;
  logic        po_event;
  event_t      po_record;
  logic [LEN_W-1:0] po_length;

  assign po_take   = po_valid && po_ready;
  assign po_length = LEN_W'({po_words, 2'b00}) + ((po_bytes == 2'd0) ? LEN_W'(4) : LEN_W'(po_bytes));

  always_ff @(posedge clk) begin
    po_event <= 1'b0;
    if (!rst_n) begin
      po_in_frame <= 1'b0;
      po_offered  <= 1'b0;
    end else begin
      if (po_valid && !po_in_frame && !po_offered) begin
        po_offered     <= 1'b1;
        po_offer_stamp <= cycle;
      end
      if (po_take && !po_in_frame) begin
        po_header   <= po_data;
        po_words    <= '0;
        po_bubbles  <= '0;
        po_in_frame <= !po_last;
        if (po_last) po_offered <= 1'b0;
      end else if (po_in_frame) begin
        if (!po_valid && po_bubbles != '1) po_bubbles <= po_bubbles + 16'd1;
        if (po_take) begin
          po_words <= po_words + 9'd1;
          if (po_last) begin
            po_in_frame <= 1'b0;
            po_offered  <= 1'b0;
            po_event    <= 1'b1;
            po_record.kind     <= TRACE_PACKET_OUT;
            po_record.stamp    <= po_offer_stamp;
            po_record.words[2] <= po_header;
            po_record.words[1] <= {po_bubbles, 5'd0, po_length};
            po_record.words[0] <= cycle[31:0] - po_offer_stamp[31:0];
          end
        end
      end
    end
  end

  // PACKET-IN TAKEN BY THE HOST
  logic        pi_take, pi_in_frame;
  logic [47:0] pi_stamp;
  logic [31:0] pi_header;
  logic [15:0] pi_wait, pi_stalls;
  logic        pi_event;
  event_t      pi_record;

  assign pi_take = pi_valid && pi_ready;

  always_ff @(posedge clk) begin
    pi_event <= 1'b0;
    if (!rst_n) begin
      pi_in_frame <= 1'b0;
      pi_wait     <= '0;
    end else if (!pi_in_frame) begin
      if (pi_take) begin
        pi_header   <= pi_data;
        pi_stamp    <= cycle;
        pi_stalls   <= '0;
        pi_in_frame <= 1'b1;
      end else if (pi_valid && pi_wait != '1) begin
        pi_wait <= pi_wait + 16'd1;
      end
    end else begin
      if (pi_valid && !pi_ready && pi_stalls != '1) pi_stalls <= pi_stalls + 16'd1;
      if (pi_take && pi_last) begin
        pi_in_frame <= 1'b0;
        pi_wait     <= '0;
        pi_event    <= 1'b1;
        pi_record.kind     <= TRACE_PACKET_IN;
        pi_record.stamp    <= pi_stamp;
        pi_record.words[2] <= pi_header;
        pi_record.words[1] <= {pi_stalls, pi_wait};
        pi_record.words[0] <= cycle[31:0] - pi_stamp[31:0];
      end
    end
  end

  // REGISTER WRITES, COMMITS AND PORT STATUS
  logic [11:0] status_now, status_last;
  logic        status_change;
  logic [31:0] commit_asked;

  // An exact-entry commit waits for a probe slot in the loop, so its record also gives the cycle it was written.
  always_ff @(posedge clk)
    if (reg_req && reg_write && reg_addr == REG_COMMIT) commit_asked <= cycle[31:0];

  always_ff @(posedge clk) status_now <= {pause_tx, pause_rx, link_up};

  always_ff @(posedge clk)
    if (!rst_n) status_last <= '0;
    else        status_last <= status_now;

  assign status_change = status_now != status_last;

  // EVENT HOLDS
  // One register per source. Each is moved into the event FIFO in a fixed order, one per cycle.
  localparam int HOLD_CONFIG = 0, HOLD_COMMIT = 1, HOLD_LINK = 2, HOLD_PO = 3, HOLD_PI = 4;

  logic [4:0]         hold_valid, hold_new, hold_move;
  event_t [4:0]       hold;
  event_t [4:0]       hold_in;
  logic               event_full, event_push;
  event_t             event_in;
  logic               link_merge;
  logic [5:0]         link_spacing;

  always_comb begin
    hold_new = {pi_event, po_event, status_change, commit_valid, reg_req && reg_write && reg_addr != REG_COMMIT};
    hold_in[HOLD_CONFIG] = {TRACE_CONFIG, cycle, 16'd0, reg_addr, reg_wdata, 32'd0};
    hold_in[HOLD_COMMIT] = {TRACE_COMMIT, cycle, commit_info, cycle[31:0] - commit_asked, 32'd0};
    hold_in[HOLD_LINK]   = {TRACE_LINK, cycle, 20'd0, status_now, 20'd0, status_last, 32'd0};
    hold_in[HOLD_PO]     = po_record;
    hold_in[HOLD_PI]     = pi_record;

    hold_move  = '0;
    event_push = 1'b0;
    event_in   = hold[0];
    if (!event_full)
      for (int s = 4; s >= 0; s--)
        if (hold_valid[s] && (s != HOLD_LINK || link_spacing == '0)) begin
          hold_move  = 5'(1) << s;
          event_push = 1'b1;
          event_in   = hold[s];
        end
  end

  // Link records enter the event queue at most once every 64 cycles. A change on top of a waiting record updates
  // its present state in place, and a later change starts the next record from that state.
  assign link_merge = hold_new[HOLD_LINK] && hold_valid[HOLD_LINK] && !hold_move[HOLD_LINK];

  always_ff @(posedge clk)
    if (!rst_n)                      link_spacing <= '0;
    else if (hold_move[HOLD_LINK])   link_spacing <= 6'd63;
    else if (link_spacing != '0)     link_spacing <= link_spacing - 6'd1;

  logic [4:0] hold_lost;

  always_comb
    for (int s = 0; s < 5; s++)
      hold_lost[s] = hold_new[s] && hold_valid[s] && !hold_move[s] && s != HOLD_LINK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (hold_new[s] && !(hold_valid[s] && !hold_move[s])) begin
          hold_valid[s] <= 1'b1;
          hold[s]       <= hold_in[s];
        end else if (hold_move[s]) begin
          hold_valid[s] <= 1'b0;
        end
      end
      if (link_merge) hold[HOLD_LINK].words[2] <= {20'd0, status_now};
    end
  end

  // EVENT FIFO
  localparam int EVENT_DEPTH = 16;

  (* ram_style = "distributed" *) logic [EVENT_W-1:0] event_mem [EVENT_DEPTH];
  logic [$clog2(EVENT_DEPTH):0] event_wr, event_rd;
  logic   event_empty, event_pop;
  event_t event_head;
  record_t event_record;

  assign event_empty = event_wr == event_rd;
  assign event_full  = event_wr == {~event_rd[$clog2(EVENT_DEPTH)], event_rd[$clog2(EVENT_DEPTH)-1:0]};
  assign event_head  = event_mem[event_rd[$clog2(EVENT_DEPTH)-1:0]];

  always_ff @(posedge clk)
    if (event_push) event_mem[event_wr[$clog2(EVENT_DEPTH)-1:0]] <= event_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_wr <= '0;
      event_rd <= '0;
    end else begin
      if (event_push) event_wr <= event_wr + 1'b1;
      if (event_pop)  event_rd <= event_rd + 1'b1;
    end
  end

  always_comb begin
    event_record.kind       = event_head.kind;
    event_record.info       = '0;
    event_record.stamp      = event_head.stamp;
    event_record.payload[4] = event_head.words[2];
    event_record.payload[3] = event_head.words[1];
    event_record.payload[2] = event_head.words[0];
    event_record.payload[1] = '0;
    event_record.payload[0] = '0;
  end

  // GAP RECORD FOR LOCAL LOSSES
  record_t gap_record;

  always_comb begin
    gap_record.kind       = TRACE_GAP;
    gap_record.info       = 12'h001;
    gap_record.stamp      = lost_stamp;
    gap_record.payload    = '0;
    gap_record.payload[4] = lost_count;
  end

  // OUTPUT
  // Start records come first because the store read cannot wait. The walker stops while a drop record
  // waits, so the drop leaves within the pipeline depth.
  logic    gap_taken;
  record_t chosen;
  logic    chosen_valid;
  logic [31:0] serial;

  always_comb begin
    drop_taken   = 1'b0;
    event_pop    = 1'b0;
    gap_taken    = 1'b0;
    chosen_valid = 1'b1;
    chosen       = start_record;
    if (walk_valid[SRAM_LATENCY-1]) begin
      chosen = start_record;
    end else if (drop_hold) begin
      chosen     = drop_record;
      drop_taken = 1'b1;
    end else if (!event_empty) begin
      chosen    = event_record;
      event_pop = 1'b1;
    end else if (lost_count != '0) begin
      chosen    = gap_record;
      gap_taken = 1'b1;
    end else begin
      chosen_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      serial    <= '0;
    end else begin
      trace_valid <= chosen_valid;
      if (chosen_valid) serial <= serial + 32'd1;
    end
    trace_data <= {chosen.kind, chosen.info, chosen.stamp, serial, chosen.payload};
  end

  // LOSS COUNT
  assign lose = decided_lost || drop_lost || (|start_lost) || (|start_orphan) || (|hold_lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      if (gap_taken) lost_count <= 32'(lose);
      else if (lose) lost_count <= lost_count + 32'd1;
      if (lose && (lost_count == '0 || gap_taken)) lost_stamp <= cycle;
    end
  end

endmodule

// Flow and rule counters on the divided statistics clock.
module ofp_stats
  import ofp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] cycle,            // last hit keeps bits [41:10]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        count_valid,
  input  count_t      count,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  localparam int RULE_IDX_W = $clog2(NUM_RULES);

  typedef struct packed {
    logic [31:0] last_hit;
    logic [47:0] bytes;
    logic [39:0] packets;
  } counter_t;

  localparam int COUNTER_W = $bits(counter_t);

  // rule counter fields kept in block RAM
  typedef struct packed {
    logic [31:0] last_hit;
    logic [39:0] packets;
  } rule_block_t;

  typedef struct packed {
    logic              valid;
    logic              host;        // snapshot, not an update
    logic              clear;       // snapshot and zero
    logic              is_rule;
    logic [1:0]        table_id;
    logic [SLOT_W-1:0] index;
    logic [LEN_W-1:0]  bytes;
    logic [31:0]       stamp;
  } operation_t;

  // DIVIDED CLOCK
  logic dclk, ce, phase;
  logic rst_q;
  logic div_rst_n;

  ofp_clock_div2 u_div (
    .clk   (clk),
    .rst_n (rst_n),
    .dclk  (dclk),
    .ce    (ce),
    .phase (phase)
  );

  // The divided domain leaves reset at the end of the first phase-0 cycle
  // after rst_n rises, which is never a divided clock edge.
  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign div_rst_n = rst_n && rst_q;

  // HOST REGISTERS, core clock
  logic [31:0] select;
  logic        host_pending;            // waiting for a free hand-off slot
  logic        host_busy;               // in the pipeline
  logic        done;
  logic        snapshot_valid;          // from the divided domain
  counter_t    snapshot;
  logic        select_write, select_ok;
  logic        host_taken;

  assign select_write = reg_req && reg_write && reg_addr == REG_COUNT_SELECT;
  assign select_ok    = !host_pending && !host_busy &&
                        (!reg_wdata[16] || int'(reg_wdata[SLOT_W-1:0]) < NUM_RULES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select       <= '0;
      host_pending <= 1'b0;
      host_busy    <= 1'b0;
      done         <= 1'b0;
    end else begin
      if (select_write && select_ok) begin
        select       <= reg_wdata;
        host_pending <= 1'b1;
        done         <= 1'b0;
      end
      if (host_taken) begin
        host_pending <= 1'b0;
        host_busy    <= 1'b1;
      end
      if (host_busy && snapshot_valid) begin
        host_busy <= 1'b0;
        done      <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reg_ack   <= rst_n && reg_req;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    if (reg_req) begin
      if (reg_write) begin
        reg_error <= !(select_write && select_ok);
      end else begin
        case (reg_addr)
          REG_COUNT_SELECT:   reg_rdata <= select;
          REG_COUNT_STATUS:   reg_rdata <= {31'd0, done};
          REG_COUNT_PKT_LO:   reg_rdata <= snapshot.packets[31:0];
          REG_COUNT_PKT_HI:   reg_rdata <= {24'd0, snapshot.packets[39:32]};
          REG_COUNT_BYTE_LO:  reg_rdata <= snapshot.bytes[31:0];
          REG_COUNT_BYTE_HI:  reg_rdata <= {16'd0, snapshot.bytes[47:32]};
          REG_COUNT_LAST_HIT: reg_rdata <= snapshot.last_hit;
          default:            reg_error <= 1'b1;
        endcase
      end
    end
  end

  // HAND-OFF, core clock
  // The hand-off register changes only at the end of phase-0 cycles. An
  // update offered in a phase-1 cycle waits one cycle in the side register.
  // Updates come at most every second cycle, so the two never meet.
  operation_t arrival, side, hand, host_operation;

  always_comb begin
    arrival          = '0;
    arrival.valid    = count_valid;
    arrival.is_rule  = count.is_rule;
    arrival.table_id = count.table_id;
    arrival.index    = count.is_rule ? SLOT_W'(count.index[RULE_IDX_W-1:0]) : count.index;
    arrival.bytes    = count.bytes;
    arrival.stamp    = cycle[41:10];

    host_operation          = '0;
    host_operation.valid    = 1'b1;
    host_operation.host     = 1'b1;
    host_operation.clear    = select[20];
    host_operation.is_rule  = select[16];
    host_operation.table_id = select[13:12];
    host_operation.index    = select[16] ? SLOT_W'(select[RULE_IDX_W-1:0]) : select[SLOT_W-1:0];
  end

  assign host_taken = rst_n && !phase && !count_valid && !side.valid && host_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side.valid <= 1'b0;
      hand.valid <= 1'b0;
    end else if (phase) begin
      side <= arrival;
    end else begin
      side.valid <= 1'b0;
      if (count_valid)       hand <= arrival;
      else if (side.valid)   hand <= side;
      else if (host_pending) hand <= host_operation;
      else                   hand.valid <= 1'b0;
    end
  end

  // COUNTER MEMORIES
  // The counter SRAMs run on the core clock and are accessed only in
  // phase-1 cycles, so their data reaches the divided domain one divided
  // cycle after the read and changes only at the end of phase-0 cycles.
  operation_t stage1, stage2;
  counter_t   stage2_data;
  logic       stage2_forward;
  counter_t   last_result;              // written one divided cycle ago
  counter_t   result;
  counter_t [NUM_TABLES-1:0] table_data;
  counter_t   rule_data;

  genvar table_number;
  for (table_number = 0; table_number < NUM_TABLES; table_number++) begin : g_table
    counter_t read_data;

    ofp_sram_1r1w #(.WIDTH(COUNTER_W), .DEPTH(TABLE_SLOTS)) u_counters (
      .clk   (clk),
      .we    (phase && stage2.valid && !stage2.is_rule && stage2.table_id == table_number),
      .waddr (stage2.index),
      .wdata (result),
      .re    (phase && hand.valid && !hand.is_rule && hand.table_id == table_number),
      .raddr (hand.index),
      .rdata (read_data)
    );

    assign table_data[table_number] = read_data;
  end

  // RULE COUNTERS
  // Packets and last hit sit in two EBRs accessed like the table counters,
  // and the bytes in distributed RAM on the divided clock. Both are read and
  // written at the same edges, and the byte bypass gives a read meeting a
  // write the new value, as the wrapper does.
  // The byte write is gated by phase because the divided clock passes every
  // edge during reset. Ungated, a first reset cycle in phase 0 would write
  // the bytes of an update whose packets and last hit are dropped.
  rule_block_t rule_block_data;
  logic [47:0] rule_bytes_data;
  logic        rule_write;
  logic [RULE_IDX_W-1:0] rule_read_index, rule_write_index;

  (* ram_style = "distributed" *) logic [47:0] rule_bytes [NUM_RULES];

  initial for (int i = 0; i < NUM_RULES; i++) rule_bytes[i] = '0;

  assign rule_write       = stage2.valid && stage2.is_rule;
  assign rule_write_index = stage2.index[RULE_IDX_W-1:0];
  assign rule_read_index  = hand.index[RULE_IDX_W-1:0];

  ofp_sram_1r1w #(.WIDTH($bits(rule_block_t)), .DEPTH(NUM_RULES)) u_rule_counters (
    .clk   (clk),
    .we    (phase && rule_write),
    .waddr (rule_write_index),
    .wdata ({result.last_hit, result.packets}),
    .re    (phase && hand.valid && hand.is_rule),
    .raddr (rule_read_index),
    .rdata (rule_block_data)
  );

  always_ff @(posedge dclk)
    if (ce) begin
      if (phase && rule_write) rule_bytes[rule_write_index] <= result.bytes;
      rule_bytes_data <= (phase && rule_write && rule_write_index == rule_read_index) ? result.bytes
                                                                                     : rule_bytes[rule_read_index];
    end

  always_comb begin
    rule_data.last_hit = rule_block_data.last_hit;
    rule_data.bytes    = rule_bytes_data;
    rule_data.packets  = rule_block_data.packets;
  end

  // PIPELINE, divided clock
  // An operation reads its entry at the end of its hand-off cycle and writes
  // it two divided cycles later. The operation one ahead writes after this
  // read and is forwarded. The one two ahead writes in the same edge as the
  // read, and the memories return its data.
  logic [SLOT_W+2:0] stage1_entry, stage2_entry;

  assign stage1_entry = {stage1.is_rule, stage1.is_rule ? 2'd0 : stage1.table_id, stage1.index};
  assign stage2_entry = {stage2.is_rule, stage2.is_rule ? 2'd0 : stage2.table_id, stage2.index};

  always_ff @(posedge dclk)
    if (ce) begin
      if (!div_rst_n) begin
        stage1.valid   <= 1'b0;
        stage2.valid   <= 1'b0;
        snapshot_valid <= 1'b0;
        snapshot       <= '0;
      end else begin
        stage1         <= hand;
        stage2         <= stage1;
        stage2_forward <= stage1.valid && stage2.valid && stage1_entry == stage2_entry;
        stage2_data    <= stage1.is_rule ? rule_data : table_data[stage1.table_id];
        last_result    <= result;
        snapshot_valid <= stage2.valid && stage2.host;
        if (stage2.valid && stage2.host) snapshot <= stage2_forward ? last_result : stage2_data;
      end
    end

  // MODIFY
  counter_t current;

  always_comb begin
    current = stage2_forward ? last_result : stage2_data;
    result  = current;
    if (stage2.host) begin
      if (stage2.clear) result = '0;
    end else begin
      result.packets  = current.packets + 40'd1;
      result.bytes    = current.bytes + 48'(stage2.bytes);
      result.last_hit = stage2.stamp;
    end
  end

  // PROTOCOL CHECKS
  // Eight contexts at one lookup per 18-cycle table step take at most eight of any nine hand-off slots, so a host
  // operation is handed off within HOST_WAIT_LIMIT cycles of its COUNT_SELECT write.
`ifndef SYNTHESIS
  localparam int HOST_WAIT_LIMIT = 18;

  int host_wait;

  always @(posedge clk)
    if (!rst_n || !host_pending) host_wait <= 0;
    else                         host_wait <= host_wait + 1;

  always @(posedge clk)
    if (rst_n) begin
      assert (!(count_valid && !phase && side.valid))
        else $error("ofp_stats: counter updates in adjacent cycles");
      assert (!host_pending || host_wait < HOST_WAIT_LIMIT)
        else $error("ofp_stats: host operation waited %0d cycles for a hand-off slot", host_wait + 1);
    end
`endif

endmodule

// Egress side of the slice: retire, packet buffer, output queues and the five egress lanes.
module ofp_egress
  import ofp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]             cycle,          // part of the unit boundary, not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    dec_valid,
  output logic                    dec_ready,
  input  decision_t               dec,

  output logic                    cell_valid,
  input  logic                    cell_take,
  output logic [CELL_W-1:0]       cell_id,

  input  logic                    link_we,
  input  logic [CELL_W-1:0]       link_cell,
  input  logic [CELL_W-1:0]       link_next,

  input  logic                    buf_we,
  input  logic [10:0]             buf_waddr,
  input  logic [127:0]            buf_wdata,

  output logic [3:0]              tx_valid,
  input  logic [3:0]              tx_ready,
  output logic [3:0][31:0]        tx_data,
  output logic [3:0]              tx_last,
  output logic [3:0][1:0]         tx_bytes,
  input  logic [3:0][10:0]        tx_space,

  output logic                    pi_valid,
  input  logic                    pi_ready,
  output logic [31:0]             pi_data,
  output logic                    pi_last,
  output logic [1:0]              pi_bytes,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,      // QUOTA takes bits [7:0]
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error,

  output logic [4:0]              start_valid,
  output logic                    verdict_valid,  // retire's final verdict, one per decision in order
  output verdict_e                verdict
);

  // INTERNAL NETS
  logic [4:0]             rd_req, rd_grant, rd_valid;
  logic [4:0][10:0]       rd_addr;
  logic [127:0]           rd_data;
  logic [4:0]             next_valid;
  logic [CELL_W-1:0]      next_cell;
  logic [4:0]             free_req, free_ack, frame_left;
  logic [4:0][3:0]        frame_cells;
  logic [4:0][CELL_W-1:0] free_cell;

  logic                   drop_valid, drop_ready;
  logic [CELL_W-1:0]      drop_cell;
  logic [3:0]             drop_cells;

  logic                   desc_we;
  logic [8:0]             desc_waddr;
  logic [143:0]           desc_wdata;
  logic                   enq_valid;
  logic [2:0]             enq_queue;
  logic [CELL_W-1:0]      enq_cell;
  logic [3:0]             enq_cells;

  logic [4:0][7:0]        quota, depth;
  logic                   queue_full;

  logic [4:0]             lane_idle, load_start, load_valid;
  logic [CELL_W-1:0]      load_cell;
  logic [1:0]             load_row;
  logic [143:0]           load_data;

  // RETIRE
  ofp_retire retire (
    .clk, .rst_n,
    .dec_valid, .dec_ready, .dec,
    .quota, .depth,
    .desc_we, .desc_waddr, .desc_wdata,
    .enq_valid, .enq_queue, .enq_cell, .enq_cells,
    .drop_valid, .drop_ready, .drop_cell, .drop_cells,
    .verdict_valid, .verdict, .queue_full
  );

  // PACKET BUFFER
  ofp_pktbuf pktbuf (
    .clk, .rst_n,
    .cell_valid, .cell_take, .cell_id,
    .link_we, .link_cell, .link_next,
    .buf_we, .buf_waddr, .buf_wdata,
    .rd_req, .rd_addr, .rd_grant, .rd_valid, .rd_data,
    .next_valid, .next_cell,
    .free_req, .free_cell, .free_ack,
    .drop_valid, .drop_ready, .drop_cell, .drop_cells
  );

  // QUEUES
  ofp_queue queue (
    .clk, .rst_n,
    .desc_we, .desc_waddr, .desc_wdata,
    .enq_valid, .enq_queue, .enq_cell, .enq_cells,
    .frame_left, .frame_cells, .depth,
    .lane_idle, .load_start, .load_cell, .load_valid, .load_row, .load_data
  );

  // LANES
  for (genvar q = 0; q < 5; q++) begin : lane
    logic        out_valid, out_ready, out_last;
    logic [31:0] out_data;
    logic [1:0]  out_bytes;
    logic [10:0] out_space;

    if (q < 4) begin : port
      assign tx_valid[q] = out_valid;
      assign tx_data[q]  = out_data;
      assign tx_last[q]  = out_last;
      assign tx_bytes[q] = out_bytes;
      assign out_ready   = tx_ready[q];
      assign out_space   = tx_space[q];
    end else begin : host
      assign pi_valid  = out_valid;
      assign pi_data   = out_data;
      assign pi_last   = out_last;
      assign pi_bytes  = out_bytes;
      assign out_ready = pi_ready;
      assign out_space = '0;
    end

    ofp_egress_lane #(.HOST(q == 4)) lane (
      .clk, .rst_n,
      .idle(lane_idle[q]), .load_start(load_start[q]), .load_cell,
      .load_valid(load_valid[q]), .load_row, .load_data,
      .rd_req(rd_req[q]), .rd_addr(rd_addr[q]), .rd_grant(rd_grant[q]), .rd_valid(rd_valid[q]), .rd_data,
      .next_valid(next_valid[q]), .next_cell,
      .free_req(free_req[q]), .free_cell(free_cell[q]), .free_ack(free_ack[q]),
      .frame_left(frame_left[q]), .frame_cells(frame_cells[q]),
      .out_valid, .out_ready, .out_data, .out_last, .out_bytes, .out_space,
      .start(start_valid[q])
    );
  end

  // COUNTERS
  // The events are registered first, so the admission compare and the increments sit in separate cycles.
  // The counts live in distributed RAM with a written flag per entry, so that every count reads zero after
  // reset without a clearing pass.
  logic [31:0]      drop_count [8];
  logic [31:0]      queue_drops [8];
  logic [31:0]      queue_frames [8];
  logic [7:0]       drop_written;
  logic [7:0]       drops_written, frames_written;
  logic             count_verdict, count_drop, count_frame;
  verdict_e         counted_verdict;
  logic [2:0]       counted_queue;
  logic [31:0]      drop_next, drops_next, frames_next;

  assign drop_next   = (drop_written[counted_verdict] ? drop_count[counted_verdict] : 32'd0) + 32'd1;
  assign drops_next  = (drops_written[counted_queue] ? queue_drops[counted_queue] : 32'd0) + 32'd1;
  assign frames_next = (frames_written[counted_queue] ? queue_frames[counted_queue] : 32'd0) + 32'd1;

  always_ff @(posedge clk) begin
    if (count_verdict) drop_count[counted_verdict] <= drop_next;
    if (count_drop) queue_drops[counted_queue] <= drops_next;
    if (count_frame) queue_frames[counted_queue] <= frames_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_verdict   <= 1'b0;
      count_drop      <= 1'b0;
      count_frame     <= 1'b0;
      counted_verdict <= VERDICT_FORWARD;
      counted_queue   <= 3'd0;
      drop_written    <= '0;
      drops_written   <= '0;
      frames_written  <= '0;
    end else begin
      count_verdict   <= verdict_valid;
      count_drop      <= verdict_valid && queue_full;
      count_frame     <= enq_valid;
      counted_verdict <= verdict;
      counted_queue   <= enq_queue;
      if (count_verdict) drop_written[counted_verdict] <= 1'b1;
      if (count_drop) drops_written[counted_queue] <= 1'b1;
      if (count_frame) frames_written[counted_queue] <= 1'b1;
    end
  end

  // REGISTERS
  // DROP(v) at 0x0500 + 4v, and QUOTA, DEPTH, DROPS, FRAMES at 0x0600 + 0x10q. Only QUOTA is writable.
  logic        is_drop, is_queue;
  logic [2:0]  reg_queue;
  logic [31:0] read_value;

  assign is_drop   = reg_addr[15:5] == 11'h028 && reg_addr[1:0] == 2'd0;
  assign is_queue  = reg_addr[15:8] == 8'h06 && reg_addr[7:4] < 4'd5 && reg_addr[1:0] == 2'd0;
  assign reg_queue = reg_addr[6:4];

  always_comb begin
    read_value = drop_written[reg_addr[4:2]] ? drop_count[reg_addr[4:2]] : 32'd0;
    if (is_queue)
      unique case (reg_addr[3:2])
        2'd0: read_value = {24'd0, quota[reg_queue]};
        2'd1: read_value = {24'd0, depth[reg_queue]};
        2'd2: read_value = drops_written[reg_queue] ? queue_drops[reg_queue] : 32'd0;
        default: read_value = frames_written[reg_queue] ? queue_frames[reg_queue] : 32'd0;
      endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      quota     <= {8'd16, 8'd24, 8'd24, 8'd24, 8'd24};
    end else begin
      reg_ack   <= reg_req;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        if (reg_write) begin
          if (is_queue && reg_addr[3:2] == 2'd0) quota[reg_queue] <= reg_wdata[7:0];
          else reg_error <= 1'b1;
        end else if (is_drop || is_queue) begin
          reg_rdata <= read_value;
        end else begin
          reg_error <= 1'b1;
        end
      end
    end
  end

endmodule

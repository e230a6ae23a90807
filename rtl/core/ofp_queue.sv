// Descriptor queues, linked by head cell, and the loader that hands descriptors to the lanes.
module ofp_queue
  import ofp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // from retire
  input  logic                   desc_we,
  input  logic [8:0]             desc_waddr,
  input  logic [143:0]           desc_wdata,
  input  logic                   enq_valid,
  input  logic [2:0]             enq_queue,
  input  logic [CELL_W-1:0]      enq_cell,
  input  logic [3:0]             enq_cells,

  // frames whose last cell was given back
  input  logic [4:0]             frame_left,
  input  logic [4:0][3:0]        frame_cells,
  output logic [4:0][7:0]        depth,

  // to the lanes
  input  logic [4:0]             lane_idle,
  output logic [4:0]             load_start,
  output logic [CELL_W-1:0]      load_cell,
  output logic [4:0]             load_valid,
  output logic [1:0]             load_row,
  output logic [143:0]           load_data
);

  // QUEUE LISTS
  logic [CELL_W-1:0] next_frame [NUM_CELLS];
  logic [4:0][CELL_W-1:0] head, tail;
  logic [4:0][7:0]        count;

  logic              deq;
  logic [2:0]        deq_queue;
  logic [CELL_W-1:0] deq_next;

  assign deq_next = next_frame[head[deq_queue]];

  always_ff @(posedge clk)
    if (enq_valid && count[enq_queue] != 8'd0 && !(deq && deq_queue == enq_queue && count[enq_queue] == 8'd1))
      next_frame[tail[enq_queue]] <= enq_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      depth <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      for (int q = 0; q < 5; q++) begin
        logic enq_here, deq_here;
        enq_here = enq_valid && enq_queue == 3'(q);
        deq_here = deq && deq_queue == 3'(q);
        count[q] <= count[q] + {7'd0, enq_here} - {7'd0, deq_here};
        depth[q] <= depth[q] + (enq_here ? {4'd0, enq_cells} : 8'd0) - (frame_left[q] ? {4'd0, frame_cells[q]} : 8'd0);
        if (enq_here) tail[q] <= enq_cell;
        if (deq_here)
          head[q] <= (count[q] == 8'd1) ? enq_cell : deq_next;
        else if (enq_here && count[q] == 8'd0)
          head[q] <= enq_cell;
      end
    end
  end

  // LOADER
  // One lane is served at a time. The pick is registered before the dequeue, so the next-frame read does
  // not follow the round robin in one cycle. The three descriptor rows are read in consecutive cycles and
  // arrive SRAM_LATENCY cycles later, tagged with the lane and row.
  logic [2:0]  last_lane;
  logic        pick_valid;
  logic [2:0]  pick_queue;
  logic        pick;
  logic [2:0]  pick_next;
  logic [1:0]  issue_row;
  logic        issuing;
  logic [CELL_W-1:0] issue_cell;
  logic [2:0]  issue_lane;
  logic [4:0]  candidate;
  logic [SRAM_LATENCY-1:0]       tag_valid;
  logic [SRAM_LATENCY-1:0][2:0]  tag_lane;
  logic [SRAM_LATENCY-1:0][1:0]  tag_row;

  always_comb begin
    for (int q = 0; q < 5; q++) candidate[q] = lane_idle[q] && count[q] != 8'd0;
    pick = 1'b0;
    pick_next = 3'd0;
    for (int after = 0; after < 5; after++)
      if (last_lane == 3'(after))
        for (int step = 4; step >= 0; step--)
          if (!issuing && !pick_valid && candidate[(after + 1 + step) % 5]) begin
            pick = 1'b1;
            pick_next = 3'((after + 1 + step) % 5);
          end
  end

  assign deq       = pick_valid;
  assign deq_queue = pick_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_queue <= 3'd0;
      issuing    <= 1'b0;
      issue_row  <= 2'd0;
      issue_lane <= 3'd0;
      issue_cell <= '0;
      last_lane  <= 3'd4;
      tag_valid  <= '0;
    end else begin
      pick_valid <= pick;
      if (pick) begin
        pick_queue <= pick_next;
        last_lane  <= pick_next;
      end
      if (deq) begin
        issuing    <= 1'b1;
        issue_row  <= 2'd1;
        issue_lane <= deq_queue;
        issue_cell <= head[deq_queue];
      end else if (issuing) begin
        issue_row <= issue_row + 2'd1;
        if (issue_row == 2'd2) issuing <= 1'b0;
      end
      tag_valid <= {tag_valid[SRAM_LATENCY-2:0], deq || issuing};
    end
    tag_lane <= {tag_lane[SRAM_LATENCY-2:0], deq ? deq_queue : issue_lane};
    tag_row  <= {tag_row[SRAM_LATENCY-2:0], deq ? 2'd0 : issue_row};
  end

  assign load_start = deq ? 5'(1 << deq_queue) : 5'd0;
  assign load_cell  = head[deq_queue];

  logic              desc_re;
  logic [8:0]        desc_raddr;
  assign desc_re    = deq || issuing;
  assign desc_raddr = deq ? {head[deq_queue], 2'd0} : {issue_cell, issue_row};

  ofp_sram_1r1w #(.WIDTH(144), .DEPTH(512)) descriptors (
    .clk,
    .we(desc_we), .waddr(desc_waddr), .wdata(desc_wdata),
    .re(desc_re), .raddr(desc_raddr), .rdata(load_data)
  );

  assign load_valid = tag_valid[SRAM_LATENCY-1] ? 5'(1 << tag_lane[SRAM_LATENCY-1]) : 5'd0;
  assign load_row   = tag_row[SRAM_LATENCY-1];

endmodule

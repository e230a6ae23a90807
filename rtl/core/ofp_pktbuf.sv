// Packet buffer with its shared read port, cell chain links and free cell list.
module ofp_pktbuf
  import ofp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ingress side
  output logic                      cell_valid,
  input  logic                      cell_take,
  output logic [CELL_W-1:0]         cell_id,
  input  logic                      link_we,
  input  logic [CELL_W-1:0]         link_cell,
  input  logic [CELL_W-1:0]         link_next,
  input  logic                      buf_we,
  input  logic [10:0]               buf_waddr,
  input  logic [127:0]              buf_wdata,

  // readers 0 to 3 are the port lanes, reader 4 the host lane
  input  logic [4:0]                rd_req,
  input  logic [4:0][10:0]          rd_addr,
  output logic [4:0]                rd_grant,
  output logic [4:0]                rd_valid,
  output logic [127:0]              rd_data,
  output logic [4:0]                next_valid,   // next_cell answers the lane granted last cycle
  output logic [CELL_W-1:0]         next_cell,

  // returned cells
  input  logic [4:0]                free_req,
  input  logic [4:0][CELL_W-1:0]    free_cell,
  output logic [4:0]                free_ack,
  input  logic                      drop_valid,
  output logic                      drop_ready,
  input  logic [CELL_W-1:0]         drop_cell,
  input  logic [3:0]                drop_cells
);

  // READ ARBITER
  // The lanes share the port round robin, so each waits at most five cycles.
  logic [2:0]  last_lane;
  logic [4:0]  lane_grant;
  logic [4:0]  grant_q;
  logic [4:0]  tag_1, tag_2;
  logic        re_q;
  logic [10:0] raddr_q;
  logic [10:0] grant_addr;

  always_comb begin
    logic [4:0][4:0] pick;
    for (int after = 0; after < 5; after++) begin
      pick[after] = '0;
      for (int step = 4; step >= 0; step--)
        if (rd_req[(after + 1 + step) % 5]) pick[after] = 5'(1 << ((after + 1 + step) % 5));
    end
    lane_grant = (last_lane < 3'd5) ? pick[last_lane] : pick[4];
    rd_grant = lane_grant;

    grant_addr = '0;
    for (int r = 0; r < 5; r++)
      if (rd_grant[r]) grant_addr = rd_addr[r];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 3'd4;
      re_q      <= 1'b0;
      grant_q   <= '0;
      tag_1     <= '0;
      tag_2     <= '0;
    end else begin
      for (int lane = 0; lane < 5; lane++)
        if (lane_grant[lane]) last_lane <= 3'(lane);
      re_q    <= |rd_grant;
      grant_q <= rd_grant;
      tag_1   <= grant_q;
      tag_2   <= tag_1;
    end
    raddr_q <= grant_addr;
  end

  assign rd_valid = tag_2;

  ofp_sram_1r1w #(.WIDTH(128), .DEPTH(BUF_WORDS)) buffer (
    .clk,
    .we(buf_we), .waddr(buf_waddr), .wdata(buf_wdata),
    .re(re_q), .raddr(raddr_q), .rdata(rd_data)
  );

  // CELL LINKS
  logic [CELL_W-1:0] link_ram [NUM_CELLS];
  logic [CELL_W-1:0] lane_cell;

  always_ff @(posedge clk)
    if (link_we) link_ram[link_cell] <= link_next;

  always_comb begin
    lane_cell = '0;
    for (int lane = 0; lane < 5; lane++)
      if (grant_q[lane]) lane_cell = CELL_W'(rd_addr[lane] >> 4);
  end

  assign next_cell  = link_ram[lane_cell];
  assign next_valid = grant_q;

  // DROPPED FRAMES
  logic              drop_busy;
  logic [CELL_W-1:0] drop_at;
  logic [3:0]        drop_left;
  logic              drop_ack;

  assign drop_ready = !drop_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_busy <= 1'b0;
    end else if (!drop_busy) begin
      if (drop_valid) begin
        drop_busy <= 1'b1;
        drop_at   <= drop_cell;
        drop_left <= drop_cells;
      end
    end else if (drop_ack) begin
      drop_at   <= link_ram[drop_at];
      drop_left <= drop_left - 4'd1;
      if (drop_left == 4'd1) drop_busy <= 1'b0;
    end
  end

  // FREE LIST
  // After reset the cells are handed out in order from a counter, so the list needs no fill phase.
  logic [CELL_W-1:0] free_ram [NUM_CELLS];
  logic [CELL_W:0]   fresh;
  logic [CELL_W-1:0] free_head, free_tail;
  logic [CELL_W:0]   free_count;
  logic              push;
  logic [CELL_W-1:0] push_cell;

  always_comb begin
    free_ack  = '0;
    push      = 1'b0;
    push_cell = drop_at;
    drop_ack  = 1'b0;
    for (int lane = 4; lane >= 0; lane--)
      if (free_req[lane]) begin
        free_ack  = 5'(1 << lane);
        push_cell = free_cell[lane];
      end
    if (free_ack != '0) push = 1'b1;
    else if (drop_busy) begin
      push     = 1'b1;
      drop_ack = 1'b1;
    end
  end

  assign cell_valid = !fresh[CELL_W] || free_count != '0;
  assign cell_id    = fresh[CELL_W] ? free_ram[free_head] : fresh[CELL_W-1:0];

  always_ff @(posedge clk)
    if (push) free_ram[free_tail] <= push_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh      <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
    end else begin
      if (cell_take && cell_valid && !fresh[CELL_W]) fresh <= fresh + 1'b1;
      if (cell_take && cell_valid && fresh[CELL_W]) free_head <= free_head + 1'b1;
      if (push) free_tail <= free_tail + 1'b1;
      free_count <= free_count + {{CELL_W{1'b0}}, push}
                  - {{CELL_W{1'b0}}, cell_take && cell_valid && fresh[CELL_W]};
    end
  end

endmodule

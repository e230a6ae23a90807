// Receive FIFO from a PHY clock to the core: whole frames only, committed on the RX side.
module ofp_rx_fifo #(
  parameter int ADDR_W = 11,            // 2,048 words of 36 bits in four EBRs
  parameter int XOFF_WORDS = 1024,      // 4 KB
  parameter int XON_WORDS = 512,        // 2 KB
  parameter int COMMIT_DELAY = 5,       // RX clocks until a commit is final, at least 2 for the EBR writes
  parameter int OUTCOME_W = 4
) (
  // RX SIDE
  input  logic        clk_rx,
  input  logic        rst_rx,           // link or clock loss: roll back and hold
  input  logic        clock_lost,       // RX clock reset alone: also undo commits that are not final
  input  logic        wr_en,
  input  logic [35:0] wr_word,
  input  logic        wr_commit,
  input  logic        wr_abort,
  input  logic [OUTCOME_W-1:0] outcome,         // per-frame flags, with the frame's commit or abort
  output logic [OUTCOME_W:0]   outcome_final,   // {overflow drop, outcome}, once final
  output logic [2:0]  outcomes_undone,  // frames whose outcome the clock reset discarded

  output logic        xoff,             // occupancy above XOFF, held until below XON

  // CORE SIDE
  input  logic        clk_core,
  input  logic        sys_core,         // board reset: clear both sides through the handshake
  input  logic        rst_core,         // core reset: roll back to the last frame boundary
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_last,
  output logic [1:0]  rx_bytes
);

  localparam int PTR_W = ADDR_W + 1;
  localparam logic [PTR_W-1:0] DEPTH = PTR_W'(1) << ADDR_W;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the XOR of the Gray bits above it, written as one reduction
  // per bit so that synthesis builds a tree rather than a ripple chain.
  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    for (int i = 0; i < PTR_W; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [35:0] mem [2**ADDR_W];

  // CLEAR HANDSHAKE
  // The RX clock may be absent during a board reset, so the core side asks
  // for the clear and treats the FIFO as empty until the RX side has done it.
  typedef enum logic [1:0] {
    CLEAR_ASK,
    CLEAR_RELEASE,
    RUN
  } clear_e;

  clear_e clear_state;
  logic   clear_req, clear_req_rx, clear_ack, clear_ack_core;

  ofp_sync sync_clear_req (.clk(clk_rx), .d(clear_req), .q(clear_req_rx));
  ofp_sync sync_clear_ack (.clk(clk_core), .d(clear_ack), .q(clear_ack_core));

  // RX SIDE POINTERS
  logic [PTR_W-1:0] wr_ptr, wr_commit_ptr;
  logic [PTR_W-1:0] rd_cross_gray, rd_gray_rx, rd_gray_held, rd_seen_rx, used;
  logic             dropping, full;

  ofp_sync #(.WIDTH(PTR_W)) sync_rd (.clk(clk_rx), .d(rd_cross_gray), .q(rd_gray_rx));

  // FINAL COMMIT HANDSHAKE
  // The final commit reaches the core as a whole pointer, held in wr_shown
  // from one toggle of shown_toggle until the core's taken_toggle answers it.
  // It always lies on a frame boundary, so the core reads whole frames and
  // never waits inside one. The core takes wr_shown two core clocks after
  // the toggle, so its routed delay must stay below one core period.
  logic [PTR_W-1:0] wr_shown;
  logic             shown_toggle, shown_core, taken_toggle, taken_rx;

  ofp_sync sync_shown (.clk(clk_core), .d(shown_toggle), .q(shown_core));
  ofp_sync sync_taken (.clk(clk_rx), .d(taken_toggle), .q(taken_rx));

  assign used = wr_ptr - rd_seen_rx;

  // EBR WRITE PIPELINE
  // Address, data and enable pass two registers on their way to the write
  // port, so that the EBRs can be placed anywhere on the die. Only the final
  // commit, COMMIT_DELAY clocks behind, reaches the core, so the core never
  // reads a word that is still on its way.
  logic [ADDR_W-1:0] ram_addr [2];
  logic [35:0]       ram_data [2];
  logic [1:0]        ram_write;
  logic [PTR_W-1:0]  commit_landed [COMMIT_DELAY];
  logic [PTR_W-1:0]  commit_final;
  logic [OUTCOME_W:0] outcome_stage [COMMIT_DELAY+1];
  logic              refused;

  // FINAL COMMIT
  // When RXC returns after a stop, the receiver runs on its old state until
  // the clock reset arrives through its synchronizer, on the fifth returning
  // edge, or the sixth when the first flop resolves late. A frame
  // committed on those edges can be stale, so a commit becomes final
  // only COMMIT_DELAY clocks later, and the clock reset undoes every commit
  // that is not final yet, with its counter events.
  assign commit_final = commit_landed[COMMIT_DELAY-1];
  assign outcome_final = outcome_stage[COMMIT_DELAY];
  assign refused = wr_en && wr_commit && (full || dropping) && !wr_abort;

  // UNDONE OUTCOMES
  // Every frame outcome that the clock reset clears before it is final is
  // counted here, so that a frame lost this way still shows in a counter. The
  // first stage keeps loading through the clock reset, and the outcome that
  // arrives in its first clock is counted one clock later, from a register.
  logic [COMMIT_DELAY-1:0] stage_taken;   // an outcome in each stage
  logic [2:0]              undone_now;

  always_comb begin
    undone_now = '0;
    for (int i = 0; i < COMMIT_DELAY; i++) undone_now = undone_now + 3'(stage_taken[i]);
    if (!clock_lost || clear_req_rx) undone_now = '0;
  end

  always_ff @(posedge clk_rx)
    outcomes_undone <= undone_now;

  always_ff @(posedge clk_rx) begin
    ram_write <= {ram_write[0], wr_en && !full && !dropping && (!rst_rx || wr_commit) && !clear_req_rx};
    ram_addr[0] <= wr_ptr[ADDR_W-1:0];
    ram_addr[1] <= ram_addr[0];
    ram_data[0] <= wr_word;
    ram_data[1] <= ram_data[0];
  end

  always_ff @(posedge clk_rx)
    if (ram_write[1]) mem[ram_addr[1]] <= ram_data[1];

  always_ff @(posedge clk_rx) begin
    clear_ack <= clear_req_rx;
    // The synchronized copy is registered once more before its decode, so the
    // decode starts from flops placed beside it.
    rd_gray_held <= rd_gray_rx;
    rd_seen_rx <= from_gray(rd_gray_held);

    // Full is taken from the previous clock's fill, one word early, so that
    // the write enable does not wait for the subtraction.
    full <= used >= DEPTH - 1'b1;

    if (clear_req_rx) begin
      wr_ptr <= '0;
      wr_commit_ptr <= '0;
      for (int i = 0; i < COMMIT_DELAY; i++) commit_landed[i] <= '0;
      for (int i = 0; i <= COMMIT_DELAY; i++) outcome_stage[i] <= '0;
      stage_taken <= '0;
      wr_shown <= '0;
      shown_toggle <= 1'b0;
      dropping <= 1'b0;
      xoff <= 1'b0;
    end else begin
      commit_landed[0] <= wr_commit_ptr;
      for (int i = 1; i < COMMIT_DELAY; i++) commit_landed[i] <= commit_landed[i-1];
      outcome_stage[0] <= {refused, outcome};
      for (int i = 1; i <= COMMIT_DELAY; i++) outcome_stage[i] <= outcome_stage[i-1];
      stage_taken <= {stage_taken[COMMIT_DELAY-2:0], |{refused, outcome}};
      if (taken_rx == shown_toggle && wr_shown != commit_final) begin
        wr_shown <= commit_final;
        shown_toggle <= !shown_toggle;
      end

      // Occupancy counts the frame being written, so the PAUSE headroom
      // starts from the true fill.
      if (used >= PTR_W'(XOFF_WORDS)) xoff <= 1'b1;
      else if (used < PTR_W'(XON_WORDS)) xoff <= 1'b0;

      // The receiver's outputs in the first clock of a link reset were
      // registered before it, so a commit then ends a whole, checked frame
      // and is kept. A clock reset undoes it below if it is stale.
      if (rst_rx && !(wr_en && wr_commit)) begin
        wr_ptr <= wr_commit_ptr;
        dropping <= 1'b0;
      end else if (wr_abort) begin
        wr_ptr <= wr_commit_ptr;
        dropping <= 1'b0;
      end else if (wr_en) begin
        if (full || dropping) begin
          if (wr_commit) begin
            wr_ptr <= wr_commit_ptr;
            dropping <= 1'b0;
          end else begin
            dropping <= 1'b1;
          end
        end else begin
          wr_ptr <= wr_ptr + 1'b1;
          if (wr_commit) wr_commit_ptr <= wr_ptr + 1'b1;
        end
      end

      // The write pointer follows through rst_rx in the next clock.
      if (clock_lost) begin
        wr_commit_ptr <= commit_final;
        for (int i = 0; i < COMMIT_DELAY; i++) commit_landed[i] <= commit_final;
        for (int i = 1; i <= COMMIT_DELAY; i++) outcome_stage[i] <= '0;
        stage_taken[COMMIT_DELAY-1:1] <= '0;
      end
    end
  end

  // CORE SIDE POINTERS
  logic [PTR_W-1:0] wr_seen;
  logic [PTR_W-1:0] rd_ptr, rd_taken, rd_commit_ptr, rd_cross;
  logic [35:0]      read_word;
  logic             read_pending, issue, pop;
  logic [35:0]      out_word [2];
  logic [1:0]       out_count;
  logic             running;

  assign running = clear_state == RUN && !rst_core && !sys_core;
  assign pop = rx_valid && rx_ready;
  assign issue = running && rd_ptr != wr_seen && {1'b0, out_count} + 3'(read_pending) - 3'(pop) < 3'd2;

  always_ff @(posedge clk_core)
    if (issue) read_word <= mem[rd_ptr[ADDR_W-1:0]];

  // The answer stays low through the clear, while the RX side holds its toggle
  // low, so both sides leave the clear agreed.
  always_ff @(posedge clk_core)
    if (sys_core || clear_state != RUN) begin
      taken_toggle <= 1'b0;
      wr_seen <= '0;
    end else if (shown_core != taken_toggle) begin
      taken_toggle <= shown_core;
      wr_seen <= wr_shown;
    end

  always_ff @(posedge clk_core) begin
    if (sys_core) begin
      clear_state <= CLEAR_ASK;
      clear_req <= 1'b1;
      rd_ptr <= '0;
      rd_taken <= '0;
      rd_commit_ptr <= '0;
      rd_cross <= '0;
      rd_cross_gray <= '0;
      read_pending <= 1'b0;
      out_count <= 2'd0;
    end else begin
      case (clear_state)
        CLEAR_ASK:     if (clear_ack_core) begin clear_req <= 1'b0; clear_state <= CLEAR_RELEASE; end
        CLEAR_RELEASE: if (!clear_ack_core) clear_state <= RUN;
        default: ;
      endcase

      if (rd_cross != rd_commit_ptr) begin
        rd_cross <= rd_cross + 1'b1;
        rd_cross_gray <= to_gray(rd_cross + 1'b1);
      end

      if (rst_core) begin
        rd_ptr <= rd_commit_ptr;
        rd_taken <= rd_commit_ptr;
        read_pending <= 1'b0;
        out_count <= 2'd0;
      end else begin
        read_pending <= issue;
        if (issue) rd_ptr <= rd_ptr + 1'b1;

        if (pop) begin
          rd_taken <= rd_taken + 1'b1;
          if (out_word[0][35]) rd_commit_ptr <= rd_taken + 1'b1;
        end

        // two-word output buffer
        case ({read_pending, pop})
          2'b10: begin
            out_word[out_count[0]] <= read_word;
            out_count <= out_count + 1'b1;
          end
          2'b01: begin
            out_word[0] <= out_word[1];
            out_count <= out_count - 1'b1;
          end
          2'b11:
            if (out_count == 2'd1) out_word[0] <= read_word;
            else begin
              out_word[0] <= out_word[1];
              out_word[1] <= read_word;
            end
          default: ;
        endcase
      end
    end
  end

  // CORE LANE
  assign rx_valid = out_count != 2'd0 && running;
  assign rx_data  = out_word[0][31:0];
  assign rx_last  = out_word[0][35];
  assign rx_bytes = out_word[0][34:33];

endmodule

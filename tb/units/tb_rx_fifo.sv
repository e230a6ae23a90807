// RX FIFO alone, against the speed bridge and reset rules of the specification.
module tb_rx_fifo;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int OUTCOME_W = 6;
  localparam int CAPACITY = 2048;               // words of 36 bits
  localparam int XOFF_WORDS = 1024;             // 4 KB
  localparam int XON_WORDS = 512;               // 2 KB
  localparam int FINAL_EDGES = 5;               // RX clocks from a commit until it is final
  localparam realtime OFFER_BOUND = 200ns;      // final commit to the first word on the lane
  localparam logic [OUTCOME_W-1:0] GOOD = 6'b000001;

  // The read side's progress reaches the RX side through a Gray copy that
  // steps once per core clock at most, so a frame taken by the core can
  // still count as held for a frame's length of core clocks. The occupancy
  // bounds below allow that long, with room to spare.
  localparam realtime RELEASE_LAG = 12us;

  longint unsigned seed = 1;
  string only = "";
  bit log_on = 1'b0;   // +log prints every commit, abort, reset and delivered frame
  tb_random rng;
  int unsigned errors = 0;

  int unsigned error_kinds [string];

  function automatic bit hex_word(input string token);
    foreach (token[i])
      if (!(token[i] >= "0" && token[i] <= "9" || token[i] >= "a" && token[i] <= "f")) return 1'b0;
    return 1'b1;
  endfunction

  // Errors are also counted by their text with the numbers taken out, so
  // that the summary names every kind of failure past the first 40 lines.
  function automatic void error(input string text);
    string kind = "", token = "";
    bit    numeric = 1'b0;
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == "," || text[i] == ":" || text[i] == "(" || text[i] == ")") begin
        if (token.len() == 8 && hex_word(token)) numeric = 1'b1;
        kind = {kind, numeric ? "N" : token, i == text.len() ? "" : text.substr(i, i)};
        token = "";
        numeric = 1'b0;
        if (text.substr(i, i + 9) == ", which is") break;
      end else begin
        token = {token, text.substr(i, i)};
        if (text[i] >= "0" && text[i] <= "9") numeric = 1'b1;
      end
    end
    if (error_kinds.exists(kind)) error_kinds[kind]++;
    else error_kinds[kind] = 1;
  endfunction

  // CLOCKS
  // Each clock walks on its own within 100 ppm of nominal, so their phase
  // drifts through every alignment. RXC can be stopped between two edges.
  logic clk_rx = 1'b0, clk_core = 1'b0;
  bit   rx_running = 1'b1;
  real  rx_ppm = 0.0, core_ppm = 0.0;

  initial forever begin
    wait (rx_running);
    clk_rx = 1'b1;
    #(4.0 * (1.0 + rx_ppm * 1.0e-6));
    clk_rx = 1'b0;
    #(4.0 * (1.0 + rx_ppm * 1.0e-6));
  end

  initial begin
    #3.3;
    forever begin
      clk_core = 1'b1;
      #(10.0 * (1.0 + core_ppm * 1.0e-6));
      clk_core = 1'b0;
      #(10.0 * (1.0 + core_ppm * 1.0e-6));
    end
  end

  function automatic real wander(input real ppm);
    real next = ppm + real'(rng.range(0, 20)) - 10.0;
    if (next > 100.0) next = 100.0;
    if (next < -100.0) next = -100.0;
    return next;
  endfunction

  initial begin
    wait (rng != null);
    forever begin
      #1000;
      rx_ppm = wander(rx_ppm);
      core_ppm = wander(core_ppm);
    end
  end

  // DUT
  logic                 rst_rx = 1'b1, clock_lost = 1'b1;
  logic                 wr_en = 1'b0, wr_commit = 1'b0, wr_abort = 1'b0;
  logic [35:0]          wr_word = '0;
  logic [OUTCOME_W-1:0] outcome = '0;
  logic [OUTCOME_W:0]   outcome_final;
  logic [2:0]           outcomes_undone;
  logic                 xoff;
  logic                 sys_core = 1'b1, rst_core = 1'b1, rx_ready = 1'b0;
  logic                 rx_valid, rx_last;
  logic [31:0]          rx_data;
  logic [1:0]           rx_bytes;

  ofp_rx_fifo #(.OUTCOME_W(OUTCOME_W)) dut (
    .clk_rx, .rst_rx, .clock_lost, .wr_en, .wr_word, .wr_commit, .wr_abort, .outcome, .outcome_final,
    .outcomes_undone, .xoff, .clk_core, .sys_core, .rst_core, .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_bytes);

  // FRAMES
  typedef enum int {WRITING, CUT, PENDING, KEPT, REFUSED, ABORTED, UNDONE, CLEARED, DELIVERED, MISSING} fate_t;

  typedef struct {
    int                   words;
    logic [1:0]           bytes;
    bit                   good;          // committed at its end, otherwise aborted
    int                   written_limit; // words written before the abort
    longint               taken_edge;    // RX edge that samples its commit or abort
    realtime              final_time;
    fate_t                fate;
    bit                   board;         // inside a board reset, so its fate is not checked
    bit                   stale;         // committed on the returning edges of RXC
    int                   peak;          // most words the FIFO can have held while it was written
    logic [OUTCOME_W-1:0] outcome;
  } frame_t;

  frame_t      frames [int];
  int          next_serial = 0;
  logic [63:0] salt;

  function automatic logic [31:0] data_word(input int serial, input int index);
    logic [63:0] x;
    x = {32'(serial), 32'(index)} ^ salt;
    x ^= x >> 31;
    x *= 64'h7FB5_D329_728E_A185;
    x ^= x >> 27;
    x *= 64'h81DA_DEF4_BC2D_D44D;
    x ^= x >> 33;
    return x[31:0];
  endfunction

  // {last, bytes, 0, data} as the MAC writes it, unused bytes zero
  function automatic logic [35:0] frame_word(input int serial, input int index);
    logic [31:0] data = data_word(serial, index);
    logic        last = index == frames[serial].words - 1;
    logic [1:0]  bytes = last ? frames[serial].bytes : 2'd0;
    if (bytes != 2'd0) data = data & ~(32'hFFFF_FFFF >> (8 * bytes));
    return {last, bytes, 1'b0, data};
  endfunction

  // SHARED BOOKKEEPING
  int      deliver_q [$];       // committed frames in commit order
  int      events [$];          // frames whose outcome is not final yet
  int      final_q [$];         // frames waiting for their final edge
  bit      board_window = 1'b0; // from a board reset until the RX side is released
  int      held_upper = 0;      // words of committed frames that the FIFO may still count
  int      held_kept = 0;       // words of final frames not yet delivered
  realtime release_time [$];
  int      release_words [$];

  // statistics
  int unsigned delivered = 0, aborted = 0, refused = 0, undone = 0, cut = 0, cleared = 0, stale_commits = 0;
  int unsigned rewinds = 0, latency_checked = 0, xoff_rises = 0, xoff_falls = 0;
  int          final_delay_min = 1000, final_delay_max = -1;
  realtime     worst_latency = 0;

  // RX SIDE
  typedef enum int {RX_UP, RX_LINK_DOWN, RX_CLOCK_WAIT, RX_CLOCK_EDGE, RX_CLOCK_DOWN, RX_LINK_WAIT} rx_phase_t;

  longint    rx_edge = 0;
  rx_phase_t rx_phase = RX_CLOCK_DOWN;
  int        rx_count = 150;
  int        link_request = 0;    // link reset, edges held
  int        clock_request = 0;   // clock reset, first sampled on this edge counting the one taking the request as 1
  int        clock_hold = 150;    // edges with clock_lost high
  int        link_after = 10;     // edges from clock_lost low to rst_rx low
  longint    lost_edge = -1000;   // first edge that sampled clock_lost
  longint    lost_end = -1000;    // first edge that sampled it low again
  longint    rx_release_edge = 0;
  bit        clock_reset_seen = 1'b0;

  bit        mac_in_frame = 1'b0;
  int        mac_budget = 0;      // frames left to start
  int        mac_serial = -1, mac_index = 0, mac_wait = 0, mac_gap = 0;
  int        abort_percent = 15;
  int        idle_percent = 5;
  int        stale_mode = 0;      // commit the partial frame on a returning edge of RXC: 1 any, 2 the clock_lost one
  int        planned_words [$];   // lengths of the next frames, all committed
  longint    last_taken_edge = -100;
  bit        last_taken_good = 1'b0;

  function automatic int gap_edges();
    if (rng.chance(idle_percent)) return rng.range(100, 2000);
    return rng.range(20, 40);
  endfunction

  function automatic void start_frame(input bit force_good);
    frame_t f;
    int total = rng.range(64, 1538);
    f.words = (total + 3) / 4;
    f.bytes = 2'(total % 4);
    f.good = force_good || !rng.chance(abort_percent);
    if (planned_words.size() != 0) begin
      f.words = planned_words.pop_front();
      f.good = 1'b1;
    end
    f.written_limit = f.good ? f.words : rng.range(0, f.words);
    f.taken_edge = -1;
    f.final_time = 0;
    f.fate = WRITING;
    f.board = board_window;
    f.stale = 1'b0;
    f.peak = 0;
    if (f.good) f.outcome = GOOD;
    else if (rng.chance(10)) f.outcome = '0;   // a MAC control frame other than PAUSE, counted nowhere
    else f.outcome = OUTCOME_W'(1) << rng.range(1, OUTCOME_W - 1);
    frames[next_serial] = f;
    mac_serial = next_serial;
    next_serial++;
    mac_index = 0;
    mac_wait = 0;
    mac_in_frame = 1'b1;
    if (mac_budget > 0) mac_budget--;
  endfunction

  // The commit or abort set in this edge is sampled in the next one.
  function automatic void frame_taken(input int serial);
    if (log_on) $display("log %0.1f: RX %0d %s frame %0d, %0d words%s", $realtime, rx_edge + 1,
                         frames[serial].good ? "commit" : "abort", serial, frames[serial].good ?
                         frames[serial].words : frames[serial].written_limit, frames[serial].board ? ", board" : "");
    frames[serial].taken_edge = rx_edge + 1;
    last_taken_edge = rx_edge + 1;
    last_taken_good = frames[serial].good;
    if (frames[serial].outcome != '0) events.push_back(serial);
    if (!frames[serial].good) begin
      frames[serial].fate = ABORTED;
      aborted++;
    end else if (frames[serial].board) begin
      frames[serial].fate = CLEARED;
      cleared++;
    end else begin
      frames[serial].fate = PENDING;
      deliver_q.push_back(serial);
      final_q.push_back(serial);
      held_upper += frames[serial].words;
    end
    mac_in_frame = 1'b0;
    mac_gap = gap_edges();
  endfunction

  task automatic mac_idle();
    wr_en <= 1'b0;
    wr_commit <= 1'b0;
    wr_abort <= 1'b0;
    outcome <= '0;
  endtask

  // One word every four RX clocks, the last one 1 to 4 clocks after the one
  // before it, and an abort 1 to 4 clocks after the last word written.
  task automatic mac_act();
    if (mac_index < frames[mac_serial].written_limit) begin
      wr_en <= 1'b1;
      wr_word <= frame_word(mac_serial, mac_index);
      if (frames[mac_serial].good && mac_index == frames[mac_serial].words - 1) begin
        wr_commit <= 1'b1;
        outcome <= frames[mac_serial].outcome;
        frame_taken(mac_serial);
      end else begin
        mac_index++;
        if (mac_index == frames[mac_serial].written_limit || mac_index == frames[mac_serial].words - 1)
          mac_wait = rng.range(0, 3);
        else
          mac_wait = 3;
      end
    end else begin
      wr_abort <= 1'b1;
      outcome <= frames[mac_serial].outcome;
      frame_taken(mac_serial);
    end
  endtask

  // A frame whose FCS passes by chance on the returning edges: the word in
  // hand becomes its last one.
  task automatic mac_stale_commit();
    frames[mac_serial].words = mac_index + 1;
    frames[mac_serial].bytes = 2'd0;
    frames[mac_serial].good = 1'b1;
    frames[mac_serial].written_limit = mac_index + 1;
    frames[mac_serial].outcome = GOOD;
    frames[mac_serial].stale = 1'b1;
    stale_commits++;
    wr_en <= 1'b1;
    wr_word <= frame_word(mac_serial, mac_index);
    wr_commit <= 1'b1;
    outcome <= GOOD;
    frame_taken(mac_serial);
  endtask

  task automatic mac_step();
    mac_idle();
    if (!mac_in_frame) begin
      if (mac_gap > 0) mac_gap--;
      else if (mac_budget > 0) begin
        start_frame(1'b0);
        mac_act();
      end
    end else if (stale_mode == 1 && (rx_phase == RX_CLOCK_WAIT || rx_phase == RX_CLOCK_EDGE) && rng.chance(30) ||
                 stale_mode == 2 && rx_phase == RX_CLOCK_EDGE) begin
      mac_stale_commit();
    end else if (mac_wait > 0) begin
      mac_wait--;
    end else begin
      mac_act();
    end
  endtask

  // OUTCOMES
  // A commit becomes final on the fifth edge after the one that samples it,
  // so a clock reset sampled on that fifth edge still finds it provisional.
  function automatic bit in_clock_reset_window(input longint taken);
    return taken >= lost_edge - FINAL_EDGES && taken <= lost_end;
  endfunction

  function automatic void outcome_seen(input logic [OUTCOME_W:0] seen);
    int serial;
    int delay;
    if (events.size() == 0) begin
      error($sformatf("outcome_final %b with no frame outstanding", seen));
      return;
    end
    serial = events.pop_front();
    if (log_on) $display("log %0.1f: RX %0d outcome_final %b taken as that of frame %0d", $realtime, rx_edge, seen,
                         serial);
    if (frames[serial].board) return;

    delay = int'(rx_edge - frames[serial].taken_edge);
    if (delay < final_delay_min) final_delay_min = delay;
    if (delay > final_delay_max) final_delay_max = delay;
    if (delay != FINAL_EDGES + 1)
      error($sformatf("frame %0d: outcome_final seen %0d RX clocks after its commit or abort, not %0d", serial, delay,
                      FINAL_EDGES + 1));
    if (seen[OUTCOME_W-1:0] != frames[serial].outcome)
      error($sformatf("frame %0d: outcome_final %b, expected flags %b", serial, seen, frames[serial].outcome));
    if (seen[OUTCOME_W] && !frames[serial].good)
      error($sformatf("frame %0d: overflow drop given for an aborted frame", serial));
    if (in_clock_reset_window(frames[serial].taken_edge))
      error($sformatf("frame %0d: commit sampled in RX clock %0d was not final when clock_lost came in %0d, yet it was kept",
                      serial, frames[serial].taken_edge, lost_edge));
    if (frames[serial].stale)
      error($sformatf("frame %0d, committed on a returning edge of RXC, became final", serial));

    if (!frames[serial].good) return;
    if (seen[OUTCOME_W]) begin
      if (frames[serial].peak < CAPACITY - 2)
        error($sformatf("frame %0d refused for a full FIFO while at most %0d words were held", serial,
                        frames[serial].peak));
      frames[serial].fate = REFUSED;
      held_upper -= frames[serial].words;
      refused++;
    end else if (frames[serial].fate == PENDING) begin
      frames[serial].fate = KEPT;
      held_kept += frames[serial].words;
    end
  endfunction

  function automatic void outcome_undone(input int serial);
    if (frames[serial].board) return;
    if (!(in_clock_reset_window(frames[serial].taken_edge) && rx_edge - 30 <= lost_end && clock_reset_seen))
      error($sformatf("frame %0d (commit or abort sampled in RX clock %0d) undone, clock_lost last sampled in %0d",
                      serial, frames[serial].taken_edge, lost_edge));
    if (!frames[serial].good) return;
    if (frames[serial].fate == PENDING) held_upper -= frames[serial].words;
    frames[serial].fate = UNDONE;
    undone++;
  endfunction

  // XOFF
  int  upper_history [8];
  int  lower_history [8];
  bit  xoff_last = 1'b0;
  bit  xoff_low_reported = 1'b0, xoff_high_reported = 1'b0;
  int  core_position = 0;          // words of the frame in hand taken by the core
  int  core_serial = -1;
  realtime core_reset_time = -1ms;

  function automatic int held_lower();
    int words = held_kept;
    if (core_serial >= 0 && frames[core_serial].fate == KEPT) words -= core_position;
    return words;
  endfunction

  function automatic void check_xoff();
    int upper_max = 0, lower_min = CAPACITY * 2;
    for (int i = 7; i > 0; i--) begin
      upper_history[i] = upper_history[i-1];
      lower_history[i] = lower_history[i-1];
    end
    upper_history[0] = held_upper + (mac_in_frame ? mac_index : 0);
    lower_history[0] = held_lower();
    for (int i = 0; i < 8; i++) begin
      if (upper_history[i] > upper_max) upper_max = upper_history[i];
      if (lower_history[i] < lower_min) lower_min = lower_history[i];
    end

    // Only the edges well away from a reset are judged.
    if (rx_phase != RX_UP || rx_edge < rx_release_edge + 16 || board_window) begin
      xoff_last = xoff;
      return;
    end

    if (xoff && !xoff_last) begin
      xoff_rises++;
      if (upper_max < XOFF_WORDS) error($sformatf("XOFF asserted with at most %0d words held", upper_max));
    end
    if (!xoff && xoff_last) begin
      xoff_falls++;
      if (lower_min > XON_WORDS) error($sformatf("XOFF released with at least %0d words held", lower_min));
    end
    if (!xoff && lower_min > XOFF_WORDS && $realtime > core_reset_time + 2us) begin
      if (!xoff_low_reported) error($sformatf("XOFF low with at least %0d words held", lower_min));
      xoff_low_reported = 1'b1;
    end else begin
      xoff_low_reported = 1'b0;
    end
    if (xoff && upper_max < XON_WORDS) begin
      if (!xoff_high_reported) error($sformatf("XOFF still high with at most %0d words held", upper_max));
      xoff_high_reported = 1'b1;
    end else begin
      xoff_high_reported = 1'b0;
    end
    xoff_last = xoff;
  endfunction

  function automatic void end_board_window();
    int kept [$];
    foreach (events[i]) if (!frames[events[i]].board) kept.push_back(events[i]);
    events = kept;
    board_window = 1'b0;
  endfunction

  always @(posedge clk_rx) begin
    bit release_now;
    logic [OUTCOME_W:0] seen_final;
    logic [2:0] seen_undone;
    release_now = 1'b0;
    seen_final = outcome_final;
    seen_undone = outcomes_undone;
    rx_edge++;

    // final edges and released words
    while (final_q.size() != 0 && frames[final_q[0]].taken_edge + FINAL_EDGES <= rx_edge)
      frames[final_q.pop_front()].final_time = $realtime;
    while (release_time.size() != 0 && release_time[0] <= $realtime) begin
      void'(release_time.pop_front());
      held_upper -= release_words.pop_front();
    end

    // outcomes
    if (seen_final != '0) outcome_seen(seen_final);
    for (int i = 0; i < int'(seen_undone); i++) begin
      if (events.size() == 0) error($sformatf("outcomes_undone %0d with fewer frames outstanding", seen_undone));
      else outcome_undone(events.pop_back());
    end

    if (mac_in_frame && !frames[mac_serial].board && held_upper + mac_index + 1 > frames[mac_serial].peak)
      frames[mac_serial].peak = held_upper + mac_index + 1;
    check_xoff();

    // RESET SEQUENCE
    case (rx_phase)
      RX_UP:
        if (clock_request > 0) begin
          rx_count = clock_request - 2;
          clock_request = 0;
          rx_phase = RX_CLOCK_WAIT;
          if (rx_count <= 0) begin
            clock_lost <= 1'b1;
            rx_phase = RX_CLOCK_EDGE;
          end
        end else if (link_request > 0) begin
          if (log_on) $display("log %0.1f: RX %0d rst_rx for %0d edges from the next", $realtime, rx_edge, link_request);
          rst_rx <= 1'b1;
          rx_count = link_request;
          link_request = 0;
          rx_phase = RX_LINK_DOWN;
        end
      RX_CLOCK_WAIT: begin
        rx_count--;
        if (rx_count == 0) begin
          clock_lost <= 1'b1;
          rx_phase = RX_CLOCK_EDGE;
        end
      end
      RX_CLOCK_EDGE: begin
        if (log_on) $display("log %0.1f: RX %0d clock_lost sampled", $realtime, rx_edge);
        lost_edge = rx_edge;
        lost_end = 64'h7FFF_FFFF_FFFF_FFFF;
        clock_reset_seen = 1'b1;
        rst_rx <= 1'b1;
        rx_count = clock_hold;
        rx_phase = RX_CLOCK_DOWN;
      end
      RX_CLOCK_DOWN: begin
        rx_count--;
        if (rx_count <= 0) begin
          clock_lost <= 1'b0;
          lost_end = rx_edge + 1;
          rx_count = link_after;
          rx_phase = RX_LINK_WAIT;
        end
      end
      RX_LINK_WAIT: begin
        rx_count--;
        if (rx_count <= 0) begin
          rst_rx <= 1'b0;
          release_now = 1'b1;
          rx_phase = RX_UP;
          if (board_window) end_board_window();
          else foreach (events[i])
            error($sformatf("frame %0d neither final nor undone across the clock reset", events[i]));
          events.delete();
        end
      end
      RX_LINK_DOWN: begin
        rx_count--;
        if (rx_count <= 0) begin
          rst_rx <= 1'b0;
          release_now = 1'b1;
          rx_phase = RX_UP;
        end
      end
      default: rx_phase = RX_UP;
    endcase

    // MAC
    // rst_rx as sampled in this edge holds the MAC, and a release starts a
    // frame in the first cycle after the reset.
    if (release_now) begin
      rx_release_edge = rx_edge + 1;
      if (log_on) $display("log %0.1f: RX %0d rst_rx low from the next edge", $realtime, rx_edge);
      if (mac_in_frame) begin
        frames[mac_serial].fate = CUT;
        cut++;
      end
      mac_in_frame = 1'b0;
      mac_idle();
      start_frame(1'b1);
      mac_act();
    end else if (rst_rx) begin
      if (mac_in_frame) begin
        if (log_on) $display("log %0.1f: RX %0d frame %0d cut after %0d words", $realtime, rx_edge, mac_serial, mac_index);
        frames[mac_serial].fate = CUT;
        cut++;
        mac_in_frame = 1'b0;
      end
      mac_idle();
    end else begin
      mac_step();
    end
  end

  // CORE SIDE
  typedef enum int {CORE_UP, CORE_RESET, CORE_BOARD} core_phase_t;

  core_phase_t core_phase = CORE_BOARD;
  int          core_count = 20;
  int          core_request = 0;    // core reset, cycles held
  int          board_request = 0;   // board reset, cycles held
  int          ready_percent = 100;
  bit          ready_wander = 1'b0;
  bit          count_frames = 1'b0; // rx_ready only until frames_allowed frames are taken
  int          frames_allowed = 0;
  bit          offered = 1'b0;
  bit          sys_core_last = 1'b0;
  bit          last_valid = 1'b0, last_ready = 1'b0, last_reset = 1'b1;
  logic [34:0] last_word = '0;
  realtime     last_edge_time = 0, previous_done = 0, reset_end = 0;
  realtime     rx_return_time = -1ms;
  bit          bound_across_stops = 1'b0;
  int unsigned latency_across_stops = 0;
  bit          stray_reported = 1'b0;
  int unsigned mid_frame_resets = 0, first_cycle_takes = 0;
  int          cycles_after_reset = 0, first_offer_min = 1000, first_offer_max = 0;
  bit          offer_after_reset = 1'b0;
  bit          first_cycle = 1'b0;

  function automatic void board_clear();
    foreach (deliver_q[i]) begin
      int serial = deliver_q[i];
      if (frames[serial].fate == PENDING || frames[serial].fate == KEPT) begin
        frames[serial].fate = CLEARED;
        cleared++;
      end
    end
    deliver_q.delete();
    final_q.delete();
    foreach (events[i]) frames[events[i]].board = 1'b1;
    if (mac_in_frame) frames[mac_serial].board = 1'b1;
    board_window = 1'b1;
    held_upper = 0;
    held_kept = 0;
    release_time.delete();
    release_words.delete();
    core_serial = -1;
    core_position = 0;
    offered = 1'b0;
  endfunction

  // The frame that the next offer must start, past those that will never come.
  function automatic int next_frame();
    while (deliver_q.size() != 0) begin
      fate_t fate = frames[deliver_q[0]].fate;
      if (fate == PENDING || fate == KEPT) return deliver_q[0];
      void'(deliver_q.pop_front());
    end
    return -1;
  endfunction

  function automatic void first_offer();
    realtime start;
    core_serial = next_frame();
    if (core_serial < 0) begin
      if (!stray_reported)
        error($sformatf("rx_valid high with no committed frame outstanding, last %b bytes %0d data %h%s", rx_last,
                        rx_bytes, rx_data, word_source(rx_data)));
      stray_reported = 1'b1;
      return;
    end
    stray_reported = 1'b0;
    if (frame_word(core_serial, 0) != {rx_last, rx_bytes, 1'b0, rx_data}) skip_lost_frames();
    if (frames[core_serial].final_time == 0) begin
      error($sformatf("frame %0d offered before its commit was final", core_serial));
      return;
    end

    // Offer latency. It is not judged after a reset, nor across an RXC stop
    // unless the case asks for it.
    start = frames[core_serial].final_time > previous_done ? frames[core_serial].final_time : previous_done;
    if (rx_return_time > start && !bound_across_stops) begin
      latency_across_stops++;
    end else if (reset_end < start) begin
      realtime latency = last_edge_time - start;
      latency_checked++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > OFFER_BOUND)
        error($sformatf("frame %0d offered %0.1f ns after its commit was final and the lane was free",
                        core_serial, latency));
    end
  endfunction

  // Names the frame word that a wrong word belongs to, for the log.
  function automatic string word_source(input logic [31:0] data);
    for (int serial = next_serial - 1; serial >= 0 && serial >= next_serial - 400; serial--)
      for (int index = 0; index < frames[serial].words; index++)
        if (frame_word(serial, index) == {rx_last, rx_bytes, 1'b0, data})
          return $sformatf(", which is word %0d of frame %0d (%s)", index, serial, frames[serial].fate.name());
    return "";
  endfunction

  // A first word that starts a later frame of the queue means that the
  // frames before it were lost. They are reported once and the check goes
  // on with the later frame, so that one loss does not fail every word after it.
  function automatic void skip_lost_frames();
    for (int i = 1; i < deliver_q.size(); i++) begin
      int later = deliver_q[i];
      if ((frames[later].fate == PENDING || frames[later].fate == KEPT) &&
          frame_word(later, 0) == {rx_last, rx_bytes, 1'b0, rx_data}) begin
        error($sformatf("frames %0d to %0d never offered (first %s), the lane went on with frame %0d", core_serial,
                        deliver_q[i-1], frames[core_serial].fate.name(), later));
        for (int j = 0; j < i; j++) begin
          int lost = deliver_q.pop_front();
          if (frames[lost].fate == KEPT) held_kept -= frames[lost].words;
          frames[lost].fate = MISSING;
        end
        core_serial = later;
        return;
      end
    end
  endfunction

  function automatic void take_word();
    logic [35:0] expected;
    if (core_serial < 0) begin
      if (rx_last) offered = 1'b0;
      return;
    end
    expected = frame_word(core_serial, core_position);
    if ({rx_last, rx_bytes, rx_data} != {expected[35:33], expected[31:0]})
      error($sformatf("frame %0d word %0d of %0d: took last %b bytes %0d data %h, expected last %b bytes %0d data %h%s",
                      core_serial, core_position, frames[core_serial].words, rx_last, rx_bytes, rx_data,
                      expected[35], expected[34:33], expected[31:0], errors < 40 ? word_source(rx_data) : ""));
    if (first_cycle) first_cycle_takes++;
    core_position++;
    if (rx_last || core_position >= frames[core_serial].words) begin
      if (frames[core_serial].fate == KEPT) held_kept -= frames[core_serial].words;
      frames[core_serial].fate = DELIVERED;
      release_time.push_back($realtime + RELEASE_LAG);
      release_words.push_back(frames[core_serial].words);
      void'(deliver_q.pop_front());
      if (log_on) $display("log %0.1f: core delivered frame %0d", $realtime, core_serial);
      delivered++;
      previous_done = $realtime;
      if (frames_allowed > 0) frames_allowed--;
      core_serial = -1;
      core_position = 0;
      offered = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    bit release_now;
    release_now = 1'b0;

    if (sys_core && !sys_core_last) board_clear();
    sys_core_last = sys_core;

    // LANE CHECKS
    if (rst_core) begin
      if (rx_valid) error("rx_valid high while rst_core is high");
      if (core_position > 0) begin
        rewinds++;
        core_position = 0;
      end
      core_serial = -1;
      offered = 1'b0;
      reset_end = $realtime;
      core_reset_time = $realtime;
      cycles_after_reset = 0;
      offer_after_reset = core_phase == CORE_RESET;
    end else begin
      if (offered && rx_ready && !rx_valid)
        error($sformatf("no word offered in a cycle with rx_ready inside frame %0d, after word %0d", core_serial,
                        core_position));
      if (last_valid && !last_ready && !last_reset && (!rx_valid || {rx_last, rx_bytes, rx_data} != last_word))
        error("an offered word was withdrawn or changed before it was taken");
      cycles_after_reset++;
      if (rx_valid && !offered) begin
        offered = 1'b1;
        first_offer();
        if (offer_after_reset && cycles_after_reset < first_offer_min) first_offer_min = cycles_after_reset;
        if (offer_after_reset && cycles_after_reset > first_offer_max) first_offer_max = cycles_after_reset;
        offer_after_reset = 1'b0;
      end
      if (rx_valid && rx_ready) take_word();
    end
    first_cycle = 1'b0;
    last_valid = rx_valid;
    last_ready = rx_ready;
    last_reset = rst_core;
    last_word = {rx_last, rx_bytes, rx_data};

    // RESET SEQUENCE
    case (core_phase)
      CORE_UP:
        if (board_request > 0) begin
          sys_core <= 1'b1;
          rst_core <= 1'b1;
          core_count = board_request;
          board_request = 0;
          core_phase = CORE_BOARD;
        end else if (core_request > 0) begin
          rst_core <= 1'b1;
          if (log_on) $display("log %0.1f: core reset for %0d cycles at word %0d", $realtime, core_request, core_position);
          core_count = core_request;
          core_request = 0;
          core_phase = CORE_RESET;
          if (core_position > 0) mid_frame_resets++;
        end
      default: begin
        core_count--;
        if (core_count <= 0) begin
          sys_core <= 1'b0;
          rst_core <= 1'b0;
          release_now = 1'b1;
          core_phase = CORE_UP;
        end
      end
    endcase

    // rx_ready stays random in the reset, and is high in the first cycle after it
    if (release_now) begin
      rx_ready <= 1'b1;
      first_cycle = 1'b1;
    end else if (count_frames) begin
      rx_ready <= frames_allowed > 0;
    end else begin
      rx_ready <= rng.chance(ready_percent);
    end
    last_edge_time = $realtime;
  end

  initial forever begin
    wait (rng != null);
    #(1ns * rng.range(2000, 20000));
    if (ready_wander) begin
      case (rng.below(5))
        0: ready_percent = 20;
        1: ready_percent = 50;
        2: ready_percent = 70;
        3: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
  end

  // CASE HELPERS
  task automatic rx_settle();
    @(posedge clk_rx);
    #0.01;
  endtask

  task automatic core_settle();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_time(input int low_ns, input int high_ns);
    #(1ns * rng.range(low_ns, high_ns));
  endtask

  function automatic int outstanding();
    int count = 0;
    foreach (deliver_q[i]) if (frames[deliver_q[i]].fate == PENDING || frames[deliver_q[i]].fate == KEPT) count++;
    return count;
  endfunction

  task automatic wait_mac_done();
    while (mac_budget > 0 || mac_in_frame) rx_settle();
  endtask

  // Every committed frame must arrive once the traffic stops and the core takes every word.
  task automatic drain(input string name);
    realtime start = $realtime;
    mac_budget = 0;
    ready_wander = 1'b0;
    ready_percent = 100;
    while (mac_in_frame || outstanding() != 0 || events.size() != 0 || rx_phase != RX_UP ||
           core_phase != CORE_UP) begin
      core_settle();
      if ($realtime - start > 400us) begin
        error($sformatf("%s: %0d committed frames, %0d outcomes still outstanding 400 us after the traffic ended",
                        name, outstanding(), events.size()));
        if (deliver_q.size() != 0) error($sformatf("%s: first missing frame %0d, %0d words", name, deliver_q[0],
                                                   frames[deliver_q[0]].words));
        board_reset(1'b0);
        break;
      end
    end
    repeat (20) core_settle();
  endtask

  task automatic wait_core_mid_frame();
    realtime start = $realtime;
    while (!(core_position > 0 && core_position < 12) && $realtime - start < 100us) core_settle();
  endtask

  task automatic wait_mac_mid_frame();
    realtime start = $realtime;
    while (!(mac_in_frame && mac_index >= 2 && mac_index + 2 < frames[mac_serial].written_limit) &&
           $realtime - start < 100us) rx_settle();
  endtask

  // Settles after the edge that sets the commit of a good frame.
  task automatic wait_commit_set();
    longint previous = last_taken_edge;
    realtime start = $realtime;
    while (!(last_taken_edge != previous && last_taken_good && last_taken_edge == rx_edge + 1) &&
           $realtime - start < 100us) rx_settle();
  endtask

  task automatic board_reset(input bit stop_rxc);
    if (stop_rxc) begin
      rx_settle();
      rx_running = 1'b0;
      wait_time(300, 1000);
    end
    board_request = rng.range(20, 60);
    wait (sys_core === 1'b1);
    if (stop_rxc) begin
      wait (sys_core === 1'b0);
      wait_time(1000, 3000);
      clock_request = rng.range(5, 6);
      clock_hold = rng.range(130, 300);
      link_after = rng.range(5, 40);
      rx_return_time = $realtime;
      rx_running = 1'b1;
    end else begin
      clock_request = rng.range(3, 5);
      clock_hold = rng.range(130, 300);
      link_after = rng.range(5, 40);
    end
    rx_settle();
    while (rx_phase != RX_UP || core_phase != CORE_UP) rx_settle();
  endtask

  // CASES
  task automatic case_traffic();
    ready_wander = 1'b1;
    abort_percent = 15;
    mac_budget = 300;
    wait_mac_done();
    drain("traffic");
  endtask

  // The core takes nothing until the FIFO is full and refuses frames, then
  // drains it, then takes words at less than the line rate.
  // The FIFO is filled to a known number of words of whole frames with
  // nothing read, and drained a whole frame at a time with a pause after
  // each, so that the RX side sees the exact occupancy at every step.
  task automatic fill_words(input int lengths [$]);
    planned_words = lengths;
    mac_budget = lengths.size();
    wait_mac_done();
    #2us;
  endtask

  task automatic take_frames(input int count);
    realtime start = $realtime;
    frames_allowed = count;
    while (frames_allowed > 0 && $realtime - start < 200us) core_settle();
    if (frames_allowed > 0) error($sformatf("%0d of %0d frames not taken in 200 us", frames_allowed, count));
    frames_allowed = 0;
    #(RELEASE_LAG + 2us);
  endtask

  task automatic expect_xoff(input bit level, input int words);
    if (held_upper != words || held_lower() != words)
      error($sformatf("the FIFO should hold %0d words, the testbench counts %0d to %0d", words, held_lower(),
                      held_upper));
    else if (xoff !== level)
      error($sformatf("XOFF %s with %0d words held", xoff ? "high" : "low", words));
    $display("xoff: %0d words held, XOFF %b", words, xoff);
  endtask

  task automatic case_xoff();
    int refused_before;
    ready_wander = 1'b0;
    abort_percent = 0;
    idle_percent = 0;
    count_frames = 1'b1;
    frames_allowed = 0;
    #(RELEASE_LAG);

    // just under, then just over XOFF
    fill_words('{300, 300, 300, 123});
    expect_xoff(1'b0, 1023);
    take_frames(4);
    fill_words('{385, 127, 385, 128});
    expect_xoff(1'b1, 1025);

    // just over, then just under XON
    take_frames(1);
    expect_xoff(1'b1, 640);
    take_frames(1);
    expect_xoff(1'b1, 513);
    take_frames(2);
    expect_xoff(1'b0, 0);
    fill_words('{385, 129, 384, 127});
    expect_xoff(1'b1, 1025);
    take_frames(2);
    expect_xoff(1'b0, 511);
    take_frames(2);
    count_frames = 1'b0;

    // full FIFO
    refused_before = refused;
    abort_percent = 5;
    ready_percent = 0;
    mac_budget = 40;
    wait_mac_done();
    repeat (20) rx_settle();
    if (refused == refused_before) error("no frame refused although 40 frames met a FIFO that the core did not read");
    $display("xoff: full FIFO holds %0d words of final frames, %0d frames refused", held_lower(),
             refused - refused_before);
    drain("xoff full");
    #(RELEASE_LAG);
    if (xoff) error("XOFF still high with the FIFO empty");

    // reads below the line rate
    idle_percent = 5;
    ready_percent = 45;
    mac_budget = 120;
    wait_mac_done();
    drain("xoff cycling");
    abort_percent = 15;
  endtask

  task automatic case_core_reset();
    ready_wander = 1'b1;
    abort_percent = 15;
    mac_budget = 250;
    for (int i = 0; i < 28 && mac_budget > 0; i++) begin
      wait_time(1000, 12000);
      if (i % 7 != 6) wait_core_mid_frame();
      case (i % 4)
        0: core_request = 16;
        1: core_request = 1;
        2: core_request = rng.range(2, 8);
        default: core_request = rng.range(9, 40);
      endcase
    end
    wait_mac_done();
    drain("core_reset");
    if (mid_frame_resets == 0) error("no core reset fell inside a frame");
  endtask

  // Link resets with RXC running, inside a frame or one to six edges after
  // a commit that is not final yet.
  task automatic case_link_reset();
    ready_wander = 1'b1;
    abort_percent = 15;
    mac_budget = 250;
    for (int i = 0; i < 16 && mac_budget > 0; i++) begin
      wait_time(2000, 15000);
      if (i % 2 == 0) begin
        wait_mac_mid_frame();
      end else begin
        int after = rng.range(1, 6);
        wait_commit_set();
        while (rx_edge < last_taken_edge + after - 2) rx_settle();
      end
      reset_link((i % 5 == 4) ? 1 : rng.range(2, 300));
    end
    wait_mac_done();
    drain("link_reset");
  endtask

  // A link reset held for the given RX edges, with RXC running.
  task automatic reset_link(input int edges);
    link_request = edges;
    rx_settle();
    while (rx_phase != RX_UP) rx_settle();
  endtask

  // A link reset first sampled in the edge that samples a commit. The MAC
  // has left the frame, so the reset does not count it as cut.
  task automatic case_link_reset_commit();
    ready_wander = 1'b1;
    abort_percent = 0;
    mac_budget = 60;
    for (int i = 0; i < 6 && mac_budget > 0; i++) begin
      realtime start;
      wait_time(2000, 15000);
      start = $realtime;
      while (!(mac_in_frame && frames[mac_serial].good && mac_index == frames[mac_serial].words - 1 &&
               mac_wait == 0) && $realtime - start < 100us) rx_settle();
      reset_link(rng.range(2, 300));
    end
    abort_percent = 15;
    wait_mac_done();
    drain("link_reset_commit");
  endtask

  task automatic stop_rxc(input int low_ns, input int high_ns, input int lost_on = 0);
    rx_running = 1'b0;
    wait_time(low_ns, high_ns);
    clock_request = lost_on != 0 ? lost_on : rng.range(5, 6);
    clock_hold = rng.range(130, 300);
    link_after = rng.range(5, 40);
    rx_return_time = $realtime;
    rx_running = 1'b1;
    rx_settle();
    while (rx_phase != RX_UP) rx_settle();
  endtask

  // RXC stops inside a frame or 0 to 9 edges after a commit, returns after
  // 0.3 to 3 us, and clock_lost is first sampled on its fifth or sixth edge.
  // Every fourth stop puts the clock reset four to seven edges after the one
  // that sampled a commit, across the edge on which the commit becomes final.
  task automatic case_clock_loss();
    int after [4] = '{0, 1, 1, 2};
    int lost_on [4] = '{5, 5, 6, 6};
    ready_wander = 1'b1;
    abort_percent = 15;
    mac_budget = 250;
    for (int i = 0; i < 16 && mac_budget > 0; i++) begin
      int pick = (i / 4) % 4;
      wait_time(2000, 12000);
      stale_mode = i % 3;
      if (i % 4 == 3) begin
        wait_commit_set();
        while (rx_edge < last_taken_edge - 1 + after[pick]) rx_settle();
        stop_rxc(300, 3000, lost_on[pick]);
      end else if (i % 4 == 2) begin
        int edges = rng.range(0, 9);
        wait_commit_set();
        while (rx_edge < last_taken_edge - 1 + edges) rx_settle();
        stop_rxc(300, 3000);
      end else begin
        wait_mac_mid_frame();
        stop_rxc(300, 3000);
      end
    end
    stale_mode = 0;
    wait_mac_done();
    drain("clock_loss");
  endtask

  // RXC stops in the edge in which a commit becomes final, so the frame
  // must reach the core within the bound although RXC is stopped.
  task automatic case_final_before_stop();
    ready_wander = 1'b0;
    ready_percent = 100;
    abort_percent = 0;
    mac_budget = 40;
    bound_across_stops = 1'b1;
    for (int i = 0; i < 4 && mac_budget > 0; i++) begin
      wait_time(2000, 15000);
      wait_commit_set();
      while (rx_edge < last_taken_edge + FINAL_EDGES) rx_settle();
      stop_rxc(1000, 3000);
    end
    wait_mac_done();
    drain("final_before_stop");
    bound_across_stops = 1'b0;
    abort_percent = 15;
  endtask

  task automatic case_board_reset();
    ready_wander = 1'b0;
    ready_percent = 60;
    abort_percent = 15;
    for (int i = 0; i < 4; i++) begin
      int first;
      realtime start;
      mac_budget = 1000;
      wait_time(20000, 40000);
      wait_core_mid_frame();
      board_reset(i % 2);

      // the frame written from the first cycle after the RX reset
      first = mac_serial;
      start = $realtime;
      while (frames[first].fate != DELIVERED && $realtime - start < 50us) core_settle();
      if (frames[first].fate != DELIVERED)
        error($sformatf("frame %0d, begun in the first RX clock after a board reset, not delivered in 50 us", first));
      wait_time(5000, 20000);
    end
    mac_budget = 0;
    wait_mac_done();
    drain("board_reset");
  endtask

  // RUN
  `include "tb_case_list.svh"

  localparam string CASES [8] = '{"traffic", "xoff", "core_reset", "link_reset", "link_reset_commit", "clock_loss",
                                   "final_before_stop", "board_reset"};
  int cases_run = 0;

  task automatic run_case(input string name);
    int unsigned errors_at_start = errors;
    realtime start = $realtime;
    case (name)
      "traffic": case_traffic();
      "xoff": case_xoff();
      "core_reset": case_core_reset();
      "link_reset": case_link_reset();
      "link_reset_commit": case_link_reset_commit();
      "clock_loss": case_clock_loss();
      "final_before_stop": case_final_before_stop();
      "board_reset": case_board_reset();
      default: ;
    endcase
    $display("case %s: %0d errors, %0.1f us, %0d frames delivered so far", name, errors - errors_at_start,
             ($realtime - start) / 1000.0, delivered);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("only=%s", only));
    log_on = $test$plusargs("log");
    rng = new(seed);
    salt = rng.next();
    rx_ppm = real'(rng.range(0, 200)) - 100.0;
    core_ppm = real'(rng.range(0, 200)) - 100.0;
    $display("seed %0d", seed);

    // power-up: both sides start in reset
    while (rx_phase != RX_UP || core_phase != CORE_UP) core_settle();
    drain("power-up");

    foreach (CASES[i]) if (selected(CASES[i])) begin
      run_case(CASES[i]);
      cases_run++;
    end
    if (cases_run == 0) error({"+only names no case: ", only});

    $display("%0d frames delivered, %0d aborted, %0d refused, %0d undone, %0d cut, %0d cleared, %0d stale commits",
             delivered, aborted, refused, undone, cut, cleared, stale_commits);
    $display("%0d offers timed, worst %0.1f ns after the commit was final and the lane free, %0d not timed across an RXC stop",
             latency_checked, worst_latency, latency_across_stops);
    $display("outcome_final %0d to %0d RX clocks after the commit or abort", final_delay_min, final_delay_max);
    $display("%0d core resets inside a frame, %0d rewinds, %0d words taken in the first cycle after a core reset",
             mid_frame_resets, rewinds, first_cycle_takes);
    if (first_offer_max != 0)
      $display("first offer after a core reset in cycle %0d to %0d after it", first_offer_min, first_offer_max);
    $display("XOFF rose %0d times and fell %0d times", xoff_rises, xoff_falls);
    foreach (error_kinds[kind]) $display("%0d errors of the kind: %s", error_kinds[kind], kind);
    if (errors == 0) $display("PASS rx_fifo %s seed %0d", only == "" ? "all" : only, seed);
    else $display("FAIL rx_fifo %s seed %0d: %0d errors", only == "" ? "all" : only, seed, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL rx_fifo time-out");
    $finish;
  end

endmodule

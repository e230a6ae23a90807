// Trace capture of ofp_core and its replay from the records and the frame bytes alone.
module tb_replay;

  import ofp_pkg::*;

  `include "tb_actions.svh"

  // Offsets between a record's stamp and the input that the replay drives for it, from the core's own pipeline.
  localparam int START_LEAD  = 0;     // tx_space opens this many cycles before an egress start
  localparam int LINK_LEAD   = 1;     // link and PAUSE inputs change before the link record's stamp

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // CORE
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [NUM_PORTS-1:0]        rx_valid = '0, rx_ready, rx_last = '0;
  logic [NUM_PORTS-1:0][31:0]  rx_data = '0;
  logic [NUM_PORTS-1:0][1:0]   rx_bytes = '0;
  logic [NUM_PORTS-1:0]        tx_valid, tx_last;
  logic [NUM_PORTS-1:0][31:0]  tx_data;
  logic [NUM_PORTS-1:0][1:0]   tx_bytes;
  logic [NUM_PORTS-1:0][10:0]  tx_space = '0;
  logic                        po_ready, pi_valid, pi_last, pi_ready = 1'b0;
  logic [31:0]                 pi_data;
  logic [1:0]                  pi_bytes;
  logic                        reg_req = 1'b0, reg_write = 1'b0, reg_ack, reg_error;
  logic [15:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0, reg_rdata;
  logic                        trace_valid, soft_reset_req;
  logic [TRACE_W-1:0]          trace_data;
  logic [NUM_PORTS-1:0]        link_up = '0, pause_rx = '0, pause_tx = '0;

  ofp_core core (
    .clk, .rst_n,
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_bytes,
    .tx_valid, .tx_ready('1), .tx_data, .tx_last, .tx_bytes, .tx_space,
    .po_valid(1'b0), .po_ready, .po_data('0), .po_last(1'b0), .po_bytes('0),
    .pi_valid, .pi_ready, .pi_data, .pi_last, .pi_bytes,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .trace_valid, .trace_data,
    .link_up, .pause_rx, .pause_tx, .soft_reset_req
  );

  always #10 clk = !clk;

  // The core's own cycle count, zero in the first cycle after reset
  longint cycle = 0;

  always @(posedge clk) cycle <= rst_n ? cycle + 1 : 0;

  // RECORDS SEEN
  logic [255:0] seen [$];

  always @(posedge clk) if (rst_n && trace_valid) seen.push_back(trace_data);

  // INGRESS LANES
  typedef struct {
    longint      at;
    int          port;
    logic [7:0]  bytes [$];
  } frame_t;

  frame_t      frames [$];
  int          frame_next [NUM_PORTS];
  int          word_index [NUM_PORTS];
  bit          lane_busy [NUM_PORTS];
  int          lane_frame [NUM_PORTS];
  int          lane_queue [NUM_PORTS][$];

  function automatic logic [31:0] lane_word(input int f, input int w);
    logic [31:0] value = '0;
    for (int b = 0; b < 4; b++)
      if (4*w + b < frames[f].bytes.size()) value[31 - 8*b -: 8] = frames[f].bytes[4*w + b];
    return value;
  endfunction

  // Lanes are driven at the falling edge from what the rising edge took.
  task automatic drive_lanes();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_valid[p] && rx_ready[p]) begin
        word_index[p]++;
        if (rx_last[p]) lane_busy[p] = 1'b0;
      end
      if (!lane_busy[p] && lane_queue[p].size() > 0 && frames[lane_queue[p][0]].at <= cycle) begin
        lane_frame[p] = lane_queue[p].pop_front();
        lane_busy[p]  = 1'b1;
        word_index[p] = 0;
        if (!capture && frames[lane_frame[p]].at != cycle)
          error($sformatf("port %0d frame of cycle %0d offered late", p, frames[lane_frame[p]].at));
      end
      rx_valid[p] = lane_busy[p];
      if (lane_busy[p]) begin
        int words = (frames[lane_frame[p]].bytes.size() + 3) / 4;
        rx_data[p]  = lane_word(lane_frame[p], word_index[p]);
        rx_last[p]  = word_index[p] == words - 1;
        rx_bytes[p] = 2'(frames[lane_frame[p]].bytes.size() % 4);
      end
    end
  endtask

  // CAPTURE STIMULUS
  int          tx_fill [NUM_PORTS];
  bit          capture;
  int          seed = 1;
  longint      length;

  function automatic int next_random();
    seed = seed * 1103515245 + 12345;
    return (seed >>> 8) & 32'h7FFF_FFFF;
  endfunction

  // Line rate of 64-byte frames: 84 bytes at 8 ns is 33.6 cycles of 20 ns. Seven frames in eight are IPv4 and
  // UDP with a right header checksum and any TTL, so a few expire. The eighth has no IPv4 header, so its TOS
  // edit is a no-op.
  task automatic make_frames(input longint first, input longint last);
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint at = first * 5 + p * 7;
      int     number = 0;
      while (at / 5 < last) begin
        frame_t frame;
        frame.at = at / 5;
        frame.port = p;
        for (int b = 0; b < 6; b++) frame.bytes.push_back(b == 5 ? 8'(p + 1) : 8'h02);
        for (int b = 0; b < 6; b++) frame.bytes.push_back(b == 5 ? 8'(p) : 8'h0A);
        if (number % 8 == 7) begin
          frame.bytes.push_back(8'h88);
          frame.bytes.push_back(8'hB5);
          frame.bytes.push_back(8'(number));
          frame.bytes.push_back(8'(number >> 8));
        end else begin
          logic [16:0] sum = '0;
          frame.bytes.push_back(8'h08);
          frame.bytes.push_back(8'h00);
          frame.bytes.push_back(8'h45);
          frame.bytes.push_back(8'(next_random()));
          frame.bytes = {frame.bytes, 8'd0, 8'd46, 8'(number >> 8), 8'(number), 8'd0, 8'd0};
          frame.bytes = {frame.bytes, 8'(next_random()), 8'd17, 8'd0, 8'd0};
          for (int b = 0; b < 8; b++) frame.bytes.push_back(8'(next_random()));
          for (int b = 14; b < 34; b += 2) begin
            sum = {1'b0, sum[15:0]} + {1'b0, frame.bytes[b], frame.bytes[b + 1]};
            sum = {1'b0, sum[15:0]} + {16'd0, sum[16]};
          end
          frame.bytes[24] = ~sum[15:8];
          frame.bytes[25] = ~sum[7:0];
        end
        while (frame.bytes.size() < 60) frame.bytes.push_back(8'(next_random()));
        frames.push_back(frame);
        number++;
        at += 168;
      end
    end
    frames.sort(f) with (f.at);
  endtask

  // The TX FIFO drains one word every second cycle, except while its partner holds it with PAUSE.
  task automatic capture_tx();
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit paused = cycle >= 15000 && (cycle % 20000) >= 5000 + 1000 * p && (cycle % 20000) < 9000 + 1000 * p;
      pause_rx[p] = paused;
      if (tx_valid[p]) tx_fill[p]++;
      if (!paused && tx_fill[p] > 0 && cycle % 2 == 0) tx_fill[p]--;
      tx_space[p] = 11'(1024 - tx_fill[p]);
    end
    // The host stalls only ahead of a frame's header, because a packet-in record keeps the count of the stalls
    // inside a frame and not where they fell, and their place changes the other lanes' buffer reads.
    pi_ready = pi_open || next_random() % 4 != 0;
  endtask

  // REGISTER WRITES
  typedef struct {
    longint      at;
    logic [15:0] addr;
    logic [31:0] data;
  } write_t;

  write_t writes [$];

  task automatic plan_write(input longint at, input logic [15:0] addr, input logic [31:0] data);
    write_t write;
    write.at = at;
    write.addr = addr;
    write.data = data;
    writes.push_back(write);
  endtask

  // Two-table chains: a rule per input port in table 0 writes the output and a DSCP and goes to table 1, where a
  // table-miss rule decrements the IPv4 TTL and sets ECN. Port 3's frames go to the host. Port 1's profile also
  // sets IP_SRC, so one checksum update joins the address, TOS and TTL terms, and port 2's sets all ten set-field
  // types, so its records carry every valid bit. Rules 64 to 71 are the lowest priorities of the bank, and three
  // of the five rules sit there.
  localparam int RULE_INDEX [NUM_PORTS + 1] = '{0, 1, 64, 67, 71};
  int commits_planned = 0;

  task automatic plan_setup();
    longint at = 50;
    for (int p = 0; p <= NUM_PORTS; p++) begin
      action_set_t actions = '0;
      logic [PROFILE_W-1:0] profile;
      if (p < NUM_PORTS) begin
        actions.output_valid = 1'b1;
        actions.out_port = p == 3 ? 3'd4 : 3'((p + 1) % 4);
        actions.set_dscp = 1'b1;
        actions.ip_dscp = 6'(9 * p + 3);
        actions.set_ecn = p % 2 == 0;                           // replaced in table 1
        actions.ip_ecn = p % 2 == 0 ? 2'(p / 2 + 1) : 2'd0;
        if (p == 1) actions = with_field(actions, FIELD_IP_SRC, 48'h0A0B_0C0D);
        if (p == 2)
          for (int t = 0; t < NUM_FIELDS; t++) actions = with_field(actions, field_e'(t), 48'h0266_1D0F_3A41 + 48'(t));
      end else begin
        actions.set_ecn = 1'b1;
        actions.ip_ecn = 2'd3;
        actions.dec_nw_ttl = 1'b1;
      end
      profile = profile_word(actions);
      for (int w = 0; w < PROFILE_WORDS; w++) plan_write(at + w, profile_stage_address(w), profile[32 * w +: 32]);
      plan_write(at + 10, REG_COMMIT, {14'd0, 10'(p + 1), 2'd0, 2'd0, 1'b0, COMMIT_PROFILE});
      commits_planned++;
      at += 40;
    end
    for (int r = 0; r <= NUM_PORTS; r++) begin
      logic [143:0] value = '0, care = '0;
      logic [35:0]  instr;
      int           table_id = r < NUM_PORTS ? 0 : 1;
      if (r < NUM_PORTS) begin
        value[143:141] = 3'(r);
        care[143:141]  = 3'b111;
        instr = {1'b1, 2'd1, 1'b0, 1'b1, 9'(r + 1), 10'd0, 12'd0};
      end else instr = {1'b0, 2'd0, 1'b0, 1'b1, 9'(NUM_PORTS + 1), 10'd0, 12'd0};
      for (int w = 0; w < 5; w++) plan_write(at + w, REG_STAGE_KEY0 + 16'(4 * w), 32'(value >> (32 * w)));
      for (int w = 0; w < 5; w++)
        plan_write(at + 5 + w, REG_STAGE_MASK0 + 16'(4 * w), 32'(care >> (32 * w)) | (w == 4 ? table_id << 16 : 0));
      plan_write(at + 10, REG_STAGE_INSTR_LO, instr[31:0]);
      plan_write(at + 11, REG_STAGE_INSTR_HI, {28'd0, instr[35:32]});
      plan_write(at + 20, REG_COMMIT, {14'd0, 10'(RULE_INDEX[r]), 2'd0, 2'(table_id), 1'b0, COMMIT_RULE_WRITE});
      commits_planned++;
      at += 1200;
    end
    plan_write(30000, REG_QUEUE_BASE + 16'h40, 32'd6);
    plan_write(47000, REG_COUNT_SELECT, {15'd0, 1'b1, 6'd0, 10'(RULE_INDEX[NUM_PORTS])});
    plan_write(62000, REG_QUEUE_BASE + 16'h10, 32'd12);
  endtask

  // The capture must hold what it was made for: every commit accepted, rule hits in both tables, and packet
  // records with DSCP, ECN, TTL and address edits and TTL drops.
  task automatic check_capture();
    int commits = 0, both_rules = 0, dscp = 0, ecn = 0, address = 0, all_fields = 0, expired = 0;
    foreach (seen[i]) begin
      logic [255:0] r = seen[i];
      if (r[255:252] == TRACE_COMMIT) commits++;
      if (r[255:252] != TRACE_PACKET) continue;
      if (r[251:249] == VERDICT_TTL) expired++;
      if (r[251:249] != VERDICT_FORWARD) continue;
      if (r[27:24] == {PATH_RULE, PATH_RULE}) both_rules++;
      if (r[47]) dscp++;
      if (r[40]) ecn++;
      if (record_fields(r) == NUM_FIELDS'(1 << FIELD_IP_SRC)) address++;
      if (record_fields(r) == '1) all_fields++;
    end
    $display("capture: %0d commits, forwarded %0d with rule hits in both tables, %0d with DSCP, %0d with ECN,",
             commits, both_rules, dscp, ecn);
    $display("capture: %0d with IP_SRC alone, %0d with all ten set-fields, %0d TTL drops", address, all_fields,
             expired);
    if (commits != commits_planned) error($sformatf("%0d commit records for %0d commits", commits, commits_planned));
    if (both_rules == 0 || dscp == 0 || ecn == 0 || address == 0 || all_fields == 0 || expired == 0)
      error("the capture lacks rule hits, a DSCP, ECN, IP_SRC or ten-field edit, or a TTL drop");
  endtask

  // One request at a time, issued at its cycle or as soon after as the last one is answered.
  bit     reg_busy = 1'b0;

  task automatic drive_registers();
    if (reg_ack) reg_busy = 1'b0;
    reg_req = 1'b0;
    if (!reg_busy && writes.size() > 0 && writes[0].at <= cycle) begin
      write_t write = writes.pop_front();
      if (write.at != cycle && !capture) error($sformatf("register write of cycle %0d issued late", write.at));
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = write.addr;
      reg_wdata = write.data;
      reg_busy  = 1'b1;
    end
  endtask

  // REPLAY SCHEDULE
  longint starts [NUM_PORTS][$];
  longint pi_take_at [$];
  int     pi_stalls [$];
  longint link_at [$];
  logic [11:0] link_state [$];
  longint pi_stall_end = -1;
  bit     pi_open = 1'b0;

  // A packet record gives the cycle its frame's first word was taken: the stamp less the cycles from the decision
  // (word 3) and less the cycles from the first word to the decision (word 0, [22:0]).
  longint accepted [NUM_PORTS + 1][int];

  task automatic plan_replay(input logic [255:0] records [$]);
    foreach (records[i]) begin
      logic [255:0] r = records[i];
      longint stamp = longint'(r[239:192]);
      case (r[255:252])
        TRACE_CONFIG: plan_write(stamp, r[143:128], r[127:96]);
        TRACE_COMMIT: plan_write(stamp - longint'(r[127:96]), REG_COMMIT, r[159:128]);
        TRACE_PACKET: begin
          int lane = int'(r[245:243]);
          if (r[251:249] == VERDICT_FORWARD && r[248:246] < 3'd4) starts[r[248:246]].push_back(stamp);
          if (lane > NUM_PORTS) error($sformatf("packet record with in_port %0d", lane));
          else if (accepted[lane].exists(int'(r[159:144])))
            error($sformatf("port %0d packet sequence %0d twice", lane, r[159:144]));
          accepted[lane][int'(r[159:144])] = stamp - longint'(r[127:96]) - longint'(r[22:0]);
        end
        TRACE_PACKET_IN: begin
          pi_take_at.push_back(stamp);
          pi_stalls.push_back(int'(r[127:112]));
        end
        TRACE_LINK: begin
          link_at.push_back(stamp);
          link_state.push_back(r[139:128]);
        end
        default: error($sformatf("record kind %0d cannot be replayed", r[255:252]));
      endcase
    end
    writes.sort(w) with (w.at);
    for (int p = 0; p < NUM_PORTS; p++) starts[p].sort();
    if (accepted[NUM_PORTS].size() > 0) error("packet-out frames cannot be replayed");

    // The frames of a port are numbered in the order of the frame file, which is the order of the port's
    // packet sequence numbers.
    for (int p = 0; p < NUM_PORTS; p++) begin
      int number = 0;
      foreach (frames[f]) begin
        if (frames[f].port != p) continue;
        if (accepted[p].exists(number)) frames[f].at = accepted[p][number];
        else frames[f].at = -1;
        number++;
      end
      if (number != accepted[p].size())
        error($sformatf("port %0d: %0d frames, %0d packet records", p, number, accepted[p].size()));
    end
    for (int f = frames.size() - 1; f >= 0; f--)
      if (frames[f].at < 0) frames.delete(f);
  endtask

  // Egress starts: the FIFO shows room only in the cycle that lets the recorded start happen.
  task automatic replay_inputs();
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_space[p] = 11'd0;
      if (starts[p].size() > 0 && starts[p][0] - START_LEAD == cycle) begin
        tx_space[p] = 11'd1023;
        void'(starts[p].pop_front());
      end
    end

    // Packet-in: the header is taken at its stamp, and the stalls follow it at once.
    pi_ready = 1'b0;
    if (pi_take_at.size() > 0 && pi_take_at[0] == cycle) begin
      pi_ready = 1'b1;
      pi_stall_end = cycle + pi_stalls[0];
      void'(pi_take_at.pop_front());
      void'(pi_stalls.pop_front());
    end else if (pi_open && cycle > pi_stall_end) begin
      pi_ready = 1'b1;
    end

    if (link_at.size() > 0 && link_at[0] - LINK_LEAD == cycle) begin
      {pause_tx, pause_rx, link_up} = link_state.pop_front();
      void'(link_at.pop_front());
    end
  endtask

  always @(posedge clk)
    if (pi_valid && pi_ready) pi_open <= !pi_last;

  // FILES
  task automatic write_files(input string records_path, input string frames_path);
    int file = $fopen(records_path, "w");
    $fwrite(file, "# core-level capture, %0d records\n", seen.size());
    foreach (seen[i]) $fwrite(file, "%064x\n", seen[i]);
    $fclose(file);
    file = $fopen(frames_path, "w");
    foreach (frames[i]) begin
      $fwrite(file, "frame %0d %0d ", frames[i].at * 20, frames[i].port);
      foreach (frames[i].bytes[b]) $fwrite(file, "%02x", frames[i].bytes[b]);
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  task automatic read_records(input string path, output logic [255:0] records [$]);
    int    file = $fopen(path, "r");
    string line;
    if (file == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      logic [255:0] value;
      if (line.len() < 64 || line[0] == "#") continue;
      if ($sscanf(line, "%h", value) != 1) error($sformatf("cannot read record %s", line));
      records.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_frames(input string path);
    int    file = $fopen(path, "r");
    string line, text;
    longint at;
    int     port;
    if (file == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      frame_t frame;
      if ($sscanf(line, "frame %d %d %s", at, port, text) != 3) continue;
      frame.at = at;
      frame.port = port;
      for (int b = 0; b + 1 < text.len(); b += 2) frame.bytes.push_back(8'(text.substr(b, b + 1).atohex()));
      frames.push_back(frame);
    end
    $fclose(file);
  endtask

  // RUN
  initial begin
    string records_path, frames_path, mode;
    logic [255:0] expected [$];
    if (!$value$plusargs("mode=%s", mode)) mode = "capture";
    if (!$value$plusargs("records=%s", records_path)) records_path = "replay.trace";
    if (!$value$plusargs("frames=%s", frames_path)) frames_path = "replay.frames";
    capture = mode == "capture";

    // A replay runs 2,000 cycles past the last stamp unless told otherwise, so every record of a frame in flight
    // is out.
    if (capture) begin
      if (!$value$plusargs("cycles=%d", length)) length = 80000;
      make_frames(2000, length - 2000);
      plan_setup();
    end else begin
      read_records(records_path, expected);
      read_frames(frames_path);
      plan_replay(expected);
      if (!$value$plusargs("cycles=%d", length)) begin
        length = 0;
        foreach (expected[i])
          if (longint'(expected[i][239:192]) + 2000 > length) length = longint'(expected[i][239:192]) + 2000;
      end
    end
    foreach (frames[i]) lane_queue[frames[i].port].push_back(i);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    if (capture) link_up = '1;

    // A link record of the first cycles stands for inputs that were already set when the reset ended.
    if (!capture && link_at.size() > 0 && link_at[0] - LINK_LEAD <= 0) begin
      {pause_tx, pause_rx, link_up} = link_state.pop_front();
      void'(link_at.pop_front());
    end

    while (cycle < length) begin
      @(negedge clk);
      drive_lanes();
      drive_registers();
      if (capture) capture_tx();
      else replay_inputs();
    end

    for (int p = 0; p < NUM_PORTS; p++)
      if (lane_queue[p].size() > 0 || lane_busy[p]) error($sformatf("port %0d lane did not finish", p));
    if (writes.size() > 0) error($sformatf("%0d register writes left", writes.size()));

    if (capture) begin
      check_capture();
      write_files(records_path, frames_path);
      $display("captured %0d records and %0d frames in %0d cycles", seen.size(), frames.size(), length);
      if (errors == 0) $display("PASS replay capture");
      else $display("FAIL replay capture");
    end else begin
      int shown = 0, differ = 0;
      if (seen.size() != expected.size())
        error($sformatf("%0d records replayed, %0d captured", seen.size(), expected.size()));
      foreach (expected[i]) begin
        if (i >= seen.size()) break;
        if (seen[i] !== expected[i]) begin
          differ++;
          if (shown < 5)
            error($sformatf("record %0d differs\n  captured %064x\n  replayed %064x", i, expected[i], seen[i]));
          shown++;
        end
      end
      $display("replayed %0d of %0d records in %0d cycles, %0d differ", seen.size(), expected.size(), length,
               differ);
      if (errors == 0) $display("PASS replay records");
      else $display("FAIL replay records, %0d errors", errors);
    end
    $finish;
  end

endmodule

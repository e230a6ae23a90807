// Board-level testbench: RGMII PHY models, pin models and a case file checked against its expected results.
module tb_top;
  import ofp_pkg::*;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES = NUM_PORTS + 1;
  localparam int ACK_LIMIT = 20000;
  localparam real COMMIT_SLACK_NS = 4000.0;   // the reference model's commit window
  localparam real COUNT_SLACK_NS = 3640.0;    // its counter window less 18 cycles from the write to the hand-off
  localparam logic [3:0] STATUS_UP = 4'b1101;  // full duplex, 1000 Mb/s, link

  // RUN OPTIONS
  longint unsigned seed = 1;
  string case_path, expect_path;
  real reset_at_ns = -1.0;
  real drain_ns = 200000.0;
  bit  via_pins = 1'b1;                       // host traffic through the bridge chip model, else the backdoor
  bit  trace_wanted = 1'b1;
  real cut_at_ns = -1.0;                      // CLKOUT cuts of the usb_cut case
  int  host_drops_wanted = 0;                 // DROP(7) the slow host of a hostrate case must force

  tb_random rng;
  int unsigned errors = 0;
  int unsigned warnings = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.0f ns: %s", $realtime, text);
  endfunction

  // USB PINS
  wire                        usb_clkout, usb_rxf_n, usb_txe_n;
  tri   [7:0]                 usb_data;
  wire                        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  `include "tb_board.svh"

  // USB FIFO BRIDGE CHIP
  ofp_usb_chip_model usb (
    .clkout(usb_clkout), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  `include "tb_usb_host.svh"
  `include "tb_actions.svh"

  // REGISTER BUS AND HOST LANES, forced onto the core in the backdoor variant
  logic        host_req = 1'b0, host_write = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_po_valid = 1'b0, host_po_last = 1'b0, host_pi_ready = 1'b0;
  logic [31:0] host_po_data = '0;
  logic [1:0]  host_po_bytes = '0;

  initial begin
    if ($test$plusargs("backdoor")) via_pins = 1'b0;
    if (!via_pins) begin
      force dut.core.reg_req = host_req;
      force dut.core.reg_write = host_write;
      force dut.core.reg_addr = host_addr;
      force dut.core.reg_wdata = host_wdata;
      force dut.core.po_valid = host_po_valid;
      force dut.core.po_data = host_po_data;
      force dut.core.po_last = host_po_last;
      force dut.core.po_bytes = host_po_bytes;
      force dut.core.pi_ready = host_pi_ready;
    end
  end

  wire core_rst_n = dut.core.rst_n;

  // FRAMES AND RECORDS
  class tb_frame;
    real    time_ns;
    int     port;
    int     out_port;
    bit     bad;
    int     seq;
    int     line;
    bytes_t data;
  endclass

  class tb_record;
    string       kind;
    real         time_ns;
    int          line;
    int          number [3];
    logic [PROFILE_W-1:0] wide [3];
  endclass

  class tb_expect;
    int     in_port;
    int     seq;
    int     alt_port [2];       // -1 for no output
    bytes_t alt_data [2];
    int     alternatives;
    int     seen;
    int     seen_port;
    bit     may_vanish;
    real    offered_ns;
  endclass

  class tb_seen;
    int     port;
    real    time_ns;
    bytes_t data;
  endclass

  class tb_snapshot;
    string           kind;
    int              line;
    real             time_ns;
    int              table_id;
    int              index;
    longint unsigned packets;
    longint unsigned bytes;
    logic [31:0]     last_hit;
    real             late_ns;       // lateness allowance of its last-hit window
  endclass

  // Every list is one flat queue: Verilator 5.046 loses entries pushed into an array of
  // queues of such class handles from inside a task.
  tb_frame  phy_pending [$];
  tb_frame  po_queue [$];
  tb_frame  offered [$];
  tb_record register_records [$];
  tb_record link_records [$];
  tb_record rate_records [$];
  tb_expect expected [$];
  tb_seen   observed [$];
  string    counter_lines [$];
  string    snapshot_lines [$];
  tb_snapshot snapshots [$];
  string    refused_lines [$];

  real t0 = -1.0;
  longint core_cycles = 0, cycle_zero = 0;  // CYCLE at case time zero, for the last-hit windows
  // A frame held back by the board's PAUSE is sent late, so its last hit can
  // come later than the model's window by as much as the latest frame.
  real    most_late_ns = 0.0;

  always @(posedge clk_core)
    if (!core_rst_n) core_cycles <= 0;
    else core_cycles <= core_cycles + 1;

  function automatic real since_reset();
    return $realtime - t0;
  endfunction

  // TEXT PARSING
  function automatic void split(input string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else word = {word, string'(c)};
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic int nibble(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // A field wider than an action profile cannot be read without losing digits.
  function automatic logic [PROFILE_W-1:0] hex_value(input string text);
    logic [PROFILE_W-1:0] value = '0;
    if (text.len() > PROFILE_W / 4) begin
      error($sformatf("hex field of %0d digits, more than %0d", text.len(), PROFILE_W / 4));
      return '0;
    end
    for (int i = 0; i < text.len(); i++) begin
      int n = nibble(text[i]);
      if (n < 0) begin
        error($sformatf("bad hex digit in %s", text));
        return '0;
      end
      value = {value[PROFILE_W-5:0], 4'(n)};
    end
    return value;
  endfunction

  function automatic bytes_t hex_bytes(input string text);
    bytes_t data;
    if (text.len() % 2 != 0) error($sformatf("odd number of hex digits in %0d-digit field", text.len()));
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      int high = nibble(text[i]);
      int low = nibble(text[i + 1]);
      if (high < 0 || low < 0) begin
        error("bad hex byte");
        return data;
      end
      data.push_back(8'(high * 16 + low));
    end
    return data;
  endfunction

  function automatic int decimal(input string text);
    int value = 0;
    if (text.len() == 0) error("empty number");
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        error($sformatf("bad number %s", text));
        return 0;
      end
      value = value * 10 + (text[i] - "0");
    end
    return value;
  endfunction

  // CASE FILE
  task automatic read_case();
    int file, line_number = 0;
    string line;
    string words [$];
    int seq [QUEUES];
    for (int q = 0; q < QUEUES; q++) seq[q] = 0;
    file = $fopen(case_path, "r");
    if (file == 0) begin
      error($sformatf("cannot open case %s", case_path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (words[0] inside {"frame", "bad", "packetout"}) begin
        tb_frame frame = new;
        if (words.size() != 4) begin
          error($sformatf("case line %0d: %s takes three fields", line_number, words[0]));
          continue;
        end
        frame.time_ns = real'(decimal(words[1]));
        frame.line = line_number;
        frame.bad = words[0] == "bad";
        frame.data = hex_bytes(words[3]);
        if (words[0] == "packetout") begin
          frame.port = PORT_HOST;
          frame.out_port = decimal(words[2]);
          frame.seq = seq[PORT_HOST]++;
          po_queue.push_back(frame);
        end else begin
          frame.port = decimal(words[2]);
          if (frame.port >= NUM_PORTS) begin
            error($sformatf("case line %0d: no port %0d", line_number, frame.port));
            continue;
          end
          frame.seq = seq[frame.port]++;
          phy_pending.push_back(frame);
        end
        offered.push_back(frame);
      end else begin
        tb_record record = new;
        int fields;
        record.kind = words[0];
        record.line = line_number;
        case (words[0])
          "profile": fields = 3;
          "exact":   fields = 4;
          "delete":  fields = 2;
          "rule":    fields = 5;
          "unrule":  fields = 1;
          "action":  fields = 2;
          "quota":   fields = 2;
          "link":    fields = 2;
          "hostrate": fields = 1;
          "flowread", "flowclear": fields = 2;
          "ruleread", "ruleclear": fields = 1;
          default:   fields = -1;
        endcase
        if (fields < 0 || words.size() != fields + 2) begin
          error($sformatf("case line %0d: cannot read record %s", line_number, words[0]));
          continue;
        end
        record.time_ns = real'(decimal(words[1]));
        case (words[0])
          "profile": begin
            record.number[0] = decimal(words[2]);
            record.number[1] = decimal(words[3]);
            record.wide[0] = hex_value(words[4]);
          end
          "exact": begin
            record.number[0] = decimal(words[2]);
            record.number[1] = decimal(words[3]);
            record.wide[0] = hex_value(words[4]);
            record.wide[1] = hex_value(words[5]);
          end
          "rule": begin
            record.number[0] = decimal(words[2]);
            record.number[1] = decimal(words[3]);
            record.wide[0] = hex_value(words[4]);
            record.wide[1] = hex_value(words[5]);
            record.wide[2] = hex_value(words[6]);
          end
          "action": begin
            record.number[0] = decimal(words[2]);
            record.wide[0] = hex_value(words[3]);
          end
          default: begin
            record.number[0] = decimal(words[2]);
            if (fields > 1) record.number[1] = decimal(words[3]);
          end
        endcase
        if (words[0] == "link") link_records.push_back(record);
        else if (words[0] == "hostrate") rate_records.push_back(record);
        else register_records.push_back(record);
      end
    end
    $fclose(file);
  endtask

  // EXPECTED RESULTS
  function automatic void packet_in_bytes(input int reason, input int in_port, input int table_id,
                                          input bytes_t data, ref bytes_t result);
    logic [31:0] header = '0;
    header[1:0] = 2'(reason);
    header[6:4] = 3'(in_port);
    header[9:8] = 2'(table_id);
    header[26:16] = 11'(data.size());
    result = data;
    for (int b = 0; b < 4; b++) result.push_front(header[8*b +: 8]);
  endfunction

  task automatic read_expect();
    int file, line_number = 0;
    string line;
    string words [$];
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      error($sformatf("cannot open expected results %s", expect_path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 2 && line.substr(0, 1) == "# " && line.len() > 7 && line.substr(2, 5) == "line") begin
        refused_lines.push_back(line);
        continue;
      end
      split(line, words);
      if (words.size() == 0) continue;
      case (words[0])
        "egress": begin
          tb_expect e = new;
          if (words.size() != 5) begin
            error($sformatf("expect line %0d: egress takes four fields", line_number));
            continue;
          end
          e.alt_port[0] = decimal(words[1]);
          e.in_port = decimal(words[2]);
          e.seq = decimal(words[3]);
          e.alt_data[0] = hex_bytes(words[4]);
          e.alternatives = 1;
          expected.push_back(e);
        end
        "packetin": begin
          tb_expect e = new;
          bytes_t data;
          if (words.size() != 6) begin
            error($sformatf("expect line %0d: packetin takes five fields", line_number));
            continue;
          end
          e.alt_port[0] = PORT_HOST;
          e.in_port = decimal(words[2]);
          e.seq = decimal(words[4]);
          data = hex_bytes(words[5]);
          packet_in_bytes(decimal(words[1]), e.in_port, decimal(words[3]), data, e.alt_data[0]);
          e.alternatives = 1;
          expected.push_back(e);
        end
        "either": begin
          // either PORT|- INPORT SEQ [BYTES] | PORT BYTES|-
          tb_expect e = new;
          int bar = -1;
          for (int w = 0; w < words.size(); w++) if (words[w] == "|") bar = w;
          if (bar < 4 || bar > 5 || !(words.size() - bar - 1 inside {1, 2})) begin
            error($sformatf("expect line %0d: cannot read either record", line_number));
            continue;
          end
          e.in_port = decimal(words[2]);
          e.seq = decimal(words[3]);
          e.alternatives = 2;
          if (words[1] == "-") e.alt_port[0] = -1;
          else begin
            e.alt_port[0] = decimal(words[1]);
            if (bar == 5) e.alt_data[0] = hex_bytes(words[4]);
          end
          if (words[bar + 1] == "-") e.alt_port[1] = -1;
          else begin
            e.alt_port[1] = decimal(words[bar + 1]);
            if (words.size() == bar + 3) e.alt_data[1] = hex_bytes(words[bar + 2]);
          end
          expected.push_back(e);
        end
        "flow", "rulecount", "tablecount", "dropcount", "lasthit", "rulelast": counter_lines.push_back(line);
        "flowread", "flowclear", "ruleread", "ruleclear": snapshot_lines.push_back(line);
        default: error($sformatf("expect line %0d: unknown record %s", line_number, words[0]));
      endcase
    end
    $fclose(file);
  endtask

  // PHY RECEIVE SIDE: the PHY sends toward the FPGA
  bit  link_state [NUM_PORTS];
  bit  clock_stopped [NUM_PORTS];
  real pause_until [NUM_PORTS];
  int unsigned frames_sent [NUM_PORTS];
  int unsigned frames_lost [NUM_PORTS];
  int unsigned sent_good [NUM_PORTS], sent_bad_fcs [NUM_PORTS], sent_runts [NUM_PORTS], sent_oversize [NUM_PORTS];
  int unsigned frames_seen [NUM_PORTS];
  bit  phy_quiet = 1'b1;                   // no frames before the case starts

  for (genvar p = 0; p < NUM_PORTS; p++) begin : phy
    bytes_t wire_bytes;
    int     gap = 12;

    initial begin
      real next, half;
      byte unsigned value;
      bit active;
      int next_frame;
      #2;
      half = scaled(4.0, rx_ppm[p]);
      next = 2.0 + 0.37 * real'(p + 1);
      forever begin
        // start a frame when its time has come and the wire is free
        // a PHY without link loses what it would have sent
        next_frame = -1;
        foreach (phy_pending[i])
          if (phy_pending[i].port == p) begin
            next_frame = i;
            break;
          end
        if (!phy_quiet && !link_state[p] && next_frame >= 0 && since_reset() >= phy_pending[next_frame].time_ns) begin
          phy_pending.delete(next_frame);
          frames_lost[p]++;
          next_frame = -1;
        end
        if (wire_bytes.size() == 0 && gap == 0 && !phy_quiet && next_frame >= 0 &&
            since_reset() >= phy_pending[next_frame].time_ns && $realtime >= pause_until[p] && link_state[p]) begin
          tb_frame frame;
          logic [31:0] fcs;
          frame = phy_pending[next_frame];
          phy_pending.delete(next_frame);
          fcs = crc32(frame.data, frame.data.size());
          if (frame.bad) fcs ^= 32'h0000_0100 << (rng.below(24));
          for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
          wire_bytes.push_back(8'hD5);
          foreach (frame.data[i]) wire_bytes.push_back(frame.data[i]);
          for (int b = 0; b < 4; b++) wire_bytes.push_back(fcs[8*b +: 8]);
          frames_sent[p]++;
          if (frame.data.size() + 4 < 64) sent_runts[p]++;
          else if (frame.data.size() + 4 > 1538) sent_oversize[p]++;
          else if (frame.bad) sent_bad_fcs[p]++;
          else sent_good[p]++;
          if (since_reset() - frame.time_ns > most_late_ns) most_late_ns = since_reset() - frame.time_ns;
          if (since_reset() > frame.time_ns + 2000.0) begin
            warnings++;
            $display("WARNING port %0d: case line %0d sent %0.0f ns late", p, frame.line,
                     since_reset() - frame.time_ns);
          end
        end
        // a link loss cuts the frame on the wire
        if (!link_state[p] && wire_bytes.size() > 0) begin
          wire_bytes.delete();
          gap = 12;
        end
        active = wire_bytes.size() > 0;
        if (active) begin
          value = wire_bytes.pop_front();
          if (wire_bytes.size() == 0) gap = 12;
        end else if (gap > 0) gap--;

        // data changes on the PHY's own clock, RXC follows 2 ns later
        #(next - $realtime);
        phy_rx_ctl[p] = active;
        phy_rxd[p] = active ? value[3:0] : (link_state[p] ? STATUS_UP : 4'b0000);
        #(next + 2.0 - $realtime);
        phy_rxc[p] = !clock_stopped[p];
        next += half;
        #(next - $realtime);
        phy_rx_ctl[p] = active;
        phy_rxd[p] = active ? value[7:4] : (link_state[p] ? STATUS_UP : 4'b0000);
        #(next + 2.0 - $realtime);
        phy_rxc[p] = 1'b0;
        next += half;
      end
    end

    // PHY TRANSMIT SIDE: the FPGA sends, the PHY model checks
    logic   en_rise;
    logic [3:0] low_nibble;
    bytes_t rx_bytes;
    bit     in_frame = 1'b0;

    always @(posedge phy_txc[p]) begin
      en_rise = phy_tx_ctl[p];
      low_nibble = phy_txd[p];
    end

    always @(negedge phy_txc[p]) begin
      if (en_rise !== phy_tx_ctl[p] && t0 >= 0.0) error($sformatf("port %0d: TX_ER or unknown TX_CTL", p));
      if (en_rise === 1'b1) begin
        rx_bytes.push_back({phy_txd[p], low_nibble});
        in_frame = 1'b1;
      end else if (in_frame) begin
        in_frame = 1'b0;
        transmit_done(p, rx_bytes);
        rx_bytes.delete();
      end
    end
  end

  int unsigned pause_frames_seen [NUM_PORTS];

  task automatic transmit_done(input int port, input bytes_t line_bytes);
    bytes_t data;
    tb_seen seen;
    if (!frame_on_wire(port, line_bytes, data)) return;

    // PAUSE from the board: the partner model honours it
    if (data.size() >= 18 && {data[0], data[1], data[2], data[3], data[4], data[5]} == 48'h0180_C200_0001 &&
        {data[12], data[13]} == 16'h8808 && {data[14], data[15]} == 16'h0001) begin
      pause_frames_seen[port]++;
      pause_until[port] = $realtime + 512.0 * real'({data[16], data[17]});
      $display("port %0d: PAUSE from the board at %0.0f ns, quanta %0d", port, since_reset(), {data[16], data[17]});
      return;
    end

    seen = new;
    seen.port = port;
    seen.time_ns = since_reset();
    seen.data = data;
    observed.push_back(seen);
    frames_seen[port]++;
  endtask

  // PACKET-IN LANE, with random stalls
  // The core-side lanes are driven and sampled at the falling edge of clk_core, away from
  // the rising edge that the forced clock reaches in a later delta.
  bytes_t pi_bytes_now;

  always @(negedge clk_core) begin
    host_pi_ready = t0 >= 0.0 && !rng.chance(25);
    #1;
    if (via_pins) ;
    else if (!core_rst_n) pi_bytes_now.delete();
    else if (dut.core.pi_valid && host_pi_ready) begin
      for (int b = 0; b < 4; b++) begin
        if (!dut.core.pi_last || dut.core.pi_bytes == 2'd0 || b < int'(dut.core.pi_bytes))
          pi_bytes_now.push_back(dut.core.pi_data[31 - 8*b -: 8]);
      end
      if (dut.core.pi_last) begin
        tb_seen seen;
        seen = new;
        seen.port = PORT_HOST;
        seen.time_ns = since_reset();
        seen.data = pi_bytes_now;
        observed.push_back(seen);
        pi_bytes_now.delete();
      end
    end
  end

  // PACKET-IN MESSAGES
  int unsigned packet_in_messages = 0;

  initial begin
    wait (t0 >= 0.0);
    while (via_pins) begin
      bytes_t payload;
      real at;
      tb_seen seen;
      usb.receive_packet_in(payload, at);
      seen = new;
      seen.port = PORT_HOST;
      seen.time_ns = at - t0;
      seen.data = payload;
      observed.push_back(seen);
      packet_in_messages++;
    end
  end

  // PACKET-OUT LANE
  task automatic send_packet_out(input tb_frame frame);
    bytes_t words;
    int count, w;
    if (via_pins) begin
      packet_out_payload(frame.out_port, frame.data, words);
      usb.send_message(MSG_PACKET_OUT, words);
      return;
    end
    words.push_back(8'd0);
    words.push_back(8'd0);
    words.push_back(8'd0);
    words.push_back(8'(frame.out_port));
    foreach (frame.data[i]) words.push_back(frame.data[i]);
    count = (words.size() + 3) / 4;
    w = 0;
    while (w < count) begin
      logic [31:0] value;
      @(negedge clk_core);
      if (rng.chance(10)) begin
        host_po_valid = 1'b0;
        continue;
      end
      value = '0;
      for (int b = 0; b < 4; b++) if (4*w + b < words.size()) value[31 - 8*b -: 8] = words[4*w + b];
      host_po_valid = 1'b1;
      host_po_data = value;
      host_po_last = w == count - 1;
      host_po_bytes = 2'(words.size() % 4);
      #1;
      if (!core_rst_n) w = 0;
      else if (dut.core.po_ready) w++;
    end
    @(negedge clk_core);
    host_po_valid = 1'b0;
  endtask

  initial begin
    wait (t0 >= 0.0);
    while (po_queue.size() > 0) begin
      tb_frame frame;
      frame = po_queue.pop_front();
      while (since_reset() < frame.time_ns) @(negedge clk_core);
      send_packet_out(frame);
    end
  end

  // REGISTER ACCESS
  bit bus_busy = 1'b0;
  int unsigned accesses = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit failed);
    int waited = 0;
    if (write && addr != REG_COMMIT && addr[15:11] != 5'b00001) core_writes++;
    if (via_pins) begin
      byte unsigned kind, status;
      logic [15:0] dropped;
      usb_access(write, addr, data, kind, status, dropped, rdata);
      failed = kind != MSG_RESPONSE || status != 8'd0;
      if (kind != MSG_RESPONSE)
        error($sformatf("%s %h over USB: %s", write ? "write" : "read", addr, kind == 0 ? "no answer" : "abort"));
      accesses++;
      return;
    end
    while (bus_busy) @(negedge clk_core);
    bus_busy = 1'b1;
    do @(negedge clk_core); while (!core_rst_n);
    host_req = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = data;
    failed = 1'b0;
    rdata = '0;
    forever begin
      @(negedge clk_core);
      host_req = 1'b0;
      if (dut.core.reg_ack) begin
        rdata = dut.core.reg_rdata;
        failed = dut.core.reg_error;
        break;
      end
      waited++;
      if (!core_rst_n || waited > ACK_LIMIT) begin
        error($sformatf("no reg_ack for %s %h", write ? "write" : "read", addr));
        failed = 1'b1;
        break;
      end
    end
    accesses++;
    bus_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit failed;
    if (via_pins) begin
      usb_post_write(addr, data);
      if (addr[15:11] != 5'b00001) core_writes++;
      accesses++;
      return;
    end
    reg_access(1'b1, addr, data, unused, failed);
    if (failed) error($sformatf("register write %h refused", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit failed;
    reg_access(1'b0, addr, 32'd0, data, failed);
    if (failed) error($sformatf("register read %h refused", addr));
  endtask

  task automatic stage(input logic [15:0] base, input logic [KEY_W-1:0] value, input logic [31:0] fifth_extra);
    for (int w = 0; w < 4; w++) reg_write(base + 16'(4*w), value[32*w +: 32]);
    reg_write(base + 16'd16, {16'd0, value[143:128]} | fifth_extra);
  endtask

  // TABLE WRITES
  real most_commit_late_ns = 0.0;

  function automatic string commit_error_name(input logic [3:0] code);
    case (code)
      COMMIT_ERR_BUSY:  return "busy";
      COMMIT_ERR_GOTO:  return "goto";
      COMMIT_ERR_INDEX: return "index";
      COMMIT_ERR_OP:    return "op";
      default:          return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic string refusal_reason(input string line);
    int last = line.len() - 1;
    int first;
    while (last >= 0 && (line[last] == " " || line[last] == "\n" || line[last] == "\r")) last--;
    first = last;
    while (first > 0 && line[first - 1] != " ") first--;
    return last < 0 ? "" : line.substr(first, last);
  endfunction

  task automatic commit(input tb_record record, input commit_op_e op, input int table_id, input int index,
                        input bit timed);
    logic [31:0] status;
    bit refused;
    bit listed = 1'b0;
    string prefix, reason = "";
    while (timed && since_reset() < record.time_ns) @(negedge clk_core);
    if (timed && since_reset() > record.time_ns + COMMIT_SLACK_NS)
      error($sformatf("case line %0d: commit %0.0f ns late", record.line, since_reset() - record.time_ns));
    if (timed && since_reset() - record.time_ns > most_commit_late_ns)
      most_commit_late_ns = since_reset() - record.time_ns;
    reg_access(1'b1, REG_COMMIT, {14'd0, 10'(index), 2'd0, 2'(table_id), 1'b0, op}, status, refused);
    reg_read(REG_COMMIT_STATUS, status);
    if (status[7:4] == 4'd0) commits_accepted++;
    if (refused != (status[7:4] != 4'd0))
      error($sformatf("case line %0d: COMMIT answered error %b but COMMIT_STATUS holds %0d", record.line,
                      refused, status[7:4]));

    // The model lists each refused record as "# line N KIND refused: REASON".
    prefix = $sformatf("# line %0d ", record.line);
    foreach (refused_lines[i])
      if (refused_lines[i].len() > prefix.len() && refused_lines[i].substr(0, prefix.len() - 1) == prefix) begin
        listed = 1'b1;
        reason = refusal_reason(refused_lines[i]);
      end
    if (status[7:4] == 4'd0) begin
      if (listed) error($sformatf("case line %0d: %s accepted, the model refuses it (%s)", record.line, record.kind,
                                  reason));
    end else if (!listed)
      error($sformatf("case line %0d: %s refused with error %0d", record.line, record.kind, status[7:4]));
    else if (reason != commit_error_name(status[7:4]))
      error($sformatf("case line %0d: %s refused with error %0d (%s), the model gives %s", record.line,
                      record.kind, status[7:4], commit_error_name(status[7:4]), reason));
    else $display("case line %0d: %s refused with error %0d, as expected", record.line, record.kind,
                  status[7:4]);
  endtask

  task automatic apply_record(input tb_record record, input bit timed);
    case (record.kind)
      "profile": begin
        logic [15:0] base = REG_TABLE_BASE + 16'(32 * record.number[0]);
        while (timed && since_reset() < record.time_ns) @(negedge clk_core);
        reg_write(base + REG_TABLE_PROFILE, 32'(record.number[1]));
        for (int w = 0; w < 4; w++) reg_write(base + REG_TABLE_MASK0 + 16'(4*w), record.wide[0][32*w +: 32]);
        reg_write(base + REG_TABLE_MASK0 + 16'd16, {16'd0, record.wide[0][143:128]});
      end
      "exact": begin
        stage(REG_STAGE_KEY0, record.wide[0][KEY_W-1:0], 32'd0);
        reg_write(REG_STAGE_INSTR_LO, record.wide[1][31:0]);
        reg_write(REG_STAGE_INSTR_HI, {28'd0, record.wide[1][35:32]});
        commit(record, COMMIT_EXACT_WRITE, record.number[0], record.number[1], timed);
      end
      "delete": commit(record, COMMIT_EXACT_DELETE, record.number[0], record.number[1], timed);
      "rule": begin
        stage(REG_STAGE_KEY0, record.wide[0][KEY_W-1:0], 32'd0);
        stage(REG_STAGE_MASK0, record.wide[1][KEY_W-1:0], {14'd0, 2'(record.number[1]), 16'd0});
        reg_write(REG_STAGE_INSTR_LO, record.wide[2][31:0]);
        reg_write(REG_STAGE_INSTR_HI, {28'd0, record.wide[2][35:32]});
        commit(record, COMMIT_RULE_WRITE, record.number[1], record.number[0], timed);
      end
      "unrule": commit(record, COMMIT_RULE_DELETE, 0, record.number[0], timed);
      "action": begin
        for (int w = 0; w < PROFILE_WORDS; w++) reg_write(profile_stage_address(w), record.wide[0][32*w +: 32]);
        commit(record, COMMIT_PROFILE, 0, record.number[0], timed);
      end
      "quota": begin
        while (timed && since_reset() < record.time_ns) @(negedge clk_core);
        reg_write(REG_QUEUE_BASE + 16'(16 * record.number[0]), 32'(record.number[1]));
      end
      // A counter record is not repeated when the tables are restored after a reset.
      "flowread", "flowclear", "ruleread", "ruleclear": if (timed) counter_record(record);
      default: error($sformatf("case line %0d: record %s not handled", record.line, record.kind));
    endcase
  endtask

  // COUNTER RECORDS
  // The snapshot is taken at the record's time and compared with the model's
  // record of the same name once the traffic has drained.
  task automatic counter_record(input tb_record record);
    tb_snapshot snapshot = new;
    real answered_ns;
    bit is_rule = record.kind inside {"ruleread", "ruleclear"};
    bit clear = record.kind inside {"flowclear", "ruleclear"};
    string prefix = $sformatf("# line %0d ", record.line);
    bit listed = 1'b0;

    while (since_reset() < record.time_ns) @(negedge clk_core);

    // A counter record that the model lists as refused must get reg_error, and it takes no snapshot.
    foreach (refused_lines[i])
      if (refused_lines[i].len() > prefix.len() && refused_lines[i].substr(0, prefix.len() - 1) == prefix)
        listed = 1'b1;
    if (listed) begin
      logic [31:0] status;
      bit refused;
      reg_access(1'b1, REG_COUNT_SELECT, {11'd0, clear, 3'd0, is_rule, 2'd0, 2'(is_rule ? 0 : record.number[0]),
                                          2'd0, 10'(record.number[is_rule ? 0 : 1])}, status, refused);
      if (!refused) error($sformatf("case line %0d: %s accepted, the model refuses it", record.line, record.kind));
      else $display("case line %0d: %s refused with reg_error, as expected", record.line, record.kind);
      return;
    end
    snapshot.kind = record.kind;
    snapshot.line = record.line;
    snapshot.time_ns = record.time_ns;
    snapshot.table_id = is_rule ? 0 : record.number[0];
    snapshot.index = is_rule ? record.number[0] : record.number[1];
    read_snapshot(snapshot.table_id, snapshot.index, is_rule, clear,
                  snapshot.packets, snapshot.bytes, snapshot.last_hit, answered_ns);
    snapshot.late_ns = most_late_ns;
    $display("case line %0d: %s read %0d packets %0d bytes last hit %0d, COUNT_SELECT answered after %0.0f ns",
             record.line, record.kind, snapshot.packets, snapshot.bytes, snapshot.last_hit,
             answered_ns - record.time_ns);
    if (answered_ns > record.time_ns + COUNT_SLACK_NS)
      error($sformatf("case line %0d: COUNT_SELECT answered %0.0f ns after its time", record.line,
                      answered_ns - record.time_ns));
    snapshots.push_back(snapshot);
  endtask

  // CORE RESET IN MID-TRAFFIC
  real reset_started = -1.0, restore_done = -1.0;
  int  core_resets = 0;                      // after the first one ended
  bit  core_started = 1'b0;

  always @(posedge core_rst_n) core_started = 1'b1;
  always @(negedge core_rst_n) if (core_started) core_resets++;
  tb_record applied [$];

  task automatic core_reset();
    logic [31:0] value;
    bit failed;
    $display("core soft reset at %0.0f ns", since_reset());
    reset_started = since_reset();

    // Through the pins the ID read follows the CONTROL write at once, so the
    // bridge holds it through the reset and issues it right after.
    if (via_pins) begin
      int resets_before = core_resets;
      reg_write(REG_CONTROL, 32'd1);
      reg_read(REG_ID, value);
      if (value != ID_VALUE) error($sformatf("ID read across the soft reset gave %h", value));
      else $display("ID read across the soft reset: %h", value);
      if (core_resets == resets_before) error("no core reset followed the CONTROL write");
      foreach (applied[i]) apply_record(applied[i], 1'b0);
      restore_done = since_reset();
      $display("tables restored at %0.0f ns", restore_done);
      return;
    end

    reg_write(REG_CONTROL, 32'd1);
    while (core_rst_n) @(negedge clk_core);
    while (!core_rst_n) @(negedge clk_core);

    // an access in the first cycle after the reset
    bus_busy = 1'b1;
    host_req = 1'b1;
    host_write = 1'b0;
    host_addr = REG_ID;
    failed = 1'b1;
    for (int waited = 0; waited < ACK_LIMIT; waited++) begin
      @(negedge clk_core);
      host_req = 1'b0;
      if (dut.core.reg_ack) begin
        failed = dut.core.reg_error || dut.core.reg_rdata != ID_VALUE;
        value = dut.core.reg_rdata;
        break;
      end
    end
    bus_busy = 1'b0;
    if (failed) error($sformatf("ID read in the first cycle after reset gave %h", value));
    else $display("ID read in the first cycle after reset: %h", value);

    foreach (applied[i]) apply_record(applied[i], 1'b0);
    restore_done = since_reset();
    $display("tables restored at %0.0f ns", restore_done);
  endtask

  bit records_done = 1'b0;

  initial begin
    wait (t0 >= 0.0);
    while (register_records.size() > 0) begin
      tb_record record;
      record = register_records.pop_front();
      if (reset_at_ns >= 0.0 && reset_started < 0.0 && record.time_ns > reset_at_ns) begin
        while (since_reset() < reset_at_ns) @(negedge clk_core);
        core_reset();
      end
      apply_record(record, 1'b1);
      applied.push_back(record);
    end
    if (reset_at_ns >= 0.0 && reset_started < 0.0) begin
      while (since_reset() < reset_at_ns) @(negedge clk_core);
      core_reset();
    end
    records_done = 1'b1;
  end

  // USB CUTS
  // CLKOUT stops three times from +usb_cut on: in the middle of a packet-out,
  // in the middle of a read request, and in the middle of the answers to a
  // run of reads. A read is put into the chip in the first USB clock after
  // the USB side leaves its reset, and must be answered. Register records and
  // packet-in traffic must be over by then, because the requests here bypass
  // the in-order answer process.
  localparam real CUT_STOP_NS = 3000.0;
  localparam real CUT_ANSWER_NS = 50000.0;
  localparam byte unsigned FIRST_TAG = 8'hF0;

  bytes_t cut_frame;
  bit     first_access_armed = 1'b0;
  real    first_access_ns = -1.0;
  bit     cuts_done = 1'b0;
  int     cut_frames_seen = 0;

  // The netlist has no host.usb scope, so its build never sends the first
  // access and the cases that expect it fail there.
`ifndef NETLIST
  always @(negedge dut.host.usb.busy_reset)
    if (first_access_armed) begin
      first_access_armed = 1'b0;
      first_access_ns = $realtime;
      usb_raw_read(FIRST_TAG, REG_ID);
    end
`endif

  task automatic stop_and_restart(input bit flush);
    usb.stop_clock(flush);
    #(CUT_STOP_NS);
    first_access_armed = 1'b1;
    usb.start_clock();
  endtask

  // The read sent in the first USB clock after the reset must come back as a
  // response with the ID.
  task automatic expect_first_access(input string what);
    byte unsigned kind;
    byte unsigned answer [$];
    usb_raw_answer(CUT_ANSWER_NS, kind, answer);
    if (first_access_ns < 0.0) error($sformatf("%s: the USB side never left its reset", what));
    else if (kind != MSG_RESPONSE || answer.size() != 8 || answer[0] != FIRST_TAG || answer[1] != 8'd0 ||
             {answer[4], answer[5], answer[6], answer[7]} != ID_VALUE)
      error($sformatf("%s: the read in the first USB clock after the reset got answer %h, %0d bytes", what, kind,
                      answer.size()));
    else $display("%s: read in the first USB clock after the reset answered", what);
    first_access_ns = -1.0;
  endtask

  task automatic read_host_drops(output logic [31:0] value);
    usb_idle();
    reg_read(REG_HOST_DROPS, value);
  endtask

  task automatic usb_cuts();
    logic [31:0] drops_before, drops_after;
    bytes_t payload;
    byte unsigned kind;
    byte unsigned answer [$];
    longint start;
    int answered, aborted, next_tag;

    usb.old_state_edges = 4;
    while (since_reset() < cut_at_ns) @(negedge clk_core);

    // packet-out cut after 500 of its bytes, the rest lost in the chip
    read_host_drops(drops_before);
    cut_frame = '{};
    for (int i = 0; i < 1000; i++) cut_frame.push_back(8'(i < 12 ? 8'h02 + i : 8'(i * 7 + 3)));
    packet_out_payload(1, cut_frame, payload);
    start = usb.bytes_to_board;
    usb.send_message(MSG_PACKET_OUT, payload);
    wait (usb.bytes_to_board >= start + 500);
    $display("usb cut 1 at %0.0f ns: packet-out after %0d of %0d bytes", since_reset(), usb.bytes_to_board - start,
             payload.size() + 8);
    stop_and_restart(1'b1);
    expect_first_access("usb cut 1");
    read_host_drops(drops_after);
    if (drops_after != drops_before + 1)
      error($sformatf("usb cut 1: HOST_DROPS went from %0d to %0d for one cut packet-out", drops_before, drops_after));

    // read request cut after 5 of its 11 bytes
    read_host_drops(drops_before);
    start = usb.bytes_to_board;
    usb_raw_read(8'hE0, REG_ID);
    wait (usb.bytes_to_board >= start + 5);
    $display("usb cut 2 at %0.0f ns: read request after %0d of 11 bytes", since_reset(), usb.bytes_to_board - start);
    stop_and_restart(1'b1);
    expect_first_access("usb cut 2");
    read_host_drops(drops_after);
    if (drops_after != drops_before + 1)
      error($sformatf("usb cut 2: HOST_DROPS went from %0d to %0d for one cut read", drops_before, drops_after));

    // 24 reads in a row, CLKOUT stopped in the middle of the sixth answer
    read_host_drops(drops_before);
    start = usb.bytes_from_board;
    for (int i = 0; i < 24; i++) usb_raw_read(8'(i), REG_ID);
    wait (usb.bytes_from_board >= start + 5 * 16 + 7);
    $display("usb cut 3 at %0.0f ns: answers cut after %0d bytes", since_reset(), usb.bytes_from_board - start);
    stop_and_restart(1'b0);
    answered = 0;
    aborted = 0;
    next_tag = 0;
    forever begin
      usb_raw_answer(CUT_ANSWER_NS, kind, answer);
      if (kind == 0) begin
        error("usb cut 3: the read in the first USB clock after the reset got no answer");
        break;
      end
      if (answer.size() != 8) begin
        error($sformatf("usb cut 3: answer %h of %0d bytes", kind, answer.size()));
        continue;
      end
      if (answer[0] == FIRST_TAG) begin
        if (kind != MSG_RESPONSE || {answer[4], answer[5], answer[6], answer[7]} != ID_VALUE)
          error("usb cut 3: the read in the first USB clock after the reset got a wrong answer");
        else $display("usb cut 3: read in the first USB clock after the reset answered");
        break;
      end
      if (int'(answer[0]) < next_tag || answer[0] >= 24)
        error($sformatf("usb cut 3: answer with tag %0d after tag %0d", answer[0], next_tag - 1));
      next_tag = int'(answer[0]) + 1;
      if (kind == MSG_ABORT && answer[1][1]) aborted++;
      else if (kind == MSG_RESPONSE && answer[1] == 8'd0 && {answer[4], answer[5], answer[6], answer[7]} == ID_VALUE)
        answered++;
      else error($sformatf("usb cut 3: tag %0d answered %h with status %h", answer[0], kind, answer[1]));
    end
    first_access_ns = -1.0;
    read_host_drops(drops_after);
    $display("usb cut 3: %0d of 24 reads answered, %0d aborted, %0d lost, HOST_DROPS +%0d", answered, aborted,
             24 - answered - aborted, drops_after - drops_before);

    $display("usb cuts: %0d bytes of cut messages sent on the first %0d edges after CLKOUT returned",
             usb.discarded_since_restart, usb.old_state_edges);
    if (usb.late_discards != 0 || usb.late_spanning != 0)
      error($sformatf("usb cuts: %0d bytes outside any message and %0d messages begun before a stop were sent after the old-state edges",
                      usb.late_discards, usb.late_spanning));
    cuts_done = 1'b1;
  endtask

  initial begin
    wait (t0 >= 0.0);
    if (cut_at_ns >= 0.0 && via_pins) usb_cuts();
    cuts_done = 1'b1;
  end

  // HOST RATE CHANGES
  initial begin
    wait (t0 >= 0.0);
    while (rate_records.size() > 0) begin
      tb_record record;
      record = rate_records.pop_front();
      while (since_reset() < record.time_ns) @(negedge clk_core);
      $display("host takes %0d MB/s from %0.0f ns", record.number[0], since_reset());
      usb.set_rate(real'(record.number[0]));
    end
  end

  // LINK CHANGES
  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      link_state[p] = 1'b1;
      clock_stopped[p] = 1'b0;
      pause_until[p] = 0.0;
      frames_sent[p] = 0;
      frames_lost[p] = 0;
      pause_frames_seen[p] = 0;
      sent_good[p] = 0;
      sent_bad_fcs[p] = 0;
      sent_runts[p] = 0;
      sent_oversize[p] = 0;
      frames_seen[p] = 0;
    end
    wait (t0 >= 0.0);
    while (link_records.size() > 0) begin
      tb_record record;
      record = link_records.pop_front();
      while (since_reset() < record.time_ns) @(negedge clk_core);
      link_state[record.number[0]] = record.number[1] != 0;
      // half of the link losses also stop the PHY's receive clock
      clock_stopped[record.number[0]] = record.number[1] == 0 && rng.chance(50);
      if (clock_stopped[record.number[0]]) $display("port %0d: RXC stops with the link", record.number[0]);
    end
  end

  // RESULT CHECK
  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string head(input bytes_t data);
    string text = "";
    for (int i = 0; i < data.size() && i < 40; i++) text = {text, $sformatf("%02x", data[i])};
    return {text, data.size() > 40 ? "..." : ""};
  endfunction

  function automatic real offered_time(input int port, input int seq);
    foreach (offered[i]) if (offered[i].port == port && offered[i].seq == seq) return offered[i].time_ns;
    return -1.0;
  endfunction

  // Frames are matched in the order they left, each against the records its port may take.
  // Frames from one input port must keep their order on one output, and an either record
  // may be passed over on a port it does not take. A record that only this port can take
  // and that is passed over stays unseen, so it is reported missing, and the frame after it
  // still matches. Identical frames can be claimed by the first record that fits, by the
  // first record that only this port can take, by the record offered last before the frame
  // could have left, from the end backwards, or backwards only where a run of records ends
  // with ones that only this port can take. All five are tried, and the frames pass if one
  // of them finds every record its frame.
  function automatic bit only_here(input tb_expect e, input int port);
    for (int a = 0; a < e.alternatives; a++) if (e.alt_port[a] != port) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int match_frames(input int strategy, ref string problems [$]);
    int order [$];
    int part [$];
    int start [QUEUES][QUEUES];
    int stop [QUEUES][QUEUES];
    int position [QUEUES][QUEUES];
    int total, port, in_port, found, found_in, found_any, found_stay, found_late;
    bit backward [QUEUES][QUEUES];
    bit matched [$];
    tb_expect e;
    tb_seen seen;

    problems.delete();
    total = 0;
    foreach (expected[i]) begin
      expected[i].seen = 0;
      expected[i].offered_ns = offered_time(expected[i].in_port, expected[i].seq);
      expected[i].may_vanish = reset_started >= 0.0 && expected[i].offered_ns < restore_done;
    end

    // the records each port may take, by input port and then sequence number
    for (port = 0; port < QUEUES; port++)
      for (in_port = 0; in_port < QUEUES; in_port++) begin
        part.delete();
        foreach (expected[i]) begin
          bit takes;
          takes = 1'b0;
          for (int a = 0; a < expected[i].alternatives; a++) if (expected[i].alt_port[a] == port) takes = 1'b1;
          if (expected[i].in_port == in_port && takes) part.push_back(i);
        end
        part.sort() with (expected[item].seq);
        start[port][in_port] = order.size();
        foreach (part[i]) order.push_back(part[i]);
        stop[port][in_port] = order.size();
      end

    // direction of each port and input port pair
    for (port = 0; port < QUEUES; port++)
      for (in_port = 0; in_port < QUEUES; in_port++) begin
        backward[port][in_port] = strategy == 3;
        if (strategy == 4 && stop[port][in_port] > start[port][in_port])
          backward[port][in_port] = !only_here(expected[order[start[port][in_port]]], port) &&
                                    only_here(expected[order[stop[port][in_port] - 1]], port);
        position[port][in_port] = backward[port][in_port] ? stop[port][in_port] - 1 : start[port][in_port];
      end

    matched.delete();
    foreach (observed[k]) matched.push_back(1'b0);
    for (int pass = 0; pass < 2; pass++)
      for (int step = 0; step < observed.size(); step++) begin
        int k;
        k = pass == 1 ? observed.size() - 1 - step : step;
        if (matched[k]) continue;
        seen = observed[k];
        port = seen.port;
        found = -1;
        found_in = -1;
        for (in_port = 0; in_port < QUEUES && found < 0; in_port++) begin
          if (backward[port][in_port] != (pass == 1)) continue;
          found_any = -1;
          found_stay = -1;
          found_late = -1;
          for (int j = position[port][in_port];
               pass == 1 ? j >= start[port][in_port] : j < stop[port][in_port];
               j += pass == 1 ? -1 : 1) begin
            bit fits;
            e = expected[order[j]];
            if (e.seen > 0) continue;
            fits = 1'b0;
            for (int a = 0; a < e.alternatives; a++)
              if (e.alt_port[a] == port && same(e.alt_data[a], seen.data)) fits = 1'b1;
            if (fits && found_any < 0) found_any = j;
            if (fits && only_here(e, port) && found_stay < 0) found_stay = j;
            if (fits && e.offered_ns + 8.0 * real'(seen.data.size() + 12) <= seen.time_ns) found_late = j;
            if (strategy != 1 && strategy != 2 && found_any >= 0 || strategy == 1 && found_stay >= 0) break;
          end
          case (strategy)
            1: found = found_stay >= 0 ? found_stay : found_any;
            2: found = found_late >= 0 ? found_late : found_any;
            default: found = found_any;
          endcase
          if (found >= 0) found_in = in_port;
        end
        if (found < 0) continue;
        matched[k] = 1'b1;
        e = expected[order[found]];
        e.seen++;
        e.seen_port = port;
        position[port][found_in] = pass == 1 ? found - 1 : found + 1;
      end

    foreach (observed[k]) begin
      total++;
      if (!matched[k])
        problems.push_back($sformatf("port %0d: unexpected frame at %0.0f ns, %0d bytes: %s", observed[k].port,
                                     observed[k].time_ns, observed[k].data.size(), head(observed[k].data)));
    end

    foreach (expected[i]) begin
      bit optional;
      e = expected[i];
      optional = e.may_vanish;
      for (int a = 0; a < e.alternatives; a++) if (e.alt_port[a] < 0) optional = 1'b1;
      if (e.seen == 0 && !optional)
        problems.push_back($sformatf("frame %0d of port %0d missing, expected on port %0d: %s", e.seq,
                                     e.in_port, e.alt_port[0], head(e.alt_data[0])));
    end
    return total;
  endfunction

  task automatic check_frames();
    string first_problems [$];
    string other_problems [$];
    int total;

    foreach (expected[i]) begin
      if (expected[i].in_port < 0 || expected[i].in_port >= QUEUES)
        error($sformatf("expected record with input port %0d", expected[i].in_port));
      for (int a = 0; a < expected[i].alternatives; a++)
        if (expected[i].alt_port[a] >= QUEUES) error($sformatf("expected output on port %0d", expected[i].alt_port[a]));
    end

    total = match_frames(0, first_problems);
    if (first_problems.size() > 0) begin
      for (int strategy = 1; strategy < 5; strategy++) begin
        void'(match_frames(strategy, other_problems));
        if (other_problems.size() == 0) begin
          $display("identical frames matched by rule %0d", strategy);
          break;
        end
      end
      if (other_problems.size() > 0) foreach (first_problems[i]) error(first_problems[i]);
    end
    $display("%0d frames checked against %0d expected records", total, expected.size());
  endtask

  // COUNTERS
  function automatic bit in_bounds(input longint unsigned value, input string text);
    int dots = -1;
    longint unsigned low = 0, high = 0;
    for (int i = 0; i + 1 < text.len(); i++) if (text[i] == "." && text[i + 1] == ".") dots = i;
    if (dots < 0) begin
      low = longint'(decimal(text));
      high = low;
    end else begin
      low = longint'(decimal(text.substr(0, dots - 1)));
      high = longint'(decimal(text.substr(dots + 2, text.len() - 1)));
    end
    return value >= low && value <= high;
  endfunction

  task automatic read_snapshot(input int table_id, input int index, input bit is_rule, input bit clear,
                               output longint unsigned packets, output longint unsigned bytes,
                               output logic [31:0] last_hit, output real answered_ns);
    logic [31:0] low_word, high_word, status;
    bit refused;
    int polls = 0;
    reg_access(1'b1, REG_COUNT_SELECT, {11'd0, clear, 3'd0, is_rule, 2'd0, 2'(table_id), 2'd0, 10'(index)},
               status, refused);
    answered_ns = since_reset();
    if (refused) error($sformatf("COUNT_SELECT of %s %0d refused", is_rule ? "rule" : "flow", index));
    do begin
      reg_read(REG_COUNT_STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) error("counter snapshot never done");
    reg_read(REG_COUNT_PKT_LO, low_word);
    reg_read(REG_COUNT_PKT_HI, high_word);
    packets = {24'd0, high_word[7:0], low_word};
    reg_read(REG_COUNT_BYTE_LO, low_word);
    reg_read(REG_COUNT_BYTE_HI, high_word);
    bytes = {16'd0, high_word[15:0], low_word};
    reg_read(REG_COUNT_LAST_HIT, last_hit);
  endtask

  // The last hit holds core cycle [41:10], so it stands for 1,024 cycles, and
  // it must meet the window. A flow never hit reads zero, and a window
  // written -..HIGH also takes zero.
  function automatic bit hit_in_window(input logic [31:0] last_hit, input string text, input real late_ns);
    int dots = -1;
    longint low, high, first;
    if (text == "-") return last_hit == 32'd0;
    for (int i = 0; i + 1 < text.len(); i++) if (text[i] == "." && text[i + 1] == ".") dots = i;
    if (dots < 0) begin
      low = longint'(decimal(text));
      high = low;
    end else if (text.substr(0, dots - 1) == "-") begin
      if (last_hit == 32'd0) return 1'b1;
      low = 0;
      high = longint'(decimal(text.substr(dots + 2, text.len() - 1)));
    end else begin
      low = longint'(decimal(text.substr(0, dots - 1)));
      high = longint'(decimal(text.substr(dots + 2, text.len() - 1)));
    end
    high += longint'($ceil(late_ns / 20.0));
    first = longint'(last_hit) * 1024;
    return first <= high + cycle_zero && first + 1023 >= low + cycle_zero;
  endfunction

  // Each snapshot taken for a counter record against the model's record of
  // the same kind, time and counter. Snapshots after a core reset are not
  // compared, because the model does not follow the reset.
  task automatic check_snapshots();
    string words [$];
    bit used [$];
    int checked = 0;

    foreach (snapshot_lines[i]) used.push_back(1'b0);
    foreach (snapshots[k]) begin
      tb_snapshot snapshot = snapshots[k];
      bit is_rule = snapshot.kind inside {"ruleread", "ruleclear"};
      int fields = is_rule ? 3 : 4;
      string name = is_rule ? $sformatf("%s %0.0f %0d", snapshot.kind, snapshot.time_ns, snapshot.index)
                            : $sformatf("%s %0.0f %0d %0d", snapshot.kind, snapshot.time_ns, snapshot.table_id,
                                        snapshot.index);
      int found = -1;
      if (reset_started >= 0.0 && snapshot.time_ns >= reset_started) begin
        $display("%s: not compared, taken after the core reset", name);
        continue;
      end

      // the expected record starts with the same words
      foreach (snapshot_lines[i]) begin
        string prefix = "";
        split(snapshot_lines[i], words);
        if (used[i] || found >= 0 || words.size() != fields + 3) continue;
        for (int w = 0; w < fields; w++) prefix = w == 0 ? words[w] : {prefix, " ", words[w]};
        if (prefix == name) found = i;
      end
      if (found < 0) begin
        error($sformatf("%s (case line %0d): no record of it in the expected results", name, snapshot.line));
        continue;
      end
      used[found] = 1'b1;
      split(snapshot_lines[found], words);

      if (!in_bounds(snapshot.packets, words[fields]) || !in_bounds(snapshot.bytes, words[fields + 1]))
        error($sformatf("%s: read %0d packets %0d bytes, expected %s %s", name, snapshot.packets, snapshot.bytes,
                        words[fields], words[fields + 1]));
      if (!hit_in_window(snapshot.last_hit, words[fields + 2], snapshot.late_ns))
        error($sformatf("%s: last hit reads %0d, cycles %0d to %0d after case time zero, expected %s", name,
                        snapshot.last_hit, longint'(snapshot.last_hit) * 1024 - cycle_zero,
                        longint'(snapshot.last_hit) * 1024 + 1023 - cycle_zero, words[fields + 2]));
      checked++;
    end
    foreach (snapshot_lines[i])
      if (!used[i] && reset_started < 0.0)
        error($sformatf("expected %s was never taken", snapshot_lines[i].substr(0, snapshot_lines[i].len() - 2)));
    $display("%0d counter snapshots of the case checked", checked);
  endtask

  task automatic check_counters();
    string words [$];
    longint unsigned first, second;
    logic [31:0] low_word, high_word, last_hit;
    int checked = 0;
    longint now_cycles;
    real answered_ns;
    string snapshot_of = "";

    // the testbench's cycle count must agree with CYCLE
    reg_read(REG_CYCLE_LO, low_word);
    now_cycles = core_cycles;
    if (reset_started < 0.0 && (longint'(low_word) > now_cycles || longint'(low_word) + 2000 < now_cycles))
      error($sformatf("CYCLE_LO reads %0d with %0d core cycles counted since the reset", low_word, now_cycles));

    foreach (counter_lines[i]) begin
      split(counter_lines[i], words);
      case (words[0])
        "flow", "rulecount": begin
          bit is_rule = words[0] == "rulecount";
          int offset = is_rule ? 0 : 1;
          read_snapshot(is_rule ? 0 : decimal(words[1]), decimal(words[1 + offset]), is_rule, 1'b0, first, second,
                        last_hit, answered_ns);
          snapshot_of = {is_rule ? "rule" : words[1], " ", words[1 + offset]};
          if (!in_bounds(first, words[2 + offset]) || !in_bounds(second, words[3 + offset]))
            error($sformatf("%s: read %0d packets %0d bytes", counter_lines[i].substr(0, counter_lines[i].len() - 2),
                            first, second));
        end
        // the last hit of the snapshot taken for the counter line above, since
        // every snapshot leaves a configuration record
        "lasthit", "rulelast": begin
          bit is_rule = words[0] == "rulelast";
          int offset = is_rule ? 0 : 1;
          if (snapshot_of != {is_rule ? "rule" : words[1], " ", words[1 + offset]})
            error($sformatf("%s does not follow the counter line of its entry",
                            counter_lines[i].substr(0, counter_lines[i].len() - 2)));
          else if (!hit_in_window(last_hit, words[2 + offset], most_late_ns))
            error($sformatf("%s: last hit reads %0d, cycles %0d to %0d after case time zero",
                            counter_lines[i].substr(0, counter_lines[i].len() - 2), last_hit,
                            longint'(last_hit) * 1024 - cycle_zero, longint'(last_hit) * 1024 + 1023 - cycle_zero));
        end
        "tablecount": begin
          logic [15:0] base = REG_TABLE_COUNT_BASE + 16'(16 * decimal(words[1]));
          reg_read(base, low_word);
          reg_read(base + 16'd4, high_word);
          first = {high_word[15:0], low_word};
          reg_read(base + 16'd8, low_word);
          reg_read(base + 16'd12, high_word);
          second = {high_word[15:0], low_word};
          if (!in_bounds(first, words[2]) || !in_bounds(second, words[3]))
            error($sformatf("%s: read %0d lookups %0d matches", counter_lines[i].substr(0, counter_lines[i].len() - 2),
                            first, second));
        end
        default: begin
          reg_read(REG_DROP_BASE + 16'(4 * decimal(words[1])), low_word);
          if (!in_bounds(longint'(low_word), words[2]))
            error($sformatf("%s: read %0d", counter_lines[i].substr(0, counter_lines[i].len() - 2), low_word));

          // every HOST verdict is also a drop of the host queue
          if (decimal(words[1]) == int'(VERDICT_HOST)) begin
            reg_read(REG_QUEUE_BASE + 16'(16 * PORT_HOST) + 16'd8, high_word);
            if (high_word != low_word) error($sformatf("host queue DROPS reads %0d and DROP(7) %0d", high_word, low_word));
            if (low_word < host_drops_wanted)
              error($sformatf("DROP(7) reads %0d, the slow host must force at least %0d", low_word,
                              host_drops_wanted));
            else if (host_drops_wanted > 0) $display("DROP(7) and host queue DROPS read %0d", low_word);
          end
        end
      endcase
      checked++;
    end
    $display("%0d counter records checked", checked);
  endtask

  // BOARD REGISTERS
  // Checked at the end of a case without link changes or resets. Every port
  // counter is compared with what the PHY models sent and received.
  localparam logic [15:0] REG_HOST_STATUS   = 16'h0800;
  localparam logic [15:0] REG_HOST_DROPS    = 16'h0804;
  localparam logic [15:0] REG_PORT_BASE     = 16'h0900;
  localparam logic [15:0] REG_TRACE_CONTROL = 16'h0A00;
  localparam logic [15:0] REG_TRACE_STATUS  = 16'h0A04;
  localparam logic [15:0] REG_TRACE_LOST    = 16'h0A08;

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input string name);
    logic [31:0] read_value;
    reg_read(addr, read_value);
    if (read_value != value) error($sformatf("%s (%h) reads %0d (%h), expected %0d", name, addr, read_value,
                                             read_value, value));
  endtask

  task automatic check_board_registers();
    expect_register(REG_HOST_STATUS, 32'd1, "HOST_STATUS");
    expect_register(REG_HOST_DROPS, 32'd0, "HOST_DROPS");
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [15:0] base = REG_PORT_BASE + 16'(64 * p);
      logic [31:0] overflow;
      expect_register(base, 32'h3D1, $sformatf("PORT_STATUS(%0d)", p));
      reg_read(base + 16'h08, overflow);
      expect_register(base + 16'h04, sent_good[p], $sformatf("RX_FRAMES(%0d)", p));
      expect_register(base + 16'h0C, sent_bad_fcs[p], $sformatf("RX_FCS_ERRORS(%0d)", p));
      expect_register(base + 16'h10, sent_runts[p], $sformatf("RX_RUNTS(%0d)", p));
      expect_register(base + 16'h24, sent_oversize[p], $sformatf("RX_OVERSIZE(%0d)", p));
      expect_register(base + 16'h28, 32'd0, $sformatf("RX_CODE_ERRORS(%0d)", p));
      expect_register(base + 16'h14, 32'd0, $sformatf("RX_PAUSE(%0d)", p));
      expect_register(base + 16'h18, frames_seen[p], $sformatf("TX_FRAMES(%0d)", p));
      expect_register(base + 16'h1C, pause_frames_seen[p], $sformatf("TX_PAUSE(%0d)", p));
      expect_register(base + 16'h20, 32'd0, $sformatf("TX_LINK_DISCARDS(%0d)", p));
      if (overflow != 0) $display("port %0d: RX_OVERFLOW %0d", p, overflow);
    end
    $display("board registers checked");
  endtask

  // TRACE READOUT
  // Records are read out over the pins, written to the record file and
  // checked for their numbering and their count of each event kind.
  string      trace_path = "";
  int unsigned commits_accepted = 0, core_writes = 0;

  task automatic read_trace();
    logic [31:0] status, lost;
    logic [31:0] words [$];
    int file, idle, messages = 0, partial = 0;
    int kinds [16];
    longint expected_serial;
    int resets_left;

    reg_read(REG_TRACE_STATUS, status);
    reg_read(REG_TRACE_LOST, lost);
    $display("trace store holds %0d records, %0d lost", status[20:0], lost);
    if (!status[31]) error("TRACE_STATUS: the SDRAM is not initialised");
    reg_write(REG_TRACE_CONTROL, 32'd1);
    idle = 0;
    while (idle < 4) begin
      bytes_t payload;
      bit timed_out = 1'b0;
      fork
        usb.receive_trace(payload);
        begin #20000; timed_out = 1'b1; end
      join_any
      disable fork;
      if (timed_out) begin
        reg_read(REG_TRACE_STATUS, status);
        if (status[20:0] == 0) idle++;
        continue;
      end
      idle = 0;
      messages++;
      if (payload.size() % 32 != 0) partial++;
      for (int w = 0; w + 3 < payload.size(); w += 4)
        words.push_back({payload[w], payload[w + 1], payload[w + 2], payload[w + 3]});
    end
    reg_write(REG_TRACE_CONTROL, 32'd0);
    expect_register(REG_TRACE_CONTROL, 32'd0, "TRACE_CONTROL");
    if (words.size() % 8 != 0) error($sformatf("trace readout of %0d words is not whole records", words.size()));
    $display("trace readout: %0d records in %0d messages, %0d messages not whole records", words.size() / 8,
             messages, partial);

    if (trace_path != "") begin
      file = $fopen(trace_path, "w");
      if (file == 0) error($sformatf("cannot write %s", trace_path));
    end
    foreach (kinds[k]) kinds[k] = 0;
    expected_serial = 0;
    resets_left = core_resets;
    for (int r = 0; r + 7 < words.size(); r += 8) begin
      logic [255:0] record;
      int kind;
      longint serial;
      for (int w = 0; w < 8; w++) record[255 - 32*w -: 32] = words[r + w];
      if (file != 0) $fdisplay(file, "%064h", record);
      kind = int'(record[255:252]);
      serial = longint'(record[191:160]);
      kinds[kind]++;
      if (serial == 0 && expected_serial != 0 && resets_left > 0) begin
        resets_left--;
        expected_serial = 0;
      end
      if (serial != expected_serial)
        error($sformatf("trace record %0d: sequence number %0d, expected %0d", r / 8, serial, expected_serial));
      expected_serial = serial + (kind == TRACE_GAP ? longint'(record[159:128]) : 1);
    end
    if (file != 0) $fclose(file);
    $display("trace records: %0d packet, %0d commit, %0d configuration, %0d packet-out, %0d packet-in, %0d link, %0d gap",
             kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[6], kinds[15]);

    if (reset_started < 0.0 && kinds[15] == 0) begin
      int packet_outs = 0;
      foreach (offered[i]) if (offered[i].port == PORT_HOST) packet_outs++;
      if (kinds[2] != commits_accepted) error($sformatf("%0d commit records for %0d accepted commits", kinds[2],
                                                        commits_accepted));
      if (kinds[3] != core_writes) error($sformatf("%0d configuration records for %0d register writes", kinds[3],
                                                   core_writes));
      if (kinds[4] != packet_outs) error($sformatf("%0d packet-out records for %0d packet-out frames", kinds[4],
                                                   packet_outs));
      if (kinds[5] != packet_in_messages) error($sformatf("%0d packet-in records for %0d packet-in messages",
                                                          kinds[5], packet_in_messages));
      if (kinds[1] < observed.size())
        error($sformatf("%0d packet records for %0d frames seen", kinds[1], observed.size()));
    end
  endtask

  // SDRAM
  // The board's reset reaches the SDRAM controller only a few clocks after
  // configuration, and until then it issues commands from its power-up state.
  // The model sees CKE low until that reset has ended, unless +sdram_power_up
  // asks for the pins as they are.
  bit  sdram_reset_seen = 1'b0;

`ifdef NETLIST
  // The netlist keeps no rst_sdram net, so its model sees the pins as they
  // are, as with +sdram_power_up.
  initial sdram_reset_seen = 1'b1;
`else
  always @(negedge dut.rst_sdram) sdram_reset_seen = 1'b1;
`endif

  ofp_sdram_model #(.FATAL(1'b0)) sdram (
    .clk(sdram_clk), .cke(sdram_cke && (sdram_reset_seen || $test$plusargs("sdram_power_up"))), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  // RUN CONTROL
  int link_total = 0;

  initial begin
    real last_activity;
    int unsigned seen_total, previous_total;
    longint usb_previous = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("ERROR no +case=");
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = {case_path.substr(0, case_path.len() - 6), ".expect"};
    if (!$value$plusargs("reset_at=%f", reset_at_ns)) reset_at_ns = -1.0;
    if (!$value$plusargs("usb_cut=%f", cut_at_ns)) cut_at_ns = -1.0;
    if (!$value$plusargs("host_drops=%d", host_drops_wanted)) host_drops_wanted = 0;
    void'($value$plusargs("trace_file=%s", trace_path));
    if ($test$plusargs("no_trace") || !via_pins) trace_wanted = 1'b0;
    rng = new(seed);
    usb.reseed(seed);
    osc_ppm = real'(int'(rng.below(2001)) - 1000) / 10.0;
    for (int p = 0; p < NUM_PORTS; p++) rx_ppm[p] = real'(int'(rng.below(2001)) - 1000) / 10.0;
    $display("seed %0d: oscillator %0.1f ppm, RXC %0.1f %0.1f %0.1f %0.1f ppm", seed, osc_ppm, rx_ppm[0],
             rx_ppm[1], rx_ppm[2], rx_ppm[3]);

    read_case();
    read_expect();
    link_total = link_records.size();

    // board reset, then wait for the core and the links
    #500;
    btn_reset_n = 1'b1;
    wait (core_rst_n === 1'b1);
    fork
      wait (dut.link_up === 4'hF);
      #200000;
    join_any
    disable fork;
    if (dut.link_up !== 4'hF) error($sformatf("links not up after reset: %b", dut.link_up));

    // Records offered before the SDRAM is initialised would overflow the
    // store's FIFO, so a case whose trace is read starts only then.
    if (trace_wanted) begin
      logic [31:0] status;
      do begin
        #10000;
        reg_read(REG_TRACE_STATUS, status);
      end while (!status[31] && $realtime < 1.0e6);
    end
    @(negedge clk_core);
    t0 = $realtime;
    cycle_zero = core_cycles;
    phy_quiet = 1'b0;
    $display("case time zero at %0.0f ns, core cycle %0d", t0, cycle_zero);

    // run the case, then let the traffic drain
    wait (records_done);
    wait (cuts_done);
    wait (phy_pending.size() == 0);
    wait (po_queue.size() == 0);
    last_activity = $realtime;
    previous_total = 0;
    while ($realtime - last_activity < 50000.0 && $realtime - t0 < 1.0e9) begin
      #1000;
      seen_total = observed.size();
      if (seen_total != previous_total || dut.core.tx_valid != '0 || dut.core.pi_valid ||
          usb.bytes_from_board != usb_previous) last_activity = $realtime;
      previous_total = seen_total;
      usb_previous = usb.bytes_from_board;
    end

    check_frames();
    if (cut_at_ns >= 0.0) begin
      foreach (observed[i])
        if (same(observed[i].data, cut_frame)) error($sformatf("the cut packet-out left port %0d", observed[i].port));
      if (!via_pins) error("a usb_cut case needs the pins");
    end
    check_snapshots();
    if (reset_started >= 0.0) $display("counters not checked: the core was reset during the case");
    else check_counters();
    if (!via_pins) $display("board registers not checked: the backdoor does not reach them");
    else if (reset_started >= 0.0 || link_total > 0 || cut_at_ns >= 0.0)
      $display("board registers not checked: the case changes links or resets a domain");
    else check_board_registers();
    if (trace_wanted) read_trace();

    errors += usb.violations + sdram.errors;
    $display("seed %0d: %0d bytes to the board and %0d from it over USB, %0d discarded by the host", seed,
             usb.bytes_to_board, usb.bytes_from_board, usb.bytes_discarded);
    $display("seed %0d: %0d SDRAM commands, %0d writes, %0d reads", seed, sdram.commands, sdram.writes, sdram.reads);
    $display("seed %0d: latest COMMIT write issued %0.0f ns after its record's time", seed, most_commit_late_ns);
    $display("seed %0d: %0d register accesses, %0d PAUSE frames from the board, frames sent %0d %0d %0d %0d",
             seed, accesses, pause_frames_seen[0] + pause_frames_seen[1] + pause_frames_seen[2] +
             pause_frames_seen[3], frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3]);
    if (expected.size() == 0 && counter_lines.size() == 0) error("the expected results are empty");
    // The model places every frame at its case time, so its queue outcomes no longer hold for a late one.
    if (errors != 0 && most_late_ns > 2000.0)
      $display("note: frames were sent up to %0.0f ns late behind the board's PAUSE, which the expected results do not follow",
               most_late_ns);
    if (errors == 0) $display("PASS top %s seed %0d", case_path, seed);
    else             $display("FAIL top %s seed %0d: %0d errors", case_path, seed, errors);
    $finish;
  end

  initial begin
    real limit;
    if (!$value$plusargs("limit_us=%f", limit)) limit = 20000.0;
    #(limit * 1000.0);
    $display("ERROR time-out after %0.0f us", limit);
    $display("FAIL top time-out");
    $finish;
  end

endmodule

// CUTS AND OUTAGES
task automatic wait_sent(input int frames);
  while (next_seq[0] < frames || next_seq[1] < frames || next_seq[2] < frames || next_seq[3] < frames) #(1000);
endtask

task automatic wait_link_down(input int port, input real limit_ns = 20000.0);
  real start = $realtime;
  while (dut.link_up[port] !== 1'b0 && $realtime - start < limit_ns) @(negedge clk_core);
  if (dut.link_up[port] !== 1'b0) error($sformatf("port %0d: link loss not seen within %0.0f ns", port, limit_ns));
endtask

// Cuts the port's next frame at wire byte BYTE (mode 1 stops RXC, mode 2
// sends link-down status with RXC running), keeps the link away for
// OUTAGE_NS and brings it back. The PHY sends no frame until the board
// shows link again, as a PHY coming out of negotiation would.
task automatic cut_link(input int port, input int mode, input int byte_index, input real outage_ns);
  cut_byte[port] = byte_index;
  cut_mode[port] = mode;
  while (cut_mode[port] != 0) #(100);
  hold[port] = 1'b1;
  wait_link_down(port);
  #(outage_ns);
  if (clock_stopped[port]) clock_stopped[port] = 1'b0;
  inband[port] = STATUS_1000;
  wait_link(port);
  hold[port] = 1'b0;
endtask

// The frames of PORT must leave again after a rejoin.
task automatic check_rejoin(input int port, input int earlier, input string what);
  if (stream_frames[route[port]][port] <= earlier)
    error($sformatf("port %0d: no frame left after the %s", port, what));
endtask

// LINK LOSS ON EACH PORT
task automatic case_link_loss();
  int rx_errors [NUM_PORTS];
  int cuts_inband [NUM_PORTS];
  setup_tables(2);
  all_ports(60);
  #(20000);
  for (int p = 0; p < NUM_PORTS; p++) begin
    for (int mode = 1; mode <= 2; mode++) begin
      int earlier;
      cut_link(p, mode, 8 + 12 + int'(rng.below(40)), 2000.0 + real'(rng.below(3000)));
      if (mode == 2) cuts_inband[p]++;
      earlier = stream_frames[route[p]][p];
      #(10000);
      check_rejoin(p, earlier, mode == 1 ? "RXC stop" : "in-band link loss");
      $display("port %0d: %s cut, rejoined, %0d frames since", p, mode == 1 ? "RXC" : "in-band",
               stream_frames[route[p]][p] - earlier);
    end
  end
  #(10000);
  drain();
  count_missing();
  check_counters();
  check_flow_counters();
  for (int p = 0; p < NUM_PORTS; p++) begin
    if (frames_cut[p] != 2) error($sformatf("port %0d: %0d frames cut, 2 planned", p, frames_cut[p]));
    if (missing_from[p] != 0 && missing_from[p] != counter(route[p], TX_LINK_DISCARDS))
      $display("port %0d: %0d whole frames missing", p, missing_from[p]);
    if (missing_to[p] != counter(p, TX_LINK_DISCARDS))
      error($sformatf("port %0d: %0d frames for it missing, %0d discarded without link", p, missing_to[p],
                      counter(p, TX_LINK_DISCARDS)));
    if (counter(p, RX_FRAMES) != frames_sent[p])
      error($sformatf("port %0d: RX_FRAMES %0d, %0d whole frames sent", p, counter(p, RX_FRAMES), frames_sent[p]));
    rx_errors[p] = counter(p, RX_FCS_ERRORS) + counter(p, RX_LENGTH_ERRORS);
    // A frame cut by the RXC stop may be counted as one error or not at all,
    // depending on whether the receiver sees its end before its reset holds.
    if (rx_errors[p] < cuts_inband[p] || rx_errors[p] > cuts_inband[p] + 1)
      error($sformatf("port %0d: %0d receive errors counted for one in-band and one RXC cut", p, rx_errors[p]));
    $display("port %0d: sent %0d whole and %0d cut, %0d left, %0d discarded for link", p, frames_sent[p],
             frames_cut[p], data_frames_seen[p], counter(p, TX_LINK_DISCARDS));
  end
endtask

// STALE COMMIT AFTER RXC RETURNS
// A prefix frame holds a correct FCS of its own first bytes, and RXC stops
// right after that inner FCS, so the receiver state holds a good-looking
// frame. The other stop comes right after the last FCS byte of a whole frame.
task automatic case_stale_commit();
  int rounds = 3 * scale;
  setup_tables(2);
  all_ports(200);
  #(10000);
  for (int r = 0; r < rounds; r++)
    for (int p = 0; p < NUM_PORTS; p++) begin
      int prefix = 60 + int'(rng.below(120));
      prefix_at[p] = prefix;
      while (prefix_at[p] != 0) #(100);
      cut_link(p, 1, 8 + prefix + 4, 1000.0 + real'(rng.below(2000)));
      #(3000);
      cut_link(p, 1, 8 + 200 + 4, 1000.0 + real'(rng.below(2000)));
      #(3000);
    end
  drain();
  count_missing();
  check_counters();
  foreach (may_miss[key]) $display("port %0d frame %0d, stopped after its FCS: %s", int'(key >> 32),
                                   int'(key[31:0]), received.exists(key) ? "delivered whole" : "dropped");
  for (int p = 0; p < NUM_PORTS; p++) begin
    if (missing_to[p] != counter(p, TX_LINK_DISCARDS))
      error($sformatf("port %0d: %0d frames for it missing, %0d discarded without link", p, missing_to[p],
                      counter(p, TX_LINK_DISCARDS)));
    if (frames_cut[p] != rounds) error($sformatf("port %0d: %0d frames cut, %0d planned", p, frames_cut[p], rounds));
  end
endtask

// LINK SPEED
// The PHY reports 100 Mb/s in-band with RXC still running and sends no
// frames. The port must count the link as down and rejoin at 1000 Mb/s.
task automatic case_link_speed();
  setup_tables(2);
  all_ports(60);
  #(10000);
  for (int p = 0; p < NUM_PORTS; p++) begin
    logic [31:0] status;
    int earlier, discards;
    hold[p] = 1'b1;
    #(1000);
    inband[p] = STATUS_100;
    wait_link_down(p);
    #(5000);
    reg_read(port_reg(p, PORT_STATUS), status);
    if (status[0] || !status[4] || status[6:5] != 2'd1 || !status[7])
      error($sformatf("port %0d: PORT_STATUS %h at 100 Mb/s", p, status));
    reg_read(REG_STATUS, status);
    if (status[p]) error($sformatf("port %0d: core STATUS shows link at 100 Mb/s", p));
    reg_read(port_reg(p, TX_LINK_DISCARDS), status);
    discards = int'(status);
    #(5000);
    reg_read(port_reg(p, TX_LINK_DISCARDS), status);
    if (int'(status) <= discards) error($sformatf("port %0d: nothing discarded while the link is down", p));
    inband[p] = STATUS_1000;
    wait_link(p);
    hold[p] = 1'b0;
    earlier = stream_frames[route[p]][p];
    // the in-band field reaches the register on its own path, so it may trail the link bit
    for (int polls = 0; polls < 20; polls++) begin
      reg_read(port_reg(p, PORT_STATUS), status);
      if (polls == 0 && status[6:5] != 2'd2) $display("port %0d: PORT_STATUS %h as link returns", p, status);
      if (status[0] && status[6:5] == 2'd2) break;
      #(100);
    end
    if (!status[0] || status[6:5] != 2'd2) error($sformatf("port %0d: PORT_STATUS %h at 1000 Mb/s", p, status));
    #(10000);
    check_rejoin(p, earlier, "return to 1000 Mb/s");
  end
  drain();
  count_missing();
  check_counters();
  for (int p = 0; p < NUM_PORTS; p++) begin
    if (missing_from[p] != 0 && missing_to[route[p]] == 0)
      error($sformatf("port %0d: %0d frames missing", p, missing_from[p]));
    if (missing_to[p] != counter(p, TX_LINK_DISCARDS))
      error($sformatf("port %0d: %0d frames for it missing, %0d discarded without link", p, missing_to[p],
                      counter(p, TX_LINK_DISCARDS)));
    if (counter(p, RX_FRAMES) != frames_sent[p])
      error($sformatf("port %0d: RX_FRAMES %0d, %0d frames sent", p, counter(p, RX_FRAMES), frames_sent[p]));
  end
endtask

// RX FIFO WRAP
// Frame lengths are drawn so that many commits land within a few words of
// the wrap, and the synchronizer model tears what it can.
int wrap_commits [NUM_PORTS];
int wraps [NUM_PORTS];

for (genvar p = 0; p < NUM_PORTS; p++) begin : wrap_watch
  logic [11:0] last_commit = '0;
  always @(posedge phy_rxc[p]) begin
    logic [11:0] commit;
    case (p)
      0: commit = dut.port[0].bridge.rx_fifo.wr_commit_ptr;
      1: commit = dut.port[1].bridge.rx_fifo.wr_commit_ptr;
      2: commit = dut.port[2].bridge.rx_fifo.wr_commit_ptr;
      default: commit = dut.port[3].bridge.rx_fifo.wr_commit_ptr;
    endcase
    if (commit != last_commit) begin
      if (commit[10:0] < last_commit[10:0]) wraps[p]++;
      if (commit[10:0] <= 11'd3 || commit[10:0] >= 11'd2045) wrap_commits[p]++;
      last_commit = commit;
    end
  end
end

task automatic case_rx_wrap();
  int frames = 300 * scale;
  setup_tables(2);
  wrap_lengths = 1'b1;
  for (int p = 0; p < NUM_PORTS; p++) frame_limit[p] = frames;
  all_ports(0);
  wait_sent(frames);
  drain();
  count_missing();
  check_counters();
  check_flow_counters();
  for (int p = 0; p < NUM_PORTS; p++) begin
    $display("port %0d: %0d frames, %0d wraps, %0d commits within 3 words of the wrap", p, frames_sent[p],
             wraps[p], wrap_commits[p]);
    if (missing_from[p] != 0) error($sformatf("port %0d: %0d frames missing", p, missing_from[p]));
    if (wrap_commits[p] < 4) error($sformatf("port %0d: only %0d commits at the wrap", p, wrap_commits[p]));
  end
endtask

// PAUSE HEADROOM
// The core is held off ports 0 and 1 under full-size frames by stopping
// their RX FIFO read sides. Partner 0 obeys our PAUSE, partner 1 ignores
// it. Partner 2 sends PAUSE to the board, which must hold its data frames.
task automatic hold_core(input int port, input bit on);
  case (port)
    0: if (on) force dut.port[0].bridge.rx_fifo.running = 1'b0; else release dut.port[0].bridge.rx_fifo.running;
    1: if (on) force dut.port[1].bridge.rx_fifo.running = 1'b0; else release dut.port[1].bridge.rx_fifo.running;
    2: if (on) force dut.port[2].bridge.rx_fifo.running = 1'b0; else release dut.port[2].bridge.rx_fifo.running;
    default:
      if (on) force dut.port[3].bridge.rx_fifo.running = 1'b0; else release dut.port[3].bridge.rx_fifo.running;
  endcase
endtask

task automatic case_pause_headroom();
  real hold_ns = 150000.0 * real'(scale);
  setup_tables(2);
  obey_pause[1] = 1'b0;
  all_ports(1534);
  #(20000);
  hold_core(0, 1'b1);
  hold_core(1, 1'b1);
  repeat (int'(hold_ns / 40000.0)) begin
    partner_pause(2, 16'd40);
    #(40000);
  end
  hold_core(0, 1'b0);
  hold_core(1, 1'b0);
  #(50000);
  drain();
  count_missing();
  check_counters(1'b1);
  check_flow_counters();
  if (pause_frames_seen[0] < 2) error($sformatf("port 0: %0d PAUSE frames sent, XOFF and XON expected",
                                                 pause_frames_seen[0]));
  if (counter(0, RX_OVERFLOW) != 0) error($sformatf("port 0: %0d frames dropped with a compliant partner",
                                                     counter(0, RX_OVERFLOW)));
  if (missing_from[0] != 0) error($sformatf("port 0: %0d frames missing", missing_from[0]));
  if (counter(1, RX_OVERFLOW) == 0) error("port 1: no drop counted behind a partner that ignores PAUSE");
  if (missing_from[1] != counter(1, RX_OVERFLOW))
    error($sformatf("port 1: %0d frames missing, %0d counted as overflow", missing_from[1],
                    counter(1, RX_OVERFLOW)));
  for (int p = 2; p < NUM_PORTS; p++)
    if (missing_from[p] != 0) error($sformatf("port %0d: %0d frames missing", p, missing_from[p]));
  if (pauses_sent[2] == 0) error("partner 2 sent no PAUSE");
  $display("port 0: %0d PAUSE frames, port 1: %0d overflow drops, partner 2: %0d PAUSE frames obeyed",
           pause_frames_seen[0], counter(1, RX_OVERFLOW), pauses_sent[2]);
endtask

// TRACE READOUT IN THE RATE CASES
// The readout runs beside the traffic at the host's 40 MB/s, which is the worst case of the SDRAM budget.
localparam real READOUT_MBPS = 40.0;
localparam int  READOUT_SHOWN = 4;           // skips and mismatches printed, the rest only counted

int      offered_records = 0;
int      readout_records = 0;
int      readout_messages = 0;
int      readout_gaps = 0;
int      readout_faults = 0;
longint  readout_serial = 0;
real     traffic_from, traffic_to;
int      stored_from, stored_to, read_from, read_to;
longint  bus_from, bus_to;

always @(posedge clk_core) if (dut.trace_valid === 1'b1) offered_records++;

function automatic logic [255:0] ring_record(input int r);
  logic [255:0] record;
  for (int w = 0; w < 8; w++)
    record = {record[223:0], sdram.mem[sdram.address(r / 64 % 4, r / 256, (r % 64) * 8 + w)]};
  return record;
endfunction

// One record of a stream in stored order. A gap record moves the expected number on by its count.
function automatic void follow_record(input logic [255:0] record, input int index, input string stream,
                                      ref longint serial, ref int gaps, ref int faults);
  longint number = longint'(record[191:160]);
  if (record[255:252] == TRACE_GAP) begin
    if (gaps < READOUT_SHOWN)
      $display("%s record %0d: gap record, %0d lost from number %0d", stream, index, record[159:128], number);
    gaps++;
    serial = number + longint'(record[159:128]);
    return;
  end
  if (number != serial) begin
    if (faults < READOUT_SHOWN)
      error($sformatf("%s record %0d: sequence number %0d, %0d expected", stream, index, number, serial));
    faults++;
  end
  serial = number + 1;
endfunction

task automatic take_readout();
  forever begin
    bytes_t payload;
    usb.receive_trace(payload);
    readout_messages++;
    if (payload.size() == 0 || payload.size() % 32 != 0)
      error($sformatf("trace readout message %0d of %0d bytes, not whole records", readout_messages,
                      payload.size()));
    for (int at = 0; at + 32 <= payload.size(); at += 32) begin
      logic [255:0] record;
      for (int b = 0; b < 32; b++) record[255 - 8 * b -: 8] = payload[at + b];
      if (record != ring_record(readout_records)) begin
        if (readout_faults < READOUT_SHOWN)
          error($sformatf("read-out record %0d differs from the one stored", readout_records));
        readout_faults++;
      end
      follow_record(record, readout_records, "read-out", readout_serial, readout_gaps, readout_faults);
      readout_records++;
    end
  end
endtask

// The store takes records once the SDRAM has finished its power-up wait, so the traffic waits for it too.
task automatic wait_sdram_ready();
  logic [31:0] status;
  do begin
    #(10000);
    reg_read(TRACE_STATUS, status);
  end while (!status[31] && $realtime < 400000.0);
  if (!status[31]) error("SDRAM never initialised");
endtask

task automatic readout_start();
  wait_sdram_ready();
  usb.set_rate(READOUT_MBPS);
  reg_write(TRACE_CONTROL, 32'd1);
  fork
    take_readout();
  join_none
endtask

task automatic traffic_mark(input bit start);
  if (start) begin
    traffic_from = $realtime;
    stored_from = sdram.writes;
    read_from = readout_records;
    bus_from = usb.bytes_from_board;
  end else begin
    traffic_to = $realtime;
    stored_to = sdram.writes;
    read_to = readout_records;
    bus_to = usb.bytes_from_board;
  end
endtask

// The readout is not waited for, so the whole ring is read back from the SDRAM model instead.
task automatic readout_finish();
  logic [31:0] lost;
  int earlier, ring_gaps = 0, ring_faults = 0;
  int kinds [16];
  longint ring_serial = 0;
  real traffic_ns = traffic_to - traffic_from;
  real read_mbps, write_mbps, bus_mbps;

  // settled once nothing has been written for 5 us
  foreach (kinds[k]) kinds[k] = 0;
  do begin
    earlier = sdram.writes;
    #(5000);
  end while (sdram.writes != earlier);
  reg_read(TRACE_LOST, lost);
  for (int r = 0; r < sdram.writes; r++) begin
    logic [255:0] record = ring_record(r);
    kinds[record[255:252]]++;
    follow_record(record, r, "stored", ring_serial, ring_gaps, ring_faults);
  end

  read_mbps = real'(read_to - read_from) * 32.0 / traffic_ns * 1000.0;
  write_mbps = real'(stored_to - stored_from) * 32.0 / traffic_ns * 1000.0;
  bus_mbps = real'(bus_to - bus_from) / traffic_ns * 1000.0;
  $display("trace records stored: %0d packet, %0d commit, %0d configuration, %0d link and PAUSE, %0d other",
           kinds[TRACE_PACKET], kinds[TRACE_COMMIT], kinds[TRACE_CONFIG], kinds[TRACE_LINK],
           sdram.writes - kinds[TRACE_PACKET] - kinds[TRACE_COMMIT] - kinds[TRACE_CONFIG] - kinds[TRACE_LINK]);
  $display("trace readout: %0d messages, host took %0.2f MB/s of bus bytes at a rate of %0.1f MB/s", readout_messages,
           bus_mbps, usb.host_mbps);
  $display("trace store: %0d records stored, %0d read out at %0.2f MB/s, TRACE_LOST %0d, %0d gap records stored and %0d read out, SDRAM writes %0.2f MB/s over %0.1f us of traffic",
           sdram.writes, readout_records, read_mbps, lost, ring_gaps, readout_gaps, write_mbps, traffic_ns / 1000.0);

  if (lost != 0) error($sformatf("TRACE_LOST %0d after line-rate traffic", lost));
  if (readout_gaps != 0 || ring_gaps != 0)
    error($sformatf("%0d gap records read out and %0d stored in the ring", readout_gaps, ring_gaps));
  if (readout_faults > READOUT_SHOWN || ring_faults > READOUT_SHOWN)
    error($sformatf("%0d read-out and %0d stored records out of sequence or unlike the ring", readout_faults,
                    ring_faults));
  if (sdram.writes != offered_records - int'(lost) + ring_gaps)
    error($sformatf("%0d records stored, %0d offered by the core, %0d lost and %0d gap records", sdram.writes,
                    offered_records, lost, ring_gaps));
  if (readout_records == 0) error("no trace record read out");

  // The chip lets the host run 64 bytes ahead of its rate. Below 95% of it the readout, not the host, set the pace.
  if (usb.host_mbps != READOUT_MBPS) error($sformatf("host rate %0.1f MB/s", usb.host_mbps));
  if (real'(bus_to - bus_from) > READOUT_MBPS * traffic_ns / 1000.0 + 64.0)
    error($sformatf("host took %0.2f MB/s, more than its %0.1f MB/s", bus_mbps, READOUT_MBPS));
  if (bus_mbps < 0.95 * READOUT_MBPS)
    error($sformatf("readout fell behind the host: %0.2f MB/s of %0.1f MB/s", bus_mbps, READOUT_MBPS));
  if (usb.violations != 0 || usb.bytes_discarded != 0 || usb.crc_rejects != 0)
    error($sformatf("bridge chip: %0d pin errors, %0d bytes discarded, %0d CRC rejects", usb.violations,
                    usb.bytes_discarded, usb.crc_rejects));
endtask

// Frames that the ports passed to the core, from the counters last read
function automatic int core_frames();
  int frames = 0;
  for (int p = 0; p < NUM_PORTS; p++) frames += counter(p, RX_FRAMES) - counter(p, RX_OVERFLOW);
  return frames;
endfunction

// RATES
// Line rate on all four ports through chains of TABLES tables, with the TTL,
// DSCP and ECN edits on every frame and the set-fields, pops and pushes of
// the case's edits. The rate of a port is taken between its first and last
// frame.
task automatic frame_shape(input edits_e kind, input int tags, input int labels, input bit tcp);
  edits = kind;
  frame_tags = tags;
  frame_labels = labels;
  frame_tcp = tcp;
endtask

task automatic case_rate(input int length, input int tables, input int total);
  int frames = total / NUM_PORTS;
  real start_ns;
  readout_start();
  start_ns = $realtime;
  setup_tables(tables);
  for (int p = 0; p < NUM_PORTS; p++) frame_limit[p] = frames;
  traffic_mark(1'b1);
  all_ports(length - 4);
  wait_sent(frames);
  traffic_mark(1'b0);
  drain(10000.0);
  count_missing();
  check_counters();
  check_flow_counters();
  check_table_counters(core_frames());
  if (records_checked != port_frames_seen)
    error($sformatf("%0d packet records of whole chains for %0d frames", records_checked, port_frames_seen));
  for (int p = 0; p < NUM_PORTS; p++) begin
    real offered, achieved;
    offered = real'(frames - 1) / (last_sent[p] - first_sent[p]) * 1000.0;
    achieved = real'(data_frames_seen[p] - 1) / (last_seen[p] - first_seen[p]) * 1000.0;
    $display("rate %0d bytes %0d tables port %0d: offered %0.4f Mpps, achieved %0.4f Mpps", length, tables, p,
             offered, achieved);
    if (missing_from[p] != 0) error($sformatf("port %0d: %0d frames missing", p, missing_from[p]));
    if (achieved < offered * 0.999) error($sformatf("port %0d: %0.4f Mpps out for %0.4f in", p, achieved, offered));
  end
  $display("rate %0d bytes %0d tables: %0d frames in %0.1f us of traffic, %0.3f Mpps in total", length, tables,
           frames * NUM_PORTS, ($realtime - start_ns) / 1000.0,
           real'(data_frames_seen[0] + data_frames_seen[1] + data_frames_seen[2] + data_frames_seen[3]) /
           (($realtime - start_ns) / 1000.0));
  $display("retire: worst %0d cycles per decision", `RETIRE_WORST_CYCLES);
  readout_finish();
endtask

// TRACE CAPTURE
// Partners send PAUSE often enough that the TX FIFOs stay full, so stall,
// PAUSE and queue-drop records are stored beside the packet records. Port 3's
// chain meets rule 71 in table 1.
task automatic case_trace(input int total);
  int frames = total / NUM_PORTS;
  logic [31:0] status, lost;
  int file, gaps = 0, stored;
  real capture_start, capture_end;
  string path;

  wait_sdram_ready();
  rule_port = 3;
  setup_tables(2);

  path = {out_dir, "/trace.frames"};
  offered_file = $fopen(path, "w");
  if (offered_file == 0) error($sformatf("cannot write %s", path));
  $fwrite(offered_file, "# frames offered on the PHYs, times in ns after the end of the core reset\n");
  for (int p = 0; p < NUM_PORTS; p++) frame_limit[p] = frames;
  capture_start = $realtime;
  all_ports(60);
  while (next_seq[0] < frames || next_seq[1] < frames || next_seq[2] < frames || next_seq[3] < frames) begin
    #(4000);
    for (int p = 0; p < NUM_PORTS; p++) partner_pause(p, 16'd12);
  end
  drain(10000.0);
  capture_end = $realtime;
  $fclose(offered_file);
  offered_file = 0;

  // wait for the store to settle, then write the ring in stored order
  #(20000);
  reg_read(TRACE_STATUS, status);
  reg_read(TRACE_LOST, lost);
  stored = int'(status[20:0]);
  path = {out_dir, "/trace.records"};
  file = $fopen(path, "w");
  $fwrite(file, "# trace records stored in the SDRAM model, in stored order\n");
  for (int r = 0; r < stored; r++) begin
    logic [255:0] record = ring_record(r);
    if (record[255:252] == 4'hF) gaps++;
    $fwrite(file, "%064h\n", record);
  end
  $fclose(file);
  count_missing();
  check_counters();
  check_table_counters(core_frames());
  check_rule_counter(CHAIN_RULE, counter(rule_port, RX_FRAMES) - counter(rule_port, RX_OVERFLOW));
  $display("trace: %0d records stored, %0d lost, %0d gap records, %0d frames offered", stored, lost, gaps,
           next_seq[0] + next_seq[1] + next_seq[2] + next_seq[3]);
  $display("trace: SDRAM writes %0.1f MB/s over %0.1f us, %0d write bursts", real'(stored) * 32.0 /
           (capture_end - capture_start) * 1000.0, (capture_end - capture_start) / 1000.0, sdram.writes);
  if (lost != 0 || gaps != 0) error($sformatf("%0d trace records lost", lost));
  if (stored == 0) error("no trace record stored");
endtask


// RESETS, ONE DOMAIN AT A TIME
// No RX FIFO commit from the moment RXC returns until the RX reset has
// held, and no TX FIFO frame offered in the TX reset.
for (genvar p = 0; p < NUM_PORTS; p++) begin : reset_watch
  logic [11:0] commit_before;
  bit stopped = 1'b0, awaiting_reset = 1'b0;

  always @(posedge phy_rxc[p]) begin
    if (stopped && !clock_stopped[p]) awaiting_reset = 1'b1;
    stopped = clock_stopped[p];
    if (dut.port[p].bridge.rst_rx) awaiting_reset = 1'b0;
    if (time_zero >= 0.0 && awaiting_reset && dut.port[p].bridge.rx_fifo.wr_commit_ptr != commit_before)
      error($sformatf("port %0d: RX FIFO commit after RXC returned, before the RX reset held", p));
    commit_before = dut.port[p].bridge.rx_fifo.wr_commit_ptr;
  end

  always @(posedge clk_tx)
    if (time_zero >= 0.0 && dut.port[p].bridge.frame_ready && dut.port[p].bridge.rst_tx)
      error($sformatf("port %0d: TX FIFO offers a frame in TX reset", p));
end

int  po_seq = 0;

// Packet-out of one 60-byte frame to port route[4], offered from the next
// falling edge of clk_core until taken.
task automatic packet_out();
  bytes_t data, words;
  int count, w = 0;
  make_frame(NUM_PORTS, po_seq, 60, KIND_PLAIN, 0, data);
  sent_state[frame_key(NUM_PORTS, po_seq)] = 1;
  sent_time[frame_key(NUM_PORTS, po_seq)] = $realtime;
  po_seq++;
  words = '{8'h00, 8'h00, 8'h00, 8'(route[NUM_PORTS])};
  foreach (data[i]) words.push_back(data[i]);
  count = (words.size() + 3) / 4;
  while (w < count) begin
    logic [31:0] value = '0;
    for (int b = 0; b < 4; b++) if (4 * w + b < words.size()) value[31 - 8 * b -: 8] = words[4 * w + b];
    po_valid = 1'b1;
    po_data = value;
    po_last = w == count - 1;
    po_bytes = 2'(words.size() % 4);
    @(negedge clk_core);
    if (dut.host_po_ready && core_rst_n) w++;
  end
  po_valid = 1'b0;
endtask

// Register read in the first core cycle after the core reset ends.
task automatic first_cycle_read(input logic [15:0] addr, input logic [31:0] expect_value, input bit check_value);
  bit answered = 1'b0;
  while (bus_busy) @(negedge clk_core);
  bus_busy = 1'b1;
  while (core_rst_n) @(negedge clk_core);
  while (!core_rst_n) @(negedge clk_core);
  bd_req = 1'b1;
  bd_write = 1'b0;
  bd_addr = addr;
  for (int waited = 0; waited < 100; waited++) begin
    @(negedge clk_core);
    bd_req = 1'b0;
    if (dut.host_reg_ack) begin
      answered = 1'b1;
      if (dut.host_reg_error || check_value && dut.host_reg_rdata != expect_value)
        error($sformatf("read of %h in the first cycle after the reset gave %h, error %b", addr,
                        dut.host_reg_rdata, dut.host_reg_error));
      break;
    end
  end
  if (!answered) error($sformatf("read of %h in the first cycle after the reset not answered", addr));
  bus_busy = 1'b0;
endtask

task automatic mid_transmit(input int port);
  real start = $realtime;
  while (phy_tx_ctl[port] !== 1'b1 && $realtime - start < 20000.0) #(1);
  if (phy_tx_ctl[port] !== 1'b1) error($sformatf("port %0d: nothing transmitted for 20 us", port));
  #(100);
endtask

// Core reset by a CONTROL write or a PLL0 loss, seen from the core side alone. The
// exact tables are empty afterwards, so frames sent until they are written
// again may be lost.
task automatic core_reset(input bit by_register);
  real start;
  int po_before = po_seq;
  mid_transmit(1);
  start = $realtime;
  $display("core reset at %0.0f ns", start - time_zero);
  if (by_register) reg_write(REG_CONTROL, 32'd1);
  else begin
    @(negedge clk_core);
    force dut.resets.pll0_lost_core = 1'b1;
    repeat (20) @(negedge clk_core);
    release dut.resets.pll0_lost_core;
  end
  // a core register after the soft reset, a board register after the other
  fork
    if (by_register) first_cycle_read(REG_ID, ID_VALUE, 1'b1);
    else first_cycle_read(port_reg(0, RX_FRAMES), 0, 1'b0);
    begin
      while (core_rst_n) @(negedge clk_core);
      if (verbose) $display("core reset asserted at %0.0f ns", $realtime - time_zero);
      while (!core_rst_n) @(negedge clk_core);
      if (verbose) $display("core reset released at %0.0f ns", $realtime - time_zero);
      packet_out();
      if (verbose) $display("packet-out taken at %0.0f ns", $realtime - time_zero);
    end
  join
  setup_tables(chain_tables);
  loss_from.push_back(start - 30000.0);
  loss_to.push_back($realtime + 2000.0);
  first_frames.push_back(frame_key(NUM_PORTS, po_before));
  $display("core reset (%s) at %0.0f ns, tables restored after %0.0f ns", by_register ? "CONTROL write" : "PLL0 loss on the core side",
           start - time_zero, $realtime - start);
endtask

// TX reset alone. A frame on the wire is cut and sent again whole, and no
// other frame may be lost.
task automatic tx_reset();
  mid_transmit(1);
  tx_cut_from = $realtime - 20000.0;
  tx_cut_to = 1.0e18;
  @(negedge clk_tx);
  force dut.resets.pll0_lost_tx = 1'b1;
  repeat (20) @(negedge clk_tx);
  release dut.resets.pll0_lost_tx;
  tx_cut_to = $realtime + 200.0;
  $display("TX reset at %0.0f ns", tx_cut_from + 20000.0 - time_zero);
endtask

// RX reset of one port by an RXC stop mid-frame. The PHY starts its next
// frame in the RXC cycle in which the port's RX reset ends.
task automatic rx_reset(input int port);
  cut_byte[port] = 8 + 30;
  cut_mode[port] = 1;
  while (cut_mode[port] != 0) #(100);
  hold[port] = 1'b1;
  wait_link_down(port);
  first_frame[port] = 1;
  #(2000);
  clock_stopped[port] = 1'b0;
  while (first_frame[port] != 0) #(10);
  wait_link(port);
  $display("RX reset of port %0d, first frame %0d", port, int'(first_frames[$][31:0]));
endtask

// SDRAM reset alone by a loss of PLL1 lock. The core and the ports must not notice.
task automatic sdram_reset();
  logic [31:0] status;
  force dut.clocks.pll1_locked = 1'b0;
  #(1000);
  release dut.clocks.pll1_locked;
  first_cycle_after_sdram();
  reg_read(TRACE_STATUS, status);
  if (status[31]) error("SDRAM shown initialised right after its reset");
  $display("SDRAM reset, TRACE_STATUS %h", status);
endtask

task automatic first_cycle_after_sdram();
  while (!dut.rst_sdram) @(negedge clk_sdram);
  while (dut.rst_sdram) @(negedge clk_sdram);
endtask

task automatic case_reset_each(input bit with_tx);
  setup_tables(2);
  all_ports(60);
  #(10000);

  // port 3 is link-down through every reset
  hold[3] = 1'b1;
  #(1000);
  inband[3] = STATUS_DOWN;
  wait_link_down(3);

  core_reset(1'b1);
  #(10000);
  core_reset(1'b0);
  #(10000);
  if (with_tx) begin
    tx_reset();
    #(10000);
  end
  for (int p = 0; p < 3; p++) begin
    rx_reset(p);
    #(10000);
  end
  sdram_reset();
  #(10000);

  inband[3] = STATUS_1000;
  wait_link(3);
  hold[3] = 1'b0;
  #(10000);
  drain();
  count_missing();
  check_counters();
  foreach (first_frames[i])
    if (!received.exists(first_frames[i]) && route[int'(first_frames[i] >> 32)] != 3)
      error($sformatf("frame %0d of port %0d, offered as the reset ended, never left", int'(first_frames[i][31:0]),
                      int'(first_frames[i] >> 32)));
  // Frames for a port without link are discarded and counted, unless a core
  // reset took them first.
  for (int p = 0; p < NUM_PORTS; p++)
    if (missing_to[p] > counter(p, TX_LINK_DISCARDS) ||
        missing_to[p] + excused_to[p] < counter(p, TX_LINK_DISCARDS))
      error($sformatf("port %0d: %0d frames for it missing and %0d more in core resets, %0d discarded without link",
                      p, missing_to[p], excused_to[p], counter(p, TX_LINK_DISCARDS)));
  $display("reset_each: %0d frames lost across the two core resets, %0d frames cut by the TX reset",
           excused_missing, cut_on_wire[0] + cut_on_wire[1] + cut_on_wire[2] + cut_on_wire[3]);
endtask

// Board reset in mid-traffic: every domain restarts, the counters clear,
// and traffic runs again once the tables are written again.
task automatic case_reset_board();
  logic [31:0] value;
  real start;
  setup_tables(2);
  all_ports(60);
  #(10000);
  hold[3] = 1'b1;
  #(1000);
  inband[3] = STATUS_DOWN;
  wait_link_down(3);
  mid_transmit(1);
  start = $realtime;
  $display("board reset at %0.0f ns", start - time_zero);
  tx_cut_from = start - 20000.0;
  tx_cut_to = 1.0e18;
  btn_reset_n = 1'b0;
  #(1000);
  btn_reset_n = 1'b1;
  tx_cut_to = $realtime + 2000.0;
  first_cycle_read(REG_ID, ID_VALUE, 1'b1);
  for (int p = 0; p < NUM_PORTS; p++) begin
    reg_read(port_reg(p, RX_FRAMES), value);
    if (value != 0) error($sformatf("port %0d: RX_FRAMES %0d after the board reset", p, value));
  end
  setup_tables(2);
  loss_from.push_back(start - 30000.0);
  loss_to.push_back($realtime + 2000.0);
  inband[3] = STATUS_1000;
  wait_link(3);
  hold[3] = 1'b0;
  #(20000);
  drain();
  count_missing();
  for (int p = 0; p < NUM_PORTS; p++) begin
    if (missing_from[p] != 0) error($sformatf("port %0d: %0d whole frames missing after the board reset", p,
                                               missing_from[p]));
    reg_read(port_reg(p, TX_FRAMES), value);
    if (value == 0) error($sformatf("port %0d: no frame sent after the board reset", p));
  end
  $display("reset_board: %0d frames lost across the reset", excused_missing);
endtask

// USB RESET BY A CLKOUT STOP
// The bridge chip model drives CLKOUT, RXF# and TXE# in case reset_usb and
// in the rate cases, which read the trace out through it. In every other
// case its clock is held stopped, so it checks nothing.
localparam logic [15:0] HOST_DROPS      = 16'h0804;
localparam logic [15:0] MDIO_WRITE_DATA = 16'h0814;
localparam real USB_STOP_NS = 3000.0;
localparam real USB_ANSWER_NS = 50000.0;
localparam byte unsigned FIRST_TAG = 8'hF0;
localparam int CUT_READS = 24;

ofp_usb_chip_model usb (
  .clkout(chip_clkout), .data(usb_data), .rxf_n(chip_rxf_n), .txe_n(chip_txe_n),
  .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

`include "tb_usb_host.svh"

initial begin
  string name;
  void'($value$plusargs("test=%s", name));
  chip_on = name == "reset_usb" || name.substr(0, 3) == "rate";
  if (!chip_on) usb.clock_stopped = 1'b1;
end

// The register backdoor and the packet-out forces hide the bridge's own
// requests, so they are lifted while the host works through the pins.
task automatic backdoor(input bit on);
  if (on) begin
    force dut.host_reg_req = bd_req;
    force dut.host_reg_write = bd_write;
    force dut.host_reg_addr = bd_addr;
    force dut.host_reg_wdata = bd_wdata;
    force dut.host_po_valid = po_valid;
    force dut.host_po_data = po_data;
    force dut.host_po_last = po_last;
    force dut.host_po_bytes = po_bytes;
  end else begin
    release dut.host_reg_req;
    release dut.host_reg_write;
    release dut.host_reg_addr;
    release dut.host_reg_wdata;
    release dut.host_po_valid;
    release dut.host_po_data;
    release dut.host_po_last;
    release dut.host_po_bytes;
  end
endtask

// USB handshakes
// A cycle after rst_usb is seen high every strobe is high and no byte enters
// the inbound crossing. The outbound crossing is never read in the reset.
int usb_resets = 0;
bit rst_usb_before = 1'b0;

always @(posedge dut.rst_usb) if (time_zero >= 0.0) usb_resets++;

always @(negedge usb_clkout)
  if (chip_on && time_zero >= 0.0) begin
    if (rst_usb_before && (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1))
      error($sformatf("USB strobes RD# %b WR# %b OE# %b in the USB reset", usb_rd_n, usb_wr_n, usb_oe_n));
    if (rst_usb_before && dut.host.in_push) error("byte pushed into the inbound crossing in the USB reset");
    if (dut.rst_usb && dut.host.out_pop) error("outbound crossing read in the USB reset");
    rst_usb_before = dut.rst_usb;
  end

// First access
// A read is put into the chip in the USB clock in which the USB side leaves
// its reset.
bit  first_access_armed = 1'b0;
real first_access_ns = -1.0;

always @(negedge dut.host.usb.busy_reset)
  if (first_access_armed) begin
    first_access_armed = 1'b0;
    first_access_ns = $realtime;
    usb_raw_read(FIRST_TAG, REG_ID);
  end

task automatic pin_read(input logic [15:0] addr, output logic [31:0] data);
  byte unsigned kind, status;
  logic [15:0] dropped;
  usb_access(1'b0, addr, 32'd0, kind, status, dropped, data);
  if (kind != MSG_RESPONSE || status != 8'd0)
    error($sformatf("read of %h through the pins: answer %h status %h", addr, kind, status));
endtask

task automatic pin_write(input logic [15:0] addr, input logic [31:0] data);
  byte unsigned kind, status;
  logic [15:0] dropped;
  logic [31:0] unused;
  usb_access(1'b1, addr, data, kind, status, dropped, unused);
  if (kind != MSG_RESPONSE || status != 8'd0)
    error($sformatf("write of %h through the pins: answer %h status %h", addr, kind, status));
endtask

// Stops CLKOUT on a falling edge, while port 1 sends a frame, and starts it
// again after the USB reset has had time to take hold. The first read is
// either put into the chip as the USB side leaves its reset, or, with
// waiting set, already waits in the chip with RXF# low through the reset.
task automatic usb_stop(input bit flush, input bit waiting, input string what);
  int resets = usb_resets;
  $display("USB stop at %0.0f ns: %s, port 1 %s", $realtime - time_zero, what,
           phy_tx_ctl[1] === 1'b1 ? "sending" : "idle");
  if (phy_tx_ctl[1] !== 1'b1) error($sformatf("%s: port 1 not sending at the stop", what));
  usb.stop_clock(flush);
  #(USB_STOP_NS);
  if (waiting) begin
    usb_raw_read(FIRST_TAG, REG_ID);
    first_access_ns = $realtime;
  end else first_access_armed = 1'b1;
  usb.start_clock();
  #(2000);
  if (usb_resets != resets + 1)
    error($sformatf("%s: %0d USB resets for one CLKOUT stop", what, usb_resets - resets));
endtask

// Waits on CLKOUT for the port to start a frame, 20 us at most.
task automatic wait_port_start(input int port);
  int edges = 0;
  while (phy_tx_ctl[port] !== 1'b0 && edges < 1200) begin
    @(negedge chip_clkout);
    edges++;
  end
  while (phy_tx_ctl[port] !== 1'b1 && edges < 1200) begin
    @(negedge chip_clkout);
    edges++;
  end
  if (phy_tx_ctl[port] !== 1'b1) error($sformatf("port %0d starts no frame", port));
endtask

task automatic expect_first_access(input string what);
  byte unsigned kind;
  byte unsigned answer [$];
  usb_raw_answer(USB_ANSWER_NS, kind, answer);
  if (first_access_ns < 0.0) error($sformatf("%s: the USB side never left its reset", what));
  else if (kind != MSG_RESPONSE || answer.size() != 8 || answer[0] != FIRST_TAG || answer[1] != 8'd0 ||
           {answer[4], answer[5], answer[6], answer[7]} != ID_VALUE)
    error($sformatf("%s: read in the first USB cycle after the reset answered %h with %0d bytes", what, kind,
                    answer.size()));
  else $display("%s: read in the first USB cycle after the reset answered", what);
  first_access_ns = -1.0;
endtask

task automatic check_drops(input logic [31:0] earlier, input int added, input string what,
                           output logic [31:0] drops);
  pin_read(HOST_DROPS, drops);
  if (drops != earlier + 32'(added))
    error($sformatf("%s: HOST_DROPS went from %0d to %0d, %0d expected", what, earlier, drops, earlier + added));
endtask

task automatic case_reset_usb();
  bytes_t frame, payload;
  byte unsigned kind;
  byte unsigned answer [$];
  logic [31:0] value, drops, later;
  longint start, discarded;
  int cut_tag, cut_bytes, answered, aborted, next_tag;
  bit first_answered;

  usb.reseed(seed);
  usb.old_state_edges = 4;
  setup_tables(2);
  all_ports(60);
  #(10000);
  hold[3] = 1'b1;
  #(1000);
  inband[3] = STATUS_DOWN;
  wait_link_down(3);

  backdoor(1'b0);
  pin_write(MDIO_WRITE_DATA, 32'h5A5A);
  pin_read(HOST_DROPS, drops);

  // packet-out cut after 500 of its bytes, the rest lost in the chip
  make_frame(NUM_PORTS, po_seq, 1000, KIND_PLAIN, 0, frame);
  sent_state[frame_key(NUM_PORTS, po_seq)] = 2;
  sent_time[frame_key(NUM_PORTS, po_seq)] = $realtime;
  po_seq++;
  packet_out_payload(route[NUM_PORTS], frame, payload);
  start = usb.bytes_to_board;
  usb.send_message(MSG_PACKET_OUT, payload);
  do @(negedge chip_clkout);
  while (usb.bytes_to_board < start + payload.size() && (usb.bytes_to_board < start + 500 || phy_tx_ctl[1] !== 1'b1));
  if (usb.bytes_to_board >= start + payload.size()) error("packet-out not cut in its first bytes");
  usb_stop(1'b1, 1'b0, $sformatf("packet-out after %0d of %0d bytes", usb.bytes_to_board - start, payload.size() + 8));
  expect_first_access("packet-out cut");
  check_drops(drops, 1, "packet-out cut", drops);

  // register write cut after 5 to 9 of its 15 bytes, sent as port 1 starts a frame
  wait_port_start(1);
  start = usb.bytes_to_board;
  usb.send_message(MSG_WRITE, '{8'hE1, MDIO_WRITE_DATA[15:8], MDIO_WRITE_DATA[7:0], 8'h00, 8'h00, 8'hC3, 8'hC3});
  do @(negedge chip_clkout);
  while (usb.bytes_to_board < start + 10 && !(usb.bytes_to_board >= start + 5 && phy_tx_ctl[1] === 1'b1));
  if (usb.bytes_to_board >= start + 10) error("register write not cut within its first 9 bytes");
  usb_stop(1'b1, 1'b0, $sformatf("register write after %0d of 15 bytes", usb.bytes_to_board - start));
  expect_first_access("register write cut");
  check_drops(drops, 1, "register write cut", drops);
  pin_read(MDIO_WRITE_DATA, value);
  if (value != 32'h5A5A) error($sformatf("MDIO_WRITE_DATA %h after its write was cut", value));

  // answers to a run of reads, cut 5 to 8 bytes into one of the last ones,
  // with the first read waiting in the chip through the reset
  discarded = usb.bytes_discarded;
  for (int i = 0; i < CUT_READS; i++) usb_raw_read(8'(i), REG_ID);
  cut_bytes = 0;
  do begin
    @(negedge chip_clkout);
    if (usb.waiting_to_board() == 0 && usb.from_board.size() >= 5 && usb.from_board.size() <= 8 &&
        usb.from_board[0] == 8'hA5 && usb.from_board[1] == MSG_RESPONSE && phy_tx_ctl[1] === 1'b1) begin
      cut_bytes = usb.from_board.size();
      cut_tag = usb.from_board[4];
    end
  end while (cut_bytes == 0 && usb.received(0) < CUT_READS);
  if (cut_bytes == 0) error("no answer caught in the middle");
  else begin
    usb_stop(1'b0, 1'b1, $sformatf("answer to tag %0d after %0d of 16 bytes", cut_tag, cut_bytes));
    answered = 0;
    aborted = 0;
    next_tag = 0;
    first_answered = 1'b0;
    forever begin
      usb_raw_answer(USB_ANSWER_NS, kind, answer);
      if (kind == 0) break;
      if (answer[0] == FIRST_TAG) begin
        if (kind != MSG_RESPONSE || answer[1] != 8'd0 || {answer[4], answer[5], answer[6], answer[7]} != ID_VALUE)
          error("read waiting through the answer cut got a wrong answer");
        first_answered = 1'b1;
        break;
      end
      if (int'(answer[0]) < next_tag || answer[0] >= CUT_READS)
        error($sformatf("answer with tag %0d after tag %0d", answer[0], next_tag - 1));
      if (answer[0] == cut_tag) error($sformatf("the cut answer to tag %0d was sent again", cut_tag));
      next_tag = int'(answer[0]) + 1;
      if (kind == MSG_ABORT && answer[1][1]) aborted++;
      else if (kind == MSG_RESPONSE && answer[1] == 8'd0 && {answer[4], answer[5], answer[6], answer[7]} == ID_VALUE)
        answered++;
      else error($sformatf("tag %0d answered %h with status %h", answer[0], kind, answer[1]));
    end
    if (first_access_ns < 0.0 || !first_answered)
      error("read waiting through the answer cut not answered");
    else $display("answer cut: read waiting through the reset answered");
    first_access_ns = -1.0;
    $display("answer cut: %0d of %0d reads answered, %0d aborted, %0d host bytes discarded", answered, CUT_READS,
             aborted, usb.bytes_discarded - discarded);
    if (answered + aborted != CUT_READS - 1)
      error($sformatf("answer cut: %0d answers and aborts for %0d reads and one cut answer", answered + aborted,
                      CUT_READS));
    if (usb.bytes_discarded - discarded < cut_bytes)
      error($sformatf("answer cut: the host discarded %0d bytes, the cut answer had %0d", usb.bytes_discarded -
                      discarded, cut_bytes));
    check_drops(drops, 0, "answer cut", drops);
  end

  // a whole packet-out after the cuts must leave
  make_frame(NUM_PORTS, po_seq, 60, KIND_PLAIN, 0, frame);
  sent_state[frame_key(NUM_PORTS, po_seq)] = 1;
  sent_time[frame_key(NUM_PORTS, po_seq)] = $realtime;
  po_seq++;
  packet_out_payload(route[NUM_PORTS], frame, payload);
  usb.send_message(MSG_PACKET_OUT, payload);
  pin_read(HOST_DROPS, later);
  if (later != drops) error($sformatf("HOST_DROPS %0d after a whole packet-out, %0d before", later, drops));
  $display("USB cuts: %0d host bytes of cut messages on the first %0d edges after CLKOUT returned, %0d later",
           usb.discarded_since_restart, usb.old_state_edges, usb.late_discards);
  if (usb.late_discards != 0 || usb.late_spanning != 0)
    error($sformatf("%0d bytes outside any message and %0d messages begun before a stop reached the host after the old-state edges",
                    usb.late_discards, usb.late_spanning));
  if (usb.violations != 0) error($sformatf("%0d pin errors at the bridge chip", usb.violations));

  usb_idle();
  backdoor(1'b1);
  inband[3] = STATUS_1000;
  wait_link(3);
  hold[3] = 1'b0;
  #(10000);
  drain();
  count_missing();
  check_counters();
  check_flow_counters();
  if (missing_from[NUM_PORTS] != 0) error("the packet-out sent whole after the cuts never left");
  for (int p = 0; p < NUM_PORTS; p++) begin
    if (missing_to[p] != counter(p, TX_LINK_DISCARDS))
      error($sformatf("port %0d: %0d frames for it missing, %0d discarded without link", p, missing_to[p],
                      counter(p, TX_LINK_DISCARDS)));
    if (counter(p, RX_FRAMES) != frames_sent[p])
      error($sformatf("port %0d: RX_FRAMES %0d, %0d whole frames sent", p, counter(p, RX_FRAMES), frames_sent[p]));
  end
  $display("reset_usb: %0d USB resets, %0d frames left the ports", usb_resets,
           data_frames_seen[0] + data_frames_seen[1] + data_frames_seen[2] + data_frames_seen[3]);
endtask

task automatic run_test();
  case (test_name)
    "link_loss":     case_link_loss();
    "stale_commit":  case_stale_commit();
    "link_speed":    case_link_speed();
    "rx_wrap":       case_rx_wrap();
    "pause_headroom": case_pause_headroom();
    "reset_each":    case_reset_each(1'b0);
    "reset_tx":      case_reset_each(1'b1);
    "reset_board":   case_reset_board();
    "reset_usb":     case_reset_usb();
    "sdram_power_up": if (sdram_errors_at_reset != 0) error("SDRAM commands before the power-up wait");
    "rate64":        case_rate(64, 2, 100000 * scale);
    "rate128":       case_rate(128, 2, 100000 * scale);
    "rate256":       case_rate(256, 4, 100000 * scale);
    "rate_short":    case_rate(64, 2, 4000 * scale);
    "rate64_fields", "rate_short_fields": begin
      frame_shape(EDITS_FIELDS, 1, 1, 1'b0);
      case_rate(64, 2, (test_name == "rate64_fields" ? 100000 : 4000) * scale);
    end
    "rate64_swap", "rate_short_swap": begin
      frame_shape(EDITS_SWAP, 0, 2, 1'b0);
      case_rate(64, 2, (test_name == "rate64_swap" ? 100000 : 4000) * scale);
    end
    "rate64_tags", "rate_short_tags": begin
      frame_shape(EDITS_TAGS, 2, 0, 1'b0);
      case_rate(64, 2, (test_name == "rate64_tags" ? 100000 : 4000) * scale);
    end
    "rate256_fields": begin
      frame_shape(EDITS_FIELDS, 1, 1, 1'b1);
      case_rate(256, 4, 100000 * scale);
    end
    "trace":         case_trace(8000 * scale);
    default: error($sformatf("no test %s", test_name));
  endcase
endtask

// Host bridge alone between the bridge chip model and models of the core's register bus and lanes.
module tb_host_bridge;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned bytes_t [$];

  longint unsigned seed = 1;
  string only = "";
  tb_random rng = new(1);
  int unsigned errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.0f ns: %s", $realtime, text);
  endfunction

  // CLOCKS AND RESETS
  logic clk_25m = 1'b0, clk_core = 1'b0, clk_other = 1'b0;
  logic btn_reset_n = 1'b0, soft_reset_req = 1'b0;
  logic sys_core, sys_tx, rst_core, rst_tx, sys_sdram, rst_sdram, rst_usb;

  always #20 clk_25m = ~clk_25m;
  always #10.003 clk_core = ~clk_core;
  always #5 clk_other = ~clk_other;

  // BRIDGE CHIP
  wire  [7:0] usb_data;
  logic       usb_clkout, usb_rxf_n, usb_txe_n;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [7:0] usb_data_out;
  logic       usb_data_drive;

  ofp_usb_chip_model usb (
    .clkout(usb_clkout), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  assign usb_data = usb_data_drive ? usb_data_out : 8'bzzzz_zzzz;

  ofp_resets resets (
    .clk_25m, .btn_reset_n, .clk_core, .pll0_locked(1'b1), .soft_reset_req, .clk_tx(clk_other),
    .clk_sdram(clk_other), .pll1_locked(1'b1), .clk_usb(usb_clkout), .sys_core, .sys_tx, .rst_core, .rst_tx,
    .sys_sdram, .rst_sdram, .rst_usb);

  // BRIDGE
  logic        reg_req, reg_write, reg_ack = 1'b0, reg_error = 1'b0;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata = '0;
  logic        po_valid, po_ready = 1'b0, po_last;
  logic [31:0] po_data;
  logic [1:0]  po_bytes;
  logic        pi_valid = 1'b0, pi_ready, pi_last = 1'b0;
  logic [31:0] pi_data = '0;
  logic [1:0]  pi_bytes = '0;
  logic        readout_valid = 1'b0, readout_ready;
  logic [31:0] readout_data = '0;
  logic        usb_up;
  logic [15:0] drop_count;

  ofp_host_bridge dut (
    .clk_core, .sys_core, .rst_core, .clk_usb(usb_clkout), .rst_usb,
    .usb_data_in(usb_data), .usb_data_out, .usb_data_drive, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .po_valid, .po_ready, .po_data, .po_last, .po_bytes,
    .pi_valid, .pi_ready, .pi_data, .pi_last, .pi_bytes,
    .readout_valid, .readout_ready, .readout_data,
    .usb_up, .drop_count);

  `include "tb_usb_host.svh"

  // CORE REGISTER BUS MODEL
  // Addresses 0xF000 and up answer with reg_error, and 0xE000 and up answer
  // only after hold_cycles, so that a request can be kept open across a reset.
  // The lanes and the bus are driven at the falling edge of clk_core.
  logic [31:0] registers [256];
  int unsigned bus_requests = 0;
  int          hold_cycles = 4000;
  bit          open_request = 1'b0;

  initial foreach (registers[i]) registers[i] = 32'h0 + i;

  initial begin
    forever begin
      @(negedge clk_core);
      reg_ack = 1'b0;
      if (reg_req !== 1'b1) continue;
      if (open_request) error("second register request while one is open");
      if (rst_core) error("register request during the core reset");
      bus_requests++;
      open_request = 1'b1;
      fork
        begin
          bit write;
          logic [15:0] addr;
          logic [31:0] data;
          int wait_cycles;
          write = reg_write;
          addr = reg_addr;
          data = reg_wdata;
          wait_cycles = addr >= 16'hE000 && addr < 16'hF000 ? hold_cycles : int'(rng.range(0, 5));
          repeat (wait_cycles) begin
            @(negedge clk_core);
            if (rst_core) break;
          end
          if (!rst_core) begin
            reg_ack = 1'b1;
            reg_error = addr >= 16'hF000;
            reg_rdata = reg_error || write ? 32'd0 : registers[addr[9:2]];
            if (write && !reg_error) registers[addr[9:2]] = data;
            @(negedge clk_core);
            reg_ack = 1'b0;
          end
          open_request = 1'b0;
        end
      join_none
    end
  end

  // PACKET-OUT LANE MODEL
  bytes_t packet_outs [$];
  bytes_t po_now;
  int     po_stall = 20;

  initial begin
    bytes_t empty;
    forever begin
      @(negedge clk_core);
      po_ready = !rng.chance(po_stall);
      #1;
      if (po_valid && rst_core) error("po_valid during the core reset");
      if (po_valid && po_ready) begin
        for (int b = 0; b < 4; b++)
          if (!po_last || po_bytes == 2'd0 || b < int'(po_bytes)) po_now.push_back(po_data[31 - 8*b -: 8]);
        if (po_last) begin
          packet_outs.push_back(po_now);
          po_now = empty;
        end
      end
    end
  end

  // PACKET-IN LANE MODEL
  // Frames are offered with the core's header word, a word at a time with gaps.
  bytes_t pi_queue [$];

  initial begin
    forever begin
      bytes_t frame;
      int words;
      logic [31:0] header;
      @(negedge clk_core);
      if (pi_queue.size() == 0 || rst_core) continue;
      frame = pi_queue.pop_front();
      header = {5'd0, 11'(frame.size()), 6'd0, 2'd1, 1'b0, 3'd2, 2'd0, 2'd1};
      words = (frame.size() + 3) / 4;
      for (int w = -1; w < words; w++) begin
        while (rng.chance(10)) @(negedge clk_core);
        pi_valid = 1'b1;
        pi_last = w == words - 1;
        pi_bytes = 2'(frame.size() % 4);
        if (w < 0) pi_data = header;
        else for (int b = 0; b < 4; b++) pi_data[31 - 8*b -: 8] = 4*w + b < frame.size() ? frame[4*w + b] : 8'd0;
        do begin
          #1;
          if (pi_ready) break;
          @(negedge clk_core);
        end while (1);
        @(negedge clk_core);
        pi_valid = 1'b0;
      end
    end
  end

  // TRACE READOUT MODEL
  // The store hands out whole records only, but their words may be spread
  // over many cycles.
  int unsigned readout_words = 0, readout_sent = 0;
  int unsigned readout_stall = 10;

  initial
    forever begin
      @(negedge clk_core);
      #1;
      if (readout_valid && readout_ready) readout_sent++;
      #1;
      readout_valid = readout_sent < readout_words && !rng.chance(readout_stall);
      readout_data = 32'hC0DE_0000 + readout_sent;
    end

  // HELPERS
  function automatic bytes_t random_frame(input int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(8'(rng.below(256)));
    return frame;
  endfunction

  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value, input byte unsigned want_status);
    byte unsigned kind, status;
    logic [15:0] dropped;
    logic [31:0] rdata;
    usb_access(1'b0, addr, 32'd0, kind, status, dropped, rdata);
    if (kind != MSG_RESPONSE || status != want_status || rdata != value)
      error($sformatf("read %h: answer %h status %0d data %h, expected status %0d data %h", addr, kind, status,
                      rdata, want_status, value));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] value);
    byte unsigned kind, status;
    logic [15:0] dropped;
    logic [31:0] rdata;
    usb_access(1'b1, addr, value, kind, status, dropped, rdata);
    if (kind != MSG_RESPONSE || status != 0) error($sformatf("write %h: answer %h status %0d", addr, kind, status));
  endtask

  // drop count that the next answer carries
  task automatic drops_now(output int count);
    byte unsigned kind, status;
    logic [15:0] dropped;
    logic [31:0] rdata;
    usb_access(1'b0, 16'h0000, 32'd0, kind, status, dropped, rdata);
    if (kind != MSG_RESPONSE) error("no answer to a plain read");
    count = dropped;
  endtask

  task automatic expect_drops(input int earlier, input int added, input string what);
    int now;
    drops_now(now);
    if (now != earlier + added) error($sformatf("%s: drop count went from %0d to %0d, expected +%0d", what, earlier,
                                               now, added));
  endtask

  function automatic bytes_t framed(input byte unsigned kind, input bytes_t payload);
    bytes_t body, all;
    logic [31:0] crc;
    body = {kind, 8'(payload.size() >> 8), 8'(payload.size())};
    foreach (payload[i]) body.push_back(payload[i]);
    crc = usb.crc32(body);
    all = {8'hA5};
    foreach (body[i]) all.push_back(body[i]);
    for (int b = 0; b < 4; b++) all.push_back(crc[8*b +: 8]);
    return all;
  endfunction

  // CASES
  task automatic case_registers();
    logic [31:0] values [16];
    for (int i = 0; i < 16; i++) begin
      values[i] = rng.word();
      write_expect(16'h0100 + 16'(4 * i), values[i]);
    end
    for (int i = 15; i >= 0; i--) read_expect(16'h0100 + 16'(4 * i), values[i], 8'd0);
    read_expect(16'hF004, 32'd0, 8'd1);
    read_expect(16'h0010, registers[4], 8'd0);
  endtask

  // stray bytes as the very first input after the board reset count once
  task automatic case_first_stray();
    usb.send_bytes({8'h5A, 8'h00, 8'hC3});
    expect_drops(0, 1, "stray bytes first after the board reset");
    usb.send_bytes({8'h11, 8'h22});
    expect_drops(1, 1, "stray bytes after a good message");
  endtask

  task automatic case_drops();
    int earlier, requests;
    bytes_t message;
    drops_now(earlier);
    requests = bus_requests;

    // wrong CRC on a write
    message = framed(MSG_WRITE, {8'd9, 8'h01, 8'h40, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    message[6] ^= 8'h10;
    usb.send_bytes(message);
    expect_drops(earlier, 1, "wrong CRC");
    if (registers[8'h50] == 32'hDEADBEEF) error("a write with a wrong CRC reached the bus");

    // unknown type, then a length outside its range
    usb.send_bytes(framed(8'h07, {8'd1, 8'd2, 8'd3}));
    expect_drops(earlier + 1, 1, "unknown type");
    usb.send_bytes(framed(MSG_READ, {8'd1, 8'd2, 8'd3, 8'd4}));
    expect_drops(earlier + 2, 1, "read of length 4");

    // stray bytes between good messages count once per run
    usb.send_bytes({8'h11, 8'h22, 8'h33, 8'h44});
    expect_drops(earlier + 3, 1, "stray bytes");

    // a packet-out with a wrong CRC never reaches the lane
    begin
      bytes_t payload;
      packet_out_payload(1, random_frame(100), payload);
      message = framed(MSG_PACKET_OUT, payload);
      message[message.size() - 1] ^= 8'h01;
      usb.send_bytes(message);
      expect_drops(earlier + 4, 1, "packet-out with a wrong CRC");
      cycles(200);
      if (packet_outs.size() != 0) error("a packet-out with a wrong CRC reached the lane");
      packet_outs.delete();
    end
    if (bus_requests - requests != 5) error($sformatf("%0d bus requests for 5 good messages", bus_requests - requests));
  endtask

  task automatic case_packet_out();
    bytes_t sent [$];
    int lengths [6] = '{60, 61, 62, 63, 1534, 523};
    foreach (lengths[i]) begin
      bytes_t payload;
      packet_out_payload(i % 4, random_frame(lengths[i]), payload);
      sent.push_back(payload);
      usb.send_message(MSG_PACKET_OUT, payload);
    end
    for (int waited = 0; waited < 4000 && packet_outs.size() < sent.size(); waited++) #100;
    if (packet_outs.size() != sent.size())
      error($sformatf("%0d of %0d packet-out frames reached the lane", packet_outs.size(), sent.size()));
    foreach (packet_outs[i])
      if (i < sent.size() && !same(packet_outs[i], sent[i]))
        error($sformatf("packet-out %0d differs on the lane (%0d bytes, sent %0d)", i, packet_outs[i].size(),
                        sent[i].size()));
    packet_outs.delete();
  endtask

  task automatic case_packet_in();
    bytes_t frames [$];
    int lengths [5] = '{60, 64, 65, 1534, 701};
    foreach (lengths[i]) begin
      frames.push_back(random_frame(lengths[i]));
      pi_queue.push_back(frames[i]);
    end
    foreach (frames[i]) begin
      bytes_t payload;
      real at;
      bit timed_out = 1'b0;
      fork
        usb.receive_packet_in(payload, at);
        begin #400000; timed_out = 1'b1; end
      join_any
      disable fork;
      if (timed_out) begin
        error($sformatf("packet-in %0d never arrived", i));
        break;
      end
      if (payload.size() != frames[i].size() + 4 || {payload[0][2:0], payload[1]} != 11'(frames[i].size()) ||
          !same(payload[4:$], frames[i]))
        error($sformatf("packet-in %0d: %0d payload bytes for a %0d-byte frame", i, payload.size(),
                        frames[i].size()));
    end
  endtask

  // Trace words come out in order, and every message carries whole 32-byte records.
  task automatic case_trace(input int records, input int stall);
    int words = 8 * records;
    int received = 0, messages = 0;
    readout_stall = stall;
    readout_words += words;
    while (received < words) begin
      bytes_t payload;
      bit timed_out = 1'b0;
      fork
        usb.receive_trace(payload);
        begin #400000; timed_out = 1'b1; end
      join_any
      disable fork;
      if (timed_out) begin
        error($sformatf("trace readout stopped after %0d of %0d words", received, words));
        return;
      end
      messages++;
      if (payload.size() % 32 != 0 || payload.size() == 0 || payload.size() > 512)
        error($sformatf("trace readout message of %0d bytes, not whole records", payload.size()));
      for (int w = 0; w < payload.size() / 4; w++) begin
        logic [31:0] value = {payload[4*w], payload[4*w + 1], payload[4*w + 2], payload[4*w + 3]};
        if (value != 32'hC0DE_0000 + 32'(readout_words - words + received))
          error($sformatf("trace word %0d reads %h", received, value));
        received++;
      end
    end
    readout_stall = 10;
    $display("%0d trace words in %0d messages", received, messages);
  endtask

  // The bridge keeps up with the host, and the host never takes more than its rate.
  task automatic case_rate(input real mbps);
    longint start_bytes;
    real start_ns, elapsed, rate;
    usb.set_rate(mbps);
    for (int i = 0; i < 24; i++) pi_queue.push_back(random_frame(1000));
    wait (usb.bytes_from_board > 0 && pi_valid);
    start_bytes = usb.bytes_from_board;
    start_ns = $realtime;
    for (int i = 0; i < 24; i++) begin
      bytes_t payload;
      real at;
      usb.receive_packet_in(payload, at);
    end
    elapsed = $realtime - start_ns;
    rate = real'(usb.bytes_from_board - start_bytes) * 1000.0 / elapsed;
    $display("host at %0.1f MB/s took %0d bytes in %0.0f ns, %0.2f MB/s", mbps,
             usb.bytes_from_board - start_bytes, elapsed, rate);
    if (real'(usb.bytes_from_board - start_bytes) > (elapsed / (1000.0 / mbps)) + 65.0)
      error($sformatf("host took more than %0.1f MB/s", mbps));
    if (rate < 0.9 * mbps) error($sformatf("bridge sent %0.2f MB/s to a host taking %0.1f MB/s", rate, mbps));
    usb.set_rate(40.0);
  endtask

  // A core reset loses the open request, which gets an abort with bit 0.
  // The next request is answered.
  task automatic case_core_reset();
    byte unsigned kind, status;
    logic [15:0] dropped;
    logic [31:0] rdata;
    fork
      usb_access(1'b0, 16'hE000, 32'd0, kind, status, dropped, rdata);
      begin
        wait (open_request);
        cycles(50);
        @(negedge clk_core);
        soft_reset_req = 1'b1;
        @(negedge clk_core);
        soft_reset_req = 1'b0;
      end
    join
    if (kind != MSG_ABORT || status[0] != 1'b1) error($sformatf("read cut by a core reset: answer %h reason %h", kind,
                                                                status));
    read_expect(16'h0020, registers[8], 8'd0);
  endtask

  // CLKOUT stops in the middle of a packet-out. The cut frame never reaches
  // the lane, and a read right after CLKOUT returns is answered.
  task automatic case_cut_packet_out();
    bytes_t payload;
    int earlier;
    drops_now(earlier);
    packet_out_payload(2, random_frame(1200), payload);
    usb.send_message(MSG_PACKET_OUT, payload);
    wait (usb.bytes_to_board > 0 && usb.waiting_to_board() < 600);
    usb.stop_clock(1'b1);
    #3000;
    usb.start_clock();
    wait (usb_up);
    read_expect(16'h0024, registers[9], 8'd0);
    cycles(500);
    if (packet_outs.size() != 0) error("a packet-out cut by CLKOUT loss reached the lane");
    packet_outs.delete();
    expect_drops(earlier, 1, "packet-out cut by CLKOUT loss");
  endtask

  // CLKOUT stops while a read waits for the core. The answer is an abort with
  // bit 1, or none when the request had not passed its check.
  task automatic case_cut_read();
    byte unsigned kind, status;
    logic [15:0] dropped;
    logic [31:0] rdata;
    fork
      usb_access(1'b0, 16'hE004, 32'd0, kind, status, dropped, rdata);
      begin
        wait (open_request);
        usb.stop_clock(1'b0);
        #3000;
        usb.start_clock();
      end
    join
    if (!(kind == MSG_ABORT && status[1] == 1'b1))
      error($sformatf("read cut by CLKOUT loss: answer %h reason %h", kind, status));
    read_expect(16'h0028, registers[10], 8'd0);
  endtask

  // After a USB reset the untaken rest of an outbound message is never sent.
  // Only the bytes taken on the first edges after CLKOUT returns, while the
  // USB side still runs on its old state, may belong to the cut message.
  task automatic case_cut_outbound();
    bytes_t payload;
    real at;
    longint start;
    usb.set_rate(4.0);
    start = usb.bytes_from_board;
    pi_queue.push_back(random_frame(1400));
    wait (usb.bytes_from_board > start + 200);
    usb.stop_clock(1'b0);
    usb.set_rate(40.0);
    #3000;
    usb.start_clock();
    wait (usb_up);
    read_expect(16'h002C, registers[11], 8'd0);
    cycles(3000);
    $display("cut_outbound: %0d bytes of the cut message sent on the first %0d edges after CLKOUT returned",
             usb.discarded_since_restart, usb.old_state_edges);
    if (usb.late_discards != 0 || usb.late_spanning != 0)
      error($sformatf("after the first %0d edges of CLKOUT the host discarded %0d bytes and read %0d messages begun before the cut",
                      usb.old_state_edges, usb.late_discards, usb.late_spanning));
    usb.packet_ins.delete();
  endtask

  // RUN
  `include "tb_case_list.svh"

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("only=%s", only));
    rng = new(seed);
    $display("seed %0d", seed);

    #300;
    btn_reset_n = 1'b1;
    fork
      wait (usb_up === 1'b1);
      #100000;
    join_any
    disable fork;
    if (usb_up !== 1'b1) error("usb_up never rose after the board reset");

    if (selected("first_stray")) case_first_stray();
    if (selected("registers")) case_registers();
    if (selected("drops")) case_drops();
    if (selected("packet_out")) case_packet_out();
    if (selected("packet_in")) case_packet_in();
    if (selected("trace")) case_trace(38, 10);
    if (selected("rate")) begin
      case_rate(40.0);
      case_rate(10.0);
    end
    if (selected("core_reset")) case_core_reset();
    if (selected("cut_packet_out")) case_cut_packet_out();
    if (selected("cut_read")) case_cut_read();
    if (selected("trace_records")) case_trace(24, 70);
    if (selected("cut_outbound")) case_cut_outbound();

    cycles(100);
    if (usb.violations != 0) errors += usb.violations;
    $display("%0d accesses, %0d bytes to the board, %0d from it, %0d discarded by the host", host_accesses,
             usb.bytes_to_board, usb.bytes_from_board, usb.bytes_discarded);
    if (errors == 0) $display("PASS host_bridge %s seed %0d", only == "" ? "all" : only, seed);
    else $display("FAIL host_bridge %s seed %0d: %0d errors", only == "" ? "all" : only, seed, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL host_bridge time-out");
    $finish;
  end

endmodule

// Board registers alone, against the register table and answer rules of the interface notes.
module tb_board_regs;
  import ofp_pkg::*;
  import tb_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNTERS = 11;
  localparam logic [15:0] HOST_STATUS = 16'h0800;
  localparam logic [15:0] HOST_DROPS = 16'h0804;
  localparam logic [15:0] MDIO_COMMAND = 16'h0810;
  localparam logic [15:0] MDIO_WRITE_DATA = 16'h0814;
  localparam logic [15:0] MDIO_STATUS = 16'h0818;
  localparam logic [15:0] PORT_BASE = 16'h0900;
  localparam int MDIO_FRAME_CYCLES = 1280;   // 64 MDC periods of 20 core cycles

  // counter c of a port sits at 0x04 + 4c, and bit c says whether it counts on RXC
  localparam string NAMES [COUNTERS] = '{"RX_FRAMES", "RX_OVERFLOW", "RX_FCS_ERRORS", "RX_RUNTS", "RX_PAUSE",
                                         "TX_FRAMES", "TX_PAUSE", "TX_LINK_DISCARDS", "RX_OVERSIZE", "RX_CODE_ERRORS",
                                         "RX_LINK_DROPS"};
  localparam bit RX_SIDE [COUNTERS] = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1};

  longint unsigned seed = 1;
  tb_random rng;
  int unsigned errors = 0, checks = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.0f ns: %s", $realtime, text);
  endfunction

  // CLOCK AND RESETS
  logic clk = 1'b0, sys_core = 1'b1, rst_core = 1'b1;
  longint cycle = 0;

  always #10 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        host_req = 1'b0, host_write = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack, host_error;
  logic [31:0] host_rdata;
  logic        core_req, core_write, core_ack = 1'b0, core_error = 1'b0;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata = '0;
  logic        store_req, store_ack = 1'b0, store_error = 1'b0;
  logic [31:0] store_rdata = '0;
  logic [NUM_PORTS-1:0][COUNTERS-1:0][31:0] count_gray = '0;
  logic [NUM_PORTS-1:0] rx_ready = '0, tx_ready = '0, link_up = '0, pause_rx = '0, pause_tx = '0;
  logic [NUM_PORTS-1:0][3:0] inband = '0;
  logic        usb_up = 1'b0;
  logic [15:0] drop_count = '0;
  logic        mdio_start, mdio_write, mdio_busy = 1'b0, mdio_no_answer = 1'b0;
  logic [1:0]  mdio_port;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_wdata, mdio_rdata = '0;

  ofp_board_regs dut (
    .clk, .sys_core, .rst_core,
    .host_req, .host_write, .host_addr, .host_wdata, .host_ack, .host_rdata, .host_error,
    .core_req, .core_write, .core_addr, .core_wdata, .core_ack, .core_rdata, .core_error,
    .store_req, .store_ack, .store_rdata, .store_error,
    .count_gray, .rx_counts_ready(rx_ready), .tx_counts_ready(tx_ready), .link_up, .pause_rx, .pause_tx,
    .inband_status(inband), .usb_up, .host_drop_count(drop_count),
    .mdio_start, .mdio_write, .mdio_port, .mdio_phy, .mdio_register, .mdio_wdata, .mdio_busy, .mdio_rdata,
    .mdio_no_answer);

  // COUNTER VALUES
  // Each counter is kept in binary here and driven as its Gray code, as the
  // counting domain would.
  logic [31:0] value [NUM_PORTS][COUNTERS];

  function automatic logic [31:0] gray(input logic [31:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic void set_counter(input int port, input int counter, input logic [31:0] binary);
    value[port][counter] = binary;
    count_gray[port][counter] = gray(binary);
  endfunction

  // CORE AND TRACE STORE MODELS
  // The core answers after 3 cycles with data from the address, the store
  // after one cycle, so that a forwarded answer can be told from the block's own.
  int unsigned core_requests = 0, store_requests = 0;

  always @(posedge clk) begin
    if (core_req && core_addr[15:11] == 5'b00001) error($sformatf("board address %h reached the core", core_addr));
    if (core_req) begin
      core_requests++;
      if (host_req !== 1'b1 || core_write !== host_write || core_addr !== host_addr || core_wdata !== host_wdata)
        error("core request differs from the host request of its cycle");
      fork
        begin
          logic [15:0] addr = core_addr;
          repeat (3) @(posedge clk);
          core_ack <= 1'b1;
          core_rdata <= {addr, ~addr};
          core_error <= addr[15:12] == 4'hF;
          @(posedge clk);
          core_ack <= 1'b0;
        end
      join_none
    end
    if (store_req) begin
      store_requests++;
      fork
        begin
          logic [15:0] addr = host_addr;
          @(posedge clk);
          store_ack <= 1'b1;
          store_rdata <= {16'h5709, addr};
          store_error <= addr[7:0] > 8'h08;
          @(posedge clk);
          store_ack <= 1'b0;
        end
      join_none
    end
  end

  // MDIO MASTER MODEL
  // Busy from the cycle after the start for one frame.
  int unsigned mdio_frames = 0;
  logic [31:0] mdio_last_command;

  always @(posedge clk)
    if (mdio_start) begin
      mdio_frames++;
      mdio_last_command = {mdio_write, 3'd0, 6'd0, mdio_port, 3'd0, mdio_phy, 3'd0, mdio_register};
      fork
        begin
          mdio_busy <= 1'b1;
          repeat (MDIO_FRAME_CYCLES) @(posedge clk);
          mdio_rdata <= 16'h1000 + 16'(mdio_frames);
          mdio_no_answer <= mdio_phy == 5'd31;
          mdio_busy <= 1'b0;
        end
      join_none
    end

  // ACCESS
  // The request is set up after the falling edge and held for one rising edge.
  // Board answers come exactly two cycles later, others as their source answers.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit failed, output int latency);
    longint issued;
    @(negedge clk);
    host_req = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    @(posedge clk);
    issued = cycle;
    @(negedge clk);
    host_req = 1'b0;
    latency = -1;
    rdata = 'x;
    failed = 1'b1;
    for (int waited = 0; waited < 20; waited++) begin
      @(posedge clk);
      #1;
      if (host_ack) begin
        latency = int'(cycle - issued);
        rdata = host_rdata;
        failed = host_error;
        @(posedge clk);
        #1;
        if (host_ack) error($sformatf("%h: reg_ack held for two cycles", addr));
        break;
      end
    end
  endtask

  // A board register answers in exactly two cycles.
  task automatic board(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit want_error,
                       output logic [31:0] rdata);
    bit failed;
    int latency;
    int requests = core_requests;
    access(write, addr, wdata, rdata, failed, latency);
    checks++;
    if (latency != 2) error($sformatf("%s %h answered after %0d cycles", write ? "write" : "read", addr, latency));
    if (failed != want_error) error($sformatf("%s %h: reg_error %b", write ? "write" : "read", addr, failed));
    if (failed && rdata != 0) error($sformatf("%s %h: read data %h with reg_error", write ? "write" : "read", addr,
                                              rdata));
    if (core_requests != requests) error($sformatf("board request %h reached the core", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string name);
    logic [31:0] rdata;
    board(1'b0, addr, 32'd0, 1'b0, rdata);
    if (rdata !== want) error($sformatf("%s (%h) reads %h, expected %h", name, addr, rdata, want));
  endtask

  task automatic expect_refused(input bit write, input logic [15:0] addr, input string why);
    logic [31:0] rdata;
    board(write, addr, 32'hFFFF_FFFF, 1'b1, rdata);
  endtask

  function automatic logic [15:0] counter_addr(input int port, input int counter);
    return PORT_BASE + 16'(64 * port) + 16'(4 + 4 * counter);
  endfunction

  // CASES
  // Reset values, with every counting side still clearing.
  task automatic case_reset_values();
    expect_read(HOST_STATUS, 32'd0, "HOST_STATUS");
    expect_read(HOST_DROPS, 32'd0, "HOST_DROPS");
    expect_read(MDIO_COMMAND, 32'd0, "MDIO_COMMAND");
    expect_read(MDIO_WRITE_DATA, 32'd0, "MDIO_WRITE_DATA");
    expect_read(MDIO_STATUS, 32'd0, "MDIO_STATUS");
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_read(PORT_BASE + 16'(64 * p), 32'd0, $sformatf("PORT_STATUS(%0d)", p));
      for (int c = 0; c < COUNTERS; c++) begin
        set_counter(p, c, rng.word());
        repeat (3) @(posedge clk);
        expect_read(counter_addr(p, c), 32'd0, $sformatf("%s(%0d) before its clear ends", NAMES[c], p));
      end
    end
  endtask

  // Every counter of every port, with the valid bit of its own domain only.
  task automatic case_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_ready[p] = 1'b1;
      for (int c = 0; c < COUNTERS; c++) set_counter(p, c, rng.word());
      repeat (4) @(posedge clk);
      expect_read(PORT_BASE + 16'(64 * p), 32'h100, $sformatf("PORT_STATUS(%0d) with RX counters valid", p));
      for (int c = 0; c < COUNTERS; c++)
        expect_read(counter_addr(p, c), RX_SIDE[c] ? value[p][c] : 32'd0,
                    $sformatf("%s(%0d) with RX counters valid", NAMES[c], p));
      tx_ready[p] = 1'b1;
      rx_ready[p] = 1'b0;
      repeat (4) @(posedge clk);
      expect_read(PORT_BASE + 16'(64 * p), 32'h200, $sformatf("PORT_STATUS(%0d) with TX counters valid", p));
      for (int c = 0; c < COUNTERS; c++)
        expect_read(counter_addr(p, c), RX_SIDE[c] ? 32'd0 : value[p][c],
                    $sformatf("%s(%0d) with TX counters valid", NAMES[c], p));
      rx_ready[p] = 1'b1;
    end
    repeat (4) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < COUNTERS; c++)
        expect_read(counter_addr(p, c), value[p][c], $sformatf("%s(%0d)", NAMES[c], p));
  endtask

  // A counter stepping once a core cycle through carries and the wrap. Every
  // read must give a value the counter held, at most 148 ns before reg_req.
  task automatic case_counter_steps();
    logic [31:0] history [longint];
    logic [31:0] starts [4] = '{32'h0000_0FF0, 32'h7FFF_FFC0, 32'hFFFF_FFC0, 32'h00FF_FFE0};
    bit stepping;
    int reads = 0;
    foreach (starts[s]) begin
      int port = s, counter = rng.below(COUNTERS);
      set_counter(port, counter, starts[s]);
      repeat (4) @(posedge clk);
      history[cycle] = starts[s];
      stepping = 1'b1;
      fork
        while (stepping) begin
          @(negedge clk);
          set_counter(port, counter, value[port][counter] + 1);
          history[cycle] = value[port][counter];
        end
        begin
          repeat (30) begin
            logic [31:0] rdata;
            longint issued;
            bit held;
            issued = cycle + 1;
            board(1'b0, counter_addr(port, counter), 32'd0, 1'b0, rdata);
            held = 1'b0;
            for (longint k = issued - 7; k <= issued; k++) if (history.exists(k) && history[k] == rdata) held = 1'b1;
            if (!held) error($sformatf("%s(%0d) read %h, not a value held in the 7 cycles before reg_req",
                                       NAMES[counter], port, rdata));
            reads++;
            repeat (rng.below(3)) @(posedge clk);
          end
          stepping = 1'b0;
        end
      join
      history.delete();
    end
    $display("counter steps: %0d reads across carries and the wrap", reads);
  endtask

  // Link, PAUSE and in-band status. The in-band nibble changes at most once in
  // five RXC cycles, so it is held here for ten core cycles at least.
  task automatic case_port_status();
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [2:0] levels = 3'(rng.below(8));
      logic [3:0] nibble = 4'(rng.below(16));
      link_up[p] = levels[0];
      pause_rx[p] = levels[1];
      pause_tx[p] = levels[2];
      inband[p] = nibble;
      repeat (10) @(posedge clk);
      expect_read(PORT_BASE + 16'(64 * p), {22'd0, tx_ready[p], rx_ready[p], nibble, 1'b0, levels},
                  $sformatf("PORT_STATUS(%0d)", p));
    end
    link_up = '1;
    inband = {4{4'b1101}};
    repeat (10) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_read(PORT_BASE + 16'(64 * p), {22'd0, tx_ready[p], rx_ready[p], 4'b1101, 1'b0, pause_tx[p],
                                            pause_rx[p], 1'b1}, $sformatf("PORT_STATUS(%0d) at 1000 Mb/s", p));
  endtask

  // HOST_STATUS and HOST_DROPS, the bridge's 16-bit count widened across its wraps.
  logic [31:0] drops_total = 0;

  task automatic case_host();
    logic [31:0] total = 0;
    usb_up = 1'b1;
    repeat (2) @(posedge clk);
    expect_read(HOST_STATUS, 32'd1, "HOST_STATUS with the USB side up");
    for (int step = 0; step < 5; step++) begin
      int added = step == 2 ? 16'hFFF8 : int'(rng.below(40000));
      for (int i = 0; i < added; i += 1000) begin
        int now = i + 1000 > added ? added - i : 1000;
        @(negedge clk);
        total += 32'(now);
        drop_count = total[15:0];
      end
      repeat (3) @(posedge clk);
      expect_read(HOST_DROPS, total, "HOST_DROPS");
    end
    usb_up = 1'b0;
    repeat (2) @(posedge clk);
    expect_read(HOST_STATUS, 32'd0, "HOST_STATUS with the USB side down");
    if (total < 32'h0001_0000) error("HOST_DROPS never wrapped its 16-bit source");

    // a wrap within one step of the count
    @(negedge clk);
    drop_count = 16'hFFF0;
    repeat (3) @(posedge clk);
    expect_read(HOST_DROPS, {total[31:16], 16'hFFF0}, "HOST_DROPS at 0xFFF0");
    @(negedge clk);
    drop_count = 16'h0003;
    total = {total[31:16] + 16'd1, 16'h0003};
    repeat (3) @(posedge clk);
    expect_read(HOST_DROPS, total, "HOST_DROPS after a wrap in one step");
    drops_total = total;
  endtask

  // MDIO command and status, and the writes refused while the master is busy.
  task automatic case_mdio();
    logic [31:0] rdata, command;
    int frames = mdio_frames;
    board(1'b1, MDIO_WRITE_DATA, 32'hABCD_1234, 1'b0, rdata);
    expect_read(MDIO_WRITE_DATA, 32'h0000_1234, "MDIO_WRITE_DATA");
    command = {1'b1, 10'd0, 1'b1, 2'd0, 2'd2, 3'd0, 5'd9, 3'd0, 5'd4};
    board(1'b1, MDIO_COMMAND, command, 1'b0, rdata);
    @(posedge clk);
    if (mdio_frames != frames + 1) error("MDIO_COMMAND with start set started no frame");
    else if (mdio_last_command[31:0] != {command[20], 3'd0, 6'd0, command[17:16], 3'd0, command[12:8], 3'd0,
                                         command[4:0]} || mdio_wdata != 16'h1234)
      error("the MDIO frame does not carry the command's fields");
    expect_read(MDIO_COMMAND, {1'b1, command[30:0]}, "MDIO_COMMAND while busy");
    expect_read(MDIO_STATUS, 32'd1, "MDIO_STATUS while busy");
    expect_refused(1'b1, MDIO_COMMAND, "busy");
    expect_refused(1'b1, MDIO_WRITE_DATA, "busy");
    if (mdio_frames != frames + 1) error("a refused MDIO_COMMAND write started a frame");
    expect_read(MDIO_WRITE_DATA, 32'h0000_1234, "MDIO_WRITE_DATA after a refused write");
    wait (!mdio_busy);
    repeat (2) @(posedge clk);
    expect_read(MDIO_STATUS, {16'h1000 + 16'(mdio_frames), 16'd0}, "MDIO_STATUS after the frame");

    // a read frame that no PHY answers
    command = {1'b1, 10'd0, 1'b0, 2'd0, 2'd1, 3'd0, 5'd31, 3'd0, 5'd2};
    board(1'b1, MDIO_COMMAND, command, 1'b0, rdata);
    wait (mdio_busy);
    wait (!mdio_busy);
    repeat (2) @(posedge clk);
    expect_read(MDIO_STATUS, {16'h1000 + 16'(mdio_frames), 16'd2}, "MDIO_STATUS after an unanswered read");
    expect_read(MDIO_COMMAND, {1'b0, command[30:0]}, "MDIO_COMMAND after the read");

    // start clear leaves the command stored without a frame
    frames = mdio_frames;
    board(1'b1, MDIO_COMMAND, 32'h0000_0305, 1'b0, rdata);
    repeat (5) @(posedge clk);
    if (mdio_frames != frames) error("MDIO_COMMAND without start started a frame");
    expect_read(MDIO_COMMAND, 32'h0000_0305, "MDIO_COMMAND without start");
  endtask

  // Addresses the table does not name, addresses off a word, and writes to
  // read-only registers are refused, and change nothing.
  task automatic case_errors();
    logic [15:0] unnamed [10] = '{16'h0808, 16'h080C, 16'h081C, 16'h0820, 16'h08FC, 16'h0930, 16'h093C, 16'h0B00,
                                  16'h0C40, 16'h0FFC};
    logic [31:0] rdata;
    foreach (unnamed[i]) begin
      expect_refused(1'b0, unnamed[i], "unnamed");
      expect_refused(1'b1, unnamed[i], "unnamed");
    end
    expect_refused(1'b0, 16'h0802, "off a word");
    expect_refused(1'b1, 16'h0811, "off a word");
    expect_refused(1'b0, 16'h0906, "off a word");
    expect_refused(1'b1, HOST_STATUS, "read-only");
    expect_refused(1'b1, HOST_DROPS, "read-only");
    expect_refused(1'b1, MDIO_STATUS, "read-only");
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_refused(1'b1, PORT_BASE + 16'(64 * p), "read-only");
      for (int c = 0; c < COUNTERS; c++) expect_refused(1'b1, counter_addr(p, c), "read-only");
    end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < COUNTERS; c++)
        expect_read(counter_addr(p, c), value[p][c], $sformatf("%s(%0d) after refused writes", NAMES[c], p));
    board(1'b1, MDIO_WRITE_DATA, 32'h0000_5A5A, 1'b0, rdata);
    expect_refused(1'b1, 16'h0816, "off a word");
    expect_read(MDIO_WRITE_DATA, 32'h0000_5A5A, "MDIO_WRITE_DATA after a refused write off a word");
  endtask

  // Requests outside 0x0800-0x0FFF reach the core in the same cycle, unchanged,
  // and its answer comes back unchanged. The trace store range goes to the store.
  task automatic case_forwarding();
    logic [15:0] outside [6] = '{16'h0000, 16'h0244, 16'h07FC, 16'h1000, 16'hF004, 16'hFFFC};
    foreach (outside[i]) begin
      logic [31:0] rdata;
      bit failed;
      int latency;
      int requests = core_requests;
      bit write = rng.chance(50);
      access(write, outside[i], rng.word(), rdata, failed, latency);
      checks++;
      if (core_requests != requests + 1) error($sformatf("request %h did not reach the core once", outside[i]));
      if (latency != 4 || rdata != {outside[i], ~outside[i]} || failed != (outside[i][15:12] == 4'hF))
        error($sformatf("core answer to %h changed: after %0d cycles, data %h, error %b", outside[i], latency,
                        rdata, failed));
    end
    begin
      logic [31:0] rdata;
      bit failed;
      int latency;
      access(1'b1, 16'hF008, 32'd0, rdata, failed, latency);
      checks++;
      if (latency != 4 || !failed) error($sformatf("core error on a write not passed back: after %0d cycles, error %b",
                                                   latency, failed));
    end
    for (int i = 0; i < 4; i++) begin
      logic [31:0] rdata;
      bit failed;
      int latency;
      int requests = core_requests, stored = store_requests;
      logic [15:0] addr = 16'h0A00 + 16'(4 * i);
      access(i == 0, addr, 32'd0, rdata, failed, latency);
      checks++;
      if (core_requests != requests || store_requests != stored + 1)
        error($sformatf("trace store request %h went to the core or not to the store", addr));
      if (rdata != {16'h5709, addr} || failed != (addr[7:0] > 8'h08))
        error($sformatf("trace store answer to %h changed: data %h, error %b", addr, rdata, failed));
      if (latency != 2) error($sformatf("trace store answer to %h after %0d cycles", addr, latency));
    end
  endtask

  // A request during the core reset is ignored, and one in the first cycle
  // after it falls is answered in two cycles. The registers keep their contents.
  task automatic case_core_reset();
    logic [31:0] rdata;
    bit failed;
    int latency;
    @(negedge clk);
    rst_core = 1'b1;
    repeat (3) @(posedge clk);
    access(1'b0, MDIO_WRITE_DATA, 32'd0, rdata, failed, latency);
    if (latency >= 0) error("a board request during the core reset was answered");
    @(negedge clk);
    rst_core = 1'b0;
    board(1'b0, MDIO_WRITE_DATA, 32'd0, 1'b0, rdata);
    if (rdata != 32'h0000_5A5A) error($sformatf("MDIO_WRITE_DATA reads %h after a core reset", rdata));
    expect_read(HOST_DROPS, drops_total, "HOST_DROPS after a core reset");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    $display("seed %0d", seed);
    repeat (4) @(posedge clk);
    @(negedge clk);
    sys_core = 1'b0;
    rst_core = 1'b0;
    repeat (4) @(posedge clk);

    case_reset_values();
    case_counters();
    case_counter_steps();
    case_port_status();
    case_host();
    case_mdio();
    case_errors();
    case_forwarding();
    case_core_reset();

    $display("%0d accesses checked", checks);
    if (errors == 0) $display("PASS board_regs seed %0d", seed);
    else $display("FAIL board_regs seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("FAIL board_regs time-out");
    $finish;
  end

endmodule

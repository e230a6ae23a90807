// SDR SDRAM controller: one 8-word burst per 32-byte record, open rows, auto refresh.
module ofp_sdram #(
  parameter int CAS_LATENCY  = 2,
  parameter int INIT_CYCLES  = 20000,       // 200 us at 100 MHz before the first command
  parameter int INIT_REFRESHES = 8,
  parameter int T_RCD        = 2,           // 18 ns, assumed
  parameter int T_RP         = 2,           // 18 ns, assumed
  parameter int T_RAS        = 5,           // 42 ns, assumed
  parameter int T_RC         = 6,           // 60 ns, assumed
  parameter int T_RFC        = 7,           // 70 ns, assumed
  parameter int T_WR         = 2,           // 2 clocks from the last write word, assumed
  parameter int T_RRD        = 2,           // 12 ns, assumed
  parameter int T_MRD        = 2,           // 2 clocks, assumed
  parameter int REFRESH_INTERVAL = 1500,    // below tREFI of 15.6 us (4,096 rows in 64 ms), to cover the wait for a burst
  parameter int PHY_DELAY    = 5,           // command register to read data register, beyond the CAS latency
  parameter int RECORD_W     = 20           // 2^20 records of 32 bytes, 32 MB
) (
  input  logic                clk,
  input  logic                rst,

  // RECORD REQUESTS
  input  logic                req_valid,
  output logic                req_ready,
  input  logic                req_write,
  input  logic [RECORD_W-1:0] req_record,
  input  logic [255:0]        req_data,     // word 0 in [255:224]
  output logic                rd_valid,     // eight words per read, in consecutive cycles
  output logic [31:0]         rd_data,
  output logic                ready,        // initialisation done

  // TO THE I/O CELLS
  output logic                sd_cke,
  output logic                sd_cs_n,
  output logic                sd_ras_n,
  output logic                sd_cas_n,
  output logic                sd_we_n,
  output logic [1:0]          sd_ba,
  output logic [12:0]         sd_a,
  output logic [3:0]          sd_dqm,
  output logic [31:0]         sd_dq_out,
  output logic                sd_dq_oe,
  input  logic [31:0]         sd_dq_in      // on clk, PHY_DELAY + CAS_LATENCY after the READ
);

  localparam int READ_DELAY    = CAS_LATENCY + PHY_DELAY;
  localparam int READ_TO_WRITE = CAS_LATENCY + 9;   // the SDRAM releases DQ before we drive it
  localparam int BURST         = 8;
  localparam int ROW_W         = RECORD_W - 8;

  // The open-row sequence below spaces two activates of one bank by T_RAS + T_RP
  if (T_RC > T_RAS + T_RP) begin : rc_check
    $error("T_RC must not exceed T_RAS + T_RP");
  end

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Burst of 8, sequential, programmed write bursts
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b011};

  typedef enum logic [3:0] {
    S_POWERUP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_EXECUTE,
    S_BURST,
    S_REFRESH,
    S_WAIT
  } state_e;

  state_e state, after;
  logic [14:0] delay;
  logic [3:0]  init_refreshes;

  // REQUEST HOLD
  // A request is taken into a holding register first, so that no path runs from the requester's choice
  // through the bank compare. The next request is taken during the burst of the last one.
  logic                held, held_write;
  logic [RECORD_W-1:0] held_record;
  logic [255:0]        held_data;
  logic                held_done;

  assign req_ready = !held;

  always_ff @(posedge clk)
    if (rst) begin
      held <= 1'b0;
    end else if (req_valid && !held) begin
      held        <= 1'b1;
      held_write  <= req_write;
      held_record <= req_record;
      held_data   <= req_data;
    end else if (held_done) begin
      held <= 1'b0;
    end

  // REQUEST ADDRESS
  logic [1:0]       bank;
  logic [ROW_W-1:0] row;
  logic [5:0]       column;

  assign column = held_record[5:0];
  assign bank   = held_record[7:6];
  assign row    = held_record[RECORD_W-1:8];

  // BANK STATE
  logic [3:0]             open_valid;
  logic [3:0][ROW_W-1:0]  open_row;
  logic [3:0][3:0]        bank_age;         // cycles since the bank's activate, saturating
  logic [7:0]             since_write, since_read;
  logic [3:0]             since_activate;
  logic                   banks_aged;

  always_comb begin
    banks_aged = 1'b1;
    for (int b = 0; b < 4; b++)
      if (open_valid[b] && bank_age[b] < 4'(T_RAS)) banks_aged = 1'b0;
  end

  logic precharge_ok;
  assign precharge_ok = since_write >= 8'(T_WR) && since_read >= 8'(BURST);

  // REFRESH TIMER
  logic [11:0] refresh_count;
  logic        refresh_due, refresh_done;

  always_ff @(posedge clk)
    if (rst) begin
      refresh_count <= 12'(REFRESH_INTERVAL - 1);
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_count == '0) refresh_count <= 12'(REFRESH_INTERVAL - 1);
      else                     refresh_count <= refresh_count - 12'd1;
      if (refresh_count == '0)  refresh_due <= 1'b1;
      else if (refresh_done)    refresh_due <= 1'b0;
    end

  // DECISION IN IDLE
  typedef enum logic [2:0] {
    DO_NOTHING,
    DO_ACCESS,
    DO_PRECHARGE_BANK,
    DO_PRECHARGE_ALL,
    DO_ACTIVATE,
    DO_REFRESH
  } action_e;

  action_e action, action_q;

  // The held request's bank and row are compared a clock ahead, off the decision. The compare is stale for one
  // clock after a request is taken or a command changes the bank state, and the decision waits for that clock.
  logic bank_open, row_match, compare_fresh;

  always_ff @(posedge clk) begin
    bank_open     <= open_valid[bank];
    row_match     <= open_row[bank] == row;
    compare_fresh <= !rst && !(req_valid && !held) && state != S_EXECUTE;
  end

  always_comb begin
    action = DO_NOTHING;
    if (refresh_due) begin
      if (open_valid == '0)                  action = DO_REFRESH;
      else if (banks_aged && precharge_ok)   action = DO_PRECHARGE_ALL;
    end else if (held && compare_fresh) begin
      if (bank_open && row_match) begin
        if (!held_write || since_read >= 8'(READ_TO_WRITE)) action = DO_ACCESS;
      end else if (bank_open) begin
        if (bank_age[bank] >= 4'(T_RAS) && precharge_ok) action = DO_PRECHARGE_BANK;
      end else if (since_activate >= 4'(T_RRD)) begin
        action = DO_ACTIVATE;
      end
    end
  end

  assign held_done    = state == S_EXECUTE && action_q == DO_ACCESS;
  assign refresh_done = state == S_REFRESH;

  // SEQUENCER
  logic [3:0]   command;
  logic [223:0] write_words;
  logic [2:0]   burst_left;
  logic         burst_write;

  always_ff @(posedge clk) begin
    command   <= CMD_NOP;
    sd_dq_oe  <= 1'b0;
    if (rst) begin
      state          <= S_POWERUP;
      after          <= S_POWERUP;
      delay          <= 15'(INIT_CYCLES);
      init_refreshes <= '0;
      open_valid     <= '0;
      ready          <= 1'b0;
      sd_cke         <= 1'b0;
      sd_dqm         <= 4'hF;
      sd_ba          <= '0;
      sd_a           <= '0;
      since_write    <= 8'hFF;
      since_read     <= 8'hFF;
      since_activate <= 4'hF;
      bank_age       <= '1;
    end else begin
      sd_cke <= 1'b1;
      if (since_write != 8'hFF) since_write <= since_write + 8'd1;
      if (since_read != 8'hFF) since_read <= since_read + 8'd1;
      if (since_activate != 4'hF) since_activate <= since_activate + 4'd1;
      for (int b = 0; b < 4; b++)
        if (bank_age[b] != 4'hF) bank_age[b] <= bank_age[b] + 4'd1;

      unique case (state)
        S_POWERUP:
          if (delay == '0) state <= S_INIT_PRECHARGE;
          else delay <= delay - 15'd1;

        S_INIT_PRECHARGE: begin
          command  <= CMD_PRECHARGE;
          sd_a[10] <= 1'b1;
          delay    <= 15'(T_RP - 1);
          state    <= S_WAIT;
          after    <= S_INIT_REFRESH;
        end

        S_INIT_REFRESH: begin
          command        <= CMD_REFRESH;
          init_refreshes <= init_refreshes + 4'd1;
          delay          <= 15'(T_RFC - 1);
          state          <= S_WAIT;
          if (init_refreshes == 4'(INIT_REFRESHES - 1)) after <= S_INIT_MODE;
          else after <= S_INIT_REFRESH;
        end

        S_INIT_MODE: begin
          command <= CMD_MODE;
          sd_ba   <= 2'd0;
          sd_a    <= MODE_WORD;
          delay   <= 15'(T_MRD - 1);
          state   <= S_WAIT;
          after   <= S_IDLE;
        end

        // The decision is registered and carried out in the next cycle, to keep the bank compare off the
        // command and state registers. Nothing that it depends on changes in between.
        S_IDLE: begin
          ready    <= 1'b1;
          sd_dqm   <= 4'h0;
          action_q <= action;
          if (action != DO_NOTHING) state <= S_EXECUTE;
        end

        S_EXECUTE: begin
          state       <= S_IDLE;
          sd_dq_out   <= held_data[255:224];
          write_words <= held_data[223:0];
          unique case (action_q)
            DO_ACCESS: begin
              command     <= held_write ? CMD_WRITE : CMD_READ;
              sd_ba       <= bank;
              sd_a        <= {4'd0, column, 3'd0};
              burst_write <= held_write;
              burst_left  <= 3'd7;
              state       <= S_BURST;
              if (held_write) begin
                sd_dq_oe    <= 1'b1;
                since_write <= '0;
              end else begin
                since_read  <= '0;
              end
            end
            DO_PRECHARGE_BANK, DO_PRECHARGE_ALL: begin
              command  <= CMD_PRECHARGE;
              sd_ba    <= bank;
              sd_a[10] <= action_q == DO_PRECHARGE_ALL;
              if (action_q == DO_PRECHARGE_ALL) open_valid <= '0;
              else open_valid[bank] <= 1'b0;
              delay    <= 15'(T_RP - 1);
              state    <= S_WAIT;
              if (action_q == DO_PRECHARGE_ALL) after <= S_REFRESH;
              else after <= S_IDLE;
            end
            DO_ACTIVATE: begin
              command          <= CMD_ACTIVATE;
              sd_ba            <= bank;
              sd_a             <= 13'(row);
              open_valid[bank] <= 1'b1;
              open_row[bank]   <= row;
              bank_age[bank]   <= '0;
              since_activate   <= '0;
              delay            <= 15'(T_RCD - 1);
              state            <= S_WAIT;
              after            <= S_IDLE;
            end
            DO_REFRESH: state <= S_REFRESH;
            default: ;
          endcase
        end

        S_BURST: begin
          if (burst_write) begin
            sd_dq_out   <= write_words[223:192];
            sd_dq_oe    <= 1'b1;
            write_words <= {write_words[191:0], write_words[223:192]};
            since_write <= '0;
          end
          burst_left <= burst_left - 3'd1;
          if (burst_left == 3'd1) state <= S_IDLE;
        end

        S_REFRESH: begin
          command <= CMD_REFRESH;
          delay   <= 15'(T_RFC - 1);
          state   <= S_WAIT;
          after   <= S_IDLE;
        end

        S_WAIT:
          if (delay <= 15'd1) state <= after;
          else delay <= delay - 15'd1;

        default: state <= S_IDLE;
      endcase
    end
  end

  assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = command;

  // READ DATA
  logic [READ_DELAY+BURST-1:0] read_marks;

  always_ff @(posedge clk) begin
    if (rst) read_marks <= '0;
    else     read_marks <= {read_marks[READ_DELAY+BURST-2:0], held_done && !held_write};
    rd_data <= sd_dq_in;
  end

  logic [BURST-1:0] burst_marks;

  always_comb
    for (int k = 0; k < BURST; k++) burst_marks[k] = read_marks[READ_DELAY + k];

  assign rd_valid = |burst_marks;

endmodule

// Table writer of the chain: table registers, staging, commit checks and the ordered table writes.
module ofp_chain_writer
  import ofp_pkg::*;
  import ofp_hash_pkg::HASH_W;
#(
  parameter int RULE_INSTR_DELAY = 7       // search to instruction read
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [15:0]                          reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,
  output logic                                 reg_error,

  // TABLE CONFIGURATION AND COUNTS
  output logic [NUM_TABLES-1:0][1:0]           table_profile,
  output logic [NUM_TABLES-1:0][KEY_W-1:0]     table_mask,
  input  logic [NUM_TABLES-1:0]                lookup_seen,
  input  logic [NUM_TABLES-1:0]                match_seen,

  output logic                                 init_done,

  // SLOT PROBE THROUGH THE LOOKUP PIPELINE
  output logic                                 probe_req,
  input  logic                                 probe_grant,
  output logic [TABLE_W-1:0]                   probe_table,
  output logic [SLOT_W-1:0]                    probe_slot,
  output logic [KEY_W-1:0]                     probe_key,
  input  logic                                 probe_done,
  input  logic [3:0][HASH_W-1:0]               probe_hash,
  input  logic [1:0]                           probe_equal,
  input  logic [31:0]                          probe_word,

  // CONTEXT RING POINTERS FOR THE DRAIN
  input  logic [3:0]                           retire_ptr,     // decisions taken from the chain
  input  logic [3:0]                           arrive_ptr,

  // EXACT TABLE WRITES
  output logic [NUM_TABLES-1:0][1:0]           key_we,
  output logic [8:0]                           key_waddr,
  output logic [KEY_W-1:0]                     key_wdata,
  output logic [NUM_TABLES-1:0][1:0]           valid_we,
  output logic [3:0]                           valid_waddr,
  output logic [31:0]                          valid_wdata,
  output logic [NUM_TABLES-1:0]                instr_we,
  output logic [SLOT_W-1:0]                    instr_waddr,
  output logic [INSTR_W-1:0]                   instr_wdata,

  // RULES AND PROFILES
  output logic                                 tcam_write_valid,
  output logic                                 tcam_write_enable,
  output logic [RULE_W-1:0]                    tcam_write_rule,
  output logic [TCAM_KEY_W-1:0]                tcam_write_value,
  output logic [TCAM_KEY_W-1:0]                tcam_write_care,
  output logic                                 rule_we,
  output logic [RULE_W-1:0]                    rule_waddr,
  output logic [INSTR_W:0]                     rule_wdata,     // table-miss flag, instruction
  output logic                                 profile_we,
  output logic [PROFILE_IDX_W-1:0]             profile_waddr,
  output logic [PROFILE_W-1:0]                 profile_wdata,

  output logic                                 commit_valid,
  output logic [31:0]                          commit_info
);

  function automatic logic [31:0] word_of(input logic [KEY_W-1:0] value, input logic [2:0] index);
    return index == 3'd4 ? {16'd0, value[143:128]} : value[32*index +: 32];
  endfunction

  function automatic logic [KEY_W-1:0] with_word(input logic [KEY_W-1:0] value, input logic [2:0] index,
                                                 input logic [31:0] data);
    logic [KEY_W-1:0] result;
    result = value;
    if (index == 3'd4) result[143:128] = data[15:0];
    else               result[32*index +: 32] = data;
    return result;
  endfunction

  // STATE
  logic [NUM_TABLES-1:0][47:0] lookup_total, match_total;
  logic [NUM_TABLES-1:0][15:0] lookup_high, match_high;

  logic [KEY_W-1:0]     stage_key, stage_mask;
  logic [PROFILE_WORDS-1:0][31:0] stage_profile;
  logic [TABLE_W-1:0]   stage_tag;
  instr_t               stage_instr;

  commit_error_e        last_error;
  logic [15:0]          accepted;

  typedef enum logic [1:0] {COMMIT_IDLE, COMMIT_CHECK, COMMIT_PROBE} commit_state_e;
  typedef enum logic [1:0] {DRAIN_IDLE, DRAIN_CLEAR, DRAIN_WAIT} drain_state_e;

  commit_state_e        commit_state;
  commit_op_e           commit_op;
  logic [TABLE_W-1:0]   commit_table;
  logic [SLOT_W-1:0]    commit_index;
  logic [31:0]          commit_word;

  drain_state_e         drain_state;
  logic [3:0]           drain_ptr;
  logic [TABLE_W-1:0]   pending_table;
  logic [SLOT_W-1:0]    pending_slot;
  logic [31:0]          pending_word;

  logic [10:0]          rule_gap;
  logic [RULE_INSTR_DELAY:0] rule_delay;
  logic [4:0]           init_count;

  logic                 access_ack, access_error, commit_ack, commit_error;
  logic [31:0]          access_rdata;

  assign reg_ack   = access_ack | commit_ack;
  assign reg_error = (access_ack & access_error) | (commit_ack & commit_error);
  assign reg_rdata = access_rdata;

  // REGISTER ACCESS
  logic        is_commit, mapped, read_only;
  logic [31:0] read_value;
  logic [1:0]  sel_table;
  logic [47:0] lookup_selected, match_selected;
  logic [2:0]  sel_word;
  logic        sel_high, sel_match;
  logic        sel_profile;
  logic [3:0]  profile_word;

  assign lookup_selected = lookup_total[reg_addr[5:4]];
  assign match_selected  = match_total[reg_addr[5:4]];

  always_comb begin
    is_commit  = reg_addr == REG_COMMIT;
    mapped     = 1'b0;
    read_only  = 1'b0;
    read_value = '0;
    sel_table  = reg_addr[6:5];
    sel_word   = 3'd0;
    sel_high   = 1'b0;
    sel_match  = 1'b0;

    // Profile words 0 to 4 sit before COMMIT, words 5 to 8 after COMMIT_STATUS
    sel_profile  = (reg_addr[7:2] >= 6'd12 && reg_addr[7:2] <= 6'd16) ||
                   (reg_addr[7:2] >= 6'd19 && reg_addr[7:2] <= 6'd22);
    profile_word = reg_addr[7:2] <= 6'd16 ? 4'(reg_addr[7:2] - 6'd12) : 4'(reg_addr[7:2] - 6'd14);

    if (reg_addr[1:0] == 2'd0) begin
      if (reg_addr[15:7] == 9'h002) begin
        // TABLE_PROFILE and TABLE_MASK0..4
        sel_table = reg_addr[6:5];
        sel_word  = reg_addr[4:2];
        if (sel_word == 3'd0) begin
          mapped     = 1'b1;
          read_value = {30'd0, table_profile[sel_table]};
        end else if (sel_word <= 3'd5) begin
          mapped     = 1'b1;
          read_value = word_of(table_mask[sel_table], sel_word - 3'd1);
        end
      end else if (reg_addr[15:8] == 8'h02 && reg_addr[7:0] <= 8'h58) begin
        mapped = 1'b1;
        case (reg_addr[7:2])
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4:      read_value = word_of(stage_key, reg_addr[4:2]);
          6'd5, 6'd6, 6'd7, 6'd8, 6'd9:      read_value = reg_addr[7:2] == 6'd9 ?
                                                          {14'd0, stage_tag, stage_mask[143:128]} :
                                                          word_of(stage_mask, 3'(reg_addr[7:2] - 6'd5));
          6'd10:                             read_value = stage_instr[31:0];
          6'd11:                             read_value = {28'd0, stage_instr[35:32]};
          6'd17:                             read_value = '0;
          6'd18: begin
            read_only  = 1'b1;
            read_value = {accepted, 8'd0, last_error, 3'd0, drain_state != DRAIN_IDLE || !init_done};
          end
          default:                           read_value = stage_profile[profile_word];
        endcase
      end else if (reg_addr[15:8] == 8'h04 && reg_addr[7:6] == 2'd0) begin
        // LOOKUP and MATCH, the low word latches the high word
        mapped    = 1'b1;
        read_only = 1'b1;
        sel_table = reg_addr[5:4];
        sel_match = reg_addr[3];
        sel_high  = reg_addr[2];
        case ({sel_match, sel_high})
          2'b00:   read_value = lookup_selected[31:0];
          2'b01:   read_value = {16'd0, lookup_high[sel_table]};
          2'b10:   read_value = match_selected[31:0];
          default: read_value = {16'd0, match_high[sel_table]};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack    <= 1'b0;
      access_error  <= 1'b0;
      access_rdata  <= '0;
      table_profile <= '0;
      table_mask    <= '1;
      stage_key     <= '0;
      stage_mask    <= '0;
      stage_tag     <= '0;
      stage_instr   <= '0;
      stage_profile <= '0;
      lookup_high  <= '0;
      match_high  <= '0;
    end else begin
      access_ack   <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;

      if (reg_req && !(reg_write && is_commit)) begin
        access_ack   <= 1'b1;
        access_error <= !mapped || (reg_write && read_only);

        if (mapped && !reg_write) begin
          access_rdata <= read_value;
          if (reg_addr[15:8] == 8'h04 && !sel_high) begin
            if (sel_match) match_high[sel_table] <= match_selected[47:32];
            else           lookup_high[sel_table] <= lookup_selected[47:32];
          end
        end

        if (mapped && reg_write && !read_only) begin
          if (reg_addr[15:8] == 8'h01) begin
            if (sel_word == 3'd0) table_profile[sel_table] <= reg_wdata[1:0];
            else table_mask[sel_table] <= with_word(table_mask[sel_table], sel_word - 3'd1, reg_wdata);
          end else begin
            case (reg_addr[7:2])
              6'd0, 6'd1, 6'd2, 6'd3, 6'd4:      stage_key <= with_word(stage_key, reg_addr[4:2], reg_wdata);
              6'd5, 6'd6, 6'd7, 6'd8:            stage_mask <= with_word(stage_mask, 3'(reg_addr[7:2] - 6'd5),
                                                                        reg_wdata);
              6'd9: begin
                stage_mask[143:128] <= reg_wdata[15:0];
                stage_tag           <= reg_wdata[17:16];
              end
              6'd10:                             stage_instr[31:0] <= reg_wdata;
              6'd11:                             stage_instr[35:32] <= reg_wdata[3:0];
              default: if (sel_profile) stage_profile[profile_word] <= reg_wdata;
            endcase
          end
        end
      end
    end
  end

  // TABLE COUNTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      lookup_total <= '0;
      match_total  <= '0;
    end else begin
      for (int t = 0; t < NUM_TABLES; t++) begin
        if (lookup_seen[t]) lookup_total[t] <= lookup_total[t] + 48'd1;
        if (match_seen[t])  match_total[t]  <= match_total[t] + 48'd1;
      end
    end

  // COMMIT CHECKS
  logic          slot_candidate, slot_valid, slot_equal;
  logic          respond, start_probe;
  commit_error_e result;
  logic          do_rule_write, do_rule_delete, do_profile;
  logic          do_exact_full, do_exact_instr, do_exact_clear, do_exact_delete;
  logic          drain_busy, drain_release;
  logic          rule_goto_refused, exact_goto_refused;

  assign drain_busy    = drain_state != DRAIN_IDLE;
  assign drain_release = drain_state == DRAIN_WAIT && retire_ptr == drain_ptr;

  // The probe's hashes and valid word settle a cycle before its key compare, so their checks are registered.
  always_ff @(posedge clk) begin
    slot_candidate <= commit_index[9] ?
                      (commit_index[8:0] == probe_hash[2] || commit_index[8:0] == probe_hash[3]) :
                      (commit_index[8:0] == probe_hash[0] || commit_index[8:0] == probe_hash[1]);
    slot_valid     <= probe_word[commit_index[4:0]];
  end

  assign slot_equal         = probe_equal[commit_index[9]];
  assign rule_goto_refused  = stage_instr.goto_valid && stage_instr.goto_table <= stage_tag;
  assign exact_goto_refused = stage_instr.goto_valid && stage_instr.goto_table <= commit_table;

  always_comb begin
    respond         = 1'b0;
    start_probe     = 1'b0;
    result          = COMMIT_OK;
    do_rule_write   = 1'b0;
    do_rule_delete  = 1'b0;
    do_profile      = 1'b0;
    do_exact_full   = 1'b0;
    do_exact_instr  = 1'b0;
    do_exact_clear  = 1'b0;
    do_exact_delete = 1'b0;

    if (commit_state == COMMIT_CHECK && init_done) begin
      respond = 1'b1;
      if (commit_op > COMMIT_PROFILE) result = COMMIT_ERR_OP;
      else if (drain_busy)            result = COMMIT_ERR_BUSY;
      else begin
        case (commit_op)
          COMMIT_EXACT_WRITE, COMMIT_EXACT_DELETE: begin
            respond     = 1'b0;
            start_probe = 1'b1;
          end
          COMMIT_RULE_WRITE:
            if (rule_gap != '0)                           result = COMMIT_ERR_BUSY;
            else if (commit_index >= SLOT_W'(NUM_RULES))  result = COMMIT_ERR_INDEX;
            else if (rule_goto_refused)                   result = COMMIT_ERR_GOTO;
            else                                          do_rule_write = 1'b1;
          COMMIT_RULE_DELETE:
            if (rule_gap != '0)                           result = COMMIT_ERR_BUSY;
            else if (commit_index >= SLOT_W'(NUM_RULES))  result = COMMIT_ERR_INDEX;
            else                                          do_rule_delete = 1'b1;
          default:
            if (commit_index >= SLOT_W'(NUM_PROFILES))    result = COMMIT_ERR_INDEX;
            else                                          do_profile = 1'b1;
        endcase
      end
    end else if (commit_state == COMMIT_PROBE && probe_done) begin
      respond = 1'b1;
      if (commit_op == COMMIT_EXACT_DELETE)              do_exact_delete = 1'b1;
      else if (!slot_candidate)                         result = COMMIT_ERR_INDEX;
      else if (exact_goto_refused)                      result = COMMIT_ERR_GOTO;
      else if (!slot_valid)                             do_exact_full = 1'b1;
      else if (slot_equal)                              do_exact_instr = 1'b1;
      else                                              do_exact_clear = 1'b1;
    end
  end

  assign probe_table = commit_table;
  assign probe_slot  = commit_index;
  assign probe_key   = stage_key;

  // COMMIT SEQUENCE
  logic [1:0]            pending_banks;
  logic [31:0]           slot_bit;

  assign pending_banks  = pending_slot[9] ? 2'b10 : 2'b01;
  assign slot_bit       = 32'd1 << commit_index[4:0];
  assign key_waddr      = pending_slot[8:0];
  assign instr_waddr    = pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state      <= COMMIT_IDLE;
      commit_op         <= COMMIT_EXACT_WRITE;
      commit_table      <= '0;
      commit_index      <= '0;
      commit_word       <= '0;
      commit_ack        <= 1'b0;
      commit_error      <= 1'b0;
      commit_valid      <= 1'b0;
      last_error        <= COMMIT_OK;
      accepted          <= '0;
      probe_req         <= 1'b0;
      drain_state       <= DRAIN_IDLE;
      drain_ptr         <= '0;
      pending_table        <= '0;
      pending_slot         <= '0;
      pending_word         <= '0;
      key_wdata         <= '0;
      instr_wdata       <= '0;
      key_we            <= '0;
      valid_we          <= '0;
      valid_waddr       <= '0;
      valid_wdata       <= '0;
      instr_we          <= '0;
      tcam_write_valid  <= 1'b0;
      tcam_write_enable <= 1'b0;
      profile_we        <= 1'b0;
      rule_gap          <= '0;
      rule_delay        <= '0;
      rule_waddr        <= '0;
      rule_wdata        <= '0;
      init_count        <= '0;
      init_done         <= 1'b0;
    end else begin
      commit_ack       <= 1'b0;
      commit_error     <= 1'b0;
      commit_valid     <= 1'b0;
      key_we           <= '0;
      valid_we         <= '0;
      instr_we         <= '0;
      tcam_write_valid <= 1'b0;
      profile_we       <= 1'b0;

      // Valid bits are cleared word by word after reset, before the first packet or commit is taken.
      if (!init_done) begin
        valid_we    <= '1;
        valid_waddr <= init_count[3:0];
        valid_wdata <= '0;
        init_count  <= init_count + 5'd1;
        init_done   <= init_count == 5'd16;
        if (init_count == 5'd16) valid_we <= '0;
      end

      case (commit_state)
        COMMIT_IDLE:
          if (reg_req && reg_write && is_commit) begin
            commit_state <= COMMIT_CHECK;
            commit_op    <= commit_op_e'(reg_wdata[2:0]);
            commit_table <= reg_wdata[5:4];
            commit_index <= reg_wdata[17:8];
            commit_word  <= {14'd0, reg_wdata[17:8], 2'd0, reg_wdata[5:4], 1'b0, reg_wdata[2:0]};
          end
        COMMIT_CHECK:
          if (start_probe) begin
            commit_state <= COMMIT_PROBE;
            probe_req    <= 1'b1;
          end
        default:
          if (probe_grant) probe_req <= 1'b0;
      endcase

      if (respond) begin
        commit_state <= COMMIT_IDLE;
        commit_ack   <= 1'b1;
        commit_error <= result != COMMIT_OK;
        last_error   <= result;
        if (result == COMMIT_OK) begin
          commit_valid <= 1'b1;
          accepted     <= accepted + 16'd1;
        end
      end

      // Wildcard rules: the instruction word follows the TCAM write by the search-to-instruction distance.
      rule_delay <= {rule_delay[RULE_INSTR_DELAY-1:0], do_rule_write};
      if (rule_gap != '0) rule_gap <= rule_gap - 11'd1;
      if (do_rule_write || do_rule_delete) begin
        tcam_write_valid  <= 1'b1;
        tcam_write_enable <= do_rule_write;
        rule_gap          <= 11'(RULE_WRITE_INTERVAL - 1);
      end
      if (do_rule_write) begin
        rule_waddr <= commit_index[RULE_W-1:0];
        rule_wdata <= {stage_mask == '0, stage_instr};
      end

      if (do_profile) profile_we <= 1'b1;

      // Exact slots
      if (do_exact_full || do_exact_instr || do_exact_clear || do_exact_delete) begin
        pending_table  <= commit_table;
        pending_slot   <= commit_index;
        key_wdata   <= stage_key;
        instr_wdata <= stage_instr;
        valid_waddr <= commit_index[8:5];
      end
      if (do_exact_full) begin
        key_we[commit_table]                    <= {commit_index[9], !commit_index[9]};
        instr_we[commit_table]                  <= 1'b1;
        valid_we[commit_table]                  <= {commit_index[9], !commit_index[9]};
        valid_wdata                             <= probe_word | slot_bit;
      end
      if (do_exact_instr) instr_we[commit_table] <= 1'b1;
      if (do_exact_clear || do_exact_delete) begin
        valid_we[commit_table]                  <= {commit_index[9], !commit_index[9]};
        valid_wdata                             <= probe_word & ~slot_bit;
        pending_word                               <= probe_word | slot_bit;
      end
      if (do_exact_clear) drain_state <= DRAIN_CLEAR;

      // Drain: packets that held a context in the clear cycle may have read the old entry. The write waits until
      // retire has taken the last of their decisions, so its cycle is fixed by the decision handshake.
      case (drain_state)
        DRAIN_CLEAR: begin
          drain_ptr   <= arrive_ptr;
          drain_state <= DRAIN_WAIT;
        end
        DRAIN_WAIT:
          if (drain_release) begin
            drain_state             <= DRAIN_IDLE;
            key_we                  <= '0;
            key_we[pending_table]      <= pending_banks;
            instr_we[pending_table]    <= 1'b1;
            valid_we[pending_table]    <= pending_banks;
            valid_waddr             <= pending_slot[8:5];
            valid_wdata             <= pending_word;
          end
        default: ;
      endcase
    end
  end

  assign rule_we           = rule_delay[RULE_INSTR_DELAY];
  assign tcam_write_rule   = commit_index[RULE_W-1:0];
  assign tcam_write_value  = {stage_tag, stage_key};
  assign tcam_write_care   = {2'b11, stage_mask};
  assign profile_waddr     = commit_index[PROFILE_IDX_W-1:0];
  assign profile_wdata     = stage_profile;
  assign commit_info       = commit_word;

endmodule

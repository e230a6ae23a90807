// TCAM as block RAM slices addressed by key fragments.
module ofp_tcam
  import ofp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue_phase,
  input  logic                  search_valid,
  input  logic [TCAM_KEY_W-1:0] search_key,
  output logic                  match_valid,
  output logic                  match_hit,
  output logic [RULE_W-1:0]     match_rule,
  input  logic                  write_valid,
  input  logic                  write_enable,
  input  logic [RULE_W-1:0]     write_rule,
  input  logic [TCAM_KEY_W-1:0] write_value,
  input  logic [TCAM_KEY_W-1:0] write_care,
  output logic                  write_ready
);

  localparam int SLICE_WORDS = 2 ** FRAG_W;
  localparam int PAD_W       = NUM_SLICES * FRAG_W;
  localparam int QUAD        = 4;
  localparam int NUM_QUADS   = (NUM_SLICES + QUAD - 1) / QUAD;
  localparam int GROUP       = 8;
  localparam int NUM_GROUPS  = (NUM_RULES + GROUP - 1) / GROUP;
  localparam int GROUP_W     = $clog2(GROUP);

  if (NUM_RULES > 2 ** RULE_W || NUM_RULES > RULE_BITS || PAD_W < TCAM_KEY_W) begin : g_size_check
    $error("TCAM sizes inconsistent");
  end

  typedef logic [NUM_SLICES-1:0][FRAG_W-1:0] fragments_t;

  // RULE STATE
  logic [NUM_RULES-1:0] rule_valid;
  logic [NUM_RULES-1:0] sweep_select;      // one-hot, zero when idle
  logic                 sweeping;
  logic                 value_load;
  logic                 sweep_start;

  // write decode
  assign value_load  = write_valid && write_enable;
  assign sweep_start = value_load && int'(write_rule) < NUM_RULES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_valid <= '0;
    end else if (write_valid && int'(write_rule) < NUM_RULES) begin
      rule_valid[write_rule] <= write_enable;
    end
  end

  // SWEEP CONTROL
  // Each slice runs its own copy of this counter from the same start and
  // phase, so no address or write data is broadcast to them. This copy only
  // tells when the last word is written back, which ends the sweep.
  logic [FRAG_W-1:0] sweep_read_addr;
  logic              sweep_reading;
  logic [1:0]        sweep_read_done;      // read issued two and one cycles ago
  logic [FRAG_W-1:0] sweep_write_addr [2];
  logic              sweep_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping        <= 1'b0;
      sweep_reading   <= 1'b0;
      sweep_select    <= '0;
      sweep_read_addr <= '0;
      sweep_read_done <= '0;
    end else begin
      sweep_read_done <= {sweep_read_done[0], sweep_reading && !issue_phase};
      if (sweep_start) begin
        sweeping        <= 1'b1;
        sweep_reading   <= 1'b1;
        sweep_read_addr <= '0;
        sweep_select    <= NUM_RULES'(1) << write_rule;
      end else begin
        if (sweep_reading && !issue_phase) begin
          sweep_read_addr <= sweep_read_addr + 1'b1;
          if (sweep_read_addr == FRAG_W'(SLICE_WORDS - 1)) sweep_reading <= 1'b0;
        end
        if (sweeping && !sweep_reading && sweep_write && sweep_write_addr[1] == FRAG_W'(SLICE_WORDS - 1)) begin
          sweeping     <= 1'b0;
          sweep_select <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_write_addr[0] <= sweep_read_addr;
    sweep_write_addr[1] <= sweep_write_addr[0];
  end

  assign sweep_write = sweep_read_done[1];
  assign write_ready = rst_n && !sweeping;

  // SLICES
  fragments_t                           search_fragments;
  fragments_t                           value_fragments;
  fragments_t                           care_fragments;
  logic [NUM_SLICES-1:0][NUM_RULES-1:0] slice_rules;
  logic [NUM_SLICES-1:0]                slice_new_match;

  assign search_fragments = fragments_t'({(PAD_W - TCAM_KEY_W)'(0), search_key});
  assign value_fragments  = fragments_t'({(PAD_W - TCAM_KEY_W)'(0), write_value});
  assign care_fragments   = fragments_t'({(PAD_W - TCAM_KEY_W)'(0), write_care});

  genvar s;
  for (s = 0; s < NUM_SLICES; s++) begin : g_slice
    ofp_tcam_slice slice (
      .clk, .rst_n, .issue_phase,
      .search_fragment(search_fragments[s]),
      .sweep_start, .sweep_rule(write_rule),
      .value_load, .value_fragment(value_fragments[s]), .care_fragment(care_fragments[s]),
      .rules(slice_rules[s]), .new_match(slice_new_match[s]));
  end

  // SEARCH PIPELINE
  // Stage 1 holds the rule state of the search cycle. Stage 3 holds the AND
  // of each group of four slices, taken beside them.
  logic                  stage1_valid, stage2_valid, stage3_valid, stage4_valid;
  logic [NUM_RULES-1:0]  stage1_rules, stage2_rules, stage3_rules;   // valid rules
  logic [NUM_RULES-1:0]  stage1_sweep, stage2_sweep, stage3_sweep;   // rule under sweep, one-hot
  logic [NUM_QUADS-1:0][NUM_RULES-1:0] stage3_quad_rules;
  logic [NUM_QUADS-1:0]  stage3_quad_new_match;
  logic [NUM_GROUPS-1:0] stage4_group_hit;
  logic [NUM_GROUPS-1:0][GROUP_W-1:0] stage4_group_index;

  always_ff @(posedge clk) begin
    stage1_valid <= rst_n && search_valid;
    stage1_rules <= rule_valid;
    stage1_sweep <= sweep_select;
    stage2_valid <= rst_n && stage1_valid;
    stage2_rules <= stage1_rules;
    stage2_sweep <= stage1_sweep;
    stage3_valid <= rst_n && stage2_valid;
    stage3_rules <= stage2_rules;
    stage3_sweep <= stage2_sweep;
  end

  // partial AND by quad
  genvar q;
  for (q = 0; q < NUM_QUADS; q++) begin : g_quad
    localparam int FIRST = q * QUAD;
    localparam int LAST  = FIRST + QUAD - 1 < NUM_SLICES ? FIRST + QUAD - 1 : NUM_SLICES - 1;

    logic [NUM_RULES-1:0] rules_and;
    logic                 new_match_and;

    always_comb begin
      rules_and     = '1;
      new_match_and = 1'b1;
      for (int i = FIRST; i <= LAST; i++) begin
        rules_and     &= slice_rules[i];
        new_match_and &= slice_new_match[i];
      end
    end

    always_ff @(posedge clk) begin
      stage3_quad_rules[q]     <= rules_and;
      stage3_quad_new_match[q] <= new_match_and;
    end
  end

  // quads, valid vector and the rule under sweep
  // The valid and sweep vectors are applied here, in one LUT level with the
  // quads, rather than combined at stage 1, which saves two LUTs per rule.
  logic [NUM_RULES-1:0] quads_and, vector;

  always_comb begin
    quads_and = '1;
    for (int i = 0; i < NUM_QUADS; i++) quads_and &= stage3_quad_rules[i];
    vector = stage3_rules & (stage3_sweep & {NUM_RULES{&stage3_quad_new_match}} | ~stage3_sweep & quads_and);
  end

  // priority encode, lowest index wins, groups of eight first
  always_ff @(posedge clk) begin
    stage4_valid <= rst_n && stage3_valid;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      stage4_group_hit[g]   <= 1'b0;
      stage4_group_index[g] <= '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (g * GROUP + i < NUM_RULES && vector[g * GROUP + i]) begin
          stage4_group_hit[g]   <= 1'b1;
          stage4_group_index[g] <= GROUP_W'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    match_valid <= rst_n && stage4_valid;
    match_hit   <= 1'b0;
    match_rule  <= '0;
    if (rst_n && stage4_valid) begin
      for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
        if (stage4_group_hit[g]) begin
          match_hit  <= 1'b1;
          match_rule <= RULE_W'(g * GROUP) | RULE_W'(stage4_group_index[g]);
        end
      end
    end
  end

  // PROTOCOL CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n) begin
      assert (!search_valid || issue_phase)
        else $error("ofp_tcam: search with issue_phase low");
      assert (!write_valid || write_ready)
        else $error("ofp_tcam: write while not ready");
    end
`endif

endmodule

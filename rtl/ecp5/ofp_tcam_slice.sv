// One 512 x 72 slice of the RAM-slice TCAM with its own copy of the rule sweep.
module ofp_tcam_slice
  import ofp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 issue_phase,
  input  logic [FRAG_W-1:0]    search_fragment,
  input  logic                 sweep_start,
  input  logic [RULE_W-1:0]    sweep_rule,
  input  logic                 value_load,
  input  logic [FRAG_W-1:0]    value_fragment,
  input  logic [FRAG_W-1:0]    care_fragment,
  output logic [NUM_RULES-1:0] rules,          // array word, two cycles after its read
  output logic                 new_match       // search fragment against the new rule, two cycles after the search
);

  localparam int SLICE_WORDS = 2 ** FRAG_W;

  // NEW RULE FRAGMENT
  logic [FRAG_W-1:0] value;
  logic [FRAG_W-1:0] care;

  always_ff @(posedge clk)
    if (value_load) begin
      value <= value_fragment;
      care  <= care_fragment;
    end

  // SWEEP COPY
  // Every slice steps the same schedule as the wrapper's own sweep counter, so
  // only the start, the rule number and the phase have to reach it.
  localparam int MEMBER_W = 3;
  localparam int MEMBERS  = 2 ** MEMBER_W;
  localparam int GROUPS   = (NUM_RULES + MEMBERS - 1) / MEMBERS;

  logic              reading;
  logic [FRAG_W-1:0] read_addr;
  logic [1:0]        read_done;                // read issued two and one cycles ago
  logic [FRAG_W-1:0] write_addr [2];
  logic [RULE_W-1:0] rule;
  logic [GROUPS-1:0] rule_group;               // one-hot rule / 8
  logic [MEMBERS-1:0] rule_member;             // one-hot rule % 8

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_done <= '0;
    end else begin
      read_done <= {read_done[0], reading && !issue_phase};
      if (sweep_start) begin
        reading <= 1'b1;
      end else if (reading && !issue_phase && read_addr == FRAG_W'(SLICE_WORDS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (sweep_start) read_addr <= '0;
    else if (reading && !issue_phase) read_addr <= read_addr + 1'b1;

  always_ff @(posedge clk) begin
    write_addr[0] <= read_addr;
    write_addr[1] <= write_addr[0];
  end

  // Keep every slice's copy of the rule number. The 17 copies have the same
  // inputs, and synthesis would otherwise merge them into one die-wide net.
  (* keep *)
  always_ff @(posedge clk)
    if (sweep_start) rule <= sweep_rule;

  // The column select is decoded a cycle after the rule is taken. The first
  // write of a sweep comes three cycles after its start at the earliest.
  always_ff @(posedge clk) begin
    rule_group  <= GROUPS'(1) << rule[RULE_W-1:MEMBER_W];
    rule_member <= MEMBERS'(1) << rule[MEMBER_W-1:0];
  end

  // ARRAY
  // Sweep reads go out only in cycles with issue_phase low and each write
  // follows its read by two cycles, so a search never meets a write.
  (* no_rw_check *) logic [RULE_BITS-1:0] mem [SLICE_WORDS];
  logic [FRAG_W-1:0]    addr;
  logic [RULE_BITS-1:0] data;                  // array output
  logic [RULE_BITS-1:0] word;                  // fabric register behind it
  logic [RULE_BITS-1:0] write_data;
  logic                 new_bit;

  initial for (int i = 0; i < SLICE_WORDS; i++) mem[i] = '0;

  assign addr = issue_phase ? search_fragment : read_addr;

  always_ff @(posedge clk) begin
    if (read_done[1]) mem[write_addr[1]] <= write_data;
    data <= mem[addr];
  end

  always_ff @(posedge clk)
    word <= data;

  assign rules = word[NUM_RULES-1:0];

  // read-modify-write of the rule column
  assign new_bit = ((write_addr[1] ^ value) & care) == '0;

  always_comb begin
    write_data = word;
    for (int r = 0; r < NUM_RULES; r++)
      if (rule_group[r / MEMBERS] && rule_member[r % MEMBERS]) write_data[r] = new_bit;
  end

  // SEARCH AGAINST THE NEW RULE
  logic [FRAG_W-1:0] search_q;

  always_ff @(posedge clk) begin
    search_q  <= search_fragment;
    new_match <= ((search_q ^ value) & care) == '0;
  end

endmodule

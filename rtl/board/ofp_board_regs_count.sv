// Event counter with a paced Gray copy for reading from the core clock.
module ofp_board_regs_count #(
  parameter int STEP_CYCLES = 3,           // 24 ns at 125 MHz, longer than the core's 20 ns period
  parameter int EVENT_W = 1                // events per clock, up to 2^EVENT_W - 1
) (
  input  logic        clk,
  input  logic        clear,
  input  logic [EVENT_W-1:0] event_pulse,
  output logic [31:0] gray                 // crossing copy, changes one bit per step
);

  // Events wait here and enter the count at most once every STEP_CYCLES
  // clocks, so the Gray copy never changes twice between two core edges.
  // Events of one kind come at most once every third clock, so the backlog
  // stays at one or two, except for the link drops of one reset, which come
  // together and number seven at most.
  if (STEP_CYCLES < 2 || STEP_CYCLES > 4) begin : g_step_check
    $error("STEP_CYCLES must be 2 to 4");
  end

  logic [31:0] count;
  logic [3:0]  backlog;
  logic [1:0]  phase;
  logic        step, step_taken;
  logic [EVENT_W-1:0] event_held;

  // The counters sit beside the register read mux, often across the die
  // from their port, so the event is registered before it meets any logic,
  // and the step is a register of its own and registered again before the
  // count's carry chain, so the long route never lies on a path with logic
  // at both ends. The step is decided in the cycle before phase 0, when no
  // step is under way, so it equals backlog != 0 in the phase-0 cycle.
  always_ff @(posedge clk) event_held <= clear ? '0 : event_pulse;

  always_ff @(posedge clk)
    if (clear) begin
      count <= '0;
      backlog <= '0;
      phase <= '0;
      step <= 1'b0;
      step_taken <= 1'b0;
      gray <= '0;
    end else begin
      phase <= phase == 2'(STEP_CYCLES - 1) ? '0 : phase + 1'b1;
      backlog <= backlog + 4'(event_held) - 4'(step);
      step <= phase == 2'(STEP_CYCLES - 1) && (backlog != '0 || event_held != '0);
      step_taken <= step;
      count <= count + 32'(step_taken);
      gray <= count ^ (count >> 1);
    end

endmodule

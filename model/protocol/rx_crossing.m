const
  -- SIZES
  DEPTH        : 2;     -- words, cut down from 2,048
  PTR_MOD      : 4;     -- pointers carry one bit above the address
  PTR_BITS     : 2;
  FRAME_MAX    : 2;     -- words per frame
  COMMIT_DELAY : 2;     -- cut down from five
  WRITE_STAGES : 2;     -- EBR write pipeline

  -- RXC RETURN
  -- After RXC returns, the RX side runs on its old state for this many edges
  -- before the clock reset takes hold. The RTL has four or five against a
  -- commit delay of five, and the model keeps that relation.
  WINDOW_MIN   : COMMIT_DELAY - 1;
  WINDOW_MAX   : COMMIT_DELAY;
  FINAL_AFTER  : COMMIT_DELAY + 1;   -- RX edges from a commit until nothing can undo it
  ROUNDS_MAX   : 6;     -- core clocks that follow an RX clock, from one take to the next

  -- BOARD RESET, assumptions rather than fixes
  BOARD_HOLD     : 3;      -- core clocks at least, 64 on the board
  BOARD_HOLDS_RX : true;   -- RX domain in reset until the clear has settled

  -- FIXES, each one switched off by run.sh to see its check fail
  WAIT_TOGGLE       : true;   -- core takes wr_shown only on a new toggle
  WAIT_ANSWER       : true;   -- RX reloads wr_shown only once answered
  UNDO_PENDING      : true;   -- clock reset drops commits that are not final
  FULL_EARLY        : true;   -- full one word early
  RELEASE_AT_COMMIT : true;   -- read crossing follows the read commit
  ROLL_BACK_READ    : true;   -- core reset returns to the read commit
  SHOW_FINAL        : true;   -- handshake carries the final commit, not the provisional one

type
  ptr_t     : 0..PTR_MOD-1;
  slot_t    : 0..DEPTH-1;
  frame_t   : 0..DEPTH;          -- place in the frame queue, the open frame last
  queue_t   : 0..DEPTH-1;
  index_t   : 0..FRAME_MAX-1;
  length_t  : 1..FRAME_MAX;
  pending_t : 0..FINAL_AFTER;
  count_t   : 0..2;
  window_t  : 0..WINDOW_MAX;
  hold_t    : 0..BOARD_HOLD;
  rounds_t  : 0..ROUNDS_MAX;
  stage_t   : 0..WRITE_STAGES-1;
  clear_t   : enum { CLEAR_ASK, CLEAR_RELEASE, RUN };
  action_t  : enum { MAC_IDLE, MAC_WORD, MAC_LAST, MAC_ABORT };

  -- A word carries the frame and place it was written for. Words of a
  -- dropped, undone or released frame lose their tag.
  word_t : record
    live  : boolean;
    frame : frame_t;
    index : index_t;
    last  : boolean;
  end;

  frame_rec_t : record
    length  : length_t;
    pending : pending_t;     -- RX edges until final
    stale   : boolean;       -- committed on old state or cut by a clear
  end;

var
  -- RX SIDE
  wr_ptr        : ptr_t;
  wr_commit_ptr : ptr_t;
  landed        : array [0..COMMIT_DELAY-1] of ptr_t;
  full          : boolean;
  dropping      : boolean;
  wr_shown      : ptr_t;
  shown_toggle  : boolean;
  rd_seen_rx    : ptr_t;
  clear_ack     : boolean;
  ram_write     : array [stage_t] of boolean;
  ram_slot      : array [stage_t] of slot_t;
  ram_word      : array [stage_t] of word_t;
  mem           : array [slot_t] of word_t;

  -- RX RESETS AND THE RECEIVER
  rst_rx        : boolean;
  rst_rx_first  : boolean;             -- the receiver's outputs were registered before the reset
  clock_lost    : boolean;
  lost_taken    : boolean;     -- an RX edge has seen clock_lost
  link_down     : boolean;
  window        : window_t;    -- old-state edges left after RXC returns
  mac_words     : index_t;     -- words of the open frame so far
  open_cut      : boolean;

  -- CORE SIDE
  sys_core      : boolean;
  board_hold    : hold_t;
  rst_core      : boolean;
  clear_state   : clear_t;
  clear_req     : boolean;
  taken_toggle  : boolean;
  wr_seen       : ptr_t;
  rd_ptr        : ptr_t;
  rd_taken      : ptr_t;
  rd_commit_ptr : ptr_t;
  out_count     : count_t;
  out_word      : array [0..1] of word_t;

  -- SYNCHRONIZERS, input at the last edge, first flop, output
  shown_last     : boolean;
  shown_first    : boolean;
  shown_core     : boolean;
  ack_last       : boolean;
  ack_first      : boolean;
  clear_ack_core : boolean;
  taken_last     : boolean;
  taken_first    : boolean;
  taken_rx       : boolean;
  req_last       : boolean;
  req_first      : boolean;
  clear_req_rx   : boolean;

  -- WR_SHOWN AT THE CORE
  -- A core clock after its load the register counts as settled, which is
  -- the routed-delay bound of one core period.
  settling       : boolean;
  shown_before   : ptr_t;

  -- REFERENCE
  frames        : array [queue_t] of frame_rec_t;
  queued        : frame_t;     -- committed frames not yet released
  base          : ptr_t;       -- start of the oldest one
  core_word     : index_t;     -- next word the core must take
  doomed        : boolean;     -- board reset seen, RX side not cleared yet
  rounds        : rounds_t;    -- since the core last took a pointer, while a final frame waits
  rx_ticked     : boolean;     -- an RX clock since the last round

-- REFERENCE HELPERS

function no_word() : word_t;
var w : word_t;
begin
  w.live := false;
  w.frame := 0;
  w.index := 0;
  w.last := false;
  return w;
end;

function frame_end(k : frame_t) : ptr_t;
var p : 0..PTR_MOD*FRAME_MAX*DEPTH;
begin
  p := base;
  for i : queue_t do
    if i < k then p := p + frames[i].length; end;
  end;
  return p % PTR_MOD;
end;

function distance(start : ptr_t; finish : ptr_t) : ptr_t;
begin
  return (finish + PTR_MOD - start) % PTR_MOD;
end;

-- Number of queued frames that end at p, or DEPTH + 1 when p is no boundary.
function frames_before(p : ptr_t) : 0..DEPTH+1;
var found : 0..DEPTH+1;
begin
  found := DEPTH + 1;
  for k : frame_t do
    if found = DEPTH + 1 & k <= queued then
      if frame_end(k) = p then found := k; end;
    end;
  end;
  return found;
end;

-- Every frame the core may read up to p is final and sound.
function covers_final(p : ptr_t) : boolean;
var count : 0..DEPTH+1;
begin
  count := frames_before(p);
  if count > queued then return false; end;
  for i : queue_t do
    if i < count then
      if frames[i].pending > 0 | frames[i].stale then return false; end;
    end;
  end;
  return true;
end;

-- Each bit from the old or the new value, as a sample taken while they change.
function torn(before : ptr_t; after : ptr_t; mask : ptr_t) : ptr_t;
var
  value : 0..PTR_MOD;
  weight : 1..PTR_MOD;
  pick : ptr_t;
begin
  value := 0;
  weight := 1;
  for b : 0..PTR_BITS-1 do
    pick := ((mask / weight) % 2 = 1) ? after : before;
    value := value + ((pick / weight) % 2) * weight;
    if b < PTR_BITS-1 then weight := weight * 2; end;
  end;
  return value;
end;

procedure forget(var w : word_t; first : frame_t);
begin
  if w.live & w.frame >= first then w := no_word(); end;
end;

procedure forget_all(first : frame_t);
begin
  for s : slot_t do forget(mem[s], first); end;
  for t : stage_t do forget(ram_word[t], first); end;
  for b : 0..1 do forget(out_word[b], first); end;
end;

procedure shift_word(var w : word_t);
begin
  if w.live then
    if w.frame = 0 then w := no_word(); else w.frame := w.frame - 1; end;
  end;
end;

-- The core has taken the last word of the oldest frame.
procedure release_oldest();
begin
  for s : slot_t do shift_word(mem[s]); end;
  for t : stage_t do shift_word(ram_word[t]); end;
  for b : 0..1 do shift_word(out_word[b]); end;
  base := (base + frames[0].length) % PTR_MOD;
  for i : queue_t do
    if i + 1 < queued then frames[i] := frames[i + 1]; end;
  end;
  queued := queued - 1;
  undefine frames[queued];
end;

-- The core side's pointers and output buffer, as the board reset and the
-- start leave them.
procedure clear_core_side();
begin
  taken_toggle := false;
  wr_seen := 0;
  rd_ptr := 0;
  rd_taken := 0;
  rd_commit_ptr := 0;
  out_count := 0;
  out_word[0] := no_word();
  out_word[1] := no_word();
end;

procedure empty_queue();
begin
  forget_all(0);
  for i : queue_t do undefine frames[i]; end;
  queued := 0;
end;

-- The RX domain stays in reset until the clear that follows a board reset
-- has settled on both sides, because the monitor waits for 128 RXC edges
-- after the board reset before it lets the domain run.
function rx_held() : boolean;
begin
  return BOARD_HOLDS_RX &
         (sys_core | clear_state != RUN | doomed | clear_req | req_last | req_first | clear_req_rx);
end;

-- Two flops. The first takes an input that changed since the last edge
-- either now or one edge later, as a metastable flop would.
procedure sync_clock(var last : boolean; var first : boolean; var q : boolean; d : boolean; late : boolean);
begin
  q := first;
  first := late ? last : d;
  last := d;
end;

-- A final frame that the core pointer does not cover yet.
function final_waiting() : boolean;
var seen : 0..DEPTH+1;
begin
  if clear_state != RUN | sys_core | doomed then return false; end;
  seen := frames_before(wr_seen);
  if seen >= queued then return false; end;
  return frames[seen].pending = 0;
end;

-- RX CLOCK
-- The read commit reaches the RX side as a value that only moves toward it,
-- by any number of words at an edge. Its Gray steps are not modelled.

ruleset action : action_t do
ruleset taken_late : boolean do
ruleset req_late : boolean do
ruleset released : ptr_t do
rule "RX clock"
  (action = MAC_IDLE | !rst_rx | (rst_rx_first & action = MAC_LAST)) &
  (action != MAC_WORD | mac_words < FRAME_MAX - 1) &
  (action != MAC_ABORT | mac_words > 0) &
  (!taken_late | taken_last != taken_toggle) &
  (!req_late | req_last != clear_req) &
  released <= distance(rd_seen_rx, RELEASE_AT_COMMIT ? rd_commit_ptr : rd_taken)
==>
var
  final_ptr   : ptr_t;
  shown_next  : ptr_t;
  used        : ptr_t;
  write_now   : boolean;
  committed   : boolean;
  stale_now   : boolean;
  word        : word_t;
  keep        : 0..DEPTH+1;
begin
  -- COMMIT AGES
  for i : queue_t do
    if i < queued then
      if frames[i].pending > 0 then frames[i].pending := frames[i].pending - 1; end;
    end;
  end;

  stale_now := window > 0 | clock_lost;
  write_now := (action = MAC_WORD | action = MAC_LAST) & !full & !dropping & (!rst_rx | action = MAC_LAST) &
               !clear_req_rx;
  committed := false;

  -- EBR WRITE PIPELINE
  if ram_write[WRITE_STAGES-1] then
    mem[ram_slot[WRITE_STAGES-1]] := ram_word[WRITE_STAGES-1];
  end;
  for t := WRITE_STAGES-1 to 1 by -1 do
    ram_write[t] := ram_write[t-1];
    if ram_write[t] then ram_slot[t] := ram_slot[t-1]; else undefine ram_slot[t]; end;
    ram_word[t] := ram_word[t-1];
  end;
  ram_write[0] := write_now;
  if write_now then
    if mem[wr_ptr % DEPTH].live then error "RX overwrote a word the core has not released"; end;
    ram_slot[0] := wr_ptr % DEPTH;
    word := no_word();
    if !doomed then
      word.live := true;
      word.frame := queued;
      word.index := mac_words;
      word.last := action = MAC_LAST;
    end;
    ram_word[0] := word;
  else
    undefine ram_slot[0];
    ram_word[0] := no_word();
  end;

  clear_ack := clear_req_rx;
  used := distance(rd_seen_rx, wr_ptr);
  final_ptr := landed[COMMIT_DELAY-1];
  shown_next := SHOW_FINAL ? final_ptr : wr_commit_ptr;

  if clear_req_rx then
    -- CLEAR
    wr_ptr := 0;
    wr_commit_ptr := 0;
    for i : 0..COMMIT_DELAY-1 do landed[i] := 0; end;
    wr_shown := 0;
    shown_toggle := false;
    dropping := false;
    empty_queue();
    base := 0;
    doomed := false;
  else
    -- COMMIT PIPELINE AND HANDSHAKE
    for i := COMMIT_DELAY-1 to 1 by -1 do landed[i] := landed[i-1]; end;
    landed[0] := wr_commit_ptr;
    if (taken_rx = shown_toggle | !WAIT_ANSWER) & wr_shown != shown_next then
      shown_before := wr_shown;
      settling := true;
      wr_shown := shown_next;
      shown_toggle := !shown_toggle;
    end;

    -- WRITE POINTER
    if (rst_rx & action != MAC_LAST) | action = MAC_ABORT then
      wr_ptr := wr_commit_ptr;
      dropping := false;
    elsif action = MAC_WORD | action = MAC_LAST then
      if full | dropping then
        if action = MAC_LAST then
          wr_ptr := wr_commit_ptr;
          dropping := false;
        else
          dropping := true;
        end;
      else
        wr_ptr := (wr_ptr + 1) % PTR_MOD;
        if action = MAC_LAST then
          -- A commit made in a clock reset is undone below in the same clock.
          if !doomed & !clock_lost then
            if distance(frame_end(queued), wr_ptr) != mac_words + 1 then
              error "commit does not cover exactly the frame's words";
            end;
          end;
          wr_commit_ptr := wr_ptr;
          committed := true;
        end;
      end;
    end;

    if clock_lost & UNDO_PENDING then
      wr_commit_ptr := final_ptr;
      for i : 0..COMMIT_DELAY-1 do landed[i] := final_ptr; end;
    end;
  end;

  if FULL_EARLY then full := used >= DEPTH - 1; else full := used >= DEPTH; end;

  -- REFERENCE, RECEIVER
  if rst_rx & action != MAC_LAST then
    forget_all(queued);
    mac_words := 0;
    open_cut := false;
  elsif action = MAC_WORD then
    mac_words := mac_words + 1;
  elsif action = MAC_LAST | action = MAC_ABORT then
    if committed & !doomed then
      if queued = DEPTH then error "more frames committed than the FIFO holds"; end;
      frames[queued].length := mac_words + 1;
      frames[queued].pending := FINAL_AFTER;
      frames[queued].stale := stale_now | open_cut;
      queued := queued + 1;
    else
      forget_all(queued);
    end;
    mac_words := 0;
    open_cut := false;
  end;
  if clear_req_rx & mac_words > 0 then open_cut := true; end;

  -- REFERENCE, CLOCK RESET
  -- Frames past the commit that the clock reset left are undone.
  if clock_lost & !clear_req_rx & !doomed then
    keep := frames_before(wr_commit_ptr);
    if keep = DEPTH + 1 then error "clock reset left the commit off a frame boundary"; end;
    for i : queue_t do
      if i < queued & i >= keep then
        if frames[i].pending = 0 then error "clock reset undid a final commit"; end;
      end;
    end;
    if !covers_final(wr_commit_ptr) then error "clock reset kept a stale or pending commit"; end;
    forget_all(keep);
    for i : queue_t do
      if i >= keep then undefine frames[i]; end;
    end;
    queued := keep;
    if mac_words > 0 then open_cut := true; end;
  end;

  -- RESETS AND THE RETURN WINDOW
  if clock_lost then lost_taken := true; end;
  rst_rx_first := (clock_lost | link_down) & !rst_rx;
  rst_rx := clock_lost | link_down;
  if window > 0 then
    window := window - 1;
    if window = 0 then
      clock_lost := true;
      lost_taken := false;
      link_down := true;
    end;
  end;

  -- SYNCHRONIZERS INTO THE RX SIDE
  sync_clock(taken_last, taken_first, taken_rx, taken_toggle, taken_late);
  sync_clock(req_last, req_first, clear_req_rx, clear_req, req_late);
  rd_seen_rx := (rd_seen_rx + released) % PTR_MOD;
  if final_waiting() then rx_ticked := true; else undefine rounds; rx_ticked := false; end;
end;
end;
end;
end;
end;

-- CORE CLOCK

ruleset ready : boolean do
ruleset shown_late : boolean do
ruleset ack_late : boolean do
ruleset mask : ptr_t do
rule "core clock"
  (!ready | (clear_state = RUN & !rst_core & !sys_core & out_count > 0)) &
  (!shown_late | shown_last != shown_toggle) &
  (!ack_late | ack_last != clear_ack) &
  (mask = 0 | (settling & clear_state = RUN & !sys_core & (shown_core != taken_toggle | !WAIT_TOGGLE)))
==>
var
  running : boolean;
  issue   : boolean;
  word    : word_t;
  seen_before : ptr_t;
begin
  running := clear_state = RUN & !rst_core & !sys_core;
  seen_before := wr_seen;

  if sys_core then
    -- BOARD RESET
    clear_state := CLEAR_ASK;
    clear_req := true;
    clear_core_side();
    if board_hold < BOARD_HOLD then board_hold := board_hold + 1; end;
  else
    -- TAKE THE FINAL COMMIT
    if clear_state != RUN then
      taken_toggle := false;
      wr_seen := 0;
    elsif shown_core != taken_toggle then
      taken_toggle := shown_core;
      wr_seen := settling ? torn(shown_before, wr_shown, mask) : wr_shown;
    elsif !WAIT_TOGGLE then
      wr_seen := settling ? torn(shown_before, wr_shown, mask) : wr_shown;
    end;

    -- CLEAR HANDSHAKE
    switch clear_state
      case CLEAR_ASK:
        if clear_ack_core then
          clear_req := false;
          clear_state := CLEAR_RELEASE;
        end;
      case CLEAR_RELEASE:
        if !clear_ack_core then clear_state := RUN; end;
    end;

    if rst_core then
      -- CORE RESET
      if ROLL_BACK_READ then
        rd_ptr := rd_commit_ptr;
        rd_taken := rd_commit_ptr;
      end;
      out_count := 0;
      out_word[0] := no_word();
      out_word[1] := no_word();
      core_word := 0;
    else
      issue := running & rd_ptr != wr_seen & out_count - (ready ? 1 : 0) < 2;

      -- LANE TAKES A WORD
      if ready then
        word := out_word[0];
        if !word.live then error "core took a word outside every committed frame"; end;
        if word.frame >= queued then error "core took a word of a frame not committed"; end;
        if word.frame != 0 | word.index != core_word then error "core took a word out of order"; end;
        if frames[0].stale then error "core took a word of a stale or cut frame"; end;
        if frames[0].pending > 0 then error "core took a word that is not in a final commit"; end;
        if word.last != (core_word + 1 = frames[0].length) then error "frame end differs from its commit"; end;

        rd_taken := (rd_taken + 1) % PTR_MOD;
        if word.last then rd_commit_ptr := rd_taken; end;
        out_word[0] := out_word[1];
        out_word[1] := no_word();
        out_count := out_count - 1;
        if word.last then
          release_oldest();
          core_word := 0;
        else
          core_word := core_word + 1;
        end;
      end;

      -- READ ISSUE
      if issue then
        out_word[out_count] := mem[rd_ptr % DEPTH];
        out_count := out_count + 1;
        rd_ptr := (rd_ptr + 1) % PTR_MOD;
      end;
    end;
  end;

  settling := false;
  undefine shown_before;

  -- SYNCHRONIZERS INTO THE CORE
  sync_clock(shown_last, shown_first, shown_core, shown_toggle, shown_late);
  sync_clock(ack_last, ack_first, clear_ack_core, clear_ack, ack_late);

  -- HANDSHAKE PROGRESS
  if !final_waiting() | wr_seen != seen_before then
    undefine rounds;
    rx_ticked := false;
  elsif rx_ticked then
    if isundefined(rounds) then rounds := 0; end;
    if rounds = ROUNDS_MAX then error "final commit did not reach the core in time"; end;
    rounds := rounds + 1;
    rx_ticked := false;
  end;
end;
end;
end;
end;
end;

-- RESETS AND RXC

-- The board reset restarts the activity monitor, so it also starts the RX
-- clock reset, as a stop of RXC does.
ruleset length : WINDOW_MIN..WINDOW_MAX do
rule "board reset"
  !sys_core
==>
begin
  sys_core := true;
  board_hold := 0;
  doomed := true;
  empty_queue();
  base := 0;
  core_word := 0;
  undefine rounds;
  rx_ticked := false;
  if window = 0 & !clock_lost then
    window := length;
    if mac_words > 0 then open_cut := true; end;
  end;
end;
end;

rule "board reset ends"
  sys_core & board_hold = BOARD_HOLD
==>
begin
  sys_core := false;
  undefine board_hold;
end;

ruleset length : WINDOW_MIN..WINDOW_MAX do
rule "RXC stops and returns"
  window = 0 & !clock_lost
==>
begin
  window := length;
  if mac_words > 0 then open_cut := true; end;
end;
end;

-- The clock reset holds for tens of RX clocks, so it always covers the first
-- clock of the RX reset that it causes.
rule "clock reset ends"
  clock_lost & lost_taken & rst_rx & !rst_rx_first & !rx_held()
==>
begin
  clock_lost := false;
  undefine lost_taken;
end;

rule "link goes down"
  !link_down
==>
begin
  link_down := true;
end;

rule "link comes back"
  link_down & !clock_lost & window = 0 & !rx_held()
==>
begin
  link_down := false;
end;

rule "core reset"
  !rst_core
==>
begin
  rst_core := true;
end;

rule "core reset ends"
  rst_core
==>
begin
  rst_core := false;
end;

startstate
begin
  wr_ptr := 0;
  wr_commit_ptr := 0;
  for i : 0..COMMIT_DELAY-1 do landed[i] := 0; end;
  full := false;
  dropping := false;
  wr_shown := 0;
  shown_toggle := false;
  rd_seen_rx := 0;
  clear_ack := false;
  for t : stage_t do
    ram_write[t] := false;
    undefine ram_slot[t];
    ram_word[t] := no_word();
  end;
  for s : slot_t do mem[s] := no_word(); end;

  rst_rx := false;
  rst_rx_first := false;
  clock_lost := false;
  undefine lost_taken;
  link_down := false;
  window := 0;
  mac_words := 0;
  open_cut := false;

  sys_core := false;
  undefine board_hold;
  rst_core := false;
  clear_state := RUN;
  clear_req := false;
  clear_core_side();

  shown_last := false;
  shown_first := false;
  shown_core := false;
  ack_last := false;
  ack_first := false;
  clear_ack_core := false;
  taken_last := false;
  taken_first := false;
  taken_rx := false;
  req_last := false;
  req_first := false;
  clear_req_rx := false;
  settling := false;
  undefine shown_before;

  for i : queue_t do undefine frames[i]; end;
  queued := 0;
  base := 0;
  core_word := 0;
  doomed := false;
  undefine rounds;
  rx_ticked := false;
end;

invariant "core pointer lies on a frame boundary"
  (clear_state = RUN & !sys_core & !doomed) -> frames_before(wr_seen) <= queued;

invariant "core pointer covers only final frames"
  (clear_state = RUN & !sys_core & !doomed & frames_before(wr_seen) <= queued) -> covers_final(wr_seen);

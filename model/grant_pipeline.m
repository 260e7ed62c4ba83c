-- sizes
const
  BANKS: 2;
  ENTRIES: 2;
  POINTER: 16;
  HALF: POINTER / 2;
  AHEAD: POINTER / 4;
  RING: 4;
  GUARD: 1;
  SAFE: RING - GUARD;
  SEGMENT_WORDS: 2;
  SPAN_WORDS: 3;
  STEP_CYCLES: 4;
  RD_SKID: 2;
  OUT_WORDS: 3;
  STALL_LIMIT: 4;
  -- the block's 504 + 16 steps in model terms: 4 entries, a start or skip every cycle, twice, is 8 cycles
  LATE: 2;

  -- the switches select the rules that the counterexamples forced
  QUALIFY_GRANT: true;
  HOLD_NEWEST: true;
  SKIP_WAITING: true;
  DONE_ROOM: true;
  WORDS_FIRST: true;
  OVERRUN_FIRST: true;
  LIVE_SAFE: true;
  PASSED_FIRST: true;
  PASSED_YIELDS: true;

type
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  hidden_t: 0..ENTRIES;
  time_t: -POINTER..POINTER-1;
  rank_t: -POINTER..2*POINTER-1;
  key_t: -2*POINTER..6*POINTER;
  lost_t: 0..SPAN_WORDS;
  written_t: 0..SAFE;
  phase_t: 0..STEP_CYCLES-1;

  -- times are held relative to the bank's write pointer
  entry_r: record
    held: boolean;
    next: time_t;
    finish: time_t;
    done: boolean;
    lost: lost_t;
    skipped: boolean;
    expect: time_t;
    seen: lost_t;
  end;

  grant_r: record
    valid: boolean;
    entry: entry_t;
    rank: rank_t;
    over: boolean;
  end;

  window_r: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
    next: time_t;
  end;

  step_r: record
    valid: boolean;
    next: time_t;
  end;

  slot_r: record
    valid: boolean;
    bank: bank_t;
  end;

  read_r: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
    step: time_t;
    last: boolean;
    newest: boolean;
  end;

  word_r: record
    header: boolean;
    bank: bank_t;
    entry: entry_t;
    last: boolean;
    newest: boolean;
  end;

  out_r: record
    count: 0..OUT_WORDS;
    slot: array [0..OUT_WORDS-1] of word_r;
  end;

  segment_r: record
    open: boolean;
    bank: bank_t;
    entry: entry_t;
    words: 0..SEGMENT_WORDS;
  end;

  packet_r: record
    open: boolean;
    bank: bank_t;
    entry: entry_t;
  end;

var
  -- write path
  phase: phase_t;
  step_valid: boolean;
  input_word: slot_r;
  pin_word: slot_r;
  written: array [bank_t] of written_t;
  wrote: array [bank_t] of boolean;

  -- parking store and grant
  entry: array [bank_t] of array [entry_t] of entry_r;
  grant: array [bank_t] of grant_r;

  -- sequencer
  segment: segment_r;
  address_read: read_r;
  dout_read: read_r;
  out: out_r;
  rd_credit: 0..RD_SKID;
  words_first: boolean;
  drop_pick: boolean;
  ended_window: window_r;
  passed_window: window_r;

  -- observer
  packet: packet_r;
  stalled: 0..STALL_LIMIT;
  watch_ended: window_r;
  watch_passed: array [bank_t] of array [entry_t] of step_r;

-- modular view
function wrap(value: time_t): time_t;
begin
  if value >= HALF then
    return value - POINTER;
  elsif value < -HALF then
    return value + POINTER;
  else
    return value;
  endif;
end;

function age(e: entry_r): time_t;
begin
  return wrap(-e.next);
end;

function ready(e: entry_r): boolean;
begin
  return e.held & !e.done & age(e) >= 1;
end;

function overrun(b: bank_t; e: entry_r): boolean;
begin
  return e.held & !e.done & age(e) >= 1 & (age(e) >= SAFE | age(e) > written[b]);
end;

function eligible(b: bank_t; e: entry_r): boolean;
begin
  return e.held & (e.done | ready(e));
end;

function names(w: window_r; b: bank_t; i: entry_t): boolean;
begin
  return w.valid & w.bank = b & w.entry = i;
end;

procedure mark(var w: window_r; b: bank_t; i: entry_t);
begin
  w.valid := true;
  w.bank := b;
  w.entry := i;
end;

procedure unmark(var w: window_r);
begin
  undefine w;
  w.valid := false;
end;

-- done entries need one header word and go ahead of waiting entries, but
-- behind overrun ones and behind every entry with words after a done pick
function rank(b: bank_t; e: entry_r): rank_t;
begin
  if e.done & WORDS_FIRST & words_first then
    return -HALF;
  elsif e.done then
    return POINTER - 1;
  elsif OVERRUN_FIRST & overrun(b, e) then
    return POINTER + age(e);
  else
    return age(e);
  endif;
end;

function in_segment(b: bank_t; i: entry_t): boolean;
begin
  return segment.open & segment.bank = b & segment.entry = i;
end;

-- a done entry that cannot send its closing header would win every grant
function candidate(b: bank_t; i: entry_t; room: boolean): boolean;
begin
  return eligible(b, entry[b][i]) & !in_segment(b, i) & (!DONE_ROOM | !entry[b][i].done | room);
end;

-- greatest age, ties to the lowest entry, and an entry busy for its skip
-- hidden (ENTRIES hides none)
function bank_grant(b: bank_t; room: boolean; open: boolean; hidden: hidden_t): grant_r;
var
  g: grant_r;
begin
  undefine g;
  g.valid := false;
  for i: entry_t do
    if candidate(b, i, room) & i != hidden & (!g.valid | rank(b, entry[b][i]) > g.rank) then
      g.valid := true;
      g.entry := i;
      g.rank := rank(b, entry[b][i]);
      g.over := overrun(b, entry[b][i]);
    endif;
  endfor;

  -- passed window first, unless an entry with words is older than its step
  -- at the segment end, or, while no segment can start, an entry is overrun
  -- or a done entry has the grant
  if PASSED_FIRST & passed_window.valid & passed_window.bank = b then
    alias i: passed_window.entry do
      if candidate(b, i, room) & i != hidden & ready(entry[b][i])
         & (open | !(g.valid & entry[b][g.entry].done))
         & !exists j: entry_t do
             j != i & j != hidden & candidate(b, j, room) & ready(entry[b][j])
             & wrap(entry[b][j].next - passed_window.next) < 0
           endexists
         & (open
            | !exists j: entry_t do j != hidden & candidate(b, j, room) & overrun(b, entry[b][j]) endexists) then
        g.valid := true;
        g.entry := i;
        g.rank := rank(b, entry[b][i]);
        g.over := overrun(b, entry[b][i]);
      endif;
    endalias;
  endif;
  return g;
end;

-- A grant of the passed window ranks by its age at the segment end plus
-- one and wins ties, with the overrun grants while a segment can start and
-- with the ready grants while it cannot and the window is not overrun.
-- The grant register is a cycle old, so that age is taken back by the last
-- cycle's write, as the other grants hold it.
function pick_rank(b: bank_t; g: grant_r; open: boolean): key_t;
var
  favored: rank_t;
begin
  if !PASSED_FIRST | !names(passed_window, b, g.entry) then
    return 2 * g.rank;
  endif;

  -- While no segment can start, an overrun passed window ranks by its own
  -- age and loses ties. Each of its skips drops the next pick and leaves it
  -- overrun again after the next write to its bank, so winning ties it
  -- would hold off an equally old overrun entry of a higher bank.
  if !open & g.over then
    return 2 * g.rank - (PASSED_YIELDS ? 1 : 0);
  endif;
  favored := wrap(-passed_window.next) + 1 - (wrote[b] ? 1 : 0);
  if open then
    return 2 * (POINTER + favored) + 1;
  else
    return 2 * favored + 1;
  endif;
end;

function in_flight(): 0..2;
begin
  return (address_read.valid ? 1 : 0) + (dout_read.valid ? 1 : 0);
end;

-- all that is left is lost, so the closing header must account for it
procedure finish_window(var e: entry_r);
begin
  assert e.finish - e.expect = e.lost - e.seen "words of the window neither sent nor counted lost";
  assert e.skipped = (e.lost > e.seen) "overrun flag disagrees with the lost count";
  e.done := true;
  undefine e.next;
  undefine e.finish;
  undefine e.expect;
  undefine e.lost;
  undefine e.seen;
  undefine e.skipped;
end;

procedure skip(b: bank_t; var e: entry_r);
var
  target: time_t;
begin
  target := -(SAFE - 1);
  if -written[b] > target then
    target := -written[b];
  endif;

  -- a safe word taken before the last write to the bank
  if !LIVE_SAFE & wrote[b] & written[b] = SAFE then
    target := -SAFE;
  endif;
  if e.next < target then
    if target >= e.finish then
      e.lost := e.lost + e.finish - e.next;
      e.next := e.finish;
    else
      e.lost := e.lost + target - e.next;
      e.next := target;
    endif;
    e.skipped := true;
    if e.next = e.finish then
      finish_window(e);
    endif;
  endif;
  assert !overrun(b, e) "skip landed short of the oldest safe word";
end;

-- while a window is passed, another overrun entry that would read words
-- is skipped instead of started
function held(b: bank_t; i: entry_t): boolean;
var
  probe: entry_r;
begin
  if !PASSED_FIRST | !passed_window.valid | names(passed_window, b, i) | !overrun(b, entry[b][i]) then
    return false;
  endif;
  probe := entry[b][i];
  skip(b, probe);
  return ready(probe);
end;

procedure push_out(w: word_r);
begin
  assert out.count < OUT_WORDS "output buffer overrun";
  out.slot[out.count] := w;
  out.count := out.count + 1;
end;

procedure clear_newest();
begin
  for k: 0..OUT_WORDS-1 do
    if k < out.count then
      out.slot[k].newest := false;
    endif;
  endfor;
  if address_read.valid then
    address_read.newest := false;
  endif;
  if dout_read.valid then
    dout_read.newest := false;
  endif;
end;

-- rd_last goes on the newest word of the segment, wherever it is
procedure end_segment();
var
  found: boolean;
begin
  found := false;
  for k: 0..OUT_WORDS-1 do
    if k < out.count then
      if out.slot[k].newest then
        out.slot[k].last := true;
        found := true;
      endif;
    endif;
  endfor;
  if address_read.valid & address_read.newest then
    address_read.last := true;
    found := true;
  endif;
  if dout_read.valid & dout_read.newest then
    dout_read.last := true;
    found := true;
  endif;
  assert found "segment ended after its last word left without rd_last";
  clear_newest();

  alias e: entry[segment.bank][segment.entry] do
    if e.next = e.finish then
      finish_window(e);
    endif;
  endalias;
  undefine segment;
  segment.open := false;
end;

-- write to bank b
procedure advance(b: bank_t);
begin
  if written[b] < SAFE then
    written[b] := written[b] + 1;
  endif;
  wrote[b] := true;
  for i: entry_t do
    alias e: entry[b][i] do
      if e.held & !e.done then
        e.next := e.next - 1;
        e.finish := e.finish - 1;
        e.expect := e.expect - 1;
        assert e.next > -HALF "entry waited until its age wrapped";
        assert age(e) <= SAFE + LATE "waiting entry aged past the guard";
      endif;
    endalias;
  endfor;
  if address_read.valid & address_read.bank = b then
    address_read.step := address_read.step - 1;
  endif;

  -- the recorded steps stop at 7 steps old, which is older than any entry
  -- with words, so they never wrap
  if ended_window.valid & ended_window.bank = b & ended_window.next > 1 - HALF then
    ended_window.next := ended_window.next - 1;
  endif;
  if passed_window.valid & passed_window.bank = b & passed_window.next > 1 - HALF then
    passed_window.next := passed_window.next - 1;
  endif;
  if watch_ended.valid & watch_ended.bank = b & watch_ended.next > 1 - HALF then
    watch_ended.next := watch_ended.next - 1;
  endif;
  for i: entry_t do
    if watch_passed[b][i].valid & watch_passed[b][i].next > 1 - HALF then
      watch_passed[b][i].next := watch_passed[b][i].next - 1;
    endif;
  endfor;
end;

-- span shapes: half written, partly lost, too far
const
  SHAPES: 3;

function shape_start(shape: 1..SHAPES): time_t;
begin
  switch shape
    case 1: return -2;
    case 2: return -3;
  else
    return AHEAD;
  endswitch;
end;

function shape_words(shape: 1..SHAPES): lost_t;
begin
  switch shape
    case 1: return SPAN_WORDS;
    case 2: return 2;
  else
    return 1;
  endswitch;
end;

startstate "reset"
begin
  phase := 0;
  step_valid := false;
  undefine input_word;
  input_word.valid := false;
  undefine pin_word;
  pin_word.valid := false;
  for b: bank_t do
    written[b] := 0;
    wrote[b] := false;
    undefine grant[b];
    grant[b].valid := false;
    for i: entry_t do
      undefine entry[b][i];
      entry[b][i].held := false;
    endfor;
  endfor;
  undefine segment;
  segment.open := false;
  undefine address_read;
  address_read.valid := false;
  undefine dout_read;
  dout_read.valid := false;
  undefine out;
  out.count := 0;
  rd_credit := RD_SKID;
  words_first := false;
  drop_pick := false;
  unmark(ended_window);
  unmark(passed_window);
  undefine packet;
  packet.open := false;
  stalled := 0;
  unmark(watch_ended);
  for b: bank_t do
    for i: entry_t do
      undefine watch_passed[b][i];
      watch_passed[b][i].valid := false;
    endfor;
  endfor;
end;

-- one core cycle
ruleset valid: boolean do
ruleset credit: boolean do
ruleset shape: 0..SHAPES do
rule "cycle"
  (valid -> phase = 0)
  & (shape > 0 -> phase = STEP_CYCLES - 1
                  & forall b: bank_t do exists i: entry_t do !entry[b][i].held endexists endforall)
==>
var
  next_grant: array [bank_t] of grant_r;
  room: boolean;
  picked: boolean;
  ended: boolean;
  started: boolean;
  start_bank: bank_t;
  start_entry: entry_t;
  best: key_t;
  issued: read_r;
  progress: boolean;
  busy: boolean;
  w: word_r;
  found: boolean;
  start: time_t;
  words: lost_t;
  was_done: boolean;
  open: boolean;
  left: boolean;
  ended_bank: bank_t;
  ended_entry: entry_t;
  ended_next: time_t;
  passed_skip: boolean;
begin
  -- grant from registered state
  room := out.count + in_flight() < OUT_WORDS;
  open := !segment.open & room;
  for b: bank_t do
    next_grant[b] := bank_grant(b, room, open, ENTRIES);
  endfor;
  busy := segment.open | out.count > 0 | in_flight() > 0
        | exists b: bank_t do exists i: entry_t do eligible(b, entry[b][i]) endexists endexists;
  progress := false;
  started := false;
  passed_skip := false;
  undefine issued;
  issued.valid := false;

  -- output register, newest word held back
  if rd_credit > 0 & out.count > 0 & !(HOLD_NEWEST & out.slot[0].newest) then
    w := out.slot[0];
    for k: 0..OUT_WORDS-2 do
      if k + 1 < out.count then
        out.slot[k] := out.slot[k + 1];
      endif;
    endfor;
    undefine out.slot[out.count - 1];
    out.count := out.count - 1;
    rd_credit := rd_credit - 1;
    progress := true;

    if w.header then
      assert !packet.open "header inside an open packet";
      if !w.last then
        packet.open := true;
        packet.bank := w.bank;
        packet.entry := w.entry;
      endif;
    else
      assert packet.open "data word outside a packet";
      assert w.bank = packet.bank & w.entry = packet.entry "word of another window in the packet";
      if w.last then
        undefine packet;
        packet.open := false;
      endif;
    endif;
  endif;

  -- a word from DOUT goes into the buffer ahead of a header written in the
  -- same cycle, because it belongs to the segment before
  if dout_read.valid then
    w.header := false;
    w.bank := dout_read.bank;
    w.entry := dout_read.entry;
    w.last := dout_read.last;
    w.newest := dout_read.newest;
    push_out(w);
    undefine dout_read;
    dout_read.valid := false;
  endif;

  -- pick from the grant register, ties to the lowest bank
  picked := false;
  best := -2 * POINTER;
  for b: bank_t do
    if !drop_pick & grant[b].valid & (!picked | pick_rank(b, grant[b], open) > best) then
      picked := true;
      best := pick_rank(b, grant[b], open);
      start_bank := b;
      start_entry := grant[b].entry;
    endif;
  endfor;
  ended := false;

  -- segment start
  if !segment.open then
    if picked & room & (!QUALIFY_GRANT | eligible(start_bank, entry[start_bank][start_entry]))
       & !held(start_bank, start_entry) then
      started := true;
      progress := true;
      if names(passed_window, start_bank, start_entry) then
        unmark(passed_window);
      endif;
      if names(ended_window, start_bank, start_entry) then
        unmark(ended_window);
      endif;
      if names(watch_ended, start_bank, start_entry) then
        unmark(watch_ended);
      endif;
      undefine watch_passed[start_bank][start_entry];
      watch_passed[start_bank][start_entry].valid := false;
      alias e: entry[start_bank][start_entry] do
        assert eligible(start_bank, e) "segment started on an entry that is not eligible";
        was_done := e.done;
        if overrun(start_bank, e) then
          skip(start_bank, e);
        endif;
        w.header := true;
        w.bank := start_bank;
        w.entry := start_entry;
        if e.done then
          w.last := true;
          w.newest := false;
          push_out(w);
          undefine e;
          e.held := false;
        elsif ready(e) then
          assert e.next - e.expect = e.lost - e.seen "header skips words it does not count lost";
          assert e.skipped = (e.lost > e.seen) "overrun flag disagrees with the lost count";
          e.expect := e.next;
          e.seen := e.lost;
          e.skipped := false;
          w.last := false;
          w.newest := true;
          push_out(w);
          segment.open := true;
          segment.bank := start_bank;
          segment.entry := start_entry;
          segment.words := 0;

          -- an ended window that would have won this pick is passed over
          if ended_window.valid
             & (wrap(-ended_window.next) > age(e)
                | (wrap(-ended_window.next) = age(e) & ended_window.bank < start_bank)) then
            passed_window := ended_window;
          endif;
          unmark(ended_window);

          -- the check keeps its own record of every window passed over
          assert forall b: bank_t do forall i: entry_t do
                   !watch_passed[b][i].valid | wrap(e.next - watch_passed[b][i].next) < 0
                 endforall endforall "passed window waited behind a younger segment";
          if watch_ended.valid
             & (wrap(-watch_ended.next) > age(e)
                | (wrap(-watch_ended.next) = age(e) & watch_ended.bank < start_bank)) then
            watch_passed[watch_ended.bank][watch_ended.entry].valid := true;
            watch_passed[watch_ended.bank][watch_ended.entry].next := watch_ended.next;
          endif;
          unmark(watch_ended);
        endif;
      endalias;
    endif;

  -- segment reads, one word a cycle
  else
    alias e: entry[segment.bank][segment.entry] do
      if segment.words = SEGMENT_WORDS | e.next = e.finish | age(e) < 1 | age(e) >= SAFE then
        progress := true;
        ended := true;
        left := e.next != e.finish;
        ended_bank := segment.bank;
        ended_entry := segment.entry;
        ended_next := e.next;
        end_segment();

        -- window left with words, out of the next pick
        if left then
          if PASSED_FIRST then
            mark(ended_window, ended_bank, ended_entry);
            ended_window.next := ended_next;
          endif;
          mark(watch_ended, ended_bank, ended_entry);
          watch_ended.next := ended_next;
        endif;
      elsif input_word.valid & input_word.bank = segment.bank then
        progress := true;
      elsif room then
        assert e.next = e.expect "word out of order";
        clear_newest();
        issued.valid := true;
        issued.bank := segment.bank;
        issued.entry := segment.entry;
        issued.step := e.next;
        issued.last := false;
        issued.newest := true;
        e.next := e.next + 1;
        e.expect := e.expect + 1;
        segment.words := segment.words + 1;
        progress := true;
      endif;
    endalias;
  endif;

  -- a picked overrun entry that does not start is skipped all the same,
  -- except in a cycle that ends the segment, which takes the write-back
  if SKIP_WAITING & picked & !started & !ended & !in_segment(start_bank, start_entry)
     & overrun(start_bank, entry[start_bank][start_entry]) then
    progress := true;
    passed_skip := PASSED_FIRST & names(passed_window, start_bank, start_entry);
    skip(start_bank, entry[start_bank][start_entry]);
    words_first := false;
    if entry[start_bank][start_entry].done then
      if names(passed_window, start_bank, start_entry) then
        unmark(passed_window);
      endif;
      if names(ended_window, start_bank, start_entry) then
        unmark(ended_window);
      endif;
      if names(watch_ended, start_bank, start_entry) then
        unmark(watch_ended);
      endif;
      undefine watch_passed[start_bank][start_entry];
      watch_passed[start_bank][start_entry].valid := false;
    endif;

    -- The skipped entry is busy for a cycle, so the grant register of its
    -- bank does not show it in the next cycle. A skip of the passed window
    -- drops the pick made from that register, which could go to a younger
    -- entry while the passed window is hidden.
    next_grant[start_bank] := bank_grant(start_bank, room, open, start_entry);
  elsif started then
    words_first := was_done;
  endif;
  drop_pick := passed_skip;

  -- SRAM access and address register
  if address_read.valid then
    assert !(pin_word.valid & pin_word.bank = address_read.bank) "read and write at one SRAM edge";
    assert address_read.step < 0 & address_read.step >= -written[address_read.bank]
           & address_read.step >= -RING "word read is not in the ring";
    dout_read := address_read;
    undefine dout_read.step;
  endif;
  address_read := issued;

  -- write path
  for b: bank_t do
    wrote[b] := false;
  endfor;
  if pin_word.valid then
    advance(pin_word.bank);
  endif;
  pin_word := input_word;
  if phase = 0 then
    step_valid := valid;
  endif;
  if step_valid & phase < BANKS then
    input_word.valid := true;
    input_word.bank := phase;
  else
    undefine input_word;
    input_word.valid := false;
    step_valid := false;
  endif;
  phase := (phase + 1) % STEP_CYCLES;

  -- one trigger a step, same span in every bank
  if shape > 0 then
    start := shape_start(shape);
    words := shape_words(shape);
    for b: bank_t do
    found := false;
    for i: entry_t do
      if !found & !entry[b][i].held then
        found := true;
        alias e: entry[b][i] do
          e.held := true;
          if wrap(start) >= AHEAD then
            e.done := true;
          else
            e.done := false;
            e.seen := 0;
            e.lost := 0;
            e.skipped := false;
            e.next := start;
            e.finish := start + words;
            e.expect := start;
          endif;
        endalias;
      endif;
    endfor;
    endfor;
  endif;

  for b: bank_t do
    grant[b] := next_grant[b];
  endfor;

  -- credit back from the top
  if credit & rd_credit < RD_SKID then
    rd_credit := rd_credit + 1;
  endif;

  -- no cycle is lost while the top has room
  if busy & !progress & rd_credit > 0 then
    assert stalled + 1 < STALL_LIMIT "sequencer idle with work and room";
    stalled := stalled + 1;
  else
    stalled := 0;
  endif;
end;
end;
end;
end;

invariant "an open packet has more words coming"
  packet.open -> (segment.open | address_read.valid | dout_read.valid | out.count > 0);

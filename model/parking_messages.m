-- sizes
const
  PARTS: 2;
  BANKS: 2;
  ENTRIES: 2;
  POINTER: 32;
  HALF: POINTER / 2;
  AHEAD: POINTER / 4;
  RING: 4;
  GUARD: 1;
  SAFE: RING - GUARD;
  SEGMENT_WORDS: 2;
  SPAN_WORDS: 2;
  CMD_SLOTS: 2;
  RD_SKID: 2;
  OUT_WORDS: 2;
  TAGS: 4;
  TAG_SPARE: 1;

  -- the switches select the rules that the counterexamples forced
  SKIP_WAITING: true;
  DONE_ROOM: true;
  CLOSE_PACKET: true;
  OLDEST_WITH_WORK: true;
  OLDEST_DELAY: false;

type
  part_t: scalarset(PARTS);
  bank_t: 0..BANKS-1;
  entry_t: scalarset(ENTRIES);
  tag_t: 0..TAGS-1;
  time_t: -POINTER..POINTER-1;
  written_t: 0..SAFE;

  -- times are held relative to the write pointer, so they fall by one on
  -- every write and need no wrapping
  entry_r: record
    held: boolean;
    tag: tag_t;
    next: time_t;
    finish: time_t;
    done: boolean;
  end;

  queue_r: record
    count: 0..CMD_SLOTS;
    slot: array [0..CMD_SLOTS-1] of tag_t;
  end;

  work_r: record
    busy: boolean;
    tag: tag_t;
    bank: bank_t;
  end;

  word_r: record
    header: boolean;
    last: boolean;
  end;

  out_r: record
    count: 0..OUT_WORDS;
    slot: array [0..OUT_WORDS-1] of word_r;
  end;

  pipe_r: record
    count: 0..RD_SKID;
    slot: array [0..RD_SKID-1] of word_r;
  end;

  segment_r: record
    open: boolean;
    bank: bank_t;
    entry: entry_t;
    words: 0..SEGMENT_WORDS;
    final: boolean;
  end;

  drain_r: record
    open: boolean;
    part: part_t;
  end;

var
  -- top
  cmd_credit: array [part_t] of 0..CMD_SLOTS;
  park_credit: array [part_t] of array [bank_t] of 0..ENTRIES;
  rd_credit: array [part_t] of 0..RD_SKID;
  oldest_seen: array [part_t] of tag_t;
  drain: drain_r;

  -- boundary
  queue: array [part_t] of queue_r;
  pipe: array [part_t] of pipe_r;

  -- partitions
  work: array [part_t] of work_r;
  newest: array [part_t] of tag_t;
  entry: array [part_t] of array [bank_t] of array [entry_t] of entry_r;
  segment: array [part_t] of segment_r;
  out: array [part_t] of out_r;

  -- channelizer
  written: written_t;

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

function overrun(e: entry_r): boolean;
begin
  return e.held & !e.done & age(e) >= 1 & (age(e) >= SAFE | age(e) > written);
end;

function eligible(e: entry_r): boolean;
begin
  return e.held & (e.done | ready(e));
end;

function in_segment(p: part_t; b: bank_t; i: entry_t): boolean;
begin
  return segment[p].open & segment[p].bank = b & segment[p].entry = i;
end;

-- a done entry that cannot send its closing header would win every grant
function candidate(p: part_t; b: bank_t; i: entry_t): boolean;
begin
  return eligible(entry[p][b][i]) & !in_segment(p, b, i)
       & (!DONE_ROOM | !entry[p][b][i].done | out[p].count < OUT_WORDS);
end;

-- done entries need one header word and go first
function rank(e: entry_r): time_t;
begin
  if e.done then
    return HALF;
  else
    return age(e);
  endif;
end;

function best_rank(p: part_t; b: bank_t): time_t;
var
  best: time_t;
begin
  best := -HALF;
  for i: entry_t do
    if candidate(p, b, i) & rank(entry[p][b][i]) > best then
      best := rank(entry[p][b][i]);
    endif;
  endfor;
  return best;
end;

-- greatest age over the banks, ties to the lowest bank
function granted(p: part_t; b: bank_t; i: entry_t): boolean;
begin
  return candidate(p, b, i)
       & rank(entry[p][b][i]) = best_rank(p, b)
       & forall c: bank_t do
           (c < b -> best_rank(p, c) < best_rank(p, b))
           & (c > b -> best_rank(p, c) <= best_rank(p, b))
         endforall;
end;

-- room for the closing header alone, or for a header and the first word
function start_room(p: part_t; e: entry_r): boolean;
begin
  return out[p].count + (e.done ? 1 : 2) <= OUT_WORDS;
end;

-- a closing packet that has room goes out within the time step
function closing_due(p: part_t): boolean;
begin
  return !segment[p].open
       & exists b: bank_t do exists i: entry_t do
           granted(p, b, i) & entry[p][b][i].done & start_room(p, entry[p][b][i])
         endexists endexists;
end;

-- count the trigger being parked as held, because tag_oldest would step
-- back by one when its first entry is written
function tag_oldest(p: part_t): tag_t;
var
  behind: 0..TAGS;
begin
  if OLDEST_WITH_WORK & work[p].busy then
    behind := 1;
  else
    behind := 0;
  endif;
  for b: bank_t do
    for i: entry_t do
      if entry[p][b][i].held & (newest[p] - entry[p][b][i].tag + TAGS) % TAGS + 1 > behind then
        behind := (newest[p] - entry[p][b][i].tag + TAGS) % TAGS + 1;
      endif;
    endfor;
  endfor;
  return (newest[p] - behind + 1 + TAGS) % TAGS;
end;

-- a late copy is never newer while tag_oldest only moves forward, so the
-- top reads it at once
function oldest_at_top(p: part_t): tag_t;
begin
  if OLDEST_DELAY then
    return oldest_seen[p];
  else
    return tag_oldest(p);
  endif;
end;

function tag_in_use(p: part_t; t: tag_t): boolean;
begin
  return (exists b: bank_t do exists i: entry_t do
            entry[p][b][i].held & entry[p][b][i].tag = t endexists endexists)
       | (work[p].busy & work[p].tag = t)
       | (exists k: 0..CMD_SLOTS-1 do k < queue[p].count & queue[p].slot[k] = t endexists);
end;

function held_count(p: part_t; b: bank_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do
    if entry[p][b][i].held then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pending(p: part_t; b: bank_t): 0..CMD_SLOTS+1;
begin
  if work[p].busy & work[p].bank <= b then
    return queue[p].count + 1;
  else
    return queue[p].count;
  endif;
end;

-- span shapes: partly lost, half written, ahead, too far
function span_choice(start: time_t; words: 0..SPAN_WORDS): boolean;
begin
  return (words = 1 & start = AHEAD)
       | (words = SPAN_WORDS & (start = -SAFE | start = -1 | start = 1));
end;

procedure return_park_credit(p: part_t; b: bank_t);
begin
  assert park_credit[p][b] < ENTRIES "parking credit counted twice";
  park_credit[p][b] := park_credit[p][b] + 1;
end;

procedure release(p: part_t; b: bank_t; i: entry_t);
begin
  undefine entry[p][b][i];
  entry[p][b][i].held := false;
  return_park_credit(p, b);
end;

procedure finish_window(var e: entry_r);
begin
  e.done := true;
  undefine e.next;
  undefine e.finish;
end;

procedure skip(var e: entry_r);
var
  target: time_t;
begin
  target := -(SAFE - 1);
  if -written > target then
    target := -written;
  endif;
  if e.next < target then
    if target >= e.finish then
      finish_window(e);
    else
      e.next := target;
    endif;
  endif;
end;

procedure push_out(p: part_t; header: boolean; last: boolean);
begin
  assert out[p].count < OUT_WORDS "output buffer overrun";
  out[p].slot[out[p].count].header := header;
  out[p].slot[out[p].count].last := last;
  out[p].count := out[p].count + 1;
end;

-- data check at the SRAM
procedure read_word(p: part_t);
begin
  alias e: entry[p][segment[p].bank][segment[p].entry] do
    assert e.next < 0 & e.next >= -written "word read is not in the ring";
    e.next := e.next + 1;
    push_out(p, false, false);
    segment[p].words := segment[p].words + 1;
  endalias;
end;

function segment_over(p: part_t): boolean;
begin
  alias e: entry[p][segment[p].bank][segment[p].entry] do
    return segment[p].words = SEGMENT_WORDS | e.next = e.finish | age(e) < 1 | age(e) >= SAFE;
  endalias;
end;

procedure end_segment(p: part_t);
var
  b: bank_t;
  i: entry_t;
begin
  b := segment[p].bank;
  i := segment[p].entry;
  out[p].slot[out[p].count - 1].last := true;
  alias e: entry[p][b][i] do
    if e.next = e.finish then
      if CLOSE_PACKET then
        finish_window(e);
      else
        assert segment[p].final "window ended without a final header";
        release(p, b, i);
      endif;
    else
      assert !segment[p].final "final header on a segment that stopped short";
    endif;
  endalias;
  undefine segment[p];
  segment[p].open := false;
end;

procedure next_bank(p: part_t);
begin
  if work[p].bank = BANKS - 1 then
    undefine work[p];
    work[p].busy := false;
  else
    work[p].bank := work[p].bank + 1;
  endif;
end;

-- tags are held relative to the next tag to be handed out, which is
-- always 0, and every tag moves down by one when a trigger is dispatched
procedure rotate(var t: tag_t);
begin
  t := (t + TAGS - 1) % TAGS;
end;

startstate "reset"
begin
  undefine drain;
  drain.open := false;
  written := 0;
  for p: part_t do
    cmd_credit[p] := CMD_SLOTS;
    rd_credit[p] := RD_SKID;
    if OLDEST_DELAY then
      oldest_seen[p] := 0;
    else
      undefine oldest_seen[p];
    endif;
    undefine queue[p];
    queue[p].count := 0;
    undefine pipe[p];
    pipe[p].count := 0;
    undefine work[p];
    work[p].busy := false;
    newest[p] := TAGS - 1;
    undefine segment[p];
    segment[p].open := false;
    undefine out[p];
    out[p].count := 0;
    for b: bank_t do
      park_credit[p][b] := ENTRIES;
      for i: entry_t do
        undefine entry[p][b][i];
        entry[p][b][i].held := false;
      endfor;
    endfor;
  endfor;
end;

-- channelizer, one time step
rule "write"
  forall p: part_t do !closing_due(p) endforall
==>
var
  pick: array [part_t] of array [bank_t] of array [entry_t] of boolean;
begin
  -- the sequencer picks at least once in a step, and a picked overrun entry
  -- is skipped whether or not it can start
  for p: part_t do
    for b: bank_t do
      for i: entry_t do
        pick[p][b][i] := SKIP_WAITING & granted(p, b, i) & overrun(entry[p][b][i]);
      endfor;
    endfor;
  endfor;
  for p: part_t do
    for b: bank_t do
      for i: entry_t do
        if pick[p][b][i] then
          skip(entry[p][b][i]);
        endif;
      endfor;
    endfor;
  endfor;

  if written < SAFE then
    written := written + 1;
  endif;
  for p: part_t do
    for b: bank_t do
      for i: entry_t do
        alias e: entry[p][b][i] do
          if e.held & !e.done then
            e.next := e.next - 1;
            e.finish := e.finish - 1;
            assert e.next > -HALF "entry waited until its age wrapped";
          endif;
        endalias;
      endfor;
    endfor;
  endfor;

  for p: part_t do
    if segment[p].open then
      if age(entry[p][segment[p].bank][segment[p].entry]) >= SAFE then
        end_segment(p);
      endif;
    endif;
  endfor;
end;

-- top dispatch
rule "trigger"
  (forall p: part_t do cmd_credit[p] > 0 endforall)
  & (forall p: part_t do forall b: bank_t do park_credit[p][b] > 0 endforall endforall)
  & (forall p: part_t do (TAGS - oldest_at_top(p)) % TAGS < TAGS - TAG_SPARE endforall)
==>
begin
  for p: part_t do
    assert !tag_in_use(p, 0) "tag handed out while still held";
    cmd_credit[p] := cmd_credit[p] - 1;
    for b: bank_t do
      park_credit[p][b] := park_credit[p][b] - 1;
    endfor;
    assert queue[p].count < CMD_SLOTS "command for a full queue";
    queue[p].slot[queue[p].count] := 0;
    queue[p].count := queue[p].count + 1;

    rotate(newest[p]);
    if OLDEST_DELAY then
      rotate(oldest_seen[p]);
    endif;
    if work[p].busy then
      rotate(work[p].tag);
    endif;
    for k: 0..CMD_SLOTS-1 do
      if k < queue[p].count then
        rotate(queue[p].slot[k]);
      endif;
    endfor;
    for b: bank_t do
      for i: entry_t do
        if entry[p][b][i].held then
          rotate(entry[p][b][i].tag);
        endif;
      endfor;
    endfor;
  endfor;
end;

ruleset p: part_t do

  rule "tag_oldest"
    OLDEST_DELAY & oldest_seen[p] != tag_oldest(p)
  ==>
  begin
    oldest_seen[p] := tag_oldest(p);
  end;

  -- command decode
  rule "decode"
    queue[p].count > 0 & !work[p].busy
  ==>
  begin
    work[p].busy := true;
    work[p].tag := queue[p].slot[0];
    work[p].bank := 0;
    newest[p] := queue[p].slot[0];
    for k: 0..CMD_SLOTS-2 do
      if k + 1 < queue[p].count then
        queue[p].slot[k] := queue[p].slot[k + 1];
      endif;
    endfor;
    undefine queue[p].slot[queue[p].count - 1];
    queue[p].count := queue[p].count - 1;
    assert cmd_credit[p] < CMD_SLOTS "command credit counted twice";
    cmd_credit[p] := cmd_credit[p] + 1;
  end;

  -- parking store, one octet a cycle
  rule "nothing left to park"
    work[p].busy
  ==>
  begin
    return_park_credit(p, work[p].bank);
    next_bank(p);
  end;

  ruleset i: entry_t do
    ruleset start: -SAFE..AHEAD do
      ruleset words: 1..SPAN_WORDS do
        rule "park"
          work[p].busy & !entry[p][work[p].bank][i].held & span_choice(start, words)
        ==>
        var
          oldest: tag_t;
        begin
          oldest := tag_oldest(p);
          alias e: entry[p][work[p].bank][i] do
            e.held := true;
            e.tag := work[p].tag;
            if wrap(start) >= AHEAD then
              e.done := true;
            else
              e.done := false;
              e.next := start;
              e.finish := start + words;
            endif;
          endalias;
          assert tag_oldest(p) = oldest "tag_oldest stepped back";
          next_bank(p);
        end;
      end;
    end;
  end;

  -- sequencer
  ruleset b: bank_t do
    ruleset i: entry_t do
      rule "start segment"
        !segment[p].open & granted(p, b, i) & start_room(p, entry[p][b][i])
      ==>
      begin
        alias e: entry[p][b][i] do
          if overrun(e) then
            skip(e);
          endif;
          if e.done then
            push_out(p, true, true);
            release(p, b, i);
          elsif ready(e) then
            segment[p].open := true;
            segment[p].bank := b;
            segment[p].entry := i;
            segment[p].words := 0;
            segment[p].final := !CLOSE_PACKET & e.finish - e.next <= SEGMENT_WORDS & e.finish <= 0;
            push_out(p, true, false);
            read_word(p);
          endif;
        endalias;
      end;
    end;
  end;

  rule "read"
    segment[p].open & out[p].count < OUT_WORDS & !segment_over(p)
  ==>
  begin
    read_word(p);
  end;

  rule "end segment"
    segment[p].open & segment_over(p)
  ==>
  begin
    end_segment(p);
  end;

  -- newest word of an open segment stays behind
  rule "send"
    rd_credit[p] > 0 & out[p].count > (segment[p].open ? 1 : 0)
  ==>
  begin
    assert pipe[p].count < RD_SKID "word for a full skid buffer";
    pipe[p].slot[pipe[p].count] := out[p].slot[0];
    pipe[p].count := pipe[p].count + 1;
    rd_credit[p] := rd_credit[p] - 1;
    for k: 0..OUT_WORDS-2 do
      if k + 1 < out[p].count then
        out[p].slot[k] := out[p].slot[k + 1];
      endif;
    endfor;
    undefine out[p].slot[out[p].count - 1];
    out[p].count := out[p].count - 1;
  end;

  -- drain, whole packets
  rule "drain"
    pipe[p].count > 0 & (!drain.open | drain.part = p)
  ==>
  var
    w: word_r;
  begin
    w := pipe[p].slot[0];
    for k: 0..RD_SKID-2 do
      if k + 1 < pipe[p].count then
        pipe[p].slot[k] := pipe[p].slot[k + 1];
      endif;
    endfor;
    undefine pipe[p].slot[pipe[p].count - 1];
    pipe[p].count := pipe[p].count - 1;
    assert rd_credit[p] < RD_SKID "read credit counted twice";
    rd_credit[p] := rd_credit[p] + 1;
    if !drain.open then
      assert w.header "data word outside a packet";
      if !w.last then
        drain.open := true;
        drain.part := p;
      endif;
    else
      assert !w.header "header inside an open packet";
      if w.last then
        undefine drain;
        drain.open := false;
      endif;
    endif;
  end;

end;

-- ownership
invariant "every trigger finds a free entry"
  forall p: part_t do
    work[p].busy -> held_count(p, work[p].bank) < ENTRIES
  endforall;

invariant "parking credits conserved"
  forall p: part_t do forall b: bank_t do
    park_credit[p][b] + held_count(p, b) + pending(p, b) = ENTRIES
  endforall endforall;

invariant "command credits conserved"
  forall p: part_t do cmd_credit[p] + queue[p].count = CMD_SLOTS endforall;

invariant "read credits conserved"
  forall p: part_t do rd_credit[p] + pipe[p].count = RD_SKID endforall;

-- deadlock, some unit can move or every held entry waits for the channelizer
invariant "no deadlock"
  (exists p: part_t do
     queue[p].count > 0 | work[p].busy | segment[p].open | out[p].count > 0 | pipe[p].count > 0
     | exists b: bank_t do exists i: entry_t do eligible(entry[p][b][i]) endexists endexists
   endexists)
  ->
  (exists p: part_t do
     (queue[p].count > 0 & !work[p].busy)
     | work[p].busy
     | (segment[p].open & (segment_over(p) | out[p].count < OUT_WORDS))
     | (!segment[p].open & out[p].count = 0
        & exists b: bank_t do exists i: entry_t do eligible(entry[p][b][i]) endexists endexists)
     | (rd_credit[p] > 0 & out[p].count > (segment[p].open ? 1 : 0))
     | (pipe[p].count > 0 & (!drain.open | drain.part = p))
   endexists);

-- Reduction engine slot protocol, one rule per message

const
  SLOTS: 2;
  WORKERS: 2;
  PAYLOAD_FLITS: 2;
  PIPE_DEPTH: 3;
  FIFO_DEPTH: 6;
  SKID_DEPTH: 2;
  TAGS: 16;

  -- release 1.2 per-slot abort, off for release 1.1
  ABORT: false;
  ABORT_SLACK: 1;

  -- traffic and design variants, each must fail
  LATE_REPLAY: false;
  REPLAY_ACROSS_COUNT_WRITE: false;
  BYPASS_ON_SRAM_EMPTY: false;
  LATE_ABORTED_PACKET: false;
  RESTART_WITH_NEXT_ROUND_BIT: false;
  ABORT_BEHIND_RESULT: false;
  ABORT_CLEARS_BITMAP: true;
  ABORT_CLEARS_LAST_ROUND: false;
  ABORT_SLOT_FROM_HEADER: false;

type
  slot_t: scalarset(SLOTS);
  worker_t: 0..WORKERS-1;
  count_t: 1..WORKERS;
  age_t: 0..2;
  payload_t: 0..PAYLOAD_FLITS-1;
  partial_t: 0..3;
  tag_t: 0..TAGS-1;
  pipe_index_t: 0..PIPE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH;
  skid_index_t: 0..SKID_DEPTH;
  left_t: 0..PAYLOAD_FLITS;
  slack_t: 0..ABORT_SLACK;

  framing_t: enum { SKIP, HEADER, PAYLOAD };
  outcome_t: enum { STALE, OUT_OF_RANGE, DUPLICATE, ACCEPTED };
  kind_t: enum { RESULT_HEADER, RESULT_PAYLOAD, RESPONSE };

  bitmap_t: array [worker_t] of boolean;

  flit_t: record
    kind: kind_t;
    tag: tag_t;
  end;

  -- lost marks contributions of a round that the workers have given up
  slot_state_t: record
    bitmap: bitmap_t;
    last_valid: boolean;
    last_round: boolean;
    partial: partial_t;
    sweeping: boolean;
    lost: bitmap_t;
  end;

  -- packet held in the packet buffer
  packet_t: record
    slot: slot_t;
    worker: worker_t;
    round: boolean;
    age: age_t;
    aborted: boolean;
    decided: boolean;
    outcome: outcome_t;
    first: boolean;
    last: boolean;
    seen: bitmap_t;
  end;

  -- the workers' side of one slot
  traffic_t: record
    round: boolean;
    history: age_t;
    aborted: boolean;
  end;

var
  worker_count: count_t;
  slots: array [slot_t] of slot_state_t;

  framing: framing_t;
  payload_index: payload_t;
  packet: packet_t;
  grace: boolean;

  -- abort_target is the slot that the write names, abort_slot the one the
  -- bitmap write goes to
  abort_pending: boolean;
  abort_slot: slot_t;
  abort_target: slot_t;
  abort_flits: slack_t;

  pipe: array [0..PIPE_DEPTH-1] of flit_t;
  pipe_count: pipe_index_t;
  fifo: array [0..FIFO_DEPTH-1] of flit_t;
  fifo_count: fifo_index_t;
  skid: array [0..SKID_DEPTH-1] of flit_t;
  skid_count: skid_index_t;
  output_valid: boolean;
  output: flit_t;
  out_ready: boolean;

  traffic: array [slot_t] of traffic_t;
  next_tag: tag_t;
  payload_left: left_t;

-- Helpers

function value(worker: worker_t): partial_t;
begin
  return worker + 1;
end;

function sum(bitmap: bitmap_t): partial_t;
var total: partial_t;
begin
  total := 0;
  for w: worker_t do
    if bitmap[w] then
      total := (total + value(w)) % 4;
    endif;
  endfor;
  return total;
end;

function sweeping(): boolean;
begin
  return exists s: slot_t do slots[s].sweeping endexists;
end;

function fifo_empty(): boolean;
begin
  return fifo_count = 0 & skid_count = 0;
end;

function in_ready(): boolean;
begin
  return !sweeping() & fifo_empty();
end;

-- The abort's bitmap write comes at most ABORT_SLACK flits after its header.
function accepting(): boolean;
begin
  return (in_ready() | grace) & !(abort_pending & abort_flits = ABORT_SLACK);
end;

function drained(): boolean;
begin
  return pipe_count = 0 & fifo_empty() & !output_valid & !sweeping() & !abort_pending;
end;

function of_open_round(): boolean;
begin
  return packet.age = 0 & !packet.aborted;
end;

-- Egress

procedure emit(flit: flit_t);
begin
  assert flit.tag = 0 "output flit out of order";
  switch flit.kind
  case RESULT_HEADER, RESPONSE:
    assert payload_left = 0 "result packet cut by another flit";
    if flit.kind = RESULT_HEADER then
      payload_left := PAYLOAD_FLITS;
    endif;
  case RESULT_PAYLOAD:
    assert payload_left > 0 "result payload without its header";
    payload_left := payload_left - 1;
  endswitch;

  -- Tags count from the next flit due out, which keeps them small.
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      pipe[i].tag := (pipe[i].tag + TAGS - 1) % TAGS;
    endif;
  endfor;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      fifo[i].tag := (fifo[i].tag + TAGS - 1) % TAGS;
    endif;
  endfor;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count then
      skid[i].tag := (skid[i].tag + TAGS - 1) % TAGS;
    endif;
  endfor;
  next_tag := (next_tag + TAGS - 1) % TAGS;
end;

procedure release(kind: kind_t);
begin
  assert pipe_count < PIPE_DEPTH "release pipe overflow";
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].tag := next_tag;
  pipe_count := pipe_count + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

procedure output_next();
begin
  if skid_count > 0 then
    output := skid[0];
    output_valid := true;
    for i: 0..SKID_DEPTH-2 do
      skid[i] := skid[i + 1];
    endfor;
    undefine skid[SKID_DEPTH - 1];
    skid_count := skid_count - 1;
  else
    undefine output;
    output_valid := false;
  endif;
end;

-- Slot controller

procedure decide();
var
  s: slot_t;
  w: worker_t;
  complete: boolean;
begin
  assert !sweeping() "decision made during the sweep";
  assert !abort_pending "decision made while an abort write is pending";
  s := packet.slot;
  w := packet.worker;
  packet.decided := true;
  packet.seen := slots[s].bitmap;
  packet.first := false;
  packet.last := false;
  if slots[s].last_valid & slots[s].last_round = packet.round then
    packet.outcome := STALE;
  elsif w >= worker_count then
    packet.outcome := OUT_OF_RANGE;
  elsif slots[s].bitmap[w] then
    packet.outcome := DUPLICATE;
  else
    packet.outcome := ACCEPTED;
    packet.first := forall v: worker_t do !slots[s].bitmap[v] endforall;
    complete := true;
    for v: worker_t do
      if v < worker_count & v != w & !slots[s].bitmap[v] then
        complete := false;
      endif;
    endfor;
    packet.last := complete;
  endif;

  -- ownership
  if packet.outcome = ACCEPTED then
    assert of_open_round() "packet of another round accepted";
  endif;
  if packet.outcome = STALE then
    assert !of_open_round() "contribution of the open round dropped as stale";
  endif;
end;

function outputs(): pipe_index_t;
begin
  if packet.outcome = ACCEPTED & packet.last then
    return PAYLOAD_FLITS + 1;
  endif;
  return 0;
end;

procedure complete();
var
  s: slot_t;
  w: worker_t;
begin
  s := packet.slot;
  w := packet.worker;
  assert slots[s].bitmap = packet.seen "bitmap changed under a held decision";
  if packet.outcome = ACCEPTED then
    if packet.first then
      slots[s].partial := value(w);
    else
      assert !isundefined(slots[s].partial) "partial of an ended round reused";
      slots[s].partial := (slots[s].partial + value(w)) % 4;
    endif;
    slots[s].bitmap[w] := true;
    slots[s].lost[w] := !of_open_round();
    assert slots[s].partial = sum(slots[s].bitmap)
      "partial differs from the accepted contributions";
    if packet.last then
      assert forall v: worker_t do !slots[s].lost[v] endforall
        "result holds a contribution of another round";
      for v: worker_t do
        slots[s].bitmap[v] := false;
        slots[s].lost[v] := false;
      endfor;
      undefine slots[s].partial;
      slots[s].last_valid := true;
      slots[s].last_round := packet.round;
      release(RESULT_HEADER);
      for k: payload_t do
        release(RESULT_PAYLOAD);
      endfor;
      traffic[s].round := !traffic[s].round;
      if traffic[s].history < (LATE_REPLAY ? 2 : 1) then
        traffic[s].history := traffic[s].history + 1;
      endif;
      traffic[s].aborted := false;
    endif;
  endif;
end;

-- Ingress

procedure end_packet(next: framing_t);
begin
  undefine packet;
  undefine payload_index;
  framing := next;
end;

procedure take_header();
begin
  if framing = PAYLOAD then
    end_packet(HEADER);
  endif;
end;

procedure give_up(s: slot_t);
begin
  for w: worker_t do
    slots[s].lost[w] := slots[s].bitmap[w];
  endfor;
end;

procedure start_sweep();
begin
  for s: slot_t do
    slots[s].sweeping := true;
    give_up(s);
    if !REPLAY_ACROSS_COUNT_WRITE then
      traffic[s].history := 0;
      traffic[s].aborted := false;
    endif;
  endfor;
end;

procedure take_flit();
begin
  grace := false;
  if abort_pending then
    abort_flits := abort_flits + 1;
  endif;
end;

-- Abort

-- The bitmap write is skipped during a sweep, which clears the slot anyway.
procedure abort_write();
var
  before: array [slot_t] of slot_state_t;
  s: slot_t;
  target: slot_t;
begin
  before := slots;
  s := abort_slot;
  target := abort_target;
  if !sweeping() then
    if ABORT_CLEARS_BITMAP then
      for w: worker_t do
        slots[s].bitmap[w] := false;
        slots[s].lost[w] := false;
      endfor;
      undefine slots[s].partial;
    endif;
    if ABORT_CLEARS_LAST_ROUND then
      slots[s].last_valid := false;
      undefine slots[s].last_round;
    endif;
  endif;
  abort_pending := false;
  undefine abort_slot;
  undefine abort_target;
  undefine abort_flits;

  for t: slot_t do
    if t != target then
      assert slots[t] = before[t] "abort touches another slot";
    endif;
  endfor;
  assert slots[target].last_valid = before[target].last_valid
         & (!slots[target].last_valid | slots[target].last_round = before[target].last_round)
    "abort changes the last completed round";
end;

startstate
begin
  worker_count := WORKERS;
  for s: slot_t do
    for w: worker_t do
      slots[s].bitmap[w] := false;
    endfor;
    slots[s].last_valid := false;
    undefine slots[s].last_round;
    undefine slots[s].partial;
    slots[s].sweeping := false;
    for w: worker_t do
      slots[s].lost[w] := false;
    endfor;
    traffic[s].round := false;
    traffic[s].history := 0;
    traffic[s].aborted := false;
  endfor;
  framing := SKIP;
  undefine payload_index;
  undefine packet;
  grace := false;
  abort_pending := false;
  undefine abort_slot;
  undefine abort_target;
  undefine abort_flits;
  undefine pipe;
  pipe_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine skid;
  skid_count := 0;
  output_valid := false;
  undefine output;
  out_ready := true;
  next_tag := 0;
  payload_left := 0;
end;

-- Input flits

procedure start_packet(s: slot_t; w: worker_t; age: age_t; aborted: boolean);
begin
  take_flit();
  take_header();
  framing := PAYLOAD;
  payload_index := 0;
  undefine packet;
  packet.slot := s;
  packet.worker := w;
  packet.age := age;
  packet.aborted := aborted;
  packet.round := (age % 2 = 1) ? !traffic[s].round : traffic[s].round;
  packet.decided := false;
end;

ruleset s: slot_t; w: worker_t; age: age_t do
  rule "data header"
    accepting() & age <= traffic[s].history
  ==>
  begin
    start_packet(s, w, age, false);
  end;
endruleset;

-- A packet of an aborted round that was sent before the abort. The restarted
-- round has the same round bit.
ruleset s: slot_t; w: worker_t do
  rule "late data header of the aborted round"
    accepting() & traffic[s].aborted
  ==>
  begin
    start_packet(s, w, 0, true);
  end;
endruleset;

-- The pipe stands for the fixed path from release to merge, which drains one
-- flit per cycle, so a packet completes only when its output flits fit.
rule "payload flit"
  accepting()
  & !(framing = PAYLOAD & payload_index = PAYLOAD_FLITS - 1
      & packet.decided & pipe_count + outputs() > PIPE_DEPTH)
==>
begin
  take_flit();
  switch framing
  case SKIP:
  case HEADER:
    framing := SKIP;
  case PAYLOAD:
    if payload_index = 0 then
      decide();
    endif;
    if payload_index = PAYLOAD_FLITS - 1 then
      complete();
      end_packet(HEADER);
    else
      payload_index := payload_index + 1;
    endif;
  endswitch;
end;

ruleset c: 0..WORKERS do
  rule "worker count write"
    accepting()
  ==>
  var was_ready: boolean;
  begin
    was_ready := in_ready();
    take_flit();
    take_header();
    framing := HEADER;
    if c >= 1 then
      worker_count := c;
      start_sweep();
      grace := was_ready;
    endif;
  end;
endruleset;

rule "read"
  accepting() & pipe_count < PIPE_DEPTH
==>
begin
  take_flit();
  take_header();
  framing := HEADER;
  release(RESPONSE);
end;

rule "unknown header"
  accepting()
==>
begin
  take_flit();
  take_header();
  framing := SKIP;
end;

-- SLOT_ABORT names slot s in its value. Its header's own slot field is
-- ignored, except in the variant that decodes it by mistake. With behind, the
-- round that the abort is meant for has just completed, unseen by the
-- workers, who restart it with its round bit.
ruleset s: slot_t; field: slot_t; behind: boolean do
  rule "SLOT_ABORT write"
    ABORT & accepting()
    & (ABORT_SLOT_FROM_HEADER | field = s)
    & (!behind | (ABORT_BEHIND_RESULT & traffic[s].history > 0
                  & forall w: worker_t do !slots[s].bitmap[w] endforall))
  ==>
  begin
    if abort_pending then
      abort_write();
    endif;
    take_flit();
    take_header();
    framing := HEADER;
    abort_pending := true;
    abort_target := s;
    abort_slot := ABORT_SLOT_FROM_HEADER ? field : s;
    abort_flits := 0;

    -- workers
    give_up(s);
    if behind | RESTART_WITH_NEXT_ROUND_BIT then
      traffic[s].round := !traffic[s].round;
      traffic[s].history := 0;
    endif;
    if LATE_ABORTED_PACKET then
      traffic[s].aborted := true;
    endif;
  end;
endruleset;

rule "abort bitmap write"
  abort_pending
==>
begin
  abort_write();
end;

rule "in_ready low, no flit"
  grace
==>
begin
  grace := false;
end;

-- Sweep

ruleset s: slot_t do
  rule "sweep slot"
    slots[s].sweeping
  ==>
  begin
    for w: worker_t do
      slots[s].bitmap[w] := false;
    endfor;
    slots[s].last_valid := false;
    undefine slots[s].last_round;
    undefine slots[s].partial;
    slots[s].sweeping := false;
    for w: worker_t do
      slots[s].lost[w] := false;
    endfor;
  end;
endruleset;

-- Merge stage, FIFO and output register

rule "merge"
  pipe_count > 0
==>
var
  bypass: boolean;
begin
  if BYPASS_ON_SRAM_EMPTY then
    bypass := fifo_count = 0;
  else
    bypass := fifo_empty();
  endif;
  bypass := bypass & (!output_valid | out_ready);
  if bypass & output_valid then
    emit(output);
  endif;

  if bypass then
    output := pipe[0];
    output_valid := true;
  else
    assert fifo_count < FIFO_DEPTH "result FIFO overflow";
    if in_ready() then
      grace := true;
    endif;
    fifo[fifo_count] := pipe[0];
    fifo_count := fifo_count + 1;
  endif;
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i + 1];
  endfor;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

rule "FIFO read"
  fifo_count > 0 & skid_count < SKID_DEPTH
==>
begin
  skid[skid_count] := fifo[0];
  skid_count := skid_count + 1;
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i + 1];
  endfor;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

rule "output register load"
  !output_valid & skid_count > 0
==>
begin
  output_next();
end;

rule "output transfer"
  output_valid & out_ready
==>
begin
  emit(output);
  output_next();
end;

rule "out_ready toggles"
  true
==>
begin
  out_ready := !out_ready;
end;

-- Properties

invariant "bitmap holds only workers below the count"
  forall s: slot_t do
    forall w: worker_t do
      (slots[s].bitmap[w] & !slots[s].sweeping) -> w < worker_count
    endforall
  endforall;

liveness "engine drains"
  drained();

-- Abort coverage, hit trivially without the abort
cover "an abort ends an open round"
  !ABORT | (abort_pending & !sweeping()
            & exists w: worker_t do slots[abort_slot].bitmap[w] endexists);

cover "an abort meets the sweep"
  !ABORT | (abort_pending & sweeping());

cover "a data header for the slot comes before the abort bitmap write"
  !ABORT | (abort_pending & framing = PAYLOAD & packet.slot = abort_slot);

cover "an abort while a result waits in the FIFO"
  !ABORT | (abort_pending & fifo_count > 0);

-- Reduction slice read-forward-write pipeline, one rule per clock cycle

const
  ENTRIES: 3;
  VERSIONS: 8;
  BLOCK_SPACING: 2;
  REVISIT_CYCLES: 5;

  -- design variants, each must fail
  WRITE_HOLD: true;
  HOLD_FORWARDS_ONLY_WHILE_FULL: true;

type
  entry_t: scalarset(ENTRIES);
  version_t: 0..VERSIONS-1;
  spacing_t: 0..BLOCK_SPACING;
  revisit_t: 0..REVISIT_CYCLES;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    first: boolean;
    version: version_t;
    read_data: version_t;
  end;

  result_t: record
    valid: boolean;
    fresh: boolean;
    entry: entry_t;
    version: version_t;
  end;

  hold_t: record
    full: boolean;
    valid: boolean;
    entry: entry_t;
    version: version_t;
  end;

var
  s0: stage_t;
  r1: stage_t;
  a1: stage_t;
  a2: stage_t;
  n1: stage_t;
  n2: stage_t;
  result: result_t;
  hold: hold_t;
  sram: array [entry_t] of version_t;

  -- environment and reference
  since_block: spacing_t;
  since_visit: array [entry_t] of revisit_t;
  open: array [entry_t] of boolean;
  visited: array [entry_t] of boolean;
  latest: array [entry_t] of version_t;

  -- forward coverage
  took_result: boolean;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_hold();
begin
  undefine hold;
  hold.full := false;
  hold.valid := false;
end;

function quiet(): boolean;
begin
  return !s0.valid & !r1.valid & !a1.valid & !a2.valid & !n1.valid & !n2.valid
         & !hold.full & !result.fresh;
end;

procedure clock();
var
  expected: version_t;
  missed: boolean;
  reading: boolean;
  drained: boolean;
begin
  took_result := false;

  -- R1 forward select
  if r1.valid & !r1.first then
    expected := (r1.version + VERSIONS - 1) % VERSIONS;
    missed := true;
    if result.valid & result.entry = r1.entry then
      missed := result.version != expected;
      took_result := true;
    elsif hold.valid & hold.entry = r1.entry then
      missed := hold.version != expected;
    elsif !isundefined(r1.read_data) then
      missed := r1.read_data != expected;
    endif;
    assert !missed "R1 misses the latest partial";
  endif;

  -- SRAM port, read first
  reading := s0.valid;
  drained := false;
  if hold.full & !reading then
    sram[hold.entry] := hold.version;
    drained := true;
    if HOLD_FORWARDS_ONLY_WHILE_FULL then
      clear_hold();
    else
      hold.full := false;
    endif;
  endif;
  if result.fresh then
    if reading then
      assert !hold.full "write-hold register overwritten while full";
      if WRITE_HOLD then
        hold.full := true;
        hold.valid := true;
        hold.entry := result.entry;
        hold.version := result.version;
      endif;
    else
      assert !drained "two SRAM writes in one cycle";
      sram[result.entry] := result.version;
    endif;
    result.fresh := false;
  endif;

  -- pipeline advance
  if n2.valid then
    result.valid := true;
    result.fresh := true;
    result.entry := n2.entry;
    result.version := n2.version;
  endif;
  n2 := n1;
  n1 := a2;
  a2 := a1;
  a1 := r1;
  if a1.valid then
    undefine a1.first;
    undefine a1.read_data;
  endif;
  r1 := s0;
  if r1.valid & !isundefined(sram[r1.entry]) then
    r1.read_data := sram[r1.entry];
  endif;
  clear_stage(s0);

  -- arrival spacing
  for e: entry_t do
    if since_visit[e] < REVISIT_CYCLES then
      since_visit[e] := since_visit[e] + 1;
    endif;
  endfor;
  if since_block < BLOCK_SPACING then
    since_block := since_block + 1;
  endif;
end;

procedure arrive(entry: entry_t; first: boolean; last: boolean);
begin
  latest[entry] := (latest[entry] + 1) % VERSIONS;
  s0.valid := true;
  s0.entry := entry;
  s0.first := first;
  s0.version := latest[entry];
  since_block := 1;
  since_visit[entry] := 1;
  visited[entry] := true;
  open[entry] := !last;
end;

startstate
begin
  clear_stage(s0);
  clear_stage(r1);
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(n1);
  clear_stage(n2);
  undefine result;
  result.valid := false;
  result.fresh := false;
  clear_hold();
  undefine sram;
  since_block := BLOCK_SPACING;
  for e: entry_t do
    since_visit[e] := REVISIT_CYCLES;
    open[e] := false;
    visited[e] := false;
    latest[e] := 0;
  endfor;
  took_result := false;
end;

rule "idle cycle"
  true
==>
begin
  clock();
end;

-- A block that is not first needs an open round, since the SRAM powers up
-- unknown.
ruleset entry: entry_t; first: boolean; last: boolean do
  rule "block"
    since_block >= BLOCK_SPACING
    & since_visit[entry] >= REVISIT_CYCLES
    & (first | open[entry])
  ==>
  begin
    clock();
    arrive(entry, first, last);
  end;
endruleset;

invariant "SRAM holds the latest partial once the pipeline is quiet"
  quiet() ->
    forall e: entry_t do
      visited[e] -> (!isundefined(sram[e]) & sram[e] = latest[e])
    endforall;

cover "R1 forwards from the result register"
  took_result;

cover "a write waits in the write-hold register"
  hold.full;

-- The result register still holds every write that waits, so R1 never needs
-- the write-hold register's forward path.
invariant "result register shadows the write-hold register"
  hold.full -> (result.entry = hold.entry & result.version = hold.version);

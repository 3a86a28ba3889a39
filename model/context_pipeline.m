-- SIZES AND FORWARDING PATHS
const
  INDICES: 2;
  GENERATIONS: 2;
  COUNTS: 2;
  LOOKUPS: INDICES*2*COUNTS;
  COVER_E2: true;             -- access in E2 at the read edge, taken by E2 from the E3 register
  COVER_E3: true;             -- access in E3 at the read edge, taken at the end of E1 from the E3 register
  COVER_COMMIT_EDGE: true;    -- write at the read edge, taken at the end of E1 from the commit register

type
  index_t: 0..INDICES-1;
  key_t: 0..1;
  generation_t: 0..GENERATIONS-1;
  count_t: 0..COUNTS-1;
  kind_t: enum { LOOKUP, PEER_WRITE, UNLINK };
  choice_t: 0..LOOKUPS+2*INDICES*GENERATIONS-1;   -- lookups, then peer writes, then unlinks

  -- four banks as one word
  word_t: record
    valid: boolean;
    key: key_t;
    generation: generation_t;
    expected: count_t;
    peer_valid: boolean;
  end;

  request_t: record
    kind: kind_t;
    index: index_t;
    key: key_t;
    count: count_t;
    generation: generation_t;
  end;

  read_stage_t: record
    valid: boolean;
    request: request_t;
    data: word_t;
    data_undefined: boolean;  -- read and write of one address at one edge
  end;

  write_stage_t: record
    valid: boolean;
    index: index_t;
    word: word_t;
  end;

var
  bank: array [index_t] of word_t;
  e1: read_stage_t;
  e2: read_stage_t;
  e3: write_stage_t;
  commit: write_stage_t;      -- the write made at the last edge
  reference: array [index_t] of word_t;

-- CONTEXT UPDATE
function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid | a.generation != b.generation then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.key != b.key | a.expected != b.expected | a.peer_valid != b.peer_valid then
    return false;
  end;
  return true;
end;

function apply(old: word_t; request: request_t): word_t;
var
  new: word_t;
  ahead: count_t;
begin
  new := old;
  switch request.kind
  case LOOKUP:
    if old.valid & old.key = request.key then
      -- hit, SEQ_CNT compared within half its range
      ahead := (request.count + COUNTS - old.expected) % COUNTS;
      if ahead < (COUNTS + 1) / 2 then
        new.expected := (request.count + 1) % COUNTS;
      end;
    else
      -- miss, the old context is evicted and its unlink leaves from E2
      new.valid := true;
      new.key := request.key;
      new.generation := (old.generation + 1) % GENERATIONS;
      new.expected := (request.count + 1) % COUNTS;
      new.peer_valid := false;
    end;
  case PEER_WRITE:
    if old.valid & old.generation = request.generation then
      new.peer_valid := true;
    end;
  case UNLINK:
    if old.valid & old.generation = request.generation then
      new.peer_valid := false;
    end;
  end;
  return new;
end;

function decode(choice: choice_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.index := choice % INDICES;
  if choice < LOOKUPS then
    request.kind := LOOKUP;
    request.key := (choice / INDICES) % 2;
    request.count := choice / (INDICES * 2);
  else
    request.kind := ((choice - LOOKUPS) < INDICES * GENERATIONS ? PEER_WRITE : UNLINK);
    request.generation := ((choice - LOOKUPS) / INDICES) % GENERATIONS;
  end;
  return request;
end;

-- CLOCK EDGE
procedure edge(granted: boolean; choice: choice_t);
var
  next_e1: read_stage_t;
  next_e2: read_stage_t;
  next_e3: write_stage_t;
  next_commit: write_stage_t;
  old: word_t;
begin
  -- E3 commit
  undefine next_commit;
  next_commit.valid := false;
  if e3.valid then
    next_commit := e3;
  end;

  -- E2 forward, compare and compute
  undefine next_e3;
  next_e3.valid := false;
  if e2.valid then
    if COVER_E2 & e3.valid & e3.index = e2.request.index then
      old := e3.word;
    else
      assert !e2.data_undefined "E2 uses data read during a write to its index";
      old := e2.data;
    end;
    assert same_word(old, reference[e2.request.index]) "E2 sees a context that misses an earlier access";
    reference[e2.request.index] := apply(old, e2.request);
    next_e3.valid := true;
    next_e3.index := e2.request.index;
    next_e3.word := apply(old, e2.request);
  end;

  -- E1 data registered with forwarding
  undefine next_e2;
  next_e2.valid := false;
  if e1.valid then
    next_e2 := e1;
    if COVER_E3 & e3.valid & e3.index = e1.request.index then
      next_e2.data := e3.word;
      next_e2.data_undefined := false;
    elsif COVER_COMMIT_EDGE & commit.valid & commit.index = e1.request.index then
      next_e2.data := commit.word;
      next_e2.data_undefined := false;
    end;
  end;

  -- E1 read address taken at this edge
  undefine next_e1;
  next_e1.valid := false;
  if granted then
    next_e1.valid := true;
    next_e1.request := decode(choice);
    if e3.valid & e3.index = next_e1.request.index then
      next_e1.data_undefined := true;
    else
      next_e1.data := bank[next_e1.request.index];
      next_e1.data_undefined := false;
    end;
  end;

  -- bank write on port 0
  if e3.valid then
    bank[e3.index] := e3.word;
  end;

  e1 := next_e1;
  e2 := next_e2;
  e3 := next_e3;
  commit := next_commit;
end;

-- E0 GRANTS
-- Any request or none is granted at each edge. This covers every grant order that the rotation
-- among the two parsers and the peer port can give.
ruleset choice: choice_t do
  rule "grant"
    true
  ==>
  begin
    edge(true, choice);
  end;
endruleset;

rule "no grant"
  true
==>
begin
  edge(false, 0);
end;

-- RESET SWEEP DONE
startstate
begin
  for i: index_t do
    undefine bank[i];
    bank[i].valid := false;
    bank[i].generation := 0;
  end;
  reference := bank;
  undefine e1;
  e1.valid := false;
  undefine e2;
  e2.valid := false;
  undefine e3;
  e3.valid := false;
  undefine commit;
  commit.valid := false;
end;

-- DATA
invariant "bank and write stages agree with the reference once drained"
  (!e1.valid & !e2.valid & !e3.valid) ->
    forall i: index_t do same_word(bank[i], reference[i]) end;

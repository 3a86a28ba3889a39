-- SIZES AND RULES UNDER TEST
const
  EXCHANGES: 2;
  INDICES: 2;
  GENERATIONS: 4;
  PEER_QUEUE: 4;
  UNLINK_ON_DROP: true;   -- a dropped peer write unlinks the other engine's half

type
  exchange_t: 0..EXCHANGES-1;
  engine_t: 0..1;             -- 0 is engine A (lanes 0, 1), 1 is engine B (lanes 2, 3)
  index_t: 0..INDICES-1;
  generation_t: 0..GENERATIONS-1;
  step_t: 0..8;               -- frames seen so far, 8 is done
  sequence_t: 0..3;           -- CMND, XFER_RDY, data, FCP_RSP
  kind_t: enum { PEER_WRITE, UNLINK };

  context_t: record
    valid: boolean;
    owner: exchange_t;        -- stands for the 64-bit key
    generation: generation_t;
    rx_id_known: boolean;
    seq_id: sequence_t;
    expected: 0..1;
    peer_valid: boolean;
    peer_index: index_t;
    peer_generation: generation_t;
  end;

  message_t: record
    kind: kind_t;
    index: index_t;
    generation: generation_t;
    peer_index: index_t;
    peer_generation: generation_t;
    exchange: exchange_t;     -- the exchange it was sent for, never read by the engine
  end;

  queue_t: record
    count: 0..PEER_QUEUE;
    entry: array [0..PEER_QUEUE-1] of message_t;
  end;

  pending_t: record
    valid: boolean;
    owner: exchange_t;        -- stands for the 32-bit signature
    origin: engine_t;
    ambiguous: boolean;
    ctx_index: index_t;
    ctx_generation: generation_t;
  end;

  -- a clean FCP_CMND waiting for its correlator access
  corr_request_t: record
    valid: boolean;
    ctx_index: index_t;
    ctx_generation: generation_t;
  end;

var
  context: array [engine_t] of array [index_t] of context_t;
  peer_port: array [engine_t] of queue_t;
  pending: pending_t;
  store_request: array [exchange_t] of corr_request_t;
  lookup_request: array [exchange_t] of corr_request_t;
  step: array [exchange_t] of step_t;
  stored: array [exchange_t] of boolean;        -- store done, the copy can be seen
  overwritten: array [exchange_t] of boolean;   -- the command's entry was replaced

-- EXCHANGE SHAPE
-- Exchange 0 is started on side A, exchange 1 on side B. Both hash to one index per engine and to
-- one pending entry, engine A uses index 0 and engine B index 1 so that a swapped index shows.
function origin(x: exchange_t): engine_t;
begin
  return x;
end;

function hash(e: engine_t; x: exchange_t): index_t;
begin
  return e % INDICES;
end;

-- frames alternate original and copy, originator first on even sequences
function engine_of(x: exchange_t; s: step_t): engine_t;
var
  sender: engine_t;
begin
  if (s / 2) % 2 = 0 then
    sender := origin(x);
  else
    sender := 1 - origin(x);
  end;
  if s % 2 = 0 then
    return sender;
  else
    return 1 - sender;
  end;
end;

-- PEER PORT QUEUE
procedure push(e: engine_t; m: message_t);
begin
  assert peer_port[e].count < PEER_QUEUE "peer port queue overflow";
  peer_port[e].entry[peer_port[e].count] := m;
  peer_port[e].count := peer_port[e].count + 1;
end;

procedure pop(e: engine_t);
begin
  for i: 0..PEER_QUEUE-2 do
    if i + 1 < peer_port[e].count then
      peer_port[e].entry[i] := peer_port[e].entry[i + 1];
    end;
  end;
  peer_port[e].count := peer_port[e].count - 1;
  undefine peer_port[e].entry[peer_port[e].count];
end;

procedure send_unlink(e: engine_t; index: index_t; generation: generation_t;
                      peer_index: index_t; peer_generation: generation_t; x: exchange_t);
var
  m: message_t;
begin
  m.kind := UNLINK;
  m.index := index;
  m.generation := generation;
  m.peer_index := peer_index;
  m.peer_generation := peer_generation;
  m.exchange := x;
  push(e, m);
end;

-- FRAME LOOKUP
ruleset x: exchange_t do
  rule "frame seen"
    step[x] < 8 &
    (step[x] != 1 | stored[x])
  ==>
  var
    e: engine_t;
    i: index_t;
    c: context_t;
    sequence: sequence_t;
    count: 0..1;
  begin
    e := engine_of(x, step[x]);
    i := hash(e, x);
    c := context[e][i];
    sequence := step[x] / 2;
    count := 0;

    if c.valid & c.owner = x then
      -- hit, every sequence has a new SEQ_ID and one frame
      assert c.seq_id != sequence "in-order frame is flagged out_of_order";
      c.seq_id := sequence;
      c.expected := count + 1;
      if sequence != 0 then
        c.rx_id_known := true;
      end;
    else
      -- miss
      if c.valid then
        if c.peer_valid then
          send_unlink(1 - e, c.peer_index, c.peer_generation, i, c.generation, c.owner);
        end;
      end;
      c.valid := true;
      c.owner := x;
      c.generation := (c.generation + 1) % GENERATIONS;
      c.rx_id_known := (sequence != 0);
      c.seq_id := sequence;
      c.expected := count + 1;
      c.peer_valid := false;
      undefine c.peer_index;
      undefine c.peer_generation;
    end;
    context[e][i] := c;

    if step[x] = 0 then
      store_request[x].valid := true;
      store_request[x].ctx_index := i;
      store_request[x].ctx_generation := c.generation;
    elsif step[x] = 1 then
      lookup_request[x].valid := true;
      lookup_request[x].ctx_index := i;
      lookup_request[x].ctx_generation := c.generation;
    end;
    step[x] := step[x] + 1;
  end;
endruleset;

-- CORRELATOR
ruleset x: exchange_t do
  rule "correlator store"
    store_request[x].valid
  ==>
  begin
    if pending.valid then
      overwritten[pending.owner] := true;
    end;
    pending.ambiguous := pending.valid;
    pending.valid := true;
    pending.owner := x;
    pending.origin := origin(x);
    pending.ctx_index := store_request[x].ctx_index;
    pending.ctx_generation := store_request[x].ctx_generation;
    undefine store_request[x];
    store_request[x].valid := false;
    stored[x] := true;
  end;

  rule "correlator lookup"
    lookup_request[x].valid
  ==>
  var
    m: message_t;
  begin
    if pending.valid & pending.owner = x & pending.origin = origin(x) then
      assert !overwritten[x] "copy pairs with an overwritten entry";

      -- both peer writes enter the peer ports in one cycle
      m.kind := PEER_WRITE;
      m.exchange := x;
      m.index := pending.ctx_index;
      m.generation := pending.ctx_generation;
      m.peer_index := lookup_request[x].ctx_index;
      m.peer_generation := lookup_request[x].ctx_generation;
      push(origin(x), m);
      m.index := lookup_request[x].ctx_index;
      m.generation := lookup_request[x].ctx_generation;
      m.peer_index := pending.ctx_index;
      m.peer_generation := pending.ctx_generation;
      push(1 - origin(x), m);

      undefine pending;
      pending.valid := false;
    else
      assert overwritten[x] "copy of a stored command does not pair";
    end;
    undefine lookup_request[x];
    lookup_request[x].valid := false;
  end;
endruleset;

-- PEER PORT
ruleset e: engine_t do
  rule "peer port"
    peer_port[e].count > 0
  ==>
  var
    m: message_t;
    c: context_t;
  begin
    m := peer_port[e].entry[0];
    pop(e);
    c := context[e][m.index];
    switch m.kind
    case PEER_WRITE:
      if c.valid & c.generation = m.generation then
        assert c.owner = m.exchange "peer write lands on another exchange";
        c.peer_valid := true;
        c.peer_index := m.peer_index;
        c.peer_generation := m.peer_generation;
      elsif UNLINK_ON_DROP then
        send_unlink(1 - e, m.peer_index, m.peer_generation, m.index, m.generation, m.exchange);
      end;
    case UNLINK:
      if c.valid & c.generation = m.generation & c.peer_valid then
        if c.peer_index = m.peer_index & c.peer_generation = m.peer_generation then
          assert c.owner = m.exchange "unlink clears another exchange's link";
          c.peer_valid := false;
          undefine c.peer_index;
          undefine c.peer_generation;
        end;
      end;
    end;
    context[e][m.index] := c;
  end;
endruleset;

-- END OF TRAFFIC
function all_done(): boolean;
begin
  return (forall x: exchange_t do
            step[x] = 8 & !store_request[x].valid & !lookup_request[x].valid
          end) &
         peer_port[0].count = 0 & peer_port[1].count = 0;
end;

rule "idle"
  all_done()
==>
begin
end;

startstate
begin
  for e: engine_t do
    for i: index_t do
      undefine context[e][i];
      context[e][i].valid := false;
      context[e][i].generation := 0;
    end;
    undefine peer_port[e];
    peer_port[e].count := 0;
  end;
  undefine pending;
  pending.valid := false;
  for x: exchange_t do
    undefine store_request[x];
    store_request[x].valid := false;
    undefine lookup_request[x];
    lookup_request[x].valid := false;
    step[x] := 0;
    stored[x] := false;
    overwritten[x] := false;
  end;
end;

-- OWNERSHIP
-- A link counts as valid once the other half's peer write has been served and while no unlink for
-- it waits in its own engine's peer port.
function link_settling(e: engine_t; i: index_t): boolean;
var
  c: context_t;
begin
  c := context[e][i];
  return (exists k: 0..PEER_QUEUE-1 do
           k < peer_port[1 - e].count &
           peer_port[1 - e].entry[k].kind = PEER_WRITE &
           peer_port[1 - e].entry[k].index = c.peer_index &
           peer_port[1 - e].entry[k].generation = c.peer_generation &
           peer_port[1 - e].entry[k].peer_index = i &
           peer_port[1 - e].entry[k].peer_generation = c.generation
         end) |
         exists k: 0..PEER_QUEUE-1 do
           k < peer_port[e].count &
           peer_port[e].entry[k].kind = UNLINK &
           peer_port[e].entry[k].index = i &
           peer_port[e].entry[k].generation = c.generation &
           peer_port[e].entry[k].peer_index = c.peer_index &
           peer_port[e].entry[k].peer_generation = c.peer_generation
         end;
end;

invariant "a valid peer link points to the live context of the same exchange"
  forall e: engine_t do forall i: index_t do
    (context[e][i].valid & context[e][i].peer_valid & !link_settling(e, i)) ->
      (context[1 - e][context[e][i].peer_index].valid &
       context[1 - e][context[e][i].peer_index].generation = context[e][i].peer_generation &
       context[1 - e][context[e][i].peer_index].owner = context[e][i].owner)
  end end;

invariant "a context holds an exchange that has started"
  forall e: engine_t do forall i: index_t do
    context[e][i].valid -> step[context[e][i].owner] > 0
  end end;

liveness "every exchange completes and the queues drain"
  all_done();

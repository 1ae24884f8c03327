-- Memtable engine message level: intake, banks, in-flight match, freeze, flush and release

const
  BANKS : 2;
  NODES : 2;
  CONTEXTS : 3;
  KEYS : 2;
  WRITES : 5;
  GETS : 1;

  -- planted faults for model/run --faults
  -- 1 in-flight match keeps only the newest put, 2 freeze on the last node's link,
  -- 3 DRAM writer takes the last beat before the run is visible, 4 release ignores searches
  FAULT : 0;

type
  Bank : 0..BANKS-1;
  Node : 1..NODES;
  NodeRef : 0..NODES;
  Context : scalarset(CONTEXTS);
  Key : 1..KEYS;
  Seq : 0..WRITES;
  Entry : 1..WRITES;

  Op : enum { Idle, GetCommand, PutCommand, DeleteCommand };
  BankState : enum { Empty, Active, Frozen, Flushing, Draining };
  NodeState : enum { Free, Allocated, Linked };
  Request : enum { NoRequest, Insert, Search };
  Reply : enum { NoReply, LinkDone };

  NodeRecord : record
    state : NodeState;
    key : Key;
    seq : Entry;
    op : Op;
  end;

  BankRecord : record
    state : BankState;
    allocated : NodeRef;
    unlinked : NodeRef;
    node : array [Node] of NodeRecord;
  end;

  -- floor is a model-only value: the best entry a search must see because it
  -- was linked before the get was accepted
  ContextRecord : record
    op : Op;
    key : Key;
    seq : Seq;
    bank : Bank;
    node : Node;
    candidate : Seq;
    searching : array [Bank] of boolean;
    floor : array [Bank] of Seq;
    best : array [Bank] of Seq;
  end;

  LogRecord : record
    key : Key;
    op : Op;
    written : boolean;
  end;

var
  bank : array [Bank] of BankRecord;
  active : Bank;
  active_valid : boolean;
  last_seq : Seq;
  gets_accepted : 0..GETS;
  ctx : array [Context] of ContextRecord;

  request : array [Context] of array [Bank] of Request;
  reply : array [Context] of array [Bank] of Reply;

  flush_next : Bank;
  flush_busy : boolean;
  flush_position : NodeRef;
  flush_walk_done : boolean;
  beat_valid : boolean;
  beat_seq : Entry;
  beat_last : boolean;

  pending : array [Entry] of boolean;
  dram : array [Entry] of boolean;
  history : array [Entry] of LogRecord;

-- Sort order

function ahead(k1 : Key; s1 : Entry; k2 : Key; s2 : Entry) : boolean;
begin
  return k1 < k2 | (k1 = k2 & s1 > s2);
end;

function searchable(b : Bank) : boolean;
begin
  return bank[b].state = Active | bank[b].state = Frozen | bank[b].state = Flushing;
end;

function next_after(b : Bank; position : NodeRef) : NodeRef;
var best : NodeRef;
begin
  best := 0;
  for n : Node do
    alias x : bank[b].node[n] do
      if x.state = Linked
         & (position = 0 | ahead(bank[b].node[position].key, bank[b].node[position].seq, x.key, x.seq))
         & (best = 0 | ahead(x.key, x.seq, bank[b].node[best].key, bank[b].node[best].seq)) then
        best := n;
      end;
    end;
  end;
  return best;
end;

-- Entries visible to a get

function linked_best(b : Bank; k : Key; bound : Seq) : Seq;
var best : Seq;
begin
  best := 0;
  for n : Node do
    alias x : bank[b].node[n] do
      if x.state = Linked & x.key = k & x.seq <= bound & x.seq > best then
        best := x.seq;
      end;
    end;
  end;
  return best;
end;

function inflight_candidate(k : Key; bound : Seq) : Seq;
var best : Seq;
begin
  best := 0;
  for d : Context do
    if FAULT = 1 then
      if ctx[d].op = PutCommand & ctx[d].key = k & ctx[d].seq > best then
        best := ctx[d].seq;
      end;
    else
      if (ctx[d].op = PutCommand | ctx[d].op = DeleteCommand) & ctx[d].key = k & ctx[d].seq <= bound & ctx[d].seq > best then
        best := ctx[d].seq;
      end;
    end;
  end;
  if best > bound then
    return 0;
  end;
  return best;
end;

function true_answer(k : Key; bound : Seq) : Seq;
var best : Seq;
begin
  best := 0;
  for s : Entry do
    if s <= bound & s <= last_seq then
      if history[s].key = k then
        best := s;
      end;
    end;
  end;
  return best;
end;

function dram_answer(k : Key; bound : Seq) : Seq;
var best : Seq;
begin
  best := 0;
  for s : Entry do
    if s <= bound & s <= last_seq then
      if dram[s] & history[s].key = k then
        best := s;
      end;
    end;
  end;
  return best;
end;

function search_result_allowed(c : Context; b : Bank; v : Seq) : boolean;
begin
  if ctx[c].op != GetCommand | !ctx[c].searching[b] | bank[b].state = Empty then
    return true;
  end;
  if v = ctx[c].floor[b] then
    return true;
  end;
  return v > ctx[c].floor[b] & v <= ctx[c].seq & v = linked_best(b, ctx[c].key, v);
end;

-- Bank manager

procedure activate_next();
begin
  active := (active + 1) % BANKS;
  active_valid := bank[active].state = Empty;
  if active_valid then
    bank[active].state := Active;
  end;
end;

procedure empty_bank(b : Bank);
begin
  bank[b].state := Empty;
  bank[b].allocated := 0;
  bank[b].unlinked := 0;
  for n : Node do
    undefine bank[b].node[n];
    bank[b].node[n].state := Free;
  end;
end;

startstate "reset"
begin
  undefine bank;
  for b : Bank do
    empty_bank(b);
  end;
  bank[0].state := Active;
  active := 0;
  active_valid := true;
  last_seq := 0;
  gets_accepted := 0;
  for c : Context do
    undefine ctx[c];
    ctx[c].op := Idle;
    for b : Bank do
      request[c][b] := NoRequest;
      reply[c][b] := NoReply;
    end;
  end;
  flush_next := 0;
  flush_busy := false;
  undefine flush_position;
  undefine flush_walk_done;
  beat_valid := false;
  undefine beat_seq;
  undefine beat_last;
  undefine history;
  for s : Entry do
    pending[s] := false;
    dram[s] := false;
  end;
end;

-- Command intake

ruleset c : Context; o : Op; k : Key do
  rule "accept write"
    ctx[c].op = Idle & (o = PutCommand | o = DeleteCommand) & last_seq < WRITES
    & active_valid & bank[active].allocated < NODES
  ==>
  var n : Node;
  begin
    last_seq := last_seq + 1;
    history[last_seq].key := k;
    history[last_seq].op := o;
    history[last_seq].written := false;

    n := bank[active].allocated + 1;
    bank[active].node[n].state := Allocated;
    bank[active].node[n].key := k;
    bank[active].node[n].seq := last_seq;
    bank[active].node[n].op := o;
    bank[active].allocated := n;
    bank[active].unlinked := bank[active].unlinked + 1;

    ctx[c].op := o;
    ctx[c].key := k;
    ctx[c].seq := last_seq;
    ctx[c].bank := active;
    ctx[c].node := n;
    request[c][active] := Insert;
  end;
end;

-- The bound is min(snapshot, last sequence given), so every snapshot at or
-- above last_seq is the same case.
ruleset c : Context; k : Key; bound : Seq do
  rule "accept get"
    ctx[c].op = Idle & bound <= last_seq & gets_accepted < GETS
  ==>
  begin
    gets_accepted := gets_accepted + 1;
    ctx[c].op := GetCommand;
    ctx[c].key := k;
    ctx[c].seq := bound;
    ctx[c].candidate := inflight_candidate(k, bound);
    for b : Bank do
      ctx[c].searching[b] := searchable(b);
      if searchable(b) then
        ctx[c].floor[b] := linked_best(b, k, bound);
        request[c][b] := Search;
      end;
    end;
  end;
end;

-- Banks

ruleset c : Context; b : Bank do
  rule "bank takes insert"
    request[c][b] = Insert
  ==>
  begin
    if bank[b].state != Active | (ctx[c].op != PutCommand & ctx[c].op != DeleteCommand) then
      error "insert reached a bank that is not active";
    end;
    if ctx[c].bank != b | bank[b].node[ctx[c].node].state != Allocated then
      error "insert for a node that is not allocated";
    end;
    bank[b].node[ctx[c].node].state := Linked;
    request[c][b] := NoRequest;
    reply[c][b] := LinkDone;
  end;
end;

-- A search may see an entry that linked after the get was accepted, or may
-- already have passed its place; v is any result the timing allows.
ruleset c : Context; b : Bank; v : Seq do
  rule "bank answers search"
    request[c][b] = Search & search_result_allowed(c, b, v)
  ==>
  begin
    if bank[b].state = Empty | ctx[c].op != GetCommand then
      error "search reached an empty bank";
    end;
    if !ctx[c].searching[b] then
      error "search for a get that is not searching this bank";
    end;
    request[c][b] := NoRequest;
    ctx[c].searching[b] := false;
    ctx[c].best[b] := v;
  end;
end;

-- Link completion and freeze

ruleset c : Context; b : Bank do
  rule "manager takes link done"
    reply[c][b] = LinkDone
  ==>
  var n : Node;
  var freeze : boolean;
  begin
    if bank[b].state != Active | bank[b].unlinked = 0 then
      error "link done for a bank that is not active";
    end;
    if (ctx[c].op != PutCommand & ctx[c].op != DeleteCommand) | ctx[c].bank != b then
      error "link done for a context without a put";
    end;
    n := ctx[c].node;
    reply[c][b] := NoReply;
    bank[b].unlinked := bank[b].unlinked - 1;
    history[ctx[c].seq].written := true;
    undefine ctx[c];
    ctx[c].op := Idle;

    if FAULT = 2 then
      freeze := bank[b].allocated = NODES & n = NODES;
    else
      freeze := bank[b].allocated = NODES & bank[b].unlinked = 0;
    end;
    if freeze then
      bank[b].state := Frozen;
      activate_next();
    end;
  end;
end;

-- Result merge

ruleset c : Context do
  rule "merge answers get"
    ctx[c].op = GetCommand & forall b : Bank do !ctx[c].searching[b] end
  ==>
  var answer : Seq;
  var truth : Seq;
  begin
    answer := ctx[c].candidate;
    for b : Bank do
      if !isundefined(ctx[c].best[b]) then
        if ctx[c].best[b] > answer then
          answer := ctx[c].best[b];
        end;
      end;
    end;
    truth := true_answer(ctx[c].key, ctx[c].seq);
    if answer != 0 then
      assert answer = truth "get answered with the wrong entry";
    else
      assert dram_answer(ctx[c].key, ctx[c].seq) = truth "get answered absent, entry neither in a bank nor in DRAM";
    end;
    undefine ctx[c];
    ctx[c].op := Idle;
  end;
end;

-- Flush walk and stream

rule "flush starts"
  !flush_busy & bank[flush_next].state = Frozen
==>
begin
  bank[flush_next].state := Flushing;
  flush_busy := true;
  flush_position := 0;
  flush_walk_done := false;
end;

rule "flush reads next entry"
  flush_busy & !beat_valid & !flush_walk_done
==>
var n : NodeRef;
begin
  if bank[flush_next].state != Flushing then
    error "flush walk in a bank that is not flushing";
  end;
  n := next_after(flush_next, flush_position);
  if n = 0 then
    error "flush walk ran off the end without a last entry";
  end;
  beat_valid := true;
  beat_seq := bank[flush_next].node[n].seq;
  beat_last := next_after(flush_next, n) = 0;
  flush_walk_done := beat_last;
  flush_position := n;
end;

rule "stream takes beat"
  beat_valid & !beat_last
==>
begin
  assert !pending[beat_seq] & !dram[beat_seq] "entry streamed twice";
  pending[beat_seq] := true;
  beat_valid := false;
  undefine beat_seq;
  undefine beat_last;
end;

-- The writer holds flush_tready low on the last beat until the run is visible.
rule "writer makes run visible"
  (FAULT != 3 & beat_valid & beat_last & !dram[beat_seq])
  | (FAULT = 3 & exists s : Entry do pending[s] end & !(beat_valid & beat_last))
==>
begin
  for s : Entry do
    if pending[s] then
      dram[s] := true;
      pending[s] := false;
    end;
  end;
  if FAULT != 3 then
    dram[beat_seq] := true;
  end;
end;

rule "stream takes last beat"
  beat_valid & beat_last & (FAULT = 3 | dram[beat_seq])
==>
begin
  if FAULT = 3 then
    assert !pending[beat_seq] & !dram[beat_seq] "entry streamed twice";
    pending[beat_seq] := true;
  end;
  for n : Node do
    if bank[flush_next].node[n].state != Free then
      assert pending[bank[flush_next].node[n].seq] | dram[bank[flush_next].node[n].seq]
        "flushed run misses an accepted put";
    end;
  end;
  bank[flush_next].state := Draining;
  flush_next := (flush_next + 1) % BANKS;
  flush_busy := false;
  undefine flush_position;
  undefine flush_walk_done;
  beat_valid := false;
  undefine beat_seq;
  undefine beat_last;
end;

-- Release

ruleset b : Bank do
  rule "release bank"
    bank[b].state = Draining
    & (FAULT = 4 | forall c : Context do ctx[c].op != GetCommand | !ctx[c].searching[b] end)
  ==>
  begin
    assert forall c : Context do ctx[c].op != GetCommand | !ctx[c].searching[b] end
      "bank emptied while a get still searches it";
    empty_bank(b);
    if !active_valid & active = b then
      bank[b].state := Active;
      active_valid := true;
    end;
  end;
end;

-- Properties

invariant "every put is held once"
  forall s : Entry do
    s <= last_seq ->
      (exists b : Bank do exists n : Node do
         bank[b].node[n].state != Free & bank[b].node[n].seq = s end end
       | pending[s] | dram[s])
  end;

invariant "no entry in two nodes"
  forall b1 : Bank do forall n1 : Node do forall b2 : Bank do forall n2 : Node do
    (bank[b1].node[n1].state != Free & bank[b2].node[n2].state != Free & (b1 != b2 | n1 != n2))
      -> bank[b1].node[n1].seq != bank[b2].node[n2].seq
  end end end end;

invariant "written entry is findable"
  forall s : Entry do
    (s <= last_seq & history[s].written) ->
      (dram[s] | exists b : Bank do exists n : Node do
         searchable(b) & bank[b].node[n].state = Linked & bank[b].node[n].seq = s end end)
  end;

cover "get bound between two in-flight writes of its key"
  exists c : Context do ctx[c].op = GetCommand & ctx[c].candidate != 0
    & exists d : Context do (ctx[d].op = PutCommand | ctx[d].op = DeleteCommand)
        & ctx[d].key = ctx[c].key & ctx[d].seq > ctx[c].seq end end;

cover "get with an in-flight delete as candidate"
  exists c : Context do ctx[c].op = GetCommand & ctx[c].candidate != 0
    & exists d : Context do ctx[d].op = DeleteCommand & ctx[d].seq = ctx[c].candidate end end;

cover "last node linked while an earlier node is unlinked"
  exists b : Bank do bank[b].state = Active & bank[b].allocated = NODES
    & bank[b].node[NODES].state = Linked & bank[b].node[1].state = Allocated end;

cover "get accepted after the last beat answered from DRAM"
  exists b : Bank do bank[b].state = Draining
    & exists c : Context do ctx[c].op = GetCommand & !ctx[c].searching[b] & isundefined(ctx[c].best[b])
        & true_answer(ctx[c].key, ctx[c].seq) != 0
        & dram[true_answer(ctx[c].key, ctx[c].seq)] end end;

-- Quiet end of a run, so that only a real deadlock leaves no rule enabled
rule "host idle"
  last_seq = WRITES & gets_accepted = GETS & !flush_busy & !beat_valid
  & forall c : Context do ctx[c].op = Idle end
  & forall b : Bank do bank[b].state = Active | bank[b].state = Empty end
==>
begin
end;

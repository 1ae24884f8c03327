-- One memtable bank, cycle by cycle: traversal pipeline, scheduler and link token

const
  LEVELS : 2;
  CONTEXTS : 3;
  NODES : 4;
  PUTS : 2;
  GETS : 2;

  -- planted faults for model/run --faults
  -- 1 no link token, 2 token without re-reading the predecessors,
  -- 3 a put's compare steps past equal keys without looking at the sequence
  FAULT : 0;

type
  Level : 0..LEVELS-1;
  Height : 1..LEVELS;
  Node : 1..NODES;
  NodeRef : 0..NODES;
  Context : scalarset(CONTEXTS);
  Key : 1..4;
  Seq : 0..NODES;

  Kind : enum { Free, Getting, Putting };
  Phase : enum { Searching, WaitingToken, Revalidating, WritingNode, LinkReading, LinkWriting };
  Stage : enum { Waiting, Issued, Reading, Comparing, Selecting };
  Access : enum { ReadNode, WriteNode, WriteRecord, WriteHead };

  NodeRecord : record
    written : boolean;
    key : Key;
    seq : Seq;
    height : Height;
    next : array [Level] of NodeRef;
  end;

  ContextRecord : record
    kind : Kind;
    phase : Phase;
    stage : Stage;
    access : Access;
    address : NodeRef;
    age : 0..CONTEXTS-1;

    key : Key;
    seq : Seq;
    height : Height;
    node : Node;

    level : Level;
    current : NodeRef;
    current_next : array [Level] of NodeRef;
    candidate : NodeRef;
    rereading : boolean;
    data_key : Key;
    data_seq : Seq;
    data_height : Height;
    data_next : array [Level] of NodeRef;
    ahead : boolean;
    predecessor : array [Level] of NodeRef;
    successor : array [Level] of NodeRef;

    answers : array [NodeRef] of boolean;
  end;

var
  memory : array [Node] of NodeRecord;
  head_next : array [Level] of NodeRef;
  linked : array [Node] of array [Level] of boolean;
  first_linked : NodeRef;
  ctx : array [Context] of ContextRecord;
  token_held : boolean;
  token_owner : Context;
  puts_accepted : 0..PUTS;
  gets_accepted : 0..GETS;
  last_seq : Seq;

-- Sort order: key ascending, then sequence descending

function ahead(k1 : Key; s1 : Seq; k2 : Key; s2 : Seq) : boolean;
begin
  return k1 < k2 | (k1 = k2 & s1 > s2);
end;

-- The cycle 2 compare; the properties use ahead
function compare_ahead(k1 : Key; s1 : Seq; k2 : Key; s2 : Seq; for_put : boolean) : boolean;
begin
  if FAULT = 3 & for_put then
    return k1 <= k2;
  end;
  return ahead(k1, s1, k2, s2);
end;

function next_of(n : NodeRef; l : Level) : NodeRef;
begin
  if n = 0 then
    return head_next[l];
  end;
  return memory[n].next[l];
end;

-- Correct answer of a get against level 0 as it stands
function answer_now(k : Key; s : Seq) : NodeRef;
var n : NodeRef;
var steps : 0..NODES + 1;
begin
  n := head_next[0];
  steps := 0;
  while n != 0 & steps <= NODES do
    if !ahead(memory[n].key, memory[n].seq, k, s) then
      return n;
    end;
    n := memory[n].next[0];
    steps := steps + 1;
  end;
  return n;
end;

function on_level(target : Node; l : Level) : boolean;
var n : NodeRef;
var steps : 0..NODES + 1;
begin
  n := head_next[l];
  steps := 0;
  while n != 0 & steps <= NODES do
    if n = target then
      return true;
    end;
    n := memory[n].next[l];
    steps := steps + 1;
  end;
  return false;
end;

function level_sorted(l : Level) : boolean;
var n : NodeRef;
var m : NodeRef;
var steps : 0..NODES + 1;
begin
  n := head_next[l];
  steps := 0;
  while n != 0 do
    if steps = NODES | !memory[n].written | memory[n].height <= l then
      return false;
    end;
    m := memory[n].next[l];
    if m != 0 then
      if !memory[m].written then
        return false;
      end;
      if !ahead(memory[n].key, memory[n].seq, memory[m].key, memory[m].seq) then
        return false;
      end;
    end;
    n := m;
    steps := steps + 1;
  end;
  return true;
end;

function splice_access(c : Context) : boolean;
begin
  return ctx[c].kind = Putting & ctx[c].phase != Searching & ctx[c].phase != WaitingToken;
end;

-- Pipeline steps

procedure request_read(c : Context; n : Node);
begin
  ctx[c].access := ReadNode;
  ctx[c].address := n;
  ctx[c].stage := Waiting;
end;

procedure free_context(c : Context);
begin
  for d : Context do
    if ctx[d].kind != Free & ctx[d].age > ctx[c].age then
      ctx[d].age := ctx[d].age - 1;
    end;
  end;
  undefine ctx[c];
  ctx[c].kind := Free;
end;

-- Ends a search at level 0 with candidate as the successor found
procedure finish_search(c : Context);
begin
  if ctx[c].kind = Getting then
    assert ctx[c].answers[ctx[c].candidate] "get result was never the list's answer while it ran";
    free_context(c);
  else
    ctx[c].phase := WaitingToken;
    ctx[c].stage := Waiting;
    undefine ctx[c].access;
    undefine ctx[c].address;
    undefine ctx[c].candidate;
    undefine ctx[c].current;
    undefine ctx[c].current_next;
    undefine ctx[c].data_key;
    undefine ctx[c].data_seq;
    undefine ctx[c].data_height;
    undefine ctx[c].data_next;
    undefine ctx[c].ahead;
    if FAULT = 1 then
      ctx[c].phase := Revalidating;
    end;
  end;
end;

-- Moves down past nil pointers inside the select cycle, then asks for a read
procedure search_continue(c : Context);
var done : boolean;
begin
  done := false;
  while !done & ctx[c].candidate = 0 do
    ctx[c].predecessor[ctx[c].level] := ctx[c].current;
    ctx[c].successor[ctx[c].level] := 0;
    if ctx[c].level = 0 then
      done := true;
    else
      ctx[c].level := ctx[c].level - 1;
      if ctx[c].current = 0 then
        ctx[c].candidate := head_next[ctx[c].level];
      else
        ctx[c].candidate := ctx[c].current_next[ctx[c].level];
      end;
    end;
  end;
  if done then
    finish_search(c);
  else
    request_read(c, ctx[c].candidate);
  end;
end;

procedure search_select(c : Context);
begin
  if ctx[c].ahead then
    ctx[c].current := ctx[c].candidate;
    ctx[c].current_next := ctx[c].data_next;
    ctx[c].candidate := ctx[c].data_next[ctx[c].level];
    search_continue(c);
  else
    ctx[c].predecessor[ctx[c].level] := ctx[c].current;
    ctx[c].successor[ctx[c].level] := ctx[c].candidate;
    if ctx[c].level = 0 then
      finish_search(c);
    else
      ctx[c].level := ctx[c].level - 1;
      if ctx[c].current = 0 then
        ctx[c].candidate := head_next[ctx[c].level];
      else
        ctx[c].candidate := ctx[c].current_next[ctx[c].level];
      end;
      search_continue(c);
    end;
  end;
end;

procedure start_link(c : Context);
begin
  ctx[c].phase := LinkReading;
  ctx[c].level := 0;
  if ctx[c].predecessor[0] = 0 then
    ctx[c].phase := LinkWriting;
    ctx[c].access := WriteHead;
    ctx[c].address := 0;
    ctx[c].stage := Waiting;
  else
    request_read(c, ctx[c].predecessor[0]);
  end;
end;

-- Revalidation of one level: the predecessor is read again unless it is the head
procedure revalidate_level(c : Context);
var l : Level;
begin
  l := ctx[c].level;
  if FAULT = 2 then
    if l = 0 then
      ctx[c].phase := WritingNode;
      ctx[c].access := WriteNode;
      ctx[c].address := ctx[c].node;
      ctx[c].stage := Waiting;
    else
      ctx[c].level := l - 1;
      revalidate_level(c);
    end;
  elsif ctx[c].predecessor[l] = 0 then
    ctx[c].rereading := false;
    ctx[c].candidate := head_next[l];
    if ctx[c].candidate = 0 then
      ctx[c].successor[l] := 0;
      if l = 0 then
        ctx[c].phase := WritingNode;
        ctx[c].access := WriteNode;
        ctx[c].address := ctx[c].node;
        ctx[c].stage := Waiting;
      else
        ctx[c].level := l - 1;
        revalidate_level(c);
      end;
    else
      request_read(c, ctx[c].candidate);
    end;
  else
    ctx[c].rereading := true;
    request_read(c, ctx[c].predecessor[l]);
  end;
end;

procedure revalidate_select(c : Context);
var l : Level;
var level_done : boolean;
begin
  l := ctx[c].level;
  level_done := false;
  if ctx[c].rereading then
    ctx[c].rereading := false;
    ctx[c].candidate := ctx[c].data_next[l];
    if ctx[c].candidate = 0 then
      ctx[c].successor[l] := 0;
      level_done := true;
    end;
  elsif ctx[c].ahead then
    ctx[c].predecessor[l] := ctx[c].candidate;
    ctx[c].candidate := ctx[c].data_next[l];
    if ctx[c].candidate = 0 then
      ctx[c].successor[l] := 0;
      level_done := true;
    end;
  else
    ctx[c].successor[l] := ctx[c].candidate;
    level_done := true;
  end;

  if !level_done then
    request_read(c, ctx[c].candidate);
  elsif l = 0 then
    ctx[c].phase := WritingNode;
    ctx[c].access := WriteNode;
    ctx[c].address := ctx[c].node;
    ctx[c].stage := Waiting;
  else
    ctx[c].level := l - 1;
    revalidate_level(c);
  end;
end;

procedure link_next_level(c : Context);
begin
  if ctx[c].level + 1 = ctx[c].height then
    free_context(c);
  else
    ctx[c].level := ctx[c].level + 1;
    if ctx[c].predecessor[ctx[c].level] = 0 then
      ctx[c].phase := LinkWriting;
      ctx[c].access := WriteHead;
      ctx[c].address := 0;
      ctx[c].stage := Waiting;
    else
      ctx[c].phase := LinkReading;
      request_read(c, ctx[c].predecessor[ctx[c].level]);
    end;
  end;
end;

-- Cycle 3: next-pointer select
procedure select(c : Context);
begin
  switch ctx[c].phase
  case Searching:
    search_select(c);
  case Revalidating:
    revalidate_select(c);
  case WritingNode:
    start_link(c);
  case LinkReading:
    ctx[c].phase := LinkWriting;
    ctx[c].access := WriteRecord;
    ctx[c].address := ctx[c].predecessor[ctx[c].level];
    ctx[c].stage := Waiting;
  case LinkWriting:
    link_next_level(c);
  else
    error "select in a phase without an access";
  end;
end;

-- Cycle 1: the SRAM access registered at the pins, or the head register write
procedure perform(c : Context);
var n : Node;
var l : Level;
begin
  switch ctx[c].access
  case ReadNode:
    n := ctx[c].address;
    assert memory[n].written "read of a node that was never written";
    ctx[c].data_key := memory[n].key;
    ctx[c].data_seq := memory[n].seq;
    ctx[c].data_height := memory[n].height;
    ctx[c].data_next := memory[n].next;
  case WriteNode:
    n := ctx[c].node;
    memory[n].written := true;
    memory[n].key := ctx[c].key;
    memory[n].seq := ctx[c].seq;
    memory[n].height := ctx[c].height;
    for j : Level do
      if j < ctx[c].height then
        memory[n].next[j] := ctx[c].successor[j];
      else
        memory[n].next[j] := 0;
      end;
    end;
  case WriteRecord:
    -- whole record written back, since the macro has no write mask
    n := ctx[c].address;
    l := ctx[c].level;
    memory[n].seq := ctx[c].data_seq;
    memory[n].height := ctx[c].data_height;
    memory[n].next := ctx[c].data_next;
    memory[n].next[l] := ctx[c].node;
    linked[ctx[c].node][l] := true;
    if l = 0 & first_linked = 0 then
      first_linked := ctx[c].node;
    end;
  case WriteHead:
    head_next[ctx[c].level] := ctx[c].node;
    linked[ctx[c].node][ctx[c].level] := true;
    if ctx[c].level = 0 & first_linked = 0 then
      first_linked := ctx[c].node;
    end;
  end;

  if (ctx[c].access = WriteRecord | ctx[c].access = WriteHead) & ctx[c].level + 1 = ctx[c].height then
    if token_held & token_owner = c then
      token_held := false;
      undefine token_owner;
    end;
  end;
end;

-- Cycle 2: key and sequence compare
procedure compare(c : Context);
begin
  if ctx[c].access = ReadNode then
    ctx[c].ahead := compare_ahead(ctx[c].data_key, ctx[c].data_seq, ctx[c].key, ctx[c].seq, ctx[c].kind = Putting);
  end;
end;

procedure accept(c : Context);
var busy : 0..CONTEXTS;
begin
  busy := 0;
  for d : Context do
    if d != c & ctx[d].kind != Free then
      busy := busy + 1;
    end;
  end;
  ctx[c].age := busy;
  ctx[c].phase := Searching;
  ctx[c].level := LEVELS - 1;
  ctx[c].current := 0;
  undefine ctx[c].current_next;
  for l : Level do
    ctx[c].predecessor[l] := 0;
    ctx[c].successor[l] := 0;
  end;
  ctx[c].candidate := head_next[LEVELS - 1];
  search_continue(c);
end;

-- One clock cycle
procedure clock();
var winner : Context;
var found : boolean;
var oldest : Context;
var waiting : boolean;
begin
  -- select in cycle 3, before this cycle's write reaches the SRAM
  for c : Context do
    if ctx[c].kind != Free then
      if ctx[c].stage = Selecting then
        select(c);
      end;
    end;
  end;

  for c : Context do
    if ctx[c].kind != Free then
      if ctx[c].stage = Comparing then
        compare(c);
        ctx[c].stage := Selecting;
      end;
    end;
  end;

  -- link token to the oldest waiting put
  if !token_held & FAULT != 1 then
    waiting := false;
    for c : Context do
      if ctx[c].kind = Putting then
        if ctx[c].phase = WaitingToken then
          if !waiting | ctx[c].age < ctx[oldest].age then
            oldest := c;
            waiting := true;
          end;
        end;
      end;
    end;
    if waiting then
      token_held := true;
      token_owner := oldest;
      ctx[oldest].phase := Revalidating;
      ctx[oldest].level := ctx[oldest].height - 1;
      revalidate_level(oldest);
    end;
  end;
  if FAULT = 1 then
    for c : Context do
      if ctx[c].kind = Putting then
        if ctx[c].phase = Revalidating & ctx[c].stage = Waiting & isundefined(ctx[c].access) then
          ctx[c].level := ctx[c].height - 1;
          revalidate_level(c);
        end;
      end;
    end;
  end;

  -- issue: splice first, then searches in age order
  found := false;
  for c : Context do
    if ctx[c].kind != Free then
      if ctx[c].stage = Waiting & !isundefined(ctx[c].access) then
        if !found then
          winner := c;
          found := true;
        elsif splice_access(c) & !splice_access(winner) then
          winner := c;
        elsif splice_access(c) = splice_access(winner) & ctx[c].age < ctx[winner].age then
          winner := c;
        end;
      end;
    end;
  end;
  if found then
    ctx[winner].stage := Issued;
  end;

  for c : Context do
    if ctx[c].kind != Free then
      if ctx[c].stage = Reading then
        perform(c);
        ctx[c].stage := Comparing;
      end;
    end;
  end;
  for c : Context do
    if ctx[c].kind != Free then
      if ctx[c].stage = Issued then
        ctx[c].stage := Reading;
      end;
    end;
  end;

  -- model only: every answer the list gave while each get ran
  for c : Context do
    if ctx[c].kind = Getting then
      ctx[c].answers[answer_now(ctx[c].key, ctx[c].seq)] := true;
    end;
  end;
end;

startstate "bank with two entries"
begin
  undefine memory;
  undefine ctx;
  for n : Node do
    memory[n].written := false;
    for l : Level do
      linked[n][l] := false;
    end;
  end;

  -- node 1 holds key 1 at both levels, node 2 holds key 4 at level 0
  memory[1].written := true;
  memory[1].key := 1;
  memory[1].seq := 1;
  memory[1].height := 2;
  memory[1].next[0] := 2;
  memory[1].next[1] := 0;
  memory[2].written := true;
  memory[2].key := 4;
  memory[2].seq := 2;
  memory[2].height := 1;
  memory[2].next[0] := 0;
  memory[2].next[1] := 0;
  head_next[0] := 1;
  head_next[1] := 1;
  linked[1][0] := true;
  linked[1][1] := true;
  linked[2][0] := true;
  first_linked := 0;

  for c : Context do
    ctx[c].kind := Free;
  end;
  token_held := false;
  undefine token_owner;
  puts_accepted := 0;
  gets_accepted := 0;
  last_seq := 2;
end;

rule "cycle"
  exists c : Context do ctx[c].kind != Free end
==>
begin
  clock();
end;

ruleset c : Context; k : Key; h : Height do
  rule "cycle with put accepted"
    ctx[c].kind = Free & puts_accepted < PUTS & k >= 1 & k <= 3
  ==>
  begin
    puts_accepted := puts_accepted + 1;
    last_seq := last_seq + 1;
    ctx[c].kind := Putting;
    ctx[c].key := k;
    ctx[c].seq := last_seq;
    ctx[c].height := h;
    ctx[c].node := 2 + puts_accepted;
    accept(c);
    clock();
  end;
end;

ruleset c : Context; k : Key; below : 0..1 do
  rule "cycle with get accepted"
    ctx[c].kind = Free & gets_accepted < GETS
  ==>
  begin
    gets_accepted := gets_accepted + 1;
    ctx[c].kind := Getting;
    ctx[c].key := k;
    ctx[c].seq := last_seq - below;
    for n : NodeRef do
      ctx[c].answers[n] := false;
    end;
    ctx[c].answers[answer_now(k, last_seq - below)] := true;
    accept(c);
    clock();
  end;
end;

rule "bank idle"
  puts_accepted = PUTS & gets_accepted = GETS & forall c : Context do ctx[c].kind = Free end
==>
begin
end;

-- Properties

invariant "every level is a sorted list"
  forall l : Level do level_sorted(l) end;

invariant "no linked node is lost"
  forall n : Node do forall l : Level do linked[n][l] -> on_level(n, l) end end;

invariant "upper levels are sublists"
  forall n : Node do forall l : Level do
    (l > 0 & memory[n].written) -> (on_level(n, l) -> on_level(n, l - 1))
  end end;

invariant "token has one holder"
  FAULT = 1 | !token_held |
    (ctx[token_owner].kind = Putting & ctx[token_owner].phase != Searching & ctx[token_owner].phase != WaitingToken);

liveness "every command completes"
  forall c : Context do ctx[c].kind = Free end;

-- model only: first_linked is the first new node to reach level 0
cover "two puts in one gap, the first to link sorts after the second"
  first_linked = 3 & linked[4][0] & memory[3].key != 1 & memory[4].key != 1
  & ahead(memory[4].key, memory[4].seq, memory[3].key, memory[3].seq);

cover "two puts in one gap, the first to link sorts before the second"
  first_linked = 3 & linked[4][0] & memory[3].key != 1 & memory[4].key != 1
  & memory[3].key != memory[4].key & ahead(memory[3].key, memory[3].seq, memory[4].key, memory[4].seq);

cover "two puts of one key, sequence 3 then 4"
  linked[3][0] & linked[4][0] & memory[3].key = memory[4].key;

cover "get passes a newer node of its key"
  exists c : Context do ctx[c].kind = Getting & ctx[c].seq = 3 & memory[4].written
    & memory[4].key = ctx[c].key & on_level(4, 0) end;

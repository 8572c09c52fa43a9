-- ============================================================================
-- ha_message.m : home conflict protocol, three agents, one line
-- ============================================================================

-- ---------------------------------------------------------------- settings
const
  AGENTS             : 3;
  RSP_DEPTH          : 3;
  BUDGET             : 2;

  -- All agents together issue at most this many requests between quiet
  -- points, which keeps the run within 300 s on 2 threads.
  TOTAL_BUDGET       : 4;

  -- Rule changes found by this model. Setting one to false restores the rule
  -- as first written, and the checker then prints its counterexample.
  FIX_EARLY_CONFLICT : true;
  FIX_FORWARD_HOLD   : true;
  FIX_FREE_ACK       : true;
  FIX_TARGET         : true;
  FIX_SHARED_INSTALL : true;
  FIX_MODIFIED_WHOLE : true;

  -- With FIX_MODIFIED_WHOLE false, an agent in M that sends a shared copy
  -- keeps S, or with this set keeps the line as its owner (O).
  OWNER_KEEPS_SHARED : false;

  -- With OUTSIDE set, one of the agents is outside the participant mask: it
  -- reads shared only, is never snooped and caches nothing. OUTSIDE_RULE says
  -- what an agent in M does for it: 0 hands it the line whole, 1 sends it a
  -- copy and stays in M, 2 writes the line back first.
  OUTSIDE            : false;
  OUTSIDE_RULE       : 2;

  -- With NARROW_HOLD set, a read is held only by a forwarded entry without
  -- its request whose forwarding agent answered the read after the forward.
  NARROW_HOLD        : false;

-- ---------------------------------------------------------------- types
type
  Agent    : scalarset(AGENTS);
  Position : 0..AGENTS-1;
  Length   : 0..AGENTS;

  ReqKind  : enum { RD_SHARED, RD_OWN, WB };
  RspKind  : enum { RSP_I, RSP_S, RSP_FWD_I, RSP_FWD_S, RSP_CNFLT, ACK_CNFLT };
  CmpKind  : enum { CMP, CMP_MEM, CMP_FWD_S, CMP_FWD_I };
  MemKind  : enum { MEM_RD, MEM_WR };
  Cache    : enum { I, S, E, O, M };
  Grant    : enum { GRANT_S, GRANT_E, GRANT_M, GRANT_MEMORY };
  Phase    : enum { IDLE, PENDING, ACKING };

  -- agent side
  AgentState : record
    cache      : Cache;
    fresh      : boolean;
    txn        : ReqKind;
    phase      : Phase;
    conflicted : boolean;
    budget     : 0..BUDGET;
    held       : array [Agent] of boolean;
    outside    : boolean;
    kept       : boolean;
    kept_fresh : boolean;
  end;

  Snoop : record
    valid : boolean;
    kind  : ReqKind;
  end;

  Data : record
    valid : boolean;
    fresh : boolean;
    grant : Grant;
  end;

  Completion : record
    valid  : boolean;
    kind   : CmpKind;
    ack    : boolean;
    target : Agent;
  end;

  Response : record
    kind  : RspKind;
    entry : Agent;
  end;

  ResponseChannel : record
    count : 0..RSP_DEPTH;
    slot  : array [0..RSP_DEPTH-1] of Response;
  end;

  Writeback : record
    valid : boolean;
    fresh : boolean;
  end;

  -- home side
  Entry : record
    live      : boolean;
    request   : boolean;
    kind      : ReqKind;
    received  : array [Agent] of boolean;
    conflict  : boolean;
    peer_fwd  : boolean;
    home_fwd  : boolean;
    served    : boolean;
    waits     : array [Agent] of boolean;
    older     : array [Agent] of boolean;
    before    : array [Agent] of boolean;
    last_wb   : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  agent       : array [Agent] of AgentState;
  request     : array [Agent] of boolean;
  snoop       : array [Agent] of array [Agent] of Snoop;
  data        : array [Agent] of Data;
  completion  : array [Agent] of Completion;
  rsp         : array [Agent] of ResponseChannel;
  mem_fresh   : boolean;
  mem_old     : boolean;
  wb_buffer   : array [Agent] of Writeback;
  wb_old      : array [Agent] of boolean;
  home        : array [Agent] of Entry;
  chain       : array [Position] of Agent;
  chain_len   : Length;

-- ---------------------------------------------------------------- channels
procedure SendResponse(from: Agent; kind: RspKind; entry: Agent);
begin
  assert rsp[from].count < RSP_DEPTH "response channel overflow";
  rsp[from].slot[rsp[from].count].kind  := kind;
  rsp[from].slot[rsp[from].count].entry := entry;
  rsp[from].count := rsp[from].count + 1;
end;

procedure PopResponse(from: Agent);
begin
  for i := 0 to RSP_DEPTH-2 do
    if i + 1 < rsp[from].count then
      rsp[from].slot[i] := rsp[from].slot[i+1];
    endif;
  endfor;
  rsp[from].count := rsp[from].count - 1;
  undefine rsp[from].slot[rsp[from].count];
end;

procedure SendData(receiver: Agent; fresh: boolean; grant: Grant);
begin
  assert !data[receiver].valid "second data for one request";
  data[receiver].valid := true;
  data[receiver].fresh := fresh;
  data[receiver].grant := grant;
end;

procedure SendCompletion(receiver: Agent; kind: CmpKind; ack: boolean);
begin
  assert !completion[receiver].valid "second completion in flight";
  completion[receiver].valid := true;
  completion[receiver].kind  := kind;
  completion[receiver].ack   := ack;
  undefine completion[receiver].target;
end;

-- Memory commands of one line execute in the order of service, so the model
-- executes each one at its service.
procedure SendMemory(kind: MemKind; node: Agent);
begin
  if kind = MEM_RD then
    assert !(agent[node].outside & mem_old) "outside read returned data older than its request";
    SendData(node, mem_fresh, GRANT_MEMORY);
  else
    assert wb_buffer[node].valid "MEM_WR without writeback data";
    mem_fresh := wb_buffer[node].fresh;
    mem_old := wb_old[node];
    wb_old[node] := false;
    wb_buffer[node].valid := false;
    undefine wb_buffer[node].fresh;
  endif;
end;

-- ---------------------------------------------------------------- chain
function InChain(e: Agent): boolean;
begin
  return exists p: Position do p < chain_len & chain[p] = e endexists;
end;

procedure ChainRemove(e: Agent);
var found: boolean;
begin
  found := false;
  for p: Position do
    if p < chain_len then
      if found then
        chain[p-1] := chain[p];
      elsif chain[p] = e then
        found := true;
      endif;
    endif;
  endfor;
  if found then
    chain_len := chain_len - 1;
    undefine chain[chain_len];
  endif;
end;

procedure ChainInsert(e: Agent; at: Position);
begin
  for p := AGENTS-1 to 1 by -1 do
    if p <= chain_len & p > at then
      chain[p] := chain[p-1];
    endif;
  endfor;
  chain[at] := e;
  chain_len := chain_len + 1;
end;

-- A served head keeps its place until its acknowledgement, so an entry that
-- moves to the front goes just behind it.
procedure MoveFront(e: Agent);
begin
  ChainRemove(e);
  if chain_len > 0 & home[chain[0]].served then
    ChainInsert(e, 1);
  else
    ChainInsert(e, 0);
  endif;
end;

procedure ChainAppend(e: Agent);
begin
  ChainInsert(e, chain_len);
end;

-- ---------------------------------------------------------------- entries
procedure MakeLive(e: Agent);
begin
  home[e].live     := true;
  home[e].request  := false;
  undefine home[e].kind;
  home[e].peer_fwd := false;
  home[e].home_fwd := false;
  home[e].served   := false;
  home[e].conflict := false;
  for x: Agent do
    home[e].received[x] := false;
    home[e].waits[x]    := false;
    home[e].older[x]    := x != e & home[x].live;
    home[e].before[x]   := false;
  endfor;
end;

-- Which live reads the forwarding agent answered before its forward to x.
procedure MarkBefore(x: Agent; forwarder: Agent);
begin
  if NARROW_HOLD then
    for e: Agent do
      home[e].before[x] := home[e].live & home[e].received[forwarder];
    endfor;
  endif;
end;

procedure ClearBefore(x: Agent);
begin
  for e: Agent do
    home[e].before[x] := false;
  endfor;
end;

procedure ClearColumn(e: Agent);
begin
  for x: Agent do
    home[x].waits[e] := false;
  endfor;
end;

procedure Retire(e: Agent);
begin
  ChainRemove(e);
  ClearColumn(e);
  home[e].last_wb  := home[e].kind = WB;
  home[e].live     := false;
  home[e].request  := false;
  undefine home[e].kind;
  home[e].peer_fwd := false;
  home[e].home_fwd := false;
  home[e].served   := false;
  home[e].conflict := false;
  for x: Agent do
    home[e].received[x] := false;
    home[e].waits[x]    := false;
    home[e].older[x]    := false;
    home[x].older[e]    := false;
    home[e].before[x]   := false;
    home[x].before[e]   := false;
  endfor;
end;

function Complete(e: Agent): boolean;
begin
  return home[e].kind = WB
       | forall x: Agent do x = e | agent[x].outside | home[e].received[x] endforall;
end;

-- A wait on a named entry ends once both requests are in and the named
-- entry has every response, because only then is any peer forward to it
-- known and the chain order final.
procedure ResolveWaits();
begin
  for x: Agent do
    for y: Agent do
      if home[x].live & home[x].request & home[x].waits[y]
         & home[y].live & home[y].request & Complete(y) then
        home[x].waits[y] := false;
      endif;
    endfor;
  endfor;
end;

function Waited(e: Agent): boolean;
begin
  return exists x: Agent do home[x].live & home[x].waits[e] endexists;
end;

function MemoryRead(e: Agent): boolean;
begin
  return home[e].kind != WB & !home[e].peer_fwd & !home[e].home_fwd;
end;

-- An entry whose data is on its way but whose request is still missing
-- cannot be linked yet, so no read of the slice may go to memory meanwhile.
function DataInFlight(e: Agent): boolean;
begin
  return exists x: Agent do
    home[x].live & !home[x].request & (home[x].peer_fwd | home[x].home_fwd)
    & !(NARROW_HOLD & home[e].before[x])
  endexists;
end;

function Ready(e: Agent): boolean;
begin
  return home[e].live
       & home[e].request
       & !home[e].served
       & Complete(e)
       & forall x: Agent do !home[e].waits[x] endforall
       & !(FIX_FORWARD_HOLD & MemoryRead(e) & DataInFlight(e));
end;

-- ---------------------------------------------------------------- home
procedure HomeRequest(e: Agent; kind: ReqKind);
begin
  if !home[e].live then
    MakeLive(e);
  endif;
  assert !home[e].request "DUP_REQUEST";
  home[e].request := true;
  home[e].kind    := kind;
  ClearBefore(e);
  if !FIX_EARLY_CONFLICT then
    ClearColumn(e);
  endif;

  if kind = WB | home[e].peer_fwd | (FIX_TARGET & home[e].home_fwd) then
    MoveFront(e);
  else
    ChainAppend(e);
  endif;

  if FIX_EARLY_CONFLICT then
    ResolveWaits();
  endif;
end;

procedure HomeServe(e: Agent);
var ack: boolean;
begin
  ack := chain_len > 1
       | home[e].conflict
       | Waited(e);

  if home[e].kind = WB then
    SendCompletion(e, CMP, ack);
    SendMemory(MEM_WR, e);
  elsif home[e].peer_fwd | home[e].home_fwd then
    SendCompletion(e, CMP, ack);
  else
    SendCompletion(e, CMP_MEM, ack);
    SendMemory(MEM_RD, e);
  endif;

  if ack then
    home[e].served := true;
  else
    Retire(e);
  endif;
end;

procedure HomeAck(a: Agent);
var writeback: boolean;
    has_target: boolean;
    target: Agent;
    shared: boolean;
begin
  if home[a].live then
    assert home[a].served "BAD_ACK";
    writeback := home[a].kind = WB;
  elsif FIX_FREE_ACK & !isundefined(home[a].last_wb) then
    writeback := home[a].last_wb;
  else
    writeback := false;
  endif;

  -- target: chain successor, else oldest waiter
  has_target := false;
  if !writeback then
    if home[a].live & chain_len > 1 then
      assert chain[0] = a "acknowledged entry is not the head";
      target := chain[1];
      has_target := true;
    else
      for x: Agent do
        if home[x].live & home[x].waits[a]
           & forall y: Agent do
               y = x | !(home[y].live & home[y].waits[a]) | !home[x].older[y]
             endforall then
          target := x;
          has_target := true;
        endif;
      endfor;
    endif;
  endif;

  if !has_target then
    SendCompletion(a, CMP, false);
  else
    shared := home[target].request & home[target].kind = RD_SHARED;
    for p: Position do
      if p < chain_len then
        if exists q: Position do q < p & chain[q] = target endexists then
          shared := shared & home[chain[p]].kind = RD_SHARED;
        endif;
      endif;
    endfor;
    for x: Agent do
      if x != target & home[x].live & home[x].waits[a] then
        shared := shared & home[x].request & home[x].kind = RD_SHARED;
      endif;
    endfor;

    if shared then
      SendCompletion(a, CMP_FWD_S, false);
    else
      SendCompletion(a, CMP_FWD_I, false);
    endif;
    completion[a].target := target;

    home[target].home_fwd := true;
    if home[target].request then
      MoveFront(target);
    else
      MarkBefore(target, a);
    endif;
    for x: Agent do
      if x != target & home[x].live & home[x].waits[a] then
        home[x].waits[target] := true;
      endif;
    endfor;
  endif;

  if home[a].live then
    Retire(a);
  else
    ClearColumn(a);
  endif;
end;

procedure HomeResponse(from: Agent; kind: RspKind; b: Agent);
begin
  if kind = ACK_CNFLT then
    assert b = from "ACK_CNFLT about another entry";
    HomeAck(b);
  else
    assert b != from "response about the responder's own entry";
    if !home[b].live then
      MakeLive(b);
    endif;
    assert !(home[b].request & home[b].kind = WB) "UNEXPECTED response to a writeback";
    assert !home[b].received[from] "DUP_RESPONSE";
    home[b].received[from] := true;

    if kind = RSP_CNFLT then
      home[b].conflict := true;
      if FIX_EARLY_CONFLICT | !(home[from].live & home[from].request) then
        home[b].waits[from] := true;
      endif;
    endif;

    if kind = RSP_FWD_I | kind = RSP_FWD_S then
      home[b].peer_fwd := true;
      if !home[b].request then
        MarkBefore(b, from);
      endif;
      if home[b].request then
        MoveFront(b);
      endif;
    endif;

    if FIX_EARLY_CONFLICT then
      ResolveWaits();
    endif;
  endif;
end;

-- ---------------------------------------------------------------- agents
procedure Stale(writer: Agent);
begin
  mem_fresh := false;
  for x: Agent do
    if x != writer then
      if data[x].valid then
        data[x].fresh := false;
      endif;
      if wb_buffer[x].valid then
        wb_buffer[x].fresh := false;
      endif;
      if agent[x].cache != I then
        agent[x].fresh := false;
      endif;
      if agent[x].kept then
        agent[x].kept_fresh := false;
      endif;
    endif;
  endfor;
end;

procedure Invalidate(a: Agent);
begin
  agent[a].cache := I;
  undefine agent[a].fresh;
end;

-- Answer a snoop from the cache state alone.
procedure SnoopAnswer(p: Agent; r: Agent; kind: ReqKind);
begin
  if agent[r].outside & OUTSIDE_RULE = 2 & (agent[p].cache = S | agent[p].cache = E) then
    SendResponse(p, RSP_S, r);
    return;
  endif;
  switch agent[p].cache
  case I:
    SendResponse(p, RSP_I, r);
  case S:
    if kind = RD_OWN then
      Invalidate(p);
      SendResponse(p, RSP_I, r);
    else
      SendResponse(p, RSP_S, r);
    endif;
  case E:
    if kind = RD_OWN then
      SendData(r, agent[p].fresh, GRANT_E);
      Invalidate(p);
      SendResponse(p, RSP_FWD_I, r);
    else
      SendData(r, agent[p].fresh, GRANT_S);
      agent[p].cache := S;
      SendResponse(p, RSP_FWD_S, r);
    endif;
  case O:
    if kind = RD_OWN then
      SendData(r, agent[p].fresh, GRANT_M);
      Invalidate(p);
      SendResponse(p, RSP_FWD_I, r);
    else
      SendData(r, agent[p].fresh, GRANT_S);
      SendResponse(p, RSP_FWD_S, r);
    endif;
  case M:
    if agent[r].outside & OUTSIDE_RULE = 1 then
      SendData(r, agent[p].fresh, GRANT_S);
      SendResponse(p, RSP_FWD_S, r);
    elsif kind = RD_SHARED & !FIX_MODIFIED_WHOLE then
      SendData(r, agent[p].fresh, GRANT_S);
      agent[p].cache := OWNER_KEEPS_SHARED ? O : S;
      SendResponse(p, RSP_FWD_S, r);
    else
      SendData(r, agent[p].fresh, GRANT_M);
      Invalidate(p);
      SendResponse(p, RSP_FWD_I, r);
    endif;
  endswitch;
end;

-- The home reads a free entry's last request type only for an ACK_CNFLT that
-- its requester still owes, so the model forgets it once the requester is done.
procedure Finish(a: Agent);
begin
  if !home[a].live then
    undefine home[a].last_wb;
  endif;
  agent[a].phase := IDLE;
  agent[a].conflicted := false;
  undefine agent[a].txn;
  agent[a].kept := false;
  undefine agent[a].kept_fresh;
  if agent[a].outside then
    mem_old := false;
    for x: Agent do
      wb_old[x] := false;
    endfor;
  endif;
end;

procedure Start(a: Agent; kind: ReqKind);
begin
  agent[a].txn := kind;
  agent[a].phase := PENDING;
  agent[a].conflicted := false;
  request[a] := true;
  if kind != WB then
    for p: Agent do
      if p != a & !agent[p].outside then
        assert !snoop[a][p].valid "snoop slot busy";
        snoop[a][p].valid := true;
        snoop[a][p].kind  := kind;
      endif;
    endfor;
  endif;
end;

-- An outside reader caches nothing, so its read may return any value that
-- was the latest at some time after its request was issued. Every cached copy
-- is current, so only memory and writeback data can be older than that.
procedure Issue(a: Agent; kind: ReqKind);
begin
  agent[a].budget := agent[a].budget - 1;
  Start(a, kind);
  if agent[a].outside then
    mem_old := !mem_fresh;
    for x: Agent do
      wb_old[x] := wb_buffer[x].valid & !wb_buffer[x].fresh;
    endfor;
  endif;
end;

procedure WriteBack(a: Agent);
begin
  wb_buffer[a].valid := true;
  wb_buffer[a].fresh := agent[a].fresh;
  Invalidate(a);
end;

-- A snoop meets the agent in its acknowledgement window, with its own request
-- outstanding, or idle.
procedure Snooped(a: Agent; r: Agent; kind: ReqKind);
begin
  if agent[a].phase = ACKING then
    agent[a].held[r] := true;
  elsif agent[a].phase = PENDING then
    if kind = RD_OWN & agent[a].cache = S then
      Invalidate(a);
    endif;
    agent[a].conflicted := true;
    SendResponse(a, RSP_CNFLT, r);
  elsif agent[r].outside & OUTSIDE_RULE = 2
        & (agent[a].cache = M | agent[a].cache = O) & !wb_buffer[a].valid then
    -- written back first, then answered as any snoop that meets a writeback
    WriteBack(a);
    Start(a, WB);
    agent[a].conflicted := true;
    SendResponse(a, RSP_CNFLT, r);
  else
    SnoopAnswer(a, r, kind);
  endif;
end;

-- Requests issued since the last quiet point, by all agents together.
function Spent(): 0..AGENTS*BUDGET;
var count: 0..AGENTS*BUDGET;
begin
  count := 0;
  for x: Agent do
    count := count + BUDGET - agent[x].budget;
  endfor;
  return count;
end;

-- ---------------------------------------------------------------- start
ruleset first: Agent do
startstate "reset"
begin
  for a: Agent do
    agent[a].cache := I;
    undefine agent[a].fresh;
    undefine agent[a].txn;
    agent[a].phase := IDLE;
    agent[a].conflicted := false;
    agent[a].budget := BUDGET;
    agent[a].outside := OUTSIDE & a = first;
    agent[a].kept := false;
    undefine agent[a].kept_fresh;
    request[a] := false;
    data[a].valid := false;
    undefine data[a].fresh;
    undefine data[a].grant;
    completion[a].valid := false;
    undefine completion[a].kind;
    undefine completion[a].ack;
    undefine completion[a].target;
    rsp[a].count := 0;
    undefine rsp[a].slot;
    wb_buffer[a].valid := false;
    undefine wb_buffer[a].fresh;
    wb_old[a] := false;
    for p: Agent do
      agent[a].held[p] := false;
      snoop[a][p].valid := false;
      undefine snoop[a][p].kind;
    endfor;
    home[a].live := false;
    home[a].request := false;
    undefine home[a].kind;
    undefine home[a].last_wb;
    home[a].peer_fwd := false;
    home[a].home_fwd := false;
    home[a].served := false;
    home[a].conflict := false;
    for x: Agent do
      home[a].received[x] := false;
      home[a].waits[x] := false;
      home[a].older[x] := false;
      home[a].before[x] := false;
    endfor;
  endfor;
  mem_fresh := true;
  mem_old := false;
  undefine chain;
  chain_len := 0;
end;
endruleset;

-- ---------------------------------------------------------------- agent rules
ruleset a: Agent do

  rule "issue RD_SHARED"
    agent[a].phase = IDLE & agent[a].budget > 0 & Spent() < TOTAL_BUDGET & agent[a].cache = I
  ==>
  begin
    Issue(a, RD_SHARED);
  end;

  rule "issue RD_OWN"
    agent[a].phase = IDLE & agent[a].budget > 0 & Spent() < TOTAL_BUDGET & (agent[a].cache = I | agent[a].cache = S)
    & !agent[a].outside
  ==>
  begin
    Issue(a, RD_OWN);
  end;

  rule "issue WB"
    agent[a].phase = IDLE & agent[a].budget > 0 & Spent() < TOTAL_BUDGET & (agent[a].cache = M | agent[a].cache = O)
    & !wb_buffer[a].valid
  ==>
  begin
    WriteBack(a);
    Issue(a, WB);
  end;

  -- completion of the agent's own request, with or without a store
  ruleset store: boolean do
  rule "complete"
    agent[a].phase = PENDING & completion[a].valid
    & (agent[a].txn = WB | data[a].valid)
    & (!store | agent[a].txn = RD_OWN)
  ==>
  begin
    assert completion[a].kind = CMP | completion[a].kind = CMP_MEM "forward as a completion";
    assert !(agent[a].txn = WB & completion[a].kind = CMP_MEM) "CMP_MEM for a writeback";

    if agent[a].outside then
      -- used once, and kept only to pass on if the answer forwards it
      if completion[a].ack then
        agent[a].kept := true;
        agent[a].kept_fresh := data[a].fresh;
      endif;
      data[a].valid := false;
      undefine data[a].fresh;
      undefine data[a].grant;
    elsif agent[a].txn != WB then
      assert data[a].fresh "read returned stale data";
      switch data[a].grant
      case GRANT_MEMORY:
        agent[a].cache := agent[a].txn = RD_OWN ? E : S;
      case GRANT_S:
        assert agent[a].txn = RD_SHARED "RD_OWN completed with shared data";
        agent[a].cache := S;
      case GRANT_E:
        if FIX_SHARED_INSTALL & agent[a].txn = RD_SHARED then
          agent[a].cache := S;
        else
          agent[a].cache := E;
        endif;
      case GRANT_M:
        agent[a].cache := M;
      endswitch;
      agent[a].fresh := true;
      if store then
        agent[a].cache := M;
        Stale(a);
      endif;
      data[a].valid := false;
      undefine data[a].fresh;
      undefine data[a].grant;
    endif;

    if completion[a].ack | agent[a].conflicted then
      SendResponse(a, ACK_CNFLT, a);
      agent[a].phase := ACKING;
    else
      Finish(a);
    endif;
    completion[a].valid := false;
    undefine completion[a].kind;
    undefine completion[a].ack;
  end;
  endruleset;

  -- the home's answer to ACK_CNFLT
  rule "answer"
    agent[a].phase = ACKING & completion[a].valid
  ==>
  var target: Agent;
      written: boolean;
  begin
    written := false;
    assert !completion[a].ack "acknowledge required on an answer";
    switch completion[a].kind
    case CMP:
    case CMP_FWD_S, CMP_FWD_I:
      target := completion[a].target;
      if agent[a].outside then
        assert agent[a].kept "forward from an agent without the line";
        SendData(target, agent[a].kept_fresh,
                 completion[a].kind = CMP_FWD_S ? GRANT_S : GRANT_E);
      else
      assert agent[a].cache != I "forward from an agent without the line";
      if agent[target].outside & (agent[a].cache = M | agent[a].cache = O)
         & OUTSIDE_RULE != 0 then
        SendData(target, agent[a].fresh, GRANT_S);
        if OUTSIDE_RULE = 2 then
          WriteBack(a);
          written := true;
        endif;
      elsif (agent[a].cache = M | agent[a].cache = O)
         & completion[a].kind = CMP_FWD_S & !FIX_MODIFIED_WHOLE then
        SendData(target, agent[a].fresh, GRANT_S);
        agent[a].cache := OWNER_KEEPS_SHARED ? O : S;
      elsif agent[a].cache = M | agent[a].cache = O then
        SendData(target, agent[a].fresh, GRANT_M);
        Invalidate(a);
      elsif completion[a].kind = CMP_FWD_S then
        SendData(target, agent[a].fresh, GRANT_S);
        agent[a].cache := S;
      else
        SendData(target, agent[a].fresh, GRANT_E);
        Invalidate(a);
      endif;
      endif;
    case CMP_MEM:
      error "CMP_MEM as an answer";
    endswitch;
    completion[a].valid := false;
    undefine completion[a].kind;
    undefine completion[a].ack;
    undefine completion[a].target;

    Finish(a);
    if written then
      Start(a, WB);
      agent[a].conflicted := true;
    endif;
    for r: Agent do
      if agent[a].held[r] then
        agent[a].held[r] := false;
        Snooped(a, r, agent[r].txn);
      endif;
    endfor;
  end;

  -- request reaches the home
  rule "home takes request"
    request[a]
  ==>
  begin
    request[a] := false;
    HomeRequest(a, agent[a].txn);
  end;

  -- head of the agent's response channel reaches the home
  rule "home takes response"
    rsp[a].count > 0
  ==>
  var message: Response;
  begin
    message := rsp[a].slot[0];
    PopResponse(a);
    HomeResponse(a, message.kind, message.entry);
  end;

  -- snoop from requester r reaches peer a
  ruleset r: Agent do
    rule "snoop"
      snoop[r][a].valid
    ==>
    var kind: ReqKind;
    begin
      kind := snoop[r][a].kind;
      snoop[r][a].valid := false;
      undefine snoop[r][a].kind;
      Snooped(a, r, kind);
    end;
  endruleset;

endruleset;

-- ---------------------------------------------------------------- home rules
rule "home serves head"
  chain_len > 0 & Ready(chain[0])
==>
begin
  HomeServe(chain[0]);
end;

-- Each agent issues at most BUDGET requests between two points at which the
-- whole system is quiet. A request that never completes then shows up as a
-- state without any enabled rule.
rule "quiet"
  (exists a: Agent do agent[a].budget < BUDGET endexists)
  & forall a: Agent do
    agent[a].phase = IDLE
    & !request[a] & !data[a].valid & !completion[a].valid
    & rsp[a].count = 0 & !home[a].live
    & forall p: Agent do !snoop[a][p].valid endforall
  endforall
==>
begin
  for a: Agent do
    agent[a].budget := BUDGET;
  endfor;
end;

-- ---------------------------------------------------------------- properties
invariant "single writer"
  forall a: Agent do
    (agent[a].cache = E | agent[a].cache = M)
    -> forall b: Agent do a = b | agent[b].cache = I endforall
  endforall;

invariant "one owner"
  forall a: Agent do
    agent[a].cache = O
    -> forall b: Agent do a = b | agent[b].cache = I | agent[b].cache = S endforall
  endforall;

invariant "every copy is current"
  forall a: Agent do agent[a].cache = I | agent[a].fresh endforall;

-- With an owner beside shared copies, memory may lag while the owner holds
-- the line, or while ownership or its writeback is on its way.
invariant "clean copies match memory"
  (exists a: Agent do agent[a].cache = S | agent[a].cache = E endexists)
  -> mem_fresh
     | (OWNER_KEEPS_SHARED
        & exists a: Agent do
            agent[a].cache = O
            | (data[a].valid & data[a].fresh & data[a].grant = GRANT_M)
            | (wb_buffer[a].valid & wb_buffer[a].fresh)
          endexists);

invariant "chain holds requests in order"
  forall p: Position do
    p >= chain_len
    | (home[chain[p]].live & home[chain[p]].request
       & (p = 0 | !home[chain[p]].served))
  endforall;

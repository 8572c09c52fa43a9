-- ============================================================================
-- ha_pipeline.m : slice intake, merge and entry control by cycle
-- ============================================================================

-- ---------------------------------------------------------------- settings
const
  ENTRIES : 3;
  LINES   : 1;
  BUDGET  : 2;

  -- Bypasses found by this model beyond the stated ones. Setting one to false
  -- removes it, and the checker then prints its counterexample.
  FIX_LEAVE_FIRST : true;
  FIX_WAIT_LINK   : true;

-- ---------------------------------------------------------------- types
type
  Entry   : scalarset(ENTRIES);
  Line    : scalarset(LINES);
  ReqKind : enum { RD, WB };
  RspKind : enum { RSP, RSP_CNFLT, ACK_CNFLT };
  Phase   : enum { IDLE, OPEN, OWED, ACKED };
  Pick    : enum { SERVE, ANSWER };
  Word    : array [Entry] of boolean;

  -- requester and peers of one entry
  Transaction : record
    phase      : Phase;
    kind       : ReqKind;
    line       : Line;
    request    : boolean;
    responses  : Word;
    conflicted : boolean;
    budget     : 0..BUDGET;
  end;

  RequestReg : record
    valid : boolean;
    entry : Entry;
    line  : Line;
    kind  : ReqKind;
  end;

  ResponseReg : record
    valid     : boolean;
    entry     : Entry;
    responder : Entry;
    kind      : RspKind;
    word      : Word;
    complete  : boolean;
  end;

  WrittenReg : record
    valid : boolean;
    entry : Entry;
    word  : Word;
  end;

  OutputReg : record
    valid : boolean;
    entry : Entry;
    pick  : Pick;
    ack   : boolean;
  end;

  -- entry control and intake flops
  Control : record
    live     : boolean;
    request  : boolean;
    kind     : ReqKind;
    complete : boolean;
    conflict : boolean;
    served   : boolean;
    acked    : boolean;
    stale    : boolean;
    waits    : Word;
    older    : Word;
    in_chain : boolean;
    line     : Line;
    head     : boolean;
    tail     : boolean;
    next     : Entry;
  end;

  -- reference state of the home, one event at a time
  Reference : record
    request  : boolean;
    wb       : boolean;
    received : Word;
    waits    : Word;
  end;

  ChainList : record
    length : 0..ENTRIES;
    member : array [0..ENTRIES-1] of Entry;
  end;

-- ---------------------------------------------------------------- state
var
  txn      : array [Entry] of Transaction;
  rq3      : RequestReg;
  s3       : ResponseReg;
  s4       : ResponseReg;
  s5       : ResponseReg;
  w6       : WrittenReg;
  o6       : OutputReg;
  o7       : OutputReg;
  sram     : array [Entry] of Word;
  ctl      : array [Entry] of Control;
  ref      : array [Entry] of Reference;
  chain    : array [Line] of ChainList;

-- ---------------------------------------------------------------- helpers
function Expected(e: Entry; word: Word): boolean;
begin
  return forall x: Entry do x = e | word[x] endforall;
end;

function RefComplete(e: Entry): boolean;
begin
  return ref[e].wb | Expected(e, ref[e].received);
end;

procedure ClearWord(var word: Word);
begin
  for x: Entry do word[x] := false; endfor;
end;

procedure ClearResponse(var reg: ResponseReg);
begin
  reg.valid := false;
  undefine reg.entry;
  undefine reg.responder;
  undefine reg.kind;
  undefine reg.word;
  undefine reg.complete;
end;

procedure ClearOutput(var reg: OutputReg);
begin
  reg.valid := false;
  undefine reg.entry;
  undefine reg.pick;
  undefine reg.ack;
end;

procedure ClearControl(e: Entry);
begin
  ctl[e].live := false;
  ctl[e].request := false;
  undefine ctl[e].kind;
  ctl[e].complete := false;
  ctl[e].conflict := false;
  ctl[e].served := false;
  ctl[e].acked := false;
  ClearWord(ctl[e].waits);
  ClearWord(ctl[e].older);
  ctl[e].in_chain := false;
  undefine ctl[e].line;
  ctl[e].head := false;
  ctl[e].tail := false;
  undefine ctl[e].next;
  for x: Entry do
    ctl[x].waits[e] := false;
    ctl[x].older[e] := false;
  endfor;
end;

procedure MakeLive(e: Entry);
begin
  if !ctl[e].live then
    ctl[e].live := true;
    for x: Entry do
      ctl[e].older[x] := x != e & ctl[x].live;
    endfor;
  endif;
end;

-- ---------------------------------------------------------------- reference chain
function RefPosition(l: Line; e: Entry): 0..ENTRIES;
var position: 0..ENTRIES;
begin
  position := ENTRIES;
  for p := 0 to ENTRIES-1 do
    if p < chain[l].length then
      if chain[l].member[p] = e then
        position := p;
      endif;
    endif;
  endfor;
  return position;
end;

procedure RefRemove(e: Entry);
var found: boolean;
begin
  for l: Line do
    found := false;
    for p := 0 to ENTRIES-1 do
      if p < chain[l].length then
        if found then
          chain[l].member[p-1] := chain[l].member[p];
        elsif chain[l].member[p] = e then
          found := true;
        endif;
      endif;
    endfor;
    if found then
      chain[l].length := chain[l].length - 1;
      undefine chain[l].member[chain[l].length];
    endif;
  endfor;
end;

procedure RefInsert(l: Line; e: Entry; at: 0..ENTRIES-1);
begin
  for p := ENTRIES-1 to 1 by -1 do
    if p <= chain[l].length & p > at then
      chain[l].member[p] := chain[l].member[p-1];
    endif;
  endfor;
  chain[l].member[at] := e;
  chain[l].length := chain[l].length + 1;
end;

procedure RefClearColumn(e: Entry);
begin
  for x: Entry do ref[x].waits[e] := false; endfor;
end;

procedure RefResolve();
begin
  for x: Entry do
    for y: Entry do
      if ref[x].request & ref[y].request & ctl[y].live & RefComplete(y) then
        ref[x].waits[y] := false;
      endif;
    endfor;
  endfor;
end;

procedure RefRequest(n: Entry; kind: ReqKind);
begin
  ref[n].request := true;
  ref[n].wb := kind = WB;
  RefResolve();
end;

procedure RefLink(n: Entry; l: Line; kind: ReqKind);
begin
  if kind = WB & chain[l].length > 0 then
    if ctl[chain[l].member[0]].served then
      RefInsert(l, n, 1);
    else
      RefInsert(l, n, 0);
    endif;
  else
    RefInsert(l, n, chain[l].length);
  endif;
  RefResolve();
end;

-- ---------------------------------------------------------------- environment
procedure Finish(e: Entry);
begin
  txn[e].phase := IDLE;
  undefine txn[e].kind;
  undefine txn[e].line;
  txn[e].request := false;
  ClearWord(txn[e].responses);
  txn[e].conflicted := false;
end;

-- The requester sees the output register.
procedure Observe();
var e: Entry;
begin
  if o7.valid then
    e := o7.entry;
    if o7.pick = SERVE then
      assert txn[e].phase = OPEN & txn[e].request "completion without a request";
      assert txn[e].kind = WB | Expected(e, txn[e].responses) "completion before every response";
      if o7.ack | txn[e].conflicted then
        txn[e].phase := OWED;
      else
        Finish(e);
      endif;
    else
      assert txn[e].phase = ACKED "answer without ACK_CNFLT";
      Finish(e);
    endif;
  endif;
end;

function CanRequest(e: Entry): boolean;
begin
  return (txn[e].phase = IDLE & txn[e].budget > 0)
       | (txn[e].phase = OPEN & !txn[e].request);
end;

function CanRespond(b: Entry; p: Entry; kind: RspKind; l: Line): boolean;
var line: Line;
begin
  if kind = ACK_CNFLT then
    return b = p & txn[b].phase = OWED;
  endif;
  if b = p then return false; endif;
  if !((txn[b].phase = IDLE & txn[b].budget > 0)
       | (txn[b].phase = OPEN & txn[b].kind = RD & !txn[b].responses[p])) then
    return false;
  endif;
  -- an agent holds snoops while it owes or awaits an acknowledgement
  if txn[p].phase = OWED | txn[p].phase = ACKED then
    return false;
  endif;
  if txn[b].phase = IDLE then
    line := l;
  else
    line := txn[b].line;
  endif;
  if txn[p].phase = OPEN & txn[p].line = line then
    return kind = RSP_CNFLT;
  endif;
  return kind = RSP;
end;

procedure Start(e: Entry; kind: ReqKind; l: Line);
begin
  if txn[e].phase = IDLE then
    txn[e].phase := OPEN;
    txn[e].kind := kind;
    txn[e].line := l;
    txn[e].budget := txn[e].budget - 1;
  endif;
end;

-- ---------------------------------------------------------------- one clock
procedure Clock(has_request: boolean; request: RequestReg;
                has_response: boolean; response: ResponseReg);
var
  next_rdata : Word;
  rdata_bad  : boolean;
  base       : Word;
  merged     : Word;
  picked     : boolean;
  pick_entry : Entry;
  pick_kind  : Pick;
  ack        : boolean;
  leave      : boolean;
  best       : boolean;
  link       : boolean;
  n          : Entry;
  l          : Line;
  matched    : boolean;
  tail_entry : Entry;
  head_entry : Entry;
  ready      : array [Entry] of boolean;
  answer     : array [Entry] of boolean;
  b          : Entry;
  p          : Entry;
  successor  : Entry;
  old        : array [Entry] of Control;
  link_first : boolean;
begin
  old := ctl;
  link := rq3.valid;
  if link then
    n := rq3.entry;
    l := rq3.line;
  endif;

  -- The reference marks a request in before the wait write that names it,
  -- and otherwise after the pick. It links the request after the pick. This
  -- is the order that the stated bypasses give.
  link_first := link & s5.valid & s5.kind = RSP_CNFLT & s5.responder = n;
  if link_first then
    RefRequest(n, rq3.kind);
  endif;

  -- S5: SRAM write, entry-control update
  if s5.valid then
    b := s5.entry;
    p := s5.responder;
    if s5.kind = ACK_CNFLT then
      MakeLive(b);
      ctl[b].acked := true;
    else
      sram[b] := s5.word;
      MakeLive(b);
      ctl[b].complete := s5.complete;
      if s5.kind = RSP_CNFLT then
        ctl[b].conflict := true;
        -- named entry already in and complete, or linking this cycle
        if !(old[b].request & old[p].live & old[p].request & old[p].complete)
           & !(link & n = p & old[b].request & old[p].complete) then
          ctl[b].waits[p] := true;
        endif;
        if !(ref[b].request & ref[p].request & ctl[p].live & RefComplete(p)) then
          ref[b].waits[p] := true;
        endif;
      endif;
      if s5.complete & old[b].request then
        for x: Entry do
          if old[x].request then
            ctl[x].waits[b] := false;
          endif;
        endfor;
      endif;
      RefResolve();
    endif;
  endif;

  -- ready and age-ordered pick, writebacks first
  for e: Entry do
    ready[e] := ctl[e].live & ctl[e].request & ctl[e].head & !ctl[e].served
              & ctl[e].complete & forall x: Entry do !ctl[e].waits[x] endforall;
    answer[e] := ctl[e].acked;
  endfor;
  picked := false;
  for e: Entry do
    if ready[e] | answer[e] then
      best := forall x: Entry do
                x = e | !(ready[x] | answer[x])
                | (ready[e] & ctl[e].kind = WB & !(ready[x] & ctl[x].kind = WB))
                | (!(ready[x] & ctl[x].kind = WB & !(ready[e] & ctl[e].kind = WB))
                   & ctl[x].older[e])
              endforall;
      if best then
        assert !picked "two entries picked";
        picked := true;
        pick_entry := e;
        pick_kind := ready[e] ? SERVE : ANSWER;
      endif;
    endif;
  endfor;
  assert picked | forall e: Entry do !(ready[e] | answer[e]) endforall "ready entry not picked";

  -- the pick against the reference chain
  for e: Entry do
    if ready[e] then
      assert RefPosition(ctl[e].line, e) = 0 "served entry is not the head";
      assert RefComplete(e) & forall x: Entry do !ref[e].waits[x] endforall "served entry not ready";
    endif;
  endfor;

  leave := false;
  if picked then
    if pick_kind = SERVE then
      ack := !old[pick_entry].tail | ctl[pick_entry].conflict
           | exists x: Entry do ctl[x].live & ctl[x].waits[pick_entry] endexists;
      leave := !ack;
      if ack then
        ctl[pick_entry].served := true;
      endif;
    else
      ack := false;
      leave := true;
    endif;
  endif;

  -- intake: CAM match against the registered chains
  matched := false;
  if link then
    for e: Entry do
      if old[e].in_chain & old[e].line = l & old[e].tail
         & !(FIX_LEAVE_FIRST & leave & e = pick_entry) then
        matched := true;
        tail_entry := e;
      endif;
      if old[e].in_chain & old[e].line = l & old[e].head then
        head_entry := e;
      endif;
    endfor;
    if FIX_LEAVE_FIRST & leave & !isundefined(head_entry) then
      if head_entry = pick_entry then
        if old[pick_entry].tail then
          undefine head_entry;
        else
          head_entry := old[pick_entry].next;
        endif;
      endif;
    endif;
  endif;

  -- intake: leave of the picked entry
  if leave then
    if old[pick_entry].in_chain & !old[pick_entry].tail then
      successor := old[pick_entry].next;
      ctl[successor].head := true;
    endif;
  endif;

  -- intake: link of the new request
  if link then
    MakeLive(n);
    ctl[n].request := true;
    ctl[n].kind := rq3.kind;
    if rq3.kind = WB then
      ctl[n].complete := true;
    endif;
    ctl[n].in_chain := true;
    ctl[n].line := l;
    if !matched then
      ctl[n].head := true;
      ctl[n].tail := true;
    elsif leave & tail_entry = pick_entry then
      -- a leave of the tail and a link behind it make the new entry head
      ctl[n].head := true;
      ctl[n].tail := true;
    elsif rq3.kind = RD then
      ctl[tail_entry].next := n;
      ctl[tail_entry].tail := false;
      ctl[n].tail := true;
    elsif (old[head_entry].served
           | (FIX_LEAVE_FIRST & picked & head_entry = pick_entry & !leave))
          & !(FIX_LEAVE_FIRST & leave & head_entry = pick_entry) then
      if old[head_entry].tail then
        ctl[n].tail := true;
      else
        ctl[n].next := old[head_entry].next;
      endif;
      ctl[head_entry].next := n;
      ctl[head_entry].tail := false;
    else
      ctl[n].head := true;
      ctl[n].next := head_entry;
      ctl[head_entry].head := false;
    endif;

    -- waits that the new request resolves
    for x: Entry do
      if old[x].request & old[x].live & old[x].complete
         & !(FIX_LEAVE_FIRST & leave & x = pick_entry) then
        ctl[n].waits[x] := false;
      endif;
      if old[x].request & old[n].complete then
        ctl[x].waits[n] := false;
      endif;
    endfor;
  endif;

  if leave then
    ClearControl(pick_entry);
    ctl[pick_entry].stale := true;
  endif;

  -- Resolve every wait bit against this cycle's requests and completions,
  -- so that a link, a completion and a wait write in one cycle never leave a
  -- bit set that the rule clears.
  if FIX_WAIT_LINK then
    for x: Entry do
      for y: Entry do
        if ctl[x].request & ctl[y].live & ctl[y].request & ctl[y].complete then
          ctl[x].waits[y] := false;
        endif;
      endfor;
    endfor;
  endif;

  -- reference: pick, then link
  if picked & leave then
    RefRemove(pick_entry);
    RefClearColumn(pick_entry);
    ClearWord(ref[pick_entry].waits);
    ref[pick_entry].request := false;
    ref[pick_entry].wb := false;
    ClearWord(ref[pick_entry].received);
  endif;
  if link then
    if !link_first then
      RefRequest(n, rq3.kind);
    endif;
    RefLink(n, l, rq3.kind);
  endif;

  -- S4: merge with forwarding from every word not yet written
  if s4.valid & s4.kind != ACK_CNFLT then
    b := s4.entry;
    if s5.valid & s5.entry = b & s5.kind != ACK_CNFLT then
      base := s5.word;
    elsif w6.valid & w6.entry = b then
      base := w6.word;
    elsif old[b].stale then
      ClearWord(base);
    else
      base := s4.word;
    endif;
    merged := base;
    merged[s4.responder] := true;
    ctl[b].stale := false;
    ref[b].received[s4.responder] := true;
    assert merged = ref[b].received "merged word differs from the responses taken";
  endif;

  -- S3: SRAM read, undefined when the same entry is written on this edge
  rdata_bad := false;
  if s3.valid & s3.kind != ACK_CNFLT then
    if s5.valid & s5.kind != ACK_CNFLT & s5.entry = s3.entry then
      rdata_bad := true;
    else
      next_rdata := sram[s3.entry];
    endif;
  endif;

  -- outputs
  o7 := o6;
  if picked then
    o6.valid := true;
    o6.entry := pick_entry;
    o6.pick := pick_kind;
    o6.ack := ack;
  else
    ClearOutput(o6);
  endif;

  -- pipeline registers
  if s5.valid & s5.kind != ACK_CNFLT then
    w6.valid := true;
    w6.entry := s5.entry;
    w6.word := s5.word;
  else
    w6.valid := false;
    undefine w6.entry;
    undefine w6.word;
  endif;

  if s4.valid & s4.kind != ACK_CNFLT then
    s5 := s4;
    s5.word := merged;
    s5.complete := Expected(s4.entry, merged);
  else
    s5 := s4;
  endif;

  s4 := s3;
  if s3.valid & s3.kind != ACK_CNFLT then
    if rdata_bad then
      undefine s4.word;
    else
      s4.word := next_rdata;
    endif;
  endif;

  if has_response then
    s3 := response;
  else
    ClearResponse(s3);
  endif;

  if has_request then
    rq3 := request;
  else
    rq3.valid := false;
    undefine rq3.entry;
    undefine rq3.line;
    undefine rq3.kind;
  endif;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  for e: Entry do
    txn[e].phase := IDLE;
    undefine txn[e].kind;
    undefine txn[e].line;
    txn[e].request := false;
    ClearWord(txn[e].responses);
    txn[e].conflicted := false;
    txn[e].budget := BUDGET;
    undefine sram[e];
    ClearControl(e);
    ctl[e].stale := true;
    ref[e].request := false;
    ref[e].wb := false;
    ClearWord(ref[e].received);
    ClearWord(ref[e].waits);
  endfor;
  for l: Line do
    chain[l].length := 0;
    undefine chain[l].member;
  endfor;
  rq3.valid := false;
  undefine rq3.entry;
  undefine rq3.line;
  undefine rq3.kind;
  ClearResponse(s3);
  ClearResponse(s4);
  ClearResponse(s5);
  w6.valid := false;
  undefine w6.entry;
  undefine w6.word;
  ClearOutput(o6);
  ClearOutput(o7);
end;

-- ---------------------------------------------------------------- clock rules
-- An idle cycle is taken only while the slice has work, so a transaction
-- that never completes leaves a state without any enabled rule.
rule "cycle"
  rq3.valid | s3.valid | s4.valid | s5.valid | o6.valid | o7.valid
  | exists e: Entry do
      ctl[e].acked
      | (ctl[e].live & ctl[e].request & ctl[e].head & !ctl[e].served & ctl[e].complete
         & forall x: Entry do !ctl[e].waits[x] endforall)
    endexists
==>
var none_request: RequestReg; none_response: ResponseReg;
begin
  Observe();
  undefine none_request;
  undefine none_response;
  Clock(false, none_request, false, none_response);
end;

ruleset e: Entry; kind: ReqKind; l: Line do
  rule "cycle with request"
    CanRequest(e) & (txn[e].phase = IDLE | (txn[e].kind = kind & txn[e].line = l))
  ==>
  var message: RequestReg; none_response: ResponseReg;
  begin
    Start(e, kind, l);
    txn[e].request := true;
    Observe();
    message.valid := true;
    message.entry := e;
    message.line := l;
    message.kind := kind;
    undefine none_response;
    Clock(true, message, false, none_response);
  end;
endruleset;

ruleset b: Entry; p: Entry; kind: RspKind; l: Line do
  rule "cycle with response"
    CanRespond(b, p, kind, l)
  ==>
  var message: ResponseReg; none_request: RequestReg;
  begin
    if kind = ACK_CNFLT then
      txn[b].phase := ACKED;
    else
      Start(b, RD, l);
      txn[b].responses[p] := true;
      if kind = RSP_CNFLT then
        txn[p].conflicted := true;
      endif;
    endif;
    Observe();
    ClearResponse(message);
    message.valid := true;
    message.entry := b;
    message.responder := p;
    message.kind := kind;
    undefine none_request;
    Clock(false, none_request, true, message);
  end;
endruleset;

rule "quiet"
  (exists e: Entry do txn[e].budget < BUDGET endexists)
  & forall e: Entry do txn[e].phase = IDLE & !ctl[e].live endforall
  & !rq3.valid & !s3.valid & !s4.valid & !s5.valid & !o6.valid & !o7.valid
==>
begin
  for e: Entry do txn[e].budget := BUDGET; endfor;
end;

-- ---------------------------------------------------------------- properties
invariant "pointer chains match the reference"
  forall l: Line do
    forall q := 0 to ENTRIES-1 do
      q >= chain[l].length
      | (ctl[chain[l].member[q]].in_chain
         & ctl[chain[l].member[q]].line = l
         & ctl[chain[l].member[q]].head = (q = 0)
         & ctl[chain[l].member[q]].tail = (q + 1 = chain[l].length)
         & (q + 1 = chain[l].length | ctl[chain[l].member[q]].next = chain[l].member[q+1]))
    endforall
  endforall
  & forall e: Entry do
      !ctl[e].in_chain | RefPosition(ctl[e].line, e) < ENTRIES
    endforall;

invariant "wait matrix matches the reference"
  forall e: Entry do
    forall x: Entry do
      !ctl[e].live | ctl[e].waits[x] = ref[e].waits[x]
    endforall
  endforall;

invariant "served entry stays head"
  forall e: Entry do !ctl[e].served | ctl[e].head endforall;

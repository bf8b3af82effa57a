-- ----------------------------------------------------------------------
-- messages.m  Directory message protocol, two requesters, one set
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and switches
-- ======================================================================

const
  WAYS            : 2;
  VICTIM_SLOTS    : 4;
  -- open requests and evictions, for each requester and in all
  REQUEST_LIMIT   : 1;
  EVICTION_LIMIT  : 1;
  OPEN_LIMIT      : 2;

  -- Each switch drops one safeguard, and each must then fail a check.
  EVICTION_RULE   : true;
  SNOOP_RULE      : true;
  HOME_SNOOP_RULE : true;
  VICTIM_TABLE    : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Requester    : scalarset(2);
  Line         : scalarset(3);
  Way          : 0..WAYS-1;
  Slot         : 0..VICTIM_SLOTS-1;
  Pointer      : 0..1;

  EntryState   : enum { INVALID, SHARED1, SHARED2, OWNED };
  RequestKind  : enum { NO_REQUEST, READ, READ_OWN };
  Outcome      : enum { GRANT_NEW, GRANT_HIT, RETRY };
  Version      : enum { STALE, CURRENT };
  -- In a WAIT state the home agent holds a grant and waits for the other
  -- requester to answer its own snoop. WAIT_I has given the grant up.
  CopyState    : enum { I, S, M, WAIT_S, WAIT_M, WAIT_I };
  SnoopState   : enum { NO_SNOOP, SENT, HELD };
  HomeKind     : enum { NO_HOME, HOME_INV, HOME_DOWN };

  Entry : record
    state : EntryState;
    tag   : Line;
    ptr   : array [Pointer] of Requester;
  end;

  PendingVictim : record
    valid   : boolean;
    line    : Line;
    waiting : array [Requester] of boolean;
  end;

  Response : record
    valid   : boolean;
    kind    : RequestKind;
    outcome : Outcome;
    version : Version;
    follow  : HomeKind;
  end;

  HomeSnoop : record
    kind : HomeKind;
    held : boolean;
  end;

  Copy : record
    state   : CopyState;
    version : Version;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- directory set
  way          : array [Way] of Entry;
  recent       : array [Way] of boolean;
  victims      : array [Slot] of PendingVictim;

  -- requesters
  copy         : array [Requester] of array [Line] of Copy;

  -- channels
  request      : array [Requester] of array [Line] of RequestKind;
  eviction     : array [Requester] of array [Line] of boolean;
  response     : array [Requester] of array [Line] of Response;
  evict_rsp    : array [Requester] of array [Line] of boolean;
  victim_snoop : array [Requester] of array [Line] of array [Slot] of SnoopState;
  victim_ack   : array [Requester] of array [Slot] of boolean;
  home_snoop   : array [Requester] of array [Line] of HomeSnoop;
  home_ack     : array [Requester] of array [Line] of boolean;

  -- data
  memory       : array [Line] of Version;

-- ======================================================================
-- Helpers
-- ======================================================================

function other(r : Requester) : Requester;
begin
  for p : Requester do
    if p != r then
      return p;
    endif;
  endfor;
  error "one requester only";
end;

function pending(r : Requester; a : Line) : boolean;
begin
  return request[r][a] != NO_REQUEST | response[r][a].valid;
end;

function evicting(r : Requester; a : Line) : boolean;
begin
  return eviction[r][a] | evict_rsp[r][a];
end;

function requests_open(r : Requester) : 0..3;
var count : 0..3;
begin
  count := 0;
  for a : Line do
    if pending(r, a) | copy[r][a].state = WAIT_S | copy[r][a].state = WAIT_M
       | copy[r][a].state = WAIT_I then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function evictions_open(r : Requester) : 0..3;
var count : 0..3;
begin
  count := 0;
  for a : Line do
    if evicting(r, a) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function open_total() : 0..12;
var count : 0..12;
begin
  count := 0;
  for r : Requester do
    count := count + requests_open(r) + evictions_open(r);
  endfor;
  return count;
end;

function listed(e : Entry; r : Requester) : boolean;
begin
  switch e.state
  case SHARED1, OWNED:
    return e.ptr[0] = r;
  case SHARED2:
    return e.ptr[0] = r | e.ptr[1] = r;
  else
    return false;
  endswitch;
end;

function hit_way(a : Line) : 0..WAYS;
begin
  for w : Way do
    if way[w].state != INVALID & way[w].tag = a then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function in_victims(a : Line) : boolean;
begin
  return exists s : Slot do victims[s].valid & victims[s].line = a endexists;
end;

function tracked(r : Requester; a : Line) : boolean;
begin
  return exists w : Way do
    way[w].state != INVALID & way[w].tag = a & listed(way[w], r)
  endexists;
end;

-- A copy may be missing from the directory only while an invalidation
-- for it is on its way, including one that the other requester's
-- home agent will send once its read-for-ownership grant arrives.
function invalidation_due(r : Requester; a : Line) : boolean;
var p : Requester;
begin
  p := other(r);
  return (exists s : Slot do victim_snoop[r][a][s] != NO_SNOOP endexists)
       | home_snoop[r][a].kind = HOME_INV
       | (response[p][a].valid & response[p][a].kind = READ_OWN
          & response[p][a].outcome = GRANT_HIT
          & response[p][a].follow = HOME_INV);
end;

-- ======================================================================
-- Directory
-- ======================================================================

procedure touch(w : Way);
begin
  recent[w] := true;
  if forall v : Way do recent[v] endforall then
    for v : Way do
      recent[v] := v = w;
    endfor;
  endif;
end;

function victim_way() : Way;
begin
  for w : Way do
    if !recent[w] then
      return w;
    endif;
  endfor;
  return 0;
end;

function free_slot() : 0..VICTIM_SLOTS;
begin
  for s : Slot do
    if !victims[s].valid then
      return s;
    endif;
  endfor;
  return VICTIM_SLOTS;
end;

procedure clear_entry(w : Way);
begin
  way[w].state := INVALID;
  undefine way[w].tag;
  undefine way[w].ptr;
end;

-- The data of a grant is read from memory as the decision is made.
procedure respond(r : Requester; a : Line; kind : RequestKind;
                  outcome : Outcome);
begin
  assert !response[r][a].valid "response channel slot busy";
  undefine response[r][a];
  response[r][a].valid := true;
  response[r][a].kind := kind;
  response[r][a].outcome := outcome;
  if outcome != RETRY then
    response[r][a].version := memory[a];
  endif;
end;

procedure start_victim(w : Way; s : Slot);
var target : Requester;
begin
  victims[s].valid := true;
  victims[s].line := way[w].tag;
  for r : Requester do
    victims[s].waiting[r] := false;
  endfor;
  for p : Pointer do
    if p = 0 | way[w].state = SHARED2 then
      target := way[w].ptr[p];
      assert victim_snoop[target][way[w].tag][s] = NO_SNOOP "snoop slot busy";
      victim_snoop[target][way[w].tag][s] := SENT;
      victims[s].waiting[target] := true;
    endif;
  endfor;
end;

procedure decide_request(r : Requester; a : Line);
var kind   : RequestKind;
    w      : 0..WAYS;
    s      : 0..VICTIM_SLOTS;
    owned  : boolean;
    others : boolean;
begin
  kind := request[r][a];
  request[r][a] := NO_REQUEST;

  -- pending victim
  if VICTIM_TABLE & in_victims(a) then
    respond(r, a, kind, RETRY);
    return;
  endif;

  -- hit
  w := hit_way(a);
  if w != WAYS then
    owned := way[w].state = OWNED;
    others := listed(way[w], other(r));
    if kind = READ then
      switch way[w].state
      case SHARED1:
        if way[w].ptr[0] != r then
          way[w].state := SHARED2;
          way[w].ptr[1] := r;
        endif;
      case SHARED2:
        if !listed(way[w], r) then
          error "SHARED2 without the requester needs a third requester";
        endif;
      case OWNED:
        if way[w].ptr[0] != r then
          way[w].state := SHARED2;
          way[w].ptr[1] := r;
        endif;
      endswitch;
    else
      way[w].state := OWNED;
      way[w].ptr[0] := r;
      undefine way[w].ptr[1];
    endif;
    touch(w);
    respond(r, a, kind, GRANT_HIT);

    -- home agent follow-up named by the previous entry
    response[r][a].follow := NO_HOME;
    if kind = READ & owned & others then
      response[r][a].follow := HOME_DOWN;
      undefine response[r][a].version;
    elsif kind = READ_OWN & others then
      response[r][a].follow := HOME_INV;
      undefine response[r][a].version;
    endif;
    return;
  endif;

  -- miss, free way or victim
  w := WAYS;
  for v : Way do
    if w = WAYS & way[v].state = INVALID then
      w := v;
    endif;
  endfor;
  if w = WAYS then
    s := free_slot();
    if s = VICTIM_SLOTS then
      respond(r, a, kind, RETRY);
      return;
    endif;
    w := victim_way();
    start_victim(w, s);
  endif;

  -- allocate
  undefine way[w].ptr;
  way[w].tag := a;
  way[w].ptr[0] := r;
  if kind = READ then
    way[w].state := SHARED1;
  else
    way[w].state := OWNED;
  endif;
  touch(w);
  respond(r, a, kind, GRANT_NEW);
end;

procedure decide_eviction(r : Requester; a : Line);
var w : 0..WAYS;
begin
  eviction[r][a] := false;
  w := hit_way(a);
  if w = WAYS then
    evict_rsp[r][a] := true;
    return;
  endif;

  switch way[w].state
  case SHARED1, OWNED:
    if way[w].ptr[0] = r then
      clear_entry(w);
    endif;
  case SHARED2:
    if way[w].ptr[0] = r then
      way[w].ptr[0] := way[w].ptr[1];
      undefine way[w].ptr[1];
      way[w].state := SHARED1;
    elsif way[w].ptr[1] = r then
      undefine way[w].ptr[1];
      way[w].state := SHARED1;
    endif;
  endswitch;
  evict_rsp[r][a] := true;
end;

procedure take_victim_ack(r : Requester; s : Slot);
begin
  victim_ack[r][s] := false;
  if !victims[s].valid then
    error "acknowledge for a free pending-victim slot";
  endif;
  if !victims[s].waiting[r] then
    error "acknowledge from a requester that was not snooped";
  endif;
  victims[s].waiting[r] := false;
  if forall p : Requester do !victims[s].waiting[p] endforall then
    undefine victims[s];
    victims[s].valid := false;
  endif;
end;

-- ======================================================================
-- Requester
-- ======================================================================

-- The new owner writes once as it takes the line. Versions are kept
-- relative to the newest write, so the write makes every other copy of
-- the line stale, in caches, in memory and in responses on their way.
procedure take_line(r : Requester; a : Line; state : CopyState;
                    version : Version);
begin
  if version != CURRENT then
    error "grant carries stale data";
  endif;
  copy[r][a].state := state;
  copy[r][a].version := CURRENT;
  if state = M then
    memory[a] := STALE;
    for p : Requester do
      if p != r & (copy[p][a].state = S | copy[p][a].state = M) then
        copy[p][a].version := STALE;
      endif;
      if response[p][a].valid & !isundefined(response[p][a].version) then
        response[p][a].version := STALE;
      endif;
    endfor;
  endif;
end;

procedure drop_copy(r : Requester; a : Line);
begin
  switch copy[r][a].state
  case M:
    memory[a] := copy[r][a].version;
    copy[r][a].state := I;
  case S:
    copy[r][a].state := I;
  case WAIT_S, WAIT_M:
    copy[r][a].state := WAIT_I;
  endswitch;
  undefine copy[r][a].version;
end;

procedure downgrade_copy(r : Requester; a : Line);
begin
  switch copy[r][a].state
  case M:
    memory[a] := copy[r][a].version;
    copy[r][a].state := S;
  case WAIT_S, WAIT_M:
    copy[r][a].state := WAIT_I;
  endswitch;
end;

procedure apply_victim_snoop(r : Requester; a : Line; s : Slot);
begin
  drop_copy(r, a);
  victim_snoop[r][a][s] := NO_SNOOP;
  assert !victim_ack[r][s] "acknowledge channel slot busy";
  victim_ack[r][s] := true;
end;

procedure apply_home_snoop(r : Requester; a : Line);
var p : Requester;
begin
  p := other(r);
  if home_snoop[r][a].kind = HOME_INV then
    drop_copy(r, a);
  else
    downgrade_copy(r, a);
  endif;
  undefine home_snoop[r][a];
  home_snoop[r][a].kind := NO_HOME;
  assert !home_ack[p][a] "home acknowledge slot busy";
  home_ack[p][a] := true;
end;

procedure send_home_snoop(r : Requester; a : Line; kind : HomeKind);
var p : Requester;
begin
  p := other(r);
  assert home_snoop[p][a].kind = NO_HOME "home snoop slot busy";
  home_snoop[p][a].kind := kind;
  home_snoop[p][a].held := false;
end;

procedure take_response(r : Requester; a : Line);
var rsp : Response;
begin
  rsp := response[r][a];
  undefine response[r][a];
  response[r][a].valid := false;

  -- install
  switch rsp.outcome
  case GRANT_NEW:
    if !(copy[r][a].state = I | (copy[r][a].state = S & rsp.kind = READ_OWN)) then
      error "grant for a line already held";
    endif;
    if rsp.kind = READ then
      take_line(r, a, S, rsp.version);
    else
      take_line(r, a, M, rsp.version);
    endif;
  case GRANT_HIT:
    if !(copy[r][a].state = I | (copy[r][a].state = S & rsp.kind = READ_OWN)) then
      error "grant for a line already held";
    endif;
    if rsp.kind = READ then
      if rsp.follow = HOME_DOWN then
        copy[r][a].state := WAIT_S;
        undefine copy[r][a].version;
        send_home_snoop(r, a, HOME_DOWN);
      else
        take_line(r, a, S, rsp.version);
      endif;
    else
      if rsp.follow = HOME_INV then
        copy[r][a].state := WAIT_M;
        undefine copy[r][a].version;
        send_home_snoop(r, a, HOME_INV);
      else
        take_line(r, a, M, rsp.version);
      endif;
    endif;
  case RETRY:
    if !(copy[r][a].state = I | (copy[r][a].state = S & rsp.kind = READ_OWN)) then
      error "retry for a line already held";
    endif;
  endswitch;

  -- held invalidations now take effect
  for s : Slot do
    if victim_snoop[r][a][s] = HELD then
      apply_victim_snoop(r, a, s);
    endif;
  endfor;
  if home_snoop[r][a].kind != NO_HOME & home_snoop[r][a].held then
    apply_home_snoop(r, a);
  endif;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  undefine way;
  undefine victims;
  undefine copy;
  undefine response;
  undefine home_snoop;
  for w : Way do
    way[w].state := INVALID;
    recent[w] := false;
  endfor;
  for s : Slot do
    victims[s].valid := false;
  endfor;
  for a : Line do
    memory[a] := CURRENT;
  endfor;
  for r : Requester do
    for a : Line do
      copy[r][a].state := I;
      request[r][a] := NO_REQUEST;
      eviction[r][a] := false;
      response[r][a].valid := false;
      evict_rsp[r][a] := false;
      home_snoop[r][a].kind := NO_HOME;
      home_ack[r][a] := false;
      for s : Slot do
        victim_snoop[r][a][s] := NO_SNOOP;
      endfor;
    endfor;
    for s : Slot do
      victim_ack[r][s] := false;
    endfor;
  endfor;
end;

-- ======================================================================
-- Requester rules
-- ======================================================================

ruleset r : Requester; a : Line do

  rule "read"
    copy[r][a].state = I
    & !pending(r, a)
    & (!EVICTION_RULE | !evicting(r, a))
    & requests_open(r) < REQUEST_LIMIT
    & open_total() < OPEN_LIMIT
  ==>
  begin
    request[r][a] := READ;
  end;

  rule "read for ownership"
    (copy[r][a].state = I | copy[r][a].state = S)
    & !pending(r, a)
    & (!EVICTION_RULE | !evicting(r, a))
    & requests_open(r) < REQUEST_LIMIT
    & open_total() < OPEN_LIMIT
  ==>
  begin
    request[r][a] := READ_OWN;
  end;

  rule "evict"
    (copy[r][a].state = S | copy[r][a].state = M)
    & !pending(r, a)
    & !evicting(r, a)
    & evictions_open(r) < EVICTION_LIMIT
    & open_total() < OPEN_LIMIT
  ==>
  begin
    if copy[r][a].state = M then
      memory[a] := copy[r][a].version;
    endif;
    copy[r][a].state := I;
    undefine copy[r][a].version;
    eviction[r][a] := true;
  end;

  rule "take response"
    response[r][a].valid
  ==>
  begin
    take_response(r, a);
  end;

  rule "take eviction response"
    evict_rsp[r][a]
  ==>
  begin
    evict_rsp[r][a] := false;
  end;

  ruleset s : Slot do
    rule "take victim snoop"
      victim_snoop[r][a][s] = SENT
    ==>
    begin
      if SNOOP_RULE & pending(r, a) then
        victim_snoop[r][a][s] := HELD;
      else
        apply_victim_snoop(r, a, s);
      endif;
    end;
  endruleset;

  rule "take home snoop"
    home_snoop[r][a].kind != NO_HOME & !home_snoop[r][a].held
  ==>
  begin
    if HOME_SNOOP_RULE & pending(r, a) then
      home_snoop[r][a].held := true;
    else
      apply_home_snoop(r, a);
    endif;
  end;

  rule "take home acknowledge"
    home_ack[r][a]
  ==>
  begin
    home_ack[r][a] := false;
    switch copy[r][a].state
    case WAIT_S:
      take_line(r, a, S, memory[a]);
    case WAIT_M:
      take_line(r, a, M, memory[a]);
    case WAIT_I:
      copy[r][a].state := I;
    else
      error "home acknowledge without a home snoop";
    endswitch;
  end;

endruleset;

-- ======================================================================
-- Directory rules
-- ======================================================================

ruleset r : Requester; a : Line do

  rule "decide request"
    request[r][a] != NO_REQUEST
  ==>
  begin
    decide_request(r, a);
  end;

  rule "decide eviction"
    eviction[r][a]
  ==>
  begin
    decide_eviction(r, a);
  end;

endruleset;

ruleset r : Requester; s : Slot do

  rule "take victim acknowledge"
    victim_ack[r][s]
  ==>
  begin
    take_victim_ack(r, s);
  end;

endruleset;

-- ======================================================================
-- Checks
-- ======================================================================

invariant "one writer"
  forall a : Line do
    forall r : Requester do
      copy[r][a].state = M ->
        forall p : Requester do
          p != r -> (copy[p][a].state != M & copy[p][a].state != S)
        endforall
    endforall
  endforall;

invariant "fresh data"
  forall a : Line do
    forall r : Requester do
      (copy[r][a].state = S | copy[r][a].state = M) ->
        copy[r][a].version = CURRENT
    endforall
  endforall;

invariant "sharers tracked"
  forall a : Line do
    forall r : Requester do
      (copy[r][a].state = S | copy[r][a].state = M) ->
        (tracked(r, a) | invalidation_due(r, a))
    endforall
  endforall;

invariant "victim line not granted before its acknowledge"
  VICTIM_TABLE ->
    forall s : Slot do
      victims[s].valid -> hit_way(victims[s].line) = WAYS
    endforall;

invariant "pointers distinct"
  forall w : Way do
    way[w].state = SHARED2 -> way[w].ptr[0] != way[w].ptr[1]
  endforall;

invariant "held snoop has a request open"
  forall r : Requester do
    forall a : Line do
      ((exists s : Slot do victim_snoop[r][a][s] = HELD endexists)
       | (home_snoop[r][a].kind != NO_HOME & home_snoop[r][a].held))
        -> pending(r, a)
    endforall
  endforall;

invariant "home agent wait has a message in flight"
  forall r : Requester do
    forall a : Line do
      (copy[r][a].state = WAIT_S | copy[r][a].state = WAIT_M
       | copy[r][a].state = WAIT_I)
        -> (home_snoop[other(r)][a].kind != NO_HOME | home_ack[r][a])
    endforall
  endforall;

invariant "pending victim has a message in flight"
  forall s : Slot do
    victims[s].valid ->
      forall r : Requester do
        victims[s].waiting[r] ->
          (victim_snoop[r][victims[s].line][s] != NO_SNOOP | victim_ack[r][s])
      endforall
  endforall;

liveness "every request answered"
  forall r : Requester do
    forall a : Line do
      !pending(r, a) & !evicting(r, a)
      & copy[r][a].state != WAIT_S & copy[r][a].state != WAIT_M
      & copy[r][a].state != WAIT_I
    endforall
  endforall;

liveness "every victim acknowledged"
  forall s : Slot do
    !victims[s].valid
  endforall;

cover "invalidation held until the response"
  exists r : Requester do exists a : Line do exists s : Slot do
    victim_snoop[r][a][s] = HELD
  endexists endexists endexists;

cover "home snoop held until the response"
  exists r : Requester do exists a : Line do
    home_snoop[r][a].kind != NO_HOME & home_snoop[r][a].held
  endexists endexists;

cover "retry for a pending victim"
  exists r : Requester do exists a : Line do
    response[r][a].valid & response[r][a].outcome = RETRY & in_victims(a)
  endexists endexists;

cover "home agent gives up a grant"
  exists r : Requester do exists a : Line do
    copy[r][a].state = WAIT_I
  endexists endexists;

cover "eviction crossing a victim snoop"
  exists r : Requester do exists a : Line do exists s : Slot do
    eviction[r][a] & victim_snoop[r][a][s] = SENT
  endexists endexists endexists;

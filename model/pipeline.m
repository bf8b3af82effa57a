-- ----------------------------------------------------------------------
-- pipeline.m  Bank pipeline cycle by cycle, bypass and replay
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and switches
-- ======================================================================

const
  WAYS            : 2;
  SIDES           : 2;
  INPUT_DEPTH     : 3;
  RESPONSE_DEPTH  : 2;
  SNOOP_DEPTH     : 4;
  SEQUENCE_WORDS  : 2;
  VICTIM_SLOTS    : 2;
  ARRIVALS        : 3;
  FLIP_LIMIT      : 1;
  REPLAY_LIMIT    : 1;

  -- Run set: traffic on both sides with stalling ports and no errors, or
  -- errors with local traffic only and ports that take a word in every
  -- cycle.
  INJECT_ERRORS   : false;

  -- Each switch drops one safeguard, and each must then fail a check.
  SET_BYPASS      : true;
  REPLAY_ANY_WAY  : true;
  REPLAY_BYPASS   : true;
  RESPONSE_AHEAD  : true;
  SNOOP_AHEAD     : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  SetIndex    : scalarset(2);
  Tag         : scalarset(3);
  Way         : 0..WAYS-1;
  Side        : 0..SIDES-1;
  Slot        : 0..VICTIM_SLOTS-1;
  Sequence    : 0..ARRIVALS;
  InputIndex  : 0..SIDES*INPUT_DEPTH-1;
  InputCount  : 0..SIDES*INPUT_DEPTH;
  ResponseIdx : 0..RESPONSE_DEPTH-1;
  ReplayCount : 0..REPLAY_LIMIT;
  Words       : 0..SEQUENCE_WORDS;

  EntryState  : enum { INVALID, SHARED1, SHARED2, OWNED, LOST };
  Operation   : enum { READ, READ_OWN, EVICT };
  Flip        : enum { NO_FLIP, STATE_BIT, DOUBLE };
  ErrorVector : array [Way] of Flip;

  Entry : record
    state : EntryState;
    tag   : Tag;
  end;

  SetData : record
    way    : array [Way] of Entry;
    recent : array [Way] of boolean;
  end;

  Transfer : record
    side : Side;
    op   : Operation;
    set  : SetIndex;
    tag  : Tag;
    seq  : Sequence;
  end;

  ReadStage : record
    valid    : boolean;
    xfer     : Transfer;
    replays  : ReplayCount;
    view     : SetData;
    syndrome : ErrorVector;
  end;

  DecideRegister : record
    valid : boolean;
    set   : SetIndex;
    data  : SetData;
  end;

  PendingVictim : record
    valid : boolean;
    set   : SetIndex;
    tag   : Tag;
  end;

  StuckBit : record
    valid : boolean;
    set   : SetIndex;
    way   : Way;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- macros and registers
  macro          : array [SetIndex] of SetData;
  flip           : array [SetIndex] of array [Way] of Flip;
  stuck          : StuckBit;
  read_stage     : ReadStage;
  decide         : DecideRegister;
  victims        : array [Slot] of PendingVictim;

  -- buffers
  input          : array [InputIndex] of Transfer;
  input_count    : InputCount;
  response       : array [Side] of array [ResponseIdx] of Sequence;
  response_count : array [Side] of 0..RESPONSE_DEPTH;
  snoop_words    : 0..SNOOP_DEPTH;

  -- clock and environment
  odd_edge       : boolean;
  arrived        : array [Side] of Sequence;
  flips_left     : 0..FLIP_LIMIT;

  -- reference
  reference      : array [SetIndex] of SetData;
  answered       : array [Side] of Sequence;

-- ======================================================================
-- Helpers
-- ======================================================================

function valid_state(s : EntryState) : boolean;
begin
  return s = SHARED1 | s = SHARED2 | s = OWNED;
end;

function same_entry(x : Entry; y : Entry) : boolean;
begin
  if x.state != y.state then
    return false;
  endif;
  if valid_state(x.state) then
    return x.tag = y.tag;
  endif;
  return true;
end;

function same_set(x : SetData; y : SetData) : boolean;
begin
  for w : Way do
    if !same_entry(x.way[w], y.way[w]) | x.recent[w] != y.recent[w] then
      return false;
    endif;
  endfor;
  return true;
end;

function side_count(s : Side) : InputCount;
var count : InputCount;
begin
  count := 0;
  for i : InputIndex do
    if i < input_count then
      if input[i].side = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function total_arrived() : 0..SIDES*ARRIVALS;
var count : 0..SIDES*ARRIVALS;
begin
  count := 0;
  for s : Side do
    count := count + arrived[s];
  endfor;
  return count;
end;

-- Macro output of one way. The stuck bit is a state bit, and with a
-- transient flip it makes a double error.
function read_error(set : SetIndex; w : Way) : Flip;
var stuck_here : boolean;
begin
  stuck_here := stuck.valid & stuck.set = set & stuck.way = w;
  if flip[set][w] = NO_FLIP then
    if stuck_here then
      return STATE_BIT;
    endif;
    return NO_FLIP;
  endif;
  if stuck_here then
    return DOUBLE;
  endif;
  return flip[set][w];
end;

-- A flipped state bit shows a valid way as INVALID before correction, and
-- a double error is taken to flip the state as well.
function raw_valid(stage : ReadStage; w : Way) : boolean;
begin
  return valid_state(stage.view.way[w].state)
       & stage.syndrome[w] != STATE_BIT & stage.syndrome[w] != DOUBLE;
end;

function raw_view(stage : ReadStage) : SetData;
var data : SetData;
begin
  data := stage.view;
  for w : Way do
    if valid_state(data.way[w].state) & !raw_valid(stage, w) then
      data.way[w].state := INVALID;
      undefine data.way[w].tag;
    endif;
  endfor;
  return data;
end;

function needs_replay(stage : ReadStage) : boolean;
begin
  for w : Way do
    if stage.syndrome[w] != NO_FLIP then
      if REPLAY_ANY_WAY | raw_valid(stage, w) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_victims(set : SetIndex; tag : Tag) : boolean;
begin
  return exists s : Slot do
    victims[s].valid & victims[s].set = set & victims[s].tag = tag
  endexists;
end;

-- ======================================================================
-- Decision
-- ======================================================================

procedure touch(var data : SetData; w : Way);
begin
  data.recent[w] := true;
  if forall v : Way do data.recent[v] | data.way[v].state = LOST endforall then
    for v : Way do
      if v != w then
        data.recent[v] := false;
      endif;
    endfor;
  endif;
end;

function victim_words(e : Entry) : Words;
begin
  switch e.state
  case SHARED1, OWNED:
    return 1;
  case SHARED2:
    return 2;
  else
    return 0;
  endswitch;
end;

-- Applies one transfer to a set. Returns the victim sequence length and
-- fills the pending-victim table.
procedure apply(var data : SetData; x : Transfer; var words : Words);
var w    : 0..WAYS;
    slot : 0..VICTIM_SLOTS;
begin
  words := 0;

  -- pending victim
  if x.op != EVICT & in_victims(x.set, x.tag) then
    return;
  endif;

  -- hit
  w := WAYS;
  for v : Way do
    if valid_state(data.way[v].state) then
      if data.way[v].tag = x.tag then
        w := v;
      endif;
    endif;
  endfor;
  if w != WAYS then
    switch x.op
    case READ:
      data.way[w].state := SHARED2;
      touch(data, w);
    case READ_OWN:
      data.way[w].state := OWNED;
      touch(data, w);
    case EVICT:
      if data.way[w].state = SHARED2 then
        data.way[w].state := SHARED1;
      else
        data.way[w].state := INVALID;
        undefine data.way[w].tag;
      endif;
    endswitch;
    return;
  endif;

  -- miss
  if x.op = EVICT then
    return;
  endif;
  for v : Way do
    if w = WAYS & data.way[v].state = INVALID then
      w := v;
    endif;
  endfor;
  if w = WAYS then
    for v : Way do
      if w = WAYS & data.way[v].state != LOST & !data.recent[v] then
        w := v;
      endif;
    endfor;
    for v : Way do
      if w = WAYS & data.way[v].state != LOST then
        w := v;
      endif;
    endfor;
    if w = WAYS then
      return;
    endif;
    slot := VICTIM_SLOTS;
    for s : Slot do
      if slot = VICTIM_SLOTS & !victims[s].valid then
        slot := s;
      endif;
    endfor;
    if slot = VICTIM_SLOTS then
      return;
    endif;
    victims[slot].valid := true;
    victims[slot].set := x.set;
    victims[slot].tag := data.way[w].tag;
    words := victim_words(data.way[w]);
  endif;

  -- allocate
  data.way[w].tag := x.tag;
  if x.op = READ then
    data.way[w].state := SHARED1;
  else
    data.way[w].state := OWNED;
  endif;
  touch(data, w);
end;

procedure correct(var data : SetData; syndrome : ErrorVector);
begin
  for w : Way do
    if syndrome[w] = DOUBLE then
      data.way[w].state := LOST;
      undefine data.way[w].tag;
    endif;
  endfor;
end;

-- ======================================================================
-- Clock edges
-- ======================================================================

function eligible(s : Side; ahead : boolean; ahead_side : Side) : boolean;
var used : 0..RESPONSE_DEPTH+1;
begin
  used := response_count[s];
  if RESPONSE_AHEAD & ahead & ahead_side = s then
    used := used + 1;
  endif;
  return used < RESPONSE_DEPTH;
end;

function snoop_room(ahead : boolean) : boolean;
var used : 0..SNOOP_DEPTH+SEQUENCE_WORDS;
begin
  used := snoop_words;
  if SNOOP_AHEAD & ahead then
    used := used + SEQUENCE_WORDS;
  endif;
  return used + SEQUENCE_WORDS <= SNOOP_DEPTH;
end;

procedure read_set(x : Transfer; replays : ReplayCount; bypass : boolean);
begin
  undefine read_stage;
  read_stage.valid := true;
  read_stage.xfer := x;
  read_stage.replays := replays;
  if bypass then
    read_stage.view := decide.data;
    for w : Way do
      read_stage.syndrome[w] := NO_FLIP;
    endfor;
  else
    read_stage.view := macro[x.set];
    for w : Way do
      read_stage.syndrome[w] := read_error(x.set, w);
    endfor;
  endif;
end;

-- Reads take even edges. The issue choice is made in the cycle before the
-- edge, so it sees the buffers as they were before the decision at this
-- same edge and counts the transaction in decide as ahead of it.
procedure read_edge(flip_way : 0..WAYS; flip_kind : Flip);
var stop    : boolean;
    ahead   : boolean;
    pick    : 0..SIDES*INPUT_DEPTH;
    x       : Transfer;
    words   : Words;
    replays : ReplayCount;
    data    : SetData;
begin
  ahead := read_stage.valid;
  stop := ahead & needs_replay(read_stage);

  -- issue choice
  pick := SIDES*INPUT_DEPTH;
  if !stop & snoop_room(ahead & !stop) then
    for i : InputIndex do
      if pick = SIDES*INPUT_DEPTH & i < input_count then
        if ahead then
          if eligible(input[i].side, true, read_stage.xfer.side) then
            pick := i;
          endif;
        elsif eligible(input[i].side, false, 0) then
          pick := i;
        endif;
      endif;
    endfor;
  endif;

  -- decide
  if ahead then
    x := read_stage.xfer;
    if stop then
      data := read_stage.view;
      if read_stage.replays = REPLAY_LIMIT then
        error "replay bound exceeded";
      endif;
      correct(data, read_stage.syndrome);
      correct(reference[x.set], read_stage.syndrome);
      replays := read_stage.replays + 1;
    else
      data := raw_view(read_stage);
      if !same_set(data, reference[x.set]) then
        error "decision on a stale or corrupted set";
      endif;
      apply(data, x, words);
      reference[x.set] := data;

      assert response_count[x.side] < RESPONSE_DEPTH "response buffer overflow";
      response[x.side][response_count[x.side]] := x.seq;
      response_count[x.side] := response_count[x.side] + 1;

      assert snoop_words + words <= SNOOP_DEPTH "snoop buffer overflow";
      snoop_words := snoop_words + words;
    endif;
    decide.valid := true;
    decide.set := x.set;
    decide.data := data;
  endif;

  -- issue
  if stop then
    read_set(x, replays, REPLAY_BYPASS);
  elsif pick != SIDES*INPUT_DEPTH then
    x := input[pick];
    for i : InputIndex do
      if i >= pick & i + 1 < input_count then
        input[i] := input[i + 1];
      endif;
    endfor;
    undefine input[input_count - 1];
    input_count := input_count - 1;
    if SET_BYPASS & decide.valid & decide.set = x.set then
      read_set(x, 0, true);
    else
      if flip_way != 0 & flips_left > 0 then
        flip[x.set][flip_way - 1] := flip_kind;
        flips_left := flips_left - 1;
      endif;
      read_set(x, 0, false);
    endif;
  else
    undefine read_stage;
    read_stage.valid := false;
  endif;
end;

-- Writes take odd edges. A write stores the whole two-way word, so it
-- also clears any transient flip in the set.
procedure write_edge(drain0 : boolean; drain1 : boolean; drain_snoop : boolean);
begin
  if decide.valid then
    macro[decide.set] := decide.data;
    for w : Way do
      flip[decide.set][w] := NO_FLIP;
    endfor;
    undefine decide;
    decide.valid := false;
  endif;

  for s : Side do
    if (s = 0 & drain0) | (s = 1 & drain1) then
      if response_count[s] > 0 then
        if response[s][0] != answered[s] then
          error "responses of one side left out of order";
        endif;
        answered[s] := answered[s] + 1;
        for i : ResponseIdx do
          if i + 1 < response_count[s] then
            response[s][i] := response[s][i + 1];
          endif;
        endfor;
        undefine response[s][response_count[s] - 1];
        response_count[s] := response_count[s] - 1;
      endif;
    endif;
  endfor;

  if drain_snoop & snoop_words > 0 then
    snoop_words := snoop_words - 1;
  endif;
end;

procedure arrive(s : Side; op : Operation; set : SetIndex; tag : Tag);
begin
  input[input_count].side := s;
  input[input_count].op := op;
  input[input_count].set := set;
  input[input_count].tag := tag;
  input[input_count].seq := arrived[s];
  input_count := input_count + 1;
  arrived[s] := arrived[s] + 1;
end;

-- ======================================================================
-- Start
-- ======================================================================

-- Every set starts full (way 0 SHARED2, way 1 OWNED), so that a single
-- miss already needs a victim.
procedure reset();
var first  : Tag;
    second : Tag;
    found  : 0..2;
begin
  -- any two tags, as every tag is alike at reset
  found := 0;
  for t : Tag do
    if found = 0 then
      first := t;
      found := 1;
    elsif found = 1 then
      second := t;
      found := 2;
    endif;
  endfor;

  undefine macro;
  undefine reference;
  undefine input;
  undefine response;
  undefine victims;
  undefine read_stage;
  undefine decide;
  undefine stuck;
  for set : SetIndex do
    for w : Way do
      macro[set].recent[w] := false;
      flip[set][w] := NO_FLIP;
    endfor;
    macro[set].way[0].state := SHARED2;
    macro[set].way[0].tag := first;
    macro[set].way[1].state := OWNED;
    macro[set].way[1].tag := second;
    reference[set] := macro[set];
  endfor;
  for s : Slot do
    victims[s].valid := false;
  endfor;
  for s : Side do
    response_count[s] := 0;
    arrived[s] := 0;
    answered[s] := 0;
  endfor;
  input_count := 0;
  snoop_words := 0;
  read_stage.valid := false;
  decide.valid := false;
  stuck.valid := false;
  odd_edge := false;
  flips_left := FLIP_LIMIT;
end;

startstate "no stuck bit"
begin
  reset();
end;

ruleset set : SetIndex; w : Way do
  startstate "stuck bit"
  begin
    reset();
    if INJECT_ERRORS then
      stuck.valid := true;
      stuck.set := set;
      stuck.way := w;
    endif;
  end;
endruleset;

-- ======================================================================
-- Rules
-- ======================================================================

-- A transient flip is placed in the stored word just before a macro
-- read, the only time at which it can be seen before the write that
-- clears it. Way w is flipped when flip_way is w+1.
ruleset flip_way : 0..WAYS; flip_kind : Flip do
  rule "even edge"
    !odd_edge
    & ((flip_way = 0 & flip_kind = NO_FLIP)
       | (INJECT_ERRORS & flip_way != 0 & flips_left > 0
          & (flip_kind = STATE_BIT | flip_kind = DOUBLE)))
  ==>
  begin
    read_edge(flip_way, flip_kind);
    odd_edge := true;
  end;
endruleset;

ruleset drain0 : boolean; drain1 : boolean; drain_snoop : boolean do

  rule "odd edge"
    odd_edge
    & (!INJECT_ERRORS | (drain0 & drain1 & drain_snoop))
  ==>
  begin
    write_edge(drain0, drain1, drain_snoop);
    odd_edge := false;
  end;

  ruleset s : Side; op : Operation; set : SetIndex; tag : Tag do
    rule "odd edge with arrival"
      odd_edge
      & (!INJECT_ERRORS | (drain0 & drain1 & drain_snoop))
      & side_count(s) < INPUT_DEPTH
      & total_arrived() < ARRIVALS
      & (!INJECT_ERRORS | s = 0)
    ==>
    begin
      write_edge(drain0, drain1, drain_snoop);
      arrive(s, op, set, tag);
      odd_edge := false;
    end;
  endruleset;

endruleset;

ruleset s : Slot do
  rule "victim acknowledge"
    victims[s].valid
  ==>
  begin
    undefine victims[s];
    victims[s].valid := false;
  end;
endruleset;

-- ======================================================================
-- Checks
-- ======================================================================

invariant "no update lost"
  forall set : SetIndex do
    !(decide.valid & decide.set = set) -> same_set(macro[set], reference[set])
  endforall;

-- Ports that drain every cycle leave nothing to prove in the errors run,
-- where the replay bound stands for progress.
liveness "every transfer answered"
  INJECT_ERRORS
  | (input_count = 0 & !read_stage.valid
     & forall s : Side do response_count[s] = 0 endforall);

-- Each cover belongs to one run set and holds trivially in the other.
cover "same-set bypass"
  read_stage.valid & decide.valid & decide.set = read_stage.xfer.set
  & read_stage.replays = 0;

cover "pending-victim table full"
  forall s : Slot do victims[s].valid endforall;

cover "response buffer full"
  INJECT_ERRORS
  | exists s : Side do response_count[s] = RESPONSE_DEPTH endexists;

cover "other side issued past a full response buffer"
  INJECT_ERRORS
  | (read_stage.valid
     & response_count[1 - read_stage.xfer.side] = RESPONSE_DEPTH);

cover "snoop buffer full"
  INJECT_ERRORS | snoop_words = SNOOP_DEPTH;

cover "replay"
  !INJECT_ERRORS | (read_stage.valid & read_stage.replays = 1);

cover "replay on a stuck bit"
  !INJECT_ERRORS
  | (read_stage.valid & read_stage.replays = 1 & stuck.valid
     & stuck.set = read_stage.xfer.set);

cover "way lost to a double error"
  !INJECT_ERRORS
  | exists set : SetIndex do exists w : Way do
      reference[set].way[w].state = LOST
    endexists endexists;

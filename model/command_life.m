-- ----------------------------------------------------------------------
-- command_life.m : message model of one command index
-- ----------------------------------------------------------------------
--
-- One command-map index is reused by INSTANCES commands in turn, with a
-- one-bit generation so that the fourth-bit wrap of the real command ID
-- shows up on the second reuse. Two paths, attempt limit 2, two timer
-- slots. The timer deadline is abstract: a filed reference may fire at any
-- time, so every order of expiry against responses is explored.
--
-- Left out of this model:
--   * more than one index, so the retirement order check only covers the
--     order of one index's commands (cross-index order rests on the
--     in-order hq_ret queue and the one-at-a-time decision)
--   * timing, tick counts, spill and lap (a deadline is any later point)
--   * TYPE3_COUNT, the late flag register, PATH_ENABLE (all paths enabled)
--   * back-pressure beyond the queue capacities below
--
-- Decision rules that the interface specification now carries:
--   * a hand-off offers only allowed paths that hold no copy
--   * A1 reissues only when the type-3 response comes from the last copy,
--     otherwise the response marks its path down and clears its copy bit,
--     and for an entry already expired it only marks the path down
--   * after an A1 reissue has taken the last copy, a give-up leaves no
--     copy to cancel; the engine then sends a cancel with an empty mask,
--     which no path acts on, and the model sends none
--   * a cancel is sent only when its mask is not empty
--
-- Environment rules that the model assumes:
--   * the host sends a command to its path only after hq_cmd accepted it
--   * a new filing never lands in a slot whose scanned expiries are still
--     queued, which holds while every expiry is decided within 24 ticks
--     (1024 slots less the longest timeout) of its scan
--   * STALE_BOUND: an index is not reused into a generation while any
--     message, copy or timer reference of the command that last used that
--     generation still exists (the real 4-bit generation needs 16 reuses
--     within the life of a stale response)

const
  A1          : false;
  STALE_BOUND : true;

  PATHS       : 2;
  GENS        : 2;
  INSTANCES   : 3;
  LIMIT       : 2;
  SLOTS       : 2;
  REFS        : 3;
  QUEUE       : 3;
  SMALLQUEUE  : 2;

type
  path_t    : 0..PATHS-1;
  gen_t     : 0..GENS-1;
  inst_t    : 0..INSTANCES-1;
  count_t   : 0..INSTANCES;
  slot_t    : 0..SLOTS-1;
  ref_t     : 0..REFS-1;
  attempt_t : 0..LIMIT;
  mask_t    : array [path_t] of boolean;

  state_t   : enum { FREE, LIVE, EXPIRED, DONE };
  status_t  : enum { SUCCESS, FAILURE, PATHERR };
  copy_t    : enum { NOCOPY, HELD };
  refstate_t: enum { UNUSED, RESERVED, FILED };
  reqkind_t : enum { REISSUE, CANCEL };
  retkind_t : enum { RETIRE, GIVEUP };
  timerop_t : enum { DELETE, COMMIT, RELEASE };

  -- inst fields are the host tag and double as the true owner of a message
  entry_t : record
    state   : state_t;
    path    : path_t;
    attempt : attempt_t;
    gen     : gen_t;
    slot    : slot_t;
    copies  : mask_t;
    inst    : inst_t;
  end;

  response_t : record
    path   : path_t;
    gen    : gen_t;
    status : status_t;
    inst   : inst_t;
  end;

  request_t : record
    kind : reqkind_t;
    gen  : gen_t;
    path : path_t;
    mask : mask_t;
    inst : inst_t;
  end;

  retire_t : record
    kind   : retkind_t;
    tag    : inst_t;
    source : inst_t;
    status : status_t;
  end;

  handoff_t : record
    allowed : mask_t;
    gen     : gen_t;
    attempt : attempt_t;
    expired : path_t;
    inst    : inst_t;
  end;

  failop_t : record
    cancel  : boolean;
    gen     : gen_t;
    attempt : attempt_t;
    path    : path_t;
    ref     : ref_t;
    inst    : inst_t;
  end;

  expiry_t : record
    gen     : gen_t;
    slot    : slot_t;
    inst    : inst_t;
    attempt : attempt_t;
  end;

  timerref_t : record
    state   : refstate_t;
    gen     : gen_t;
    slot    : slot_t;
    inst    : inst_t;
    attempt : attempt_t;
  end;

  timercmd_t : record
    kind : timerop_t;
    gen  : gen_t;
    slot : slot_t;
    ref  : ref_t;
    inst : inst_t;
  end;

  cplq_t : record
    count : 0..QUEUE;
    item  : array [0..QUEUE-1] of response_t;
  end;
  reqq_t : record
    count : 0..QUEUE;
    item  : array [0..QUEUE-1] of request_t;
  end;
  retq_t : record
    count : 0..SMALLQUEUE;
    item  : array [0..SMALLQUEUE-1] of retire_t;
  end;
  handq_t : record
    count : 0..SMALLQUEUE;
    item  : array [0..SMALLQUEUE-1] of handoff_t;
  end;
  failq_t : record
    count : 0..SMALLQUEUE;
    item  : array [0..SMALLQUEUE-1] of failop_t;
  end;
  expq_t : record
    count : 0..SMALLQUEUE;
    item  : array [0..SMALLQUEUE-1] of expiry_t;
  end;
  timq_t : record
    count : 0..QUEUE;
    item  : array [0..QUEUE-1] of timercmd_t;
  end;

var
  -- ---- engine ----------------------------------------------------------
  entry    : entry_t;
  healthy  : mask_t;
  lastpick : path_t;
  refs     : array [ref_t] of timerref_t;
  handq    : handq_t;
  failq    : failq_t;
  expq     : expq_t;
  timq     : timq_t;

  -- ---- ports -----------------------------------------------------------
  cplq     : cplq_t;
  reqq     : reqq_t;
  retq     : retq_t;

  -- ---- transport and host ----------------------------------------------
  copy     : array [path_t] of array [inst_t] of copy_t;
  issued   : count_t;
  received : array [inst_t] of boolean;

  -- ---- ghost -------------------------------------------------------------
  closed   : array [inst_t] of boolean;

-- ======================================================================
-- Functions
-- ======================================================================

function GenOf(i : inst_t) : gen_t;
begin
  return i % GENS;
end;

function Empty(m : mask_t) : boolean;
begin
  for p : path_t do
    if m[p] then return false; end;
  end;
  return true;
end;

function FreeRef() : boolean;
begin
  for k : ref_t do
    if refs[k].state = UNUSED then return true; end;
  end;
  return false;
end;

-- any trace left of a command
function Alive(i : inst_t) : boolean;
begin
  for p : path_t do
    if copy[p][i] = HELD then return true; end;
  end;
  for k : 0..QUEUE-1 do
    if k < cplq.count & cplq.item[k].inst = i then return true; end;
    if k < reqq.count & reqq.item[k].inst = i then return true; end;
    if k < timq.count & timq.item[k].inst = i then return true; end;
  end;
  for k : 0..SMALLQUEUE-1 do
    if k < handq.count & handq.item[k].inst = i then return true; end;
    if k < failq.count & failq.item[k].inst = i then return true; end;
    if k < expq.count & expq.item[k].inst = i then return true; end;
  end;
  for k : ref_t do
    if refs[k].state != UNUSED & refs[k].inst = i then return true; end;
  end;
  return false;
end;

function ScannedSlot(s : slot_t; g : gen_t) : boolean;
begin
  for k : 0..SMALLQUEUE-1 do
    if k < expq.count & expq.item[k].slot = s & expq.item[k].gen = g then return true; end;
  end;
  return false;
end;

function Room() : boolean;
begin
  return reqq.count < QUEUE & retq.count < SMALLQUEUE
       & handq.count < SMALLQUEUE & timq.count < QUEUE;
end;

-- ---- queue pushes ------------------------------------------------------

procedure SendRequest(kind : reqkind_t; gen : gen_t; path : path_t; mask : mask_t; inst : inst_t);
begin
  assert reqq.count < QUEUE "request queue overflow";
  reqq.item[reqq.count].kind := kind;
  reqq.item[reqq.count].gen  := gen;
  reqq.item[reqq.count].path := path;
  reqq.item[reqq.count].mask := mask;
  reqq.item[reqq.count].inst := inst;
  reqq.count := reqq.count + 1;
end;

procedure SendRetire(kind : retkind_t; tag : inst_t; source : inst_t; status : status_t);
begin
  assert retq.count < SMALLQUEUE "retirement queue overflow";
  assert !closed[tag] "command retired twice by the engine";
  closed[tag] := true;
  retq.item[retq.count].kind := kind;
  retq.item[retq.count].tag  := tag;
  if kind = RETIRE then
    retq.item[retq.count].source := source;
    retq.item[retq.count].status := status;
  end;
  retq.count := retq.count + 1;
end;

-- A path that still holds a copy is not offered, because a reissue there
-- would put a second command with the same ID on that path.
procedure SendHandoff(gen : gen_t; attempt : attempt_t; expired : path_t; inst : inst_t);
begin
  assert handq.count < SMALLQUEUE "hand-off queue overflow";
  for q : path_t do
    handq.item[handq.count].allowed[q] := !entry.copies[q];
  end;
  handq.item[handq.count].gen     := gen;
  handq.item[handq.count].attempt := attempt;
  handq.item[handq.count].expired := expired;
  handq.item[handq.count].inst    := inst;
  handq.count := handq.count + 1;
end;

procedure SendTimer(kind : timerop_t; gen : gen_t; slot : slot_t; ref : ref_t; inst : inst_t);
begin
  assert timq.count < QUEUE "timer queue overflow";
  timq.item[timq.count].kind := kind;
  timq.item[timq.count].inst := inst;
  if kind = DELETE then
    timq.item[timq.count].gen  := gen;
    timq.item[timq.count].slot := slot;
  else
    timq.item[timq.count].ref  := ref;
  end;
  timq.count := timq.count + 1;
end;

-- ---- queue pops --------------------------------------------------------

procedure PopCompletion();
begin
  for k : 0..QUEUE-2 do
    if k + 1 < cplq.count then cplq.item[k] := cplq.item[k+1]; end;
  end;
  cplq.count := cplq.count - 1;
  undefine cplq.item[cplq.count];
end;

procedure PopRequest();
begin
  for k : 0..QUEUE-2 do
    if k + 1 < reqq.count then reqq.item[k] := reqq.item[k+1]; end;
  end;
  reqq.count := reqq.count - 1;
  undefine reqq.item[reqq.count];
end;

procedure PopTimer();
begin
  for k : 0..QUEUE-2 do
    if k + 1 < timq.count then timq.item[k] := timq.item[k+1]; end;
  end;
  timq.count := timq.count - 1;
  undefine timq.item[timq.count];
end;

procedure PopRetire();
begin
  for k : 0..SMALLQUEUE-2 do
    if k + 1 < retq.count then retq.item[k] := retq.item[k+1]; end;
  end;
  retq.count := retq.count - 1;
  undefine retq.item[retq.count];
end;

procedure PopHandoff();
begin
  for k : 0..SMALLQUEUE-2 do
    if k + 1 < handq.count then handq.item[k] := handq.item[k+1]; end;
  end;
  handq.count := handq.count - 1;
  undefine handq.item[handq.count];
end;

procedure PopFailop();
begin
  for k : 0..SMALLQUEUE-2 do
    if k + 1 < failq.count then failq.item[k] := failq.item[k+1]; end;
  end;
  failq.count := failq.count - 1;
  undefine failq.item[failq.count];
end;

procedure PopExpiry();
begin
  for k : 0..SMALLQUEUE-2 do
    if k + 1 < expq.count then expq.item[k] := expq.item[k+1]; end;
  end;
  expq.count := expq.count - 1;
  undefine expq.item[expq.count];
end;

-- ======================================================================
-- Host
-- ======================================================================

-- A command goes to its path once the engine holds its entry.
ruleset p : path_t; s : slot_t do
  rule "host issues command"
    issued < INSTANCES
    & (issued = 0 | received[issued - 1])
    & (!STALE_BOUND | issued < GENS | !Alive(issued - GENS))
    & FreeRef() & !ScannedSlot(s, GenOf(issued))
  ==>
  var i : inst_t;
      k : ref_t;
  begin
    i := issued;
    assert entry.state = FREE | entry.state = DONE "intake overwrites an active entry";
    k := 0;
    while refs[k].state != UNUSED do k := k + 1; end;

    -- entry and timer filing, committed together
    entry.state   := LIVE;
    entry.path    := p;
    entry.attempt := 0;
    entry.gen     := GenOf(i);
    entry.slot    := s;
    entry.inst    := i;
    for q : path_t do entry.copies[q] := (q = p); end;
    refs[k].state   := FILED;
    refs[k].gen     := GenOf(i);
    refs[k].slot    := s;
    refs[k].inst    := i;
    refs[k].attempt := 0;

    copy[p][i] := HELD;
    issued := issued + 1;
  end;
end;

rule "host takes retirement"
  retq.count > 0
==>
var r : retire_t;
begin
  r := retq.item[0];
  assert r.tag < issued "retirement of a command never issued";
  assert !received[r.tag] "host receives a second retirement";
  if r.kind = RETIRE then
    assert r.source = r.tag "retired CQE belongs to another command";
  end;
  received[r.tag] := true;
  PopRetire();
end;

-- ======================================================================
-- Transport
-- ======================================================================

ruleset p : path_t; i : inst_t; s : status_t do
  rule "path responds"
    copy[p][i] = HELD & cplq.count < QUEUE
  ==>
  begin
    cplq.item[cplq.count].path   := p;
    cplq.item[cplq.count].gen    := GenOf(i);
    cplq.item[cplq.count].status := s;
    cplq.item[cplq.count].inst   := i;
    cplq.count := cplq.count + 1;
    copy[p][i] := NOCOPY;
  end;
end;

-- Copies are found by command ID, as the transport sees only the ID.
rule "transport takes request"
  reqq.count > 0
==>
var r : request_t;
begin
  r := reqq.item[0];
  if r.kind = REISSUE then
    for j : inst_t do
      if GenOf(j) = r.gen & copy[r.path][j] = HELD then
        error "reissue duplicates a command ID already held on the path";
      end;
    end;
    copy[r.path][r.inst] := HELD;
  else
    assert !Empty(r.mask) "cancel with an empty mask";
    for q : path_t do
      if r.mask[q] then
        for j : inst_t do
          if GenOf(j) = r.gen then copy[q][j] := NOCOPY; end;
        end;
      end;
    end;
  end;
  PopRequest();
end;

-- ======================================================================
-- Timer wheel
-- ======================================================================

function Reserved(s : slot_t) : boolean;
begin
  for k : ref_t do
    if refs[k].state = RESERVED & refs[k].slot = s then return true; end;
  end;
  return false;
end;

-- abstract deadline: a filed reference may fire at any time
ruleset k : ref_t do
  rule "reference fires"
    refs[k].state = FILED & expq.count < SMALLQUEUE & !Reserved(refs[k].slot)
  ==>
  begin
    expq.item[expq.count].gen     := refs[k].gen;
    expq.item[expq.count].slot    := refs[k].slot;
    expq.item[expq.count].inst    := refs[k].inst;
    expq.item[expq.count].attempt := refs[k].attempt;
    expq.count := expq.count + 1;
    undefine refs[k];
    refs[k].state := UNUSED;
  end;
end;

-- A delete names a slot and a reference, and may find it already scanned.
rule "timer takes operation"
  timq.count > 0
==>
var t : timercmd_t;
    done : boolean;
begin
  t := timq.item[0];
  switch t.kind
  case DELETE:
    done := false;
    for k : ref_t do
      if !done & refs[k].state = FILED & refs[k].gen = t.gen & refs[k].slot = t.slot then
        undefine refs[k];
        refs[k].state := UNUSED;
        done := true;
      end;
    end;
  case COMMIT:
    assert refs[t.ref].state = RESERVED "commit without a reservation";
    refs[t.ref].state := FILED;
  case RELEASE:
    assert refs[t.ref].state = RESERVED "release without a reservation";
    undefine refs[t.ref];
    refs[t.ref].state := UNUSED;
  end;
  PopTimer();
end;

-- ======================================================================
-- Failover selector
-- ======================================================================

function Choice(h : handoff_t) : path_t;
var q : path_t;
begin
  for n : 1..PATHS do
    q := (lastpick + n) % PATHS;
    if healthy[q] & h.allowed[q] & q != h.expired then return q; end;
  end;
  return h.expired;
end;

function GivesUp(h : handoff_t) : boolean;
begin
  return h.attempt >= LIMIT | Choice(h) = h.expired;
end;

ruleset s : slot_t do
  rule "failover selects"
    handq.count > 0 & failq.count < SMALLQUEUE
    & (GivesUp(handq.item[0])
       | FreeRef() & !ScannedSlot(s, handq.item[0].gen))
  ==>
  var h : handoff_t;
      pick : path_t;
      found : boolean;
      k : ref_t;
  begin
    h := handq.item[0];
    found := !GivesUp(h);
    pick := Choice(h);

    failq.item[failq.count].gen     := h.gen;
    failq.item[failq.count].attempt := h.attempt;
    failq.item[failq.count].inst    := h.inst;
    if h.attempt >= LIMIT | !found then
      failq.item[failq.count].cancel := true;
    else
      k := 0;
      while refs[k].state != UNUSED do k := k + 1; end;
      refs[k].state   := RESERVED;
      refs[k].gen     := h.gen;
      refs[k].slot    := s;
      refs[k].inst    := h.inst;
      refs[k].attempt := h.attempt + 1;
      lastpick := pick;
      failq.item[failq.count].cancel := false;
      failq.item[failq.count].path   := pick;
      failq.item[failq.count].ref    := k;
    end;
    failq.count := failq.count + 1;
    PopHandoff();
  end;
end;

ruleset p : path_t do
  rule "software restores path health"
    !healthy[p]
  ==>
  begin
    healthy[p] := true;
  end;
end;

-- ======================================================================
-- Decision
-- ======================================================================

function Alternate(p : path_t) : boolean;
begin
  for q : path_t do
    if q != p & healthy[q] then return true; end;
  end;
  return false;
end;

-- A type-3 response from an older copy leaves a live reissue alone.
function LastCopy(p : path_t) : boolean;
begin
  for q : path_t do
    if q != p & entry.copies[q] then return false; end;
  end;
  return true;
end;

rule "decision: completion"
  cplq.count > 0 & Room()
==>
var r : response_t;
    single : mask_t;
begin
  r := cplq.item[0];
  PopCompletion();

  if (entry.state = LIVE | entry.state = EXPIRED)
     & entry.gen = r.gen & entry.copies[r.path] then

    -- valid response
    if A1 & r.status = PATHERR & entry.state = LIVE & LastCopy(r.path)
       & Alternate(r.path) & entry.attempt < LIMIT then
      healthy[r.path] := false;
      entry.copies[r.path] := false;
      entry.state := EXPIRED;
      SendHandoff(entry.gen, entry.attempt, r.path, entry.inst);
      SendTimer(DELETE, entry.gen, entry.slot, 0, entry.inst);
    elsif A1 & r.status = PATHERR & entry.state = EXPIRED then
      healthy[r.path] := false;
    elsif A1 & r.status = PATHERR & !LastCopy(r.path) then
      healthy[r.path] := false;
      entry.copies[r.path] := false;
    else
      assert r.inst = entry.inst "command retires from a response of another generation";
      SendRetire(RETIRE, entry.inst, r.inst, r.status);
      entry.state := DONE;
      entry.copies[r.path] := false;
      if !Empty(entry.copies) then
        SendRequest(CANCEL, entry.gen, entry.path, entry.copies, entry.inst);
      end;
      SendTimer(DELETE, entry.gen, entry.slot, 0, entry.inst);
    end;

  else
    -- late or stale response
    assert closed[r.inst] "response of an open command dropped";
    for q : path_t do single[q] := (q = r.path); end;
    SendRequest(CANCEL, r.gen, r.path, single, r.inst);
  end;
end;

rule "decision: failover operation"
  failq.count > 0 & Room()
==>
var f : failop_t;
begin
  f := failq.item[0];
  PopFailop();

  if entry.state = EXPIRED & entry.gen = f.gen & entry.attempt = f.attempt then
    assert f.inst = entry.inst "failover operation of another generation applied";
    if f.cancel then
      entry.state := DONE;
      if !Empty(entry.copies) then
        SendRequest(CANCEL, entry.gen, entry.path, entry.copies, entry.inst);
      end;
      SendRetire(GIVEUP, entry.inst, entry.inst, PATHERR);
    else
      entry.state   := LIVE;
      entry.path    := f.path;
      entry.attempt := entry.attempt + 1;
      entry.slot    := refs[f.ref].slot;
      entry.copies[f.path] := true;
      SendRequest(REISSUE, entry.gen, f.path, entry.copies, entry.inst);
      SendTimer(COMMIT, 0, 0, f.ref, entry.inst);
    end;
  elsif !f.cancel then
    SendTimer(RELEASE, 0, 0, f.ref, f.inst);
  end;
end;

rule "decision: expiry"
  expq.count > 0 & Room()
==>
var x : expiry_t;
begin
  x := expq.item[0];
  PopExpiry();

  if entry.state = LIVE & entry.gen = x.gen & entry.slot = x.slot then
    assert x.inst = entry.inst & x.attempt = entry.attempt
           "expiry from a stale timer reference";
    entry.state := EXPIRED;
    healthy[entry.path] := false;
    SendHandoff(entry.gen, entry.attempt, entry.path, entry.inst);
  end;
end;

-- ======================================================================
-- Start and end
-- ======================================================================

startstate
begin
  undefine entry;
  entry.state := FREE;
  for p : path_t do healthy[p] := true; end;
  lastpick := PATHS - 1;
  for k : ref_t do
    undefine refs[k];
    refs[k].state := UNUSED;
  end;
  undefine handq;  handq.count := 0;
  undefine failq;  failq.count := 0;
  undefine expq;   expq.count  := 0;
  undefine timq;   timq.count  := 0;
  undefine cplq;   cplq.count  := 0;
  undefine reqq;   reqq.count  := 0;
  undefine retq;   retq.count  := 0;
  for p : path_t do
    for i : inst_t do copy[p][i] := NOCOPY; end;
  end;
  issued := 0;
  for i : inst_t do
    received[i] := false;
    closed[i]   := false;
  end;
end;

function Finished() : boolean;
begin
  return issued = INSTANCES & received[INSTANCES - 1]
       & cplq.count = 0 & reqq.count = 0 & retq.count = 0
       & handq.count = 0 & failq.count = 0 & expq.count = 0 & timq.count = 0;
end;

-- The run ends here, so the stuck check reports any other dead end.
rule "all commands retired"
  Finished()
==>
begin
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "issued command retires at most once"
  forall i : inst_t do received[i] -> closed[i] end;

invariant "entry knows every copy of its command"
  (entry.state = LIVE | entry.state = EXPIRED)
  -> forall p : path_t do copy[p][entry.inst] = HELD -> entry.copies[p] end;

liveness "every issued command is retired"
  forall i : inst_t do i < issued -> received[i] end;

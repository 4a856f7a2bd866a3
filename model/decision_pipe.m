-- ----------------------------------------------------------------------
-- decision_pipe.m : decision pipeline, cycle by cycle
-- ----------------------------------------------------------------------
--
-- One rule is one core_clk edge. Entries 0 and 1 share bank 0 (words 0 and
-- 1), entry 2 sits alone in bank 1, and each bank write queue holds two
-- writes. An operation issued at edge 2 is registered in its bank at edge
-- 3 (queued-write match), read by the macro at edge 4, held in the read
-- register at edge 5 and decided in the cycle after edge 5. The decision
-- forwards from the write-back and intake-lane registers of the last four
-- cycles and is checked against a golden copy of the entry table that is
-- updated in decision and intake order.
--
-- Left out of this model:
--   * paths, copies and host tags (the message model covers them), so a
--     response is valid when the entry is LIVE or EXPIRED with its
--     generation, and an alternate path is always available to A1
--   * back-pressure on the decision outputs (ret, req, hand-off and timer
--     operation credits are always available)
--   * the timer wheel beyond one reference per entry in one slot, with
--     deletes taking effect at the decision (the slot check of an expiry
--     is covered by the message model)
--   * memory clear after reset
--   * runs longer than EVENTS commands and responses in all
--
-- Environment rules that the model assumes:
--   * an index is reused only once its entry is FREE or DONE, its timer
--     reference is gone and no hand-off of the next generation is pending
--   * a reissue never reserves the slot of a queued expiry of the same
--     entry and generation

const
  A1      : false;

  ENTRIES : 3;
  BANKS   : 2;
  WORDS   : 2;
  QDEPTH  : 2;
  GENS    : 2;
  SLOTS   : 1;
  LIMIT   : 2;
  WINDOW  : 4;
  EVENTS  : 3;

type
  entry_t   : 0..ENTRIES-1;
  bank_t    : 0..BANKS-1;
  word_t    : 0..WORDS-1;
  gen_t     : 0..GENS-1;
  slot_t    : 0..SLOTS-1;
  attempt_t : 0..LIMIT;
  age_t     : 0..WINDOW-1;

  state_t   : enum { FREE, LIVE, EXPIRED, DONE };
  opkind_t  : enum { COMPLETION, FAILOVER, EXPIRY };

  value_t : record
    state   : state_t;
    attempt : attempt_t;
    gen     : gen_t;
    slot    : slot_t;
  end;

  op_t : record
    kind    : opkind_t;
    entry   : entry_t;
    gen     : gen_t;
    type3   : boolean;
    cancel  : boolean;
    attempt : attempt_t;
    slot    : slot_t;
  end;

  stage_t : record
    valid : boolean;
    op    : op_t;
  end;

  request_t : record
    valid : boolean;
    op    : op_t;
    hit   : boolean;
    data  : value_t;
  end;

  read_t : record
    valid : boolean;
    op    : op_t;
    data  : value_t;
  end;

  write_t : record
    valid : boolean;
    entry : entry_t;
    data  : value_t;
  end;

  queued_t : record
    word : word_t;
    data : value_t;
  end;

  wqueue_t : record
    count : 0..QDEPTH;
    item  : array [0..QDEPTH-1] of queued_t;
  end;

  intake_t : record
    valid : boolean;
    entry : entry_t;
    slot  : slot_t;
  end;

  handoff_t : record
    entry   : entry_t;
    gen     : gen_t;
    attempt : attempt_t;
  end;

  handq_t : record
    count : 0..ENTRIES*GENS;
    item  : array [0..ENTRIES*GENS-1] of handoff_t;
  end;

  timerref_t : record
    valid : boolean;
    gen   : gen_t;
    slot  : slot_t;
  end;

var
  -- ---- sources -----------------------------------------------------------
  cplsrc   : stage_t;
  failsrc  : stage_t;
  expsrc   : stage_t;
  intake   : intake_t;
  handq    : handq_t;

  -- ---- pipeline ------------------------------------------------------------
  credit   : array [bank_t] of 0..QDEPTH;
  issue    : stage_t;
  request  : array [bank_t] of request_t;
  macro    : array [bank_t] of read_t;
  readreg  : array [bank_t] of read_t;
  writeback: array [age_t] of write_t;
  intakewr : array [age_t] of write_t;
  wqueue   : array [bank_t] of wqueue_t;
  sram     : array [bank_t] of array [word_t] of value_t;

  -- ---- golden and ghost ------------------------------------------------------
  golden   : array [entry_t] of value_t;
  timerref : array [entry_t] of timerref_t;
  pending  : array [entry_t] of array [gen_t] of boolean;
  events   : 0..EVENTS;

-- ======================================================================
-- Functions
-- ======================================================================

function BankOf(e : entry_t) : bank_t;
begin
  if e = 2 then return 1; end;
  return 0;
end;

function WordOf(e : entry_t) : word_t;
begin
  if e = 1 then return 1; end;
  return 0;
end;

function QueuedExpiry(e : entry_t; g : gen_t; s : slot_t) : boolean;
begin
  return expsrc.valid & expsrc.op.entry = e & expsrc.op.gen = g & expsrc.op.slot = s;
end;

procedure Push(b : bank_t; w : word_t; v : value_t);
begin
  assert wqueue[b].count < QDEPTH "bank write queue overflow";
  wqueue[b].item[wqueue[b].count].word := w;
  wqueue[b].item[wqueue[b].count].data := v;
  wqueue[b].count := wqueue[b].count + 1;
end;

procedure Handoff(e : entry_t; g : gen_t; a : attempt_t);
begin
  assert !pending[e][g] "command handed to failover twice";
  assert handq.count < ENTRIES*GENS "hand-off queue overflow";
  pending[e][g] := true;
  handq.item[handq.count].entry   := e;
  handq.item[handq.count].gen     := g;
  handq.item[handq.count].attempt := a;
  handq.count := handq.count + 1;
end;

function Idle() : boolean;
begin
  return !cplsrc.valid & !failsrc.valid & !expsrc.valid & !intake.valid
       & handq.count = 0 & !issue.valid
       & forall b : bank_t do !request[b].valid & !macro[b].valid & !readreg[b].valid end;
end;

-- ======================================================================
-- Environment
-- ======================================================================

-- a response of the current or the previous generation
ruleset e : entry_t; stale : boolean; type3 : boolean do
  rule "completion arrives"
    !cplsrc.valid & events < EVENTS
  ==>
  begin
    events := events + 1;
    cplsrc.valid      := true;
    cplsrc.op.kind    := COMPLETION;
    cplsrc.op.entry   := e;
    cplsrc.op.gen     := stale ? (golden[e].gen + 1) % GENS : golden[e].gen;
    cplsrc.op.type3   := type3;
  end;
end;

ruleset e : entry_t; s : slot_t do
  rule "command arrives"
    !intake.valid
    & (golden[e].state = FREE | golden[e].state = DONE)
    & !timerref[e].valid
    & !pending[e][(golden[e].gen + 1) % GENS]
    & !(expsrc.valid & expsrc.op.entry = e)
    & events < EVENTS
  ==>
  begin
    events := events + 1;
    intake.valid := true;
    intake.entry := e;
    intake.slot  := s;
  end;
end;

ruleset e : entry_t do
  rule "reference fires"
    timerref[e].valid & !expsrc.valid
  ==>
  begin
    expsrc.valid    := true;
    expsrc.op.kind  := EXPIRY;
    expsrc.op.entry := e;
    expsrc.op.gen   := timerref[e].gen;
    expsrc.op.slot  := timerref[e].slot;
    undefine timerref[e];
    timerref[e].valid := false;
  end;
end;

ruleset cancel : boolean; s : slot_t do
  rule "failover answers"
    handq.count > 0 & !failsrc.valid
    & (cancel | handq.item[0].attempt < LIMIT
                & !QueuedExpiry(handq.item[0].entry, handq.item[0].gen, s))
  ==>
  begin
    failsrc.valid      := true;
    failsrc.op.kind    := FAILOVER;
    failsrc.op.entry   := handq.item[0].entry;
    failsrc.op.gen     := handq.item[0].gen;
    failsrc.op.attempt := handq.item[0].attempt;
    failsrc.op.cancel  := cancel;
    if !cancel then failsrc.op.slot := s; end;
    for k : 0..ENTRIES*GENS-2 do
      if k + 1 < handq.count then handq.item[k] := handq.item[k+1]; end;
    end;
    handq.count := handq.count - 1;
    undefine handq.item[handq.count];
  end;
end;

-- ======================================================================
-- Clock edge
-- ======================================================================

rule "core_clk edge"
  true
==>
var drivers  : 0..BANKS;
    op       : op_t;
    seen     : value_t;
    next     : value_t;
    write    : boolean;
    deciding : boolean;
    newwb    : write_t;
    newiw    : write_t;
    b        : bank_t;
    chosen   : stage_t;
    hit      : boolean;
    hitdata  : value_t;
begin
  -- ---- decision ----------------------------------------------------------
  drivers := 0;
  for k : bank_t do
    if readreg[k].valid then
      drivers := drivers + 1;
      op   := readreg[k].op;
      seen := readreg[k].data;
    end;
  end;
  assert drivers <= 1 "two read registers drive the AND-OR tree";
  deciding := drivers = 1;
  undefine newwb;
  newwb.valid := false;

  if deciding then
    -- forwarding, oldest first so that the newest write wins
    for age := WINDOW-1 to 0 by -1 do
      assert !(intakewr[age].valid & writeback[age].valid
               & intakewr[age].entry = writeback[age].entry)
             "intake and write-back of one entry in one cycle";
      if intakewr[age].valid & intakewr[age].entry = op.entry then
        seen := intakewr[age].data;
      end;
      if writeback[age].valid & writeback[age].entry = op.entry then
        seen := writeback[age].data;
      end;
    end;
    assert seen = golden[op.entry] "decision sees a stale entry";

    next  := seen;
    write := false;
    switch op.kind
    case COMPLETION:
      if (seen.state = LIVE | seen.state = EXPIRED) & seen.gen = op.gen then
        if A1 & op.type3 & seen.state = LIVE & seen.attempt < LIMIT then
          next.state := EXPIRED;
          write := true;
          Handoff(op.entry, seen.gen, seen.attempt);
          if timerref[op.entry].valid & timerref[op.entry].slot = seen.slot then
            undefine timerref[op.entry];
            timerref[op.entry].valid := false;
          end;
        elsif A1 & op.type3 & seen.state = EXPIRED then
          write := false;
        else
          next.state := DONE;
          write := true;
          if timerref[op.entry].valid & timerref[op.entry].slot = seen.slot then
            undefine timerref[op.entry];
            timerref[op.entry].valid := false;
          end;
        end;
      end;

    case FAILOVER:
      if seen.state = EXPIRED & seen.gen = op.gen & seen.attempt = op.attempt then
        write := true;
        if op.cancel then
          next.state := DONE;
        else
          assert !timerref[op.entry].valid "old timer reference left at reissue";
          next.state   := LIVE;
          next.attempt := seen.attempt + 1;
          next.slot    := op.slot;
          timerref[op.entry].valid := true;
          timerref[op.entry].gen   := seen.gen;
          timerref[op.entry].slot  := op.slot;
        end;
      end;
      pending[op.entry][op.gen] := false;

    case EXPIRY:
      if seen.state = LIVE & seen.gen = op.gen & seen.slot = op.slot then
        next.state := EXPIRED;
        write := true;
        Handoff(op.entry, seen.gen, seen.attempt);
      end;
    end;

    if write then
      golden[op.entry] := next;
      newwb.valid := true;
      newwb.entry := op.entry;
      newwb.data  := next;
    else
      credit[BankOf(op.entry)] := credit[BankOf(op.entry)] + 1;
    end;
  end;

  -- ---- banks -----------------------------------------------------------------
  for k : bank_t do
    -- the queue drains only at an edge without a read
    if !request[k].valid & wqueue[k].count > 0 then
      sram[k][wqueue[k].item[0].word] := wqueue[k].item[0].data;
      for n : 0..QDEPTH-2 do
        if n + 1 < wqueue[k].count then wqueue[k].item[n] := wqueue[k].item[n+1]; end;
      end;
      wqueue[k].count := wqueue[k].count - 1;
      undefine wqueue[k].item[wqueue[k].count];
      credit[k] := credit[k] + 1;
    end;

    -- read register, macro and request register
    readreg[k] := macro[k];
    if request[k].valid then
      macro[k].valid := true;
      macro[k].op    := request[k].op;
      if request[k].hit then
        macro[k].data := request[k].data;
      else
        macro[k].data := sram[k][WordOf(request[k].op.entry)];
      end;
    else
      undefine macro[k];
      macro[k].valid := false;
    end;

    undefine request[k];
    request[k].valid := false;
    if issue.valid & BankOf(issue.op.entry) = k then
      hit := false;
      for n : 0..QDEPTH-1 do
        if n < wqueue[k].count & wqueue[k].item[n].word = WordOf(issue.op.entry) then
          hit := true;
          hitdata := wqueue[k].item[n].data;
        end;
      end;
      request[k].valid := true;
      request[k].op    := issue.op;
      request[k].hit   := hit;
      if hit then request[k].data := hitdata; end;
    end;
  end;

  -- write-back and intake registers reach their bank queues
  if writeback[0].valid then
    Push(BankOf(writeback[0].entry), WordOf(writeback[0].entry), writeback[0].data);
  end;
  if intakewr[0].valid then
    Push(BankOf(intakewr[0].entry), WordOf(intakewr[0].entry), intakewr[0].data);
  end;

  -- ---- intake lane -------------------------------------------------------------
  undefine newiw;
  newiw.valid := false;
  if intake.valid & credit[BankOf(intake.entry)] > 0 then
    credit[BankOf(intake.entry)] := credit[BankOf(intake.entry)] - 1;
    next.state   := LIVE;
    next.attempt := 0;
    next.gen     := (golden[intake.entry].gen + 1) % GENS;
    next.slot    := intake.slot;
    golden[intake.entry] := next;
    timerref[intake.entry].valid := true;
    timerref[intake.entry].gen   := next.gen;
    timerref[intake.entry].slot  := next.slot;
    newiw.valid := true;
    newiw.entry := intake.entry;
    newiw.data  := next;
    undefine intake;
    intake.valid := false;
  end;

  -- ---- forwarding registers ------------------------------------------------------
  for age := WINDOW-1 to 1 by -1 do
    writeback[age] := writeback[age-1];
    intakewr[age]  := intakewr[age-1];
  end;
  writeback[0] := newwb;
  intakewr[0]  := newiw;

  -- ---- issue arbiter ---------------------------------------------------------------
  undefine chosen;
  chosen.valid := false;
  if cplsrc.valid & credit[BankOf(cplsrc.op.entry)] > 0 then
    chosen := cplsrc;
    undefine cplsrc;
    cplsrc.valid := false;
  elsif failsrc.valid & credit[BankOf(failsrc.op.entry)] > 0 then
    chosen := failsrc;
    undefine failsrc;
    failsrc.valid := false;
  elsif expsrc.valid & credit[BankOf(expsrc.op.entry)] > 0 then
    chosen := expsrc;
    undefine expsrc;
    expsrc.valid := false;
  end;
  if chosen.valid then
    b := BankOf(chosen.op.entry);
    credit[b] := credit[b] - 1;
  end;
  issue := chosen;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  undefine cplsrc;   cplsrc.valid  := false;
  undefine failsrc;  failsrc.valid := false;
  undefine expsrc;   expsrc.valid  := false;
  undefine intake;   intake.valid  := false;
  undefine handq;    handq.count   := 0;
  undefine issue;    issue.valid   := false;
  for k : bank_t do
    credit[k] := QDEPTH;
    undefine request[k];  request[k].valid := false;
    undefine macro[k];    macro[k].valid   := false;
    undefine readreg[k];  readreg[k].valid := false;
    undefine wqueue[k];   wqueue[k].count  := 0;
  end;
  for age : age_t do
    undefine writeback[age];  writeback[age].valid := false;
    undefine intakewr[age];   intakewr[age].valid  := false;
  end;

  events := 0;

  -- memory clear leaves every word FREE
  for e : entry_t do
    golden[e].state   := FREE;
    golden[e].attempt := 0;
    golden[e].gen     := 0;
    golden[e].slot    := 0;
    sram[BankOf(e)][WordOf(e)] := golden[e];
    undefine timerref[e];
    timerref[e].valid := false;
    for g : gen_t do pending[e][g] := false; end;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "credits cover queued and in-flight writes"
  forall k : bank_t do
    credit[k] + wqueue[k].count
    + (issue.valid & BankOf(issue.op.entry) = k ? 1 : 0)
    + (request[k].valid ? 1 : 0) + (macro[k].valid ? 1 : 0) + (readreg[k].valid ? 1 : 0)
    + (writeback[0].valid & BankOf(writeback[0].entry) = k ? 1 : 0)
    + (intakewr[0].valid & BankOf(intakewr[0].entry) = k ? 1 : 0)
    = QDEPTH
  end;

liveness "every operation is decided"
  Idle();

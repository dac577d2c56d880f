-- Brunig-LSU message ordering

const
  DEPTH: 2;
  CHAIN_DEPTH: 4;
  BANKS: 2;
  STREAM: 3;
  CHAIN_STREAM: 5;
  LOAD_STREAM: 2;
  STAGING: 2;
  TAG_FIFO_DEPTH: 2;
  REPLAY_DEPTH: 2;

  -- broken variants, all false for the real rules
  BUG_DROP_REPLAY_WHILE_ASLEEP: false;
  BUG_MODE_IGNORES_STORES: false;
  BUG_ARBITER_FIXED_PRIORITY: false;

type
  quad_t: 0..1;
  element_t: 0..3;
  local_t: 0..1;
  follower_t: 0..1;
  bank_t: 0..BANKS-1;
  tag_t: 0..CHAIN_DEPTH-1;
  slot_t: 0..CHAIN_DEPTH-1;
  count_t: 0..CHAIN_STREAM;
  epoch_t: 0..1;
  staging_t: 0..STAGING;
  fifo_index_t: 0..TAG_FIFO_DEPTH-1;
  fifo_count_t: 0..TAG_FIFO_DEPTH;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  skip_t: 0..3;

  mode_t: enum { OFF, FIFO, CHAIN, STORE_ADDRESS, STORE_DATA, INDIRECT,
                 FOLLOW_VALUE };
  entry_state_t: enum { FREE, WAITING, OUTSTANDING, READY };

  -- iteration and data_* are ghost fields used only by the checks
  entry_t: record
    state: entry_state_t;
    bank: bank_t;
    iteration: count_t;
    data_iteration: count_t;
    data_epoch: epoch_t;
  end;

  element_state_t: record
    mode: mode_t;
    closed: boolean;
    stream: count_t;
    allocate: tag_t;
    issue: tag_t;
    release: tag_t;
    accepted: count_t;
    issued: count_t;
    released: count_t;
    out_valid: boolean;
    skip: skip_t;
  end;

  request_t: record
    valid: boolean;
    element: element_t;
    tag: tag_t;
    store: boolean;
    iteration: count_t;
    epoch: epoch_t;
  end;

  log_t: record
    tag: tag_t;
    iteration: count_t;
    sequence: count_t;
  end;

var
  element: array [element_t] of element_state_t;
  table: array [quad_t] of array [slot_t] of entry_t;
  epoch: array [quad_t] of epoch_t;
  store_count: array [quad_t] of count_t;
  mode_write_left: boolean;
  asleep: array [quad_t] of boolean;

  -- quad arbiter
  bank_pointer: array [quad_t] of bank_t;
  element_pointer: array [quad_t] of array [bank_t] of local_t;
  bank_skip: array [quad_t] of array [bank_t] of skip_t;

  -- port partition and L1
  credit: array [quad_t] of array [bank_t] of 0..2;
  credit_return: array [quad_t] of array [bank_t] of boolean;
  bank_queue: array [bank_t] of array [quad_t] of request_t;
  l1_count: array [bank_t] of staging_t;
  l1: array [bank_t] of array [0..STAGING-1] of request_t;

  -- tag FIFO and replay
  fifo_count: fifo_count_t;
  fifo: array [fifo_index_t] of log_t;
  fifo_read: array [follower_t] of fifo_count_t;
  replay_credit: array [follower_t] of 0..REPLAY_DEPTH+1;
  replay_credit_return: array [follower_t] of replay_count_t;
  replay_count: array [follower_t] of replay_count_t;
  replay: array [follower_t] of array [replay_index_t] of log_t;

-- element functions

function QuadOf(e: element_t): quad_t;
begin
  return e / 2;
end;

function LocalOf(e: element_t): local_t;
begin
  return e % 2;
end;

function Partner(e: element_t): element_t;
begin
  return (e / 2) * 2 + 1 - e % 2;
end;

function FollowerElement(f: follower_t): element_t;
begin
  return 2 + f;
end;

function Tags(e: element_t): tag_t;
begin
  if element[e].mode = CHAIN then
    return CHAIN_DEPTH - 1;
  endif;
  return DEPTH - 1;
end;

function NextTag(e: element_t; t: tag_t): tag_t;
begin
  if t = Tags(e) then
    return 0;
  endif;
  return t + 1;
end;

function Slot(e: element_t; t: tag_t): slot_t;
begin
  if element[e].mode = CHAIN then
    return t;
  endif;
  return LocalOf(e) * DEPTH + t;
end;

function IsLoad(m: mode_t): boolean;
begin
  return m = FIFO | m = CHAIN | m = INDIRECT;
end;

function IsFollower(m: mode_t): boolean;
begin
  return m = FOLLOW_VALUE;
end;

function TakesInput(e: element_t): boolean;
begin
  return element[e].mode != OFF & !element[e].closed
         & element[e].accepted < element[e].stream;
end;

-- request at the head of an element

function HasRequest(e: element_t): boolean;
var q: quad_t; t: tag_t;
begin
  q := QuadOf(e);
  t := element[e].issue;
  if IsLoad(element[e].mode) then
    return table[q][Slot(e, t)].state = WAITING;
  elsif element[e].mode = STORE_ADDRESS then
    return table[q][Slot(e, t)].state = READY
           & table[q][Slot(Partner(e), t)].state = READY;
  endif;
  return false;
end;

function RequestBank(e: element_t): bank_t;
begin
  return table[QuadOf(e)][Slot(e, element[e].issue)].bank;
end;

function Eligible(q: quad_t; b: bank_t): boolean;
begin
  return credit[q][b] > 0
         & exists l: local_t do
             HasRequest(q * 2 + l) & RequestBank(q * 2 + l) = b
           endexists;
end;

-- sleep conditions

function PendingReplay(q: quad_t): boolean;
begin
  return exists f: follower_t do
           QuadOf(FollowerElement(f)) = q
           & IsFollower(element[FollowerElement(f)].mode)
           & fifo_read[f] < fifo_count
         endexists;
end;

function Idle(q: quad_t): boolean;
begin
  return (forall s: slot_t do table[q][s].state = FREE endforall)
         & (forall l: local_t do
              !element[q * 2 + l].out_valid & !element[q * 2 + l].closed
            endforall)
         & (forall b: bank_t do credit[q][b] = 1 endforall)
         & store_count[q] = 0
         & (forall f: follower_t do
              QuadOf(FollowerElement(f)) != q
              | (replay_count[f] = 0 & replay_credit_return[f] = 0)
            endforall);
end;

function ElementDone(e: element_t): boolean;
begin
  if element[e].mode = OFF then
    return true;
  elsif element[e].mode = STORE_ADDRESS | element[e].mode = STORE_DATA then
    return element[e].accepted = element[e].stream;
  endif;
  return element[e].accepted = element[e].stream
         & element[e].released = element[e].stream;
end;

function Quiescent(): boolean;
begin
  return !mode_write_left
         & (forall e: element_t do ElementDone(e) endforall)
         & (forall q: quad_t do Idle(q) endforall)
         & (forall b: bank_t do l1_count[b] = 0 endforall)
         & fifo_count = 0
         & (forall f: follower_t do
              !IsFollower(element[FollowerElement(f)].mode)
              | replay_credit[f] = REPLAY_DEPTH
            endforall);
end;

-- clear state

procedure ClearEntry(q: quad_t; s: slot_t);
begin
  table[q][s].state := FREE;
  undefine table[q][s].bank;
  undefine table[q][s].iteration;
  undefine table[q][s].data_iteration;
  undefine table[q][s].data_epoch;
end;

procedure ClearRequest(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure SetMode(e: element_t; m: mode_t; n: count_t);
begin
  element[e].mode := m;
  element[e].closed := false;
  element[e].stream := n;
  element[e].allocate := 0;
  element[e].issue := 0;
  element[e].release := 0;
  element[e].accepted := 0;
  element[e].issued := 0;
  element[e].released := 0;
  element[e].skip := 0;
end;

procedure Release(e: element_t; s: slot_t);
var q: quad_t;
begin
  q := QuadOf(e);
  assert !element[e].out_valid "release into a full output register";
  if table[q][s].data_iteration != table[q][s].iteration
     | table[q][s].data_epoch != epoch[q] then
    error "released value is not the one returned for its tag";
  endif;
  element[e].out_valid := true;
  element[e].released := element[e].released + 1;
  ClearEntry(q, s);
end;

-- free tag FIFO entries that every enabled follower has read
procedure CompactFifo();
begin
  while fifo_count > 0
        & (forall f: follower_t do
             !IsFollower(element[FollowerElement(f)].mode) | fifo_read[f] > 0
           endforall) do
    for i: fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      endif;
    endfor;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
    for f: follower_t do
      if IsFollower(element[FollowerElement(f)].mode) then
        fifo_read[f] := fifo_read[f] - 1;
      endif;
    endfor;
  endwhile;
end;

-- configurations

procedure Reset();
begin
  for e: element_t do
    SetMode(e, OFF, 0);
    element[e].out_valid := false;
  endfor;
  for q: quad_t do
    for s: slot_t do
      ClearEntry(q, s);
    endfor;
    epoch[q] := 0;
    store_count[q] := 0;
    asleep[q] := false;
    bank_pointer[q] := 0;
    for b: bank_t do
      element_pointer[q][b] := 0;
      bank_skip[q][b] := 0;
      credit[q][b] := 1;
      credit_return[q][b] := false;
      ClearRequest(bank_queue[b][q]);
    endfor;
  endfor;
  for b: bank_t do
    l1_count[b] := 0;
    for i: 0..STAGING-1 do
      ClearRequest(l1[b][i]);
    endfor;
  endfor;
  mode_write_left := false;
  fifo_count := 0;
  undefine fifo;
  for f: follower_t do
    fifo_read[f] := 0;
    replay_credit[f] := REPLAY_DEPTH;
    replay_credit_return[f] := 0;
    replay_count[f] := 0;
    undefine replay[f];
  endfor;
end;

startstate "two FIFO loads"
begin
  Reset();
  SetMode(0, FIFO, STREAM);
  SetMode(1, FIFO, STREAM);
end;

startstate "chain"
begin
  Reset();
  SetMode(0, CHAIN, CHAIN_STREAM);
end;

startstate "store align, then FIFO load, against a load stream in the other quad"
begin
  Reset();
  SetMode(0, STORE_ADDRESS, STREAM);
  SetMode(1, STORE_DATA, STREAM);
  SetMode(2, FIFO, STREAM);
  mode_write_left := true;
end;

startstate "indirect align with two followers"
begin
  Reset();
  SetMode(0, INDIRECT, STREAM);
  SetMode(1, INDIRECT, STREAM);
  SetMode(2, FOLLOW_VALUE, STREAM);
  SetMode(3, FOLLOW_VALUE, STREAM);
end;

-- PE input

ruleset e: element_t; b: bank_t do
  rule "PE input"
    TakesInput(e) & !asleep[QuadOf(e)]
    & (b = 0 | IsLoad(element[e].mode) | element[e].mode = STORE_ADDRESS)
    & (b = LocalOf(e) | element[e].mode != INDIRECT)
    & table[QuadOf(e)][Slot(e, element[e].allocate)].state = FREE
  ==>
  var q: quad_t; s: slot_t;
  begin
    q := QuadOf(e);
    s := Slot(e, element[e].allocate);
    table[q][s].iteration := element[e].accepted;

    -- allocate the entry at the next tag
    if IsLoad(element[e].mode) then
      table[q][s].state := WAITING;
      table[q][s].bank := b;
    else
      table[q][s].state := READY;
      if element[e].mode = STORE_ADDRESS then
        table[q][s].bank := b;
      endif;
      table[q][s].data_iteration := element[e].accepted;
      table[q][s].data_epoch := epoch[q];
    endif;

    element[e].allocate := NextTag(e, element[e].allocate);
    element[e].accepted := element[e].accepted + 1;
  end;
end;

ruleset e: element_t do
  rule "PE input wakes its quad"
    TakesInput(e) & asleep[QuadOf(e)]
  ==>
  begin
    asleep[QuadOf(e)] := false;
  end;
end;

-- PE output

ruleset e: element_t do
  rule "PE takes output"
    element[e].out_valid
  ==>
  begin
    assert !asleep[QuadOf(e)] "output taken from a sleeping quad";
    element[e].out_valid := false;
  end;
end;

-- quad arbiter

ruleset q: quad_t do
  rule "quad arbiter grants"
    exists b: bank_t do Eligible(q, b) endexists
  ==>
  var b: bank_t; l: local_t; e: element_t; s: slot_t; t: tag_t;
  begin
    -- pick the bank round robin
    b := bank_pointer[q];
    while !Eligible(q, b) do
      b := (b + 1) % BANKS;
    endwhile;

    -- pick the element round robin among those that want the bank
    l := element_pointer[q][b];
    while !(HasRequest(q * 2 + l) & RequestBank(q * 2 + l) = b) do
      l := (l + 1) % 2;
    endwhile;
    e := q * 2 + l;

    -- count grants that pass over a waiting element or bank
    for o: local_t do
      if o != l & HasRequest(q * 2 + o) then
        if RequestBank(q * 2 + o) = b then
          element[q * 2 + o].skip := element[q * 2 + o].skip + 1;
          assert element[q * 2 + o].skip <= 1 "element passed over twice on its bank";
        endif;
      endif;
    endfor;
    for c: bank_t do
      if c != b & Eligible(q, c) then
        bank_skip[q][c] := bank_skip[q][c] + 1;
        assert bank_skip[q][c] <= BANKS - 1 "bank passed over twice";
      endif;
    endfor;
    element[e].skip := 0;
    bank_skip[q][b] := 0;

    bank_pointer[q] := (b + 1) % BANKS;
    if !BUG_ARBITER_FIXED_PRIORITY then
      element_pointer[q][b] := (l + 1) % 2;
    endif;

    -- move the request into the bank queue entry of this quad
    t := element[e].issue;
    s := Slot(e, t);
    assert table[q][s].iteration = element[e].issued "request issued out of tag order";
    assert !bank_queue[b][q].valid "bank queue entry already full";
    bank_queue[b][q].valid := true;
    bank_queue[b][q].element := e;
    bank_queue[b][q].tag := t;
    bank_queue[b][q].iteration := table[q][s].iteration;
    bank_queue[b][q].epoch := epoch[q];
    if element[e].mode = STORE_ADDRESS then
      bank_queue[b][q].store := true;
      if table[q][Slot(Partner(e), t)].iteration != table[q][s].iteration then
        error "store joins address and data of different iterations";
      endif;
      ClearEntry(q, s);
      ClearEntry(q, Slot(Partner(e), t));
      store_count[q] := store_count[q] + 1;
    else
      bank_queue[b][q].store := false;
      table[q][s].state := OUTSTANDING;
    endif;
    credit[q][b] := credit[q][b] - 1;
    element[e].issue := NextTag(e, t);
    element[e].issued := element[e].issued + 1;
  end;
end;

-- bank queue to L1

ruleset b: bank_t; q: quad_t do
  rule "bank sends request to L1"
    bank_queue[b][q].valid & l1_count[b] < STAGING
  ==>
  begin
    l1[b][l1_count[b]] := bank_queue[b][q];
    l1_count[b] := l1_count[b] + 1;
    ClearRequest(bank_queue[b][q]);
    assert !credit_return[q][b] "second credit return in flight";
    credit_return[q][b] := true;
  end;
end;

ruleset q: quad_t; b: bank_t do
  rule "credit reaches quad"
    credit_return[q][b]
  ==>
  begin
    credit_return[q][b] := false;
    credit[q][b] := credit[q][b] + 1;
    assert credit[q][b] <= 1 "request credit above its limit";
  end;
end;

-- L1 responses in any order

ruleset b: bank_t; i: 0..STAGING-1 do
  rule "L1 responds"
    i < l1_count[b]
  ==>
  var r: request_t; e: element_t; q: quad_t; s: slot_t;
  begin
    r := l1[b][i];
    for j: 0..STAGING-2 do
      if j >= i & j + 1 < l1_count[b] then
        l1[b][j] := l1[b][j + 1];
      endif;
    endfor;
    ClearRequest(l1[b][l1_count[b] - 1]);
    l1_count[b] := l1_count[b] - 1;

    -- decode by tag and current mode only, as the hardware does
    e := r.element;
    q := QuadOf(e);
    if element[e].mode = STORE_ADDRESS then
      if store_count[q] = 0 then
        error "store response with no store outstanding";
      endif;
      if !r.store then
        error "load response taken as a store response";
      endif;
      store_count[q] := store_count[q] - 1;
    elsif IsLoad(element[e].mode) then
      s := Slot(e, r.tag);
      if table[q][s].state != OUTSTANDING then
        error "response for an entry that is not outstanding";
      endif;
      table[q][s].state := READY;
      table[q][s].data_iteration := r.iteration;
      table[q][s].data_epoch := r.epoch;
    else
      error "response for an element that issued no request";
    endif;
  end;
end;

-- FIFO and chain release

ruleset e: element_t do
  rule "release in tag order"
    (element[e].mode = FIFO | element[e].mode = CHAIN)
    & !element[e].out_valid
    & table[QuadOf(e)][Slot(e, element[e].release)].state = READY
  ==>
  var s: slot_t;
  begin
    s := Slot(e, element[e].release);
    assert table[QuadOf(e)][s].iteration = element[e].released "FIFO release out of tag order";
    Release(e, s);
    element[e].release := NextTag(e, element[e].release);
  end;
end;

-- indirect release and tag log

-- The stop latency of the log path is checked in the pick model, so the leader
-- here logs only into a free entry.

function Complete(t: tag_t): boolean;
begin
  return table[0][Slot(0, t)].state = READY & table[0][Slot(1, t)].state = READY;
end;

rule "leader pair releases oldest complete tag"
  element[0].mode = INDIRECT
  & !element[0].out_valid & !element[1].out_valid
  & fifo_count < TAG_FIFO_DEPTH
  & exists t: tag_t do t < DEPTH & Complete(t) endexists
==>
var ahead: element_t; t: tag_t; oldest: count_t;
begin
  -- search from the allocation pointer of the element that is further ahead
  if element[0].accepted >= element[1].accepted then
    ahead := 0;
  else
    ahead := 1;
  endif;
  t := element[ahead].allocate;
  while !Complete(t) do
    t := NextTag(0, t);
  endwhile;

  oldest := table[0][Slot(0, t)].iteration;
  for u: tag_t do
    if u < DEPTH then
      if Complete(u) & table[0][Slot(0, u)].iteration < oldest then
        error "indirect pick skipped an older complete tag";
      endif;
    endif;
  endfor;
  if table[0][Slot(1, t)].iteration != oldest then
    error "indirect pick joins operands of different iterations";
  endif;

  fifo[fifo_count].tag := t;
  fifo[fifo_count].iteration := oldest;
  fifo[fifo_count].sequence := element[0].released;
  fifo_count := fifo_count + 1;
  Release(0, Slot(0, t));
  Release(1, Slot(1, t));
end;

-- tag FIFO to followers

ruleset f: follower_t do
  rule "tag FIFO sends replay tag"
    IsFollower(element[FollowerElement(f)].mode)
    & fifo_read[f] < fifo_count & replay_credit[f] > 0
    & (!asleep[QuadOf(FollowerElement(f))] | BUG_DROP_REPLAY_WHILE_ASLEEP)
  ==>
  begin
    -- a sleeping quad has no clock to take the tag, so it is lost
    if !asleep[QuadOf(FollowerElement(f))] then
      assert replay_count[f] < REPLAY_DEPTH "replay queue overflow";
      replay[f][replay_count[f]] := fifo[fifo_read[f]];
      replay_count[f] := replay_count[f] + 1;
    endif;
    replay_credit[f] := replay_credit[f] - 1;
    fifo_read[f] := fifo_read[f] + 1;
    CompactFifo();
  end;
end;

ruleset f: follower_t do
  rule "replay credit reaches tag FIFO"
    replay_credit_return[f] > 0
  ==>
  begin
    replay_credit_return[f] := replay_credit_return[f] - 1;
    replay_credit[f] := replay_credit[f] + 1;
    assert replay_credit[f] <= REPLAY_DEPTH "replay credit above its limit";
  end;
end;

ruleset f: follower_t do
  rule "follower releases replayed tag"
    IsFollower(element[FollowerElement(f)].mode)
    & replay_count[f] > 0
    & !element[FollowerElement(f)].out_valid
    & table[QuadOf(FollowerElement(f))][Slot(FollowerElement(f), replay[f][0].tag)].state = READY
  ==>
  var e: element_t; s: slot_t;
  begin
    e := FollowerElement(f);
    s := Slot(e, replay[f][0].tag);
    if replay[f][0].sequence != element[e].released then
      error "follower release out of the logged order";
    endif;
    if table[QuadOf(e)][s].iteration != replay[f][0].iteration then
      error "follower entry holds another iteration than the logged one";
    endif;
    Release(e, s);

    for i: replay_index_t do
      if i + 1 < replay_count[f] then
        replay[f][i] := replay[f][i + 1];
      endif;
    endfor;
    undefine replay[f][replay_count[f] - 1];
    replay_count[f] := replay_count[f] - 1;
    replay_credit_return[f] := replay_credit_return[f] + 1;
  end;
end;

-- sleep and wake

ruleset q: quad_t do
  rule "quad goes to sleep"
    !asleep[q] & Idle(q) & !PendingReplay(q)
  ==>
  begin
    asleep[q] := true;
  end;
end;

ruleset q: quad_t do
  rule "pending replay wakes quad"
    asleep[q] & PendingReplay(q)
  ==>
  begin
    asleep[q] := false;
  end;
end;

-- mode write from the ring

ruleset q: quad_t do
  rule "ring traffic wakes quad"
    mode_write_left & asleep[q]
  ==>
  begin
    asleep[q] := false;
  end;
end;

rule "mode write closes the pair"
  mode_write_left & !asleep[0] & !asleep[1]
==>
begin
  mode_write_left := false;
  element[0].closed := true;
  element[1].closed := true;
end;

function NothingOutstanding(q: quad_t): boolean;
begin
  return (forall l: local_t do !HasRequest(q * 2 + l) endforall)
         & (forall s: slot_t do
              table[q][s].state != WAITING & table[q][s].state != OUTSTANDING
            endforall)
         & (store_count[q] = 0 | BUG_MODE_IGNORES_STORES);
end;

rule "mode write takes effect"
  element[0].closed & element[1].closed & !asleep[0] & NothingOutstanding(0)
==>
begin
  for s: slot_t do
    ClearEntry(0, s);
  endfor;
  epoch[0] := 1;
  SetMode(0, FIFO, LOAD_STREAM);
  SetMode(1, OFF, 0);
end;

-- Keep the final state from counting as a deadlock. Every other state must
-- have a rule enabled.
rule "quiescent"
  Quiescent()
==>
begin
end;

-- invariants

function RequestOwnsEntry(r: request_t): boolean;
var q: quad_t; s: slot_t;
begin
  if r.store then
    return true;
  endif;
  if !IsLoad(element[r.element].mode) then
    return false;
  endif;
  q := QuadOf(r.element);
  s := Slot(r.element, r.tag);
  return table[q][s].state = OUTSTANDING & table[q][s].iteration = r.iteration
         & r.epoch = epoch[q];
end;

function MessagesMatchEntries(): boolean;
var loads: array [quad_t] of 0..8; stores: array [quad_t] of 0..8;
    r: request_t; q: quad_t;
begin
  for q: quad_t do
    loads[q] := 0;
    stores[q] := 0;
  endfor;

  -- walk the L1 slots, then the bank queue entries
  for b: bank_t do
    for k: 0..STAGING+1 do
      if k < STAGING then
        r := l1[b][k];
      else
        r := bank_queue[b][k - STAGING];
      endif;
      if r.valid then
        if !RequestOwnsEntry(r) then
          return false;
        endif;
        q := QuadOf(r.element);
        if r.store then
          stores[q] := stores[q] + 1;
        else
          loads[q] := loads[q] + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- compare with outstanding entries and store counts
  for q: quad_t do
    if stores[q] != store_count[q] then
      return false;
    endif;
    for s: slot_t do
      if table[q][s].state = OUTSTANDING then
        if loads[q] = 0 then
          return false;
        endif;
        loads[q] := loads[q] - 1;
      endif;
    endfor;
    if loads[q] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "request credit conserved"
  forall q: quad_t do forall b: bank_t do
    credit[q][b] + (bank_queue[b][q].valid ? 1 : 0) + (credit_return[q][b] ? 1 : 0) = 1
  endforall endforall;

invariant "replay credit conserved"
  forall f: follower_t do
    !IsFollower(element[FollowerElement(f)].mode)
    | replay_credit[f] + replay_count[f] + replay_credit_return[f] = REPLAY_DEPTH
  endforall;

invariant "each request in flight owns one outstanding entry and the store count"
  MessagesMatchEntries();

invariant "sleeping quad is idle"
  forall q: quad_t do !asleep[q] | Idle(q) endforall;

-- Brunig-LSU message ordering

const
  QUAD_ELEMENTS: 4;
  DEPTH: 2;
  CHAIN_DEPTH: 4;
  SKID: 1;
  BANKS: 2;
  STREAM: 3;
  CHAIN_STREAM: 5;
  LOAD_STREAM: 2;
  RESTART_STREAM: 1;
  STAGING: 2;
  TAG_FIFO_DEPTH: 2;
  REPLAY_DEPTH: 2;

  -- Round robin over the banks and over the elements of each bank lets a
  -- store pass a waiting load once on the load's bank and twice on each
  -- other bank.
  STORE_RUN_LIMIT: 2 * BANKS - 1;

  -- broken variants, all false for the real rules
  BUG_DROP_REPLAY_WHILE_ASLEEP: false;
  BUG_MODE_IGNORES_STORES: false;
  BUG_ARBITER_FIXED_PRIORITY: false;
  BUG_MODE_WAITS_FOR_SKID: false;
  BUG_REWRITE_KEEPS_REPLAY_QUEUES: false;
  BUG_STORE_STAGE_IGNORES_LOADS: false;

type
  quad_t: 0..1;
  element_t: 0..2*QUAD_ELEMENTS-1;
  local_t: 0..QUAD_ELEMENTS-1;
  pair_local_t: 0..1;
  follower_t: 0..1;
  bank_t: 0..BANKS-1;
  tag_t: 0..CHAIN_DEPTH-1;
  slot_t: 0..QUAD_ELEMENTS*DEPTH-1;
  count_t: 0..CHAIN_STREAM;
  skid_t: 0..SKID;
  epoch_t: 0..1;
  loop_t: 0..1;
  store_run_t: 0..STORE_RUN_LIMIT+1;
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
    skid: skid_t;
    next_mode: mode_t;
    next_stream: count_t;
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
    loop: loop_t;
  end;

var
  element: array [element_t] of element_state_t;
  table: array [quad_t] of array [slot_t] of entry_t;
  epoch: array [quad_t] of epoch_t;
  store_count: array [quad_t] of count_t;
  asleep: array [quad_t] of boolean;

  -- ring writes still to come
  write_left: array [quad_t] of boolean;
  rewrite_left: boolean;

  -- quad arbiter
  bank_pointer: array [quad_t] of bank_t;
  element_pointer: array [quad_t] of array [bank_t] of local_t;
  bank_skip: array [quad_t] of array [bank_t] of skip_t;
  store_stage: array [quad_t] of boolean;
  store_run: array [quad_t] of store_run_t;

  -- port partition and L1
  credit: array [quad_t] of array [bank_t] of 0..2;
  credit_return: array [quad_t] of array [bank_t] of boolean;
  bank_queue: array [bank_t] of array [quad_t] of request_t;
  l1_count: array [bank_t] of staging_t;
  l1: array [bank_t] of array [0..STAGING-1] of request_t;

  -- tag FIFO and replay
  loop: loop_t;
  fifo_count: fifo_count_t;
  fifo: array [fifo_index_t] of log_t;
  fifo_read: array [follower_t] of fifo_count_t;
  replay_credit: array [follower_t] of 0..REPLAY_DEPTH+1;
  replay_credit_return: array [follower_t] of replay_count_t;
  replay_lost: array [follower_t] of replay_count_t;
  replay_count: array [follower_t] of replay_count_t;
  replay: array [follower_t] of array [replay_index_t] of log_t;

-- element functions

function QuadOf(e: element_t): quad_t;
begin
  return e / QUAD_ELEMENTS;
end;

function LocalOf(e: element_t): local_t;
begin
  return e % QUAD_ELEMENTS;
end;

function Leader(q: quad_t): element_t;
begin
  return q * QUAD_ELEMENTS;
end;

function Partner(e: element_t): element_t;
begin
  return (e / 2) * 2 + 1 - e % 2;
end;

function FollowerElement(f: follower_t): element_t;
begin
  return QUAD_ELEMENTS + f;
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

-- The PE holds the inputs of a restarted loop until the tag FIFO is rewritten.
function TakesInput(e: element_t): boolean;
begin
  return element[e].mode != OFF & !element[e].closed
         & element[e].accepted < element[e].stream
         & !(rewrite_left & epoch[QuadOf(e)] = 1);
end;

function BankFits(e: element_t; b: bank_t): boolean;
begin
  return (b = 0 | IsLoad(element[e].mode) | element[e].mode = STORE_ADDRESS)
         & (b = LocalOf(e) | element[e].mode != INDIRECT);
end;

function EntryFree(e: element_t): boolean;
begin
  return table[QuadOf(e)][Slot(e, element[e].allocate)].state = FREE;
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

function LoadRequest(e: element_t): boolean;
begin
  return IsLoad(element[e].mode) & HasRequest(e);
end;

-- A store granted last cycle holds the request register, which masks the
-- loads. It masks the stores as well while a load waits.
function StoreYield(q: quad_t): boolean;
begin
  return store_stage[q] & !BUG_STORE_STAGE_IGNORES_LOADS
         & exists l: local_t do LoadRequest(Leader(q) + l) endexists;
end;

function Wants(e: element_t): boolean;
begin
  if !HasRequest(e) then
    return false;
  elsif element[e].mode = STORE_ADDRESS then
    return !StoreYield(QuadOf(e));
  endif;
  return !store_stage[QuadOf(e)];
end;

function Eligible(q: quad_t; b: bank_t): boolean;
begin
  return credit[q][b] > 0
         & exists l: local_t do
             Wants(Leader(q) + l) & RequestBank(Leader(q) + l) = b
           endexists;
end;

function LoadWaits(q: quad_t): boolean;
begin
  return exists l: local_t do
           LoadRequest(Leader(q) + l)
           & credit[q][RequestBank(Leader(q) + l)] > 0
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
              !element[Leader(q) + l].out_valid & !element[Leader(q) + l].closed
            endforall)
         & (forall b: bank_t do credit[q][b] = 1 endforall)
         & store_count[q] = 0
         & !store_stage[q]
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
  return !rewrite_left
         & (forall q: quad_t do !write_left[q] endforall)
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
  element[e].skid := 0;
end;

procedure PlanWrite(e: element_t; m: mode_t; n: count_t);
begin
  element[e].next_mode := m;
  element[e].next_stream := n;
end;

procedure Allocate(e: element_t; b: bank_t);
var q: quad_t; s: slot_t;
begin
  q := QuadOf(e);
  s := Slot(e, element[e].allocate);
  table[q][s].iteration := element[e].accepted;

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
    undefine element[e].next_mode;
    undefine element[e].next_stream;
  endfor;
  for q: quad_t do
    for s: slot_t do
      ClearEntry(q, s);
    endfor;
    epoch[q] := 0;
    store_count[q] := 0;
    asleep[q] := false;
    write_left[q] := false;
    bank_pointer[q] := 0;
    store_stage[q] := false;
    store_run[q] := 0;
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
  rewrite_left := false;
  loop := 0;
  fifo_count := 0;
  undefine fifo;
  for f: follower_t do
    fifo_read[f] := 0;
    replay_credit[f] := REPLAY_DEPTH;
    replay_credit_return[f] := 0;
    replay_lost[f] := 0;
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

startstate "chain, then off"
begin
  Reset();
  SetMode(0, CHAIN, CHAIN_STREAM);
  PlanWrite(0, OFF, 0);
  PlanWrite(1, OFF, 0);
  write_left[0] := true;
end;

startstate "store align, then FIFO load, against a load stream in the other quad"
begin
  Reset();
  SetMode(0, STORE_ADDRESS, STREAM);
  SetMode(1, STORE_DATA, STREAM);
  SetMode(Leader(1), FIFO, LOAD_STREAM);
  PlanWrite(0, FIFO, LOAD_STREAM);
  PlanWrite(1, OFF, 0);
  write_left[0] := true;
end;

startstate "store align beside a FIFO load"
begin
  Reset();
  SetMode(0, STORE_ADDRESS, STORE_RUN_LIMIT + 1);
  SetMode(1, STORE_DATA, STORE_RUN_LIMIT + 1);
  SetMode(2, FIFO, 1);
end;

startstate "indirect align with two followers"
begin
  Reset();
  SetMode(0, INDIRECT, STREAM);
  SetMode(1, INDIRECT, STREAM);
  SetMode(FollowerElement(0), FOLLOW_VALUE, STREAM);
  SetMode(FollowerElement(1), FOLLOW_VALUE, STREAM);
end;

-- Both pairs are written at any point of the first loop, and the tag FIFO
-- after both writes have taken effect.
startstate "indirect loop restarted with one follower"
begin
  Reset();
  SetMode(0, INDIRECT, STREAM);
  SetMode(1, INDIRECT, STREAM);
  SetMode(FollowerElement(0), FOLLOW_VALUE, STREAM);
  PlanWrite(0, INDIRECT, RESTART_STREAM);
  PlanWrite(1, INDIRECT, RESTART_STREAM);
  PlanWrite(FollowerElement(0), FOLLOW_VALUE, RESTART_STREAM);
  PlanWrite(FollowerElement(1), OFF, 0);
  write_left[0] := true;
  write_left[1] := true;
  rewrite_left := true;
end;

-- PE input

ruleset e: element_t; b: bank_t do
  rule "PE input"
    TakesInput(e) & !asleep[QuadOf(e)] & BankFits(e, b) & EntryFree(e)
  ==>
  begin
    Allocate(e, b);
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
  var b: bank_t; l: local_t; e: element_t; s: slot_t; t: tag_t; store: boolean;
  begin
    -- pick the bank round robin
    b := bank_pointer[q];
    while !Eligible(q, b) do
      b := (b + 1) % BANKS;
    endwhile;

    -- pick the element round robin among those that want the bank
    l := element_pointer[q][b];
    while !(Wants(Leader(q) + l) & RequestBank(Leader(q) + l) = b) do
      l := (l + 1) % QUAD_ELEMENTS;
    endwhile;
    e := Leader(q) + l;
    store := element[e].mode = STORE_ADDRESS;

    -- count grants that pass over a waiting element or bank
    for o: local_t do
      if o != l & Wants(Leader(q) + o) then
        if RequestBank(Leader(q) + o) = b then
          element[Leader(q) + o].skip := element[Leader(q) + o].skip + 1;
          assert element[Leader(q) + o].skip <= 1 "element passed over twice on its bank";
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

    -- count store grants in a row that a load with a credit sees
    if store & LoadWaits(q) then
      store_run[q] := store_run[q] + 1;
    else
      store_run[q] := 0;
    endif;

    bank_pointer[q] := (b + 1) % BANKS;
    if !BUG_ARBITER_FIXED_PRIORITY then
      element_pointer[q][b] := (l + 1) % QUAD_ELEMENTS;
    endif;
    store_stage[q] := store;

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
    if store then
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

ruleset q: quad_t do
  rule "store stage leaves, nothing granted"
    store_stage[q] & !exists b: bank_t do Eligible(q, b) endexists
  ==>
  begin
    store_stage[q] := false;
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
  fifo[fifo_count].loop := loop;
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

function ReplayReady(f: follower_t): boolean;
begin
  return IsFollower(element[FollowerElement(f)].mode)
         & replay_count[f] > 0
         & table[QuadOf(FollowerElement(f))][Slot(FollowerElement(f), replay[f][0].tag)].state = READY;
end;

ruleset f: follower_t do
  rule "follower releases replayed tag"
    ReplayReady(f) & !element[FollowerElement(f)].out_valid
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

-- mode writes from the ring

ruleset q: quad_t do
  rule "ring traffic wakes quad"
    (exists r: quad_t do write_left[r] endexists) & asleep[q]
  ==>
  begin
    asleep[q] := false;
  end;
end;

function SkidFits(e: element_t; n: skid_t): boolean;
begin
  return n = 0
         | (element[e].mode != OFF & element[e].accepted + n <= element[e].stream);
end;

-- The skid words are chosen as the inputs close. While the inputs are open, a
-- word in a skid behaves as one that the PE still holds.
ruleset q: quad_t; first: skid_t; second: skid_t do
  rule "mode write closes the pair"
    write_left[q] & (forall r: quad_t do !asleep[r] endforall)
    & SkidFits(Leader(q), first) & SkidFits(Leader(q) + 1, second)
  ==>
  begin
    write_left[q] := false;
    element[Leader(q)].closed := true;
    element[Leader(q)].skid := first;
    element[Leader(q) + 1].closed := true;
    element[Leader(q) + 1].skid := second;
  end;
end;

ruleset e: element_t; b: bank_t do
  rule "skid word takes a tag"
    element[e].skid > 0 & !asleep[QuadOf(e)] & BankFits(e, b) & EntryFree(e)
  ==>
  begin
    Allocate(e, b);
    element[e].skid := element[e].skid - 1;
  end;
end;

function NothingOutstanding(q: quad_t): boolean;
begin
  return (forall k: pair_local_t do !HasRequest(Leader(q) + k) endforall)
         & (forall s: slot_t do
              s >= 2 * DEPTH
              | (table[q][s].state != WAITING & table[q][s].state != OUTSTANDING)
            endforall)
         & (store_count[q] = 0 | BUG_MODE_IGNORES_STORES);
end;

function SkidsEmpty(q: quad_t): boolean;
begin
  return forall k: pair_local_t do element[Leader(q) + k].skid = 0 endforall;
end;

function SkidCanTakeTag(q: quad_t): boolean;
begin
  return exists k: pair_local_t do
           element[Leader(q) + k].skid > 0 & EntryFree(Leader(q) + k)
         endexists;
end;

-- Report a release that only a full output register holds back. An indirect
-- pick held by a full tag FIFO does not count, because the followers may
-- never read on.
function PickWaiting(q: quad_t): boolean;
var e: element_t;
begin
  for k: pair_local_t do
    e := Leader(q) + k;
    if (element[e].mode = FIFO | element[e].mode = CHAIN)
       & table[q][Slot(e, element[e].release)].state = READY then
      return true;
    endif;
  endfor;
  for f: follower_t do
    if QuadOf(FollowerElement(f)) = q & ReplayReady(f) then
      return true;
    endif;
  endfor;
  return q = 0 & element[0].mode = INDIRECT & fifo_count < TAG_FIFO_DEPTH
         & exists t: tag_t do t < DEPTH & Complete(t) endexists;
end;

ruleset q: quad_t do
  rule "mode write takes effect"
    element[Leader(q)].closed & element[Leader(q) + 1].closed & !asleep[q]
    & NothingOutstanding(q)
    & (SkidsEmpty(q)
       | (!BUG_MODE_WAITS_FOR_SKID & !SkidCanTakeTag(q) & !PickWaiting(q)))
  ==>
  var e: element_t;
  begin
    for k: pair_local_t do
      e := Leader(q) + k;
      if element[e].skid > 0 & (element[e].mode = FIFO | element[e].mode = CHAIN) then
        error "mode write discarded a FIFO or chain skid word";
      endif;
    endfor;

    -- clear the replay queue without returning its credits
    for f: follower_t do
      if QuadOf(FollowerElement(f)) = q then
        replay_lost[f] := replay_lost[f] + replay_count[f];
        replay_count[f] := 0;
        undefine replay[f];
      endif;
    endfor;

    for s: slot_t do
      if s < 2 * DEPTH then
        ClearEntry(q, s);
      endif;
    endfor;
    epoch[q] := 1;
    for k: pair_local_t do
      e := Leader(q) + k;
      SetMode(e, element[e].next_mode, element[e].next_stream);
      undefine element[e].next_mode;
      undefine element[e].next_stream;
    endfor;
  end;
end;

-- tag FIFO rewrite

rule "tag FIFO rewrite"
  rewrite_left
  & (forall q: quad_t do !write_left[q] endforall)
  & (forall e: element_t do !element[e].closed endforall)
==>
begin
  rewrite_left := false;
  loop := 1;
  fifo_count := 0;
  undefine fifo;
  for f: follower_t do
    fifo_read[f] := 0;
    replay_credit[f] := REPLAY_DEPTH;
    replay_lost[f] := 0;

    -- drop the old loop's credits and send the restart word
    replay_credit_return[f] := 0;
    if !BUG_REWRITE_KEEPS_REPLAY_QUEUES then
      if asleep[QuadOf(FollowerElement(f))] then
        assert replay_count[f] = 0 "sleeping quad missed the restart word with tags queued";
      endif;
      replay_count[f] := 0;
      undefine replay[f];
    endif;
  endfor;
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

invariant "replay queue holds no tag of the old loop"
  forall f: follower_t do forall i: replay_index_t do
    i >= replay_count[f] | replay[f][i].loop = loop
  endforall endforall;

invariant "replay credit conserved"
  forall f: follower_t do
    !IsFollower(element[FollowerElement(f)].mode)
    | replay_credit[f] + replay_count[f] + replay_credit_return[f] + replay_lost[f]
      = REPLAY_DEPTH
  endforall;

invariant "store grants in a row past a waiting load stay bounded"
  forall q: quad_t do store_run[q] <= STORE_RUN_LIMIT endforall;

invariant "each request in flight owns one outstanding entry and the store count"
  MessagesMatchEntries();

invariant "sleeping quad is idle"
  forall q: quad_t do !asleep[q] | Idle(q) endforall;

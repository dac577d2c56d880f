-- Brunig-LSU pair pick

const
  DEPTH: 3;
  LOG_LATENCY: 2;
  STOP_LATENCY: 2;
  STOP_LEVEL: 5;
  TAG_FIFO_DEPTH: 6;
  WARMUP: 6;

  -- broken variants, all false for the real rules
  BUG_OUTPUT_WAITS_FOR_EMPTY: false;
  BUG_STOP_LEVEL_SHORT: false;
  BUG_JOINT_RELEASE_CHECKS_ONE_OUTPUT: false;

type
  side_t: 0..1;
  index_t: 0..DEPTH-1;
  pointer_t: 0..4*DEPTH-1;
  return_t: 0..2*DEPTH;
  fifo_count_t: 0..TAG_FIFO_DEPTH;
  log_stage_t: 0..LOG_LATENCY-1;
  stop_stage_t: 0..STOP_LATENCY-1;

  -- LOG releases into the tag log on any cycle that the stop allows, a burst
  -- that a pick of this depth with one return per cycle cannot produce
  mode_t: enum { FIFO, CHAIN, STORE, INDIRECT, LOG };
  entry_state_t: enum { FREE, OUTSTANDING, READY };

  -- iteration and data are ghost fields, the iteration counted modulo twice the tags
  entry_t: record
    state: entry_state_t;
    iteration: pointer_t;
    data: pointer_t;
  end;

var
  mode: mode_t;
  table: array [side_t] of array [index_t] of entry_t;
  allocate: array [side_t] of pointer_t;
  release: pointer_t;
  out_valid: array [side_t] of boolean;

  -- tag log path and stop
  log_path: array [log_stage_t] of boolean;
  stop_path: array [stop_stage_t] of boolean;
  fifo_count: fifo_count_t;

  -- throughput ghost state
  ideal: boolean;
  warm: 0..WARMUP;
  gap: 0..2;
  released_now: boolean;

-- geometry

function Tags(): pointer_t;
begin
  if mode = CHAIN then
    return 2 * DEPTH;
  endif;
  return DEPTH;
end;

function Wrap(p: 0..4*DEPTH): pointer_t;
begin
  return p % (2 * Tags());
end;

function Distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + 2 * Tags() - earlier) % (2 * Tags());
end;

function SideOf(p: pointer_t): side_t;
begin
  if mode = CHAIN then
    return (p % Tags()) / DEPTH;
  endif;
  return 0;
end;

function IndexOf(p: pointer_t): index_t;
begin
  return p % DEPTH;
end;

function Active(i: side_t): boolean;
begin
  return i = 0 | mode = STORE | mode = INDIRECT;
end;

function LogEnabled(): boolean;
begin
  return mode = INDIRECT | mode = LOG;
end;

-- next tag of side i is free, taken from the registered valid bits only
function CanAllocate(i: side_t): boolean;
var p: pointer_t;
begin
  p := allocate[i];
  if mode = CHAIN then
    return table[SideOf(p)][IndexOf(p)].state = FREE;
  endif;
  return table[i][IndexOf(p)].state = FREE;
end;

function BothReady(j: index_t): boolean;
begin
  return table[0][j].state = READY & table[1][j].state = READY;
end;

-- hardware pick

function AheadSide(): side_t;
begin
  if Distance(allocate[0], allocate[1]) <= Tags() then
    return 0;
  endif;
  return 1;
end;

function HeadReady(): boolean;
var p: pointer_t;
begin
  p := release;
  if mode = FIFO then
    return table[0][IndexOf(p)].state = READY;
  elsif mode = CHAIN then
    return table[SideOf(p)][IndexOf(p)].state = READY;
  elsif mode = STORE then
    return BothReady(IndexOf(p));
  endif;
  return false;
end;

function IndirectPick(): return_t;
var j: index_t;
begin
  j := IndexOf(allocate[AheadSide()]);
  for k: index_t do
    if BothReady(j) then
      return j;
    endif;
    j := (j + 1) % DEPTH;
  endfor;
  return DEPTH;
end;

-- reference pick, oldest by iteration

function OldestComplete(): return_t;
var best: return_t;
begin
  best := DEPTH;
  for j: index_t do
    if BothReady(j) then
      if best = DEPTH then
        best := j;
      elsif Distance(table[0][best].iteration, table[0][j].iteration) < Tags() then
        best := j;
      endif;
    endif;
  endfor;
  return best;
end;

function OldestOutstanding(): return_t;
var best: return_t; best_iteration: pointer_t; found: boolean;
begin
  best := 2 * DEPTH;
  found := false;
  for i: side_t do
    for j: index_t do
      if table[i][j].state = OUTSTANDING then
        if !found then
          best := i * DEPTH + j;
          best_iteration := table[i][j].iteration;
          found := true;
        elsif Distance(best_iteration, table[i][j].iteration) < Tags()
              & best_iteration != table[i][j].iteration then
          best := i * DEPTH + j;
          best_iteration := table[i][j].iteration;
        endif;
      endif;
    endfor;
  endfor;
  return best;
end;

function LargestGap(): 0..2;
begin
  if mode = INDIRECT then
    return 1;
  endif;
  return 0;
end;

-- start

procedure Reset(m: mode_t);
begin
  mode := m;
  for i: side_t do
    for j: index_t do
      table[i][j].state := FREE;
      undefine table[i][j].iteration;
      undefine table[i][j].data;
    endfor;
    allocate[i] := 0;
    out_valid[i] := false;
  endfor;
  release := 0;
  for k: log_stage_t do
    log_path[k] := false;
  endfor;
  for k: stop_stage_t do
    stop_path[k] := false;
  endfor;
  fifo_count := 0;
  ideal := true;
  warm := 0;
  gap := 0;
  released_now := false;
end;

ruleset m: mode_t do
  startstate
  begin
    Reset(m);
  end;
end;

-- one clock cycle

ruleset input0: boolean; input1: boolean; response: return_t;
        ready0: boolean; ready1: boolean; drain: boolean do
  rule "clock"
    (!input0 | CanAllocate(0))
    & (!input1 | (Active(1) & CanAllocate(1)))
    & (!ready0 | out_valid[0])
    & (!ready1 | out_valid[1])
    & (!drain | fifo_count > 0)
    & (response = 2 * DEPTH
       | table[response / DEPTH][response % DEPTH].state = OUTSTANDING)
  ==>
  var candidate: boolean; room: boolean; fire: boolean; pick: return_t;
      reference: return_t; j: index_t; p: pointer_t; level: fifo_count_t;
      logged: boolean; was_ideal: boolean;
  begin
    -- pick on registered state
    if mode = INDIRECT then
      pick := IndirectPick();
      reference := OldestComplete();
      if pick != reference then
        error "indirect pick is not the oldest complete tag";
      endif;
      candidate := pick != DEPTH;
    elsif mode = LOG then
      candidate := input0;
    else
      candidate := HeadReady();
    endif;

    -- room in the output stage, load enable is !valid || ready
    if BUG_OUTPUT_WAITS_FOR_EMPTY then
      room := !out_valid[0];
    else
      room := !out_valid[0] | ready0;
    endif;
    if mode = INDIRECT then
      if !BUG_JOINT_RELEASE_CHECKS_ONE_OUTPUT then
        room := room & (!out_valid[1] | ready1);
      endif;
      room := room & !stop_path[STOP_LATENCY - 1];
    elsif mode = LOG then
      room := !stop_path[STOP_LATENCY - 1];
    endif;
    fire := candidate & room;

    -- Track the ideal path. The guard holds low every input and ready that
    -- would change nothing, so only those that matter are asked for here.
    was_ideal := ideal;
    ideal := ideal
             & (input0 | !CanAllocate(0))
             & (input1 | !Active(1) | !CanAllocate(1))
             & (ready0 | !out_valid[0])
             & (ready1 | !out_valid[1])
             & (drain | fifo_count = 0)
             & response = OldestOutstanding();

    -- output registers
    for i: side_t do
      if out_valid[i] & (i = 0 ? ready0 : ready1) then
        out_valid[i] := false;
      endif;
    endfor;
    if fire & mode != LOG then
      if out_valid[0] | (mode = INDIRECT & out_valid[1]) then
        error "release overwrote an output word that was not taken";
      endif;
      out_valid[0] := true;
      if mode = INDIRECT then
        out_valid[1] := true;
      endif;
    endif;

    -- release frees the entry at the edge
    if fire & mode != LOG then
      if mode = INDIRECT then
        j := pick;
        if table[0][j].iteration != table[1][j].iteration then
          error "indirect release joins different iterations";
        endif;
        for i: side_t do
          if table[i][j].data != table[i][j].iteration then
            error "released value is not the one returned for its tag";
          endif;
          table[i][j].state := FREE;
          undefine table[i][j].iteration;
          undefine table[i][j].data;
        endfor;
      else
        p := release;
        for i: side_t do
          if (mode = STORE) | (i = SideOf(p)) then
            alias e: table[i][IndexOf(p)] do
              if e.iteration != Wrap(p) then
                error "release out of tag order";
              endif;
              if e.data != e.iteration then
                error "released value is not the one returned for its tag";
              endif;
              e.state := FREE;
              undefine e.iteration;
              undefine e.data;
            endalias;
          endif;
        endfor;
        release := Wrap(release + 1);
      endif;
    endif;

    -- data return sets the ready bit
    if response != 2 * DEPTH then
      alias e: table[response / DEPTH][response % DEPTH] do
        e.state := READY;
        e.data := e.iteration;
      endalias;
    endif;

    -- allocate on the registered valid bits
    for i: side_t do
      if mode != LOG & Active(i) & (i = 0 ? input0 : input1) & CanAllocate(i) then
        p := allocate[i];
        if mode = CHAIN then
          alias e: table[SideOf(p)][IndexOf(p)] do
            e.state := OUTSTANDING;
            e.iteration := p;
          endalias;
        else
          alias e: table[i][IndexOf(p)] do
            e.iteration := p;
            if mode = STORE then
              e.state := READY;
              e.data := p;
            else
              e.state := OUTSTANDING;
            endif;
          endalias;
        endif;
        allocate[i] := Wrap(p + 1);
      endif;
    endfor;

    -- tag log path, FIFO and stop
    if LogEnabled() then
      if BUG_STOP_LEVEL_SHORT then
        level := STOP_LEVEL - 1;
      else
        level := STOP_LEVEL;
      endif;
      logged := log_path[LOG_LATENCY - 1];
      for n: stop_stage_t do
        if STOP_LATENCY - 1 - n > 0 then
          stop_path[STOP_LATENCY - 1 - n] := stop_path[STOP_LATENCY - 2 - n];
        endif;
      endfor;
      stop_path[0] := TAG_FIFO_DEPTH - fifo_count < level;
      for n: log_stage_t do
        if LOG_LATENCY - 1 - n > 0 then
          log_path[LOG_LATENCY - 1 - n] := log_path[LOG_LATENCY - 2 - n];
        endif;
      endfor;
      log_path[0] := fire;
      if drain & fifo_count > 0 then
        fifo_count := fifo_count - 1;
      endif;
      if logged then
        if fifo_count = TAG_FIFO_DEPTH then
          error "tag FIFO overflow";
        endif;
        fifo_count := fifo_count + 1;
      endif;
    endif;

    -- sustained release on the ideal path
    released_now := fire;
    if ideal then
      if warm = WARMUP then
        if fire then
          gap := 0;
        elsif gap = LargestGap() then
          error "release rate fell below one per cycle with data present";
        else
          gap := gap + 1;
        endif;
      else
        warm := warm + 1;
      endif;
    elsif was_ideal then
      undefine warm;
      undefine gap;
    endif;
  end;
end;

-- invariants

invariant "entry belongs to the tag window of its pointer"
  forall i: side_t do forall j: index_t do
    table[i][j].state = FREE
    | (IndexOf(table[i][j].iteration) = j
       & (mode != CHAIN | SideOf(table[i][j].iteration) = i)
       & Distance(allocate[mode = CHAIN ? 0 : i], table[i][j].iteration) >= 1
       & Distance(allocate[mode = CHAIN ? 0 : i], table[i][j].iteration) <= Tags())
  endforall endforall;

function Occupied(i: side_t): pointer_t;
var n: pointer_t;
begin
  n := 0;
  for s: side_t do
    for j: index_t do
      if table[s][j].state != FREE & (s = i | mode = CHAIN) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "entries in use match the pointers"
  mode = INDIRECT
  | forall i: side_t do
      !Active(i) | Occupied(i) = Distance(allocate[i], release)
    endforall;

invariant "indirect entries of one tag hold the same iteration"
  mode != INDIRECT
  | forall j: index_t do
      table[0][j].state = FREE | table[1][j].state = FREE
      | table[0][j].iteration = table[1][j].iteration
    endforall;

liveness "a release is always reachable"
  released_now;

-- Shard pipeline, cycle by cycle

const
  WAYS: 2;
  BUCKETS: 2;
  KEYS: 4;
  STASH_DEPTH: 3;
  MAX_KICKS: 3;

  -- Scaled from 64 and 16 to keep the counters small. The bounded wait
  -- below is derived from these, so the argument carries over.
  HOLD_LIMIT: 4;
  WINDOW_GAP: 4;
  HOLD_LATENCY: 2;
  WAIT_BOUND: HOLD_LIMIT + WINDOW_GAP + HOLD_LATENCY + 4;

type
  way_t: 0..WAYS-1;
  bucket_t: 0..BUCKETS-1;
  key_t: 1..KEYS;
  cell_t: 0..KEYS;
  slot_t: 0..STASH_DEPTH-1;
  age_t: -2..5;

  status_t: enum { FREE, MOTION, LEFTOVER };

  stash_entry_t: record
    status: status_t;
    key: key_t;
  end;

  retry_t: enum { NO_RETRY, PENDING, READ };

  lookup_t: record
    valid: boolean;
    key: key_t;
    table_hit: boolean;
    absent_seen: boolean;
    present_seen: boolean;
    retry: retry_t;
    retry_hit: boolean;
  end;

  phase_t: enum {
    IDLE,
    PROBE_READ, PROBE_WAIT,
    PLAIN_WRITE,
    WALK_READ, WALK_WAIT, WALK_WRITE,
    LEFT_READ, LEFT_WAIT, LEFT_WRITE
  };

  op_t: enum { INSERT, DELETE };

  step_t: 0..7;

var
  table: array [way_t] of array [bucket_t] of cell_t;
  stash: array [slot_t] of stash_entry_t;
  lookups: array [age_t] of lookup_t;

  phase: phase_t;
  op: op_t;
  cmd_key: key_t;
  mover: slot_t;
  victim: slot_t;
  target_way: way_t;
  target_bucket: bucket_t;
  write_key: cell_t;
  placed: boolean;
  moves: 0..MAX_KICKS;
  delay: 0..3;
  left_slot: 0..STASH_DEPTH;
  release: 0..STASH_DEPTH;
  guard: 0..3;
  hold: 0..WAIT_BOUND+1;
  lk_hold: boolean;
  step: step_t;

  wait: 0..WAIT_BOUND+1;
  window_left: 0..2;
  gap: 0..WINDOW_GAP;
  hold_seen: 0..HOLD_LATENCY;

-- Bucket hashes
function hash(key: key_t; way: way_t): bucket_t;
begin
  switch key
  case 1: return 0;
  case 2: if way = 0 then return 1; else return 0; end;
  case 3: return 1;
  else return 0;
  end;
end;

-- Command script
-- Runs round a loop that starts and ends with the table of the start state.
-- INSERT X walks three moves and leaves C in the stash, and DELETE X puts C
-- back with a relocation write.
function script_op(position: step_t): op_t;
begin
  switch position
  case 0, 3, 6, 7: return INSERT;
  else return DELETE;
  end;
end;

function script_key(position: step_t): key_t;
begin
  switch position
  case 0, 1: return 4;
  case 2, 3: return 1;
  case 4, 7: return 2;
  else return 3;
  end;
end;

-- Table and stash queries
function in_table(key: key_t): boolean;
begin
  return exists w: way_t do table[w][hash(key, w)] = key end;
end;

function in_stash(key: key_t): boolean;
begin
  return exists s: slot_t do stash[s].status != FREE & stash[s].key = key end;
end;

function present(key: key_t): boolean;
begin
  return in_table(key) | in_stash(key);
end;

function free_slots(): 0..STASH_DEPTH;
var count: 0..STASH_DEPTH;
begin
  count := 0;
  for s: slot_t do
    if stash[s].status = FREE then count := count + 1; end;
  end;
  return count;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if stash[s].status = FREE then return s; end;
  end;
  error "no free stash slot";
  return 0;
end;

function lowest_empty(key: key_t): 0..WAYS;
begin
  for w: way_t do
    if table[w][hash(key, w)] = 0 then return w; end;
  end;
  return WAYS;
end;

function stash_slot(key: key_t): 0..STASH_DEPTH;
begin
  for s: slot_t do
    if stash[s].status != FREE & stash[s].key = key then return s; end;
  end;
  return STASH_DEPTH;
end;

-- Slot occupancy
-- A retry reads in the slot after the relocation write, at age 2
function slot_free(): boolean;
begin
  return !lookups[0].valid & !(lookups[1].valid & lookups[1].retry = PENDING);
end;

-- Relocation write rule
-- Only the lookup that read in w - 1 can miss the entry, because the entry's
-- stash slot is freed at the end of w + 1 and a lookup from w - 2 compares the
-- stash in w + 1.
function matching(way: way_t; bucket: bucket_t): boolean;
begin
  return lookups[1].valid & hash(lookups[1].key, way) = bucket;
end;

function relocation_allowed(): boolean;
begin
  if !slot_free() | guard > 0 then return false; end;
  if matching(target_way, target_bucket) & lookups[-1].valid then return false; end;
  return true;
end;

-- Pending engine access
function pending(): boolean;
begin
  switch phase
  case PROBE_READ, PLAIN_WRITE, WALK_READ, WALK_WRITE, LEFT_READ, LEFT_WRITE:
    return true;
  else
    return false;
  end;
end;

function can_issue(): boolean;
begin
  switch phase
  case PROBE_READ, PLAIN_WRITE, WALK_READ, LEFT_READ:
    return slot_free();
  case WALK_WRITE, LEFT_WRITE:
    return relocation_allowed();
  else
    return false;
  end;
end;

-- Result check
procedure finish(a: age_t; hit: boolean);
begin
  if !lookups[a].absent_seen & !hit then
    error "lookup of a key present throughout missed";
  end;
  if hit & !lookups[a].present_seen then
    error "lookup hit a key that was absent throughout";
  end;
  undefine lookups[a];
  lookups[a].valid := false;
end;

-- Overlap detection in the hit select
-- A lookup is affected when its last read came before the write and its last stash
-- compare comes after the free: a first read in w - 1 or a retry read there.
procedure flag_overlaps(way: way_t; bucket: bucket_t);
begin
  for a := 1 to 5 do
    if lookups[a].valid & hash(lookups[a].key, way) = bucket then
      if lookups[a].retry = READ & a = 3 then
        error "a retried lookup needs a second retry";
      end;
      if a = 1 then
        if lookups[a].retry != NO_RETRY then
          error "a retried lookup needs a second retry";
        end;
        if lookups[-1].valid then error "retry slot taken by a lookup"; end;
        lookups[a].retry := PENDING;
        lookups[a].retry_hit := false;
      end;
    end;
  end;
end;

-- Free a stash slot one cycle after its relocation write
procedure hold_release(slot: slot_t);
begin
  if release < STASH_DEPTH then error "two stash slots awaiting release"; end;
  release := slot;
end;

-- Walk step decision, once the read data is back
procedure walk_decide(key: key_t);
var empty: 0..WAYS;
var way: way_t;
begin
  empty := lowest_empty(key);
  if empty < WAYS then
    target_way := empty;
    target_bucket := hash(key, empty);
    placed := true;
  else
    way := moves % WAYS;
    target_way := way;
    target_bucket := hash(key, way);
    placed := false;
    victim := lowest_free();
    stash[victim].status := MOTION;
    stash[victim].key := table[way][target_bucket];
  end;
end;

-- Next leftover after slot left_slot
procedure next_leftover();
begin
  while left_slot < STASH_DEPTH & stash[left_slot].status != LEFTOVER do
    left_slot := left_slot + 1;
  end;
  if left_slot = STASH_DEPTH then
    phase := IDLE;
    undefine cmd_key;
    undefine left_slot;
  else
    phase := LEFT_READ;
  end;
end;

procedure clear_walk();
begin
  undefine mover;
  undefine victim;
  undefine target_way;
  undefine target_bucket;
  undefine write_key;
  undefine placed;
  undefine moves;
end;

startstate
begin
  for w: way_t do
    for b: bucket_t do
      table[w][b] := 0;
    end;
  end;
  table[0][0] := 1;
  table[0][1] := 3;
  table[1][0] := 2;
  for s: slot_t do
    undefine stash[s];
    stash[s].status := FREE;
  end;
  for a: age_t do
    undefine lookups[a];
    lookups[a].valid := false;
  end;
  phase := IDLE;
  step := 0;
  undefine op;
  undefine cmd_key;
  clear_walk();
  delay := 0;
  undefine left_slot;
  release := STASH_DEPTH;
  guard := 0;
  hold := 0;
  lk_hold := false;
  wait := 0;
  window_left := 0;
  gap := WINDOW_GAP;
  hold_seen := 0;
end;

-- One clock cycle
ruleset next: cell_t; start_window: boolean do
rule "cycle"
  (window_left = 0 | next = 0)
  & (!start_window | (lk_hold & gap = WINDOW_GAP & window_left = 0 & next = 0))
  & (start_window | !lk_hold | gap < WINDOW_GAP | window_left > 0 | hold_seen < HOLD_LATENCY)
==>
var issued: boolean;
var was_pending: boolean;
var relocated: boolean;
var hit: boolean;
var empty: 0..WAYS;
var slot: 0..STASH_DEPTH;
var freeing: 0..STASH_DEPTH;
begin
  issued := false;
  freeing := release;

  -- Read slot of first attempts
  if lookups[0].valid then
    lookups[0].table_hit := in_table(lookups[0].key);
  end;

  -- Retry read
  if lookups[2].valid & lookups[2].retry = PENDING then
    lookups[2].retry_hit := in_table(lookups[2].key);
    lookups[2].retry := READ;
  end;

  -- Presence seen by every lookup still open
  for a := 0 to 5 do
    if lookups[a].valid then
      if present(lookups[a].key) then
        lookups[a].present_seen := true;
      else
        lookups[a].absent_seen := true;
      end;
    end;
  end;

  -- Stash compare and merge, first attempt
  if lookups[3].valid then
    hit := lookups[3].table_hit | in_stash(lookups[3].key);
    if hit | lookups[3].retry = NO_RETRY then
      finish(3, hit);
    end;
  end;

  -- Stash compare and merge, retry
  if lookups[5].valid & lookups[5].retry = READ then
    hit := lookups[5].retry_hit | in_stash(lookups[5].key);
    finish(5, hit);
  end;

  -- Engine access in this slot
  was_pending := pending();
  relocated := false;
  if was_pending & can_issue() then
    issued := true;
    switch phase
    case PROBE_READ:
      phase := PROBE_WAIT;
      delay := 3;

    case WALK_READ:
      phase := WALK_WAIT;
      delay := 3;

    case LEFT_READ:
      phase := LEFT_WAIT;
      delay := 3;

    case PLAIN_WRITE:
      table[target_way][target_bucket] := write_key;
      clear_walk();
      if op = INSERT then
        phase := IDLE;
        undefine cmd_key;
      else
        left_slot := 0;
        next_leftover();
      end;

    case WALK_WRITE:
      relocated := true;
      flag_overlaps(target_way, target_bucket);
      table[target_way][target_bucket] := stash[mover].key;
      hold_release(mover);
      moves := moves + 1;
      if placed then
        phase := IDLE;
        undefine cmd_key;
        clear_walk();
      else
        mover := victim;
        undefine victim;
        undefine target_way;
        undefine target_bucket;
        undefine placed;
        if moves = MAX_KICKS then
          stash[mover].status := LEFTOVER;
          phase := IDLE;
          undefine cmd_key;
          clear_walk();
        else
          phase := WALK_READ;
        end;
      end;

    case LEFT_WRITE:
      relocated := true;
      flag_overlaps(target_way, target_bucket);
      table[target_way][target_bucket] := stash[left_slot].key;
      stash[left_slot].status := MOTION;
      hold_release(left_slot);
      undefine target_way;
      undefine target_bucket;
      left_slot := left_slot + 1;
      next_leftover();
    end;
  end;

  -- Spacing of relocation writes
  if relocated then
    guard := 3;
  elsif guard > 0 then
    guard := guard - 1;
  end;

  -- Read data back at the south end
  if delay > 0 & !issued then
    delay := delay - 1;
    if delay = 0 then
      switch phase
      case PROBE_WAIT:
        empty := lowest_empty(cmd_key);
        slot := stash_slot(cmd_key);
        if op = INSERT then
          if in_table(cmd_key) | slot < STASH_DEPTH then
            phase := IDLE;
            undefine cmd_key;
          elsif empty < WAYS then
            target_way := empty;
            target_bucket := hash(cmd_key, empty);
            write_key := cmd_key;
            phase := PLAIN_WRITE;
          elsif free_slots() >= 2 then
            mover := lowest_free();
            stash[mover].status := MOTION;
            stash[mover].key := cmd_key;
            moves := 0;
            phase := WALK_READ;
          else
            phase := IDLE;
            undefine cmd_key;
          end;
        else
          if in_table(cmd_key) then
            for w: way_t do
              if table[w][hash(cmd_key, w)] = cmd_key then
                target_way := w;
                target_bucket := hash(cmd_key, w);
              end;
            end;
            write_key := 0;
            phase := PLAIN_WRITE;
          elsif slot < STASH_DEPTH then
            undefine stash[slot];
            stash[slot].status := FREE;
            left_slot := 0;
            next_leftover();
          else
            phase := IDLE;
            undefine cmd_key;
          end;
        end;

      case WALK_WAIT:
        walk_decide(stash[mover].key);
        phase := WALK_WRITE;

      case LEFT_WAIT:
        empty := lowest_empty(stash[left_slot].key);
        if empty < WAYS then
          target_way := empty;
          target_bucket := hash(stash[left_slot].key, empty);
          phase := LEFT_WRITE;
        else
          left_slot := left_slot + 1;
          next_leftover();
        end;
      end;
    end;
  end;

  -- Stash slot of the previous cycle's relocation write
  if freeing < STASH_DEPTH then
    undefine stash[freeing];
    stash[freeing].status := FREE;
    release := STASH_DEPTH;
  end;

  -- Hold counter and observer
  if was_pending & !issued then
    if hold <= HOLD_LIMIT then hold := hold + 1; end;
    wait := wait + 1;
  else
    hold := 0;
    wait := 0;
  end;

  -- Top: empty window for lk_hold
  if start_window then
    window_left := 2;
    gap := 0;
    hold_seen := 0;
  elsif window_left > 0 then
    window_left := window_left - 1;
  end;
  if !start_window & lk_hold & gap = WINDOW_GAP & window_left = 0 then
    hold_seen := hold_seen + 1;
  elsif !lk_hold then
    hold_seen := 0;
  end;
  if gap < WINDOW_GAP & !start_window then gap := gap + 1; end;
  lk_hold := hold >= HOLD_LIMIT;

  -- Next command of the script
  if phase = IDLE then
    op := script_op(step);
    cmd_key := script_key(step);
    step := (step + 1) % 8;
    phase := PROBE_READ;
  end;

  -- Advance the pipeline one stage
  -- The last stash compare is in c + 7, so the merge in c + 8 still loads
  -- the output register.
  if lookups[5].valid then
    error "result not ready at fixed latency";
  end;
  for a := 5 to -1 by -1 do
    lookups[a] := lookups[a-1];
  end;
  undefine lookups[-2];
  lookups[-2].valid := false;
  if next > 0 then
    lookups[-2].valid := true;
    lookups[-2].key := next;
    lookups[-2].table_hit := false;
    lookups[-2].absent_seen := false;
    lookups[-2].present_seen := false;
    lookups[-2].retry := NO_RETRY;
  end;
end;
end;

-- Ownership
invariant "each key in one bucket at most, plus its copy in motion"
  forall k: key_t do
    (forall w1: way_t do forall w2: way_t do
      (w1 != w2 & table[w1][hash(k, w1)] = k) -> table[w2][hash(k, w2)] != k
    end end)
    & (forall s1: slot_t do forall s2: slot_t do
      (s1 != s2 & stash[s1].status != FREE & stash[s1].key = k) -> (stash[s2].status = FREE | stash[s2].key != k)
    end end)
    & (in_table(k) -> forall s: slot_t do stash[s].status = LEFTOVER -> stash[s].key != k end)
  end;

-- Stash reserve
invariant "one stash slot free between commands"
  phase = PROBE_READ -> free_slots() + (release < STASH_DEPTH ? 1 : 0) >= 1;

-- Bounded wait
invariant "a pending engine access completes"
  wait <= WAIT_BOUND;

-- Reachability of the interesting cases
cover "a retry read is made" exists a: age_t do lookups[a].valid & lookups[a].retry = READ end;
cover "lk_hold is raised" lk_hold;
cover "an empty window runs" window_left > 0;
cover "a leftover is placed" phase = LEFT_WRITE;
cover "a walk step is pending" phase = WALK_WRITE & wait > 0;

-- Shard command messages

const
  WAYS: 2;
  BUCKETS: 2;
  KEYS: 3;
  VALUES: 2;
  STASH_DEPTH: 3;
  MAX_KICKS: 2;
  IN_FLIGHT: 2;

type
  way_t: 0..WAYS-1;
  bucket_t: 0..BUCKETS-1;
  key_t: 1..KEYS;
  cell_t: 0..KEYS;
  value_t: 1..VALUES;
  slot_t: 0..STASH_DEPTH-1;
  flight_t: 0..IN_FLIGHT-1;

  entry_t: record
    key: cell_t;
    value: value_t;
  end;

  status_t: enum { FREE, MOTION, LEFTOVER };

  stash_entry_t: record
    status: status_t;
    key: key_t;
    value: value_t;
  end;

  -- Requests to a way, answers from it, and the relocation bus to the stash
  request_kind_t: enum { READ, WRITE, COPY };
  owner_t: enum { PROBE, WALK };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    owner: owner_t;
    flight: flight_t;
    bucket: bucket_t;
    entry: entry_t;
  end;

  answer_kind_t: enum { READ_DATA, WRITE_DONE };

  answer_t: record
    valid: boolean;
    kind: answer_kind_t;
    owner: owner_t;
    flight: flight_t;
    entry: entry_t;
  end;

  bus_t: record
    valid: boolean;
    entry: entry_t;
  end;

  read_state_t: enum { NOT_SENT, SENT, RECEIVED };

  flight_state_t: enum { EMPTY, PROBING, PROBED, UPDATING, INSERTING, WALKING };

  flight_entry_t: record
    state: flight_state_t;
    key: key_t;
    reads: array [way_t] of read_state_t;
    found: 0..WAYS;
    empty_ways: array [way_t] of boolean;
    write_sent: boolean;
  end;

  command_t: enum { NONE, INSERT, DELETE, SEARCH, RELOAD };
  outcome_t: enum { DONE, UPDATED, NOT_FOUND, FULL };

  walk_state_t: enum {
    WALK_IDLE, WALK_READING, WALK_COPYING, WALK_WRITING,
    LEFT_READING, LEFT_WRITING
  };

var
  table: array [way_t] of array [bucket_t] of entry_t;
  stash: array [slot_t] of stash_entry_t;
  hashes: array [key_t] of array [way_t] of bucket_t;

  to_way: array [way_t] of request_t;
  from_way: array [way_t] of answer_t;
  bus: bus_t;
  copied: 0..STASH_DEPTH;

  command: command_t;
  cmd_key: key_t;
  cmd_value: value_t;
  next_key: 1..KEYS+1;
  flights: array [flight_t] of flight_entry_t;
  oldest: flight_t;
  reload_full: boolean;

  walk: walk_state_t;
  mover: slot_t;
  target_way: way_t;
  placed: boolean;
  moves: 0..MAX_KICKS;
  walk_reads: array [way_t] of read_state_t;
  walk_empty: array [way_t] of boolean;
  left_slot: slot_t;

  expected: array [key_t] of 0..VALUES;
  started: boolean;
  outcome: outcome_t;
  answered: boolean;
  done_command: command_t;
  done_key: key_t;
  done_value: value_t;
  search_value: 0..VALUES;

-- Queries
function in_table(key: key_t): boolean;
begin
  return exists w: way_t do table[w][hashes[key][w]].key = key end;
end;

function stash_slot(key: key_t): 0..STASH_DEPTH;
begin
  for s: slot_t do
    if stash[s].status != FREE & stash[s].key = key then return s; end;
  end;
  return STASH_DEPTH;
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

function current_value(key: key_t): 0..VALUES;
var slot: 0..STASH_DEPTH;
begin
  for w: way_t do
    if table[w][hashes[key][w]].key = key then return table[w][hashes[key][w]].value; end;
  end;
  slot := stash_slot(key);
  if slot < STASH_DEPTH then return stash[slot].value; end;
  return 0;
end;

function channels_empty(): boolean;
begin
  return !bus.valid & copied = STASH_DEPTH
    & forall w: way_t do !to_way[w].valid & !from_way[w].valid end;
end;

function entry_of(key: key_t; value: value_t): entry_t;
var entry: entry_t;
begin
  entry.key := key;
  entry.value := value;
  return entry;
end;

function empty_entry(): entry_t;
var entry: entry_t;
begin
  undefine entry;
  entry.key := 0;
  return entry;
end;

-- Send a request to a way
procedure send(way: way_t; kind: request_kind_t; owner: owner_t; flight: flight_t; bucket: bucket_t; entry: entry_t);
begin
  if to_way[way].valid then error "request channel busy"; end;
  to_way[way].valid := true;
  to_way[way].kind := kind;
  to_way[way].owner := owner;
  to_way[way].flight := flight;
  to_way[way].bucket := bucket;
  to_way[way].entry := entry;
  if kind != WRITE then undefine to_way[way].entry; end;
  if owner = WALK then undefine to_way[way].flight; end;
end;

procedure clear_flight(f: flight_t);
begin
  undefine flights[f];
  flights[f].state := EMPTY;
end;

procedure start_probe(f: flight_t; key: key_t);
begin
  undefine flights[f];
  flights[f].state := PROBING;
  flights[f].key := key;
  for w: way_t do
    flights[f].reads[w] := NOT_SENT;
    flights[f].empty_ways[w] := false;
  end;
  flights[f].found := WAYS;
  flights[f].write_sent := false;
end;

procedure clear_walk();
begin
  walk := WALK_IDLE;
  undefine mover;
  undefine target_way;
  undefine placed;
  undefine moves;
  undefine walk_reads;
  undefine walk_empty;
  undefine left_slot;
end;

procedure start_walk_reads();
begin
  for w: way_t do
    walk_reads[w] := NOT_SENT;
    walk_empty[w] := false;
  end;
end;

-- End of a command
procedure finish(result: outcome_t);
begin
  outcome := result;
  answered := true;
  done_command := command;
  if command != RELOAD then done_key := cmd_key; end;
  if command = INSERT | command = RELOAD then done_value := cmd_value; end;
  if command = SEARCH & result = DONE then search_value := current_value(cmd_key); end;
  command := NONE;
  undefine cmd_key;
  undefine cmd_value;
  undefine next_key;
  undefine reload_full;
  for f: flight_t do clear_flight(f); end;
  clear_walk();
end;

-- Leftovers after a delete, in ascending slot order
procedure next_leftover(first: 0..STASH_DEPTH);
var slot: 0..STASH_DEPTH;
begin
  slot := first;
  while slot < STASH_DEPTH & stash[slot].status != LEFTOVER do
    slot := slot + 1;
  end;
  if slot = STASH_DEPTH then
    finish(DONE);
  else
    walk := LEFT_READING;
    left_slot := slot;
    start_walk_reads();
  end;
end;

-- A key of the command stream is done; start the next one
-- Each key keeps its own flight slot, so answers tagged with it stay valid.
function other(f: flight_t): flight_t;
begin
  return IN_FLIGHT - 1 - f;
end;

procedure retire(f: flight_t);
begin
  if command = RELOAD then
    clear_flight(f);
    if flights[other(f)].state != EMPTY then oldest := other(f); end;
    if next_key <= KEYS then
      start_probe(f, next_key);
      next_key := next_key + 1;
    end;
    if flights[0].state = EMPTY & flights[1].state = EMPTY then
      if reload_full then finish(FULL); else finish(DONE); end;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    for b: bucket_t do
      table[w][b] := empty_entry();
    end;
    undefine to_way[w];
    to_way[w].valid := false;
    undefine from_way[w];
    from_way[w].valid := false;
  end;
  for s: slot_t do
    undefine stash[s];
    stash[s].status := FREE;
  end;
  for k: key_t do
    for w: way_t do hashes[k][w] := 0; end;
    expected[k] := 0;
  end;
  undefine bus;
  bus.valid := false;
  copied := STASH_DEPTH;
  command := NONE;
  undefine cmd_key;
  undefine cmd_value;
  undefine next_key;
  undefine reload_full;
  for f: flight_t do clear_flight(f); end;
  oldest := 0;
  clear_walk();
  undefine outcome;
  answered := false;
  started := false;
  undefine done_command;
  undefine done_key;
  undefine done_value;
  undefine search_value;
end;

-- Choose the bucket hashes
ruleset k: key_t; w: way_t do
rule "choose a bucket hash"
  !started & hashes[k][w] = 0
==>
begin
  hashes[k][w] := 1;
end;
end;

-- Host: issue a command while the engine is idle
ruleset k: key_t; v: value_t do
rule "host INSERT"
  command = NONE & !answered
==>
begin
  started := true;
  command := INSERT;
  cmd_key := k;
  oldest := 0;
  cmd_value := v;
  start_probe(0, k);
end;

rule "host DELETE"
  command = NONE & !answered & v = 1
==>
begin
  started := true;
  command := DELETE;
  cmd_key := k;
  oldest := 0;
  start_probe(0, k);
end;

rule "host SEARCH"
  command = NONE & !answered & v = 1
==>
begin
  started := true;
  command := SEARCH;
  cmd_key := k;
  oldest := 0;
  start_probe(0, k);
end;
end;

ruleset v: value_t do
rule "host RELOAD"
  command = NONE & !answered
==>
begin
  started := true;
  command := RELOAD;
  cmd_value := v;
  reload_full := false;
  oldest := 0;
  start_probe(0, 1);
  start_probe(1, 2);
  next_key := 3;
end;
end;

-- Host: check the outcome against the table rules
rule "host takes the response"
  answered
==>
var value: 0..VALUES;
var before: 0..VALUES;
begin
  for k: key_t do
    value := current_value(k);
    before := expected[k];
    switch done_command
    case INSERT:
      if k = done_key then
        if before != 0 & outcome != UPDATED then error "INSERT of a present key not UPDATED"; end;
        if before = 0 & outcome = UPDATED then error "INSERT of an absent key UPDATED"; end;
        if outcome = FULL then
          if value != 0 then error "FULL changed the table"; end;
        elsif value != done_value then
          error "INSERT did not store its value";
        end;
      elsif value != before then
        if outcome = FULL then error "FULL changed the table"; else error "INSERT changed another key"; end;
      end;
    case DELETE:
      if k = done_key then
        if (before = 0) != (outcome = NOT_FOUND) then error "DELETE outcome wrong"; end;
        if value != 0 then error "DELETE left the key"; end;
      elsif value != before then
        error "DELETE changed another key";
      end;
    case SEARCH:
      if value != before then error "SEARCH changed the table"; end;
      if k = done_key then
        if (before = 0) != (outcome = NOT_FOUND) then error "SEARCH outcome wrong"; end;
        if before != 0 & search_value != before then error "SEARCH returned a wrong value"; end;
      end;
    case RELOAD:
      if value != done_value & !(value = 0 & before = 0 & outcome = FULL) then
        error "RELOAD lost or missed a key";
      end;
    end;
    expected[k] := value;
  end;
  answered := false;
  undefine outcome;
  undefine done_command;
  undefine done_key;
  undefine done_value;
  undefine search_value;
end;

-- Ways serve one request at a time
ruleset w: way_t do
rule "way serves a request"
  to_way[w].valid & !from_way[w].valid & (to_way[w].kind != COPY | !bus.valid)
==>
var request: request_t;
begin
  request := to_way[w];
  undefine to_way[w];
  to_way[w].valid := false;
  switch request.kind
  case READ:
    from_way[w].valid := true;
    from_way[w].kind := READ_DATA;
    from_way[w].owner := request.owner;
    if request.owner = PROBE then from_way[w].flight := request.flight; end;
    from_way[w].entry := table[w][request.bucket];
  case WRITE:
    table[w][request.bucket] := request.entry;
    from_way[w].valid := true;
    from_way[w].kind := WRITE_DONE;
    from_way[w].owner := request.owner;
    if request.owner = PROBE then from_way[w].flight := request.flight; end;
    undefine from_way[w].entry;
  case COPY:
    if table[w][request.bucket].key = 0 then error "victim bucket is empty"; end;
    bus.valid := true;
    bus.entry := table[w][request.bucket];
  end;
end;
end;

-- Stash takes a victim from the relocation bus
rule "stash takes a victim"
  bus.valid
==>
var slot: slot_t;
begin
  if free_slots() = 0 then error "victim arrives with the stash full"; end;
  slot := lowest_free();
  stash[slot].status := MOTION;
  stash[slot].key := bus.entry.key;
  stash[slot].value := bus.entry.value;
  copied := slot;
  undefine bus;
  bus.valid := false;
end;

-- Engine: issue probe reads, one way at a time
ruleset f: flight_t; w: way_t do
rule "engine sends a probe read"
  flights[f].state = PROBING & flights[f].reads[w] = NOT_SENT & !to_way[w].valid
  & walk = WALK_IDLE & !(f != oldest & flights[oldest].state = INSERTING)
==>
begin
  send(w, READ, PROBE, f, hashes[flights[f].key][w], empty_entry());
  flights[f].reads[w] := SENT;
end;
end;

-- Engine: take an answer from a way
ruleset w: way_t do
rule "engine takes an answer"
  from_way[w].valid
==>
var answer: answer_t;
var f: flight_t;
begin
  answer := from_way[w];
  undefine from_way[w];
  from_way[w].valid := false;

  if answer.owner = PROBE then
    f := answer.flight;
    if answer.kind = READ_DATA then
      if flights[f].state != PROBING then
        error "probe data that no probe waits for";
      elsif flights[f].reads[w] != SENT then
        error "probe data that no probe waits for";
      end;
      flights[f].reads[w] := RECEIVED;
      if answer.entry.key = flights[f].key then
        flights[f].found := w;
      end;
      flights[f].empty_ways[w] := answer.entry.key = 0;
    else
      if flights[f].state != UPDATING then
        error "write done that no update waits for";
      end;
      if command = INSERT & flights[f].found < WAYS then
        finish(UPDATED);
      elsif command = INSERT then
        finish(DONE);
      elsif command = DELETE then
        next_leftover(0);
      else
        retire(f);
      end;
    end;

  else
    if answer.kind = READ_DATA then
      if walk != WALK_READING & walk != LEFT_READING then
        error "walk data that no walk step waits for";
      elsif walk_reads[w] != SENT then
        error "walk data that no walk step waits for";
      end;
      walk_reads[w] := RECEIVED;
      walk_empty[w] := answer.entry.key = 0;
    else
      if walk = WALK_WRITING then
        -- Free the entry in motion once its write has landed
        undefine stash[mover];
        stash[mover].status := FREE;
        if moves < MAX_KICKS then moves := moves + 1; end;
        if placed then
          walk := WALK_IDLE;
        else
          mover := copied;
          copied := STASH_DEPTH;
          if moves = MAX_KICKS then
            stash[mover].status := LEFTOVER;
            walk := WALK_IDLE;
          else
            walk := WALK_READING;
            start_walk_reads();
          end;
        end;
        if walk = WALK_IDLE then
          if command = RELOAD then
            retire(oldest);
          else
            finish(DONE);
          end;
        end;
      elsif walk = LEFT_WRITING then
        undefine stash[left_slot];
        stash[left_slot].status := FREE;
        next_leftover(left_slot + 1);
      else
        error "write done that no walk step waits for";
      end;
    end;
  end;
end;
end;

-- Engine: a probe is complete
ruleset f: flight_t do
rule "engine ends a probe"
  flights[f].state = PROBING & !(f != oldest & flights[oldest].state = INSERTING) & forall w: way_t do flights[f].reads[w] = RECEIVED end
==>
var slot: 0..STASH_DEPTH;
var key: key_t;
begin
  key := flights[f].key;
  slot := stash_slot(key);
  switch command
  case SEARCH:
    if flights[f].found < WAYS | slot < STASH_DEPTH then finish(DONE); else finish(NOT_FOUND); end;

  case DELETE:
    if flights[f].found < WAYS then
      flights[f].state := UPDATING;
      send(flights[f].found, WRITE, PROBE, f, hashes[key][flights[f].found], empty_entry());
    elsif slot < STASH_DEPTH then
      undefine stash[slot];
      stash[slot].status := FREE;
      next_leftover(0);
    else
      finish(NOT_FOUND);
    end;

  else
    if flights[f].found < WAYS then
      flights[f].state := PROBED;
    elsif slot < STASH_DEPTH then
      stash[slot].value := cmd_value;
      if command = INSERT then finish(UPDATED); else retire(f); end;
    else
      flights[f].state := INSERTING;
    end;
  end;
end;
end;

-- Engine: write an update in place
ruleset f: flight_t do
rule "engine writes an update"
  flights[f].state = PROBED & !to_way[flights[f].found].valid
  & walk = WALK_IDLE & !(f != oldest & flights[oldest].state = INSERTING)
==>
var key: key_t;
begin
  key := flights[f].key;
  flights[f].state := UPDATING;
  send(flights[f].found, WRITE, PROBE, f, hashes[key][flights[f].found], entry_of(key, cmd_value));
end;
end;

-- Engine: insert of an absent key. Older keys finish and every access
-- already sent is answered first; younger keys are probed again after it.
ruleset f: flight_t do
rule "engine starts an insert"
  flights[f].state = INSERTING & walk = WALK_IDLE
  & f = oldest & channels_empty()
==>
var key: key_t;
var empty: 0..WAYS;
begin
  key := flights[f].key;
  if flights[other(f)].state != EMPTY then
    start_probe(other(f), flights[other(f)].key);
  end;
  empty := WAYS;
  for w: way_t do
    if empty = WAYS & flights[f].empty_ways[w] then empty := w; end;
  end;
  if empty < WAYS then
    flights[f].state := UPDATING;
    send(empty, WRITE, PROBE, f, hashes[key][empty], entry_of(key, cmd_value));
  elsif free_slots() >= 2 then
    mover := lowest_free();
    stash[mover].status := MOTION;
    stash[mover].key := key;
    stash[mover].value := cmd_value;
    moves := 0;
    walk := WALK_READING;
    start_walk_reads();
    flights[f].state := WALKING;
  elsif command = RELOAD then
    reload_full := true;
    retire(f);
  else
    finish(FULL);
  end;
end;
end;

-- Walk: read the buckets of the entry in motion or of a leftover
ruleset w: way_t do
rule "engine sends a walk read"
  (walk = WALK_READING | walk = LEFT_READING) & walk_reads[w] = NOT_SENT & !to_way[w].valid
==>
var key: key_t;
begin
  if walk = WALK_READING then key := stash[mover].key; else key := stash[left_slot].key; end;
  send(w, READ, WALK, 0, hashes[key][w], empty_entry());
  walk_reads[w] := SENT;
end;
end;

-- Walk: all reads back
rule "engine ends a walk read"
  (walk = WALK_READING | walk = LEFT_READING) & forall w: way_t do walk_reads[w] = RECEIVED end
==>
var key: key_t;
var empty: 0..WAYS;
begin
  empty := WAYS;
  for w: way_t do
    if empty = WAYS & walk_empty[w] then empty := w; end;
  end;
  if walk = LEFT_READING then
    key := stash[left_slot].key;
    if empty < WAYS then
      walk := LEFT_WRITING;
      stash[left_slot].status := MOTION;
      undefine walk_reads;
      undefine walk_empty;
      send(empty, WRITE, WALK, 0, hashes[key][empty], entry_of(key, stash[left_slot].value));
    else
      next_leftover(left_slot + 1);
    end;
  else
    key := stash[mover].key;
    undefine walk_reads;
    undefine walk_empty;
    if empty < WAYS then
      target_way := empty;
      placed := true;
      walk := WALK_WRITING;
      send(empty, WRITE, WALK, 0, hashes[key][empty], entry_of(key, stash[mover].value));
    else
      target_way := moves % WAYS;
      placed := false;
      walk := WALK_COPYING;
      send(target_way, COPY, WALK, 0, hashes[key][target_way], empty_entry());
    end;
  end;
end;

-- Walk: the victim is in the stash, now write the entry in motion
rule "engine writes the entry in motion"
  walk = WALK_COPYING & copied < STASH_DEPTH & !to_way[target_way].valid
==>
var key: key_t;
begin
  key := stash[mover].key;
  walk := WALK_WRITING;
  send(target_way, WRITE, WALK, 0, hashes[key][target_way], entry_of(key, stash[mover].value));
end;

-- Ownership
invariant "each key in one bucket at most, plus its copy in motion"
  forall k: key_t do
    (forall w1: way_t do forall w2: way_t do
      (w1 != w2 & table[w1][hashes[k][w1]].key = k) -> table[w2][hashes[k][w2]].key != k
    end end)
    & (forall s1: slot_t do forall s2: slot_t do
      (s1 != s2 & stash[s1].status != FREE & stash[s1].key = k) -> (stash[s2].status = FREE | stash[s2].key != k)
    end end)
    & (forall w: way_t do forall s: slot_t do
      (table[w][hashes[k][w]].key = k & stash[s].status != FREE & stash[s].key = k)
        -> (stash[s].status = MOTION & stash[s].value = table[w][hashes[k][w]].value)
    end end)
  end;

-- Stash reserve
invariant "one stash slot free between commands"
  command = NONE -> free_slots() >= 1;

-- Wrong-place entries
invariant "every stored key sits in one of its own buckets"
  forall w: way_t do forall b: bucket_t do
    table[w][b].key != 0 -> hashes[table[w][b].key][w] = b
  end end;

cover "a walk leaves a key in the stash" exists s: slot_t do stash[s].status = LEFTOVER end;
cover "a reload key waits for an older update" flights[other(oldest)].state = INSERTING & flights[oldest].state = UPDATING;
cover "a leftover is placed after a delete" walk = LEFT_WRITING;

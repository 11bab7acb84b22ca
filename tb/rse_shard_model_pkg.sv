// Shard table model

package rse_shard_model_pkg;

  import rse_pkg::*;
  import rse_hash_pkg::bucket_hash;
  import rse_hash_pkg::select_hash;

  typedef logic [KEY_BITS-1:0] key_bits_t;

  typedef struct packed {
    logic [63:0]  meta;
    logic [127:0] gid;
  } bucket_t;

  // checks: the GID check (bit 0) and meta check (bit 1) that failed when
  // a walk read the entry; a stash slot keeps them with its entry
  typedef struct packed {
    logic [1:0]  checks;
    logic        valid;
    logic [7:0]  func;
    logic [11:0] vport;
    key_bits_t   key;
  } entry_t;

  typedef struct packed {
    logic        hit;
    logic [7:0]  func;
    logic [11:0] vport;
    logic        perr;
  } lookup_t;

  typedef struct {
    int        way;
    int        index;
    key_bits_t key;
  } move_t;

  localparam int STASH_WAY = 4;

  // a walk needs two free stash slots to start
  localparam int WALK_SLOTS = 2;

  function automatic bucket_t make_bucket(entry_t entry, logic [1:0] flip);
    meta_word_t meta;
    bucket_t    bucket;
    meta = '0;
    meta.valid = entry.valid;
    meta.vni = entry.key[151:128];
    meta.func = entry.func;
    meta.vport = entry.vport;
    bucket.gid = entry.key[127:0];

    // flip[0] inverts the GID parity bit, flip[1] the meta parity bit
    meta.gid_parity = (^bucket.gid) ^ flip[0];
    meta.meta_parity = (^meta) ^ flip[1];
    bucket.meta = meta;
    return bucket;
  endfunction

  function automatic entry_t bucket_entry(bucket_t bucket);
    meta_word_t meta;
    entry_t     entry;
    meta = bucket.meta;
    entry.checks[0] = (^bucket.gid) ^ meta.gid_parity;
    entry.checks[1] = ^bucket.meta;
    entry.valid = meta.valid;
    entry.func = meta.func;
    entry.vport = meta.vport;
    entry.key = {meta.vni, bucket.gid};
    return entry;
  endfunction

  function automatic logic bucket_perr(bucket_t bucket);
    meta_word_t meta;
    meta = bucket.meta;
    return ((^bucket.gid) ^ meta.gid_parity) | (^bucket.meta);
  endfunction

  function automatic entry_t make_entry(key_bits_t key, logic [7:0] func, logic [11:0] vport);
    entry_t entry;
    entry.checks = 2'b00;
    entry.valid = 1'b1;
    entry.func = func;
    entry.vport = vport;
    entry.key = key;
    return entry;
  endfunction

  function automatic key_bits_t reload_key(key_bits_t base, int offset);
    key_bits_t key;
    key = base;
    key[31:0] = base[31:0] + 32'(offset);
    return key;
  endfunction

  class shard_table;
    bucket_t   buckets[WAYS][256];
    entry_t    stash[STASH_DEPTH];

    // what the last command did
    move_t     relocations[$];
    key_bits_t changed[$];
    int        kicks;
    int        walks;
    int        leftovers_made;
    int        leftovers_placed;
    int        top_slot;
    bit        revisited;
    bit        ambiguous;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (buckets[way, index]) buckets[way][index] = '0;
      foreach (stash[slot]) stash[slot] = '0;
      start_command();
    endfunction

    function void start_command();
      relocations.delete();
      changed.delete();
      kicks = 0;
      walks = 0;
      leftovers_made = 0;
      leftovers_placed = 0;
      top_slot = -1;
      revisited = 0;
      ambiguous = 0;
    endfunction

    function shard_table copy();
      shard_table other;
      other = new();
      foreach (buckets[way, index]) other.buckets[way][index] = buckets[way][index];
      foreach (stash[slot]) other.stash[slot] = stash[slot];
      return other;
    endfunction

    // basic queries
    function int index_of(int way, key_bits_t key);
      return int'(bucket_hash(way, key));
    endfunction

    // a bucket with a parity error holds no key and is not empty either
    function bit holds(int way, int index, key_bits_t key);
      entry_t entry;
      entry = bucket_entry(buckets[way][index]);
      return entry.valid && !bucket_perr(buckets[way][index]) && entry.key == key;
    endfunction

    // a flagged stash slot holds no key either
    function bit stash_holds(int slot, key_bits_t key);
      return stash[slot].valid && stash[slot].checks == 0 && stash[slot].key == key;
    endfunction

    function bit is_empty(int way, int index);
      return !buckets[way][index].meta[63];
    endfunction

    function int free_slots();
      int count;
      count = 0;
      foreach (stash[slot]) if (!stash[slot].valid) count++;
      return count;
    endfunction

    function int lowest_free();
      foreach (stash[slot]) begin
        if (!stash[slot].valid) begin
          if (slot > top_slot) top_slot = slot;
          return slot;
        end
      end
      return -1;
    endfunction

    function int occupancy();
      int count;
      count = 0;
      foreach (buckets[way, index]) if (buckets[way][index].meta[63]) count++;
      return count + STASH_DEPTH - free_slots();
    endfunction

    function lookup_t lookup(key_bits_t key);
      lookup_t result;
      bucket_t bucket;
      entry_t  entry;
      logic    perr;
      result = '0;
      for (int way = 0; way < WAYS; way++) begin
        bucket = buckets[way][index_of(way, key)];
        entry = bucket_entry(bucket);
        perr = bucket_perr(bucket);
        result.perr |= perr;
        if (!result.hit && !perr && entry.valid && entry.key == key) begin
          result.hit = 1'b1;
          result.func = entry.func;
          result.vport = entry.vport;
        end
      end
      foreach (stash[slot]) begin
        if (stash[slot].valid && stash[slot].checks != 0 && stash[slot].key == key) result.perr = 1'b1;
        if (!result.hit && stash_holds(slot, key)) begin
          result.hit = 1'b1;
          result.func = stash[slot].func;
          result.vport = stash[slot].vport;
        end
      end
      return result;
    endfunction

    // find a key for a command: ways first, then the stash
    function bit find(key_bits_t key, output int way, output int index);
      int copies;
      copies = 0;
      way = -1;
      index = -1;
      for (int probe = 0; probe < WAYS; probe++) begin
        if (holds(probe, index_of(probe, key), key)) begin
          copies++;
          if (way < 0) begin
            way = probe;
            index = index_of(probe, key);
          end
        end
      end
      foreach (stash[slot]) begin
        if (stash_holds(slot, key)) begin
          copies++;
          if (way < 0) begin
            way = STASH_WAY;
            index = slot;
          end
        end
      end
      if (copies > 1) ambiguous = 1;
      return way >= 0;
    endfunction

    function int lowest_empty_way(key_bits_t key);
      for (int way = 0; way < WAYS; way++) if (is_empty(way, index_of(way, key))) return way;
      return -1;
    endfunction

    // An entry that failed a check is written with that parity bit inverted,
    // so the bucket fails the same check.
    function void write_entry(int way, int index, entry_t entry);
      buckets[way][index] = make_bucket(entry, entry.checks);
    endfunction

    function void relocate(int way, int index, entry_t entry);
      move_t move;
      foreach (relocations[done]) begin
        if (relocations[done].way == way && relocations[done].index == index) revisited = 1;
      end
      move.way = way;
      move.index = index;
      move.key = entry.key;
      relocations.push_back(move);
      write_entry(way, index, entry);
    endfunction

    // commands
    function status_t insert(key_bits_t key, logic [7:0] func, logic [11:0] vport);
      int way, index, slot, moving, victim_way, moves;
      entry_t entry, victim;

      // update in place
      if (find(key, way, index)) begin
        if (way == STASH_WAY) begin
          stash[index].func = func;
          stash[index].vport = vport;
        end else begin
          entry = bucket_entry(buckets[way][index]);
          entry.func = func;
          entry.vport = vport;
          write_entry(way, index, entry);
        end
        changed.push_back(key);
        return STATUS_UPDATED;
      end

      // straight into an empty bucket
      entry = make_entry(key, func, vport);
      way = lowest_empty_way(key);
      if (way >= 0) begin
        write_entry(way, index_of(way, key), entry);
        changed.push_back(key);
        return STATUS_DONE;
      end

      // walk only with two free stash slots
      if (free_slots() < WALK_SLOTS) return STATUS_FULL;
      changed.push_back(key);
      walks++;
      moving = lowest_free();
      stash[moving] = entry;
      victim_way = 0;
      moves = 0;
      forever begin
        entry = stash[moving];
        way = lowest_empty_way(entry.key);
        if (way >= 0) begin
          relocate(way, index_of(way, entry.key), entry);
          stash[moving] = '0;
          return STATUS_DONE;
        end
        if (moves == MAX_KICKS) begin
          leftovers_made++;
          return STATUS_DONE;
        end

        // victim into the stash, mover into its bucket
        index = index_of(victim_way, entry.key);
        victim = bucket_entry(buckets[victim_way][index]);
        slot = lowest_free();
        stash[slot] = victim;
        relocate(victim_way, index, entry);
        stash[moving] = '0;
        moving = slot;
        moves++;
        kicks++;
        victim_way = (victim_way + 1) % WAYS;
      end
    endfunction

    function void place_leftovers();
      int way;
      foreach (stash[slot]) begin
        if (stash[slot].valid) begin
          way = lowest_empty_way(stash[slot].key);
          if (way >= 0) begin
            relocate(way, index_of(way, stash[slot].key), stash[slot]);
            stash[slot] = '0;
            leftovers_placed++;
          end
        end
      end
    endfunction

    // a delete that finds nothing places no leftover either
    function status_t delete_key(key_bits_t key);
      int way, index;
      if (!find(key, way, index)) return STATUS_NOT_FOUND;
      if (way == STASH_WAY) stash[index] = '0;
      else buckets[way][index] = '0;
      changed.push_back(key);
      place_leftovers();
      return STATUS_DONE;
    endfunction

    function status_t search(key_bits_t key, output entry_t entry, output int way, output int index);
      entry = '0;
      if (!find(key, way, index)) return STATUS_NOT_FOUND;
      if (way == STASH_WAY) entry = stash[index];
      else entry = bucket_entry(buckets[way][index]);
      return STATUS_DONE;
    endfunction

    function status_t read_loc(int way, int index, output entry_t entry, output logic perr);
      entry = '0;
      perr = 1'b0;
      if (way < WAYS && index < 256) begin
        entry = bucket_entry(buckets[way][index]);
        perr = bucket_perr(buckets[way][index]);
        return STATUS_DONE;
      end
      if (way == STASH_WAY && index < STASH_DEPTH) begin
        entry = stash[index];
        perr = stash[index].valid && stash[index].checks != 0;
        return STATUS_DONE;
      end
      return STATUS_BAD;
    endfunction

    function status_t write_loc(int way, int index, entry_t entry, logic [1:0] flip);
      entry_t old;
      if (way >= WAYS) return STATUS_BAD;
      old = bucket_entry(buckets[way][index]);
      if (old.valid) changed.push_back(old.key);
      if (entry.valid) changed.push_back(entry.key);
      buckets[way][index] = make_bucket(entry, flip);
      return STATUS_DONE;
    endfunction

    function status_t reload(key_bits_t base, int count, logic [7:0] func, logic [11:0] vport, int shard);
      status_t status, outcome;
      key_bits_t key;
      outcome = STATUS_DONE;
      for (int offset = 0; offset < count; offset++) begin
        key = reload_key(base, offset);
        if (int'(select_hash(key)) == shard) begin
          status = insert(key, func, vport + 12'(offset));
          if (status == STATUS_FULL) outcome = STATUS_FULL;
        end
      end
      return outcome;
    endfunction

    // keys held anywhere in the shard
    function void present(ref key_bits_t keys[$]);
      entry_t entry;
      keys.delete();
      foreach (buckets[way, index]) begin
        entry = bucket_entry(buckets[way][index]);
        if (entry.valid) keys.push_back(entry.key);
      end
      foreach (stash[slot]) if (stash[slot].valid) keys.push_back(stash[slot].key);
    endfunction

    function bit moved(key_bits_t key);
      foreach (relocations[done]) if (relocations[done].key == key) return 1;
      return 0;
    endfunction

    function bit bucket_written(key_bits_t key);
      foreach (relocations[done]) begin
        if (relocations[done].index == index_of(relocations[done].way, key)) return 1;
      end
      return 0;
    endfunction
  endclass

endpackage

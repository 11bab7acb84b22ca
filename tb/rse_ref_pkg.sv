// Barletta-RSE reference model

`timescale 1ns/1ps

package rse_ref_pkg;

  import rse_hash_pkg::select_hash;
  import rse_hash_pkg::bucket_hash;
  import rse_hash_pkg::SELECT_ROWS;
  import rse_hash_pkg::BUCKET_ROWS;

  // sizes and codes of the interface
  localparam int SHARDS = 8;
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int STASH_SLOTS = 12;
  localparam int STASH_KEPT_FREE = 2;
  localparam int MAX_MOVES = 16;

  localparam int FORM_NONE = 0;
  localparam int FORM_VXLAN_V4 = 1;
  localparam int FORM_VXLAN_V6 = 2;
  localparam int FORM_V4 = 3;
  localparam int FORM_V6 = 4;
  localparam int FORM_V1 = 5;

  localparam int CLASS_STEERED = 0;
  localparam int CLASS_MISS = 1;
  localparam int CLASS_NOT_STEERED = 2;
  localparam int CLASS_PARITY = 3;

  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_SEARCH = 3;
  localparam int OP_READ_LOC = 4;
  localparam int OP_WRITE_LOC = 5;
  localparam int OP_CLEAR = 6;
  localparam int OP_RELOAD = 7;

  localparam int ST_DONE = 0;
  localparam int ST_UPDATED = 1;
  localparam int ST_NOT_FOUND = 2;
  localparam int ST_FULL = 3;
  localparam int ST_BAD = 4;

  localparam int WAY_STASH = 4;

  // engine identity, revision 2
  localparam bit [31:0] ENGINE_ID = 32'h5253_4502;

  typedef bit [151:0] key_t;

  typedef struct {
    int   form;
    key_t key;
  } parse_t;

  typedef struct {
    bit        hit;
    bit        perr;
    bit [7:0]  func;
    bit [11:0] vport;
    int        way;
    int        index;
  } lookup_t;

  // In a stash slot, perr is the parity flag of the entry as a walk read it
  typedef struct {
    bit        valid;
    key_t      key;
    bit [7:0]  func;
    bit [11:0] vport;
    bit        perr;
  } bucket_t;

  // Header bytes

  function automatic bit [7:0] hdr_byte(bit [1023:0] hdr, int index);
    return hdr[1023 - 8 * index -: 8];
  endfunction

  function automatic bit [15:0] hdr_word(bit [1023:0] hdr, int index);
    return {hdr_byte(hdr, index), hdr_byte(hdr, index + 1)};
  endfunction

  function automatic bit [127:0] hdr_gid(bit [1023:0] hdr, int index);
    bit [127:0] gid;
    for (int n = 0; n < 16; n++) gid[127 - 8 * n -: 8] = hdr_byte(hdr, index + n);
    return gid;
  endfunction

  function automatic bit [127:0] mapped_gid(bit [1023:0] hdr, int index);
    return {80'h0, 16'hffff, hdr_byte(hdr, index), hdr_byte(hdr, index + 1),
            hdr_byte(hdr, index + 2), hdr_byte(hdr, index + 3)};
  endfunction

  // Parser
  // Every field that a form needs must end below byte 128, so each branch
  // checks the last byte that it reads before it reads it.

  function automatic parse_t parse_inner(bit [1023:0] hdr, int udp);
    parse_t result;
    int ether;
    int ip;
    bit [23:0] vni;
    result.form = FORM_NONE;
    result.key = '0;
    if ((hdr_byte(hdr, udp + 8) & 8'h08) == 0) return result;
    vni = {hdr_byte(hdr, udp + 12), hdr_byte(hdr, udp + 13), hdr_byte(hdr, udp + 14)};
    ether = udp + 28;
    if (hdr_word(hdr, ether) == 16'h8100) ether = ether + 4;
    ip = ether + 2;
    if (hdr_word(hdr, ether) == 16'h0800) begin
      if (ip + 23 > 127) return result;
      if (hdr_byte(hdr, ip) != 8'h45 || hdr_byte(hdr, ip + 9) != 8'd17) return result;
      if (hdr_word(hdr, ip + 22) != 16'd4791) return result;
      result.form = FORM_VXLAN_V4;
      result.key = {vni, mapped_gid(hdr, ip + 16)};
    end else if (hdr_word(hdr, ether) == 16'h86DD) begin
      if (ip + 43 > 127) return result;
      if (hdr_byte(hdr, ip + 6) != 8'd17) return result;
      if (hdr_word(hdr, ip + 42) != 16'd4791) return result;
      result.form = FORM_VXLAN_V6;
      result.key = {vni, hdr_gid(hdr, ip + 24)};
    end
    return result;
  endfunction

  function automatic parse_t parse_header(bit [1023:0] hdr);
    parse_t result;
    int ether;
    int ip;
    int udp;
    bit [15:0] port;
    bit [127:0] gid;
    result.form = FORM_NONE;
    result.key = '0;
    ether = 12;
    if (hdr_word(hdr, 12) == 16'h8100) ether = 16;
    ip = ether + 2;
    case (hdr_word(hdr, ether))
      16'h8915: begin
        result.form = FORM_V1;
        result.key = {24'h0, hdr_gid(hdr, ip + 24)};
      end
      16'h0800: begin
        if (hdr_byte(hdr, ip) != 8'h45 || hdr_byte(hdr, ip + 9) != 8'd17) return result;
        udp = ip + 20;
        port = hdr_word(hdr, udp + 2);
        gid = mapped_gid(hdr, ip + 16);
        if (port == 16'd4791) begin
          result.form = FORM_V4;
          result.key = {24'h0, gid};
        end else if (port == 16'd4789) begin
          result = parse_inner(hdr, udp);
        end
      end
      16'h86DD: begin
        if (hdr_byte(hdr, ip + 6) != 8'd17) return result;
        udp = ip + 40;
        port = hdr_word(hdr, udp + 2);
        gid = hdr_gid(hdr, ip + 24);
        if (port == 16'd4791) begin
          result.form = FORM_V6;
          result.key = {24'h0, gid};
        end else if (port == 16'd4789) begin
          result = parse_inner(hdr, udp);
        end
      end
      default: ;
    endcase
    return result;
  endfunction

  // Hashes

  function automatic int shard_of(key_t key);
    return int'(select_hash(key));
  endfunction

  function automatic int bucket_of(int way, key_t key);
    return int'(bucket_hash(way, key));
  endfunction

  // Solve for the 35 lowest key bits that give the wanted shard and bucket
  // indices. The 35 hash rows are independent on those bits alone, so the
  // system always has exactly one solution for any upper bits.
  function automatic key_t key_with_hashes(key_t upper, int shard, int index0, int index1,
                                           int index2, int index3);
    bit [34:0] rows [35];
    bit        target [35];
    bit [34:0] low;
    bit [34:0] swap_row;
    bit        swap_bit;
    key_t      key;
    int        indices [4];
    int        pivot;
    indices[0] = index0;
    indices[1] = index1;
    indices[2] = index2;
    indices[3] = index3;
    key = upper;
    key[34:0] = '0;
    for (int r = 0; r < 3; r++) begin
      rows[r] = SELECT_ROWS[r][34:0];
      target[r] = ((shard >> r) & 1) ^ (^(key & SELECT_ROWS[r]));
    end
    for (int way = 0; way < 4; way++) begin
      for (int b = 0; b < 8; b++) begin
        rows[3 + 8 * way + b] = BUCKET_ROWS[way][b][34:0];
        target[3 + 8 * way + b] = ((indices[way] >> b) & 1) ^ (^(key & BUCKET_ROWS[way][b]));
      end
    end

    // eliminate column by column
    for (int col = 0; col < 35; col++) begin
      pivot = -1;
      for (int r = col; r < 35; r++) begin
        if (pivot < 0 && rows[r][col]) pivot = r;
      end
      if (pivot < 0) begin
        $error("rse_ref_pkg: hash rows are singular at column %0d", col);
        return key;
      end
      swap_row = rows[col];
      rows[col] = rows[pivot];
      rows[pivot] = swap_row;
      swap_bit = target[col];
      target[col] = target[pivot];
      target[pivot] = swap_bit;
      for (int r = 0; r < 35; r++) begin
        if (r != col && rows[r][col]) begin
          rows[r] = rows[r] ^ rows[col];
          target[r] = target[r] ^ target[col];
        end
      end
    end
    for (int col = 0; col < 35; col++) low[col] = target[col];
    key[34:0] = low;
    return key;
  endfunction

  // Descriptor

  function automatic bit [47:0] make_descriptor(int desc_class, bit drop, bit mirror,
                                                bit [11:0] vport, bit [7:0] func,
                                                bit [11:0] mirror_vport, int form, bit retried);
    bit [47:0] desc;
    desc = '0;
    desc[47:46] = desc_class[1:0];
    desc[45] = drop;
    desc[44] = mirror;
    desc[43:32] = vport;
    desc[31:24] = func;
    desc[23:12] = mirror_vport;
    desc[11:9] = form[2:0];
    desc[8] = retried;
    return desc;
  endfunction

  // Predict a descriptor from a parse, a lookup, MISS_ACTION and the rule
  // of the entry's function.
  function automatic bit [47:0] predict_descriptor(int form, lookup_t look, bit [13:0] miss_action,
                                                   bit [31:0] rule, bit retried);
    if (form == FORM_NONE)
      return make_descriptor(CLASS_NOT_STEERED, miss_action[13], 0, miss_action[11:0], 0, 0, FORM_NONE, 0);
    if (look.perr)
      return make_descriptor(CLASS_PARITY, miss_action[12], 0, miss_action[11:0], 0, 0, form, retried);
    if (!look.hit)
      return make_descriptor(CLASS_MISS, miss_action[12], 0, miss_action[11:0], 0, 0, form, retried);
    return make_descriptor(CLASS_STEERED, rule[31], rule[30], look.vport, look.func, rule[11:0],
                           form, retried);
  endfunction

  function automatic string descriptor_text(bit [47:0] desc);
    return $sformatf("class %0d drop %0d mirror %0d vport %03x func %02x mvport %03x form %0d retried %0d",
                     desc[47:46], desc[45], desc[44], desc[43:32], desc[31:24], desc[23:12],
                     desc[11:9], desc[8]);
  endfunction

  // One shard: four ways of 256 buckets and the stash

  class rse_ref_shard;
    int      id;
    bucket_t buckets [WAYS][BUCKETS];
    bit      stash_used [STASH_SLOTS];
    bucket_t stash [STASH_SLOTS];
    int      moves;
    int      top_slot;  // highest stash slot that the last INSERT took


    function new(int shard_id);
      id = shard_id;
      clear();
    endfunction

    function void clear();
      bucket_t empty;
      empty = '{default: '0};
      for (int way = 0; way < WAYS; way++)
        for (int index = 0; index < BUCKETS; index++) buckets[way][index] = empty;
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        stash_used[slot] = 0;
        stash[slot] = empty;
      end
      top_slot = -1;
    endfunction

    // A bucket or stash slot that failed its parity check holds no key
    function bit holds(bucket_t bucket, key_t key);
      return bucket.valid && !bucket.perr && bucket.key == key;
    endfunction

    // Lookup as the header path does it
    function lookup_t lookup(key_t key);
      lookup_t result;
      bucket_t bucket;
      result = '{default: 0};
      result.way = -1;
      for (int way = 0; way < WAYS; way++) begin
        bucket = buckets[way][bucket_of(way, key)];
        if (bucket.perr) result.perr = 1;
        if (!result.hit && holds(bucket, key)) begin
          result.hit = 1;
          result.func = bucket.func;
          result.vport = bucket.vport;
          result.way = way;
          result.index = bucket_of(way, key);
        end
      end
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (stash_used[slot] && stash[slot].perr && stash[slot].key == key) result.perr = 1;
        if (!result.hit && stash_used[slot] && holds(stash[slot], key)) begin
          result.hit = 1;
          result.func = stash[slot].func;
          result.vport = stash[slot].vport;
          result.way = WAY_STASH;
          result.index = slot;
        end
      end
      return result;
    endfunction

    function int free_slots();
      int count;
      count = 0;
      for (int slot = 0; slot < STASH_SLOTS; slot++) if (!stash_used[slot]) count++;
      return count;
    endfunction

    function int lowest_free_slot();
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (!stash_used[slot]) begin
          if (slot > top_slot) top_slot = slot;
          return slot;
        end
      end
      return -1;
    endfunction

    function int lowest_empty_way(key_t key);
      for (int way = 0; way < WAYS; way++) if (!buckets[way][bucket_of(way, key)].valid) return way;
      return -1;
    endfunction

    function bucket_t fresh(key_t key, bit [7:0] func, bit [11:0] vport);
      bucket_t entry;
      entry.valid = 1;
      entry.key = key;
      entry.func = func;
      entry.vport = vport;
      entry.perr = 0;
      return entry;
    endfunction

    // INSERT
    function int insert(key_t key, bit [7:0] func, bit [11:0] vport);
      lookup_t found;
      int way;
      int motion_slot;
      int victim_slot;
      int victim_way;
      int index;
      bucket_t motion;
      moves = 0;
      top_slot = -1;
      found = lookup(key);
      if (found.hit) begin
        if (found.way == WAY_STASH) begin
          stash[found.index].func = func;
          stash[found.index].vport = vport;
        end else begin
          buckets[found.way][found.index].func = func;
          buckets[found.way][found.index].vport = vport;
        end
        return ST_UPDATED;
      end
      way = lowest_empty_way(key);
      if (way >= 0) begin
        buckets[way][bucket_of(way, key)] = fresh(key, func, vport);
        return ST_DONE;
      end
      if (free_slots() < STASH_KEPT_FREE) return ST_FULL;

      // Walk from the stash. A victim keeps its parity flag through the
      // stash and is written back failing the same check.
      motion_slot = lowest_free_slot();
      stash_used[motion_slot] = 1;
      stash[motion_slot] = fresh(key, func, vport);
      victim_way = 0;
      forever begin
        // After the last move the entry in motion stays in the stash, even
        // where one of its buckets is empty.
        if (moves == MAX_MOVES) return ST_DONE;
        motion = stash[motion_slot];
        way = lowest_empty_way(motion.key);
        if (way >= 0) begin
          buckets[way][bucket_of(way, motion.key)] = motion;
          stash_used[motion_slot] = 0;
          return ST_DONE;
        end
        index = bucket_of(victim_way, motion.key);
        victim_slot = lowest_free_slot();
        stash_used[victim_slot] = 1;
        stash[victim_slot] = buckets[victim_way][index];
        buckets[victim_way][index] = motion;
        stash_used[motion_slot] = 0;
        motion_slot = victim_slot;
        victim_way = (victim_way + 1) % WAYS;
        moves++;
      end
    endfunction

    // DELETE
    function int delete_key(key_t key);
      lookup_t found;
      bucket_t empty;
      int way;
      empty = '{default: '0};
      moves = 0;
      found = lookup(key);
      if (!found.hit) return ST_NOT_FOUND;
      if (found.way == WAY_STASH) stash_used[found.index] = 0;
      else buckets[found.way][found.index] = empty;
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (stash_used[slot]) begin
          way = lowest_empty_way(stash[slot].key);
          if (way >= 0) begin
            buckets[way][bucket_of(way, stash[slot].key)] = stash[slot];
            stash_used[slot] = 0;
            moves++;
          end
        end
      end
      return ST_DONE;
    endfunction

    // READ_LOC: a free stash slot reads as not valid, its other fields open
    function int read_loc(int way, int index, output bucket_t bucket);
      bucket = '{default: '0};
      if (way < WAYS) begin
        bucket = buckets[way][index];
        return ST_DONE;
      end
      if (way == WAY_STASH && index < STASH_SLOTS) begin
        bucket = stash[index];
        bucket.valid = stash_used[index];
        bucket.perr = stash_used[index] && stash[index].perr;
        return ST_DONE;
      end
      return ST_BAD;
    endfunction

    function int write_loc(int way, int index, key_t key, bit [7:0] func, bit [11:0] vport,
                           bit valid, bit [1:0] flip);
      if (way >= WAYS) return ST_BAD;
      buckets[way][index].valid = valid;
      buckets[way][index].key = key;
      buckets[way][index].func = func;
      buckets[way][index].vport = vport;
      buckets[way][index].perr = |flip;
      return ST_DONE;
    endfunction

    function int stash_count();
      return STASH_SLOTS - free_slots();
    endfunction

    function int key_count();
      int count;
      count = stash_count();
      for (int way = 0; way < WAYS; way++)
        for (int index = 0; index < BUCKETS; index++) if (buckets[way][index].valid) count++;
      return count;
    endfunction
  endclass

  // The engine: eight shards, rules, MISS_ACTION and the command registers

  class rse_ref_engine;
    rse_ref_shard shards [SHARDS];
    bit [31:0]    rules [256];
    bit [13:0]    miss_action;

    // command operands
    key_t         op_key;
    bit [20:0]    op_entry;
    bit [14:0]    op_loc;
    bit [15:0]    op_count;

    // command results
    int           status;
    int           last_shard;
    bit [20:0]    result_entry;
    bit [14:0]    result_loc;
    key_t         result_key;
    bit           result_perr;
    int           reload_left_out;

    function new();
      for (int shard = 0; shard < SHARDS; shard++) shards[shard] = new(shard);
      reset();
    endfunction

    function void reset();
      for (int shard = 0; shard < SHARDS; shard++) shards[shard].clear();
      foreach (rules[n]) rules[n] = '0;
      miss_action = '0;
      op_key = '0;
      op_entry = '0;
      op_loc = '0;
      op_count = '0;
      status = ST_DONE;
      last_shard = 0;
      result_entry = '0;
      result_loc = '0;
      result_key = '0;
      result_perr = 0;
    endfunction

    function lookup_t lookup(key_t key);
      return shards[shard_of(key)].lookup(key);
    endfunction

    function bit [47:0] descriptor(int form, key_t key);
      lookup_t look;
      look = lookup(key);
      return predict_descriptor(form, look, miss_action, rules[look.func], 0);
    endfunction

    // Run a command on the model as the top would and return its outcome
    function int command(int op, bit [1:0] flip);
      int shard;
      int way;
      int index;
      key_t key;
      bucket_t bucket;
      lookup_t found;
      bit [11:0] vport;
      case (op)
        OP_INSERT: begin
          shard = shard_of(op_key);
          last_shard = shard;
          status = shards[shard].insert(op_key, op_entry[7:0], op_entry[19:8]);
        end
        OP_DELETE: begin
          shard = shard_of(op_key);
          last_shard = shard;
          status = shards[shard].delete_key(op_key);
        end
        OP_SEARCH: begin
          shard = shard_of(op_key);
          last_shard = shard;
          found = shards[shard].lookup(op_key);
          if (found.hit) begin
            status = ST_DONE;
            result_entry = {1'b1, found.vport, found.func};
            result_loc = '0;
            result_loc[14:12] = shard[2:0];
            result_loc[10:8] = found.way[2:0];
            result_loc[7:0] = found.index[7:0];
          end else begin
            status = ST_NOT_FOUND;
          end
        end
        OP_READ_LOC: begin
          shard = op_loc[14:12];
          last_shard = shard;
          status = shards[shard].read_loc(op_loc[10:8], op_loc[7:0], bucket);
          if (status == ST_DONE) begin
            result_entry = {bucket.valid, bucket.vport, bucket.func};
            result_key = bucket.key;
            result_perr = bucket.perr;
          end
        end
        OP_WRITE_LOC: begin
          shard = op_loc[14:12];
          last_shard = shard;
          status = shards[shard].write_loc(op_loc[10:8], op_loc[7:0], op_key, op_entry[7:0],
                                           op_entry[19:8], op_entry[20], flip);
        end
        OP_CLEAR: begin
          for (int s = 0; s < SHARDS; s++) shards[s].clear();
          status = ST_DONE;
        end
        OP_RELOAD: begin
          status = ST_DONE;
          reload_left_out = 0;
          for (int i = 0; i < int'(op_count); i++) begin
            key = op_key;
            key[31:0] = op_key[31:0] + 32'(i);
            vport = op_entry[19:8] + 12'(i);
            if (shards[shard_of(key)].insert(key, op_entry[7:0], vport) == ST_FULL) begin
              status = ST_FULL;
              reload_left_out++;
            end
          end
        end
        default: status = ST_BAD;
      endcase
      return status;
    endfunction

    // Every key held in a way or the stash, each once
    function void present_keys(ref bit [1:0] keys [key_t]);
      for (int s = 0; s < SHARDS; s++) begin
        for (int way = 0; way < WAYS; way++)
          for (int index = 0; index < BUCKETS; index++)
            if (shards[s].buckets[way][index].valid) keys[shards[s].buckets[way][index].key] = 1;
        for (int slot = 0; slot < STASH_SLOTS; slot++)
          if (shards[s].stash_used[slot]) keys[shards[s].stash[slot].key] = 1;
      end
    endfunction
  endclass

endpackage

// Lookup shard testbench
`timescale 1ns/1ps

module rse_shard_tb;

  import rse_pkg::*;
  import rse_hash_pkg::select_hash;
  import rse_hash_pkg::bucket_hash;
  import rse_shard_model_pkg::*;
  import rse_shard_tb_util_pkg::tb_random;
  import rse_shard_tb_util_pkg::key_solver;
  import rse_shard_tb_util_pkg::hash_bits_t;
  import rse_shard_tb_util_pkg::hash_all;

  localparam int RESET_SETTLE = 4;
  localparam int LATE_RESULT = 4;
  localparam int ORDER_SLACK = 5;
  localparam int HOLD_SLACK = 12;
  localparam int WINDOW_SETTLE = 6;
  localparam int COMMAND_TIMEOUT = 100000;
  localparam int SINGLE_COMMAND_BOUND = 1000;
  localparam int CLEAR_COMMAND_BOUND = 7000;
  localparam int ACCESS_MARGIN = 16;

  // First cycle after the transfer in which a command has an access pending:
  // the probe or write of a single command, or a reload's first key, which
  // the key generator places in a lane three cycles later.
  localparam int COMMAND_WAIT_START = 2;
  localparam int RELOAD_WAIT_START = 5;

  // clock and reset
  real    period_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;

  // shard ports
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;
  logic [2:0]   shard_id;
  logic         lk_valid;
  logic [151:0] lk_key;
  logic         lk_next;
  wire          lk_hold;
  wire          res_valid;
  wire          res_hit;
  wire  [7:0]   res_func;
  wire  [11:0]  res_vport;
  wire          res_perr;
  wire          res_retried;
  wire          shard_ready;
  wire          all_access;
  logic         cmd_valid;
  wire          cmd_ready;
  logic [3:0]   cmd_op;
  logic [151:0] cmd_key;
  logic [7:0]   cmd_func;
  logic [11:0]  cmd_vport;
  logic         cmd_entry_valid;
  logic [2:0]   cmd_way;
  logic [7:0]   cmd_index;
  logic [1:0]   cmd_flip;
  logic [15:0]  cmd_count;
  wire          rsp_valid;
  wire  [2:0]   rsp_status;
  wire  [7:0]   rsp_func;
  wire  [11:0]  rsp_vport;
  wire          rsp_entry_valid;
  wire  [2:0]   rsp_way;
  wire  [7:0]   rsp_index;
  wire  [151:0] rsp_key;
  wire          rsp_perr;

  rse_shard dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .shard_id        (shard_id),
    .lk_valid        (lk_valid),
    .lk_key          (lk_key),
    .lk_next         (lk_next),
    .lk_hold         (lk_hold),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_func        (res_func),
    .res_vport       (res_vport),
    .res_perr        (res_perr),
    .res_retried     (res_retried),
    .shard_ready     (shard_ready),
    .all_access      (all_access),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .rsp_func        (rsp_func),
    .rsp_vport       (rsp_vport),
    .rsp_entry_valid (rsp_entry_valid),
    .rsp_way         (rsp_way),
    .rsp_index       (rsp_index),
    .rsp_key         (rsp_key),
    .rsp_perr        (rsp_perr)
  );

  // commands and their expected responses
  typedef struct {
    logic [3:0]  op;
    key_bits_t   key;
    logic [7:0]  func;
    logic [11:0] vport;
    logic        entry_valid;
    logic [2:0]  way;
    logic [7:0]  index;
    logic [1:0]  flip;
    logic [15:0] count;
  } command_t;

  typedef struct {
    logic [2:0] status;
    entry_t     entry;
    logic [2:0] way;
    logic [7:0] index;
    logic       perr;
    bit         check_valid;
    bit         check_fields;
    bit         check_key;
    bit         check_loc;
    bit         check_perr;
  } response_t;

  class lookup_record;
    longint    cycle;
    key_bits_t key;
    int        versions[$];
    lookup_t   results[$];

    function void add(int version, lookup_t result);
      versions.push_back(version);
      results.push_back(result);
    endfunction
  endclass

  class command_record;
    command_t  command;
    int        version;
    longint    transfer;
    longint    done;
    response_t expected;
    move_t     relocations[$];

    function bit moved(key_bits_t key);
      foreach (relocations[step]) if (relocations[step].key == key) return 1;
      return 0;
    endfunction

    function bit written(key_bits_t key);
      foreach (relocations[step]) begin
        if (relocations[step].index == int'(bucket_hash(relocations[step].way, key))) return 1;
      end
      return 0;
    endfunction
  endclass

  // bench state
  string         test_name;
  int            errors;
  bit            checks_on;
  tb_random      rng;
  tb_random      traffic;
  key_solver     solver;
  shard_table    model;
  shard_table    model_before;
  int            version;
  command_record running;
  command_record history[$];
  lookup_record  outstanding[$];
  longint        access_due[$];
  int            key_floor[key_bits_t];
  bit            lk_history[64];

  // command handshake between the test and the monitor
  command_t      request;
  command_t      driven;
  bit            request_pending;
  bit            command_busy;
  int            responses_seen;
  logic [2:0]    last_status;
  longint        last_command_cycles;
  longint        last_transfer;
  longint        last_done;
  longint        longest_command;

  // reset tracking
  int            reset_low_cycles;
  bit            reset_walk;
  longint        release_cycle;
  longint        ready_cycle;
  longint        ignore_results_until;
  longint        last_busy_cycle;
  int            walk_access_cycles;

  // lookup generator, written by the test at the falling edge
  int            gen_mode;
  string         gen_pattern;
  longint        gen_origin;
  int            gen_rate;
  int            gen_weight[4];
  key_bits_t     pools[4][$];
  int            pool_next[4];
  key_bits_t     plan[longint];
  bit            next_valid;
  key_bits_t     next_key;

  // hold windows
  bit            window_pending;
  longint        window_start;
  longint        last_window_start;
  int            hold_delay_max;
  int            windows_made;
  bit            hold_watch;
  int            hold_low_run;
  int            hold_low_run_max;
  longint        window_check_until;
  bit            window_hold_fell;
  longint        hold_rise_cycle;

  // statistics
  int            lookups_sent;
  int            results_seen;
  int            latency_min;
  int            latency_max;
  int            retry_latency_min;
  int            retry_latency_max;
  int            retried_total;
  int            retried_just_before;
  longint        judged_cycle;
  bit            judged_hit;
  bit            judged_retried;
  bit            access_log_on;
  bit            access_log[$];
  bit            ready_log_low;

  // Handle comparisons are kept out of logical expressions, which the
  // simulator can get wrong when they stand on the right of ||.
  function automatic bit command_running();
    bit present;
    present = running != null;
    return present;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors == 40) $display("ERROR [%s] further errors are counted only", test_name);
  endfunction

  function automatic string key_text(key_bits_t key);
    return $sformatf("%038h", key);
  endfunction

  // apply a command to the model and say what the shard must answer
  function automatic response_t apply_command(command_t command);
    response_t expected;
    entry_t    entry;
    int        way, index;
    logic      perr;
    expected = '{default: '0};
    model.start_command();
    case (command.op)
      OP_INSERT: expected.status = model.insert(command.key, command.func, command.vport);
      OP_DELETE: expected.status = model.delete_key(command.key);
      OP_SEARCH: begin
        expected.status = model.search(command.key, entry, way, index);
        if (expected.status == STATUS_DONE) begin
          expected.entry = entry;
          expected.way = 3'(way);
          expected.index = 8'(index);
          expected.check_valid = 1;
          expected.check_fields = 1;
          expected.check_loc = 1;
        end
      end
      OP_READ_LOC: begin
        expected.status = model.read_loc(int'(command.way), int'(command.index), entry, perr);
        if (expected.status == STATUS_DONE) begin
          expected.entry = entry;
          expected.perr = perr;
          expected.check_valid = 1;
          expected.check_perr = 1;
          if (command.way < 3'(WAYS) || entry.valid) begin
            expected.check_fields = 1;
            expected.check_key = 1;
          end
        end
      end
      OP_WRITE_LOC: begin
        entry.valid = command.entry_valid;
        entry.func = command.func;
        entry.vport = command.vport;
        entry.key = command.key;
        expected.status = model.write_loc(int'(command.way), int'(command.index), entry, command.flip);
      end
      OP_CLEAR: begin
        model.clear();
        expected.status = STATUS_DONE;
      end
      OP_RELOAD: expected.status = model.reload(command.key, int'(command.count), command.func, command.vport, int'(shard_id));
      default: expected.status = STATUS_BAD;
    endcase
    if (model.ambiguous) fail($sformatf("bench setup: command %0d meets a case that the table rules leave open", command.op));
    return expected;
  endfunction

  // judge one lookup result against the versions it may see
  function automatic void judge_result(lookup_record record, longint now);
    bit      matched;
    int      floor_version, chosen;
    int      latency;

    latency = int'(now - record.cycle);
    judged_cycle = record.cycle;
    judged_hit = res_hit === 1'b1;
    judged_retried = res_retried === 1'b1;

    // latency
    if (res_retried === 1'b1) begin
      if (latency < retry_latency_min) retry_latency_min = latency;
      if (latency > retry_latency_max) retry_latency_max = latency;
    end else begin
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    if (latency != SHARD_LATENCY) fail($sformatf("lookup of cycle %0d answered after %0d cycles", record.cycle, latency));

    // value, with each key moving forward through its versions
    floor_version = key_floor.exists(record.key) ? key_floor[record.key] : -1;
    matched = 0;
    chosen = -1;
    foreach (record.versions[candidate]) begin
      lookup_t expected;
      bit      same;
      expected = record.results[candidate];
      same = (res_hit === expected.hit) && (res_perr === expected.perr);
      if (expected.hit) same = same && (res_func === expected.func) && (res_vport === expected.vport);
      if (same) begin
        matched = 1;
        if (record.versions[candidate] >= floor_version && (chosen < 0 || record.versions[candidate] < chosen)) chosen = record.versions[candidate];
      end
    end
    if (!matched) begin
      string allowed;
      allowed = "";
      foreach (record.results[candidate]) allowed = {allowed, $sformatf(" [hit %0d func %02h vport %03h perr %0d]", record.results[candidate].hit,
                                                                        record.results[candidate].func, record.results[candidate].vport, record.results[candidate].perr)};
      fail($sformatf("lookup of cycle %0d key %s: seen hit %0d func %02h vport %03h perr %0d, allowed%s", record.cycle, key_text(record.key),
                     res_hit, res_func, res_vport, res_perr, allowed));
    end else if (chosen < 0) begin
      fail($sformatf("lookup of cycle %0d key %s went back to a state older than an earlier lookup saw", record.cycle, key_text(record.key)));
    end else begin
      key_floor[record.key] = chosen;
    end

    // retry only where a relocation can have hidden the key
    if (res_retried === 1'b1) begin
      bit allowed_retry;
      bit just_before;
      allowed_retry = 0;
      foreach (history[number]) begin
        command_record past;
        past = history[number];
        if (record.cycle + ORDER_SLACK >= past.transfer && (past.done < 0 || record.cycle <= past.done)) begin
          if (res_hit === 1'b1 && past.moved(record.key)) allowed_retry = 1;
          if (res_hit === 1'b0 && past.written(record.key)) allowed_retry = 1;
        end
      end
      if (command_running() && record.cycle + ORDER_SLACK >= running.transfer) begin
        if (res_hit === 1'b1 && running.moved(record.key)) allowed_retry = 1;
        if (res_hit === 1'b0 && running.written(record.key)) allowed_retry = 1;
      end
      if (!allowed_retry) fail($sformatf("lookup of cycle %0d key %s retried although no relocation could hide it", record.cycle, key_text(record.key)));
      retried_total++;

      // The moving entry's stash slot is freed a cycle after its write, so
      // only a lookup that read in w-1 can miss it: slots R+1 (the write)
      // and R+2 (the retry) must then have been free of lookups.
      just_before = !lk_history[(record.cycle + 1) % 64] && !lk_history[(record.cycle + 2) % 64];
      if (just_before) retried_just_before++;
      else fail($sformatf("lookup of cycle %0d retried, but no relocation write can follow its read slot", record.cycle));
    end
  endfunction

  // results, in order and 9 cycles after their lookups
  function automatic void check_results(longint now);
    if (res_valid === 1'b1) begin
      if (now < ignore_results_until) begin
        // results of lookups sent before a reset may come or not
      end else if (outstanding.size() == 0) begin
        fail("res_valid with no lookup outstanding");
      end else begin
        lookup_record record;
        record = outstanding.pop_front();
        results_seen++;
        judge_result(record, now);
      end
    end else begin
      if (res_valid !== 1'b0) fail("res_valid unknown");
      if ({res_hit, res_func, res_vport, res_perr, res_retried} !== '0) fail("res_* not zero while res_valid is low");
      while (outstanding.size() > 0 && now - outstanding[0].cycle >= SHARD_LATENCY + LATE_RESULT) begin
        fail($sformatf("no result for the lookup of cycle %0d", outstanding[0].cycle));
        void'(outstanding.pop_front());
      end
    end
  endfunction

  // responses and command transfers
  function automatic void check_responses(longint now);
    if (rsp_valid === 1'b1) begin
      if (!command_running()) begin
        fail("rsp_valid with no command running");
      end else begin
        response_t expected;
        expected = running.expected;
        if (rsp_status !== expected.status)
          fail($sformatf("command %0d: status %0d, expected %0d", running.command.op, rsp_status, expected.status));
        if (expected.check_valid && rsp_entry_valid !== expected.entry.valid)
          fail($sformatf("command %0d: rsp_entry_valid %0d, expected %0d", running.command.op, rsp_entry_valid, expected.entry.valid));
        if (expected.check_fields && (rsp_func !== expected.entry.func || rsp_vport !== expected.entry.vport))
          fail($sformatf("command %0d: func %02h vport %03h, expected %02h %03h", running.command.op, rsp_func, rsp_vport,
                         expected.entry.func, expected.entry.vport));
        if (running.command.op != OP_READ_LOC && rsp_key !== '0) fail($sformatf("command %0d: rsp_key not zero", running.command.op));
        if (expected.check_key && rsp_key !== expected.entry.key)
          fail($sformatf("command %0d way %0d index %0d: key %s, expected %s", running.command.op, running.command.way, running.command.index,
                         key_text(rsp_key), key_text(expected.entry.key)));
        if (expected.check_loc && (rsp_way !== expected.way || rsp_index !== expected.index))
          fail($sformatf("command %0d: location %0d/%0d, expected %0d/%0d", running.command.op, rsp_way, rsp_index, expected.way, expected.index));
        if (expected.check_perr && rsp_perr !== expected.perr)
          fail($sformatf("command %0d way %0d index %0d: rsp_perr %0d, expected %0d", running.command.op, running.command.way,
                         running.command.index, rsp_perr, expected.perr));
        running.done = now;
        last_status = rsp_status;
        last_command_cycles = now - running.transfer;
        if (last_command_cycles > longest_command) longest_command = last_command_cycles;
        last_done = now;
        history.push_back(running);
        if (history.size() > 6) void'(history.pop_front());
        running = null;
        command_busy = 0;
        responses_seen++;
      end
    end else begin
      if (rsp_valid !== 1'b0) fail("rsp_valid unknown");
      if ({rsp_status, rsp_func, rsp_vport, rsp_entry_valid, rsp_way, rsp_index, rsp_key, rsp_perr} !== '0)
        fail("rsp_* not zero while rsp_valid is low");
    end

    // cmd_ready
    if (command_running() && now > running.transfer && cmd_ready !== 1'b0) fail("cmd_ready high while a command runs");
    if (shard_ready !== 1'b1 && cmd_ready !== 1'b0) fail("cmd_ready high while the shard is not ready");
  endfunction

  function automatic bit changes_table(logic [3:0] op);
    return op inside {OP_INSERT, OP_DELETE, OP_WRITE_LOC, OP_CLEAR, OP_RELOAD};
  endfunction

  function automatic void take_command(longint now);
    command_record record;
    if (!(cmd_valid === 1'b1 && cmd_ready === 1'b1)) return;
    version++;
    record = new();
    record.command = driven;
    record.version = version;
    record.transfer = now;
    record.done = -1;
    if (changes_table(driven.op)) model_before = model.copy();
    record.expected = apply_command(driven);
    foreach (model.relocations[step]) record.relocations.push_back(model.relocations[step]);
    running = record;
    last_transfer = now;

    // lookups whose stash compare is still to come may see the new state
    foreach (outstanding[pending]) begin
      if (outstanding[pending].cycle + ORDER_SLACK >= now) outstanding[pending].add(version, model.lookup(outstanding[pending].key));
    end
  endfunction

  function automatic void record_lookup(longint now);
    lookup_record record;
    if (lk_valid !== 1'b1) return;
    record = new();
    record.cycle = now;
    record.key = lk_key;
    if (command_running() && changes_table(running.command.op)) record.add(version - 1, model_before.lookup(lk_key));
    record.add(version, model.lookup(lk_key));
    outstanding.push_back(record);
    access_due.push_back(now + 4);
    lookups_sent++;
  endfunction

  // all_access reports the slot two cycles back, and a lookup reads in slot c+2
  function automatic void check_access(longint now);
    bit due;
    due = 0;
    while (access_due.size() > 0 && access_due[0] <= now) begin
      if (access_due[0] == now) due = 1;
      void'(access_due.pop_front());
    end
    if (due && all_access !== 1'b1) fail($sformatf("all_access low for the lookup of cycle %0d", now - 4));
    if (!due && now > last_busy_cycle + 6 && all_access !== 1'b0) fail("all_access high with no lookup and the engine idle");
    if (access_log_on) access_log.push_back(all_access === 1'b1);
  endfunction

  // emulate the top's answer to lk_hold
  function automatic void track_hold(longint now);
    if (lk_hold === 1'b1 && hold_rise_cycle < 0) hold_rise_cycle = now;
    if (!command_running() && now > last_done + 4 && shard_ready === 1'b1 && lk_hold !== 1'b0) fail("lk_hold high with no command running");
    if (hold_watch && command_running() && now > running.transfer) begin
      if (lk_hold === 1'b1) hold_low_run = 0;
      else hold_low_run++;
      if (hold_low_run > hold_low_run_max) hold_low_run_max = hold_low_run;
      if (hold_low_run == HOLD_LIMIT + HOLD_SLACK) fail($sformatf("lk_hold still low %0d cycles into a blocked wait", hold_low_run));
    end else begin
      hold_low_run = 0;
    end
    if (lk_hold === 1'b1 && !window_pending && now + 2 >= last_window_start + HOLD_SPACING) begin
      window_pending = 1;
      window_start = now + 2 + traffic.below(hold_delay_max + 1);
      if (window_start < last_window_start + HOLD_SPACING + 4) window_start += traffic.below(4);
      window_check_until = window_start + HOLD_WINDOW + WINDOW_SETTLE;
      window_hold_fell = 0;
    end

    // the held access goes in the window, and lk_hold falls the cycle after
    if (window_check_until > 0) begin
      if (now >= window_start + 2 && lk_hold !== 1'b1) window_hold_fell = 1;
      if (now == window_check_until) begin
        if (!window_hold_fell) fail($sformatf("lk_hold still high after the window that started in cycle %0d", window_start));
        window_check_until = 0;
      end
    end
  endfunction

  function automatic key_bits_t pick(int pool);
    key_bits_t key;
    if (pools[pool].size() == 0) return traffic.key();
    key = pools[pool][pool_next[pool] % pools[pool].size()];
    pool_next[pool]++;
    return key;
  endfunction

  function automatic void drive_lookups(longint now);
    longint    slot;
    bit        valid;
    key_bits_t key;
    int        pool, draw;

    lk_valid <= next_valid;
    lk_key <= next_valid ? next_key : traffic.key();

    // decide the lookup two cycles ahead, announced by lk_next
    slot = now + 2;
    valid = 0;
    key = '0;
    if (plan.exists(slot)) begin
      valid = 1;
      key = plan[slot];
      plan.delete(slot);
    end else if (rst_n === 1'b1 && !reset_walk) begin
      if (gen_mode == 1 && gen_pattern.len() > 0) begin
        pool = gen_pattern[int'((slot - gen_origin) % gen_pattern.len())] - "0";
        if (pool >= 1 && pool <= 3) begin
          valid = 1;
          key = pick(pool);
        end
      end else if (gen_mode == 2 && traffic.chance(gen_rate)) begin
        draw = traffic.below(gen_weight[1] + gen_weight[2] + gen_weight[3]);
        pool = draw < gen_weight[1] ? 1 : (draw < gen_weight[1] + gen_weight[2] ? 2 : 3);
        valid = 1;
        key = pools[pool].size() > 0 ? pools[pool][traffic.below(pools[pool].size())] : traffic.key();
      end
    end
    if (window_pending && slot >= window_start && slot <= window_start + HOLD_WINDOW - 1) begin
      valid = 0;
      if (slot == window_start + HOLD_WINDOW - 1) begin
        window_pending = 0;
        last_window_start = window_start;
        windows_made++;
      end
    end
    lk_history[slot % 64] = valid;
    lk_next <= valid;
    next_valid = valid;
    next_key = key;
  endfunction

  function automatic void drive_command();
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) cmd_valid <= 1'b0;
    if (request_pending && !(cmd_valid === 1'b1 && cmd_ready !== 1'b1)) begin
      cmd_valid <= 1'b1;
      cmd_op <= request.op;
      cmd_key <= request.key;
      cmd_func <= request.func;
      cmd_vport <= request.vport;
      cmd_entry_valid <= request.entry_valid;
      cmd_way <= request.way;
      cmd_index <= request.index;
      cmd_flip <= request.flip;
      cmd_count <= request.count;
      driven = request;
      request_pending = 0;
    end else if (!(cmd_valid === 1'b1 && cmd_ready !== 1'b1)) begin
      // operands are don't-care while cmd_valid is low
      cmd_op <= 4'(traffic.next());
      cmd_key <= traffic.key();
      cmd_func <= 8'(traffic.next());
      cmd_vport <= 12'(traffic.next());
      cmd_entry_valid <= 1'(traffic.next());
      cmd_way <= 3'(traffic.next());
      cmd_index <= 8'(traffic.next());
      cmd_flip <= 2'(traffic.next());
      cmd_count <= 16'(traffic.next());
    end
  endfunction

  // reset: outputs settle within a few cycles, then the clear walk runs
  function automatic void track_reset(longint now);
    if (rst_n !== 1'b1) begin
      if (reset_low_cycles == 0) begin
        outstanding.delete();
        access_due.delete();
        plan.delete();
        key_floor.delete();
        ignore_results_until = now + SHARD_LATENCY + RESET_SETTLE + 1;
        if (command_running()) begin
          running = null;
          command_busy = 0;
          responses_seen++;
          last_status = 3'h7;
        end
        model.clear();
        version++;
        window_pending = 0;
      end
      reset_low_cycles++;
      reset_walk = 1;
      last_busy_cycle = now;
      if (reset_low_cycles > RESET_SETTLE) begin
        checks_on = 1;
        if ({res_valid, rsp_valid, shard_ready, cmd_ready, lk_hold} !== '0)
          fail($sformatf("outputs not cleared %0d cycles into reset", reset_low_cycles));
      end
    end else begin
      if (reset_low_cycles > 0) begin
        release_cycle = now;
        ready_cycle = -1;
        walk_access_cycles = 0;
      end
      reset_low_cycles = 0;
      if (reset_walk && shard_ready === 1'b1) begin
        reset_walk = 0;
        ready_cycle = now;
      end

      // With no lookups the walk writes all eight memories in each of its 256
      // slots, and all_access trails the slot by two cycles.
      if ((reset_walk || now <= ready_cycle + RESET_SETTLE) && all_access === 1'b1) walk_access_cycles++;
      if (!reset_walk && now == ready_cycle + RESET_SETTLE && walk_access_cycles < 256)
        fail($sformatf("all_access high in only %0d cycles of the clear walk", walk_access_cycles));
    end
  endfunction

  // monitor and driver
  always @(posedge clk) begin
    longint now;
    now = cycle;
    cycle = cycle + 1;
    track_reset(now);
    if (checks_on && rst_n === 1'b1) begin
      if (shard_ready !== 1'b1 || command_running()) last_busy_cycle = now;
      if (command_running() && shard_ready !== 1'b1) ready_log_low = 1;
      if (reset_walk && {res_valid, rsp_valid, lk_hold} !== '0 && now >= ignore_results_until) fail("activity on the outputs during the clear walk after reset");
      check_results(now);
      check_responses(now);
      take_command(now);
      record_lookup(now);
      check_access(now);
      track_hold(now);
    end
    drive_lookups(now);
    drive_command();
  end

  // test-side helpers, all acting at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic issue(command_t command);
    int seen;
    longint started;
    while (command_busy) @(negedge clk);
    request = command;
    request_pending = 1;
    command_busy = 1;
    seen = responses_seen;
    started = cycle;
    while (responses_seen == seen) begin
      @(negedge clk);
      if (cycle - started > COMMAND_TIMEOUT) begin
        fail($sformatf("command %0d not answered after %0d cycles", command.op, COMMAND_TIMEOUT));
        finish_bench();
      end
    end
  endtask

  function automatic command_t blank_command(logic [3:0] op);
    command_t command;
    command = '{default: '0};
    command.op = op;
    return command;
  endfunction

  task automatic insert_key(key_bits_t key, logic [7:0] func, logic [11:0] vport);
    command_t command;
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = func;
    command.vport = vport;
    issue(command);
  endtask

  task automatic delete_key(key_bits_t key);
    command_t command;
    command = blank_command(OP_DELETE);
    command.key = key;
    issue(command);
  endtask

  task automatic search_key(key_bits_t key);
    command_t command;
    command = blank_command(OP_SEARCH);
    command.key = key;
    issue(command);
  endtask

  task automatic read_location(int way, int index);
    command_t command;
    command = blank_command(OP_READ_LOC);
    command.way = 3'(way);
    command.index = 8'(index);
    issue(command);
  endtask

  task automatic write_location(int way, int index, key_bits_t key, logic [7:0] func, logic [11:0] vport, logic valid, logic [1:0] flip);
    command_t command;
    command = blank_command(OP_WRITE_LOC);
    command.way = 3'(way);
    command.index = 8'(index);
    command.key = key;
    command.func = func;
    command.vport = vport;
    command.entry_valid = valid;
    command.flip = flip;
    issue(command);
  endtask

  task automatic clear_table();
    issue(blank_command(OP_CLEAR));
  endtask

  task automatic reload_range(key_bits_t base, int count, logic [7:0] func, logic [11:0] vport);
    command_t command;
    command = blank_command(OP_RELOAD);
    command.key = base;
    command.count = 16'(count);
    command.func = func;
    command.vport = vport;
    issue(command);
  endtask

  // read back every bucket and stash slot; the monitor compares each answer
  task automatic compare_table(string label);
    int earlier;
    earlier = errors;
    for (int way = 0; way < WAYS; way++) begin
      for (int index = 0; index < 256; index++) read_location(way, index);
    end
    for (int slot = 0; slot < STASH_DEPTH; slot++) read_location(STASH_WAY, slot);
    $display("[%s] table compared after %s: %0d mismatches, %0d entries held", test_name, label, errors - earlier, model.occupancy());
  endtask

  task automatic expect_status(logic [2:0] status, string what);
    if (last_status !== status) fail($sformatf("%s: status %0d, expected %0d", what, last_status, status));
  endtask

  task automatic lookups_off();
    gen_mode = 0;
  endtask

  task automatic lookups_pattern(string pattern);
    gen_pattern = pattern;
    gen_origin = cycle;
    gen_mode = 1;
  endtask

  task automatic lookups_random(int rate, int weight1, int weight2, int weight3);
    gen_rate = rate;
    gen_weight[1] = weight1;
    gen_weight[2] = weight2;
    gen_weight[3] = weight3;
    gen_mode = 2;
  endtask

  task automatic drain();
    lookups_off();
    wait_cycles(SHARD_LATENCY + LATE_RESULT + 4);
  endtask

  task automatic plan_lookup(longint slot, key_bits_t key);
    plan[slot] = key;
  endtask

  // keys
  function automatic key_bits_t own_key(int shard);
    key_bits_t key;
    key = rng.key();
    key[2:0] = key[2:0] ^ select_hash(key) ^ 3'(shard);
    return key;
  endfunction

  // indices below zero are drawn at random
  function automatic key_bits_t key_at(int shard, int index0, int index1, int index2, int index3);
    hash_bits_t target;
    int         index[4];
    index = '{index0, index1, index2, index3};
    target[2:0] = 3'(shard);
    for (int way = 0; way < WAYS; way++) target[3 + 8 * way +: 8] = index[way] < 0 ? 8'(rng.next()) : 8'(index[way]);
    return solver.solve_key(target, rng.key());
  endfunction

  function automatic int occupied_index(int way);
    int index;
    for (int tries = 0; tries < 4096; tries++) begin
      index = rng.below(256);
      if (model.buckets[way][index].meta[63]) return index;
    end
    return -1;
  endfunction

  function automatic int empty_index(int way);
    int index;
    for (int tries = 0; tries < 4096; tries++) begin
      index = rng.below(256);
      if (model.buckets[way][index] == '0) return index;
    end
    return -1;
  endfunction

  // a new key whose four buckets are all taken, so its insert must walk
  task automatic walking_key(output key_bits_t key);
    int index[4];
    for (int way = 0; way < WAYS; way++) begin
      index[way] = occupied_index(way);
      if (index[way] < 0) begin
        index[way] = rng.below(256);
        write_location(way, index[way], key_at(int'(shard_id), way == 0 ? index[way] : -1, way == 1 ? index[way] : -1,
                                               way == 2 ? index[way] : -1, way == 3 ? index[way] : -1), 8'hf0, 12'hf00, 1'b1, 2'b00);
      end
    end
    key = key_at(int'(shard_id), index[0], index[1], index[2], index[3]);
  endtask

  function automatic key_bits_t base_key();
    key_bits_t key;
    key = rng.key();
    key[31:0] = {rng.next()} & 32'hffff_f000;
    return key;
  endfunction

  task automatic fill_pools_present(int pool, int limit);
    key_bits_t keys[$];
    model.present(keys);
    pools[pool].delete();
    keys.shuffle();
    foreach (keys[number]) if (number < limit) pools[pool].push_back(keys[number]);
  endtask

  task automatic fill_pool_absent(int pool, int count);
    pools[pool].delete();
    for (int number = 0; number < count; number++) pools[pool].push_back(own_key(int'(shard_id)));
  endtask

  // reset with the given shard number and wait for the clear walk
  task automatic restart(int shard, int low_cycles);
    lookups_off();
    @(negedge clk);
    shard_id = 3'(shard);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    longint started;
    started = cycle;
    while (reset_walk || rst_n !== 1'b1) begin
      @(negedge clk);
      if (cycle - started > 20000) begin
        fail("shard_ready never rose after reset");
        finish_bench();
      end
    end
    $display("[%s] shard %0d ready %0d cycles after reset", test_name, shard_id, ready_cycle - release_cycle);
  endtask

  // a tight loop of keys: two buckets per way, so walks revisit buckets
  task automatic closed_set(output int indices[4][2]);
    for (int way = 0; way < WAYS; way++) begin
      indices[way][0] = rng.below(256);
      do indices[way][1] = rng.below(256); while (indices[way][1] == indices[way][0]);
    end
  endtask

  function automatic key_bits_t closed_key(int indices[4][2]);
    return key_at(int'(shard_id), indices[0][rng.below(2)], indices[1][rng.below(2)], indices[2][rng.below(2)], indices[3][rng.below(2)]);
  endfunction

  // inserts that walk while lookups of the moving keys run
  task automatic walk_under_lookups(int inserts, bit remove_after);
    key_bits_t  key;
    key_bits_t  present[$];
    shard_table trial;
    logic [2:0] status;
    int         done_inserts;

    done_inserts = 0;
    for (int attempt = 0; attempt < inserts * 4 && done_inserts < inserts; attempt++) begin
      walking_key(key);
      trial = model.copy();
      trial.start_command();
      status = trial.insert(key, 8'(attempt), 12'(attempt * 7));
      if (trial.ambiguous || status != STATUS_DONE || trial.relocations.size() == 0) continue;

      // moving keys in pool 1, bystanders in pool 2
      pools[1].delete();
      foreach (trial.relocations[step]) pools[1].push_back(trial.relocations[step].key);
      model.present(present);
      present.shuffle();
      pools[2].delete();
      foreach (present[number]) begin
        if (pools[2].size() < 24 && !trial.moved(present[number]) && !trial.bucket_written(present[number])) pools[2].push_back(present[number]);
      end
      case (done_inserts % 5)
        0: lookups_pattern("12..");
        1: lookups_pattern("21..");
        2: lookups_random(50, 2, 1, 0);
        3: lookups_pattern("1...");
        default: lookups_pattern("112..");
      endcase
      wait_cycles(rng.below(6) + 1);
      insert_key(key, 8'(attempt), 12'(attempt * 7));
      expect_status(STATUS_DONE, "walking insert");
      if (remove_after) begin
        pools[1].push_back(key);
        delete_key(key);
        expect_status(STATUS_DONE, "delete after walk");
      end

      // keep room in the stash for further walks
      if (model.free_slots() < 4) begin
        foreach (model.stash[slot]) if (model.stash[slot].valid) key = model.stash[slot].key;
        delete_key(key);
        expect_status(STATUS_DONE, "delete of a leftover");
      end
      done_inserts++;
    end
    drain();
    if (done_inserts < inserts) fail($sformatf("bench setup: only %0d walking inserts found", done_inserts));
  endtask

  task automatic report_retries();
    $display("[%s] retried results %0d, each read in the slot before a relocation write", test_name, retried_total);
  endtask

  // tests
  task automatic test_latency();
    key_bits_t base;

    restart(3, 8);
    base = base_key();
    reload_range(base, 8 * 700, 8'h21, 12'h100);
    fill_pools_present(1, 256);
    fill_pool_absent(2, 64);
    pools[3].delete();
    for (int number = 0; number < 16; number++) pools[3].push_back(own_key(int'(shard_id) ^ 1));

    // lone lookups
    $display("[%s] lone lookups", test_name);
    for (int number = 0; number < 16; number++) begin
      plan_lookup(cycle + 3, pick(number % 2 + 1));
      wait_cycles(SHARD_LATENCY + 8 + number % 3);
    end

    // rates
    $display("[%s] lookups every cycle", test_name);
    lookups_pattern("1");
    wait_cycles(400);
    $display("[%s] lookups at mixed rates", test_name);
    lookups_pattern("12");
    wait_cycles(200);
    lookups_pattern("1.");
    wait_cycles(200);
    lookups_pattern("3..");
    wait_cycles(150);
    lookups_pattern("1111....2...");
    wait_cycles(300);
    lookups_random(40, 6, 3, 1);
    wait_cycles(600);
    drain();

    // retried lookups
    $display("[%s] lookups that meet relocations", test_name);
    for (int round = 0; round < 8 && retried_total == 0; round++) walk_under_lookups(20, 1);
    report_retries();
    if (retried_total == 0) fail("no retried lookup was seen, so the retry latency is not measured");
    if (latency_min != SHARD_LATENCY || latency_max != SHARD_LATENCY) fail($sformatf("latency ranged %0d to %0d", latency_min, latency_max));
    $display("FIGURE shard_latency %0d", latency_max);
    if (retried_total > 0) $display("FIGURE shard_latency_retry %0d", retry_latency_max);
  endtask

  task automatic test_retry();
    key_bits_t base;
    restart(5, 8);
    base = base_key();
    reload_range(base, 8 * 700, 8'h5a, 12'h000);
    $display("[%s] %0d entries loaded, status %0d", test_name, model.occupancy(), last_status);
    walk_under_lookups(240, 1);
    report_retries();
    if (retried_total == 0) fail("no retried lookup under traffic");
    compare_table("the walks");
    second_mover_sweeps();
  endtask

  // A walk of two moves: X takes A's bucket, A takes B's, B goes to an empty
  // bucket. Each sweep puts one lookup at every offset from the transfer, so
  // every read slot around each write is seen.
  task automatic second_mover_sweeps();
    key_bits_t inserted, moved, last;
    key_bits_t placed[$];
    int        ways[$], indices[$];
    bit        hits[$], retries[$];
    bit        hit, retried;
    command_t  command;
    shard_table trial;

    inserted = own_key(int'(shard_id));
    moved = key_at(int'(shard_id), bucket_hash(0, inserted), -1, -1, -1);
    last = key_at(int'(shard_id), -1, bucket_hash(1, moved), -1, -1);
    placed = '{moved, last};
    ways = '{0, 1};
    indices = '{bucket_hash(0, inserted), bucket_hash(1, moved)};
    for (int way = 1; way < WAYS; way++) begin
      placed.push_back(key_at(int'(shard_id), -1, way == 1 ? bucket_hash(1, inserted) : -1, way == 2 ? bucket_hash(2, inserted) : -1,
                              way == 3 ? bucket_hash(3, inserted) : -1));
      ways.push_back(way);
      indices.push_back(bucket_hash(way, inserted));
    end
    for (int way = 2; way < WAYS; way++) begin
      placed.push_back(key_at(int'(shard_id), -1, -1, way == 2 ? bucket_hash(2, moved) : -1, way == 3 ? bucket_hash(3, moved) : -1));
      ways.push_back(way);
      indices.push_back(bucket_hash(way, moved));
    end
    command = blank_command(OP_INSERT);
    command.key = inserted;
    command.func = 8'hb1;
    command.vport = 12'hb11;
    for (int pass = 0; pass < 2; pass++) begin
      hits.delete();
      retries.delete();
      for (int offset = 0; offset <= 48; offset++) begin
        clear_table();
        foreach (placed[number]) begin
          if (model.buckets[ways[number]][indices[number]] == '0)
            write_location(ways[number], indices[number], placed[number], 8'(number), 12'(12'hb00 + number), 1'b1, 2'b00);
        end
        if (offset == 0) begin
          trial = model.copy();
          trial.start_command();
          void'(trial.insert(inserted, 8'hb1, 12'hb11));
          if (trial.kicks != 2 || !trial.moved(moved) || !trial.moved(last)) fail("bench setup: walk of two moves not formed");
        end
        swept_command(command, pass == 0 ? moved : last, offset, hit, retried);
        expect_status(STATUS_DONE, "walk of two moves");
        hits.push_back(hit);
        retries.push_back(retried);
      end
      judge_sweep(pass == 0 ? "lookups of the second mover" : "lookups of the entry placed last", hits, retries, 1);
    end
  endtask

  // A path that comes back to buckets it has written: written back from its
  // end it would lose an entry and store another twice.
  task automatic revisit_walk();
    int         a, b, c1, c2, d1, d2;
    key_bits_t  first, second, filler_c2, filler_d2, filler_c1, filler_d1, key;
    shard_table trial;
    logic [2:0] status;

    a = rng.below(256);
    b = rng.below(256);
    c1 = rng.below(256);
    do c2 = rng.below(256); while (c2 == c1);
    d1 = rng.below(256);
    do d2 = rng.below(256); while (d2 == d1);
    first = key_at(int'(shard_id), a, b, c1, d1);
    second = key_at(int'(shard_id), a, b, c2, d2);
    filler_c2 = key_at(int'(shard_id), a, b, c2, d2);
    filler_d2 = key_at(int'(shard_id), a, b, c2, d2);
    filler_c1 = key_at(int'(shard_id), -1, -1, c1, -1);
    filler_d1 = key_at(int'(shard_id), -1, -1, -1, d1);
    key = key_at(int'(shard_id), a, b, c1, d1);

    write_location(0, a, first, 8'h01, 12'h001, 1'b1, 2'b00);
    write_location(1, b, second, 8'h02, 12'h002, 1'b1, 2'b00);
    write_location(2, c1, filler_c1, 8'h03, 12'h003, 1'b1, 2'b00);
    write_location(3, d1, filler_d1, 8'h04, 12'h004, 1'b1, 2'b00);
    write_location(2, c2, filler_c2, 8'h05, 12'h005, 1'b1, 2'b00);
    write_location(3, d2, filler_d2, 8'h06, 12'h006, 1'b1, 2'b00);

    trial = model.copy();
    trial.start_command();
    status = trial.insert(key, 8'h07, 12'h007);
    if (!trial.revisited || trial.leftovers_made != 0 || status != STATUS_DONE)
      fail($sformatf("bench setup: revisiting walk not formed (revisit %0d, leftovers %0d)", trial.revisited, trial.leftovers_made));
    $display("[%s] revisiting walk of %0d moves", test_name, trial.kicks);

    pools[1] = '{first, second, filler_c1, filler_d1, filler_c2, filler_d2};
    pools[2] = '{key};
    lookups_random(50, 3, 1, 0);
    insert_key(key, 8'h07, 12'h007);
    expect_status(STATUS_DONE, "revisiting insert");
    drain();
    compare_table("the revisiting walk");
  endtask

  task automatic test_walk();
    int         indices[4][2];
    key_bits_t  keys[$];
    key_bits_t  key;
    shard_table trial;
    logic [2:0] status;
    int         revisits, leftovers, longest;

    restart(1, 8);
    revisit_walk();
    clear_table();

    // keys confined to eight buckets
    closed_set(indices);
    revisits = 0;
    leftovers = 0;
    longest = 0;
    for (int number = 0; number < 14 && leftovers < 2; number++) begin
      key = closed_key(indices);
      trial = model.copy();
      trial.start_command();
      status = trial.insert(key, 8'(number), 12'(number + 1));
      keys.push_back(key);
      pools[1] = keys;
      lookups_random(35, 1, 0, 0);
      insert_key(key, 8'(number), 12'(number + 1));
      expect_status(status, "closed insert");
      if (model.revisited && model.leftovers_made == 0) revisits++;
      leftovers += model.leftovers_made;
      if (model.kicks > longest) longest = model.kicks;
      drain();
      compare_table($sformatf("closed insert %0d (%0d moves)", number, model.kicks));
    end
    $display("[%s] closed set: %0d revisiting walks that ended, %0d left in the stash, longest walk %0d moves", test_name, revisits,
             leftovers, longest);
    if (leftovers == 0) fail("bench setup: no walk reached MAX_KICKS");
    if (longest != MAX_KICKS) fail("bench setup: longest walk is not MAX_KICKS moves");

    // a delete frees a bucket, and leftovers are tried again
    for (int number = 0; number < keys.size() && model.free_slots() < STASH_DEPTH; number++) begin
      int way, index;
      if (model.find(keys[number], way, index) && way < WAYS) begin
        lookups_random(35, 1, 0, 0);
        delete_key(keys[number]);
        expect_status(STATUS_DONE, "closed delete");
        drain();
        compare_table($sformatf("delete with %0d leftovers placed", model.leftovers_placed));
      end
    end
  endtask

  task automatic test_stash();
    int         indices[4][2];
    key_bits_t  key, leftover;
    key_bits_t  keys[$];
    shard_table trial;
    logic [2:0] status;
    int         slot, walked_with_two, through_last_slot;
    key_bits_t  base;

    restart(6, 8);

    // fill the closed set until one stash slot is free
    closed_set(indices);
    walked_with_two = 0;
    through_last_slot = 0;
    for (int number = 0; number < 40; number++) begin
      key = closed_key(indices);
      trial = model.copy();
      trial.start_command();
      status = trial.insert(key, 8'(number), 12'(number + 16));
      if (status == STATUS_FULL) break;
      if (model.free_slots() == WALK_SLOTS && trial.walks > 0) walked_with_two++;
      if (trial.top_slot == STASH_DEPTH - 1) through_last_slot++;
      keys.push_back(key);
      insert_key(key, 8'(number), 12'(number + 16));
    end
    if (model.free_slots() != WALK_SLOTS - 1) fail($sformatf("bench setup: %0d stash slots free instead of %0d", model.free_slots(), WALK_SLOTS - 1));
    if (walked_with_two == 0) fail("bench setup: no walk started with exactly two free slots");
    if (through_last_slot == 0) fail($sformatf("bench setup: no walk held an entry in stash slot %0d", STASH_DEPTH - 1));
    compare_table("filling the stash");

    // With slots 0 to 9 taken, a walk parks every other victim in slot 11
    // alone, so the whole set is looked up while the last leftover walks again.
    for (int round = 0; round < 4; round++) begin
      slot = -1;
      for (int probe = 0; probe < STASH_DEPTH; probe++) if (model.stash[probe].valid) slot = probe;
      leftover = model.stash[slot].key;
      delete_key(leftover);
      expect_status(STATUS_DONE, "delete of the last leftover");
      pools[1] = keys;
      lookups_random(75, 1, 0, 0);
      insert_key(leftover, 8'h3c, 12'(12'h3c0 + round));
      expect_status(STATUS_DONE, "walk from stash slot 10");
      drain();
      $display("[%s] walk %0d from slot %0d under lookups, %0d stash slots free", test_name, round, slot, model.free_slots());
    end
    $display("[%s] insert with one stash slot free", test_name);
    pools[1] = keys;
    pools[2] = '{key};
    lookups_random(40, 3, 1, 0);
    insert_key(key, 8'hee, 12'heee);
    expect_status(STATUS_FULL, "insert with one free slot");
    drain();
    compare_table("the refused insert");

    // update and delete a key held in the stash
    slot = -1;
    for (int probe = STASH_DEPTH - 1; probe >= 0; probe--) if (model.stash[probe].valid) slot = probe;
    leftover = model.stash[slot].key;
    $display("[%s] leftover in stash slot %0d updated and deleted", test_name, slot);
    pools[1] = '{leftover};
    lookups_pattern("1.1..");
    wait_cycles(8);
    insert_key(leftover, 8'h5e, 12'h5e5);
    expect_status(STATUS_UPDATED, "update of a stash key");
    wait_cycles(12);
    search_key(leftover);
    expect_status(STATUS_DONE, "search of a stash key");
    read_location(STASH_WAY, slot);
    delete_key(leftover);
    expect_status(STATUS_DONE, "delete of a stash key");
    wait_cycles(12);
    search_key(leftover);
    expect_status(STATUS_NOT_FOUND, "search after delete");
    delete_key(leftover);
    expect_status(STATUS_NOT_FOUND, "delete of an absent key");
    drain();
    compare_table("the stash key's update and delete");

    // a bucket freed by a delete takes a leftover
    foreach (keys[number]) begin
      int way, index;
      if (model.free_slots() < STASH_DEPTH - 1 && model.find(keys[number], way, index) && way < WAYS) begin
        delete_key(keys[number]);
        $display("[%s] delete placed %0d leftovers", test_name, model.leftovers_placed);
      end
    end
    compare_table("deletes that place leftovers");

    // near capacity, then half deleted, then inserts of one move
    clear_table();
    base = base_key();
    fill_pools_present(1, 0);
    $display("[%s] reload near capacity", test_name);
    reload_range(base, 8 * 980, 8'h33, 12'h300);
    $display("[%s] reload status %0d, %0d entries, %0d in the stash", test_name, last_status, model.occupancy(), STASH_DEPTH - model.free_slots());
    compare_table("the reload");
    fill_pools_present(1, 2000);
    keys = pools[1];
    lookups_random(20, 1, 0, 0);
    for (int number = 0; number < keys.size(); number += 2) begin
      delete_key(keys[number]);
      expect_status(STATUS_DONE, "delete of half");
    end
    drain();
    $display("[%s] half deleted, %0d entries, %0d in the stash", test_name, model.occupancy(), STASH_DEPTH - model.free_slots());
    compare_table("deleting half");
    for (int number = 0, made = 0; number < 400 && made < 24; number++) begin
      int index0, victim_free;
      entry_t victim;
      index0 = occupied_index(0);
      victim = bucket_entry(model.buckets[0][index0]);
      victim_free = 0;
      for (int way = 1; way < WAYS; way++) if (model.buckets[way][bucket_hash(way, victim.key)] == '0) victim_free = 1;
      if (!victim_free) continue;
      key = key_at(int'(shard_id), index0, occupied_index(1), occupied_index(2), occupied_index(3));
      trial = model.copy();
      trial.start_command();
      status = trial.insert(key, 8'h44, 12'(number));
      if (status != STATUS_DONE || trial.kicks != 1 || trial.ambiguous) continue;
      pools[2] = '{key, victim.key};
      lookups_random(30, 1, 2, 0);
      insert_key(key, 8'h44, 12'(number));
      expect_status(STATUS_DONE, "insert of one move");
      made++;
    end
    drain();
    compare_table("the inserts of one move");
  endtask

  // a reload whose absent key walks and picks a present key still in flight
  task automatic test_in_flight();
    key_bits_t  base, present_key, absent_key, key, mover;
    key_bits_t  own[$];
    int         offsets[$];
    shard_table trial;
    int         scenarios;

    restart(2, 8);
    scenarios = 0;
    for (int attempt = 0; attempt < 200 && scenarios < 4; attempt++) begin
      bit present_first;
      int pair, index2, index3;
      base = base_key();
      own.delete();
      offsets.delete();
      for (int offset = 0; offset < 64; offset++) begin
        key = reload_key(base, offset);
        if (int'(select_hash(key)) == int'(shard_id)) begin
          own.push_back(key);
          offsets.push_back(offset);
        end
      end
      pair = 1 + rng.below(own.size() - 3);
      present_first = scenarios % 2 == 0;
      present_key = present_first ? own[pair] : own[pair + 1];
      absent_key = present_first ? own[pair + 1] : own[pair];
      if (bucket_hash(0, present_key) == bucket_hash(0, absent_key)) continue;

      // The absent key's first victim sits in way 0 and shares the present
      // key's way 1 bucket, so the present key is the second victim.
      clear_table();
      write_location(0, bucket_hash(0, present_key), key_at(int'(shard_id), bucket_hash(0, present_key), -1, -1, -1), 8'h20, 12'h020, 1'b1, 2'b00);
      insert_key(present_key, 8'h10, 12'h010);
      insert_key(own[pair - 1], 8'h11, 12'h011);
      index2 = rng.below(256);
      index3 = rng.below(256);
      mover = key_at(int'(shard_id), bucket_hash(0, absent_key), bucket_hash(1, present_key), index2, index3);
      write_location(0, bucket_hash(0, absent_key), mover, 8'h21, 12'h021, 1'b1, 2'b00);
      if (model.buckets[2][index2] == '0) write_location(2, index2, key_at(int'(shard_id), -1, -1, index2, -1), 8'h22, 12'h022, 1'b1, 2'b00);
      if (model.buckets[3][index3] == '0) write_location(3, index3, key_at(int'(shard_id), -1, -1, -1, index3), 8'h23, 12'h023, 1'b1, 2'b00);
      for (int way = 1; way < WAYS; way++) begin
        int index;
        index = int'(bucket_hash(way, absent_key));
        if (model.buckets[way][index] == '0)
          write_location(way, index, key_at(int'(shard_id), -1, way == 1 ? index : -1, way == 2 ? index : -1, way == 3 ? index : -1),
                         8'(way), 12'(way), 1'b1, 2'b00);
      end

      // check that the reload's walk moves the present key
      trial = model.copy();
      trial.start_command();
      void'(trial.reload(base, 64, 8'h77, 12'h700, int'(shard_id)));
      if (!trial.moved(absent_key) || !trial.moved(present_key) || trial.ambiguous) continue;

      $display("[%s] %s key in flight picked as victim (offsets %0d and %0d)", test_name, present_first ? "older" : "younger",
               offsets[pair], offsets[pair + 1]);
      pools[1] = own;
      lookups_random(40, 1, 0, 0);
      reload_range(base, 64, 8'h77, 12'h700);
      drain();
      foreach (own[number]) plan_lookup(cycle + 3 + number, own[number]);
      wait_cycles(own.size() + 16);
      compare_table("the reload");
      scenarios++;
    end
    if (scenarios < 4) fail($sformatf("bench setup: only %0d in-flight scenarios formed", scenarios));
  endtask

  task automatic timed_command(command_t command, int bound, ref longint worst);
    longint rise_limit, rise_floor;
    hold_rise_cycle = -1;
    issue(command);
    if (last_command_cycles > bound) fail($sformatf("command %0d took %0d cycles, bound %0d", command.op, last_command_cycles, bound));
    if (command.op != OP_CLEAR && command.op != OP_RELOAD && last_command_cycles > worst) worst = last_command_cycles;
    rise_limit = last_transfer + HOLD_LIMIT + HOLD_SLACK;
    if (gen_pattern == "1" && last_command_cycles > HOLD_LIMIT + HOLD_SLACK && (hold_rise_cycle < 0 || hold_rise_cycle > rise_limit))
      fail($sformatf("lk_hold did not rise within %0d cycles of command %0d", HOLD_LIMIT + HOLD_SLACK, command.op));

    // no access can have waited 64 cycles before the command's first one was pending
    rise_floor = last_transfer + (command.op == OP_RELOAD ? RELOAD_WAIT_START : COMMAND_WAIT_START) + HOLD_LIMIT;
    if (hold_rise_cycle >= 0 && hold_rise_cycle < rise_floor)
      fail($sformatf("lk_hold rose %0d cycles after the transfer of command %0d, before any access of it could have waited %0d cycles",
                     hold_rise_cycle - last_transfer, command.op, HOLD_LIMIT));
    $display("[%s] command %0d under traffic \"%s\": %0d cycles, status %0d, lk_hold from cycle %0d after the transfer, %0d windows so far",
             test_name, command.op, gen_pattern, last_command_cycles, last_status, hold_rise_cycle < 0 ? -1 : hold_rise_cycle - last_transfer,
             windows_made);
  endtask

  task automatic single_key_commands(key_bits_t key, string pattern, ref longint worst);
    command_t  command;
    key_bits_t fillers[4];
    int        way, index;

    pools[1] = '{key};
    lookups_pattern(pattern);
    wait_cycles(6);

    command = blank_command(OP_SEARCH);
    command.key = key;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_READ_LOC);
    command.way = 3'(0);
    command.index = bucket_hash(0, key);
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = 8'h91;
    command.vport = 12'h911;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_DELETE);
    command.key = key;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = 8'h92;
    command.vport = 12'h922;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_DELETE);
    command.key = key;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);

    // take the key's four buckets, then insert it with one move
    for (way = 0; way < WAYS; way++) begin
      index = int'(bucket_hash(way, key));
      if (model.buckets[way][index] == '0) begin
        fillers[way] = key_at(int'(shard_id), way == 0 ? index : empty_index(0), way == 1 ? index : empty_index(1),
                              way == 2 ? index : empty_index(2), way == 3 ? index : empty_index(3));
        command = blank_command(OP_WRITE_LOC);
        command.way = 3'(way);
        command.index = 8'(index);
        command.key = fillers[way];
        command.func = 8'(way);
        command.vport = 12'(way);
        command.entry_valid = 1'b1;
        timed_command(command, SINGLE_COMMAND_BOUND, worst);
      end
    end
    pools[2] = '{bucket_entry(model.buckets[0][bucket_hash(0, key)]).key};
    if (pattern != "1") lookups_pattern("12.");
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = 8'h93;
    command.vport = 12'h933;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    if (model.relocations.size() == 0) fail("bench setup: insert under traffic did not walk");
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = 8'h94;
    command.vport = 12'h944;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    command = blank_command(OP_SEARCH);
    command.key = key;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
  endtask

  task automatic test_hold();
    key_bits_t base, key;
    command_t  command;
    longint    worst;

    restart(7, 8);
    base = base_key();
    reload_range(base, 1024, 8'h70, 12'h700);
    fill_pools_present(1, 1);
    key = pools[1][0];
    worst = 0;

    // one key at full rate, empty slots only in hold windows
    $display("[%s] full-rate lookups of one key", test_name);
    hold_watch = 1;
    hold_delay_max = 5;
    single_key_commands(key, "1", worst);
    command = blank_command(OP_RELOAD);
    command.key = base;
    command.count = 16'd64;
    command.func = 8'h72;
    command.vport = 12'h720;
    timed_command(command, SINGLE_COMMAND_BOUND, worst);
    timed_command(blank_command(OP_CLEAR), CLEAR_COMMAND_BOUND, worst);
    drain();
    hold_watch = 0;
    $display("[%s] longest run with lk_hold low while blocked: %0d cycles", test_name, hold_low_run_max);

    // one free slot in three
    $display("[%s] lookups in two slots of every three", test_name);
    reload_range(base, 1024, 8'h71, 12'h710);
    key = own_key(int'(shard_id));
    single_key_commands(key, "11.", worst);
    drain();
    $display("[%s] bound %0d cycles for a single-key command under traffic", test_name, SINGLE_COMMAND_BOUND);
    $display("FIGURE shard_cmd_cycles_max %0d", worst);
    compare_table("commands under traffic");
  endtask

  task automatic test_clear();
    command_t  command;
    key_bits_t base, key;
    longint    first_walk, predicted;

    // commands offered during the walk wait for it
    @(negedge clk);
    shard_id = 3'd4;
    rst_n = 1'b0;
    wait_cycles(8);
    command = blank_command(OP_SEARCH);
    command.key = own_key(4);
    request = command;
    request_pending = 1;
    command_busy = 1;
    rst_n = 1'b1;
    wait_ready();
    first_walk = ready_cycle - release_cycle;
    if (first_walk < 256) fail($sformatf("clear walk after reset took only %0d cycles", first_walk));
    while (command_busy) @(negedge clk);
    if (last_transfer < ready_cycle) fail("command taken before the shard was ready");
    expect_status(STATUS_NOT_FOUND, "search offered during the walk");

    // clear under lookups
    base = base_key();
    reload_range(base, 2048, 8'h40, 12'h400);
    fill_pools_present(1, 256);
    fill_pool_absent(2, 16);
    lookups_random(50, 4, 1, 0);
    wait_cycles(50);
    $display("[%s] CLEAR under lookups", test_name);
    ready_log_low = 0;
    clear_table();
    if (!ready_log_low) fail("shard_ready stayed high during CLEAR");
    $display("[%s] CLEAR took %0d cycles", test_name, last_command_cycles);
    wait_cycles(200);
    drain();
    compare_table("CLEAR");

    // reset in mid-traffic, with a reload running
    reload_range(base, 2048, 8'h41, 12'h410);
    fill_pools_present(1, 256);
    lookups_random(60, 1, 0, 0);
    wait_cycles(40);
    command = blank_command(OP_RELOAD);
    command.key = base + 4096;
    command.count = 16'd2048;
    request = command;
    request_pending = 1;
    command_busy = 1;
    wait_cycles(30 + rng.below(20));
    $display("[%s] reset during traffic and a reload", test_name);
    rst_n = 1'b0;
    lookups_off();
    wait_cycles(8);
    key = own_key(4);
    command = blank_command(OP_INSERT);
    command.key = key;
    command.func = 8'h4a;
    command.vport = 12'h4aa;
    request = command;
    request_pending = 1;
    command_busy = 1;
    rst_n = 1'b1;

    // a lookup on the pins in the first ready cycle
    @(negedge clk);
    predicted = release_cycle + first_walk;
    plan_lookup(predicted, key);
    plan_lookup(predicted + 1, own_key(4));
    wait_ready();
    if (ready_cycle != predicted) fail($sformatf("clear walk took %0d cycles, the first took %0d", ready_cycle - release_cycle, first_walk));
    while (command_busy) @(negedge clk);
    expect_status(STATUS_DONE, "insert offered at reset release");
    pools[1] = '{key};
    lookups_pattern("1..");
    wait_cycles(60);
    drain();

    // reset during the clear walk itself
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(100);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_ready();
    if (ready_cycle - release_cycle != first_walk) fail("clear walk after a cut walk has another length");
    pools[1] = '{key};
    lookups_pattern("1.");
    wait_cycles(40);
    drain();
    compare_table("reset during the clear walk");
  endtask

  task automatic test_parity();
    key_bits_t base, key, neighbour, twin, leftover;
    key_bits_t flipped[4];
    int        way_of[4];
    int        indices[4][2];
    command_t  command;

    restart(0, 8);
    base = base_key();
    reload_range(base, 1024, 8'h50, 12'h500);

    // one bad word in each way, and a neighbour that shares the bucket
    for (int way = 0; way < WAYS; way++) begin
      int index;
      index = empty_index(way);
      flipped[way] = key_at(0, way == 0 ? index : -1, way == 1 ? index : -1, way == 2 ? index : -1, way == 3 ? index : -1);
      way_of[way] = index;
      write_location(way, index, flipped[way], 8'(8'h60 + way), 12'(12'h600 + way), 1'b1, 2'(way));
      read_location(way, index);
      neighbour = key_at(0, way == 0 ? index : -1, way == 1 ? index : -1, way == 2 ? index : -1, way == 3 ? index : -1);
      if (way != 0) begin
        insert_key(neighbour, 8'(8'h68 + way), 12'(12'h680 + way));
        expect_status(STATUS_DONE, "neighbour insert");
      end
      pools[1].push_back(flipped[way]);
      pools[1].push_back(neighbour);
    end
    $display("[%s] lookups of bad words and their neighbours", test_name);
    lookups_pattern("1.1");
    wait_cycles(120);
    drain();

    // location errors and unknown opcodes
    write_location(STASH_WAY, 0, flipped[0], 8'h1, 12'h1, 1'b1, 2'b00);
    expect_status(STATUS_BAD, "WRITE_LOC to the stash");
    write_location(7, 3, flipped[0], 8'h1, 12'h1, 1'b1, 2'b00);
    expect_status(STATUS_BAD, "WRITE_LOC to way 7");
    read_location(5, 0);
    expect_status(STATUS_BAD, "READ_LOC of way 5");
    read_location(STASH_WAY, STASH_DEPTH);
    expect_status(STATUS_BAD, "READ_LOC past the stash");
    read_location(STASH_WAY, 200);
    expect_status(STATUS_BAD, "READ_LOC far past the stash");
    foreach (flipped[way]) begin
      command = blank_command(way == 0 ? 4'd0 : (way == 1 ? 4'd8 : (way == 2 ? 4'd12 : 4'd15)));
      command.key = flipped[way];
      issue(command);
      expect_status(STATUS_BAD, $sformatf("opcode %0d", command.op));
    end

    // answer WRITE_LOC with its own outcome, whatever came before
    insert_key(pools[1][3], 8'h6f, 12'h6ff);
    expect_status(STATUS_UPDATED, "update before WRITE_LOC");
    write_location(1, way_of[1], flipped[1], 8'h61, 12'h601, 1'b1, 2'b10);
    expect_status(STATUS_DONE, "WRITE_LOC after an update");

    // a word written with its valid bit clear
    write_location(1, way_of[1], flipped[1], 8'h61, 12'h601, 1'b0, 2'b00);
    read_location(1, way_of[1]);
    write_location(1, way_of[1], '0, 8'h0, 12'h0, 1'b0, 2'b00);

    // two copies of one key: the lower way wins
    twin = own_key(0);
    write_location(3, bucket_hash(3, twin), twin, 8'h73, 12'h733, 1'b1, 2'b00);
    write_location(1, bucket_hash(1, twin), twin, 8'h71, 12'h711, 1'b1, 2'b00);
    pools[1] = '{twin};
    lookups_pattern("1..");
    wait_cycles(30);
    drain();
    write_location(1, bucket_hash(1, twin), '0, 8'h0, 12'h0, 1'b0, 2'b00);
    pools[1] = '{twin};
    lookups_pattern("1..");
    wait_cycles(30);
    drain();
    write_location(3, bucket_hash(3, twin), '0, 8'h0, 12'h0, 1'b0, 2'b00);

    // repair the bad words
    foreach (flipped[way]) write_location(way, way_of[way], '0, 8'h0, 12'h0, 1'b0, 2'b00);
    pools[1].delete();
    foreach (flipped[way]) pools[1].push_back(flipped[way]);
    lookups_pattern("1.");
    wait_cycles(40);
    drain();
    compare_table("the parity cases");

    // Walks take upset words as victims: a GID word with a flipped bit, and
    // a meta word with a changed vport, each with its parity bit inverted.
    // Every entry keeps the check that it failed, in the stash and wherever
    // the walk writes it.
    for (int flip = 1; flip <= 2; flip++) begin
      key_bits_t upset, walker, filler;
      key_bits_t present[$];
      int        index0;
      clear_table();
      index0 = rng.below(256);
      key = key_at(0, index0, -1, -1, -1);
      upset = key;
      if (flip == 1) upset[77] = ~upset[77];
      write_location(0, index0, upset, 8'h90, 12'h1cd, 1'b1, 2'(flip));
      walker = key_at(0, index0, -1, -1, -1);
      for (int way = 1; way < WAYS; way++) begin
        filler = key_at(0, -1, way == 1 ? bucket_hash(1, walker) : -1, way == 2 ? bucket_hash(2, walker) : -1,
                        way == 3 ? bucket_hash(3, walker) : -1);
        write_location(way, bucket_hash(way, walker), filler, 8'(8'h90 + way), 12'(12'h900 + way), 1'b1, 2'b00);
      end
      insert_key(walker, 8'h94, 12'h904);
      expect_status(STATUS_DONE, "walk over an upset word");
      if (model.kicks != 1) fail($sformatf("bench setup: the walk over the upset word took %0d moves", model.kicks));

      // look up every key held, the upset key, and a neighbour of each bucket
      model.present(present);
      pools[1] = present;
      pools[1].push_back(key);
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < 256; index++) begin
          if (model.buckets[way][index].meta[63])
            pools[1].push_back(key_at(0, way == 0 ? index : -1, way == 1 ? index : -1, way == 2 ? index : -1, way == 3 ? index : -1));
        end
      end
      lookups_pattern("1.");
      wait_cycles(60);
      drain();
      compare_table($sformatf("a walk over an upset %s word", flip == 1 ? "GID" : "meta"));
    end

    // an upset entry left in the stash by a walk of 16 moves, then placed by a delete
    clear_table();
    for (int way = 0; way < WAYS; way++) indices[way][0] = rng.below(256);
    flipped[0] = key_at(0, indices[0][0], indices[1][0], indices[2][0], indices[3][0]);
    insert_key(flipped[0], 8'ha0, 12'ha00);
    for (int way = 1; way < WAYS; way++) insert_key(key_at(0, indices[0][0], indices[1][0], indices[2][0], indices[3][0]), 8'(8'ha0 + way), 12'(12'ha00 + way));
    write_location(0, indices[0][0], flipped[0], 8'ha0, 12'ha20, 1'b1, 2'b10);
    key = key_at(0, indices[0][0], indices[1][0], indices[2][0], indices[3][0]);
    insert_key(key, 8'ha4, 12'ha04);
    expect_status(STATUS_DONE, "walk of 16 moves over an upset word");
    if (model.leftovers_made != 1 || !model.stash[0].valid || model.stash[0].key != flipped[0] || model.stash[0].checks != 2'b10)
      fail("bench setup: the upset entry is not flagged in stash slot 0");
    model.present(pools[1]);
    lookups_pattern("1.");
    wait_cycles(40);
    drain();
    compare_table("an upset entry left in the stash");
    search_key(flipped[0]);
    expect_status(STATUS_NOT_FOUND, "search of a flagged stash entry");
    delete_key(bucket_entry(model.buckets[2][indices[2][0]]).key);
    expect_status(STATUS_DONE, "delete that places the flagged leftover");
    lookups_pattern("1.");
    wait_cycles(40);
    drain();
    compare_table("the flagged leftover placed");

    // a key both in the stash and in a way: the way wins
    clear_table();
    closed_set(indices);
    for (int number = 0; number < 24 && model.free_slots() == STASH_DEPTH; number++) insert_key(closed_key(indices), 8'(number), 12'(number));
    leftover = '0;
    foreach (model.stash[slot]) if (model.stash[slot].valid) leftover = model.stash[slot].key;
    if (leftover == '0) fail("bench setup: no leftover for the stash priority case");
    write_location(2, bucket_hash(2, leftover), leftover, 8'h82, 12'h822, 1'b1, 2'b00);
    pools[1] = '{leftover};
    lookups_pattern("1..");
    wait_cycles(30);
    drain();
    compare_table("a key in a way and in the stash");
  endtask


  // one lookup of a key at a fixed offset from a command's transfer
  task automatic swept_command(command_t command, key_bits_t key, int offset, output bit hit, output bit retried);
    longint transfer;
    lookups_off();
    wait_cycles(12);
    transfer = cycle + 2;
    plan_lookup(transfer + offset, key);
    @(negedge clk);
    judged_cycle = -1;
    issue(command);
    if (last_transfer != transfer) fail($sformatf("bench setup: command taken in cycle %0d instead of %0d", last_transfer, transfer));
    wait_cycles(offset + SHARD_LATENCY + LATE_RESULT + 2);
    if (judged_cycle != transfer + offset) fail($sformatf("bench setup: no result for the swept lookup at offset %0d", offset));
    hit = judged_hit;
    retried = judged_retried;
  endtask

  // Misses may only come before the first hit. The retried lookup is the one
  // that read in the slot before the relocation write, and the next one too
  // when its own read slot pushes the write one slot later.
  task automatic judge_sweep(string name, bit hits[$], bit retries[$], bit present_throughout);
    string picture;
    int    first_hit, first_retry, retry_count;
    picture = "";
    first_hit = -1;
    first_retry = -1;
    retry_count = 0;
    foreach (hits[offset]) begin
      picture = {picture, retries[offset] ? "R" : (hits[offset] ? "H" : ".")};
      if (hits[offset] && first_hit < 0) first_hit = offset;
      if (retries[offset]) begin
        retry_count++;
        if (first_retry < 0) first_retry = offset;
      end
      if (first_hit >= 0 && !hits[offset]) fail($sformatf("%s: lookup at offset %0d missed after a hit", name, offset));
    end
    $display("[%s] %s by offset from the transfer: %s", test_name, name, picture);
    if (present_throughout && first_hit != 0) fail($sformatf("%s: a key present throughout missed", name));
    if (retry_count < 1 || retry_count > 2 || first_retry < 2 || !retries[first_retry + retry_count - 1])
      fail($sformatf("%s: retried offsets are not one run of one or two", name));
    else if (!hits[first_retry - 1] || !hits[first_retry - 2])
      fail($sformatf("%s: the lookups that read two and three slots before the write did not hit", name));
  endtask

  // the four buckets of X taken, A in way 0
  task automatic protocol_table(key_bits_t keys[4]);
    clear_table();
    for (int way = 0; way < WAYS; way++) write_location(way, bucket_hash(way, keys[way]), keys[way], 8'(8'hc0 + way), 12'(12'hc00 + way), 1'b1, 2'b00);
  endtask

  task automatic test_protocol();
    key_bits_t  inserted, base, first, second, key;
    key_bits_t  keys[4];
    key_bits_t  closed[$];
    key_bits_t  own[$];
    bit         hits[$], retries[$];
    bit         hit, retried;
    command_t   command;
    shard_table trial;
    int         indices[4][2];
    int         found, windows_before;
    longint     worst;

    restart(6, 8);

    // P1: a lookup that overlaps a relocation write
    inserted = own_key(6);
    keys[0] = key_at(6, bucket_hash(0, inserted), -1, -1, -1);
    for (int way = 1; way < WAYS; way++)
      keys[way] = key_at(6, -1, way == 1 ? bucket_hash(1, inserted) : -1, way == 2 ? bucket_hash(2, inserted) : -1, way == 3 ? bucket_hash(3, inserted) : -1);
    command = blank_command(OP_INSERT);
    command.key = inserted;
    command.func = 8'hc8;
    command.vport = 12'hc88;
    for (int pass = 0; pass < 2; pass++) begin
      hits.delete();
      retries.delete();
      for (int offset = 0; offset <= 40; offset++) begin
        protocol_table(keys);
        trial = model.copy();
        trial.start_command();
        void'(trial.insert(inserted, 8'hc8, 12'hc88));
        if (offset == 0 && (trial.kicks != 1 || !trial.moved(keys[0]))) fail("bench setup: P1 insert does not move A");
        swept_command(command, pass == 0 ? inserted : keys[0], offset, hit, retried);
        expect_status(STATUS_DONE, "P1 insert");
        hits.push_back(hit);
        retries.push_back(retried);
      end
      judge_sweep(pass == 0 ? "P1 lookups of X" : "P1 lookups of A", hits, retries, pass == 1);
    end

    // P2: the relocation held back by periodic lookups of the victim
    for (int pass = 0; pass < 2; pass++) begin
      string pattern;
      pattern = pass == 0 ? "1." : "11.";
      protocol_table(keys);
      pools[1] = '{keys[0]};
      lookups_pattern(pattern);
      wait_cycles(20);
      windows_before = windows_made;
      worst = 0;
      timed_command(command, SINGLE_COMMAND_BOUND, worst);
      expect_status(STATUS_DONE, "P2 insert");
      if (hold_rise_cycle < 0 || windows_made == windows_before) fail($sformatf("P2 with lookups \"%s\": the write went without lk_hold", pattern));
      drain();
    end

    // M1: two absent reload keys that share their only empty bucket
    found = 0;
    for (int attempt = 0; attempt < 100 && found < 2; attempt++) begin
      int pair_first, pair_second;
      base = rng.key();
      own.delete();
      for (int offset = 0; offset < 1024; offset++) begin
        key = reload_key(base, offset);
        if (int'(select_hash(key)) == 6) own.push_back(key);
      end
      pair_first = -1;
      pair_second = -1;
      for (int later = 1; later < own.size() && pair_first < 0; later++) begin
        for (int earlier = 0; earlier < later && pair_first < 0; earlier++) begin
          if (bucket_hash(0, own[earlier]) == bucket_hash(0, own[later])) begin
            pair_first = earlier;
            pair_second = later;
          end
        end
      end
      if (pair_first < 0) continue;
      first = own[pair_first];
      second = own[pair_second];
      clear_table();
      for (int number = 0; number < 2; number++) begin
        key = number == 0 ? first : second;
        for (int way = 1; way < WAYS; way++) begin
          if (model.buckets[way][bucket_hash(way, key)] == '0)
            write_location(way, bucket_hash(way, key), key_at(6, -1, way == 1 ? bucket_hash(1, key) : -1, way == 2 ? bucket_hash(2, key) : -1,
                                                              way == 3 ? bucket_hash(3, key) : -1), 8'(way), 12'(way), 1'b1, 2'b00);
        end
      end
      trial = model.copy();
      trial.start_command();
      void'(trial.reload(base, 1024, 8'hd1, 12'hd00, 6));
      if (!trial.moved(first) || !trial.moved(second) || trial.ambiguous) continue;
      $display("[%s] M1 absent keys %0d apart share way 0 bucket %0d", test_name, pair_second - pair_first, bucket_hash(0, first));
      pools[1] = own;
      lookups_random(30, 1, 0, 0);
      reload_range(base, 1024, 8'hd1, 12'hd00);
      drain();
      compare_table("M1");
      found++;
    end
    if (found == 0) fail("bench setup: M1 pair not formed");

    // M3: a leftover placed after a delete, swept and at full rate
    closed_set(indices);
    closed.delete();
    clear_table();
    for (int number = 0; number < 40 && model.free_slots() == STASH_DEPTH; number++) begin
      closed.push_back(closed_key(indices));
      insert_key(closed[number], 8'(number), 12'(12'he00 + number));
    end
    if (model.free_slots() != STASH_DEPTH - 1) fail("bench setup: M3 leftover not formed");
    else begin
      key_bits_t leftover, victim;
      int        slot;
      slot = -1;
      foreach (model.stash[number]) if (model.stash[number].valid) slot = number;
      leftover = model.stash[slot].key;
      victim = bucket_entry(model.buckets[0][bucket_hash(0, leftover)]).key;
      trial = model.copy();
      trial.start_command();
      void'(trial.delete_key(victim));
      if (trial.leftovers_placed != 1 || !trial.moved(leftover)) fail("bench setup: M3 delete does not place the leftover");
      command = blank_command(OP_DELETE);
      command.key = victim;
      hits.delete();
      retries.delete();
      for (int offset = 0; offset <= 48; offset++) begin
        clear_table();
        foreach (closed[number]) insert_key(closed[number], 8'(number), 12'(12'he00 + number));
        swept_command(command, leftover, offset, hit, retried);
        expect_status(STATUS_DONE, "M3 delete");
        hits.push_back(hit);
        retries.push_back(retried);
      end
      judge_sweep("M3 lookups of the leftover", hits, retries, 1);

      clear_table();
      foreach (closed[number]) insert_key(closed[number], 8'(number), 12'(12'he00 + number));
      pools[1] = '{leftover};
      lookups_pattern("1");
      wait_cycles(10);
      worst = 0;
      hold_watch = 1;
      timed_command(command, SINGLE_COMMAND_BOUND, worst);
      hold_watch = 0;
      expect_status(STATUS_DONE, "M3 delete at full rate");
      drain();
      compare_table("M3");
    end
  endtask

  task automatic test_reload_access();
    key_bits_t base;
    int        high, total, steady_high, steady_total, low_run, low_run_max;
    string     sample;
    longint    started;
    real       steady_pct;

    restart(3, 8);
    base = base_key();
    reload_range(base, 4096, 8'h90, 12'h000);
    $display("[%s] %0d entries loaded, status %0d", test_name, model.occupancy(), last_status);

    // the same range again: every key an update
    fill_pools_present(1, 512);
    lookups_random(12, 1, 0, 0);
    wait_cycles(20);
    access_log.delete();
    access_log_on = 1;
    started = cycle;
    reload_range(base, 4096, 8'h91, 12'h800);
    access_log_on = 0;
    expect_status(STATUS_DONE, "reload of present keys");
    drain();

    // the log runs from the request to the response
    high = 0;
    total = 0;
    steady_high = 0;
    steady_total = 0;
    low_run = 0;
    low_run_max = 0;
    sample = "";
    foreach (access_log[number]) begin
      longint at;
      at = started + number;
      if (at > last_transfer && at <= last_done) begin
        total++;
        high += access_log[number];
        if (at > last_transfer + ACCESS_MARGIN && at <= last_done - ACCESS_MARGIN) begin
          steady_total++;
          steady_high += access_log[number];
          low_run = access_log[number] ? 0 : low_run + 1;
          if (low_run > low_run_max) low_run_max = low_run;
          if (sample.len() < 64) sample = {sample, access_log[number] ? "1" : "."};
        end
      end
    end
    steady_pct = steady_total > 0 ? 100.0 * steady_high / steady_total : 0.0;
    $display("[%s] reload of %0d cycles: all_access in %0d of them, %0d of %0d in the steady part", test_name, last_command_cycles, high,
             steady_high, steady_total);
    $display("[%s] longest run without all_access %0d cycles; steady part begins %s", test_name, low_run_max, sample);
    if (steady_total == 0 || steady_high != steady_total) fail("all_access low in the steady part of a reload of present keys");
    $display("FIGURE shard_all_access_pct %0.1f", steady_pct);
    compare_table("the second reload");

    // short ranges from keys not aligned to eight, each key searched
    $display("[%s] short reloads from unaligned keys", test_name);
    for (int low = 1; low < 8; low++) begin
      key_bits_t start, key;
      int        count;
      start = base_key();
      start[2:0] = 3'(low);
      count = 2 + (5 * low) % 15;
      reload_range(start, count, 8'h92, 12'(32 * low));
      expect_status(STATUS_DONE, "short reload");
      for (int offset = -3; offset < count + 3; offset++) begin
        key = reload_key(start, offset);
        if (select_hash(key) == shard_id) search_key(key);
      end
    end
    drain();
  endtask

  // finish
  task automatic finish_bench();
    $display("[%s] %0d cycles, %0d lookups, %0d results, %0d commands (longest %0d cycles), %0d hold windows, %0d errors", test_name, cycle,
             lookups_sent, results_seen, version, longest_command, windows_made, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 600000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test still running after %0d cycles", limit));
    finish_bench();
  end

  initial begin
    longint seed;

    // defaults
    cycle = 0;
    errors = 0;
    checks_on = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    shard_id = '0;
    lk_valid = 1'b0;
    lk_next = 1'b0;
    lk_key = '0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_key = '0;
    cmd_func = '0;
    cmd_vport = '0;
    cmd_entry_valid = 1'b0;
    cmd_way = '0;
    cmd_index = '0;
    cmd_flip = '0;
    cmd_count = '0;
    version = 0;
    running = null;
    request_pending = 0;
    command_busy = 0;
    responses_seen = 0;
    last_status = '0;
    last_command_cycles = 0;
    last_transfer = 0;
    last_done = 0;
    longest_command = 0;
    reset_low_cycles = 0;
    reset_walk = 1;
    release_cycle = 0;
    ready_cycle = -1;
    ignore_results_until = 0;
    last_busy_cycle = 0;
    walk_access_cycles = 0;
    gen_mode = 0;
    gen_pattern = "";
    gen_origin = 0;
    gen_rate = 0;
    gen_weight = '{0, 1, 0, 0};
    pool_next = '{0, 0, 0, 0};
    next_valid = 0;
    next_key = '0;
    window_pending = 0;
    window_start = 0;
    window_check_until = 0;
    window_hold_fell = 0;
    last_window_start = -100;
    hold_delay_max = 3;
    windows_made = 0;
    hold_watch = 0;
    hold_low_run = 0;
    hold_low_run_max = 0;
    hold_rise_cycle = -1;
    lookups_sent = 0;
    results_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    retry_latency_min = 1 << 30;
    retry_latency_max = 0;
    retried_total = 0;
    retried_just_before = 0;
    access_log_on = 0;
    judged_cycle = -1;
    judged_hit = 0;
    judged_retried = 0;
    ready_log_low = 0;
    foreach (lk_history[slot]) lk_history[slot] = 0;
    model = new();
    model_before = model.copy();
    solver = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    for (int position = 0; position < test_name.len(); position++) seed = seed * 31 + longint'(test_name[position]);
    rng = new(seed);
    traffic = new(seed ^ 64'h5bd1_e995);
    if (!solver.ready) fail("hash rows are not independent on key[34:0]");
    for (int trial = 0; trial < 64; trial++) begin
      hash_bits_t target;
      target = 35'(rng.next());
      if (hash_all(solver.solve_key(target, rng.key())) != target) fail("key solver gives a key with other hashes");
    end
    $display("[%s] start", test_name);

    case (test_name)
      "latency":       test_latency();
      "retry":         test_retry();
      "walk":          test_walk();
      "stash":         test_stash();
      "in_flight":     test_in_flight();
      "hold":          test_hold();
      "clear":         test_clear();
      "parity":        test_parity();
      "reload_access": test_reload_access();
      "protocol":      test_protocol();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (outstanding.size() != 0) fail("lookups still outstanding at the end");
    finish_bench();
  end

endmodule

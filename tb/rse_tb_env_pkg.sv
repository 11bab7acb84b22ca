// Testbench environment of the engine

`timescale 1ns/1ps

package rse_tb_env_pkg;

  import rse_pkg::ADDR_ID;
  import rse_pkg::ADDR_PORT_STATUS;
  import rse_pkg::ADDR_CORE_STATUS;
  import rse_pkg::ADDR_MISS_ACTION;
  import rse_pkg::ADDR_KEY0;
  import rse_pkg::ADDR_ENTRY;
  import rse_pkg::ADDR_LOC;
  import rse_pkg::ADDR_COUNT;
  import rse_pkg::ADDR_CMD;
  import rse_pkg::ADDR_CMD_STATUS;
  import rse_pkg::ADDR_RESULT_ENTRY;
  import rse_pkg::ADDR_RESULT_LOC;
  import rse_pkg::ADDR_RESULT_KEY0;
  import rse_pkg::ADDR_COUNTER0;
  import rse_pkg::ADDR_RULE0;
  import rse_hash_pkg::SELECT_ROWS;
  import rse_hash_pkg::BUCKET_ROWS;
  import rse_ref_pkg::*;
  import rse_tb_hdr_pkg::*;
  import rse_tb_check_pkg::*;

  localparam bit [15:0] ADDR_CYCLES = 16'h0220;
  localparam bit [15:0] ADDR_ALL_ACCESS = 16'h0224;
  localparam bit [15:0] ADDR_UNMAPPED = 16'h0080;

  // counters in register order
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_MISSES = 2;
  localparam int CNT_NOT_STEERED = 3;
  localparam int CNT_DROPS = 4;
  localparam int CNT_MIRRORS = 5;
  localparam int CNT_PARITY = 6;
  localparam int CNT_RETRIES = 7;

  // what a register access does to the model
  localparam int HOOK_NONE = 0;
  localparam int HOOK_CMD = 1;
  localparam int HOOK_RULE = 2;
  localparam int HOOK_MISS_ACTION = 3;
  localparam int HOOK_OPERAND = 4;

  localparam int LATENCY = 17;
  localparam int CSR_TIMEOUT = 600;
  localparam int LOCAL_ANSWER_CYCLES = 4;
  localparam int CORE_RESET_HOLD = 4;
  localparam int MISS_ACTION_MARGIN = 17;
  localparam int RETRY_MARGIN = 16;
  localparam int COMMAND_POLLS = 600;

  // Single commands must finish within this many core cycles, counted from
  // the CMD write to the status read that sees them done, even when every
  // header looks up the key that they change. A shard engine gets three free
  // slots after waiting 64 cycles, so a command that needs up to eight such
  // windows takes about 700 cycles, and the register port adds about 200.
  localparam int COMMAND_BOUND = 1000;

  // A clear under the same load writes 256 indices in windows of three.
  localparam int CLEAR_BOUND = 12000;

  // The virus preload places 768 random entries in each shard, 75% of its
  // buckets, as the engine's inserts would, which fills way 0 and about
  // 90%, 70% and 40% of ways 1 to 3. A way below the fill floor, a macro
  // whose read data changes in fewer than a fifth of the window's cycles,
  // or a way whose read data bits toggle less than a quarter of the time
  // fails, because the compare and hit logic behind it is then not loaded.
  localparam int VIRUS_ENTRIES = 768;
  localparam int FILL_FLOOR = 80;
  localparam int RDATA_CHANGE_FLOOR_PCT = 20;
  localparam int TOGGLE_FLOOR_PCT = 25;

  // The reload of the window rewrites 320 of each shard's entries. Under
  // full-rate lookups it takes about 1.84 cycles a key, so it outlasts a
  // window of 514 cycles: 345 cycles between the counter reads, and the
  // four reads themselves.
  localparam int VIRUS_RANGE_KEYS = 320;
  localparam int VIRUS_HEAD = 90;
  localparam int VIRUS_TAIL = 100;
  localparam int VIRUS_FILL_TRIES = 8;
  localparam int VIRUS_WAIT = 345;
  localparam int VIRUS_WINDOW_FLOOR = 500;
  localparam int VIRUS_RULES = 16;
  localparam int VIRUS_DRAWS = 256;
  localparam int VIRUS_SEED = 1;

  localparam int STASH_SHARD = 5;
  localparam int DEEP_SHARD = 3;
  localparam int DEPTH_SHARD = 7;

  // An upset entry of the parity walk runs: one vport bit flipped in the
  // meta word, or one GID bit in the GID word
  localparam bit [7:0] UPSET_FUNC = 8'h5F;
  localparam bit [11:0] GOOD_VPORT = 12'h1ED;
  localparam bit [11:0] UPSET_VPORT = 12'h1CD;
  localparam int UPSET_GID_BIT = 77;

  // hdr_ready is low from the third rising edge after rst_n falls. The reset
  // run watches six edges, and takes a change of hdr_ready up to a tenth of
  // a period after an edge as made by that edge.
  localparam int READY_RESET_EDGES = 3;
  localparam int READY_EDGES = 6;
  localparam real READY_SKEW = 0.1;

  // One-move inserts tried in each shard until one of its lookups is retried
  localparam int RETRY_TRIES = 8;

  // key ranges of the parser run, as in the fixed vectors
  localparam key_t RANGE_V4 = {24'h000000, 128'h0000_0000_0000_0000_0000_FFFF_C633_6400};
  localparam key_t RANGE_VXLAN_V4 = {24'h0C0DE5, 128'h0000_0000_0000_0000_0000_FFFF_CB00_7100};
  localparam key_t RANGE_VXLAN_V6 = {24'h0C0DE5, 128'h2001_0DB8_0000_0000_0000_0000_0001_0000};
  localparam key_t RANGE_V6 = {24'h000000, 128'h2001_0DB8_0000_0000_0000_0000_0002_0000};

  //--------------------------------------------------------------------
  // Way macro activity

  // The way macro models count their own pins and read data in the window,
  // so the counts are found alike in the RTL and in the netlists, and the
  // testbench reaches into neither. Each model is placed by the u_shard and
  // g_way parts of its path, which synthesis and layout keep (as in
  // g_way[2].u_way/u_gid.u_macro of a flat netlist), and by its width.
  localparam int MACRO_GID = 0;
  localparam int MACRO_META = 1;
  localparam int MACROS = 2;

  // Return the digit after the first match of name, past brackets and escapes
  function automatic int index_after(string path, string name, int limit);
    int at;
    int digit;
    for (int n = 0; n + name.len() < path.len(); n++) begin
      if (path.substr(n, n + name.len() - 1) != name) continue;
      at = n + name.len();
      while (at < path.len() - 1 && (path[at] == "[" || path[at] == "\\")) at++;
      digit = int'(path[at]) - int'("0");
      if (digit >= 0 && digit < limit) return digit;
    end
    return -1;
  endfunction

  typedef struct {
    bit [15:0] tag;
    longint    hdr_cycle;
    longint    gap_mark;
    int        form;
    key_t      key;
    lookup_t   look_new;
    bit        has_old;
    lookup_t   look_old;
    int        window;
    bit        may_lose;
    bit        dropped;
  } expect_t;

  class rse_tb_env;

    virtual rse_tb_if vif;
    real period_ns;

    function new(virtual rse_tb_if bus, real core_period_ns);
      vif = bus;
      period_ns = core_period_ns;
    endfunction

    //------------------------------------------------------------------
    // Run state

    string         test_name = "sustained";
    int            errors = 0;
    int            error_limit = 12;
    longint        cycle = 0;
    longint        mgmt_cycle = 0;
    longint        watchdog_cycles = 200000;
    rse_ref_engine model;
    rse_tb_header  builder;
    bit            finishing = 0;

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= error_limit && !finishing) end_run_now();
    endfunction

    function void end_run_now();
      finishing = 1;
      $display("run %s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
      $finish;
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    //------------------------------------------------------------------
    // Header source

    bit          traffic_on = 0;
    int          valid_pct = 100;
    string       valid_pattern = "";
    int          hit_pct = 70;
    int          junk_pct = 15;
    key_t        pool [$];
    bit [1023:0] fixed_queue [$];
    int          ready_pct = 100;
    bit          stall = 0;
    bit [15:0]   next_tag = 16'h0000;

    // headers taken by form, misses then hits, while tally_on is set
    bit          tally_on = 0;
    longint      tally [6][2];

    function key_t random_key();
      key_t key;
      key = '0;
      case ($urandom % 4)
        0: key = {24'h0, 80'h0, 16'hffff, 32'($urandom)};
        1: key = {24'($urandom), 80'h0, 16'hffff, 32'($urandom)};
        2: key = {24'h0, 32'hfd00_0000, 32'($urandom), 32'($urandom), 32'($urandom)};
        default: key = {24'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      endcase
      return key;
    endfunction

    function bit [1023:0] junk_header();
      layout_t layout;
      int defect;
      if ($urandom % 8 == 0) begin
        for (int n = 0; n < 128; n++) builder.bytes[n] = 8'($urandom);
        builder.put16(12, 16'h0806);
        return builder.pack();
      end
      layout = layout_by_number($urandom % LAYOUTS);
      if ($urandom % 6 == 0) begin
        layout = layout_by_number(13 + $urandom % 3);
        return builder.build(layout, random_key(), DEFECT_NONE);
      end
      do defect = 1 + $urandom % (DEFECTS - 1);
      while (!builder.defect_applies(layout, defect));
      return builder.build(layout, random_key(), defect);
    endfunction

    function bit [1023:0] header_for_key(key_t key);
      return builder.build(builder.random_layout(key), key, DEFECT_NONE);
    endfunction

    // A pattern of ones and dots, when set, decides the cycles with a header
    function bit offer_now();
      if (valid_pattern.len() > 0) return valid_pattern[int'(cycle % valid_pattern.len())] == "1";
      return $urandom % 100 < valid_pct;
    endfunction

    function void offer_next();
      int pick;
      if (fixed_queue.size() > 0) begin
        vif.hdr_valid = $urandom % 100 < valid_pct;
        vif.hdr_data = fixed_queue[0];
        vif.hdr_tag = next_tag;
        return;
      end
      if (!traffic_on || !offer_now()) begin
        vif.hdr_valid = 0;
        return;
      end
      vif.hdr_valid = 1;
      vif.hdr_tag = next_tag;
      pick = $urandom % 100;
      if (pick < junk_pct) vif.hdr_data = junk_header();
      else if (pick < junk_pct + hit_pct && pool.size() > 0) vif.hdr_data = header_for_key(pool[$urandom % pool.size()]);
      else vif.hdr_data = header_for_key(random_key());
    endfunction

    //------------------------------------------------------------------
    // Expected descriptors and configuration history

    expect_t        expected [$];
    rse_tb_window   windows [$];
    rse_tb_history  miss_history;
    rse_tb_history  rule_history [256];
    rse_tb_history  old_miss_history;
    rse_tb_history  old_rule_history [256];

    // descriptor counts, as the engine's counters should hold them
    longint         counts [8];
    longint         accepted = 0;
    longint         accepted_steered = 0;
    longint         delivered = 0;
    longint         gap_count = 0;
    longint         last_desc_transfer = -100;
    longint         last_ready_low = 0;
    int             latency_max = 0;
    int             latency_seen = 0;
    longint         outstanding_max = 0;
    int             retried_by_shard [8];

    // descriptor link state
    bit             desc_pending = 0;
    bit [63:0]      desc_held;

    // hdr_ready low runs, for the slot checks
    bit             track_ready = 0;
    int             low_run = 0;
    int             low_runs [$];
    longint         low_run_start [$];
    longint         low_cycles = 0;

    // drop bit of the first not-steered descriptors after a reset
    longint         watch_from = NEVER;
    int             watch_left = 0;
    bit             watch_drop = 0;
    string          watch_what = "";

    // core reset
    bit             core_in_reset = 1;
    longint         core_reset_cycle = 0;
    longint         core_release_cycle = 0;
    int             reset_edges = 0;

    function bit retry_allowed(longint hdr_cycle);
      for (int n = windows.size() - 1; n >= 0; n--) begin
        if (windows[n].done < hdr_cycle) return 0;
        if (windows[n].relocates && windows[n].start - RETRY_MARGIN <= hdr_cycle && hdr_cycle <= windows[n].done)
          return 1;
      end
      return 0;
    endfunction

    function void record_header(bit [1023:0] data, bit [15:0] tag);
      expect_t item;
      parse_t parsed;
      rse_tb_window window;
      parsed = parse_header(data);
      item.tag = tag;
      item.hdr_cycle = cycle;
      item.gap_mark = gap_count;
      item.form = parsed.form;
      item.key = parsed.key;
      item.look_new = '{default: 0};
      item.look_old = '{default: 0};
      item.has_old = 0;
      item.window = -1;
      item.may_lose = 0;
      item.dropped = 0;
      if (parsed.form != FORM_NONE) begin
        item.look_new = model.lookup(parsed.key);
        accepted_steered++;
        if (tally_on) tally[parsed.form][item.look_new.hit]++;
        if (windows.size() > 0) begin
          window = windows[windows.size() - 1];
          if (window.open_at(cycle) && window.old_result.exists(parsed.key)) begin
            item.has_old = 1;
            item.look_old = window.old_result[parsed.key];
            item.window = windows.size() - 1;
          end
        end
      end
      expected.push_back(item);
    endfunction

    // Find the configuration version and table state that explain a descriptor
    function bit match_descriptor(expect_t item, lookup_t look, bit [47:0] got,
                                  output int version, output int history);
      bit retried;
      int low;
      int high;
      rse_tb_history record;
      retried = got[8] && retry_allowed(item.hdr_cycle);
      if (item.form != FORM_NONE && !look.perr && look.hit) begin
        history = look.func;
        record = item.may_lose ? old_rule_history[look.func] : rule_history[look.func];
        low = record.lowest(item.hdr_cycle);
        high = record.highest(item.hdr_cycle + 1);
        if (record.seen > low) low = record.seen;
        for (int v = low; v <= high; v++) begin
          if (predict_descriptor(item.form, look, 0, record.value[v], retried) == got) begin
            version = v;
            return 1;
          end
        end
        return 0;
      end
      history = 256;
      record = item.may_lose ? old_miss_history : miss_history;
      low = record.lowest(item.hdr_cycle);
      high = record.highest(item.hdr_cycle + MISS_ACTION_MARGIN);
      if (record.seen > low) low = record.seen;
      for (int v = low; v <= high; v++) begin
        if (predict_descriptor(item.form, look, record.value[v][13:0], 0, retried) == got) begin
          version = v;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit check_descriptor(expect_t item, bit [47:0] got, bit report);
      bit new_match;
      bit old_match;
      int new_version;
      int old_version;
      int new_history;
      int old_history;
      int version;
      int history;
      rse_tb_history record;
      rse_tb_window window;
      bit [47:0] want;
      new_match = match_descriptor(item, item.look_new, got, new_version, new_history);
      old_match = item.has_old && match_descriptor(item, item.look_old, got, old_version, old_history);
      if (!new_match && !old_match) begin
        if (report) begin
          want = predict_descriptor(item.form, item.look_new, miss_history.latest(),
                                    rule_history[item.look_new.func].latest(), 0);
          fail($sformatf("tag %04x (header cycle %0d, form %0d, key %038x): got %s, expected %s%s",
                         item.tag, item.hdr_cycle, item.form, item.key, descriptor_text(got),
                         descriptor_text(want), item.has_old ? " or the state before the command" : ""));
        end
        return 0;
      end

      // lookups of a key that a command changes go from the old to the new result once
      if (item.has_old) begin
        window = windows[item.window];
        if (new_match && !old_match) window.seen_new[item.key] = 1;
        if (old_match && !new_match && window.monotonic && window.seen_new.exists(item.key))
          fail($sformatf("tag %04x: key %038x went back to its state before the command", item.tag, item.key));
      end

      // a configuration change is seen once, and a rule change only across an empty slot
      version = new_match ? new_version : old_version;
      history = new_match ? new_history : old_history;
      if (item.may_lose) record = history == 256 ? old_miss_history : old_rule_history[history];
      else record = history == 256 ? miss_history : rule_history[history];
      if (version > record.seen) begin
        if (history < 256 && record.seen_gap >= 0 && item.gap_mark <= record.seen_gap)
          fail($sformatf("tag %04x: rule %0d changed between two adjacent headers", item.tag, history));
        record.seen = version;
      end
      record.seen_gap = item.gap_mark;
      return 1;
    endfunction

    function void count_descriptor(bit [47:0] got);
      if (got[11:9] != 0) counts[CNT_LOOKUPS]++;
      case (got[47:46])
        2'd0: counts[CNT_HITS]++;
        2'd1: counts[CNT_MISSES]++;
        2'd2: counts[CNT_NOT_STEERED]++;
        default: counts[CNT_PARITY]++;
      endcase
      if (got[45]) counts[CNT_DROPS]++;
      if (got[44]) counts[CNT_MIRRORS]++;
      if (got[8]) counts[CNT_RETRIES]++;
    endfunction

    // First cycle in which a descriptor is valid
    function void take_descriptor(bit [47:0] got, bit [15:0] tag);
      expect_t item;
      int latency;
      bit queue_empty;
      while (expected.size() > 0 && expected[0].may_lose) begin
        if (expected[0].dropped && expected[0].tag == tag)
          fail($sformatf("descriptor tag %04x for a header taken after rst_n fell (header cycle %0d)", tag,
                         expected[0].hdr_cycle));
        else if (expected[0].tag == tag && check_descriptor(expected[0], got, 0)) break;
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        fail($sformatf("descriptor tag %04x (%s) with no header outstanding", tag, descriptor_text(got)));
        return;
      end
      item = expected.pop_front();
      if (item.tag != tag) begin
        fail($sformatf("descriptor tag %04x, expected tag %04x (header cycle %0d)", tag, item.tag, item.hdr_cycle));
        return;
      end
      // a descriptor formed before a core reset is not in the counters after it
      if (check_descriptor(item, got, 1) && !item.may_lose) count_descriptor(got);
      if (got[8] && item.form != FORM_NONE) retried_by_shard[shard_of(item.key)]++;
      if (item.may_lose) return;
      if (watch_left > 0 && item.form == FORM_NONE && item.hdr_cycle >= watch_from) begin
        if (got[45] != watch_drop)
          fail($sformatf("tag %04x, %s (header cycle %0d): drop %0d, expected %0d", tag, watch_what,
                         item.hdr_cycle, got[45], watch_drop));
        watch_left--;
      end

      // latency: 17 behind an empty queue, 18 at most when the one ahead left late
      latency = int'(cycle - item.hdr_cycle);
      queue_empty = last_desc_transfer <= item.hdr_cycle + LATENCY - 1;
      if (latency < LATENCY)
        fail($sformatf("tag %04x: latency %0d, below %0d", tag, latency, LATENCY));
      if (last_desc_transfer <= item.hdr_cycle + LATENCY - 2 && latency != LATENCY)
        fail($sformatf("tag %04x: latency %0d behind an empty queue", tag, latency));
      if (queue_empty && last_ready_low < item.hdr_cycle && latency != LATENCY)
        fail($sformatf("tag %04x: latency %0d with desc_ready high since the header came", tag, latency));
      if (queue_empty && latency > LATENCY + 1)
        fail($sformatf("tag %04x: latency %0d behind an empty queue", tag, latency));
      if (queue_empty && vif.desc_ready) begin
        latency_seen++;
        if (latency > latency_max) latency_max = latency;
      end
    endfunction

    //------------------------------------------------------------------
    // Core clock: drive a quarter period after the edge, sample at 0.7

    task core_loop();
      forever begin
        @(posedge vif.clk);
        cycle++;
        reset_edges = vif.rst_n === 1'b0 ? reset_edges + 1 : 0;
        if (cycle > watchdog_cycles && !finishing) begin
          $display("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
          end_run_now();
        end
        #(period_ns * 0.25);
        offer_next();
        vif.desc_ready = stall ? 0 : ($urandom % 100 < ready_pct);
        #(period_ns * 0.45);
        sample_core();
      end
    endtask

    function void sample_core();
      bit taken;
      if (!core_in_reset && !vif.rst_n) fail("core reset seen low outside a reset");
      if (vif.rst_n === 1'b0 && vif.hdr_ready !== 1'b0 && reset_edges >= READY_RESET_EDGES)
        fail($sformatf("hdr_ready high %0d rising edges after rst_n fell", reset_edges));
      if (vif.rst_n === 1'b1 && cycle > core_reset_cycle + CORE_RESET_HOLD &&
          ($isunknown(vif.hdr_ready) || $isunknown(vif.desc_valid)))
        fail("hdr_ready or desc_valid unknown after reset");

      // header link
      taken = vif.hdr_valid === 1'b1 && vif.hdr_ready === 1'b1;
      if (taken) begin
        record_header(vif.hdr_data, vif.hdr_tag);

        // mark a header taken after rst_n fell as dropped by the reset
        if (core_in_reset) begin
          expected[$].may_lose = 1;
          expected[$].dropped = 1;
        end
        accepted++;
        next_tag++;
        if (fixed_queue.size() > 0) void'(fixed_queue.pop_front());
      end else begin
        gap_count++;
      end
      if (track_ready) begin
        if (vif.hdr_ready !== 1'b1) begin
          if (low_run == 0) low_run_start.push_back(cycle);
          low_run++;
          low_cycles++;
        end else if (low_run > 0) begin
          low_runs.push_back(low_run);
          low_run = 0;
        end
      end

      // descriptor link, judged once the power-up reset has acted
      if (core_in_reset && core_reset_cycle == 0 && cycle <= CORE_RESET_HOLD) return;
      if (vif.desc_ready !== 1'b1) last_ready_low = cycle;
      if (vif.desc_valid === 1'b1 && ($isunknown(vif.desc_data) || $isunknown(vif.desc_tag)))
        fail($sformatf("descriptor with unknown bits: %012x/%04x", vif.desc_data, vif.desc_tag));
      if (vif.desc_valid === 1'b1) begin
        if (vif.rst_n === 1'b0 && cycle > core_reset_cycle + CORE_RESET_HOLD)
          fail("desc_valid high while the core is in reset");
        if (!desc_pending) begin
          take_descriptor(vif.desc_data, vif.desc_tag);
          desc_held = {vif.desc_data, vif.desc_tag};
          desc_pending = 1;
        end else if ({vif.desc_data, vif.desc_tag} !== desc_held) begin
          fail($sformatf("descriptor changed while stalled: %012x/%04x to %012x/%04x",
                         desc_held[63:16], desc_held[15:0], vif.desc_data, vif.desc_tag));
        end
        if (vif.desc_ready) begin
          desc_pending = 0;
          delivered++;
          last_desc_transfer = cycle;
        end
      end else begin
        if (desc_pending && vif.rst_n === 1'b1 && cycle > core_reset_cycle + 2 * CORE_RESET_HOLD)
          fail("desc_valid fell before its descriptor was transferred");
        desc_pending = 0;
      end
      if (accepted - delivered > outstanding_max) outstanding_max = accepted - delivered;
    endfunction

    //------------------------------------------------------------------
    // Register port: drive 1 ns after the management edge, sample at 3.5 ns

    bit         req_next = 0;
    bit         write_next = 0;
    bit [15:0]  addr_next = '0;
    bit [31:0]  wdata_next = '0;
    int         hook_next = HOOK_NONE;
    bit         open = 0;
    longint     open_cycle = 0;
    int         open_hook = HOOK_NONE;
    int         open_version = 0;
    bit         answered = 0;
    bit         answer_err = 0;
    bit [31:0]  answer_data = '0;
    bit         abandoned = 0;
    longint     request_core_cycle = 0;
    longint     answer_core_cycle = 0;
    int         mgmt_reset_cycles = 0;
    bit         csr_eager = 0;
    event       mgmt_sampled;

    task mgmt_loop();
      forever begin
        @(posedge vif.mgmt_clk);
        mgmt_cycle++;
        #(1.0);
        if (vif.mgmt_rst_n !== 1'b1) begin
          vif.csr_req = 0;
          if (open) request_abandoned(open_hook);
          if (open || req_next) begin
            open = 0;
            abandoned = 1;
            answered = 1;
            answer_err = 1;
          end
          req_next = 0;
        end else begin
          vif.csr_req = req_next;
          vif.csr_write = write_next;
          vif.csr_addr = addr_next;
          vif.csr_wdata = wdata_next;
          if (req_next && !open) begin
            open = 1;
            open_cycle = mgmt_cycle;
            open_hook = hook_next;
            request_core_cycle = cycle;
            request_started(hook_next, write_next, addr_next, wdata_next);
          end
        end
        #(2.5);
        sample_mgmt();
        ->mgmt_sampled;
      end
    endtask

    function void sample_mgmt();
      bit answer;
      mgmt_reset_cycles = vif.mgmt_rst_n === 1'b1 ? 0 : mgmt_reset_cycles + 1;
      answer = vif.csr_ack === 1'b1 || vif.csr_err === 1'b1;
      if (vif.mgmt_rst_n === 1'b1 && mgmt_cycle > 8 && ($isunknown(vif.csr_ack) || $isunknown(vif.csr_err)))
        fail("csr_ack or csr_err unknown");
      if (vif.csr_ack === 1'b1 && vif.csr_err === 1'b1) fail("csr_ack and csr_err high together");
      if (vif.csr_ack !== 1'b1 && mgmt_cycle > 8 && vif.csr_rdata !== '0)
        fail($sformatf("csr_rdata %08x without csr_ack", vif.csr_rdata));
      if (vif.mgmt_rst_n !== 1'b1) begin
        if (answer && mgmt_reset_cycles > LOCAL_ANSWER_CYCLES) fail("register port answered in reset");
        return;
      end
      if (vif.csr_ack === 1'b1 && $isunknown(vif.csr_rdata)) fail("csr_rdata unknown with csr_ack");
      if (answer) begin
        if (!open) begin
          fail($sformatf("register port answered with no request open (addr %04x)", vif.csr_addr));
          return;
        end
        open = 0;
        answered = 1;
        answer_err = vif.csr_err === 1'b1;
        answer_data = vif.csr_rdata;
        answer_core_cycle = cycle;
        req_next = 0;
        if ((vif.csr_addr == ADDR_ID || vif.csr_addr == ADDR_PORT_STATUS) && mgmt_cycle - open_cycle > LOCAL_ANSWER_CYCLES)
          fail($sformatf("register %04x answered after %0d cycles", vif.csr_addr, mgmt_cycle - open_cycle));
      end else if (open && mgmt_cycle - open_cycle > CSR_TIMEOUT) begin
        $display("register port: no answer to %04x after %0d cycles", vif.csr_addr, CSR_TIMEOUT);
        end_run_now();
      end
    endfunction

    // Model side of a request, taken when it starts
    function void request_started(int hook, bit write, bit [15:0] addr, bit [31:0] wdata);
      case (hook)
        HOOK_CMD: start_command(wdata[3:0], wdata[9:8]);
        HOOK_RULE: open_version = rule_history[(addr - ADDR_RULE0) / 4].add(wdata, cycle);
        HOOK_MISS_ACTION: open_version = miss_history.add({18'h0, wdata[13:0]}, cycle);
        default: ;
      endcase
    endfunction

    function void request_answered(int hook, bit [15:0] addr, bit [31:0] wdata, bit err);
      case (hook)
        HOOK_CMD: if (err) fail("CMD write refused with csr_err");
        HOOK_RULE:
          if (err) rule_history[(addr - ADDR_RULE0) / 4].refuse(open_version);
          else rule_history[(addr - ADDR_RULE0) / 4].acknowledge(open_version, cycle);
        HOOK_MISS_ACTION: begin
          if (err) miss_history.refuse(open_version);
          else begin
            miss_history.acknowledge(open_version, cycle);
            model.miss_action = wdata[13:0];
          end
        end
        HOOK_OPERAND: if (!err) set_operand(addr, wdata);
        default: ;
      endcase
      if (hook == HOOK_RULE && !err) model.rules[(addr - ADDR_RULE0) / 4] = wdata;
    endfunction

    function void request_abandoned(int hook);
      if (hook != HOOK_NONE) fail("a write with an effect was abandoned by a management reset");
    endfunction

    function void set_operand(bit [15:0] addr, bit [31:0] wdata);
      case (addr)
        ADDR_KEY0: model.op_key[31:0] = wdata;
        ADDR_KEY0 + 4: model.op_key[63:32] = wdata;
        ADDR_KEY0 + 8: model.op_key[95:64] = wdata;
        ADDR_KEY0 + 12: model.op_key[127:96] = wdata;
        ADDR_KEY0 + 16: model.op_key[151:128] = wdata[23:0];
        ADDR_ENTRY: model.op_entry = wdata[20:0];
        ADDR_LOC: model.op_loc = {wdata[14:12], 1'b0, wdata[10:0]};
        ADDR_COUNT: model.op_count = wdata[15:0];
        default: ;
      endcase
    endfunction

    task csr_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int hook,
                    output bit [31:0] rdata, output bit err);
      while (open || req_next) @(mgmt_sampled);
      if (!csr_eager && $urandom % 3 == 0) @(mgmt_sampled);
      write_next = write;
      addr_next = addr;
      wdata_next = write ? wdata : $urandom;
      hook_next = hook;
      answered = 0;
      abandoned = 0;
      req_next = 1;
      do @(mgmt_sampled); while (!answered);
      rdata = answer_data;
      err = answer_err;
      if (!abandoned) request_answered(hook, addr, wdata, err);
    endtask

    function int hook_for(bit [15:0] addr);
      if (addr == ADDR_CMD) return HOOK_CMD;
      if (addr == ADDR_MISS_ACTION) return HOOK_MISS_ACTION;
      if (addr >= ADDR_RULE0 && addr < ADDR_RULE0 + 1024) return HOOK_RULE;
      if ((addr >= ADDR_KEY0 && addr <= ADDR_KEY0 + 16) || addr == ADDR_ENTRY || addr == ADDR_LOC || addr == ADDR_COUNT)
        return HOOK_OPERAND;
      return HOOK_NONE;
    endfunction

    task reg_write(input bit [15:0] addr, input bit [31:0] data);
      bit [31:0] rdata;
      bit err;
      csr_access(1, addr, data, hook_for(addr), rdata, err);
      if (err) fail($sformatf("write of %04x refused", addr));
    endtask

    task reg_read(input bit [15:0] addr, output bit [31:0] data);
      bit err;
      csr_access(0, addr, 0, HOOK_NONE, data, err);
      if (err) fail($sformatf("read of %04x refused", addr));
    endtask

    task reg_expect(input bit [15:0] addr, input bit [31:0] want, input string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== want) fail($sformatf("%s (%04x) read %08x, expected %08x", what, addr, data, want));
    endtask

    //------------------------------------------------------------------
    // Commands

    int     command_status = 0;
    int     command_want = 0;
    longint command_start = 0;
    longint command_cycles = 0;
    int     command_cycles_max = 0;
    rse_tb_window open_window;

    function void start_command(bit [3:0] op, bit [1:0] flip);
      rse_tb_window window;
      bit [1:0] keys [key_t];
      key_t key;
      window = new(op, cycle);
      case (op)
        OP_INSERT, OP_DELETE: window.old_result[model.op_key] = model.lookup(model.op_key);
        OP_RELOAD: begin
          for (int i = 0; i < int'(model.op_count); i++) begin
            key = model.op_key;
            key[31:0] = model.op_key[31:0] + 32'(i);
            window.old_result[key] = model.lookup(key);
          end
        end
        OP_CLEAR: begin
          model.present_keys(keys);
          foreach (keys[k]) window.old_result[k] = model.lookup(k);
        end
        default: ;
      endcase
      command_status = model.command(op, flip);
      foreach (window.old_result[k]) begin
        if (same_lookup(window.old_result[k], model.lookup(k))) window.old_result.delete(k);
      end
      windows.push_back(window);
      open_window = window;
    endfunction

    task set_key(key_t key);
      for (int n = 0; n < 4; n++)
        if (model.op_key[32 * n +: 32] != key[32 * n +: 32]) reg_write(ADDR_KEY0 + 16'(4 * n), key[32 * n +: 32]);
      if (model.op_key[151:128] != key[151:128]) reg_write(ADDR_KEY0 + 16, {8'h0, key[151:128]});
    endtask

    task set_entry(bit [7:0] func, bit [11:0] vport, bit valid);
      bit [20:0] entry;
      entry = {valid, vport, func};
      if (model.op_entry != entry) reg_write(ADDR_ENTRY, {11'h0, entry});
    endtask

    task set_loc(int shard, int way, int index);
      bit [14:0] loc;
      loc = {3'(shard), 1'b0, 3'(way), 8'(index)};
      if (model.op_loc != loc) reg_write(ADDR_LOC, {17'h0, loc});
    endtask

    task set_count(int count);
      if (model.op_count != 16'(count)) reg_write(ADDR_COUNT, count);
    endtask

    // Read KEY, ENTRY, LOC and COUNT back against the operands that the model
    // holds from the writes: each field as written, every other bit 0
    task expect_operands(string what);
      for (int n = 0; n < 4; n++)
        reg_expect(ADDR_KEY0 + 16'(4 * n), model.op_key[32 * n +: 32], $sformatf("KEY%0d %s", n, what));
      reg_expect(ADDR_KEY0 + 16, {8'h0, model.op_key[151:128]}, $sformatf("KEY4 %s", what));
      reg_expect(ADDR_ENTRY, {11'h0, model.op_entry}, $sformatf("ENTRY %s", what));
      reg_expect(ADDR_LOC, {17'h0, model.op_loc}, $sformatf("LOC %s", what));
      reg_expect(ADDR_COUNT, {16'h0, model.op_count}, $sformatf("COUNT %s", what));
    endtask

    // Write every operand register with one value, or with a random value
    // each where random is set
    task write_operands(bit [31:0] value, bit random);
      for (int n = 0; n < 5; n++) reg_write(ADDR_KEY0 + 16'(4 * n), random ? $urandom : value);
      reg_write(ADDR_ENTRY, random ? $urandom : value);
      reg_write(ADDR_LOC, random ? $urandom : value);
      reg_write(ADDR_COUNT, random ? $urandom : value);
    endtask

    // Write the operand registers with all ones, with random values and with
    // all zeros, read each back, and put the operands back as they were
    task operand_readback();
      key_t key;
      bit [20:0] entry;
      bit [14:0] loc;
      bit [15:0] count;
      key = model.op_key;
      entry = model.op_entry;
      loc = model.op_loc;
      count = model.op_count;
      expect_operands("as last written");
      write_operands(32'hFFFF_FFFF, 0);
      expect_operands("after a write of all ones");
      for (int n = 0; n < 4; n++) begin
        write_operands(0, 1);
        expect_operands("after a random write");
      end
      write_operands(32'h0, 0);
      expect_operands("after a write of zeros");
      set_key(key);
      reg_write(ADDR_ENTRY, {11'h0, entry});
      reg_write(ADDR_LOC, {17'h0, loc});
      reg_write(ADDR_COUNT, {16'h0, count});
      expect_operands("put back");
    endtask

    // Write CMD; the model takes the command when the request starts
    task issue_command(input int op, input bit [1:0] flip = 0);
      reg_write(ADDR_CMD, {22'h0, flip, 4'h0, 4'(op)});
      command_start = request_core_cycle;
      command_want = command_status;
    endtask

    // Wait for the outcome and compare it and the results with the model
    task complete_command(input int op);
      bit [31:0] status;
      bit [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_CMD_STATUS, status);
        polls++;
        if (polls > COMMAND_POLLS) begin
          $display("command %0d still busy after %0d status reads", op, polls);
          end_run_now();
        end
      end while (status[0]);
      open_window.done = answer_core_cycle;
      command_cycles = answer_core_cycle - command_start;
      if (status[3:1] != 3'(command_want))
        fail($sformatf("command %0d (KEY %038x, LOC %04x): outcome %0d, expected %0d", op, model.op_key,
                       model.op_loc, status[3:1], command_want));
      if (op >= OP_INSERT && op <= OP_WRITE_LOC && status[7:5] != 3'(model.last_shard))
        fail($sformatf("command %0d: shard %0d, expected %0d", op, status[7:5], model.last_shard));
      if (op == OP_SEARCH && command_want == ST_DONE) begin
        reg_expect(ADDR_RESULT_ENTRY, {11'h0, model.result_entry}, "SEARCH RESULT_ENTRY");
        reg_expect(ADDR_RESULT_LOC, {17'h0, model.result_loc}, "SEARCH RESULT_LOC");
      end
      if (op == OP_READ_LOC && command_want == ST_DONE) begin
        if (status[4] != model.result_perr)
          fail($sformatf("READ_LOC %04x: parity flag %0d, expected %0d", model.op_loc, status[4], model.result_perr));
        if (model.op_loc[10:8] == WAY_STASH && !model.result_entry[20]) begin
          reg_read(ADDR_RESULT_ENTRY, data);
          if (data[20]) fail($sformatf("READ_LOC %04x: free stash slot reads as valid", model.op_loc));
        end else begin
          reg_expect(ADDR_RESULT_ENTRY, {11'h0, model.result_entry}, $sformatf("READ_LOC %04x RESULT_ENTRY", model.op_loc));
          for (int n = 0; n < 4; n++)
            reg_expect(ADDR_RESULT_KEY0 + 16'(4 * n), model.result_key[32 * n +: 32],
                       $sformatf("READ_LOC %04x RESULT_KEY%0d", model.op_loc, n));
          reg_expect(ADDR_RESULT_KEY0 + 16, {8'h0, model.result_key[151:128]},
                     $sformatf("READ_LOC %04x RESULT_KEY4", model.op_loc));
        end
      end
    endtask

    task run_command(input int op, input bit [1:0] flip = 0);
      issue_command(op, flip);
      complete_command(op);
    endtask

    task insert_key(key_t key, bit [7:0] func, bit [11:0] vport);
      set_key(key);
      set_entry(func, vport, model.op_entry[20]);
      run_command(OP_INSERT);
    endtask

    task delete_key(key_t key);
      set_key(key);
      run_command(OP_DELETE);
    endtask

    task search_key(key_t key);
      set_key(key);
      run_command(OP_SEARCH);
    endtask

    task read_location(int shard, int way, int index);
      set_loc(shard, way, index);
      run_command(OP_READ_LOC);
    endtask

    task reload_range(key_t base, int count, bit [7:0] func, bit [11:0] vport);
      set_key(base);
      set_entry(func, vport, model.op_entry[20]);
      set_count(count);
      run_command(OP_RELOAD);
      note($sformatf("RELOAD of %0d keys from %038x: outcome %0d, %0d left out, %0d cycles",
                     count, base, command_status, model.reload_left_out, command_cycles));
    endtask

    task set_rule(int func, bit [31:0] rule);
      reg_write(ADDR_RULE0 + 16'(4 * func), rule);
    endtask

    task set_miss_action(bit [13:0] action);
      reg_write(ADDR_MISS_ACTION, {18'h0, action});
    endtask

    // Watch the drop bit of the next not-steered headers taken from now on
    function void watch_first(string what, bit drop, int count);
      watch_what = what;
      watch_drop = drop;
      watch_left = count;
      watch_from = cycle;
    endfunction

    function void watch_done();
      if (watch_left > 0) fail($sformatf("%s: %0d not-steered descriptors never came", watch_what, watch_left));
      watch_left = 0;
      watch_from = NEVER;
    endfunction

    //------------------------------------------------------------------
    // Resets, start-up and the end of a run

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_ready();
      bit [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_PORT_STATUS, data);
        if (++polls > 200) begin
          $display("PORT_STATUS still shows the core down");
          end_run_now();
        end
      end while (data[0]);
      polls = 0;
      do begin
        reg_read(ADDR_CORE_STATUS, data);
        if (++polls > 200) begin
          $display("CORE_STATUS never showed ready: %08x", data);
          end_run_now();
        end
      end while (data[15:0] != 16'hFF01);
    endtask

    // Keep the histories before the reset for the descriptors that may still come
    function void core_reset_model();
      model.reset();
      old_miss_history = miss_history;
      miss_history = new(0, cycle);
      for (int n = 0; n < 256; n++) begin
        old_rule_history[n] = rule_history[n];
        rule_history[n] = new(0, cycle);
      end
      foreach (windows[n]) if (windows[n].done > cycle) windows[n].done = cycle;
      foreach (expected[n]) expected[n].may_lose = 1;
      foreach (counts[n]) counts[n] = 0;
    endfunction

    // Assert the core reset in mid-cycle and release it after a number of cycles
    task core_reset(int hold);
      @(posedge vif.clk);
      #(period_ns * 0.5);
      core_in_reset = 1;
      vif.rst_n = 0;
      core_reset_cycle = cycle;
      core_reset_model();
      note($sformatf("core reset asserted, %0d descriptors outstanding", expected.size()));
      repeat (hold) @(posedge vif.clk);
      #(period_ns * 0.6);
      vif.rst_n = 1;
      core_in_reset = 0;
      core_release_cycle = cycle;
      note("core reset released");
    endtask

    task mgmt_reset(int hold);
      @(posedge vif.mgmt_clk);
      #(2.1);
      vif.mgmt_rst_n = 0;
      note("management reset asserted");
      repeat (hold) @(posedge vif.mgmt_clk);
      #(2.2);
      vif.mgmt_rst_n = 1;
      note("management reset released");
    endtask

    task start_up();
      longint released;
      bit [31:0] data;
      repeat (4) @(posedge vif.mgmt_clk);
      #(1.7);
      vif.mgmt_rst_n = 1;
      repeat (6) @(posedge vif.clk);
      #(period_ns * 0.6);
      vif.rst_n = 1;
      core_in_reset = 0;
      released = cycle;
      reg_expect(ADDR_ID, ENGINE_ID, "ID");
      wait_ready();
      while (vif.hdr_ready !== 1'b1) @(posedge vif.clk);
      note($sformatf("engine ready %0d cycles after the core reset", cycle - released));
      if (cycle - released < 256) fail("hdr_ready rose before a clear walk could have written 256 indices");
      reg_read(ADDR_CMD_STATUS, data);
      if (data != 0) fail($sformatf("CMD_STATUS %08x after reset", data));
    endtask

    // Stop traffic and wait for every descriptor
    task drain();
      int waited;
      traffic_on = 0;
      while (fixed_queue.size() > 0) @(posedge vif.clk);
      stall = 0;
      waited = 0;
      while (expected.size() > 0 || desc_pending) begin
        @(posedge vif.clk);
        if (++waited > 2000) begin
          $display("%0d descriptors never came", expected.size());
          end_run_now();
        end
      end
      wait_cycles(4);
    endtask

    task check_counters();
      bit [31:0] data;
      string names [8];
      names = '{"LOOKUPS", "HITS", "MISSES", "NOT_STEERED", "DROPS", "MIRRORS", "PARITY_ERRORS", "RETRIES"};
      for (int n = 0; n < 8; n++) begin
        reg_read(ADDR_COUNTER0 + 16'(4 * n), data);
        if (data != 32'(counts[n])) fail($sformatf("counter %s is %0d, expected %0d", names[n], data, counts[n]));
      end
      note($sformatf("counters: lookups %0d hits %0d misses %0d not steered %0d drops %0d mirrors %0d parity %0d retries %0d",
                     counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
    endtask

    task end_run();
      drain();
      if (latency_seen > 0) $display("FIGURE desc_latency_max %0d", latency_max);
      $display("FIGURE cycles %0d", cycle);
      $display("run %s: %0d headers, %0d descriptors, %0d errors", test_name, accepted, delivered, errors);
      finishing = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("run %s failed", test_name);
      end
      $finish;
    endtask

    //------------------------------------------------------------------
    // Key sets

    function key_t range_key(key_t base, int index);
      key_t key;
      key = base;
      key[31:0] = base[31:0] + 32'(index);
      return key;
    endfunction

    function void pool_add_range(key_t base, int count);
      for (int i = 0; i < count; i++) pool.push_back(range_key(base, i));
    endfunction

    function key_t key_in_shard(int shard);
      key_t key;
      do key = random_key();
      while (shard_of(key) != shard);
      return key;
    endfunction

    // A base key of another form whose range hashes like that of the given
    // base: VNI and GID[127:112] as given, GID[111:64] solved so that the
    // select and bucket hashes of the upper bits match, and the low 64 bits
    // kept. The hashes are linear, so key i of one range then has the shard
    // and the four buckets of key i of the other.
    function key_t twin_base(key_t base, bit [23:0] vni, bit [15:0] prefix);
      bit [47:0]  rows [35];
      bit         target [35];
      int         pivot_col [35];
      bit [151:0] hash_row;
      bit [47:0]  swap_row;
      bit         swap_bit;
      key_t       twin;
      int         rank;
      int         pivot;
      twin = base;
      twin[151:128] = vni;
      twin[127:112] = prefix;
      twin[111:64] = '0;
      for (int r = 0; r < 35; r++) begin
        hash_row = r < 3 ? SELECT_ROWS[r] : BUCKET_ROWS[(r - 3) / 8][(r - 3) % 8];
        rows[r] = hash_row[111:64];
        target[r] = (^(hash_row & base)) ^ (^(hash_row & twin));
      end

      // eliminate column by column
      rank = 0;
      for (int col = 0; col < 48 && rank < 35; col++) begin
        pivot = -1;
        for (int r = rank; r < 35; r++) if (pivot < 0 && rows[r][col]) pivot = r;
        if (pivot < 0) continue;
        swap_row = rows[rank];
        rows[rank] = rows[pivot];
        rows[pivot] = swap_row;
        swap_bit = target[rank];
        target[rank] = target[pivot];
        target[pivot] = swap_bit;
        for (int r = 0; r < 35; r++) begin
          if (r != rank && rows[r][col]) begin
            rows[r] = rows[r] ^ rows[rank];
            target[r] = target[r] ^ target[rank];
          end
        end
        pivot_col[rank] = col;
        rank++;
      end
      for (int r = 0; r < rank; r++) twin[64 + pivot_col[r]] = target[r];

      if (rank < 35) fail($sformatf("twin of %038x: hash rows have rank %0d on GID[111:64]", base, rank));
      if (shard_of(twin) != shard_of(base)) fail($sformatf("twin %038x of %038x: other shard", twin, base));
      for (int way = 0; way < WAYS; way++)
        if (bucket_of(way, twin) != bucket_of(way, base))
          fail($sformatf("twin %038x of %038x: other bucket in way %0d", twin, base, way));
      return twin;
    endfunction

    // Keys of one shard that all share the same four buckets
    function key_t colliding_key(int shard, int index0, int index1, int index2, int index3);
      key_t upper;
      upper = {24'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      return key_with_hashes(upper, shard, index0, index1, index2, index3);
    endfunction

    //------------------------------------------------------------------
    // Shared checks of the runs

    function void expect_low_runs(int length, int spacing, string what);
      for (int n = 0; n < low_runs.size(); n++) begin
        if (low_runs[n] != length)
          fail($sformatf("%s: hdr_ready low for %0d cycles from cycle %0d, expected %0d",
                         what, low_runs[n], low_run_start[n], length));
        if (n > 0 && low_run_start[n] - (low_run_start[n - 1] + low_runs[n - 1]) < spacing)
          fail($sformatf("%s: empty slots at cycles %0d and %0d are closer than %0d cycles",
                         what, low_run_start[n - 1], low_run_start[n], spacing));
      end
    endfunction

    function void clear_low_runs();
      low_runs.delete();
      low_run_start.delete();
      low_run = 0;
      low_cycles = 0;
    endfunction

    task send_keys(key_t keys [$]);
      foreach (keys[n]) fixed_queue.push_back(header_for_key(keys[n]));
      drain();
    endtask

    task expect_refused(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input string what);
      bit [31:0] data;
      bit err;
      csr_access(write, addr, wdata, HOOK_NONE, data, err);
      if (!err) fail($sformatf("%s: %04x was answered, expected csr_err", what, addr));
    endtask

    // Occupancy per shard and per bucket of a set of keys, from the hashes
    function void spread_report(string what, key_t keys [$]);
      int per_shard [8];
      int per_bucket [8][4][256];
      int load_max [8];
      int used [8][4];
      string line;
      foreach (per_shard[s]) begin
        per_shard[s] = 0;
        load_max[s] = 0;
        for (int way = 0; way < 4; way++) begin
          used[s][way] = 0;
          for (int index = 0; index < 256; index++) per_bucket[s][way][index] = 0;
        end
      end
      foreach (keys[n]) begin
        per_shard[shard_of(keys[n])]++;
        for (int way = 0; way < 4; way++) per_bucket[shard_of(keys[n])][way][bucket_of(way, keys[n])]++;
      end
      for (int s = 0; s < 8; s++)
        for (int way = 0; way < 4; way++)
          for (int index = 0; index < 256; index++) begin
            if (per_bucket[s][way][index] > load_max[s]) load_max[s] = per_bucket[s][way][index];
            if (per_bucket[s][way][index] > 0) used[s][way]++;
          end
      line = "";
      for (int s = 0; s < 8; s++) line = {line, $sformatf(" %0d", per_shard[s])};
      note($sformatf("%s, %0d keys: keys per shard%s", what, keys.size(), line));
      line = "";
      for (int s = 0; s < 8; s++)
        line = {line, $sformatf(" %0d/%0d/%0d/%0d", used[s][0], used[s][1], used[s][2], used[s][3])};
      note($sformatf("%s: bucket indices used in ways 0/1/2/3, per shard%s", what, line));
      line = "";
      for (int s = 0; s < 8; s++) line = {line, $sformatf(" %0d", load_max[s])};
      note($sformatf("%s: most keys on one bucket index, per shard%s", what, line));
    endfunction

    function void table_report(string what);
      string line;
      line = "";
      for (int s = 0; s < 8; s++)
        line = {line, $sformatf(" %0d+%0d", model.shards[s].key_count() - model.shards[s].stash_count(),
                                model.shards[s].stash_count())};
      note($sformatf("%s: keys in ways+stash per shard%s", what, line));
    endfunction

    // Report the model's entries per shard and way, and fail a thin way
    function void fill_report();
      int used;
      int lowest [WAYS];
      string line;
      foreach (lowest[way]) lowest[way] = BUCKETS;
      for (int s = 0; s < SHARDS; s++) begin
        line = "";
        for (int way = 0; way < WAYS; way++) begin
          used = 0;
          for (int index = 0; index < BUCKETS; index++) if (model.shards[s].buckets[way][index].valid) used++;
          if (used < lowest[way]) lowest[way] = used;
          line = {line, $sformatf(" %0d", used)};
        end
        note($sformatf("shard %0d: entries in ways 0 to 3%s, stash %0d", s, line, model.shards[s].stash_count()));
      end
      for (int way = 0; way < WAYS; way++) begin
        $display("FIGURE virus_way%0d_fill_pct_min %0.1f", way, 100.0 * real'(lowest[way]) / BUCKETS);
        if (lowest[way] < FILL_FLOOR)
          fail($sformatf("way %0d holds %0d entries in its emptiest shard, below %0d", way, lowest[way], FILL_FLOOR));
      end
    endfunction

    // Whether every memory model was accessed in every cycle it counted
    function bit all_models_accessed();
      foreach (fakeram_activity_pkg::macros[n])
        if (fakeram_activity_pkg::macros[n].reads + fakeram_activity_pkg::macros[n].writes !=
            fakeram_activity_pkg::macros[n].cycles) return 0;
      return 1;
    endfunction

    // Print the access rates and read data activity of every way macro over
    // the window, and fail a macro that was idle or whose read data hardly
    // changed, and a way whose read data bits hardly toggled
    function void macro_report(longint window_cycles);
      fakeram_activity_pkg::activity_t found [SHARDS][WAYS][MACROS];
      int placed [SHARDS][WAYS][MACROS];
      fakeram_activity_pkg::activity_t macro;
      fakeram_activity_pkg::activity_t rules;
      int rule_models;
      string names [MACROS];
      string name;
      string line;
      int shard;
      int way;
      int kind;
      real read_pct;
      real write_pct;
      real change_pct;
      real toggle_pct;
      real lowest [WAYS];
      real lowest_access;
      longint way_toggles;
      longint way_bits;
      real way_toggle_pct;
      real lowest_toggle [WAYS];
      int lowest_toggle_shard [WAYS];
      int unwritten [WAYS];
      string toggle_line;
      names = '{"gid", "meta"};
      foreach (placed[s, w, k]) placed[s][w][k] = 0;
      rule_models = 0;

      // place each model by its path and width
      foreach (fakeram_activity_pkg::macros[n]) begin
        macro = fakeram_activity_pkg::macros[n];
        if (macro.width == 32) begin
          rules = macro;
          rule_models++;
          continue;
        end
        shard = index_after(macro.path, "u_shard", SHARDS);
        way = index_after(macro.path, "g_way", WAYS);
        kind = macro.width == 128 ? MACRO_GID : MACRO_META;
        if (shard < 0 || way < 0) begin
          fail($sformatf("way macro %s names no shard and way", macro.path));
          continue;
        end
        found[shard][way][kind] = macro;
        placed[shard][way][kind]++;
      end

      foreach (lowest[w]) lowest[w] = 100.0;
      foreach (lowest_toggle[w]) lowest_toggle[w] = 100.0;
      foreach (unwritten[w]) unwritten[w] = 0;
      lowest_access = 100.0;

      // the rule table is read for every steered header
      if (rule_models != 1) begin
        fail($sformatf("%0d rule table models found, expected 1", rule_models));
      end else begin
        read_pct = 100.0 * real'(rules.reads + rules.writes) / real'(rules.cycles);
        $display("FIGURE virus_rule_access_pct %0.1f", read_pct);
        if (read_pct < lowest_access) lowest_access = read_pct;
        if (rules.reads + rules.writes != rules.cycles)
          fail($sformatf("rule table: accessed in %0d of %0d cycles", rules.reads + rules.writes, rules.cycles));
      end
      for (int s = 0; s < SHARDS; s++) begin
        line = "";
        toggle_line = "";
        for (int w = 0; w < WAYS; w++) begin
          way_toggles = 0;
          way_bits = 0;
          for (int k = 0; k < MACROS; k++) begin
            name = $sformatf("shard%0d_way%0d_%s", s, w, names[k]);
            macro = found[s][w][k];
            if (placed[s][w][k] != 1) begin
              fail($sformatf("%s: %0d macro models found, expected 1", name, placed[s][w][k]));
              continue;
            end
            if (macro.cycles < window_cycles - 2 || macro.cycles > window_cycles + 2) begin
              fail($sformatf("%s: counted %0d cycles of a %0d-cycle window", name, macro.cycles, window_cycles));
              continue;
            end
            read_pct = 100.0 * real'(macro.reads) / real'(macro.cycles);
            write_pct = 100.0 * real'(macro.writes) / real'(macro.cycles);
            change_pct = 100.0 * real'(macro.changes) / real'(macro.cycles);
            toggle_pct = 100.0 * real'(macro.toggles) / (real'(macro.cycles) * real'(macro.width));
            $display("FIGURE virus_%s_rdata_change_pct %0.1f", name, change_pct);
            note($sformatf("%s: reads %0.1f%%, writes %0.1f%% of the cycles, %0.2f%% of the read data bits toggle a cycle",
                           name, read_pct, write_pct, toggle_pct));
            if (read_pct + write_pct < lowest_access) lowest_access = read_pct + write_pct;
            if (change_pct < lowest[w]) lowest[w] = change_pct;
            if (macro.reads + macro.writes != macro.cycles)
              fail($sformatf("%s: accessed in %0d of %0d cycles", name, macro.reads + macro.writes, macro.cycles));
            if (macro.writes == 0) unwritten[w]++;
            if (macro.changes == 0)
              fail($sformatf("%s: read data constant over the window", name));
            else if (change_pct < RDATA_CHANGE_FLOOR_PCT)
              fail($sformatf("%s: read data changed in %0.1f%% of the cycles, below %0d%%",
                             name, change_pct, RDATA_CHANGE_FLOOR_PCT));
            line = {line, $sformatf(" %0.0f", change_pct)};
            way_toggles += macro.toggles;
            way_bits += macro.cycles * macro.width;
          end

          // toggled bits of the gid and meta macros over cycles x 192
          if (way_bits == 0) continue;
          way_toggle_pct = 100.0 * real'(way_toggles) / real'(way_bits);
          $display("FIGURE virus_shard%0d_way%0d_toggle_pct %0.1f", s, w, way_toggle_pct);
          toggle_line = {toggle_line, $sformatf(" %0.1f", way_toggle_pct)};
          if (way_toggle_pct < lowest_toggle[w]) begin
            lowest_toggle[w] = way_toggle_pct;
            lowest_toggle_shard[w] = s;
          end
        end
        note($sformatf("shard %0d: read data changed in%s%% of the cycles (ways 0 to 3, gid and meta)", s, line));
        note($sformatf("shard %0d: read data bits toggling a cycle in ways 0 to 3:%s%%", s, toggle_line));
      end
      for (int w = 0; w < WAYS; w++)
        $display("FIGURE virus_way%0d_rdata_change_pct_min %0.1f", w, lowest[w]);
      for (int w = 0; w < WAYS; w++)
        $display("FIGURE virus_way%0d_toggle_pct_min %0.1f", w, lowest_toggle[w]);
      $display("FIGURE virus_macro_access_pct_min %0.1f", lowest_access);
      for (int w = 0; w < WAYS; w++)
        if (unwritten[w] > 0) fail($sformatf("way %0d: %0d macros of the shards not written in the window", w, unwritten[w]));
      for (int w = 0; w < WAYS; w++)
        if (lowest_toggle[w] < TOGGLE_FLOOR_PCT)
          fail($sformatf("way %0d: %0.1f%% of the read data bits toggle a cycle in shard %0d, below %0d%%",
                         w, lowest_toggle[w], lowest_toggle_shard[w], TOGGLE_FLOOR_PCT));
    endfunction

    //------------------------------------------------------------------
    // sustained: full-rate random traffic with inserts and deletes

    task run_sustained();
      key_t base_v4;
      key_t base_v6;
      key_t key;
      longint window_start;
      longint window_end;
      longint accepted_start;
      int window;
      int commands;
      watchdog_cycles = 40000;
      window = 10000;
      start_up();

      note("phase configure: rules, MISS_ACTION and two ranges of 1024 keys");
      set_miss_action({1'($urandom), 13'h0123});
      set_rule(1, 32'h4000_0155);
      set_rule(2, 32'h8000_0000);
      set_rule(3, 32'hC000_0AAA);
      base_v4 = {24'h0, 80'h0, 16'hffff, 32'h0A02_0000};
      base_v6 = {24'h00ABCD, 128'hfd00_0000_0000_0001_0000_0000_0000_0000};
      reload_range(base_v4, 1024, 8'd1, 12'h010);
      reload_range(base_v6, 1024, 8'd2, 12'h800);
      pool_add_range(base_v4, 1024);
      pool_add_range(base_v6, 1024);

      note("phase traffic: a header every cycle, 70% hits, 15% not steered");
      valid_pct = 100;
      hit_pct = 70;
      junk_pct = 15;
      ready_pct = 100;
      traffic_on = 1;
      wait_cycles(300);

      window_start = cycle;
      window_end = window_start + window;
      accepted_start = accepted;
      note($sformatf("phase window: cycles %0d to %0d, with single commands and MISS_ACTION writes", window_start, window_end));
      commands = 0;
      while (cycle < window_end - 1200) begin
        key = random_key();
        insert_key(key, 8'd3, 12'($urandom));
        pool.push_back(key);
        commands++;
        delete_key(pool[$urandom % pool.size()]);
        commands++;
        set_miss_action({1'($urandom), 13'h0123});
        wait_cycles(100);
      end
      while (cycle < window_end) @(posedge vif.clk);
      $display("FIGURE hdr_per_kcycle %0d", (accepted - accepted_start) * 1000 / window);
      note($sformatf("%0d headers in %0d cycles, %0d commands", accepted - accepted_start, window, commands));

      note("phase drain and counters");
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // Virus table

    bit virus_range [key_t];

    // Random in all 152 bits, but for one key in sixteen with VNI 0 and one
    // in sixteen with VNI 0 and an IPv4-mapped GID, so that hits come in
    // every form
    function key_t virus_key();
      key_t key;
      key = {24'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      case ($urandom % 16)
        0: key[151:32] = {24'h0, 80'h0, 16'hffff};
        1: key[151:128] = '0;
        default: ;
      endcase
      return key;
    endfunction

    // Move a key into a shard through key[2:0], on which the select hash is the identity
    function key_t key_to_shard(key_t key, int shard);
      key[2:0] = key[2:0] ^ 3'(shard_of(key) ^ shard);
      return key;
    endfunction

    // The word of an entry as the engine writes it, zero where the bucket is empty
    function bit [191:0] entry_word(bucket_t entry);
      bit gid_parity;
      bit meta_parity;
      if (!entry.valid) return '0;
      gid_parity = ^entry.key[127:0];
      meta_parity = ^{1'b1, gid_parity, entry.vport, entry.func, entry.key[151:128]};
      return {entry.key[127:0], 1'b1, meta_parity, gid_parity, 17'h0, entry.vport, entry.func, entry.key[151:128]};
    endfunction

    // A walk that leaves a key in the stash is settled as a DELETE settles
    // it: a key outside the range is deleted from one of the key's buckets,
    // and the key moves into its place.
    function int settle_stash(int shard);
      bucket_t held;
      key_t left;
      int deleted;
      deleted = 0;
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (!model.shards[shard].stash_used[slot]) continue;
        left = model.shards[shard].stash[slot].key;
        for (int way = 0; way < WAYS; way++) begin
          held = model.shards[shard].buckets[way][bucket_of(way, left)];
          if (held.valid && !virus_range.exists(held.key)) begin
            void'(model.shards[shard].delete_key(held.key));
            deleted++;
            break;
          end
        end
      end
      if (model.shards[shard].stash_count() > 0)
        fail($sformatf("shard %0d: %0d keys left in the stash by the preload", shard, model.shards[shard].stash_count()));
      return deleted;
    endfunction

    // Count the entries of each way of a shard and those of the range
    function void count_ways(int shard, output int entries [WAYS], output int held [WAYS]);
      for (int way = 0; way < WAYS; way++) begin
        entries[way] = 0;
        held[way] = 0;
        for (int index = 0; index < BUCKETS; index++) begin
          if (!model.shards[shard].buckets[way][index].valid) continue;
          entries[way]++;
          if (virus_range.exists(model.shards[shard].buckets[way][index].key)) held[way]++;
        end
      end
    endfunction

    // Insert a shard's range keys among random keys into the model, as
    // INSERT places them, until it holds VIRUS_ENTRIES entries and an empty
    // stash. The first VIRUS_HEAD and the last VIRUS_TAIL inserts take
    // random keys only, and the range's keys are spread evenly over the
    // inserts between. Without the head, the range would take more than half
    // of way 0, because its first 256 keys have different buckets in every
    // way and so never collide with each other. Without the tail, it would
    // take nearly half of way 3, whose reads would then often meet two range
    // entries in a row, which differ in a few bits.
    function void fill_shard(int shard, key_t keys [$], output int walks, output int settled);
      key_t key;
      lookup_t found;
      int left;
      int status;
      walks = 0;
      settled = 0;
      model.shards[shard].clear();
      while (keys.size() > 0 || model.shards[shard].key_count() < VIRUS_ENTRIES) begin
        left = VIRUS_ENTRIES - VIRUS_TAIL - model.shards[shard].key_count();
        if (keys.size() > 0 && model.shards[shard].key_count() >= VIRUS_HEAD &&
            (left <= keys.size() || $urandom % left < keys.size())) begin
          key = keys.pop_front();
        end else begin
          do begin
            key = key_to_shard(virus_key(), shard);
            found = model.shards[shard].lookup(key);
          end while (found.hit || virus_range.exists(key) || shard_of(key) != shard);
        end
        status = model.shards[shard].insert(key, 8'($urandom), 12'($urandom));
        if (status != ST_DONE) begin
          fail($sformatf("shard %0d: preload INSERT of %038x gave outcome %0d", shard, key, status));
          return;
        end
        if (model.shards[shard].moves > 0) walks++;
        settled += settle_stash(shard);
      end
    endfunction

    // Fill every shard, again with other random keys where the range is not
    // a minority of each of its ways
    function void place_virus_entries(key_t base, int count);
      key_t range [SHARDS][$];
      key_t key;
      int entries [WAYS];
      int held [WAYS];
      int walks;
      int settled;
      int tries;
      bit minority;
      string line;
      virus_range.delete();
      for (int i = 0; i < count; i++) begin
        key = range_key(base, i);
        virus_range[key] = 1;
        range[shard_of(key)].push_back(key);
      end
      for (int s = 0; s < SHARDS; s++) begin
        tries = 0;
        do begin
          fill_shard(s, range[s], walks, settled);
          count_ways(s, entries, held);
          minority = 1;
          for (int w = 0; w < WAYS; w++) if (held[w] == 0 || 2 * held[w] >= entries[w]) minority = 0;
          tries++;
        end while (!minority && tries < VIRUS_FILL_TRIES);
        line = "";
        for (int w = 0; w < WAYS; w++) line = {line, $sformatf(" %0d/%0d", held[w], entries[w])};
        note($sformatf("shard %0d: range keys/entries in ways 0 to 3%s, %0d placed by walks, %0d deleted to empty the stash, fill %0d",
                       s, line, walks, settled, tries));
        if (!minority) fail($sformatf("shard %0d: the range is no minority of every way after %0d fills", s, tries));
      end
    endfunction

    // Give every way macro model its part of the model's table, which the
    // models take in their next idle cycle
    task load_table_image();
      fakeram_activity_pkg::activity_t macro;
      bit [191:0] word;
      int shard;
      int way;
      int ways_loaded;
      ways_loaded = 0;
      foreach (fakeram_activity_pkg::macros[n]) begin
        macro = fakeram_activity_pkg::macros[n];
        if (macro.width == 32) continue;
        ways_loaded++;
        shard = index_after(macro.path, "u_shard", SHARDS);
        way = index_after(macro.path, "g_way", WAYS);
        if (shard < 0 || way < 0) begin
          fail($sformatf("way macro %s names no shard and way", macro.path));
          continue;
        end
        for (int index = 0; index < BUCKETS; index++) begin
          word = entry_word(model.shards[shard].buckets[way][index]);
          fakeram_activity_pkg::set_word(n, index, macro.width == 128 ? word[191:64] : {64'h0, word[63:0]});
        end
      end
      if (ways_loaded != SHARDS * WAYS * MACROS)
        fail($sformatf("%0d way macro models, expected %0d", ways_loaded, SHARDS * WAYS * MACROS));
      fakeram_activity_pkg::load_round++;
      wait_cycles(4);
      foreach (fakeram_activity_pkg::macros[n])
        if (fakeram_activity_pkg::macros[n].width != 32 &&
            fakeram_activity_pkg::rounds_taken[n] != fakeram_activity_pkg::load_round)
          fail($sformatf("way macro %s did not take its image", fakeram_activity_pkg::macros[n].path));
    endtask

    // Print the headers taken in the window by form, hits and misses
    function void tally_report();
      string names [6];
      string line;
      longint hits;
      longint total;
      names = '{"none", "VXLAN IPv4", "VXLAN IPv6", "IPv4", "IPv6", "RoCE v1"};
      line = "";
      hits = 0;
      total = 0;
      for (int form = FORM_VXLAN_V4; form <= FORM_V1; form++) begin
        line = {line, $sformatf(", %s %0d/%0d", names[form], tally[form][1], tally[form][0])};
        hits += tally[form][1];
        total += tally[form][1] + tally[form][0];
        if (tally[form][1] + tally[form][0] == 0) fail($sformatf("no header of the %s form in the window", names[form]));
      end
      note($sformatf("headers in the window by form, hits/misses%s", line));
      if (total > 0) $display("FIGURE virus_hit_pct %0.1f", 100.0 * real'(hits) / real'(total));
    endfunction

    //------------------------------------------------------------------
    // virus: full-rate lookups while every shard reloads a loaded range

    task run_virus();
      key_t base;
      key_t held_keys [$];
      bit [1:0] present [key_t];
      bucket_t entry;
      bit ranged;
      bit [31:0] cycles_start;
      bit [31:0] cycles_end;
      bit [31:0] access_start;
      bit [31:0] access_end;
      bit [31:0] status;
      longint read_start;
      longint read_end;
      longint window_cycles;
      int count;
      int wait_for;
      bit measured;
      real percent;
      realtime window_from_ns;
      realtime window_to_ns;
      watchdog_cycles = 60000;

      start_up();

      // Draw from a fixed seed unless +seed is given, so that every run, on
      // the RTL and on each netlist, measures the same table
      if (!$test$plusargs("seed=")) void'($urandom(VIRUS_SEED));
      set_miss_action(13'h0FFF);
      set_rule(8'h21, 32'h4000_07A5);
      set_rule(8'h22, 32'h0000_0000);
      set_rule(8'h23, 32'h4000_0C3C);

      // The ranged preload, kept with +virus_ranged_preload, loads the table
      // with bulk reloads: 4096 IPv4 keys after four ranges of 512 IPv6 keys
      // that share the shards and buckets of its first 1024 keys. Every way
      // then holds entries, but the keys of a range differ only in their low
      // bits, so their read data hardly toggles and the run must fail.
      // +virus_range_only leaves out the four ranges, which leaves ways 2
      // and 3 empty.
      ranged = $test$plusargs("virus_ranged_preload") || $test$plusargs("virus_range_only");
      if (ranged) begin
        base = {24'h0, 80'h0, 16'hffff, 32'h0A01_0000};
        count = 4096;
        virus_range.delete();
        for (int i = 0; i < count; i++) virus_range[range_key(base, i)] = 1;
        if ($test$plusargs("virus_range_only")) begin
          note("phase preload: 4096 IPv4 keys alone");
        end else begin
          note("phase preload: four ranges of 512 IPv6 keys, then 4096 IPv4 keys");
          reload_range(twin_base(base, 24'h000000, 16'hfd00), 512, 8'h22, 12'h800);
          reload_range(twin_base(base, 24'h0C0DE5, 16'h2001), 512, 8'h23, 12'hA00);
          reload_range(twin_base(base, 24'h000000, 16'hfd01), 512, 8'h22, 12'hC00);
          reload_range(twin_base(range_key(base, 512), 24'h0C0DE5, 16'h2002), 512, 8'h23, 12'hE00);
        end
        reload_range(base, count, 8'h21, 12'h400);
      end else begin
        base = {24'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 1'b0, 20'($urandom), 11'h000};
        count = SHARDS * VIRUS_RANGE_KEYS;
        note($sformatf("phase preload: %0d random entries a shard, %0d of them from the range of %0d keys at %038x",
                       VIRUS_ENTRIES, VIRUS_RANGE_KEYS, count, base));
        for (int n = 0; n < VIRUS_RULES; n++) set_rule($urandom % 256, $urandom);
        place_virus_entries(base, count);
        load_table_image();
        for (int way = 0; way < WAYS; way++) read_location($urandom % SHARDS, way, $urandom % BUCKETS);
      end
      fill_report();

      // Draw the hits from the entries of way 3 outside the range. A key
      // held in way 3 nearly always finds an entry in each of its four
      // buckets, while way 3 is more than half empty. Keys of VNI 0 count
      // five times, so that every header form comes often enough to count,
      // and every shard gets the same number of draws, so that the lookups
      // hold back the reload alike in every shard. The ranged preload keeps
      // its own draw from every key held.
      if (ranged) begin
        model.present_keys(present);
        foreach (present[key]) pool.push_back(key);
      end else begin
        for (int s = 0; s < SHARDS; s++) begin
          held_keys.delete();
          for (int index = 0; index < BUCKETS; index++) begin
            entry = model.shards[s].buckets[3][index];
            if (!entry.valid || virus_range.exists(entry.key)) continue;
            repeat (entry.key[151:128] == 0 ? 5 : 1) held_keys.push_back(entry.key);
          end
          if (held_keys.size() == 0) fail($sformatf("shard %0d: no entry in way 3 outside the range", s));
          else repeat (VIRUS_DRAWS) pool.push_back(held_keys[$urandom % held_keys.size()]);
        end
      end
      note($sformatf("%0d draws in the lookup pool", pool.size()));

      // The rule table is read for steered headers alone, so a miss would
      // leave it idle in its cycle. Every lookup hits.
      note("phase lookups: every header hits, all forms");
      valid_pct = 100;
      hit_pct = 100;
      junk_pct = 0;
      traffic_on = 1;
      wait_cycles(100);
      wait_for = VIRUS_WAIT;
      set_key(base);
      set_entry(8'h23, 12'h900, model.op_entry[20]);
      set_count(count);
      measured = 0;
      for (int attempt = 0; attempt < 3 && !measured; attempt++) begin
        note($sformatf("phase measure: reload with %0d cycles between the counter reads", wait_for));
        foreach (tally[form, hit]) tally[form][hit] = 0;
        issue_command(OP_RELOAD);
        window_from_ns = $realtime;
        fakeram_activity_pkg::restart();
        tally_on = 1;
        reg_read(ADDR_CYCLES, cycles_start);
        read_start = request_core_cycle;
        reg_read(ADDR_ALL_ACCESS, access_start);
        wait_cycles(wait_for);
        reg_read(ADDR_CYCLES, cycles_end);
        read_end = request_core_cycle;
        reg_read(ADDR_ALL_ACCESS, access_end);
        window_to_ns = $realtime;
        fakeram_activity_pkg::counting = 0;
        tally_on = 0;
        reg_read(ADDR_CMD_STATUS, status);
        measured = all_models_accessed() || attempt == 2;
        if (measured) begin
          window_cycles = longint'((window_to_ns - window_from_ns) / period_ns);
          percent = 100.0 * real'(access_end - access_start) / real'(cycles_end - cycles_start);
          note($sformatf("CYCLES %0d to %0d, ALL_ACCESS %0d to %0d, reload %s after the window", cycles_start,
                         cycles_end, access_start, access_end, status[0] ? "still busy" : "done"));
          $display("FIGURE all_access_pct %0.1f", percent);
          $display("FIGURE virus_from_ns %0d", longint'(window_from_ns));
          $display("FIGURE virus_to_ns %0d", longint'(window_to_ns));
          $display("FIGURE virus_window_cycles %0d", window_cycles);
          tally_report();
          macro_report(window_cycles);
          if (window_cycles < VIRUS_WINDOW_FLOOR)
            fail($sformatf("window of %0d cycles, below %0d", window_cycles, VIRUS_WINDOW_FLOOR));
          if (access_end - access_start != cycles_end - cycles_start)
            fail($sformatf("only %0d of %0d cycles accessed every memory", access_end - access_start,
                           cycles_end - cycles_start));
          if ((cycles_end - cycles_start) > 32'(read_end - read_start + 64) ||
              (cycles_end - cycles_start) + 64 < 32'(read_end - read_start))
            fail($sformatf("CYCLES advanced %0d over %0d core cycles", cycles_end - cycles_start, read_end - read_start));
        end else begin
          wait_for = wait_for - 60;
        end
        complete_command(OP_RELOAD);
      end

      note("phase drain and counters");
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // parser: every row of the byte offsets table, and headers that are not steered


    task run_parser();
      bit [1183:0] vectors [256];
      bit [1023:0] header;
      parse_t parsed;
      layout_t layout;
      key_t key;
      int count;
      int steered;
      int built;
      watchdog_cycles = 40000;
      start_up();

      note("phase configure: four ranges of 64 keys");
      set_miss_action(13'h12AB);
      set_rule(8'h31, 32'h0000_0000);
      set_rule(8'h32, 32'h4000_0321);
      set_rule(8'h33, 32'h8000_0000);
      set_rule(8'h34, 32'hC000_0FFF);
      reload_range(RANGE_V4, 64, 8'h31, 12'h100);
      reload_range(RANGE_VXLAN_V4, 64, 8'h32, 12'h200);
      reload_range(RANGE_VXLAN_V6, 64, 8'h33, 12'h300);
      reload_range(RANGE_V6, 64, 8'h34, 12'h400);

      note("phase fixed vectors");
      foreach (vectors[n]) vectors[n] = '0;
      $readmemh("tests/cases/parser_vectors.hex", vectors);
      count = 0;
      steered = 0;
      foreach (vectors[n]) begin
        if (vectors[n] == '0) continue;
        count++;
        header = vectors[n][1183:160];
        parsed = parse_header(header);
        if (parsed.form != int'(vectors[n][159:152]) || (parsed.form != 0 && parsed.key != vectors[n][151:0]))
          fail($sformatf("vector %0d: model gives form %0d key %038x, the vector form %0d key %038x",
                         n, parsed.form, parsed.key, vectors[n][159:152], vectors[n][151:0]));
        if (parsed.form != 0) steered++;
        fixed_queue.push_back(header);
      end
      if (count < 100) fail($sformatf("only %0d parser vectors read", count));
      note($sformatf("%0d vectors, %0d of them steered, back to back", count, steered));
      valid_pct = 100;
      drain();
      note("phase fixed vectors again, with idle cycles");
      foreach (vectors[n]) if (vectors[n] != '0) fixed_queue.push_back(vectors[n][1183:160]);
      valid_pct = 60;
      drain();
      valid_pct = 100;

      note("phase built headers: every layout with every defect that applies");
      built = 0;
      for (int number = 0; number < LAYOUTS; number++) begin
        layout = layout_by_number(number);
        for (int defect = 0; defect < DEFECTS; defect++) begin
          if (!builder.defect_applies(layout, defect)) continue;
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            if (layout.outer_net == NET_GRH) key = range_key(RANGE_V6, $urandom % 80);
            else if (!layout.tunnel && layout.outer_net == NET_IPV4) key = range_key(RANGE_V4, $urandom % 80);
            else if (!layout.tunnel) key = range_key($urandom % 2 ? RANGE_V4 : RANGE_V6, $urandom % 80);
            else if (layout.inner_net == NET_IPV4) key = range_key(RANGE_VXLAN_V4, $urandom % 80);
            else key = range_key(RANGE_VXLAN_V6, $urandom % 80);
            header = builder.build(layout, key, defect);
            parsed = parse_header(header);
            if (parsed.form != builder.expected_form(layout, defect) ||
                (parsed.form != 0 && parsed.key != key))
              fail($sformatf("built %s defect %0d: model gives form %0d, expected %0d",
                             layout_text(layout), defect, parsed.form, builder.expected_form(layout, defect)));
            fixed_queue.push_back(header);
            built++;
          end
        end
      end
      note($sformatf("%0d built headers", built));
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // backpressure: desc_ready toggling and long stalls

    task run_backpressure();
      key_t base;
      longint stall_accepted;
      watchdog_cycles = 30000;
      start_up();
      set_miss_action({1'($urandom), 13'h0456});
      set_rule(8'h11, 32'h4000_0111);
      base = {24'h0, 80'h0, 16'hffff, 32'hC0A8_0000};
      reload_range(base, 512, 8'h11, 12'h200);
      pool_add_range(base, 512);
      valid_pct = 100;
      hit_pct = 60;
      junk_pct = 20;
      traffic_on = 1;

      note("phase random desc_ready, high 60% of cycles");
      ready_pct = 60;
      wait_cycles(3000);

      note("phase long stalls");
      for (int n = 0; n < 4; n++) begin
        stall = 1;
        stall_accepted = accepted;
        wait_cycles(200 + 100 * n);
        note($sformatf("stall %0d: %0d headers taken, %0d outstanding", n, accepted - stall_accepted,
                       accepted - delivered));
        if (accepted - stall_accepted > 64) fail("hdr_ready stayed high through a long stall");
        stall = 0;
        ready_pct = 100;
        wait_cycles(300);
      end

      note("phase desc_ready high half the time, headers 70%");
      ready_pct = 50;
      valid_pct = 70;
      wait_cycles(2000);

      note("phase recovery at full rate, after the queue has emptied");
      ready_pct = 100;
      traffic_on = 0;
      wait_cycles(40);
      valid_pct = 100;
      traffic_on = 1;
      wait_cycles(500);
      note($sformatf("most descriptors outstanding: %0d", outstanding_max));
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // core_reset: in mid-traffic and in mid-command

    task check_core_defaults();
      bit [31:0] data;
      reg_expect(ADDR_MISS_ACTION, 0, "MISS_ACTION after core reset");
      reg_expect(ADDR_RULE0 + 4 * 8'h41, 0, "RULE65 after core reset");
      reg_expect(ADDR_RULE0 + 4 * 8'h42, 0, "RULE66 after core reset");
      reg_expect(ADDR_RULE0 + 4 * 255, 0, "RULE255 after core reset");
      reg_expect(ADDR_CMD_STATUS, 0, "CMD_STATUS after core reset");
      for (int n = 0; n < 5; n++) reg_expect(ADDR_KEY0 + 16'(4 * n), 0, "KEY after core reset");
      reg_expect(ADDR_ENTRY, 0, "ENTRY after core reset");
      reg_expect(ADDR_LOC, 0, "LOC after core reset");
      reg_expect(ADDR_COUNT, 0, "COUNT after core reset");
      reg_expect(ADDR_RESULT_ENTRY, 0, "RESULT_ENTRY after core reset");
      reg_expect(ADDR_RESULT_LOC, 0, "RESULT_LOC after core reset");
      reg_expect(ADDR_RESULT_KEY0, 0, "RESULT_KEY0 after core reset");
      reg_read(ADDR_CYCLES, data);
      if (data > 3000) fail($sformatf("CYCLES %0d soon after core reset", data));
    endtask

    // Requests while the core is held in reset
    task poke_core_in_reset();
      bit [31:0] data;
      while (vif.rst_n !== 1'b0) @(posedge vif.mgmt_clk);
      repeat (3) @(posedge vif.mgmt_clk);
      reg_expect(ADDR_ID, ENGINE_ID, "ID in core reset");
      reg_read(ADDR_PORT_STATUS, data);
      if (data[0] != 1) fail($sformatf("PORT_STATUS %08x in core reset", data));
      expect_refused(0, ADDR_MISS_ACTION, 0, "read in core reset");
      expect_refused(1, ADDR_MISS_ACTION, 32'h1FFF, "write in core reset");
      expect_refused(1, ADDR_CMD, OP_CLEAR, "CMD in core reset");
      note("register port answered in core reset");
    endtask

    // A core register request in the first management cycle after the release
    task poke_after_release();
      bit [31:0] data;
      bit err;
      while (vif.rst_n !== 1'b1) @(vif.rst_n);
      csr_eager = 1;
      csr_access(0, ADDR_MISS_ACTION, 0, HOOK_NONE, data, err);
      csr_eager = 0;
      if (!err && data != 0) fail($sformatf("MISS_ACTION %08x right after core reset", data));
      note($sformatf("request in the first cycle after the core reset: %s", err ? "csr_err" : "answered"));
    endtask

    task run_core_reset();
      key_t base;
      key_t walkers [5];
      bit [31:0] data;
      bit err;
      watchdog_cycles = 45000;
      start_up();

      note("phase configure and traffic");
      set_miss_action({1'($urandom), 13'h1ABC});
      set_rule(8'h41, 32'h4000_0041);
      base = {24'h0, 80'h0, 16'hffff, 32'h0A07_0000};
      reload_range(base, 256, 8'h41, 12'h300);
      pool_add_range(base, 256);
      valid_pct = 100;
      hit_pct = 70;
      junk_pct = 15;
      traffic_on = 1;
      wait_cycles(400);

      note("phase core reset in mid-traffic, headers offered throughout");
      fork
        core_reset(200);
        poke_core_in_reset();
      join
      poke_after_release();
      wait_ready();
      while (vif.hdr_ready !== 1'b1) @(posedge vif.clk);
      note($sformatf("hdr_ready high %0d cycles after the release", cycle - core_release_cycle));
      if (cycle - core_release_cycle < 256) fail("hdr_ready rose before a clear walk could have written 256 indices");
      note("phase core registers back at reset values");
      check_core_defaults();
      wait_cycles(200);
      drain();
      check_counters();

      note("phase core reset with an INSERT walking");
      set_miss_action({1'($urandom), 13'h0321});
      set_rule(8'h42, 32'h8000_0000);
      for (int n = 0; n < 5; n++) walkers[n] = colliding_key(2, 10, 20, 30, 40);
      for (int n = 0; n < 4; n++) insert_key(walkers[n], 8'h42, 12'(n));
      foreach (walkers[n]) pool.push_back(walkers[n]);
      traffic_on = 1;
      wait_cycles(100);
      set_key(walkers[4]);
      set_entry(8'h42, 12'h4, 0);
      issue_command(OP_INSERT);
      reg_read(ADDR_CORE_STATUS, data);
      if (!data[1]) fail($sformatf("CORE_STATUS %08x: the walking INSERT is not running", data));
      fork
        begin
          wait_cycles(3);
          core_reset(100);
        end
        begin
          csr_access(0, ADDR_RULE0 + 4 * 8'h42, 0, HOOK_NONE, data, err);
          note($sformatf("rule read open at the core reset: %s", err ? "csr_err" : "answered"));
          if (!err && data != 32'h8000_0000 && data != 0) fail($sformatf("rule read at core reset gave %08x", data));
        end
      join
      open_window.done = cycle;

      note("phase CMD while the clear walk runs");
      do reg_read(ADDR_PORT_STATUS, data);
      while (data[0]);
      reg_read(ADDR_CORE_STATUS, data);
      if (!data[0]) begin
        csr_access(1, ADDR_CMD, OP_SEARCH, HOOK_NONE, data, err);
        if (!err) fail("CMD taken before every shard was ready");
        else note("CMD refused during the clear walk");
      end else begin
        note("clear walk ended before the CMD write could be tried");
      end
      wait_ready();
      check_core_defaults();
      for (int n = 0; n < 5; n++) search_key(walkers[n]);
      wait_cycles(300);

      // The port then drives the core reset directly; the synchronizer has
      // released on its own by the time test mode ends.
      note("phase core reset in test mode, the synchronizer bypassed");
      set_miss_action({1'($urandom), 13'h0246});
      vif.test_mode = 1;
      core_reset(50);
      wait_cycles(8);
      vif.test_mode = 0;
      wait_ready();
      check_core_defaults();
      for (int n = 0; n < 5; n++) search_key(walkers[n]);
      wait_cycles(300);

      // A request that waits for the crossing while the core goes down is
      // refused. The reset is swept over the wait, which follows the answer
      // to the request before.
      note("phase core resets while a register request waits to cross");
      drain();
      for (int delay = 0; delay < 18; delay += 2) begin
        reg_read(ADDR_MISS_ACTION, data);
        fork
          begin
            csr_eager = 1;
            csr_access(0, ADDR_MISS_ACTION, 0, HOOK_NONE, data, err);
            csr_eager = 0;
            note($sformatf("request %0d cycles ahead of the core reset: %s", delay, err ? "csr_err" : "answered"));
          end
          begin
            wait_cycles(delay);
            core_reset(20);
          end
        join
        wait_ready();
      end
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // mgmt_reset: in mid-traffic and with a reload running

    task run_mgmt_reset();
      key_t base;
      key_t second;
      bit [31:0] data;
      bit err;
      longint low_bound;
      watchdog_cycles = 45000;
      start_up();

      note("phase configure and traffic");
      set_miss_action({1'($urandom), 13'h1357});
      set_rule(8'h05, 32'hC000_0505);
      base = {24'h0, 80'h0, 16'hffff, 32'h0A09_0000};
      reload_range(base, 1024, 8'h05, 12'h050);
      pool_add_range(base, 1024);
      valid_pct = 100;
      hit_pct = 70;
      junk_pct = 15;
      traffic_on = 1;
      wait_cycles(300);

      note("phase management reset with a rule read open");
      fork
        begin
          csr_access(0, ADDR_RULE0 + 4 * 8'h05, 0, HOOK_NONE, data, err);
          note($sformatf("rule read at the management reset: %s", abandoned ? "abandoned" : err ? "csr_err" : "answered"));
        end
        begin
          @(mgmt_sampled);
          @(mgmt_sampled);
          mgmt_reset(6);
        end
      join
      csr_eager = 1;
      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION in the first cycle after the management reset");
      csr_eager = 0;
      reg_expect(ADDR_RULE0 + 4 * 8'h05, 32'hC000_0505, "RULE5 after the management reset");
      reg_expect(ADDR_ID, ENGINE_ID, "ID after the management reset");
      wait_cycles(300);

      // The request falls while the core still waits for the rule stage, so
      // the core completes the read and gives no acknowledge.
      note("phase management resets as rule reads start");
      for (int delay = 0; delay < 3; delay++) begin
        fork
          begin
            csr_eager = 1;
            csr_access(0, ADDR_RULE0 + 4 * 8'h05, 0, HOOK_NONE, data, err);
            csr_eager = 0;
            note($sformatf("rule read cut %0d cycles in: %s", delay, abandoned ? "abandoned" : err ? "csr_err" : "answered"));
          end
          begin
            repeat (delay) @(mgmt_sampled);
            mgmt_reset(4);
          end
        join
        wait_cycles(100);
        reg_expect(ADDR_RULE0 + 4 * 8'h05, 32'hC000_0505, "RULE5 after a cut rule read");
      end

      note("phase management reset with a RELOAD running");
      second = {24'h0, 80'h0, 16'hffff, 32'h0A0A_0000};
      set_key(second);
      set_count(2048);
      issue_command(OP_RELOAD);
      fork
        begin
          csr_access(0, ADDR_CMD_STATUS, 0, HOOK_NONE, data, err);
          note($sformatf("status read at the management reset: %s", abandoned ? "abandoned" : err ? "csr_err" : "answered"));
        end
        begin
          @(mgmt_sampled);
          mgmt_reset(5);
        end
      join
      low_bound = counts[CNT_LOOKUPS];
      csr_eager = 1;
      reg_read(ADDR_COUNTER0 + 4 * CNT_LOOKUPS, data);
      csr_eager = 0;
      if (data < low_bound || data > accepted_steered)
        fail($sformatf("LOOKUPS read %0d after the management reset, expected %0d to %0d", data, low_bound, accepted_steered));
      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION after the second management reset");
      complete_command(OP_RELOAD);
      note($sformatf("RELOAD finished across the management reset: outcome %0d", command_want));
      pool_add_range(second, 2048);
      wait_cycles(1000);
      reg_read(ADDR_PORT_STATUS, data);
      if (data[0]) fail("PORT_STATUS shows the core down after a management reset");
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // single_key: one key at full rate while it is changed

    task run_single_key();
      key_t key;
      int longest;
      longint accepted_start;
      longint load_start;
      longint clear_cycles;
      watchdog_cycles = 100000;
      start_up();
      set_miss_action(13'h0AAA);
      set_rule(8'h51, 32'h4000_0123);
      key = {24'h0, 80'h0, 16'hffff, 32'hAC10_0509};
      pool.push_back(key);
      valid_pct = 100;
      hit_pct = 100;
      junk_pct = 0;
      traffic_on = 1;
      wait_cycles(200);
      clear_low_runs();
      track_ready = 1;
      longest = 0;
      accepted_start = accepted;
      load_start = cycle;

      note("phase INSERT, update, SEARCH, DELETE and INSERT again");
      insert_key(key, 8'h51, 12'h0A1);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("INSERT: %0d cycles", command_cycles));
      insert_key(key, 8'h51, 12'h0B2);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("update: %0d cycles", command_cycles));
      search_key(key);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("SEARCH: %0d cycles", command_cycles));
      read_location(shard_of(key), 0, bucket_of(0, key));
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("READ_LOC: %0d cycles", command_cycles));
      delete_key(key);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("DELETE: %0d cycles", command_cycles));
      delete_key(key);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("DELETE of the absent key: %0d cycles, outcome %0d", command_cycles, command_status));
      insert_key(key, 8'h51, 12'h0C3);
      if (command_cycles > longest) longest = int'(command_cycles);
      note($sformatf("INSERT: %0d cycles", command_cycles));

      note("phase CLEAR under the same load");
      run_command(OP_CLEAR);
      clear_cycles = command_cycles;
      note($sformatf("CLEAR: %0d cycles", clear_cycles));
      insert_key(key, 8'h51, 12'h0D4);
      if (command_cycles > longest) longest = int'(command_cycles);
      delete_key(key);
      if (command_cycles > longest) longest = int'(command_cycles);
      track_ready = 0;
      if (low_run > 0) low_runs.push_back(low_run);

      $display("FIGURE cmd_cycles_max %0d", longest);
      $display("FIGURE clear_cycles %0d", clear_cycles);
      if (longest > COMMAND_BOUND) fail($sformatf("a single command took %0d cycles, above %0d", longest, COMMAND_BOUND));
      if (clear_cycles > CLEAR_BOUND) fail($sformatf("CLEAR took %0d cycles, above %0d", clear_cycles, CLEAR_BOUND));
      note($sformatf("%0d empty-slot windows for the engine", low_runs.size()));
      expect_low_runs(3, 16, "single key");

      // Every header looks up the changed key, so the commands can only have
      // gone through hold windows, and the headers flow between them.
      if (low_runs.size() == 0) fail("single key: the commands completed with no hold window");
      if (accepted - accepted_start < (cycle - load_start) / 2)
        fail($sformatf("single key: only %0d headers taken in %0d cycles", accepted - accepted_start, cycle - load_start));
      retry_in_every_shard();
      drain();
      check_counters();
    endtask

    // Four empty buckets for a key, and an empty way 1 bucket for its victim
    function bit buckets_free(int shard, int indices [4], int victim_index);
      for (int way = 0; way < 4; way++) if (model.shards[shard].buckets[way][indices[way]].valid) return 0;
      return victim_index != indices[1] && !model.shards[shard].buckets[1][victim_index].valid;
    endfunction

    // An INSERT whose walk moves one entry, in every shard, while its key is
    // looked up in one slot of three. A lookup that reads in the slot before
    // the key's write misses there and in the stash, and takes its retry's
    // hit, so every shard must give a retried descriptor within a few tries.
    // The keys share KEY2 to KEY4, which keeps the register writes short.
    task retry_in_every_shard();
      key_t upper;
      key_t inserted;
      int indices [4];
      int victim_index;
      int made;
      int tries;
      note("phase one-move inserts in every shard, their key looked up in one slot of three");
      upper = {24'h0, 128'hfd00_0000_0000_0003_0000_0000_0000_0000};
      made = 0;
      hit_pct = 100;
      junk_pct = 0;
      for (int shard = 0; shard < 8; shard++) begin
        for (tries = 0; tries < RETRY_TRIES && retried_by_shard[shard] == 0; tries++) begin
          do begin
            foreach (indices[way]) indices[way] = $urandom % 256;
            victim_index = $urandom % 256;
          end while (!buckets_free(shard, indices, victim_index));

          // the victim in way 0, and fillers that take ways 1 to 3
          upper[63:35] = 29'(++made);
          insert_key(key_with_hashes(upper, shard, indices[0], victim_index, $urandom % 256, $urandom % 256), 8'h51, 12'h0E0);
          for (int way = 1; way < 4; way++) begin
            upper[63:35] = 29'(++made);
            insert_key(key_with_hashes(upper, shard, indices[0], indices[1], way >= 2 ? indices[2] : $urandom % 256,
                                       way == 3 ? indices[3] : $urandom % 256), 8'h51, 12'h0E0);
          end

          upper[63:35] = 29'(++made);
          inserted = key_with_hashes(upper, shard, indices[0], indices[1], indices[2], indices[3]);
          pool.delete();
          pool.push_back(inserted);
          valid_pattern = "1..";
          traffic_on = 1;
          wait_cycles(30);
          insert_key(inserted, 8'h51, 12'h0E1);
          if (model.shards[shard].moves != 1) fail($sformatf("model: the insert in shard %0d took %0d moves", shard, model.shards[shard].moves));
          wait_cycles(30);
          drain();
          valid_pattern = "";
        end
        note($sformatf("shard %0d: %0d retried descriptors after %0d inserts", shard, retried_by_shard[shard], tries));
        if (retried_by_shard[shard] == 0) fail($sformatf("no lookup in shard %0d was retried", shard));
      end
    endtask

    //------------------------------------------------------------------
    // rules: rule and MISS_ACTION writes during full-rate traffic

    task run_rules();
      key_t base;
      key_t extra [2];
      int funcs [6];
      int func;
      int rule_accesses;
      bit [31:0] data;
      watchdog_cycles = 40000;
      start_up();
      funcs = '{0, 1, 2, 3, 4, 255};

      note("phase configure: four ranges and two single keys");
      set_miss_action(13'h0777);
      for (int n = 1; n <= 4; n++) begin
        base = {24'(n), 80'h0, 16'hffff, 32'h0B00_0000 + 32'(n << 16)};
        reload_range(base, 128, 8'(n), 12'(n << 8));
        pool_add_range(base, 128);
      end
      extra[0] = {24'h0, 128'hfd00_0000_0000_0002_0000_0000_0000_00FF};
      extra[1] = {24'h0, 128'hfd00_0000_0000_0002_0000_0000_0000_0000};
      insert_key(extra[0], 8'hFF, 12'hFFF);
      insert_key(extra[1], 8'h00, 12'h001);
      for (int n = 0; n < 40; n++) begin
        pool.push_back(extra[0]);
        pool.push_back(extra[1]);
      end

      note("phase traffic with rule and MISS_ACTION writes");
      valid_pct = 100;
      hit_pct = 85;
      junk_pct = 10;
      traffic_on = 1;
      wait_cycles(100);
      clear_low_runs();
      track_ready = 1;
      rule_accesses = 0;
      for (int n = 0; n < 36; n++) begin
        func = funcs[$urandom % 6];
        case ($urandom % 5)
          0, 1: begin
            set_rule(func, $urandom);
            rule_accesses++;
          end
          2: set_miss_action(14'($urandom));
          3: begin
            reg_expect(ADDR_RULE0 + 16'(4 * func), rule_history[func].latest(), $sformatf("RULE%0d", func));
            rule_accesses++;
          end
          default: begin
            set_rule(func, $urandom);
            set_rule(funcs[$urandom % 6], $urandom);
            rule_accesses += 2;
          end
        endcase
        wait_cycles($urandom % 150);
      end
      wait_cycles(20);
      track_ready = 0;
      if (low_run > 0) low_runs.push_back(low_run);
      note($sformatf("%0d rule accesses, %0d cycles with hdr_ready low", rule_accesses, low_cycles));
      expect_low_runs(1, 0, "rule accesses");
      if (low_cycles != rule_accesses)
        fail($sformatf("%0d rule accesses took %0d empty slots", rule_accesses, low_cycles));

      note("phase rule readback");
      foreach (funcs[n]) reg_expect(ADDR_RULE0 + 16'(4 * funcs[n]), rule_history[funcs[n]].latest(), $sformatf("RULE%0d", funcs[n]));
      for (int n = 0; n < 3; n++) begin
        func = 5 + $urandom % 250;
        reg_expect(ADDR_RULE0 + 16'(4 * func), 0, $sformatf("RULE%0d", func));
      end
      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION");
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // reload: bulk loads, spread over shards and buckets, and placement

    task run_reload();
      key_t base_v4;
      key_t base_v6;
      key_t gid_key;
      key_t keys [$];
      key_t picked [$];
      bucket_t bucket;
      int shard;
      int way;
      int index;
      watchdog_cycles = 60000;
      start_up();
      set_miss_action(13'h0555);
      set_rule(8'h61, 32'h4000_0061);
      set_rule(8'h63, 32'h8000_0000);

      note("phase RELOAD of 2048 consecutive IPv4 hosts and 2048 IPv6 interface IDs");
      base_v4 = {24'h0, 80'h0, 16'hffff, 32'h0A00_0000};
      base_v6 = {24'h0, 128'hfd00_0000_0000_0001_0000_0000_0000_0000};
      reload_range(base_v4, 2048, 8'h61, 12'h000);
      reload_range(base_v6, 2048, 8'h62, 12'h800);
      keys.delete();
      for (int i = 0; i < 2048; i++) keys.push_back(range_key(base_v4, i));
      spread_report("IPv4 hosts", keys);
      keys.delete();
      for (int i = 0; i < 2048; i++) keys.push_back(range_key(base_v6, i));
      spread_report("IPv6 hosts", keys);
      keys.delete();
      for (int i = 0; i < 4096; i++) keys.push_back({24'(i + 1), 128'h2001_0db8_0000_0000_0000_0000_0000_0001});
      spread_report("one GID over VNIs 1 to 4096", keys);
      table_report("after both reloads");

      note("phase a lookup of every key");
      keys.delete();
      for (int i = 0; i < 2048; i++) begin
        keys.push_back(range_key(base_v4, i));
        keys.push_back(range_key(base_v6, i));
      end
      valid_pct = 100;
      send_keys(keys);

      note("phase SEARCH and READ_LOC against the model");
      for (int n = 0; n < 6; n++) search_key(keys[$urandom % keys.size()]);
      for (int n = 0; n < 6; n++) begin
        shard = $urandom % 8;
        way = $urandom % 4;
        index = $urandom % 256;
        read_location(shard, way, index);
      end
      for (int s = 0; s < 8; s++) if (model.shards[s].stash_count() > 0) read_location(s, WAY_STASH, 0);

      note("phase DELETE, then the deleted keys must miss");
      picked.delete();
      for (int n = 0; n < 4; n++) begin
        picked.push_back(keys[$urandom % keys.size()]);
        delete_key(picked[n]);
      end
      search_key(picked[0]);
      send_keys(picked);

      note("phase one GID over 12 VNIs, inserted one at a time");
      picked.delete();
      for (int n = 0; n < 12; n++) begin
        gid_key = {24'(n * 97 + 1), 128'h2001_0db8_0000_0000_0000_0000_0000_0001};
        insert_key(gid_key, 8'h63, 12'(n));
        picked.push_back(gid_key);
      end
      search_key(picked[5]);
      send_keys(picked);
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // stash_parity: walks, leftovers, FULL, deletes and parity errors

    task compare_buckets(int shard, int indices [4]);
      for (int way = 0; way < 4; way++) read_location(shard, way, indices[way]);
      for (int slot = 0; slot < STASH_SLOTS; slot++) read_location(shard, WAY_STASH, slot);
    endtask

    task run_stash_parity();
      key_t same [STASH_SLOTS + 4];
      key_t mixed [12];
      key_t keys [$];
      int indices [4];
      key_t parity_key;
      key_t meta_key;
      key_t reload_base;
      bit [31:0] data;
      bit err;
      watchdog_cycles = 150000;
      start_up();
      set_miss_action(13'h1ABC);
      set_rule(8'h71, 32'h4000_0777);
      indices = '{10, 20, 30, 40};
      foreach (same[n]) same[n] = colliding_key(STASH_SHARD, 10, 20, 30, 40);

      note("phase four keys on the same four buckets");
      for (int n = 0; n < 4; n++) insert_key(same[n], 8'h71, 12'(16 + n));
      for (int n = 0; n < 4; n++) keys.push_back(same[n]);
      send_keys(keys);

      note("phase WRITE_LOC with a flipped GID parity bit: every key on the bucket gives class 3");
      parity_key = model.shards[STASH_SHARD].buckets[1][20].key;
      set_key(parity_key);
      set_entry(8'h71, 12'h0EE, 1);
      set_loc(STASH_SHARD, 1, 20);
      run_command(OP_WRITE_LOC, 2'b01);
      read_location(STASH_SHARD, 1, 20);
      send_keys(keys);

      note("phase WRITE_LOC with a flipped meta parity bit");
      meta_key = colliding_key(STASH_SHARD, 60, 61, 62, 200);
      set_key(meta_key);
      set_loc(STASH_SHARD, 3, 200);
      run_command(OP_WRITE_LOC, 2'b10);
      read_location(STASH_SHARD, 3, 200);
      keys.delete();
      for (int n = 0; n < 6; n++)
        keys.push_back(colliding_key(STASH_SHARD, $urandom % 256, $urandom % 256, $urandom % 256, 200));
      keys.push_back(meta_key);
      keys.push_back(same[0]);
      send_keys(keys);
      check_counters();

      note("phase parity repaired by WRITE_LOC");
      set_key(parity_key);
      set_entry(8'h71, 12'h011, 1);
      set_loc(STASH_SHARD, 1, 20);
      run_command(OP_WRITE_LOC, 2'b00);
      set_entry(8'h00, 12'h000, 0);
      set_key('0);
      set_loc(STASH_SHARD, 3, 200);
      run_command(OP_WRITE_LOC, 2'b00);
      read_location(STASH_SHARD, 3, 200);
      keys.delete();
      for (int n = 0; n < 4; n++) keys.push_back(same[n]);
      keys.push_back(meta_key);
      send_keys(keys);

      note("phase bad locations and opcodes");
      set_loc(STASH_SHARD, WAY_STASH, 0);
      run_command(OP_WRITE_LOC);
      set_loc(STASH_SHARD, 5, 0);
      run_command(OP_READ_LOC);
      set_loc(STASH_SHARD, WAY_STASH, STASH_SLOTS);
      run_command(OP_READ_LOC);
      run_command(0);
      run_command(9);
      run_command(15);

      note("phase register map edges");
      expect_refused(0, ADDR_UNMAPPED, 0, "unmapped read");
      expect_refused(1, 16'h0800, 0, "unmapped write");
      csr_access(1, ADDR_CORE_STATUS, 32'h0, HOOK_NONE, data, err);
      if (err) fail("write to CORE_STATUS refused");
      reg_expect(ADDR_CORE_STATUS, 32'h0000_FF01, "CORE_STATUS after a write");
      csr_access(1, ADDR_ID, 32'h0, HOOK_NONE, data, err);
      if (err) fail("write to ID refused");
      reg_expect(ADDR_ID, ENGINE_ID, "ID after a write");
      reg_expect(ADDR_CMD, 0, "CMD read");

      note("phase operand registers read back");
      operand_readback();

      note("phase walks of 16 moves leave keys in the stash");
      for (int n = 4; n < STASH_SLOTS + 3; n++) begin
        insert_key(same[n], 8'h71, 12'(16 + n));
        note($sformatf("INSERT %0d: outcome %0d, %0d moves, stash %0d", n, command_status,
                       model.shards[STASH_SHARD].moves, model.shards[STASH_SHARD].stash_count()));
      end
      compare_buckets(STASH_SHARD, indices);

      note("phase FULL with one stash slot free leaves the table unchanged");
      insert_key(same[STASH_SLOTS + 3], 8'h71, 12'h1A);
      if (command_status != ST_FULL) fail("model: the last colliding key did not come out FULL");
      compare_buckets(STASH_SHARD, indices);
      keys.delete();
      foreach (same[n]) keys.push_back(same[n]);
      send_keys(keys);

      note("phase update and SEARCH of a key in the stash");
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (model.shards[STASH_SHARD].stash_used[slot]) begin
          insert_key(model.shards[STASH_SHARD].stash[slot].key, 8'h71, 12'h5A5);
          search_key(model.shards[STASH_SHARD].stash[slot].key);
          break;
        end
      end

      note("phase DELETE in a way places the first leftover, DELETE in the stash frees its slot");
      delete_key(model.shards[STASH_SHARD].buckets[2][30].key);
      note($sformatf("DELETE: %0d leftovers placed, stash %0d", model.shards[STASH_SHARD].moves,
                     model.shards[STASH_SHARD].stash_count()));
      for (int slot = STASH_SLOTS - 1; slot >= 0; slot--) begin
        if (model.shards[STASH_SHARD].stash_used[slot]) begin
          delete_key(model.shards[STASH_SHARD].stash[slot].key);
          break;
        end
      end
      compare_buckets(STASH_SHARD, indices);
      send_keys(keys);

      note("phase keys on overlapping buckets");
      for (int n = 0; n < 12; n++)
        mixed[n] = colliding_key(STASH_SHARD, 100 + $urandom % 2, 100 + $urandom % 3, 101 + $urandom % 2,
                                 100 + $urandom % 3);
      for (int n = 0; n < 12; n++) begin
        insert_key(mixed[n], 8'h71, 12'(32 + n));
        note($sformatf("INSERT: outcome %0d, %0d moves, stash %0d", command_status,
                       model.shards[STASH_SHARD].moves, model.shards[STASH_SHARD].stash_count()));
      end
      for (int way = 0; way < 4; way++)
        for (int index = 100; index <= 102; index++) read_location(STASH_SHARD, way, index);
      for (int slot = 0; slot < STASH_SLOTS; slot++) read_location(STASH_SHARD, WAY_STASH, slot);
      keys.delete();
      foreach (mixed[n]) keys.push_back(mixed[n]);
      send_keys(keys);

      note("phase commands refused while a RELOAD runs, operands rewritten meanwhile");
      reload_base = {24'h0, 80'h0, 16'hffff, 32'h0A0B_0000};
      set_key(reload_base);
      set_entry(8'h71, 12'h300, 0);
      set_count(512);
      issue_command(OP_RELOAD);
      reg_read(ADDR_CORE_STATUS, data);
      if (!data[1]) fail($sformatf("CORE_STATUS %08x while a RELOAD runs", data));
      expect_refused(1, ADDR_CMD, OP_INSERT, "INSERT during RELOAD");
      expect_refused(1, ADDR_CMD, OP_RELOAD, "RELOAD during RELOAD");
      set_key(same[0]);
      set_entry(8'h00, 12'h000, 0);
      set_count(3);
      expect_operands("rewritten while a RELOAD runs");
      complete_command(OP_RELOAD);
      expect_operands("after the RELOAD");
      table_report("after the RELOAD");
      keys.delete();
      for (int n = 0; n < 16; n++) keys.push_back(range_key(reload_base, $urandom % 520));
      send_keys(keys);
      drain();
      check_counters();
      reload_over_stash();
    endtask

    //------------------------------------------------------------------
    // stash_parity, second part: short unaligned reloads, and reloads and
    // walks over a full stash

    // Look up every key of a range and three keys on either side of it
    task check_range(key_t base, int count);
      key_t keys [$];
      for (int i = -3; i < count + 3; i++) keys.push_back(range_key(base, i));
      send_keys(keys);
    endtask

    // Keys of one shard whose buckets are empty and shared with no other key of the set
    function bit apart(key_t keys [$]);
      int shard;
      foreach (keys[n]) begin
        shard = shard_of(keys[n]);
        for (int way = 0; way < 4; way++) begin
          if (model.shards[shard].buckets[way][bucket_of(way, keys[n])].valid) return 0;
          for (int m = 0; m < n; m++) if (bucket_of(way, keys[m]) == bucket_of(way, keys[n])) return 0;
        end
      end
      return 1;
    endfunction

    task compare_stash(int shard);
      for (int slot = 0; slot < STASH_SLOTS; slot++) read_location(shard, WAY_STASH, slot);
    endtask

    task reload_over_stash();
      int lows [6];
      int lengths [6];
      int order [9];
      int indices [4];
      key_t base;
      key_t range;
      key_t member;
      key_t members [$];
      key_t group [$];
      key_t mover;
      key_t keys [$];
      note("phase CLEAR, then a fresh table");
      run_command(OP_CLEAR);
      traffic_on = 0;
      pool.delete();
      set_miss_action(13'h0ACE);
      set_rule(8'h81, 32'h4000_0081);
      set_rule(8'h82, 32'h8000_0000);
      set_rule(8'h83, 32'h4000_0383);

      note("phase RELOAD of short ranges from keys not aligned to eight");
      lows = '{5, 3, 7, 6, 1, 2};
      lengths = '{5, 14, 2, 3, 8, 23};
      for (int n = 0; n < 6; n++) begin
        base = {24'h0, 80'h0, 16'hffff, 32'h0A0D_0000 + 32'(n << 8) + 32'(lows[n])};
        reload_range(base, lengths[n], 8'h81, 12'(16 * n));
        search_key(range_key(base, lengths[n] - 1));
        search_key(range_key(base, lengths[n]));
        read_location(shard_of(range_key(base, lengths[n] - 1)), 0, bucket_of(0, range_key(base, lengths[n] - 1)));
        check_range(base, lengths[n]);
      end

      // Put the range's keys into the stash out of order (key 4 in slot 2,
      // key 5 in slot 5), so the fifth key in flight of each reload below
      // updates a slot with bit 1 set in one and clear in the other.
      note("phase nine keys of one range left in the stash by walks");
      range = {24'h0, 80'h0, 16'hffff, 32'h0A0E_0000};
      do begin
        range[31:0] += 32'h100;
        members.delete();
        for (int i = 0; i < 72; i++) if (shard_of(range_key(range, i)) == DEEP_SHARD) members.push_back(range_key(range, i));
      end while (!apart(members));
      order = '{0, 1, 4, 3, 2, 5, 6, 7, 8};
      foreach (order[n]) begin
        member = members[order[n]];
        for (int way = 0; way < 4; way++) indices[way] = bucket_of(way, member);
        insert_key(member, 8'h82, 12'(12'h100 + n));
        group.delete();
        for (int c = 0; c < 4; c++) begin
          group.push_back(colliding_key(DEEP_SHARD, indices[0], indices[1], indices[2], indices[3]));
          insert_key(group[c], 8'h82, 12'(12'h200 + 4 * n + c));
          keys.push_back(group[c]);
        end
        if (!model.shards[DEEP_SHARD].stash_used[n] || model.shards[DEEP_SHARD].stash[n].key != member)
          fail($sformatf("model: range key %0d is not in stash slot %0d", order[n], n));
      end
      note($sformatf("stash of shard %0d holds %0d keys", DEEP_SHARD, model.shards[DEEP_SHARD].stash_count()));
      foreach (members[n]) keys.push_back(members[n]);
      send_keys(keys);

      note("phase RELOAD over the keys in the stash, twice, with the range shifted by eight");
      reload_range(range, 72, 8'h83, 12'h400);
      compare_stash(DEEP_SHARD);
      check_range(range, 72);
      reload_range(range_key(range, 8), 64, 8'h81, 12'h600);
      compare_stash(DEEP_SHARD);
      check_range(range, 72);

      // With nine slots taken a walk alternates between slots 9 and 10, so
      // every other victim is held in slot 10 alone until its next move.
      note("phase walks through stash slot 10 under lookups of every key they move");
      pool.delete();
      foreach (group[c]) pool.push_back(group[c]);
      pool.push_back(members[8]);
      mover = colliding_key(DEEP_SHARD, indices[0], indices[1], indices[2], indices[3]);
      pool.push_back(mover);
      valid_pct = 60;
      hit_pct = 100;
      junk_pct = 0;
      for (int n = 0; n < 2; n++) begin
        traffic_on = 1;
        wait_cycles(20);
        insert_key(mover, 8'h83, 12'(12'h300 + n));
        note($sformatf("walk %0d: outcome %0d, %0d moves, stash %0d", n, command_status,
                       model.shards[DEEP_SHARD].moves, model.shards[DEEP_SHARD].stash_count()));
        if (model.shards[DEEP_SHARD].moves != MAX_MOVES) fail("model: the walk did not take every move");
        wait_cycles(20);
        drain();
        for (int slot = STASH_SLOTS - 1; slot >= 0; slot--) begin
          if (model.shards[DEEP_SHARD].stash_used[slot]) begin
            mover = model.shards[DEEP_SHARD].stash[slot].key;
            break;
          end
        end
        delete_key(mover);
      end
      // The other shards answer a one-key RELOAD at once, so the outcome
      // shows whether the late answer of the key's own shard was taken.
      note("phase RELOAD of one key that does not fit");
      for (int n = 0; n < 2; n++)
        insert_key(colliding_key(DEEP_SHARD, indices[0], indices[1], indices[2], indices[3]), 8'h83, 12'(12'h3E0 + n));
      mover = colliding_key(DEEP_SHARD, indices[0], indices[1], indices[2], indices[3]);
      pool.push_back(mover);
      reload_range(mover, 1, 8'h83, 12'h3F0);
      if (command_status != ST_FULL) fail("model: the RELOAD of one key into full buckets did not come out FULL");
      keys.delete();
      foreach (pool[n]) keys.push_back(pool[n]);
      foreach (members[n]) keys.push_back(members[n]);
      send_keys(keys);
      compare_stash(DEEP_SHARD);
      drain();
      check_counters();
    endtask


    //------------------------------------------------------------------
    // not_steered_drop: drop_not_steered over every kind of header that is
    // not steered, and across each reset alone

    // One header of each defect on each layout that it applies to, one of
    // each layout whose fields run past byte 127, and one of random bytes
    function void not_steered_set(ref bit [1023:0] headers [$]);
      layout_t layout;
      parse_t parsed;
      headers.delete();
      for (int number = 0; number < LAYOUTS; number++) begin
        layout = layout_by_number(number);
        for (int defect = 0; defect < DEFECTS; defect++) begin
          if (!builder.defect_applies(layout, defect)) continue;
          if (builder.expected_form(layout, defect) != FORM_NONE) continue;
          headers.push_back(builder.build(layout, random_key(), defect));
        end
      end
      for (int n = 0; n < 128; n++) builder.bytes[n] = 8'($urandom);
      builder.put16(12, 16'h0806);
      headers.push_back(builder.pack());
      foreach (headers[n]) begin
        parsed = parse_header(headers[n]);
        if (parsed.form != FORM_NONE) fail($sformatf("model: not-steered header %0d gives form %0d", n, parsed.form));
      end
    endfunction

    // Send each not-steered header between a hit and a miss, with the parity
    // key after every eighth, and compare the batch's NOT_STEERED and DROPS
    // with the model's prediction before it was sent
    task send_not_steered_batch(key_t parity_key);
      bit [1023:0] headers [$];
      bit [1023:0] mixed [$];
      bit [47:0] want;
      parse_t parsed;
      longint not_steered_start;
      longint drops_start;
      int not_steered_want;
      int drops_want;
      not_steered_set(headers);
      foreach (headers[n]) begin
        mixed.push_back(header_for_key(pool[$urandom % pool.size()]));
        mixed.push_back(headers[n]);
        mixed.push_back(header_for_key(random_key()));
        if (n % 8 == 7) mixed.push_back(header_for_key(parity_key));
      end

      // predict the batch's counts
      not_steered_want = 0;
      drops_want = 0;
      foreach (mixed[n]) begin
        parsed = parse_header(mixed[n]);
        want = model.descriptor(parsed.form, parsed.key);
        if (want[47:46] == 2'(CLASS_NOT_STEERED)) not_steered_want++;
        if (want[45]) drops_want++;
      end

      not_steered_start = counts[CNT_NOT_STEERED];
      drops_start = counts[CNT_DROPS];
      valid_pct = 100;
      foreach (mixed[n]) fixed_queue.push_back(mixed[n]);
      drain();
      note($sformatf("%0d headers, %0d of them not steered, %0d dropped", mixed.size(),
                     counts[CNT_NOT_STEERED] - not_steered_start, counts[CNT_DROPS] - drops_start));
      if (counts[CNT_NOT_STEERED] - not_steered_start != not_steered_want)
        fail($sformatf("batch: %0d not-steered descriptors, expected %0d",
                       counts[CNT_NOT_STEERED] - not_steered_start, not_steered_want));
      if (counts[CNT_DROPS] - drops_start != drops_want)
        fail($sformatf("batch: %0d descriptors with drop, expected %0d", counts[CNT_DROPS] - drops_start, drops_want));
      check_counters();
    endtask

    task run_not_steered_drop();
      key_t base;
      key_t parity_key;
      bit [13:0] actions [4];
      watchdog_cycles = 40000;
      start_up();

      note("phase configure: two ranges, a rule with drop and mirror, and a bucket with bad parity");
      set_rule(8'h91, 32'h0000_0191);
      set_rule(8'h92, 32'hC000_0292);
      base = {24'h0, 80'h0, 16'hffff, 32'h0A0C_0000};
      reload_range(base, 128, 8'h91, 12'h100);
      pool_add_range(base, 128);
      base = {24'h00BEEF, 128'hfd00_0000_0000_0004_0000_0000_0000_0000};
      reload_range(base, 128, 8'h92, 12'h200);
      pool_add_range(base, 128);
      parity_key = random_key();
      set_key(parity_key);
      set_entry(8'h91, 12'h0EE, 1);
      set_loc(shard_of(parity_key), 0, bucket_of(0, parity_key));
      run_command(OP_WRITE_LOC, 2'b01);

      note("phase ID and MISS_ACTION");
      reg_expect(ADDR_ID, ENGINE_ID, "ID");
      reg_expect(ADDR_MISS_ACTION, 0, "MISS_ACTION after reset");

      // drop_not_steered off, on, on with the miss drop, off with it
      actions = '{14'h05A5, 14'h23C3, 14'h30F0, 14'h1ABC};
      foreach (actions[n]) begin
        note($sformatf("phase MISS_ACTION %04x: every kind of header that is not steered, among hits, misses and parity errors",
                       actions[n]));
        set_miss_action(actions[n]);
        reg_expect(ADDR_MISS_ACTION, {18'h0, actions[n]}, "MISS_ACTION");
        send_not_steered_batch(parity_key);
      end

      note("phase drop_not_steered toggled by MISS_ACTION writes in mid-traffic");
      pool.push_back(parity_key);
      valid_pct = 100;
      hit_pct = 40;
      junk_pct = 45;
      traffic_on = 1;
      for (int n = 0; n < 16; n++) begin
        set_miss_action({1'(n % 2 == 0), 13'($urandom)});
        wait_cycles($urandom % 120);
      end
      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION after the writes in mid-traffic");
      drain();
      check_counters();

      note("phase management reset alone, drop_not_steered set");
      set_miss_action(14'h2A5A);
      traffic_on = 1;
      wait_cycles(100);
      mgmt_reset(6);
      watch_first("first not-steered headers after the management reset", 1, 16);
      csr_eager = 1;
      reg_expect(ADDR_MISS_ACTION, 32'h2A5A, "MISS_ACTION in the first cycle after the management reset");
      csr_eager = 0;
      reg_expect(ADDR_ID, ENGINE_ID, "ID after the management reset");
      wait_cycles(100);
      drain();
      watch_done();
      check_counters();

      note("phase core reset alone, drop_not_steered set");
      set_miss_action(14'h2C3C);
      reg_expect(ADDR_MISS_ACTION, 32'h2C3C, "MISS_ACTION before the core reset");
      traffic_on = 1;
      wait_cycles(100);
      fork
        core_reset(200);
        poke_core_in_reset();
      join
      watch_first("first not-steered headers after the core reset", 0, 16);
      poke_after_release();
      wait_ready();
      reg_expect(ADDR_MISS_ACTION, 0, "MISS_ACTION after the core reset");
      reg_expect(ADDR_ID, ENGINE_ID, "ID after the core reset");
      wait_cycles(100);
      drain();
      watch_done();
      check_counters();

      note("phase drop_not_steered set again after the core reset");
      set_miss_action(14'h2001);
      reg_expect(ADDR_MISS_ACTION, 32'h2001, "MISS_ACTION after the core reset and a write");
      send_not_steered_batch(parity_key);
    endtask

    //------------------------------------------------------------------
    // parity_walk: entries that fail their parity check stay bad through
    // walks, the stash and the placement of leftovers

    // Check the model's class (and vport when steered) for each key, then send the keys
    task send_expecting(key_t keys [$], int want_class, int want_vport = -1);
      bit [47:0] want;
      foreach (keys[n]) begin
        want = model.descriptor(FORM_V6, keys[n]);
        if (want[47:46] != 2'(want_class))
          fail($sformatf("model: key %038x gives class %0d, the rule gives %0d", keys[n], want[47:46], want_class));
        if (want_vport >= 0 && want[43:32] != 12'(want_vport))
          fail($sformatf("model: key %038x steered to vport %03x, the rule gives %03x", keys[n], want[43:32], want_vport));
      end
      send_keys(keys);
    endtask

    // Read a location back, and check that the model flags it as the rule says
    task read_expecting(int shard, int way, int index, bit want_perr);
      read_location(shard, way, index);
      if (model.result_perr != want_perr)
        fail($sformatf("model: location %0d/%0d/%0d has parity flag %0d, the rule gives %0d", shard, way, index,
                       model.result_perr, want_perr));
    endtask

    // A key of a shard on a way 0 bucket whose way 1 to 3 buckets are empty and not those of another key
    function key_t key_apart(int shard, int index0, key_t other);
      key_t key;
      bit clash;
      do begin
        key = colliding_key(shard, index0, $urandom % 256, $urandom % 256, $urandom % 256);
        clash = 0;
        for (int way = 1; way < WAYS; way++) begin
          if (bucket_of(way, key) == bucket_of(way, other)) clash = 1;
          if (model.shards[shard].buckets[way][bucket_of(way, key)].valid) clash = 1;
        end
      end while (clash);
      return key;
    endfunction

    // Fill the way 1 to 3 buckets of a key by WRITE_LOC, so that its insert walks from way 0
    task fill_upper_buckets(int shard, key_t key, bit [11:0] vport);
      int indices [4];
      for (int way = 1; way < WAYS; way++) begin
        foreach (indices[n]) indices[n] = $urandom % 256;
        indices[way] = bucket_of(way, key);
        set_key(colliding_key(shard, indices[0], indices[1], indices[2], indices[3]));
        set_entry(UPSET_FUNC, vport + 12'(way), 1);
        set_loc(shard, way, indices[way]);
        run_command(OP_WRITE_LOC);
      end
    endtask

    // Rewrite a key's entry in place with one vport bit upset and the meta parity bit inverted
    task upset_meta(int shard, int way, int index, key_t key);
      set_key(key);
      set_entry(UPSET_FUNC, UPSET_VPORT, 1);
      set_loc(shard, way, index);
      run_command(OP_WRITE_LOC, 2'b10);
    endtask

    // Insert a key whose four buckets are full and check the walk the model made
    task walk_over(key_t key, bit [11:0] vport, int want_moves);
      insert_key(key, UPSET_FUNC, vport);
      note($sformatf("INSERT %038x: outcome %0d, %0d moves, stash %0d", key, command_status,
                     model.shards[shard_of(key)].moves, model.shards[shard_of(key)].stash_count()));
      if (command_status != ST_DONE || model.shards[shard_of(key)].moves != want_moves)
        fail($sformatf("bench setup: the walk of %038x is not one of %0d moves", key, want_moves));
    endtask

    task run_parity_walk(input bit chained = 0);
      key_t key;
      key_t upset;
      key_t walker;
      key_t neighbour;
      key_t same [5];
      key_t keys [$];
      int shard;
      int index0;
      int slot;
      watchdog_cycles = chained ? cycle + 60000 : 60000;
      if (!chained) start_up();
      set_miss_action(13'h0ABC);
      set_rule(UPSET_FUNC, 32'h4000_05F5);

      note("phase upset meta word taken by a walk");
      shard = 1;
      index0 = $urandom % 256;
      key = key_apart(shard, index0, '0);
      insert_key(key, UPSET_FUNC, GOOD_VPORT);
      send_expecting('{key}, CLASS_STEERED, GOOD_VPORT);
      upset_meta(shard, 0, index0, key);
      read_expecting(shard, 0, index0, 1);
      send_expecting('{key}, CLASS_PARITY);
      walker = key_apart(shard, index0, key);
      fill_upper_buckets(shard, walker, 12'h2A0);
      walk_over(walker, 12'h1EE, 1);
      read_expecting(shard, 0, index0, 0);
      read_expecting(shard, 1, bucket_of(1, key), 1);
      read_expecting(shard, WAY_STASH, 0, 0);
      send_expecting('{key}, CLASS_PARITY);
      send_expecting('{walker}, CLASS_STEERED, 12'h1EE);
      search_key(key);
      delete_key(key);
      if (command_status != ST_NOT_FOUND) fail("model: DELETE found the upset entry");
      check_counters();

      // The flipped GID bit moves the entry to the buckets of another key,
      // which a lookup of a neighbour on its way 0 bucket then reads.
      note("phase upset GID word taken by a walk");
      shard = 2;
      index0 = $urandom % 256;
      key = key_apart(shard, index0, '0);
      insert_key(key, UPSET_FUNC, GOOD_VPORT);
      upset = key;
      upset[UPSET_GID_BIT] = ~upset[UPSET_GID_BIT];
      set_key(upset);
      set_entry(UPSET_FUNC, GOOD_VPORT, 1);
      set_loc(shard, 0, index0);
      run_command(OP_WRITE_LOC, 2'b01);
      read_expecting(shard, 0, index0, 1);
      send_expecting('{key}, CLASS_PARITY);
      walker = key_apart(shard, index0, key);
      fill_upper_buckets(shard, walker, 12'h2B0);
      walk_over(walker, 12'h1EE, 1);
      if (model.shards[shard].buckets[0][bucket_of(0, upset)].key != upset)
        fail("bench setup: the upset entry did not go to way 0 of its own buckets");
      read_expecting(shard, 0, index0, 0);
      read_expecting(shard, 0, bucket_of(0, upset), 1);
      neighbour = colliding_key(shard, bucket_of(0, upset), $urandom % 256, $urandom % 256, $urandom % 256);
      send_expecting('{neighbour}, CLASS_PARITY);
      send_expecting('{key, upset}, CLASS_MISS);
      check_counters();

      note("phase upset copy beside a good copy of the same key");
      shard = 3;
      index0 = $urandom % 256;
      key = key_apart(shard, index0, '0);
      insert_key(key, UPSET_FUNC, GOOD_VPORT);
      upset_meta(shard, 0, index0, key);
      delete_key(key);
      if (command_status != ST_NOT_FOUND) fail("model: DELETE found the upset entry");
      insert_key(key, UPSET_FUNC, GOOD_VPORT);
      if (!model.shards[shard].buckets[1][bucket_of(1, key)].valid) fail("model: the good copy is not in way 1");
      send_expecting('{key}, CLASS_PARITY);
      walker = key_apart(shard, index0, key);
      fill_upper_buckets(shard, walker, 12'h2C0);
      walk_over(walker, 12'h1EE, 1);
      read_expecting(shard, 1, bucket_of(1, key), 0);
      read_expecting(shard, 2, bucket_of(2, key), 1);
      send_expecting('{key}, CLASS_PARITY);
      delete_key(key);
      if (command_status != ST_DONE) fail("model: DELETE did not find the good copy");
      send_expecting('{key}, CLASS_PARITY);
      delete_key(key);
      if (command_status != ST_NOT_FOUND) fail("model: DELETE found the upset copy");
      set_key('0);
      set_entry(8'h00, 12'h000, 0);
      set_loc(shard, 2, bucket_of(2, key));
      run_command(OP_WRITE_LOC);
      send_expecting('{key}, CLASS_MISS);
      check_counters();

      // The four keys of a walk of 16 moves share their buckets, and the
      // entry of way 0 is the one left in the stash.
      note("phase upset entry left in the stash by a walk of 16 moves");
      shard = 6;
      foreach (same[n]) same[n] = colliding_key(shard, 10, 20, 30, 40);
      for (int n = 0; n < 4; n++) insert_key(same[n], UPSET_FUNC, 12'(12'h100 + n));
      upset_meta(shard, 0, 10, same[0]);
      walk_over(same[4], 12'h104, MAX_MOVES);
      slot = -1;
      for (int n = 0; n < STASH_SLOTS; n++)
        if (model.shards[shard].stash_used[n] && model.shards[shard].stash[n].key == same[0]) slot = n;
      if (slot < 0 || !model.shards[shard].stash[slot].perr) fail("bench setup: the upset entry is not flagged in the stash");
      compare_stash(shard);
      read_expecting(shard, WAY_STASH, slot, 1);
      send_expecting('{same[0]}, CLASS_PARITY);
      keys.delete();
      for (int n = 1; n < 5; n++) keys.push_back(same[n]);
      send_expecting(keys, CLASS_STEERED);
      search_key(same[0]);
      if (command_status != ST_NOT_FOUND) fail("model: SEARCH found the flagged stash entry");
      delete_key(same[0]);
      if (command_status != ST_NOT_FOUND) fail("model: DELETE found the flagged stash entry");

      note("phase RELOAD of the flagged key walks it in again");
      reload_range(same[0], 1, UPSET_FUNC, GOOD_VPORT);
      if (model.shards[shard].stash_count() != 2) fail("model: the RELOAD did not leave a second key in the stash");
      compare_stash(shard);
      send_expecting('{same[0]}, CLASS_PARITY);

      note("phase DELETE places the flagged leftover, which keeps its bad parity");
      delete_key(model.shards[shard].buckets[2][30].key);
      if (model.shards[shard].moves == 0) fail("model: the DELETE placed no leftover");
      read_expecting(shard, 2, 30, 1);
      compare_stash(shard);
      keys.delete();
      for (int way = 0; way < WAYS; way++) keys.push_back(colliding_key(shard, 10, 20, 30, 40));
      send_expecting(keys, CLASS_PARITY);

      note("phase CLEAR empties the stash and every bucket");
      run_command(OP_CLEAR);
      compare_stash(shard);
      for (int way = 0; way < WAYS; way++) read_expecting(shard, way, 10 * (way + 1), 0);
      keys.delete();
      foreach (same[n]) keys.push_back(same[n]);
      send_expecting(keys, CLASS_MISS);
      check_counters();
    endtask

    //------------------------------------------------------------------
    // reset_ready: hdr_ready across core resets asserted at any phase

    bit      ready_watch_on = 0;
    realtime ready_change_time [$];
    bit      ready_change_value [$];

    // Record every change of hdr_ready while the watch is on
    task ready_watch();
      forever begin
        @(vif.hdr_ready);
        if (ready_watch_on) begin
          ready_change_time.push_back($realtime);
          ready_change_value.push_back(vif.hdr_ready === 1'b1);
        end
      end
    endtask

    // Drop rst_n with hdr_ready high and a header offered, and follow hdr_ready edge by edge
    task reset_at_phase(real fraction, int hold);
      realtime edge_time [READY_EDGES + 1];
      bit after_edge [READY_EDGES + 1];
      realtime fall_time;
      string levels;
      int high;
      int waited;
      int last;

      // wait for hdr_ready high in 16 cycles in a row
      high = 0;
      waited = 0;
      while (high < 16) begin
        @(posedge vif.clk);
        high = vif.hdr_ready === 1'b1 ? high + 1 : 0;
        if (++waited > 4000) begin
          fail("hdr_ready never stayed high before the core reset");
          return;
        end
      end

      // drop rst_n between two edges
      @(posedge vif.clk);
      edge_time[0] = $realtime;
      #(period_ns * fraction);
      if (vif.hdr_ready !== 1'b1 || vif.hdr_valid !== 1'b1) fail("no header offered with hdr_ready high as rst_n falls");
      ready_change_time.delete();
      ready_change_value.delete();
      ready_watch_on = 1;
      fall_time = $realtime;
      core_in_reset = 1;
      vif.rst_n = 0;
      core_reset_cycle = cycle;
      core_reset_model();
      for (int n = 1; n <= READY_EDGES; n++) begin
        @(posedge vif.clk);
        edge_time[n] = $realtime;
        #(period_ns * 0.5);
        after_edge[n] = vif.hdr_ready === 1'b1;
      end
      ready_watch_on = 0;
      levels = "";
      for (int n = 1; n <= READY_EDGES; n++) levels = {levels, after_edge[n] ? "1" : "0"};
      note($sformatf("rst_n fell %0.3f ns after an edge: hdr_ready %s after edges 1 to %0d, %0d changes",
                     fall_time - edge_time[0], levels, READY_EDGES, ready_change_time.size()));

      // check every change against the edge before it
      foreach (ready_change_time[c]) begin
        last = 0;
        for (int n = 1; n <= READY_EDGES; n++) if (edge_time[n] <= ready_change_time[c]) last = n;
        if (ready_change_time[c] - edge_time[last] > period_ns * READY_SKEW)
          fail($sformatf("hdr_ready went %0d %0.3f ns after rising edge %0d, between edges (rst_n fell %0.3f ns after edge 0)",
                         ready_change_value[c], ready_change_time[c] - edge_time[last], last, fall_time - edge_time[0]));
        if (last < READY_RESET_EDGES)
          fail($sformatf("hdr_ready went %0d at edge %0d after rst_n fell, before edge %0d", ready_change_value[c], last,
                         READY_RESET_EDGES));
      end
      for (int n = 1; n <= READY_EDGES; n++) begin
        if (n < READY_RESET_EDGES && !after_edge[n]) fail($sformatf("hdr_ready low after edge %0d, before edge %0d", n, READY_RESET_EDGES));
        if (n >= READY_RESET_EDGES && after_edge[n]) fail($sformatf("hdr_ready high after edge %0d of the core reset", n));
      end

      // release and let the engine recover
      repeat (hold) @(posedge vif.clk);
      #(period_ns * 0.6);
      vif.rst_n = 1;
      core_in_reset = 0;
      core_release_cycle = cycle;
      wait_ready();
      while (vif.hdr_ready !== 1'b1) @(posedge vif.clk);
      note($sformatf("engine ready %0d cycles after the release", cycle - core_release_cycle));
    endtask

    task run_reset_ready(input bit chained = 0);
      key_t base;
      real fractions [6];
      watchdog_cycles = chained ? cycle + 40000 : 40000;
      fractions = '{0.45, 0.05, 0.25, 0.7, 0.9, 0.98};
      fork
        ready_watch();
      join_none
      if (!chained) start_up();
      set_miss_action(13'h0321);
      base = {24'h0, 80'h0, 16'hffff, 32'h0A09_0000};
      reload_range(base, 128, 8'h31, 12'h310);
      pool_add_range(base, 128);
      valid_pct = 100;
      hit_pct = 60;
      junk_pct = 10;
      ready_pct = 100;
      traffic_on = 1;
      foreach (fractions[n]) begin
        note($sformatf("phase core reset %0.3f ns after a rising edge, a header offered in every cycle", fractions[n] * period_ns));
        reset_at_phase(fractions[n], 12 + n);
        wait_cycles(100);
      end
      drain();
      check_counters();
    endtask

    //------------------------------------------------------------------
    // stash_depth: walks that start with two slots free, so eleven
    // leftovers stay and every stash slot takes an entry

    task run_stash_depth(input bit chained = 0);
      key_t same [STASH_SLOTS + 5];
      key_t keys [$];
      int indices [4];
      watchdog_cycles = chained ? cycle + 100000 : 100000;
      if (!chained) start_up();
      set_miss_action(13'h0DEF);
      set_rule(8'h77, 32'h4000_0777);
      indices = '{10, 20, 30, 40};
      foreach (same[n]) same[n] = colliding_key(DEPTH_SHARD, 10, 20, 30, 40);

      note("phase four keys on the same four buckets, then ten walks of 16 moves");
      for (int n = 0; n < 4; n++) insert_key(same[n], 8'h77, 12'(12'h700 + n));
      for (int n = 4; n < 14; n++) walk_over(same[n], 12'(12'h700 + n), MAX_MOVES);
      if (model.shards[DEPTH_SHARD].free_slots() != 2) fail("model: ten walks did not leave two stash slots free");
      compare_buckets(DEPTH_SHARD, indices);

      // Every victim of an odd move waits in slot 11 alone until its next
      // move, so every key of the set is looked up while the walk runs.
      note("phase the eleventh walk starts with two slots free, under lookups of every key it moves");
      pool.delete();
      for (int n = 0; n < 15; n++) pool.push_back(same[n]);
      valid_pct = 60;
      hit_pct = 100;
      junk_pct = 0;
      traffic_on = 1;
      wait_cycles(20);
      walk_over(same[14], 12'h70E, MAX_MOVES);
      if (model.shards[DEPTH_SHARD].top_slot != STASH_SLOTS - 1)
        fail($sformatf("model: the eleventh walk reached stash slot %0d, not %0d", model.shards[DEPTH_SHARD].top_slot, STASH_SLOTS - 1));
      wait_cycles(20);
      drain();
      if (model.shards[DEPTH_SHARD].stash_count() != STASH_SLOTS - 1) fail("model: eleven leftovers do not stay");
      compare_buckets(DEPTH_SHARD, indices);

      note("phase FULL with one stash slot free leaves the table unchanged");
      insert_key(same[15], 8'h77, 12'h70F);
      if (command_status != ST_FULL) fail("model: the insert with one slot free did not come out FULL");
      compare_buckets(DEPTH_SHARD, indices);
      keys.delete();
      for (int n = 0; n < 16; n++) keys.push_back(same[n]);
      send_keys(keys);

      note("phase a leftover deleted from slot 0, and a walk from it through slot 11");
      delete_key(model.shards[DEPTH_SHARD].stash[0].key);
      pool.push_back(same[15]);
      traffic_on = 1;
      wait_cycles(20);
      walk_over(same[15], 12'h70F, MAX_MOVES);
      if (model.shards[DEPTH_SHARD].top_slot != STASH_SLOTS - 1)
        fail($sformatf("model: the walk from slot 0 reached stash slot %0d", model.shards[DEPTH_SHARD].top_slot));
      wait_cycles(20);
      drain();
      compare_buckets(DEPTH_SHARD, indices);
      insert_key(same[16], 8'h77, 12'h710);
      if (command_status != ST_FULL) fail("model: the insert with one slot free did not come out FULL");

      note("phase DELETE in a way places the first leftover");
      delete_key(model.shards[DEPTH_SHARD].buckets[1][20].key);
      note($sformatf("DELETE: %0d leftovers placed, stash %0d", model.shards[DEPTH_SHARD].moves,
                     model.shards[DEPTH_SHARD].stash_count()));
      if (model.shards[DEPTH_SHARD].moves != 1) fail("model: the DELETE did not place one leftover");
      compare_buckets(DEPTH_SHARD, indices);
      keys.delete();
      foreach (same[n]) keys.push_back(same[n]);
      send_keys(keys);
      check_counters();
    endtask

    //------------------------------------------------------------------
    // Main

    task run();
      int seed;
      model = new();
      builder = new();
      miss_history = new(0, 0);
      old_miss_history = miss_history;
      for (int n = 0; n < 256; n++) begin
        rule_history[n] = new(0, 0);
        old_rule_history[n] = rule_history[n];
      end
      foreach (counts[n]) counts[n] = 0;
      foreach (retried_by_shard[n]) retried_by_shard[n] = 0;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("error_limit=%d", error_limit));
      $display("run %s, core clock period %0.4f ns", test_name, period_ns);
      fork
        core_loop();
        mgmt_loop();
      join_none
      case (test_name)
        "sustained": run_sustained();
        "virus": run_virus();
        "parser": run_parser();
        "backpressure": run_backpressure();
        "core_reset": begin
          run_core_reset();
          run_reset_ready(1);
        end
        "mgmt_reset": run_mgmt_reset();
        "single_key": run_single_key();
        "rules": run_rules();
        "reload": run_reload();
        "stash_parity": begin
          run_stash_parity();
          run_command(OP_CLEAR);
          run_stash_depth(1);
          run_command(OP_CLEAR);
          run_parity_walk(1);
        end
        "not_steered_drop": run_not_steered_drop();
        "parity_walk": run_parity_walk();
        "reset_ready": run_reset_ready();
        "stash_depth": run_stash_depth();
        default: begin
          $display("unknown run %s", test_name);
          end_run_now();
        end
      endcase
      end_run();
    endtask

  endclass

endpackage

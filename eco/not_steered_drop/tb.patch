diff --git a/design.json b/design.json
index cef39a9..77a9875 100644
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=single_key",
       "+test=rules",
       "+test=reload",
-      "+test=stash_parity"
+      "+test=stash_parity",
+      "+test=not_steered_drop"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/rse_ref_pkg.sv b/tb/rse_ref_pkg.sv
index 7f72b66..6e4aa23 100644
--- a/tb/rse_ref_pkg.sv
+++ b/tb/rse_ref_pkg.sv
@@ -45,6 +45,9 @@ package rse_ref_pkg;
 
   localparam int WAY_STASH = 4;
 
+  // engine identity, revision 2
+  localparam bit [31:0] ENGINE_ID = 32'h5253_4502;
+
   typedef bit [151:0] key_t;
 
   typedef struct {
@@ -256,10 +259,10 @@ package rse_ref_pkg;
 
   // Predict a descriptor from a parse, a lookup, MISS_ACTION and the rule
   // of the entry's function.
-  function automatic bit [47:0] predict_descriptor(int form, lookup_t look, bit [12:0] miss_action,
+  function automatic bit [47:0] predict_descriptor(int form, lookup_t look, bit [13:0] miss_action,
                                                    bit [31:0] rule, bit retried);
     if (form == FORM_NONE)
-      return make_descriptor(CLASS_NOT_STEERED, 0, 0, miss_action[11:0], 0, 0, FORM_NONE, 0);
+      return make_descriptor(CLASS_NOT_STEERED, miss_action[13], 0, miss_action[11:0], 0, 0, FORM_NONE, 0);
     if (look.perr)
       return make_descriptor(CLASS_PARITY, miss_action[12], 0, miss_action[11:0], 0, 0, form, retried);
     if (!look.hit)
@@ -485,7 +488,7 @@ package rse_ref_pkg;
   class rse_ref_engine;
     rse_ref_shard shards [SHARDS];
     bit [31:0]    rules [256];
-    bit [12:0]    miss_action;
+    bit [13:0]    miss_action;
 
     // command operands
     key_t         op_key;
diff --git a/tb/rse_tb_env_pkg.sv b/tb/rse_tb_env_pkg.sv
index fa85cbb..8b83f9a 100644
--- a/tb/rse_tb_env_pkg.sv
+++ b/tb/rse_tb_env_pkg.sv
@@ -19,7 +19,6 @@ package rse_tb_env_pkg;
   import rse_pkg::ADDR_RESULT_KEY0;
   import rse_pkg::ADDR_COUNTER0;
   import rse_pkg::ADDR_RULE0;
-  import rse_pkg::ID_VALUE;
   import rse_hash_pkg::SELECT_ROWS;
   import rse_hash_pkg::BUCKET_ROWS;
   import rse_ref_pkg::*;
@@ -294,6 +293,12 @@ package rse_tb_env_pkg;
     longint         low_run_start [$];
     longint         low_cycles = 0;
 
+    // drop bit of the first not-steered descriptors after a reset
+    longint         watch_from = NEVER;
+    int             watch_left = 0;
+    bit             watch_drop = 0;
+    string          watch_what = "";
+
     // core reset
     bit             core_in_reset = 1;
     longint         core_reset_cycle = 0;
@@ -367,7 +372,7 @@ package rse_tb_env_pkg;
       high = record.highest(item.hdr_cycle + MISS_ACTION_MARGIN);
       if (record.seen > low) low = record.seen;
       for (int v = low; v <= high; v++) begin
-        if (predict_descriptor(item.form, look, record.value[v][12:0], 0, retried) == got) begin
+        if (predict_descriptor(item.form, look, record.value[v][13:0], 0, retried) == got) begin
           version = v;
           return 1;
         end
@@ -457,6 +462,12 @@ package rse_tb_env_pkg;
       if (check_descriptor(item, got, 1) && !item.may_lose) count_descriptor(got);
       if (got[8] && item.form != FORM_NONE) retried_by_shard[shard_of(item.key)]++;
       if (item.may_lose) return;
+      if (watch_left > 0 && item.form == FORM_NONE && item.hdr_cycle >= watch_from) begin
+        if (got[45] != watch_drop)
+          fail($sformatf("tag %04x, %s (header cycle %0d): drop %0d, expected %0d", tag, watch_what,
+                         item.hdr_cycle, got[45], watch_drop));
+        watch_left--;
+      end
 
       // latency: 17 behind an empty queue, 18 at most when the one ahead left late
       latency = int'(cycle - item.hdr_cycle);
@@ -646,7 +657,7 @@ package rse_tb_env_pkg;
       case (hook)
         HOOK_CMD: start_command(wdata[3:0], wdata[9:8]);
         HOOK_RULE: open_version = rule_history[(addr - ADDR_RULE0) / 4].add(wdata, cycle);
-        HOOK_MISS_ACTION: open_version = miss_history.add({19'h0, wdata[12:0]}, cycle);
+        HOOK_MISS_ACTION: open_version = miss_history.add({18'h0, wdata[13:0]}, cycle);
         default: ;
       endcase
     endfunction
@@ -661,7 +672,7 @@ package rse_tb_env_pkg;
           if (err) miss_history.refuse(open_version);
           else begin
             miss_history.acknowledge(open_version, cycle);
-            model.miss_action = wdata[12:0];
+            model.miss_action = wdata[13:0];
           end
         end
         HOOK_OPERAND: if (!err) set_operand(addr, wdata);
@@ -881,10 +892,24 @@ package rse_tb_env_pkg;
       reg_write(ADDR_RULE0 + 16'(4 * func), rule);
     endtask
 
-    task set_miss_action(bit [12:0] action);
-      reg_write(ADDR_MISS_ACTION, {19'h0, action});
+    task set_miss_action(bit [13:0] action);
+      reg_write(ADDR_MISS_ACTION, {18'h0, action});
     endtask
 
+    // Watch the drop bit of the next not-steered headers taken from now on
+    function void watch_first(string what, bit drop, int count);
+      watch_what = what;
+      watch_drop = drop;
+      watch_left = count;
+      watch_from = cycle;
+    endfunction
+
+    function void watch_done();
+      if (watch_left > 0) fail($sformatf("%s: %0d not-steered descriptors never came", watch_what, watch_left));
+      watch_left = 0;
+      watch_from = NEVER;
+    endfunction
+
     //------------------------------------------------------------------
     // Resets, start-up and the end of a run
 
@@ -966,7 +991,7 @@ package rse_tb_env_pkg;
       vif.rst_n = 1;
       core_in_reset = 0;
       released = cycle;
-      reg_expect(ADDR_ID, ID_VALUE, "ID");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID");
       wait_ready();
       while (vif.hdr_ready !== 1'b1) @(posedge vif.clk);
       note($sformatf("engine ready %0d cycles after the core reset", cycle - released));
@@ -1361,7 +1386,7 @@ package rse_tb_env_pkg;
       start_up();
 
       note("phase configure: rules, MISS_ACTION and two ranges of 1024 keys");
-      set_miss_action(13'h0123);
+      set_miss_action({1'($urandom), 13'h0123});
       set_rule(1, 32'h4000_0155);
       set_rule(2, 32'h8000_0000);
       set_rule(3, 32'hC000_0AAA);
@@ -1383,7 +1408,7 @@ package rse_tb_env_pkg;
       window_start = cycle;
       window_end = window_start + window;
       accepted_start = accepted;
-      note($sformatf("phase window: cycles %0d to %0d, with single commands", window_start, window_end));
+      note($sformatf("phase window: cycles %0d to %0d, with single commands and MISS_ACTION writes", window_start, window_end));
       commands = 0;
       while (cycle < window_end - 1200) begin
         key = random_key();
@@ -1392,6 +1417,7 @@ package rse_tb_env_pkg;
         commands++;
         delete_key(pool[$urandom % pool.size()]);
         commands++;
+        set_miss_action({1'($urandom), 13'h0123});
         wait_cycles(100);
       end
       while (cycle < window_end) @(posedge vif.clk);
@@ -1848,7 +1874,7 @@ package rse_tb_env_pkg;
       longint stall_accepted;
       watchdog_cycles = 30000;
       start_up();
-      set_miss_action(13'h0456);
+      set_miss_action({1'($urandom), 13'h0456});
       set_rule(8'h11, 32'h4000_0111);
       base = {24'h0, 80'h0, 16'hffff, 32'hC0A8_0000};
       reload_range(base, 512, 8'h11, 12'h200);
@@ -1918,7 +1944,7 @@ package rse_tb_env_pkg;
       bit [31:0] data;
       while (vif.rst_n !== 1'b0) @(posedge vif.mgmt_clk);
       repeat (3) @(posedge vif.mgmt_clk);
-      reg_expect(ADDR_ID, ID_VALUE, "ID in core reset");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID in core reset");
       reg_read(ADDR_PORT_STATUS, data);
       if (data[0] != 1) fail($sformatf("PORT_STATUS %08x in core reset", data));
       expect_refused(0, ADDR_MISS_ACTION, 0, "read in core reset");
@@ -1948,7 +1974,7 @@ package rse_tb_env_pkg;
       start_up();
 
       note("phase configure and traffic");
-      set_miss_action(13'h1ABC);
+      set_miss_action({1'($urandom), 13'h1ABC});
       set_rule(8'h41, 32'h4000_0041);
       base = {24'h0, 80'h0, 16'hffff, 32'h0A07_0000};
       reload_range(base, 256, 8'h41, 12'h300);
@@ -1976,7 +2002,7 @@ package rse_tb_env_pkg;
       check_counters();
 
       note("phase core reset with an INSERT walking");
-      set_miss_action(13'h0321);
+      set_miss_action({1'($urandom), 13'h0321});
       set_rule(8'h42, 32'h8000_0000);
       for (int n = 0; n < 5; n++) walkers[n] = colliding_key(2, 10, 20, 30, 40);
       for (int n = 0; n < 4; n++) insert_key(walkers[n], 8'h42, 12'(n));
@@ -2020,7 +2046,7 @@ package rse_tb_env_pkg;
       // The port then drives the core reset directly; the synchronizer has
       // released on its own by the time test mode ends.
       note("phase core reset in test mode, the synchronizer bypassed");
-      set_miss_action(13'h0246);
+      set_miss_action({1'($urandom), 13'h0246});
       vif.test_mode = 1;
       core_reset(50);
       wait_cycles(8);
@@ -2068,7 +2094,7 @@ package rse_tb_env_pkg;
       start_up();
 
       note("phase configure and traffic");
-      set_miss_action(13'h1357);
+      set_miss_action({1'($urandom), 13'h1357});
       set_rule(8'h05, 32'hC000_0505);
       base = {24'h0, 80'h0, 16'hffff, 32'h0A09_0000};
       reload_range(base, 1024, 8'h05, 12'h050);
@@ -2092,10 +2118,10 @@ package rse_tb_env_pkg;
         end
       join
       csr_eager = 1;
-      reg_expect(ADDR_MISS_ACTION, 32'h1357, "MISS_ACTION in the first cycle after the management reset");
+      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION in the first cycle after the management reset");
       csr_eager = 0;
       reg_expect(ADDR_RULE0 + 4 * 8'h05, 32'hC000_0505, "RULE5 after the management reset");
-      reg_expect(ADDR_ID, ID_VALUE, "ID after the management reset");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID after the management reset");
       wait_cycles(300);
 
       // The request falls while the core still waits for the rule stage, so
@@ -2139,7 +2165,7 @@ package rse_tb_env_pkg;
       csr_eager = 0;
       if (data < low_bound || data > accepted_steered)
         fail($sformatf("LOOKUPS read %0d after the management reset, expected %0d to %0d", data, low_bound, accepted_steered));
-      reg_expect(ADDR_MISS_ACTION, 32'h1357, "MISS_ACTION after the second management reset");
+      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION after the second management reset");
       complete_command(OP_RELOAD);
       note($sformatf("RELOAD finished across the management reset: outcome %0d", command_want));
       pool_add_range(second, 2048);
@@ -2330,7 +2356,7 @@ package rse_tb_env_pkg;
             set_rule(func, $urandom);
             rule_accesses++;
           end
-          2: set_miss_action(13'($urandom));
+          2: set_miss_action(14'($urandom));
           3: begin
             reg_expect(ADDR_RULE0 + 16'(4 * func), rule_history[func].latest(), $sformatf("RULE%0d", func));
             rule_accesses++;
@@ -2525,7 +2551,7 @@ package rse_tb_env_pkg;
       reg_expect(ADDR_CORE_STATUS, 32'h0000_FF01, "CORE_STATUS after a write");
       csr_access(1, ADDR_ID, 32'h0, HOOK_NONE, data, err);
       if (err) fail("write to ID refused");
-      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID after a write");
       reg_expect(ADDR_CMD, 0, "CMD read");
 
       note("phase walks of 16 moves leave keys in the stash");
@@ -2748,6 +2774,168 @@ package rse_tb_env_pkg;
     endtask
 
 
+    //------------------------------------------------------------------
+    // not_steered_drop: drop_not_steered over every kind of header that is
+    // not steered, and across each reset alone
+
+    // One header of each defect on each layout that it applies to, one of
+    // each layout whose fields run past byte 127, and one of random bytes
+    function void not_steered_set(ref bit [1023:0] headers [$]);
+      layout_t layout;
+      parse_t parsed;
+      headers.delete();
+      for (int number = 0; number < LAYOUTS; number++) begin
+        layout = layout_by_number(number);
+        for (int defect = 0; defect < DEFECTS; defect++) begin
+          if (!builder.defect_applies(layout, defect)) continue;
+          if (builder.expected_form(layout, defect) != FORM_NONE) continue;
+          headers.push_back(builder.build(layout, random_key(), defect));
+        end
+      end
+      for (int n = 0; n < 128; n++) builder.bytes[n] = 8'($urandom);
+      builder.put16(12, 16'h0806);
+      headers.push_back(builder.pack());
+      foreach (headers[n]) begin
+        parsed = parse_header(headers[n]);
+        if (parsed.form != FORM_NONE) fail($sformatf("model: not-steered header %0d gives form %0d", n, parsed.form));
+      end
+    endfunction
+
+    // Send each not-steered header between a hit and a miss, with the parity
+    // key after every eighth, and compare the batch's NOT_STEERED and DROPS
+    // with the model's prediction before it was sent
+    task send_not_steered_batch(key_t parity_key);
+      bit [1023:0] headers [$];
+      bit [1023:0] mixed [$];
+      bit [47:0] want;
+      parse_t parsed;
+      longint not_steered_start;
+      longint drops_start;
+      int not_steered_want;
+      int drops_want;
+      not_steered_set(headers);
+      foreach (headers[n]) begin
+        mixed.push_back(header_for_key(pool[$urandom % pool.size()]));
+        mixed.push_back(headers[n]);
+        mixed.push_back(header_for_key(random_key()));
+        if (n % 8 == 7) mixed.push_back(header_for_key(parity_key));
+      end
+
+      // predict the batch's counts
+      not_steered_want = 0;
+      drops_want = 0;
+      foreach (mixed[n]) begin
+        parsed = parse_header(mixed[n]);
+        want = model.descriptor(parsed.form, parsed.key);
+        if (want[47:46] == 2'(CLASS_NOT_STEERED)) not_steered_want++;
+        if (want[45]) drops_want++;
+      end
+
+      not_steered_start = counts[CNT_NOT_STEERED];
+      drops_start = counts[CNT_DROPS];
+      valid_pct = 100;
+      foreach (mixed[n]) fixed_queue.push_back(mixed[n]);
+      drain();
+      note($sformatf("%0d headers, %0d of them not steered, %0d dropped", mixed.size(),
+                     counts[CNT_NOT_STEERED] - not_steered_start, counts[CNT_DROPS] - drops_start));
+      if (counts[CNT_NOT_STEERED] - not_steered_start != not_steered_want)
+        fail($sformatf("batch: %0d not-steered descriptors, expected %0d",
+                       counts[CNT_NOT_STEERED] - not_steered_start, not_steered_want));
+      if (counts[CNT_DROPS] - drops_start != drops_want)
+        fail($sformatf("batch: %0d descriptors with drop, expected %0d", counts[CNT_DROPS] - drops_start, drops_want));
+      check_counters();
+    endtask
+
+    task run_not_steered_drop();
+      key_t base;
+      key_t parity_key;
+      bit [13:0] actions [4];
+      watchdog_cycles = 40000;
+      start_up();
+
+      note("phase configure: two ranges, a rule with drop and mirror, and a bucket with bad parity");
+      set_rule(8'h91, 32'h0000_0191);
+      set_rule(8'h92, 32'hC000_0292);
+      base = {24'h0, 80'h0, 16'hffff, 32'h0A0C_0000};
+      reload_range(base, 128, 8'h91, 12'h100);
+      pool_add_range(base, 128);
+      base = {24'h00BEEF, 128'hfd00_0000_0000_0004_0000_0000_0000_0000};
+      reload_range(base, 128, 8'h92, 12'h200);
+      pool_add_range(base, 128);
+      parity_key = random_key();
+      set_key(parity_key);
+      set_entry(8'h91, 12'h0EE, 1);
+      set_loc(shard_of(parity_key), 0, bucket_of(0, parity_key));
+      run_command(OP_WRITE_LOC, 2'b01);
+
+      note("phase ID and MISS_ACTION");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID");
+      reg_expect(ADDR_MISS_ACTION, 0, "MISS_ACTION after reset");
+
+      // drop_not_steered off, on, on with the miss drop, off with it
+      actions = '{14'h05A5, 14'h23C3, 14'h30F0, 14'h1ABC};
+      foreach (actions[n]) begin
+        note($sformatf("phase MISS_ACTION %04x: every kind of header that is not steered, among hits, misses and parity errors",
+                       actions[n]));
+        set_miss_action(actions[n]);
+        reg_expect(ADDR_MISS_ACTION, {18'h0, actions[n]}, "MISS_ACTION");
+        send_not_steered_batch(parity_key);
+      end
+
+      note("phase drop_not_steered toggled by MISS_ACTION writes in mid-traffic");
+      pool.push_back(parity_key);
+      valid_pct = 100;
+      hit_pct = 40;
+      junk_pct = 45;
+      traffic_on = 1;
+      for (int n = 0; n < 16; n++) begin
+        set_miss_action({1'(n % 2 == 0), 13'($urandom)});
+        wait_cycles($urandom % 120);
+      end
+      reg_expect(ADDR_MISS_ACTION, miss_history.latest(), "MISS_ACTION after the writes in mid-traffic");
+      drain();
+      check_counters();
+
+      note("phase management reset alone, drop_not_steered set");
+      set_miss_action(14'h2A5A);
+      traffic_on = 1;
+      wait_cycles(100);
+      mgmt_reset(6);
+      watch_first("first not-steered headers after the management reset", 1, 16);
+      csr_eager = 1;
+      reg_expect(ADDR_MISS_ACTION, 32'h2A5A, "MISS_ACTION in the first cycle after the management reset");
+      csr_eager = 0;
+      reg_expect(ADDR_ID, ENGINE_ID, "ID after the management reset");
+      wait_cycles(100);
+      drain();
+      watch_done();
+      check_counters();
+
+      note("phase core reset alone, drop_not_steered set");
+      set_miss_action(14'h2C3C);
+      reg_expect(ADDR_MISS_ACTION, 32'h2C3C, "MISS_ACTION before the core reset");
+      traffic_on = 1;
+      wait_cycles(100);
+      fork
+        core_reset(200);
+        poke_core_in_reset();
+      join
+      watch_first("first not-steered headers after the core reset", 0, 16);
+      poke_after_release();
+      wait_ready();
+      reg_expect(ADDR_MISS_ACTION, 0, "MISS_ACTION after the core reset");
+      reg_expect(ADDR_ID, ENGINE_ID, "ID after the core reset");
+      wait_cycles(100);
+      drain();
+      watch_done();
+      check_counters();
+
+      note("phase drop_not_steered set again after the core reset");
+      set_miss_action(14'h2001);
+      reg_expect(ADDR_MISS_ACTION, 32'h2001, "MISS_ACTION after the core reset and a write");
+      send_not_steered_batch(parity_key);
+    endtask
+
     //------------------------------------------------------------------
     // Main
 
@@ -2782,6 +2970,7 @@ package rse_tb_env_pkg;
         "rules": run_rules();
         "reload": run_reload();
         "stash_parity": run_stash_parity();
+        "not_steered_drop": run_not_steered_drop();
         default: begin
           $display("unknown run %s", test_name);
           end_run_now();

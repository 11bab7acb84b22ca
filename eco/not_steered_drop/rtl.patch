diff --git a/rtl/rse_maint.sv b/rtl/rse_maint.sv
index 0c224dc..2f20b92 100644
--- a/rtl/rse_maint.sv
+++ b/rtl/rse_maint.sv
@@ -19,6 +19,7 @@ module rse_maint
   // configuration
   output logic [VPORT_BITS-1:0]               miss_vport,
   output logic                                miss_drop,
+  output logic                                drop_not_steered,
 
   // rule table
   output logic                                rule_request,
@@ -220,7 +221,7 @@ module rse_maint
 
   always_comb begin
     read_value[0] = {16'd0, shard_ready_q, 6'd0, busy, rule_walk_done & (&shard_ready_q)};
-    read_value[1] = {19'd0, miss_drop, miss_vport};
+    read_value[1] = {18'd0, drop_not_steered, miss_drop, miss_vport};
     for (int w = 0; w < 4; w++) begin
       read_value[2 + w] = key_word[w];
     end
@@ -367,6 +368,7 @@ module rse_maint
     if (!rst_n) begin
       miss_vport <= '0;
       miss_drop <= 1'b0;
+      drop_not_steered <= 1'b0;
       entry <= '0;
       loc_shard <= '0;
       loc_way <= '0;
@@ -377,6 +379,7 @@ module rse_maint
         ADDR_MISS_ACTION: begin
           miss_vport <= acc_wdata[11:0];
           miss_drop <= acc_wdata[12];
+          drop_not_steered <= acc_wdata[13];
         end
         ADDR_ENTRY: begin
           entry <= acc_wdata[20:0];
diff --git a/rtl/rse_pkg.sv b/rtl/rse_pkg.sv
index e8d1b43..69dc2ae 100644
--- a/rtl/rse_pkg.sv
+++ b/rtl/rse_pkg.sv
@@ -118,6 +118,6 @@ package rse_pkg;
   localparam logic [15:0] ADDR_RESULT_KEY0  = 16'h0140;
   localparam logic [15:0] ADDR_COUNTER0     = 16'h0200;
   localparam logic [15:0] ADDR_RULE0        = 16'h0400;
-  localparam logic [31:0] ID_VALUE          = 32'h5253_4501;
+  localparam logic [31:0] ID_VALUE          = 32'h5253_4502;
 
 endpackage
diff --git a/rtl/rse_rules.sv b/rtl/rse_rules.sv
index ff5cf57..6860edd 100644
--- a/rtl/rse_rules.sv
+++ b/rtl/rse_rules.sv
@@ -21,6 +21,7 @@ module rse_rules
   // configuration
   input  logic [VPORT_BITS-1:0]  miss_vport,
   input  logic                   miss_drop,
+  input  logic                   drop_not_steered,
 
   // register access in the flagged slot
   input  logic                   rule_write,
@@ -128,7 +129,7 @@ module rse_rules
   end
 
   always_ff @(posedge clk) begin
-    miss_drop15 <= miss_drop & lookup14 & ~steered14;
+    miss_drop15 <= (miss_drop & lookup14 & ~steered14) | (drop_not_steered & ~lookup14);
     class15 <= class14;
     vport15 <= steered14 ? vport14 : miss_vport;
     func15 <= steered14 ? func14 : '0;
diff --git a/rtl/rse_top.sv b/rtl/rse_top.sv
index 45ca6ef..7247f7d 100644
--- a/rtl/rse_top.sv
+++ b/rtl/rse_top.sv
@@ -72,6 +72,7 @@ module rse_top
   // configuration and rule access
   logic [VPORT_BITS-1:0] miss_vport;
   logic miss_drop;
+  logic drop_not_steered;
   logic rule_request;
   logic rule_done;
   logic [31:0] rule_rdata;
@@ -583,6 +584,7 @@ module rse_top
     .retried14      (retried14),
     .miss_vport     (miss_vport),
     .miss_drop      (miss_drop),
+    .drop_not_steered (drop_not_steered),
     .rule_write     (acc_write),
     .rule_addr      (acc_addr[9:2]),
     .rule_wdata     (acc_wdata),
@@ -626,6 +628,7 @@ module rse_top
     .acc_rdata       (acc_rdata),
     .miss_vport      (miss_vport),
     .miss_drop       (miss_drop),
+    .drop_not_steered (drop_not_steered),
     .rule_request    (rule_request),
     .rule_done       (rule_done),
     .rule_rdata      (rule_rdata),

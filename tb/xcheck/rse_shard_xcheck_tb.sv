// Unknown-value check of the shard after reset

`timescale 1ns/1ps

module rse_shard_xcheck_tb;
  import rse_pkg::*;

  localparam realtime PERIOD = 0.888ns;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         lk_valid = 0;
  logic [151:0] lk_key = '0;
  logic         lk_next = 0;
  logic         lk_hold;
  logic         res_valid;
  logic         res_hit;
  logic [7:0]   res_func;
  logic [11:0]  res_vport;
  logic         res_perr;
  logic         res_retried;
  logic         shard_ready;
  logic         all_access;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [3:0]   cmd_op = '0;
  logic [151:0] cmd_key = '0;
  logic [7:0]   cmd_func = '0;
  logic [11:0]  cmd_vport = '0;
  logic         cmd_entry_valid = 0;
  logic [2:0]   cmd_way = '0;
  logic [7:0]   cmd_index = '0;
  logic [1:0]   cmd_flip = '0;
  logic [15:0]  cmd_count = '0;
  logic         rsp_valid;
  logic [2:0]   rsp_status;
  logic [7:0]   rsp_func;
  logic [11:0]  rsp_vport;
  logic         rsp_entry_valid;
  logic [2:0]   rsp_way;
  logic [7:0]   rsp_index;
  logic [151:0] rsp_key;
  logic         rsp_perr;
  logic [3:0]   scan_out;

  rse_shard dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .shard_id(3'd0),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_next(lk_next),
    .lk_hold(lk_hold),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_func(res_func),
    .res_vport(res_vport),
    .res_perr(res_perr),
    .res_retried(res_retried),
    .shard_ready(shard_ready),
    .all_access(all_access),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_key(cmd_key),
    .cmd_func(cmd_func),
    .cmd_vport(cmd_vport),
    .cmd_entry_valid(cmd_entry_valid),
    .cmd_way(cmd_way),
    .cmd_index(cmd_index),
    .cmd_flip(cmd_flip),
    .cmd_count(cmd_count),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_func(rsp_func),
    .rsp_vport(rsp_vport),
    .rsp_entry_valid(rsp_entry_valid),
    .rsp_way(rsp_way),
    .rsp_index(rsp_index),
    .rsp_key(rsp_key),
    .rsp_perr(rsp_perr)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs of the interface document's shard port table, and the
  // result fields, which are zero while not valid
  bit checking = 0;
  int cycles = 0;
  int unknown = 0;
  int lookups = 0;
  int results = 0;
  int hits = 0;
  int responses = 0;

  function automatic void expect_known(string name, logic [151:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $error("xcheck: %s is %0h in cycle %0d", name, value, cycles);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    if (checking) begin
      expect_known("lk_hold", lk_hold);
      expect_known("res_valid", res_valid);
      expect_known("shard_ready", shard_ready);
      expect_known("all_access", all_access);
      expect_known("cmd_ready", cmd_ready);
      expect_known("rsp_valid", rsp_valid);
      expect_known("res_hit", res_hit);
      expect_known("res_func", res_func);
      expect_known("res_vport", res_vport);
      expect_known("res_perr", res_perr);
      expect_known("res_retried", res_retried);
      expect_known("rsp_status", rsp_status);
      expect_known("rsp_func", rsp_func);
      expect_known("rsp_vport", rsp_vport);
      expect_known("rsp_entry_valid", rsp_entry_valid);
      expect_known("rsp_way", rsp_way);
      expect_known("rsp_index", rsp_index);
      expect_known("rsp_key", rsp_key);
      expect_known("rsp_perr", rsp_perr);
    end
    if (lk_valid) lookups++;
    if (res_valid === 1'b1) begin
      results++;
      if (res_hit === 1'b1) hits++;
    end
    if (rsp_valid === 1'b1) responses++;
  end

  // Lookups: lk_next announces each lk_valid a cycle ahead, and three idle
  // cycles follow each cycle in which lk_hold is seen
  bit lookups_on = 0;
  int lookup_percent = 0;
  bit planned = 0;
  int quiet = 0;
  logic [151:0] planned_key;
  logic [151:0] keys [4];

  always @(negedge clk) begin
    lk_valid <= planned;
    lk_key <= planned ? planned_key : '0;
    if (lk_hold === 1'b1) begin
      quiet = 3;
    end
    planned = lookups_on && quiet == 0 && $urandom_range(99) < lookup_percent;
    if (quiet > 0) quiet--;
    planned_key = $urandom_range(1) ? keys[$urandom_range(3)] : {$urandom, $urandom, $urandom, $urandom, $urandom};
    lk_next <= planned;
  end

  // one command, to its response
  task automatic command(input logic [3:0] op, input logic [151:0] key, input logic [7:0] func,
                         input logic [11:0] vport);
    int waited = 0;
    @(negedge clk);
    cmd_valid = 1;
    cmd_op = op;
    cmd_key = key;
    cmd_func = func;
    cmd_vport = vport;
    cmd_entry_valid = 1;
    cmd_way = '0;
    cmd_index = '0;
    cmd_count = 16'd4;
    do begin
      @(posedge clk);
    end while (cmd_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 0;
    while (rsp_valid !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      $fatal(1, "xcheck: no response to command %0d", op);
    end
    $display("xcheck: command %0d answered with status %0d", op, rsp_status);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (shard_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      $fatal(1, "xcheck: the shard never became ready");
    end
    $display("xcheck: shard ready at %0t", $realtime);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (keys[index]) begin
      keys[index] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // hold the reset until every flop has taken it
    $display("xcheck: reset asserted");
    repeat (8) @(posedge clk);
    checking = 1;
    $display("xcheck: checking from %0t", $realtime);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    $display("xcheck: reset released at %0t", $realtime);

    // idle through the clear walk
    wait_ready();
    repeat (20) @(posedge clk);

    // commands with lookups alongside
    lookup_percent = 60;
    lookups_on = 1;
    foreach (keys[index]) begin
      command(OP_INSERT, keys[index], 8'(index + 1), 12'(index + 100));
    end
    command(OP_SEARCH, keys[1], '0, '0);
    command(OP_DELETE, keys[2], '0, '0);
    command(OP_READ_LOC, '0, '0, '0);
    command(OP_RELOAD, keys[3] + 152'd1, 8'h33, 12'h200);
    repeat (200) @(posedge clk);

    // clear walk under lookups, then idle
    command(OP_CLEAR, '0, '0, '0);
    wait_ready();
    repeat (100) @(posedge clk);
    lookups_on = 0;
    repeat (100) @(posedge clk);

    // a second reset, then idle
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    wait_ready();
    repeat (50) @(posedge clk);

    $display("xcheck: %0d cycles, %0d lookups, %0d results (%0d hits), %0d responses",
             cycles, lookups, results, hits, responses);
    if (unknown != 0 || results == 0 || hits == 0 || responses == 0) begin
      $display("XCHECK FAIL: %0d unknown samples", unknown);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $fatal(1, "xcheck: watchdog");
  end

endmodule

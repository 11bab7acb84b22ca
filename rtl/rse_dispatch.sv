// Lookup dispatch and empty-slot claims

module rse_dispatch
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // parsed key, cycle 1
  input  logic                lookup1,
  input  logic [KEY_BITS-1:0] key1,

  // shard lookup ports
  output logic [SHARDS-1:0]   lk_next,
  output logic [SHARDS-1:0]   lk_valid,
  output logic [KEY_BITS-1:0] lk_key,
  input  logic [SHARDS-1:0]   lk_hold,

  // empty slots
  input  logic                rule_request,
  input  logic                rule_walk_done,
  output logic                slot_claim,
  output logic                rule_claim
);

  localparam int TIMER_START = HOLD_WINDOW + HOLD_SPACING - 1;

  logic [2:0] shard2;
  logic [SHARDS-1:0] select2;
  logic [SHARDS-1:0] select3;
  logic [SHARDS-1:0] select4;
  logic [KEY_BITS-1:0] key2;
  logic [KEY_BITS-1:0] key3;
  logic [KEY_BITS-1:0] key4;
  logic gated_clk2;
  logic gated_clk3;
  logic gated_clk4;

  logic [SHARDS-1:0] hold_pin_q;
  logic hold_q;
  logic [4:0] hold_timer;
  logic window_start;
  logic window_claim;
  logic rule_claimed;

  // shard select, cycle 2
  assign shard2 = rse_hash_pkg::select_hash(key1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select2 <= '0;
      select3 <= '0;
      select4 <= '0;
    end else begin
      select2 <= lookup1 ? SHARDS'(1) << shard2 : '0;
      select3 <= select2;
      select4 <= select3;
    end
  end

  // key pipeline, each stage loaded only by a lookup
  rse_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (lookup1),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk2)
  );

  rse_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (|select2),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk3)
  );

  rse_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (|select3),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk4)
  );

  always_ff @(posedge gated_clk2) begin
    key2 <= key1;
  end

  always_ff @(posedge gated_clk3) begin
    key3 <= key2;
  end

  always_ff @(posedge gated_clk4) begin
    key4 <= key3;
  end

  // lookahead in cycle 3, broadcast in cycle 4
  assign lk_next = select3;
  assign lk_valid = select4;
  assign lk_key = key4;

  // Hold windows: three empty slots, then at least HOLD_SPACING cycles
  // before the next window may start. Each shard's lk_hold is registered
  // before the OR. The timer runs longer than a served lk_hold takes to fall
  // in hold_q, so a stale hold never starts a second window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pin_q <= '0;
      hold_q <= 1'b0;
      hold_timer <= '0;
    end else begin
      hold_pin_q <= lk_hold;
      hold_q <= |hold_pin_q;
      if (window_start) begin
        hold_timer <= 5'(TIMER_START);
      end else if (hold_timer != '0) begin
        hold_timer <= hold_timer - 5'd1;
      end
    end
  end

  assign window_start = hold_q & (hold_timer == '0);
  assign window_claim = window_start | (hold_timer > 5'(HOLD_SPACING));

  // rule-table slot, claimed once per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_claimed <= 1'b0;
    end else if (!rule_request) begin
      rule_claimed <= 1'b0;
    end else if (rule_claim) begin
      rule_claimed <= 1'b1;
    end
  end

  assign rule_claim = rule_request & ~rule_claimed & rule_walk_done;
  assign slot_claim = window_claim | rule_claim;

`ifndef SYNTHESIS
  // The flops start unknown, and so do the reset flops before them, which
  // can show a short reset of their own. The checks wait for a reset held
  // four cycles, longer than those start values can make one.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // lookahead and broadcast agree
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (lk_valid & (lk_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) lk_valid == $past(lk_next));
`endif

endmodule

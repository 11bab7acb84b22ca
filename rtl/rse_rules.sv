// Rule table and descriptor forming

module rse_rules
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // merged slot, cycle 14
  input  logic                   valid14,
  input  logic                   flag14,
  input  logic                   lookup14,
  input  form_t                  form14,
  input  logic [TAG_BITS-1:0]    tag14,
  input  logic                   hit14,
  input  logic [FUNC_BITS-1:0]   func14,
  input  logic [VPORT_BITS-1:0]  vport14,
  input  logic                   perr14,
  input  logic                   retried14,

  // configuration
  input  logic [VPORT_BITS-1:0]  miss_vport,
  input  logic                   miss_drop,
  input  logic                   drop_not_steered,

  // register access in the flagged slot
  input  logic                   rule_write,
  input  logic [7:0]             rule_addr,
  input  logic [31:0]            rule_wdata,
  output logic                   rule_done,
  output logic [31:0]            rule_rdata,
  output logic                   rule_walk_done,
  output logic                   rule_access,

  // descriptor, cycle 15
  output logic                   desc_in_valid,
  output desc_t                  desc_in,
  output logic [TAG_BITS-1:0]    desc_in_tag
);

  logic walk_active;
  logic [7:0] walk_addr;
  logic steered14;
  class_t class14;

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  rule_t rule;

  logic valid15;
  logic flag15;
  logic steered15;
  logic miss_drop15;
  class_t class15;
  logic [VPORT_BITS-1:0] vport15;
  logic [FUNC_BITS-1:0] func15;
  form_t form15;
  logic retried15;
  logic [TAG_BITS-1:0] tag15;

  // clear walk after reset, one word per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_addr <= '0;
    end else if (walk_active) begin
      walk_addr <= walk_addr + 8'd1;
      walk_active <= (walk_addr != 8'hFF);
    end
  end

  assign rule_walk_done = ~walk_active;

  // Class of the slot. A parity error wins over a hit, because a bucket
  // that failed its check may have hidden the real entry.
  always_comb begin
    if (!lookup14) begin
      class14 = CLASS_NOT_STEERED;
    end else if (perr14) begin
      class14 = CLASS_PARITY;
    end else if (hit14) begin
      class14 = CLASS_STEERED;
    end else begin
      class14 = CLASS_MISS;
    end
  end

  assign steered14 = valid14 & lookup14 & hit14 & ~perr14;

  // rule table port, cycle 14
  always_comb begin
    ram_ce = walk_active | flag14 | steered14;
    ram_we = walk_active | (flag14 & rule_write);
    if (walk_active) begin
      ram_addr = walk_addr;
    end else if (flag14) begin
      ram_addr = rule_addr;
    end else begin
      ram_addr = func14;
    end
    ram_wdata = walk_active ? '0 : rule_wdata;
  end

  rse_sram_256x32 u_table (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign rule_access = ram_ce;

  // rule stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid15 <= 1'b0;
      flag15 <= 1'b0;
      steered15 <= 1'b0;
    end else begin
      valid15 <= valid14;
      flag15 <= flag14;
      steered15 <= steered14;
    end
  end

  always_ff @(posedge clk) begin
    miss_drop15 <= (miss_drop & lookup14 & ~steered14) | (drop_not_steered & ~lookup14);
    class15 <= class14;
    vport15 <= steered14 ? vport14 : miss_vport;
    func15 <= steered14 ? func14 : '0;
    form15 <= form14;
    retried15 <= lookup14 & retried14;
    tag15 <= tag14;
  end

  // descriptor, cycle 15
  assign rule = rule_t'(ram_rdata);

  always_comb begin
    desc_in.desc_class = class15;
    desc_in.drop = steered15 ? rule.drop : miss_drop15;
    desc_in.mirror = steered15 & rule.mirror;
    desc_in.vport = vport15;
    desc_in.func = func15;
    desc_in.mirror_vport = steered15 ? rule.mirror_vport : '0;
    desc_in.form = form15;
    desc_in.retried = retried15;
    desc_in.reserved = '0;
  end

  assign desc_in_valid = valid15;
  assign desc_in_tag = tag15;

  // register access result
  assign rule_done = flag15;
  assign rule_rdata = ram_rdata;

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

  // the flagged slot is always empty, and never meets the walk
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !flag14 || (!valid14 && !walk_active));
`endif

endmodule

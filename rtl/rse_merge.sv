// Result merge and sideband delay line

module rse_merge
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // sideband from cycles 0 and 1
  input  logic                                valid0,
  input  logic                                flag0,
  input  logic [TAG_BITS-1:0]                 tag0,
  input  form_t                               form1,
  input  logic                                lookup1,

  // shard results, cycle 13
  input  logic [SHARDS-1:0]                   res_valid,
  input  logic [SHARDS-1:0]                   res_hit,
  input  logic [SHARDS-1:0][FUNC_BITS-1:0]    res_func,
  input  logic [SHARDS-1:0][VPORT_BITS-1:0]   res_vport,
  input  logic [SHARDS-1:0]                   res_perr,
  input  logic [SHARDS-1:0]                   res_retried,

  // merged slot, cycle 14
  output logic                                valid14,
  output logic                                flag14,
  output logic                                lookup14,
  output form_t                               form14,
  output logic [TAG_BITS-1:0]                 tag14,
  output logic                                hit14,
  output logic [FUNC_BITS-1:0]                func14,
  output logic [VPORT_BITS-1:0]               vport14,
  output logic                                perr14,
  output logic                                retried14
);

  localparam int FIRST = 2;
  localparam int LAST = 14;

  typedef struct packed {
    logic valid;
    logic flag;
    logic lookup;
  } slot_t;

  typedef struct packed {
    form_t               form;
    logic [TAG_BITS-1:0] tag;
  } label_t;

  logic valid1;
  logic flag1;
  logic [TAG_BITS-1:0] tag1;
  slot_t slot [FIRST:LAST];
  label_t label [FIRST:LAST];
  logic [FUNC_BITS-1:0] func_merged;
  logic [VPORT_BITS-1:0] vport_merged;
  logic result_valid14;

  // cycle 1, beside the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      flag1 <= 1'b0;
    end else begin
      valid1 <= valid0;
      flag1 <= flag0;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= tag0;
  end

  // cycles 2 to 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = FIRST; c <= LAST; c++) begin
        slot[c] <= '0;
      end
    end else begin
      slot[FIRST] <= '{valid: valid1, flag: flag1, lookup: lookup1};
      for (int c = FIRST + 1; c <= LAST; c++) begin
        slot[c] <= slot[c - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    label[FIRST] <= '{form: form1, tag: tag1};
    for (int c = FIRST + 1; c <= LAST; c++) begin
      label[c] <= label[c - 1];
    end
  end

  assign valid14 = slot[LAST].valid;
  assign flag14 = slot[LAST].flag;
  assign lookup14 = slot[LAST].lookup;
  assign form14 = label[LAST].form;
  assign tag14 = label[LAST].tag;

  // Idle shards drive zeros, so the merge is an OR.
  always_comb begin
    func_merged = '0;
    vport_merged = '0;
    for (int s = 0; s < SHARDS; s++) begin
      func_merged |= res_func[s];
      vport_merged |= res_vport[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid14 <= 1'b0;
      hit14 <= 1'b0;
      perr14 <= 1'b0;
      retried14 <= 1'b0;
    end else begin
      result_valid14 <= |res_valid;
      hit14 <= |res_hit;
      perr14 <= |res_perr;
      retried14 <= |res_retried;
    end
  end

  always_ff @(posedge clk) begin
    func14 <= func_merged;
    vport14 <= vport_merged;
  end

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

  // one result per lookup, at the fixed latency
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (res_valid & (res_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) result_valid14 == lookup14);
`endif

endmodule

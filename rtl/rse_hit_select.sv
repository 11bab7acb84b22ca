// Hit select, retry and result delay

module rse_hit_select #(
  parameter  int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 next_lookup,
  input  logic [3:0][7:0]      next_index,

  input  logic [1:0]           query_way,
  input  logic [7:0]           query_index,
  output logic                 overlap_found,

  input  logic                 relocation_write,
  input  logic                 retry_grant,
  output logic                 retry_next,

  input  logic [3:0]           way_hit,
  input  logic [3:0]           way_perr,
  input  logic [3:0][7:0]      way_func,
  input  logic [3:0][11:0]     way_vport,
  input  logic                 stash_hit,
  input  logic [SLOT_BITS-1:0] stash_slot,
  input  logic [7:0]           stash_func,
  input  logic [11:0]          stash_vport,
  input  logic                 stash_perr,

  output logic                 stash_hit_q,
  output logic [SLOT_BITS-1:0] stash_slot_q,
  output logic [7:0]           stash_func_q,
  output logic [11:0]          stash_vport_q,

  output logic                 res_valid,
  output logic                 res_hit,
  output logic [7:0]           res_func,
  output logic [11:0]          res_vport,
  output logic                 res_perr,
  output logic                 res_retried
);

  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [7:0]  func;
    logic [11:0] vport;
    logic        perr;
    logic        retried;
  } result_t;

  logic            lookup_s2;
  logic            lookup_s3;
  logic            lookup_s4;
  logic            lookup_s5;
  logic            lookup_merge;
  logic            retry_s2;
  logic            retry_s3;
  logic            retry_s4;
  logic            retry_s5;
  logic            retry_merge;
  logic [3:0][7:0] index_s2;
  logic            way_any;
  logic [7:0]      way_first_func;
  logic [11:0]     way_first_vport;
  logic            way_hit_q;
  logic            way_perr_q;
  logic [7:0]      way_func_q;
  logic [11:0]     way_vport_q;
  logic            stash_perr_q;
  result_t         merged;
  result_t         retried;
  result_t         delay_1;
  result_t         delay_2;
  result_t         result_q;

  // reserve the slot after a relocation write that a lookup overlapped
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_next <= 1'b0;
    end else begin
      retry_next <= retry_grant;
    end
  end

  // slot kinds from the read slot to the merge cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_s2 <= 1'b0;
      lookup_s3 <= 1'b0;
      lookup_s4 <= 1'b0;
      lookup_s5 <= 1'b0;
      lookup_merge <= 1'b0;
      retry_s2 <= 1'b0;
      retry_s3 <= 1'b0;
      retry_s4 <= 1'b0;
      retry_s5 <= 1'b0;
      retry_merge <= 1'b0;
    end else begin
      lookup_s2 <= next_lookup;
      lookup_s3 <= lookup_s2;
      lookup_s4 <= lookup_s3;
      lookup_s5 <= lookup_s4;
      lookup_merge <= lookup_s5;
      retry_s2 <= retry_next;
      retry_s3 <= retry_s2;
      retry_s4 <= retry_s3;
      retry_s5 <= retry_s4;
      retry_merge <= retry_s5;
    end
  end

  always_ff @(posedge clk) begin
    index_s2 <= next_index;
  end

  // flag the read of the slot before a relocation write to the same bucket
  assign overlap_found = (lookup_s2 | retry_s2) & (index_s2[query_way] == query_index);

  // merge the ways, lowest way first
  always_comb begin
    way_any = |way_hit;
    way_first_func = '0;
    way_first_vport = '0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        way_first_func = way_func[way];
        way_first_vport = way_vport[way];
      end
    end
  end

  // register the way merge and the stash compare
  always_ff @(posedge clk) begin
    way_hit_q <= way_any;
    way_perr_q <= |way_perr;
    way_func_q <= way_first_func;
    way_vport_q <= way_first_vport;
    stash_hit_q <= stash_hit;
    stash_slot_q <= stash_slot;
    stash_func_q <= stash_func;
    stash_vport_q <= stash_vport;
    stash_perr_q <= stash_perr;
  end

  // merge the ways and the stash
  always_comb begin
    merged.valid = 1'b1;
    merged.hit = way_hit_q | stash_hit_q;
    if (way_hit_q) begin
      merged.func = way_func_q;
      merged.vport = way_vport_q;
    end else begin
      merged.func = stash_func_q & {8{stash_hit_q}};
      merged.vport = stash_vport_q & {12{stash_hit_q}};
    end
    merged.perr = way_perr_q | stash_perr_q;
    merged.retried = 1'b0;
    retried = merged;
    retried.retried = 1'b1;
  end

  // delay line to the fixed latency, with a retry's result taken in last
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_1 <= '0;
      delay_2 <= '0;
      result_q <= '0;
    end else begin
      delay_1 <= lookup_merge ? merged : '0;
      delay_2 <= delay_1;
      if (retry_merge && !delay_2.hit) begin
        result_q <= retried;
      end else begin
        result_q <= delay_2;
      end
    end
  end

  assign res_valid = result_q.valid;
  assign res_hit = result_q.hit;
  assign res_func = result_q.func;
  assign res_vport = result_q.vport;
  assign res_perr = result_q.perr;
  assign res_retried = result_q.retried;

`ifndef SYNTHESIS
  // The flops start unknown, and so do the reset flops before them, which
  // can show a short reset of their own. The checks wait for a reset held
  // four cycles, longer than those start values can make one.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // a retry replaces a lookup in flight and never meets a header or another retry
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(retry_merge && !delay_2.valid));
      assert (!(retry_next && next_lookup));
      assert (!(retry_grant && !relocation_write));
      assert (!(retry_grant && retry_next));
      assert (!(retry_grant && retry_s2));
      assert (!(relocation_write && (retry_next || retry_s2 || retry_s3)));
      assert (!(retry_merge && lookup_merge));
      assert (result_q.valid || result_q == '0);
    end
  end
`endif

endmodule

// Hit select, retry and result delay

module rse_hit_select (
  input  logic            clk,
  input  logic            reset,

  input  logic            next_lookup,
  input  logic [3:0][7:0] next_index,

  input  logic [1:0]      query_way,
  input  logic [7:0]      query_index,
  output logic            overlap_single,
  output logic            overlap_found,
  output logic            overlap_newer,

  input  logic            retry_grant,
  input  logic            retry_newer,
  output logic            retry_next,
  output logic            retry_from_newer,

  input  logic [3:0]      way_hit,
  input  logic [3:0]      way_perr,
  input  logic [3:0][7:0] way_func,
  input  logic [3:0][11:0] way_vport,
  input  logic            stash_hit,
  input  logic [7:0]      stash_func,
  input  logic [11:0]     stash_vport,

  output logic            res_valid,
  output logic            res_hit,
  output logic [7:0]      res_func,
  output logic [11:0]     res_vport,
  output logic            res_perr,
  output logic            res_retried
);

  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [7:0]  func;
    logic [11:0] vport;
    logic        perr;
    logic        retried;
  } result_t;

  logic            read_s2;
  logic            read_s3;
  logic            lookup_s2;
  logic            lookup_s3;
  logic            lookup_s4;
  logic            lookup_merge;
  logic            retry_s2;
  logic            retry_s3;
  logic            retry_s4;
  logic            retry_merge;
  logic            newer_s2;
  logic            newer_s3;
  logic            newer_s4;
  logic            newer_merge;
  logic [3:0][7:0] index_s2;
  logic [3:0][7:0] index_s3;
  logic            match_s2;
  logic            match_s3;
  logic [7:0]      hit_func;
  logic [11:0]     hit_vport;
  result_t         merged;
  result_t         retried;
  result_t         delay_0;
  result_t         delay_1;
  result_t         delay_2;
  result_t         result_q;

  // reserve the slot after a guarded relocation write
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_next <= 1'b0;
      retry_from_newer <= 1'b0;
    end else begin
      retry_next <= retry_grant;
      retry_from_newer <= retry_newer;
    end
  end

  // slot kinds from the read slot to the merge cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_s2 <= 1'b0;
      lookup_s3 <= 1'b0;
      lookup_s4 <= 1'b0;
      lookup_merge <= 1'b0;
      retry_s2 <= 1'b0;
      retry_s3 <= 1'b0;
      retry_s4 <= 1'b0;
      retry_merge <= 1'b0;
    end else begin
      lookup_s2 <= next_lookup;
      lookup_s3 <= lookup_s2;
      lookup_s4 <= lookup_s3;
      lookup_merge <= lookup_s4;
      retry_s2 <= retry_next;
      retry_s3 <= retry_s2;
      retry_s4 <= retry_s3;
      retry_merge <= retry_s4;
    end
  end

  always_ff @(posedge clk) begin
    newer_s2 <= retry_from_newer;
    newer_s3 <= newer_s2;
    newer_s4 <= newer_s3;
    newer_merge <= newer_s4;
    index_s2 <= next_index;
    index_s3 <= index_s2;
  end

  // find lookups that read the bucket about to be written
  assign read_s2 = lookup_s2 | retry_s2;
  assign read_s3 = lookup_s3 | retry_s3;
  assign match_s2 = read_s2 & (index_s2[query_way] == query_index);
  assign match_s3 = read_s3 & (index_s3[query_way] == query_index);
  assign overlap_found = match_s2 | match_s3;
  assign overlap_single = ~(match_s2 & match_s3);
  assign overlap_newer = match_s2;

  // merge the ways and the stash, lowest way first
  always_comb begin
    hit_func = stash_func;
    hit_vport = stash_vport;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_func = way_func[way];
        hit_vport = way_vport[way];
      end
    end
  end

  always_comb begin
    merged.valid = 1'b1;
    merged.hit = (|way_hit) | stash_hit;
    merged.func = hit_func & {8{merged.hit}};
    merged.vport = hit_vport & {12{merged.hit}};
    merged.perr = |way_perr;
    merged.retried = 1'b0;
    retried = merged;
    retried.retried = 1'b1;
  end

  // delay line to the fixed latency, with the retry result taken in
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_0 <= '0;
      delay_1 <= '0;
      delay_2 <= '0;
      result_q <= '0;
    end else begin
      delay_0 <= lookup_merge ? merged : '0;
      delay_1 <= delay_0;
      if (retry_merge && newer_merge && !delay_1.hit) begin
        delay_2 <= retried;
      end else begin
        delay_2 <= delay_1;
      end
      if (retry_merge && !newer_merge && !delay_2.hit) begin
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

  // a retry replaces a lookup in flight and never meets a header or another retry
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(retry_merge && newer_merge && !delay_1.valid));
      assert (!(retry_merge && !newer_merge && !delay_2.valid));
      assert (!(retry_next && next_lookup));
      assert (!(retry_grant && retry_next));
      assert (!(retry_grant && (retry_s2 || retry_s3)));
      assert (!(retry_merge && lookup_merge));
      assert (result_q.valid || result_q == '0);
    end
  end

endmodule

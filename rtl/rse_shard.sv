// Lookup shard

module rse_shard #(
  parameter  int STASH_DEPTH = rse_pkg::STASH_DEPTH,
  localparam int SLOT_BITS = $clog2(STASH_DEPTH),
  localparam int COUNT_BITS = $clog2(STASH_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   shard_id,

  input  logic         lk_valid,
  input  logic [151:0] lk_key,
  input  logic         lk_next,
  output logic         lk_hold,

  output logic         res_valid,
  output logic         res_hit,
  output logic [7:0]   res_func,
  output logic [11:0]  res_vport,
  output logic         res_perr,
  output logic         res_retried,

  output logic         shard_ready,
  output logic         all_access,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_op,
  input  logic [151:0] cmd_key,
  input  logic [7:0]   cmd_func,
  input  logic [11:0]  cmd_vport,
  input  logic         cmd_entry_valid,
  input  logic [2:0]   cmd_way,
  input  logic [7:0]   cmd_index,
  input  logic [1:0]   cmd_flip,
  input  logic [15:0]  cmd_count,
  output logic         rsp_valid,
  output logic [2:0]   rsp_status,
  output logic [7:0]   rsp_func,
  output logic [11:0]  rsp_vport,
  output logic         rsp_entry_valid,
  output logic [2:0]   rsp_way,
  output logic [7:0]   rsp_index,
  output logic [151:0] rsp_key,
  output logic         rsp_perr
);

  // reset copies
  logic                     reset_n_q;
  logic [3:0]               way_reset_n_q;
  logic                     stash_reset_n_q;
  logic                     select_reset_n_q;
  logic                     engine_reset_n_q;
  logic                     reset;

  // port registers
  logic                     lookup_valid_q;
  logic                     lookup_next_q;
  logic [151:0]             lookup_key_q;

  // slot after the index registers
  logic                     slot_lookup;
  logic                     slot_retry;
  logic                     slot_engine;
  logic [151:0]             retry_key;
  logic [151:0]             main_key;
  logic [3:0][31:0]         way_low;
  logic [3:0][7:0]          hash_index;
  logic [3:0]               way_slot_read;
  logic [3:0]               way_slot_write;
  logic [3:0][7:0]          way_slot_index;

  // key pipeline
  logic [151:0]             key_s2;
  logic [3:0][31:0]         low_s2;
  logic [151:0]             key_s3;
  logic [151:0]             key_s4;
  logic [151:0]             key_s5;

  // write bus
  logic                     write_clk;
  logic [191:0]             write_word_q;
  logic [127:0]             write_gid;
  rse_pkg::meta_word_t      write_meta;

  // relocation bus
  logic                     capture_s2;
  logic                     capture_s3;
  logic                     capture_s4;
  logic [1:0]               capture_way_s2;
  logic [1:0]               capture_way_s3;
  logic [1:0]               capture_way_s4;
  logic                     relocation_clk;
  logic [191:0]             relocation_word;
  logic [1:0]               relocation_perr;

  // ways
  logic [3:0]               way_accessed;
  logic [3:0][191:0]        way_read_word;
  logic [3:0][1:0]          way_checks_near;
  logic [3:0]               way_hit_near;
  logic [3:0]               way_empty_near;
  logic [3:0]               way_perr_near;
  logic [3:0][7:0]          way_func_near;
  logic [3:0][11:0]         way_vport_near;
  logic [3:0]               way_hit;
  logic [3:0]               way_empty;
  logic [3:0]               way_perr;
  logic [3:0][7:0]          way_func;
  logic [3:0][11:0]         way_vport;
  logic                     all_accessed_q;

  // stash
  logic                     stash_match;
  logic [SLOT_BITS-1:0]     stash_match_slot;
  logic [7:0]               stash_match_func;
  logic [11:0]              stash_match_vport;
  logic                     stash_match_perr;
  logic                     stash_hit;
  logic [SLOT_BITS-1:0]     stash_hit_slot;
  logic [7:0]               stash_hit_func;
  logic [11:0]              stash_hit_vport;
  logic                     stash_clear;
  logic                     stash_alloc;
  logic [151:0]             stash_alloc_key;
  logic [7:0]               stash_alloc_func;
  logic [11:0]              stash_alloc_vport;
  logic [1:0]               stash_alloc_perr;
  logic                     stash_update;
  logic [SLOT_BITS-1:0]     stash_update_slot;
  logic [7:0]               stash_update_func;
  logic [11:0]              stash_update_vport;
  logic                     stash_release;
  logic [SLOT_BITS-1:0]     stash_release_slot;
  logic                     stash_settle;
  logic [SLOT_BITS-1:0]     stash_settle_slot;
  logic [SLOT_BITS-1:0]     stash_read_slot;
  logic [151:0]             stash_read_key;
  logic [7:0]               stash_read_func;
  logic [11:0]              stash_read_vport;
  logic                     stash_read_valid;
  logic [1:0]               stash_read_perr;
  logic [STASH_DEPTH-1:0]   stash_valid;
  logic [STASH_DEPTH-1:0]   stash_motion;
  logic [COUNT_BITS-1:0]    stash_free_count;
  logic                     stash_free_found;
  logic [SLOT_BITS-1:0]     stash_free_slot;

  // engine requests
  logic [3:0]               engine_read;
  logic [3:0]               engine_write;
  logic                     engine_explicit;
  logic [7:0]               engine_index;
  logic [151:0]             engine_key;
  logic                     engine_low_enable;
  logic [3:0][31:0]         engine_low;
  logic                     engine_capture;
  logic [1:0]               engine_capture_way;
  logic [151:0]             engine_write_key;
  logic [7:0]               engine_write_func;
  logic [11:0]              engine_write_vport;
  logic                     engine_write_valid;
  logic [1:0]               engine_write_flip;
  logic [1:0]               query_way;
  logic [7:0]               query_index;
  logic                     overlap_found;
  logic                     relocation_write;
  logic                     retry_grant;

  assign scan_out = 4'b0000;

  // register the reset at the port, one copy for each unit
  // Each copy takes rst_n from the port, so that every unit is still reset one
  // cycle after it and no single flop drives the reset of the whole shard.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    way_reset_n_q <= {4{rst_n}};
    stash_reset_n_q <= rst_n;
    select_reset_n_q <= rst_n;
    engine_reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // lookup port
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
      lookup_next_q <= 1'b0;
    end else begin
      lookup_valid_q <= lk_valid;
      lookup_next_q <= lk_next;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key_q <= lk_key;
  end

  // choose the owner of the slot after the index registers
  // The engine's access was granted a cycle earlier and is registered, so
  // only registered owners select the key here.
  assign slot_lookup = lookup_valid_q;
  assign slot_engine = ~lookup_valid_q & ~slot_retry;
  assign retry_key = key_s3;

  always_comb begin
    if (slot_lookup) begin
      main_key = lookup_key_q;
    end else if (slot_retry) begin
      main_key = retry_key;
    end else begin
      main_key = engine_key;
    end
    for (int way = 0; way < 4; way++) begin
      way_low[way] = (engine_low_enable && slot_engine) ? engine_low[way] : main_key[31:0];
    end
  end

  // bucket indices for the slot
  rse_bucket_hash u_bucket_hash (
    .key_upper (main_key[151:32]),
    .way_low   (way_low),
    .index     (hash_index)
  );

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_slot_read[way] = slot_lookup | slot_retry | engine_read[way];
      way_slot_write[way] = engine_write[way];
      way_slot_index[way] = engine_explicit ? engine_index : hash_index[way];
    end
  end

  // carry the key to the ways and to the stash compare
  always_ff @(posedge clk) begin
    key_s2 <= main_key;
    low_s2 <= way_low;
    key_s3 <= key_s2;
    key_s4 <= key_s3;
    key_s5 <= key_s4;
  end

  // form the word for the write bus
  always_comb begin
    write_gid = engine_write_key[127:0];
    write_meta.valid = engine_write_valid;
    write_meta.reserved = '0;
    write_meta.vport = engine_write_vport;
    write_meta.func = engine_write_func;
    write_meta.vni = engine_write_key[151:128];
    write_meta.gid_parity = (^write_gid) ^ engine_write_flip[0];
    write_meta.meta_parity = (^{engine_write_valid, write_meta.gid_parity, engine_write_vport, engine_write_func, engine_write_key[151:128]}) ^ engine_write_flip[1];
  end

  rse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|engine_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= {write_gid, write_meta};
  end

  // four ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    rse_way u_way (
      .clk          (clk),
      .reset        (~way_reset_n_q[way]),
      .scan_en      (scan_en),
      .slot_read    (way_slot_read[way]),
      .slot_write   (way_slot_write[way]),
      .slot_index   (way_slot_index[way]),
      .write_word   (write_word_q),
      .compare_key  ({key_s2[151:32], low_s2[way]}),
      .accessed     (way_accessed[way]),
      .read_word    (way_read_word[way]),
      .result_hit   (way_hit_near[way]),
      .result_empty (way_empty_near[way]),
      .result_perr  (way_perr_near[way]),
      .result_checks (way_checks_near[way]),
      .result_func  (way_func_near[way]),
      .result_vport (way_vport_near[way])
    );
  end

  // way results travel south
  always_ff @(posedge clk) begin
    way_hit <= way_hit_near;
    way_empty <= way_empty_near;
    way_perr <= way_perr_near;
    way_func <= way_func_near;
    way_vport <= way_vport_near;
  end

  // whole entry to the stash over the relocation bus, with its parity checks
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_s2 <= 1'b0;
      capture_s3 <= 1'b0;
      capture_s4 <= 1'b0;
    end else begin
      capture_s2 <= engine_capture;
      capture_s3 <= capture_s2;
      capture_s4 <= capture_s3;
    end
  end

  always_ff @(posedge clk) begin
    capture_way_s2 <= engine_capture_way;
    capture_way_s3 <= capture_way_s2;
    capture_way_s4 <= capture_way_s3;
  end

  rse_clock_gate u_relocation_gate (
    .clk       (clk),
    .enable    (capture_s3),
    .scan_en   (scan_en),
    .gated_clk (relocation_clk)
  );

  always_ff @(posedge relocation_clk) begin
    relocation_word <= way_read_word[capture_way_s3];
  end

  // take the word's two parity checks from the way's result a cycle later
  always_ff @(posedge clk) begin
    if (capture_s4) begin
      relocation_perr <= way_checks_near[capture_way_s4];
    end
  end

  // all eight memories accessed
  always_ff @(posedge clk) begin
    if (reset) begin
      all_accessed_q <= 1'b0;
      all_access <= 1'b0;
    end else begin
      all_accessed_q <= &way_accessed;
      all_access <= all_accessed_q;
    end
  end

  // stash
  rse_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk           (clk),
    .reset         (~stash_reset_n_q),
    .scan_en       (scan_en),
    .clear         (stash_clear),
    .alloc         (stash_alloc),
    .alloc_key     (stash_alloc_key),
    .alloc_func    (stash_alloc_func),
    .alloc_vport   (stash_alloc_vport),
    .alloc_perr    (stash_alloc_perr),
    .update        (stash_update),
    .update_slot   (stash_update_slot),
    .update_func   (stash_update_func),
    .update_vport  (stash_update_vport),
    .release_entry (stash_release),
    .release_slot  (stash_release_slot),
    .settle        (stash_settle),
    .settle_slot   (stash_settle_slot),
    .compare_key   (key_s5),
    .match_hit     (stash_match),
    .match_slot    (stash_match_slot),
    .match_func    (stash_match_func),
    .match_vport   (stash_match_vport),
    .match_perr    (stash_match_perr),
    .read_slot     (stash_read_slot),
    .read_key      (stash_read_key),
    .read_func     (stash_read_func),
    .read_vport    (stash_read_vport),
    .read_valid    (stash_read_valid),
    .read_perr     (stash_read_perr),
    .entry_valid   (stash_valid),
    .entry_motion  (stash_motion),
    .free_count    (stash_free_count),
    .free_found    (stash_free_found),
    .free_slot     (stash_free_slot)
  );

  // merge, retry and result delay
  rse_hit_select #(
    .SLOT_BITS (SLOT_BITS)
  ) u_hit_select (
    .clk              (clk),
    .reset            (~select_reset_n_q),
    .next_lookup      (slot_lookup),
    .next_index       (hash_index),
    .query_way        (query_way),
    .query_index      (query_index),
    .overlap_found    (overlap_found),
    .relocation_write (relocation_write),
    .retry_grant      (retry_grant),
    .retry_next       (slot_retry),
    .way_hit          (way_hit),
    .way_perr         (way_perr),
    .way_func         (way_func),
    .way_vport        (way_vport),
    .stash_hit        (stash_match),
    .stash_slot       (stash_match_slot),
    .stash_func       (stash_match_func),
    .stash_vport      (stash_match_vport),
    .stash_perr       (stash_match_perr),
    .stash_hit_q      (stash_hit),
    .stash_slot_q     (stash_hit_slot),
    .stash_func_q     (stash_hit_func),
    .stash_vport_q    (stash_hit_vport),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .res_func         (res_func),
    .res_vport        (res_vport),
    .res_perr         (res_perr),
    .res_retried      (res_retried)
  );

  // maintenance
  rse_insert_engine #(
    .DEPTH (STASH_DEPTH)
  ) u_engine (
    .clk                 (clk),
    .reset               (~engine_reset_n_q),
    .scan_en             (scan_en),
    .shard_id            (shard_id),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_op              (cmd_op),
    .cmd_key             (cmd_key),
    .cmd_func            (cmd_func),
    .cmd_vport           (cmd_vport),
    .cmd_entry_valid     (cmd_entry_valid),
    .cmd_way             (cmd_way),
    .cmd_index           (cmd_index),
    .cmd_flip            (cmd_flip),
    .cmd_count           (cmd_count),
    .rsp_valid           (rsp_valid),
    .rsp_status          (rsp_status),
    .rsp_func            (rsp_func),
    .rsp_vport           (rsp_vport),
    .rsp_entry_valid     (rsp_entry_valid),
    .rsp_way             (rsp_way),
    .rsp_index           (rsp_index),
    .rsp_key             (rsp_key),
    .rsp_perr            (rsp_perr),
    .shard_ready         (shard_ready),
    .lk_hold             (lk_hold),
    .ahead_free          (~lookup_next_q),
    .slot_hash           (hash_index),
    .slot_read           (engine_read),
    .slot_write          (engine_write),
    .slot_explicit       (engine_explicit),
    .slot_index          (engine_index),
    .slot_key            (engine_key),
    .slot_low_enable     (engine_low_enable),
    .slot_low            (engine_low),
    .slot_capture        (engine_capture),
    .slot_capture_way    (engine_capture_way),
    .write_key           (engine_write_key),
    .write_func          (engine_write_func),
    .write_vport         (engine_write_vport),
    .write_valid         (engine_write_valid),
    .write_flip          (engine_write_flip),
    .query_way           (query_way),
    .query_index         (query_index),
    .overlap_found       (overlap_found),
    .relocation_write    (relocation_write),
    .retry_grant         (retry_grant),
    .way_hit             (way_hit),
    .way_empty           (way_empty),
    .way_perr            (way_perr),
    .way_func            (way_func),
    .way_vport           (way_vport),
    .stash_hit           (stash_hit),
    .stash_hit_slot      (stash_hit_slot),
    .stash_hit_func      (stash_hit_func),
    .stash_hit_vport     (stash_hit_vport),
    .relocation_word     (relocation_word),
    .relocation_perr     (relocation_perr),
    .stash_clear         (stash_clear),
    .stash_alloc         (stash_alloc),
    .stash_alloc_key     (stash_alloc_key),
    .stash_alloc_func    (stash_alloc_func),
    .stash_alloc_vport   (stash_alloc_vport),
    .stash_alloc_perr    (stash_alloc_perr),
    .stash_update        (stash_update),
    .stash_update_slot   (stash_update_slot),
    .stash_update_func   (stash_update_func),
    .stash_update_vport  (stash_update_vport),
    .stash_release       (stash_release),
    .stash_release_slot  (stash_release_slot),
    .stash_settle        (stash_settle),
    .stash_settle_slot   (stash_settle_slot),
    .stash_read_slot     (stash_read_slot),
    .stash_read_key      (stash_read_key),
    .stash_read_func     (stash_read_func),
    .stash_read_vport    (stash_read_vport),
    .stash_read_valid    (stash_read_valid),
    .stash_read_perr     (stash_read_perr),
    .stash_valid         (stash_valid),
    .stash_motion        (stash_motion),
    .stash_free_count    (stash_free_count),
    .stash_free_slot     (stash_free_slot)
  );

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

  // results stay zero while not valid, and the engine takes only a slot that no lookup or retry holds
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (res_valid || {res_hit, res_func, res_vport, res_perr, res_retried} == '0);
      assert (rsp_valid || {rsp_status, rsp_func, rsp_vport, rsp_entry_valid, rsp_way, rsp_index, rsp_key, rsp_perr} == '0);
      assert (!(stash_alloc && !stash_free_found));
      assert (!((|engine_read || |engine_write) && !slot_engine));
    end
  end
`endif

endmodule

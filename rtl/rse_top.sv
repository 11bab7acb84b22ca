// Barletta-RSE engine top

module rse_top
  import rse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mgmt_clk,
  input  logic                 mgmt_rst_n,

  // header link
  input  logic                 hdr_valid,
  output logic                 hdr_ready,
  input  logic [HDR_BITS-1:0]  hdr_data,
  input  logic [TAG_BITS-1:0]  hdr_tag,

  // descriptor link
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [DESC_BITS-1:0] desc_data,
  output logic [TAG_BITS-1:0]  desc_tag,

  // register port
  input  logic                 csr_req,
  input  logic                 csr_write,
  input  logic [15:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic                 csr_err,
  output logic [31:0]          csr_rdata,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out
);

  // resets
  logic core_early_n;
  logic core_rst_n;
  logic mgmt_logic_n;

  // header pipeline
  logic admit;
  logic credit_ok;
  logic ready_q;
  logic slot_claim;
  logic rule_claim;
  logic valid0;
  logic flag0;
  logic [HDR_BITS-1:0] data0;
  logic [TAG_BITS-1:0] tag0;
  logic lookup1;
  form_t form1;
  logic [KEY_BITS-1:0] key1;
  logic valid14;
  logic flag14;
  logic lookup14;
  form_t form14;
  logic [TAG_BITS-1:0] tag14;
  logic hit14;
  logic [FUNC_BITS-1:0] func14;
  logic [VPORT_BITS-1:0] vport14;
  logic perr14;
  logic retried14;
  logic desc_in_valid;
  desc_t desc_in;
  logic [TAG_BITS-1:0] desc_in_tag;

  // configuration and rule access
  logic [VPORT_BITS-1:0] miss_vport;
  logic miss_drop;
  logic drop_not_steered;
  logic rule_request;
  logic rule_done;
  logic [31:0] rule_rdata;
  logic rule_walk_done;
  logic rule_access;
  logic init_done;

  // register crossing
  logic m_idle;
  logic m_start;
  logic m_write;
  logic [15:0] m_addr;
  logic [31:0] m_wdata;
  logic m_done;
  logic m_err;
  logic [31:0] m_rdata;
  logic m_core_down;
  logic acc_valid;
  logic acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic acc_err;
  logic [31:0] acc_rdata;

  // shard ports
  logic [SHARDS-1:0] lk_next;
  logic [SHARDS-1:0] lk_valid;
  logic [KEY_BITS-1:0] lk_key;
  logic [SHARDS-1:0] lk_hold;
  logic [SHARDS-1:0] res_valid;
  logic [SHARDS-1:0] res_hit;
  logic [SHARDS-1:0][FUNC_BITS-1:0] res_func;
  logic [SHARDS-1:0][VPORT_BITS-1:0] res_vport;
  logic [SHARDS-1:0] res_perr;
  logic [SHARDS-1:0] res_retried;
  logic [SHARDS-1:0] shard_ready;
  logic [SHARDS-1:0] all_access;
  logic [SHARDS-1:0] cmd_valid;
  logic [SHARDS-1:0] cmd_ready;
  logic [3:0] cmd_op;
  logic [KEY_BITS-1:0] cmd_key;
  logic [FUNC_BITS-1:0] cmd_func;
  logic [VPORT_BITS-1:0] cmd_vport;
  logic cmd_entry_valid;
  logic [2:0] cmd_way;
  logic [INDEX_BITS-1:0] cmd_index;
  logic [1:0] cmd_flip;
  logic [15:0] cmd_count;
  logic [SHARDS-1:0] rsp_valid;
  logic [SHARDS-1:0][2:0] rsp_status;
  logic [SHARDS-1:0][FUNC_BITS-1:0] rsp_func;
  logic [SHARDS-1:0][VPORT_BITS-1:0] rsp_vport;
  logic [SHARDS-1:0] rsp_entry_valid;
  logic [SHARDS-1:0][2:0] rsp_way;
  logic [SHARDS-1:0][INDEX_BITS-1:0] rsp_index;
  logic [SHARDS-1:0][KEY_BITS-1:0] rsp_key;
  logic [SHARDS-1:0] rsp_perr;
  logic [SHARDS-1:0][3:0] chain_out;

  // reset control, one per clock
  rse_reset_ctrl u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_early_n),
    .rst_logic_n (core_rst_n)
  );

  rse_reset_ctrl u_mgmt_reset (
    .clk         (mgmt_clk),
    .rst_n       (mgmt_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_logic_n (mgmt_logic_n)
  );

  // header ingress, cycle 0
  assign admit = init_done & credit_ok;

  rse_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_early_n (core_early_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_tag     (hdr_tag),
    .admit       (admit),
    .slot_claim  (slot_claim),
    .rule_claim  (rule_claim),
    .ready_q     (ready_q),
    .valid0      (valid0),
    .flag0       (flag0),
    .data0       (data0),
    .tag0        (tag0)
  );

  // parser, cycle 1
  rse_parser u_parser (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .valid0  (valid0),
    .data0   (data0),
    .lookup1 (lookup1),
    .form1   (form1),
    .key1    (key1)
  );

  // dispatch, cycles 2 to 4
  rse_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lookup1        (lookup1),
    .key1           (key1),
    .lk_next        (lk_next),
    .lk_valid       (lk_valid),
    .lk_key         (lk_key),
    .lk_hold        (lk_hold),
    .rule_request   (rule_request),
    .rule_walk_done (rule_walk_done),
    .slot_claim     (slot_claim),
    .rule_claim     (rule_claim)
  );

  // lookup shards, west to east
  rse_shard u_shard0 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[0][2:0], scan_in[0]}),
    .scan_out        (chain_out[0]),
    .shard_id        (3'd0),
    .lk_valid        (lk_valid[0]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[0]),
    .lk_hold         (lk_hold[0]),
    .res_valid       (res_valid[0]),
    .res_hit         (res_hit[0]),
    .res_func        (res_func[0]),
    .res_vport       (res_vport[0]),
    .res_perr        (res_perr[0]),
    .res_retried     (res_retried[0]),
    .shard_ready     (shard_ready[0]),
    .all_access      (all_access[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_ready       (cmd_ready[0]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[0]),
    .rsp_status      (rsp_status[0]),
    .rsp_func        (rsp_func[0]),
    .rsp_vport       (rsp_vport[0]),
    .rsp_entry_valid (rsp_entry_valid[0]),
    .rsp_way         (rsp_way[0]),
    .rsp_index       (rsp_index[0]),
    .rsp_key         (rsp_key[0]),
    .rsp_perr        (rsp_perr[0])
  );

  rse_shard u_shard1 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[1][2:0], scan_in[1]}),
    .scan_out        (chain_out[1]),
    .shard_id        (3'd1),
    .lk_valid        (lk_valid[1]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[1]),
    .lk_hold         (lk_hold[1]),
    .res_valid       (res_valid[1]),
    .res_hit         (res_hit[1]),
    .res_func        (res_func[1]),
    .res_vport       (res_vport[1]),
    .res_perr        (res_perr[1]),
    .res_retried     (res_retried[1]),
    .shard_ready     (shard_ready[1]),
    .all_access      (all_access[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_ready       (cmd_ready[1]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[1]),
    .rsp_status      (rsp_status[1]),
    .rsp_func        (rsp_func[1]),
    .rsp_vport       (rsp_vport[1]),
    .rsp_entry_valid (rsp_entry_valid[1]),
    .rsp_way         (rsp_way[1]),
    .rsp_index       (rsp_index[1]),
    .rsp_key         (rsp_key[1]),
    .rsp_perr        (rsp_perr[1])
  );

  rse_shard u_shard2 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[2][2:0], scan_in[2]}),
    .scan_out        (chain_out[2]),
    .shard_id        (3'd2),
    .lk_valid        (lk_valid[2]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[2]),
    .lk_hold         (lk_hold[2]),
    .res_valid       (res_valid[2]),
    .res_hit         (res_hit[2]),
    .res_func        (res_func[2]),
    .res_vport       (res_vport[2]),
    .res_perr        (res_perr[2]),
    .res_retried     (res_retried[2]),
    .shard_ready     (shard_ready[2]),
    .all_access      (all_access[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_ready       (cmd_ready[2]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[2]),
    .rsp_status      (rsp_status[2]),
    .rsp_func        (rsp_func[2]),
    .rsp_vport       (rsp_vport[2]),
    .rsp_entry_valid (rsp_entry_valid[2]),
    .rsp_way         (rsp_way[2]),
    .rsp_index       (rsp_index[2]),
    .rsp_key         (rsp_key[2]),
    .rsp_perr        (rsp_perr[2])
  );

  rse_shard u_shard3 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[3][2:0], scan_in[3]}),
    .scan_out        (chain_out[3]),
    .shard_id        (3'd3),
    .lk_valid        (lk_valid[3]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[3]),
    .lk_hold         (lk_hold[3]),
    .res_valid       (res_valid[3]),
    .res_hit         (res_hit[3]),
    .res_func        (res_func[3]),
    .res_vport       (res_vport[3]),
    .res_perr        (res_perr[3]),
    .res_retried     (res_retried[3]),
    .shard_ready     (shard_ready[3]),
    .all_access      (all_access[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_ready       (cmd_ready[3]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[3]),
    .rsp_status      (rsp_status[3]),
    .rsp_func        (rsp_func[3]),
    .rsp_vport       (rsp_vport[3]),
    .rsp_entry_valid (rsp_entry_valid[3]),
    .rsp_way         (rsp_way[3]),
    .rsp_index       (rsp_index[3]),
    .rsp_key         (rsp_key[3]),
    .rsp_perr        (rsp_perr[3])
  );

  rse_shard u_shard4 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[4][2:0], scan_in[4]}),
    .scan_out        (chain_out[4]),
    .shard_id        (3'd4),
    .lk_valid        (lk_valid[4]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[4]),
    .lk_hold         (lk_hold[4]),
    .res_valid       (res_valid[4]),
    .res_hit         (res_hit[4]),
    .res_func        (res_func[4]),
    .res_vport       (res_vport[4]),
    .res_perr        (res_perr[4]),
    .res_retried     (res_retried[4]),
    .shard_ready     (shard_ready[4]),
    .all_access      (all_access[4]),
    .cmd_valid       (cmd_valid[4]),
    .cmd_ready       (cmd_ready[4]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[4]),
    .rsp_status      (rsp_status[4]),
    .rsp_func        (rsp_func[4]),
    .rsp_vport       (rsp_vport[4]),
    .rsp_entry_valid (rsp_entry_valid[4]),
    .rsp_way         (rsp_way[4]),
    .rsp_index       (rsp_index[4]),
    .rsp_key         (rsp_key[4]),
    .rsp_perr        (rsp_perr[4])
  );

  rse_shard u_shard5 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[5][2:0], scan_in[5]}),
    .scan_out        (chain_out[5]),
    .shard_id        (3'd5),
    .lk_valid        (lk_valid[5]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[5]),
    .lk_hold         (lk_hold[5]),
    .res_valid       (res_valid[5]),
    .res_hit         (res_hit[5]),
    .res_func        (res_func[5]),
    .res_vport       (res_vport[5]),
    .res_perr        (res_perr[5]),
    .res_retried     (res_retried[5]),
    .shard_ready     (shard_ready[5]),
    .all_access      (all_access[5]),
    .cmd_valid       (cmd_valid[5]),
    .cmd_ready       (cmd_ready[5]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[5]),
    .rsp_status      (rsp_status[5]),
    .rsp_func        (rsp_func[5]),
    .rsp_vport       (rsp_vport[5]),
    .rsp_entry_valid (rsp_entry_valid[5]),
    .rsp_way         (rsp_way[5]),
    .rsp_index       (rsp_index[5]),
    .rsp_key         (rsp_key[5]),
    .rsp_perr        (rsp_perr[5])
  );

  rse_shard u_shard6 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[6][2:0], scan_in[6]}),
    .scan_out        (chain_out[6]),
    .shard_id        (3'd6),
    .lk_valid        (lk_valid[6]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[6]),
    .lk_hold         (lk_hold[6]),
    .res_valid       (res_valid[6]),
    .res_hit         (res_hit[6]),
    .res_func        (res_func[6]),
    .res_vport       (res_vport[6]),
    .res_perr        (res_perr[6]),
    .res_retried     (res_retried[6]),
    .shard_ready     (shard_ready[6]),
    .all_access      (all_access[6]),
    .cmd_valid       (cmd_valid[6]),
    .cmd_ready       (cmd_ready[6]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[6]),
    .rsp_status      (rsp_status[6]),
    .rsp_func        (rsp_func[6]),
    .rsp_vport       (rsp_vport[6]),
    .rsp_entry_valid (rsp_entry_valid[6]),
    .rsp_way         (rsp_way[6]),
    .rsp_index       (rsp_index[6]),
    .rsp_key         (rsp_key[6]),
    .rsp_perr        (rsp_perr[6])
  );

  rse_shard u_shard7 (
    .clk             (clk),
    .rst_n           (core_early_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_out[7][2:0], scan_in[7]}),
    .scan_out        (chain_out[7]),
    .shard_id        (3'd7),
    .lk_valid        (lk_valid[7]),
    .lk_key          (lk_key),
    .lk_next         (lk_next[7]),
    .lk_hold         (lk_hold[7]),
    .res_valid       (res_valid[7]),
    .res_hit         (res_hit[7]),
    .res_func        (res_func[7]),
    .res_vport       (res_vport[7]),
    .res_perr        (res_perr[7]),
    .res_retried     (res_retried[7]),
    .shard_ready     (shard_ready[7]),
    .all_access      (all_access[7]),
    .cmd_valid       (cmd_valid[7]),
    .cmd_ready       (cmd_ready[7]),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid[7]),
    .rsp_status      (rsp_status[7]),
    .rsp_func        (rsp_func[7]),
    .rsp_vport       (rsp_vport[7]),
    .rsp_entry_valid (rsp_entry_valid[7]),
    .rsp_way         (rsp_way[7]),
    .rsp_index       (rsp_index[7]),
    .rsp_key         (rsp_key[7]),
    .rsp_perr        (rsp_perr[7])
  );

  // result merge, cycle 14
  rse_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .valid0      (valid0),
    .flag0       (flag0),
    .tag0        (tag0),
    .form1       (form1),
    .lookup1     (lookup1),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_func    (res_func),
    .res_vport   (res_vport),
    .res_perr    (res_perr),
    .res_retried (res_retried),
    .valid14     (valid14),
    .flag14      (flag14),
    .lookup14    (lookup14),
    .form14      (form14),
    .tag14       (tag14),
    .hit14       (hit14),
    .func14      (func14),
    .vport14     (vport14),
    .perr14      (perr14),
    .retried14   (retried14)
  );

  // rule table, cycles 14 and 15
  rse_rules u_rules (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .valid14        (valid14),
    .flag14         (flag14),
    .lookup14       (lookup14),
    .form14         (form14),
    .tag14          (tag14),
    .hit14          (hit14),
    .func14         (func14),
    .vport14        (vport14),
    .perr14         (perr14),
    .retried14      (retried14),
    .miss_vport     (miss_vport),
    .miss_drop      (miss_drop),
    .drop_not_steered (drop_not_steered),
    .rule_write     (acc_write),
    .rule_addr      (acc_addr[9:2]),
    .rule_wdata     (acc_wdata),
    .rule_done      (rule_done),
    .rule_rdata     (rule_rdata),
    .rule_walk_done (rule_walk_done),
    .rule_access    (rule_access),
    .desc_in_valid  (desc_in_valid),
    .desc_in        (desc_in),
    .desc_in_tag    (desc_in_tag)
  );

  // descriptor queue, cycle 16
  rse_outq u_outq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (desc_in_valid),
    .in_desc    (desc_in),
    .in_tag     (desc_in_tag),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .desc_tag   (desc_tag),
    .accepted   (valid0),
    .ready_q    (ready_q),
    .credit_ok  (credit_ok)
  );

  // core registers and commands
  rse_maint u_maint (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_err         (acc_err),
    .acc_rdata       (acc_rdata),
    .miss_vport      (miss_vport),
    .miss_drop       (miss_drop),
    .drop_not_steered (drop_not_steered),
    .rule_request    (rule_request),
    .rule_done       (rule_done),
    .rule_rdata      (rule_rdata),
    .rule_walk_done  (rule_walk_done),
    .rule_access     (rule_access),
    .shard_ready     (shard_ready),
    .all_access      (all_access),
    .init_done       (init_done),
    .desc_in_valid   (desc_in_valid),
    .desc_in         (desc_in),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_func        (cmd_func),
    .cmd_vport       (cmd_vport),
    .cmd_entry_valid (cmd_entry_valid),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .cmd_flip        (cmd_flip),
    .cmd_count       (cmd_count),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .rsp_func        (rsp_func),
    .rsp_vport       (rsp_vport),
    .rsp_entry_valid (rsp_entry_valid),
    .rsp_way         (rsp_way),
    .rsp_index       (rsp_index),
    .rsp_key         (rsp_key),
    .rsp_perr        (rsp_perr)
  );

  // register crossing
  rse_cdc u_cdc (
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_logic_n),
    .m_start     (m_start),
    .m_write     (m_write),
    .m_addr      (m_addr),
    .m_wdata     (m_wdata),
    .m_idle      (m_idle),
    .m_done      (m_done),
    .m_err       (m_err),
    .m_rdata     (m_rdata),
    .m_core_down (m_core_down),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_err     (acc_err),
    .acc_rdata   (acc_rdata)
  );

  // management registers
  rse_csr u_csr (
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_logic_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_err     (csr_err),
    .csr_rdata   (csr_rdata),
    .m_idle      (m_idle),
    .m_start     (m_start),
    .m_write     (m_write),
    .m_addr      (m_addr),
    .m_wdata     (m_wdata),
    .m_done      (m_done),
    .m_err       (m_err),
    .m_rdata     (m_rdata),
    .m_core_down (m_core_down)
  );

  // Core chain k runs through the four chains of shard k. The top's own
  // flops and the management chain are stitched in the layout.
  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      scan_out[k] = chain_out[k][3];
    end
    scan_out[8] = 1'b0;
  end

endmodule

// Stash of entries in flops

module rse_stash
  import rse_pkg::*;
#(
  parameter  int DEPTH = STASH_DEPTH,
  localparam int SLOT_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int LEAVES = 1 << SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  clear,
  input  logic                  alloc,
  input  logic [151:0]          alloc_key,
  input  logic [7:0]            alloc_func,
  input  logic [11:0]           alloc_vport,
  input  logic [1:0]            alloc_perr,
  input  logic                  update,
  input  logic [SLOT_BITS-1:0]  update_slot,
  input  logic [7:0]            update_func,
  input  logic [11:0]           update_vport,
  input  logic                  release_entry,
  input  logic [SLOT_BITS-1:0]  release_slot,
  input  logic                  settle,
  input  logic [SLOT_BITS-1:0]  settle_slot,

  input  logic [151:0]          compare_key,
  output logic                  match_hit,
  output logic [SLOT_BITS-1:0]  match_slot,
  output logic [7:0]            match_func,
  output logic [11:0]           match_vport,
  output logic                  match_perr,

  input  logic [SLOT_BITS-1:0]  read_slot,
  output logic [151:0]          read_key,
  output logic [7:0]            read_func,
  output logic [11:0]           read_vport,
  output logic                  read_valid,
  output logic [1:0]            read_perr,

  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0]      entry_motion,
  output logic [COUNT_BITS-1:0] free_count,
  output logic                  free_found,
  output logic [SLOT_BITS-1:0]  free_slot
);

  logic [DEPTH-1:0][151:0] entry_key;
  logic [DEPTH-1:0][7:0]   entry_func;
  logic [DEPTH-1:0][11:0]  entry_vport;
  logic [DEPTH-1:0][1:0]   entry_perr;
  logic [DEPTH-1:0]        entry_good;
  logic [DEPTH-1:0]        alloc_select;
  logic [DEPTH-1:0]        payload_select;
  logic [DEPTH-1:0]        key_clk;
  logic [DEPTH-1:0]        payload_clk;
  logic [DEPTH-1:0]        key_equal;
  logic [DEPTH-1:0]        match;
  logic [SLOT_BITS:0][LEAVES-1:0]                tree_hit;
  logic [SLOT_BITS:0][LEAVES-1:0][SLOT_BITS-1:0] tree_slot;
  logic [SLOT_BITS:0][LEAVES-1:0][7:0]           tree_func;
  logic [SLOT_BITS:0][LEAVES-1:0][11:0]          tree_vport;
  logic [COUNT_BITS-1:0]   free_total;

  // find the lowest free slot
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!entry_valid[slot]) begin
        free_found = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  // count the free slots
  // The count is registered and lags the entries by one cycle. The engine reads
  // it only in a cycle that follows several without a change to the stash.
  always_comb begin
    free_total = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      free_total = free_total + COUNT_BITS'(!entry_valid[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= COUNT_BITS'(DEPTH);
    end else begin
      free_count <= free_total;
    end
  end

  // decode writes
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      alloc_select[slot] = alloc & (free_slot == SLOT_BITS'(slot));
      payload_select[slot] = alloc_select[slot] | (update & (update_slot == SLOT_BITS'(slot)));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      entry_valid <= '0;
      entry_motion <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (alloc_select[slot]) begin
          entry_valid[slot] <= 1'b1;
          entry_motion[slot] <= 1'b1;
        end else if (release_entry && release_slot == SLOT_BITS'(slot)) begin
          entry_valid[slot] <= 1'b0;
          entry_motion[slot] <= 1'b0;
        end else if (settle && settle_slot == SLOT_BITS'(slot)) begin
          entry_motion[slot] <= 1'b0;
        end
      end
    end
  end

  // entry data, each field behind its own clock gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [151:0] key_q;
    logic [1:0]   perr_q;
    logic [7:0]   func_q;
    logic [11:0]  vport_q;

    rse_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (alloc_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (key_clk[slot])
    );

    rse_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (payload_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk[slot])
    );

    always_ff @(posedge key_clk[slot]) begin
      key_q <= alloc_key;
      perr_q <= alloc_perr;
    end

    always_ff @(posedge payload_clk[slot]) begin
      func_q <= alloc_select[slot] ? alloc_func : update_func;
      vport_q <= alloc_select[slot] ? alloc_vport : update_vport;
    end

    assign entry_key[slot] = key_q;
    assign entry_perr[slot] = perr_q;
    assign entry_func[slot] = func_q;
    assign entry_vport[slot] = vport_q;
  end

  // compare every entry with the key
  // An entry that failed its parity check as a walk's victim never hits, and
  // its key reports the parity error instead.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_good[slot] = entry_valid[slot] & ~|entry_perr[slot];
      key_equal[slot] = entry_key[slot] == compare_key;
      match[slot] = entry_good[slot] & key_equal[slot];
    end
    match_perr = |(entry_valid & ~entry_good & key_equal);
  end

  // select the lowest matching slot by halves, the lower half first
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      tree_hit[0][leaf] = leaf < DEPTH ? match[leaf] : 1'b0;
      tree_slot[0][leaf] = SLOT_BITS'(leaf);
      tree_func[0][leaf] = leaf < DEPTH ? entry_func[leaf] : '0;
      tree_vport[0][leaf] = leaf < DEPTH ? entry_vport[leaf] : '0;
    end
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        tree_hit[level][node] = 1'b0;
        tree_slot[level][node] = '0;
        tree_func[level][node] = '0;
        tree_vport[level][node] = '0;
        if (node < (LEAVES >> level)) begin
          tree_hit[level][node] = tree_hit[level - 1][2 * node] | tree_hit[level - 1][2 * node + 1];
          if (tree_hit[level - 1][2 * node]) begin
            tree_slot[level][node] = tree_slot[level - 1][2 * node];
            tree_func[level][node] = tree_func[level - 1][2 * node];
            tree_vport[level][node] = tree_vport[level - 1][2 * node];
          end else begin
            tree_slot[level][node] = tree_slot[level - 1][2 * node + 1];
            tree_func[level][node] = tree_func[level - 1][2 * node + 1];
            tree_vport[level][node] = tree_vport[level - 1][2 * node + 1];
          end
        end
      end
    end
    match_hit = tree_hit[SLOT_BITS][0];
    match_slot = tree_slot[SLOT_BITS][0];
    match_func = tree_func[SLOT_BITS][0];
    match_vport = tree_vport[SLOT_BITS][0];
  end

  // engine read port
  always_comb begin
    read_key = '0;
    read_func = '0;
    read_vport = '0;
    read_valid = 1'b0;
    read_perr = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        read_key = entry_key[slot];
        read_func = entry_func[slot];
        read_vport = entry_vport[slot];
        read_valid = entry_valid[slot];
        read_perr = entry_perr[slot];
      end
    end
  end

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

  // never allocate a full stash, never touch one slot twice in a cycle
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(alloc && !free_found));
      assert (!(alloc && release_entry && release_slot == free_slot));
      assert (!(update && alloc && update_slot == free_slot));
    end
  end
`endif

endmodule

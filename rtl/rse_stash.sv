// Stash of entries in flops

module rse_stash
  import rse_pkg::*;
#(
  parameter  int DEPTH = STASH_DEPTH,
  localparam int SLOT_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  clear,
  input  logic                  alloc,
  input  logic [151:0]          alloc_key,
  input  logic [7:0]            alloc_func,
  input  logic [11:0]           alloc_vport,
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

  input  logic [SLOT_BITS-1:0]  read_slot,
  output logic [151:0]          read_key,
  output logic [7:0]            read_func,
  output logic [11:0]           read_vport,
  output logic                  read_valid,

  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0]      entry_motion,
  output logic [COUNT_BITS-1:0] free_count,
  output logic                  free_found,
  output logic [SLOT_BITS-1:0]  free_slot
);

  logic [DEPTH-1:0][151:0] entry_key;
  logic [DEPTH-1:0][7:0]   entry_func;
  logic [DEPTH-1:0][11:0]  entry_vport;
  logic [DEPTH-1:0]        alloc_select;
  logic [DEPTH-1:0]        payload_select;
  logic [DEPTH-1:0]        key_clk;
  logic [DEPTH-1:0]        payload_clk;
  logic [DEPTH-1:0]        match;
  logic [DEPTH-1:0]        match_first;

  // find the lowest free slot
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    free_count = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!entry_valid[slot]) begin
        free_found = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      free_count = free_count + COUNT_BITS'(!entry_valid[slot]);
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
    end

    always_ff @(posedge payload_clk[slot]) begin
      func_q <= alloc_select[slot] ? alloc_func : update_func;
      vport_q <= alloc_select[slot] ? alloc_vport : update_vport;
    end

    assign entry_key[slot] = key_q;
    assign entry_func[slot] = func_q;
    assign entry_vport[slot] = vport_q;
  end

  // compare every entry with the key
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      match[slot] = entry_valid[slot] & (entry_key[slot] == compare_key);
    end
  end

  // take the lowest matching slot
  always_comb begin
    match_first = '0;
    match_hit = 1'b0;
    match_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (match[slot]) begin
        match_slot = SLOT_BITS'(slot);
      end
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      match_first[slot] = match[slot] & ~match_hit;
      match_hit = match_hit | match[slot];
    end
  end

  always_comb begin
    match_func = '0;
    match_vport = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      match_func = match_func | (entry_func[slot] & {8{match_first[slot]}});
      match_vport = match_vport | (entry_vport[slot] & {12{match_first[slot]}});
    end
  end

  // engine read port
  always_comb begin
    read_key = '0;
    read_func = '0;
    read_vport = '0;
    read_valid = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        read_key = entry_key[slot];
        read_func = entry_func[slot];
        read_vport = entry_vport[slot];
        read_valid = entry_valid[slot];
      end
    end
  end

  // never allocate a full stash, never touch one slot twice in a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(alloc && !free_found));
      assert (!(alloc && release_entry && release_slot == free_slot));
      assert (!(update && alloc && update_slot == free_slot));
    end
  end

endmodule

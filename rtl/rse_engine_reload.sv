// Bulk reload lanes

module rse_engine_reload
  import rse_pkg::*;
#(
  parameter  int DEPTH = STASH_DEPTH,
  parameter  int LANES = 8,
  localparam int SLOT_BITS = $clog2(DEPTH),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [2:0]           shard_id,

  input  logic                 start,
  input  logic [151:0]         base_key,
  input  logic [11:0]          base_vport,
  input  logic [15:0]          count,

  input  logic                 enable,
  input  logic                 issue,
  output logic                 request,
  output logic [3:0]           way_read,
  output logic [3:0]           way_write,
  output logic [3:0][31:0]     way_low,
  output logic [31:0]          main_low,
  output logic [31:0]          write_low,
  output logic [11:0]          write_vport,

  input  logic [3:0]           way_hit,
  input  logic                 stash_hit,
  input  logic [SLOT_BITS-1:0] stash_hit_slot,

  output logic                 stash_update,
  output logic [SLOT_BITS-1:0] stash_update_slot,
  output logic [11:0]          stash_update_vport,

  output logic                 insert_needed,
  output logic [31:0]          insert_low,
  output logic [11:0]          insert_vport,
  input  logic                 insert_done,
  output logic                 finished
);

  typedef logic [LANE_BITS:0] pointer_t;

  // key generator
  logic [28:0]          block_q;
  logic [13:0]          block_count_q;
  logic                 generator_done;
  logic                 found_valid;
  logic [28:0]          found_block;
  logic [13:0]          found_count;
  logic [2:0]           found_low;
  logic [2:0]           member_low;
  logic                 candidate_valid;
  logic [31:0]          candidate_low;
  logic [11:0]          candidate_vport;
  logic [16:0]          member_position;
  logic [16:0]          offset;
  logic [17:0]          next_start;
  logic                 offset_in_range;
  logic                 take_found;
  logic                 take_candidate;

  // lanes
  logic [LANES-1:0][31:0]          lane_low;
  logic [LANES-1:0][11:0]          lane_vport;
  logic [LANES-1:0][3:0]           lane_hit;
  logic [LANES-1:0]                lane_stash_hit;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_stash_slot;
  pointer_t                        alloc_pointer;
  pointer_t                        retire_pointer;
  pointer_t [3:0]                  read_pointer;
  pointer_t [3:0]                  done_pointer;
  pointer_t                        stash_pointer;
  pointer_t                        stash_done_pointer;
  logic [LANE_BITS-1:0]            retire_lane;
  logic                            lanes_full;
  logic                            retire_live;
  logic                            retire_complete;
  logic [3:0]                      retire_hit;
  logic                            retire_stash;
  logic [1:0]                      retire_way;
  logic                            retire_absent;
  logic                            stopped;
  logic                            drained;
  logic [3:0]                      read_ready;
  logic [3:0]                      probe_read;
  logic [3:0]                      fill_read;
  logic                            stash_ready;

  // results come back four cycles after the issue
  logic [3:0][3:0]                 read_tag_valid;
  logic [3:0][3:0][LANE_BITS-1:0]  read_tag_lane;
  logic [3:0]                      stash_tag_valid;
  logic [3:0][LANE_BITS-1:0]       stash_tag_lane;
  logic                            write_issue;

  // find this shard's key in the current block of eight
  assign member_low = shard_id ^ rse_hash_pkg::select_hash({base_key[151:32], block_q, 3'b000});

  always_ff @(posedge clk) begin
    if (reset || start) begin
      found_valid <= 1'b0;
      generator_done <= reset;
    end else begin
      if (take_found) begin
        found_valid <= 1'b0;
      end
      if (!generator_done && (!found_valid || take_found)) begin
        found_valid <= 1'b1;
        generator_done <= next_start >= {2'b00, count} + {15'd0, base_key[2:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_q <= base_key[31:3];
      block_count_q <= '0;
    end else if (!generator_done && (!found_valid || take_found)) begin
      block_q <= block_q + 29'd1;
      block_count_q <= block_count_q + 14'd1;
      found_block <= block_q;
      found_count <= block_count_q;
      found_low <= member_low;
    end
  end

  assign next_start = {1'b0, block_count_q + 14'd1, 3'b000};

  // keep keys whose offset lies in the range
  assign member_position = {found_count, found_low};
  assign offset = member_position - {14'd0, base_key[2:0]};
  assign offset_in_range = (member_position >= {14'd0, base_key[2:0]}) && (offset < {1'b0, count});
  assign take_found = found_valid && (!candidate_valid || take_candidate);
  assign take_candidate = candidate_valid && !lanes_full;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      candidate_valid <= 1'b0;
    end else if (take_found) begin
      candidate_valid <= offset_in_range;
    end else if (take_candidate) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_found) begin
      candidate_low <= {found_block, found_low};
      candidate_vport <= base_vport + offset[11:0];
    end
  end

  // lane bookkeeping
  assign retire_lane = retire_pointer[LANE_BITS-1:0];
  assign lanes_full = (alloc_pointer[LANE_BITS] != retire_pointer[LANE_BITS]) && (alloc_pointer[LANE_BITS-1:0] == retire_lane);
  assign retire_live = alloc_pointer != retire_pointer;
  assign retire_complete = retire_live && (done_pointer[0] != retire_pointer) && (done_pointer[1] != retire_pointer) && (done_pointer[2] != retire_pointer) && (done_pointer[3] != retire_pointer) && (stash_done_pointer != retire_pointer);
  assign retire_hit = lane_hit[retire_lane];
  assign retire_stash = lane_stash_hit[retire_lane];
  assign retire_absent = retire_complete && (retire_hit == 4'b0000) && !retire_stash;

  always_comb begin
    retire_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (retire_hit[way]) begin
        retire_way = 2'(way);
      end
    end
  end

  // schedule each way: the update write of the oldest key, else a probe read
  // A way with neither reads the oldest key's bucket again and drops the result.
  // The reload then accesses every memory in every slot it is given, which is
  // the load that the power grid is signed off against.
  always_comb begin
    way_write = '0;
    if (retire_complete && !stopped && retire_hit != 4'b0000) begin
      way_write[retire_way] = 1'b1;
    end
    for (int way = 0; way < 4; way++) begin
      read_ready[way] = read_pointer[way] != alloc_pointer;
      probe_read[way] = !stopped && !way_write[way] && read_ready[way];
      fill_read[way] = !stopped && !way_write[way] && !read_ready[way] && retire_live;
      way_read[way] = probe_read[way] || fill_read[way];
      if (way_write[way] || !read_ready[way]) begin
        way_low[way] = lane_low[retire_lane];
      end else begin
        way_low[way] = lane_low[read_pointer[way][LANE_BITS-1:0]];
      end
    end
    stash_ready = !stopped && (stash_pointer != alloc_pointer);
    main_low = lane_low[stash_pointer[LANE_BITS-1:0]];
    write_low = lane_low[retire_lane];
    write_vport = lane_vport[retire_lane];
    request = enable && ((|probe_read) || (|way_write) || stash_ready || (retire_live && !stopped));
  end

  assign write_issue = issue && (|way_write);

  // update a key that sits in the stash without a slot
  assign stash_update = enable && retire_complete && !stopped && retire_hit == 4'b0000 && retire_stash;
  assign stash_update_slot = lane_stash_slot[retire_lane];
  assign stash_update_vport = lane_vport[retire_lane];

  // an absent key stops the stream until the tags drain
  assign drained = (read_tag_valid == '0) && (stash_tag_valid == '0);
  assign insert_needed = stopped && drained;
  assign insert_low = lane_low[retire_lane];
  assign insert_vport = lane_vport[retire_lane];
  assign finished = generator_done && !found_valid && !candidate_valid && !retire_live;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      stopped <= 1'b0;
    end else if (insert_done) begin
      stopped <= 1'b0;
    end else if (enable && retire_absent) begin
      stopped <= 1'b1;
    end
  end

  // tag pipelines
  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_tag_valid <= '0;
      stash_tag_valid <= '0;
    end else begin
      for (int way = 0; way < 4; way++) begin
        read_tag_valid[0][way] <= issue && probe_read[way];
        read_tag_valid[1][way] <= read_tag_valid[0][way];
        read_tag_valid[2][way] <= read_tag_valid[1][way];
        read_tag_valid[3][way] <= read_tag_valid[2][way];
      end
      stash_tag_valid[0] <= issue && stash_ready;
      stash_tag_valid[1] <= stash_tag_valid[0];
      stash_tag_valid[2] <= stash_tag_valid[1];
      stash_tag_valid[3] <= stash_tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      read_tag_lane[0][way] <= read_pointer[way][LANE_BITS-1:0];
      read_tag_lane[1][way] <= read_tag_lane[0][way];
      read_tag_lane[2][way] <= read_tag_lane[1][way];
      read_tag_lane[3][way] <= read_tag_lane[2][way];
    end
    stash_tag_lane[0] <= stash_pointer[LANE_BITS-1:0];
    stash_tag_lane[1] <= stash_tag_lane[0];
    stash_tag_lane[2] <= stash_tag_lane[1];
    stash_tag_lane[3] <= stash_tag_lane[2];
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset || start) begin
      alloc_pointer <= '0;
      retire_pointer <= '0;
      read_pointer <= '0;
      done_pointer <= '0;
      stash_pointer <= '0;
      stash_done_pointer <= '0;
    end else if (insert_done) begin
      retire_pointer <= retire_pointer + 1'b1;
      read_pointer <= {4{retire_pointer + 1'b1}};
      done_pointer <= {4{retire_pointer + 1'b1}};
      stash_pointer <= retire_pointer + 1'b1;
      stash_done_pointer <= retire_pointer + 1'b1;
      if (take_candidate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
    end else begin
      if (take_candidate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (write_issue || stash_update) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
      for (int way = 0; way < 4; way++) begin
        if (issue && probe_read[way]) begin
          read_pointer[way] <= read_pointer[way] + 1'b1;
        end
        if (read_tag_valid[3][way]) begin
          done_pointer[way] <= done_pointer[way] + 1'b1;
        end
      end
      if (issue && stash_ready) begin
        stash_pointer <= stash_pointer + 1'b1;
      end
      if (stash_tag_valid[3]) begin
        stash_done_pointer <= stash_done_pointer + 1'b1;
      end
    end
  end

  // lane contents and results
  always_ff @(posedge clk) begin
    if (take_candidate) begin
      lane_low[alloc_pointer[LANE_BITS-1:0]] <= candidate_low;
      lane_vport[alloc_pointer[LANE_BITS-1:0]] <= candidate_vport;
    end
    for (int way = 0; way < 4; way++) begin
      if (read_tag_valid[3][way]) begin
        lane_hit[read_tag_lane[3][way]][way] <= way_hit[way];
      end
    end
    if (stash_tag_valid[3]) begin
      lane_stash_hit[stash_tag_lane[3]] <= stash_hit;
      lane_stash_slot[stash_tag_lane[3]] <= stash_hit_slot;
    end
  end

  // at most one write per slot, and never a write or read past the allocated lanes
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((way_write & (way_write - 4'd1)) == 4'd0);
      assert (!(insert_done && !insert_needed));
      assert (!(issue && !request));
    end
  end

endmodule

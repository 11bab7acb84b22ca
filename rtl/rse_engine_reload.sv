// Bulk reload lanes

module rse_engine_reload
  import rse_pkg::*;
#(
  parameter  int DEPTH = STASH_DEPTH,
  parameter  int LANES = 8,
  localparam int SLOT_BITS = $clog2(DEPTH),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int WAY_RETURN = 5,
  localparam int STASH_RETURN = 6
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
  logic [2:0]           block_full;
  logic [3:0]           block_carry;
  logic [14:0]          remaining_q;
  logic                 remaining_low_zero;
  logic                 remaining_negative;
  logic                 remaining_zero;
  logic                 remaining_one;
  logic [11:0]          block_vport;
  logic                 block_first;
  logic                 advance;
  logic                 last_block;
  logic                 generator_done;
  logic                 found_valid;
  logic [28:0]          found_block;
  logic [2:0]           found_low;
  logic                 found_first;
  logic                 found_wide;
  logic [4:0]           found_end;
  logic [11:0]          found_vport;
  logic [2:0]           member_low;
  logic [4:0]           member_offset;
  logic                 candidate_valid;
  logic [31:0]          candidate_low;
  logic [11:0]          candidate_vport;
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

  // keys of the granted access
  logic [3:0][31:0]                read_low;
  logic [3:0]                      write_way;

  // way results come back five cycles after the grant, the stash one later
  logic [WAY_RETURN-1:0][3:0]                read_tag_valid;
  logic [WAY_RETURN-1:0][3:0][LANE_BITS-1:0] read_tag_lane;
  logic [STASH_RETURN-1:0]                   stash_tag_valid;
  logic [STASH_RETURN-1:0][LANE_BITS-1:0]    stash_tag_lane;
  logic                                      write_issue;

  // find this shard's key in the current block of eight
  assign member_low = shard_id ^ rse_hash_pkg::select_hash({base_key[151:32], block_q, 3'b000});
  assign advance = !generator_done && (!found_valid || take_found);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      found_valid <= 1'b0;
      generator_done <= reset;
    end else begin
      if (take_found) begin
        found_valid <= 1'b0;
      end
      if (advance) begin
        found_valid <= 1'b1;
        generator_done <= last_block;
      end
    end
  end

  // step the block address a byte at a time
  // Each byte carries into the next through a registered all-ones flag, so no
  // carry runs through all 29 bits in one cycle.
  assign block_carry[0] = 1'b1;
  assign block_carry[1] = block_full[0];
  assign block_carry[2] = block_full[0] & block_full[1];
  assign block_carry[3] = block_full[0] & block_full[1] & block_full[2];

  always_ff @(posedge clk) begin
    if (start) begin
      block_q <= base_key[31:3];
      for (int part = 0; part < 3; part++) begin
        block_full[part] <= &base_key[3 + 8 * part +: 8];
      end
    end else if (advance) begin
      for (int part = 0; part < 3; part++) begin
        block_q[8 * part +: 8] <= block_q[8 * part +: 8] + 8'(block_carry[part]);
        if (block_carry[part]) begin
          block_full[part] <= block_q[8 * part +: 8] == 8'hfe;
        end
      end
      block_q[28:24] <= block_q[28:24] + 5'(block_carry[3]);
    end
  end

  // count down the blocks to the end of the range
  // remaining_q is count less eight keys for every block stepped, in blocks,
  // so the low three bits stay those of count. It is signed because the last
  // block can reach past the end of the range.
  assign remaining_negative = remaining_q[14];
  assign remaining_zero = remaining_q == 15'd0;
  assign remaining_one = remaining_q == 15'd1;
  assign last_block = remaining_negative || (remaining_zero && {1'b0, count[2:0]} + {1'b0, base_key[2:0]} <= 4'd8) || (remaining_one && count[2:0] == 3'd0 && base_key[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      remaining_q <= {2'b00, count[15:3]};
      remaining_low_zero <= count[10:3] == 8'd0;
    end else if (advance) begin
      remaining_q[7:0] <= remaining_q[7:0] - 8'd1;
      remaining_q[14:8] <= remaining_q[14:8] - 7'(remaining_low_zero);
      remaining_low_zero <= remaining_q[7:0] == 8'd1;
    end
  end

  // vport of the block's first key
  always_ff @(posedge clk) begin
    if (start) begin
      block_vport <= base_vport - {9'd0, base_key[2:0]};
      block_first <= 1'b1;
    end else if (advance) begin
      block_vport[11:3] <= block_vport[11:3] + 9'd1;
      block_first <= 1'b0;
    end
  end

  // hold the block's key with what the range check needs
  always_ff @(posedge clk) begin
    if (advance) begin
      found_block <= block_q;
      found_low <= member_low;
      found_first <= block_first;
      found_wide <= !remaining_negative && !remaining_zero;
      found_end <= {{2{remaining_negative}}, count[2:0]};
      found_vport <= block_vport;
    end
  end

  // keep keys whose offset lies in the range
  assign member_offset = {2'b00, found_low} - {2'b00, base_key[2:0]};
  assign offset_in_range = !(found_first && member_offset[4]) && (found_wide || $signed(member_offset) < $signed(found_end));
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
      candidate_vport <= found_vport + {9'd0, found_low};
    end
  end

  // lane bookkeeping
  assign retire_lane = retire_pointer[LANE_BITS-1:0];

  // hold off a new lane while seven or more were taken a cycle ago
  // The registered bound keeps the lane pointers out of the generator's step,
  // at the cost of one lane, since at most one lane is taken per cycle.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      lanes_full <= 1'b0;
    end else begin
      lanes_full <= pointer_t'(alloc_pointer - retire_pointer) >= pointer_t'(LANES - 1);
    end
  end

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
    end
    stash_ready = !stopped && (stash_pointer != alloc_pointer);
    request = enable && retire_live && !stopped;
  end

  // keep the keys of the grant for the index registers in the next cycle
  // The written way takes the oldest key there, so the write decision stays
  // out of the key selection here.
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (read_ready[way]) begin
        read_low[way] <= lane_low[read_pointer[way][LANE_BITS-1:0]];
      end else begin
        read_low[way] <= lane_low[retire_lane];
      end
    end
    write_way <= way_write;
    main_low <= lane_low[stash_pointer[LANE_BITS-1:0]];
    write_low <= lane_low[retire_lane];
    write_vport <= lane_vport[retire_lane];
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_low[way] = write_way[way] ? write_low : read_low[way];
    end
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
      end
      read_tag_valid[WAY_RETURN-1:1] <= read_tag_valid[WAY_RETURN-2:0];
      stash_tag_valid <= {stash_tag_valid[STASH_RETURN-2:0], issue && stash_ready};
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      read_tag_lane[0][way] <= read_pointer[way][LANE_BITS-1:0];
    end
    read_tag_lane[WAY_RETURN-1:1] <= read_tag_lane[WAY_RETURN-2:0];
    stash_tag_lane <= {stash_tag_lane[STASH_RETURN-2:0], stash_pointer[LANE_BITS-1:0]};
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
        if (read_tag_valid[WAY_RETURN-1][way]) begin
          done_pointer[way] <= done_pointer[way] + 1'b1;
        end
      end
      if (issue && stash_ready) begin
        stash_pointer <= stash_pointer + 1'b1;
      end
      if (stash_tag_valid[STASH_RETURN-1]) begin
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
      if (read_tag_valid[WAY_RETURN-1][way]) begin
        lane_hit[read_tag_lane[WAY_RETURN-1][way]][way] <= way_hit[way];
      end
    end
    if (stash_tag_valid[STASH_RETURN-1]) begin
      lane_stash_hit[stash_tag_lane[STASH_RETURN-1]] <= stash_hit;
      lane_stash_slot[stash_tag_lane[STASH_RETURN-1]] <= stash_hit_slot;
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

  // at most one write per slot, and never a write or read past the allocated lanes
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert ((way_write & (way_write - 4'd1)) == 4'd0);
      assert (!(insert_done && !insert_needed));
      assert (!(issue && !request));
    end
  end
`endif

endmodule

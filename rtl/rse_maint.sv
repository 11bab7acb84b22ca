// Core registers, commands and counters

module rse_maint
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // register access from the crossing
  input  logic                                acc_valid,
  input  logic                                acc_write,
  input  logic [15:0]                         acc_addr,
  input  logic [31:0]                         acc_wdata,
  output logic                                acc_done,
  output logic                                acc_err,
  output logic [31:0]                         acc_rdata,

  // configuration
  output logic [VPORT_BITS-1:0]               miss_vport,
  output logic                                miss_drop,

  // rule table
  output logic                                rule_request,
  input  logic                                rule_done,
  input  logic [31:0]                         rule_rdata,
  input  logic                                rule_walk_done,
  input  logic                                rule_access,

  // engine state
  input  logic [SHARDS-1:0]                   shard_ready,
  input  logic [SHARDS-1:0]                   all_access,
  output logic                                init_done,

  // descriptors for the counters, cycle 15
  input  logic                                desc_in_valid,
  input  desc_t                               desc_in,

  // shard commands
  output logic [SHARDS-1:0]                   cmd_valid,
  input  logic [SHARDS-1:0]                   cmd_ready,
  output logic [3:0]                          cmd_op,
  output logic [KEY_BITS-1:0]                 cmd_key,
  output logic [FUNC_BITS-1:0]                cmd_func,
  output logic [VPORT_BITS-1:0]               cmd_vport,
  output logic                                cmd_entry_valid,
  output logic [2:0]                          cmd_way,
  output logic [INDEX_BITS-1:0]               cmd_index,
  output logic [1:0]                          cmd_flip,
  output logic [15:0]                         cmd_count,

  // shard responses
  input  logic [SHARDS-1:0]                   rsp_valid,
  input  logic [SHARDS-1:0][2:0]              rsp_status,
  input  logic [SHARDS-1:0][FUNC_BITS-1:0]    rsp_func,
  input  logic [SHARDS-1:0][VPORT_BITS-1:0]   rsp_vport,
  input  logic [SHARDS-1:0]                   rsp_entry_valid,
  input  logic [SHARDS-1:0][2:0]              rsp_way,
  input  logic [SHARDS-1:0][INDEX_BITS-1:0]   rsp_index,
  input  logic [SHARDS-1:0][KEY_BITS-1:0]     rsp_key,
  input  logic [SHARDS-1:0]                   rsp_perr
);

  localparam int COUNTERS = 8;
  localparam logic [15:0] ADDR_CYCLES = ADDR_COUNTER0 + 16'h0020;
  localparam logic [15:0] ADDR_ALL_ACCESS = ADDR_COUNTER0 + 16'h0024;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    RULE
  } state_t;

  state_t state;

  // operand and result registers
  logic [4:0][31:0] key_word;
  logic [4:0] key_clk;
  logic [4:0] key_load;
  logic [20:0] entry;
  logic [2:0] loc_shard;
  logic [2:0] loc_way;
  logic [INDEX_BITS-1:0] loc_index;
  logic [15:0] count;
  logic [20:0] result_entry;
  logic [2:0] result_shard;
  logic [2:0] result_way;
  logic [INDEX_BITS-1:0] result_index;
  logic [KEY_BITS-1:0] result_key;
  logic result_key_clk;

  // command state
  logic [SHARDS-1:0] pending;
  logic [2:0] outcome;
  logic parity_flag;
  logic [2:0] last_shard;
  logic busy;

  // counters
  logic [COUNTERS-1:0] event_q;
  logic [COUNTERS-1:0] event_next;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0] cycles;
  logic [31:0] all_count;
  logic [31:0] all_snapshot;
  logic [SHARDS-1:0] all_access_q;
  logic [2:0] rule_access_d;

  // decode
  logic start;
  logic aligned;
  logic is_rule;
  logic is_cmd;
  logic reg_hit;
  logic [31:0] reg_value;
  logic cmd_refused;
  logic op_known;
  logic op_broadcast;
  logic op_by_loc;
  logic [2:0] key_shard;
  logic [2:0] target_shard;
  logic [SHARDS-1:0] target_mask;
  logic [SHARDS-1:0] send_left;
  logic rsp_any;
  logic [2:0] rsp_status_merged;
  logic [FUNC_BITS-1:0] rsp_func_merged;
  logic [VPORT_BITS-1:0] rsp_vport_merged;
  logic rsp_entry_valid_merged;
  logic [2:0] rsp_way_merged;
  logic [INDEX_BITS-1:0] rsp_index_merged;
  logic [KEY_BITS-1:0] rsp_key_merged;
  logic rsp_perr_merged;

  assign start = (state == IDLE) & acc_valid;
  assign busy = |pending;

  // address decode
  assign aligned = (acc_addr[1:0] == 2'd0);
  assign is_rule = aligned & (acc_addr[15:10] == ADDR_RULE0[15:10]);
  assign is_cmd = (acc_addr == ADDR_CMD);

  always_comb begin
    reg_hit = 1'b1;
    reg_value = '0;
    case (acc_addr)
      ADDR_CORE_STATUS: reg_value = {16'd0, shard_ready, 6'd0, busy, rule_walk_done & (&shard_ready)};
      ADDR_MISS_ACTION: reg_value = {19'd0, miss_drop, miss_vport};
      ADDR_KEY0: reg_value = key_word[0];
      ADDR_KEY0 + 16'h0004: reg_value = key_word[1];
      ADDR_KEY0 + 16'h0008: reg_value = key_word[2];
      ADDR_KEY0 + 16'h000C: reg_value = key_word[3];
      ADDR_KEY0 + 16'h0010: reg_value = {8'd0, key_word[4][23:0]};
      ADDR_ENTRY: reg_value = {11'd0, entry};
      ADDR_LOC: reg_value = {17'd0, loc_shard, 1'b0, loc_way, loc_index};
      ADDR_COUNT: reg_value = {16'd0, count};
      ADDR_CMD: reg_value = '0;
      ADDR_CMD_STATUS: reg_value = {24'd0, last_shard, parity_flag, outcome, busy};
      ADDR_RESULT_ENTRY: reg_value = {11'd0, result_entry};
      ADDR_RESULT_LOC: reg_value = {17'd0, result_shard, 1'b0, result_way, result_index};
      ADDR_RESULT_KEY0: reg_value = result_key[31:0];
      ADDR_RESULT_KEY0 + 16'h0004: reg_value = result_key[63:32];
      ADDR_RESULT_KEY0 + 16'h0008: reg_value = result_key[95:64];
      ADDR_RESULT_KEY0 + 16'h000C: reg_value = result_key[127:96];
      ADDR_RESULT_KEY0 + 16'h0010: reg_value = {8'd0, result_key[151:128]};
      ADDR_CYCLES: reg_value = cycles;
      ADDR_ALL_ACCESS: reg_value = all_snapshot;
      default: begin
        if (acc_addr[15:5] == ADDR_COUNTER0[15:5] && aligned) begin
          reg_value = counter[acc_addr[4:2]];
        end else begin
          reg_hit = 1'b0;
        end
      end
    endcase
  end

  // command routing
  assign key_shard = rse_hash_pkg::select_hash({key_word[4][23:0], key_word[3], key_word[2], key_word[1], key_word[0]});
  assign op_known = (acc_wdata[3:0] >= 4'(OP_INSERT)) & (acc_wdata[3:0] <= 4'(OP_RELOAD));
  assign op_broadcast = (acc_wdata[3:0] == 4'(OP_CLEAR)) | (acc_wdata[3:0] == 4'(OP_RELOAD));
  assign op_by_loc = (acc_wdata[3:0] == 4'(OP_READ_LOC)) | (acc_wdata[3:0] == 4'(OP_WRITE_LOC));
  assign target_shard = op_by_loc ? loc_shard : key_shard;
  assign target_mask = op_broadcast ? '1 : SHARDS'(1) << target_shard;
  assign cmd_refused = busy | ~&shard_ready;
  assign send_left = cmd_valid & ~cmd_ready;

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_valid <= '0;
      rule_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_rule) begin
            rule_request <= 1'b1;
            state <= RULE;
          end else if (start && is_cmd && acc_write && !cmd_refused && op_known) begin
            cmd_valid <= target_mask;
            state <= SEND;
          end
        end
        SEND: begin
          cmd_valid <= send_left;
          if (send_left == '0) begin
            state <= IDLE;
          end
        end
        RULE: begin
          if (rule_done) begin
            rule_request <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // answer to the crossing
  always_comb begin
    acc_done = 1'b0;
    acc_err = 1'b0;
    acc_rdata = '0;
    case (state)
      IDLE: begin
        if (start && !is_rule) begin
          if (is_cmd && acc_write) begin
            acc_done = cmd_refused | ~op_known;
            acc_err = cmd_refused;
          end else begin
            acc_done = 1'b1;
            acc_err = ~reg_hit;
            acc_rdata = (acc_write || !reg_hit) ? '0 : reg_value;
          end
        end
      end
      SEND: begin
        acc_done = (send_left == '0);
      end
      RULE: begin
        acc_done = rule_done;
        acc_rdata = acc_write ? '0 : rule_rdata;
      end
      default: begin
        acc_done = 1'b0;
      end
    endcase
  end

  // configuration and operand writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_vport <= '0;
      miss_drop <= 1'b0;
      entry <= '0;
      loc_shard <= '0;
      loc_way <= '0;
      loc_index <= '0;
      count <= '0;
    end else if (start && acc_write) begin
      case (acc_addr)
        ADDR_MISS_ACTION: begin
          miss_vport <= acc_wdata[11:0];
          miss_drop <= acc_wdata[12];
        end
        ADDR_ENTRY: begin
          entry <= acc_wdata[20:0];
        end
        ADDR_LOC: begin
          loc_shard <= acc_wdata[14:12];
          loc_way <= acc_wdata[10:8];
          loc_index <= acc_wdata[7:0];
        end
        ADDR_COUNT: begin
          count <= acc_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // command key, one clock gate per word
  for (genvar w = 0; w < 5; w++) begin : g_key
    logic [31:0] key_next;
    logic [31:0] stored;

    assign key_load[w] = start & acc_write & (acc_addr == ADDR_KEY0 + 16'(4 * w));

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_load[w] | ~rst_n),
      .scan_en     (scan_en),
      .gated_clk   (key_clk[w])
    );

    assign key_next = rst_n ? acc_wdata : '0;

    always_ff @(posedge key_clk[w]) begin
      stored <= key_next;
    end

    assign key_word[w] = stored;
  end

  // command operands, stable while cmd_valid is high
  assign cmd_key = {key_word[4][23:0], key_word[3], key_word[2], key_word[1], key_word[0]};
  assign cmd_func = entry[7:0];
  assign cmd_vport = entry[19:8];
  assign cmd_entry_valid = entry[20];
  assign cmd_way = loc_way;
  assign cmd_index = loc_index;
  assign cmd_count = count;

  // responses, zero while not valid, merged with an OR
  always_comb begin
    rsp_status_merged = '0;
    rsp_func_merged = '0;
    rsp_vport_merged = '0;
    rsp_entry_valid_merged = 1'b0;
    rsp_way_merged = '0;
    rsp_index_merged = '0;
    rsp_key_merged = '0;
    rsp_perr_merged = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      rsp_status_merged |= rsp_status[s];
      rsp_func_merged |= rsp_func[s];
      rsp_vport_merged |= rsp_vport[s];
      rsp_entry_valid_merged |= rsp_entry_valid[s];
      rsp_way_merged |= rsp_way[s];
      rsp_index_merged |= rsp_index[s];
      rsp_key_merged |= rsp_key[s];
      rsp_perr_merged |= rsp_perr[s];
    end
  end

  assign rsp_any = |(rsp_valid & pending);

  // Command status. Outcomes of a broadcast are merged with an OR, which
  // gives FULL when any shard reports it and DONE otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      outcome <= '0;
      parity_flag <= 1'b0;
      last_shard <= '0;
      cmd_op <= '0;
      cmd_flip <= '0;
      result_entry <= '0;
      result_shard <= '0;
      result_way <= '0;
      result_index <= '0;
    end else if (start && is_cmd && acc_write && !cmd_refused) begin
      pending <= op_known ? target_mask : '0;
      outcome <= op_known ? 3'(STATUS_DONE) : 3'(STATUS_BAD);
      parity_flag <= 1'b0;
      cmd_op <= acc_wdata[3:0];
      cmd_flip <= acc_wdata[9:8];
      if (op_known && !op_broadcast) begin
        last_shard <= target_shard;
      end
    end else if (rsp_any) begin
      pending <= pending & ~rsp_valid;
      outcome <= outcome | rsp_status_merged;
      if (cmd_op == 4'(OP_SEARCH) || cmd_op == 4'(OP_READ_LOC)) begin
        result_entry <= {rsp_entry_valid_merged, rsp_vport_merged, rsp_func_merged};
      end
      if (cmd_op == 4'(OP_SEARCH)) begin
        result_shard <= last_shard;
        result_way <= rsp_way_merged;
        result_index <= rsp_index_merged;
      end
      if (cmd_op == 4'(OP_READ_LOC)) begin
        parity_flag <= rsp_perr_merged;
      end
    end
  end

  // key read by READ_LOC
  rse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((rsp_any & (cmd_op == 4'(OP_READ_LOC))) | ~rst_n),
    .scan_en     (scan_en),
    .gated_clk   (result_key_clk)
  );

  always_ff @(posedge result_key_clk) begin
    result_key <= rst_n ? rsp_key_merged : '0;
  end

  // ready after the clear walks that follow a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (rule_walk_done && (&shard_ready)) begin
      init_done <= 1'b1;
    end
  end

  // descriptor events, counted one cycle after forming
  always_comb begin
    event_next[0] = desc_in_valid & (desc_in.desc_class != CLASS_NOT_STEERED);
    event_next[1] = desc_in_valid & (desc_in.desc_class == CLASS_STEERED);
    event_next[2] = desc_in_valid & (desc_in.desc_class == CLASS_MISS);
    event_next[3] = desc_in_valid & (desc_in.desc_class == CLASS_NOT_STEERED);
    event_next[4] = desc_in_valid & desc_in.drop;
    event_next[5] = desc_in_valid & desc_in.mirror;
    event_next[6] = desc_in_valid & (desc_in.desc_class == CLASS_PARITY);
    event_next[7] = desc_in_valid & desc_in.retried;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      counter <= '0;
    end else begin
      event_q <= event_next;
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_q[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Cycles in which all 65 memories were accessed. A shard reports its
  // access two cycles late and the report is registered here, so the rule
  // table's access is delayed by three cycles to line up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_access_q <= '0;
      rule_access_d <= '0;
      cycles <= '0;
      all_count <= '0;
      all_snapshot <= '0;
    end else begin
      all_access_q <= all_access;
      rule_access_d <= {rule_access_d[1:0], rule_access};
      cycles <= cycles + 32'd1;
      if ((&all_access_q) && rule_access_d[2]) begin
        all_count <= all_count + 32'd1;
      end
      if (start && !acc_write && acc_addr == ADDR_CYCLES) begin
        all_snapshot <= all_count;
      end
    end
  end

endmodule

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
  output logic                                drop_not_steered,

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
  localparam int READS = 20 + COUNTERS;

  // readable registers, CMD aside, in the order of read_value
  localparam logic [15:0] READ_ADDR [READS] = '{
    ADDR_CORE_STATUS, ADDR_MISS_ACTION,
    ADDR_KEY0, ADDR_KEY0 + 16'h0004, ADDR_KEY0 + 16'h0008, ADDR_KEY0 + 16'h000C, ADDR_KEY0 + 16'h0010,
    ADDR_ENTRY, ADDR_LOC, ADDR_COUNT, ADDR_CMD_STATUS, ADDR_RESULT_ENTRY, ADDR_RESULT_LOC,
    ADDR_RESULT_KEY0, ADDR_RESULT_KEY0 + 16'h0004, ADDR_RESULT_KEY0 + 16'h0008,
    ADDR_RESULT_KEY0 + 16'h000C, ADDR_RESULT_KEY0 + 16'h0010,
    ADDR_CYCLES, ADDR_ALL_ACCESS,
    ADDR_COUNTER0, ADDR_COUNTER0 + 16'h0004, ADDR_COUNTER0 + 16'h0008, ADDR_COUNTER0 + 16'h000C,
    ADDR_COUNTER0 + 16'h0010, ADDR_COUNTER0 + 16'h0014, ADDR_COUNTER0 + 16'h0018, ADDR_COUNTER0 + 16'h001C
  };

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    RULE,
    REPLY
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

  // shard outputs registered before use
  logic [SHARDS-1:0] shard_ready_q;
  logic [SHARDS-1:0] rsp_valid_q;
  logic [2:0] rsp_status_q;
  logic [FUNC_BITS-1:0] rsp_func_q;
  logic [VPORT_BITS-1:0] rsp_vport_q;
  logic rsp_entry_valid_q;
  logic [2:0] rsp_way_q;
  logic [INDEX_BITS-1:0] rsp_index_q;
  logic [KEY_BITS-1:0] rsp_key_q;
  logic rsp_perr_q;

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
  logic all_event;
  logic [COUNTERS+1:0] count_event;
  logic [COUNTERS+1:0][31:0] count_value;

  // answer to the crossing
  logic answer_done;
  logic answer_err;
  logic [31:0] answer_data;

  // decode
  logic start;
  logic aligned;
  logic is_rule;
  logic is_cmd;
  logic is_rule_d;
  logic is_cmd_d;
  logic acc_valid_q;
  logic reg_hit;
  logic reg_hit_q;
  logic [READS-1:0] read_select;
  logic [READS-1:0] read_select_q;
  logic [READS-1:0][31:0] read_value;
  logic [31:0] reg_value;
  logic cmd_refused;
  logic op_known;
  logic op_broadcast;
  logic op_by_loc;
  logic op_known_d;
  logic op_broadcast_d;
  logic op_by_loc_d;
  logic [2:0] key_shard;
  logic [2:0] key_shard_q;
  logic [2:0] target_shard;
  logic [SHARDS-1:0] target_mask;
  logic issue;
  logic rsp_any;
  logic [2:0] rsp_status_merged;
  logic [FUNC_BITS-1:0] rsp_func_merged;
  logic [VPORT_BITS-1:0] rsp_vport_merged;
  logic rsp_entry_valid_merged;
  logic [2:0] rsp_way_merged;
  logic [INDEX_BITS-1:0] rsp_index_merged;
  logic [KEY_BITS-1:0] rsp_key_merged;
  logic rsp_perr_merged;

  assign start = (state == IDLE) & acc_valid_q;
  assign busy = |pending;

  // address decode
  assign aligned = (acc_addr[1:0] == 2'd0);
  assign is_rule_d = aligned & (acc_addr[15:10] == ADDR_RULE0[15:10]);
  assign is_cmd_d = (acc_addr == ADDR_CMD);

  // Register the decode, and start the access a cycle after it arrives: the
  // access registers sit at the crossing at the west end of the row, and they
  // hold their value until the next access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    is_rule <= is_rule_d;
    is_cmd <= is_cmd_d;
    op_known <= op_known_d;
    op_broadcast <= op_broadcast_d;
    op_by_loc <= op_by_loc_d;
  end

  // Register reads take two cycles: the address is decoded into a one-hot
  // select register, which then picks the value.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_select[r] = (acc_addr == READ_ADDR[r]);
    end
  end

  assign reg_hit = (|read_select) | is_cmd_d;

  always_ff @(posedge clk) begin
    read_select_q <= read_select;
    reg_hit_q <= reg_hit;
  end

  always_comb begin
    read_value[0] = {16'd0, shard_ready_q, 6'd0, busy, rule_walk_done & (&shard_ready_q)};
    read_value[1] = {18'd0, drop_not_steered, miss_drop, miss_vport};
    for (int w = 0; w < 4; w++) begin
      read_value[2 + w] = key_word[w];
    end
    read_value[6] = {8'd0, key_word[4][23:0]};
    read_value[7] = {11'd0, entry};
    read_value[8] = {17'd0, loc_shard, 1'b0, loc_way, loc_index};
    read_value[9] = {16'd0, count};
    read_value[10] = {24'd0, last_shard, parity_flag, outcome, busy};
    read_value[11] = {11'd0, result_entry};
    read_value[12] = {17'd0, result_shard, 1'b0, result_way, result_index};
    for (int w = 0; w < 4; w++) begin
      read_value[13 + w] = result_key[32 * w +: 32];
    end
    read_value[17] = {8'd0, result_key[151:128]};
    read_value[18] = cycles;
    read_value[19] = all_snapshot;
    for (int c = 0; c < COUNTERS; c++) begin
      read_value[20 + c] = counter[c];
    end
  end

  always_comb begin
    reg_value = '0;
    for (int r = 0; r < READS; r++) begin
      reg_value |= {32{read_select_q[r]}} & read_value[r];
    end
  end

  // command routing
  assign op_known_d = (acc_wdata[3:0] >= 4'(OP_INSERT)) & (acc_wdata[3:0] <= 4'(OP_RELOAD));
  assign op_broadcast_d = (acc_wdata[3:0] == 4'(OP_CLEAR)) | (acc_wdata[3:0] == 4'(OP_RELOAD));
  assign op_by_loc_d = (acc_wdata[3:0] == 4'(OP_READ_LOC)) | (acc_wdata[3:0] == 4'(OP_WRITE_LOC));
  assign target_shard = op_by_loc ? loc_shard : key_shard_q;
  assign target_mask = op_broadcast ? '1 : SHARDS'(1) << target_shard;
  assign cmd_refused = busy | ~&shard_ready_q;
  assign issue = start & is_cmd & acc_write & ~cmd_refused & op_known;

  // Ready flags of the shards, registered at the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shard_ready_q <= '0;
    end else begin
      shard_ready_q <= shard_ready;
    end
  end

  // Command valid. Each bit falls in the cycle after its shard takes the
  // command, and is the only register that sees cmd_ready unregistered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else if (issue) begin
      cmd_valid <= target_mask;
    end else begin
      cmd_valid <= cmd_valid & ~cmd_ready;
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rule_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_rule) begin
            rule_request <= 1'b1;
            state <= RULE;
          end else if (issue) begin
            state <= SEND;
          end else if (start && !(is_cmd && acc_write)) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          state <= IDLE;
        end
        SEND: begin
          if (cmd_valid == '0) begin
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

  // Answer to the crossing, registered so that the register read and the
  // rule table output have a cycle of their own before the crossing.
  always_comb begin
    answer_done = 1'b0;
    answer_err = 1'b0;
    answer_data = '0;
    case (state)
      IDLE: begin
        if (start && !is_rule && is_cmd && acc_write) begin
          answer_done = cmd_refused | ~op_known;
          answer_err = cmd_refused;
        end
      end
      REPLY: begin
        answer_done = 1'b1;
        answer_err = ~reg_hit_q;
        answer_data = (acc_write || !reg_hit_q) ? '0 : reg_value;
      end
      SEND: begin
        answer_done = (cmd_valid == '0);
      end
      RULE: begin
        answer_done = rule_done;
        answer_data = acc_write ? '0 : rule_rdata;
      end
      default: begin
        answer_done = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_err <= 1'b0;
    end else begin
      acc_done <= answer_done;
      acc_err <= answer_err;
    end
  end

  always_ff @(posedge clk) begin
    acc_rdata <= answer_data;
  end

  // configuration and operand writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_vport <= '0;
      miss_drop <= 1'b0;
      drop_not_steered <= 1'b0;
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
          drop_not_steered <= acc_wdata[13];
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

  // Shard of the command key, registered. A KEY write is acknowledged before
  // the CMD write that uses it can arrive, so the register is always current.
  assign key_shard = rse_hash_pkg::select_hash(cmd_key);

  always_ff @(posedge clk) begin
    key_shard_q <= key_shard;
  end

  // command operands, stable while cmd_valid is high
  assign cmd_key = {key_word[4][23:0], key_word[3], key_word[2], key_word[1], key_word[0]};
  assign cmd_func = entry[7:0];
  assign cmd_vport = entry[19:8];
  assign cmd_entry_valid = entry[20];
  assign cmd_way = loc_way;
  assign cmd_index = loc_index;
  assign cmd_count = count;

  // Responses, zero while not valid, merged with an OR and registered at the
  // row. The command status below works on the registered copy.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_status_q <= rsp_status_merged;
    rsp_func_q <= rsp_func_merged;
    rsp_vport_q <= rsp_vport_merged;
    rsp_entry_valid_q <= rsp_entry_valid_merged;
    rsp_way_q <= rsp_way_merged;
    rsp_index_q <= rsp_index_merged;
    rsp_key_q <= rsp_key_merged;
    rsp_perr_q <= rsp_perr_merged;
  end

  assign rsp_any = |(rsp_valid_q & pending);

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
      pending <= pending & ~rsp_valid_q;
      outcome <= outcome | rsp_status_q;
      if (cmd_op == 4'(OP_SEARCH) || cmd_op == 4'(OP_READ_LOC)) begin
        result_entry <= {rsp_entry_valid_q, rsp_vport_q, rsp_func_q};
      end
      if (cmd_op == 4'(OP_SEARCH)) begin
        result_shard <= last_shard;
        result_way <= rsp_way_q;
        result_index <= rsp_index_q;
      end
      if (cmd_op == 4'(OP_READ_LOC)) begin
        parity_flag <= rsp_perr_q;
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
    result_key <= rst_n ? rsp_key_q : '0;
  end

  // ready after the clear walks that follow a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (rule_walk_done && (&shard_ready_q)) begin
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
    end else begin
      event_q <= event_next;
    end
  end

  // Cycles in which all 65 memories were accessed. A shard reports its
  // access two cycles late and the report is registered here, so the rule
  // table's access is delayed by three cycles to line up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_access_q <= '0;
      rule_access_d <= '0;
      all_snapshot <= '0;
    end else begin
      all_access_q <= all_access;
      rule_access_d <= {rule_access_d[1:0], rule_access};
      if (start && !acc_write && acc_addr == ADDR_CYCLES) begin
        all_snapshot <= all_count;
      end
    end
  end

  assign all_event = (&all_access_q) & rule_access_d[2];
  assign count_event = {all_event, 1'b1, event_q};

  // Count in two halves. The flag that the low half is at its maximum is
  // kept in a register, so the high half steps on the same event that wraps
  // the low half and a read always sees a whole count.
  for (genvar i = 0; i < COUNTERS + 2; i++) begin : g_count
    logic [15:0] low;
    logic [15:0] high;
    logic low_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else if (count_event[i]) begin
        low <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count_value[i] = {high, low};
  end

  assign counter = count_value[COUNTERS-1:0];
  assign cycles = count_value[COUNTERS];
  assign all_count = count_value[COUNTERS+1];

endmodule

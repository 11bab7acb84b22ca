// Insert engine

module rse_insert_engine
  import rse_pkg::*;
#(
  parameter  int DEPTH = STASH_DEPTH,
  localparam int SLOT_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [2:0]            shard_id,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [3:0]            cmd_op,
  input  logic [151:0]          cmd_key,
  input  logic [7:0]            cmd_func,
  input  logic [11:0]           cmd_vport,
  input  logic                  cmd_entry_valid,
  input  logic [2:0]            cmd_way,
  input  logic [7:0]            cmd_index,
  input  logic [1:0]            cmd_flip,
  input  logic [15:0]           cmd_count,
  output logic                  rsp_valid,
  output logic [2:0]            rsp_status,
  output logic [7:0]            rsp_func,
  output logic [11:0]           rsp_vport,
  output logic                  rsp_entry_valid,
  output logic [2:0]            rsp_way,
  output logic [7:0]            rsp_index,
  output logic [151:0]          rsp_key,
  output logic                  rsp_perr,
  output logic                  shard_ready,
  output logic                  lk_hold,

  input  logic                  ahead_free,
  input  logic [3:0][7:0]       slot_hash,
  output logic [3:0]            slot_read,
  output logic [3:0]            slot_write,
  output logic                  slot_explicit,
  output logic [7:0]            slot_index,
  output logic [151:0]          slot_key,
  output logic                  slot_low_enable,
  output logic [3:0][31:0]      slot_low,
  output logic                  slot_capture,
  output logic [1:0]            slot_capture_way,
  output logic [151:0]          write_key,
  output logic [7:0]            write_func,
  output logic [11:0]           write_vport,
  output logic                  write_valid,
  output logic [1:0]            write_flip,

  output logic [1:0]            query_way,
  output logic [7:0]            query_index,
  input  logic                  overlap_found,
  output logic                  relocation_write,
  output logic                  retry_grant,

  input  logic [3:0]            way_hit,
  input  logic [3:0]            way_empty,
  input  logic [3:0]            way_perr,
  input  logic [3:0][7:0]       way_func,
  input  logic [3:0][11:0]      way_vport,
  input  logic                  stash_hit,
  input  logic [SLOT_BITS-1:0]  stash_hit_slot,
  input  logic [7:0]            stash_hit_func,
  input  logic [11:0]           stash_hit_vport,
  input  logic [191:0]          relocation_word,
  input  logic [1:0]            relocation_perr,

  output logic                  stash_clear,
  output logic                  stash_alloc,
  output logic [151:0]          stash_alloc_key,
  output logic [7:0]            stash_alloc_func,
  output logic [11:0]           stash_alloc_vport,
  output logic [1:0]            stash_alloc_perr,
  output logic                  stash_update,
  output logic [SLOT_BITS-1:0]  stash_update_slot,
  output logic [7:0]            stash_update_func,
  output logic [11:0]           stash_update_vport,
  output logic                  stash_release,
  output logic [SLOT_BITS-1:0]  stash_release_slot,
  output logic                  stash_settle,
  output logic [SLOT_BITS-1:0]  stash_settle_slot,
  output logic [SLOT_BITS-1:0]  stash_read_slot,
  input  logic [151:0]          stash_read_key,
  input  logic [7:0]            stash_read_func,
  input  logic [11:0]           stash_read_vport,
  input  logic                  stash_read_valid,
  input  logic [1:0]            stash_read_perr,
  input  logic [DEPTH-1:0]      stash_valid,
  input  logic [DEPTH-1:0]      stash_motion,
  input  logic [COUNT_BITS-1:0] stash_free_count,
  input  logic [SLOT_BITS-1:0]  stash_free_slot
);

  typedef enum logic [3:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_START,
    STATE_PROBE,
    STATE_WAIT,
    STATE_DECIDE,
    STATE_WRITE,
    STATE_PUSH,
    STATE_RELOCATE,
    STATE_COMMIT,
    STATE_WRITTEN,
    STATE_FREE,
    STATE_LEFT_START,
    STATE_LEFT_SCAN,
    STATE_READ,
    STATE_RELOAD
  } state_t;

  typedef enum logic [2:0] {
    PHASE_INSERT,
    PHASE_DELETE,
    PHASE_SEARCH,
    PHASE_WALK,
    PHASE_LEFT,
    PHASE_READ,
    PHASE_LOC
  } phase_t;

  typedef enum logic [1:0] {
    WRITE_ENTRY,
    WRITE_ZERO,
    WRITE_LOCATION
  } write_kind_t;

  meta_word_t              relocation_meta;
  state_t                  state;
  state_t                  state_next;
  phase_t                  phase;
  phase_t                  phase_next;
  write_kind_t             write_kind;
  write_kind_t             write_kind_next;

  // command copy
  logic                    command_clk;
  logic                    accept;
  logic [3:0]              command_op;
  logic [151:0]            command_key;
  logic [7:0]              command_func;
  logic [11:0]             command_vport;
  logic                    command_entry_valid;
  logic [2:0]              command_way;
  logic [7:0]              command_index;
  logic [1:0]              command_flip;
  logic [15:0]             command_count;
  logic                    clear_command;

  // entry being worked on
  logic                    operand_clk;
  logic                    operand_load;
  logic [151:0]            operand_key_next;
  logic [7:0]              operand_func_next;
  logic [11:0]             operand_vport_next;
  logic [1:0]              operand_perr_next;
  logic [151:0]            operand_key;
  logic [7:0]              operand_func;
  logic [11:0]             operand_vport;
  logic [1:0]              operand_perr;
  logic [3:0][7:0]         operand_index;

  // walk
  logic [1:0]              target_way;
  logic [1:0]              target_way_next;
  logic [1:0]              victim_way;
  logic [4:0]              kicks;
  logic                    walk_moved;
  logic [SLOT_BITS-1:0]    motion_slot;
  logic [SLOT_BITS-1:0]    victim_slot;
  logic [DEPTH-1:0]        left_pending;
  logic [SLOT_BITS-1:0]    left_first;
  logic [SLOT_BITS-1:0]    left_slot;
  logic [2:0]              status;
  logic [2:0]              status_next;
  logic                    in_reload;
  logic                    reload_full;

  // probe results
  logic [5:0]              probe_tag;
  logic [3:0]              result_hit;
  logic [3:0]              result_empty;
  logic [3:0]              result_perr;
  logic [7:0]              result_func;
  logic [11:0]             result_vport;
  logic                    result_stash_hit;
  logic [SLOT_BITS-1:0]    result_stash_slot;
  logic [7:0]              result_stash_func;
  logic [11:0]             result_stash_vport;
  logic [1:0]              first_hit_way;
  logic [1:0]              first_empty_way;
  logic [7:0]              first_hit_func;
  logic [11:0]             first_hit_vport;

  // slot use
  logic                    probe_request;
  logic                    write_request;
  logic                    relocate_request;
  logic                    read_request;
  logic                    clear_request;
  logic                    reload_request;
  logic                    relocate_allowed;
  logic                    grant;
  logic                    relocate_conflict;
  logic                    access_made;
  logic [1:0]              relocate_guard;
  logic [7:0]              clear_index;
  logic [6:0]              wait_count;
  logic                    access_pending;

  // access of the slot after next, registered at the grant
  logic [3:0]              issue_read;
  logic [3:0]              issue_write;
  logic                    issue_explicit;
  logic [7:0]              issue_index;
  logic                    issue_capture;
  logic [1:0]              issue_capture_way;
  logic                    issue_probe;
  logic                    issue_relocate;
  logic                    issue_reload;
  logic                    issue_zero;
  logic                    issue_location;
  logic [3:0]              grant_read;
  logic [3:0]              grant_write;

  // reload lanes
  logic                    reload_start;
  logic                    reload_enable;
  logic                    reload_issue;
  logic                    reload_slot_request;
  logic [3:0]              reload_way_read;
  logic [3:0]              reload_way_write;
  logic [3:0][31:0]        reload_way_low;
  logic [31:0]             reload_main_low;
  logic [31:0]             reload_write_low;
  logic [11:0]             reload_write_vport;
  logic                    reload_stash_update;
  logic [SLOT_BITS-1:0]    reload_stash_slot;
  logic [11:0]             reload_stash_vport;
  logic                    reload_insert_needed;
  logic [31:0]             reload_insert_low;
  logic [11:0]             reload_insert_vport;
  logic                    reload_insert_done;
  logic                    reload_finished;

  // response
  logic                    finish;
  logic                    respond;
  logic [2:0]              respond_status;
  logic [7:0]              respond_func;
  logic [11:0]             respond_vport;
  logic                    respond_entry_valid;
  logic [2:0]              respond_way;
  logic [7:0]              respond_index;
  logic [151:0]            respond_key;
  logic                    respond_perr;
  logic                    response_clk;

  assign relocation_meta = meta_word_t'(relocation_word[63:0]);

  // take a command when idle
  assign accept = cmd_valid & cmd_ready;

  rse_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_op;
    command_key <= cmd_key;
    command_func <= cmd_func;
    command_vport <= cmd_vport;
    command_entry_valid <= cmd_entry_valid;
    command_way <= cmd_way;
    command_index <= cmd_index;
    command_flip <= cmd_flip;
    command_count <= cmd_count;
  end

  // operand registers
  rse_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_key <= operand_key_next;
    operand_func <= operand_func_next;
    operand_vport <= operand_vport_next;
    operand_perr <= operand_perr_next;
  end

  // pick the lowest hit and the lowest empty way
  always_comb begin
    first_hit_way = 2'd0;
    first_empty_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (result_hit[way]) begin
        first_hit_way = 2'(way);
      end
      if (result_empty[way]) begin
        first_empty_way = 2'(way);
      end
    end
  end

  always_comb begin
    first_hit_func = '0;
    first_hit_vport = '0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        first_hit_func = way_func[way];
        first_hit_vport = way_vport[way];
      end
    end
  end

  always_comb begin
    left_first = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (left_pending[slot]) begin
        left_first = SLOT_BITS'(slot);
      end
    end
  end

  // requests for the slot after next
  assign probe_request = state == STATE_PROBE;
  assign write_request = state == STATE_WRITE;
  assign relocate_request = state == STATE_RELOCATE;
  assign read_request = state == STATE_READ;
  assign clear_request = state == STATE_CLEAR;
  assign reload_request = reload_slot_request;

  // grant the slot after next, which the registered lk_next shows free
  // The sequence below advances on ahead_free alone where its state implies
  // the request, which keeps the reload's request out of those transitions.
  assign relocate_allowed = ahead_free && relocate_guard == 2'd0;
  assign grant = (ahead_free && (probe_request || write_request || read_request || clear_request || reload_request)) || (relocate_request && relocate_allowed);
  assign reload_issue = reload_request && ahead_free;

  always_comb begin
    grant_read = '0;
    grant_write = '0;
    if (grant) begin
      if (probe_request) begin
        grant_read = 4'b1111;
      end
      if (read_request) begin
        grant_read[command_way[1:0]] = 1'b1;
      end
      if (write_request && write_kind == WRITE_LOCATION) begin
        grant_write[command_way[1:0]] = 1'b1;
      end
      if ((write_request && write_kind != WRITE_LOCATION) || relocate_request) begin
        grant_write[target_way] = 1'b1;
      end
      if (clear_request) begin
        grant_write = 4'b1111;
      end
      if (reload_request) begin
        grant_read = reload_way_read;
        grant_write = reload_way_write;
      end
    end
  end

  // register the granted access for the index registers
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_read <= '0;
      issue_write <= '0;
      issue_explicit <= 1'b0;
      issue_capture <= 1'b0;
      issue_probe <= 1'b0;
      issue_relocate <= 1'b0;
      issue_reload <= 1'b0;
    end else begin
      issue_read <= grant_read;
      issue_write <= grant_write;
      issue_explicit <= grant && (clear_request || read_request || (write_request && write_kind == WRITE_LOCATION));
      issue_capture <= grant && ((probe_request && phase == PHASE_WALK) || read_request);
      issue_probe <= grant && probe_request;
      issue_relocate <= grant && relocate_request;
      issue_reload <= grant && reload_request;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= clear_request ? clear_index : command_index;
    issue_capture_way <= read_request ? command_way[1:0] : victim_way;
    issue_zero <= clear_request || (write_request && write_kind == WRITE_ZERO);
    issue_location <= write_request && write_kind == WRITE_LOCATION;
  end

  // confirm a relocation write one cycle before its slot
  // The lookup that reads in the slot before the write has its bucket index
  // registered only now, and lk_next has only now told about the slot after
  // the write. A write that such a lookup overlaps goes ahead only if that
  // slot is free for the retry; otherwise it is dropped and asked for again.
  assign query_way = target_way;
  assign query_index = operand_index[target_way];
  assign relocate_conflict = issue_relocate && overlap_found && !ahead_free;
  assign relocation_write = issue_relocate && !relocate_conflict;
  assign retry_grant = relocation_write && overlap_found;

  assign slot_read = issue_read;
  assign slot_write = issue_write & {4{!relocate_conflict}};
  assign slot_explicit = issue_explicit;
  assign slot_index = issue_index;
  assign slot_key = issue_reload ? {command_key[151:32], reload_main_low} : operand_key;
  assign slot_low_enable = issue_reload;
  assign slot_low = reload_way_low;
  assign slot_capture = issue_capture;
  assign slot_capture_way = issue_capture_way;

  // word to write
  always_comb begin
    write_key = operand_key;
    write_func = operand_func;
    write_vport = operand_vport;
    write_valid = 1'b1;
    write_flip = operand_perr;
    if (issue_zero) begin
      write_key = '0;
      write_func = '0;
      write_vport = '0;
      write_valid = 1'b0;
      write_flip = 2'b00;
    end else if (issue_location) begin
      write_key = command_key;
      write_func = command_func;
      write_vport = command_vport;
      write_valid = command_entry_valid;
      write_flip = command_flip;
    end else if (issue_reload) begin
      write_key = {command_key[151:32], reload_write_low};
      write_func = command_func;
      write_vport = reload_write_vport;
      write_flip = 2'b00;
    end
  end

  // count cycles in which a pending access found no slot
  // A relocation write counts as made only when it is confirmed.
  assign access_pending = probe_request || write_request || relocate_request || read_request || clear_request || reload_request || state == STATE_COMMIT;
  assign access_made = (grant && !relocate_request) || relocation_write;

  always_ff @(posedge clk) begin
    if (reset || !access_pending || access_made) begin
      wait_count <= '0;
      lk_hold <= 1'b0;
    end else begin
      if (wait_count != 7'(HOLD_LIMIT)) begin
        wait_count <= wait_count + 7'd1;
      end
      lk_hold <= wait_count >= 7'(HOLD_LIMIT - 1);
    end
  end

  // keep relocation writes four slots apart
  always_ff @(posedge clk) begin
    if (reset) begin
      relocate_guard <= '0;
    end else if (relocation_write) begin
      relocate_guard <= 2'd2;
    end else if (relocate_guard != 2'd0) begin
      relocate_guard <= relocate_guard - 2'd1;
    end
  end

  // probe results, the ways five cycles after the grant and the stash six
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_tag <= '0;
    end else begin
      probe_tag <= {probe_tag[4:0], grant && (probe_request || read_request)};
    end
  end

  always_ff @(posedge clk) begin
    if (probe_tag[4]) begin
      result_hit <= way_hit;
      result_empty <= way_empty;
      result_perr <= way_perr;
      result_func <= first_hit_func;
      result_vport <= first_hit_vport;
    end
    if (probe_tag[5]) begin
      result_stash_hit <= stash_hit;
      result_stash_slot <= stash_hit_slot;
      result_stash_func <= stash_hit_func;
      result_stash_vport <= stash_hit_vport;
    end
    if (issue_probe) begin
      operand_index <= slot_hash;
    end
  end

  // command sequence
  always_comb begin
    state_next = state;
    phase_next = phase;
    write_kind_next = write_kind;
    target_way_next = target_way;
    status_next = status;
    operand_load = 1'b0;
    operand_key_next = command_key;
    operand_func_next = command_func;
    operand_vport_next = command_vport;
    operand_perr_next = 2'b00;
    stash_clear = 1'b0;
    stash_alloc = 1'b0;
    stash_alloc_key = operand_key;
    stash_alloc_func = operand_func;
    stash_alloc_vport = operand_vport;
    stash_alloc_perr = operand_perr;
    stash_update = 1'b0;
    stash_update_slot = result_stash_slot;
    stash_update_func = operand_func;
    stash_update_vport = operand_vport;
    stash_release = 1'b0;
    stash_release_slot = motion_slot;
    stash_settle = 1'b0;
    stash_settle_slot = victim_slot;
    stash_read_slot = command_index[SLOT_BITS-1:0];
    reload_start = 1'b0;
    reload_insert_done = 1'b0;
    finish = 1'b0;
    respond_status = STATUS_DONE;
    respond_func = '0;
    respond_vport = '0;
    respond_entry_valid = 1'b0;
    respond_way = '0;
    respond_index = '0;
    respond_key = '0;
    respond_perr = 1'b0;

    case (state)
      STATE_CLEAR: begin
        if (ahead_free && clear_index == 8'd255) begin
          state_next = STATE_IDLE;
          finish = clear_command;
        end
      end

      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_START;
        end
      end

      STATE_START: begin
        operand_load = 1'b1;
        status_next = STATUS_DONE;
        case (command_op)
          OP_INSERT: begin
            phase_next = PHASE_INSERT;
            state_next = STATE_PROBE;
          end
          OP_DELETE: begin
            phase_next = PHASE_DELETE;
            state_next = STATE_PROBE;
          end
          OP_SEARCH: begin
            phase_next = PHASE_SEARCH;
            state_next = STATE_PROBE;
          end
          OP_READ_LOC: begin
            phase_next = PHASE_READ;
            stash_read_slot = command_index[SLOT_BITS-1:0];
            if (command_way < 3'd4) begin
              state_next = STATE_READ;
            end else if (command_way == WAY_STASH && command_index < 8'(DEPTH)) begin
              finish = 1'b1;
              respond_key = stash_read_key & {152{stash_read_valid}};
              respond_func = stash_read_func & {8{stash_read_valid}};
              respond_vport = stash_read_vport & {12{stash_read_valid}};
              respond_entry_valid = stash_read_valid;
              respond_perr = |stash_read_perr & stash_read_valid;
              respond_way = command_way;
              respond_index = command_index;
              state_next = STATE_IDLE;
            end else begin
              finish = 1'b1;
              respond_status = STATUS_BAD;
              state_next = STATE_IDLE;
            end
          end
          OP_WRITE_LOC: begin
            phase_next = PHASE_LOC;
            write_kind_next = WRITE_LOCATION;
            if (command_way < 3'd4) begin
              state_next = STATE_WRITE;
            end else begin
              finish = 1'b1;
              respond_status = STATUS_BAD;
              state_next = STATE_IDLE;
            end
          end
          OP_CLEAR: begin
            stash_clear = 1'b1;
            state_next = STATE_CLEAR;
          end
          OP_RELOAD: begin
            reload_start = 1'b1;
            state_next = STATE_RELOAD;
          end
          default: begin
            finish = 1'b1;
            respond_status = STATUS_BAD;
            state_next = STATE_IDLE;
          end
        endcase
      end

      STATE_PROBE: begin
        if (ahead_free) begin
          state_next = STATE_WAIT;
        end
      end

      STATE_READ: begin
        if (ahead_free) begin
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (probe_tag[5]) begin
          state_next = STATE_DECIDE;
        end
      end

      STATE_DECIDE: begin
        case (phase)
          PHASE_INSERT: begin
            write_kind_next = WRITE_ENTRY;
            if (result_hit != 4'b0000) begin
              target_way_next = first_hit_way;
              status_next = STATUS_UPDATED;
              state_next = STATE_WRITE;
            end else if (result_stash_hit) begin
              stash_update = 1'b1;
              finish = 1'b1;
              respond_status = STATUS_UPDATED;
            end else if (result_empty != 4'b0000) begin
              target_way_next = first_empty_way;
              status_next = STATUS_DONE;
              state_next = STATE_WRITE;
            end else if (stash_free_count < COUNT_BITS'(STASH_RESERVED)) begin
              finish = 1'b1;
              respond_status = STATUS_FULL;
            end else begin
              stash_alloc = 1'b1;
              phase_next = PHASE_WALK;
              state_next = STATE_PROBE;
            end
          end

          PHASE_DELETE: begin
            write_kind_next = WRITE_ZERO;
            if (result_hit != 4'b0000) begin
              target_way_next = first_hit_way;
              state_next = STATE_WRITE;
            end else if (result_stash_hit) begin
              stash_release = 1'b1;
              stash_release_slot = result_stash_slot;
              state_next = STATE_LEFT_START;
            end else begin
              finish = 1'b1;
              respond_status = STATUS_NOT_FOUND;
            end
          end

          PHASE_SEARCH: begin
            finish = 1'b1;
            if (result_hit != 4'b0000) begin
              respond_func = result_func;
              respond_vport = result_vport;
              respond_entry_valid = 1'b1;
              respond_way = {1'b0, first_hit_way};
              respond_index = operand_index[first_hit_way];
            end else if (result_stash_hit) begin
              respond_func = result_stash_func;
              respond_vport = result_stash_vport;
              respond_entry_valid = 1'b1;
              respond_way = WAY_STASH;
              respond_index = 8'(result_stash_slot);
            end else begin
              respond_status = STATUS_NOT_FOUND;
            end
          end

          PHASE_WALK: begin
            if (result_empty != 4'b0000) begin
              target_way_next = first_empty_way;
              state_next = STATE_RELOCATE;
            end else begin
              target_way_next = victim_way;
              state_next = STATE_PUSH;
            end
          end

          PHASE_LEFT: begin
            if (result_empty != 4'b0000) begin
              target_way_next = first_empty_way;
              state_next = STATE_RELOCATE;
            end else begin
              state_next = STATE_LEFT_SCAN;
            end
          end

          PHASE_READ: begin
            finish = 1'b1;
            respond_key = {relocation_meta.vni, relocation_word[191:64]};
            respond_func = relocation_meta.func;
            respond_vport = relocation_meta.vport;
            respond_entry_valid = relocation_meta.valid;
            respond_way = command_way;
            respond_index = command_index;
            respond_perr = result_perr[command_way[1:0]];
          end

          default: begin
            finish = 1'b1;
            respond_status = STATUS_BAD;
          end
        endcase
        if (finish) begin
          state_next = STATE_IDLE;
        end
      end

      STATE_WRITE: begin
        if (ahead_free) begin
          if (phase == PHASE_DELETE) begin
            state_next = STATE_LEFT_START;
          end else begin
            finish = 1'b1;
            respond_status = status;
            state_next = STATE_IDLE;
          end
        end
      end

      STATE_PUSH: begin
        stash_alloc = 1'b1;
        stash_alloc_key = {relocation_meta.vni, relocation_word[191:64]};
        stash_alloc_func = relocation_meta.func;
        stash_alloc_vport = relocation_meta.vport;
        stash_alloc_perr = relocation_perr;
        state_next = STATE_RELOCATE;
      end

      STATE_RELOCATE: begin
        if (relocate_allowed) begin
          state_next = STATE_COMMIT;
        end
      end

      STATE_COMMIT: begin
        if (relocate_conflict) begin
          state_next = STATE_RELOCATE;
        end else begin
          state_next = STATE_WRITTEN;
        end
      end

      // free the entry's stash slot one cycle after the write
      STATE_WRITTEN: begin
        state_next = STATE_FREE;
      end

      STATE_FREE: begin
        stash_release = 1'b1;
        stash_release_slot = phase == PHASE_LEFT ? left_slot : motion_slot;
        if (phase == PHASE_LEFT) begin
          state_next = STATE_LEFT_SCAN;
        end else if (!walk_moved) begin
          finish = 1'b1;
          state_next = STATE_IDLE;
        end else begin
          operand_load = 1'b1;
          operand_key_next = {relocation_meta.vni, relocation_word[191:64]};
          operand_func_next = relocation_meta.func;
          operand_vport_next = relocation_meta.vport;
          operand_perr_next = relocation_perr;
          if (kicks == 5'(MAX_KICKS - 1)) begin
            stash_settle = 1'b1;
            stash_settle_slot = victim_slot;
            finish = 1'b1;
            state_next = STATE_IDLE;
          end else begin
            state_next = STATE_PROBE;
          end
        end
      end

      STATE_LEFT_START: begin
        state_next = STATE_LEFT_SCAN;
      end

      STATE_LEFT_SCAN: begin
        stash_read_slot = left_first;
        if (left_pending == '0) begin
          finish = 1'b1;
          state_next = STATE_IDLE;
        end else begin
          operand_load = 1'b1;
          operand_key_next = stash_read_key;
          operand_func_next = stash_read_func;
          operand_vport_next = stash_read_vport;
          operand_perr_next = stash_read_perr;
          phase_next = PHASE_LEFT;
          state_next = STATE_PROBE;
        end
      end

      STATE_RELOAD: begin
        if (reload_insert_needed) begin
          operand_load = 1'b1;
          operand_key_next = {command_key[151:32], reload_insert_low};
          operand_vport_next = reload_insert_vport;
          phase_next = PHASE_INSERT;
          state_next = STATE_PROBE;
        end else if (reload_finished) begin
          finish = 1'b1;
          respond_status = reload_full ? STATUS_FULL : STATUS_DONE;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // an insert inside a reload returns to the lanes instead of answering
    if (finish && in_reload) begin
      reload_insert_done = 1'b1;
      state_next = STATE_RELOAD;
    end
    if (reload_enable) begin
      stash_update = reload_stash_update;
      stash_update_slot = reload_stash_slot;
      stash_update_func = command_func;
      stash_update_vport = reload_stash_vport;
    end
  end

  assign respond = finish && !in_reload;

  // sequence registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      reload_enable <= 1'b0;
      phase <= PHASE_INSERT;
      write_kind <= WRITE_ENTRY;
      clear_index <= '0;
      clear_command <= 1'b0;
      in_reload <= 1'b0;
      reload_full <= 1'b0;
      cmd_ready <= 1'b0;
      shard_ready <= 1'b0;
    end else begin
      state <= state_next;
      reload_enable <= state_next == STATE_RELOAD;
      phase <= phase_next;
      write_kind <= write_kind_next;
      cmd_ready <= state_next == STATE_IDLE;
      shard_ready <= state_next != STATE_CLEAR;
      if (state == STATE_CLEAR && ahead_free) begin
        clear_index <= clear_index + 8'd1;
      end
      if (state == STATE_START) begin
        clear_command <= command_op == OP_CLEAR;
      end
      if (state == STATE_RELOAD && reload_insert_needed) begin
        in_reload <= 1'b1;
      end else if (reload_insert_done) begin
        in_reload <= 1'b0;
      end
      if (reload_start) begin
        reload_full <= 1'b0;
      end else if (reload_insert_done && respond_status == STATUS_FULL) begin
        reload_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    target_way <= target_way_next;
    status <= status_next;
    if (stash_alloc && state == STATE_DECIDE) begin
      motion_slot <= stash_free_slot;
      kicks <= '0;
      victim_way <= 2'd0;
    end
    if (state == STATE_DECIDE && phase == PHASE_WALK) begin
      walk_moved <= result_empty == 4'b0000;
    end
    if (state == STATE_PUSH) begin
      victim_slot <= stash_free_slot;
    end
    if (state == STATE_FREE && phase == PHASE_WALK && walk_moved) begin
      motion_slot <= victim_slot;
      kicks <= kicks + 5'd1;
      victim_way <= victim_way + 2'd1;
    end
    if (state == STATE_LEFT_START) begin
      left_pending <= stash_valid & ~stash_motion;
    end
    if (state == STATE_LEFT_SCAN && left_pending != '0) begin
      left_pending[left_first] <= 1'b0;
      left_slot <= left_first;
    end
  end

  // response registers, zero while not valid
  // The top ORs the responses of all eight shards, so they are cleared in
  // reset as well, and never keep their power-up values.
  rse_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond | rsp_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

  always_ff @(posedge response_clk) begin
    if (respond && !reset) begin
      rsp_status <= respond_status;
      rsp_func <= respond_func;
      rsp_vport <= respond_vport;
      rsp_entry_valid <= respond_entry_valid;
      rsp_way <= respond_way;
      rsp_index <= respond_index;
      rsp_key <= respond_key;
      rsp_perr <= respond_perr;
    end else begin
      rsp_status <= '0;
      rsp_func <= '0;
      rsp_vport <= '0;
      rsp_entry_valid <= 1'b0;
      rsp_way <= '0;
      rsp_index <= '0;
      rsp_key <= '0;
      rsp_perr <= 1'b0;
    end
  end

  // reload lanes
  rse_engine_reload #(
    .DEPTH (DEPTH)
  ) u_reload (
    .clk                (clk),
    .reset              (reset),
    .shard_id           (shard_id),
    .start              (reload_start),
    .base_key           (command_key),
    .base_vport         (command_vport),
    .count              (command_count),
    .enable             (reload_enable),
    .issue              (reload_issue),
    .request            (reload_slot_request),
    .way_read           (reload_way_read),
    .way_write          (reload_way_write),
    .way_low            (reload_way_low),
    .main_low           (reload_main_low),
    .write_low          (reload_write_low),
    .write_vport        (reload_write_vport),
    .way_hit            (way_hit),
    .stash_hit          (stash_hit),
    .stash_hit_slot     (stash_hit_slot),
    .stash_update       (reload_stash_update),
    .stash_update_slot  (reload_stash_slot),
    .stash_update_vport (reload_stash_vport),
    .insert_needed      (reload_insert_needed),
    .insert_low         (reload_insert_low),
    .insert_vport       (reload_insert_vport),
    .insert_done        (reload_insert_done),
    .finished           (reload_finished)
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

  // relocation writes stay four slots apart, a confirmed write leaves its retry
  // a free slot, and a walk never takes a reserved stash slot
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(relocation_write && relocate_guard != 2'd0));
      assert (!(retry_grant && !ahead_free));
      assert (!(issue_relocate && state != STATE_COMMIT));
      assert (!(stash_alloc && stash_free_count == '0));
    end
  end
`endif

endmodule

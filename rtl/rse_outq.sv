// Descriptor queue and header credit

module rse_outq
  import rse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // descriptor from the rule stage, cycle 15
  input  logic                 in_valid,
  input  desc_t                in_desc,
  input  logic [TAG_BITS-1:0]  in_tag,

  // descriptor link
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [DESC_BITS-1:0] desc_data,
  output logic [TAG_BITS-1:0]  desc_tag,

  // credit
  input  logic                 accepted,
  input  logic                 ready_q,
  output logic                 credit_ok
);

  // The head register is one of the OUTQ_DEPTH places.
  localparam int BODY_DEPTH = OUTQ_DEPTH - 1;
  localparam int WORD_BITS = DESC_BITS - 8 + TAG_BITS;

  logic [WORD_BITS-1:0] body [BODY_DEPTH];
  logic [BODY_DEPTH-1:0] body_clk;
  logic [BODY_DEPTH-1:0] body_load;
  logic [BODY_DEPTH-1:0] write_ptr;
  logic [BODY_DEPTH-1:0] read_ptr;
  logic [4:0] body_count;
  logic body_empty;
  logic head_from_input;
  logic body_single;
  logic [BODY_DEPTH-1:0] write_ptr_next;
  logic [BODY_DEPTH-1:0] read_ptr_next;
  logic [4:0] body_count_up;
  logic [4:0] body_count_down;

  logic head_valid;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] body_head;
  logic [WORD_BITS-1:0] in_word;
  logic head_load;
  logic head_clk;

  // next state for each value of desc_ready, selected by it at the end
  logic [1:0] head_load_if;
  logic [1:0] head_valid_if;
  logic body_write;
  logic [1:0] body_read_if;
  logic [1:0] body_empty_if;
  logic [1:0][BODY_DEPTH-1:0] read_ptr_if;
  logic [1:0][4:0] body_count_if;

  logic [4:0] outstanding;
  logic [1:0][4:0] outstanding_if;
  logic [5:0] committed;

  // The reserved descriptor bits are zero and are not stored.
  assign in_word = {in_desc[DESC_BITS-1:8], in_tag};

  assign body_single = (body_count == 5'd1);

  // Queue control. The head is free when it is empty or popped, so both
  // outcomes are worked out from registers and desc_ready only selects one.
  // The body pointers are one-hot rings, which step without an adder.
  // A descriptor that arrives while the head is valid and the body empty is
  // written into the body whatever desc_ready does, so the write side never
  // waits for it. If the head is popped, the descriptor also goes straight
  // to the head and its body entry is read out in the same cycle.
  assign write_ptr_next = {write_ptr[BODY_DEPTH-2:0], write_ptr[BODY_DEPTH-1]};
  assign read_ptr_next = {read_ptr[BODY_DEPTH-2:0], read_ptr[BODY_DEPTH-1]};
  assign body_count_up = body_count + 5'd1;
  assign body_count_down = body_count - 5'd1;

  assign body_write = in_valid & (~body_empty | head_valid);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      automatic logic head_free = (r == 1) | ~head_valid;
      head_load_if[r] = head_free & (~body_empty | in_valid);
      head_valid_if[r] = head_free ? (~body_empty | in_valid) : head_valid;
      body_read_if[r] = head_free & (~body_empty | body_write);
      read_ptr_if[r] = body_read_if[r] ? read_ptr_next : read_ptr;
      body_empty_if[r] = body_empty ? ~body_write | body_read_if[r] : body_single & body_read_if[r] & ~body_write;
      case ({body_write, body_read_if[r]})
        2'b10: body_count_if[r] = body_count_up;
        2'b01: body_count_if[r] = body_count_down;
        default: body_count_if[r] = body_count;
      endcase
    end
  end

  assign head_load = head_load_if[desc_ready];

  // oldest body entry
  always_comb begin
    body_head = '0;
    for (int e = 0; e < BODY_DEPTH; e++) begin
      body_head |= {WORD_BITS{read_ptr[e]}} & body[e];
    end
  end

  // head register, loaded straight from the rule stage when the body is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_if[desc_ready];
    end
  end

  // A clock gate takes the load, so that desc_ready drives one enable
  // rather than the select of every head bit.
  rse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  // A copy of the empty flag drives the selects of the head word, apart
  // from the control logic.
  always_ff @(posedge head_clk) begin
    head <= head_from_input ? in_word : body_head;
  end

  assign desc_valid = head_valid;
  assign desc_data = {head[WORD_BITS-1:TAG_BITS], 8'd0};
  assign desc_tag = head[TAG_BITS-1:0];

  // body pointers, and the empty flag kept beside the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= BODY_DEPTH'(1);
      read_ptr <= BODY_DEPTH'(1);
      body_count <= '0;
      body_empty <= 1'b1;
      head_from_input <= 1'b1;
    end else begin
      if (body_write) begin
        write_ptr <= write_ptr_next;
      end
      read_ptr <= read_ptr_if[desc_ready];
      body_count <= body_count_if[desc_ready];
      body_empty <= body_empty_if[desc_ready];
      head_from_input <= body_empty_if[desc_ready];
    end
  end

  // Body entries, one clock gate each. Every descriptor is written at the
  // write pointer, also one that goes straight to an empty head, so the gates
  // need no more than in_valid. Only a body write moves the pointer, and the
  // credit keeps the entry under it free.
  for (genvar e = 0; e < BODY_DEPTH; e++) begin : g_entry
    logic [WORD_BITS-1:0] stored;

    assign body_load[e] = in_valid & write_ptr[e];

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (body_load[e]),
      .scan_en     (scan_en),
      .gated_clk   (body_clk[e])
    );

    always_ff @(posedge body_clk[e]) begin
      stored <= in_word;
    end

    assign body[e] = stored;
  end

  // Headers accepted and not yet popped. The count lags the ingress by one
  // cycle, and the credit assumes a header in every cycle that hdr_ready is
  // high and no pop, so the queue holds every header that it lets in. Both
  // counts are worked out from registers, and desc_ready only selects one.
  assign outstanding_if[0] = outstanding + 5'(accepted);
  assign outstanding_if[1] = outstanding + 5'(accepted) - 5'(head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_if[desc_ready];
    end
  end

  assign committed = 6'(outstanding) + 6'(accepted) + 6'(ready_q);
  assign credit_ok = (committed < 6'(OUTQ_DEPTH));

`ifndef SYNTHESIS
  // The flops start unknown, and so do the reset flops before them, which
  // can show a short reset of their own. The checks wait for a reset held
  // four cycles, longer than those start values can make one.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // no overflow, and a stable offer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !body_write || body_read_if[desc_ready] || (body_count < 5'(BODY_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !in_valid || (6'(outstanding) + 6'(accepted) <= 6'(OUTQ_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !$past(desc_valid && !desc_ready) || (desc_valid && desc_data == $past(desc_data) && desc_tag == $past(desc_tag)));
`endif

endmodule

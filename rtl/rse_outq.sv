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
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [4:0] body_count;
  logic body_empty;
  logic body_write;
  logic body_read;

  logic head_valid;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] body_head;
  logic [WORD_BITS-1:0] in_word;
  logic head_free;
  logic head_load;
  logic pop;

  logic [4:0] outstanding;
  logic [5:0] committed;

  // The reserved descriptor bits are zero and are not stored.
  assign in_word = {in_desc[DESC_BITS-1:8], in_tag};

  assign pop = head_valid & desc_ready;
  assign head_free = ~head_valid | desc_ready;
  assign body_empty = (body_count == '0);
  assign head_load = head_free & (~body_empty | in_valid);
  assign body_read = head_free & ~body_empty;
  assign body_write = in_valid & ~(body_empty & head_free);

  // oldest body entry
  always_comb begin
    body_head = '0;
    for (int e = 0; e < BODY_DEPTH; e++) begin
      if (read_ptr == 5'(e)) begin
        body_head = body[e];
      end
    end
  end

  // head register, loaded straight from the rule stage when the body is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~body_empty | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= body_empty ? in_word : body_head;
    end
  end

  assign desc_valid = head_valid;
  assign desc_data = {head[WORD_BITS-1:TAG_BITS], 8'd0};
  assign desc_tag = head[TAG_BITS-1:0];

  // body pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      body_count <= '0;
    end else begin
      if (body_write) begin
        write_ptr <= (write_ptr == 5'(BODY_DEPTH - 1)) ? '0 : write_ptr + 5'd1;
      end
      if (body_read) begin
        read_ptr <= (read_ptr == 5'(BODY_DEPTH - 1)) ? '0 : read_ptr + 5'd1;
      end
      body_count <= body_count + 5'(body_write) - 5'(body_read);
    end
  end

  // body entries, one clock gate each
  for (genvar e = 0; e < BODY_DEPTH; e++) begin : g_entry
    logic [WORD_BITS-1:0] stored;

    assign body_load[e] = body_write & (write_ptr == 5'(e));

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
  // high and no pop, so the queue holds every header that it lets in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(accepted) - 5'(pop);
    end
  end

  assign committed = 6'(outstanding) + 6'(accepted) + 6'(ready_q);
  assign credit_ok = (committed < 6'(OUTQ_DEPTH));

  // no overflow, and a stable offer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !body_write || body_read || (body_count < 5'(BODY_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !in_valid || (6'(outstanding) + 6'(accepted) <= 6'(OUTQ_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !$past(desc_valid && !desc_ready) || (desc_valid && desc_data == $past(desc_data) && desc_tag == $past(desc_tag)));

endmodule

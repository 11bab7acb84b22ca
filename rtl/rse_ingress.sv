// Header ingress port

module rse_ingress
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_early_n,
  input  logic                scan_en,

  // header link
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [HDR_BITS-1:0] hdr_data,
  input  logic [TAG_BITS-1:0] hdr_tag,

  // admission
  input  logic                admit,
  input  logic                slot_claim,
  input  logic                rule_claim,
  output logic                ready_q,

  // cycle 0 register
  output logic                valid0,
  output logic                flag0,
  output logic [HDR_BITS-1:0] data0,
  output logic [TAG_BITS-1:0] tag0
);

  logic accept;
  logic gated_clk;
  logic rule_slot_q;

  // Clear the ready register one cycle before the logic behind the port
  // enters reset, so that no header is taken into logic in reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= admit & ~slot_claim;
    end
  end

  assign hdr_ready = ready_q;
  assign accept = hdr_valid & hdr_ready;

  // header and tag register
  rse_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data0 <= hdr_data;
    tag0 <= hdr_tag;
  end

  // slot valid and rule-access flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      rule_slot_q <= 1'b0;
      flag0 <= 1'b0;
    end else begin
      valid0 <= accept;
      rule_slot_q <= rule_claim;
      flag0 <= rule_slot_q;
    end
  end

endmodule

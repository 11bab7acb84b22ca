// Two-flop synchronizer

module rse_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // sample, then settle
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule

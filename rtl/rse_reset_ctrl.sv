// Reset control of one clock domain

module rse_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_logic_n
);

  logic rst_async_n;
  logic stage1_n;

  rse_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_async_n)
  );

  // Retime the assertion as well, so that every flop behind this domain
  // enters reset on the same edge and no command is left partly reset.
  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    rst_early_n <= stage1_n;
    rst_logic_n <= rst_early_n;
  end

endmodule

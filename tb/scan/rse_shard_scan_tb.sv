// Scan flush bench of the shard netlist

`timescale 1ns/1ps

module rse_shard_scan_tb;

  logic       clock;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // hold every functional input at rest
  rse_shard dut (
    .clk(clock),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shard_id(3'd0),
    .lk_valid(1'b0),
    .lk_key(152'd0),
    .lk_next(1'b0),
    .lk_hold(),
    .res_valid(),
    .res_hit(),
    .res_func(),
    .res_vport(),
    .res_perr(),
    .res_retried(),
    .shard_ready(),
    .all_access(),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_op(4'd0),
    .cmd_key(152'd0),
    .cmd_func(8'd0),
    .cmd_vport(12'd0),
    .cmd_entry_valid(1'b0),
    .cmd_way(3'd0),
    .cmd_index(8'd0),
    .cmd_flip(2'd0),
    .cmd_count(16'd0),
    .rsp_valid(),
    .rsp_status(),
    .rsp_func(),
    .rsp_vport(),
    .rsp_entry_valid(),
    .rsp_way(),
    .rsp_index(),
    .rsp_key(),
    .rsp_perr()
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clock(clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// Scan flush bench of the top netlist

`timescale 1ns/1ps

module rse_top_scan_tb;

  logic       clock;
  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  // shift both clock domains on one clock and hold every functional input at rest
  rse_top dut (
    .clk(clock),
    .rst_n(1'b1),
    .mgmt_clk(clock),
    .mgmt_rst_n(1'b1),
    .hdr_valid(1'b0),
    .hdr_ready(),
    .hdr_data(1024'd0),
    .hdr_tag(16'd0),
    .desc_valid(),
    .desc_ready(1'b0),
    .desc_data(),
    .desc_tag(),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_err(),
    .csr_rdata(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.CHAINS(9)) u_flush (
    .clock(clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

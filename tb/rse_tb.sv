// Barletta-RSE top-level testbench

`timescale 1ns/1ps

module rse_tb;

  import rse_tb_env_pkg::rse_tb_env;

  real period_ns = 0.8889;
  real mgmt_period_ns = 5.0;
  real mgmt_phase_ns = 1.37;

  rse_tb_if bus ();
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  rse_tb_env env;

  rse_top dut (
    .clk        (bus.clk),
    .rst_n      (bus.rst_n),
    .mgmt_clk   (bus.mgmt_clk),
    .mgmt_rst_n (bus.mgmt_rst_n),
    .hdr_valid  (bus.hdr_valid),
    .hdr_ready  (bus.hdr_ready),
    .hdr_data   (bus.hdr_data),
    .hdr_tag    (bus.hdr_tag),
    .desc_valid (bus.desc_valid),
    .desc_ready (bus.desc_ready),
    .desc_data  (bus.desc_data),
    .desc_tag   (bus.desc_tag),
    .csr_req    (bus.csr_req),
    .csr_write  (bus.csr_write),
    .csr_addr   (bus.csr_addr),
    .csr_wdata  (bus.csr_wdata),
    .csr_ack    (bus.csr_ack),
    .csr_err    (bus.csr_err),
    .csr_rdata  (bus.csr_rdata),
    .scan_en    (scan_en),
    .test_mode  (bus.test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Set every input before time advances
  initial begin
    bus.clk = 0;
    bus.mgmt_clk = 0;
    bus.rst_n = 0;
    bus.mgmt_rst_n = 0;
    bus.hdr_valid = 0;
    bus.hdr_data = '0;
    bus.hdr_tag = '0;
    bus.desc_ready = 0;
    bus.csr_req = 0;
    bus.csr_write = 0;
    bus.csr_addr = '0;
    bus.csr_wdata = '0;
    bus.test_mode = 0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1 || period_ns > 100.0) period_ns = 0.8889;
    end
    env = new(bus, period_ns);
    fork
      env.run();
    join_none
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #(mgmt_phase_ns);
    forever #(mgmt_period_ns / 2.0) bus.mgmt_clk = ~bus.mgmt_clk;
  end

endmodule

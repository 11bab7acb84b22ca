// Ports of the engine as the testbench sees them

`timescale 1ns/1ps

interface rse_tb_if;
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;
  logic hdr_valid;
  logic hdr_ready;
  logic [1023:0] hdr_data;
  logic [15:0] hdr_tag;
  logic desc_valid;
  logic desc_ready;
  logic [47:0] desc_data;
  logic [15:0] desc_tag;
  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic csr_err;
  logic [31:0] csr_rdata;
  logic test_mode;
endinterface

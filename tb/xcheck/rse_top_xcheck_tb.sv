// Unknown-value check of the top after reset

`timescale 1ns/1ps

module rse_top_xcheck_tb;
  import rse_pkg::*;

  localparam realtime CORE_PERIOD = 0.888ns;
  localparam realtime MGMT_PERIOD = 5ns;
  localparam int REPORT_LIMIT = 10;

  logic                 clk = 0;
  logic                 rst_n = 1;
  logic                 mgmt_clk = 0;
  logic                 mgmt_rst_n = 1;
  logic                 hdr_valid = 0;
  logic                 hdr_ready;
  logic [HDR_BITS-1:0]  hdr_data = '0;
  logic [TAG_BITS-1:0]  hdr_tag = '0;
  logic                 desc_valid;
  logic                 desc_ready = 0;
  logic [DESC_BITS-1:0] desc_data;
  logic [TAG_BITS-1:0]  desc_tag;
  logic                 csr_req = 0;
  logic                 csr_write = 0;
  logic [15:0]          csr_addr = '0;
  logic [31:0]          csr_wdata = '0;
  logic                 csr_ack;
  logic                 csr_err;
  logic [31:0]          csr_rdata;
  logic [8:0]           scan_out;

  rse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_tag(hdr_tag),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_tag(desc_tag),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_err(csr_err),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

  // Control outputs of the interface document's port table, by clock
  bit checking = 0;
  int core_cycles = 0;
  int mgmt_cycles = 0;
  int unknown = 0;
  int headers = 0;
  int descriptors = 0;
  int hits = 0;

  function automatic void expect_known(string name, logic [DESC_BITS-1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $error("xcheck: %s is %0h in core cycle %0d, management cycle %0d", name, value, core_cycles, mgmt_cycles);
      end
    end
  endfunction

  always @(posedge clk) begin
    core_cycles++;
    if (checking) begin
      expect_known("hdr_ready", hdr_ready);
      expect_known("desc_valid", desc_valid);
      if (desc_valid === 1'b1) begin
        expect_known("desc_data", desc_data);
        expect_known("desc_tag", desc_tag);
      end
    end
    if (hdr_valid && hdr_ready === 1'b1) headers++;
    if (desc_valid === 1'b1 && desc_ready) begin
      descriptors++;
      if (desc_data[47:46] === 2'd0) hits++;
    end
  end

  always @(posedge mgmt_clk) begin
    mgmt_cycles++;
    if (checking) begin
      expect_known("csr_ack", csr_ack);
      expect_known("csr_err", csr_err);
      expect_known("csr_rdata", csr_rdata);
    end
  end

  // register access on the management clock
  task automatic csr(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(negedge mgmt_clk);
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (csr_ack !== 1'b1 && csr_err !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      $fatal(1, "xcheck: no answer to the access of 0x%04h", address);
    end
    rdata = csr_rdata;
    error = csr_err === 1'b1;
    @(negedge mgmt_clk);
    csr_req = 0;
  endtask

  task automatic csr_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    csr(1, address, data, rdata, error);
    if (error) begin
      $fatal(1, "xcheck: write of 0x%04h refused", address);
    end
  endtask

  task automatic csr_read_word(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    csr(0, address, '0, rdata, error);
  endtask

  // wait for every shard and the rule table to be ready
  task automatic wait_ready();
    logic [31:0] status;
    bit error;
    for (int tries = 0; tries < 100; tries++) begin
      csr_read_word(ADDR_CORE_STATUS, status, error);
      if (!error && status[0] === 1'b1) begin
        $display("xcheck: core ready at %0t", $realtime);
        return;
      end
    end
    $fatal(1, "xcheck: the core never became ready");
  endtask

  // RoCE v1 header for a GID, or one with no supported form
  function automatic logic [HDR_BITS-1:0] header(bit roce, logic [127:0] gid);
    logic [HDR_BITS-1:0] data;
    for (int word = 0; word < HDR_BITS / 32; word++) begin
      data[word * 32 +: 32] = $urandom;
    end
    if (roce) begin
      data[HDR_BITS - 8 * 12 - 1 -: 16] = 16'h8915;
      data[HDR_BITS - 8 * 38 - 1 -: 128] = gid;
    end else begin
      data[HDR_BITS - 8 * 12 - 1 -: 16] = 16'h0806;
    end
    return data;
  endfunction

  // offer headers and take descriptors for a number of core cycles
  task automatic traffic(int cycles, int offer_percent, int ready_percent, logic [127:0] gid);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (!hdr_valid || hdr_ready === 1'b1) begin
        hdr_valid = $urandom_range(99) < offer_percent;
        hdr_tag = $urandom;
        case ($urandom_range(2))
          0: hdr_data = header(1, gid);
          1: hdr_data = header(1, {$urandom, $urandom, $urandom, $urandom});
          default: hdr_data = header(0, '0);
        endcase
      end
      desc_ready = $urandom_range(99) < ready_percent;
    end
    @(negedge clk);
    hdr_valid = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    logic [31:0] rdata;
    bit error;
    logic [127:0] gid;

    $timeformat(-9, 3, " ns", 0);

    // assert both resets and hold them until every flop has taken them
    $display("xcheck: resets asserted");
    #0.1ns;
    rst_n = 0;
    mgmt_rst_n = 0;
    repeat (8) @(posedge mgmt_clk);
    checking = 1;
    $display("xcheck: checking from %0t (%0d core cycles into reset)", $time, core_cycles);
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    $display("xcheck: resets released at %0t", $realtime);

    // idle through the clear walks, then configure
    csr_read_word(ADDR_ID, rdata, error);
    $display("xcheck: ID reads 0x%08h", rdata);
    csr_read_word(16'h0008, rdata, error);
    if (!error) begin
      $error("xcheck: an unmapped address was not refused");
    end
    wait_ready();
    csr_write_word(ADDR_MISS_ACTION, 32'h0000_1005);
    csr_write_word(16'h0400 + 4 * 8'h21, 32'h4000_0123);
    gid = {$urandom, $urandom, $urandom, $urandom};
    csr_write_word(ADDR_KEY0, gid[31:0]);
    csr_write_word(ADDR_KEY0 + 4, gid[63:32]);
    csr_write_word(ADDR_KEY0 + 8, gid[95:64]);
    csr_write_word(ADDR_KEY0 + 12, gid[127:96]);
    csr_write_word(ADDR_KEY0 + 16, 32'd0);
    csr_write_word(ADDR_ENTRY, {11'd0, 1'b1, 12'h456, 8'h21});
    csr_write_word(ADDR_CMD, {28'd0, OP_INSERT});
    idle(40);

    // traffic, with register reads alongside
    $display("xcheck: traffic at %0t", $realtime);
    fork
      traffic(400, 80, 70, gid);
      begin
        csr_read_word(ADDR_CMD_STATUS, rdata, error);
        csr_read_word(16'h0200, rdata, error);
        csr_read_word(16'h0400 + 4 * 8'h21, rdata, error);
      end
    join
    idle(100);

    // core reset alone, then traffic again
    $display("xcheck: core reset at %0t", $realtime);
    @(negedge clk);
    rst_n = 0;
    fork
      idle(12);
      csr_read_word(ADDR_CORE_STATUS, rdata, error);
    join
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    traffic(200, 50, 50, gid);
    idle(60);

    // management reset alone
    $display("xcheck: management reset at %0t", $realtime);
    @(negedge mgmt_clk);
    mgmt_rst_n = 0;
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    csr_read_word(ADDR_PORT_STATUS, rdata, error);
    traffic(100, 50, 100, gid);
    idle(100);

    $display("xcheck: %0d core and %0d management cycles, %0d headers, %0d descriptors (%0d steered)",
             core_cycles, mgmt_cycles, headers, descriptors, hits);
    if (unknown != 0 || headers == 0 || descriptors == 0) begin
      $display("XCHECK FAIL: %0d unknown control samples", unknown);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "xcheck: watchdog");
  end

endmodule

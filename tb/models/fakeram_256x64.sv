// Behavioural 256x64 macro

// Both way macro models carry this package, and the first one read defines it
`ifndef FAKERAM_ACTIVITY_PKG
`define FAKERAM_ACTIVITY_PKG

package fakeram_activity_pkg;

  typedef struct {
    string  path;
    int     width;
    longint cycles;
    longint reads;
    longint writes;
    longint changes;
    longint toggles;
  } activity_t;

  bit        counting = 0;
  activity_t macros [$];

  function automatic int enrol(string path, int width);
    macros.push_back('{path, width, 0, 0, 0, 0, 0});
    return macros.size() - 1;
  endfunction

  function automatic void restart();
    foreach (macros[n]) begin
      macros[n].cycles = 0;
      macros[n].reads = 0;
      macros[n].writes = 0;
      macros[n].changes = 0;
      macros[n].toggles = 0;
    end
    counting = 1;
  endfunction

  function automatic void sample(int id, bit read, bit write, bit changed, int toggled);
    macros[id].cycles++;
    if (read) macros[id].reads++;
    if (write) macros[id].writes++;
    if (changed) macros[id].changes++;
    macros[id].toggles += toggled;
  endfunction

endpackage

`endif

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Count pins and read data changes for a testbench's window
  int activity_id;
  logic [63:0] last_read;

  initial activity_id = fakeram_activity_pkg::enrol($sformatf("%m"), 64);

  always @(posedge clk) begin
    if (fakeram_activity_pkg::counting)
      fakeram_activity_pkg::sample(activity_id, ce_in === 1'b1 && we_in === 1'b0, ce_in === 1'b1 && we_in === 1'b1,
                                   rd_out !== last_read, $countones(rd_out ^ last_read));
    last_read = rd_out;
  end

endmodule

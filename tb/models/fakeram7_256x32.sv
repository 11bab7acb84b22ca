// Behavioural model of the 256x32 rule table macro

// Every macro model carries this package, and the first one read defines it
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

  // Table images, 256 words a macro in enrolment order. A model takes its
  // image in its next cycle without access after load_round is raised.
  int         load_round = 0;
  int         rounds_taken [$];
  bit [127:0] images [$];

  function automatic int enrol(string path, int width);
    macros.push_back('{path, width, 0, 0, 0, 0, 0});
    rounds_taken.push_back(0);
    repeat (256) images.push_back('0);
    return macros.size() - 1;
  endfunction

  function automatic void set_word(int id, int index, bit [127:0] word);
    images[256 * id + index] = word;
  endfunction

  function automatic bit [127:0] image_word(int id, int index);
    return images[256 * id + index];
  endfunction

  function automatic bit image_due(int id);
    if (rounds_taken[id] == load_round) return 0;
    rounds_taken[id] = load_round;
    return 1;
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

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] words [256];

  // A write replaces the word and a read in the same cycle returns the
  // old one. The output is unknown after a cycle without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Count pins for a testbench's window
  int activity_id;

  initial activity_id = fakeram_activity_pkg::enrol($sformatf("%m"), 32);

  always @(posedge clk) begin
    if (fakeram_activity_pkg::counting)
      fakeram_activity_pkg::sample(activity_id, ce_in === 1'b1 && we_in === 1'b0, ce_in === 1'b1 && we_in === 1'b1, 0, 0);
  end

endmodule

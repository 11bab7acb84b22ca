// Behavioural 256x128 macro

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

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int activity_id;

  // Write replaces the word, read returns the old word. A plain always
  // block, because the image load also writes the package's bookkeeping.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
      // take a preloaded image in a cycle without access
      if (fakeram_activity_pkg::image_due(activity_id)) begin
        for (int index = 0; index < 256; index++)
          memory[index] <= 128'(fakeram_activity_pkg::image_word(activity_id, index));
      end
    end
  end

  // Count pins and read data changes for a testbench's window
  logic [127:0] last_read;

  initial activity_id = fakeram_activity_pkg::enrol($sformatf("%m"), 128);

  always @(posedge clk) begin
    if (fakeram_activity_pkg::counting)
      fakeram_activity_pkg::sample(activity_id, ce_in === 1'b1 && we_in === 1'b0, ce_in === 1'b1 && we_in === 1'b1,
                                   rd_out !== last_read, $countones(rd_out ^ last_read));
    last_read = rd_out;
  end

endmodule

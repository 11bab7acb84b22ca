// Table way

module rse_way
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         slot_read,
  input  logic         slot_write,
  input  logic [7:0]   slot_index,
  input  logic [191:0] write_word,
  input  logic [151:0] compare_key,
  output logic         accessed,
  output logic [191:0] read_word,
  output logic         result_hit,
  output logic         result_empty,
  output logic         result_perr,
  output logic [1:0]   result_checks,
  output logic [7:0]   result_func,
  output logic [11:0]  result_vport
);

  logic         access_q;
  logic         write_q;
  logic [7:0]   index_q;
  logic         compare_q;
  logic         key_clk;
  logic [151:0] key_q;
  logic [127:0] gid_word;
  logic [63:0]  meta_raw;
  meta_word_t   meta_word;
  logic         key_match;
  logic         gid_error;
  logic         meta_error;
  logic         parity_error;
  logic         hit;

  // slot registers beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      access_q <= slot_read | slot_write;
      write_q <= slot_write;
      compare_q <= access_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= slot_index;
  end

  assign accessed = access_q;

  // compare key, loaded in the read slot
  rse_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (access_q & ~write_q),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= compare_key;
  end

  // macro pair
  rse_sram_256x128 u_gid (
    .clk        (clk),
    .enable     (access_q),
    .write      (write_q),
    .address    (index_q),
    .write_data (write_word[191:64]),
    .read_data  (gid_word)
  );

  rse_sram_256x64 u_meta (
    .clk        (clk),
    .enable     (access_q),
    .write      (write_q),
    .address    (index_q),
    .write_data (write_word[63:0]),
    .read_data  (meta_raw)
  );

  assign read_word = {gid_word, meta_raw};
  assign meta_word = meta_word_t'(meta_raw);

  // compare and parity check
  assign key_match = (gid_word == key_q[127:0]) & (meta_word.vni == key_q[151:128]);
  assign gid_error = ^{gid_word, meta_word.gid_parity};
  assign meta_error = ^meta_raw;
  assign parity_error = gid_error | meta_error;
  assign hit = meta_word.valid & key_match & ~parity_error;

  // register the way result
  always_ff @(posedge clk) begin
    result_hit <= compare_q & hit;
    result_empty <= compare_q & ~meta_word.valid;
    result_checks <= {meta_error, gid_error} & {2{compare_q}};
    result_func <= meta_word.func & {8{compare_q & hit}};
    result_vport <= meta_word.vport & {12{compare_q & hit}};
  end

  assign result_perr = |result_checks;

endmodule

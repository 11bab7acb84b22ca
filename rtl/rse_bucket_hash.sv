// Bucket hashes H0 to H3

module rse_bucket_hash (
  input  logic [151:32]     key_upper,
  input  logic [3:0][31:0]  way_low,
  output logic [3:0][7:0]   index
);

  // one linear hash per way, each on its own low key bits
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        index[way][bit_index] = ^({key_upper, way_low[way]} & rse_hash_pkg::BUCKET_ROWS[way][bit_index]);
      end
    end
  end

endmodule

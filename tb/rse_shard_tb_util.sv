// Shard testbench random numbers and key solver

package rse_shard_tb_util_pkg;

  import rse_hash_pkg::SELECT_ROWS;
  import rse_hash_pkg::BUCKET_ROWS;

  localparam int KEY_BITS = 152;
  localparam int HASH_ROWS = 35;

  typedef logic [KEY_BITS-1:0] key_bits_t;
  typedef logic [HASH_ROWS-1:0] hash_bits_t;

  // The bench keeps its own generator so that a reseeded $urandom does not
  // change the directed sequences.
  class tb_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function key_bits_t key();
      key_bits_t value;
      value = {next(), next(), next()};
      return value;
    endfunction
  endclass

  // row r of the 35 hash rows: select bits, then H0 to H3 bit by bit
  function automatic key_bits_t hash_row(int row);
    if (row < 3) return SELECT_ROWS[row];
    return BUCKET_ROWS[(row - 3) / 8][(row - 3) % 8];
  endfunction

  function automatic hash_bits_t hash_all(key_bits_t key);
    hash_bits_t value;
    for (int row = 0; row < HASH_ROWS; row++) value[row] = ^(key & hash_row(row));
    return value;
  endfunction

  // The 35 rows are independent on key[34:0], so every target has keys that
  // differ only in the free upper bits.
  class key_solver;
    hash_bits_t inverse[HASH_ROWS];
    bit         ready;

    function new();
      hash_bits_t left[HASH_ROWS];
      hash_bits_t right[HASH_ROWS];
      hash_bits_t swap;
      int pivot;
      ready = 1;

      // copy the square part
      for (int row = 0; row < HASH_ROWS; row++) begin
        left[row] = hash_row(row)[HASH_ROWS-1:0];
        right[row] = '0;
        right[row][row] = 1'b1;
      end

      // reduce to the identity
      for (int column = 0; column < HASH_ROWS; column++) begin
        pivot = -1;
        for (int row = column; row < HASH_ROWS; row++) begin
          if (pivot < 0 && left[row][column]) pivot = row;
        end
        if (pivot < 0) begin
          ready = 0;
          return;
        end
        swap = left[pivot]; left[pivot] = left[column]; left[column] = swap;
        swap = right[pivot]; right[pivot] = right[column]; right[column] = swap;
        for (int row = 0; row < HASH_ROWS; row++) begin
          if (row != column && left[row][column]) begin
            left[row] ^= left[column];
            right[row] ^= right[column];
          end
        end
      end
      for (int row = 0; row < HASH_ROWS; row++) inverse[row] = right[row];
    endfunction

    function key_bits_t solve_key(hash_bits_t target, key_bits_t upper);
      key_bits_t key;
      hash_bits_t residual;
      key = upper;
      key[HASH_ROWS-1:0] = '0;
      for (int row = 0; row < HASH_ROWS; row++) residual[row] = target[row] ^ (^(key & hash_row(row)));
      for (int bit_index = 0; bit_index < HASH_ROWS; bit_index++) key[bit_index] = ^(inverse[bit_index] & residual);
      return key;
    endfunction
  endclass

endpackage

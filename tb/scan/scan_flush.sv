// Scan flush driver and checker

`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 256,
  parameter int WINDOW = 64,
  parameter realtime PERIOD = 10ns
) (
  output logic              clock,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  `include "scan_chains.svh"

  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > result) begin
        result = SCAN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  // find the shift delay and polarity at which the first bits come out
  task automatic measure(input int chain, input int cycles, output int length, output int inverted);
    length = -1;
    inverted = 0;
    for (int delay = 0; delay + WINDOW <= cycles && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        automatic bit same = 1;
        for (int offset = 0; offset < WINDOW && same; offset++) begin
          same = response[delay + offset][chain] === (stimulus[offset][chain] ^ polarity[0]);
        end
        if (same) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int failures;

    clock = 0;
    scan_en = 0;
    test_mode = 1;
    scan_in = '0;
    if (SCAN_CHAINS != CHAINS) begin
      $fatal(1, "scan flush: the netlist has %0d chains, the bench %0d", SCAN_CHAINS, CHAINS);
    end

    // shift a random pattern through every chain at once
    cycles = longest() + MARGIN;
    stimulus = new[cycles];
    response = new[cycles];
    $display("scan flush: %0d chains, %0d shift cycles", CHAINS, cycles);
    #(PERIOD);
    scan_en = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[cycle][chain] = $urandom_range(1);
      end
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - 1ns);
      response[cycle] = scan_out;
      #1ns clock = 1;
      #(PERIOD / 2) clock = 0;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan flush: %0d cycles shifted", cycle + 1);
      end
    end
    scan_en = 0;

    // compare each chain with its pattern, delayed by its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = SCAN_LENGTH[chain];
      automatic int expected_inverted = SCAN_INVERTED[chain];
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_wrong = -1;
      int measured_length;
      int measured_inverted;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if ($isunknown(response[cycle][chain])) begin
          unknown++;
        end else if (response[cycle][chain] !== (stimulus[cycle - length][chain] ^ expected_inverted[0])) begin
          wrong++;
        end
        if (first_wrong < 0 && response[cycle][chain] !== (stimulus[cycle - length][chain] ^ expected_inverted[0])) begin
          first_wrong = cycle - length;
        end
      end
      measure(chain, cycles, measured_length, measured_inverted);
      $display("scan flush: chain %0d: netlist %0d flops %s, measured %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, length, expected_inverted ? "inverting" : "not inverting",
               measured_length < 0 ? "no match" :
                 $sformatf("%0d flops %s", measured_length, measured_inverted ? "inverting" : "not inverting"),
               cycles - length, wrong, unknown);
      if (wrong != 0 || unknown != 0 || measured_length != length || measured_inverted != expected_inverted) begin
        $error("scan flush: chain %0d fails, first at pattern bit %0d", chain, first_wrong);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int SEED = 7;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  always #(PERIOD / 2) clk = ~clk;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int PATTERN_BITS = 2 * longest() + 100;
  localparam int CYCLES = PATTERN_BITS + longest() + 1;

  logic pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][CYCLES];

  // Count the cycles at which a chain's output misses the pattern delayed by lag
  function automatic int misses(int chain, int lag, bit inverted, int limit);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS && bit_index + lag < CYCLES && count < limit; bit_index++) begin
      if (observed[chain][bit_index + lag] !== (pattern[chain][bit_index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    automatic int failures = 0;
    automatic logic [31:0] random_state = SEED;

    // Build each chain's pattern: alternating bits, then random ones
    foreach (pattern[chain, bit_index]) begin
      if (bit_index < longest() / 2) begin
        pattern[chain][bit_index] = bit_index[0];
      end else begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        pattern[chain][bit_index] = random_state[0];
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits a chain, clock %0.1f ns",
             CHAINS, longest(), PATTERN_BITS, PERIOD);

    // Shift the patterns in, sampling and driving at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Compare each chain at its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int missed = misses(chain, LENGTH[chain], INVERTED[chain], PATTERN_BITS);
      if (missed == 0) begin
        $display("scan: chain %0d PASS, %0d bits out after %0d cycles, %s", chain, PATTERN_BITS,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
      end else begin
        failures++;
        $display("scan: chain %0d FAIL, %0d of %0d bits differ at length %0d", chain, missed,
                 PATTERN_BITS, LENGTH[chain]);
        for (int lag = 1; lag < CYCLES - PATTERN_BITS / 2; lag++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (misses(chain, lag, inverted[0], 1) == 0) begin
              $display("scan: chain %0d shifts as %0d flops, %s", chain, lag, inverted ? "inverted" : "true");
            end
          end
        end
      end
    end

    if (failures > 0) begin
      $error("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan: PASS, every chain");
    end
    $finish;
  end

endmodule

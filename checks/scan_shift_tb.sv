// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int SEED = 7;

  logic [CLOCKS-1:0] clock = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

`ifdef SCAN_SPARES
  // Count rising edges at the spare flops' clock pins, which are tied low
  localparam int SPARES = `SCAN_SPARES;
  localparam string SPARE_NAME [SPARES] = `SCAN_SPARE_NAMES;
  wire [SPARES-1:0] spare_clock = `SCAN_SPARE_CLOCKS;
  int spare_edges [SPARES];

  for (genvar index = 0; index < SPARES; index++) begin : spares
    always @(posedge spare_clock[index]) spare_edges[index]++;
  end
`endif

  // Run each further clock 4 ns slower than the one before, so that a chain
  // which strays onto another clock drops or repeats bits
  function automatic real period(int index);
    return 10.0 + 4.0 * index;
  endfunction

  for (genvar index = 0; index < CLOCKS; index++) begin : clocks
    always #(period(index) / 2) clock[index] = ~clock[index];
  end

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

  // Shift the chains of one clock, sampling and driving at its falling edge
  task automatic shift(int index);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock[index]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == index) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan: %s cycle %0d of %0d", CLOCK_NAME[index], cycle, CYCLES);
      end
    end
  endtask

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
    automatic int spare_failures = 0;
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
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits a chain", CHAINS, longest(), PATTERN_BITS);
    for (int index = 0; index < CLOCKS; index++) begin
      automatic int count = 0;
      foreach (CLOCK[chain]) begin
        count += CLOCK[chain] == index;
      end
      $display("scan: clock %s at %0.1f ns drives %0d of %0d chains", CLOCK_NAME[index], period(index), count, CHAINS);
    end

    // Shift the patterns in on every clock at once
    for (int index = 0; index < CLOCKS; index++) begin
      fork
        automatic int own = index;
        shift(own);
      join_none
    end
    wait fork;

    // Compare each chain at its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int missed = misses(chain, LENGTH[chain], INVERTED[chain], PATTERN_BITS);
      if (missed == 0) begin
        $display("scan: chain %0d PASS, %0d bits out after %0d %s cycles, %s", chain, PATTERN_BITS,
                 LENGTH[chain], CLOCK_NAME[CLOCK[chain]], INVERTED[chain] ? "inverted" : "true");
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

`ifdef SCAN_SPARES
    // Check that no spare flop was clocked during the shift
    for (int spare = 0; spare < SPARES; spare++) begin
      if (spare_edges[spare] == 0) begin
        $display("scan: spare flop %s on no chain, no clock edge in %0d cycles", SPARE_NAME[spare], CYCLES);
      end else begin
        spare_failures++;
        $display("scan: spare flop %s FAIL, %0d clock edges", SPARE_NAME[spare], spare_edges[spare]);
      end
    end
`endif

    if (failures > 0) begin
      $error("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end else if (spare_failures > 0) begin
      $error("scan: FAIL, %0d spare flops clocked", spare_failures);
    end else begin
      $display("scan: PASS, every chain");
    end
    $finish;
  end

endmodule

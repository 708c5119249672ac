// Known control outputs of a routed netlist after reset

`timescale 1ns/10ps

module reset_netlist_tb;

  `include "registers.svh"

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RESET_CLK_CYCLES = 68;
  localparam int RUN_PCLK_CYCLES = 300;
  localparam int RUN_CLK_CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic quiet = 1'b1;
  logic enable = 1'b0;
  logic [CONTROL_BITS-1:0] control;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  `RESET_DUT

  int  unknown_samples [CONTROL_PORTS];
  real first_unknown [CONTROL_PORTS];
  bit  checking = 1'b0;

  // Sample every control output at each falling edge of either clock
  task automatic sample();
    for (int port = 0; port < CONTROL_PORTS; port++) begin
      if ($isunknown(control >> CONTROL_LOW[port] & ~({CONTROL_BITS{1'b1}} << CONTROL_WIDTH[port]))) begin
        if (unknown_samples[port] == 0) begin
          first_unknown[port] = $realtime;
        end
        unknown_samples[port]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
      sample_sram_clocks();
    end
  end

  always @(negedge pclk) begin
    if (checking && TWO_CLOCKS) begin
      sample();
      sample_sram_clocks();
    end
  end

  // Sample the SRAM clock pins with clk high as well. At a falling edge a
  // clock gate's output is the AND of a low clock, so an unknown enable
  // shows only while the clock is high.
  always @(posedge clk) begin
    if (checking) begin
      #(CLK_PERIOD / 4);
      sample_sram_clocks();
    end
  end

  initial begin
    automatic int failures = 0;
    automatic int unknown = 0;
    automatic int clock_failures = 0;

    // Hold the resets for the minimum length, clocks running
    if (TWO_CLOCKS) begin
      $display("reset: resets low for %0d pclk cycles (%0.1f ns), scan and every other input 0",
               RESET_PCLK_CYCLES, RESET_PCLK_CYCLES * PCLK_PERIOD);
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    end else begin
      $display("reset: rst_n low for %0d clk cycles (%0.1f ns), scan and every other input 0",
               RESET_CLK_CYCLES, RESET_CLK_CYCLES * CLK_PERIOD);
      repeat (RESET_CLK_CYCLES) @(posedge clk);
    end

    // Check from the last edge in reset on
    checking = 1'b1;
    $display("reset: checking %0d control outputs from %0.3f ns", CONTROL_PORTS, $realtime);
    #((TWO_CLOCKS ? PCLK_PERIOD : CLK_PERIOD) / 2);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);

    // Run idle: the top through its first update and quiet time, a
    // partition quiet with ingress off, then with ingress on
    if (TWO_CLOCKS) begin
      for (int cycle = 1; cycle <= RUN_PCLK_CYCLES; cycle++) begin
        @(posedge pclk);
        if (cycle % 100 == 0) begin
          $display("reset: %0d pclk cycles after release", cycle);
        end
      end
    end else begin
      for (int cycle = 1; cycle <= RUN_CLK_CYCLES; cycle++) begin
        @(posedge clk);
        if (cycle == RUN_CLK_CYCLES / 2) begin
          #(CLK_PERIOD / 4);
          quiet = 1'b0;
          enable = 1'b1;
          $display("reset: %0d clk cycles after release, config_quiet low, ingress enabled", cycle);
        end else if (cycle % 200 == 0) begin
          $display("reset: %0d clk cycles after release", cycle);
        end
      end
    end
    checking = 1'b0;

    // Report each control output
    for (int port = 0; port < CONTROL_PORTS; port++) begin
      if (unknown_samples[port] == 0) begin
        $display("reset: known %s", CONTROL_NAME[port]);
      end else begin
        failures++;
        $display("reset: FAIL %s unknown in %0d samples, first at %0.3f ns", CONTROL_NAME[port],
                 unknown_samples[port], first_unknown[port]);
      end
    end

    // Every ingress must be ready once enabled and out of reset
    for (int port = 0; port < CONTROL_PORTS; port++) begin
      if (INGRESS_READY[port] && control[CONTROL_LOW[port]] !== 1'b1) begin
        failures++;
        $display("reset: FAIL %s is %b at the end, ingress never enabled", CONTROL_NAME[port],
                 control[CONTROL_LOW[port]]);
      end
    end

    // Report each SRAM clock pin
    report_sram_clocks(clock_failures);
    failures += clock_failures;

    // List the registers still unknown, with clk high so that a clock gate
    // shows its latch
    @(posedge clk);
    #(CLK_PERIOD / 4);
    report_registers(unknown);
    $display("reset: %0d of %0d flops and clock gates unknown at %0.3f ns", unknown, REGISTERS, $realtime);

    if (failures > 0) begin
      $display("reset: FAIL, %0d findings at control outputs and SRAM clock pins", failures);
    end else begin
      $display("reset: PASS every control output known after reset");
    end
    $finish;
  end

endmodule

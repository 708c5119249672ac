// Configuration shadow and quiet timer

module tse_top_config
  import tse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 presetn,
  input  logic                 scan_en,

  // update handshake
  input  logic                 update_request,
  output logic                 update_ack,
  input  logic [15:0]          quiet_cycles,
  input  logic [4*CORES-1:0]   domain_mask,
  input  logic [5*32-1:0]      counter_values,
  output logic [5*32-1:0]      counter_snapshot,

  // configuration to the partitions
  output logic                 config_ingress_enable,
  output logic                 config_quiet,
  output logic [4*CORES-1:0]   config_domain_mask
);

  logic                handshake_rst_n;
  logic                request_sync;
  logic                request_seen_q;
  logic                capture;

  logic                mask_load;
  logic                mask_clk;
  logic [4*CORES-1:0]  mask_q;
  logic                snapshot_clk;
  logic [5*32-1:0]     snapshot_q;

  logic                ingress_enable_q;
  logic                quiet_q;
  logic [15:0]         quiet_count_q;

  // Reset the handshake with either domain and the shadow with rst_n alone.
  assign handshake_rst_n = rst_n & presetn;

  // synchronize the request toggle
  tse_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (update_request),
    .sync_out (request_sync)
  );

  assign capture = handshake_rst_n & (request_sync != request_seen_q);

  // echo the request once the data has landed
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen_q <= 1'b0;
    end else if (capture) begin
      request_seen_q <= request_sync;
    end
  end

  assign update_ack = request_seen_q;

  // domain mask shadow
  assign mask_load = capture | !rst_n;

  tse_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (mask_load),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else begin
      mask_q <= domain_mask;
    end
  end

  assign config_domain_mask = mask_q;

  // Keep the counter snapshot out of reset. A reset here would change it in
  // the same cycle as the returning toggle, while the pclk half may sample it.
  tse_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= counter_values;
  end

  assign counter_snapshot = snapshot_q;

  // Load the quiet time straight from the landing update, the only place the
  // clk domain uses QUIET_CYCLES, so no shadow copy of it is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable_q <= 1'b0;
      quiet_q <= 1'b1;
      quiet_count_q <= '0;
    end else if (capture && !ingress_enable_q) begin
      ingress_enable_q <= 1'b1;
      quiet_q <= quiet_cycles != 16'h0;
      quiet_count_q <= quiet_cycles;
    end else if (quiet_q && ingress_enable_q) begin
      quiet_count_q <= quiet_count_q - 16'h1;
      if (quiet_count_q == 16'h1) begin
        quiet_q <= 1'b0;
      end
    end
  end

  assign config_ingress_enable = ingress_enable_q;
  assign config_quiet = quiet_q;

  // Arm the checks once reset has been held for several cycles. From a
  // random start state the registered reset chain, up to five flops deep,
  // can show a short false reset before the real one arrives.
  localparam int ARM_CYCLES = 7;
  int unsigned reset_cycles = 0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles >= ARM_CYCLES - 1) begin
        checks_armed <= 1'b1;
      end
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // check the reset order of the outputs
  quiet_until_enabled: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !config_ingress_enable |-> config_quiet);

  enable_on_landing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $rose(config_ingress_enable) |-> $past(capture));

endmodule

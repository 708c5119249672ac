// Cluster ingress stage

module tse_cluster_ingress
  import tse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     config_ingress_enable,

  input  logic                     ingress_valid,
  output logic                     ingress_ready,
  input  logic [INGRESS_BITS-1:0]  ingress_data,

  output logic                     post_valid,
  output logic [3:0]               post_core,
  output logic                     post_last,
  output logic [ENTRY_BITS-1:0]    post_entry,
  input  logic                     post_accept,

  output logic                     event_post,
  output logic                     event_parity_error
);

  localparam int SKID_BITS = 1 + 4 + ENTRY_BITS;

  logic                    port_valid_q;
  logic [INGRESS_BITS-1:0] port_data_q;
  logic                    ready_seen_q;
  logic                    arrived;

  logic [7:0]              byte_parity;
  logic                    parity_error;
  logic [3:0]              arrived_core;
  logic [CORES_PER_CLUSTER-1:0] first_pending_q;
  logic                    replace_entry;
  logic [SKID_BITS-1:0]    arrived_flit;

  logic [1:0]              skid_count_q;
  logic [1:0]              skid_count_next;
  logic                    skid_read_q;
  logic                    skid_write_q;
  logic [SKID_BITS-1:0]    skid_row [2];
  logic [1:0]              skid_row_clk;
  logic                    skid_push;
  logic                    skid_pop;
  logic [SKID_BITS-1:0]    head_flit;

  // port flops
  always_ff @(posedge clk) begin
    port_valid_q <= ingress_valid;
    port_data_q <= ingress_data;
  end

  // Remember the ready that the sender saw at the capturing edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ingress_ready;
    end
  end

  assign arrived = port_valid_q & ready_seen_q;
  assign arrived_core = port_data_q[INGRESS_CORE_LSB +: 4];

  // check even parity per entry byte
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_parity[i] = ^port_data_q[8*i +: 8];
    end
  end

  assign parity_error = |(byte_parity ^ port_data_q[INGRESS_PARITY_LSB +: 8]);

  // Replace a failing entry and the first entry of each core after reset
  // with a full flush, so a batch cut by the reset cannot complete without one.
  assign replace_entry = parity_error | first_pending_q[arrived_core];

  assign arrived_flit = {port_data_q[INGRESS_LAST_BIT],
                         arrived_core,
                         replace_entry ? FLUSH_ALL_ENTRY : port_data_q[ENTRY_BITS-1:0]};

  // clear first-post flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending_q <= '1;
    end else if (arrived) begin
      first_pending_q[arrived_core] <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_post <= 1'b0;
      event_parity_error <= 1'b0;
    end else begin
      event_post <= arrived;
      event_parity_error <= arrived & parity_error;
    end
  end

  // present the oldest flit to the queues
  assign head_flit = (skid_count_q != 2'd0) ? skid_row[skid_read_q] : arrived_flit;
  assign post_valid = (skid_count_q != 2'd0) | arrived;
  assign post_last = head_flit[SKID_BITS-1];
  assign post_core = head_flit[ENTRY_BITS +: 4];
  assign post_entry = head_flit[ENTRY_BITS-1:0];

  // A new flit waits in the skid buffer behind older ones or a full queue.
  assign skid_pop = (skid_count_q != 2'd0) & post_accept;
  assign skid_push = arrived & ((skid_count_q != 2'd0) | ~post_accept);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
    end
  end

  // Write every arriving flit into the free row at the write pointer. The
  // pointer moves only on a push, so a flit that went straight through is
  // overwritten later.
  for (genvar row = 0; row < 2; row++) begin : g_skid_row
    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrived & (skid_write_q == row[0])),
      .scan_en   (scan_en),
      .gated_clk (skid_row_clk[row])
    );

    logic [SKID_BITS-1:0] flit_q;

    always_ff @(posedge skid_row_clk[row]) begin
      flit_q <= arrived_flit;
    end

    assign skid_row[row] = flit_q;
  end

  // Ready only with an empty skid buffer. Two flits can still arrive after
  // the first push, and the buffer holds both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= config_ingress_enable & (skid_count_next == 2'd0);
    end
  end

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

  // invariants
  skid_row_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    arrived |-> skid_count_q <= 2'd1);

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    skid_count_q <= 2'd2);

endmodule

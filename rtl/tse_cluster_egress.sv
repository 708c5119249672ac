// Cluster egress path

module tse_cluster_egress
  import tse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     hub_mcast_valid,
  input  logic [EGRESS_BITS-1:0]   hub_mcast_data,
  output logic                     hub_mcast_credit,

  output logic                     egress_valid,
  input  logic                     egress_ready,
  output logic [EGRESS_BITS-1:0]   egress_data,

  output logic                     sync_valid,
  output logic [TAG_BITS-1:0]      sync_tag,
  output logic [CORES_PER_CLUSTER-1:0] sync_mask
);

  // The egress port register is the head of the FIFO, so the rows behind
  // it hold one flit less than the credits.
  localparam int ROWS = EGRESS_FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ROWS + 1);
  localparam int CREDIT_BITS = $clog2(MCAST_CREDITS + 1);

  logic                    mcast_valid_q;
  logic [EGRESS_BITS-1:0]  mcast_data_q;
  logic                    keep;
  logic                    arriving;
  logic                    dropped;

  logic [EGRESS_BITS-1:0]  row_flit [ROWS];
  logic [ROWS-1:0]         row_clk;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    fifo_empty;
  logic                    output_free;
  logic                    fifo_push;
  logic                    fifo_pop;
  logic                    sent;
  logic [EGRESS_BITS-1:0]  head_flit;

  logic [CREDIT_BITS-1:0]  credits_owed_q;
  logic [CREDIT_BITS-1:0]  credits_due;

  // hub flit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcast_valid_q <= 1'b0;
    end else begin
      mcast_valid_q <= hub_mcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    mcast_data_q <= hub_mcast_data;
  end

  // record sync masks before any core sees the flit
  assign sync_valid = mcast_valid_q & mcast_data_q[EGRESS_SYNC_BIT];
  assign sync_tag = mcast_data_q[EGRESS_TAG_LSB +: TAG_BITS];
  assign sync_mask = mcast_data_q[EGRESS_MASK_LSB +: CORES_PER_CLUSTER];

  // drop flits with no target and no completion
  assign keep = (|mcast_data_q[EGRESS_MASK_LSB +: CORES_PER_CLUSTER]) | mcast_data_q[EGRESS_CPL_VALID_BIT];
  assign arriving = mcast_valid_q & keep;
  assign dropped = mcast_valid_q & ~keep;

  // The egress port register takes the next flit in the cycle of a transfer,
  // so egress_ready is used here before any flop.
  assign sent = egress_valid & egress_ready;
  assign output_free = ~egress_valid | egress_ready;
  assign fifo_empty = count_q == '0;
  assign fifo_pop = output_free & ~fifo_empty;
  assign fifo_push = arriving & ~(output_free & fifo_empty);

  // select the oldest row
  always_comb begin
    head_flit = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (read_q == POINTER_BITS'(row)) begin
        head_flit = row_flit[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_data <= '0;
    end else if (output_free) begin
      egress_valid <= ~fifo_empty | arriving;
      if (!fifo_empty) begin
        egress_data <= head_flit;
      end else if (arriving) begin
        egress_data <= mcast_data_q;
      end
    end
  end

  // Write every hub flit into the row at the write pointer. The pointer
  // moves only on a push, and the credits keep that row free.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (mcast_valid_q & (write_q == POINTER_BITS'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [EGRESS_BITS-1:0] flit_q;

    always_ff @(posedge row_clk[row]) begin
      flit_q <= mcast_data_q;
    end

    assign row_flit[row] = flit_q;
  end

  // advance the FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (fifo_push) begin
        write_q <= (write_q == POINTER_BITS'(ROWS - 1)) ? '0 : write_q + 1'b1;
      end
      if (fifo_pop) begin
        read_q <= (read_q == POINTER_BITS'(ROWS - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
    end
  end

  // Return one credit a cycle. A transfer and a drop in the same cycle owe
  // two, so the second one waits in a small counter.
  assign credits_due = credits_owed_q + CREDIT_BITS'(sent) + CREDIT_BITS'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed_q <= '0;
      hub_mcast_credit <= 1'b0;
    end else begin
      hub_mcast_credit <= credits_due != '0;
      credits_owed_q <= credits_due - CREDIT_BITS'(credits_due != '0);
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
  fifo_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    mcast_valid_q |-> count_q < COUNT_BITS'(ROWS));

  fifo_count_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    count_q <= COUNT_BITS'(ROWS));

  credits_owed_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    credits_owed_q < CREDIT_BITS'(MCAST_CREDITS));

endmodule

// Cluster ack collector

module tse_cluster_acks
  import tse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     config_quiet,

  input  logic                     ack_valid,
  output logic                     ack_ready,
  input  logic [ACK_BITS-1:0]      ack_data,

  input  logic                     sync_valid,
  input  logic [TAG_BITS-1:0]      sync_tag,
  input  logic [CORES_PER_CLUSTER-1:0] sync_mask,

  output logic                     hub_ack_valid,
  output logic [ACK_BITS-1:0]      hub_ack_data,
  output logic [4:0]               event_stray_acks
);

  localparam int LANES = CORES_PER_CLUSTER;

  logic                    ack_valid_q;
  logic [ACK_BITS-1:0]     ack_data_q;
  logic                    ready_seen_q;
  logic                    taken;

  logic [LANES-1:0]        expected_q [BATCHES_IN_FLIGHT];
  logic [LANES-1:0]        lane_valid;
  logic [TAG_BITS-1:0]     lane_tag [LANES];
  logic [LANES-1:0]        forward;
  logic [LANES-1:0]        stray;
  logic [LANES-1:0]        stray_q;
  logic [ACK_BITS-1:0]     forward_data;
  logic [4:0]              stray_count;

  // ack port flops
  always_ff @(posedge clk) begin
    ack_valid_q <= ack_valid;
    ack_data_q <= ack_data;
  end

  // ready out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ack_ready <= 1'b1;
      ready_seen_q <= ack_ready;
    end
  end

  assign taken = ack_valid_q & ready_seen_q;

  // Forward a lane only when its bit is expected. Tags beyond the table have
  // no row and are dropped, as is every ack in the quiet time after reset.
  always_comb begin
    forward_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic in_range;
      logic expected_bit;
      lane_valid[lane] = taken & ack_data_q[ACK_LANE_BITS*lane + ACK_LANE_BITS - 1];
      lane_tag[lane] = ack_data_q[ACK_LANE_BITS*lane +: TAG_BITS];
      in_range = lane_tag[lane] < TAG_BITS'(BATCHES_IN_FLIGHT);
      expected_bit = 1'b0;
      for (int tag = 0; tag < BATCHES_IN_FLIGHT; tag++) begin
        if (lane_tag[lane] == TAG_BITS'(tag)) begin
          expected_bit = expected_q[tag][lane];
        end
      end
      forward[lane] = lane_valid[lane] & ~config_quiet & in_range & expected_bit;
      stray[lane] = lane_valid[lane] & ~forward[lane];
      if (forward[lane]) begin
        forward_data[ACK_LANE_BITS*lane +: ACK_LANE_BITS] = {1'b1, lane_tag[lane]};
      end
    end
  end

  // Clear forwarded bits and set the bits of a new sync. A set wins over a
  // clear of the same bit, which can only come from a stale ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tag = 0; tag < BATCHES_IN_FLIGHT; tag++) begin
        expected_q[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < BATCHES_IN_FLIGHT; tag++) begin
        logic [LANES-1:0] clear;
        logic [LANES-1:0] set;
        for (int lane = 0; lane < LANES; lane++) begin
          clear[lane] = forward[lane] & (lane_tag[lane] == TAG_BITS'(tag));
        end
        set = (sync_valid & (sync_tag == TAG_BITS'(tag))) ? sync_mask : '0;
        expected_q[tag] <= (expected_q[tag] & ~clear) | set;
      end
    end
  end

  // Count dropped lanes a cycle later, which keeps the adder off the table
  // lookup. The event is only summed by the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= '0;
    end else begin
      stray_q <= stray;
    end
  end

  always_comb begin
    stray_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stray_count = stray_count + 5'(stray_q[lane]);
    end
  end

  // hub ack port and event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_ack_valid <= 1'b0;
      hub_ack_data <= '0;
      event_stray_acks <= '0;
    end else begin
      hub_ack_valid <= |forward;
      hub_ack_data <= forward_data;
      event_stray_acks <= stray_count;
    end
  end

endmodule

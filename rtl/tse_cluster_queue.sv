// Per-core queues and upload drain

module tse_cluster_queue
  import tse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     post_valid,
  input  logic [3:0]               post_core,
  input  logic                     post_last,
  input  logic [ENTRY_BITS-1:0]    post_entry,
  output logic                     post_accept,

  output logic                     hub_upload_request,
  input  logic                     hub_upload_grant,

  output logic                     read_valid,
  output logic [3:0]               read_core,
  output logic                     read_last,
  output logic                     read_first,
  output logic [ENTRY_BITS-1:0]    read_entry
);

  localparam int CORES_LOCAL = CORES_PER_CLUSTER;

  logic [4:0]                 count_q [CORES_LOCAL];
  logic [3:0]                 head_q [CORES_LOCAL];
  logic [3:0]                 tail_q [CORES_LOCAL];
  logic [3:0]                 open_length_q [CORES_LOCAL];
  logic [4:0]                 closed_q [CORES_LOCAL];
  logic [QUEUE_DEPTH-1:0]     last_flag_q [CORES_LOCAL];

  logic [CORES_LOCAL-1:0]     write_here;
  logic [CORES_LOCAL-1:0]     close_here;
  logic                       post_write;
  logic                       grant_q;
  logic [1:0]                 grants_q;

  logic                       stream_active_q;
  logic [3:0]                 stream_core_q;
  logic [3:0]                 stream_slot_q;
  logic                       stream_first_q;
  logic [QUEUE_DEPTH-1:0]     stream_flags_q;
  logic                       stream_ending;
  logic                       stream_start;

  logic [CORES_LOCAL-1:0]     candidates;
  logic [CORES_LOCAL-1:0]     single_closed;
  logic                       others_closed;
  logic [3:0]                 last_pick_q;
  logic [3:0]                 pick_q;
  logic                       pick_valid_q;
  logic [4:0]                 pick_idle;
  logic [4:0]                 pick_after;
  logic [4:0]                 pick_started;

  logic [3:0]                 start_slot;

  logic                       read_bank_q;
  logic [ENTRY_BITS-1:0]      bank_data [2];

  // Admit a post unless its queue is full. Each core decides its own write,
  // which keeps the wide per-core updates off the shared accept path.
  always_comb begin
    for (int core = 0; core < CORES_LOCAL; core++) begin
      write_here[core] = post_valid & (post_core == 4'(core)) & ~count_q[core][4];
      close_here[core] = write_here[core] & (post_last | (open_length_q[core] == 4'd15));
    end
  end

  assign post_accept = ~count_q[post_core][4];
  assign post_write = |write_here;

  // grant port flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= hub_upload_grant;
    end
  end

  // request one upload per closed batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_upload_request <= 1'b0;
    end else begin
      hub_upload_request <= |close_here;
    end
  end

  // The stream ends on the slot that closed its batch. Its core's flags are
  // copied at the start, and those of the batch do not change until it ends.
  assign stream_ending = stream_active_q & stream_flags_q[stream_slot_q];

  // Find the lowest request in a tree. Returns {found, index}. The top bit
  // of each half is never needed to tell the index.
  function automatic logic [4:0] lowest_request(input logic [CORES_LOCAL-1:0] requests);
    logic [6:0] half;
    logic [2:0] quarter;
    logic       even;
    logic [3:0] index;
    index[3] = ~|requests[7:0];
    half = index[3] ? requests[14:8] : requests[6:0];
    index[2] = ~|half[3:0];
    quarter = index[2] ? half[6:4] : half[2:0];
    index[1] = ~|quarter[1:0];
    even = index[1] ? quarter[2] : quarter[0];
    index[0] = ~even;
    return {|requests, index};
  endfunction

  // Pick the first request after the last one served.
  function automatic logic [4:0] round_robin(input logic [CORES_LOCAL-1:0] requests,
                                             input logic [3:0] last);
    logic [CORES_LOCAL-1:0] above;
    for (int core = 0; core < CORES_LOCAL; core++) begin
      above[core] = core > int'(last);
    end
    if (|(requests & above)) begin
      return lowest_request(requests & above);
    end
    return lowest_request(requests);
  endfunction

  // Pick the next core one cycle ahead, for both outcomes of this cycle's
  // start. A start consumes the picked core's batch and moves the pointer
  // to that core, which the search then reaches last, so it stays a valid
  // pick only while it holds a second closed batch.
  always_comb begin
    for (int core = 0; core < CORES_LOCAL; core++) begin
      candidates[core] = closed_q[core] != 5'd0;
      single_closed[core] = closed_q[core] == 5'd1;
    end
  end

  assign others_closed = |(candidates & ~(CORES_LOCAL'(1) << pick_q));
  assign pick_idle = round_robin(candidates, last_pick_q);
  assign pick_after = round_robin(candidates, pick_q);
  assign pick_started = {pick_after[4] & (others_closed | ~single_closed[pick_q]), pick_after[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_q <= '0;
    end else if (stream_start) begin
      pick_valid_q <= pick_started[4];
      pick_q <= pick_started[3:0];
    end else begin
      pick_valid_q <= pick_idle[4];
      pick_q <= pick_idle[3:0];
    end
  end

  // Start the next stream in the cycle after the previous one issued its
  // closing slot, as long as an unused grant is held.
  assign stream_start = (~stream_active_q | stream_ending) & pick_valid_q & (grants_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_q <= 2'd0;
    end else begin
      grants_q <= grants_q + {1'b0, grant_q} - {1'b0, stream_start};
    end
  end

  // Take the start slot from the running stream when the same core follows
  // itself, because its head pointer moves only at this edge.
  assign start_slot = (stream_active_q & (stream_core_q == pick_q)) ? stream_slot_q + 4'd1 : head_q[pick_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      stream_core_q <= '0;
      stream_slot_q <= '0;
      stream_first_q <= 1'b0;
      stream_flags_q <= '0;
      last_pick_q <= 4'(CORES_LOCAL - 1);
    end else if (stream_start) begin
      stream_active_q <= 1'b1;
      stream_core_q <= pick_q;
      stream_slot_q <= start_slot;
      stream_first_q <= 1'b1;
      stream_flags_q <= last_flag_q[pick_q];
      last_pick_q <= pick_q;
    end else begin
      if (stream_ending) begin
        stream_active_q <= 1'b0;
      end
      stream_slot_q <= stream_slot_q + {3'd0, stream_active_q};
      stream_first_q <= 1'b0;
    end
  end

  // update per-core state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < CORES_LOCAL; core++) begin
        count_q[core] <= '0;
        head_q[core] <= '0;
        tail_q[core] <= '0;
        open_length_q[core] <= '0;
        closed_q[core] <= '0;
      end
    end else begin
      for (int core = 0; core < CORES_LOCAL; core++) begin
        logic read_here;
        logic claim_here;
        read_here = stream_active_q & (stream_core_q == 4'(core));
        claim_here = stream_start & (pick_q == 4'(core));
        case ({write_here[core], read_here})
          2'b10: count_q[core] <= count_q[core] + 5'd1;
          2'b01: count_q[core] <= count_q[core] - 5'd1;
          default: count_q[core] <= count_q[core];
        endcase
        case ({close_here[core], claim_here})
          2'b10: closed_q[core] <= closed_q[core] + 5'd1;
          2'b01: closed_q[core] <= closed_q[core] - 5'd1;
          default: closed_q[core] <= closed_q[core];
        endcase
        if (write_here[core]) begin
          tail_q[core] <= tail_q[core] + 4'd1;
          open_length_q[core] <= close_here[core] ? 4'd0 : open_length_q[core] + 4'd1;
        end
        if (read_here) begin
          head_q[core] <= stream_slot_q + 4'd1;
        end
      end
    end
  end

  // mark batch ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < CORES_LOCAL; core++) begin
        last_flag_q[core] <= '0;
      end
    end else begin
      for (int core = 0; core < CORES_LOCAL; core++) begin
        if (write_here[core]) begin
          last_flag_q[core][tail_q[core]] <= close_here[core];
        end
      end
    end
  end

  // queue storage, cores 0 to 7 in bank 0 and 8 to 15 in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tse_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (post_write & (post_core[3] == bank[0])),
      .write_address ({post_core[2:0], tail_q[post_core]}),
      .write_data    (post_entry),
      .read_enable   (stream_active_q & (stream_core_q[3] == bank[0])),
      .read_address  ({stream_core_q[2:0], stream_slot_q}),
      .read_data     (bank_data[bank])
    );
  end

  // track the word in flight from the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_core <= '0;
      read_last <= 1'b0;
      read_first <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      read_valid <= stream_active_q;
      read_core <= stream_core_q;
      read_last <= stream_ending;
      read_first <= stream_first_q;
      read_bank_q <= stream_core_q[3];
    end
  end

  assign read_entry = bank_data[read_bank_q];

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
  for (genvar core = 0; core < CORES_LOCAL; core++) begin : g_check
    queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      count_q[core] <= 5'(QUEUE_DEPTH));

    read_from_filled_queue: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      stream_active_q & (stream_core_q == 4'(core)) |-> count_q[core] != 5'd0);
  end

  grants_within_two: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    grants_q <= 2'd2);

  claim_has_closed_batch: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    stream_start |-> closed_q[pick_q] != 5'd0);

endmodule

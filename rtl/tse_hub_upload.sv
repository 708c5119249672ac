// Upload ports, batch slots and arrival order

module tse_hub_upload
  import tse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // upload ports, registered at the port
  input  logic [CLUSTERS-1:0]    request,
  input  logic [CLUSTERS-1:0]    upload_valid,
  input  logic [UPLOAD_BITS-1:0] upload_data [CLUSTERS],
  output logic [CLUSTERS-1:0]    grant,

  // batch SRAM write ports
  output logic [1:0]             write_enable,
  output logic [6:0]             write_address [2],
  output logic [ENTRY_BITS-1:0]  write_data [2],

  // slot returned by the multicast
  input  logic                   release_valid,
  input  logic [3:0]             release_slot,

  // oldest waiting batch
  output logic                   head_valid,
  output logic [3:0]             head_slot,
  output logic [3:0]             head_last_index,
  output logic [5:0]             head_originator,
  input  logic                   head_pop
);

  localparam int BANKS = 2;
  localparam int REQUEST_BITS = 9;
  localparam int COUNT_BITS = $clog2(BATCH_SLOTS) + 1;
  localparam int RUN_LIMIT = 4;

  // per port state
  logic [REQUEST_BITS-1:0] requested_q [CLUSTERS];
  logic [REQUEST_BITS-1:0] granted_q [CLUSTERS];
  logic [CLUSTERS-1:0]     asking;
  logic [1:0]              grants_q [CLUSTERS];
  logic [3:0]              stream_slot_q [CLUSTERS][2];
  logic [3:0]              write_index_q [CLUSTERS];
  logic [CLUSTERS-1:0]     grant_q;

  logic [CLUSTERS-1:0]     owns_q;
  logic [CLUSTERS-1:0]     own_bank_q;
  logic [2:0]              run_q [CLUSTERS];

  // per bank state
  logic [BANKS-1:0]          owned_q;
  logic [1:0]                owner_q [BANKS];
  logic [SLOTS_PER_BANK-1:0] free_q [BANKS];

  // per slot state and arrival queue
  logic [3:0]                    last_index_q [BATCH_SLOTS];
  logic [5:0]                    originator_q [BATCH_SLOTS];
  logic [3:0]                    queue_q [BATCH_SLOTS];
  logic [3:0]                    queue_head_q;
  logic [3:0]                    queue_tail_q;
  logic [COUNT_BITS-1:0]         queue_count_q;
  logic [1:0]                    round_robin_q;
  logic                          grant_valid_q;
  logic [1:0]                    grant_port_q;
  logic                          grant_bank_q;

  // compare request and grant counts
  // Two free-running counts keep the adders off the grant path. They never
  // drift more than one cluster's closed batches apart.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      asking[c] = (requested_q[c] != granted_q[c]);
    end
  end

  // find candidates for a grant
  // A port keeps one bank for as long as it holds grants, so its streams
  // follow each other in that bank. While another port waits for a bank and
  // no bank is open, an owner gets grants ahead only until it has had
  // RUN_LIMIT grants in its bank, so the bank is handed over after its
  // streams end. The limit lets short batches from one cluster overlap
  // their grant round trips without starving the others.
  logic [BANKS-1:0]    has_free;
  logic [BANKS-1:0]    open_bank;
  logic                open_any;
  logic                open_choice;
  logic [CLUSTERS-1:0] waiting;
  logic                hand_over;
  logic [CLUSTERS-1:0] candidate;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_free[b] = |free_q[b];
      open_bank[b] = ~owned_q[b] & has_free[b];
    end
    open_any = |open_bank;
    open_choice = ~open_bank[0];
    for (int c = 0; c < CLUSTERS; c++) begin
      waiting[c] = asking[c] & ~owns_q[c];
    end
    hand_over = (|waiting) & ~open_any;
    for (int c = 0; c < CLUSTERS; c++) begin
      candidate[c] = asking[c] & (grants_q[c] != 2'd2)
                     & (owns_q[c] ? (has_free[own_bank_q[c]] & (~hand_over | (run_q[c] < 3'(RUN_LIMIT))))
                                  : open_any);
    end
  end

  // pick a port round-robin
  // A choice is registered and applied in the next cycle, and no choice is
  // made while one is pending, so the arbiter never sees stale state. This
  // keeps the choice off the state update path at the cost of one grant
  // every other cycle at most.
  logic       choice_valid;
  logic [1:0] choice_port;

  always_comb begin
    logic [1:0] port;
    choice_valid = (|candidate) & ~grant_valid_q;
    choice_port = round_robin_q;
    for (int i = CLUSTERS - 1; i >= 0; i--) begin
      port = round_robin_q + 2'(i);
      if (candidate[port]) begin
        choice_port = port;
      end
    end
  end

  // pick the bank now and its lowest free slot when the choice is applied
  // Slots are only freed in between, so the bank still has room then.
  logic       choice_bank;
  logic [2:0] grant_slot;

  always_comb begin
    choice_bank = owns_q[choice_port] ? own_bank_q[choice_port] : open_choice;
    grant_slot = '0;
    for (int s = SLOTS_PER_BANK - 1; s >= 0; s--) begin
      if (free_q[grant_bank_q][s]) begin
        grant_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid_q <= 1'b0;
      grant_port_q <= '0;
      grant_bank_q <= 1'b0;
      round_robin_q <= '0;
    end else begin
      grant_valid_q <= choice_valid;
      if (choice_valid) begin
        grant_port_q <= choice_port;
        grant_bank_q <= choice_bank;
        round_robin_q <= choice_port + 2'd1;
      end
    end
  end

  // decode stream ends
  logic [CLUSTERS-1:0] stream_write;
  logic [CLUSTERS-1:0] stream_last;
  logic [CLUSTERS-1:0] grant_select;
  logic [3:0]          stream_slot [CLUSTERS];

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      stream_write[c] = upload_valid[c] & owns_q[c];
      stream_last[c] = stream_write[c] & upload_data[c][UPLOAD_LAST_BIT];
      grant_select[c] = grant_valid_q & (grant_port_q == 2'(c));
      stream_slot[c] = stream_slot_q[c][0];
    end
  end

  // update port state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        requested_q[c] <= '0;
        granted_q[c] <= '0;
        grants_q[c] <= '0;
        write_index_q[c] <= '0;
        stream_slot_q[c][0] <= '0;
        stream_slot_q[c][1] <= '0;
      end
      grant_q <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (request[c]) begin
          requested_q[c] <= requested_q[c] + REQUEST_BITS'(1);
        end
        if (grant_select[c]) begin
          granted_q[c] <= granted_q[c] + REQUEST_BITS'(1);
        end
        grants_q[c] <= grants_q[c] + 2'(grant_select[c]) - 2'(stream_last[c]);
        if (stream_last[c]) begin
          stream_slot_q[c][0] <= stream_slot_q[c][1];
          write_index_q[c] <= '0;
        end else if (stream_write[c]) begin
          write_index_q[c] <= write_index_q[c] + 4'd1;
        end
        if (grant_select[c]) begin
          if (grants_q[c] - 2'(stream_last[c]) == 2'd0) begin
            stream_slot_q[c][0] <= {grant_bank_q, grant_slot};
          end else begin
            stream_slot_q[c][1] <= {grant_bank_q, grant_slot};
          end
        end
      end
      grant_q <= grant_select;
    end
  end

  assign grant = grant_q;

  // own, free and release banks and slots
  logic [CLUSTERS-1:0] stream_done;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      stream_done[c] = stream_last[c] & (grants_q[c] == 2'd1) & ~grant_select[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owns_q <= '0;
      own_bank_q <= '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        run_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (grant_select[c]) begin
          owns_q[c] <= 1'b1;
          own_bank_q[c] <= grant_bank_q;
          if (!owns_q[c]) begin
            run_q[c] <= 3'd1;
          end else if (run_q[c] != 3'(RUN_LIMIT)) begin
            run_q[c] <= run_q[c] + 3'd1;
          end
        end else if (stream_done[c]) begin
          owns_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owned_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        owner_q[b] <= '0;
        free_q[b] <= '1;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (grant_valid_q && grant_bank_q == 1'(b)) begin
          owned_q[b] <= 1'b1;
          owner_q[b] <= grant_port_q;
        end else if (owned_q[b] && stream_done[owner_q[b]]) begin
          owned_q[b] <= 1'b0;
        end
        for (int s = 0; s < SLOTS_PER_BANK; s++) begin
          if (grant_valid_q && grant_bank_q == 1'(b) && grant_slot == 3'(s)) begin
            free_q[b][s] <= 1'b0;
          end else if (release_valid && release_slot == {1'(b), 3'(s)}) begin
            free_q[b][s] <= 1'b1;
          end
        end
      end
    end
  end

  // register the SRAM writes of each bank's owner
  // Writes go through one more register so that the port flops and the
  // SRAM pins can sit at opposite ends of the partition.
  logic [BANKS-1:0]      write_enable_q;
  logic [BANKS-1:0]      write_last_q;
  logic [6:0]            write_address_q [BANKS];
  logic [ENTRY_BITS-1:0] write_data_q [BANKS];
  logic [5:0]            write_originator_q [BANKS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q <= '0;
      write_last_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_enable_q[b] <= owned_q[b] & stream_write[owner_q[b]];
        write_last_q[b] <= owned_q[b] & stream_last[owner_q[b]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (owned_q[b] && stream_write[owner_q[b]]) begin
        write_address_q[b] <= {stream_slot[owner_q[b]][2:0], write_index_q[owner_q[b]]};
        write_data_q[b] <= upload_data[owner_q[b]][ENTRY_BITS-1:0];
        write_originator_q[b] <= {owner_q[b], upload_data[owner_q[b]][UPLOAD_CORE_LSB +: 4]};
      end
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

  // record finished batches in arrival order, lower cluster first
  // Both banks can finish a batch in one cycle, and the cluster number in
  // the originator orders them.
  logic [BANKS-1:0]      push;
  logic [BANKS-1:0]      push_second;
  logic [3:0]            push_slot [BANKS];
  logic [COUNT_BITS-1:0] push_count;

  always_comb begin
    push = write_last_q;
    push_second[0] = push[1] & (write_originator_q[1][5:4] < write_originator_q[0][5:4]);
    push_second[1] = push[0] & (write_originator_q[0][5:4] < write_originator_q[1][5:4]);
    for (int b = 0; b < BANKS; b++) begin
      push_slot[b] = {1'(b), write_address_q[b][6:4]};
    end
    push_count = COUNT_BITS'(push[0]) + COUNT_BITS'(push[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_tail_q <= queue_tail_q + push_count[3:0];
      if (head_pop) begin
        queue_head_q <= queue_head_q + 4'd1;
      end
      queue_count_q <= queue_count_q + push_count - COUNT_BITS'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (push[b]) begin
        queue_q[queue_tail_q + 4'(push_second[b])] <= push_slot[b];
        last_index_q[push_slot[b]] <= write_address_q[b][3:0];
        originator_q[push_slot[b]] <= write_originator_q[b];
      end
    end
  end

  assign head_valid = (queue_count_q != '0);
  assign head_slot = queue_q[queue_head_q];
  assign head_last_index = last_index_q[head_slot];
  assign head_originator = originator_q[head_slot];

  // check invariants
  logic [CLUSTERS-1:0] bank_writer [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        bank_writer[b][c] = stream_write[c] & (stream_slot[c][3] == 1'(b));
      end
    end
  end

  // Arm the checks once reset has been held for several cycles. From a
  // random start state the registered reset chain, up to five flops deep,
  // can show a short false reset before the real one arrives.
  localparam int ARM_CYCLES = 7;
  int unsigned reset_cycles = 0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      if (reset_cycles >= ARM_CYCLES - 1) begin
        checks_armed <= 1'b1;
      end
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_check
    grant_has_request: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      grant_select[c] |-> asking[c]);

    grants_ahead: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      grants_q[c] <= 2'd2);

    stream_granted: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      upload_valid[c] |-> ((grants_q[c] != 2'd0) && owns_q[c] && own_bank_q[c] == stream_slot[c][3]));

    owner_agrees: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      owns_q[c] |-> (owned_q[own_bank_q[c]] && owner_q[own_bank_q[c]] == 2'(c)));

    owner_holds_grants: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      owns_q[c] == (grants_q[c] != 2'd0));

    stream_length: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      (stream_write[c] && write_index_q[c] == 4'd15) |-> upload_data[c][UPLOAD_LAST_BIT]);

    request_count: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      request[c] |-> (REQUEST_BITS'(requested_q[c] - granted_q[c]) != '1));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    one_writer: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      $onehot0(bank_writer[b]));

    release_used: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      (release_valid && release_slot[3] == 1'(b)) |-> !free_q[b][release_slot[2:0]]);
  end

  queue_room: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    (int'(queue_count_q) + int'(push_count)) <= BATCH_SLOTS + int'(head_pop));

endmodule

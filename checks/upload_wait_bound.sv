  // Formal environment and property of the upload arbiter, appended to a
  // copy of tse_hub_upload by checks/upload_wait_bound.py.
  //
  // The environment allows more than the clusters and the multicast do: a
  // stream may come on any held grant and last any number of cycles, a slot
  // in use may be freed in any cycle, and requests come in any pattern with
  // at most one pending a port. A proof therefore holds for the hub in the
  // die, and a counterexample is worth reading before it is believed.

  // hold reset for the first eight cycles
  logic [3:0] f_cycle = 4'd0;
  always @(posedge clk) begin
    if (f_cycle != 4'd15) begin
      f_cycle <= f_cycle + 4'd1;
    end
  end

  // grants applied to other ports while a port waits for a bank, saturating
  logic [4:0] f_others [CLUSTERS];
  always @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!reset_n || !waiting[c]) begin
        f_others[c] <= '0;
      end else if (grant_valid_q && !grant_select[c] && f_others[c] != 5'd31) begin
        f_others[c] <= f_others[c] + 5'd1;
      end
    end
  end

  always @* begin
    if (f_cycle < 4'd8) begin
      assume (!reset_n);
    end else begin
      assume (reset_n);
    end
    if (f_cycle >= 4'd8) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        // a stream flit only from an owner that holds a grant
        assume (!upload_valid[c] || ((grants_q[c] != 2'd0) && owns_q[c]));
        // A new request only while none is pending or in the cycle its grant
        // is applied. A port then asks in every pattern it could with more
        // requests pending, and two-bit request counts (set by the copy) are
        // exact.
        assume (!request[c] || !asking[c] || grant_select[c]);
        assert (f_others[c] <= `BOUND);
      end
      for (int b = 0; b < BANKS; b++) begin
        // only a slot in use is freed
        assume (!(release_valid && release_slot[3] == 1'(b)) || !free_q[b][release_slot[2:0]]);
      end
    end
  end

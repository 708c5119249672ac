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

`ifdef PROOF
  // The specification's count (Bank hand-over) of the grants that other
  // ports can still get while port w waits: the one already chosen, four for
  // each port ahead of w in the round-robin (the grant that passes it and
  // three during hand-overs in a bank it may take), and what each owner's run
  // leaves of RUN_LIMIT. With the grants already seen it never exceeds the
  // bound, which makes the bound inductive.
  function automatic int f_potential(int w);
    int p;
    int run;
    logic pend;
    logic [1:0] ahead;
    if (grant_valid_q && grant_port_q == 2'(w)) begin
      return 0;
    end
    ahead = 2'(w) - round_robin_q;
    p = 4 * int'(ahead) + int'(grant_valid_q);
    for (int o = 0; o < CLUSTERS; o++) begin
      if (o != w) begin
        run = int'(run_q[o]);
        pend = grant_valid_q && grant_port_q == 2'(o);
        if (pend) begin
          run = (owns_q[o] || grant_kept_q) ? ((run < RUN_LIMIT) ? run + 1 : RUN_LIMIT) : 1;
        end
        if (owns_q[o] || pend) begin
          p = p + RUN_LIMIT - run;
        end
      end
    end
    return p;
  endfunction
`endif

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
`ifdef PROOF
        assert (!waiting[c] || (int'(f_others[c]) + f_potential(c) <= `BOUND));
        // the arbiter's own invariants, which the count rests on
        assert (grants_q[c] <= 2'd2);
        assert (owns_q[c] == (grants_q[c] != 2'd0));
        assert (!owns_q[c] || (owned_q[own_bank_q[c]] && owner_q[own_bank_q[c]] == 2'(c)));
        assert (!owns_q[c] || (run_q[c] >= 3'd1 && run_q[c] <= 3'(RUN_LIMIT)));
        assert (run_q[c] <= 3'(RUN_LIMIT));
`endif
      end
`ifdef PROOF
      assert (!grant_valid_q || asking[grant_port_q]);
      assert (!(grant_valid_q && !grant_kept_q)
              || (!owns_q[grant_port_q] && !owned_q[grant_bank_q] && free_q[grant_bank_q] != '0));
      assert (!(grant_valid_q && grant_kept_q) || (own_bank_q[grant_port_q] == grant_bank_q && free_q[grant_bank_q] != '0));
      assert (!(grant_valid_q && grant_kept_q && !owns_q[grant_port_q]) || !owned_q[grant_bank_q]);
`endif
      for (int b = 0; b < BANKS; b++) begin
        // only a slot in use is freed
        assume (!(release_valid && release_slot[3] == 1'(b)) || !free_q[b][release_slot[2:0]]);
`ifdef PROOF
        assert (!owned_q[b] || (owns_q[owner_q[b]] && own_bank_q[owner_q[b]] == 1'(b)));
`endif
      end
    end
  end

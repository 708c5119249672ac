// Duiker-TSE reference model

package tse_ref_pkg;

  import tse_pkg::*;

  // The design keeps running for a few clk edges after rst_n is asserted,
  // because the reset passes through the synchronizer and the partition port
  // flop. Transfers in this window are judged as normal traffic.
  localparam int RESET_GRACE_CYCLES = 8;

  // Generated entries carry a batch key in page bits 39:20, so that a
  // segment seen at a cluster can be tied to its batch before completion.
  localparam int KEY_LSB = 20;
  localparam int KEY_BITS = 20;

  // APB addresses
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h008;
  localparam logic [11:0] ADDRESS_DOMAIN = 12'h010;
  localparam logic [11:0] ADDRESS_POSTS = 12'h040;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS = 12'h044;
  localparam logic [11:0] ADDRESS_DUPLICATES = 12'h048;
  localparam logic [11:0] ADDRESS_STRAY_ACKS = 12'h04C;
  localparam logic [11:0] ADDRESS_COMPLETIONS = 12'h050;

  // run state
  longint cycle;
  int errors;
  bit trace;
  bit reset_checks;
  bit outputs_judged;
  bit ack_ready_expected;
  bit core_in_reset;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  longint unsigned junk_state = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned junk64();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'h0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (4) void'(random64());
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    if (limit <= 1) begin
      return 0;
    end
    value = random64() % longint'(limit);
    return int'(value);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // bench knobs, set by each run
  int ack_delay_min = 0;
  int ack_delay_max = 2;
  int ingress_stall_percent = 0;
  int egress_stall_percent = 0;
  bit ingress_interleave = 1;
  bit egress_hold [CLUSTERS];
  bit ingress_hold [CLUSTERS];
  bit ack_hold [CLUSTERS];
  int cluster_stall_percent [CLUSTERS];
  int ingress_stall_longest [CLUSTERS];
  int parity_error_percent = 0;

  // posts waiting in the mesh, per cluster and core
  class post_c;
    logic [63:0] entry;
    bit last;
    bit bad_parity;
  endclass

  post_c post_queue [CLUSTERS][CORES_PER_CLUSTER][$];

  // acks owed by the cores
  class batch_c;
    int id;
    int originator;
    int key;
    logic [63:0] entries [$];
    logic [63:0] uploads [$];
    int duplicates;
    bit closed;
    bit bound;
    bit completed;
    bit dropped;
    bit has_flush;
    longint close_cycle;
  endclass

  class instance_c;
    int tag;
    int age = -1;
    batch_c batch;
    bit dropped;
    bit has_segment [CLUSTERS];
    bit checked [CLUSTERS];
    logic [63:0] segment_entries [CLUSTERS][$];
    logic [15:0] segment_masks [CLUSTERS][$];
    logic [15:0] sync_mask [CLUSTERS];
    longint sync_cycle [CLUSTERS];
    longint ack_cycle [CORES];
    longint last_ack;
  endclass

  class ack_c;
    longint due;
    int tag;
    bit stray;
    instance_c owner;
  endclass

  ack_c ack_queue [CLUSTERS][CORES_PER_CLUSTER][$];

  // A completion may not pass an older batch that has been ready for
  // longer than this margin, counted from its last ack plus the planned
  // ack-to-completion time. Runs with egress stalls turn the check off,
  // because a stalled output holds its own completions back.
  localparam int ACK_TO_COMPLETION_CYCLES = 9;
  localparam int ORDER_MARGIN_CYCLES = 2;
  bit order_checks = 1;
  int order_checked;

  // model state
  int next_batch_id;
  int next_age;
  longint completed_cycle [CORES];
  int next_key = 1;
  batch_c open_batch [CORES];
  batch_c outstanding [CORES][$];
  batch_c waiting_bind [$];
  bit first_post_pending [CORES];
  instance_c tag_instances [32][$];
  logic [63:0] segment_entries [CLUSTERS][$];
  logic [15:0] segment_masks [CLUSTERS][$];

  // counters since the last rst_n
  int unsigned count_posts;
  int unsigned count_parity_errors;
  int unsigned count_duplicates;
  int unsigned count_stray_acks;
  int unsigned count_completions;
  int unsigned total_completions;
  int unsigned cluster_completions [CLUSTERS];
  int unsigned total_stale_acks;

  // latency of the last completion, last ack taken to completion sampled
  longint last_latency;
  longint worst_latency;

  // APB register mirror and mask values that may be in force
  logic [15:0] quiet_cycles_register = QUIET_CYCLES_DEFAULT;
  logic [63:0] domain_register [4] = '{default: '1};

  class mask_value_c;
    logic [63:0] value;
    longint first;
    longint last;
  endclass

  mask_value_c mask_history [4][$];

  function automatic void add_mask_value(int domain, logic [63:0] value);
    mask_value_c item = new;
    item.value = value;
    item.first = cycle;
    item.last = -1;
    mask_history[domain].push_back(item);
  endfunction

  // End every value but the newest once an update is known to have landed.
  function automatic void config_landed();
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < mask_history[d].size() - 1; i++) begin
        if (mask_history[d][i].last < 0) begin
          mask_history[d][i].last = cycle;
        end
      end
    end
  endfunction

  function automatic void init_masks();
    for (int d = 0; d < 4; d++) begin
      domain_register[d] = '1;
      mask_history[d].delete();
      add_mask_value(d, '1);
    end
  endfunction

  // No multicast may reach the mesh until QUIET_CYCLES after rst_n is
  // released, because the quiet time only starts when the first update lands.
  longint release_cycle;
  longint quiet_until;

  function automatic void clk_reset_released();
    release_cycle = cycle;
    quiet_until = cycle + longint'(quiet_cycles_register);
  endfunction

  function automatic void apb_written(logic [11:0] address, logic [31:0] data);
    int domain;
    if (address == ADDRESS_CONTROL) begin
      quiet_cycles_register = data[15:0];
      if (cycle < quiet_until && release_cycle + longint'(data[15:0]) < quiet_until) begin
        quiet_until = release_cycle + longint'(data[15:0]);
      end
    end else if (address >= ADDRESS_DOMAIN && address < ADDRESS_DOMAIN + 12'h020 && address[1:0] == 0) begin
      domain = (address - ADDRESS_DOMAIN) / 8;
      if (address[2]) begin
        domain_register[domain][63:32] = data;
      end else begin
        domain_register[domain][31:0] = data;
      end
      add_mask_value(domain, domain_register[domain]);
    end
  endfunction

  function automatic void presetn_asserted();
    quiet_cycles_register = QUIET_CYCLES_DEFAULT;
    for (int d = 0; d < 4; d++) begin
      domain_register[d] = '1;
      add_mask_value(d, '1);
    end
  endfunction

  // entries and targets
  function automatic logic [63:0] make_entry(logic [3:0] scope, logic [3:0] size, logic [15:0] asid,
                                             int key, logic [19:0] index);
    logic [19:0] key_bits = key[19:0];
    return {scope, size, asid, key_bits, index};
  endfunction

  function automatic int entry_key(logic [63:0] entry);
    if (entry == FLUSH_ALL_ENTRY) begin
      return 0;
    end
    return int'(entry[KEY_LSB +: KEY_BITS]);
  endfunction

  function automatic logic [63:0] target_set(logic [63:0] entry, int originator, logic [63:0] domain_mask);
    logic [3:0] scope = entry[ENTRY_SCOPE_LSB +: 4];
    logic [63:0] result;
    case (scope)
      SCOPE_ALL: result = '1;
      SCOPE_CLUSTER: begin
        result = '0;
        result[(originator / 16) * 16 +: 16] = '1;
      end
      SCOPE_DOMAIN0, SCOPE_DOMAIN1, SCOPE_DOMAIN2, SCOPE_DOMAIN3: result = domain_mask;
      default: result = '1;
    endcase
    return result;
  endfunction

  function automatic bit is_domain_scope(logic [63:0] entry);
    logic [3:0] scope = entry[ENTRY_SCOPE_LSB +: 4];
    return scope >= SCOPE_DOMAIN0 && scope <= SCOPE_DOMAIN3;
  endfunction

  // Is this slice of the entry's targets possible between two cycles?
  function automatic bit slice_allowed(logic [63:0] entry, int originator, int cluster, logic [15:0] slice,
                                       longint from_cycle, longint limit_cycle);
    logic [63:0] targets;
    int domain;
    if (!is_domain_scope(entry)) begin
      targets = target_set(entry, originator, '0);
      return targets[cluster * 16 +: 16] == slice;
    end
    domain = int'(entry[ENTRY_SCOPE_LSB +: 4]) - int'(SCOPE_DOMAIN0);
    foreach (mask_history[domain][i]) begin
      if (mask_history[domain][i].first <= limit_cycle
          && (mask_history[domain][i].last < 0 || mask_history[domain][i].last >= from_cycle)) begin
        if (mask_history[domain][i].value[cluster * 16 +: 16] == slice) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit empty_allowed(batch_c batch, longint limit_cycle);
    foreach (batch.uploads[i]) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (!slice_allowed(batch.uploads[i], batch.originator, c, '0, batch.close_cycle, limit_cycle)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic string batch_name(batch_c batch);
    return $sformatf("batch %0d (core %0d, key %0d, %0d uploads)", batch.id, batch.originator, batch.key,
                     batch.uploads.size());
  endfunction

  // posting
  function automatic void close_batch(int originator);
    batch_c batch = open_batch[originator];
    logic [63:0] entry;
    bit seen;
    batch.closed = 1;
    batch.close_cycle = cycle;
    foreach (batch.entries[i]) begin
      entry = batch.entries[i];
      seen = 0;
      foreach (batch.uploads[j]) begin
        if (batch.uploads[j] == entry) begin
          seen = 1;
        end
      end
      if (seen && i != batch.entries.size() - 1) begin
        batch.duplicates++;
      end else begin
        batch.uploads.push_back(entry);
      end
      if (entry == FLUSH_ALL_ENTRY) begin
        batch.has_flush = 1;
      end else if (batch.key == 0) begin
        batch.key = entry_key(entry);
      end
    end
    count_duplicates += batch.duplicates;
    outstanding[originator].push_back(batch);
    waiting_bind.push_back(batch);
    open_batch[originator] = null;
  endfunction

  function automatic void post(int cluster, int core, logic [63:0] entry, bit last, bit bad_parity);
    int originator = cluster * CORES_PER_CLUSTER + core;
    logic [63:0] kept = entry;
    count_posts++;
    if (bad_parity) begin
      kept = FLUSH_ALL_ENTRY;
      count_parity_errors++;
    end
    if (first_post_pending[originator]) begin
      kept = FLUSH_ALL_ENTRY;
      first_post_pending[originator] = 0;
    end
    if (open_batch[originator] == null) begin
      open_batch[originator] = new;
      open_batch[originator].id = next_batch_id++;
      open_batch[originator].originator = originator;
    end
    open_batch[originator].entries.push_back(kept);
    if (last || open_batch[originator].entries.size() == QUEUE_DEPTH) begin
      close_batch(originator);
    end
  endfunction

  // Match a segment seen at one cluster against the uploads of its batch.
  function automatic void check_segment(instance_c item, int cluster);
    batch_c batch = item.batch;
    int position = 0;
    logic [15:0] mask_or = '0;
    longint limit_cycle = item.sync_cycle[cluster];
    logic [63:0] seen;
    logic [15:0] mask;
    bit matched;
    item.checked[cluster] = 1;
    foreach (item.segment_entries[cluster][i]) begin
      seen = item.segment_entries[cluster][i];
      mask = item.segment_masks[cluster][i];
      mask_or |= mask;
      matched = 0;
      while (!matched && position < batch.uploads.size()) begin
        if (batch.uploads[position] == seen
            && slice_allowed(seen, batch.originator, cluster, mask, batch.close_cycle, limit_cycle)) begin
          matched = 1;
        end else if (!slice_allowed(batch.uploads[position], batch.originator, cluster, '0,
                                    batch.close_cycle, limit_cycle)) begin
          fail($sformatf("cluster %0d tag %0d: %s: expected entry %h (upload %0d), saw %h mask %h",
                         cluster, item.tag, batch_name(batch), batch.uploads[position], position, seen, mask));
          return;
        end
        position++;
      end
      if (!matched) begin
        fail($sformatf("cluster %0d tag %0d: %s: unexpected entry %h mask %h", cluster, item.tag,
                       batch_name(batch), seen, mask));
        return;
      end
    end
    while (position < batch.uploads.size()) begin
      if (!slice_allowed(batch.uploads[position], batch.originator, cluster, '0, batch.close_cycle, limit_cycle)) begin
        fail($sformatf("cluster %0d tag %0d: %s: entry %h (upload %0d) missing before sync", cluster,
                       item.tag, batch_name(batch), batch.uploads[position], position));
        return;
      end
      position++;
    end
    if (mask_or != item.sync_mask[cluster]) begin
      fail($sformatf("cluster %0d tag %0d: %s: sync mask %h, entries' masks OR to %h", cluster, item.tag,
                     batch_name(batch), item.sync_mask[cluster], mask_or));
    end
  endfunction

  instance_c batch_instance [int];

  // originators in the order their batches were first seen multicast
  int multicast_originators [$];
  longint multicast_cycles [$];

  function automatic void bind_instance(instance_c item, batch_c batch);
    item.batch = batch;
    batch.bound = 1;
    multicast_originators.push_back(batch.originator);
    multicast_cycles.push_back(cycle);
    batch_instance[batch.id] = item;
    foreach (waiting_bind[i]) begin
      if (waiting_bind[i] == batch) begin
        waiting_bind.delete(i);
        break;
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (item.has_segment[c] && !item.checked[c]) begin
        check_segment(item, c);
      end
    end
  endfunction

  function automatic batch_c find_by_key(int key);
    foreach (waiting_bind[i]) begin
      if (waiting_bind[i].key == key) begin
        return waiting_bind[i];
      end
    end
    return null;
  endfunction

  // A sync closes the segment of entries seen at this cluster since the last one.
  function automatic instance_c segment_done(int cluster, int tag, logic [15:0] sync_mask);
    instance_c item;
    int key = 0;
    int found = -1;
    batch_c batch;
    foreach (segment_entries[cluster][i]) begin
      int entry_key_value = entry_key(segment_entries[cluster][i]);
      if (entry_key_value != 0) begin
        if (key == 0) begin
          key = entry_key_value;
        end else if (key != entry_key_value) begin
          fail($sformatf("cluster %0d tag %0d: one segment holds entries of keys %0d and %0d", cluster, tag,
                         key, entry_key_value));
        end
      end
    end

    // Take the oldest open use of this tag that has no segment here yet and
    // fits the key; otherwise the sync starts a new use of the tag.
    foreach (tag_instances[tag][i]) begin
      item = tag_instances[tag][i];
      if (item.has_segment[cluster]) begin
        continue;
      end
      if (item.batch == null) begin
        found = i;
        break;
      end
      if ((key != 0 && item.batch.key == key) || (key == 0 && item.batch.has_flush)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      item = new;
      item.tag = tag;
      item.age = next_age++;
      tag_instances[tag].push_back(item);
    end else begin
      item = tag_instances[tag][found];
    end

    if (trace) begin
      $display("[%0d] cluster %0d: segment of %0d entries, key %0d, tag %0d, use %0d of the tag%s", cycle, cluster,
               segment_entries[cluster].size(), key, tag, found < 0 ? tag_instances[tag].size() - 1 : found,
               item.batch == null ? ", unbound" : "");
    end
    item.has_segment[cluster] = 1;
    item.segment_entries[cluster] = segment_entries[cluster];
    item.segment_masks[cluster] = segment_masks[cluster];
    item.sync_mask[cluster] = sync_mask;
    item.sync_cycle[cluster] = cycle;
    segment_entries[cluster].delete();
    segment_masks[cluster].delete();

    if (item.batch != null) begin
      check_segment(item, cluster);
    end else if (key != 0) begin
      batch = find_by_key(key);
      if (batch == null) begin
        fail($sformatf("cluster %0d tag %0d: entries of key %0d seen, but no such batch is waiting", cluster,
                       tag, key));
      end else begin
        bind_instance(item, batch);
      end
    end
    return item;
  endfunction

  // Cycle from which a batch may be presented as complete, or -1 while acks
  // are still owed for it.
  function automatic longint ready_cycle(batch_c batch, instance_c item);
    longint ready;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (item.has_segment[c]) begin
        for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
          if (item.sync_mask[c][k] && item.ack_cycle[c * 16 + k] == 0) begin
            return -1;
          end
        end
      end else begin
        foreach (batch.uploads[i]) begin
          if (!slice_allowed(batch.uploads[i], batch.originator, c, '0, batch.close_cycle, cycle)) begin
            return -1;
          end
        end
      end
    end
    ready = item.last_ack + ACK_TO_COMPLETION_CYCLES;
    if (completed_cycle[batch.originator] + 1 > ready) begin
      ready = completed_cycle[batch.originator] + 1;
    end
    return ready;
  endfunction

  // Check that no older batch, first of its core and fully acked, was
  // passed over by this completion.
  function automatic void check_completion_order(batch_c batch, instance_c item, longint presented);
    batch_c older;
    instance_c older_item;
    longint ready;
    if (!order_checks || item.age < 0) begin
      return;
    end
    order_checked++;
    for (int o = 0; o < CORES; o++) begin
      if (outstanding[o].size() == 0 || outstanding[o][0] == batch) begin
        continue;
      end
      older = outstanding[o][0];
      if (!batch_instance.exists(older.id)) begin
        continue;
      end
      older_item = batch_instance[older.id];
      if (older_item.age < 0 || older_item.age > item.age) begin
        continue;
      end
      ready = ready_cycle(older, older_item);
      if (ready >= 0 && presented >= ready + ORDER_MARGIN_CYCLES) begin
        fail($sformatf("completion of %s (tag %0d) passed older %s (tag %0d), ready since cycle %0d",
                       batch_name(batch), item.tag, batch_name(older), older_item.tag, ready));
      end
    end
  endfunction

  function automatic void completion(int cluster, int core, int tag, longint presented);
    int originator = cluster * CORES_PER_CLUSTER + core;
    batch_c batch;
    instance_c item;
    int found = -1;
    if (tag >= BATCHES_IN_FLIGHT) begin
      fail($sformatf("completion for core %0d with tag %0d out of range", originator, tag));
      return;
    end
    if (outstanding[originator].size() == 0) begin
      fail($sformatf("completion for core %0d tag %0d, which has no batch outstanding", originator, tag));
      return;
    end
    batch = outstanding[originator][0];

    foreach (tag_instances[tag][i]) begin
      if (tag_instances[tag][i].batch == batch) begin
        found = i;
        break;
      end
    end
    if (found > 0) begin
      fail($sformatf("tag %0d completed for %s while an earlier use of the tag is open", tag,
                     batch_name(batch)));
    end
    if (found < 0) begin
      if (batch.bound) begin
        fail($sformatf("completion for core %0d came with tag %0d, but %s was multicast with another tag",
                       originator, tag, batch_name(batch)));
        return;
      end
      if (tag_instances[tag].size() > 0 && tag_instances[tag][0].batch == null) begin
        found = 0;
        bind_instance(tag_instances[tag][0], batch);
      end else if (empty_allowed(batch, presented)) begin
        item = new;
        item.tag = tag;
        item.batch = batch;
        batch.bound = 1;
        foreach (waiting_bind[i]) begin
          if (waiting_bind[i] == batch) begin
            waiting_bind.delete(i);
            break;
          end
        end
      end else begin
        fail($sformatf("completion for core %0d tag %0d: oldest outstanding %s was never seen with this tag",
                       originator, tag, batch_name(batch)));
        return;
      end
    end
    if (found >= 0) begin
      item = tag_instances[tag][found];
      tag_instances[tag].delete(found);
    end

    // clusters without a segment must have had no targets
    for (int c = 0; c < CLUSTERS; c++) begin
      if (item.has_segment[c]) begin
        if (!item.checked[c]) begin
          check_segment(item, c);
        end
        for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
          if (item.sync_mask[c][k] && (item.ack_cycle[c * 16 + k] == 0 || item.ack_cycle[c * 16 + k] >= presented)) begin
            fail($sformatf("completion of %s tag %0d presented before core %0d acked", batch_name(batch), tag,
                           c * 16 + k));
          end
        end
      end else begin
        foreach (batch.uploads[i]) begin
          if (!slice_allowed(batch.uploads[i], batch.originator, c, '0, batch.close_cycle, presented)) begin
            fail($sformatf("completion of %s tag %0d, but cluster %0d never saw its sync", batch_name(batch), tag,
                           c));
            break;
          end
        end
      end
    end

    check_completion_order(batch, item, presented);
    last_latency = presented - item.last_ack;
    completed_cycle[originator] = presented;
    batch.completed = 1;
    batch_instance.delete(batch.id);
    void'(outstanding[originator].pop_front());
    count_completions++;
    total_completions++;
    cluster_completions[cluster]++;
  endfunction

  // An egress flit taken by the mesh; returns the tag use that a sync belongs to.
  function automatic instance_c egress_flit(int cluster, logic [EGRESS_BITS-1:0] flit, longint presented);
    logic [15:0] mask = flit[EGRESS_MASK_LSB +: 16];
    logic sync = flit[EGRESS_SYNC_BIT];
    int tag = int'(flit[EGRESS_TAG_LSB +: TAG_BITS]);
    logic [63:0] entry = flit[EGRESS_ENTRY_LSB +: 64];
    logic cpl_valid = flit[EGRESS_CPL_VALID_BIT];
    int cpl_core = int'(flit[EGRESS_CPL_CORE_LSB +: 4]);
    int cpl_tag = int'(flit[EGRESS_CPL_TAG_LSB +: TAG_BITS]);
    if (!cpl_valid && (cpl_core != 0 || cpl_tag != 0)) begin
      fail($sformatf("cluster %0d: flit without completion has completion fields %0d/%0d", cluster, cpl_core,
                     cpl_tag));
    end
    if (!cpl_valid && !sync && mask == 0) begin
      fail($sformatf("cluster %0d: flit with no targets and no completion reached the mesh", cluster));
    end

    if (trace && (cpl_valid || sync)) begin
      $display("[%0d] cluster %0d egress: sync %b tag %0d mask %h, completion %b core %0d tag %0d", cycle, cluster,
               sync, tag, mask, cpl_valid, cpl_core, cpl_tag);
    end

    // a completion rides ahead of whatever else the flit carries
    if (cpl_valid) begin
      completion(cluster, cpl_core, cpl_tag, presented);
    end

    if ((sync || mask != 0) && cycle < quiet_until) begin
      fail($sformatf("cluster %0d: multicast flit %0d cycles after rst_n release, inside the quiet time of %0d",
                     cluster, cycle - release_cycle, quiet_until - release_cycle));
    end

    if (sync) begin
      if (mask == 0) begin
        if (segment_entries[cluster].size() != 0) begin
          fail($sformatf("cluster %0d: sync tag %0d with empty mask after %0d targeted entries", cluster, tag,
                         segment_entries[cluster].size()));
          segment_entries[cluster].delete();
          segment_masks[cluster].delete();
        end
        return null;
      end
      return segment_done(cluster, tag, mask);
    end
    if (mask != 0) begin
      segment_entries[cluster].push_back(entry);
      segment_masks[cluster].push_back(mask);
    end
    return null;
  endfunction

  function automatic void ack_taken(int cluster, int core, ack_c ack);
    if (ack.stray || ack.owner == null) begin
      count_stray_acks++;
      if (!ack.stray) begin
        total_stale_acks++;
      end
      return;
    end
    if (ack.owner.dropped) begin
      count_stray_acks++;
      total_stale_acks++;
      return;
    end
    ack.owner.ack_cycle[cluster * 16 + core] = cycle;
    if (cycle > ack.owner.last_ack) begin
      ack.owner.last_ack = cycle;
    end
  endfunction

  // rst_n: every queued and in-flight batch is dropped
  function automatic void clk_reset_flush();
    for (int o = 0; o < CORES; o++) begin
      foreach (outstanding[o][i]) begin
        outstanding[o][i].dropped = 1;
      end
      outstanding[o].delete();
      open_batch[o] = null;
      first_post_pending[o] = 1;
    end
    waiting_bind.delete();
    for (int t = 0; t < 32; t++) begin
      foreach (tag_instances[t][i]) begin
        tag_instances[t][i].dropped = 1;
      end
      tag_instances[t].delete();
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      segment_entries[c].delete();
      segment_masks[c].delete();
    end
    count_posts = 0;
    count_parity_errors = 0;
    count_duplicates = 0;
    count_stray_acks = 0;
    count_completions = 0;
  endfunction

  // traffic generation
  function automatic void queue_post(int cluster, int core, logic [63:0] entry, bit last, bit bad_parity = 0);
    post_c item = new;
    item.entry = entry;
    item.last = last;
    item.bad_parity = bad_parity;
    post_queue[cluster][core].push_back(item);
  endfunction

  // Queue one batch of distinct pages; scope -1 picks a random code per entry.
  function automatic int queue_batch(int cluster, int core, int size, int scope = 0, int duplicate_percent = 0);
    int key = next_key++;
    logic [63:0] entries [$];
    logic [63:0] entry;
    logic [3:0] scope_code;
    for (int i = 0; i < size; i++) begin
      if (duplicate_percent > 0 && i > 0 && chance(duplicate_percent)) begin
        entry = entries[random_below(entries.size())];
      end else begin
        scope_code = scope < 0 ? 4'(random_below(16)) : 4'(scope);
        entry = make_entry(scope_code, 4'(random_below(15)), 16'(random64()), key,
                           {15'(random64()), 5'(i)});
      end
      entries.push_back(entry);
      queue_post(cluster, core, entry, i == size - 1);
    end
    return key;
  endfunction

  function automatic int posts_waiting();
    int total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        total += post_queue[c][k].size();
      end
    end
    return total;
  endfunction

  function automatic int acks_waiting();
    int total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        total += ack_queue[c][k].size();
      end
    end
    return total;
  endfunction

  function automatic int batches_outstanding();
    int total = 0;
    for (int o = 0; o < CORES; o++) begin
      total += outstanding[o].size();
      if (open_batch[o] != null) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic bit idle();
    return posts_waiting() == 0 && acks_waiting() == 0 && batches_outstanding() == 0;
  endfunction

  function automatic void queue_ack(int cluster, int core, int tag, instance_c owner, bit stray, int delay);
    ack_c item = new;
    item.due = cycle + delay;
    item.tag = tag;
    item.owner = owner;
    item.stray = stray;
    ack_queue[cluster][core].push_back(item);
  endfunction

  // Has the outstanding batch with this key been seen with its sync
  // everywhere it targets, and acked by every core that saw the sync?
  function automatic bit batch_acked(int key);
    instance_c item;
    for (int o = 0; o < CORES; o++) begin
      foreach (outstanding[o][i]) begin
        if (outstanding[o][i].key == key) begin
          if (!batch_instance.exists(outstanding[o][i].id)) begin
            return 0;
          end
          item = batch_instance[outstanding[o][i].id];
          for (int c = 0; c < CLUSTERS; c++) begin
            for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
              if (item.has_segment[c] && item.sync_mask[c][k] && item.ack_cycle[c * 16 + k] == 0) begin
                return 0;
              end
            end
          end
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // end of run
  function automatic void final_check();
    for (int o = 0; o < CORES; o++) begin
      if (open_batch[o] != null) begin
        fail($sformatf("core %0d still has an open batch of %0d entries", o, open_batch[o].entries.size()));
      end
      foreach (outstanding[o][i]) begin
        fail($sformatf("%s never completed", batch_name(outstanding[o][i])));
      end
    end
    for (int t = 0; t < 32; t++) begin
      foreach (tag_instances[t][i]) begin
        fail($sformatf("tag %0d: a use of the tag was seen at the cores but never completed", t));
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (segment_entries[c].size() != 0) begin
        fail($sformatf("cluster %0d: %0d entries seen without a sync", c, segment_entries[c].size()));
      end
    end
  endfunction

endpackage

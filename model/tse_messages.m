-- Duiker-TSE message protocol

const
  CLUSTERS: 2;
  LOCAL_CORES: 2;
  CORES: 4;
  TAGS: 2;
  QUEUE_DEPTH: 2;
  MESH_DEPTH: 1;
  SLOTS: 2;
  CREDITS: 2;
  MAX_OUTSTANDING: 2;
  MAX_BATCHES: 3;
  RESETS: 1;
  FIRST_POSTER: 0;
  SECOND_POSTER: 3;

  -- rules under test
  FLUSH_FIRST_POST: true;
  QUIET_COVERS_ACKS: true;
  SAME_ORIGIN_ORDER: true;
  CORES_MARK_LAST: true;

type
  cluster_t: 0..CLUSTERS-1;
  local_t: 0..LOCAL_CORES-1;
  core_t: 0..CORES-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..MAX_OUTSTANDING-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  page_t: enum { PAGE_A, PAGE_B, FLUSH };
  scope_t: enum { SCOPE_ALL, SCOPE_CLUSTER };
  targets_t: array [core_t] of boolean;
  local_mask_t: array [local_t] of boolean;

  entry_t: record
    page: page_t;
    scope: scope_t;
  end;

  -- a post on the ingress mesh; seq and core_closes are checking fields
  post_t: record
    core: core_t;
    entry: entry_t;
    last: boolean;
    seq: seq_t;
    core_closes: boolean;
  end;

  mesh_t: record
    posts: array [0..MESH_DEPTH-1] of post_t;
    count: 0..MESH_DEPTH;
  end;

  queue_t: record
    entries: array [queue_index_t] of entry_t;
    closes: array [queue_index_t] of boolean;
    seqs: array [queue_index_t] of seq_t;
    count: queue_count_t;
    open_count: queue_count_t;
  end;

  flit_kind_t: enum { FLIT_ENTRY, FLIT_SYNC, FLIT_COMPLETION };

  flit_t: record
    kind: flit_kind_t;
    mask: local_mask_t;
    tag: tag_t;
    entry: entry_t;
    completion_core: local_t;
  end;

  cluster_state_t: record
    queues: array [local_t] of queue_t;
    first_post: array [local_t] of boolean;
    unused_grants: 0..2;
    expected: array [tag_t] of local_mask_t;
    fifo: array [0..CREDITS-1] of flit_t;
    fifo_count: 0..CREDITS;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_GRANTED, SLOT_WAITING, SLOT_SENDING };

  slot_entry_t: record
    state: slot_state_t;
    port: cluster_t;
    origin: core_t;
    entries: array [queue_index_t] of entry_t;
    count: queue_count_t;
    seq: seq_t;
  end;

  tag_entry_t: record
    busy: boolean;
    pending: targets_t;
    origin: core_t;
    sync_sent: boolean;
  end;

  hub_state_t: record
    requests: array [cluster_t] of 0..LOCAL_CORES*QUEUE_DEPTH;
    grants_ahead: array [cluster_t] of 0..2;
    credits: array [cluster_t] of 0..CREDITS;
    slots: array [slot_t] of slot_entry_t;
    waiting: array [0..SLOTS-1] of slot_t;
    waiting_count: 0..SLOTS;
    tags: array [tag_t] of tag_entry_t;
    age_order: array [0..TAGS-1] of tag_t;
    age_count: 0..TAGS;
    sending: boolean;
    send_slot: slot_t;
    send_tag: tag_t;
    send_index: queue_count_t;
  end;

  -- what a core expects of each of its batches
  batch_state_t: enum { BATCH_IDLE, BATCH_OPEN, BATCH_CLOSED };

  batch_t: record
    state: batch_state_t;
    tag: tag_t;
    owed: array [core_t] of array [page_t] of boolean;
  end;

  core_state_t: record
    batches: array [seq_t] of batch_t;
    outstanding: 0..MAX_OUTSTANDING;
    open_count: queue_count_t;
    owes_ack: array [tag_t] of boolean;
    stale_ack: array [tag_t] of boolean;
  end;

var
  mesh: array [cluster_t] of mesh_t;
  clusters: array [cluster_t] of cluster_state_t;
  hub: hub_state_t;
  cores: array [core_t] of core_state_t;
  ingress_enable: boolean;
  quiet: boolean;
  resets_left: 0..RESETS;

-- index and target functions

function cluster_of(core: core_t): cluster_t;
begin
  return core / LOCAL_CORES;
end;

function local_of(core: core_t): local_t;
begin
  return core % LOCAL_CORES;
end;

function targets_of(origin: core_t; entry: entry_t): targets_t;
var result: targets_t;
begin
  for t: core_t do
    result[t] := entry.scope = SCOPE_ALL | cluster_of(t) = cluster_of(origin);
  endfor;
  return result;
end;

function slice_of(targets: targets_t; c: cluster_t): local_mask_t;
var result: local_mask_t;
begin
  for k: local_t do
    result[k] := targets[c * LOCAL_CORES + k];
  endfor;
  return result;
end;

function mask_empty(mask: local_mask_t): boolean;
begin
  return forall k: local_t do !mask[k] endforall;
end;

function posts_on_mesh(core: core_t; s: seq_t): boolean;
var c: cluster_t;
begin
  c := cluster_of(core);
  for i: 0..MESH_DEPTH-1 do
    if i < mesh[c].count then
      if mesh[c].posts[i].core = core & mesh[c].posts[i].seq = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- head batch of a core queue: entries up to the first closing slot
function closed_length(q: queue_t): queue_count_t;
begin
  for i: queue_index_t do
    if i < q.count then
      if q.closes[i] then
        return i + 1;
      endif;
    endif;
  endfor;
  return 0;
end;

function tag_eligible(t: tag_t): boolean;
var origin: core_t;
begin
  if !hub.tags[t].busy | !hub.tags[t].sync_sent then
    return false;
  endif;
  if exists k: core_t do hub.tags[t].pending[k] endexists then
    return false;
  endif;
  origin := hub.tags[t].origin;
  if hub.credits[cluster_of(origin)] = 0 then
    return false;
  endif;
  if SAME_ORIGIN_ORDER then
    for i: 0..TAGS-1 do
      if i < hub.age_count then
        if hub.age_order[i] = t then
          return true;
        endif;
        if hub.tags[hub.age_order[i]].origin = origin then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
end;

-- clear what one invalidation covers at a target core
procedure invalidate(target: core_t; page: page_t);
begin
  for o: core_t do
    for s: seq_t do
      if cores[o].batches[s].state != BATCH_IDLE then
        if page = FLUSH then
          for p: page_t do
            cores[o].batches[s].owed[target][p] := false;
          endfor;
        else
          cores[o].batches[s].owed[target][page] := false;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure free_batch(var batch: batch_t);
begin
  batch.state := BATCH_IDLE;
  undefine batch.tag;
  for t: core_t do
    for p: page_t do
      batch.owed[t][p] := false;
    endfor;
  endfor;
end;

-- drop a core's oldest batch and renumber the later ones everywhere, so that
-- equal states compare equal
procedure retire_oldest(o: core_t);
var c: cluster_t;
    k: local_t;
begin
  for s: seq_t do
    if s + 1 < MAX_OUTSTANDING then
      cores[o].batches[s] := cores[o].batches[s + 1];
    endif;
  endfor;
  free_batch(cores[o].batches[MAX_OUTSTANDING - 1]);
  cores[o].outstanding := cores[o].outstanding - 1;

  c := cluster_of(o);
  k := local_of(o);
  for i: 0..MESH_DEPTH-1 do
    if i < mesh[c].count then
      if mesh[c].posts[i].core = o then
        assert mesh[c].posts[i].seq > 0 "post of a retired batch";
        mesh[c].posts[i].seq := mesh[c].posts[i].seq - 1;
      endif;
    endif;
  endfor;
  for i: queue_index_t do
    if i < clusters[c].queues[k].count then
      if clusters[c].queues[k].seqs[i] > 0 then
        clusters[c].queues[k].seqs[i] := clusters[c].queues[k].seqs[i] - 1;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if hub.slots[s].state = SLOT_WAITING | hub.slots[s].state = SLOT_SENDING then
      if hub.slots[s].origin = o & hub.slots[s].seq > 0 then
        hub.slots[s].seq := hub.slots[s].seq - 1;
      endif;
    endif;
  endfor;
end;

-- cluster multicast input register: sets expected acks, drops empty flits
procedure hub_to_cluster(c: cluster_t; flit: flit_t);
begin
  assert hub.credits[c] > 0 "flit sent without a credit";
  hub.credits[c] := hub.credits[c] - 1;

  if flit.kind = FLIT_SYNC then
    for k: local_t do
      if flit.mask[k] then
        if clusters[c].expected[flit.tag][k] then
          error "sync for a tag whose ack is still expected";
        endif;
        clusters[c].expected[flit.tag][k] := true;
      endif;
    endfor;
  endif;

  if flit.kind != FLIT_COMPLETION & mask_empty(flit.mask) then
    hub.credits[c] := hub.credits[c] + 1;
  else
    if clusters[c].fifo_count = CREDITS then
      error "flit arrives at a full egress FIFO";
    endif;
    clusters[c].fifo[clusters[c].fifo_count] := flit;
    clusters[c].fifo_count := clusters[c].fifo_count + 1;
  endif;
end;

procedure reset_core_domain();
begin
  for c: cluster_t do
    for k: local_t do
      clusters[c].queues[k].count := 0;
      clusters[c].queues[k].open_count := 0;
      for i: queue_index_t do
        undefine clusters[c].queues[k].entries[i];
        undefine clusters[c].queues[k].closes[i];
        undefine clusters[c].queues[k].seqs[i];
      endfor;
      clusters[c].first_post[k] := FLUSH_FIRST_POST;
    endfor;
    clusters[c].unused_grants := 0;
    for t: tag_t do
      for k: local_t do
        clusters[c].expected[t][k] := false;
      endfor;
    endfor;
    clusters[c].fifo_count := 0;
    undefine clusters[c].fifo;
    hub.requests[c] := 0;
    hub.grants_ahead[c] := 0;
    hub.credits[c] := CREDITS;
  endfor;

  for s: slot_t do
    hub.slots[s].state := SLOT_FREE;
    undefine hub.slots[s].port;
    undefine hub.slots[s].origin;
    undefine hub.slots[s].entries;
    hub.slots[s].count := 0;
    undefine hub.slots[s].seq;
  endfor;
  undefine hub.waiting;
  hub.waiting_count := 0;
  for t: tag_t do
    hub.tags[t].busy := false;
    for k: core_t do
      hub.tags[t].pending[k] := false;
    endfor;
    undefine hub.tags[t].origin;
    hub.tags[t].sync_sent := false;
  endfor;
  undefine hub.age_order;
  hub.age_count := 0;
  hub.sending := false;
  undefine hub.send_slot;
  undefine hub.send_tag;
  hub.send_index := 0;
end;

startstate "idle"
begin
  for c: cluster_t do
    mesh[c].count := 0;
    undefine mesh[c].posts;
  endfor;
  reset_core_domain();
  for c: cluster_t do
    for k: local_t do
      clusters[c].first_post[k] := false;
    endfor;
  endfor;
  for o: core_t do
    for s: seq_t do
      free_batch(cores[o].batches[s]);
    endfor;
    cores[o].outstanding := 0;
    cores[o].open_count := 0;
    for t: tag_t do
      cores[o].owes_ack[t] := false;
      cores[o].stale_ack[t] := false;
    endfor;
  endfor;
  ingress_enable := true;
  quiet := false;
  resets_left := RESETS;
end;

-- core posts one entry

ruleset o: core_t; s: scope_t; l: boolean do
  rule "post"
    (o = FIRST_POSTER | (o = SECOND_POSTER & l))
    & (CORES_MARK_LAST -> (l | cores[o].open_count + 1 < QUEUE_DEPTH))
    & mesh[cluster_of(o)].count < MESH_DEPTH
    & (cores[o].open_count > 0
       | (cores[o].outstanding < MAX_OUTSTANDING
          & cores[FIRST_POSTER].outstanding + cores[SECOND_POSTER].outstanding < MAX_BATCHES))
  ==>
  var c: cluster_t;
      batch: seq_t;
      p: page_t;
      entry: entry_t;
      targets: targets_t;
  begin
    c := cluster_of(o);

    -- open a new batch
    if cores[o].open_count = 0 then
      batch := cores[o].outstanding;
      cores[o].batches[batch].state := BATCH_OPEN;
      cores[o].outstanding := cores[o].outstanding + 1;
    else
      batch := cores[o].outstanding - 1;
    endif;

    -- record what the batch owes; the page follows the position in the batch
    if cores[o].open_count = 0 then
      p := PAGE_A;
    else
      p := PAGE_B;
    endif;
    entry.page := p;
    entry.scope := s;
    targets := targets_of(o, entry);
    for t: core_t do
      if targets[t] then
        cores[o].batches[batch].owed[t][p] := true;
      endif;
    endfor;

    -- close on last or on count, as the cluster does
    cores[o].open_count := cores[o].open_count + 1;
    mesh[c].posts[mesh[c].count].core_closes := l | cores[o].open_count = QUEUE_DEPTH;
    if l | cores[o].open_count = QUEUE_DEPTH then
      cores[o].batches[batch].state := BATCH_CLOSED;
      cores[o].open_count := 0;
    endif;

    mesh[c].posts[mesh[c].count].core := o;
    mesh[c].posts[mesh[c].count].entry := entry;
    mesh[c].posts[mesh[c].count].last := l;
    mesh[c].posts[mesh[c].count].seq := batch;
    mesh[c].count := mesh[c].count + 1;
  end;
endruleset;

-- cluster accepts the head post; a full queue blocks the whole ingress

ruleset c: cluster_t do
  rule "accept post"
    ingress_enable
    & mesh[c].count > 0
    & clusters[c].queues[local_of(mesh[c].posts[0].core)].count < QUEUE_DEPTH
  ==>
  var post: post_t;
      k: local_t;
      n: queue_count_t;
      closes: boolean;
  begin
    post := mesh[c].posts[0];
    k := local_of(post.core);

    -- pop the mesh
    for i: 0..MESH_DEPTH-1 do
      if i + 1 < mesh[c].count then
        mesh[c].posts[i] := mesh[c].posts[i + 1];
      else
        undefine mesh[c].posts[i];
      endif;
    endfor;
    mesh[c].count := mesh[c].count - 1;

    -- replace the first post after rst_n
    if clusters[c].first_post[k] then
      post.entry.page := FLUSH;
      post.entry.scope := SCOPE_ALL;
      clusters[c].first_post[k] := false;
    endif;

    -- write the queue and close the batch
    n := clusters[c].queues[k].count;
    closes := post.last | clusters[c].queues[k].open_count + 1 = QUEUE_DEPTH;
    if closes != post.core_closes then
      error "cluster and core close the batch at different posts";
    endif;
    clusters[c].queues[k].entries[n] := post.entry;
    clusters[c].queues[k].closes[n] := closes;
    clusters[c].queues[k].seqs[n] := post.seq;
    clusters[c].queues[k].count := n + 1;
    if closes then
      clusters[c].queues[k].open_count := 0;
      hub.requests[c] := hub.requests[c] + 1;
    else
      clusters[c].queues[k].open_count := clusters[c].queues[k].open_count + 1;
    endif;
  end;
endruleset;

-- hub grants a slot against a counted request

ruleset c: cluster_t; s: slot_t do
  rule "grant"
    hub.requests[c] > 0
    & hub.grants_ahead[c] < 2
    & hub.slots[s].state = SLOT_FREE
    & forall i: slot_t do i < s -> hub.slots[i].state != SLOT_FREE endforall
  ==>
  begin
    hub.requests[c] := hub.requests[c] - 1;
    hub.grants_ahead[c] := hub.grants_ahead[c] + 1;
    hub.slots[s].state := SLOT_GRANTED;
    hub.slots[s].port := c;
    if clusters[c].unused_grants = 2 then
      error "third unused grant at a cluster";
    endif;
    clusters[c].unused_grants := clusters[c].unused_grants + 1;
  end;
endruleset;

-- cluster streams one closed batch into its granted slot

ruleset c: cluster_t; k: local_t do
  rule "upload"
    clusters[c].unused_grants > 0
    & closed_length(clusters[c].queues[k]) > 0
  ==>
  var n: queue_count_t;
      slot: slot_t;
      found: boolean;
  begin
    n := closed_length(clusters[c].queues[k]);

    -- find the granted slot
    found := false;
    for s: slot_t do
      if !found & hub.slots[s].state = SLOT_GRANTED then
        if hub.slots[s].port = c then
          slot := s;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      error "upload without a granted slot";
    endif;

    -- copy the batch
    for i: queue_index_t do
      if i < n then
        hub.slots[slot].entries[i] := clusters[c].queues[k].entries[i];
      else
        undefine hub.slots[slot].entries[i];
      endif;
    endfor;
    hub.slots[slot].count := n;
    hub.slots[slot].origin := c * LOCAL_CORES + k;
    hub.slots[slot].seq := clusters[c].queues[k].seqs[n - 1];
    hub.slots[slot].state := SLOT_WAITING;
    hub.waiting[hub.waiting_count] := slot;
    hub.waiting_count := hub.waiting_count + 1;
    hub.grants_ahead[c] := hub.grants_ahead[c] - 1;
    clusters[c].unused_grants := clusters[c].unused_grants - 1;

    -- shift the queue
    for i: queue_index_t do
      if i + n < clusters[c].queues[k].count then
        clusters[c].queues[k].entries[i] := clusters[c].queues[k].entries[i + n];
        clusters[c].queues[k].closes[i] := clusters[c].queues[k].closes[i + n];
        clusters[c].queues[k].seqs[i] := clusters[c].queues[k].seqs[i + n];
      else
        undefine clusters[c].queues[k].entries[i];
        undefine clusters[c].queues[k].closes[i];
        undefine clusters[c].queues[k].seqs[i];
      endif;
    endfor;
    clusters[c].queues[k].count := clusters[c].queues[k].count - n;
  end;
endruleset;

-- hub starts the oldest waiting batch on a free tag

ruleset t: tag_t do
  rule "start multicast"
    !quiet
    & !hub.sending
    & hub.waiting_count > 0
    & !hub.tags[t].busy
    & forall i: tag_t do i < t -> hub.tags[i].busy endforall
  ==>
  var slot: slot_t;
      origin: core_t;
      batch: seq_t;
  begin
    slot := hub.waiting[0];
    for i: 0..SLOTS-2 do
      if i + 1 < hub.waiting_count then
        hub.waiting[i] := hub.waiting[i + 1];
      else
        undefine hub.waiting[i];
      endif;
    endfor;
    undefine hub.waiting[SLOTS-1];
    hub.waiting_count := hub.waiting_count - 1;

    origin := hub.slots[slot].origin;
    hub.slots[slot].state := SLOT_SENDING;
    hub.tags[t].busy := true;
    hub.tags[t].origin := origin;
    hub.tags[t].sync_sent := false;
    hub.age_order[hub.age_count] := t;
    hub.age_count := hub.age_count + 1;
    hub.sending := true;
    hub.send_slot := slot;
    hub.send_tag := t;
    hub.send_index := 0;

    -- note the tag against the core's batch
    batch := hub.slots[slot].seq;
    if cores[origin].batches[batch].state = BATCH_IDLE then
      error "multicast of a batch the core never posted";
    endif;
    cores[origin].batches[batch].tag := t;
  end;
endruleset;

-- hub sends one entry to all four outputs

rule "send entry"
  hub.sending
  & hub.send_index < hub.slots[hub.send_slot].count
  & forall c: cluster_t do hub.credits[c] > 0 endforall
==>
var entry: entry_t;
    targets: targets_t;
    flit: flit_t;
begin
  entry := hub.slots[hub.send_slot].entries[hub.send_index];
  targets := targets_of(hub.slots[hub.send_slot].origin, entry);
  for k: core_t do
    if targets[k] then
      hub.tags[hub.send_tag].pending[k] := true;
    endif;
  endfor;
  for c: cluster_t do
    undefine flit;
    flit.kind := FLIT_ENTRY;
    flit.mask := slice_of(targets, c);
    flit.entry := entry;
    hub_to_cluster(c, flit);
  endfor;
  hub.send_index := hub.send_index + 1;
end;

-- hub sends the sync and frees the slot

rule "send sync"
  hub.sending
  & hub.send_index = hub.slots[hub.send_slot].count
  & forall c: cluster_t do hub.credits[c] > 0 endforall
==>
var flit: flit_t;
begin
  for c: cluster_t do
    undefine flit;
    flit.kind := FLIT_SYNC;
    flit.mask := slice_of(hub.tags[hub.send_tag].pending, c);
    flit.tag := hub.send_tag;
    hub_to_cluster(c, flit);
  endfor;
  hub.tags[hub.send_tag].sync_sent := true;

  hub.slots[hub.send_slot].state := SLOT_FREE;
  undefine hub.slots[hub.send_slot].port;
  undefine hub.slots[hub.send_slot].origin;
  undefine hub.slots[hub.send_slot].entries;
  hub.slots[hub.send_slot].count := 0;
  undefine hub.slots[hub.send_slot].seq;
  hub.sending := false;
  undefine hub.send_slot;
  undefine hub.send_tag;
  hub.send_index := 0;
end;

-- hub retires the oldest eligible batch

rule "complete"
  exists t: tag_t do tag_eligible(t) endexists
==>
var pick: tag_t;
    found: boolean;
    origin: core_t;
    flit: flit_t;
begin
  found := false;
  for i: 0..TAGS-1 do
    if !found & i < hub.age_count then
      if tag_eligible(hub.age_order[i]) then
        pick := hub.age_order[i];
        found := true;
      endif;
    endif;
  endfor;

  origin := hub.tags[pick].origin;
  undefine flit;
  flit.kind := FLIT_COMPLETION;
  for k: local_t do
    flit.mask[k] := false;
  endfor;
  flit.tag := pick;
  flit.completion_core := local_of(origin);
  hub_to_cluster(cluster_of(origin), flit);

  -- free the tag and close the age gap
  hub.tags[pick].busy := false;
  hub.tags[pick].sync_sent := false;
  undefine hub.tags[pick].origin;
  found := false;
  for i: 0..TAGS-2 do
    if i + 1 < hub.age_count then
      if hub.age_order[i] = pick then
        found := true;
      endif;
      if found then
        hub.age_order[i] := hub.age_order[i + 1];
      endif;
    endif;
  endfor;
  hub.age_count := hub.age_count - 1;
  undefine hub.age_order[hub.age_count];
end;

-- cluster egress FIFO head leaves to the mesh and reaches its cores

ruleset c: cluster_t do
  rule "deliver flit"
    clusters[c].fifo_count > 0
  ==>
  var flit: flit_t;
      core: core_t;
      batch: seq_t;
  begin
    flit := clusters[c].fifo[0];
    for i: 0..CREDITS-1 do
      if i + 1 < clusters[c].fifo_count then
        clusters[c].fifo[i] := clusters[c].fifo[i + 1];
      else
        undefine clusters[c].fifo[i];
      endif;
    endfor;
    clusters[c].fifo_count := clusters[c].fifo_count - 1;
    if hub.credits[c] = CREDITS then
      error "credit returned above the initial count";
    endif;
    hub.credits[c] := hub.credits[c] + 1;

    for k: local_t do
      core := c * LOCAL_CORES + k;
      if flit.kind = FLIT_ENTRY & flit.mask[k] then
        invalidate(core, flit.entry.page);
      endif;
      if flit.kind = FLIT_SYNC & flit.mask[k] then
        if cores[core].owes_ack[flit.tag] then
          error "sync for a tag the core has not acked yet";
        endif;
        cores[core].owes_ack[flit.tag] := true;
      endif;
    endfor;

    -- check the completion against the core's oldest batch
    if flit.kind = FLIT_COMPLETION then
      core := c * LOCAL_CORES + flit.completion_core;
      batch := 0;
      if cores[core].outstanding = 0 then
        error "completion for a core with no batch";
      endif;
      if cores[core].batches[batch].state != BATCH_CLOSED then
        error "completion for a batch the core has not closed";
      endif;
      if isundefined(cores[core].batches[batch].tag) then
        error "completion out of order";
      endif;
      if cores[core].batches[batch].tag != flit.tag then
        error "completion out of order";
      endif;
      if exists t: core_t do exists p: page_t do
           cores[core].batches[batch].owed[t][p]
         endexists endexists then
        error "completion before every target invalidated";
      endif;
      retire_oldest(core);
    endif;
  end;
endruleset;

-- the cores of one cluster ack one tag in one ack flit; the cluster forwards
-- only expected lanes

ruleset c: cluster_t; t: tag_t do
  rule "ack"
    exists k: local_t do cores[c * LOCAL_CORES + k].owes_ack[t] endexists
  ==>
  var o: core_t;
  begin
    for k: local_t do
      o := c * LOCAL_CORES + k;
      if cores[o].owes_ack[t] then
        cores[o].owes_ack[t] := false;
        cores[o].stale_ack[t] := false;
        if !quiet & clusters[c].expected[t][k] then
          clusters[c].expected[t][k] := false;
          if !hub.tags[t].busy | !hub.tags[t].pending[o] then
            error "hub receives an ack it does not wait for";
          endif;
          hub.tags[t].pending[o] := false;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- rst_n alone; cores and mesh keep running

rule "reset core domain"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core_domain();
  ingress_enable := false;
  quiet := true;

  -- batches whose posts were all accepted are dropped without completion
  for o: core_t do
    for i: 0..MAX_OUTSTANDING-1 do
      if cores[o].outstanding > 0 then
        if cores[o].batches[0].state = BATCH_CLOSED & !posts_on_mesh(o, 0) then
          retire_oldest(o);
        endif;
      endif;
    endfor;
    for t: tag_t do
      cores[o].stale_ack[t] := cores[o].owes_ack[t];
    endfor;
  endfor;
end;

-- first full update lands after the release

rule "update lands"
  !ingress_enable
==>
begin
  ingress_enable := true;
end;

-- quiet time ends; it must outlast every ack still owed from before rst_n

rule "quiet ends"
  quiet
  & ingress_enable
  & (QUIET_COVERS_ACKS -> forall o: core_t do forall t: tag_t do !cores[o].stale_ack[t] endforall endforall)
==>
begin
  quiet := false;
end;

-- properties

invariant "pending only on busy tags"
  forall t: tag_t do
    !hub.tags[t].busy -> forall k: core_t do !hub.tags[t].pending[k] endforall
  endforall;

invariant "expected only where pending"
  forall c: cluster_t do forall t: tag_t do forall k: local_t do
    clusters[c].expected[t][k] -> hub.tags[t].pending[c * LOCAL_CORES + k]
  endforall endforall endforall;

invariant "credits match the FIFO"
  forall c: cluster_t do
    hub.credits[c] + clusters[c].fifo_count = CREDITS
  endforall;

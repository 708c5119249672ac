-- Duiker-TSE hub retire pipeline, one rule per clock edge

const
  CLUSTERS: 2;
  LOCAL_CORES: 1;
  CORES: 2;
  TAGS: 2;
  CREDITS: 2;
  MAX_ENTRIES: 2;

  -- rules under test
  SAME_ORIGIN_ORDER: true;
  CREDIT_CONDITION: true;
  CLEAR_BYPASS: true;
  FREE_TAG_BYPASS: false;

type
  cluster_t: 0..CLUSTERS-1;
  local_t: 0..LOCAL_CORES-1;
  core_t: 0..CORES-1;
  tag_t: 0..TAGS-1;
  -- a lane tag of TAGS stands for any tag >= BATCHES_IN_FLIGHT
  lane_tag_t: 0..TAGS;
  origin_t: 0..CLUSTERS-1;
  targets_t: array [core_t] of boolean;

  -- what the multicast does in a cycle
  send_t: enum { SEND_NONE, SEND_START, SEND_ENTRY, SEND_SYNC };
  phase_t: enum { PHASE_INPUTS, PHASE_EDGE };
  reach_t: enum { REACH_NONE, REACH_CLUSTER, REACH_ALL };

  lane_t: record
    valid: boolean;
    tag: lane_tag_t;
  end;

  tag_entry_t: record
    busy: boolean;
    pending: targets_t;
    origin: origin_t;
    sync_sent: boolean;
    -- checking field
    order: 0..1;
  end;

var
  tags: array [tag_t] of tag_entry_t;
  age_order: array [0..TAGS-1] of tag_t;
  age_count: 0..TAGS;
  credits: array [cluster_t] of 0..CREDITS;
  ack_port: array [core_t] of lane_t;
  sending: boolean;
  send_tag: tag_t;
  send_origin: origin_t;
  send_entries: 0..MAX_ENTRIES;
  -- environment and checking state
  phase: phase_t;
  lanes: array [core_t] of 0..TAGS+1;
  credit_back: array [cluster_t] of boolean;
  owes_ack: array [core_t] of array [tag_t] of boolean;
  issue_order: array [origin_t] of 0..1;
  complete_order: array [origin_t] of 0..1;


function cluster_of(core: core_t): cluster_t;
begin
  return core / LOCAL_CORES;
end;

function reach_targets(origin: origin_t; reach: reach_t): targets_t;
var result: targets_t;
begin
  for k: core_t do
    result[k] := reach = REACH_ALL | (reach = REACH_CLUSTER & cluster_of(k) = origin);
  endfor;
  return result;
end;

-- pending after this cycle's acks
function cleared(t: tag_t): targets_t;
var result: targets_t;
begin
  for k: core_t do
    result[k] := tags[t].pending[k];
    if CLEAR_BYPASS & ack_port[k].valid then
      if ack_port[k].tag = t then
        result[k] := false;
      endif;
    endif;
  endfor;
  return result;
end;

function eligible(t: tag_t): boolean;
var rest: targets_t;
begin
  if !tags[t].busy | !tags[t].sync_sent then
    return false;
  endif;
  rest := cleared(t);
  if exists k: core_t do rest[k] endexists then
    return false;
  endif;
  if CREDIT_CONDITION & credits[tags[t].origin] = 0 then
    return false;
  endif;
  if SAME_ORIGIN_ORDER then
    for i: 0..TAGS-1 do
      if i < age_count then
        if age_order[i] = t then
          return true;
        endif;
        if tags[age_order[i]].origin = tags[t].origin then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
end;

function lane_set(set: 0..3; k: core_t): boolean;
var rest: 0..3;
begin
  rest := set;
  for i: core_t do
    if i < k then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

startstate "after reset"
begin
  for t: tag_t do
    tags[t].busy := false;
    for k: core_t do
      tags[t].pending[k] := false;
    endfor;
    undefine tags[t].origin;
    tags[t].sync_sent := false;
    undefine tags[t].order;
  endfor;
  undefine age_order;
  age_count := 0;
  for c: cluster_t do
    credits[c] := CREDITS;
  endfor;
  for k: core_t do
    ack_port[k].valid := false;
    undefine ack_port[k].tag;
    for t: tag_t do
      owes_ack[k][t] := false;
    endfor;
  endfor;
  sending := false;
  undefine send_tag;
  undefine send_origin;
  send_entries := 0;
  for o: origin_t do
    issue_order[o] := 0;
    complete_order[o] := 0;
  endfor;
  phase := PHASE_INPUTS;
  undefine lanes;
  undefine credit_back;
end;

-- one clock edge; the rulesets choose the inputs of the cycle

-- the acks and credits of a cycle are chosen in a step ahead of its edge,
-- which keeps the number of rules small

-- in one cycle every ack carries the same tag; stray adds a lane with a tag
-- out of range from core 0; credits come back only for flits sent
ruleset ack_tag: 0..TAGS; ack_set: 0..3; stray: boolean;
        back0: boolean; back1: boolean do
  rule "inputs arrive"
    phase = PHASE_INPUTS
    & (ack_tag = TAGS -> ack_set = 0)
    & (ack_tag < TAGS -> ack_set > 0)
    & (forall k: core_t do
         lane_set(ack_set, k) -> owes_ack[k][ack_tag]
       endforall)
    & (stray -> !lane_set(ack_set, 0))
    & (back0 -> credits[0] < CREDITS)
    & (back1 -> credits[1] < CREDITS)
  ==>
  begin
    for k: core_t do
      if lane_set(ack_set, k) then
        lanes[k] := ack_tag;
      else
        lanes[k] := TAGS + 1;
      endif;
    endfor;
    if stray then
      lanes[0] := TAGS;
    endif;
    credit_back[0] := back0;
    credit_back[1] := back1;
    phase := PHASE_EDGE;
  end;
endruleset;

ruleset send: send_t; reach: reach_t; start_origin: origin_t do
  rule "clock edge"
    phase = PHASE_EDGE
    -- the multicast choice must fit its state
    & (send = SEND_START -> !sending)
    & (send = SEND_ENTRY -> sending & send_entries < MAX_ENTRIES)
    & (send = SEND_SYNC -> sending)
    & ((send = SEND_NONE | send = SEND_SYNC) -> reach = REACH_NONE)
    & (send != SEND_START -> start_origin = 0)
  ==>
  var pick: tag_t;
      picked: boolean;
      start_tag: tag_t;
      started: boolean;
      entry_tag: tag_t;
      entry_origin: origin_t;
      credit_ok: boolean;
      flit_out: array [cluster_t] of boolean;
      next_pending: array [tag_t] of targets_t;
      targets: targets_t;
  begin
    for c: cluster_t do
      flit_out[c] := false;
    endfor;
    credit_ok := forall c: cluster_t do credits[c] > 0 endforall;

    -- clear pending bits from the ack port registers
    for t: tag_t do
      next_pending[t] := cleared(t);
    endfor;
    for k: core_t do
      if ack_port[k].valid then
        if ack_port[k].tag < TAGS then
          if !tags[ack_port[k].tag].busy then
            error "ack reaches a free tag";
          endif;
          next_pending[ack_port[k].tag][k] := false;
        endif;
      endif;
    endfor;

    -- pick the oldest eligible batch
    picked := false;
    for i: 0..TAGS-1 do
      if !picked & i < age_count then
        if eligible(age_order[i]) then
          pick := age_order[i];
          picked := true;
        endif;
      endif;
    endfor;

    -- check the completion
    if picked then
      for k: core_t do
        if owes_ack[k][pick] | lanes[k] = pick then
          error "completion before every targeted ack";
        endif;
        if ack_port[k].valid & !CLEAR_BYPASS then
          if ack_port[k].tag = pick then
            error "completion before every targeted ack";
          endif;
        endif;
      endfor;
      if tags[pick].order != complete_order[tags[pick].origin] then
        error "completion out of order for its originator";
      endif;
      complete_order[tags[pick].origin] := 1 - complete_order[tags[pick].origin];
      flit_out[tags[pick].origin] := true;
    endif;

    -- allocate a tag; the first entry goes out in the same cycle
    started := false;
    if send = SEND_START & credit_ok then
      for t: tag_t do
        if !started & (!tags[t].busy | (FREE_TAG_BYPASS & picked & t = pick)) then
          start_tag := t;
          started := true;
        endif;
      endfor;
    endif;

    -- send one entry; an entry or sync needs a credit on every output
    if started | (send = SEND_ENTRY & credit_ok) then
      if started then
        entry_tag := start_tag;
        entry_origin := start_origin;
      else
        entry_tag := send_tag;
        entry_origin := send_origin;
      endif;
      targets := reach_targets(entry_origin, reach);
      for k: core_t do
        if targets[k] then
          next_pending[entry_tag][k] := true;
        endif;
      endfor;
      for c: cluster_t do
        flit_out[c] := true;
      endfor;
    endif;
    if send = SEND_ENTRY & credit_ok then
      send_entries := send_entries + 1;
    endif;

    -- send the sync; the next batch may start in the following cycle
    if send = SEND_SYNC & credit_ok then
      tags[send_tag].sync_sent := true;
      for k: core_t do
        if next_pending[send_tag][k] then
          owes_ack[k][send_tag] := true;
        endif;
      endfor;
      sending := false;
      undefine send_tag;
      undefine send_origin;
      send_entries := 0;
      for c: cluster_t do
        flit_out[c] := true;
      endfor;
    endif;

    -- update the tables
    for t: tag_t do
      tags[t].pending := next_pending[t];
    endfor;

    if picked then
      if exists k: core_t do next_pending[pick][k] endexists then
        error "tag freed with pending bits";
      endif;
      tags[pick].busy := false;
      tags[pick].sync_sent := false;
      undefine tags[pick].origin;
      undefine tags[pick].order;
      for i: 0..TAGS-1 do
        if i < age_count then
          if age_order[i] = pick then
            for j: 0..TAGS-1 do
              if j >= i & j + 1 < age_count then
                age_order[j] := age_order[j + 1];
              endif;
            endfor;
          endif;
        endif;
      endfor;
      age_count := age_count - 1;
      undefine age_order[age_count];
    endif;

    -- record the new batch
    if started then
      if tags[start_tag].busy then
        error "tag allocated while in use";
      endif;
      for k: core_t do
        if owes_ack[k][start_tag] then
          error "tag reused before its acks are in";
        endif;
      endfor;
      tags[start_tag].busy := true;
      tags[start_tag].origin := start_origin;
      tags[start_tag].sync_sent := false;
      tags[start_tag].order := issue_order[start_origin];
      issue_order[start_origin] := 1 - issue_order[start_origin];
      age_order[age_count] := start_tag;
      age_count := age_count + 1;
      sending := true;
      send_tag := start_tag;
      send_origin := start_origin;
      send_entries := 1;
    endif;

    -- one flit per output register, completion merged into it
    for c: cluster_t do
      if flit_out[c] then
        if credits[c] = 0 then
          error "flit without a credit";
        endif;
        credits[c] := credits[c] - 1;
      endif;
    endfor;
    for c: cluster_t do
      if credit_back[c] then
        credits[c] := credits[c] + 1;
      endif;
    endfor;
    undefine credit_back;

    -- register the acks of this cycle
    for k: core_t do
      if lanes[k] <= TAGS then
        ack_port[k].valid := true;
        ack_port[k].tag := lanes[k];
        if lanes[k] < TAGS then
          owes_ack[k][lanes[k]] := false;
        endif;
      else
        ack_port[k].valid := false;
        undefine ack_port[k].tag;
      endif;
    endfor;
    undefine lanes;
    phase := PHASE_INPUTS;
  end;
endruleset;

invariant "free tags hold nothing"
  forall t: tag_t do
    !tags[t].busy -> forall k: core_t do !tags[t].pending[k] endforall
  endforall;

invariant "owed acks are pending"
  forall t: tag_t do forall k: core_t do
    owes_ack[k][t] -> tags[t].busy & tags[t].pending[k]
  endforall endforall;

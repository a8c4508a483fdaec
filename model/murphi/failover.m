-- Member table failover protocol of VOLTRI-LAG, one message per rule

const
  PARTITIONS: 2;
  MEMBERS: 3;
  BUCKETS: 1;
  FRAMES: 3;
  LINK_FALLS: 2;
  MOVES: 1;
  RESETS: 1;

  -- The design allows two frames of a partition on a member. One keeps the
  -- larger configurations within the run time, and the rule is the same.
  PER_MEMBER: 1;

  -- Setting one of these to false gives a known faulty protocol that the
  -- checks below must reject.
  FAILED_LATCH: true;
  KEEP_PENDING_TARGET: true;
  LATCH_WAITS_FOR_GRANTS: true;
  COUNT_DISCARDS: true;
  DISCARD_AT_FAILED: true;

  -- Off only to see the order check fail on its own.
  OWNERSHIP_CHECK: true;

type
  partition_t: scalarset(PARTITIONS);
  member_t: 0..MEMBERS-1;
  bucket_t: 0..BUCKETS-1;
  sequence_t: 0..FRAMES-1;
  slot_t: 0..PARTITIONS*PER_MEMBER-1;
  depth_t: 0..PARTITIONS*PER_MEMBER;
  inflight_t: 0..PARTITIONS*MEMBERS*PER_MEMBER;
  booked_t: 0..PER_MEMBER;

  entry_t: record
    current: member_t;
    pending: boolean;
    target: member_t;
    inflight: inflight_t;
  end;

  frame_t: record
    owner: partition_t;
    bucket: bucket_t;
    sequence: sequence_t;
    loaded: boolean;
  end;

  request_t: record
    valid: boolean;
    bucket: bucket_t;
    sequence: sequence_t;
  end;

  response_t: record
    valid: boolean;
    grant: boolean;
    member: member_t;
  end;

  completion_t: record
    valid: boolean;
    owner: partition_t;
    bucket: bucket_t;
    discard: boolean;
  end;

var
  -- table
  table: array [bucket_t] of entry_t;
  sweeping: boolean;
  booked: array [partition_t] of array [member_t] of booked_t;
  link_up: array [member_t] of boolean;
  failed: array [member_t] of boolean;

  -- member egress, oldest grant in slot 0
  egress: array [member_t] of array [slot_t] of frame_t;
  depth: array [member_t] of depth_t;

  -- messages
  request: array [partition_t] of request_t;
  response: array [partition_t] of response_t;
  completion: array [member_t] of completion_t;

  -- partitions
  asked: array [partition_t] of request_t;
  granted: array [partition_t] of 0..FRAMES;
  on_member: array [partition_t] of array [member_t] of booked_t;

  -- observers
  home: array [bucket_t] of member_t;
  last_sent: array [partition_t] of array [bucket_t] of sequence_t;
  falls: 0..LINK_FALLS;
  moves: 0..MOVES;
  resets: 0..RESETS;

-- helpers

function any_up(): boolean;
begin
  return exists m: member_t do !failed[m] endexists;
end;

function next_up(m: member_t): member_t;
var n: member_t;
begin
  n := m;
  for i: 1..MEMBERS-1 do
    n := (m + i) % MEMBERS;
    if !failed[n] then return n; end;
  end;
  error "no member is up";
  return m;
end;

function frames_of_bucket(b: bucket_t): inflight_t;
var n: inflight_t;
begin
  n := 0;
  for m: member_t do
    for i: slot_t do
      if i < depth[m] & egress[m][i].bucket = b then n := n + 1; end;
    end;
    if completion[m].valid & completion[m].bucket = b then n := n + 1; end;
  end;
  return n;
end;

function frames_of_owner(g: partition_t; m: member_t; loaded_only: boolean): inflight_t;
var n: inflight_t;
begin
  n := 0;
  for i: slot_t do
    if i < depth[m] & egress[m][i].owner = g & (egress[m][i].loaded | !loaded_only) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_request(g: partition_t);
begin
  undefine request[g];
  request[g].valid := false;
end;

procedure clear_response(g: partition_t);
begin
  undefine response[g];
  response[g].valid := false;
end;

procedure clear_asked(g: partition_t);
begin
  undefine asked[g];
  asked[g].valid := false;
end;

procedure clear_completion(m: member_t);
begin
  undefine completion[m];
  completion[m].valid := false;
end;

procedure clear_egress(m: member_t);
begin
  undefine egress[m];
  depth[m] := 0;
end;

procedure sweep_entry(b: bucket_t);
begin
  table[b].current := b % MEMBERS;
  table[b].pending := false;
  undefine table[b].target;
  table[b].inflight := 0;
  home[b] := b % MEMBERS;
end;

procedure respond(g: partition_t; grant: boolean; m: member_t);
begin
  if response[g].valid then error "response while one is outstanding"; end;
  response[g].valid := true;
  response[g].grant := grant;
  if grant then
    response[g].member := m;
  else
    undefine response[g].member;
  end;
end;

-- startup: swept table, links up

startstate "after sweep"
  sweeping := false;
  for b: bucket_t do sweep_entry(b); end;
  for g: partition_t do
    for m: member_t do
      booked[g][m] := 0;
      on_member[g][m] := 0;
    end;
    clear_request(g);
    clear_response(g);
    clear_asked(g);
    granted[g] := 0;
    for b: bucket_t do undefine last_sent[g][b]; end;
  end;
  for m: member_t do
    link_up[m] := true;
    failed[m] := false;
    clear_egress(m);
    clear_completion(m);
  end;
  falls := 0;
  moves := 0;
  resets := 0;
endstartstate;

-- partition asks for the head frame of one of its queues

ruleset g: partition_t; b: bucket_t do
  rule "partition requests"
    !asked[g].valid & granted[g] < FRAMES
  ==>
  begin
    asked[g].valid := true;
    asked[g].bucket := b;
    asked[g].sequence := granted[g];
    request[g] := asked[g];
  endrule;
endruleset;

-- table serves a lookup

ruleset g: partition_t do
  rule "table serves lookup"
    request[g].valid
  ==>
  var b: bucket_t;
      e: entry_t;
      refused: boolean;
      m: member_t;
      f: frame_t;
  begin
    b := request[g].bucket;
    if sweeping | !any_up() then
      cover "lookup refused during the sweep" sweeping | RESETS = 0;
      cover "lookup refused with no member up" !sweeping | MEMBERS > LINK_FALLS;
      respond(g, false, 0);
    else
      e := table[b];
      refused := false;

      -- step 3: pending move to a member that is up
      if e.pending & !failed[e.target] then
        if e.inflight = 0 then
          cover "move completes at a lookup" true;
          e.current := e.target;
          e.pending := false;
          undefine e.target;
        else
          cover "lookup refused while a move waits for frames in flight" true;
          refused := true;
        end;
      end;

      -- step 4: failover
      if !refused & failed[e.current] then
        m := next_up(e.current);
        cover "failover keeps the pending target" e.pending | MEMBERS < 3;
        cover "failover records the failed member as target" !e.pending;
        if !e.pending | !KEEP_PENDING_TARGET then
          e.pending := true;
          e.target := e.current;
        end;
        e.current := m;
      end;

      -- step 5: two frames per partition and member
      if !refused & booked[g][e.current] = PER_MEMBER then
        cover "lookup refused at the frame limit" true;
        refused := true;
      end;

      -- step 6: grant
      if !refused then
        m := e.current;
        assert e.inflight < PARTITIONS*MEMBERS*PER_MEMBER "in-flight count wraps";
        e.inflight := e.inflight + 1;
        booked[g][m] := booked[g][m] + 1;
        f.owner := g;
        f.bucket := b;
        f.sequence := request[g].sequence;
        f.loaded := false;
        egress[m][depth[m]] := f;
        depth[m] := depth[m] + 1;
        respond(g, true, m);
      else
        respond(g, false, 0);
      end;

      table[b] := e;
    end;
    clear_request(g);
  endrule;
endruleset;

-- partition takes the response

ruleset g: partition_t do
  rule "partition takes response"
    response[g].valid
  ==>
  var m: member_t;
      found: boolean;
  begin
    if !asked[g].valid | request[g].valid then error "response without a lookup"; end;
    if response[g].grant then
      m := response[g].member;
      found := false;
      for i: slot_t do
        if i < depth[m] & egress[m][i].owner = g & !egress[m][i].loaded then
          if found then error "two frames granted for one lookup"; end;
          if egress[m][i].bucket != asked[g].bucket | egress[m][i].sequence != asked[g].sequence then
            error "grant for another frame";
          end;
          egress[m][i].loaded := true;
          found := true;
        end;
      end;
      if !found then error "grant without a frame at the member"; end;
      on_member[g][m] := on_member[g][m] + 1;
      granted[g] := granted[g] + 1;
    end;
    clear_asked(g);
    clear_response(g);
  endrule;
endruleset;

-- member egress sends or discards its oldest frame

ruleset m: member_t do
  rule "member egress"
    depth[m] > 0 & egress[m][0].loaded & !completion[m].valid
    & (DISCARD_AT_FAILED | !failed[m])
  ==>
  var f: frame_t;
  begin
    f := egress[m][0];
    for i: slot_t do
      if i + 1 < depth[m] then egress[m][i] := egress[m][i + 1]; end;
    end;
    undefine egress[m][depth[m] - 1];
    depth[m] := depth[m] - 1;

    cover "frame discarded at a failed member" failed[m] | !DISCARD_AT_FAILED;
    if !failed[m] then
      cover "frame sent while an older frame of its flow waits at a failed member"
        exists n: member_t do
          failed[n] & exists i: slot_t do
            i < depth[n] & egress[n][i].owner = f.owner & egress[n][i].bucket = f.bucket
            & egress[n][i].sequence < f.sequence
          endexists
        endexists;
      assert !OWNERSHIP_CHECK | !sweeping & table[f.bucket].current = m
        "frame sent by a member that does not own its bucket";
      if !isundefined(last_sent[f.owner][f.bucket]) then
        assert f.sequence > last_sent[f.owner][f.bucket] "frames of one queue and bucket sent out of order";
      end;
      last_sent[f.owner][f.bucket] := f.sequence;
    end;

    completion[m].valid := true;
    completion[m].owner := f.owner;
    completion[m].bucket := f.bucket;
    completion[m].discard := failed[m];

    if on_member[f.owner][m] = 0 then error "completion for a partition without a frame"; end;
    on_member[f.owner][m] := on_member[f.owner][m] - 1;
  endrule;
endruleset;

-- table takes a completion

ruleset m: member_t do
  rule "table takes completion"
    completion[m].valid
  ==>
  var b: bucket_t;
      g: partition_t;
  begin
    b := completion[m].bucket;
    g := completion[m].owner;
    if sweeping then error "completion during the sweep"; end;
    if table[b].inflight = 0 then error "completion with no frame in flight"; end;
    if booked[g][m] = 0 then error "completion with no frame booked"; end;
    if COUNT_DISCARDS | !completion[m].discard then
      table[b].inflight := table[b].inflight - 1;
    end;
    booked[g][m] := booked[g][m] - 1;
    clear_completion(m);
  endrule;
endruleset;

-- links

ruleset m: member_t do
  rule "link falls"
    link_up[m] & falls < LINK_FALLS
  ==>
  begin
    link_up[m] := false;
    failed[m] := true;
    falls := falls + 1;
  endrule;

  rule "link rises"
    !link_up[m]
  ==>
  begin
    link_up[m] := true;
    if !FAILED_LATCH then failed[m] := false; end;
  endrule;

  -- Every frame granted before the failure has been discarded. The faulty
  -- variant looks only at frames whose words have reached the member.
  rule "failure clears"
    FAILED_LATCH & failed[m] & link_up[m]
    & (LATCH_WAITS_FOR_GRANTS
       ? depth[m] = 0
       : forall i: slot_t do i >= depth[m] | !egress[m][i].loaded endforall)
  ==>
  begin
    failed[m] := false;
  endrule;
endruleset;

-- software write of a member to an entry

ruleset b: bucket_t; m: member_t do
  rule "software move"
    !sweeping & moves < MOVES
  ==>
  begin
    if m = table[b].current then
      table[b].pending := false;
      undefine table[b].target;
    else
      table[b].pending := true;
      table[b].target := m;
    end;
    home[b] := m;
    moves := moves + 1;
  endrule;
endruleset;

-- core reset and sweep

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  sweeping := true;
  undefine table;
  undefine home;
  for g: partition_t do
    for m: member_t do
      booked[g][m] := 0;
      on_member[g][m] := 0;
    end;
    clear_request(g);
    clear_response(g);
    clear_asked(g);
  end;
  for m: member_t do
    failed[m] := !link_up[m];
    clear_egress(m);
    clear_completion(m);
  end;
endrule;

rule "sweep ends"
  sweeping
==>
begin
  for b: bucket_t do sweep_entry(b); end;
  sweeping := false;
endrule;

-- nothing in flight: the only state that may have no other move

rule "idle"
  forall g: partition_t do !asked[g].valid & !response[g].valid endforall &
  forall m: member_t do depth[m] = 0 & !completion[m].valid endforall
==>
begin
endrule;

-- ownership

invariant "a member that is not failed holds frames of its own buckets only"
  !OWNERSHIP_CHECK | forall m: member_t do
    forall i: slot_t do
      i >= depth[m] | failed[m] | (!sweeping & table[egress[m][i].bucket].current = m)
    endforall
  endforall;

-- data

invariant "in-flight count equals the frames granted and not completed"
  sweeping | forall b: bucket_t do table[b].inflight = frames_of_bucket(b) endforall;

invariant "booked count equals the frames of the partition on the member"
  forall g: partition_t do
    forall m: member_t do
      booked[g][m] = frames_of_owner(g, m, false)
                     + (completion[m].valid & completion[m].owner = g ? 1 : 0)
      & on_member[g][m] = frames_of_owner(g, m, true)
    endforall
  endforall;

invariant "pending target differs from the current member"
  sweeping | forall b: bucket_t do !table[b].pending | table[b].target != table[b].current endforall;

invariant "the entry keeps the member that software or the sweep chose"
  sweeping | forall b: bucket_t do
    (table[b].pending ? table[b].target : table[b].current) = home[b]
  endforall;

invariant "a member with its link down is failed"
  forall m: member_t do link_up[m] | failed[m] endforall;

cover "a member with its link up still discards frames"
  exists m: member_t do link_up[m] & failed[m] & depth[m] > 0 endexists;

-- progress

-- Every frame can leave, after which every in-flight count is zero and every
-- pending move can complete at its next lookup.
liveness "every granted frame completes and every failure with its link up clears"
  forall m: member_t do
    depth[m] = 0 & !completion[m].valid & (!link_up[m] | !failed[m])
  endforall;

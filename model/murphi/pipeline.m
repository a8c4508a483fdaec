-- Member table pipeline of VOLTRI-LAG, one rule per clock cycle

const
  BUCKETS: 1;
  MEMBERS: 2;
  PER_MEMBER: 2;
  RESETS: 1;
  MEMBER_CHANGES: true;

  -- Retired writes that stage 3 forwards from. The design keeps two, and one
  -- gives a known faulty pipeline that the checks below must reject, as does
  -- turning off the forwarding from stage 4.
  HISTORY: 2;
  FORWARD_STAGE4: true;

  -- Start with the sweep done, so that a fault shows as a stale entry
  -- rather than as a read of the unwritten SRAM.
  START_SWEPT: false;

type
  bucket_t: 0..BUCKETS-1;
  member_t: 0..MEMBERS-1;
  inflight_t: 0..MEMBERS*PER_MEMBER;
  booked_t: 0..PER_MEMBER;
  kind_t: enum { COMPLETE, LOOKUP, SOFT_WRITE, SOFT_READ, SWEEP };

  entry_t: record
    current: member_t;
    pending: boolean;
    target: member_t;
    inflight: inflight_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    member: member_t;
    data: entry_t;
  end;

  write_t: record
    valid: boolean;
    bucket: bucket_t;
    entry: entry_t;
  end;

  completion_request_t: record
    valid: boolean;
    bucket: bucket_t;
    member: member_t;
  end;

  lookup_request_t: record
    valid: boolean;
    bucket: bucket_t;
  end;

  software_request_t: record
    valid: boolean;
    write: boolean;
    bucket: bucket_t;
    member: member_t;
  end;

var
  -- SRAM and pipeline registers
  sram: array [bucket_t] of entry_t;
  stage2: operation_t;
  stage3: operation_t;
  stage4: write_t;
  history: array [0..1] of write_t;
  sweep_next: 0..BUCKETS;
  booked: array [member_t] of booked_t;

  -- requests waiting at stage 1
  completion_request: completion_request_t;
  lookup_request: lookup_request_t;
  software_request: software_request_t;

  -- environment
  failed: array [member_t] of boolean;
  outstanding: array [bucket_t] of array [member_t] of booked_t;
  resets: 0..RESETS;

  -- sequential reference table
  reference: array [bucket_t] of entry_t;

-- helpers

function defined(e: entry_t): boolean;
begin
  return !isundefined(e.current) & !isundefined(e.pending) & !isundefined(e.inflight)
         & (!e.pending | !isundefined(e.target));
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.current = b.current & a.pending = b.pending & a.inflight = b.inflight
         & (!a.pending | a.target = b.target);
end;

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

-- the SRAM content once the write in progress has landed
function image_matches(b: bucket_t): boolean;
var e: entry_t;
begin
  if stage4.valid & stage4.bucket = b then
    e := stage4.entry;
  else
    e := sram[b];
  end;
  return defined(e) & same_entry(e, reference[b]);
end;

function frames_on(m: member_t): inflight_t;
var n: inflight_t;
begin
  n := 0;
  for b: bucket_t do n := n + outstanding[b][m]; end;
  if completion_request.valid & completion_request.member = m then n := n + 1; end;
  if stage2.valid & stage2.kind = COMPLETE & stage2.member = m then n := n + 1; end;
  if stage3.valid & stage3.kind = COMPLETE & stage3.member = m then n := n + 1; end;
  return n;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_requests();
begin
  undefine completion_request;
  completion_request.valid := false;
  undefine lookup_request;
  lookup_request.valid := false;
  undefine software_request;
  software_request.valid := false;
end;

-- stage 3 forwarding: the write in progress, then the retired writes
function forwarded(op: operation_t): entry_t;
begin
  if FORWARD_STAGE4 & stage4.valid & stage4.bucket = op.bucket then return stage4.entry; end;
  if HISTORY >= 1 & history[0].valid & history[0].bucket = op.bucket then
    return history[0].entry;
  end;
  if HISTORY >= 2 & history[1].valid & history[1].bucket = op.bucket then
    return history[1].entry;
  end;
  return op.data;
end;

-- stage 3 modify, the same function for the pipeline and the reference
procedure modify(op: operation_t; var e: entry_t);
var refused: boolean;
    failover: boolean;
    m: member_t;
begin
  switch op.kind
  case COMPLETE:
    assert e.inflight > 0 "in-flight count wraps below zero";
    assert booked[op.member] > 0 "booked count wraps below zero";
    e.inflight := e.inflight - 1;
    booked[op.member] := booked[op.member] - 1;

  case LOOKUP:
    refused := !any_up();
    failover := false;
    if !refused & e.pending & !failed[e.target] then
      if e.inflight = 0 then
        cover "lookup completes a move" true;
        e.current := e.target;
        e.pending := false;
        undefine e.target;
      else
        cover "lookup refused while a move waits" true;
        refused := true;
      end;
    end;
    if !refused & failed[e.current] then
      failover := true;
      m := next_up(e.current);
      if !e.pending then
        e.pending := true;
        e.target := e.current;
      end;
      e.current := m;
    end;
    if !refused & booked[e.current] = PER_MEMBER then
      cover "lookup refused at the frame limit" true;
      refused := true;
    end;
    if !refused then
      assert e.inflight < MEMBERS*PER_MEMBER "in-flight count wraps above its range";
      e.inflight := e.inflight + 1;
      booked[e.current] := booked[e.current] + 1;
      outstanding[op.bucket][e.current] := outstanding[op.bucket][e.current] + 1;
    end;
    cover "lookup fails over" failover | !MEMBER_CHANGES;

  case SOFT_WRITE:
    if op.member = e.current then
      e.pending := false;
      undefine e.target;
    else
      e.pending := true;
      e.target := op.member;
    end;

  case SOFT_READ:

  case SWEEP:
    e.current := op.bucket % MEMBERS;
    e.pending := false;
    undefine e.target;
    e.inflight := 0;
  end;
end;

-- power-up: SRAM content unknown, sweep about to start

startstate "power-up"
  undefine sram;
  undefine reference;
  clear_operation(stage2);
  clear_operation(stage3);
  clear_write(stage4);
  clear_write(history[0]);
  clear_write(history[1]);
  sweep_next := 0;
  for m: member_t do
    booked[m] := 0;
    failed[m] := false;
    for b: bucket_t do outstanding[b][m] := 0; end;
  end;
  clear_requests();
  resets := 0;
  if START_SWEPT then
    for b: bucket_t do
      sram[b].current := b % MEMBERS;
      sram[b].pending := false;
      sram[b].inflight := 0;
      reference[b] := sram[b];
    end;
    sweep_next := BUCKETS;
  end;
endstartstate;

-- one clock cycle, with the new requests and link change of this cycle

ruleset new_completion: 0..BUCKETS*MEMBERS;
        new_lookup: 0..BUCKETS;
        new_software: 0..BUCKETS*(MEMBERS+1);
        new_failure: 0..MEMBERS do
  rule "cycle"
    (new_completion = 0
     | (!completion_request.valid
        & outstanding[(new_completion-1) / MEMBERS][(new_completion-1) % MEMBERS] > 0))
    & (new_lookup = 0 | !lookup_request.valid)
    & (new_software = 0 | !software_request.valid)
    & (new_failure = 0 | MEMBER_CHANGES)
  ==>
  var op: operation_t;
      seen: entry_t;
      result: write_t;
      b: bucket_t;
      m: member_t;
  begin
    -- requests raised in this cycle
    if new_completion > 0 then
      b := (new_completion-1) / MEMBERS;
      m := (new_completion-1) % MEMBERS;
      outstanding[b][m] := outstanding[b][m] - 1;
      completion_request.valid := true;
      completion_request.bucket := b;
      completion_request.member := m;
    end;
    if new_lookup > 0 then
      lookup_request.valid := true;
      lookup_request.bucket := new_lookup - 1;
    end;
    if new_software > 0 then
      software_request.valid := true;
      software_request.bucket := (new_software-1) / (MEMBERS+1);
      if (new_software-1) % (MEMBERS+1) = MEMBERS then
        software_request.write := false;
      else
        software_request.write := true;
        software_request.member := (new_software-1) % (MEMBERS+1);
      end;
    end;
    if new_failure > 0 then
      failed[new_failure-1] := !failed[new_failure-1];
    end;

    -- stage 3: forward, check against the reference, modify
    clear_write(result);
    if stage3.valid then
      b := stage3.bucket;
      if stage3.kind = SWEEP then
        undefine seen;
      else
        seen := forwarded(stage3);
        cover "forwarded from the write in progress"
          stage4.valid & stage4.bucket = b;
        cover "forwarded from the last retired write"
          !(stage4.valid & stage4.bucket = b) & history[0].valid & history[0].bucket = b;
        cover "forwarded from the older retired write"
          !(stage4.valid & stage4.bucket = b) & !(history[0].valid & history[0].bucket = b)
          & history[1].valid & history[1].bucket = b
          | HISTORY < 2;
        cover "forwarding replaces a read that met a write"
          isundefined(stage3.data.current) & defined(seen);
        cover "forwarding passes over a write to another bucket"
          stage4.valid & stage4.bucket != b | BUCKETS = 1;
        assert defined(seen) "stage 3 uses undefined table data";
        assert defined(reference[b]) "operation on an entry that the sweep has not written";
        assert same_entry(seen, reference[b]) "stage 3 does not see the result of an earlier operation";
      end;
      modify(stage3, seen);
      reference[b] := seen;
      result.valid := true;
      result.bucket := b;
      result.entry := seen;
    end;

    -- stage 1: arbitration and read address
    clear_operation(op);
    if sweep_next < BUCKETS then
      assert !completion_request.valid "completion during the sweep";
      cover "lookup refused during the sweep" lookup_request.valid;
      op.valid := true;
      op.kind := SWEEP;
      op.bucket := sweep_next;
      sweep_next := sweep_next + 1;
      -- refused lookup, software access ends with SLVERR
      undefine lookup_request;
      lookup_request.valid := false;
      undefine software_request;
      software_request.valid := false;
    elsif completion_request.valid then
      cover "lookup waits behind a completion" lookup_request.valid;
      op.valid := true;
      op.kind := COMPLETE;
      op.bucket := completion_request.bucket;
      op.member := completion_request.member;
      undefine completion_request;
      completion_request.valid := false;
    elsif lookup_request.valid then
      op.valid := true;
      op.kind := LOOKUP;
      op.bucket := lookup_request.bucket;
      undefine lookup_request;
      lookup_request.valid := false;
    elsif software_request.valid then
      op.valid := true;
      op.bucket := software_request.bucket;
      if software_request.write then
        op.kind := SOFT_WRITE;
        op.member := software_request.member;
      else
        op.kind := SOFT_READ;
      end;
      undefine software_request;
      software_request.valid := false;
    end;

    -- clock edge: SRAM read of stage 1 and write of stage 4
    if op.valid & op.kind != SWEEP then
      if stage4.valid & stage4.bucket = op.bucket then
        undefine op.data;
      else
        op.data := sram[op.bucket];
      end;
    end;
    if stage4.valid then
      sram[stage4.bucket] := stage4.entry;
    end;

    if HISTORY >= 2 then
      history[1] := history[0];
    end;
    if HISTORY >= 1 then
      history[0] := stage4;
    end;
    stage4 := result;
    stage3 := stage2;
    stage2 := op;
  endrule;
endruleset;

-- Core reset clears the pipeline and the requests, keeps the SRAM content
-- and starts the sweep.

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_operation(stage2);
  clear_operation(stage3);
  clear_write(stage4);
  clear_write(history[0]);
  clear_write(history[1]);
  sweep_next := 0;
  for m: member_t do
    booked[m] := 0;
    for b: bucket_t do outstanding[b][m] := 0; end;
  end;
  clear_requests();
  undefine reference;
endrule;

invariant "the table image equals the reference"
  forall b: bucket_t do
    !defined(reference[b]) | image_matches(b)
  endforall;

invariant "booked count equals the frames granted on the member and not completed"
  forall m: member_t do booked[m] = frames_on(m) endforall;

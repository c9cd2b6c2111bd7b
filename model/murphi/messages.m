const
  LEASE: 1;
  TIME_MAX: 3;
  RECALL_DEPTH: 2;
  NET_DEPTH: 4;

  -- false drops a recall that meets an outstanding request (seeded fault)
  HOLD_RECALL: true;

type
  Core: scalarset(2);
  Line: 0..1;
  Time: 0..TIME_MAX;
  Count: 0..RECALL_DEPTH;
  Slot: 0..RECALL_DEPTH-1;
  NetSlot: 0..NET_DEPTH-1;
  NetCount: 0..NET_DEPTH;

  CoreState: enum { CORE_I, CORE_S, CORE_E };
  Pending: enum { PEND_NONE, PEND_READ, PEND_WRITE, PEND_WRITEBACK };
  RequestOp: enum { REQ_READ, REQ_WRITE, REQ_WRITEBACK };
  ResponseOp: enum { RSP_GRANT_S, RSP_GRANT_E, RSP_WB_ACK, RSP_RETRY };
  RecallOp: enum { RCL_RECALL, RCL_FLUSH };
  DirState: enum { DIR_I, DIR_S, DIR_E };

  CacheLine: record
    state: CoreState;
    wts: Time;
    rts: Time;
    value: Time;
    pending: Pending;
    held: boolean;
  end;

  CoreNode: record
    pts: Time;
    cache: array [Line] of CacheLine;
  end;

  -- a writeback carries the owner's rts in pts and its reported wts in version
  Request: record
    op: RequestOp;
    core: Core;
    line: Line;
    pts: Time;
    holds: boolean;
    version: Time;
    value: Time;
  end;

  Response: record
    op: ResponseOp;
    core: Core;
    line: Line;
    wts: Time;
    rts: Time;
    data: boolean;
    value: Time;
  end;

  Recall: record
    op: RecallOp;
    core: Core;
    line: Line;
  end;

  Way: record
    state: DirState;
    line: Line;
    owner: Core;
    wts: Time;
    rts: Time;
    recalling: boolean;
    flush: boolean;
  end;

  Parked: record
    request: Request;
    under: Line;
  end;

var
  cores: array [Core] of CoreNode;
  way: Way;
  mts: Time;
  memory: array [Line] of Time;
  parked: array [Slot] of Parked;
  parked_count: Count;

  -- networks are unordered: any message in flight may be taken next
  requests: array [NetSlot] of Request;
  request_count: NetCount;
  responses: array [NetSlot] of Response;
  response_count: NetCount;
  recalls: array [NetSlot] of Recall;
  recall_count: NetCount;

  -- ghost: write times of every version and the latest read time, per line
  written: array [Line] of array [Time] of boolean;
  last_read: array [Line] of Time;

function max_time(a: Time; b: Time): Time;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function idle(c: Core): boolean;
begin
  return forall l: Line do cores[c].cache[l].pending = PEND_NONE end;
end;

function latest_version(l: Line; t: Time): Time;
var
  result: Time;
begin
  result := 0;
  for w: Time do
    if written[l][w] & w <= t then
      result := w;
    end;
  end;
  return result;
end;

-- ghost checks

procedure check_load(c: Core; l: Line);
begin
  assert cores[c].cache[l].value = latest_version(l, cores[c].pts) "load returns the latest version in timestamp order";
  last_read[l] := max_time(last_read[l], cores[c].pts);
end;

procedure check_store(l: Line; t: Time);
begin
  assert t > last_read[l] "store lands after a read at a later time";
  for w: Time do
    assert !(written[l][w] & w >= t) "store is not the latest version";
  end;
  written[l][t] := true;
end;

-- network helpers

procedure send_request(op: RequestOp; c: Core; l: Line; pts: Time; holds: boolean; version: Time; value: Time);
var
  message: Request;
begin
  assert request_count < NET_DEPTH "request network full";
  undefine message;
  message.op := op;
  message.core := c;
  message.line := l;
  message.pts := pts;
  if op = REQ_WRITEBACK then
    message.version := version;
    message.value := value;
  else
    message.holds := holds;
    if holds then
      message.version := version;
    end;
  end;
  requests[request_count] := message;
  request_count := request_count + 1;
end;

procedure send_response(op: ResponseOp; c: Core; l: Line; wts: Time; rts: Time; data: boolean; value: Time);
var
  message: Response;
begin
  assert response_count < NET_DEPTH "response network full";
  undefine message;
  message.op := op;
  message.core := c;
  message.line := l;
  if op = RSP_GRANT_S | op = RSP_GRANT_E then
    message.wts := wts;
    message.rts := rts;
    message.data := data;
    if data then
      message.value := value;
    end;
  end;
  responses[response_count] := message;
  response_count := response_count + 1;
end;

procedure send_recall(op: RecallOp; c: Core; l: Line);
var
  message: Recall;
begin
  assert recall_count < NET_DEPTH "recall network full";
  undefine message;
  message.op := op;
  message.core := c;
  message.line := l;
  recalls[recall_count] := message;
  recall_count := recall_count + 1;
end;

procedure take_requests(slot: NetSlot);
begin
  for s: NetSlot do
    if s >= slot & s < NET_DEPTH - 1 then
      requests[s] := requests[s + 1];
    end;
  end;
  undefine requests[NET_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure take_responses(slot: NetSlot);
begin
  for s: NetSlot do
    if s >= slot & s < NET_DEPTH - 1 then
      responses[s] := responses[s + 1];
    end;
  end;
  undefine responses[NET_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure take_recalls(slot: NetSlot);
begin
  for s: NetSlot do
    if s >= slot & s < NET_DEPTH - 1 then
      recalls[s] := recalls[s + 1];
    end;
  end;
  undefine recalls[NET_DEPTH - 1];
  recall_count := recall_count - 1;
end;

-- core side

procedure write_back(c: Core; l: Line; keep: boolean; reported: Time);
begin
  alias entry: cores[c].cache[l] do
    send_request(REQ_WRITEBACK, c, l, entry.rts, false, reported, entry.value);
    entry.pending := PEND_WRITEBACK;
    if keep then
      entry.state := CORE_S;
    else
      entry.state := CORE_I;
      undefine entry.wts;
      undefine entry.rts;
      undefine entry.value;
    end;
  end;
end;

procedure store(c: Core; l: Line);
var
  t: Time;
begin
  alias entry: cores[c].cache[l] do
    t := max_time(cores[c].pts, entry.rts + 1);
    check_store(l, t);
    cores[c].pts := t;
    entry.wts := t;
    entry.rts := t;
    entry.value := t;
  end;
end;

-- directory side

procedure park(request: Request; under: Line);
begin
  parked[parked_count].request := request;
  parked[parked_count].under := under;
  parked_count := parked_count + 1;
end;

procedure unpark(slot: Slot);
begin
  for s: Slot do
    if s >= slot & s < RECALL_DEPTH - 1 then
      parked[s] := parked[s + 1];
    end;
  end;
  undefine parked[RECALL_DEPTH - 1];
  parked_count := parked_count - 1;
end;

procedure retry(request: Request);
begin
  send_response(RSP_RETRY, request.core, request.line, 0, 0, false, 0);
end;

procedure grant(request: Request);
var
  rts: Time;
  matched: boolean;
begin
  matched := request.holds & request.version = way.wts;
  if request.op = REQ_READ then
    if way.wts + LEASE > TIME_MAX | request.pts + LEASE > TIME_MAX then
      retry(request);
    else
      rts := max_time(way.rts, max_time(way.wts + LEASE, request.pts + LEASE));
      way.rts := rts;
      send_response(RSP_GRANT_S, request.core, request.line, way.wts, rts, !matched, memory[request.line]);
    end;
  else
    if way.rts + 1 > TIME_MAX then
      retry(request);
    else
      way.state := DIR_E;
      way.owner := request.core;
      send_response(RSP_GRANT_E, request.core, request.line, way.wts, way.rts, !matched, memory[request.line]);
    end;
  end;
end;

procedure lookup(request: Request);
begin
  if way.state != DIR_I & way.line = request.line then
    if way.state = DIR_S then
      grant(request);
    else
      if way.owner = request.core then
        error "request from the owner of the line";
      end;
      if parked_count = RECALL_DEPTH then
        retry(request);
      else
        park(request, request.line);
        if !way.recalling then
          send_recall(RCL_RECALL, way.owner, way.line);
          way.recalling := true;
        end;
      end;
    end;

  -- miss
  else
    if way.state = DIR_E then
      if way.recalling | parked_count = RECALL_DEPTH then
        retry(request);
      else
        park(request, way.line);
        send_recall(RCL_FLUSH, way.owner, way.line);
        way.recalling := true;
        way.flush := true;
      end;
    else
      if way.state = DIR_S then
        mts := max_time(mts, way.rts);
      end;
      undefine way;
      way.state := DIR_S;
      way.line := request.line;
      way.wts := mts;
      way.rts := mts;
      way.recalling := false;
      way.flush := false;
      grant(request);
    end;
  end;
end;

-- replay only the entries present now, because a replay can park again at the tail
procedure replay(l: Line);
var
  request: Request;
  slot: Count;
  remaining: Count;
begin
  remaining := 0;
  for s: Slot do
    if s < parked_count & parked[s].under = l then
      remaining := remaining + 1;
    end;
  end;

  slot := 0;
  while remaining > 0 do
    if parked[slot].under = l then
      request := parked[slot].request;
      unpark(slot);
      lookup(request);
      remaining := remaining - 1;
    else
      slot := slot + 1;
    end;
  end;
end;

procedure accept_writeback(request: Request);
begin
  if way.state != DIR_E | way.line != request.line | way.owner != request.core then
    error "writeback from a core that does not own the line";
  end;
  assert request.version <= request.pts "writeback reports wts after rts";
  memory[request.line] := request.value;
  if way.flush then
    mts := max_time(mts, request.pts);
    undefine way;
    way.state := DIR_I;
  else
    way.state := DIR_S;
    way.wts := request.version;
    way.rts := request.pts;
    undefine way.owner;
    way.recalling := false;
  end;
  send_response(RSP_WB_ACK, request.core, request.line, 0, 0, false, 0);
  replay(request.line);
end;

-- core rules

ruleset c: Core; l: Line do

  rule "load hit"
    cores[c].cache[l].pending = PEND_NONE &
    (cores[c].cache[l].state = CORE_E |
     (cores[c].cache[l].state = CORE_S & cores[c].pts <= cores[c].cache[l].rts))
  ==>
  begin
    alias entry: cores[c].cache[l] do
      cores[c].pts := max_time(cores[c].pts, entry.wts);
      if entry.state = CORE_E then
        entry.rts := max_time(entry.rts, cores[c].pts);
      end;
      check_load(c, l);
    end;
  end;

  rule "load miss"
    idle(c) &
    (cores[c].cache[l].state = CORE_I |
     (cores[c].cache[l].state = CORE_S & cores[c].pts > cores[c].cache[l].rts))
  ==>
  begin
    alias entry: cores[c].cache[l] do
      send_request(REQ_READ, c, l, cores[c].pts, entry.state = CORE_S, entry.wts, 0);
      entry.pending := PEND_READ;
    end;
  end;

  rule "store hit"
    cores[c].cache[l].pending = PEND_NONE &
    cores[c].cache[l].state = CORE_E &
    cores[c].cache[l].rts < TIME_MAX
  ==>
  begin
    store(c, l);
  end;

  rule "store miss"
    idle(c) &
    cores[c].cache[l].state != CORE_E
  ==>
  begin
    alias entry: cores[c].cache[l] do
      send_request(REQ_WRITE, c, l, cores[c].pts, entry.state = CORE_S, entry.wts, 0);
      entry.pending := PEND_WRITE;
    end;
  end;

  rule "evict shared"
    cores[c].cache[l].pending = PEND_NONE &
    cores[c].cache[l].state = CORE_S
  ==>
  begin
    alias entry: cores[c].cache[l] do
      entry.state := CORE_I;
      undefine entry.wts;
      undefine entry.rts;
      undefine entry.value;
    end;
  end;

  rule "evict owned"
    idle(c) &
    cores[c].cache[l].state = CORE_E
  ==>
  begin
    write_back(c, l, false, cores[c].cache[l].wts);
  end;

end;

-- responses

ruleset i: NetSlot do
  rule "receive response"
    i < response_count
  ==>
  begin
    alias message: responses[i]; entry: cores[message.core].cache[message.line]; c: message.core do
      switch message.op
      case RSP_GRANT_S:
        if entry.pending != PEND_READ then
          error "read grant without a read";
        end;
        if !message.data then
          assert entry.state = CORE_S & entry.wts = message.wts "renewal of a version not held";
        else
          entry.value := message.value;
        end;
        entry.state := CORE_S;
        entry.wts := message.wts;
        entry.rts := message.rts;
        cores[c].pts := max_time(cores[c].pts, message.wts);

        -- pts may have passed the lease while the read was out, so the load waits for a renewal
        if cores[c].pts <= entry.rts then
          check_load(c, message.line);
        end;
        entry.pending := PEND_NONE;
        entry.held := false;

      case RSP_GRANT_E:
        if entry.pending != PEND_WRITE then
          error "write grant without a write";
        end;
        if !message.data then
          assert entry.state = CORE_S & entry.wts = message.wts "write grant without data for a version not held";
        else
          entry.value := message.value;
        end;
        entry.state := CORE_E;
        entry.wts := message.wts;
        entry.rts := message.rts;
        store(c, message.line);
        entry.pending := PEND_NONE;
        if entry.held then
          entry.held := false;
          write_back(c, message.line, false, entry.wts);
        end;

      case RSP_WB_ACK:
        if entry.pending != PEND_WRITEBACK then
          error "writeback acknowledge without a writeback";
        end;
        entry.pending := PEND_NONE;

      case RSP_RETRY:
        if entry.pending != PEND_READ & entry.pending != PEND_WRITE then
          error "retry without a request";
        end;
        entry.pending := PEND_NONE;
        entry.held := false;
      end;
    end;
    take_responses(i);
  end;
end;

-- recalls

ruleset i: NetSlot do
  rule "hold or drop recall"
    i < recall_count &
    !(cores[recalls[i].core].cache[recalls[i].line].state = CORE_E &
      cores[recalls[i].core].cache[recalls[i].line].pending = PEND_NONE)
  ==>
  begin
    alias message: recalls[i]; entry: cores[message.core].cache[message.line] do
      if HOLD_RECALL & (entry.pending = PEND_READ | entry.pending = PEND_WRITE) then
        entry.held := true;
      end;
    end;
    take_recalls(i);
  end;

  -- the owner may keep a shared copy, and may report any wts up to its rts
  ruleset reported: Time; keep: boolean do
    rule "answer recall"
      i < recall_count &
      cores[recalls[i].core].cache[recalls[i].line].state = CORE_E &
      cores[recalls[i].core].cache[recalls[i].line].pending = PEND_NONE &
      reported >= cores[recalls[i].core].cache[recalls[i].line].wts &
      reported <= cores[recalls[i].core].cache[recalls[i].line].rts
    ==>
    begin
      write_back(recalls[i].core, recalls[i].line, keep, reported);
      take_recalls(i);
    end;
  end;
end;

-- directory

ruleset i: NetSlot do
  rule "directory request"
    i < request_count
  ==>
  begin
    alias message: requests[i] do
      if message.op = REQ_WRITEBACK then
        accept_writeback(message);
      else
        lookup(message);
      end;
    end;
    take_requests(i);
  end;
end;

startstate
begin
  for c: Core do
    cores[c].pts := 0;
    for l: Line do
      undefine cores[c].cache[l];
      cores[c].cache[l].state := CORE_I;
      cores[c].cache[l].pending := PEND_NONE;
      cores[c].cache[l].held := false;
    end;
  end;

  undefine way;
  way.state := DIR_I;
  mts := 0;

  for l: Line do
    memory[l] := 0;
    last_read[l] := 0;
    for t: Time do
      written[l][t] := t = 0;
    end;
  end;

  undefine parked;
  parked_count := 0;
  undefine requests;
  undefine responses;
  undefine recalls;
  request_count := 0;
  response_count := 0;
  recall_count := 0;
end;

-- properties

invariant "at most one owner"
  forall l: Line do
    forall a: Core do
      forall b: Core do
        (a != b & cores[a].cache[l].state = CORE_E) -> cores[b].cache[l].state != CORE_E
      end
    end
  end;

invariant "an owner is the directory's owner"
  forall c: Core do
    forall l: Line do
      cores[c].cache[l].state = CORE_E ->
        (way.state = DIR_E & way.line = l & way.owner = c)
    end
  end;

invariant "a pending recall reaches the owner"
  way.state = DIR_E & way.recalling ->
    (exists i: NetSlot do i < recall_count & recalls[i].core = way.owner & recalls[i].line = way.line end |
     cores[way.owner].cache[way.line].held |
     exists i: NetSlot do i < request_count &
       requests[i].op = REQ_WRITEBACK & requests[i].core = way.owner & requests[i].line = way.line
     end);

invariant "parked requests wait on an owned line"
  forall s: Slot do
    s < parked_count -> (way.state = DIR_E & way.line = parked[s].under & way.recalling)
  end;

liveness "quiescent"
  parked_count = 0 &
  request_count = 0 &
  response_count = 0 &
  recall_count = 0;

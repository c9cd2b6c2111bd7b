const
  CORES: 3;
  REQUEST_DEPTH: 2;
  WRITEBACK_DEPTH: 1;
  RECALL_DEPTH: 2;

  -- false puts writebacks in the request queue and lets a request wait at the head for a free entry (seeded fault)
  WRITEBACK_QUEUE: true;

type
  Core: scalarset(CORES);
  CoreCount: 0..CORES;
  RequestSlot: 0..REQUEST_DEPTH-1;
  RequestCount: 0..REQUEST_DEPTH;
  RecallSlot: 0..RECALL_DEPTH-1;
  RecallCount: 0..RECALL_DEPTH;
  WritebackCount: 0..WRITEBACK_DEPTH;

  CoreState: enum { CORE_I, CORE_S, CORE_E };
  Pending: enum { PEND_NONE, PEND_READ, PEND_WRITE, PEND_WRITEBACK };
  Op: enum { OP_READ, OP_WRITE, OP_WRITEBACK, OP_WALK };
  ResultKind: enum { RES_GRANT_S, RES_GRANT_E, RES_WB_ACK, RES_RETRY, RES_RECALL };
  Stage: enum { STAGE_IDLE, STAGE_READ, STAGE_WRITE };
  DirState: enum { DIR_I, DIR_S, DIR_E };

  Operation: record
    op: Op;
    core: Core;
    replay: boolean;
  end;

  Entry: record
    core: Core;
    op: Op;
    ready: boolean;
    recall_due: boolean;
  end;

  TagEntry: record
    state: DirState;
    owner: Core;
    recalling: boolean;
  end;

  Tables: record
    tag: TagEntry;
    entries: array [RecallSlot] of Entry;
    entry_count: RecallCount;
  end;

  Result: record
    full: boolean;
    kind: ResultKind;
    core: Core;
  end;

  CoreNode: record
    state: CoreState;
    pending: Pending;
    held: boolean;
    writeback_waiting: boolean;
    response_valid: boolean;
    response: ResultKind;
    recall_valid: boolean;
  end;

var
  cores: array [Core] of CoreNode;

  request_queue: array [RequestSlot] of Operation;
  request_count: RequestCount;
  writeback_queue: Operation;
  writeback_count: WritebackCount;

  tables: Tables;
  stage: Stage;
  current: Operation;
  snapshot: Tables;

  result: Result;
  recall_credit: 0..1;
  holding_valid: boolean;
  holding_core: Core;
  walk_pending: boolean;

  -- ghost: cores with a request in the bank, in arrival order
  arrivals: array [0..CORES-1] of Core;
  arrival_count: CoreCount;

procedure arrive(c: Core);
begin
  arrivals[arrival_count] := c;
  arrival_count := arrival_count + 1;
end;

procedure depart(c: Core);
var
  found: boolean;
begin
  found := false;
  for i: 0..CORES-1 do
    if i < arrival_count then
      if arrivals[i] = c then
        found := true;
      end;
      if found & i < arrival_count - 1 then
        arrivals[i] := arrivals[i + 1];
      end;
    end;
  end;
  assert found "departing request never arrived";
  arrival_count := arrival_count - 1;
  undefine arrivals[arrival_count];
end;

function arrived_before(a: Core; b: Core): boolean;
begin
  for i: 0..CORES-1 do
    if i < arrival_count then
      if arrivals[i] = a then
        return true;
      end;
      if arrivals[i] = b then
        return false;
      end;
    end;
  end;
  return false;
end;

-- queues

procedure push_request(operation: Operation);
begin
  assert request_count < REQUEST_DEPTH "request sent without a credit";
  request_queue[request_count] := operation;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: RequestSlot do
    if i < REQUEST_DEPTH - 1 then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  undefine request_queue[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure remove_entry(var t: Tables; slot: RecallSlot);
begin
  for i: RecallSlot do
    if i >= slot & i < RECALL_DEPTH - 1 then
      t.entries[i] := t.entries[i + 1];
    end;
  end;
  undefine t.entries[RECALL_DEPTH - 1];
  t.entry_count := t.entry_count - 1;
end;

function ready_entry(): RecallCount;
begin
  for i: RecallSlot do
    if i < tables.entry_count & tables.entries[i].ready then
      return i;
    end;
  end;
  return RECALL_DEPTH;
end;

function due_entry(): RecallCount;
begin
  for i: RecallSlot do
    if i < tables.entry_count & tables.entries[i].recall_due then
      return i;
    end;
  end;
  return RECALL_DEPTH;
end;

procedure put_result(kind: ResultKind; c: Core);
begin
  assert !result.full "result register overwritten";
  result.full := true;
  result.kind := kind;
  result.core := c;
end;

-- lookup write cycle

procedure check_order(c: Core);
begin
  for i: RecallSlot do
    if i < tables.entry_count then
      assert !arrived_before(tables.entries[i].core, c) "request overtakes an older parked request";
    end;
  end;
end;

procedure grant(c: Core; op: Op);
begin
  check_order(c);
  if op = OP_READ then
    tables.tag.state := DIR_S;
    put_result(RES_GRANT_S, c);
  else
    tables.tag.state := DIR_E;
    tables.tag.owner := c;
    put_result(RES_GRANT_E, c);
  end;
  depart(c);
end;

procedure write_cycle();
var
  slot: RecallCount;
begin
  assert tables = snapshot "lookup writes from stale state";

  switch current.op
  case OP_WALK:

  case OP_WRITEBACK:
    if tables.tag.state != DIR_E | tables.tag.owner != current.core then
      error "writeback from a core that does not own the line";
    end;
    tables.tag.state := DIR_S;
    undefine tables.tag.owner;
    tables.tag.recalling := false;
    for i: RecallSlot do
      if i < tables.entry_count then
        tables.entries[i].ready := true;
        tables.entries[i].recall_due := false;
      end;
    end;
    put_result(RES_WB_ACK, current.core);

  case OP_READ, OP_WRITE:
    if tables.tag.state = DIR_E then
      if tables.tag.owner = current.core then
        error "request from the owner of the line";
      end;
      if tables.entry_count = RECALL_DEPTH then
        put_result(RES_RETRY, current.core);
        depart(current.core);
      else
        slot := tables.entry_count;
        tables.entries[slot].core := current.core;
        tables.entries[slot].op := current.op;
        tables.entries[slot].ready := false;
        tables.entries[slot].recall_due := !tables.tag.recalling;
        tables.entry_count := tables.entry_count + 1;
        tables.tag.recalling := true;
      end;
    else
      grant(current.core, current.op);
    end;
  end;

  undefine current;
  undefine snapshot;
  stage := STAGE_IDLE;
end;

-- ingress choice for the read cycle, returns false when nothing can go

function choose_operation(): boolean;
var
  slot: RecallCount;
begin
  if writeback_count > 0 then
    current := writeback_queue;
    undefine writeback_queue;
    writeback_count := 0;
    return true;
  end;

  slot := ready_entry();
  if slot < RECALL_DEPTH then
    current.op := tables.entries[slot].op;
    current.core := tables.entries[slot].core;
    current.replay := true;
    remove_entry(tables, slot);
    return true;
  end;

  if walk_pending then
    current.op := OP_WALK;
    walk_pending := false;
    return true;
  end;

  if request_count > 0 then
    if !WRITEBACK_QUEUE & request_queue[0].op != OP_WRITEBACK &
       tables.tag.state = DIR_E & tables.entry_count = RECALL_DEPTH then
      return false;
    end;
    current := request_queue[0];
    pop_request();
    return true;
  end;

  return false;
end;

-- one bank clock, with res_ready and orc_ready chosen by the environment

ruleset res_ready: boolean; orc_ready: boolean do
  rule "clock"
  var
    was_idle: boolean;
    issued: boolean;
    slot: RecallCount;
  begin
    was_idle := stage = STAGE_IDLE;
    issued := false;

    -- result register and recall holding register
    if holding_valid & orc_ready then
      cores[holding_core].recall_valid := true;
      holding_valid := false;
      undefine holding_core;
      recall_credit := 1;
    end;
    if result.full & res_ready then
      if result.kind = RES_RECALL then
        assert !holding_valid "recall beat without a credit";
        holding_valid := true;
        holding_core := result.core;
      else
        assert !cores[result.core].response_valid "two responses for one request";
        cores[result.core].response_valid := true;
        cores[result.core].response := result.kind;
      end;
      undefine result;
      result.full := false;
    end;

    -- lookup
    if stage = STAGE_WRITE then
      write_cycle();
    elsif stage = STAGE_READ then
      stage := STAGE_WRITE;
    end;

    -- the next read waits for a free result register, so the write cycle never stalls
    if was_idle & !result.full then
      if choose_operation() then
        snapshot := tables;
        stage := STAGE_READ;
        issued := true;
      end;
    end;

    -- recall beats use cycles with no lookup in flight
    if was_idle & !issued & !result.full & recall_credit = 1 then
      slot := due_entry();
      if slot < RECALL_DEPTH then
        tables.entries[slot].recall_due := false;
        recall_credit := 0;
        put_result(RES_RECALL, tables.tag.owner);
      end;
    end;
  end;
end;

rule "walk step due"
  !walk_pending
==>
begin
  walk_pending := true;
end;

-- cores

ruleset c: Core do

  rule "send read"
    cores[c].pending = PEND_NONE & cores[c].state != CORE_E & request_count < REQUEST_DEPTH
  ==>
  var
    operation: Operation;
  begin
    operation.op := OP_READ;
    operation.core := c;
    operation.replay := false;
    push_request(operation);
    arrive(c);
    cores[c].pending := PEND_READ;
  end;

  rule "send write"
    cores[c].pending = PEND_NONE & cores[c].state != CORE_E & request_count < REQUEST_DEPTH
  ==>
  var
    operation: Operation;
  begin
    operation.op := OP_WRITE;
    operation.core := c;
    operation.replay := false;
    push_request(operation);
    arrive(c);
    cores[c].pending := PEND_WRITE;
  end;

  rule "evict"
    cores[c].pending = PEND_NONE & cores[c].state = CORE_E & !cores[c].writeback_waiting
  ==>
  begin
    cores[c].writeback_waiting := true;
  end;

  rule "send writeback"
    cores[c].writeback_waiting &
    (WRITEBACK_QUEUE -> writeback_count < WRITEBACK_DEPTH) &
    (!WRITEBACK_QUEUE -> request_count < REQUEST_DEPTH)
  ==>
  var
    operation: Operation;
  begin
    operation.op := OP_WRITEBACK;
    operation.core := c;
    operation.replay := false;
    if WRITEBACK_QUEUE then
      writeback_queue := operation;
      writeback_count := 1;
    else
      push_request(operation);
    end;
    cores[c].writeback_waiting := false;
    cores[c].state := CORE_I;
    cores[c].pending := PEND_WRITEBACK;
  end;

  rule "drop shared copy"
    cores[c].pending = PEND_NONE & cores[c].state = CORE_S
  ==>
  begin
    cores[c].state := CORE_I;
  end;

  rule "receive response"
    cores[c].response_valid
  ==>
  begin
    switch cores[c].response
    case RES_GRANT_S:
      assert cores[c].pending = PEND_READ "read grant without a read";
      cores[c].state := CORE_S;
      cores[c].held := false;
    case RES_GRANT_E:
      assert cores[c].pending = PEND_WRITE "write grant without a write";
      cores[c].state := CORE_E;
      if cores[c].held then
        cores[c].held := false;
        cores[c].writeback_waiting := true;
      end;
    case RES_WB_ACK:
      assert cores[c].pending = PEND_WRITEBACK "writeback acknowledge without a writeback";
    case RES_RETRY:
      assert cores[c].pending = PEND_READ | cores[c].pending = PEND_WRITE "retry without a request";
      cores[c].held := false;
    else
      error "unexpected response";
    end;
    cores[c].pending := PEND_NONE;
    cores[c].response_valid := false;
    undefine cores[c].response;
  end;

  rule "receive recall"
    cores[c].recall_valid
  ==>
  begin
    if cores[c].pending = PEND_READ | cores[c].pending = PEND_WRITE then
      cores[c].held := true;
    elsif cores[c].state = CORE_E then
      cores[c].writeback_waiting := true;
    end;
    cores[c].recall_valid := false;
  end;

end;

startstate
begin
  for c: Core do
    cores[c].state := CORE_I;
    cores[c].pending := PEND_NONE;
    cores[c].held := false;
    cores[c].writeback_waiting := false;
    cores[c].response_valid := false;
    undefine cores[c].response;
    cores[c].recall_valid := false;
  end;
  undefine request_queue;
  request_count := 0;
  undefine writeback_queue;
  writeback_count := 0;

  undefine tables;
  tables.tag.state := DIR_I;
  tables.tag.recalling := false;
  tables.entry_count := 0;
  stage := STAGE_IDLE;
  undefine current;
  undefine snapshot;

  undefine result;
  result.full := false;
  recall_credit := 1;
  holding_valid := false;
  undefine holding_core;
  walk_pending := false;

  undefine arrivals;
  arrival_count := 0;
end;

invariant "at most one owner"
  forall a: Core do
    forall b: Core do
      (a != b & cores[a].state = CORE_E) -> cores[b].state != CORE_E
    end
  end;

invariant "an owner is the directory's owner"
  forall c: Core do
    cores[c].state = CORE_E -> (tables.tag.state = DIR_E & tables.tag.owner = c)
  end;

liveness "quiescent"
  request_count = 0 & writeback_count = 0 & tables.entry_count = 0 &
  stage = STAGE_IDLE & !result.full & !holding_valid & !walk_pending &
  forall c: Core do cores[c].pending = PEND_NONE & !cores[c].recall_valid end;

-- SIZES

const
  QP_COUNT: 1;
  POOL_SIZE: 2;
  ENTRY_COUNT: 2;          -- read entries per QP
  MAX_PACKETS: 2;
  PSN_COUNT: 16;           -- PSN space, modular like the 24-bit one
  RETRY_LIMIT: 1;          -- CONTROL bits 2:0
  INGRESS_DEPTH: 1;        -- packets taken at rsp_ and not yet dispatched
  FLIGHT_DEPTH: 1;         -- headers and probes between slice and pool
  HOST_DEPTH: 2;           -- accepted packets not yet taken by hw_
  QUEUE_DEPTH: 1;          -- reissue queue, three in the engine
  RECORD_COUNT: 2;         -- drain records
  READ_SLOTS: 2;           -- reads known to the send side or still in the network

-- RUNS

  -- The network only reorders: it neither loses nor duplicates a response,
  -- and the retransmit timer never expires.
  REORDERING_ONLY: false;
  -- Packets wait in ingress before the slice, and flushes of QPs outside the
  -- model take drain records. Without ingress a packet is dispatched as it
  -- arrives.
  INGRESS: false;
  OTHER_QP_FLUSHES: false;
  -- An OPEN waits in the registration register before it takes effect.
  OPEN_WAITS: false;

-- RULE SWITCHES

  -- Each switch set to false restores a rule as it was first stated, so that
  -- its counterexample can be shown again.
  RETRY_NEEDS_UNFINISHED_READ: true;
  PROBE_HOLDS_RETIREMENT: true;
  SEND_SIDE_AVOIDS_OLD_PSNS: true;
  REISSUE_ANSWERS_ACCEPTED: true;
  CLOSE_LEAVES_QUEUE: true;

  -- Set to true, every request counts toward the retry limit and is held to
  -- it, as first stated. Otherwise only timer requests do, but for a limit of
  -- 0, at which every request closes the QP.
  GAP_REQUESTS_COUNT: false;

type
  QpId: scalarset(QP_COUNT);
  PoolId: scalarset(POOL_SIZE);
  ReadId: scalarset(READ_SLOTS);
  RecordId: scalarset(RECORD_COUNT);
  Psn: 0..PSN_COUNT-1;
  PacketCount: 1..MAX_PACKETS;
  Offset: 0..MAX_PACKETS-1;
  GapCount: 0..MAX_PACKETS-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  PacketSet: array[Offset] of boolean;
  Status: enum {ACTIVE, FLUSHED, LIMIT, REFUSED};
  Opcode: enum {FIRST, MIDDLE, LAST, ONLY};
  HeadState: enum {WAITING, OFFERED, CLOSING};
  DrainStage: enum {AT_INGRESS, AT_FLIGHT, AT_HOST};

  -- send side, responder and host memory
  ReadRecord: record
    used: boolean;
    qp: QpId;
    start: Psn;
    count: PacketCount;
    current: boolean;       -- registered after the last OPEN of its QP
    completed: boolean;
    network: PacketSet;     -- responses on their way
    written: PacketSet;     -- packets written to the read's host buffer
  end;

  SendQueue: record
    items: array[0..POOL_SIZE-1] of ReadId;
    length: 0..POOL_SIZE;
    next: Psn;
    opened: boolean;
    opening: boolean;       -- an OPEN waits in the registration register
  end;

  -- engine
  Context: record
    open: boolean;
    expected: Psn;
    retries: 0..RETRY_LIMIT;
    probing: boolean;
    closing: boolean;       -- close flag
  end;

  Entry: record
    valid: boolean;
    pool: PoolId;
  end;

  Slice: record
    entries: array[EntryIndex] of Entry;
    head: EntryIndex;
    count: 0..ENTRY_COUNT;
  end;

  PoolEntry: record
    allocated: boolean;
    qp: QpId;               -- tag
    start: Psn;             -- tag
    count: PacketCount;
    owner: ReadId;          -- whose host buffer the descriptor points at
    window: PacketSet;
    status: Status;
    ready: boolean;
    hasEntry: boolean;
  end;

  RetireList: record
    items: array[0..POOL_SIZE-1] of PoolId;
    length: 0..POOL_SIZE;
  end;

  IngressItem: record
    read: ReadId;
    offset: Offset;
  end;

  FlightItem: record
    probe: boolean;
    qp: QpId;
    pool: PoolId;
    read: ReadId;
    start: Psn;
    offset: Offset;
    gapFirst: Psn;
    gapCount: GapCount;
  end;

  HostItem: record
    pool: PoolId;
    read: ReadId;
    offset: Offset;
    completes: boolean;
  end;

  Request: record
    qp: QpId;
    pool: PoolId;
    dead: boolean;          -- its read retired while it waited
    first: Psn;
    count: PacketCount;
    timer: boolean;
    read: ReadId;           -- the read that the gap or the probe was about
  end;

  -- A record counts what lies ahead of the flush, stage by stage: the packets
  -- in ingress, then the items past the slice, then the packets queued for hw_.
  DrainRecord: record
    busy: boolean;
    other: boolean;         -- held by a flush of a QP outside the model
    qp: QpId;
    stage: DrainStage;
    left: 0..INGRESS_DEPTH + FLIGHT_DEPTH + HOST_DEPTH;
  end;

var
  reads: array[ReadId] of ReadRecord;
  send: array[QpId] of SendQueue;
  silent: boolean;

  context: array[QpId] of Context;
  slice: array[QpId] of Slice;
  pool: array[PoolId] of PoolEntry;
  retire: array[QpId] of RetireList;
  ingress: array[0..INGRESS_DEPTH-1] of IngressItem;
  ingressLength: 0..INGRESS_DEPTH;
  flight: array[0..FLIGHT_DEPTH-1] of FlightItem;
  flightLength: 0..FLIGHT_DEPTH;
  host: array[0..HOST_DEPTH-1] of HostItem;
  hostLength: 0..HOST_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of Request;
  queueLength: 0..QUEUE_DEPTH;
  head: HeadState;
  records: array[RecordId] of DrainRecord;

-- PSN ARITHMETIC

function PsnAdd(a: Psn; n: 0..PSN_COUNT): Psn;
begin
  return (a + n) % PSN_COUNT;
end;

function Distance(a: Psn; b: Psn): 0..PSN_COUNT-1;
begin
  return (b + PSN_COUNT - a) % PSN_COUNT;
end;

-- a lies ahead of b
function Ahead(a: Psn; b: Psn): boolean;
var d: 0..PSN_COUNT-1;
begin
  d := Distance(b, a);
  return d > 0 & d < PSN_COUNT / 2;
end;

function Full(w: PacketSet; n: PacketCount): boolean;
begin
  for k: Offset do
    if k < n & !w[k] then return false; end;
  end;
  return true;
end;

function Empty(w: PacketSet): boolean;
begin
  for k: Offset do
    if w[k] then return false; end;
  end;
  return true;
end;

-- OPCODES

-- opcode of packet j of a response of m packets
function OpcodeOf(j: Offset; m: PacketCount): Opcode;
begin
  if m = 1 then return ONLY; end;
  if j = 0 then return FIRST; end;
  if j = m - 1 then return LAST; end;
  return MIDDLE;
end;

-- error class of opcode o at offset k of a read of n packets
function OpcodeError(o: Opcode; k: Offset; n: PacketCount): boolean;
begin
  if !REISSUE_ANSWERS_ACCEPTED then
    return o != OpcodeOf(k, n);
  end;
  switch o
  case FIRST:  return k = n - 1;
  case MIDDLE: return k = 0 | k = n - 1;
  case LAST:   return k = 0;
  case ONLY:   return false;
  end;
end;

-- READ BOOKKEEPING

function ReadReferenced(r: ReadId): boolean;
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i < ingressLength then
      if ingress[i].read = r then return true; end;
    end;
  end;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flightLength then
      if flight[i].read = r then return true; end;
    end;
  end;
  for i: 0..HOST_DEPTH-1 do
    if i < hostLength then
      if host[i].read = r then return true; end;
    end;
  end;
  -- the send side sees a request once it is offered on retry_
  if queueLength > 0 & head = OFFERED then
    if queue[0].read = r then return true; end;
  end;
  return false;
end;

function PoolReferenced(p: PoolId): boolean;
begin
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flightLength then
      if flight[i].pool = p then return true; end;
    end;
  end;
  return false;
end;

function FreeRecord(): boolean;
begin
  return exists i: RecordId do !records[i].busy end;
end;

function Draining(q: QpId): boolean;
begin
  return exists i: RecordId do records[i].busy & !records[i].other & records[i].qp = q end;
end;

-- Idle fields are undefined after every step to keep the state count down.
procedure Tidy();
var shift: 1..PSN_COUNT;
begin
  for r: ReadId do
    if reads[r].used then
      if reads[r].completed then
        if Empty(reads[r].network) & !ReadReferenced(r) then
          undefine reads[r];
          reads[r].used := false;
        else
          undefine reads[r].written;
          undefine reads[r].current;
        end;
      end;
    end;
  end;

  for p: PoolId do
    if !pool[p].allocated & !PoolReferenced(p) then
      undefine pool[p];
      pool[p].allocated := false;
    end;
  end;

  for q: QpId do
    if !context[q].open then
      undefine context[q].expected;
    end;
  end;

  for i: RecordId do
    if !records[i].busy then
      undefine records[i];
      records[i].busy := false;
    elsif records[i].other then
      undefine records[i].qp;
    end;
  end;

  for i: 0..INGRESS_DEPTH-1 do
    if i >= ingressLength then undefine ingress[i]; end;
  end;
  for i: 0..FLIGHT_DEPTH-1 do
    if i >= flightLength then undefine flight[i]; end;
  end;
  for i: 0..HOST_DEPTH-1 do
    if i >= hostLength then undefine host[i]; end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i >= queueLength then
      undefine queue[i];
    elsif i = 0 & head = OFFERED then
      undefine queue[i].pool;
      undefine queue[i].dead;
      undefine queue[i].timer;
    elsif RETRY_NEEDS_UNFINISHED_READ & queue[i].dead then
      undefine queue[i];
      queue[i].dead := true;
    end;
  end;

  -- Every rule works on PSN differences, so the PSNs of each QP are kept
  -- relative to its next PSN. States that differ by a PSN offset are one.
  for q: QpId do
    shift := PSN_COUNT - send[q].next;
    send[q].next := 0;
    if context[q].open then
      context[q].expected := PsnAdd(context[q].expected, shift);
    end;
    for r: ReadId do
      if reads[r].used then
        if reads[r].qp = q then
          reads[r].start := PsnAdd(reads[r].start, shift);
        end;
      end;
    end;
    for p: PoolId do
      if !isundefined(pool[p].qp) then
        if pool[p].qp = q then
          pool[p].start := PsnAdd(pool[p].start, shift);
        end;
      end;
    end;
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flightLength then
        if flight[i].qp = q & !flight[i].probe then
          flight[i].start := PsnAdd(flight[i].start, shift);
          if flight[i].gapCount > 0 then
            flight[i].gapFirst := PsnAdd(flight[i].gapFirst, shift);
          end;
        end;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queueLength then
        if !isundefined(queue[i].qp) then
          if queue[i].qp = q then
            queue[i].first := PsnAdd(queue[i].first, shift);
          end;
        end;
      end;
    end;
  end;
end;

-- DRAIN RECORDS

-- A record moves to the next stage once the last item that it counted there
-- has left it, and counts what that stage holds then.
procedure Settle(i: RecordId);
begin
  if records[i].stage = AT_INGRESS & records[i].left = 0 then
    records[i].stage := AT_FLIGHT;
    records[i].left := flightLength;
  end;
  if records[i].stage = AT_FLIGHT & records[i].left = 0 then
    records[i].stage := AT_HOST;
    records[i].left := hostLength;
  end;
  if records[i].stage = AT_HOST & records[i].left = 0 then
    records[i].busy := false;
  end;
end;

procedure RecordStart(i: RecordId);
begin
  records[i].busy := true;
  records[i].stage := AT_INGRESS;
  records[i].left := ingressLength;
  Settle(i);
end;

procedure RecordsPassed(s: DrainStage);
begin
  for i: RecordId do
    if records[i].busy & records[i].stage = s then
      records[i].left := records[i].left - 1;
      Settle(i);
    end;
  end;
end;

-- FLUSH AND CLOSE

-- Callers wait for a free drain record first.
procedure Flush(q: QpId; s: Status);
var any: boolean;
    taken: boolean;
begin
  any := false;
  for i: 0..POOL_SIZE-1 do
    if i < retire[q].length then
      if pool[retire[q].items[i]].status = ACTIVE then
        pool[retire[q].items[i]].status := s;
        any := true;
      end;
    end;
  end;

  for e: EntryIndex do
    slice[q].entries[e].valid := false;
    undefine slice[q].entries[e].pool;
  end;

  -- headers taken before the flush must be decided, and the packets decided
  -- so far must leave on hw_, before a flushed read may complete
  if any then
    taken := false;
    for i: RecordId do
      if !taken & !records[i].busy then
        taken := true;
        records[i].other := false;
        records[i].qp := q;
        RecordStart(i);
      end;
    end;
    assert taken "flush without a free drain record";
  end;
end;

procedure Close(q: QpId);
begin
  assert context[q].open "retry-limit close of a closed QP";
  cover "retry limit closes a QP" true;
  context[q].open := false;
  Flush(q, LIMIT);
end;

-- REISSUE QUEUE

procedure Push(req: Request);
begin
  assert queueLength < QUEUE_DEPTH "reissue request without room in the queue";
  cover "two requests in the queue" queueLength > 0;
  queue[queueLength] := req;
  if GAP_REQUESTS_COUNT then
    undefine queue[queueLength].timer;
  end;
  queueLength := queueLength + 1;
end;

procedure Pop();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queueLength then queue[i] := queue[i + 1]; end;
  end;
  queueLength := queueLength - 1;
  undefine queue[queueLength];
  head := WAITING;
end;

-- items past the slice that may still push a request
function Pushers(): 0..FLIGHT_DEPTH;
var n: 0..FLIGHT_DEPTH;
begin
  n := 0;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flightLength then
      if flight[i].probe | flight[i].gapCount > 0 then n := n + 1; end;
    end;
  end;
  return n;
end;

-- The queue must hold every push still possible once the item is dispatched.
function Room(push: boolean): boolean;
begin
  if push then
    return queueLength + Pushers() < QUEUE_DEPTH;
  end;
  return queueLength + Pushers() <= QUEUE_DEPTH;
end;

-- A request is checked when it reaches the head. It is dropped unchecked when
-- its read has retired, is marked (refused, or flushed or closed with its QP),
-- or is complete with its last packet gone on hw_, when its QP waits to be
-- closed, or when an OPEN of its QP waits.
function Dead(req: Request): boolean;
var p: PoolId;
begin
  if req.dead then
    cover "request dropped after its read retired" true;
    return true;
  end;
  p := req.pool;
  assert pool[p].allocated "reissue from a free pool entry";
  if pool[p].status != ACTIVE then
    cover "request dropped for a finished or flushed read" true;
    return true;
  end;
  if pool[p].ready then
    cover "request dropped for a complete read" true;
    return true;
  end;
  if context[req.qp].closing then
    cover "request dropped for a pending close" true;
    return true;
  end;
  if send[req.qp].opening then
    cover "request dropped for a waiting OPEN" true;
    return true;
  end;
  return false;
end;

-- The made request must be one that the responder can answer for the read it
-- was about.
procedure CheckMade(req: Request);
var r: ReadId;
    base: 0..PSN_COUNT-1;
begin
  assert pool[req.pool].allocated "reissue from a free pool entry";
  assert pool[req.pool].owner = req.read "reissue for another read than the one asked about";
  assert context[req.qp].open "reissue on a closed QP";

  r := req.read;
  assert reads[r].qp = req.qp & !reads[r].completed
    "reissue of PSNs outside the registered reads of the QP";
  assert reads[r].current "reissue of PSNs outside the registered reads of the QP";
  base := Distance(reads[r].start, req.first);
  assert base + req.count <= reads[r].count
    "reissue of PSNs outside the registered reads of the QP";

  -- the responder answers as a new READ from the first PSN asked for
  for j: Offset do
    if j < req.count then
      assert !OpcodeError(OpcodeOf(j, req.count), base + j, reads[r].count)
        "answer to a reissue classified as an error";
    end;
  end;
  cover "answer that starts inside a read" base > 0;
end;

-- CLASSIFICATION AT THE SLICE

procedure TakeResponse(r: ReadId; k: Offset);
var q: QpId;
    p: PoolId;
    psn: Psn;
    first: Psn;
    hit: boolean;
    item: FlightItem;
begin
  q := reads[r].qp;
  psn := PsnAdd(reads[r].start, k);

  if !context[q].open then
    cover "refused response" true;
    return;
  end;

  hit := false;
  for e: EntryIndex do
    if slice[q].entries[e].valid then
      if Distance(pool[slice[q].entries[e].pool].start, psn) < pool[slice[q].entries[e].pool].count then
        hit := true;
        p := slice[q].entries[e].pool;
      end;
    end;
  end;
  if !hit then
    cover "stray response" true;
    return;
  end;

  undefine item;
  item.probe := false;
  item.qp := q;
  item.pool := p;
  item.read := r;
  item.start := pool[p].start;
  item.offset := Distance(pool[p].start, psn);
  item.gapCount := 0;

  -- expected PSN and gap range
  if Ahead(psn, context[q].expected) then
    if Ahead(pool[p].start, context[q].expected) then
      first := pool[p].start;
    else
      first := context[q].expected;
    end;
    if first != psn then
      item.gapFirst := first;
      item.gapCount := Distance(first, psn);
    end;
    context[q].expected := PsnAdd(psn, 1);
  end;

  flight[flightLength] := item;
  flightLength := flightLength + 1;
end;

-- ARRIVAL

-- A packet at offset 0 of its read cannot open a gap, so it needs no room.
function Arrival(k: Offset): boolean;
begin
  if INGRESS then
    return ingressLength < INGRESS_DEPTH;
  end;
  return flightLength < FLIGHT_DEPTH & Room(k > 0);
end;

procedure Arrive(r: ReadId; k: Offset);
begin
  if INGRESS then
    ingress[ingressLength].read := r;
    ingress[ingressLength].offset := k;
    ingressLength := ingressLength + 1;
  else
    TakeResponse(r, k);
  end;
end;

-- DECISION AT THE POOL

procedure DecideHeader(item: FlightItem);
var p: PoolId;
    h: HostItem;
    req: Request;
begin
  p := item.pool;
  if !(pool[p].qp = item.qp & pool[p].start = item.start) then
    cover "stale header" true;
    return;
  end;
  if pool[p].window[item.offset] then
    cover "duplicate header" true;
    return;
  end;

  assert pool[p].allocated "header accepted for a free pool entry";
  cover "header accepted for a flushed read" pool[p].status != ACTIVE;
  pool[p].window[item.offset] := true;
  h.pool := p;
  h.read := item.read;
  h.offset := item.offset;
  h.completes := Full(pool[p].window, pool[p].count);
  host[hostLength] := h;
  hostLength := hostLength + 1;

  -- progress clears the retry count
  cover "retry count cleared by progress" context[item.qp].retries > 0;
  context[item.qp].retries := 0;

  if item.gapCount > 0 then
    cover "gap reissue" true;
    req.qp := item.qp;
    req.pool := p;
    req.dead := false;
    req.first := item.gapFirst;
    req.count := item.gapCount;
    req.timer := false;
    req.read := item.read;
    Push(req);
  end;
end;

procedure DecideProbe(item: FlightItem);
var p: PoolId;
    missing: boolean;
    lowest: Offset;
    req: Request;
begin
  p := item.pool;
  context[item.qp].probing := false;
  if isundefined(pool[p].count) then
    return;
  end;

  missing := false;
  for k: Offset do
    if !missing & k < pool[p].count & !pool[p].window[k] then
      missing := true;
      lowest := k;
    end;
  end;
  if missing then
    cover "timer reissue" true;
    req.qp := pool[p].qp;
    req.pool := p;
    req.dead := false;
    req.first := PsnAdd(pool[p].start, lowest);
    req.count := pool[p].count - lowest;
    req.timer := true;
    req.read := item.read;
    Push(req);
  end;
end;

-- RETIREMENT

function Retirable(q: QpId; p: PoolId): boolean;
begin
  switch pool[p].status
  case ACTIVE:
    return Full(pool[p].window, pool[p].count) & pool[p].ready;
  case FLUSHED, LIMIT:
    return !Draining(q);
  case REFUSED:
    return true;
  end;
end;

-- The send side never reuses a PSN that a response of an older read of the
-- QP may still carry.
function PsnInUse(q: QpId; start: Psn; n: PacketCount): boolean;
begin
  for o: ReadId do
    if reads[o].used then
      if reads[o].qp = q then
        if Distance(reads[o].start, start) < reads[o].count |
           Distance(start, reads[o].start) < n then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- START

startstate
begin
  undefine reads;
  for r: ReadId do reads[r].used := false; end;
  undefine send;
  for q: QpId do
    send[q].length := 0;
    send[q].next := 0;
    send[q].opened := false;
    send[q].opening := false;
  end;
  silent := false;

  undefine context;
  undefine slice;
  undefine retire;
  for q: QpId do
    context[q].open := false;
    context[q].retries := 0;
    context[q].probing := false;
    context[q].closing := false;
    slice[q].head := 0;
    slice[q].count := 0;
    for e: EntryIndex do slice[q].entries[e].valid := false; end;
    retire[q].length := 0;
  end;
  undefine pool;
  for p: PoolId do pool[p].allocated := false; end;
  undefine ingress;
  ingressLength := 0;
  undefine flight;
  flightLength := 0;
  undefine host;
  hostLength := 0;
  undefine queue;
  queueLength := 0;
  head := WAITING;
  undefine records;
  for i: RecordId do records[i].busy := false; end;
end;

-- SEND SIDE

ruleset q: QpId; p: PoolId; r: ReadId; n: PacketCount; skip: 0..1 do
  rule "register READ"
    !pool[p].allocated & !reads[r].used &
    !(exists o: QpId do send[o].opening end) &
    (!context[q].open | slice[q].count < ENTRY_COUNT) &
    !(SEND_SIDE_AVOIDS_OLD_PSNS & PsnInUse(q, PsnAdd(send[q].next, skip), n))
  ==>
  var start: Psn;
      e: EntryIndex;
  begin
    start := PsnAdd(send[q].next, skip);
    send[q].next := PsnAdd(start, n);
    send[q].items[send[q].length] := r;
    send[q].length := send[q].length + 1;

    reads[r].used := true;
    reads[r].qp := q;
    reads[r].start := start;
    reads[r].count := n;
    reads[r].current := send[q].opened;
    reads[r].completed := false;
    for k: Offset do
      reads[r].network[k] := k < n & !silent;
      reads[r].written[k] := false;
    end;

    -- the fresh bit makes the first header take the window as zero
    pool[p].allocated := true;
    pool[p].qp := q;
    pool[p].start := start;
    pool[p].count := n;
    pool[p].owner := r;
    for k: Offset do pool[p].window[k] := false; end;
    pool[p].ready := false;
    if context[q].open then
      pool[p].status := ACTIVE;
      pool[p].hasEntry := true;
      e := (slice[q].head + slice[q].count) % ENTRY_COUNT;
      slice[q].entries[e].valid := true;
      slice[q].entries[e].pool := p;
      slice[q].count := slice[q].count + 1;
    else
      cover "refused READ" true;
      pool[p].status := REFUSED;
      pool[p].hasEntry := false;
    end;
    retire[q].items[retire[q].length] := p;
    retire[q].length := retire[q].length + 1;

    Tidy();
  end;
end;

ruleset q: QpId do
  rule "OPEN taken into the registration register"
    OPEN_WAITS & !(exists o: QpId do send[o].opening end)
  ==>
  begin
    send[q].opening := true;
    Tidy();
  end;

  -- An OPEN flushes with a drain record, so it waits for a free one.
  rule "OPEN"
    (send[q].opening | !OPEN_WAITS) & FreeRecord()
  ==>
  var psn: Psn;
  begin
    psn := send[q].next;
    cover "OPEN flushes reads" exists p: PoolId do
      pool[p].allocated & pool[p].qp = q & pool[p].status = ACTIVE end;
    cover "OPEN forgets a close flag" context[q].closing;
    Flush(q, FLUSHED);
    context[q].open := true;
    context[q].expected := psn;
    context[q].retries := 0;
    context[q].closing := false;
    -- first design, a close waiting at the head is forgotten
    if !CLOSE_LEAVES_QUEUE & head = CLOSING then
      if queue[0].qp = q then Pop(); end;
    end;

    for r: ReadId do
      if reads[r].used then
        if reads[r].qp = q then reads[r].current := false; end;
      end;
    end;
    send[q].opened := true;
    send[q].opening := false;
    send[q].next := psn;

    Tidy();
  end;
end;

-- NETWORK

ruleset r: ReadId; k: Offset do
  rule "deliver response"
    !silent & reads[r].used & reads[r].network[k] & Arrival(k)
  ==>
  begin
    reads[r].network[k] := false;
    Arrive(r, k);
    Tidy();
  end;

  rule "deliver a duplicate"
    !REORDERING_ONLY & !silent & reads[r].used & reads[r].network[k] & Arrival(k)
  ==>
  begin
    Arrive(r, k);
    Tidy();
  end;

  rule "lose response"
    !REORDERING_ONLY & reads[r].used & reads[r].network[k]
  ==>
  begin
    reads[r].network[k] := false;
    Tidy();
  end;
end;

-- From here on every response, reissued ones too, is lost, so only the
-- retransmit timer can move the engine on.
rule "network goes silent"
  !REORDERING_ONLY & !silent
==>
begin
  silent := true;
  for r: ReadId do
    if reads[r].used then
      for k: Offset do reads[r].network[k] := false; end;
    end;
  end;
  Tidy();
end;

-- ENGINE

rule "dispatch"
  INGRESS & ingressLength > 0 & flightLength < FLIGHT_DEPTH & Room(ingress[0].offset > 0)
==>
var item: IngressItem;
begin
  item := ingress[0];
  for i: 0..INGRESS_DEPTH-1 do
    if i + 1 < ingressLength then ingress[i] := ingress[i + 1]; end;
  end;
  ingressLength := ingressLength - 1;
  undefine ingress[ingressLength];

  TakeResponse(item.read, item.offset);
  RecordsPassed(AT_INGRESS);
  Tidy();
end;

rule "decide at the pool"
  flightLength > 0 & hostLength < HOST_DEPTH
==>
var item: FlightItem;
begin
  item := flight[0];
  for i: 0..FLIGHT_DEPTH-1 do
    if i + 1 < flightLength then flight[i] := flight[i + 1]; end;
  end;
  flightLength := flightLength - 1;
  undefine flight[flightLength];

  if item.probe then
    DecideProbe(item);
  else
    DecideHeader(item);
  end;

  RecordsPassed(AT_FLIGHT);
  Tidy();
end;

rule "host write"
  hostLength > 0
==>
var h: HostItem;
    o: ReadId;
begin
  h := host[0];
  for i: 0..HOST_DEPTH-1 do
    if i + 1 < hostLength then host[i] := host[i + 1]; end;
  end;
  hostLength := hostLength - 1;
  undefine host[hostLength];

  assert pool[h.pool].allocated "host write for a free pool entry";
  o := pool[h.pool].owner;
  assert o = h.read "payload written to another read's buffer";
  assert !reads[o].completed "host write after the read's completion";
  assert !reads[o].written[h.offset] "packet written twice";
  cover "flushed read written after its flush" pool[h.pool].status != ACTIVE;
  reads[o].written[h.offset] := true;
  if h.completes then
    pool[h.pool].ready := true;
  end;

  RecordsPassed(AT_HOST);
  Tidy();
end;

-- An OPEN or a retry-limit close of another QP takes a record and counts the
-- packets of every QP ahead of it.
rule "flush of another QP"
  OTHER_QP_FLUSHES & FreeRecord() & ingressLength + flightLength + hostLength > 0
==>
var taken: boolean;
begin
  taken := false;
  for i: RecordId do
    if !taken & !records[i].busy then
      taken := true;
      records[i].other := true;
      RecordStart(i);
    end;
  end;
  Tidy();
end;

ruleset q: QpId do
  rule "retransmit timer"
    !REORDERING_ONLY &
    retire[q].length > 0 & !context[q].probing & flightLength < FLIGHT_DEPTH & Room(true)
  ==>
  var item: FlightItem;
      p: PoolId;
  begin
    p := retire[q].items[0];
    undefine item;
    item.probe := true;
    item.qp := q;
    item.pool := p;
    item.read := pool[p].owner;
    flight[flightLength] := item;
    flightLength := flightLength + 1;
    context[q].probing := true;
    Tidy();
  end;

  rule "retire"
    retire[q].length > 0 &
    (!PROBE_HOLDS_RETIREMENT | !context[q].probing) &
    Retirable(q, retire[q].items[0])
  ==>
  var p: PoolId;
      r: ReadId;
      done: boolean;
  begin
    p := retire[q].items[0];
    r := pool[p].owner;
    done := pool[p].status = ACTIVE;

    -- completion, then acknowledgment
    assert send[q].length > 0 "completion that the send side does not expect";
    assert send[q].items[0] = r "completion out of registration order";
    if done then
      assert Full(reads[r].written, reads[r].count) "done before every byte was written";
      assert pool[p].start = reads[r].start & pool[p].count = reads[r].count "ack with a wrong last PSN";
      cover "read done" true;
    else
      cover "flushed completion" pool[p].status = FLUSHED;
      cover "retry-limit completion" pool[p].status = LIMIT;
    end;
    reads[r].completed := true;

    for i: 0..POOL_SIZE-1 do
      if i + 1 < send[q].length then
        send[q].items[i] := send[q].items[i + 1];
        retire[q].items[i] := retire[q].items[i + 1];
      end;
    end;
    send[q].length := send[q].length - 1;
    undefine send[q].items[send[q].length];
    retire[q].length := retire[q].length - 1;
    undefine retire[q].items[retire[q].length];

    if pool[p].hasEntry then
      slice[q].entries[slice[q].head].valid := false;
      undefine slice[q].entries[slice[q].head].pool;
      slice[q].head := (slice[q].head + 1) % ENTRY_COUNT;
      slice[q].count := slice[q].count - 1;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queueLength & !(i = 0 & head != WAITING) then
        if !queue[i].dead then
          if queue[i].pool = p then queue[i].dead := true; end;
        end;
      end;
    end;
    pool[p].allocated := false;
    undefine pool[p].owner;
    undefine pool[p].status;
    undefine pool[p].ready;
    undefine pool[p].hasEntry;

    Tidy();
  end;

  rule "close"
    context[q].closing & FreeRecord()
  ==>
  begin
    context[q].closing := false;
    Close(q);
    Tidy();
  end;
end;

-- REISSUE

rule "check the head"
  queueLength > 0 & head = WAITING
==>
var req: Request;
    q: QpId;
begin
  req := queue[0];
  if RETRY_NEEDS_UNFINISHED_READ & Dead(req) then
    Pop();
  else
    q := req.qp;
    CheckMade(req);
    if !GAP_REQUESTS_COUNT & !req.timer & RETRY_LIMIT > 0 then
      cover "gap request made at the limit" context[q].retries = RETRY_LIMIT;
      head := OFFERED;
    elsif context[q].retries < RETRY_LIMIT then
      context[q].retries := context[q].retries + 1;
      head := OFFERED;
    else
      assert !REORDERING_ONLY "reordering alone closes a QP";
      if CLOSE_LEAVES_QUEUE then
        context[q].closing := true;
        Pop();
      else
        head := CLOSING;
      end;
    end;
  end;
  Tidy();
end;

rule "retry_ takes the request"
  queueLength > 0 & head = OFFERED
==>
var req: Request;
    r: ReadId;
    base: 0..PSN_COUNT-1;
begin
  req := queue[0];
  r := req.read;
  assert RETRY_LIMIT > 0 "reissue sent at a retry limit of 0";
  cover "request taken after its read finished" reads[r].completed;
  if !reads[r].completed then
    cover "request taken after an OPEN of its QP" !reads[r].current;
  end;

  -- the responder answers by PSN
  if !silent then
    base := Distance(reads[r].start, req.first);
    for k: Offset do
      if k >= base & k < base + req.count then
        reads[r].network[k] := true;
      end;
    end;
  end;
  Pop();
  Tidy();
end;

-- In the first design a close waited at the head of the queue for a drain
-- record.
rule "close at the head"
  queueLength > 0 & head = CLOSING & FreeRecord()
==>
begin
  Close(queue[0].qp);
  Pop();
  Tidy();
end;

rule "idle"
  ingressLength = 0 & flightLength = 0 & hostLength = 0 & queueLength = 0 &
  forall q: QpId do
    retire[q].length = 0 & !context[q].closing & !send[q].opening
  end &
  forall i: RecordId do !records[i].busy end
==>
begin
end;

-- OWNERSHIP

function OwnersDistinct(): boolean;
begin
  for p: PoolId do
    for o: PoolId do
      if p != o & pool[p].allocated & pool[o].allocated then
        if pool[p].owner = pool[o].owner then return false; end;
      end;
    end;
  end;
  return true;
end;

function OwnersLive(): boolean;
var r: ReadId;
begin
  for p: PoolId do
    if pool[p].allocated then
      r := pool[p].owner;
      if !reads[r].used then return false; end;
      if reads[r].completed | reads[r].qp != pool[p].qp |
         reads[r].start != pool[p].start | reads[r].count != pool[p].count then
        return false;
      end;
    end;
  end;
  return true;
end;

function EntriesOwned(): boolean;
var p: PoolId;
begin
  for q: QpId do
    for e: EntryIndex do
      if slice[q].entries[e].valid then
        p := slice[q].entries[e].pool;
        if !pool[p].allocated then return false; end;
        if pool[p].qp != q | pool[p].status != ACTIVE then return false; end;
      end;
    end;
  end;
  return true;
end;

-- every window bit is one accepted packet, written or still queued for hw_
function WindowsMatchWrites(): boolean;
var queued: boolean;
begin
  for p: PoolId do
    if pool[p].allocated then
      for k: Offset do
        if k < pool[p].count then
          queued := false;
          for i: 0..HOST_DEPTH-1 do
            if i < hostLength then
              if host[i].pool = p & host[i].offset = k then
                if queued then return false; end;
                queued := true;
              end;
            end;
          end;
          if queued & reads[pool[p].owner].written[k] then return false; end;
          if pool[p].window[k] != (queued | reads[pool[p].owner].written[k]) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "a pool entry belongs to one read" OwnersDistinct();
invariant "an allocated pool entry names a live read of its QP" OwnersLive();
invariant "a valid read entry names an allocated pool entry of its QP" EntriesOwned();
invariant "a window bit belongs to one accepted packet" WindowsMatchWrites();

-- ORDER

function RetireOrder(): boolean;
begin
  for q: QpId do
    if retire[q].length != send[q].length then return false; end;
    for i: 0..POOL_SIZE-1 do
      if i < retire[q].length then
        if pool[retire[q].items[i]].owner != send[q].items[i] then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "the retire list follows registration order" RetireOrder();

-- LIVENESS

liveness "every registered read completes"
  forall r: ReadId do reads[r].used -> reads[r].completed end;

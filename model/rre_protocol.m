-- SIZES

const
  QP_COUNT: 1;
  POOL_SIZE: 2;
  ENTRY_COUNT: 2;          -- read entries per QP
  MAX_PACKETS: 2;
  PSN_COUNT: 16;           -- PSN space, modular like the 24-bit one
  RETRY_LIMIT: 1;          -- CONTROL bits 2:0
  FLIGHT_DEPTH: 2;         -- headers and probes between slice and pool
  HOST_DEPTH: 2;           -- accepted packets not yet taken by hw_
  READ_SLOTS: 2;           -- reads known to the send side or still in the network

-- RULE SWITCHES

  -- Each switch set to false restores a rule as the specification first
  -- stated it, so that its counterexample can be shown again.
  RETRY_NEEDS_UNFINISHED_READ: true;
  PROBE_HOLDS_RETIREMENT: true;
  SEND_SIDE_AVOIDS_OLD_PSNS: true;

type
  QpId: scalarset(QP_COUNT);
  PoolId: scalarset(POOL_SIZE);
  ReadId: scalarset(READ_SLOTS);
  Psn: 0..PSN_COUNT-1;
  PacketCount: 1..MAX_PACKETS;
  Offset: 0..MAX_PACKETS-1;
  GapCount: 0..MAX_PACKETS-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  PacketSet: array[Offset] of boolean;
  Status: enum {ACTIVE, FLUSHED, LIMIT, REFUSED};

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
  end;

  -- engine
  Context: record
    open: boolean;
    expected: Psn;
    retries: 0..RETRY_LIMIT;
    probing: boolean;
    draining: boolean;
    drainFlight: 0..FLIGHT_DEPTH;
    drainHost: 0..HOST_DEPTH;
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

var
  reads: array[ReadId] of ReadRecord;
  send: array[QpId] of SendQueue;
  silent: boolean;

  context: array[QpId] of Context;
  slice: array[QpId] of Slice;
  pool: array[PoolId] of PoolEntry;
  retire: array[QpId] of RetireList;
  flight: array[0..FLIGHT_DEPTH-1] of FlightItem;
  flightLength: 0..FLIGHT_DEPTH;
  host: array[0..HOST_DEPTH-1] of HostItem;
  hostLength: 0..HOST_DEPTH;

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

-- READ BOOKKEEPING

function ReadReferenced(r: ReadId): boolean;
begin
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
    if context[q].draining & context[q].drainFlight = 0 & context[q].drainHost = 0 then
      context[q].draining := false;
    end;
    if !context[q].draining then
      undefine context[q].drainFlight;
      undefine context[q].drainHost;
    end;
  end;

  for i: 0..FLIGHT_DEPTH-1 do
    if i >= flightLength then undefine flight[i]; end;
  end;
  for i: 0..HOST_DEPTH-1 do
    if i >= hostLength then undefine host[i]; end;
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
  end;
end;

-- FLUSH AND CLOSE

procedure Flush(q: QpId; s: Status);
var any: boolean;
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

  -- headers past the slice must be decided, then the packets decided so far
  -- must leave on hw_, before a flushed read may complete
  if any then
    context[q].draining := true;
    context[q].drainFlight := flightLength;
    if flightLength = 0 then
      context[q].drainHost := hostLength;
    else
      context[q].drainHost := 0;
    end;
  end;
end;

procedure Close(q: QpId);
begin
  cover "retry limit closes a QP" context[q].open;
  context[q].open := false;
  Flush(q, LIMIT);
end;

-- REISSUE

procedure Reissue(q: QpId; p: PoolId; first: Psn; n: PacketCount; intended: ReadId);
var found: boolean;
    base: 0..PSN_COUNT-1;
begin
  assert pool[p].allocated "reissue from a free pool entry";
  assert pool[p].owner = intended "reissue for another read than the one asked about";
  assert context[q].open "reissue on a closed QP";

  -- the responder answers by PSN
  found := false;
  for r: ReadId do
    if reads[r].used then
      if reads[r].qp = q & !reads[r].completed then
        base := Distance(reads[r].start, first);
        if reads[r].current & base + n <= reads[r].count then
          found := true;
          if !silent then
            for k: Offset do
              if k >= base & k < base + n then
                reads[r].network[k] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  assert found "reissue of PSNs outside the registered reads of the QP";
end;

procedure RequestRetry(q: QpId; p: PoolId; first: Psn; n: PacketCount; intended: ReadId);
begin
  if RETRY_NEEDS_UNFINISHED_READ then
    if !context[q].open | !pool[p].allocated then
      cover "reissue dropped on a closed QP or a free entry" true;
      return;
    end;
    if pool[p].status != ACTIVE then
      cover "reissue dropped for a finished read" true;
      return;
    end;
  end;

  if context[q].retries < RETRY_LIMIT then
    context[q].retries := context[q].retries + 1;
    Reissue(q, p, first, n, intended);
  else
    Close(q);
  end;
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

-- DECISION AT THE POOL

procedure DecideHeader(item: FlightItem);
var p: PoolId;
    h: HostItem;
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

  if item.gapCount > 0 then
    cover "gap reissue" true;
    RequestRetry(item.qp, p, item.gapFirst, item.gapCount, item.read);
  end;
end;

procedure DecideProbe(item: FlightItem);
var p: PoolId;
    missing: boolean;
    lowest: Offset;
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
    RequestRetry(pool[p].qp, p, PsnAdd(pool[p].start, lowest), pool[p].count - lowest, item.read);
  end;
end;

-- RETIREMENT

function Retirable(q: QpId; p: PoolId): boolean;
begin
  switch pool[p].status
  case ACTIVE:
    return Full(pool[p].window, pool[p].count) & pool[p].ready;
  case FLUSHED, LIMIT:
    return !context[q].draining;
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
  end;
  silent := false;

  undefine context;
  undefine slice;
  undefine retire;
  for q: QpId do
    context[q].open := false;
    context[q].retries := 0;
    context[q].probing := false;
    context[q].draining := false;
    slice[q].head := 0;
    slice[q].count := 0;
    for e: EntryIndex do slice[q].entries[e].valid := false; end;
    retire[q].length := 0;
  end;
  undefine pool;
  for p: PoolId do pool[p].allocated := false; end;
  undefine flight;
  flightLength := 0;
  undefine host;
  hostLength := 0;
end;

-- SEND SIDE

ruleset q: QpId; p: PoolId; r: ReadId; n: PacketCount; skip: 0..1 do
  rule "register READ"
    !pool[p].allocated & !reads[r].used &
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
  rule "OPEN"
    true
  ==>
  var psn: Psn;
  begin
    psn := send[q].next;
    cover "OPEN flushes reads" exists p: PoolId do
      pool[p].allocated & pool[p].qp = q & pool[p].status = ACTIVE end;
    Flush(q, FLUSHED);
    context[q].open := true;
    context[q].expected := psn;
    context[q].retries := 0;

    for r: ReadId do
      if reads[r].used then
        if reads[r].qp = q then reads[r].current := false; end;
      end;
    end;
    send[q].opened := true;
    send[q].next := psn;

    Tidy();
  end;
end;

-- NETWORK

ruleset r: ReadId; k: Offset do
  rule "deliver response"
    !silent & reads[r].used & flightLength < FLIGHT_DEPTH & reads[r].network[k]
  ==>
  begin
    reads[r].network[k] := false;
    TakeResponse(r, k);
    Tidy();
  end;

  rule "deliver a duplicate"
    !silent & reads[r].used & flightLength < FLIGHT_DEPTH & reads[r].network[k]
  ==>
  begin
    TakeResponse(r, k);
    Tidy();
  end;

  rule "lose response"
    reads[r].used & reads[r].network[k]
  ==>
  begin
    reads[r].network[k] := false;
    Tidy();
  end;
end;

-- From here on every response, reissued ones too, is lost, so only the
-- retransmit timer can move the engine on.
rule "network goes silent"
  !silent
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

rule "decide at the pool"
  flightLength > 0 & hostLength < HOST_DEPTH
==>
var item: FlightItem;
    reached: array[QpId] of boolean;
begin
  item := flight[0];
  for i: 0..FLIGHT_DEPTH-1 do
    if i + 1 < flightLength then flight[i] := flight[i + 1]; end;
  end;
  flightLength := flightLength - 1;
  undefine flight[flightLength];

  for q: QpId do
    reached[q] := false;
    if context[q].draining then
      if context[q].drainFlight > 0 then
        context[q].drainFlight := context[q].drainFlight - 1;
        reached[q] := context[q].drainFlight = 0;
      end;
    end;
  end;

  if item.probe then
    DecideProbe(item);
  else
    DecideHeader(item);
  end;

  -- a flush armed by this step already counted the remaining headers
  for q: QpId do
    if reached[q] & context[q].draining then
      if context[q].drainFlight = 0 then
        context[q].drainHost := hostLength;
      end;
    end;
  end;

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

  for q: QpId do
    if context[q].draining then
      if context[q].drainFlight = 0 & context[q].drainHost > 0 then
        context[q].drainHost := context[q].drainHost - 1;
      end;
    end;
  end;

  Tidy();
end;

ruleset q: QpId do
  rule "retransmit timer"
    retire[q].length > 0 & !context[q].probing & flightLength < FLIGHT_DEPTH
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
      context[q].retries := 0;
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
    pool[p].allocated := false;
    undefine pool[p].owner;
    undefine pool[p].status;
    undefine pool[p].ready;
    undefine pool[p].hasEntry;

    Tidy();
  end;
end;

rule "idle"
  flightLength = 0 & hostLength = 0 &
  forall q: QpId do retire[q].length = 0 end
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

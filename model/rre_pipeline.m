-- SIZES

const
  QP_COUNT: 1;             -- QPs of one slice
  ENTRY_COUNT: 2;          -- read entries per QP
  POOL_SIZE: 3;            -- entries 0 and 1 share window row 0
  ROW_COUNT: 2;
  MAX_PACKETS: 2;
  PSN_COUNT: 8;
  FLUSH_WAIT: 10;          -- cycles the retire unit waits after a flush
  RETRY_LIMIT_CLOSE: false;  -- also close QPs, as OPEN without the fresh bit
  REFUSED_READS: false;      -- also register READs on closed QPs

-- RULE SWITCHES

  -- Each switch set to false restores a rule as the microarchitecture first
  -- left it, so that its counterexample can be shown again.
  FRESH_CONTEXT_BEATS_BYPASS: true;
  FRESH_WINDOW_CAPTURED_AT_READ: true;
  WINDOW_BYPASS_BEATS_FRESH: true;
  RETIREMENT_YIELDS_DESCRIPTOR_SLOT: true;

type
  QpId: scalarset(QP_COUNT);
  PoolIndex: 0..POOL_SIZE-1;
  RowIndex: 0..ROW_COUNT-1;
  Half: 0..1;
  Psn: 0..PSN_COUNT-1;
  PacketCount: 1..MAX_PACKETS;
  Offset: 0..MAX_PACKETS-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  Stage: 0..3;
  Input: 0..2 + MAX_PACKETS * POOL_SIZE;
  PacketSet: array[Offset] of boolean;
  WindowRow: array[Half] of PacketSet;
  Status: enum {ACTIVE, FLUSHED, REFUSED};
  Class: enum {REFUSED_CLASS, STRAY, HIT};
  Outcome: enum {STALE, DUPLICATE, ACCEPTED};
  SequencerStep: enum {IDLE, WRITE_DESCRIPTOR, WRITE_ROW};

  ContextB: record
    valid: boolean;
    psn: Psn;
  end;

  RowEntry: record
    start: Psn;
    count: PacketCount;
    pool: PoolIndex;
  end;

  Descriptor: record
    qp: QpId;
    start: Psn;
    count: PacketCount;
    generation: boolean;    -- names the read, not a macro bit
  end;

  Header: record
    valid: boolean;
    qp: QpId;
    psn: Psn;
    class: Class;
    pool: PoolIndex;
    start: Psn;
    expected: Psn;          -- written to context A in the odd slot of the next pair
    tag: Descriptor;        -- captured with the pool read
    row: WindowRow;         -- captured with the pool read
    fresh: boolean;         -- captured with the pool read
    outcome: Outcome;
    writes: boolean;
    written: WindowRow;
    generation: boolean;    -- the read that the reference saw hit
  end;

  Sequencer: record
    step: SequencerStep;
    qp: QpId;
    count: PacketCount;
    pool: PoolIndex;
    start: Psn;
    refused: boolean;
  end;

  -- reference
  ReferencePool: record
    allocated: boolean;
    qp: QpId;
    start: Psn;
    count: PacketCount;
    generation: boolean;
    window: PacketSet;
    status: Status;
    hasEntry: boolean;
  end;

  ReferenceEntry: record
    valid: boolean;
    pool: PoolIndex;
  end;

  RetireList: record
    items: array[0..POOL_SIZE-1] of PoolIndex;
    length: 0..POOL_SIZE;
  end;

var
  odd: boolean;

  -- slice
  contextA: array[QpId] of Psn;
  contextB: array[QpId] of ContextB;
  contextFresh: array[QpId] of boolean;
  rows: array[QpId] of array[EntryIndex] of RowEntry;
  entryValid: array[QpId] of array[EntryIndex] of boolean;
  head: array[QpId] of EntryIndex;
  count: array[QpId] of 0..ENTRY_COUNT;

  -- pool
  descriptors: array[PoolIndex] of Descriptor;
  windows: array[RowIndex] of WindowRow;
  poolFresh: array[PoolIndex] of boolean;
  poolFree: array[PoolIndex] of boolean;

  pipe: array[Stage] of Header;

  -- retire unit
  sequencer: Sequencer;
  retiring: boolean;
  retiringQp: QpId;
  flushWait: array[QpId] of 0..FLUSH_WAIT;
  retire: array[QpId] of RetireList;
  next: array[QpId] of Psn;

  -- sequential reference
  refOpen: array[QpId] of boolean;
  refExpected: array[QpId] of Psn;
  refEntries: array[QpId] of array[EntryIndex] of ReferenceEntry;
  refPool: array[PoolIndex] of ReferencePool;

-- HELPERS

function PsnAdd(a: Psn; n: 0..PSN_COUNT): Psn;
begin
  return (a + n) % PSN_COUNT;
end;

function Distance(a: Psn; b: Psn): 0..PSN_COUNT-1;
begin
  return (b + PSN_COUNT - a) % PSN_COUNT;
end;

function Ahead(a: Psn; b: Psn): boolean;
var d: 0..PSN_COUNT-1;
begin
  d := Distance(b, a);
  return d > 0 & d < PSN_COUNT / 2;
end;

function RowOf(p: PoolIndex): RowIndex;
begin
  return p / 2;
end;

function HalfOf(p: PoolIndex): Half;
begin
  return p % 2;
end;

function Full(w: PacketSet; n: PacketCount): boolean;
begin
  for k: Offset do
    if k < n & !w[k] then return false; end;
  end;
  return true;
end;

function PoolInPipe(p: PoolIndex): boolean;
begin
  for s: Stage do
    if pipe[s].valid then
      if pipe[s].class = HIT & pipe[s].pool = p then return true; end;
    end;
  end;
  return false;
end;

-- REFERENCE

-- header at the slice: class and expected PSN, in launch order
procedure ReferenceSlice(q: QpId; psn: Psn; var class: Class; var p: PoolIndex;
                         var generation: boolean);
begin
  if !refOpen[q] then
    class := REFUSED_CLASS;
    return;
  end;
  class := STRAY;
  for e: EntryIndex do
    if refEntries[q][e].valid then
      if Distance(refPool[refEntries[q][e].pool].start, psn) <
         refPool[refEntries[q][e].pool].count then
        class := HIT;
        p := refEntries[q][e].pool;
        generation := refPool[p].generation;
      end;
    end;
  end;
  if class = HIT & Ahead(psn, refExpected[q]) then
    refExpected[q] := PsnAdd(psn, 1);
  end;
end;

-- header at the pool, in decision order
function ReferenceOutcome(h: Header): Outcome;
var k: Offset;
begin
  if !refPool[h.pool].allocated | refPool[h.pool].generation != h.generation then
    return STALE;
  end;
  k := Distance(refPool[h.pool].start, h.psn);
  if refPool[h.pool].window[k] then
    return DUPLICATE;
  end;
  return ACCEPTED;
end;

-- TIDY

-- Idle fields are undefined after every cycle, and the PSNs of each QP are
-- kept relative to its next PSN.
procedure Tidy();
var shift: 1..PSN_COUNT;
    fresh: boolean;
begin
  for s: Stage do
    if !pipe[s].valid then
      undefine pipe[s];
      pipe[s].valid := false;
    end;
  end;

  for q: QpId do
    for e: EntryIndex do
      if !entryValid[q][e] then
        undefine rows[q][e];
      end;
      if !refEntries[q][e].valid then
        undefine refEntries[q][e].pool;
      end;
    end;
    if !contextB[q].valid | !contextFresh[q] then
      undefine contextB[q].psn;
    end;
    if !contextB[q].valid | contextFresh[q] then
      undefine contextA[q];
    end;
    if !refOpen[q] then
      undefine refExpected[q];
    end;
  end;

  for p: PoolIndex do
    if !PoolInPipe(p) then
      if !isundefined(descriptors[p].generation) then
        descriptors[p].generation := false;
      end;
      refPool[p].generation := false;
    end;
    if poolFree[p] & !PoolInPipe(p) then
      undefine descriptors[p];
    end;
    if (poolFree[p] | poolFresh[p]) & !PoolInPipe(p) then
      undefine windows[RowOf(p)][HalfOf(p)];
    end;
    if !refPool[p].allocated then
      fresh := refPool[p].generation;
      undefine refPool[p];
      refPool[p].allocated := false;
      refPool[p].generation := fresh & PoolInPipe(p);
    end;
  end;

  for q: QpId do
    shift := PSN_COUNT - next[q];
    next[q] := 0;
    if !isundefined(contextA[q]) then contextA[q] := PsnAdd(contextA[q], shift); end;
    if contextB[q].valid & contextFresh[q] then contextB[q].psn := PsnAdd(contextB[q].psn, shift); end;
    if refOpen[q] then refExpected[q] := PsnAdd(refExpected[q], shift); end;
    for e: EntryIndex do
      if entryValid[q][e] then rows[q][e].start := PsnAdd(rows[q][e].start, shift); end;
    end;
    for p: PoolIndex do
      if !isundefined(descriptors[p].qp) then
        if descriptors[p].qp = q then
          descriptors[p].start := PsnAdd(descriptors[p].start, shift);
        end;
      end;
      if refPool[p].allocated then
        if refPool[p].qp = q then
          refPool[p].start := PsnAdd(refPool[p].start, shift);
        end;
      end;
    end;
    for s: Stage do
      if pipe[s].valid then
        if pipe[s].qp = q then
          if !isundefined(pipe[s].psn) then pipe[s].psn := PsnAdd(pipe[s].psn, shift); end;
          if !isundefined(pipe[s].start) then pipe[s].start := PsnAdd(pipe[s].start, shift); end;
          if !isundefined(pipe[s].expected) then pipe[s].expected := PsnAdd(pipe[s].expected, shift); end;
        end;
        if !isundefined(pipe[s].tag.qp) then
          if pipe[s].tag.qp = q then
            pipe[s].tag.start := PsnAdd(pipe[s].tag.start, shift);
          end;
        end;
      end;
    end;
    if sequencer.step != IDLE then
      if sequencer.qp = q then
        sequencer.start := PsnAdd(sequencer.start, shift);
      end;
    end;
  end;
end;

-- START

startstate
begin
  odd := false;
  undefine contextA;
  undefine rows;
  undefine descriptors;
  undefine windows;
  undefine pipe;
  undefine sequencer;
  undefine retire;
  undefine refEntries;
  undefine refPool;
  undefine refExpected;
  for q: QpId do
    contextB[q].valid := false;
    undefine contextB[q].psn;
    contextFresh[q] := false;
    for e: EntryIndex do
      entryValid[q][e] := false;
      refEntries[q][e].valid := false;
    end;
    head[q] := 0;
    count[q] := 0;
    flushWait[q] := 0;
    retire[q].length := 0;
    next[q] := 0;
    refOpen[q] := false;
  end;
  for p: PoolIndex do
    poolFresh[p] := false;
    poolFree[p] := true;
    refPool[p].allocated := false;
    refPool[p].generation := false;
  end;
  for s: Stage do pipe[s].valid := false; end;
  sequencer.step := IDLE;
  retiring := false;
  undefine retiringQp;
end;

-- ONE CYCLE

-- A step of the retire unit that can start in this cycle.
function Retirable(q: QpId): boolean;
var p: PoolIndex;
begin
  if retiring | odd | retire[q].length = 0 then return false; end;
  if RETIREMENT_YIELDS_DESCRIPTOR_SLOT & sequencer.step = WRITE_DESCRIPTOR then
    return false;
  end;
  p := retire[q].items[0];
  if !refPool[p].allocated then return false; end;
  switch refPool[p].status
  case ACTIVE:
    return Full(refPool[p].window, refPool[p].count);
  case FLUSHED:
    return flushWait[q] = FLUSH_WAIT;
  case REFUSED:
    return true;
  end;
end;

-- The inputs of one cycle. In an even cycle the slice may take a header of
-- QP iq: input 1 carries a PSN in no read, input 2 + 2e + k packet k of entry
-- e. In an odd cycle the sequencer may start an operation on QP iq: input 1
-- OPEN, 2 retry-limit close, 3 + (n - 1) x POOL_SIZE + p READ of n packets
-- given pool entry p. In an even cycle the retire unit may read the
-- descriptor of the head of QP rq (retirement 1), and it frees the entry in
-- the odd cycle after.

ruleset iq: QpId; input: Input; rq: QpId; retirement: 0..1 do
  rule "cycle"
    (!odd & input >= 2 ->
      (input < 2 + 2 * ENTRY_COUNT &
       refEntries[iq][(input - 2) / 2].valid &
       (input - 2) % 2 < refPool[refEntries[iq][(input - 2) / 2].pool].count)) &
    (odd & input > 0 -> sequencer.step = IDLE) &
    (odd & input = 2 -> (RETRY_LIMIT_CLOSE & contextB[iq].valid)) &
    (odd & input >= 3 ->
      (poolFree[(input - 3) % POOL_SIZE] &
       (refOpen[iq] -> count[iq] < ENTRY_COUNT) &
       (REFUSED_READS | refOpen[iq]))) &
    (retirement = 1 -> Retirable(rq))
  ==>
  var h: Header;
      q: QpId;
      fresh: boolean;
      inValue: Psn;
      refClass: Class;
      refPoolIndex: PoolIndex;
      refGeneration: boolean;
      p: PoolIndex;
      k: Offset;
      row: WindowRow;
      own: PacketSet;
      descriptorBusy: boolean;
      e: EntryIndex;
      rp: PoolIndex;
  begin
    descriptorBusy := false;

    if !odd then
      -- EVEN CYCLE

      -- shift the header pipe
      pipe[3] := pipe[2];
      pipe[2] := pipe[1];
      pipe[1] := pipe[0];
      undefine pipe[0];
      pipe[0].valid := false;

      -- window write of the header decided last cycle
      if pipe[3].valid then
        if pipe[3].writes then
          windows[RowOf(pipe[3].pool)] := pipe[3].written;
        end;
      end;

      -- descriptor write of a registration, pool write slot
      if sequencer.step = WRITE_DESCRIPTOR then
        descriptorBusy := true;
        p := sequencer.pool;
        descriptors[p].qp := sequencer.qp;
        descriptors[p].start := sequencer.start;
        descriptors[p].count := sequencer.count;
        descriptors[p].generation := !refPool[p].generation;
        poolFresh[p] := true;

        refPool[p].allocated := true;
        refPool[p].qp := sequencer.qp;
        refPool[p].start := sequencer.start;
        refPool[p].count := sequencer.count;
        refPool[p].generation := descriptors[p].generation;
        for j: Offset do refPool[p].window[j] := false; end;
        if sequencer.refused then
          refPool[p].status := REFUSED;
          refPool[p].hasEntry := false;
          sequencer.step := IDLE;
          undefine sequencer.qp;
          undefine sequencer.count;
          undefine sequencer.pool;
          undefine sequencer.start;
          undefine sequencer.refused;
        else
          refPool[p].status := ACTIVE;
          refPool[p].hasEntry := true;
          sequencer.step := WRITE_ROW;
        end;
      end;

      -- retirement reads the head's descriptor, pool write slot
      if retirement = 1 then
        rp := retire[rq].items[0];
        assert !descriptorBusy "descriptor macro written and read in one cycle";
        assert descriptors[rp].qp = rq & descriptors[rp].start = refPool[rp].start &
               descriptors[rp].count = refPool[rp].count
          "retirement reads another read's descriptor";
        retiring := true;
        retiringQp := rq;
      end;

      -- header taken by the slice
      if input > 0 then
        q := iq;
        undefine h;
        h.valid := true;
        h.qp := q;
        h.writes := false;
        if input = 1 then
          h.psn := next[q];
        else
          h.psn := PsnAdd(refPool[refEntries[q][(input - 2) / 2].pool].start, (input - 2) % 2);
        end;

        ReferenceSlice(q, h.psn, refClass, refPoolIndex, refGeneration);

        -- context: B and its fresh bit, A and the one-deep bypass
        fresh := contextFresh[q];
        contextFresh[q] := false;
        if !contextB[q].valid then
          h.class := REFUSED_CLASS;
        else
          cover "OPEN between two headers of one QP" fresh & pipe[1].valid & pipe[1].qp = q;
          cover "context A bypass" !fresh & pipe[1].valid & pipe[1].qp = q;
          if FRESH_CONTEXT_BEATS_BYPASS then
            if fresh then
              inValue := contextB[q].psn;
            elsif pipe[1].valid & pipe[1].qp = q then
              inValue := pipe[1].expected;
            else
              inValue := contextA[q];
            end;
          else
            if pipe[1].valid & pipe[1].qp = q then
              inValue := pipe[1].expected;
            elsif fresh then
              inValue := contextB[q].psn;
            else
              inValue := contextA[q];
            end;
          end;

          -- range test against the row, with the valid bits captured now
          h.class := STRAY;
          for j: EntryIndex do
            if entryValid[q][j] then
              if Distance(rows[q][j].start, h.psn) < rows[q][j].count then
                h.class := HIT;
                h.pool := rows[q][j].pool;
                h.start := rows[q][j].start;
              end;
            end;
          end;
          h.expected := inValue;
          if h.class = HIT & Ahead(h.psn, inValue) then
            h.expected := PsnAdd(h.psn, 1);
          end;
        end;

        assert h.class = refClass "slice class differs from the reference";
        if h.class != REFUSED_CLASS then
          assert h.expected = refExpected[q] "expected PSN differs from the reference";
        end;
        if h.class = HIT then
          assert h.pool = refPoolIndex "slice hit another pool entry than the reference";
          h.generation := refGeneration;
        end;
        pipe[0] := h;
      end;

    else
      -- ODD CYCLE

      -- context A write and pool read of the header taken two cycles ago
      if pipe[1].valid then
        if pipe[1].class != REFUSED_CLASS then
          contextA[pipe[1].qp] := pipe[1].expected;
        end;
        undefine pipe[1].expected;
        if pipe[1].class = HIT then
          p := pipe[1].pool;
          pipe[1].tag := descriptors[p];
          pipe[1].row := windows[RowOf(p)];
          pipe[1].fresh := poolFresh[p];
        else
          -- a header that hit no read has nothing left to do
          undefine pipe[1];
          pipe[1].valid := false;
        end;
      end;

      -- decision of the header taken four cycles ago
      if pipe[2].valid then
        if pipe[2].class = HIT then
          p := pipe[2].pool;
          h := pipe[2];
          if !(h.tag.qp = h.qp & h.tag.start = h.start) then
            h.outcome := STALE;
            h.writes := false;
          else
            -- the row written last cycle has not reached the read above
            row := h.row;
            if pipe[3].valid then
              if pipe[3].writes & RowOf(pipe[3].pool) = RowOf(p) then
                row := pipe[3].written;
                cover "window bypass from the same read" pipe[3].pool = p;
                cover "window bypass from the partner entry" pipe[3].pool != p;
              end;
            end;

            if FRESH_WINDOW_CAPTURED_AT_READ then
              fresh := h.fresh;
            else
              fresh := poolFresh[p];
            end;
            if WINDOW_BYPASS_BEATS_FRESH & pipe[3].valid then
              if pipe[3].writes & pipe[3].pool = p then
                fresh := false;
              end;
            end;
            if fresh then
              for j: Offset do own[j] := false; end;
            else
              own := row[HalfOf(p)];
            end;

            k := Distance(h.start, h.psn);
            if own[k] then
              h.outcome := DUPLICATE;
            else
              h.outcome := ACCEPTED;
              own[k] := true;
            end;
            row[HalfOf(p)] := own;
            h.written := row;
            h.writes := true;
            if fresh then
              poolFresh[p] := false;
            end;
          end;

          -- No header is decided stale here: a freed entry's new descriptor is
          -- written after the pool read of every header that saw the old
          -- entry valid.
          cover "duplicate header" h.outcome = DUPLICATE;
          cover "first header of a fresh entry" h.outcome = ACCEPTED & fresh;

          -- the reference decides in the same order
          switch ReferenceOutcome(h)
          case ACCEPTED:
            assert h.outcome = ACCEPTED "header dropped that the reference accepts";
            refPool[p].window[Distance(refPool[p].start, h.psn)] := true;
          case DUPLICATE, STALE:
            assert h.outcome != ACCEPTED "header accepted that the reference drops";
          end;
          -- only the row write and its bypass remain
          undefine pipe[2];
          pipe[2].valid := true;
          pipe[2].class := HIT;
          pipe[2].qp := h.qp;
          pipe[2].pool := p;
          pipe[2].writes := h.writes;
          if h.writes then pipe[2].written := h.written; end;
        end;
      end;

      -- sequencer
      if sequencer.step = WRITE_ROW then
        e := (head[sequencer.qp] + count[sequencer.qp]) % ENTRY_COUNT;
        rows[sequencer.qp][e].start := sequencer.start;
        rows[sequencer.qp][e].count := sequencer.count;
        rows[sequencer.qp][e].pool := sequencer.pool;
        entryValid[sequencer.qp][e] := true;
        count[sequencer.qp] := count[sequencer.qp] + 1;
        refEntries[sequencer.qp][e].valid := true;
        refEntries[sequencer.qp][e].pool := sequencer.pool;
        sequencer.step := IDLE;
        undefine sequencer.qp;
        undefine sequencer.count;
        undefine sequencer.pool;
        undefine sequencer.start;
        undefine sequencer.refused;
      elsif input = 1 | input = 2 then
        q := iq;
        -- OPEN or retry-limit close writes B and flushes the QP at once
        if input = 1 then
          contextB[q].valid := true;
          contextB[q].psn := next[q];
          contextFresh[q] := true;
          undefine contextA[q];
          refOpen[q] := true;
          refExpected[q] := next[q];
        else
          contextB[q].valid := false;
          refOpen[q] := false;
        end;
        cover "OPEN with a header of a flushed read in flight"
          exists i: 0..2 do pipe[i].valid & pipe[i].qp = q & pipe[i].class = HIT end;
        for j: EntryIndex do
          entryValid[q][j] := false;
          refEntries[q][j].valid := false;
        end;
        for i: 0..POOL_SIZE-1 do
          if i < retire[q].length then
            if refPool[retire[q].items[i]].status = ACTIVE then
              refPool[retire[q].items[i]].status := FLUSHED;
              flushWait[q] := 0;
            end;
          end;
        end;
      elsif input >= 3 then
        -- READ reads B and the row, and takes a pool entry
        q := iq;
        p := (input - 3) % POOL_SIZE;
        sequencer.qp := q;
        sequencer.count := (input - 3) / POOL_SIZE + 1;
        sequencer.pool := p;
        sequencer.start := next[q];
        sequencer.refused := !contextB[q].valid;
        sequencer.step := WRITE_DESCRIPTOR;
        next[q] := PsnAdd(next[q], sequencer.count);
        poolFree[p] := false;
        retire[q].items[retire[q].length] := p;
        retire[q].length := retire[q].length + 1;
      end;
    end;

    -- retirement frees the pool entry and the head entry in the next cycle,
    -- and needs no slot for it
    if odd & retiring then
      q := retiringQp;
      rp := retire[q].items[0];
      cover "retirement during a registration" sequencer.step != IDLE;
      cover "retirement with a header of the read in flight" PoolInPipe(rp);
      if refPool[rp].hasEntry then
        entryValid[q][head[q]] := false;
        refEntries[q][head[q]].valid := false;
        head[q] := (head[q] + 1) % ENTRY_COUNT;
        count[q] := count[q] - 1;
      end;
      poolFree[rp] := true;
      poolFresh[rp] := false;
      refPool[rp].allocated := false;
      for i: 0..POOL_SIZE-1 do
        if i + 1 < retire[q].length then
          retire[q].items[i] := retire[q].items[i + 1];
        end;
      end;
      retire[q].length := retire[q].length - 1;
      undefine retire[q].items[retire[q].length];
      retiring := false;
      undefine retiringQp;
    end;

    for j: QpId do
      if flushWait[j] < FLUSH_WAIT then flushWait[j] := flushWait[j] + 1; end;
    end;

    odd := !odd;
    Tidy();
  end;
end;

-- AGREEMENT WITH THE REFERENCE

-- expected PSN that the next header of the QP would take
function ContextAgrees(q: QpId): boolean;
var value: Psn;
begin
  if contextB[q].valid != refOpen[q] then return false; end;
  if !refOpen[q] then return true; end;
  if contextFresh[q] then
    value := contextB[q].psn;
  elsif pipe[0].valid & pipe[0].qp = q & pipe[0].class != REFUSED_CLASS then
    value := pipe[0].expected;
  elsif odd & pipe[1].valid & pipe[1].qp = q & pipe[1].class != REFUSED_CLASS then
    value := pipe[1].expected;
  else
    value := contextA[q];
  end;
  return value = refExpected[q];
end;

function EntriesAgree(q: QpId): boolean;
begin
  for e: EntryIndex do
    if entryValid[q][e] != refEntries[q][e].valid then return false; end;
    if entryValid[q][e] then
      if rows[q][e].pool != refEntries[q][e].pool then return false; end;
      if rows[q][e].start != refPool[rows[q][e].pool].start |
         rows[q][e].count != refPool[rows[q][e].pool].count then
        return false;
      end;
    end;
  end;
  return true;
end;

-- window as the memory will hold it once the pending write lands
function WindowAgrees(p: PoolIndex): boolean;
var row: WindowRow;
begin
  if !refPool[p].allocated then return true; end;
  if poolFresh[p] then
    for k: Offset do
      if refPool[p].window[k] then return false; end;
    end;
    return true;
  end;
  row := windows[RowOf(p)];
  if !odd & pipe[2].valid then
    if pipe[2].class = HIT then
      if pipe[2].writes & RowOf(pipe[2].pool) = RowOf(p) then
        row := pipe[2].written;
      end;
    end;
  end;
  for k: Offset do
    if k < refPool[p].count then
      if row[HalfOf(p)][k] != refPool[p].window[k] then return false; end;
    end;
  end;
  return true;
end;

function PoolAgrees(p: PoolIndex): boolean;
begin
  if poolFree[p] then
    return !refPool[p].allocated;
  end;
  if !refPool[p].allocated then return true; end;
  return descriptors[p].qp = refPool[p].qp & descriptors[p].start = refPool[p].start &
         descriptors[p].count = refPool[p].count;
end;

invariant "context agrees with the reference"
  forall q: QpId do ContextAgrees(q) end;

invariant "read entries agree with the reference"
  forall q: QpId do EntriesAgree(q) end;

invariant "descriptors agree with the reference"
  forall p: PoolIndex do PoolAgrees(p) end;

invariant "windows agree with the reference"
  forall p: PoolIndex do WindowAgrees(p) end;

-- OWNERSHIP

invariant "a read entry belongs to one pool entry"
  forall q: QpId do forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entryValid[q][e] & entryValid[q][f]) -> rows[q][e].pool != rows[q][f].pool
  end end end;

invariant "a pool entry belongs to one QP list"
  forall p: PoolIndex do
    !poolFree[p] ->
      (exists q: QpId do exists i: 0..POOL_SIZE-1 do
         i < retire[q].length & retire[q].items[i] = p end end)
  end;

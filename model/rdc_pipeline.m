-- One slice with two sets, two tag ways and two directory ways a set, two
-- PRB entries, one writeback entry and two home table entries for queued
-- requests. Remote lines A and B and local lines D and E share set 0, remote
-- line C is in set 1. Two sockets and two remote nodes. One rule is one clock
-- cycle. A golden copy of the rows is updated at each decision, and every
-- decision must see it.
--
-- LEFT OUT
-- The model finishes in about two minutes on four threads only with these
-- cuts:
--   - each run sends at most CACHE_BUDGET messages for remote lines only,
--     HOME_BUDGET for local lines only or MIXED_BUDGET for both, and at most
--     IN_FLIGHT messages wait in the input queues at one time
--   - the environment sends only messages that fit the state of the block at
--     the time it sends them, and under the fixed lookup phase only in the
--     cycles whose arrivals reach the same lookup
--   - data, the data array and the egress side (grants, staging register,
--     egress queue room), so a decision never waits for an output
--   - flits (a message enters its queue whole, at most one a cycle) and
--     directory eviction (two local lines fit the two directory ways)
--
-- The two constants below select the proposed changes. With both false the
-- model follows the Irkutsk-RDC plan as written.

const
  COMPARE_AFTER_BYPASS: true;    -- the bypass feeds the rows before the tag and directory compare
  LOOKUP_ON_EVEN_CYCLES: true;   -- lookups on one clock phase, row writes on the other

  WAYS: 2;
  PRB_ENTRIES: 2;
  QUEUE_ENTRIES: 2;
  REQUEST_DEPTH: 3;
  FORWARD_DEPTH: 2;
  RESPONSE_DEPTH: 3;
  IN_FLIGHT: 3;
  CACHE_BUDGET: 5;               -- messages sent in a run with remote lines only
  HOME_BUDGET: 6;                -- with local lines only
  MIXED_BUDGET: 4;               -- with both
  SEQUENCE_COUNT: 8;

type
  LineId: 0..4;                  -- A, B and C are remote lines, D and E local
  SetId: 0..1;
  Way: 0..WAYS-1;
  WaySearch: 0..WAYS;
  Agent: 0..1;                   -- a socket in the cache role, a node in the home role
  Sequence: 0..SEQUENCE_COUNT-1;
  PrbIndex: 0..PRB_ENTRIES-1;
  PrbSearch: 0..PRB_ENTRIES;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueSearch: 0..QUEUE_ENTRIES;

  Class: enum {Response, Forward, Request};
  Source: enum {FromResponse, FromForward, FromRequest, FromReplay};

  Kind: enum {SocketGetS, SocketGetM, SocketPutM, NodeGetS, NodeGetM, NodePutM,
              Inv, FwdGetS, FwdGetM,
              Fill, PutAck, SocketInvAck, SocketData, Done, CopyBack, NodeInvAck,
              MemoryData};

  Outcome: enum {Waits, Dropped, Decided};

  Message: record
    kind: Kind;
    line: LineId;
    agent: Agent;
    sequence: Sequence;
  end;

  InputQueue: record
    count: 0..3;
    entry: array[0..2] of Message;
  end;

  -- ROWS
  TagState: enum {TagI, TagS, TagM, TagP};
  TagWay: record
    state: TagState;
    tag: LineId;
  end;

  HolderWay: record
    sharers: array[Agent] of boolean;
    owned: boolean;
  end;

  DirectoryState: enum {DirI, DirS, DirM};
  DirectoryWay: record
    state: DirectoryState;
    tag: LineId;
    nodes: array[Agent] of boolean;
    owner: Agent;
  end;

  Rows: record
    tag: array[Way] of TagWay;             -- one macro row
    holder: array[Way] of HolderWay;       -- one macro row with the LRU
    holderLru: Way;
    directory: array[Way] of DirectoryWay; -- one macro a way
    directoryLru: Way;                     -- kept in the way 0 macro
  end;

  Units: record
    tag: boolean;
    holder: boolean;
    directory0: boolean;
    directory1: boolean;
  end;

  -- PIPELINE
  Stage: record
    valid: boolean;
    source: Source;
    set: SetId;
    rows: Rows;
    tagHit: WaySearch;
    directoryHit: WaySearch;
    replayLine: LineId;
    replayNode: Agent;
  end;

  Decision: record
    valid: boolean;
    set: SetId;
    rows: Rows;
    units: Units;
    writePending: boolean;
  end;

  -- TABLES
  PendingRequest: record
    active: boolean;
    line: LineId;
    getM: boolean;
    socket: Agent;
    way: Way;
  end;

  SocketOperation: record
    active: boolean;
    recall: boolean;
    waiting: array[Agent] of boolean;
  end;

  HomeTransaction: record
    active: boolean;
    requester: Agent;
    owner: Agent;
    doneDue: boolean;
    copyDue: boolean;
    relayDue: boolean;
    invalidating: array[Agent] of boolean;
  end;

  QueuedRequest: record
    line: LineId;
    node: Agent;
    getM: boolean;
  end;

var
  queue: array[Class] of InputQueue;
  nextSequence: array[Class] of Sequence;
  nextDecided: array[Class] of Sequence;

  sram: array[SetId] of Rows;
  golden: array[SetId] of Rows;

  address: Stage;
  result: Stage;
  decision: Decision;
  scenario: enum {CacheOnly, HomeOnly, Mixed};
  sent: 0..HOME_BUDGET;
  evenEdge: boolean;                    -- the coming clock edge is even
  selectedLastCycle: boolean;

  prb: array[PrbIndex] of PendingRequest;
  writeback: record active: boolean; line: LineId; end;
  operation: array[0..2] of SocketOperation;
  transaction: array[3..4] of HomeTransaction;
  homeQueue: array[QueueIndex] of QueuedRequest;
  homeQueueCount: 0..QUEUE_ENTRIES;

-- LINES
function SetOf(l: LineId): SetId;
begin
  if l = 2 then return 1; endif;
  return 0;
end;

function Local(l: LineId): boolean;
begin
  return l >= 3;
end;

function ClassOf(k: Kind): Class;
begin
  switch k
  case SocketGetS, SocketGetM, SocketPutM, NodeGetS, NodeGetM, NodePutM:
    return Request;
  case Inv, FwdGetS, FwdGetM:
    return Forward;
  else
    return Response;
  endswitch;
end;

function Flits(k: Kind): 1..2;
begin
  switch k
  case SocketPutM, NodePutM, Fill, SocketData, CopyBack, MemoryData:
    return 2;
  else
    return 1;
  endswitch;
end;

function Depth(c: Class): 2..3;
begin
  switch c
  case Request: return REQUEST_DEPTH;
  case Forward: return FORWARD_DEPTH;
  else return RESPONSE_DEPTH;
  endswitch;
end;

function FlitsQueued(c: Class): 0..6;
var count: 0..6;
begin
  count := 0;
  for i: 0..2 do
    if i < queue[c].count then count := count + Flits(queue[c].entry[i].kind); endif;
  endfor;
  return count;
end;

function ClassOfSource(s: Source): Class;
begin
  switch s
  case FromResponse: return Response;
  case FromForward: return Forward;
  else return Request;
  endswitch;
end;

-- ROW FUNCTIONS
function TagHit(rows: Rows; l: LineId): WaySearch;
begin
  if Local(l) then return WAYS; endif;
  for w: Way do
    if rows.tag[w].state != TagI & rows.tag[w].tag = l then return w; endif;
  endfor;
  return WAYS;
end;

function DirectoryHit(rows: Rows; l: LineId): WaySearch;
begin
  if !Local(l) then return WAYS; endif;
  for w: Way do
    if rows.directory[w].state != DirI & rows.directory[w].tag = l then return w; endif;
  endfor;
  return WAYS;
end;

procedure ClearTagWay(var rows: Rows; w: Way);
begin
  rows.tag[w].state := TagI;
  rows.tag[w].tag := 0;
  for a: Agent do rows.holder[w].sharers[a] := false; endfor;
  rows.holder[w].owned := false;
end;

procedure ClearDirectoryWay(var rows: Rows; w: Way);
begin
  rows.directory[w].state := DirI;
  rows.directory[w].tag := 3;
  for a: Agent do rows.directory[w].nodes[a] := false; endfor;
  rows.directory[w].owner := 0;
end;

function AnySharer(rows: Rows; w: Way): boolean;
begin
  return exists a: Agent do rows.holder[w].sharers[a] endexists;
end;

function OwnerOf(rows: Rows; w: Way): Agent;
var owner: Agent;
begin
  owner := 0;
  for a: Agent do
    if rows.holder[w].sharers[a] then owner := a; endif;
  endfor;
  return owner;
end;

procedure MergeUnits(var rows: Rows; written: Rows; units: Units);
begin
  if units.tag then rows.tag := written.tag; endif;
  if units.holder then
    rows.holder := written.holder;
    rows.holderLru := written.holderLru;
  endif;
  if units.directory0 then
    rows.directory[0] := written.directory[0];
    rows.directoryLru := written.directoryLru;
  endif;
  if units.directory1 then rows.directory[1] := written.directory[1]; endif;
end;

-- TABLE FUNCTIONS
function PrbOf(l: LineId): PrbSearch;
begin
  for p: PrbIndex do
    if prb[p].active & prb[p].line = l then return p; endif;
  endfor;
  return PRB_ENTRIES;
end;

function FreePrb(): PrbSearch;
begin
  for p: PrbIndex do
    if !prb[p].active then return p; endif;
  endfor;
  return PRB_ENTRIES;
end;

function InWriteback(l: LineId): boolean;
begin
  return writeback.active & writeback.line = l;
end;

function BusyLine(l: LineId): boolean;
begin
  return PrbOf(l) != PRB_ENTRIES | InWriteback(l) | operation[l].active;
end;

function FirstQueued(l: LineId): QueueSearch;
begin
  for q: QueueIndex do
    if q < homeQueueCount then
      if homeQueue[q].line = l then return q; endif;
    endif;
  endfor;
  return QUEUE_ENTRIES;
end;

function FindQueued(l: LineId; n: Agent): QueueSearch;
begin
  for q: QueueIndex do
    if q < homeQueueCount then
      if homeQueue[q].line = l & homeQueue[q].node = n then return q; endif;
    endif;
  endfor;
  return QUEUE_ENTRIES;
end;

function ReplayCandidate(): QueueSearch;
begin
  for q: QueueIndex do
    if q < homeQueueCount then
      if !transaction[homeQueue[q].line].active & FirstQueued(homeQueue[q].line) = q then
        return q;
      endif;
    endif;
  endfor;
  return QUEUE_ENTRIES;
end;

procedure Dequeue(q: QueueIndex);
begin
  for i: QueueIndex do
    if i >= q & i + 1 < homeQueueCount then homeQueue[i] := homeQueue[i + 1]; endif;
  endfor;
  homeQueueCount := homeQueueCount - 1;
  undefine homeQueue[homeQueueCount];
end;

procedure OpenOperation(l: LineId; recall: boolean; waiting: array[Agent] of boolean);
begin
  assert !operation[l].active "second socket operation on a line";
  operation[l].active := true;
  operation[l].recall := recall;
  operation[l].waiting := waiting;
end;

procedure CloseOperation(l: LineId);
begin
  undefine operation[l];
  operation[l].active := false;
end;

procedure CloseTransaction(l: LineId);
begin
  undefine transaction[l];
  transaction[l].active := false;
end;

procedure TryClose(l: LineId);
begin
  alias t: transaction[l] do
    if !t.doneDue & !t.copyDue & !t.relayDue & !(exists a: Agent do t.invalidating[a] endexists) then
      CloseTransaction(l);
    endif;
  endalias;
end;

-- CACHE ROLE DECISIONS
function ChooseWay(rows: Rows): WaySearch;
var w: WaySearch;
begin
  for i: Way do
    if rows.tag[i].state = TagI then return i; endif;
  endfor;
  w := 1 - rows.holderLru;
  if (rows.tag[w].state = TagS | rows.tag[w].state = TagM) & !operation[rows.tag[w].tag].active then
    return w;
  endif;
  w := rows.holderLru;
  if (rows.tag[w].state = TagS | rows.tag[w].state = TagM) & !operation[rows.tag[w].tag].active then
    return w;
  endif;
  return WAYS;
end;

-- A miss waits when it opens a socket operation on its victim or finds no
-- room.
procedure Miss(var rows: Rows; var units: Units; var outcome: Outcome;
               l: LineId; s: Agent; getM: boolean);
var p: PrbSearch; w: WaySearch; victim: LineId;
begin
  outcome := Waits;
  p := FreePrb();
  if p = PRB_ENTRIES then return; endif;
  w := ChooseWay(rows);
  if w = WAYS then return; endif;
  if rows.tag[w].state != TagI then
    victim := rows.tag[w].tag;
    if AnySharer(rows, w) then
      if rows.holder[w].owned then
        OpenOperation(victim, true, rows.holder[w].sharers);
      else
        OpenOperation(victim, false, rows.holder[w].sharers);
      endif;
      return;
    endif;
    if rows.tag[w].state = TagM then
      if writeback.active then return; endif;
      writeback.active := true;
      writeback.line := victim;
    endif;
  endif;
  ClearTagWay(rows, w);
  rows.tag[w].state := TagP;
  rows.tag[w].tag := l;
  rows.holderLru := w;
  units.tag := true;
  units.holder := true;
  prb[p].active := true;
  prb[p].line := l;
  prb[p].getM := getM;
  prb[p].socket := s;
  prb[p].way := w;
  outcome := Decided;
end;

procedure CacheRequest(m: Message; var rows: Rows; hit: WaySearch; var units: Units;
                       var outcome: Outcome);
var l: LineId; s: Agent; others: array[Agent] of boolean; p: PrbSearch;
begin
  l := m.line;
  s := m.agent;
  outcome := Waits;

  switch m.kind
  case SocketGetS:
    if BusyLine(l) then return; endif;
    if hit = WAYS then Miss(rows, units, outcome, l, s, false); return; endif;
    if rows.tag[hit].state = TagP then return; endif;
    if rows.tag[hit].state = TagM & rows.holder[hit].owned then
      if rows.holder[hit].sharers[s] then outcome := Dropped; return; endif;
      OpenOperation(l, true, rows.holder[hit].sharers);
      return;
    endif;
    rows.holder[hit].sharers[s] := true;
    rows.holderLru := hit;
    units.holder := true;
    outcome := Decided;

  case SocketGetM:
    if BusyLine(l) then return; endif;
    if hit = WAYS then Miss(rows, units, outcome, l, s, true); return; endif;
    if rows.tag[hit].state = TagP then return; endif;
    if rows.tag[hit].state = TagM then
      if rows.holder[hit].owned then
        if rows.holder[hit].sharers[s] then outcome := Dropped; return; endif;
        OpenOperation(l, true, rows.holder[hit].sharers);
        return;
      endif;
      others := rows.holder[hit].sharers;
      others[s] := false;
      if exists a: Agent do others[a] endexists then
        OpenOperation(l, false, others);
        return;
      endif;
      for a: Agent do rows.holder[hit].sharers[a] := (a = s); endfor;
      rows.holder[hit].owned := true;
      rows.holderLru := hit;
      units.holder := true;
      outcome := Decided;
    else
      if AnySharer(rows, hit) then
        OpenOperation(l, false, rows.holder[hit].sharers);
        return;
      endif;
      p := FreePrb();
      if p = PRB_ENTRIES then return; endif;
      rows.tag[hit].state := TagP;
      units.tag := true;
      prb[p].active := true;
      prb[p].line := l;
      prb[p].getM := true;
      prb[p].socket := s;
      prb[p].way := hit;
      outcome := Decided;
    endif;

  case SocketPutM:
    if operation[l].active then return; endif;
    if hit != WAYS then
      if rows.tag[hit].state = TagM & rows.holder[hit].owned & rows.holder[hit].sharers[s] then
        for a: Agent do rows.holder[hit].sharers[a] := false; endfor;
        rows.holder[hit].owned := false;
        units.holder := true;
      endif;
    endif;
    outcome := Decided;
  else
    error "unexpected cache request";
  endswitch;
end;

procedure CacheForward(m: Message; var rows: Rows; hit: WaySearch; var units: Units;
                       var outcome: Outcome);
var l: LineId;
begin
  l := m.line;
  outcome := Waits;

  switch m.kind
  case Inv:
    if operation[l].active then return; endif;
    outcome := Decided;
    if hit = WAYS then return; endif;
    if rows.tag[hit].state = TagS then
      if AnySharer(rows, hit) then
        OpenOperation(l, false, rows.holder[hit].sharers);
        outcome := Waits;
        return;
      endif;
      ClearTagWay(rows, hit);
      units.tag := true;
      units.holder := true;
    elsif rows.tag[hit].state = TagM then
      outcome := Dropped;
    endif;

  case FwdGetS, FwdGetM:
    if InWriteback(l) then outcome := Decided; return; endif;
    if operation[l].active then return; endif;
    if hit = WAYS then outcome := Dropped; return; endif;
    if rows.tag[hit].state != TagM then outcome := Dropped; return; endif;
    if rows.holder[hit].owned then
      OpenOperation(l, true, rows.holder[hit].sharers);
      return;
    endif;
    if m.kind = FwdGetS then
      rows.tag[hit].state := TagS;
      units.tag := true;
    else
      if AnySharer(rows, hit) then
        OpenOperation(l, false, rows.holder[hit].sharers);
        return;
      endif;
      ClearTagWay(rows, hit);
      units.tag := true;
      units.holder := true;
    endif;
    outcome := Decided;
  else
    error "unexpected forward";
  endswitch;
end;

procedure CacheResponse(m: Message; var rows: Rows; hit: WaySearch; var units: Units;
                        var outcome: Outcome);
var l: LineId; p: PrbSearch; w: Way;
begin
  l := m.line;
  outcome := Dropped;

  switch m.kind
  case Fill:
    p := PrbOf(l);
    if p = PRB_ENTRIES then return; endif;
    w := prb[p].way;
    if prb[p].getM then rows.tag[w].state := TagM; else rows.tag[w].state := TagS; endif;
    for a: Agent do rows.holder[w].sharers[a] := (a = prb[p].socket); endfor;
    rows.holder[w].owned := prb[p].getM;
    units.tag := true;
    units.holder := true;
    undefine prb[p];
    prb[p].active := false;
    outcome := Decided;

  case PutAck:
    if !InWriteback(l) then return; endif;
    undefine writeback;
    writeback.active := false;
    outcome := Decided;

  case SocketInvAck:
    if !operation[l].active then return; endif;
    if operation[l].recall | !operation[l].waiting[m.agent] then return; endif;
    if hit = WAYS then return; endif;
    operation[l].waiting[m.agent] := false;
    rows.holder[hit].sharers[m.agent] := false;
    units.holder := true;
    if !(exists a: Agent do operation[l].waiting[a] endexists) then CloseOperation(l); endif;
    outcome := Decided;

  case SocketData:
    if !operation[l].active then return; endif;
    if !operation[l].recall | !operation[l].waiting[m.agent] then return; endif;
    if hit = WAYS then return; endif;
    for a: Agent do rows.holder[hit].sharers[a] := false; endfor;
    rows.holder[hit].owned := false;
    units.holder := true;
    CloseOperation(l);
    outcome := Decided;
  else
    error "unexpected cache response";
  endswitch;
end;

-- HOME ROLE DECISIONS
procedure TouchDirectory(var rows: Rows; var units: Units; d: Way);
begin
  rows.directoryLru := d;
  units.directory0 := true;
  if d = 1 then units.directory1 := true; endif;
end;

procedure HomeRequest(l: LineId; n: Agent; getM: boolean; fromQueue: boolean;
                      var rows: Rows; hit: WaySearch; var units: Units;
                      var outcome: Outcome; var queued: boolean);
var d: WaySearch; o: Agent;
begin
  outcome := Waits;
  queued := false;
  if !fromQueue & (transaction[l].active | FirstQueued(l) != QUEUE_ENTRIES) then
    if homeQueueCount < QUEUE_ENTRIES then
      outcome := Decided;
      queued := true;
    endif;
    return;
  endif;

  d := hit;
  if d = WAYS then
    for w: Way do
      if d = WAYS & rows.directory[w].state = DirI then d := w; endif;
    endfor;
    assert d != WAYS "no free directory way";
    ClearDirectoryWay(rows, d);
    rows.directory[d].tag := l;
    rows.directory[d].state := DirS;
  endif;

  alias entry: rows.directory[d]; t: transaction[l] do
    if entry.state = DirM & entry.owner = n then outcome := Dropped; return; endif;
    undefine t;
    t.active := true;
    t.requester := n;
    t.doneDue := true;
    t.copyDue := false;
    t.relayDue := false;
    for a: Agent do t.invalidating[a] := false; endfor;
    if !getM then
      if entry.state = DirM then
        o := entry.owner;
        t.copyDue := true;
        t.owner := o;
        entry.state := DirS;
        for a: Agent do entry.nodes[a] := (a = o | a = n); endfor;
        entry.owner := 0;
      else
        t.relayDue := true;
        entry.nodes[n] := true;
      endif;
    else
      if entry.state != DirM then
        t.relayDue := true;
        for a: Agent do t.invalidating[a] := entry.nodes[a] & a != n; endfor;
      endif;
      entry.state := DirM;
      for a: Agent do entry.nodes[a] := false; endfor;
      entry.owner := n;
    endif;
  endalias;
  TouchDirectory(rows, units, d);
  outcome := Decided;
end;

procedure HomePutM(m: Message; var rows: Rows; hit: WaySearch; var units: Units;
                   var outcome: Outcome);
begin
  outcome := Waits;
  if transaction[m.line].active then return; endif;
  if hit != WAYS then
    if rows.directory[hit].state = DirM & rows.directory[hit].owner = m.agent then
      ClearDirectoryWay(rows, hit);
      if hit = 0 then units.directory0 := true; else units.directory1 := true; endif;
    endif;
  endif;
  outcome := Decided;
end;

procedure HomeResponse(m: Message; var outcome: Outcome);
begin
  outcome := Dropped;
  alias t: transaction[m.line] do
    if !t.active then return; endif;
    switch m.kind
    case Done:
      if !t.doneDue | t.requester != m.agent then return; endif;
      t.doneDue := false;
    case CopyBack:
      if !t.copyDue | t.owner != m.agent then return; endif;
      t.copyDue := false;
    case NodeInvAck:
      if !t.invalidating[m.agent] then return; endif;
      t.invalidating[m.agent] := false;
    case MemoryData:
      if !t.relayDue | (exists a: Agent do t.invalidating[a] endexists) then return; endif;
      t.relayDue := false;
    else
      error "unexpected home response";
    endswitch;
  endalias;
  TryClose(m.line);
  outcome := Decided;
end;

-- DECISION STAGE
procedure CheckOrder(c: Class; sequence: Sequence);
begin
  assert sequence = nextDecided[c] "message decided out of its class order";
  nextDecided[c] := (nextDecided[c] + 1) % SEQUENCE_COUNT;
  if nextDecided[c] = nextSequence[c] then
    nextDecided[c] := 0;
    nextSequence[c] := 0;
  endif;
end;

procedure Decide();
var m: Message; c: Class; rows: Rows; tagHit: WaySearch; directoryHit: WaySearch;
    units: Units; outcome: Outcome; q: QueueSearch; getM: boolean; queued: boolean;
begin
  rows := result.rows;
  tagHit := result.tagHit;
  directoryHit := result.directoryHit;

  -- bypass in the decision stage, after the compare of the lookup
  if !COMPARE_AFTER_BYPASS & decision.valid then
    if decision.set = result.set then MergeUnits(rows, decision.rows, decision.units); endif;
  endif;

  assert rows = golden[result.set] "decision sees a stale row";

  units.tag := false;
  units.holder := false;
  units.directory0 := false;
  units.directory1 := false;

  if result.source = FromReplay then
    q := FindQueued(result.replayLine, result.replayNode);
    assert q != QUEUE_ENTRIES "replayed request left the table";
    getM := homeQueue[q].getM;
    assert directoryHit = DirectoryHit(golden[result.set], result.replayLine)
      "decision uses a stale directory compare";
    HomeRequest(result.replayLine, result.replayNode, getM, true, rows, directoryHit, units,
                outcome, queued);
    if outcome != Waits then
      assert q = FirstQueued(result.replayLine) "replay out of arrival order for its line";
      Dequeue(q);
    endif;
  else
    c := ClassOfSource(result.source);
    m := queue[c].entry[0];
    assert tagHit = TagHit(golden[result.set], m.line) "decision uses a stale tag compare";
    assert directoryHit = DirectoryHit(golden[result.set], m.line)
      "decision uses a stale directory compare";
    switch m.kind
    case SocketGetS, SocketGetM, SocketPutM:
      CacheRequest(m, rows, tagHit, units, outcome);
    case NodeGetS, NodeGetM:
      HomeRequest(m.line, m.agent, m.kind = NodeGetM, false, rows, directoryHit, units,
                  outcome, queued);
      if queued then
        homeQueue[homeQueueCount].line := m.line;
        homeQueue[homeQueueCount].node := m.agent;
        homeQueue[homeQueueCount].getM := m.kind = NodeGetM;
        homeQueueCount := homeQueueCount + 1;
      endif;
    case NodePutM:
      HomePutM(m, rows, directoryHit, units, outcome);
    case Inv, FwdGetS, FwdGetM:
      CacheForward(m, rows, tagHit, units, outcome);
    case Fill, PutAck, SocketInvAck, SocketData:
      CacheResponse(m, rows, tagHit, units, outcome);
    case Done, CopyBack, NodeInvAck, MemoryData:
      HomeResponse(m, outcome);
    endswitch;

    if outcome != Waits then
      CheckOrder(c, m.sequence);
      for i: 0..1 do queue[c].entry[i] := queue[c].entry[i + 1]; endfor;
      queue[c].count := queue[c].count - 1;
      undefine queue[c].entry[queue[c].count];
    else
      -- the younger message of the class is dropped and retried with it
      if address.valid & address.source = result.source then
        undefine address;
        address.valid := false;
      endif;
    endif;
  endif;

  undefine decision;
  decision.valid := false;
  if outcome = Decided & (units.tag | units.holder | units.directory0 | units.directory1) then
    golden[result.set] := rows;
    decision.valid := true;
    decision.set := result.set;
    decision.rows := rows;
    decision.units := units;
    decision.writePending := true;
  endif;
end;

-- SELECTION
function InPipeline(s: Source): boolean;
begin
  return (address.valid & address.source = s) | (result.valid & result.source = s);
end;

function Select(): Source;
begin
  if queue[Response].count > 0 & !InPipeline(FromResponse) then return FromResponse; endif;
  if queue[Forward].count > 0 & !InPipeline(FromForward) then return FromForward; endif;
  if queue[Request].count > 0 & !InPipeline(FromRequest) then return FromRequest; endif;
  return FromReplay;
end;

function CanSelect(): boolean;
var s: Source;
begin
  if LOOKUP_ON_EVEN_CYCLES then
    if !evenEdge then return false; endif;
  else
    if selectedLastCycle then return false; endif;
  endif;
  s := Select();
  if s != FromReplay then return true; endif;
  return ReplayCandidate() != QUEUE_ENTRIES & !InPipeline(FromReplay);
end;

-- CLOCK EDGE
procedure Clock();
var select: boolean; source: Source; line: LineId; node: Agent; wrote: boolean; q: QueueSearch;
begin
  -- selection logic of the cycle that ends here
  select := CanSelect();
  if select then
    source := Select();
    if source = FromReplay then
      q := ReplayCandidate();
      line := homeQueue[q].line;
      node := homeQueue[q].node;
    else
      line := queue[ClassOfSource(source)].entry[0].line;
    endif;
  endif;

  -- row write one cycle after the decision
  wrote := false;
  if decision.valid & decision.writePending then
    MergeUnits(sram[decision.set], decision.rows, decision.units);
    decision.writePending := false;
    wrote := true;
  endif;

  -- decision
  if result.valid then
    Decide();
    undefine result;
    result.valid := false;
  endif;

  -- lookup result, with the bypass from the decision whose write it missed
  if address.valid then
    result := address;
    if COMPARE_AFTER_BYPASS & decision.valid then
      if decision.set = result.set then MergeUnits(result.rows, decision.rows, decision.units); endif;
    endif;
    if result.source = FromReplay then
      result.tagHit := WAYS;
      result.directoryHit := DirectoryHit(result.rows, result.replayLine);
    else
      result.tagHit := TagHit(result.rows, queue[ClassOfSource(result.source)].entry[0].line);
      result.directoryHit := DirectoryHit(result.rows, queue[ClassOfSource(result.source)].entry[0].line);
    endif;
    undefine address;
    address.valid := false;
  endif;

  -- lookup address and SRAM read
  if select then
    assert !wrote "row read and row write in one cycle on a single-port macro";
    address.valid := true;
    address.source := source;
    address.set := SetOf(line);
    address.rows := sram[SetOf(line)];
    if source = FromReplay then
      address.replayLine := line;
      address.replayNode := node;
    endif;
  endif;
  selectedLastCycle := select;
  evenEdge := !evenEdge;
end;

-- ENVIRONMENT
function InFlight(): 0..9;
begin
  return queue[Response].count + queue[Forward].count + queue[Request].count;
end;

function Queued(k: Kind; l: LineId; a: Agent): boolean;
begin
  return exists c: Class do exists i: 0..2 do
    i < queue[c].count & queue[c].entry[i].kind = k & queue[c].entry[i].line = l
    & queue[c].entry[i].agent = a
  endexists endexists;
end;

function QueuedForLine(l: LineId; c: Class): boolean;
begin
  return exists i: 0..2 do i < queue[c].count & queue[c].entry[i].line = l endexists;
end;

function GoldenTag(l: LineId): WaySearch;
begin
  return TagHit(golden[SetOf(l)], l);
end;

function GoldenDirectory(l: LineId): WaySearch;
begin
  return DirectoryHit(golden[SetOf(l)], l);
end;

-- a message that fits what the block has decided so far
function Sensible(k: Kind; l: LineId; a: Agent): boolean;
var w: WaySearch;
begin
  if Queued(k, l, a) then return false; endif;
  if scenario = CacheOnly & Local(l) then return false; endif;
  if scenario = HomeOnly & !Local(l) then return false; endif;
  switch k
  case SocketGetS, SocketGetM:
    w := GoldenTag(l);
    if w != WAYS then
      if golden[SetOf(l)].holder[w].owned & golden[SetOf(l)].holder[w].sharers[a] then return false; endif;
    endif;
    return !Local(l) & !QueuedForLine(l, Request);
  case SocketPutM:
    w := GoldenTag(l);
    return !Local(l) & w != WAYS
           & golden[SetOf(l)].holder[w].owned & golden[SetOf(l)].holder[w].sharers[a];
  case NodeGetS, NodeGetM:
    w := GoldenDirectory(l);
    if w != WAYS then
      if golden[0].directory[w].state = DirM & golden[0].directory[w].owner = a then return false; endif;
    endif;
    return Local(l) & FindQueued(l, a) = QUEUE_ENTRIES
           & !(transaction[l].active & transaction[l].requester = a)
           & !Queued(NodeGetS, l, a) & !Queued(NodeGetM, l, a);
  case NodePutM:
    w := GoldenDirectory(l);
    return Local(l) & w != WAYS & golden[0].directory[w].state = DirM
           & golden[0].directory[w].owner = a;
  case Inv:
    w := GoldenTag(l);
    if w != WAYS then
      if golden[SetOf(l)].tag[w].state = TagM then return false; endif;
    endif;
    return !Local(l) & a = 0 & !QueuedForLine(l, Forward);
  case FwdGetS, FwdGetM:
    w := GoldenTag(l);
    if !InWriteback(l) then
      if w = WAYS then return false; endif;
      if golden[SetOf(l)].tag[w].state != TagM then return false; endif;
    endif;
    return !Local(l) & a = 0 & !QueuedForLine(l, Forward);
  case Fill:
    return !Local(l) & a = 0 & PrbOf(l) != PRB_ENTRIES;
  case PutAck:
    return !Local(l) & a = 0 & InWriteback(l);
  case SocketInvAck:
    return !Local(l) & operation[l].active & !operation[l].recall & operation[l].waiting[a];
  case SocketData:
    return !Local(l) & operation[l].active & operation[l].recall & operation[l].waiting[a];
  case Done:
    return Local(l) & transaction[l].active & transaction[l].doneDue & transaction[l].requester = a;
  case CopyBack:
    return Local(l) & transaction[l].active & transaction[l].copyDue & transaction[l].owner = a;
  case NodeInvAck:
    return Local(l) & transaction[l].active & transaction[l].invalidating[a];
  case MemoryData:
    return Local(l) & a = 0 & transaction[l].active & transaction[l].relayDue
           & !(exists b: Agent do transaction[l].invalidating[b] endexists);
  endswitch;
  return false;
end;

procedure Inject(k: Kind; l: LineId; a: Agent);
var c: Class;
begin
  c := ClassOf(k);
  queue[c].entry[queue[c].count].kind := k;
  queue[c].entry[queue[c].count].line := l;
  queue[c].entry[queue[c].count].agent := a;
  queue[c].entry[queue[c].count].sequence := nextSequence[c];
  nextSequence[c] := (nextSequence[c] + 1) % SEQUENCE_COUNT;
  queue[c].count := queue[c].count + 1;
end;

function Budget(): 0..HOME_BUDGET;
begin
  switch scenario
  case CacheOnly: return CACHE_BUDGET;
  case HomeOnly: return HOME_BUDGET;
  else return MIXED_BUDGET;
  endswitch;
end;

-- RULES
rule "cycle"
  true
==>
  Clock();
endrule;

ruleset k: Kind; l: LineId; a: Agent do
  rule "cycle with a message"
    sent < Budget() & InFlight() < IN_FLIGHT & Sensible(k, l, a)
    & (!LOOKUP_ON_EVEN_CYCLES | !evenEdge)
    & FlitsQueued(ClassOf(k)) + Flits(k) <= Depth(ClassOf(k))
  ==>
    Clock();
    Inject(k, l, a);
    sent := sent + 1;
  endrule;
endruleset;

-- RESET
ruleset start: 0..2 do
startstate
begin
  switch start
  case 0: scenario := CacheOnly;
  case 1: scenario := HomeOnly;
  else scenario := Mixed;
  endswitch;
  for c: Class do
    undefine queue[c];
    queue[c].count := 0;
    nextSequence[c] := 0;
    nextDecided[c] := 0;
  endfor;
  for s: SetId do
    for w: Way do
      ClearTagWay(sram[s], w);
      ClearDirectoryWay(sram[s], w);
    endfor;
    sram[s].holderLru := 0;
    sram[s].directoryLru := 0;
    golden[s] := sram[s];
  endfor;
  undefine address;
  address.valid := false;
  undefine result;
  result.valid := false;
  undefine decision;
  decision.valid := false;
  evenEdge := true;
  sent := 0;
  selectedLastCycle := false;
  for p: PrbIndex do
    undefine prb[p];
    prb[p].active := false;
  endfor;
  undefine writeback;
  writeback.active := false;
  for l: 0..2 do CloseOperation(l); endfor;
  for l: 3..4 do CloseTransaction(l); endfor;
  undefine homeQueue;
  homeQueueCount := 0;
endstartstate;
endruleset;

-- PROPERTIES
-- The selection skips a class whose head is in the pipeline, so the squash
-- of a younger message of the class never happens.
invariant "one message of a class in the pipeline"
  !(address.valid & result.valid & address.source = result.source);

invariant "macro rows hold every decision"
  forall s: SetId do
    (decision.valid & decision.writePending & decision.set = s) | sram[s] = golden[s]
  endforall;

invariant "no line in two ways"
  forall s: SetId do forall v: Way do forall w: Way do
    v != w ->
      !(golden[s].tag[v].state != TagI & golden[s].tag[w].state != TagI
        & golden[s].tag[v].tag = golden[s].tag[w].tag)
      & !(golden[s].directory[v].state != DirI & golden[s].directory[w].state != DirI
          & golden[s].directory[v].tag = golden[s].directory[w].tag)
  endforall endforall endforall;

invariant "every miss has its way"
  forall p: PrbIndex do
    prb[p].active ->
      (golden[SetOf(prb[p].line)].tag[prb[p].way].state = TagP
       & golden[SetOf(prb[p].line)].tag[prb[p].way].tag = prb[p].line)
  endforall;

invariant "one miss a line"
  forall p: PrbIndex do forall r: PrbIndex do
    (p != r & prb[p].active & prb[r].active) -> prb[p].line != prb[r].line
  endforall endforall;

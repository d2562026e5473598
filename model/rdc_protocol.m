-- One home node (home role, one-way directory, memory socket) and two remote
-- nodes (cache role with one way, one PRB entry, one evict entry and two
-- sockets each), two lines homed at the home node. Each copy of a line
-- carries one bit that says whether it holds the last store to the line.
-- The fabric between nodes delivers in any order, within a class as well as
-- between classes. The link between a block and each of its sockets,
-- including the memory socket, keeps order within a class only.
--
-- LEFT OUT
-- The model finishes in about two minutes on four threads only with these
-- cuts:
--   - at most OUTSTANDING socket requests (GetS, GetM or PutM) are open at
--     one time across all sockets, sockets make no silent S evictions and
--     store only once, with the Data of their GetM
--   - egress queues, link credits and input queue depths (a waiting message
--     blocks its class, and every link and fabric slot holds what the
--     protocol can have in flight, checked by assertions)
--   - a socket's InvAck or Data, a PutAck to a socket or a node, and the
--     memory socket's answer (once MemWr is ordered with the reads) take
--     effect at once, because nothing observable can happen in between
--   - the home node's own cache role, the requests of its own sockets and the
--     table entries kept for forwards (no forward reaches the home node)
--   - pinning of ways by queued packets and pseudo-LRU order (one way)
--   - the slice pipeline, which the pipeline model covers
--
-- The constants below select the specification changes that the model
-- found. With each set to false the model follows the rule that the change
-- replaced.

const
  MEMWR_IN_FORWARD_CLASS: true;  -- MemWr goes in the forward class to the memory socket
  RECALL_WAITS_FOR_DATA: true;   -- a socket holds a Recall that overtook its Data
  GETM_EVICTS_DIRECTORY: true;   -- GetM on an absent line with a full set evicts as GetS does
  VICTIM_WAITS_FOR_HOME: true;   -- a directory victim with an open transaction is not evicted
  REPLAY_EVICTION_MARGIN: true;  -- a new request leaves one entry for the eviction of a replay
  REPLAY_TURNS: true;            -- any ready replay may go, not only the oldest

  NODE_COUNT: 2;
  SOCKET_COUNT: 2;
  LINE_COUNT: 2;
  NODE_WAYS: 1;
  DIRECTORY_WAYS: 1;
  PRB_ENTRIES: 1;
  EVICT_ENTRIES: 1;
  HOME_ENTRIES: 2;
  HOME_BUFFERS: 1;
  TICKET_COUNT: 4;
  LINK_DEPTH: 2;
  MEMORY_DEPTH: 4;
  OUTSTANDING: 2;                -- socket requests open at one time

type
  NodeId: scalarset(NODE_COUNT);
  SocketId: scalarset(SOCKET_COUNT);
  LineId: scalarset(LINE_COUNT);
  Value: boolean;                -- the copy holds the last store to its line
  Ticket: 0..TICKET_COUNT-1;
  WayIndex: 0..NODE_WAYS-1;
  WaySearch: 0..NODE_WAYS;
  DirectoryIndex: 0..DIRECTORY_WAYS-1;
  DirectorySearch: 0..DIRECTORY_WAYS;
  PrbIndex: 0..PRB_ENTRIES-1;
  PrbSearch: 0..PRB_ENTRIES;
  EvictIndex: 0..EVICT_ENTRIES-1;
  EvictSearch: 0..EVICT_ENTRIES;
  QueueIndex: 0..HOME_ENTRIES-1;
  QueueSearch: 0..HOME_ENTRIES;

  Opcode: enum {GetS, GetM, PutM, MemWr, Inv, FwdGetS, FwdGetM, Recall,
                Data, CopyBack, InvAck, PutAck, Done};

  SocketState: enum {I, S, M, IS_D, IS_D_I, IM_D, SM_D, MI_A, II_A};
  TagState: enum {TagI, TagS, TagM, TagP};
  DirectoryState: enum {DirS, DirM};
  HomeKind: enum {HomeGetS, HomeGetM, HomeEvict};

  SocketSet: array[SocketId] of boolean;
  NodeSet: array[NodeId] of boolean;

  -- LINKS AND FABRIC
  LinkMessage: record
    op: Opcode;
    line: LineId;
    value: Value;
  end;

  LinkQueue: record
    count: 0..LINK_DEPTH;
    entry: array[0..LINK_DEPTH-1] of LinkMessage;
  end;

  MemoryMessage: record
    op: Opcode;
    line: LineId;
    value: Value;
    requester: NodeId;
  end;

  MemoryQueue: record
    count: 0..MEMORY_DEPTH;
    entry: array[0..MEMORY_DEPTH-1] of MemoryMessage;
  end;

  -- one slot per class, node and line is enough, and a send into a full
  -- slot is flagged
  FabricSlot: record
    valid: boolean;
    op: Opcode;
    value: Value;
    requester: NodeId;
    requesterHome: boolean;
  end;

  -- SOCKETS
  SocketLine: record
    state: SocketState;
    value: Value;
  end;

  -- CACHE ROLE
  Way: record
    state: TagState;
    line: LineId;
    sharers: SocketSet;
    owned: boolean;
    value: Value;
  end;

  PendingRequest: record
    active: boolean;
    line: LineId;
    kind: Opcode;
    socket: SocketId;
    way: WayIndex;
  end;

  EvictEntry: record
    active: boolean;
    line: LineId;
    value: Value;
  end;

  SocketOperation: record
    active: boolean;
    recall: boolean;
    waiting: SocketSet;
  end;

  RequestHead: record
    valid: boolean;
    op: Opcode;
    socket: SocketId;
    line: LineId;
    value: Value;
  end;

  ForwardHead: record
    valid: boolean;
    op: Opcode;
    line: LineId;
    requester: NodeId;
    requesterHome: boolean;
  end;

  CacheNode: record
    way: array[WayIndex] of Way;
    prb: array[PrbIndex] of PendingRequest;
    evict: array[EvictIndex] of EvictEntry;
    operation: array[LineId] of SocketOperation;
    request: RequestHead;
    forward: ForwardHead;
  end;

  -- HOME ROLE
  DirectoryWay: record
    valid: boolean;
    line: LineId;
    state: DirectoryState;
    nodes: NodeSet;
    owner: NodeId;
  end;

  Transaction: record
    active: boolean;
    kind: HomeKind;
    requester: NodeId;
    owner: NodeId;
    invalidating: NodeSet;
    doneDue: boolean;
    copyDue: boolean;
    relayDue: boolean;
    ownerDataDue: boolean;
  end;

  QueuedRequest: record
    line: LineId;
    node: NodeId;
    op: Opcode;
    ticket: Ticket;
  end;

  HomeHead: record
    valid: boolean;
    op: Opcode;
    node: NodeId;
    line: LineId;
    value: Value;
    ticket: Ticket;
  end;

  HomeNode: record
    directory: array[DirectoryIndex] of DirectoryWay;
    transaction: array[LineId] of Transaction;
    queue: array[QueueIndex] of QueuedRequest;
    queueCount: 0..HOME_ENTRIES;
    buffersUsed: 0..HOME_BUFFERS;
    request: HomeHead;
  end;

var
  socket: array[NodeId] of array[SocketId] of array[LineId] of SocketLine;
  socketRequest: array[NodeId] of array[SocketId] of LinkQueue;
  socketResponse: array[NodeId] of array[SocketId] of LinkQueue;
  blockForward: array[NodeId] of array[SocketId] of LinkQueue;
  blockResponse: array[NodeId] of array[SocketId] of LinkQueue;

  node: array[NodeId] of CacheNode;
  home: HomeNode;
  memory: array[LineId] of Value;
  memoryRequest: MemoryQueue;
  memoryForward: MemoryQueue;
  memoryResponse: MemoryQueue;

  homeRequest: array[NodeId] of array[LineId] of FabricSlot;
  homeResponse: array[NodeId] of array[LineId] of FabricSlot;
  nodeForward: array[NodeId] of array[LineId] of FabricSlot;
  nodeResponse: array[NodeId] of array[LineId] of FabricSlot;

  arrived: array[LineId] of Ticket;
  served: array[LineId] of Ticket;

-- QUEUES
procedure LinkPush(var queue: LinkQueue; op: Opcode; line: LineId; value: Value);
begin
  assert queue.count < LINK_DEPTH "link queue overflow";
  queue.entry[queue.count].op := op;
  queue.entry[queue.count].line := line;
  queue.entry[queue.count].value := value;
  queue.count := queue.count + 1;
end;

procedure LinkPushHeader(var queue: LinkQueue; op: Opcode; line: LineId);
begin
  assert queue.count < LINK_DEPTH "link queue overflow";
  queue.entry[queue.count].op := op;
  queue.entry[queue.count].line := line;
  undefine queue.entry[queue.count].value;
  queue.count := queue.count + 1;
end;

procedure LinkPop(var queue: LinkQueue);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure MemoryPush(var queue: MemoryQueue; op: Opcode; line: LineId);
begin
  assert queue.count < MEMORY_DEPTH "memory queue overflow";
  queue.entry[queue.count].op := op;
  queue.entry[queue.count].line := line;
  queue.count := queue.count + 1;
end;

procedure MemoryPop(var queue: MemoryQueue);
begin
  for i: 0..MEMORY_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure SlotClear(var slot: FabricSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure SlotSend(var slot: FabricSlot; op: Opcode);
begin
  assert !slot.valid "fabric slot overflow";
  undefine slot;
  slot.valid := true;
  slot.op := op;
end;

-- SETS
function AnySocket(set: SocketSet): boolean;
begin
  return exists s: SocketId do set[s] endexists;
end;

function OtherSocket(set: SocketSet; self: SocketId): boolean;
begin
  return exists s: SocketId do set[s] & s != self endexists;
end;

function AnyNode(set: NodeSet): boolean;
begin
  return exists n: NodeId do set[n] endexists;
end;

function OtherNode(set: NodeSet; self: NodeId): boolean;
begin
  return exists n: NodeId do set[n] & n != self endexists;
end;

procedure ClearSockets(var set: SocketSet);
begin
  for s: SocketId do set[s] := false; endfor;
end;

procedure ClearNodes(var set: NodeSet);
begin
  for n: NodeId do set[n] := false; endfor;
end;

-- SENDS
procedure SendSocketData(n: NodeId; s: SocketId; l: LineId; value: Value);
begin
  assert value "stale Data to a socket";
  LinkPush(blockResponse[n][s], Data, l, value);
end;

procedure SendMemoryWrite(l: LineId; value: Value);
begin
  if MEMWR_IN_FORWARD_CLASS then
    MemoryPush(memoryForward, MemWr, l);
    memoryForward.entry[memoryForward.count - 1].value := value;
  else
    MemoryPush(memoryRequest, MemWr, l);
    memoryRequest.entry[memoryRequest.count - 1].value := value;
  endif;
end;

procedure SendMemoryRead(l: LineId; op: Opcode; requester: NodeId);
begin
  MemoryPush(memoryForward, op, l);
  memoryForward.entry[memoryForward.count - 1].requester := requester;
end;

-- CACHE ROLE LOOKUPS
function WayOf(n: NodeId; l: LineId): WaySearch;
begin
  for w: WayIndex do
    if node[n].way[w].state != TagI then
      if node[n].way[w].line = l then return w; endif;
    endif;
  endfor;
  return NODE_WAYS;
end;

function PrbOf(n: NodeId; l: LineId): PrbSearch;
begin
  for p: PrbIndex do
    if node[n].prb[p].active then
      if node[n].prb[p].line = l then return p; endif;
    endif;
  endfor;
  return PRB_ENTRIES;
end;

function FreePrb(n: NodeId): PrbSearch;
begin
  for p: PrbIndex do
    if !node[n].prb[p].active then return p; endif;
  endfor;
  return PRB_ENTRIES;
end;

function EvictOf(n: NodeId; l: LineId): EvictSearch;
begin
  for e: EvictIndex do
    if node[n].evict[e].active then
      if node[n].evict[e].line = l then return e; endif;
    endif;
  endfor;
  return EVICT_ENTRIES;
end;

function FreeEvict(n: NodeId): EvictSearch;
begin
  for e: EvictIndex do
    if !node[n].evict[e].active then return e; endif;
  endfor;
  return EVICT_ENTRIES;
end;

function Busy(n: NodeId; l: LineId): boolean;
begin
  return PrbOf(n, l) != PRB_ENTRIES | EvictOf(n, l) != EVICT_ENTRIES
         | node[n].operation[l].active;
end;

function OwnerOf(n: NodeId; w: WayIndex): SocketId;
var owner: SocketId;
begin
  for s: SocketId do
    if node[n].way[w].sharers[s] then owner := s; endif;
  endfor;
  return owner;
end;

procedure ClearWay(n: NodeId; w: WayIndex);
begin
  undefine node[n].way[w];
  node[n].way[w].state := TagI;
end;

-- SOCKET OPERATIONS (K)
procedure OpenInv(n: NodeId; l: LineId; set: SocketSet);
begin
  assert !node[n].operation[l].active "second socket operation on a line";
  node[n].operation[l].active := true;
  node[n].operation[l].recall := false;
  node[n].operation[l].waiting := set;
  for s: SocketId do
    if set[s] then LinkPushHeader(blockForward[n][s], Inv, l); endif;
  endfor;
end;

procedure OpenRecall(n: NodeId; l: LineId; owner: SocketId);
begin
  assert !node[n].operation[l].active "second socket operation on a line";
  node[n].operation[l].active := true;
  node[n].operation[l].recall := true;
  ClearSockets(node[n].operation[l].waiting);
  node[n].operation[l].waiting[owner] := true;
  LinkPushHeader(blockForward[n][owner], Recall, l);
end;

procedure CloseOperation(n: NodeId; l: LineId);
begin
  undefine node[n].operation[l];
  node[n].operation[l].active := false;
end;

procedure ClearRequestHead(n: NodeId);
begin
  undefine node[n].request;
  node[n].request.valid := false;
end;

procedure ClearForwardHead(n: NodeId);
begin
  undefine node[n].forward;
  node[n].forward.valid := false;
end;

-- A socket has nothing else for a line while its PutM is open, so the
-- PutAck is taken at once.
procedure SocketPutAck(n: NodeId; s: SocketId; l: LineId);
begin
  if socket[n][s][l].state != MI_A & socket[n][s][l].state != II_A then
    error "PutAck at a socket without a writeback";
  endif;
  socket[n][s][l].state := I;
  undefine socket[n][s][l].value;
end;

-- CACHE ROLE, SOCKET REQUESTS
procedure NodeMiss(n: NodeId; s: SocketId; l: LineId; op: Opcode);
var p: PrbSearch; w: WaySearch; e: EvictSearch; victim: LineId;
begin
  p := FreePrb(n);
  if p = PRB_ENTRIES then return; endif;

  -- way in I first, then a victim that is not busy
  w := NODE_WAYS;
  for i: WayIndex do
    if w = NODE_WAYS & node[n].way[i].state = TagI then w := i; endif;
  endfor;
  if w = NODE_WAYS then
    for i: WayIndex do
      if w = NODE_WAYS & (node[n].way[i].state = TagS | node[n].way[i].state = TagM) then
        if !node[n].operation[node[n].way[i].line].active then w := i; endif;
      endif;
    endfor;
    if w = NODE_WAYS then return; endif;

    victim := node[n].way[w].line;
    if AnySocket(node[n].way[w].sharers) then
      if node[n].way[w].owned then
        OpenRecall(n, victim, OwnerOf(n, w));
      else
        OpenInv(n, victim, node[n].way[w].sharers);
      endif;
      return;
    endif;
    if node[n].way[w].state = TagM then
      e := FreeEvict(n);
      if e = EVICT_ENTRIES then return; endif;
      node[n].evict[e].active := true;
      node[n].evict[e].line := victim;
      node[n].evict[e].value := node[n].way[w].value;
      SlotSend(homeRequest[n][victim], PutM);
      homeRequest[n][victim].value := node[n].way[w].value;
    endif;
  endif;

  ClearWay(n, w);
  node[n].way[w].state := TagP;
  node[n].way[w].line := l;
  ClearSockets(node[n].way[w].sharers);
  node[n].way[w].owned := false;
  node[n].prb[p].active := true;
  node[n].prb[p].line := l;
  node[n].prb[p].kind := op;
  node[n].prb[p].socket := s;
  node[n].prb[p].way := w;
  SlotSend(homeRequest[n][l], op);
  ClearRequestHead(n);
end;

procedure NodeRequest(n: NodeId);
var s: SocketId; l: LineId; op: Opcode; w: WaySearch; p: PrbSearch; others: SocketSet;
begin
  s := node[n].request.socket;
  l := node[n].request.line;
  op := node[n].request.op;
  w := WayOf(n, l);

  switch op
  case GetS:
    if Busy(n, l) then return; endif;
    if w = NODE_WAYS then NodeMiss(n, s, l, GetS); return; endif;
    alias way: node[n].way[w] do
      if way.state = TagM & way.owned then
        if way.sharers[s] then error "GetS from the owning socket"; endif;
        OpenRecall(n, l, OwnerOf(n, w));
        return;
      endif;
      SendSocketData(n, s, l, way.value);
      way.sharers[s] := true;
      ClearRequestHead(n);
    endalias;

  case GetM:
    if Busy(n, l) then return; endif;
    if w = NODE_WAYS then NodeMiss(n, s, l, GetM); return; endif;
    alias way: node[n].way[w] do
      if way.state = TagM then
        if way.owned then
          if way.sharers[s] then error "GetM from the owning socket"; endif;
          OpenRecall(n, l, OwnerOf(n, w));
          return;
        endif;
        if OtherSocket(way.sharers, s) then
          others := way.sharers;
          others[s] := false;
          OpenInv(n, l, others);
          return;
        endif;
        SendSocketData(n, s, l, way.value);
        ClearSockets(way.sharers);
        way.sharers[s] := true;
        way.owned := true;
        ClearRequestHead(n);
      else
        if AnySocket(way.sharers) then
          OpenInv(n, l, way.sharers);
          return;
        endif;
        p := FreePrb(n);
        if p = PRB_ENTRIES then return; endif;
        way.state := TagP;
        undefine way.value;
        node[n].prb[p].active := true;
        node[n].prb[p].line := l;
        node[n].prb[p].kind := GetM;
        node[n].prb[p].socket := s;
        node[n].prb[p].way := w;
        SlotSend(homeRequest[n][l], GetM);
        ClearRequestHead(n);
      endif;
    endalias;

  case PutM:
    if node[n].operation[l].active then return; endif;
    if w != NODE_WAYS then
      if node[n].way[w].state = TagM & node[n].way[w].owned & node[n].way[w].sharers[s] then
        node[n].way[w].value := node[n].request.value;
        ClearSockets(node[n].way[w].sharers);
        node[n].way[w].owned := false;
      endif;
    endif;
    SocketPutAck(n, s, l);
    ClearRequestHead(n);

  else
    error "unexpected request from a socket";
  endswitch;
end;

-- CACHE ROLE, HOME FORWARDS
procedure SendOwnerData(n: NodeId; l: LineId; value: Value);
begin
  assert value "stale Data from the owner";
  if node[n].forward.requesterHome then
    SlotSend(homeResponse[n][l], Data);
    homeResponse[n][l].value := value;
  else
    SlotSend(nodeResponse[node[n].forward.requester][l], Data);
    nodeResponse[node[n].forward.requester][l].value := value;
  endif;
end;

procedure NodeForward(n: NodeId);
var l: LineId; w: WaySearch; e: EvictSearch; p: PrbSearch;
begin
  l := node[n].forward.line;
  w := WayOf(n, l);
  e := EvictOf(n, l);
  p := PrbOf(n, l);

  switch node[n].forward.op
  case Inv:
    if node[n].operation[l].active then return; endif;
    if w != NODE_WAYS then
      if node[n].way[w].state = TagS & AnySocket(node[n].way[w].sharers) then
        OpenInv(n, l, node[n].way[w].sharers);
        return;
      endif;
      if node[n].way[w].state = TagM then error "Inv for a line held in M"; endif;
      if node[n].way[w].state = TagS then ClearWay(n, w); endif;
    endif;
    SlotSend(homeResponse[n][l], InvAck);
    ClearForwardHead(n);

  case FwdGetS:
    if e != EVICT_ENTRIES then
      SendOwnerData(n, l, node[n].evict[e].value);
      SlotSend(homeResponse[n][l], CopyBack);
      homeResponse[n][l].value := node[n].evict[e].value;
      ClearForwardHead(n);
      return;
    endif;
    if node[n].operation[l].active then return; endif;
    if w = NODE_WAYS then error "FwdGetS for a line not held"; endif;
    if node[n].way[w].state != TagM then error "FwdGetS for a line not held in M"; endif;
    if node[n].way[w].owned then
      OpenRecall(n, l, OwnerOf(n, w));
      return;
    endif;
    SendOwnerData(n, l, node[n].way[w].value);
    SlotSend(homeResponse[n][l], CopyBack);
    homeResponse[n][l].value := node[n].way[w].value;
    node[n].way[w].state := TagS;
    ClearForwardHead(n);

  case FwdGetM:
    if e != EVICT_ENTRIES then
      SendOwnerData(n, l, node[n].evict[e].value);
      ClearForwardHead(n);
      return;
    endif;
    if node[n].operation[l].active then return; endif;
    if w = NODE_WAYS then error "FwdGetM for a line not held"; endif;
    if node[n].way[w].state != TagM then error "FwdGetM for a line not held in M"; endif;
    if node[n].way[w].owned then
      OpenRecall(n, l, OwnerOf(n, w));
      return;
    endif;
    if AnySocket(node[n].way[w].sharers) then
      OpenInv(n, l, node[n].way[w].sharers);
      return;
    endif;
    SendOwnerData(n, l, node[n].way[w].value);
    ClearWay(n, w);
    ClearForwardHead(n);

  else
    error "unexpected forward at a cache node";
  endswitch;
end;

-- CACHE ROLE, RESPONSES
procedure NodeSocketResponse(n: NodeId; s: SocketId);
var l: LineId; w: WaySearch;
begin
  l := socketResponse[n][s].entry[0].line;
  w := WayOf(n, l);
  alias k: node[n].operation[l] do
    switch socketResponse[n][s].entry[0].op
    case InvAck:
      if !k.active then error "InvAck from a socket without an operation"; endif;
      if k.recall | !k.waiting[s] then error "InvAck from a socket not invalidated"; endif;
      assert w != NODE_WAYS "socket operation without a way";
      k.waiting[s] := false;
      node[n].way[w].sharers[s] := false;
      if !AnySocket(k.waiting) then CloseOperation(n, l); endif;
    case Data:
      if !k.active then error "Data from a socket without an operation"; endif;
      if !k.recall | !k.waiting[s] then error "Data from a socket not recalled"; endif;
      assert w != NODE_WAYS "socket operation without a way";
      node[n].way[w].value := socketResponse[n][s].entry[0].value;
      ClearSockets(node[n].way[w].sharers);
      node[n].way[w].owned := false;
      CloseOperation(n, l);
    else
      error "unexpected response from a socket";
    endswitch;
  endalias;
  LinkPop(socketResponse[n][s]);
end;

procedure NodeFabricResponse(n: NodeId; l: LineId);
var p: PrbSearch; e: EvictSearch; w: WayIndex; s: SocketId;
begin
  p := PrbOf(n, l);
  e := EvictOf(n, l);
  switch nodeResponse[n][l].op
  case Data:
    if p = PRB_ENTRIES then error "Data for a line without a PRB entry"; endif;
    w := node[n].prb[p].way;
    s := node[n].prb[p].socket;
    node[n].way[w].value := nodeResponse[n][l].value;
    ClearSockets(node[n].way[w].sharers);
    node[n].way[w].sharers[s] := true;
    if node[n].prb[p].kind = GetS then
      node[n].way[w].state := TagS;
      node[n].way[w].owned := false;
    else
      node[n].way[w].state := TagM;
      node[n].way[w].owned := true;
    endif;
    SendSocketData(n, s, l, node[n].way[w].value);
    SlotSend(homeResponse[n][l], Done);
    undefine node[n].prb[p];
    node[n].prb[p].active := false;
  case PutAck:
    if e = EVICT_ENTRIES then error "PutAck for a line without an eviction"; endif;
    undefine node[n].evict[e];
    node[n].evict[e].active := false;
  else
    error "unexpected response at a cache node";
  endswitch;
  SlotClear(nodeResponse[n][l]);
end;

-- HOME ROLE LOOKUPS
function DirectoryOf(l: LineId): DirectorySearch;
begin
  for d: DirectoryIndex do
    if home.directory[d].valid then
      if home.directory[d].line = l then return d; endif;
    endif;
  endfor;
  return DIRECTORY_WAYS;
end;

function FreeDirectory(): DirectorySearch;
begin
  for d: DirectoryIndex do
    if !home.directory[d].valid then return d; endif;
  endfor;
  return DIRECTORY_WAYS;
end;

function FirstQueued(l: LineId): QueueSearch;
begin
  for q: QueueIndex do
    if q < home.queueCount then
      if home.queue[q].line = l then return q; endif;
    endif;
  endfor;
  return HOME_ENTRIES;
end;

function Margin(): 0..1;
begin
  if REPLAY_EVICTION_MARGIN then return 1; endif;
  return 0;
end;

function Used(): 0..HOME_ENTRIES+LINE_COUNT;
var count: 0..HOME_ENTRIES+LINE_COUNT;
begin
  count := home.queueCount;
  for l: LineId do
    if home.transaction[l].active then count := count + 1; endif;
  endfor;
  return count;
end;

-- A replay may take the last entry for its eviction, and a new request must
-- leave the margin.
function EntryFree(needed: 1..2; fromQueue: boolean): boolean;
begin
  if fromQueue then return Used() + needed <= HOME_ENTRIES; endif;
  return Used() + needed + Margin() <= HOME_ENTRIES;
end;

-- the only request that may replay when replays do not take turns
function OldestReady(): QueueSearch;
begin
  for q: QueueIndex do
    if q < home.queueCount then
      if !home.transaction[home.queue[q].line].active & FirstQueued(home.queue[q].line) = q then
        return q;
      endif;
    endif;
  endfor;
  return HOME_ENTRIES;
end;

procedure Enqueue(n: NodeId; l: LineId; op: Opcode; ticket: Ticket);
begin
  assert home.queueCount < HOME_ENTRIES "home table overflow";
  home.queue[home.queueCount].line := l;
  home.queue[home.queueCount].node := n;
  home.queue[home.queueCount].op := op;
  home.queue[home.queueCount].ticket := ticket;
  home.queueCount := home.queueCount + 1;
end;

procedure Dequeue(q: QueueIndex);
begin
  for i: QueueIndex do
    if i >= q & i + 1 < home.queueCount then
      home.queue[i] := home.queue[i + 1];
    endif;
  endfor;
  home.queueCount := home.queueCount - 1;
  undefine home.queue[home.queueCount];
end;

procedure ClearHomeHead();
begin
  undefine home.request;
  home.request.valid := false;
end;

procedure FreeDirectoryWay(d: DirectoryIndex);
begin
  undefine home.directory[d];
  home.directory[d].valid := false;
end;

procedure OpenTransaction(l: LineId; kind: HomeKind);
begin
  assert !home.transaction[l].active "second home transaction on a line";
  undefine home.transaction[l];
  home.transaction[l].active := true;
  home.transaction[l].kind := kind;
  ClearNodes(home.transaction[l].invalidating);
  home.transaction[l].doneDue := false;
  home.transaction[l].copyDue := false;
  home.transaction[l].relayDue := false;
  home.transaction[l].ownerDataDue := false;
end;

procedure CloseTransaction(l: LineId);
begin
  undefine home.transaction[l];
  home.transaction[l].active := false;
end;

procedure TryClose(l: LineId);
begin
  alias t: home.transaction[l] do
    if !t.doneDue & !t.copyDue & !t.relayDue & !t.ownerDataDue & !AnyNode(t.invalidating) then
      CloseTransaction(l);
    endif;
  endalias;
end;

procedure CheckOrder(l: LineId; ticket: Ticket);
begin
  assert ticket = served[l] "request served out of arrival order";
  served[l] := (served[l] + 1) % TICKET_COUNT;
  if served[l] = arrived[l] then
    served[l] := 0;
    arrived[l] := 0;
  endif;
end;

-- HOME ROLE, DIRECTORY EVICTION
procedure OpenEvict(d: DirectoryIndex);
var v: LineId;
begin
  v := home.directory[d].line;
  OpenTransaction(v, HomeEvict);
  if home.directory[d].state = DirS then
    assert AnyNode(home.directory[d].nodes) "directory entry in S without nodes";
    home.transaction[v].invalidating := home.directory[d].nodes;
    for n: NodeId do
      if home.directory[d].nodes[n] then
        SlotSend(nodeForward[n][v], Inv);
        nodeForward[n][v].requesterHome := false;
      endif;
    endfor;
  else
    home.buffersUsed := home.buffersUsed + 1;
    home.transaction[v].ownerDataDue := true;
    home.transaction[v].owner := home.directory[d].owner;
    SlotSend(nodeForward[home.directory[d].owner][v], FwdGetM);
    nodeForward[home.directory[d].owner][v].requesterHome := true;
  endif;
end;

-- HOME ROLE, REQUESTS
procedure HomeServe(n: NodeId; l: LineId; op: Opcode; ticket: Ticket;
                    fromQueue: boolean; q: QueueIndex);
var d: DirectorySearch; present: boolean; o: NodeId;
begin
  -- queue behind an open transaction or earlier queued requests
  if !fromQueue & (home.transaction[l].active | FirstQueued(l) != HOME_ENTRIES) then
    if EntryFree(1, false) then
      Enqueue(n, l, op, ticket);
      ClearHomeHead();
    endif;
    return;
  endif;

  d := DirectoryOf(l);
  present := d != DIRECTORY_WAYS;
  if present then
    if home.directory[d].state = DirM & home.directory[d].owner = n then
      error "GetS or GetM from the recorded owner";
    endif;
  else
    d := FreeDirectory();
    if d = DIRECTORY_WAYS then
      if op = GetM & !GETM_EVICTS_DIRECTORY then
        error "GetM on an absent line with no free directory way has no action";
      endif;
      d := 0;
      if home.transaction[home.directory[d].line].active then
        if !VICTIM_WAITS_FOR_HOME then
          error "directory victim has an open home transaction";
        endif;
        if !fromQueue & EntryFree(1, false) then
          Enqueue(n, l, op, ticket);
          ClearHomeHead();
        endif;
        return;
      endif;
      if !fromQueue & REPLAY_EVICTION_MARGIN then
        -- queued, and the replay opens the eviction
        if EntryFree(1, false) then
          Enqueue(n, l, op, ticket);
          ClearHomeHead();
        endif;
        return;
      endif;
      if fromQueue then
        if !EntryFree(1, true) then return; endif;
      elsif !EntryFree(2, false) then
        return;
      endif;
      if home.directory[d].state = DirM & home.buffersUsed = HOME_BUFFERS then return; endif;
      OpenEvict(d);
      if !fromQueue then
        Enqueue(n, l, op, ticket);
        ClearHomeHead();
      endif;
      return;
    endif;
  endif;

  -- entries: a queued request turns its own entry into the transaction
  if !fromQueue & !EntryFree(1, false) then return; endif;
  if !(op = GetM & present & home.directory[d].state = DirM) then
    if home.buffersUsed = HOME_BUFFERS then return; endif;
  endif;

  CheckOrder(l, ticket);
  if fromQueue then Dequeue(q); else ClearHomeHead(); endif;

  if !present then
    undefine home.directory[d];
    home.directory[d].valid := true;
    home.directory[d].line := l;
    home.directory[d].state := DirS;
    ClearNodes(home.directory[d].nodes);
  endif;

  alias entry: home.directory[d]; t: home.transaction[l] do
    if op = GetS then
      OpenTransaction(l, HomeGetS);
      t.requester := n;
      t.doneDue := true;
      home.buffersUsed := home.buffersUsed + 1;
      if entry.state = DirM then
        o := entry.owner;
        t.copyDue := true;
        t.owner := o;
        entry.state := DirS;
        ClearNodes(entry.nodes);
        entry.nodes[o] := true;
        entry.nodes[n] := true;
        undefine entry.owner;
        SlotSend(nodeForward[o][l], FwdGetS);
        nodeForward[o][l].requesterHome := false;
        nodeForward[o][l].requester := n;
      else
        t.relayDue := true;
        entry.nodes[n] := true;
        SendMemoryRead(l, FwdGetS, n);
      endif;
    else
      OpenTransaction(l, HomeGetM);
      t.requester := n;
      t.doneDue := true;
      if entry.state = DirM then
        o := entry.owner;
        entry.owner := n;
        SlotSend(nodeForward[o][l], FwdGetM);
        nodeForward[o][l].requesterHome := false;
        nodeForward[o][l].requester := n;
      else
        home.buffersUsed := home.buffersUsed + 1;
        t.relayDue := true;
        if OtherNode(entry.nodes, n) then
          for m: NodeId do
            if entry.nodes[m] & m != n then
              t.invalidating[m] := true;
              SlotSend(nodeForward[m][l], Inv);
              nodeForward[m][l].requesterHome := false;
            endif;
          endfor;
        else
          SendMemoryRead(l, FwdGetM, n);
        endif;
        entry.state := DirM;
        ClearNodes(entry.nodes);
        entry.owner := n;
      endif;
    endif;
  endalias;
end;

procedure HomePutM(n: NodeId; l: LineId; value: Value);
var d: DirectorySearch;
begin
  if home.transaction[l].active then return; endif;
  d := DirectoryOf(l);
  if d != DIRECTORY_WAYS then
    if home.directory[d].state = DirM & home.directory[d].owner = n then
      if home.buffersUsed = HOME_BUFFERS then return; endif;
      SendMemoryWrite(l, value);
      FreeDirectoryWay(d);
    endif;
  endif;
  -- Home sends nothing to a node for a line it has just acknowledged, so
  -- the PutAck is taken at once.
  SlotSend(nodeResponse[n][l], PutAck);
  NodeFabricResponse(n, l);
  ClearHomeHead();
end;

procedure HomeRequest();
begin
  switch home.request.op
  case GetS, GetM:
    HomeServe(home.request.node, home.request.line, home.request.op,
              home.request.ticket, false, 0);
  case PutM:
    HomePutM(home.request.node, home.request.line, home.request.value);
  else
    error "unexpected request at home";
  endswitch;
end;

-- HOME ROLE, RESPONSES
procedure HomeResponse(n: NodeId; l: LineId);
var d: DirectorySearch;
begin
  alias t: home.transaction[l]; message: homeResponse[n][l] do
    if !t.active then error "response at home without a transaction"; endif;
    switch message.op
    case InvAck:
      if !t.invalidating[n] then error "InvAck from a node not invalidated"; endif;
      t.invalidating[n] := false;
      if !AnyNode(t.invalidating) then
        if t.kind = HomeGetM then
          SendMemoryRead(l, FwdGetM, t.requester);
        elsif t.kind = HomeEvict then
          d := DirectoryOf(l);
          FreeDirectoryWay(d);
        endif;
      endif;
      TryClose(l);
    case Done:
      if t.kind = HomeEvict | !t.doneDue | t.requester != n then
        error "Done that matches no transaction";
      endif;
      t.doneDue := false;
      TryClose(l);
    case CopyBack:
      if t.kind != HomeGetS | !t.copyDue | t.owner != n then
        error "CopyBack that matches no transaction";
      endif;
      SendMemoryWrite(l, message.value);
      home.buffersUsed := home.buffersUsed - 1;
      t.copyDue := false;
      TryClose(l);
    case Data:
      if t.kind != HomeEvict | !t.ownerDataDue | t.owner != n then
        error "Data at home that matches no eviction";
      endif;
      SendMemoryWrite(l, message.value);
      home.buffersUsed := home.buffersUsed - 1;
      t.ownerDataDue := false;
      d := DirectoryOf(l);
      FreeDirectoryWay(d);
      TryClose(l);
    else
      error "unexpected response at home";
    endswitch;
  endalias;
  SlotClear(homeResponse[n][l]);
end;

procedure HomeMemoryData();
var l: LineId; r: NodeId;
begin
  l := memoryResponse.entry[0].line;
  r := memoryResponse.entry[0].requester;
  alias t: home.transaction[l] do
    if !t.active then error "memory Data without a transaction"; endif;
    if !t.relayDue | t.requester != r | AnyNode(t.invalidating) then
      error "memory Data that matches no relay";
    endif;
    SlotSend(nodeResponse[r][l], Data);
    nodeResponse[r][l].value := memoryResponse.entry[0].value;
    home.buffersUsed := home.buffersUsed - 1;
    t.relayDue := false;
    TryClose(l);
  endalias;
  MemoryPop(memoryResponse);
end;

-- MEMORY SOCKET
procedure MemoryForward();
var l: LineId;
begin
  l := memoryForward.entry[0].line;
  switch memoryForward.entry[0].op
  case MemWr:
    memory[l] := memoryForward.entry[0].value;
  case FwdGetS, FwdGetM:
    assert memory[l] "memory socket returns stale data";
    MemoryPush(memoryResponse, Data, l);
    memoryResponse.entry[memoryResponse.count - 1].value := memory[l];
    memoryResponse.entry[memoryResponse.count - 1].requester := memoryForward.entry[0].requester;
    MemoryPop(memoryForward);
    HomeMemoryData();
    return;
  else
    error "unexpected forward at the memory socket";
  endswitch;
  MemoryPop(memoryForward);
end;

-- With MemWr in the forward class the memory socket sees one ordered stream
-- and has no other input, so it is served at once. This only shortens the
-- time the home holds its relay entries.
procedure MemoryDrain();
begin
  if MEMWR_IN_FORWARD_CLASS then
    while memoryForward.count > 0 do MemoryForward(); endwhile;
  endif;
end;

-- DATA
-- A store makes every other copy of its line stale, wherever the copy is.
procedure StaleLinkQueue(var queue: LinkQueue; l: LineId);
begin
  for i: 0..LINK_DEPTH-1 do
    if i < queue.count then
      if queue.entry[i].line = l & !isundefined(queue.entry[i].value) then
        queue.entry[i].value := false;
      endif;
    endif;
  endfor;
end;

procedure StaleMemoryQueue(var queue: MemoryQueue; l: LineId);
begin
  for i: 0..MEMORY_DEPTH-1 do
    if i < queue.count then
      if queue.entry[i].line = l & !isundefined(queue.entry[i].value) then
        queue.entry[i].value := false;
      endif;
    endif;
  endfor;
end;

procedure StaleSlot(var slot: FabricSlot);
begin
  if slot.valid & !isundefined(slot.value) then slot.value := false; endif;
end;

procedure StaleLine(l: LineId);
begin
  for n: NodeId do
    for s: SocketId do
      if !isundefined(socket[n][s][l].value) then socket[n][s][l].value := false; endif;
      StaleLinkQueue(socketRequest[n][s], l);
      StaleLinkQueue(socketResponse[n][s], l);
      StaleLinkQueue(blockResponse[n][s], l);
    endfor;
    for w: WayIndex do
      if node[n].way[w].state != TagI & !isundefined(node[n].way[w].value) then
        if node[n].way[w].line = l then node[n].way[w].value := false; endif;
      endif;
    endfor;
    for e: EvictIndex do
      if node[n].evict[e].active then
        if node[n].evict[e].line = l then node[n].evict[e].value := false; endif;
      endif;
    endfor;
    if node[n].request.valid & !isundefined(node[n].request.value) then
      if node[n].request.line = l then node[n].request.value := false; endif;
    endif;
    StaleSlot(homeRequest[n][l]);
    StaleSlot(homeResponse[n][l]);
    StaleSlot(nodeResponse[n][l]);
  endfor;
  if home.request.valid & !isundefined(home.request.value) then
    if home.request.line = l then home.request.value := false; endif;
  endif;
  memory[l] := false;
  StaleMemoryQueue(memoryRequest, l);
  StaleMemoryQueue(memoryForward, l);
  StaleMemoryQueue(memoryResponse, l);
end;

-- RULES
-- SOCKETS
function Outstanding(): 0..NODE_COUNT*SOCKET_COUNT*LINE_COUNT;
var count: 0..NODE_COUNT*SOCKET_COUNT*LINE_COUNT;
begin
  count := 0;
  for n: NodeId do for s: SocketId do for l: LineId do
    if socket[n][s][l].state != I & socket[n][s][l].state != S & socket[n][s][l].state != M then
      count := count + 1;
    endif;
  endfor; endfor; endfor;
  return count;
end;

ruleset n: NodeId; s: SocketId; l: LineId do
  alias line: socket[n][s][l]; request: socketRequest[n][s] do

    rule "socket GetS"
      line.state = I & request.count < LINK_DEPTH & Outstanding() < OUTSTANDING
    ==>
      LinkPushHeader(request, GetS, l);
      line.state := IS_D;
    endrule;

    rule "socket GetM"
      (line.state = I | line.state = S) & request.count < LINK_DEPTH & Outstanding() < OUTSTANDING
    ==>
      LinkPushHeader(request, GetM, l);
      if line.state = I then line.state := IM_D; else line.state := SM_D; endif;
    endrule;

    rule "socket PutM"
      line.state = M & request.count < LINK_DEPTH & Outstanding() < OUTSTANDING
    ==>
      LinkPush(request, PutM, l, line.value);
      line.state := MI_A;
    endrule;

  endalias;
endruleset;

ruleset n: NodeId; s: SocketId do
  rule "socket takes forward"
    blockForward[n][s].count > 0
  ==>
  var l: LineId;
  begin
    l := blockForward[n][s].entry[0].line;
    alias line: socket[n][s][l] do
      switch blockForward[n][s].entry[0].op
      case Inv:
        switch line.state
        case S:
          line.state := I;
          undefine line.value;
        case IS_D:
          line.state := IS_D_I;
        case SM_D:
          line.state := IM_D;
          undefine line.value;
        case I, IS_D_I, IM_D, II_A:
        else
          error "Inv at a socket that owns the line";
        endswitch;
        LinkPushHeader(socketResponse[n][s], InvAck, l);
        LinkPop(blockForward[n][s]);
        NodeSocketResponse(n, s);
      case Recall:
        switch line.state
        case M:
          LinkPush(socketResponse[n][s], Data, l, line.value);
          line.state := I;
          undefine line.value;
          LinkPop(blockForward[n][s]);
          NodeSocketResponse(n, s);
        case MI_A:
          LinkPush(socketResponse[n][s], Data, l, line.value);
          line.state := II_A;
          undefine line.value;
          LinkPop(blockForward[n][s]);
          NodeSocketResponse(n, s);
        case IM_D, SM_D:
          -- Recall overtook the Data that makes this socket the owner
          if !RECALL_WAITS_FOR_DATA then error "Recall before the Data that made the socket owner"; endif;
        else
          error "Recall at a socket that does not own the line";
        endswitch;
      else
        error "unexpected forward at a socket";
      endswitch;
    endalias;
  endrule;

  rule "socket takes response"
    blockResponse[n][s].count > 0
  ==>
  var l: LineId;
  begin
    l := blockResponse[n][s].entry[0].line;
    alias line: socket[n][s][l] do
      switch blockResponse[n][s].entry[0].op
      case Data:
        switch line.state
        case IS_D:
          line.state := S;
          line.value := blockResponse[n][s].entry[0].value;
        case IS_D_I:
          line.state := I;
        case IM_D, SM_D:
          -- the store that asked for M
          line.state := M;
          StaleLine(l);
          line.value := true;
        else
          error "Data at a socket that asked for none";
        endswitch;
      else
        error "unexpected response at a socket";
      endswitch;
    endalias;
    LinkPop(blockResponse[n][s]);
  endrule;
endruleset;

-- CACHE ROLE
ruleset n: NodeId; s: SocketId do
  rule "node takes socket request"
    !node[n].request.valid & socketRequest[n][s].count > 0
  ==>
    node[n].request.valid := true;
    node[n].request.op := socketRequest[n][s].entry[0].op;
    node[n].request.socket := s;
    node[n].request.line := socketRequest[n][s].entry[0].line;
    if !isundefined(socketRequest[n][s].entry[0].value) then
      node[n].request.value := socketRequest[n][s].entry[0].value;
    endif;
    LinkPop(socketRequest[n][s]);
    NodeRequest(n);
  endrule;

endruleset;

ruleset n: NodeId do
  rule "node retries request"
    node[n].request.valid
  ==>
    NodeRequest(n);
  endrule;

  rule "node retries forward"
    node[n].forward.valid
  ==>
    NodeForward(n);
  endrule;
endruleset;

ruleset n: NodeId; l: LineId do
  rule "node takes forward"
    !node[n].forward.valid & nodeForward[n][l].valid
  ==>
    node[n].forward.valid := true;
    node[n].forward.op := nodeForward[n][l].op;
    node[n].forward.line := l;
    node[n].forward.requesterHome := nodeForward[n][l].requesterHome;
    if !isundefined(nodeForward[n][l].requester) then
      node[n].forward.requester := nodeForward[n][l].requester;
    endif;
    SlotClear(nodeForward[n][l]);
    NodeForward(n);
  endrule;

  rule "node fabric response"
    nodeResponse[n][l].valid
  ==>
    NodeFabricResponse(n, l);
  endrule;
endruleset;

-- HOME ROLE
ruleset n: NodeId; l: LineId do
  rule "home takes request"
    !home.request.valid & homeRequest[n][l].valid
  ==>
    home.request.valid := true;
    home.request.op := homeRequest[n][l].op;
    home.request.node := n;
    home.request.line := l;
    if !isundefined(homeRequest[n][l].value) then
      home.request.value := homeRequest[n][l].value;
    endif;
    if homeRequest[n][l].op != PutM then
      home.request.ticket := arrived[l];
      arrived[l] := (arrived[l] + 1) % TICKET_COUNT;
      assert arrived[l] != served[l] "ticket overflow";
    endif;
    SlotClear(homeRequest[n][l]);
    HomeRequest();
    MemoryDrain();
  endrule;

  rule "home response"
    homeResponse[n][l].valid
  ==>
    HomeResponse(n, l);
    MemoryDrain();
  endrule;
endruleset;

ruleset l: LineId do
  rule "home replay"
    !home.transaction[l].active & FirstQueued(l) != HOME_ENTRIES
    & (REPLAY_TURNS | OldestReady() = FirstQueued(l))
  ==>
  var q: QueueIndex;
  begin
    q := FirstQueued(l);
    HomeServe(home.queue[q].node, l, home.queue[q].op, home.queue[q].ticket, true, q);
    MemoryDrain();
  endrule;
endruleset;

rule "home retries request"
  home.request.valid
==>
  HomeRequest();
  MemoryDrain();
endrule;

-- MEMORY SOCKET
rule "memory forward"
  memoryForward.count > 0
==>
  MemoryForward();
endrule;

rule "memory write"
  memoryRequest.count > 0
==>
  assert memoryRequest.entry[0].op = MemWr "unexpected request at the memory socket";
  memory[memoryRequest.entry[0].line] := memoryRequest.entry[0].value;
  MemoryPop(memoryRequest);
endrule;

-- RESET
startstate
begin
  for n: NodeId do
    for s: SocketId do
      for l: LineId do
        socket[n][s][l].state := I;
        undefine socket[n][s][l].value;
      endfor;
      undefine socketRequest[n][s];
      socketRequest[n][s].count := 0;
      undefine socketResponse[n][s];
      socketResponse[n][s].count := 0;
      undefine blockForward[n][s];
      blockForward[n][s].count := 0;
      undefine blockResponse[n][s];
      blockResponse[n][s].count := 0;
    endfor;
    for w: WayIndex do ClearWay(n, w); endfor;
    for p: PrbIndex do
      undefine node[n].prb[p];
      node[n].prb[p].active := false;
    endfor;
    for e: EvictIndex do
      undefine node[n].evict[e];
      node[n].evict[e].active := false;
    endfor;
    for l: LineId do
      CloseOperation(n, l);
      SlotClear(homeRequest[n][l]);
      SlotClear(homeResponse[n][l]);
      SlotClear(nodeForward[n][l]);
      SlotClear(nodeResponse[n][l]);
    endfor;
    ClearRequestHead(n);
    ClearForwardHead(n);
  endfor;

  for d: DirectoryIndex do FreeDirectoryWay(d); endfor;
  for l: LineId do
    CloseTransaction(l);
    memory[l] := true;
    arrived[l] := 0;
    served[l] := 0;
  endfor;
  undefine home.queue;
  home.queueCount := 0;
  home.buffersUsed := 0;
  ClearHomeHead();

  undefine memoryRequest;
  memoryRequest.count := 0;
  undefine memoryForward;
  memoryForward.count := 0;
  undefine memoryResponse;
  memoryResponse.count := 0;
endstartstate;

-- PROPERTIES
invariant "single writer or multiple readers"
  forall l: LineId do
    forall n: NodeId do forall s: SocketId do
      socket[n][s][l].state = M ->
        forall m: NodeId do forall t: SocketId do
          (m != n | t != s) ->
            (socket[m][t][l].state != M & socket[m][t][l].state != S
             & socket[m][t][l].state != SM_D)
        endforall endforall
    endforall endforall
  endforall;

invariant "one node in M"
  forall l: LineId do
    forall n: NodeId do forall w: WayIndex do
      (node[n].way[w].state = TagM & node[n].way[w].line = l) ->
        forall m: NodeId do forall v: WayIndex do
          m != n -> !((node[m].way[v].state = TagM | node[m].way[v].state = TagS)
                      & node[m].way[v].line = l)
        endforall endforall
    endforall endforall
  endforall;

invariant "socket copies hold the last store"
  forall n: NodeId do forall s: SocketId do forall l: LineId do
    (socket[n][s][l].state = S | socket[n][s][l].state = SM_D | socket[n][s][l].state = M)
      -> socket[n][s][l].value
  endforall endforall endforall;

invariant "node copies hold the last store"
  forall n: NodeId do forall w: WayIndex do
    (node[n].way[w].state = TagS | (node[n].way[w].state = TagM & !node[n].way[w].owned))
      -> node[n].way[w].value
  endforall endforall;

invariant "socket copies are included in the node"
  forall n: NodeId do forall s: SocketId do forall l: LineId do
    (socket[n][s][l].state = S | socket[n][s][l].state = SM_D | socket[n][s][l].state = M)
      -> exists w: WayIndex do
           (node[n].way[w].state = TagS | node[n].way[w].state = TagM)
           & node[n].way[w].line = l & node[n].way[w].sharers[s]
           & (socket[n][s][l].state = M -> node[n].way[w].owned)
         endexists
  endforall endforall endforall;

liveness "every socket request is answered"
  forall n: NodeId do forall s: SocketId do forall l: LineId do
    socket[n][s][l].state = I | socket[n][s][l].state = S | socket[n][s][l].state = M
  endforall endforall endforall;
